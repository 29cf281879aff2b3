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
# driver that the constraints name, and no RVT cell is used. Repair may not use BUFx2, since it
# strings them along the spine with slow edges ahead of the tile pins. Without them the top's
# netlist of die run 13 had 5,849 buffers and +3.0 ps of setup after the global route's repair,
# against 7,283 and -5.6 ps, with no tile input over its limit on either estimate.
VT_LIST = LVT SLVT RVT
SYNTH_FLAT = 1
SYNTH_BLACKBOXES = rast_tile
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R BUFx2_*
SYNTH_KEEP_REGISTERS =

# Floorplan (outline, tile placement and grid in floorplan.tcl, pins.tcl and pdn.tcl)
SCAN_CHAINS = 16
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
FLOORPLAN_SETTINGS_BLOCK =

# Spare groups (sites in spares.tcl)
SPARE_GROUPS = 12

# Placement: the worst setup slack with ideal clocks may be no worse than the target
PLACE_DENSITY = 0.60
SETUP_SLACK_TARGET_PS = -45

# Repair slew and capacitance 20% inside the limits, and repeat every wire longer than 160 um, which
# is past the 151 um below which the tool reports that repeaters add delay. A repair 45% inside the
# slew limits made the tile inputs worse (199 pins over at SS, worst 82.9 ps, against 128 and
# 53.5 ps at 20%). The last repeaters before those pins were BUFx2 with input edges of 55 to 75 ps,
# which the kit's 320 ps limit allows. The ECO's new global route on that die was still removing
# overflow after 49 extra iterations (die run 13).
REPAIR_DESIGN_ARGS = -slew_margin 20 -cap_margin 20 -max_wire_length 160

# Timing repair margins
SETUP_MARGIN_PS = 10
HOLD_MARGIN_PS = 10

# Views
VIEWS_FROM = 6_final
