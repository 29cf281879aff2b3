# Homburg-RAST tile sign-off configuration
include = "signoff/rast_tile.limits.toml"
design = "designs/rast_tile.json"
patience = 4

[files]
synth = "build/rast_tile/1_synth.v"
odb = "build/rast_tile/6_final.odb"
gds = "build/rast_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rast_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_tile_shift.sdc"]

# Tile port budgets: every tile port runs to a register of the top beside the notch, so each side
# of a tile port takes 30% of the period and the tile keeps the rest.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.273]
output_ns = [0.0, 0.273]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; shift is tested by the project's scan shift simulation"
