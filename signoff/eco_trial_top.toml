# Homburg-RAST die: sign-off of the trial metal-only change
include = ["signoff/rast_top.limits.toml", "signoff/rast_top_bumps.toml"]
design = "designs/rast_top.json"
patience = 8

[files]
synth = "build/rast_top/1_synth.v"
odb = "build/eco/trial_top/6_final.odb"
gds = "build/eco/trial_top/6_final.gds"

# Only wires and vias may change. The base layers hold every cell with its master, so neither
# resizing nor a flavour swap is open to the change.
[frozen]
start = "build/rast_top/6_final.odb"
keep = ["base_layers", "pins", "outline", "clock_tree"]

# The trial's own nets: the passed net, the group's tie net and the two new nets
[[goal]]
figure = "nets_rerouted"
max = 4

[[mode]]
name = "func"
sdc = ["constraints/rast_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_top_shift.sdc"]

# The signed-off tile, placed eight times
[[macro]]
name = "rast_tile"
lef = "build/rast_tile/views/rast_tile.lef"
gds = "build/rast_tile/6_final.gds"
lib = { slow = "build/rast_tile/views/rast_tile_slow.lib", typical = "build/rast_tile/views/rast_tile_typical.lib", fast = "build/rast_tile/views/rast_tile_fast.lib" }

# Scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops and chain segments are added by the flow after synthesis; shift is tested by the project's scan shift simulation"
