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

# clock tree, routing, finishing, views and sign-off of the slice
SLICE_ROUTE_THREADS ?= 8

.PHONY: slice-cts slice-route slice-eco slice-final slice-gds slice-views slice-signoff slice-final-picture

slice-cts: $(SLICE)/cts/cts.odb
slice-route: $(SLICE)/route/route.odb
slice-eco: $(SLICE)/eco/eco.odb
slice-final: $(SLICE)/final/final.def
slice-gds: $(SLICE)/final/final.gds
slice-views: $(SLICE)/views/l2_slice.lef $(SLICE)/views/l2_slice_ss.lib \
  $(SLICE)/views/l2_slice_tt.lib $(SLICE)/views/l2_slice_ff.lib

SLICE_CTS_INPUTS := $(SLICE)/stamps/place constraints/l2_slice.func.sdc \
  $(addprefix $(SLICE_FLOW)/,config.tcl corners.tcl cts.tcl) \
  $(wildcard tools/hooks/l2_slice_cts.tcl)
SLICE_ROUTE_INPUTS := $(SLICE)/stamps/cts constraints/l2_slice.func.sdc \
  $(addprefix $(SLICE_FLOW)/,config.tcl corners.tcl route.tcl) \
  $(wildcard tools/hooks/l2_slice_route.tcl)
SLICE_ECO_INPUTS := $(SLICE)/stamps/route constraints/l2_slice.func.sdc \
  $(addprefix $(SLICE_FLOW)/,config.tcl corners.tcl eco.tcl) \
  $(wildcard tools/hooks/l2_slice_eco.tcl)
SLICE_FINAL_INPUTS := $(SLICE)/stamps/eco constraints/l2_slice.func.sdc \
  $(addprefix $(SLICE_FLOW)/,config.tcl corners.tcl finish.tcl stream.py)
SLICE_VIEW_INPUTS := $(SLICE)/stamps/final constraints/l2_slice.func.sdc \
  $(addprefix $(SLICE_FLOW)/,config.tcl views.tcl pin_keepout.py pin_stubs.py) \
  scripts/abstract_overlap.py scripts/check_pin_vias.py

$(SLICE)/stamps/cts: FORCE $(SLICE)/place/placed.def
	@$(call refresh_stamp,$@,$(SLICE_CTS_INPUTS))

$(SLICE)/stamps/route: FORCE $(SLICE)/cts/cts.odb
	@$(call refresh_stamp,$@,$(SLICE_ROUTE_INPUTS))

$(SLICE)/stamps/eco: FORCE $(SLICE)/route/route.odb
	@$(call refresh_stamp,$@,$(SLICE_ECO_INPUTS))

$(SLICE)/stamps/final: FORCE $(SLICE)/eco/eco.odb
	@$(call refresh_stamp,$@,$(SLICE_FINAL_INPUTS))

$(SLICE)/stamps/views: FORCE $(SLICE)/final/final.def
	@$(call refresh_stamp,$@,$(SLICE_VIEW_INPUTS))

$(SLICE)/cts/cts.odb: $(SLICE)/stamps/cts
	mkdir -p $(@D)
	BUILD_DIR=$(SLICE) $(call pnr_stage,$(SLICE_FLOW)/cts.tcl,$(@D)/cts.log)

$(SLICE)/route/route.odb: $(SLICE)/stamps/route
	mkdir -p $(@D)
	BUILD_DIR=$(SLICE) $(call pnr_stage,$(SLICE_FLOW)/route.tcl,$(@D)/route.log)

# The stage extracts the routed slice and repairs only where violations remain;
# a clean database passes through unchanged.
$(SLICE)/eco/eco.odb: $(SLICE)/stamps/eco
	mkdir -p $(@D)
	BUILD_DIR=$(SLICE) $(call pnr_stage,$(SLICE_FLOW)/eco.tcl,$(@D)/eco.log)

$(SLICE)/final/final.def $(SLICE)/final/final.gds &: $(SLICE)/stamps/final
	mkdir -p $(@D)
	BUILD_DIR=$(SLICE) PYTHON_EXE=$(PYTHON_EXE) $(call pnr_stage,$(SLICE_FLOW)/finish.tcl,$(@D)/finish.log)

# timing views one corner a session, since a session with several gives every view
# the slow corner's clock-to-output
$(SLICE)/views/l2_slice.lef $(SLICE)/views/l2_slice.abstract.lef $(SLICE)/views/l2_slice_ss.lib \
  $(SLICE)/views/l2_slice_tt.lib $(SLICE)/views/l2_slice_ff.lib &: $(SLICE)/stamps/views
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/l2_slice.func.sdc > $(@D)/l2_slice.views.sdc
	for corner in SS TT FF; do \
	  BUILD_DIR=$(SLICE) VIEW_CORNER=$$corner \
	    $(call pnr_stage,$(SLICE_FLOW)/views.tcl,$(@D)/views_$$corner.log) || exit 1; \
	done
	python3 $(SLICE_FLOW)/pin_keepout.py $(@D)/l2_slice.abstract.lef $(SLICE)/final/final.def $(@D)/l2_slice.keepout.lef
	python3 $(SLICE_FLOW)/pin_stubs.py $(@D)/l2_slice.keepout.lef $(SLICE)/final/final.def $(@D)/l2_slice.lef
	python3 scripts/abstract_overlap.py $(@D)/l2_slice.lef $(SLICE)/final/final.def > $(@D)/abstract_overlap.log; \
	  status=$$?; tail -1 $(@D)/abstract_overlap.log; exit $$status
	cp $(SLICE)/final/final.v $(@D)/l2_slice.v
	cp constraints/l2_slice.func.sdc $(@D)/l2_slice.sdc

$(SLICE)/cts/cts.odb $(SLICE)/eco/eco.odb $(SLICE)/final/final.def $(SLICE)/views/l2_slice.lef: \
  PNR_THREADS = $(SLICE_THREADS)
$(SLICE)/route/route.odb: PNR_THREADS = $(SLICE_ROUTE_THREADS)

# whole sign-off, once everything above is built
slice-signoff: $(SLICE)/final/final.def $(SLICE)/final/final.gds $(SLICE)/views/l2_slice.lef
	signoff run signoff/l2_slice.toml $(SIGNOFF_FLAGS)

# picture of the finished slice for the documents, small enough to commit
slice-final-picture: doc/images/l2_slice.png

doc/images/l2_slice.png: $(SLICE)/reports/final.png
	mkdir -p $(@D)
	cp $< $@

$(SLICE)/reports/final.png: $(SLICE)/final/final.def $(SLICE_FLOW)/picture.tcl
	mkdir -p $(@D)
	BUILD_DIR=$(SLICE) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit $(SLICE_FLOW)/picture.tcl > $(@D)/final_picture.log 2>&1
