# benches in the simulator (four-state) and in Verilator (as sign-off runs them)

SIM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/ICGx1_ASAP7_75t_R.sv
SIM_SEED   ?= 1
design_files = $(shell /usr/bin/python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/$(1).json)
bench_runs = $(shell /usr/bin/python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(p.split()[0].split("=")[1] for p in d["bench"]["plusargs"]))' designs/$(1).json)

SLICE_TESTS := $(call bench_runs,l2_slice)
TOP_TESTS   := $(call bench_runs,sumatra_l2)

.PHONY: bench bench-slice bench-top

bench: bench-slice bench-top

bench-slice: $(addprefix bench-slice-,$(SLICE_TESTS))
bench-top: $(addprefix bench-top-,$(TOP_TESTS))

$(BUILD)/sim/%.f: designs/%.json $(SIM_MODELS)
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_MODELS) $(call design_files,$*) > $@

# a run passes only on its BENCH PASS line, since the benches end a failing run with $$finish
bench-slice-%: $(BUILD)/sim/l2_slice.f
	set -o pipefail; $(SIM) sim -f $< --top l2_slice_tb --seed $(SIM_SEED) +test=$* +seed=$(SIM_SEED) \
	  | tee $(BUILD)/sim/l2_slice.$*.log
	grep -q '^BENCH PASS' $(BUILD)/sim/l2_slice.$*.log

bench-top-%: $(BUILD)/sim/sumatra_l2.f
	set -o pipefail; $(SIM) sim -f $< --top sumatra_l2_tb --seed $(SIM_SEED) +test=$* +seed=$(SIM_SEED) \
	  | tee $(BUILD)/sim/sumatra_l2.$*.log
	grep -q '^BENCH PASS' $(BUILD)/sim/sumatra_l2.$*.log

# two-state build as sign-off does it
$(BUILD)/sim/verilator/%/bench: $(BUILD)/sim/%.f
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -O2 --top-module $(shell /usr/bin/python3 -c 'import json; print(json.load(open("designs/$*.json"))["bench"]["top"])') \
	  -f $< --Mdir $(@D)/obj -o ../bench > $(@D)/build.log 2>&1

# each two-state build is redone when a source that its file list names changes
$(BUILD)/sim/verilator/l2_slice/bench: $(call design_files,l2_slice) $(SIM_MODELS)
$(BUILD)/sim/verilator/sumatra_l2/bench: $(call design_files,sumatra_l2) $(SIM_MODELS)

verilate-%: $(BUILD)/sim/verilator/%/bench
	@echo built $<
