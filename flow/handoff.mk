# hand-off folder of each level, with its manifest

BUILD ?= build
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_REPORTS ?= $(BUILD)/signoff
HANDOFF_SLICE ?= $(BUILD)/l2_slice
HANDOFF_TOP ?= $(BUILD)/sumatra_l2
HANDOFF_ALLOW_UNSIGNED ?= 0

.PHONY: handoff handoff-l2_slice handoff-sumatra_l2 FORCE
FORCE:

handoff: handoff-l2_slice handoff-sumatra_l2
handoff-l2_slice: $(HANDOFF_DIR)/l2_slice/MANIFEST.txt
handoff-sumatra_l2: $(HANDOFF_DIR)/sumatra_l2/MANIFEST.txt

# $(call handoff_level,LEVEL,LEVEL BUILD FOLDER)
# The manifest lists the views in this order, with the file each comes from. The finishing
# stage writes the netlist and parasitics with the DEF without naming them as targets,
# so their rule only finds them after it.
define handoff_level
handoff_from_$(1) := $(2)/final/final.gds $(2)/final/final.v $(2)/views/$(1).lef \
  $(2)/views/$(1)_ss.lib $(2)/views/$(1)_tt.lib $(2)/views/$(1)_ff.lib $(2)/final/final.spef
handoff_views_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .v .lef _ss.lib _tt.lib _ff.lib .spef)

$(2)/final/final.v $(2)/final/final.spef: $(2)/final/final.def
	@test -s $$@ || { echo "FAIL: $$@ is missing after the finishing stage"; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/final/final.gds
$(HANDOFF_DIR)/$(1)/$(1).v: $(2)/final/final.v
$(HANDOFF_DIR)/$(1)/$(1).lef: $(2)/views/$(1).lef
$(HANDOFF_DIR)/$(1)/$(1)_ss.lib: $(2)/views/$(1)_ss.lib
$(HANDOFF_DIR)/$(1)/$(1)_tt.lib: $(2)/views/$(1)_tt.lib
$(HANDOFF_DIR)/$(1)/$(1)_ff.lib: $(2)/views/$(1)_ff.lib
$(HANDOFF_DIR)/$(1)/$(1).spef: $(2)/final/final.spef
$$(handoff_views_$(1)):
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/MANIFEST.txt: FORCE $$(handoff_views_$(1)) signoff/$(1).toml scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --level $(1) --config signoff/$(1).toml \
	  --report $(HANDOFF_REPORTS)/$(1)/report.json --stamps $(2)/stamps --folder $$(@D) \
	  $(if $(filter 1,$(HANDOFF_ALLOW_UNSIGNED)),--allow-unsigned) \
	  $$(handoff_views_$(1)) --from $$(handoff_from_$(1))
endef

$(eval $(call handoff_level,l2_slice,$(HANDOFF_SLICE)))
$(eval $(call handoff_level,sumatra_l2,$(HANDOFF_TOP)))

