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
# a clip with a halo of 31 um took over ten minutes a window, so the rule is left to the tap reach
# check of the whole level below, whose report must pass; the windows with its markers are listed
# as judged by it. The self-test runs first: a drawn M2 spacing fault must fail on M2.S.1, and the
# same wires drawn apart must pass.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
DRC_FULL_DIR   ?= $(BUILD)/checks/drc_full
DRC_FULL_JOBS  ?= 6
DRC_FULL       := $(KLAYOUT_PYTHON) scripts/drc_full.py --stock scripts/drc_stock_rules.txt --jobs $(DRC_FULL_JOBS) --no-wide

# ACTIVE.LUP.1 over each whole level: every device within 30 um of a tap, from the final DEF's
# placements and the layers of each master. The top's slices are expanded from the slice's DEF.
# The memories have no layout in the kit and stand as empty cells in the slice's GDS, which is
# read for them. The self-test takes the middle tap out of a generated two-row block, alone and
# placed mirrored in a top, and must fail naming the device farthest from the remaining taps;
# the intact cases must pass, and the DRC stand-in must take the rule from their reports.
ASAP7_DIR      ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
SLICE_FINAL    ?= $(BUILD)/l2_slice/final/final
TOP_FINAL      ?= $(BUILD)/sumatra_l2/final/final
SLICE_LEF      ?= $(BUILD)/l2_slice/views/l2_slice.lef
TAP_REACH_DIR  ?= $(BUILD)/checks/tap_reach
TAP_REACH      := $(KLAYOUT_PYTHON) scripts/tap_reach.py \
  $(foreach flavour,R L SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef \
  --gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
  --lef $(ASAP7_DIR)/lef/fakeram_256x128.lef --lef $(ASAP7_DIR)/lef/fakeram7_64x256.lef
TAP_CASE_DIR   := $(TAP_REACH_DIR)/cases
TAP_CASE_TOP   := --lef tests/cases/tap_reach_block.lef --block tap_case=tests/cases/tap_reach_block.def

# command $(1) must exit 1 with a line of $(2) matching $(3)
tap_expect_fail = $(1) > $(2); status=$$?; cat $(2); \
  test $$status = 1 && grep -q -- '$(3)' $(2) || { echo "FAIL: no failure matching '$(3)' in $(2)"; exit 1; }

.PHONY: check-tap-reach check-tap-reach-selftest check-tap-reach-slice check-tap-reach-top

check-tap-reach: check-tap-reach-slice check-tap-reach-top

check-tap-reach-selftest:
	mkdir -p $(TAP_CASE_DIR)
	$(KLAYOUT_PYTHON) tests/tap_cases.py --gds $(TAP_CASE_DIR)/tap_case.gds
	$(TAP_REACH) tests/cases/tap_reach_block.def > $(TAP_CASE_DIR)/block.txt || { cat $(TAP_CASE_DIR)/block.txt; exit 1; }
	cat $(TAP_CASE_DIR)/block.txt
	$(call tap_expect_fail,$(TAP_REACH) tests/cases/tap_reach_block.def --drop TAP_0_MID,$(TAP_CASE_DIR)/block_drop.txt,^  beyond reach: u_row1_828 )
	$(TAP_REACH) tests/cases/tap_reach_top.def $(TAP_CASE_TOP) > $(TAP_CASE_DIR)/top.txt || { cat $(TAP_CASE_DIR)/top.txt; exit 1; }
	cat $(TAP_CASE_DIR)/top.txt
	$(call tap_expect_fail,$(TAP_REACH) tests/cases/tap_reach_top.def $(TAP_CASE_TOP) --drop TAP_0_MID,$(TAP_CASE_DIR)/top_drop.txt,^  beyond reach: u_b0/u_row1_828 )
	$(call tap_expect_fail,$(KLAYOUT_PYTHON) scripts/tap_reach.py tests/cases/tap_reach_block.def --lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds,$(TAP_CASE_DIR)/block_unread.txt,^FAIL: cannot read the inputs: .* no layout of )
	$(DRC_FULL) --gds $(TAP_CASE_DIR)/tap_case.gds --work $(TAP_CASE_DIR)/drc \
	  --judged-by ACTIVE.LUP.1=$(TAP_CASE_DIR)/block.txt > $(TAP_CASE_DIR)/drc.txt; status=$$?; cat $(TAP_CASE_DIR)/drc.txt; \
	  test $$status = 0 && grep -q '^ACTIVE.LUP.1: [1-9][0-9]* markers in [1-9][0-9]* windows, judged by ' $(TAP_CASE_DIR)/drc.txt \
	  || { echo "FAIL: the DRC stand-in did not leave ACTIVE.LUP.1 to the tap reach report"; exit 1; }
	$(call tap_expect_fail,$(DRC_FULL) --gds $(TAP_CASE_DIR)/tap_case.gds --work $(TAP_CASE_DIR)/drc --rejudge --judged-by ACTIVE.LUP.1=$(TAP_CASE_DIR)/block_drop.txt,$(TAP_CASE_DIR)/drc_drop.txt,^FAIL: ACTIVE.LUP.1 is left to a check of the whole level)

check-tap-reach-slice: check-tap-reach-selftest $(SLICE_FINAL).def $(SLICE_FINAL).gds
	$(TAP_REACH) $(SLICE_FINAL).def --gds $(SLICE_FINAL).gds > $(TAP_REACH_DIR)/l2_slice.txt; \
	  status=$$?; cat $(TAP_REACH_DIR)/l2_slice.txt; exit $$status

check-tap-reach-top: check-tap-reach-selftest $(TOP_FINAL).def $(SLICE_FINAL).def $(SLICE_FINAL).gds $(SLICE_LEF)
	$(TAP_REACH) $(TOP_FINAL).def --lef $(SLICE_LEF) --gds $(SLICE_FINAL).gds \
	  --block l2_slice=$(SLICE_FINAL).def > $(TAP_REACH_DIR)/sumatra_l2.txt; \
	  status=$$?; cat $(TAP_REACH_DIR)/sumatra_l2.txt; exit $$status

.PHONY: check-drc-full check-drc-full-selftest check-drc-full-slice check-drc-full-top

check-drc-full: check-drc-full-slice check-drc-full-top

check-drc-full-selftest:
	$(KLAYOUT_PYTHON) tests/drc_cases.py $(DRC_FULL_DIR)/cases
	$(DRC_FULL) --gds $(DRC_FULL_DIR)/cases/m2_spacing.gds --work $(DRC_FULL_DIR)/cases/m2_spacing \
	  > $(DRC_FULL_DIR)/cases/m2_spacing.log; status=$$?; cat $(DRC_FULL_DIR)/cases/m2_spacing.log; \
	  test $$status = 1 && grep -q '^  JUDGED M2.S.1 ' $(DRC_FULL_DIR)/cases/m2_spacing.log \
	  || { echo "FAIL: the spacing fault was not found"; exit 1; }
	$(DRC_FULL) --gds $(DRC_FULL_DIR)/cases/m2_clean.gds --work $(DRC_FULL_DIR)/cases/m2_clean

check-drc-full-slice: check-drc-full-selftest check-tap-reach-slice $(SLICE_FINAL).gds
	$(DRC_FULL) --gds $(SLICE_FINAL).gds --work $(DRC_FULL_DIR)/l2_slice \
	  --skip runs/l2_slice/drc_windows.json --judged-by ACTIVE.LUP.1=$(TAP_REACH_DIR)/l2_slice.txt

check-drc-full-top: check-drc-full-selftest check-tap-reach-top $(TOP_FINAL).gds
	status=0; \
	$(DRC_FULL) --gds $(TOP_FINAL).gds --work $(DRC_FULL_DIR)/top_outside \
	  --skip runs/sumatra_l2/drc_windows.json --outside l2_slice \
	  --judged-by ACTIVE.LUP.1=$(TAP_REACH_DIR)/sumatra_l2.txt || status=1; \
	$(DRC_FULL) --gds $(TOP_FINAL).gds --work $(DRC_FULL_DIR)/top_inside \
	  --skip runs/sumatra_l2/drc_windows.json --inside l2_slice --reduce l2_slice:60 \
	  --judged-by ACTIVE.LUP.1=$(TAP_REACH_DIR)/sumatra_l2.txt || status=1; \
	exit $$status

# No register may take a reset's asynchronously asserted output as data unless that reset clears
# it. Each reset input, and each flop that a reset clears asynchronously, is asserted alone with
# the scan inputs at their functional values and every other input and register unknown. Every
# register whose data the reset moves must then have a known next state, and so must every
# slice input that it moves. Only a synchronizer's first stage may sample it. The self-test must
# fail on a register that holds its value while a synchronized reset is asserted, on a memory
# write enable that the reset leaves unknown and on cells without a library, and must pass on
# the same netlist without the first two.
RESET_DATA_DIR     ?= $(BUILD)/checks/reset_data
RESET_DATA_NETLIST ?= $(TOP_FINAL).v
SLICE_LIB_SLOW     ?= $(BUILD)/l2_slice/views/l2_slice_ss.lib
RESET_DATA         := python3 scripts/reset_data.py --hold scan_en=0 --hold scan_mode=0 \
  $(foreach vt,RVT LVT SLVT,--lib '$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*')
RESET_DATA_CASE    := $(RESET_DATA) --lib $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib --reset rst_n

.PHONY: check-reset-data check-reset-data-selftest

check-reset-data-selftest:
	mkdir -p $(RESET_DATA_DIR)
	$(call tap_expect_fail,$(RESET_DATA_CASE) tests/cases/reset_data_bad.v,$(RESET_DATA_DIR)/case_bad.txt,^    takes it as data: hold_q)
	$(call tap_expect_fail,$(RESET_DATA_CASE) tests/cases/reset_data_block.v,$(RESET_DATA_DIR)/case_block.txt,^  black-box input takes it as data: u_ram/we_in )
	$(call tap_expect_fail,python3 scripts/reset_data.py --lib $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib --reset rst_n \
	  tests/cases/reset_data_good.v,$(RESET_DATA_DIR)/case_unread.txt,^FAIL: cannot judge: unknown cells: )
	$(RESET_DATA_CASE) tests/cases/reset_data_good.v > $(RESET_DATA_DIR)/case_good.txt; \
	  status=$$?; cat $(RESET_DATA_DIR)/case_good.txt; exit $$status

check-reset-data: check-reset-data-selftest $(RESET_DATA_NETLIST) $(SLICE_LIB_SLOW)
	$(RESET_DATA) --reset rst_n --reset presetn --lib $(SLICE_LIB_SLOW) $(RESET_DATA_NETLIST) > $(RESET_DATA_DIR)/sumatra_l2.txt; \
	  status=$$?; cat $(RESET_DATA_DIR)/sumatra_l2.txt; exit $$status

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
