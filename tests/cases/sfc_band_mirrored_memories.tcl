# Partition settings with mirrored memories

# The check must fail on this file: the memories are flipped top to bottom, so their pins would face north,
# away from the logic.
source flow/sfc_band/settings.tcl
set memory_orientation MX
set memory_pin_side north
