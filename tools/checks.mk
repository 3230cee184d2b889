# Project checks

DESIGN    ?= coypu_demod
RTL_LIST  ?= rtl/files_base.f
RTL_DIR   ?= rtl
RTL_FILES ?= $(shell sed -e 's/#.*//' $(RTL_LIST) 2>/dev/null)
BUILD     ?= build/$(DESIGN)
DESIGN_JSON ?= design.json
NETLIST   ?= $(BUILD)/synth/$(DESIGN).v
PDK_ROOT  ?= /opt/pdk
KIT       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS     ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export PDK_ROOT

# Simulator with the kit's cell and SRAM models, four-state, zero delay
SIMULATE     := poppy sim -f tools/sim_kit.f --threads 4

# Netlist of a layout, written by the router from its DEF
WRITE_NETLIST = LAYOUT_DEF=$(1) LAYOUT_NETLIST=$(2) laypnr -exit scripts/write_netlist.tcl

XCHECK_DIR   := $(BUILD)/xcheck
XCHECK_BENCH ?= tests/xcheck/xcheck_tb.sv
SCAN_DIR     := $(BUILD)/scan
SCAN_BENCH   := tests/scan/scan_shift_tb.sv
SCAN_CELLS   := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v)
PLACED_STAGE := 4_place
ROUTED_STAGE := 6_final

.PHONY: xcheck xcheck-rtl xcheck-synth xcheck-placed xcheck-routed scan-placed scan-routed

# Unknown outputs after reset, on the RTL and the netlists
# The log must end with the pass line, so a run that stops early fails.
define run_xcheck
	mkdir -p $(XCHECK_DIR)
	$(SIMULATE) $(2) $(XCHECK_BENCH) --top xcheck_tb 2>&1 | tee $(XCHECK_DIR)/$(1).log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/$(1).log
endef

xcheck: xcheck-rtl xcheck-synth xcheck-routed

xcheck-rtl: $(RTL_LIST) $(RTL_FILES) $(XCHECK_BENCH)
	$(call run_xcheck,rtl,$(RTL_FILES))

xcheck-synth: $(NETLIST) $(XCHECK_BENCH)
	$(call run_xcheck,synth,$(NETLIST))

xcheck-placed: $(SCAN_DIR)/$(DESIGN)_$(PLACED_STAGE).v $(XCHECK_BENCH)
	$(call run_xcheck,placed,$<)

xcheck-routed: $(SCAN_DIR)/$(DESIGN)_$(ROUTED_STAGE).v $(XCHECK_BENCH)
	$(call run_xcheck,routed,$<)

# Netlists of the placed and routed layouts
$(SCAN_DIR)/$(DESIGN)_%.v: $(BUILD)/%.def scripts/write_netlist.tcl
	mkdir -p $(SCAN_DIR)
	rm -f $@
	$(call WRITE_NETLIST,$<,$@) > $(SCAN_DIR)/write_$*.log 2>&1 || { cat $(SCAN_DIR)/write_$*.log; exit 1; }
	test -s $@

# Chain trace, then a shift through every chain with the traced lengths
scan-chains-%: $(SCAN_DIR)/$(DESIGN)_%.v scripts/scan_chains.py
	python3 scripts/scan_chains.py $< --cells $(SCAN_CELLS) \
	  --table $(SCAN_DIR)/$*_chains.hex --report $(SCAN_DIR)/$*_chains.txt --order $(SCAN_DIR)/$*_order.txt

scan-shift-%: scan-chains-% $(SCAN_BENCH)
	$(SIMULATE) $(SCAN_DIR)/$(DESIGN)_$*.v $(SCAN_BENCH) --top scan_shift_tb \
	  +chains=$(SCAN_DIR)/$*_chains.hex 2>&1 | tee $(SCAN_DIR)/$*_shift.log
	grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/$*_shift.log

.PRECIOUS: $(SCAN_DIR)/$(DESIGN)_%.v

scan-placed: scan-shift-$(PLACED_STAGE)

scan-routed: scan-shift-$(ROUTED_STAGE)

# Gated clocks stopped while the block is idle, on the RTL and on mutants
# The bench runs unchanged under a top of its own that watches every gate.
# A mutant counts as caught only when the monitor names the gate of its
# patch, so a build error or a crash is never taken for a catch.
GATING_DIR        := $(BUILD)/gating
GATING_TOP        := clock_gating_tb
GATING_FILES      := tests/clock_gating/clock_gating_pkg.sv tests/clock_gating/gated_clock_monitor.sv \
                     tests/clock_gating/clock_gating_tb.sv
