# Physical design flow
#
# Stage targets, for BLOCK=rast_tile (default) or BLOCK=rast_top, each writing into build/BLOCK/:
#   synth      1_synth.v           Yosys netlist
#   floorplan  2_floorplan.odb     outline, rows, taps, pins, power grid, scan flops
#   gplace     3_1_gplace.odb      global placement, scan chains stitched
#   place      3_place.odb         repaired, legal placement (3_place.png, reports/3_place_timing.rpt)
#   cts        4_cts.odb           clock tree, timing repair
#   route      5_route.odb         global and detailed route
#   finish     6_final.odb         fill, 6_final.v, 6_final.def, 6_final.spef, and 6_final.gds by the block's gds.tcl
#   views      views/BLOCK.lef, views/BLOCK_slow.lib, BLOCK_typical.lib, BLOCK_fast.lib
#   eco        6_final.odb again   flow/BLOCK/eco.tcl on the finished database, then the views of a block that has them
#   checks           flow checks on 3_place.odb for each SDC (logs/checks_*.log)
#   check-floorplan  scripts/check_floorplan.py on 3_place.odb
#   check-spares     scripts/check_spares.py on 3_place.odb, or on SPARES_FROM's database
#   ci-tile          rast_tile through placement, then checks and check-floorplan
#   clean-stage-NAME forget a stage's stamp (NAME as 1_synth), so that it and those after it run again
#   ir-estimate      static drop of the placed grid at IR_POWER_MW (logs/ir_estimate.log, reports/ir_*.csv)
#   run-tcl          SCRIPT=file in OpenROAD with the flow's settings
# Each stage runs again only when the content of its inputs or settings changes: its stamp holds their hash.

BLOCK ?= rast_tile
TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))
FLOW_DIR := flow
BUILD_DIR := build/$(BLOCK)
THREADS := 8

.DELETE_ON_ERROR:

# Kit
KIT_DIR := /opt/orfs/flow/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
SITE := asap7sc7p5t
CORNERS := slow typical fast
lef_tag.LVT := L
lef_tag.SLVT := SL
lef_tag.RVT := R

# Block settings
include $(FLOW_DIR)/$(BLOCK)/config.mk

# Kit views in the Vt flavours of the block, main flavour first
kit_libs = $(foreach vt,$(VT_LIST),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CELL_LEFS := $(foreach vt,$(VT_LIST),$(KIT_DIR)/lef/asap7sc7p5t_28_$(lef_tag.$(vt))_1x_220121a.lef)

# Hardened blocks inside this one, by their views, which their own flow builds when they are missing
MACRO_LEFS := $(foreach m,$(MACROS),build/$(m)/views/$(m).lef)
macro_libs = $(foreach m,$(MACROS),build/$(m)/views/$(m)_$(1).lib)
MACRO_VIEWS := $(MACRO_LEFS) $(foreach corner,$(CORNERS),$(call macro_libs,$(corner)))
define macro_views_rule
build/$(1)/views/$(1).lef $(foreach corner,$(CORNERS),build/$(1)/views/$(1)_$(corner).lib):
	$$(MAKE) -f $$(TOP_MAKEFILE) --no-print-directory views BLOCK=$(1)
endef
$(foreach m,$(MACROS),$(eval $(call macro_views_rule,$(m))))

export QT_QPA_PLATFORM := offscreen
export BLOCK DESIGN_TOP FLOW_DIR BUILD_DIR THREADS KIT_DIR TECH_LEF SITE CELL_LEFS MACRO_LEFS
export SLOW_LIBS := $(call kit_libs,SS) $(call macro_libs,slow)
export TYPICAL_LIBS := $(call kit_libs,TT) $(call macro_libs,typical)
export FAST_LIBS := $(call kit_libs,FF) $(call macro_libs,fast)
export TIMING_CORNERS ?= slow fast
export VT_LIST RTL_FILES FLOW_SDC SYNTH_BLACKBOXES DONT_USE_CELLS SYNTH_FLAT SYNTH_KEEP_REGISTERS
export CLOCK_PERIOD_PS MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS PLACE_DENSITY
export SETUP_SLACK_TARGET_PS SETUP_MARGIN_PS HOLD_MARGIN_PS REPAIR_DESIGN_ARGS VIEWS_FROM VIEW_INPUT_SLEW_PS
export HOLD_INPUT_BUFFERS ?= 0
export VIEW_INPUT_CAP_FF
export HOLD_INPUT_BUFFER_CELL ?= BUFx2_ASAP7_75t_L

# Run tools, each with its log in build/BLOCK/logs, whose tail is shown on failure
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
TIMED = /usr/bin/time -f '$(@F): %e s, %M kB peak' -a -o $(BUILD_DIR)/logs/runtime.txt
YOSYS = env TMPDIR=/tmp yosys
define run_stage
	$(TIMED) $1 >$(BUILD_DIR)/logs/$2.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/$2.log; exit 1; }
