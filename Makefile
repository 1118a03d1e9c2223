# Sumatra-L2 build: benches, model checking, synthesis, layout, views and sign-off

SHELL       := /bin/bash
.DEFAULT_GOAL := help

BUILD       := build
LEVELS      := l2_slice sumatra_l2

include tools/tools.mk
-include tools/synth.mk
-include tools/sim.mk
-include tools/equiv.mk
-include tools/checks.mk
-include flow/slice.mk
-include flow/top.mk
-include flow/handoff.mk

.PHONY: help model bench test signoff signoff-early handoff slice-early top-early check-floorplan check-floorplan-slice \
  check-floorplan-top ci clean

help:
	@echo "targets: model bench test synth place signoff signoff-early handoff ci"

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# reference model tests
test:
	python3 -m pytest -q model

# every level to GDS and views, its whole sign-off run (slice first), then the project's own checks;
# SIGNOFF_FLAGS=--release holds both runs to the release bars
SIGNOFF_FLAGS ?=
signoff: slice-signoff top-signoff check-floorplan checks

# The project's checks read the final layouts and views of both levels, so under make -j they
# wait for them; the sign-off runs and the checks may then run side by side.
LAYOUT_RESULTS := $(BUILD)/l2_slice/final/final.def $(BUILD)/l2_slice/final/final.gds \
  $(BUILD)/l2_slice/views/l2_slice.lef $(BUILD)/sumatra_l2/final/final.def \
  $(BUILD)/sumatra_l2/final/final.gds $(BUILD)/sumatra_l2/views/sumatra_l2.lef
check-slvt check-x-netlist check-scan check-enables check-bist check-idle-power check-clocks \
  check-flat-timing check-pin-vias: $(LAYOUT_RESULTS)

# constraints and taps before routing; the top is judged on its synthesized netlist
signoff-early: slice-early top-early

slice-early: $(BUILD)/l2_slice/place/placed.def
	signoff run signoff/l2_slice.toml --early $<

top-early: $(BUILD)/sumatra_l2/synth/synth.v
	signoff run signoff/sumatra_l2.toml --early $<

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(BUILD)/l2_slice/place/placed.def
	python3 scripts/check_floorplan.py l2_slice $<

check-floorplan-top: $(BUILD)/sumatra_l2/place/placed.def
	python3 scripts/check_floorplan.py sumatra_l2 $<

# The flow's DRC deck on every window of a level that sign-off's DRC draws left out (the DRC
# windows records of both levels; the windows that they judged are in runs/LEVEL/drc_windows.json).
# It stands in for those windows and is not part of make signoff: the top takes hours. On the top,
# the windows wholly inside a slice hold the top's own shapes over the slice and the slice's M6,
# the slice's own windows judging the rest. ACTIVE.LUP.1 reaches 30 um, past the halo of 1 um, and
# a clip with a halo of 31 um took over ten minutes a window, so --no-wide leaves the windows with
# its markers undecided, which fails the check. The self-test runs first: a drawn M2 spacing fault
# must fail on M2.S.1, and the same wires drawn apart must pass.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
DRC_FULL_DIR   ?= $(BUILD)/checks/drc_full
DRC_FULL_JOBS  ?= 6
DRC_FULL       := $(KLAYOUT_PYTHON) scripts/drc_full.py --stock scripts/drc_stock_rules.txt --jobs $(DRC_FULL_JOBS) --no-wide

.PHONY: check-drc-full check-drc-full-selftest check-drc-full-slice check-drc-full-top

check-drc-full: check-drc-full-slice check-drc-full-top

check-drc-full-selftest:
	$(KLAYOUT_PYTHON) tests/drc_cases.py $(DRC_FULL_DIR)/cases
	$(DRC_FULL) --gds $(DRC_FULL_DIR)/cases/m2_spacing.gds --work $(DRC_FULL_DIR)/cases/m2_spacing \
	  > $(DRC_FULL_DIR)/cases/m2_spacing.log; status=$$?; cat $(DRC_FULL_DIR)/cases/m2_spacing.log; \
	  test $$status = 1 && grep -q '^  JUDGED M2.S.1 ' $(DRC_FULL_DIR)/cases/m2_spacing.log \
	  || { echo "FAIL: the spacing fault was not found"; exit 1; }
	$(DRC_FULL) --gds $(DRC_FULL_DIR)/cases/m2_clean.gds --work $(DRC_FULL_DIR)/cases/m2_clean

check-drc-full-slice: check-drc-full-selftest $(BUILD)/l2_slice/final/final.gds
	$(DRC_FULL) --gds $(BUILD)/l2_slice/final/final.gds --work $(DRC_FULL_DIR)/l2_slice \
	  --skip runs/l2_slice/drc_windows.json

check-drc-full-top: check-drc-full-selftest $(BUILD)/sumatra_l2/final/final.gds
	status=0; \
	$(DRC_FULL) --gds $(BUILD)/sumatra_l2/final/final.gds --work $(DRC_FULL_DIR)/top_outside \
	  --skip runs/sumatra_l2/drc_windows.json --outside l2_slice || status=1; \
	$(DRC_FULL) --gds $(BUILD)/sumatra_l2/final/final.gds --work $(DRC_FULL_DIR)/top_inside \
	  --skip runs/sumatra_l2/drc_windows.json --inside l2_slice --reduce l2_slice:60 || status=1; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
