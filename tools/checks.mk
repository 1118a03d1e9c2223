# project checks of the targets that sign-off does not measure, with the simulator's command lines

CHECKS_DIR   := $(BUILD)/checks
CHECK_PYTHON := /usr/bin/python3
KIT_CELLS    := /opt/orfs/flow/platforms/asap7/verilog/stdcell
MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv
CHECK_SIM    := $(SIM) sim -nospecify -f {files} --top {top}

# final views of each level (.v, .def, .spef); the slice's abstract and timing views serve the top
SLICE_FINAL     ?= $(BUILD)/l2_slice/final/final
TOP_FINAL       ?= $(BUILD)/sumatra_l2/final/final
SLICE_LEF       ?= $(BUILD)/l2_slice/views/l2_slice.lef
SLICE_LIB_SLOW  ?= $(BUILD)/l2_slice/views/l2_slice_ss.lib
SLICE_LIB_FAST  ?= $(BUILD)/l2_slice/views/l2_slice_ff.lib

empty :=
space := $(empty) $(empty)
comma := ,
SLICE_SCOPES := $(subst $(space),$(comma),$(foreach slice,0 1 2 3 4 5 6 7,sumatra_l2_tb.dut.u_slice$(slice)))
top_rtl = $(shell $(CHECK_PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("designs/sumatra_l2.json"))["files"] if f != "$(1)"))')

.PHONY: checks check-slvt check-x check-x-rtl check-x-netlist check-scan check-enables check-enables-rtl check-bist \
  check-idle-power check-clocks check-flat-timing check-pin-vias check-selftest

checks: check-slvt check-x check-scan check-enables check-bist check-idle-power check-clocks check-flat-timing check-pin-vias \
  check-tap-reach check-reset-data

