# layout of the top: floorplan with the slices, power grid, placement

BUILD ?= build
TOP := $(BUILD)/sumatra_l2
TOP_THREADS ?= 4
TOP_FLOW := flow/sumatra_l2

# the top's netlist, and the slice's abstract and slow-corner view from the slice flow
# Floorplan, placement and tree read the slice's plain abstract. Routing and all after it read
# the abstract with keep-outs round the pins, which placement would take as congestion.
TOP_NETLIST ?= $(TOP)/synth/synth.v
SLICE_ABSTRACT ?= $(BUILD)/l2_slice/views/l2_slice.abstract.lef
SLICE_LEF ?= $(BUILD)/l2_slice/views/l2_slice.lef
# The slow view is named outright: a wildcard is read when make starts, before a clean build
# has made the slice, and the top was then placed without the slice's timing.
SLICE_LIB ?= $(BUILD)/l2_slice/views/l2_slice_ss.lib

refresh_stamp ?= mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && \
  { if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi; }

SLICE_VIEWS ?= $(BUILD)/l2_slice/views

TOP_ENV := BUILD_DIR=$(TOP) TOP_NETLIST=$(TOP_NETLIST) SLICE_ABSTRACT=$(SLICE_ABSTRACT) SLICE_LEF=$(SLICE_LEF) \
  SLICE_LIB="$(SLICE_LIB)" \
  SLICE_VIEWS=$(SLICE_VIEWS)

.PHONY: top-floorplan top-place top-bumps top-picture

top-floorplan: $(TOP)/floorplan/floorplan.odb
top-place: $(TOP)/place/placed.def
top-bumps: signoff/sumatra_l2.bumps.toml
top-picture: $(TOP)/reports/placed.png

TOP_FLOORPLAN_INPUTS := $(TOP_NETLIST) $(SLICE_ABSTRACT) $(SLICE_LIB) \
  $(addprefix $(TOP_FLOW)/,config.tcl setup.tcl scan.tcl place_blocks.py floorplan.tcl pdn.tcl channels.tcl) \
  $(wildcard tools/hooks/sumatra_l2_floorplan.tcl)
TOP_PLACE_INPUTS := $(TOP)/stamps/floorplan constraints/sumatra_l2.func.sdc constraints/sumatra_l2.layout.sdc constraints/sumatra_l2.port_margin.sdc \
  $(addprefix $(TOP_FLOW)/,config.tcl setup.tcl scan.tcl place.tcl) \
  $(wildcard tools/hooks/sumatra_l2_place.tcl tools/hooks/sumatra_l2_place_report.tcl)

# each stamp waits for the stage before it, then records the content of its inputs
$(TOP)/stamps/floorplan: FORCE $(TOP_NETLIST) $(SLICE_ABSTRACT) $(SLICE_LIB)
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

# clock tree, routing, finishing, views and sign-off of the top
TOP_ROUTE_THREADS ?= 8
SLICE_GDS ?= $(BUILD)/l2_slice/final/final.gds

.PHONY: top-cts top-route top-eco top-final top-gds top-views top-signoff top-final-picture

top-cts: $(TOP)/cts/cts.odb
top-route: $(TOP)/route/route.odb
top-eco: $(TOP)/eco/eco.odb
top-final: $(TOP)/final/final.def
top-gds: $(TOP)/final/final.gds
top-views: $(TOP)/views/sumatra_l2.lef $(TOP)/views/sumatra_l2_ss.lib \
  $(TOP)/views/sumatra_l2_tt.lib $(TOP)/views/sumatra_l2_ff.lib

TOP_SLICE_VIEWS := $(addprefix $(SLICE_VIEWS)/,l2_slice.abstract.lef l2_slice_ss.lib l2_slice_ff.lib)
TOP_CTS_INPUTS := $(TOP)/stamps/place constraints/sumatra_l2.func.sdc constraints/sumatra_l2.layout.sdc constraints/sumatra_l2.port_margin.sdc $(TOP_SLICE_VIEWS) \
  $(addprefix $(TOP_FLOW)/,config.tcl corners.tcl cts.tcl gate_copies.tcl clock_trunk.tcl) \
  $(wildcard tools/hooks/sumatra_l2_cts.tcl)
TOP_ROUTE_INPUTS := $(TOP)/stamps/cts constraints/sumatra_l2.func.sdc constraints/sumatra_l2.layout.sdc constraints/sumatra_l2.port_margin.sdc $(SLICE_LEF) \
  $(addprefix $(TOP_FLOW)/,config.tcl corners.tcl route.tcl supplies.tcl) \
  $(wildcard tools/hooks/sumatra_l2_route.tcl)
TOP_ECO_INPUTS := $(TOP)/stamps/route constraints/sumatra_l2.func.sdc constraints/sumatra_l2.layout.sdc constraints/sumatra_l2.port_margin.sdc \
  $(addprefix $(TOP_FLOW)/,config.tcl corners.tcl eco.tcl) \
  $(wildcard tools/hooks/sumatra_l2_eco.tcl)
