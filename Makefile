# Coypu-DEMOD build

DESIGN    := coypu_demod
RTL_LIST  := rtl/files_base.f
FUNC_SDC  := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
THREADS   := 8

# Kit views at the slow corner
PDK_ROOT  ?= /opt/pdk
KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF  := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF  := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAMS     := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# Build folders
BUILD     := build/$(DESIGN)
SYNTH_DIR := $(BUILD)/synth
NETLIST   := $(SYNTH_DIR)/$(DESIGN).v
EQ_DIR    := $(BUILD)/equivalence

RTL_FILES  = $(shell sed -e 's/#.*//' $(RTL_LIST) 2>/dev/null)

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

.PHONY: synth eqcheck

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) scripts/unit_area.py
	rm -f $@
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log
	python3 scripts/unit_area.py $@ --liberty $(SLOW_LIBS) --output $(SYNTH_DIR)/unit_area.txt
	cat $(SYNTH_DIR)/summary.txt $(SYNTH_DIR)/unit_area.txt

# Equivalence of the netlist with the RTL
eqcheck: $(NETLIST)
	mkdir -p $(EQ_DIR)
	$(EQUIVALENCE) 2>&1 | tee $(EQ_DIR)/run.log
