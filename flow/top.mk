# layout of the top: floorplan with the slices, power grid, placement

BUILD ?= build
TOP := $(BUILD)/sumatra_l2
TOP_THREADS ?= 4
TOP_FLOW := flow/sumatra_l2

# the top's netlist, and the slice's abstract and slow-corner view from the slice flow
TOP_NETLIST ?= $(TOP)/synth/synth.v
SLICE_LEF ?= $(BUILD)/l2_slice/views/l2_slice.lef
SLICE_LIB ?= $(wildcard $(BUILD)/l2_slice/views/l2_slice_ss.lib)

refresh_stamp ?= mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && \
  { if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi; }

TOP_ENV := BUILD_DIR=$(TOP) TOP_NETLIST=$(TOP_NETLIST) SLICE_LEF=$(SLICE_LEF) SLICE_LIB="$(SLICE_LIB)"

.PHONY: top-floorplan top-place top-bumps top-picture

top-floorplan: $(TOP)/floorplan/floorplan.odb
top-place: $(TOP)/place/placed.def
top-bumps: signoff/sumatra_l2.bumps.toml
top-picture: $(TOP)/reports/placed.png

TOP_FLOORPLAN_INPUTS := $(TOP_NETLIST) $(SLICE_LEF) $(SLICE_LIB) \
  $(addprefix $(TOP_FLOW)/,config.tcl setup.tcl scan.tcl place_blocks.py floorplan.tcl pdn.tcl channels.tcl) \
  $(wildcard tools/hooks/sumatra_l2_floorplan.tcl)
TOP_PLACE_INPUTS := $(TOP)/stamps/floorplan constraints/sumatra_l2.func.sdc \
  $(addprefix $(TOP_FLOW)/,config.tcl setup.tcl scan.tcl place.tcl) \
  $(wildcard tools/hooks/sumatra_l2_place.tcl tools/hooks/sumatra_l2_place_report.tcl)

# each stamp waits for the stage before it, then records the content of its inputs
$(TOP)/stamps/floorplan: FORCE $(TOP_NETLIST)
	@$(call refresh_stamp,$@,$(TOP_FLOORPLAN_INPUTS))

$(TOP)/stamps/place: FORCE $(TOP)/floorplan/floorplan.odb
	@$(call refresh_stamp,$@,$(TOP_PLACE_INPUTS))

# slices are placed by the open tool's Python, then the rest of the floorplan follows in the stage
$(TOP)/floorplan/floorplan.odb: $(TOP)/stamps/floorplan
	mkdir -p $(@D) $(TOP)/reports
	$(TOP_ENV) $(OPENROAD) -python -exit $(TOP_FLOW)/place_blocks.py > $(@D)/blocks.log 2>&1 \
	  || { tail -20 $(@D)/blocks.log; exit 1; }
	$(TOP_ENV) $(call pnr_stage,$(TOP_FLOW)/floorplan.tcl,$(@D)/floorplan.log)

$(TOP)/place/placed.def: $(TOP)/stamps/place
	mkdir -p $(@D)
	$(TOP_ENV) $(call pnr_stage,$(TOP_FLOW)/place.tcl,$(@D)/place.log)

$(TOP)/floorplan/floorplan.odb $(TOP)/place/placed.def: PNR_THREADS = $(TOP_THREADS)

# power sources for sign-off, one set of points per bump
signoff/sumatra_l2.bumps.toml: $(TOP)/floorplan/floorplan.odb $(TOP_FLOW)/bumps.py
	$(TOP_ENV) BUMPS_TOML=$@ $(OPENROAD) -python -exit $(TOP_FLOW)/bumps.py > $(TOP)/floorplan/bumps.log 2>&1 \
	  || { tail -20 $(TOP)/floorplan/bumps.log; exit 1; }
	tail -1 $(TOP)/floorplan/bumps.log

$(TOP)/reports/placed.png: $(TOP)/place/placed.def $(TOP_FLOW)/picture.tcl
	mkdir -p $(@D)
	SLICE_LEF=$(SLICE_LEF) PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit $(TOP_FLOW)/picture.tcl > $(@D)/picture.log 2>&1
