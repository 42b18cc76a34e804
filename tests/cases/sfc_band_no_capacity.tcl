# Partition settings with no routing capacity

# Global routing must stop on this file: nearly all of every layer's capacity is taken off, so the routes overflow.
source flow/sfc_band/settings.tcl
set layer_adjustments {Metal2 0.95 Metal3 0.95 Metal4 0.95 Metal5 0.95}
