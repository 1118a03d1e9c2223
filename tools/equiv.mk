# equivalence of the netlists with the RTL; tools/equiv/ holds the jobs and scripts

BUILD ?= build
EQUIV_BUILD := $(BUILD)/equiv
EQUIV_ENV = SYNTH=$(SYNTH) EQUIV=$(EQUIV) SYNTH_THREADS=$(SYNTH_THREADS)

# the top is proved on its synthesized netlist unless another is named
TOP_EQUIV_NETLIST ?= $(BUILD)/sumatra_l2/synth/synth.v

.PHONY: slice-equiv top-equiv equiv-selftest

slice-equiv: $(BUILD)/l2_slice/place/placed.def
	$(EQUIV_ENV) SYNTH_NETLIST=$(BUILD)/l2_slice/synth/synth.v \
	  tools/equiv/prove.sh $(EQUIV_BUILD)/l2_slice l2_slice $(BUILD)/l2_slice/place/placed.v \
	  constraints/l2_slice.func.sdc $(SLICE_SOURCES)

# The slices stay black boxes, and both clocks are compared with the clock and reset
# rule off, so the crossings between clk and pclk are left to the crossing check.
top-equiv: $(TOP_EQUIV_NETLIST)
	@echo "top-equiv: clk and pclk are compared with control_rule off, so the crossings between them are not checked by this proof"
	$(EQUIV_ENV) SYNTH_NETLIST=$(BUILD)/sumatra_l2/synth/synth.v \
	  SYNTH_BLACKBOX="$(if $(SLICE_VIEW_LIB),,l2_slice)" \
	  tools/equiv/prove.sh $(EQUIV_BUILD)/sumatra_l2 sumatra_l2 $(TOP_EQUIV_NETLIST) \
	  constraints/sumatra_l2.func.sdc $(SLICE_VIEW_LIB) $(TOP_SOURCES)

# one gate swapped for its complement, in the placed slice and in the top's netlist;
# each proof must end with a difference (exit 1), never a pass or no answer
expect_difference = status=0; $(1) || status=$$?; \
  if [ $$status -eq 1 ]; then echo "equiv-selftest: $(2) with a swapped gate was rejected"; \
  else echo "equiv-selftest: FAIL, $(2) gave exit $$status where 1 was expected"; exit 1; fi

equiv-selftest: $(BUILD)/l2_slice/place/placed.def $(TOP_EQUIV_NETLIST)
	mkdir -p $(EQUIV_BUILD)/selftest
	python3 tests/swap_gate.py $(BUILD)/l2_slice/place/placed.v $(EQUIV_BUILD)/selftest/slice_swapped.v
	$(call expect_difference,$(EQUIV_ENV) tools/equiv/prove.sh $(EQUIV_BUILD)/selftest/l2_slice l2_slice \
	  $(EQUIV_BUILD)/selftest/slice_swapped.v constraints/l2_slice.func.sdc $(SLICE_SOURCES),l2_slice)
	python3 tests/swap_gate.py $(TOP_EQUIV_NETLIST) $(EQUIV_BUILD)/selftest/top_swapped.v
	$(call expect_difference,$(EQUIV_ENV) SYNTH_BLACKBOX="$(if $(SLICE_VIEW_LIB),,l2_slice)" \
	  tools/equiv/prove.sh $(EQUIV_BUILD)/selftest/sumatra_l2 sumatra_l2 $(EQUIV_BUILD)/selftest/top_swapped.v \
	  constraints/sumatra_l2.func.sdc $(SLICE_VIEW_LIB) $(TOP_SOURCES),sumatra_l2)
