# Partition settings with rows ending too far from the memories

# The ECO stage must stop on this file: with rows 17 um short of each memory, the cut rail ends in the channel
# between the history and weight memories carry supply vias (x = 1216.7 and 1230.88 um).
source flow/sfc_band/settings.tcl
set eco_memory_clearance 17.0
