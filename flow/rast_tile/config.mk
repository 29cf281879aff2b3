# Tile settings

# Design
DESIGN_TOP = rast_tile
RTL_FILES = rtl/rast_pkg.sv rtl/common/clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
FLOW_SDC = constraints/rast_tile_flow.sdc
MACROS =
CLOCK_PERIOD_PS = 909

# Synthesis
VT_LIST = LVT SLVT
SYNTH_FLAT = 1
SYNTH_BLACKBOXES =

# Every flop maps to DFFHQNx1, whose scan twin SDFHx1 the floorplan swaps in.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Keep the per-row copies of the combine operation and close apart, so that no net drives every window select.
SYNTH_KEEP_REGISTERS = *xor_copy *close_copy

# Floorplan (outline and grid in floorplan.tcl and pdn.tcl)
SCAN_CHAINS = 4
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6
FLOORPLAN_SETTINGS_BLOCK =

# Spare groups (sites in spares.tcl)
SPARE_GROUPS = 20

# Placement: the worst setup slack with ideal clocks may be no worse than the target
# Repair keeps the tool's slew and capacitance limits without margin.
PLACE_DENSITY = 0.60
HOLD_INPUT_BUFFERS = 1
HOLD_INPUT_BUFFER_CELL = BUFx2_ASAP7_75t_L
SETUP_SLACK_TARGET_PS = -45
REPAIR_DESIGN_ARGS =

# Timing repair margins
# Repair meets its margins on the global-route estimate; sign-off then read setup 11 ps better and
# hold 3 ps worse (tile run 15). At 10 ps each, the tile with its spares signed off 1.6 ps of setup
# and 0.8 ps of hold below release 1.1, so both margins stand 2 to 3 ps higher.
SETUP_MARGIN_PS = 13
HOLD_MARGIN_PS = 12

# Planned peak power for the grid estimate, in mW
IR_POWER_MW = 30

# Views, from the finished database with its extracted parasitics
# The views keep each data input's BUFx4 and limit its edge to 40 ps. Their arcs came out the same
# with and without the constraints' 9 fF of notch wire, so they rest on the bare driver's edge.
VIEWS_FROM = 6_final
VIEW_INPUT_SLEW_PS = 40
# Each data input's pin capacitance in the views, at most; release 1.1's largest was 1.19 fF (rst_n
# at the fast corner, behind a BUFx4f), and tile run 16's rst_n 11.3 fF
VIEW_INPUT_CAP_FF = 1.5
