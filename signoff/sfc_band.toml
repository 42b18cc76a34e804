# Band partition sign-off

include = "signoff/sfc_band.limits.toml"
design = "designs/sfc_band.json"

# Build folder and final stage; -D build=... -D final=4_place judges another build or an earlier database
[vars]
build = "build"
final = "6_final"

[files]
synth = "$build/sfc_band/1_synth.v"
odb = "$build/sfc_band/$final.odb"
gds = "$build/sfc_band/$final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sfc_band.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfc_band.sdc"]

# Boundary budgets: the top takes 60% of the period on every path across the partition's edge
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's memory, which the bench needs around the partition
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin before the power grid and stitches the eight chains by location after global placement; the RTL only declares the ports and ties scan_out low"

# Inputs without loads
[[allow]]
what = "unread_input"
names = ["cfg_data[4]", "cfg_data[5]", "cfg_data[6]", "cfg_data[7]", "cfg_data[8]", "cfg_data[9]", "cfg_data[10]",
  "cfg_data[11]", "cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]", "test_mode"]
reason = "a configuration beat carries 16 data bits, of which every setting of the partition uses bits 3 to 0; test_mode is a port of the partition's test interface that no logic inside needs, since the partition has no reset or clock bypass"
