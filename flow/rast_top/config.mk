# Die settings

# Design
DESIGN_TOP = rast_top

# The die runs after the tile is finished, alone on the machine, so it takes more threads
THREADS = 12
RTL_FILES = rtl/rast_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
FLOW_SDC = constraints/rast_top_flow.sdc
MACROS = rast_tile
CLOCK_PERIOD_PS = 909

# Synthesis
# The tiles are black boxes, read from their own Liberty. RVT is read only for the board
# driver that the constraints name, and no RVT cell is used.
VT_LIST = LVT SLVT RVT
SYNTH_FLAT = 1
SYNTH_BLACKBOXES = rast_tile
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
SYNTH_KEEP_REGISTERS =

# Floorplan (outline, tile placement and grid in floorplan.tcl, pins.tcl and pdn.tcl)
SCAN_CHAINS = 16
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
FLOORPLAN_SETTINGS_BLOCK =

# Placement: the worst setup slack with ideal clocks may be no worse than the target
PLACE_DENSITY = 0.60
SETUP_SLACK_TARGET_PS = -45

# Repair slew 45% and capacitance 20% inside the limits. After a repair to 20% inside them, the
# routed spine nets into the notches came out at up to 53.5 ps against the tile inputs' 40 ps,
# because their drivers' own input edges were 36 to 48 ps, and kit pins at up to 343.5 ps against
# 320 ps (die run 12). Repeat every wire longer than 160 um, which is past the 151 um below which
# the tool reports that repeaters add delay.
REPAIR_DESIGN_ARGS = -slew_margin 45 -cap_margin 20 -max_wire_length 160

# Timing repair margins
SETUP_MARGIN_PS = 10
HOLD_MARGIN_PS = 10

# Views
VIEWS_FROM = 6_final