GATING_BENCH       = $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["bench"]["files"])')
GATING_RUNS       := test=gaps,part=1 test=tables test=resets test=regs
GATING_MUTANT_RUN := test=tables
GATING_MUTANTS    := $(sort $(wildcard tests/clock_gating/mutants/*.patch))
GATING_BENCH_OPTIONS = $(shell python3 -c 'import json, shlex; b = json.load(open("$(DESIGN_JSON)"))["bench"]; \
                       print(*[shlex.quote("-I" + i) for i in b["inc"]], *[shlex.quote("-D" + d) for d in b["defines"]])')
GATING_SIMULATE    = $(SIMULATE) --build-threads 4 $(1) $(GATING_BENCH) $(GATING_FILES) -I. $(GATING_BENCH_OPTIONS) --top $(GATING_TOP) $(2)

.PHONY: check-gating

check-gating: $(RTL_LIST) $(RTL_FILES) $(DESIGN_JSON) $(GATING_FILES) $(GATING_MUTANTS)
	rm -rf $(GATING_DIR)
	mkdir -p $(GATING_DIR)
	@failed=0; \
	test -n "$(GATING_BENCH)" || { echo "check-gating: $(DESIGN_JSON) lists no bench files"; failed=1; }; \
	test -n "$(GATING_MUTANTS)" || { echo "check-gating: no mutant patches"; failed=1; }; \
	for run in $(GATING_RUNS); do \
	  log=$(GATING_DIR)/clean_$$run.log; \
	  plusargs="+$${run//,/ +}"; \
	  echo "check-gating: clean RTL, $$plusargs"; \
	  $(call GATING_SIMULATE,$(RTL_FILES),$$plusargs) > $$log 2>&1 || true; \
	  if grep -q '^BENCH PASS' $$log && grep -q '^CLOCK GATING PASS' $$log && ! grep -q '^CLOCK GATING FAIL' $$log; then \
	    grep '^CLOCK GATING PASS' $$log; \
	  else \
	    grep -E '^(ERROR|BENCH FAIL|CLOCK GATING FAIL)' $$log | head -5; \
	    echo "check-gating: clean RTL failed $$plusargs, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	run=$(GATING_MUTANT_RUN); \
	plusargs="+$${run//,/ +}"; \
	for patch in $(GATING_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  copy=$(GATING_DIR)/$$name; \
	  log=$$copy/$$run.log; \
	  gate=$$(sed -n 's/^Gate: //p' $$patch); \
	  echo "check-gating: $$name, $$plusargs, expecting $$gate"; \
	  mkdir -p $$copy; \
	  cp -r $(RTL_DIR) $$copy/rtl; \
	  if [ -z "$$gate" ] || ! patch -s -p1 -d $$copy < $$patch; then \
	    echo "check-gating: $$patch names no gate or does not apply"; \
	    failed=1; \
	    continue; \
	  fi; \
	  rtl=$$(sed -e 's/#.*//' -e "s|^$(RTL_DIR)/|$$copy/rtl/|" $(RTL_LIST)); \
	  $(call GATING_SIMULATE,$$rtl,$$plusargs) > $$log 2>&1 || true; \
	  caught=$$(grep '^CLOCK GATING FAIL at ' $$log || true); \
	  if [ -n "$$caught" ]; then echo "$$caught"; fi; \
	  if [ -z "$$caught" ] || grep -vF ".$$gate pulsed" <<< "$$caught" | grep -q .; then \
	    echo "check-gating: $$name not caught at $$gate alone, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then \
	  echo "CHECK-GATING PASS: $(words $(GATING_RUNS)) clean runs, $(words $(GATING_MUTANTS)) mutants caught"; \
	else \
	  echo "CHECK-GATING FAIL"; \
	  exit 1; \
	fi

# ECO 1 against release 1.0: the curve reset run of the patched testbench must
# pass on the patched RTL and fail on the final drop of release 1.0, whose
# curve registers reset to 0. The greps ask for the curve registers, the ID and
# zeroed depth samples, so a build error or a crash never passes.
ECO_CHECK_DIR      := $(BUILD)/eco_sees_change
ECO_CHECK_RUN      := +test=unity_reset
ECO_RELEASE_LIST   ?= rtl/files_rolloff.f
ECO_CHECK_BENCH     = $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["bench"]["files"])')
ECO_CHECK_SIMULATE  = $(SIMULATE) --build-threads 4 $(1) $(ECO_CHECK_BENCH) -I$(ECO_SRC)/tests/cases \
                      -DCASES_DIR='"$(ECO_SRC)/tests/cases"' --top coypu_demod_tb $(ECO_CHECK_RUN)

.PHONY: check-eco-sees-change

check-eco-sees-change: $(RTL_LIST) $(RTL_FILES) $(DESIGN_JSON) $(ECO_RELEASE_LIST)
	@test -n "$(ECO)" || { echo "check-eco-sees-change: run it with REVISION=rolloff_eco1"; exit 1; }
	rm -rf $(ECO_CHECK_DIR)
	mkdir -p $(ECO_CHECK_DIR)
	@echo "check-eco-sees-change: $(ECO_CHECK_RUN) on the patched RTL"
	$(call ECO_CHECK_SIMULATE,$(RTL_FILES)) > $(ECO_CHECK_DIR)/patched.log 2>&1 || true
	@echo "check-eco-sees-change: $(ECO_CHECK_RUN) on the RTL of $(ECO_RELEASE_LIST)"
	$(call ECO_CHECK_SIMULATE,$(shell sed -e 's/#.*//' $(ECO_RELEASE_LIST))) > $(ECO_CHECK_DIR)/release.log 2>&1 || true
	@failed=0; \
	log=$(ECO_CHECK_DIR)/patched.log; \
	if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log; then \
	  echo "check-eco-sees-change: patched RTL: BENCH PASS"; \
	else \
	  grep -iE 'error|bench fail' $$log | head -5 || true; \
	  echo "check-eco-sees-change: the patched RTL did not pass, see $$log"; \
	  failed=1; \
	fi; \
	log=$(ECO_CHECK_DIR)/release.log; \
	curves=$$(grep -cE '^ERROR at .*: ROLLOFF_CURVE\[[0-9]+\] after power-up read 0x00000000, expected 0x00004000$$' $$log || true); \
	ids=$$(grep -cE '^ERROR at .*: ID read 0x434f4401, which is neither revision$$' $$log || true); \
	zeroed=$$(grep -cE '^ERROR at .*, curve as reset\)\): [0-9]+ beats differ, first at .*, got I 0 Q 0$$' $$log || true); \
	grep -m 1 -E 'curve as reset\)\): [0-9]+ beats differ' $$log || true; \
	echo "check-eco-sees-change: release RTL: $$curves curve registers read 0, $$ids ID mismatches, $$zeroed A-lines zeroed"; \
	if [ "$$curves" != 16 ] || [ "$$ids" != 1 ] || [ "$$zeroed" -lt 1 ] || ! tail -n 1 $$log | grep -q '^BENCH FAIL: '; then \
	  echo "check-eco-sees-change: the release RTL did not fail on the curve reset value, see $$log"; \
	  failed=1; \
	fi; \
	if [ $$failed -eq 0 ]; then \
	  echo "CHECK-ECO-SEES-CHANGE PASS"; \
	else \
	  echo "CHECK-ECO-SEES-CHANGE FAIL"; \
	  exit 1; \
	fi

# Speed grade: each of its own modules against ECO 1's copy, cycle by cycle
# A bench runs the grade's module beside the released one, whose module
# names take the suffix _released, and passes only on its own pass line, so
# a build error or a run that stops early fails. iq_correct runs with its
# lanes, and the register file with the bridge.
GRADE_UNITS_DIR   ?= $(BUILD)/grade_units
GRADE_UNITS_SEED  ?= 1
GRADE_UNITS_BENCH := tests/grade_175
GRADE_UNITS_RTL   := rtl/grade_175
GRADE_UNITS       := iq_correct cmul16 fft_cmul fft_twiddle8 rolloff reg_port
GRADE_UNIT_FAULTS := $(sort $(wildcard $(GRADE_UNITS_BENCH)/faults/*.patch))
GRADE_UNITS_FILES := $(GRADE_UNITS_BENCH)/grade_unit_pkg.sv $(foreach unit,$(GRADE_UNITS),$(GRADE_UNITS_BENCH)/$(unit)_tb.sv)

# The grade's modules of each bench, and the released files that they need
GRADE_MODULES_iq_correct   := iq_lane iq_correct
GRADE_MODULES_cmul16       := cmul16
GRADE_MODULES_fft_cmul     := fft_cmul
GRADE_MODULES_fft_twiddle8 := fft_twiddle8
GRADE_MODULES_rolloff      := rolloff
GRADE_MODULES_reg_port     := reg_bridge reg_file
GRADE_SUPPORT_iq_correct   := clock_gate
GRADE_SUPPORT_fft_cmul     := fft_pkg
GRADE_SUPPORT_fft_twiddle8 := fft_pkg
GRADE_SUPPORT_rolloff      := clock_gate
GRADE_SUPPORT_reg_port     := revision_rolloff sync_2ff

# Build and run one bench: $(1) bench, $(2) folder of the grade's modules,
# $(3) output folder, $(4) log
GRADE_UNIT_RENAME = $(foreach name,$(GRADE_MODULES_$(1)),-e 's/\<$(name)\>/$(name)_released/g')
GRADE_UNIT_RUN = mkdir -p $(3) && \
  ( $(foreach module,$(GRADE_MODULES_$(1)),sed $(call GRADE_UNIT_RENAME,$(1)) $(RTL_DIR)/$(module).sv > $(3)/$(module)_released.sv &&) \
    $(SIMULATE) --build-threads 4 --seed $(GRADE_UNITS_SEED) $(GRADE_UNITS_BENCH)/grade_unit_pkg.sv \
    $(foreach module,$(GRADE_SUPPORT_$(1)),$(RTL_DIR)/$(module).sv) \
    $(foreach module,$(GRADE_MODULES_$(1)),$(2)/$(module).sv $(3)/$(module)_released.sv) \
    $(GRADE_UNITS_BENCH)/$(1)_tb.sv --top $(1)_tb ) > $(4) 2>&1 || true

# The bench of a fault patch, from its line "Bench: NAME"
GRADE_FAULT_BENCH = $(shell sed -n 's/^Bench: //p' $(1))

# Run one bench on the grade's own files
GRADE_UNIT_CHECK = \
  log=$(GRADE_UNITS_DIR)/clean/$(1).log; \
  echo "check-grade-units: $(1), grade's $(GRADE_MODULES_$(1)) against ECO 1's"; \
  start=$$SECONDS; \
  $(call GRADE_UNIT_RUN,$(1),$(GRADE_UNITS_RTL),$(GRADE_UNITS_DIR)/clean/$(1),$$log); \
  if grep -q '^GRADE UNIT PASS: $(1): ' $$log; then \
    echo "$$(grep '^GRADE UNIT PASS: ' $$log), $$((SECONDS - start)) s"; \
  else \
    grep -E '^GRADE UNIT FAIL|^FATAL|^ERROR|error' $$log | head -5 || true; \
    echo "check-grade-units: $(1) did not pass, its log ends with: $$(tail -n 1 $$log)"; \
    failed=1; \
  fi;

# Run the bench of one fault patch on a patched copy of the grade's files
# A fault counts as caught only on the bench's mismatch line, so a build
# error or a stimulus that falls short is never taken for a catch.
GRADE_FAULT_CHECK = \
  name=$(basename $(notdir $(1))); \
  bench=$(call GRADE_FAULT_BENCH,$(1)); \
  copy=$(GRADE_UNITS_DIR)/faults/$$name; \
  log=$$copy/$$bench.log; \
  echo "check-grade-units-faults: $$name, expecting a mismatch in $$bench"; \
  mkdir -p $$copy/$(GRADE_UNITS_RTL); \
  cp $(GRADE_UNITS_RTL)/*.sv $$copy/$(GRADE_UNITS_RTL)/; \
  if [ -z "$$bench" ] || [ -z "$(filter $(call GRADE_FAULT_BENCH,$(1)),$(GRADE_UNITS))" ] \
     || ! patch -s -p1 -d $$copy < $(1); then \
    echo "check-grade-units-faults: $(1) names no bench or does not apply"; \
    failed=1; \
  else \
    $(call GRADE_UNIT_RUN,$(call GRADE_FAULT_BENCH,$(1)),$$copy/$(GRADE_UNITS_RTL),$$copy/build,$$log); \
    caught=$$(grep "^GRADE UNIT FAIL: $$bench: first mismatch at " $$log || true); \
    if [ -n "$$caught" ]; then \
      echo "$$caught"; \
    else \
      grep -E '^GRADE UNIT|^FATAL|^ERROR|error' $$log | head -5 || true; \
      echo "check-grade-units-faults: $$name not caught, its log ends with: $$(tail -n 1 $$log)"; \
      failed=1; \
    fi; \
  fi;

.PHONY: check-grade-units check-grade-units-faults

check-grade-units: $(ECO_LIST) $(GRADE_UNITS_FILES)
	@test "$(REVISION)" = rolloff_175 || { echo "check-grade-units: run it with REVISION=rolloff_175"; exit 1; }
	rm -rf $(GRADE_UNITS_DIR)/clean
	@failed=0; \
	$(foreach unit,$(GRADE_UNITS),$(call GRADE_UNIT_CHECK,$(unit))) \
	if [ $$failed -eq 0 ]; then \
	  echo "CHECK-GRADE-UNITS PASS: $(words $(GRADE_UNITS)) benches, $(words $(foreach unit,$(GRADE_UNITS),$(GRADE_MODULES_$(unit)))) grade modules matched ECO 1's"; \
	else \
	  echo "CHECK-GRADE-UNITS FAIL"; \
	  exit 1; \
	fi

check-grade-units-faults: $(ECO_LIST) $(GRADE_UNITS_FILES) $(GRADE_UNIT_FAULTS)
	@test "$(REVISION)" = rolloff_175 || { echo "check-grade-units-faults: run it with REVISION=rolloff_175"; exit 1; }
	rm -rf $(GRADE_UNITS_DIR)/faults
	@failed=0; \
	test -n "$(GRADE_UNIT_FAULTS)" || { echo "check-grade-units-faults: no fault patches"; failed=1; }; \
	$(foreach patch,$(GRADE_UNIT_FAULTS),$(call GRADE_FAULT_CHECK,$(patch))) \
	if [ $$failed -eq 0 ]; then \
	  echo "CHECK-GRADE-UNITS-FAULTS PASS: $(words $(GRADE_UNIT_FAULTS)) faults caught"; \
	else \
	  echo "CHECK-GRADE-UNITS-FAULTS FAIL"; \
	  exit 1; \
	fi

# Speed grade: the bench's register run from random power-up states
# The bench starts every flop at 0, so a register that the core reset fails
# to clear can pass it: sign-off's mutant 104 of run G2 leaves the grade's
# wait_window without its reset and survived. Here the clean RTL must pass
# from every seed, and each mutant patch must fail from at least one seed
# with a register read error, so a build error or a crash is never taken
# for a catch.
GRADE_POWER_UP_DIR     ?= $(BUILD)/grade_power_up
GRADE_POWER_UP_SEEDS   := 1 2 3 4
GRADE_POWER_UP_RUN     := +test=regs,enable
GRADE_POWER_UP_MUTANTS := $(sort $(wildcard tests/grade_175/mutants/*.patch))
GRADE_POWER_UP_BENCH    = $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["bench"]["files"])')
# ECO 2 runs it on its own copy of the grade's sources, which keeps the
# grade's register file with ECO 2's patch
GRADE_POWER_UP_RTL      = $(if $(ECO2),$(RTL_DIR),rtl/grade_175)
GRADE_POWER_UP_CASES    = $(if $(ECO2),$(ECO2_SRC),$(ECO_SRC))/tests/cases
GRADE_POWER_UP_SIMULATE = $(SIMULATE) --build-threads 4 $(1) $(GRADE_POWER_UP_BENCH) -I$(GRADE_POWER_UP_CASES) \
                          -DCASES_DIR='"$(GRADE_POWER_UP_CASES)"' --top coypu_demod_tb \
                          --two-state=random:$(2) --two-state-module $(DESIGN) $(GRADE_POWER_UP_RUN)

.PHONY: check-grade-power-up

check-grade-power-up: $(RTL_LIST) $(RTL_FILES) $(DESIGN_JSON) $(GRADE_POWER_UP_MUTANTS)
	@test "$(REVISION)" = rolloff_175 || test "$(REVISION)" = rolloff_175_eco2 || \
	  { echo "check-grade-power-up: run it with REVISION=rolloff_175 or rolloff_175_eco2"; exit 1; }
	rm -rf $(GRADE_POWER_UP_DIR)
	mkdir -p $(GRADE_POWER_UP_DIR)
	@failed=0; \
	test -n "$(GRADE_POWER_UP_MUTANTS)" || { echo "check-grade-power-up: no mutant patches"; failed=1; }; \
	for seed in $(GRADE_POWER_UP_SEEDS); do \
	  log=$(GRADE_POWER_UP_DIR)/clean_$$seed.log; \
	  echo "check-grade-power-up: clean RTL, power-up seed $$seed"; \
	  $(call GRADE_POWER_UP_SIMULATE,$(RTL_FILES),$$seed) > $$log 2>&1 || true; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log; then \
	    echo "check-grade-power-up: clean RTL, seed $$seed: BENCH PASS"; \
	  else \
	    grep -E '^(ERROR|BENCH FAIL)' $$log | head -5 || true; \
	    echo "check-grade-power-up: clean RTL failed from seed $$seed, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	for patch in $(GRADE_POWER_UP_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  copy=$(GRADE_POWER_UP_DIR)/$$name; \
	  mkdir -p $$copy/rtl/grade_175; \
	  cp -r $(GRADE_POWER_UP_RTL)/. $$copy/rtl/grade_175/; \
	  if ! patch -s -p1 -d $$copy < $$patch; then \
	    echo "check-grade-power-up: $$patch does not apply"; \
	    failed=1; \
	    continue; \
	  fi; \
	  rtl=$$(sed -e 's/#.*//' -e "s|^$(GRADE_POWER_UP_RTL)/|$$copy/rtl/grade_175/|" $(RTL_LIST)); \
	  caught=0; \
	  for seed in $(GRADE_POWER_UP_SEEDS); do \
	    log=$$copy/seed_$$seed.log; \
	    $(call GRADE_POWER_UP_SIMULATE,$$rtl,$$seed) > $$log 2>&1 || true; \
	    if tail -n 1 $$log | grep -q '^BENCH FAIL: ' && grep -qE '^ERROR at .* read 0x' $$log; then \
	      echo "check-grade-power-up: $$name caught from seed $$seed: $$(grep -m 1 '^ERROR at ' $$log)"; \
	      caught=1; \
	      break; \
	    fi; \
	  done; \
	  if [ $$caught -eq 0 ]; then \
	    echo "check-grade-power-up: $$name not caught from seeds $(GRADE_POWER_UP_SEEDS)"; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then \
	  echo "CHECK-GRADE-POWER-UP PASS: $(words $(GRADE_POWER_UP_SEEDS)) clean runs, $(words $(GRADE_POWER_UP_MUTANTS)) mutants caught"; \
	else \
	  echo "CHECK-GRADE-POWER-UP FAIL"; \
	  exit 1; \
	fi

# Transform lanes in step, on the RTL and on a mutant
# Sign-off's survivor 109 of ECO 1 and the compact derivative (108 of the
# base) holds lane 1's sixth phase counter active through the gaps between
# A-lines. Its extra counts reach no port, so the bench passes, but the lane
# leaves the step of lane 0, which alone times the exchange. The bench runs
# unchanged under a top that compares every lane's phase counters with lane
# 0's in every core cycle and checks that an idle counter is parked at zero.
# The mutant counts as caught only when the first failure names the counter
# of its patch, so a build error or a crash is never taken for a catch.
SURVIVOR_109_DIR        ?= $(BUILD)/survivor_109
SURVIVOR_109_TOP        := lane_step_tb
SURVIVOR_109_FILES      := tests/survivor_109/lane_step_pkg.sv tests/survivor_109/phase_counter_monitor.sv \
                           tests/survivor_109/lane_step_tb.sv
SURVIVOR_109_RUNS       := test=gaps,part=1 test=gaps,part=2 test=holes test=resets
SURVIVOR_109_MUTANT_RUN := test=gaps,part=1
SURVIVOR_109_MUTANTS    := $(sort $(wildcard tests/survivor_109/mutants/*.patch))
SURVIVOR_109_BENCH       = $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["bench"]["files"])')
SURVIVOR_109_OPTIONS     = $(shell python3 -c 'import json, shlex; b = json.load(open("$(DESIGN_JSON)"))["bench"]; \
                           print(*[shlex.quote("-I" + i) for i in b["inc"]], *[shlex.quote("-D" + d) for d in b["defines"]])')
SURVIVOR_109_SIMULATE    = $(SIMULATE) --build-threads 4 $(1) $(SURVIVOR_109_BENCH) $(SURVIVOR_109_FILES) -I. \
                           $(SURVIVOR_109_OPTIONS) --top $(SURVIVOR_109_TOP) $(2)

.PHONY: check-survivor-109

check-survivor-109: $(RTL_LIST) $(RTL_FILES) $(DESIGN_JSON) $(SURVIVOR_109_FILES) $(SURVIVOR_109_MUTANTS)
	rm -rf $(SURVIVOR_109_DIR)
	mkdir -p $(SURVIVOR_109_DIR)
	@failed=0; \
	test -n "$(SURVIVOR_109_BENCH)" || { echo "check-survivor-109: $(DESIGN_JSON) lists no bench files"; failed=1; }; \
	test -n "$(SURVIVOR_109_MUTANTS)" || { echo "check-survivor-109: no mutant patches"; failed=1; }; \
	for run in $(SURVIVOR_109_RUNS); do \
	  log=$(SURVIVOR_109_DIR)/clean_$$run.log; \
	  plusargs="+$${run//,/ +}"; \
	  echo "check-survivor-109: clean RTL, $$plusargs"; \
	  $(call SURVIVOR_109_SIMULATE,$(RTL_FILES),$$plusargs) > $$log 2>&1 || true; \
	  if grep -q '^BENCH PASS' $$log && grep -q '^LANE STEP PASS' $$log && ! grep -q '^LANE STEP FAIL' $$log; then \
	    grep '^LANE STEP PASS' $$log; \
	  else \
	    grep -E '^(ERROR|BENCH FAIL|LANE STEP FAIL)' $$log | head -5; \
	    echo "check-survivor-109: clean RTL failed $$plusargs, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	run=$(SURVIVOR_109_MUTANT_RUN); \
	plusargs="+$${run//,/ +}"; \
	for patch in $(SURVIVOR_109_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  copy=$(SURVIVOR_109_DIR)/$$name; \
	  log=$$copy/$$run.log; \
	  counter=$$(sed -n 's/^Counter: //p' $$patch); \
	  echo "check-survivor-109: $$name, $$plusargs, expecting $$counter"; \
	  mkdir -p $$copy; \
	  cp -r $(RTL_DIR) $$copy/rtl; \
	  if [ -z "$$counter" ] || ! patch -s -p1 -d $$copy < $$patch; then \
	    echo "check-survivor-109: $$patch names no counter or does not apply"; \
	    failed=1; \
	    continue; \
	  fi; \
	  rtl=$$(sed -e 's/#.*//' -e "s|^$(RTL_DIR)/|$$copy/rtl/|" $(RTL_LIST)); \
	  $(call SURVIVOR_109_SIMULATE,$$rtl,$$plusargs) > $$log 2>&1 || true; \
	  caught=$$(grep -m 1 '^LANE STEP FAIL at ' $$log || true); \
	  if [ -n "$$caught" ]; then echo "$$caught"; fi; \
	  if ! grep -qF ": $$counter " <<< "$$caught"; then \
	    echo "check-survivor-109: $$name not caught at $$counter first, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then \
	  echo "CHECK-SURVIVOR-109 PASS: $(words $(SURVIVOR_109_RUNS)) clean runs, $(words $(SURVIVOR_109_MUTANTS)) mutants caught"; \
	else \
	  echo "CHECK-SURVIVOR-109 FAIL"; \
	  exit 1; \
	fi

# ECO 2 of the speed grade: its test of ERROR.START_DISABLED
# The test passes only on its own pass line with the simulator's exit 0. On
# the grade's RTL of release 1.3 it must fail on the old ID, on both starts
# while disabled that leave ERROR at 0, and on starts of the enabling write's
# sweep that are neither accepted nor flagged, so a build error or a crash
# never passes there. The routed netlist defaults to the one written from the
# final DEF.
ECO2_TEST_DIR      ?= $(BUILD)/eco2_test
ECO2_TEST          := tests/eco2/start_disabled_tb.sv
ECO2_RELEASE_LIST  ?= rtl/files_rolloff_175.f
ECO2_ROUTED        ?= $(SCAN_DIR)/$(DESIGN)_$(ROUTED_STAGE).v
ECO2_TEST_SIMULATE  = $(SIMULATE) --build-threads 4 $(1) $(ECO2_TEST) --top start_disabled_tb

# Run the test on $(1) into log $(2) and judge its pass
define ECO2_TEST_RUN
	mkdir -p $(ECO2_TEST_DIR)
	@echo "$@: the test on $(3)"
	@status=0; \
	$(call ECO2_TEST_SIMULATE,$(1)) > $(2) 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2) | cut -d: -f1)" = "ECO2 TEST PASS" ] && ! grep -q '^ERROR' $(2); then \
	  tail -n 1 $(2); \
	else \
	  grep -E '^(ERROR|ECO2 TEST FAIL)|error' $(2) | head -5 || true; \
	  echo "$@: the test did not pass on $(3) (exit $$status), see $(2)"; \
	  exit 1; \
	fi
endef

.PHONY: check-eco2-test check-eco2-sees-change check-eco2-test-routed

check-eco2-test: $(RTL_LIST) $(RTL_FILES) $(ECO2_TEST)
	@test -n "$(ECO2)" || { echo "check-eco2-test: run it with REVISION=rolloff_175_eco2"; exit 1; }
	$(call ECO2_TEST_RUN,$(RTL_FILES),$(ECO2_TEST_DIR)/rtl.log,the RTL of $(RTL_LIST))

check-eco2-test-routed: $(ECO2_ROUTED) $(ECO2_TEST)
	@test -n "$(ECO2)" || { echo "check-eco2-test-routed: run it with REVISION=rolloff_175_eco2"; exit 1; }
	$(call ECO2_TEST_RUN,$(ECO2_ROUTED),$(ECO2_TEST_DIR)/routed.log,$(ECO2_ROUTED))

check-eco2-sees-change: $(RTL_LIST) $(RTL_FILES) $(ECO2_TEST) $(ECO_LIST) $(ECO2_RELEASE_LIST)
	@test -n "$(ECO2)" || { echo "check-eco2-sees-change: run it with REVISION=rolloff_175_eco2"; exit 1; }
	rm -rf $(ECO2_TEST_DIR)/sees_change
	mkdir -p $(ECO2_TEST_DIR)/sees_change
	@echo "check-eco2-sees-change: the test on the RTL of $(RTL_LIST)"
	$(call ECO2_TEST_SIMULATE,$(RTL_FILES)) > $(ECO2_TEST_DIR)/sees_change/patched.log 2>&1 || true
	@echo "check-eco2-sees-change: the test on the RTL of $(ECO2_RELEASE_LIST)"
	$(call ECO2_TEST_SIMULATE,$(shell sed -e 's/#.*//' $(ECO2_RELEASE_LIST))) > $(ECO2_TEST_DIR)/sees_change/release.log 2>&1 || true
	@failed=0; \
	log=$(ECO2_TEST_DIR)/sees_change/patched.log; \
	if [ "$$(tail -n 1 $$log | cut -d: -f1)" = "ECO2 TEST PASS" ] && ! grep -q '^ERROR' $$log; then \
	  echo "check-eco2-sees-change: patched RTL: $$(tail -n 1 $$log)"; \
	else \
	  grep -E '^(ERROR|ECO2 TEST FAIL)|error' $$log | head -5 || true; \
	  echo "check-eco2-sees-change: the patched RTL did not pass, see $$log"; \
	  failed=1; \
	fi; \
	log=$(ECO2_TEST_DIR)/sees_change/release.log; \
	ids=$$(grep -cE '^ERROR at .*: ID read 0x434f4403, expected 0x434f4407$$' $$log || true); \
	unset=$$(grep -cE '^ERROR at .*: ERROR after a start while disabled, in_valid [01] read 0x00000000, expected 0x00000010$$' $$log || true); \
	lost=$$(grep -cE '^ERROR at .*: enabling write, start at offset [0-9]+: neither accepted nor flagged$$' $$log || true); \
	echo "check-eco2-sees-change: release RTL: $$ids ID mismatches, $$unset starts while disabled left unflagged, $$lost starts of the enabling write lost"; \
	if [ "$$ids" != 1 ] || [ "$$unset" != 2 ] || [ "$$lost" -lt 1 ] || ! grep -q '^ECO2 TEST FAIL: ' $$log; then \
	  echo "check-eco2-sees-change: the release RTL did not fail on the ID and START_DISABLED, see $$log"; \
	  failed=1; \
	fi; \
	if [ $$failed -eq 0 ]; then \
	  echo "CHECK-ECO2-SEES-CHANGE PASS"; \
	else \
	  echo "CHECK-ECO2-SEES-CHANGE FAIL"; \
	  exit 1; \
	fi

# Table port: a TABLE_DATA_HI write in the cycle after a commit
# The test sweeps the write across each memory's commit cycle and passes only
# with the simulator's exit 0, its own pass line last and no ERROR line, so a
# build error or a run that stops early fails.
TABLE_COMMIT_DIR      ?= $(BUILD)/table_commit
TABLE_COMMIT_TEST     := tests/table_commit/table_commit_tb.sv
TABLE_COMMIT_SIMULATE  = $(SIMULATE) --build-threads 4 $(1) $(TABLE_COMMIT_TEST) --top table_commit_tb

.PHONY: check-table-commit

check-table-commit: $(RTL_LIST) $(RTL_FILES) $(TABLE_COMMIT_TEST)
	mkdir -p $(TABLE_COMMIT_DIR)
	@echo "$@: the test on the RTL of $(RTL_LIST)"
	@status=0; \
	log=$(TABLE_COMMIT_DIR)/rtl.log; \
	$(call TABLE_COMMIT_SIMULATE,$(RTL_FILES)) > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && tail -n 1 $$log | grep -q '^TABLE COMMIT PASS' && ! grep -q '^ERROR' $$log; then \
	  tail -n 1 $$log; \
	else \
	  grep -E '^(ERROR|TABLE COMMIT FAIL)|error' $$log | head -5 || true; \
	  echo "$@: the test did not pass on the RTL of $(RTL_LIST) (exit $$status), see $$log"; \
	  exit 1; \
	fi

# Table port: a core reset around a TABLE_DATA_HI write
# The test places the core reset, and an earlier clear of the register file
# alone, around the clock edge that ends the write's core cycle. It passes
# only with the simulator's exit 0, its own pass line last and no ERROR line,
# so a build error or a run that stops early fails.
TABLE_RESET_DIR      ?= $(BUILD)/table_reset
TABLE_RESET_TEST     := tests/table_reset/table_reset_tb.sv
TABLE_RESET_SIMULATE  = $(SIMULATE) --build-threads 4 $(1) $(TABLE_RESET_TEST) --top table_reset_tb

.PHONY: check-table-reset

check-table-reset: $(RTL_LIST) $(RTL_FILES) $(TABLE_RESET_TEST)
	mkdir -p $(TABLE_RESET_DIR)
	@echo "$@: the test on the RTL of $(RTL_LIST)"
	@status=0; \
	log=$(TABLE_RESET_DIR)/rtl.log; \
	$(call TABLE_RESET_SIMULATE,$(RTL_FILES)) > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && tail -n 1 $$log | grep -q '^TABLE RESET PASS' && ! grep -q '^ERROR' $$log; then \
	  tail -n 1 $$log; \
	else \
	  grep -E '^ERROR|error' $$log | head -5 || true; \
	  tail -n 1 $$log; \
	  echo "$@: the test did not pass on the RTL of $(RTL_LIST) (exit $$status), see $$log"; \
	  exit 1; \
	fi
