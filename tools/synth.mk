# synthesis of both levels with gatesyn; tools/synth.tcl holds the script

BUILD ?= build
SYNTH_THREADS ?= 4
# the source lists of the design descriptions
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_SOURCES := $(call design_files,designs/l2_slice.json)
TOP_SOURCES := $(call design_files,designs/sumatra_l2.json)

# the slow view of the hardened slice for the top, named outright and built first: a wildcard
# found no view when a clean build under make -j synthesized the top beside the slice's layout.
# Set it empty to synthesize the top with the slice as a black box with guessed times.
SLICE_VIEW_LIB ?= $(BUILD)/l2_slice/views/l2_slice_ss.lib

.PHONY: FORCE synth synth-l2_slice synth-sumatra_l2
FORCE:

# $(call refresh_stamp,STAMP,FILES): STAMP is rewritten only when the content of FILES changes,
# so that make rebuilds on content, never on dates
refresh_stamp = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && \
  { if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi; }

synth: synth-l2_slice synth-sumatra_l2
synth-l2_slice: $(BUILD)/l2_slice/synth/synth.v
synth-sumatra_l2: $(BUILD)/sumatra_l2/synth/synth.v

SLICE_SYNTH_INPUTS := $(SLICE_SOURCES) tools/synth.tcl constraints/l2_slice.func.sdc
TOP_SYNTH_INPUTS := $(TOP_SOURCES) tools/synth.tcl constraints/sumatra_l2.func.sdc $(SLICE_VIEW_LIB)

$(BUILD)/l2_slice/stamps/synth: FORCE
	@$(call refresh_stamp,$@,$(SLICE_SYNTH_INPUTS))

$(BUILD)/sumatra_l2/stamps/synth: FORCE $(SLICE_VIEW_LIB)
	@$(call refresh_stamp,$@,$(TOP_SYNTH_INPUTS))

$(BUILD)/l2_slice/synth/synth.v: $(BUILD)/l2_slice/stamps/synth
	mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl l2_slice $(@D) \
	  constraints/l2_slice.func.sdc $(SLICE_SOURCES) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	cat $(@D)/cell_count.rpt

$(BUILD)/sumatra_l2/synth/synth.v: $(BUILD)/sumatra_l2/stamps/synth
	mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_BLACKBOX="$(if $(SLICE_VIEW_LIB),,l2_slice)" \
	  $(SYNTH) tools/synth.tcl sumatra_l2 $(@D) constraints/sumatra_l2.func.sdc \
	  $(SLICE_VIEW_LIB) $(TOP_SOURCES) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	cat $(@D)/cell_count.rpt
