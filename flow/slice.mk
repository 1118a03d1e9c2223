# layout of the slice partition: synthesis, floorplan, placement

BUILD ?= build
SLICE := $(BUILD)/l2_slice
SLICE_THREADS ?= 4
SLICE_FLOW := flow/l2_slice

.PHONY: slice-floorplan slice-place slice-picture slice-check

slice-floorplan: $(SLICE)/floorplan/floorplan.odb
slice-place: $(SLICE)/place/placed.def
slice-picture: $(SLICE)/reports/placed.png
slice-check: $(SLICE)/place/placed.def
	python3 scripts/check_floorplan.py l2_slice $(SLICE)/place/placed.def
	python3 scripts/slvt_share.py $(SLICE)/place/placed.v

SLICE_FLOORPLAN_INPUTS := $(SLICE)/synth/synth.v constraints/l2_slice.func.sdc \
  $(addprefix $(SLICE_FLOW)/,config.tcl setup.tcl scan.tcl floorplan.tcl place_macros.py pdn.tcl) \
  $(wildcard tools/hooks/l2_slice_floorplan.tcl)
SLICE_PLACE_INPUTS := $(SLICE)/stamps/floorplan constraints/l2_slice.func.sdc \
  $(addprefix $(SLICE_FLOW)/,config.tcl setup.tcl scan.tcl place.tcl) \
  $(wildcard tools/hooks/l2_slice_place.tcl)

# each stamp waits for the stage before it, then records the content of its inputs
$(SLICE)/stamps/floorplan: FORCE $(SLICE)/synth/synth.v
	@$(call refresh_stamp,$@,$(SLICE_FLOORPLAN_INPUTS))

$(SLICE)/stamps/place: FORCE $(SLICE)/floorplan/floorplan.odb
	@$(call refresh_stamp,$@,$(SLICE_PLACE_INPUTS))

$(SLICE)/floorplan/floorplan.odb: $(SLICE)/stamps/floorplan
	mkdir -p $(@D)
	BUILD_DIR=$(SLICE) OPENROAD=$(OPENROAD) \
	  $(call pnr_stage,$(SLICE_FLOW)/floorplan.tcl,$(@D)/floorplan.log)

$(SLICE)/place/placed.def: $(SLICE)/stamps/place
	mkdir -p $(@D)
	BUILD_DIR=$(SLICE) $(call pnr_stage,$(SLICE_FLOW)/place.tcl,$(@D)/place.log)

$(SLICE)/reports/placed.png: $(SLICE)/place/placed.def $(SLICE_FLOW)/picture.tcl
	mkdir -p $(@D)
	BUILD_DIR=$(SLICE) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(SLICE_FLOW)/picture.tcl \
	  > $(@D)/picture.log 2>&1

$(SLICE)/place/placed.def $(SLICE)/floorplan/floorplan.odb: PNR_THREADS = $(SLICE_THREADS)
