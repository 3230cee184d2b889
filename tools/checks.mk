# Project checks

DESIGN    ?= coypu_demod
RTL_LIST  ?= rtl/files_base.f
RTL_FILES ?= $(shell sed -e 's/#.*//' $(RTL_LIST) 2>/dev/null)
BUILD     ?= build/$(DESIGN)
NETLIST   ?= $(BUILD)/synth/$(DESIGN).v
PDK_ROOT  ?= /opt/pdk
KIT       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS     ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export PDK_ROOT

# Simulator with the kit's cell and SRAM models, four-state, zero delay
SIMULATE     := poppy sim -f tools/sim_kit.f --threads 4

# Netlist of a layout, written by the router from its DEF
WRITE_NETLIST = LAYOUT_DEF=$(1) LAYOUT_NETLIST=$(2) laypnr -exit scripts/write_netlist.tcl

XCHECK_DIR   := build/xcheck
XCHECK_BENCH := tests/xcheck/xcheck_tb.sv
SCAN_DIR     := build/scan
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
	  --table $(SCAN_DIR)/$*_chains.hex --report $(SCAN_DIR)/$*_chains.txt

scan-shift-%: scan-chains-% $(SCAN_BENCH)
	$(SIMULATE) $(SCAN_DIR)/$(DESIGN)_$*.v $(SCAN_BENCH) --top scan_shift_tb \
	  +chains=$(SCAN_DIR)/$*_chains.hex 2>&1 | tee $(SCAN_DIR)/$*_shift.log
	grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/$*_shift.log

.PRECIOUS: $(SCAN_DIR)/$(DESIGN)_%.v

scan-placed: scan-shift-$(PLACED_STAGE)

scan-routed: scan-shift-$(ROUTED_STAGE)