endef

# Rewrite stamp $@ only when the hash of files $1 and variables $2 changes
define stamp
	@mkdir -p $(@D) $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@{ printf '%s\n' $(foreach v,$2,'$(v)=$(strip $($(v)))'); sha256sum $1; } | sha256sum | cut -c1-64 >$@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(@F) has new inputs"; fi
endef

# Stage inputs
KIT_SETTINGS := TECH_LEF CELL_LEFS SLOW_LIBS TYPICAL_LIBS FAST_LIBS TIMING_CORNERS THREADS
# The flow reads its own constraints and the core mode's, which they source
SDC_FILES := $(FLOW_SDC) $(wildcard constraints/$(BLOCK)_func.sdc)
SYNTH_INPUTS := $(RTL_FILES) $(FLOW_DIR)/lib/synth.tcl
SYNTH_SETTINGS := DESIGN_TOP RTL_FILES VT_LIST SLOW_LIBS DONT_USE_CELLS SYNTH_BLACKBOXES SYNTH_FLAT SYNTH_KEEP_REGISTERS CLOCK_PERIOD_PS
FLOORPLAN_INPUTS := $(addprefix $(FLOW_DIR)/lib/,kit.tcl floorplan.tcl scan_swap.tcl spares.tcl report.tcl) \
  $(wildcard $(addprefix $(FLOW_DIR)/$(BLOCK)/,floorplan.tcl pins.tcl pdn.tcl spares.tcl)) $(SDC_FILES) $(MACRO_VIEWS)
FLOORPLAN_SETTINGS := $(KIT_SETTINGS) SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER FLOORPLAN_SETTINGS_BLOCK $(FLOORPLAN_SETTINGS_BLOCK)
GPLACE_INPUTS := $(addprefix $(FLOW_DIR)/lib/,kit.tcl gplace.tcl scan_stitch.tcl report.tcl) \
  $(wildcard $(addprefix $(FLOW_DIR)/$(BLOCK)/,registers.tcl scan_stitch.tcl)) $(SDC_FILES) $(MACRO_VIEWS)
GPLACE_SETTINGS := $(KIT_SETTINGS) SCAN_CHAINS PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
PLACE_INPUTS := $(addprefix $(FLOW_DIR)/lib/,kit.tcl place.tcl report.tcl) $(SDC_FILES) $(MACRO_VIEWS)
PLACE_SETTINGS := $(KIT_SETTINGS) SETUP_SLACK_TARGET_PS SETUP_MARGIN_PS MIN_ROUTING_LAYER MAX_ROUTING_LAYER REPAIR_DESIGN_ARGS HOLD_INPUT_BUFFERS HOLD_INPUT_BUFFER_CELL
CTS_INPUTS := $(addprefix $(FLOW_DIR)/lib/,kit.tcl cts.tcl report.tcl) $(wildcard $(FLOW_DIR)/$(BLOCK)/clock.tcl) $(SDC_FILES) $(MACRO_VIEWS)
CTS_SETTINGS := $(KIT_SETTINGS) HOLD_MARGIN_PS SETUP_MARGIN_PS REPAIR_DESIGN_ARGS
ROUTE_INPUTS := $(addprefix $(FLOW_DIR)/lib/,kit.tcl route.tcl report.tcl) $(SDC_FILES) $(MACRO_VIEWS)
ROUTE_SETTINGS := $(KIT_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER HOLD_MARGIN_PS SETUP_MARGIN_PS REPAIR_DESIGN_ARGS
FINISH_INPUTS := $(addprefix $(FLOW_DIR)/lib/,kit.tcl finish.tcl report.tcl) \
  $(wildcard $(addprefix $(FLOW_DIR)/$(BLOCK)/,gds.tcl gds.py)) $(SDC_FILES) $(MACRO_VIEWS)
FINISH_SETTINGS := $(KIT_SETTINGS) VT_LIST
VIEWS_INPUTS := $(addprefix $(FLOW_DIR)/lib/,kit.tcl views.tcl) $(wildcard $(FLOW_DIR)/$(BLOCK)/abstract.tcl) $(SDC_FILES)
VIEWS_SETTINGS := $(KIT_SETTINGS) VIEWS_FROM VIEW_INPUT_SLEW_PS VIEW_INPUT_CAP_FF

.PHONY: synth floorplan gplace place cts route finish views eco checks check-floorplan check-spares ci-tile ir-estimate run-tcl FORCE
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
gplace: $(BUILD_DIR)/3_1_gplace.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
finish: $(BUILD_DIR)/6_final.odb
views: $(BUILD_DIR)/views/$(BLOCK).lef

FORCE:

# Stamps
$(BUILD_DIR)/1_synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))
$(BUILD_DIR)/2_floorplan.stamp: FORCE | $(MACRO_VIEWS)
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))
$(BUILD_DIR)/3_1_gplace.stamp: FORCE | $(MACRO_VIEWS)
	$(call stamp,$(GPLACE_INPUTS),$(GPLACE_SETTINGS))
