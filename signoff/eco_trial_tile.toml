# Homburg-RAST tile: sign-off of the trial metal-only change
include = "signoff/rast_tile.limits.toml"
design = "designs/rast_tile.json"
patience = 4

[files]
synth = "build/rast_tile/1_synth.v"
odb = "build/eco/trial_tile/6_final.odb"
gds = "build/eco/trial_tile/6_final.gds"

# Only wires and vias may change. The base layers hold every cell with its master, so neither
# resizing nor a flavour swap is open to the change.
[frozen]
start = "build/rast_tile/6_final.odb"
keep = ["base_layers", "pins", "outline", "clock_tree"]

# The trial's own nets: the passed net, the group's tie net and the two new nets
[[goal]]
figure = "nets_rerouted"
max = 4

[[mode]]
name = "func"
sdc = ["constraints/rast_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_tile_shift.sdc"]

# Tile port budgets, as in the tile's own configuration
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
