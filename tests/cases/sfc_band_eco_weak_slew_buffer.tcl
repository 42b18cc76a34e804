# Partition settings with a slew buffer too weak for the long nets

# The ECO stage must stop on this file: a sg13g2_buf_1 gives 1.13 ns of slow-corner slew into 0.18 pF, so the
# longest nets stay over 1.0 ns however often they are buffered at their driver.
source flow/sfc_band/settings.tcl
set eco_slew_buffer sg13g2_buf_1
set eco_max_slew 1.0