$(BUILD_DIR)/3_place.stamp: FORCE | $(MACRO_VIEWS)
	$(call stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))
$(BUILD_DIR)/4_cts.stamp: FORCE | $(MACRO_VIEWS)
	$(call stamp,$(CTS_INPUTS),$(CTS_SETTINGS))
$(BUILD_DIR)/5_route.stamp: FORCE | $(MACRO_VIEWS)
	$(call stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))
$(BUILD_DIR)/6_final.stamp: FORCE | $(MACRO_VIEWS)
	$(call stamp,$(FINISH_INPUTS),$(FINISH_SETTINGS))
$(BUILD_DIR)/views.stamp: FORCE
	$(call stamp,$(VIEWS_INPUTS),$(VIEWS_SETTINGS))

# Stages
# Synthesis keeps the old netlist when the new one is the same text. Its stamp then takes the
# netlist's date, so that the later stages stay valid.
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	$(call run_stage,$(YOSYS) -c $(FLOW_DIR)/lib/synth.tcl,1_synth)
	@if [ $@ -ot $< ]; then touch -r $@ $<; echo "synth: $@ unchanged, later stages kept"; fi

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp $(BUILD_DIR)/1_synth.v
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/lib/floorplan.tcl,2_floorplan)

$(BUILD_DIR)/3_1_gplace.odb: $(BUILD_DIR)/3_1_gplace.stamp $(BUILD_DIR)/2_floorplan.odb
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/lib/gplace.tcl,3_1_gplace)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.stamp $(BUILD_DIR)/3_1_gplace.odb
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/lib/place.tcl,3_place)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.stamp $(BUILD_DIR)/3_place.odb
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/lib/cts.tcl,4_cts)

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.stamp $(BUILD_DIR)/4_cts.odb
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/lib/route.tcl,5_route)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.stamp $(BUILD_DIR)/5_route.odb
	rm -f $(BUILD_DIR)/6_pre_eco.odb $(BUILD_DIR)/6_eco.done
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/lib/finish.tcl,6_final)

