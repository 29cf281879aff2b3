# Homburg-RAST build

# Physical design stages (flow/flow.mk lists them)
include flow/flow.mk

# Own checks beside signoff
-include scripts/checks.mk

PYTHON ?= python3
SIGNOFF_JOBS ?= 12
LEVELS := rast_tile rast_top

.PHONY: ci bench cases check-cases model-test docs-check check-mutants-equivalent signoff-function $(addprefix signoff-function-,$(LEVELS)) signoff-early-tile signoff-early-top \
  signoff build-tile build-top signoff-tile signoff-top check-floorplan-final check-die-final check-flat-timing \
  check-peak-streams check-flat-ir-tile check-flat-ir flat-timing-views handoff

# Testbench on the RTL, outside signoff
bench:
	env -u RTL_FILES bash tb/run_bench.sh

# Regenerate the testbench's cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Check that the committed cases are what the model gives
check-cases:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases && echo "check-cases: committed cases match the model"

# Reference model tests
model-test:
	$(PYTHON) -m pytest -q tests

# Documents parse without warnings
docs-check:
	for f in doc/*.rst README.rst runs/*.rst; do [ -f $$f ] || continue; \
	  $(PYTHON) -c "import sys, docutils.core; docutils.core.publish_doctree(open(sys.argv[1]).read(), settings_overrides={'halt_level': 2, 'report_level': 2})" $$f \
	  || { echo "docs-check: $$f fails"; exit 1; }; done; echo "docs-check: documents parse"

# Mutants that signoff's draw leaves as survivors and that no input can expose, each proven to
# change no output or register of its module (scripts/prove_mutant.py). Mutant 17 of the die's
# draw is bit 12 of end_row stuck at 0 in the row clip's 'end_row > k'. MUTANT_FAULT=1 proves bit 0
# stuck at 0 in its place, which changes the rows, so the check is seen to fail.
MUTANT_17_BIT = $(if $(MUTANT_FAULT),18'sh0001,18'sh1000)
check-mutants-equivalent:
	$(PYTHON) scripts/prove_mutant.py --file rtl/tile/tile_intake.sv --module tile_intake --rtl rtl/rast_pkg.sv \
	  --find '(end_row > k)' --replace "(signed'(end_row & ~$(MUTANT_17_BIT)) > k)" --out build/mutants/17

# Signoff: lock, design and bench (mutants once the bench passes) at both levels
signoff-function: $(addprefix signoff-function-,$(LEVELS))

# One level's function checks
$(addprefix signoff-function-,$(LEVELS)): signoff-function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_ONLY) -j $(SIGNOFF_JOBS) --out build/signoff/function_$*

SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants

# Signoff's early constraint checks: the tile on its placed database, the top on its netlist
signoff-early-tile: build/rast_tile/3_1_gplace.odb
	signoff run signoff/rast_tile.toml --early build/rast_tile/3_1_gplace.odb -j $(SIGNOFF_JOBS) --out build/signoff/early_rast_tile

signoff-early-top:
	$(MAKE) synth BLOCK=rast_top
	signoff run signoff/rast_top.toml --early build/rast_top/1_synth.v -j $(SIGNOFF_JOBS) --out build/signoff/early_rast_top

# Continuous integration: every step runs, CI_PARALLEL of them side by side, each into its log in
# build/ci_steps/, which is printed whole when the step ends; the last line counts them. The die's
# function checks take longest and start first; the tile's early checks read its placed database.
CI_STEPS := signoff-function-rast_top ci-tile signoff-function-rast_tile model-test check-cases docs-check \
  signoff-early-tile signoff-early-top check-mutants-equivalent
CI_PARALLEL ?= 3
CI_DIR := build/ci_steps
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory --output-sync=target -j$(CI_PARALLEL) $(addprefix $(CI_DIR)/,$(CI_STEPS))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qx passed $(CI_DIR)/$$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# One CI step: its outcome goes to a file, so that the steps after it still run
$(CI_DIR)/%:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* >$(CI_DIR)/$*.log 2>&1; then outcome=passed; else outcome=FAILED; fi; \
	echo $$outcome >$@; \
	echo "ci: step $* started at $$(date -d @$$start +%H:%M:%S)"; cat $(CI_DIR)/$*.log; \
	echo "ci: $* $$outcome in $$(( $$(date +%s) - start )) s"

$(CI_DIR)/signoff-early-tile: $(CI_DIR)/ci-tile

# Full sign-off from a clean checkout: both levels to GDS, then signoff at each level and the own
# checks, side by side where their inputs allow. Every step runs once the steps it needs have
# passed, each into its log in build/signoff_steps/, and the last line counts them.
SIGNOFF_STEPS := build-tile build-top signoff-tile signoff-top check-scan-tile check-scan-top check-xprop \
  check-vt-tile check-vt-top check-spares-tile check-spares-top check-floorplan-final check-die-final \
  check-flat-timing check-peak-streams check-flat-ir-tile check-flat-ir
SIGNOFF_PARALLEL ?= 4
STEP_DIR := build/signoff_steps
signoff:
	@rm -rf $(STEP_DIR) && mkdir -p $(STEP_DIR)
	@$(MAKE) --no-print-directory -j$(SIGNOFF_PARALLEL) $(addprefix $(STEP_DIR)/,$(SIGNOFF_STEPS))
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if grep -qx passed $(STEP_DIR)/$$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# One step: its outcome goes to a file, so that the steps after it still run. A step whose
# earlier steps failed does not run and counts as failed, because it would build their targets
# again from whatever they left (die run 21's sign-off step restarted the die's failed ECO).
$(STEP_DIR)/%:
	@echo "signoff: step $* started at $$(date +%H:%M:%S)"
	@for earlier in $^; do \
	  if ! grep -qx passed $$earlier; then \
	    echo "not run: step $$(basename $$earlier) failed" >$(STEP_DIR)/$*.log; echo FAILED >$@; \
	    echo "signoff: $* FAILED, not run since $$(basename $$earlier) failed"; exit 0; fi; \
	done; \
	if $(MAKE) --no-print-directory $* >$(STEP_DIR)/$*.log 2>&1; then echo passed >$@; echo "signoff: $* passed"; \
	else echo FAILED >$@; echo "signoff: $* FAILED (log $(STEP_DIR)/$*.log)"; fi

# Build the die after the tile, whose views it reads. The tile's steps run while the die is built.
TILE_STEPS := signoff-tile check-scan-tile check-vt-tile check-spares-tile check-floorplan-final check-peak-streams check-flat-ir-tile
TOP_STEPS := signoff-top check-scan-top check-xprop check-vt-top check-spares-top check-die-final
$(STEP_DIR)/build-top: $(STEP_DIR)/build-tile
$(addprefix $(STEP_DIR)/,$(TILE_STEPS)): $(STEP_DIR)/build-tile
$(addprefix $(STEP_DIR)/,$(TOP_STEPS)): $(STEP_DIR)/build-top
# The die's sign-off judges the tile's by its report, which the tile's run empties when it starts
$(STEP_DIR)/signoff-top: $(STEP_DIR)/signoff-tile
$(STEP_DIR)/check-flat-timing: $(STEP_DIR)/signoff-tile $(STEP_DIR)/signoff-top
$(STEP_DIR)/check-flat-ir-tile: $(STEP_DIR)/signoff-tile
$(STEP_DIR)/check-flat-ir: $(STEP_DIR)/signoff-tile $(STEP_DIR)/signoff-top $(STEP_DIR)/check-peak-streams

build-tile:
	$(MAKE) finish views BLOCK=rast_tile

build-top:
	$(MAKE) finish eco BLOCK=rast_top

# SIGNOFF_FLAGS=--record renews each level's figures in runs/signoff.csv, for a run of record
signoff-tile:
	$(MAKE) finish views BLOCK=rast_tile
	signoff run signoff/rast_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/rast_tile

signoff-top:
	$(MAKE) finish eco BLOCK=rast_top
	signoff run signoff/rast_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/rast_top

check-scan-tile check-scan-top: check-scan-%:
	$(MAKE) check-scan BLOCK=rast_$*

check-vt-tile check-vt-top: check-vt-%:
	$(MAKE) check-vt BLOCK=rast_$*

# Spare groups of the finished levels
check-spares-tile check-spares-top: check-spares-%:
	$(MAKE) check-spares BLOCK=rast_$* SPARES_FROM=6_final

check-floorplan-final:
	openroad -python -no_splash -exit scripts/check_floorplan.py \
	  --config flow/rast_tile/config.mk --limits signoff/rast_tile.limits.toml build/rast_tile/6_final.odb

check-die-final:
	openroad -python -exit scripts/check_die.py build/rast_top/6_final.odb build/rast_tile/6_final.odb

# Flat timing of the die with each tile's own netlist and parasitics, from the sign-off runs' outputs
check-flat-timing:
	FLAT_TOP=build/signoff/rast_top FLAT_TILE=build/signoff/rast_tile sta -no_init -exit scripts/flat_timing.tcl

# The same paths with the tile's views in place of its netlist, to compare with flat timing
flat-timing-views:
	FLAT_TOP=build/signoff/rast_top FLAT_VIEWS=build/rast_tile/views FLAT_OUT=build/flat_timing_views \
	  sta -no_init -exit scripts/flat_timing.tcl

# Power of each legal peak stream from the finished tile's simulated activity (summary in build/streams/peak.txt)
check-peak-streams:
	$(PYTHON) scripts/peak_streams.py

# Static drop of the tile alone from its supply pins, which must give signoff's own figure
check-flat-ir-tile:
	FLAT_IR_MODE=tile FLAT_IR_OUT=build/flat_ir/tile openroad -no_init -no_splash -threads 4 -exit scripts/flat_ir.tcl

# Flat static drop of the whole die at 1.25 times the peak stream's power, fed at the bumps (maps in build/flat_ir)
check-flat-ir:
	FLAT_IR_DIE=build/rast_top/6_final.odb FLAT_IR_PEAK=build/streams/peak.txt \
	  openroad -no_init -no_splash -threads 4 -exit scripts/flat_ir.tcl

# Hand-off for chip integration in build/handoff/, gathered from the run of record that make signoff built
# and judged. Nothing is rebuilt here, so that the hand-off holds the files that sign-off judged, and a
# missing file stops the target.
HANDOFF := build/handoff
HANDOFF_TOP := build/rast_top
handoff:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/figures
	openroad -python -no_splash -threads 4 -exit scripts/handoff_grid.py --level rast_tile \
	  --database build/rast_tile/6_final.odb --ir build/signoff/rast_tile/ir --out $(HANDOFF)/figures
	openroad -python -no_splash -threads 4 -exit scripts/handoff_grid.py --level rast_top \
	  --database $(HANDOFF_TOP)/6_final.odb --ir build/signoff/rast_top/ir --flat build/flat_ir \
	  --bumps signoff/rast_top_bumps.toml --out $(HANDOFF)/figures
	for level in $(LEVELS); do \
	  klayout -zz -r scripts/handoff_grid_png.py -rd shapes=$(HANDOFF)/figures/$${level}_grid_shapes.csv \
	    -rd out=$(HANDOFF)/figures/$${level}_grid.png || exit 1; done
	$(PYTHON) scripts/handoff_vt.py --netlist rast_tile=build/rast_tile/6_final.v \
	  --netlist rast_top=$(HANDOFF_TOP)/6_final.v --out $(HANDOFF)/figures/vt_mix.rst
	$(PYTHON) scripts/handoff_manifest.py --top $(HANDOFF_TOP) --out $(HANDOFF)

# Metal-only change: make metal-eco ECO=NAME applies eco/NAME/change.tcl to the signed-off database
# of the level that eco/NAME/eco.mk names, routes only the changed nets, writes the finished
# views into build/eco/NAME/ and checks the spare groups there, with the change's used spares
# (6_spares_used.txt) freed from their ties. RTL patches in eco/NAME/ go to a copy of rtl/ there, with design files
# that name the copy and its synthesis for the equivalence check. make metal-eco-flat-timing ECO=NAME
# times the die flat with the change. After a tile change, make metal-eco-die ECO=NAME streams the
# die's GDS again with the changed tile.
ifdef ECO
-include eco/$(ECO)/eco.mk
endif
ECO_DIR = build/eco/$(ECO)
ECO_OPENROAD = openroad -no_init -no_splash -exit -threads 4
.PHONY: metal-eco metal-eco-level metal-eco-flat-timing metal-eco-die metal-eco-die-gds
metal-eco:
	@test -f eco/$(ECO)/eco.mk || { echo "metal-eco: eco/$(ECO)/eco.mk is missing"; exit 1; }
	$(MAKE) --no-print-directory metal-eco-level BLOCK=$(ECO_LEVEL) ECO=$(ECO)

metal-eco-level:
	@start=$$(date +%s); rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports; \
	if ls eco/$(ECO)/*.patch >/dev/null 2>&1; then \
	  cp -r rtl $(ECO_DIR)/rtl && for patch in eco/$(ECO)/*.patch; do patch -d $(ECO_DIR) -p1 <$$patch || exit 1; done; \
	  for level in $(LEVELS); do sed 's|"rtl/|"$(ECO_DIR)/rtl/|' designs/$$level.json >$(ECO_DIR)/$$level.json; done; \
	  BUILD_DIR=$(ECO_DIR) RTL_FILES="$(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))" \
	    $(YOSYS) -c $(FLOW_DIR)/lib/synth.tcl >$(ECO_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(ECO_DIR)/logs/1_synth.log; exit 1; }; \
	  echo "metal-eco: patched RTL in $(ECO_DIR)/rtl, synthesised to $(ECO_DIR)/1_synth.v"; \
	fi; \
	ECO_BASE=build/$(BLOCK) ECO_CHANGE=eco/$(ECO)/change.tcl BUILD_DIR=$(ECO_DIR) THREADS=4 \
	  $(ECO_OPENROAD) $(FLOW_DIR)/lib/metal_eco.tcl >$(ECO_DIR)/logs/metal_eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/metal_eco.log; exit 1; }; \
	grep -E '^(metal_eco|metal_eco_route|timing):' $(ECO_DIR)/logs/metal_eco.log; \
	openroad -python -no_splash -exit scripts/check_spares.py --groups $(SPARE_GROUPS) \
	  --used $(ECO_DIR)/6_spares_used.txt $(ECO_DIR)/6_final.odb >$(ECO_DIR)/logs/check_spares.log 2>&1 \
	  || { cat $(ECO_DIR)/logs/check_spares.log; exit 1; }; \
	grep '^check' $(ECO_DIR)/logs/check_spares.log; \
	if [ -f $(FLOW_DIR)/$(BLOCK)/abstract.tcl ]; then \
	  mkdir -p $(ECO_DIR)/views; \
	  BUILD_DIR=$(ECO_DIR) THREADS=4 $(ECO_OPENROAD) $(FLOW_DIR)/$(BLOCK)/abstract.tcl >$(ECO_DIR)/logs/views_abstract.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/views_abstract.log; exit 1; }; \
	  for corner in $(CORNERS); do \
	    BUILD_DIR=$(ECO_DIR) THREADS=4 VIEW_CORNER=$$corner $(ECO_OPENROAD) $(FLOW_DIR)/lib/views.tcl \
	      >$(ECO_DIR)/logs/views_$$corner.log 2>&1 || { tail -20 $(ECO_DIR)/logs/views_$$corner.log; exit 1; }; \
	  done; \
	  echo "metal-eco: views in $(ECO_DIR)/views"; \
	fi; \
	echo "metal-eco: $(ECO) on $(BLOCK) took $$(( $$(date +%s) - start )) s"

# Flat die timing with the change, the other level as signed off
metal-eco-flat-timing:
	if [ "$(ECO_LEVEL)" = rast_tile ]; then top=build/rast_top; tile=$(ECO_DIR); else top=$(ECO_DIR); tile=build/rast_tile; fi; \
	FLAT_TOP=$$top FLAT_TILE=$$tile FLAT_OUT=$(ECO_DIR)/flat_timing sta -no_init -exit scripts/flat_timing.tcl

metal-eco-die:
	$(MAKE) --no-print-directory BLOCK=rast_top ECO=$(ECO) metal-eco-die-gds

metal-eco-die-gds:
	mkdir -p $(ECO_DIR)/rast_top
	klayout -zz -r $(FLOW_DIR)/rast_top/gds.py -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd in_def=build/rast_top/6_final.def -rd top=rast_top \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(ECO_DIR)/views/rast_tile.lef" \
	  -rd gds="$(foreach vt,$(VT_LIST),$(KIT_DIR)/gds/asap7sc7p5t_28_$(lef_tag.$(vt))_220121a.gds) $(ECO_DIR)/6_final.gds" \
	  -rd out=$(ECO_DIR)/rast_top/6_final.gds >$(ECO_DIR)/logs/die_gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/die_gds.log; exit 1; }
	@echo "metal-eco: the die's GDS with the changed tile in $(ECO_DIR)/rast_top/6_final.gds"