TOP_FINAL_INPUTS := $(TOP)/stamps/eco constraints/sumatra_l2.func.sdc constraints/sumatra_l2.layout.sdc $(SLICE_GDS) \
  $(addprefix $(TOP_FLOW)/,config.tcl corners.tcl finish.tcl stream.py)
TOP_VIEW_INPUTS := $(TOP)/stamps/final constraints/sumatra_l2.func.sdc \
  $(addprefix $(TOP_FLOW)/,config.tcl corners.tcl views.tcl)

$(TOP)/stamps/cts: FORCE $(TOP)/place/placed.def $(TOP_SLICE_VIEWS)
	@$(call refresh_stamp,$@,$(TOP_CTS_INPUTS))

$(TOP)/stamps/route: FORCE $(TOP)/cts/cts.odb $(SLICE_LEF)
	@$(call refresh_stamp,$@,$(TOP_ROUTE_INPUTS))

$(TOP)/stamps/eco: FORCE $(TOP)/route/route.odb
	@$(call refresh_stamp,$@,$(TOP_ECO_INPUTS))

$(TOP)/stamps/final: FORCE $(TOP)/eco/eco.odb $(SLICE_GDS)
	@$(call refresh_stamp,$@,$(TOP_FINAL_INPUTS))

$(TOP)/stamps/views: FORCE $(TOP)/final/final.def
	@$(call refresh_stamp,$@,$(TOP_VIEW_INPUTS))

$(TOP)/cts/cts.odb: $(TOP)/stamps/cts
	mkdir -p $(@D)
	$(TOP_ENV) $(call pnr_stage,$(TOP_FLOW)/cts.tcl,$(@D)/cts.log)

$(TOP)/route/route.odb: $(TOP)/stamps/route
	mkdir -p $(@D)
	$(TOP_ENV) $(call pnr_stage,$(TOP_FLOW)/route.tcl,$(@D)/route.log)

# repairs only where the extracted top still misses; a clean database passes through unchanged
TOP_ECO_REPAIR ?= 1

$(TOP)/eco/eco.odb: $(TOP)/stamps/eco
	mkdir -p $(@D)
	$(TOP_ENV) ECO_REPAIR=$(TOP_ECO_REPAIR) $(call pnr_stage,$(TOP_FLOW)/eco.tcl,$(@D)/eco.log)

$(TOP)/final/final.def $(TOP)/final/final.gds &: $(TOP)/stamps/final
	mkdir -p $(@D)
	$(TOP_ENV) SLICE_GDS=$(SLICE_GDS) $(call pnr_stage,$(TOP_FLOW)/finish.tcl,$(@D)/finish.log)

# timing views one corner a session, as for the slice
$(TOP)/views/sumatra_l2.lef $(TOP)/views/sumatra_l2_ss.lib $(TOP)/views/sumatra_l2_tt.lib \
  $(TOP)/views/sumatra_l2_ff.lib &: $(TOP)/stamps/views
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/sumatra_l2.func.sdc > $(@D)/sumatra_l2.views.sdc
	for corner in SS TT FF; do \
	  $(TOP_ENV) VIEW_CORNER=$$corner \
	    $(call pnr_stage,$(TOP_FLOW)/views.tcl,$(@D)/views_$$corner.log) || exit 1; \
	done
	cp $(TOP)/final/final.v $(@D)/sumatra_l2.v
	cp constraints/sumatra_l2.func.sdc $(@D)/sumatra_l2.sdc

$(TOP)/cts/cts.odb $(TOP)/eco/eco.odb $(TOP)/final/final.def $(TOP)/views/sumatra_l2.lef: \
  PNR_THREADS = $(TOP_THREADS)
$(TOP)/route/route.odb: PNR_THREADS = $(TOP_ROUTE_THREADS)

# whole sign-off, once everything above is built; the slice's own run must have passed first
top-signoff: $(TOP)/final/final.def $(TOP)/final/final.gds $(TOP)/views/sumatra_l2.lef
	signoff run signoff/sumatra_l2.toml $(SIGNOFF_FLAGS)

# picture of the finished top for the documents, small enough to commit
top-final-picture: doc/images/sumatra_l2.png

# routing shows on M6 and M7 only, and 32 colours keep the file small
doc/images/sumatra_l2.png: $(TOP)/reports/final.png
	mkdir -p $(@D)
	magick $< -colors 32 PNG8:$@

$(TOP)/reports/final.png: $(TOP)/final/final.def $(TOP_FLOW)/picture.tcl
	mkdir -p $(@D)
	SLICE_LEF=$(SLICE_LEF) PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.75 \
	  PICTURE_HIDDEN="M1 M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(TOP_FLOW)/picture.tcl > $(@D)/final_picture.log 2>&1

# slack of the cache port paths after placement and after the tree, beside the top's worst path
# fails where a path is below release 1.2's figure, after both stages are reported
.PHONY: top-port-slack
top-port-slack: $(TOP)/place/placed.def $(TOP)/cts/cts.odb
	status=0; for stage in place cts; do \
	  $(TOP_ENV) PORT_STAGE=$$stage $(call pnr_stage,$(TOP_FLOW)/port_slack.tcl,$(TOP)/reports/$${stage}_ports.log) || status=1; \
	done; exit $$status
