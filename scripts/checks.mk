# Project checks beside signoff

PYTHON ?= python3
BLOCK ?= rast_tile

.PHONY: check-scan check-xprop check-vt

# Shift a pattern through every chain of the block's newest database (rast_top uses the tile's netlist inside).
# SCAN_OPTIONS passes more options, for example --fault scan-enable-low to see the check fail on a broken copy.
check-scan:
	$(PYTHON) scripts/scan_shift_sim.py --block $(BLOCK) --work build/checks/scan $(SCAN_OPTIONS)

# Reset from an unknown state in four-state simulation, on the RTL and the synthesized netlists
check-xprop:
	bash scripts/xprop_sim.sh --work build/checks/xprop

# SLVT share of the block's newest database against the specification's limit
check-vt:
	$(PYTHON) scripts/vt_share.py --block $(BLOCK)