# The kit ships cell models of the regular threshold flavour only. The other two flavours have
# the same function, so their models are renamed copies, kept in the build folder.
$(CHECKS_DIR)/cells/models.f:
	mkdir -p $(@D)
	for flavour in L SL; do \
	  for file in $(KIT_CELLS)/asap7sc7p5t_*.v $(KIT_CELLS)/empty.v; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(@D)/$$(basename $$file .v)_$$flavour.v; \
	  done; \
	done
	ls $(KIT_CELLS)/asap7sc7p5t_*.v $(KIT_CELLS)/empty.v $(@D)/*_L.v $(@D)/*_SL.v > $@
	printf '%s\n' $(MACRO_MODELS) >> $@

check-slvt:
	$(CHECK_PYTHON) scripts/slvt_share.py $(TOP_FINAL).v $(SLICE_FINAL).v

# unknown control outputs after a minimum-length reset, RTL and final netlists
check-x: check-x-rtl check-x-netlist

check-x-rtl:
	status=0; \
	$(CHECK_PYTHON) scripts/x_after_reset.py --level l2_slice --work $(CHECKS_DIR)/x/l2_slice-rtl \
	  --run "$(CHECK_SIM)" || status=1; \
	$(CHECK_PYTHON) scripts/x_after_reset.py --level sumatra_l2 --work $(CHECKS_DIR)/x/sumatra_l2-rtl \
	  --run "$(CHECK_SIM)" || status=1; \
	exit $$status

check-x-netlist: $(CHECKS_DIR)/cells/models.f
	status=0; \
	$(CHECK_PYTHON) scripts/x_after_reset.py --level l2_slice --work $(CHECKS_DIR)/x/l2_slice-netlist \
	  --run "$(CHECK_SIM)" --models $$(cat $<) --netlist $(SLICE_FINAL).v || status=1; \
	$(CHECK_PYTHON) scripts/x_after_reset.py --level sumatra_l2 --work $(CHECKS_DIR)/x/sumatra_l2-netlist \
	  --run "$(CHECK_SIM)" --models $$(cat $<) --netlist $(TOP_FINAL).v --netlist $(SLICE_FINAL).v || status=1; \
	exit $$status

# shift through every chain of both levels at the scan shift rate
check-scan: $(CHECKS_DIR)/cells/models.f
	status=0; \
	$(CHECK_PYTHON) scripts/scan_shift.py --top l2_slice --work $(CHECKS_DIR)/scan/l2_slice --run "$(CHECK_SIM)" \
	  --models $$(cat $<) --clock clk --hold rst_n=1 --hold scan_en=1 --hold scan_mode=1 \
	  $(SLICE_FINAL).v || status=1; \
	$(CHECK_PYTHON) scripts/scan_shift.py --top sumatra_l2 --work $(CHECKS_DIR)/scan/sumatra_l2 --run "$(CHECK_SIM)" \
	  --models $$(cat $<) --clock clk --clock pclk --hold rst_n=1 --hold presetn=1 --hold scan_en=1 --hold scan_mode=1 \
	  $(TOP_FINAL).v $(SLICE_FINAL).v || status=1; \
	exit $$status

# Half-capacity workload at each seed of ENABLES_SEEDS, with every slice as its routed netlist
# inside the top's RTL; check-enables-rtl runs the slice's RTL instead and also counts the READ
# hits outside the prediction. The worst seed and every slice of every seed must meet the limit.
# The bench's +seed moves only the phase of pclk, so every seed replays the workload's one stream.
ENABLES_DIR     ?= $(CHECKS_DIR)/enables
ENABLES_RTL_DIR ?= $(CHECKS_DIR)/enables-rtl
ENABLES_SEEDS   ?= 1 2 3
ENABLES_RTL     ?= $(SIM_MODELS) $(call top_rtl,)

enables_seed_runs = status=0; \
  for seed in $(ENABLES_SEEDS); do \
    start=$$(date +%s); \
    $(SIM) sim -nospecify -f $(1)/files.f --top sumatra_l2_tb +test=half_workload +seed=$$seed \
      +vcd=$(1)/seed$$seed.vcd > $(1)/seed$$seed.log 2>&1; \
    echo "seed$$seed: run $$(($$(date +%s) - start)) s"; \
    grep -q '^BENCH PASS' $(1)/seed$$seed.log || { tail -3 $(1)/seed$$seed.log; echo "FAIL: seed $$seed run"; status=1; }; \
  done; \
  test $$status = 0 || exit 1
enables_count = $(CHECK_PYTHON) scripts/enables_per_access.py $(foreach seed,$(ENABLES_SEEDS),seed$(seed)=$(1)/seed$(seed).vcd) $(2)
enables_runs  = $(call enables_seed_runs,$(1)); $(call enables_count,$(1))

# Further streams of the workload's generator, one for each seed of ENABLES_STREAMS, are run on
# the same netlists and reported beside the workload but not held to the limit, because the
# requirement names the workload and its stream was fixed before the predictor was tuned. The
# bench opens tests/cases/half_workload.txt where it runs, so each stream runs in a folder of its
# own with a copy there, and its log must show the stream's own number of requests.
ENABLES_STREAMS     ?= 4 5 6
enables_stream_file  = tests/cases/half_workload_seed$(1).txt
enables_stream_dir   = $(abspath $(ENABLES_DIR))/stream$(1)

check-enables: $(CHECKS_DIR)/cells/models.f
	test -n "$(ENABLES_SEEDS)" || { echo "FAIL: no seeds"; exit 1; }
	test -n "$(ENABLES_STREAMS)" || { echo "FAIL: no further streams"; exit 1; }
	for stream in $(ENABLES_STREAMS); do \
	  test -s $(call enables_stream_file,$$stream) || { echo "FAIL: missing $(call enables_stream_file,$$stream)"; exit 1; }; \
	done
	mkdir -p $(ENABLES_DIR)
	test -f $(SLICE_FINAL).v || { echo "FAIL: missing $(SLICE_FINAL).v"; exit 1; }
	sha256sum $(SLICE_FINAL).v
	{ cat $<; printf '%s\n' $(call top_rtl,rtl/l2_slice.sv) $(SLICE_FINAL).v tb/sumatra_l2_tb.sv tests/enable_probe.sv; } \
	  > $(ENABLES_DIR)/files.f
	awk -v root=$(CURDIR) '/^[^\/+-]/ {$$0 = root "/" $$0} {print}' $(ENABLES_DIR)/files.f > $(ENABLES_DIR)/streams.f
	$(call enables_seed_runs,$(ENABLES_DIR))
	status=0; \
	for stream in $(ENABLES_STREAMS); do \
	  folder=$(call enables_stream_dir,$$stream); \
	  rm -rf $$folder; mkdir -p $$folder/tests/cases; \
	  cp $(call enables_stream_file,$$stream) $$folder/tests/cases/half_workload.txt; \
	  requests=$$(grep -vc '^#' $$folder/tests/cases/half_workload.txt); \
	  start=$$(date +%s); \
	  ( cd $$folder && $(SIM) sim -nospecify -f $(abspath $(ENABLES_DIR))/streams.f --top sumatra_l2_tb \
	    +test=half_workload +seed=1 +vcd=$$folder/run.vcd > $$folder/run.log 2>&1 ); \
	  echo "stream$$stream: $(call enables_stream_file,$$stream), $$requests requests, run $$(($$(date +%s) - start)) s"; \
	  grep -q '^BENCH PASS' $$folder/run.log || { tail -3 $$folder/run.log; echo "FAIL: stream $$stream run"; status=1; }; \
	  grep -q "^vectors: tests/cases/half_workload.txt, $$requests requests$$" $$folder/run.log || \
	    { echo "FAIL: stream $$stream: the bench did not read its $$requests requests"; status=1; }; \
	done; \
	test $$status = 0
	$(call enables_count,$(ENABLES_DIR),$(foreach stream,$(ENABLES_STREAMS),--beside stream$(stream)=$(call enables_stream_dir,$(stream))/run.vcd))

check-enables-rtl:
	test -n "$(ENABLES_SEEDS)" || { echo "FAIL: no seeds"; exit 1; }
	mkdir -p $(ENABLES_RTL_DIR)
	printf '%s\n' $(ENABLES_RTL) tb/sumatra_l2_tb.sv tests/enable_probe.sv tests/prediction_probe.sv > $(ENABLES_RTL_DIR)/files.f
	$(call enables_runs,$(ENABLES_RTL_DIR))
	for seed in $(ENABLES_SEEDS); do \
	  awk -v seed=$$seed '/^PREDICTION / {slices++; hits += $$5; outside += $$9; two += $$14} \
	    END {if (slices != 8) {print "FAIL: seed " seed ": " slices + 0 " slices report their READ hits"; exit 1} \
	    printf "seed%s: %d READ hits, %d outside the prediction (%.1f%%), %d READs with two ways predicted\n", \
	      seed, hits, outside, 100 * outside / hits, two}' \
	    $(ENABLES_RTL_DIR)/seed$$seed.log || exit 1; \
	done

# The top bench's bist run, which starts BIST from APB in slices 0 to 3, then 4 to 7, then all
# eight, and reads STATUS after each. Level slices runs every slice as its routed netlist inside
# the top's RTL, level top the routed top with its routed slices. A fault run gives the macro
# models' plusargs for one stuck-at cell in BIST_FAULT and the slices that must then fail in
# BIST_FAIL (a hex mask). Every other slice must still pass.
BIST_DIR     ?= $(CHECKS_DIR)/bist
BIST_LEVELS  ?= slices top
BIST_THREADS ?= 4
BIST_FAULT   ?=
BIST_FAIL    ?= 00
bist_netlists_slices = $(call top_rtl,rtl/l2_slice.sv) $(SLICE_FINAL).v
bist_netlists_top    = $(TOP_FINAL).v $(SLICE_FINAL).v

bist_summary = awk -v level=$(1) -v expected=$(BIST_FAIL) -v faulty='$(strip $(BIST_FAULT))' ' \
  function hex(text,  i, value) { value = 0; text = tolower(text); \
    for (i = 1; i <= length(text); i++) value = 16 * value + index("0123456789abcdef", substr(text, i, 1)) - 1; \
    return value } \
  function bit(value, s) { return int(value / 2 ^ s) % 2 } \
  /^FAULT / {fault = $$0} \
  /^BENCH (PASS|FAIL)/ {bench = $$0} \
  /^bist: mask / {masks = masks " " $$3; mask = hex($$3); done = hex($$10); failed = hex($$12); \
    for (s = 0; s < 8; s++) if (bit(mask, s)) {started[s]++; finished[s] += bit(done, s); fails[s] += bit(failed, s)}} \
  END { status = 0; \
    if (faulty != "") { if (fault == "") {print "FAIL " level ": the fault named no macro instance"; status = 1} else print fault } \
    printf "%-6s %8s %6s %7s  %s\n", "slice", "started", "done", "failed", "expected"; \
    for (s = 0; s < 8; s++) { want = bit(hex(expected), s) ? "fail" : "pass"; \
      printf "%-6d %8d %6d %7d  %s\n", s, started[s], finished[s], fails[s], want; \
      if (started[s] != 2 || finished[s] != 2 || fails[s] != (want == "fail" ? 2 : 0)) differ = differ " " s }; \
    if (bench != "BENCH PASS") {print "FAIL " level ": " (bench == "" ? "no verdict" : bench); status = 1} \
    else if (masks != " 0f f0 ff") {print "FAIL " level ": rounds" masks ", expected 0f f0 ff"; status = 1} \
    else if (differ != "") {print "FAIL " level ": slices" differ " differ from the expected outcome"; status = 1} \
    else if (status == 0) print "PASS " level ": BIST done in every slice, failed in " (expected == "00" ? "none" : "mask " expected); \
    exit status }' $(BIST_DIR)/$(1).log

check-bist: $(CHECKS_DIR)/cells/models.f
	test -n "$(BIST_LEVELS)" || { echo "FAIL: no levels"; exit 1; }
	mkdir -p $(BIST_DIR)
	for file in $(sort $(filter %.v,$(foreach level,$(BIST_LEVELS),$(bist_netlists_$(level))))); do \
	  test -f $$file || { echo "FAIL: missing $$file"; exit 1; }; \
	  sha256sum $$file; \
	done
	status=0; \
	for level in $(BIST_LEVELS); do \
	  case $$level in slices|top) ;; *) echo "FAIL: unknown level $$level"; exit 1;; esac; \
	done; \
	$(foreach level,$(BIST_LEVELS), \
	{ $(if $(BIST_FAULT),echo +define+FAKERAM_FAULTS;) cat $<; \
	  printf '%s\n' $(bist_netlists_$(level)) tb/sumatra_l2_tb.sv; } > $(BIST_DIR)/$(level).f; \
	start=$$(date +%s); \
	$(SIM) sim --threads $(BIST_THREADS) -nospecify -f $(BIST_DIR)/$(level).f --top sumatra_l2_tb +test=bist +seed=1 \
	  $(BIST_FAULT) +bist_fail=$(BIST_FAIL) > $(BIST_DIR)/$(level).log 2>&1; \
	echo "$(level): bist run $$(($$(date +%s) - start)) s"; \
	grep '^bist: ' $(BIST_DIR)/$(level).log; \
	$(call bist_summary,$(level)) || status=1;) \
	exit $$status

# Idle and full-load runs of the routed netlists. A first run in RTL finds each window, the
# last 10,000 cycles of the quiet period and the measured phase of the stream, so that the
# netlist runs dump only those. A netlist run whose own markers differ from the RTL run's
# fails, because its dump would then cover another part of the run.
POWER_DIR     ?= $(CHECKS_DIR)/power
POWER_THREADS ?= 4
SLICE_LIB_TT  ?= $(BUILD)/l2_slice/views/l2_slice_tt.lib
power_marks    = grep -E '^(FIGURE idle_(start|end)_ns|PHASE) ' $(1)

check-idle-power: $(CHECKS_DIR)/cells/models.f
	mkdir -p $(POWER_DIR)
	for file in $(SLICE_FINAL).v $(SLICE_FINAL).spef $(TOP_FINAL).v $(TOP_FINAL).spef $(SLICE_LIB_TT); do \
	  test -f $$file || { echo "FAIL: missing $$file"; exit 1; }; \
	done
	printf '%s\n' tb/models/ICGx1_ASAP7_75t_R.sv $(MACRO_MODELS) $(call top_rtl,) tb/sumatra_l2_tb.sv \
	  tests/power_dump.sv > $(POWER_DIR)/rtl.f
	{ cat $<; printf '%s\n' $(TOP_FINAL).v $(SLICE_FINAL).v tb/sumatra_l2_tb.sv tests/power_dump.sv; } \
	  > $(POWER_DIR)/netlist.f
	for run in idle stream_nopred; do \
	  $(SIM) sim --threads $(POWER_THREADS) -f $(POWER_DIR)/rtl.f --top sumatra_l2_tb +test=$$run +seed=1 \
	    > $(POWER_DIR)/$$run.rtl.log 2>&1; \
	  grep -q '^BENCH PASS' $(POWER_DIR)/$$run.rtl.log || { echo "FAIL: RTL run $$run, see $(POWER_DIR)/$$run.rtl.log"; exit 1; }; \
	done
	idle_start=$$(awk '/^FIGURE idle_start_ns/ {print $$3}' $(POWER_DIR)/idle.rtl.log); \
	idle_end=$$(awk '/^FIGURE idle_end_ns/ {print $$3}' $(POWER_DIR)/idle.rtl.log); \
	load_window=$$(awk '/^PHASE/ {print $$3 ":" $$5}' $(POWER_DIR)/stream_nopred.rtl.log); \
	test -n "$$idle_start" -a -n "$$idle_end" -a -n "$$load_window" || { echo "FAIL: no window in the RTL runs"; exit 1; }; \
	test $$((idle_end - 10000)) -ge $$idle_start || { echo "FAIL: idle stretch $$idle_start to $$idle_end ns is too short"; exit 1; }; \
	idle_window=$$((idle_end - 10000)):$$idle_end; \
	for run in idle:$$idle_window stream_nopred:$$load_window; do \
	  name=$${run%%:*}; window=$${run#*:}; from=$${window%%:*}; to=$${window#*:}; \
	  test "$$from" -ge 0 -a "$$to" -gt "$$from" || { echo "FAIL: no $$name window in the RTL run ($$window ns)"; exit 1; }; \
	  start=$$(date +%s); \
	  $(SIM) sim --threads $(POWER_THREADS) -nospecify -f $(POWER_DIR)/netlist.f --top sumatra_l2_tb +test=$$name +seed=1 \
	    +power_vcd=$(POWER_DIR)/$$name.vcd +power_from_ns=$$from +power_to_ns=$$to \
	    > $(POWER_DIR)/$$name.netlist.log 2>&1; \
	  echo "$$name: netlist run of $$((to - from)) ns dumped, $$(($$(date +%s) - start)) s"; \
	  grep -q '^BENCH PASS' $(POWER_DIR)/$$name.netlist.log || { tail -3 $(POWER_DIR)/$$name.netlist.log; echo "FAIL: netlist run $$name"; exit 1; }; \
	  $(call power_marks,$(POWER_DIR)/$$name.rtl.log) > $(POWER_DIR)/$$name.rtl.marks; \
	  $(call power_marks,$(POWER_DIR)/$$name.netlist.log) | cmp -s - $(POWER_DIR)/$$name.rtl.marks || \
	    { echo "FAIL: the $$name netlist run's markers differ from the RTL run's"; exit 1; }; \
	done; \
	start=$$(date +%s); \
	$(CHECK_PYTHON) scripts/idle_power.py --work $(POWER_DIR)/analysis --jobs $(POWER_THREADS) \
	  --part $(TOP_FINAL).v sumatra_l2 $(TOP_FINAL).spef constraints/sumatra_l2.func.sdc sumatra_l2_tb.dut \
	  --part $(SLICE_FINAL).v l2_slice $(SLICE_FINAL).spef constraints/l2_slice.func.sdc $(SLICE_SCOPES) \
	  --view sumatra_l2 $(SLICE_LIB_TT) \
	  --idle $(POWER_DIR)/idle.vcd --load $(POWER_DIR)/stream_nopred.vcd; \
	status=$$?; echo "power analysis $$(($$(date +%s) - start)) s"; exit $$status

# slice vias beside the edge pins, where the top can land its own past the abstract's obstructions
check-pin-vias:
	$(CHECK_PYTHON) scripts/check_pin_vias.py $(SLICE_FINAL).def --abstract $(BUILD)/l2_slice/views/l2_slice.lef

# Every check must fail on each of its bad inputs, for the reason given as a pattern of its
# Flat timing of the routed top with the eight routed slices linked in, each with its own
# parasitics, in one session for each corner and mode. A session holds about 4.6 GB and takes
# 5 to 7 minutes, so FLAT_JOBS sessions run at a time. The timer reads its script as it goes,
# so each run takes a copy, which a later edit of the script can't reach.
FLAT_DIR      := $(CHECKS_DIR)/flat
FLAT_JOBS     ?= 3
STA           ?= sta
KIT_NLDM      := /opt/orfs/flow/platforms/asap7/lib/NLDM
FLAT_SESSIONS := $(foreach corner,SS TT FF,$(foreach mode,func scan_shift,$(corner).$(mode)))
FLAT_CELLS    := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,$(FLAT_DIR)/cells/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
flat_physical  = '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$'
flat_netlists  = mkdir -p $(1) && grep -vE $(flat_physical) $(TOP_FINAL).v > $(1)/sumatra_l2.v && \
  grep -vE $(flat_physical) $(SLICE_FINAL).v > $(1)/l2_slice.v
flat_env       = FLAT_TOP_NETLIST=$(1)/sumatra_l2.v FLAT_TOP_SPEF=$(TOP_FINAL).spef FLAT_SLICE_NETLIST=$(1)/l2_slice.v \
  FLAT_SLICE_SPEF=$(SLICE_FINAL).spef FLAT_CELL_LIBS=$(FLAT_DIR)/cells
flat_timing    = $(STA) -no_splash -exit $(1)/flat_timing.tcl

# The timer passes no edge through a kit clock gate whose ENA or SE is held at 1, so these
# copies drop the condition from its clock-to-output arc.
$(FLAT_DIR)/cells/%.lib: $(KIT_NLDM)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

check-flat-timing: $(FLAT_CELLS)
	for file in $(TOP_FINAL).v $(TOP_FINAL).spef $(SLICE_FINAL).v $(SLICE_FINAL).spef; do \
	  test -f $$file || { echo "FAIL: missing $$file"; exit 1; }; \
	done
	$(call flat_netlists,$(FLAT_DIR)/netlists)
	cp scripts/flat_timing.tcl $(FLAT_DIR)/flat_timing.tcl
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(addprefix flat-session-,$(FLAT_SESSIONS)); \
	echo "flat timing: $$(($$(date +%s) - start)) s"; \
	status=0; \
	for session in $(FLAT_SESSIONS); do \
	  grep -E '^(setup|hold) WNS|^session ' $(FLAT_DIR)/$$session.log | sed "s/^/$$session: /"; \
	  grep -E '^(PASS|FAIL) ' $(FLAT_DIR)/$$session.log || { echo "FAIL $$session: no verdict"; status=1; }; \
	  grep -q '^PASS ' $(FLAT_DIR)/$$session.log || status=1; \
	done; \
	exit $$status

flat-session-%:
	corner=$(basename $*); mode=$(subst .,,$(suffix $*)); \
	env $(call flat_env,$(FLAT_DIR)/netlists) FLAT_SDC=constraints/sumatra_l2.$$mode.sdc \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORTS=$(FLAT_DIR)/reports \
	  /usr/bin/time -f 'session %e s, %M kB' $(call flat_timing,$(FLAT_DIR)) > $(FLAT_DIR)/$*.log 2>&1

# output; this target passes only when each does.
SELFTEST_DIR := $(CHECKS_DIR)/selftest

expect_fail = if $(1) > $(SELFTEST_DIR)/$(2).log 2>&1; then echo "$(2): passed a bad input"; status=1; \
  elif grep -Eq '$(3)' $(SELFTEST_DIR)/$(2).log; then echo "$(2): failed as it must: $$(grep -Em1 '$(3)' $(SELFTEST_DIR)/$(2).log)"; \
  else echo "$(2): failed for another reason, see $(SELFTEST_DIR)/$(2).log"; status=1; fi

# a cell of slice 5's way 2 data macro stuck at 1, in set 62, which the bist run's own traffic never reads
BIST_SELFTEST_FAULT := +fakeram_fault=sumatra_l2_tb.dut.u_slice5.u_data_array.g_way[2].u_ram.u_macro \
  +fakeram_fault_row=250 +fakeram_fault_bit=77 +fakeram_fault_value=1

check-selftest: $(CHECKS_DIR)/cells/models.f $(FLAT_CELLS)
	mkdir -p $(SELFTEST_DIR)
	status=0; \
	$(call expect_fail,$(CHECK_PYTHON) scripts/slvt_share.py tests/cases/slvt_over.v,slvt,^FAIL.*SLVT 37.50%); \
	$(call expect_fail,$(CHECK_PYTHON) scripts/enables_per_access.py tests/cases/enables_over.vcd,enables,^FAIL.* 1.500 per access); \
	$(call expect_fail,$(CHECK_PYTHON) scripts/enables_per_access.py tests/cases/enables_slice_over.vcd,enables_slice,^FAIL enables_slice_over: slice tb.dut.u_slice0 1.500 per access); \
	$(call expect_fail,$(CHECK_PYTHON) scripts/enables_per_access.py seed1=tests/cases/enables_under.vcd \
	  seed2=tests/cases/enables_over.vcd,enables_seeds,^FAIL: worst of 2 runs 1.500 per access \(seed2\)); \
	$(call expect_fail,$(CHECK_PYTHON) scripts/enables_per_access.py seed1=tests/cases/enables_under.vcd \
	  --beside stream4=$(SELFTEST_DIR)/absent.vcd,enables_stream_unread,^FAIL: 1 of 2 runs could not be counted \(stream4\)); \
	$(call expect_fail,$(MAKE) --no-print-directory check-enables ENABLES_STREAMS="4 9" \
	  ENABLES_DIR=$(SELFTEST_DIR)/enables_streams,enables_stream_missing,^FAIL: missing tests/cases/half_workload_seed9.txt); \
	$(CHECK_PYTHON) scripts/enables_per_access.py seed1=tests/cases/enables_under.vcd \
	  --beside stream4=tests/cases/enables_over.vcd > $(SELFTEST_DIR)/enables_stream_over.log 2>&1 && \
	  grep -q '^PASS: .* 1 of 1 over the limit (stream4)$$' $(SELFTEST_DIR)/enables_stream_over.log && \
	  echo "enables_stream_over: passed and shows the stream over the limit" || \
	  { echo "enables_stream_over: a stream over the limit is not shown, see $(SELFTEST_DIR)/enables_stream_over.log"; status=1; }; \
	mkdir -p $(SELFTEST_DIR)/enables; \
	sed -E 's/parameter int ADD_AFTER = [0-9]+,/parameter int ADD_AFTER = 1,/' rtl/l2_way_pred.sv > $(SELFTEST_DIR)/enables/l2_way_pred.sv; \
	$(call expect_fail,$(MAKE) --no-print-directory check-enables-rtl ENABLES_SEEDS="1 2" ENABLES_RTL_DIR=$(SELFTEST_DIR)/enables \
	  ENABLES_RTL="$(subst rtl/l2_way_pred.sv,$(SELFTEST_DIR)/enables/l2_way_pred.sv,$(ENABLES_RTL))",enables_add_after_1,^FAIL: worst of 2 runs 1.384 per access); \
	$(call expect_fail,$(MAKE) --no-print-directory check-bist BIST_LEVELS=slices BIST_DIR=$(SELFTEST_DIR)/bist \
	  BIST_FAULT="$(BIST_SELFTEST_FAULT)",bist_stuck_cell,^FAIL slices: BENCH FAIL BIST reports fail 20$(comma) expected 00); \
	$(call expect_fail,$(CHECK_PYTHON) scripts/x_after_reset.py --level l2_slice --work $(SELFTEST_DIR)/x \
	  --run "$(CHECK_SIM)" --netlist tests/cases/x_after_reset_bad.sv,x,unknown in cycle 1 .*sts_busy x); \
	$(call expect_fail,$(CHECK_PYTHON) scripts/scan_shift.py --top scan_stuck --work $(SELFTEST_DIR)/scan_stuck \
	  --run "$(CHECK_SIM)" --models $$(cat $<) --clock clk --hold scan_en=1 --hold scan_mode=1 tests/cases/scan_stuck.v,scan_stuck,^SCAN chain 1 .*mismatches [1-9]); \
	$(call expect_fail,$(CHECK_PYTHON) scripts/scan_shift.py --top scan_broken --work $(SELFTEST_DIR)/scan_broken \
	  --run "$(CHECK_SIM)" --models $$(cat $<) --clock clk --hold scan_en=1 --hold scan_mode=1 tests/cases/scan_broken.v,scan_broken,^FAIL.*chain 1 after 2 flops); \
	$(call expect_fail,$(CHECK_PYTHON) scripts/idle_power.py --work $(SELFTEST_DIR)/power \
	  --part tests/cases/power_case.v power_case - tests/cases/power_case.sdc tb.dut \
	  --idle tests/cases/power_case_idle.vcd --load tests/cases/power_case_load.vcd,idle_power,^FAIL: idle standard-cell power); \
	$(call expect_fail,$(CHECK_PYTHON) scripts/idle_power.py --work $(SELFTEST_DIR)/power --limit 60 \
	  --part tests/cases/power_case.v power_case - tests/cases/power_case.sdc tb.dut \
	  --idle tests/cases/power_case_idle.vcd --load tests/cases/power_case_load.vcd,idle_power_parasitics,^FAIL: parasitics or activity incomplete); \
	$(call expect_fail,$(CHECK_PYTHON) scripts/idle_power.py --work $(SELFTEST_DIR)/power_swapped \
	  --part tests/cases/power_case.v power_case - tests/cases/power_case.sdc tb.dut \
	  --idle tests/cases/power_case_load.vcd --load tests/cases/power_case_load.vcd,idle_power_swapped,^FAIL: idle standard-cell power is 100.00%); \
	$(call expect_fail,$(CHECK_PYTHON) scripts/idle_power.py --work $(SELFTEST_DIR)/power_unread \
	  --part tests/cases/power_case.v power_case $(SELFTEST_DIR)/power_unread/absent.spef tests/cases/power_case.sdc tb.dut \
	  --idle tests/cases/power_case_idle.vcd --load tests/cases/power_case_load.vcd,idle_power_unread,^FAIL: missing .*absent.spef); \
	$(call expect_fail,env CLOCK_CORNER=SS CLOCK_DEF=$(SLICE_FINAL).def CLOCK_SPEF=$(CLOCK_PARASITICS)/l2_slice/parasitics/SS.spef \
	  CLOCK_SDC=tests/cases/clock_unreached.sdc $(clock_report),clocks,^FAIL: clock clk reaches no register); \
	$(call expect_fail,env CLOCK_CORNER=SS CLOCK_DEF=$(SLICE_FINAL).def CLOCK_SPEF=$(CLOCK_PARASITICS)/l2_slice/parasitics/SS.spef \
	  CLOCK_SDC="constraints/l2_slice.func.sdc tests/cases/clock_slew_limit.sdc" $(clock_report),clocks_slew,^FAIL: clk: [0-9]+ pins over the clock slew limit of 40.0 ps); \
	$(call expect_fail,env CLOCK_CORNER=FF CLOCK_DEF=$(SLICE_FINAL).def CLOCK_SPEF=$(CLOCK_PARASITICS)/l2_slice/parasitics/FF.spef \
	  CLOCK_SDC=constraints/l2_slice.func.sdc CLOCK_LONGEST_LIMIT=100 $(clock_report),clocks_limit,^FAIL: clk: longest clock path [0-9.]+ ps over the limit of 100 ps); \
	mkdir -p $(SELFTEST_DIR)/flat; \
	sed 's/-name clk -period 1000 /-name clk -period 500 /' constraints/sumatra_l2.func.sdc > $(SELFTEST_DIR)/flat/fast_clock.sdc; \
	$(call flat_netlists,$(SELFTEST_DIR)/flat); \
	cp scripts/flat_timing.tcl $(SELFTEST_DIR)/flat/flat_timing.tcl; \
	$(call expect_fail,env $(call flat_env,$(SELFTEST_DIR)/flat) FLAT_SLICE_SPEF=$(SELFTEST_DIR)/flat/absent.spef \
	  FLAT_SDC=constraints/sumatra_l2.func.sdc FLAT_CORNER=SS FLAT_MODE=func $(call flat_timing,$(SELFTEST_DIR)/flat),flat_timing_spef,^FAIL SS func: missing input FLAT_SLICE_SPEF); \
	$(call expect_fail,env $(call flat_env,$(SELFTEST_DIR)/flat) FLAT_SDC=$(SELFTEST_DIR)/flat/fast_clock.sdc \
	  FLAT_CORNER=SS FLAT_MODE=func $(call flat_timing,$(SELFTEST_DIR)/flat),flat_timing,^FAIL SS func: .*setup WNS -[0-9]); \
	$(call expect_fail,$(CHECK_PYTHON) scripts/check_floorplan.py sumatra_l2 tests/cases/floorplan_wide_channel.def \
	  --block-lef $(SLICE_LEF),floorplan_channels,^FAIL  channels .* to 13.760 um); \
	$(call expect_fail,$(CHECK_PYTHON) scripts/handoff_manifest.py --level l2_slice --config signoff/l2_slice.toml \
	  --report $(SELFTEST_DIR)/handoff/report.json --stamps $(SELFTEST_DIR)/handoff/stamps --folder $(SELFTEST_DIR)/handoff \
	  $(SELFTEST_DIR)/handoff/absent.gds,handoff_missing,^FAIL: missing or empty view .*absent.gds); \
	printf '%s\n' 'VERSION 5.8 ;' 'DESIGN pin_vias_bad ;' 'UNITS DISTANCE MICRONS 1000 ;' \
	  'DIEAREA ( 0 0 ) ( 10000 10000 ) ;' 'PINS 1 ;' \
	  '- out + NET out + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 9965 5008 ) N ;' \
	  'END PINS' 'NETS 1 ;' '- out ( PIN out ) + ROUTED M6 ( 9916 5008 ) ( 9984 * ) NEW M5 ( 9916 5008 ) VIA56 ;' \
	  'END NETS' 'END DESIGN' > $(SELFTEST_DIR)/pin_vias_bad.def; \
	$(call expect_fail,$(CHECK_PYTHON) scripts/check_pin_vias.py $(SELFTEST_DIR)/pin_vias_bad.def,pin_vias,^FAIL: 1 of 1 edge pin shapes .*worst out$(comma) V5 at 2.0 nm); \
	printf '%s\n' 'VERSION 5.8 ;' 'MACRO pin_vias_bad' '  SIZE 10 BY 10 ;' '  OBS' '    LAYER M7 ;' \
	  '     RECT  9.8 4.9 10 5.1 ;' '  END' 'END pin_vias_bad' 'END LIBRARY' > $(SELFTEST_DIR)/pin_vias_bad.lef; \
	$(call expect_fail,$(CHECK_PYTHON) scripts/check_pin_vias.py $(SELFTEST_DIR)/pin_vias_bad.def --abstract $(SELFTEST_DIR)/pin_vias_bad.lef,pin_vias_abstract,^FAIL: 1 of 1 edge pin shapes .*worst out$(comma) V5 at 2.0 nm); \
	exit $$status

# Clock tree of each level, one session for each mode and corner, with that corner's Liberty,
# slice view and sign-off's extraction (parasitics/CORNER.spef of each sign-off run). The mean
# arrival at the top's own registers and the slice's longest clock path are held to their
# limits, in ps, in mode func at CLOCK_LIMIT_CORNER. A session takes one to two minutes and up
# to 3 GB. The copies of the sequential Liberty that flat timing uses let shift mode reach the
# registers behind the clock gates.
CLOCK_DIR                 := $(CHECKS_DIR)/clocks
CLOCK_MODES               ?= func scan_shift
CLOCK_CORNERS             ?= SS TT FF
CLOCK_JOBS                ?= 3
CLOCK_THREADS             ?= 1
CLOCK_PARASITICS          ?= $(BUILD)/signoff
CLOCK_LIMIT_CORNER        ?= SS
CLOCK_TOP_MEAN_LIMIT      ?= 560
CLOCK_SLICE_LONGEST_LIMIT ?= 290
CLOCK_SESSIONS := $(foreach level,l2_slice sumatra_l2,$(foreach mode,$(CLOCK_MODES),\
  $(foreach corner,$(CLOCK_CORNERS),$(level).$(mode).$(corner))))
clock_slice_lib_SS = $(SLICE_LIB_SLOW)
clock_slice_lib_TT = $(SLICE_LIB_TT)
clock_slice_lib_FF = $(SLICE_LIB_FAST)
clock_limit        = $(if $(and $(filter func,$(2)),$(filter $(CLOCK_LIMIT_CORNER),$(3))),$(1))
clock_env_l2_slice = CLOCK_DEF=$(SLICE_FINAL).def CLOCK_SDC=constraints/l2_slice.$(1).sdc \
  CLOCK_SPEF=$(CLOCK_PARASITICS)/l2_slice/parasitics/$(2).spef \
  CLOCK_LONGEST_LIMIT=$(call clock_limit,$(CLOCK_SLICE_LONGEST_LIMIT),$(1),$(2))
clock_env_sumatra_l2 = CLOCK_DEF=$(TOP_FINAL).def CLOCK_SDC=constraints/sumatra_l2.$(1).sdc \
  CLOCK_SPEF=$(CLOCK_PARASITICS)/sumatra_l2/parasitics/$(2).spef CLOCK_LEF=$(SLICE_LEF) \
  CLOCK_LIB=$(clock_slice_lib_$(2)) CLOCK_MEAN_LIMIT=$(call clock_limit,$(CLOCK_TOP_MEAN_LIMIT),$(1),$(2))
clock_report = $(OPENROAD) -no_splash -threads $(CLOCK_THREADS) -exit scripts/clock_tree_report.tcl

# sign-off's extraction is read, so under make signoff the reports wait for both sign-off runs
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
check-clocks: | slice-signoff top-signoff
endif

check-clocks: $(FLAT_CELLS)
	mkdir -p $(CLOCK_DIR)
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CLOCK_JOBS) $(addprefix clock-session-,$(CLOCK_SESSIONS)); \
	echo "clock reports: $$(($$(date +%s) - start)) s"; \
	status=0; \
	for session in $(CLOCK_SESSIONS); do \
	  grep -E '^(summary|session) ' $(CLOCK_DIR)/$$session.log | sed "s/^/$$session: /"; \
	  grep -E '^(PASS|FAIL)' $(CLOCK_DIR)/$$session.log | sed "s/^/$$session: /" || echo "$$session: FAIL: no verdict"; \
	  grep -q '^PASS' $(CLOCK_DIR)/$$session.log || status=1; \
	done; \
	exit $$status

clock-session-%: $(FLAT_CELLS)
	mkdir -p $(CLOCK_DIR)
	env $(call clock_env_$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(word 3,$(subst ., ,$*))) \
	  CLOCK_CORNER=$(word 3,$(subst ., ,$*)) CLOCK_SEQ_DIR=$(FLAT_DIR)/cells \
	  /usr/bin/time -f 'session %e s, %M kB' $(clock_report) > $(CLOCK_DIR)/$*.log 2>&1