# Repair what sign-off found on the finished database, then write the views again
# The ECO runs once on each finished database: 6_eco.done marks it, and a new route, finish or
# ECO script brings it back. The ECO keeps the finish stage's database as 6_pre_eco.odb and always
# starts from that copy, since it writes 6_final.odb. Only the finish stage removes the copy: a
# failed ECO leaves its sessions' 6_final.odb behind, which must never become the next base (die
# run 21 restarted its ECO from the second session's database so, before this rule).
# Its second session (eco_write.tcl) applies the changes chosen after the extraction, and a block's
# eco_resize.tcl then sizes cells on the routed wires and routes only their nets again.
eco: $(BUILD_DIR)/6_eco.done
$(BUILD_DIR)/6_eco.done: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.stamp $(BUILD_DIR)/5_route.odb \
    $(addprefix $(FLOW_DIR)/lib/,eco.tcl eco_write.tcl eco_cells.tcl) $(wildcard $(addprefix $(FLOW_DIR)/$(BLOCK)/,eco.tcl eco_resize.tcl tile_inputs.tcl))
	@test -f $(FLOW_DIR)/$(BLOCK)/eco.tcl || { echo "eco: $(BLOCK) has no eco.tcl"; exit 1; }
	if [ ! -f $(BUILD_DIR)/6_pre_eco.odb ]; then cp $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_pre_eco.odb; fi
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/$(BLOCK)/eco.tcl,6_eco)
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/lib/eco_write.tcl,6_eco_write)
	if [ -f $(FLOW_DIR)/$(BLOCK)/eco_resize.tcl ]; then \
	  $(call run_stage,$(OPENROAD) $(FLOW_DIR)/$(BLOCK)/eco_resize.tcl,6_eco_resize); fi
	if [ -f $(FLOW_DIR)/$(BLOCK)/abstract.tcl ]; then $(MAKE) -f $(TOP_MAKEFILE) --no-print-directory BLOCK=$(BLOCK) views; fi
	touch $@

# Views: the abstract, then one session a corner, because a session with several corners
# gives every view the slow corner's clock-to-output
$(BUILD_DIR)/views/$(BLOCK).lef: $(BUILD_DIR)/views.stamp $(BUILD_DIR)/$(VIEWS_FROM).odb
	@mkdir -p $(BUILD_DIR)/views
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/$(BLOCK)/abstract.tcl,views_abstract)
	for corner in $(CORNERS); do \
	  VIEW_CORNER=$$corner $(TIMED) $(OPENROAD) $(FLOW_DIR)/lib/views.tcl >$(BUILD_DIR)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/logs/views_$$corner.log; exit 1; }; \
	done

# Forget a stage
clean-stage-%:
	rm -f $(BUILD_DIR)/$*.stamp

# Flow checks on the placed block, once for each of its SDC files
checks: $(BUILD_DIR)/3_place.odb
	@for sdc in $(wildcard constraints/$(BLOCK)_*.sdc); do \
	  name=$$(basename $$sdc .sdc); \
	  CHECK_DB=$(BUILD_DIR)/3_place.odb CHECK_SDC=$$sdc \
	    $(OPENROAD) $(FLOW_DIR)/lib/ci_checks.tcl >$(BUILD_DIR)/logs/checks_$$name.log 2>&1; status=$$?; \
	  grep -E '^(check|checks)' $(BUILD_DIR)/logs/checks_$$name.log; \
	  [ $$status -eq 0 ] || { tail -5 $(BUILD_DIR)/logs/checks_$$name.log; exit 1; }; \
	done

# Floorplan and scan targets of the tile
check-floorplan: $(BUILD_DIR)/3_place.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py \
	  --config $(FLOW_DIR)/$(BLOCK)/config.mk --limits signoff/$(BLOCK).limits.toml $(BUILD_DIR)/3_place.odb

# Spare groups of the placed block, or of another stage's database (SPARES_FROM=6_final)
SPARES_FROM ?= 3_place
check-spares: $(BUILD_DIR)/$(SPARES_FROM).odb
	openroad -python -no_splash -exit scripts/check_spares.py --groups $(SPARE_GROUPS) $(BUILD_DIR)/$(SPARES_FROM).odb

# CI: the tile through placement, its flow checks, its floorplan targets and its spares
ci-tile:
	$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory BLOCK=rast_tile place
	$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory BLOCK=rast_tile checks
	$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory BLOCK=rast_tile check-floorplan
	$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory BLOCK=rast_tile check-spares

# Static drop of the placed grid at a planned power, from the block's own script
ir-estimate: $(BUILD_DIR)/3_place.odb
	IR_FROM=3_place IR_POWER_MW=$(IR_POWER_MW) $(OPENROAD) $(FLOW_DIR)/$(BLOCK)/ir.tcl >$(BUILD_DIR)/logs/ir_estimate.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/ir_estimate.log; exit 1; }
	grep -E '^ir:|Worstcase IR drop|Percentage drop' $(BUILD_DIR)/logs/ir_estimate.log

# Run a Tcl script of your own in OpenROAD with the flow's settings: make run-tcl SCRIPT=file
run-tcl:
	$(OPENROAD) $(SCRIPT)
