# Tile flow constraints

source constraints/rast_tile_func.sdc

# Free the test pins again, so that placement and repair also see the scan enable and shift paths
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The test pins change only in scan shift, whose clock is ten times slower, so their paths get ten cycles
set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]

# Limit fanout for repair only, since sign-off judges slew and not fanout. A BUFx10 that placement's
# repair left on 109 pins along the figure edge routed 148 um of M2 to M4 and reached 328.6 ps at
# SS, over the 320 ps limit, where the placement estimate gave 109 ps (tile run 14). Every other
# net stayed within the limit at up to 92 pins.
set_max_fanout 64 [current_design]
