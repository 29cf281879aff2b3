# Homburg-RAST die: sign-off after a metal-only change in the tile
# A change in the tile changes all eight instances, so the die is judged again with the tile's
# patched RTL, new GDS, views and sign-off report. Name the tile change on the command line:
#   make metal-eco-die ECO=NAME
#   signoff run signoff/eco_tile_change_top.toml -D eco=NAME --out build/signoff/eco_NAME_top
# No tile change has used it yet: it is first run with the first functional change in the tile.
include = ["signoff/rast_top.limits.toml", "signoff/rast_top_bumps.toml"]
design = "build/eco/$eco/rast_top.json"
patience = 8

[vars]
eco = "tile_change"

# The die's own netlist and database are the signed-off files themselves, so the configuration has
# no [frozen] table: signoff refuses a start that is the final layout. Its GDS is streamed again
# with the tile's.
[files]
synth = "build/rast_top/1_synth.v"
odb = "build/rast_top/6_final.odb"
gds = "build/eco/$eco/rast_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rast_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_top_shift.sdc"]

# The changed tile, placed eight times, with the sign-off run of its change
[[macro]]
name = "rast_tile"
lef = "build/eco/$eco/views/rast_tile.lef"
gds = "build/eco/$eco/6_final.gds"
lib = { slow = "build/eco/$eco/views/rast_tile_slow.lib", typical = "build/eco/$eco/views/rast_tile_typical.lib", fast = "build/eco/$eco/views/rast_tile_fast.lib" }
report = "build/signoff/eco_$eco/report.json"

# Scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops and chain segments are added by the flow after synthesis; shift is tested by the project's scan shift simulation"
