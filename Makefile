# Coypu-DEMOD build

DESIGN    := coypu_demod

# Revision: base, rolloff for the final drop, rolloff_eco1 for the final
# drop after ECO 1, rolloff_compact for ECO 1's netlist laid out in the
# compact derivative's smaller die, or rolloff_175 for the 175 MHz speed
# grade of ECO 1's function in the final drop's outline, or rolloff_175_eco2
# for the speed grade after ECO 2. Each has its own sign-off configuration,
# bench description and build folder, and each is laid out from its own
# synthesis.
REVISION  ?= base
CONFIG    := $(if $(filter base,$(REVISION)),$(DESIGN),$(DESIGN)_$(REVISION))
DESIGN_JSON := $(if $(filter base,$(REVISION)),design.json,design_$(REVISION).json)
ECO_CONFIG := $(DESIGN)_rolloff_eco1
ifneq ($(filter rolloff_eco1 rolloff_compact rolloff_175 rolloff_175_eco2,$(REVISION)),)
# ECO 1 patches a copy of the final drop's sources (rtl, tb, model and
# tests/cases) under its build folder. The compact derivative takes the same
# patched copy and ECO 1's synthesis. The speed grade takes the patched
# bench, and its own file list names the patched RTL of every module that it
# does not change.
ECO_SRC   := build/$(ECO_CONFIG)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_LIST  := $(ECO_SRC)/files_rolloff_eco1.f
RTL_DIR   := $(ECO_SRC)/rtl
XCHECK_BENCH := $(ECO_SRC)/tests/xcheck/xcheck_tb.sv
RTL_LIST  := $(ECO_LIST)
endif
ifeq ($(REVISION),rolloff_eco1)
# ECO 1's netlist is laid out in the final drop's floorplan
ECO       := 1
export FLOW_REVISION := rolloff
export FLOW_NETLIST := $(CURDIR)/build/$(CONFIG)/synth/$(DESIGN).v
export FLOW_BUILD_DIR := $(CURDIR)/build/$(CONFIG)
else ifeq ($(REVISION),rolloff_compact)
# The derivative runs every layout stage on ECO 1's netlist
export FLOW_REVISION := rolloff_compact
export FLOW_NETLIST := $(CURDIR)/build/$(ECO_CONFIG)/synth/$(DESIGN).v
else ifeq ($(REVISION),rolloff_175)
# The speed grade is synthesized from its own file list and constraints, and
# laid out in the final drop's floorplan
RTL_LIST  := rtl/files_rolloff_175.f
export FLOW_REVISION := rolloff_175
# Its proof of the synthesized netlist against the RTL gave no answer within
# an hour with 8 threads and with 12, and passed in 15 minutes with 6 threads
# and a budget of two hours, once the search had set its hints aside
EQUIVALENCE_THREADS := 6
EQUIVALENCE_BUDGET_S := 7200
else ifeq ($(REVISION),rolloff_175_eco2)
# ECO 2 patches a copy of the speed grade's sources, and its netlist is laid
# out in the grade's floorplan
ECO2      := 1
ECO2_SRC  := build/$(DESIGN)_rolloff_175_eco2/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_LIST := $(ECO2_SRC)/files_rolloff_175_eco2.f
RTL_DIR   := $(ECO2_SRC)/rtl
RTL_LIST  := $(ECO2_LIST)
XCHECK_BENCH := $(ECO2_SRC)/tests/xcheck/xcheck_tb.sv
export FLOW_REVISION := rolloff_175
export FLOW_NETLIST := $(CURDIR)/build/$(CONFIG)/synth/$(DESIGN).v
export FLOW_BUILD_DIR := $(CURDIR)/build/$(CONFIG)
# ECO 2's proofs take the grade's setting: with 12 threads and an hour the
# proof of its synthesis against the RTL never set its hints aside and gave
# no answer (runs/table_reset.rst)
EQUIVALENCE_THREADS := 6
EQUIVALENCE_BUDGET_S := 7200
else
RTL_DIR   := rtl
RTL_LIST  := rtl/files_$(REVISION).f
export FLOW_REVISION := $(REVISION)
endif
FUNC_SDC  := constraints/$(DESIGN)$(if $(filter rolloff_175 rolloff_175_eco2,$(REVISION)),_rolloff_175)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
THREADS   := 8

# Spare cells that a metal-only change uses, which the spare cell page marks,
# so that no later change takes them: none in the layouts of the grade and
# ECO 2 in hand
SPARES_USED :=

# Kit views at the slow corner
PDK_ROOT  ?= /opt/pdk
export PDK_ROOT
KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF  := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF  := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAMS     := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# Layout views: the platform's technology and cell LEF, which sign-off also
# reads, and the kit's for the memories
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
             $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
             $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
KIT_TECH  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
CELL_GDS  := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS  := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)
# The memories' GDS holds empty placeholder cells of the bit-cell kit
SRAM_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Open tools for pictures, checks and the GDS merge
PYTHON_EXE ?= /opt/eda/bin/python
OPENROAD   := openroad -exit -no_init
PICTURE    := QT_QPA_PLATFORM=offscreen $(OPENROAD)
SIGNOFF    := signoff run signoff/$(CONFIG).toml

# Build folders
BUILD     := build/$(CONFIG)
SYNTH_DIR := $(if $(filter rolloff_eco1 rolloff_compact,$(REVISION)),build/$(ECO_CONFIG),$(BUILD))/synth
NETLIST   := $(SYNTH_DIR)/$(DESIGN).v
EQ_DIR    := $(BUILD)/equivalence

RTL_FILES  = $(shell sed -e 's/#.*//' $(RTL_LIST) 2>/dev/null)

# The patched copy of ECO 1: the released sources, then each patch of eco/
# in turn. Its file list names the copy's RTL. The copy is built aside and
# only files whose content changed are replaced, so that a change to a test
# patch does not start synthesis again. A stamp beside the copy records the
# build, so that a source newer than the copy's unchanged files does not
# build it again in every make.
ifneq ($(ECO_SRC),)
ECO_SOURCES := rtl/files_rolloff.f $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/* tests/xcheck/*)
ECO_STAMP := $(ECO_SRC).built
$(ECO_LIST): $(ECO_STAMP)
	test -f $@

$(ECO_STAMP): $(ECO_PATCHES) $(ECO_SOURCES)
	test -n "$(ECO_PATCHES)"
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new/tests $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC).new/
	cp -r tests/cases tests/xcheck $(ECO_SRC).new/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch; \
	done
	sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/files_rolloff.f > $(ECO_SRC).new/$(notdir $(ECO_LIST))
	rsync -rc --delete --exclude '__pycache__' $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new
	touch $@

ifeq ($(ECO2),)
$(XCHECK_BENCH): $(ECO_LIST)
	test -f $@
endif

# The speed grade's list names patched files of the copy
ifeq ($(REVISION),rolloff_175)
$(filter $(ECO_SRC)/%,$(RTL_FILES)): $(ECO_LIST)
	test -f $@
endif

# The patched copy of ECO 2: ECO 1's copy with the speed grade's own
# modules in place, then each patch of eco/eco2 in turn. Its file list names
# the copy's RTL in the grade's order.
ifneq ($(ECO2),)
ECO2_SOURCES := rtl/files_rolloff_175.f $(wildcard rtl/grade_175/*.sv)
ECO2_STAMP := $(ECO2_SRC).built
$(ECO2_LIST): $(ECO2_STAMP)
	test -f $@

$(ECO2_STAMP): $(ECO_STAMP) $(ECO2_PATCHES) $(ECO2_SOURCES)
	test -n "$(ECO2_PATCHES)"
	rm -rf $(ECO2_SRC).new
	mkdir -p $(ECO2_SRC).new $(ECO2_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO2_SRC).new/
	cp rtl/grade_175/*.sv $(ECO2_SRC).new/rtl/
	for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO2_SRC).new < $$patch; \
	done
	sed -e 's/#.*//' -e '/^ *$$/d' -e 's|^.*/|$(ECO2_SRC)/rtl/|' rtl/files_rolloff_175.f > $(ECO2_SRC).new/$(notdir $(ECO2_LIST))
	rsync -rc --delete --exclude '__pycache__' $(ECO2_SRC).new/ $(ECO2_SRC)/
	rm -rf $(ECO2_SRC).new
	touch $@

$(XCHECK_BENCH) $(filter $(ECO2_SRC)/%,$(RTL_FILES)): $(ECO2_LIST)
	test -f $@

.PHONY: eco2-source check-eco2-model
eco2-source: $(ECO2_LIST)

# The patched model against the patched test data
check-eco2-model: $(ECO2_LIST)
	cd $(ECO2_SRC) && python3 model/test_model.py
	cd $(ECO2_SRC) && python3 model/gen_cases.py --check
endif

# The patched model against the patched test data
.PHONY: check-eco-model
check-eco-model: $(ECO_LIST)
	cd $(ECO_SRC) && python3 model/test_model.py
	cd $(ECO_SRC) && python3 model/gen_cases.py --check

.PHONY: eco-source
eco-source: $(ECO_LIST)
endif

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

.PHONY: synth equivalence

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) scripts/unit_area.py
	rm -f $@
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log
	python3 scripts/unit_area.py $@ --liberty $(SLOW_LIBS) --output $(SYNTH_DIR)/unit_area.txt
	cat $(SYNTH_DIR)/summary.txt $(SYNTH_DIR)/unit_area.txt

# Equivalence of the netlist with the RTL
equivalence: $(NETLIST)
	mkdir -p $(EQ_DIR)
	$(EQUIVALENCE) 2>&1 | tee $(EQ_DIR)/run.log

# Layout stages, each from the database of the one before
LAYOUT      := $(BUILD)
FLOW_COMMON := flow/settings.tcl flow/common.tcl \
               $(if $(filter rolloff_compact,$(REVISION)),flow/settings_compact.tcl) \
               $(if $(filter rolloff_175 rolloff_175_eco2,$(REVISION)),flow/settings_175.tcl)
CTS_COMMON  := $(FLOW_COMMON) flow/corners.tcl

.PHONY: floorplan place cts route finish gds picture views check-floorplan early

$(LAYOUT)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST) $(FUNC_SDC)
	mkdir -p $(LAYOUT)/logs
	$(PNR) -log $(LAYOUT)/logs/1_floorplan.log flow/floorplan.tcl

$(LAYOUT)/2_scan_swap.odb: flow/scan_swap.tcl $(FLOW_COMMON) $(LAYOUT)/1_floorplan.odb
	$(PNR) -log $(LAYOUT)/logs/2_scan_swap.log flow/scan_swap.tcl

$(LAYOUT)/3_pdn.odb: flow/pdn.tcl $(FLOW_COMMON) $(LAYOUT)/2_scan_swap.odb
	$(PNR) -log $(LAYOUT)/logs/3_pdn.log flow/pdn.tcl

$(LAYOUT)/4_place.odb: flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(LAYOUT)/3_pdn.odb \
                       $(if $(filter rolloff_175 rolloff_175_eco2,$(REVISION)),flow/spares.tcl)
	$(PNR) -log $(LAYOUT)/logs/4_place.log flow/place.tcl

$(LAYOUT)/4_cts.odb: flow/cts.tcl tools/cts_hook.tcl $(CTS_COMMON) $(FUNC_SDC) $(LAYOUT)/4_place.odb
	$(PNR_CTS) -log $(LAYOUT)/logs/4_cts.log flow/cts.tcl

$(LAYOUT)/5_2_route.odb: flow/route.tcl $(CTS_COMMON) $(LAYOUT)/4_cts.odb
	$(PNR) -log $(LAYOUT)/logs/5_route.log flow/route.tcl

$(LAYOUT)/5_3_fill.odb: flow/fill.tcl $(CTS_COMMON) $(LAYOUT)/5_2_route.odb
	$(PNR) -log $(LAYOUT)/logs/5_3_fill.log flow/fill.tcl

$(LAYOUT)/5_4_eco.odb: flow/eco.tcl $(CTS_COMMON) $(LAYOUT)/5_3_fill.odb
	$(PNR) -log $(LAYOUT)/logs/5_4_eco.log flow/eco.tcl

$(LAYOUT)/6_final.def: flow/finish.tcl $(CTS_COMMON) $(LAYOUT)/5_4_eco.odb
	$(PNR) -log $(LAYOUT)/logs/6_final.log flow/finish.tcl

$(LAYOUT)/6_final.gds: scripts/merge_gds.py $(LAYOUT)/6_final.def
	$(PYTHON_EXE) scripts/merge_gds.py --def $(LAYOUT)/6_final.def \
	  $(foreach lef,$(FLOW_LEFS),--lef $(lef)) \
	  --gds $(CELL_GDS) $(foreach gds,$(SRAM_GDS),--gds $(gds)) \
	  --map $(KIT_TECH)/sg13g2.map --top $(DESIGN) --allow-empty '$(SRAM_EMPTY)' --out $@ \
	  2>&1 | tee $(LAYOUT)/logs/6_gds.log

$(LAYOUT)/4_place.png: $(LAYOUT)/4_place.odb scripts/layout_image.tcl
	IMAGE_DEF=$(LAYOUT)/4_place.def $(PICTURE) scripts/layout_image.tcl

$(LAYOUT)/6_final.png: scripts/layout_picture.py $(LAYOUT)/6_final.gds
	$(PYTHON_EXE) scripts/layout_picture.py $(LAYOUT)/6_final.gds --layers $(KIT_TECH)/sg13g2.lyp --width 1600 --out $@

# Timing models for the parent, one session for each mode and corner, and
# their check against the abstract. The GDS, LEF, netlist and SPEF of the
# hand-off are the finish stage's.
VIEW_DIR   := $(LAYOUT)/views
VIEW_LIBS  := $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEW_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_HELD  := --held 'func=scan_en,test_mode,scan_out*' --held 'shift=scan_en,test_mode,rst_n,reg_rst_n'

$(VIEW_DIR)/$(DESIGN)_%.lib: flow/views.tcl $(FLOW_COMMON) $(LAYOUT)/6_final.def $(FUNC_SDC) $(SHIFT_SDC)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PNR) -log $(LAYOUT)/logs/views_$*.log flow/views.tcl

views: $(VIEW_LIBS) scripts/check_views.py
	python3 scripts/check_views.py $(LAYOUT)/6_final.lef $(VIEW_LIBS) $(VIEW_HELD)

floorplan: $(LAYOUT)/3_pdn.odb
place: $(LAYOUT)/4_place.odb $(LAYOUT)/4_place.png
cts: $(LAYOUT)/4_cts.odb
route: $(LAYOUT)/5_2_route.odb
finish: $(LAYOUT)/6_final.def
gds: $(LAYOUT)/6_final.gds
picture: $(LAYOUT)/4_place.png $(LAYOUT)/6_final.png

# Floorplan and scan targets, entering placement and placed
check-floorplan: $(LAYOUT)/4_place.odb
	CHECK_DEF=$(LAYOUT)/3_pdn.def $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DEF=$(LAYOUT)/4_place.def $(OPENROAD) scripts/check_floorplan.tcl

# Spare cell section of the integration notes, from the speed grade's placed layout
.PHONY: spare-table
spare-table: $(LAYOUT)/spare_cells.rst

$(LAYOUT)/spare_cells.rst: $(LAYOUT)/4_place.odb scripts/spare_table.py $(SPARES_USED)
	python3 scripts/spare_table.py $(LAYOUT)/4_place.def --lef $(FLOW_LEFS) $(if $(SPARES_USED),--used $(SPARES_USED)) --out $@

# The committed page against the placed layout in hand
.PHONY: check-spare-table
check-spare-table: $(LAYOUT)/spare_cells.rst
	diff -q doc/spare_cells.rst $(LAYOUT)/spare_cells.rst

# Constraints and taps on the placed layout
early: $(LAYOUT)/4_place.odb
	$(SIGNOFF) --early $(LAYOUT)/4_place.def

include tools/checks.mk

# Continuous integration: the function checks, the flow through detailed
# routing, the floorplan check, the early sign-off run on the placed layout
# and equivalence. The flow stops on a router violation or negative slack
# that signoff/pending does not list.
.PHONY: check check-revision check-model check-function check-layout
CI_OUT := build/signoff/ci_$(CONFIG)
CI_LOGS := build/ci

# Every configuration's function checks and layout run side by side, each
# with its own build folder, and their logs are printed whole once all have
# ended. ECO 1's layout and the derivative share ECO 1's synthesis, which
# the first of them to come builds under a lock.
# The build folder's free space, ahead of everything else: CI's builds take
# about 20 GB, and a stage that finds the disk full stops only minutes in.
CHECK_DISK_GB ?= 30
.PHONY: check-disk
check-disk:
	@mkdir -p build
	@free_kb=$$(df -Pk build/. | awk 'NR == 2 {print $$4}'); \
	  test -n "$$free_kb" || { echo "check-disk: no free space read for build/"; exit 1; }; \
	  free_gb=$$((free_kb / 1048576)); \
	  if [ "$$free_gb" -lt $(CHECK_DISK_GB) ]; then \
	    echo "check-disk: $$free_gb GB free under build/, $(CHECK_DISK_GB) GB needed"; exit 1; \
	  else echo "check-disk: $$free_gb GB free under build/, $(CHECK_DISK_GB) GB needed"; fi

check: check-disk check-model check-pin-table
	mkdir -p $(CI_LOGS)
	$(MAKE) REVISION=rolloff_eco1 eco-source
	$(MAKE) REVISION=rolloff_175_eco2 eco2-source
	$(MAKE) REVISION=base check-revision > $(CI_LOGS)/base.log 2>&1 & base=$$!; \
	$(MAKE) REVISION=rolloff check-revision > $(CI_LOGS)/rolloff.log 2>&1 & rolloff=$$!; \
	$(MAKE) REVISION=rolloff_eco1 check-eco-function > $(CI_LOGS)/rolloff_eco1.log 2>&1 & eco=$$!; \
	{ $(ECO_SYNTH_LOCKED) && $(MAKE) REVISION=rolloff_eco1 check-eco-layout; } \
	  > $(CI_LOGS)/rolloff_eco1_layout.log 2>&1 & eco_layout=$$!; \
	{ $(ECO_SYNTH_LOCKED) && $(MAKE) REVISION=rolloff_compact check-compact; } \
	  > $(CI_LOGS)/rolloff_compact.log 2>&1 & compact=$$!; \
	$(MAKE) REVISION=rolloff_175 check-grade > $(CI_LOGS)/rolloff_175.log 2>&1 & grade=$$!; \
	$(MAKE) REVISION=rolloff_175_eco2 check-eco2-function > $(CI_LOGS)/rolloff_175_eco2.log 2>&1 & eco2=$$!; \
	$(MAKE) REVISION=rolloff_175_eco2 check-eco2-layout > $(CI_LOGS)/rolloff_175_eco2_layout.log 2>&1 & eco2_layout=$$!; \
	status=0; \
	wait $$base || status=1; \
	wait $$rolloff || status=$$((status + 2)); \
	wait $$eco || status=$$((status + 4)); \
	wait $$eco_layout || status=$$((status + 8)); \
	wait $$compact || status=$$((status + 16)); \
	wait $$grade || status=$$((status + 32)); \
	wait $$eco2 || status=$$((status + 64)); \
	wait $$eco2_layout || status=$$((status + 128)); \
	cat $(CI_LOGS)/base.log $(CI_LOGS)/rolloff.log $(CI_LOGS)/rolloff_eco1.log $(CI_LOGS)/rolloff_eco1_layout.log \
	  $(CI_LOGS)/rolloff_compact.log $(CI_LOGS)/rolloff_175.log $(CI_LOGS)/rolloff_175_eco2.log \
	  $(CI_LOGS)/rolloff_175_eco2_layout.log; \
	test $$((status & 1)) -eq 0 || echo "check: the base revision failed"; \
	test $$((status & 2)) -eq 0 || echo "check: the final drop failed"; \
	test $$((status & 4)) -eq 0 || echo "check: ECO 1's function checks failed"; \
	test $$((status & 8)) -eq 0 || echo "check: ECO 1's layout checks failed"; \
	test $$((status & 16)) -eq 0 || echo "check: the compact derivative failed"; \
	test $$((status & 32)) -eq 0 || echo "check: the speed grade failed"; \
	test $$((status & 64)) -eq 0 || echo "check: ECO 2's function checks failed"; \
	test $$((status & 128)) -eq 0 || echo "check: ECO 2's layout checks failed"; \
	test $$status -eq 0
	python3 scripts/compare_macros.py build/$(DESIGN)/6_final.def build/$(DESIGN)_rolloff/6_final.def
	python3 scripts/compare_macros.py build/$(DESIGN)_rolloff/6_final.def build/$(DESIGN)_rolloff_175/6_final.def
	$(MAKE) check-release-hashes

# ECO 1's synthesis, for the two jobs that lay it out
ECO_SYNTH_LOCKED = flock build/.eco1_synth.lock $(MAKE) REVISION=rolloff_eco1 synth

check-revision: check-function check-table-commit check-table-reset check-gating gds views check-floorplan early check-layout \
                check-macro-controls equivalence equivalence-routed

# The compact derivative: its flow to GDS on ECO 1's netlist, the floorplan
# check, the early sign-off run on its placed layout and its pin order page.
# Its function checks are ECO 1's.
.PHONY: check-compact check-compact-pins
check-compact: gds check-floorplan early check-compact-pins check-macro-controls

# The speed grade: its flow to GDS from its own synthesis, the floorplan
# check, the early sign-off run on its placed layout, the spare cell page,
# each of its own modules against ECO 1's with the faults that those benches
# must catch, the bench's register run from random power-up states and the
# table port's test. Its bench runs in the whole sign-off run.
.PHONY: check-grade
check-grade: gds check-floorplan early check-spare-table check-macro-controls check-grade-units check-grade-units-faults \
             check-grade-power-up check-table-commit check-table-reset

# ECO 2: its model, the locked bench with coverage and mutants, its own test
# on the patched RTL and that test failing on the grade's, and the table
# port's test; then its flow to GDS in the grade's floorplan, the floorplan
# check, the layout's sign-off items, the early run on its placed layout and
# its test on the routed netlist. Its routed equivalence runs in 'make
# signoff'.
.PHONY: check-eco2 check-eco2-function check-eco2-layout
check-eco2: check-eco2-function check-eco2-layout
check-eco2-function: check-eco2-model check-function check-eco2-test check-eco2-sees-change check-grade-power-up \
                     check-table-commit check-table-reset
check-eco2-layout: gds check-floorplan check-layout early check-macro-controls check-eco2-test-routed

# The signed-off layouts rebuilt byte for byte: every configuration's DEF
# and GDS against the hashes of the layouts that its last whole sign-off
# run passed
RELEASE_HASHES := runs/release_hashes.sha256
.PHONY: check-release-hashes
check-release-hashes:
	sha256sum --strict -c $(RELEASE_HASHES)

# ECO 1: the patched model and bench, the run that tells it from the final
# drop and the table port's test, then its flow to GDS in the final drop's
# floorplan
.PHONY: check-eco check-eco-function check-eco-layout
check-eco: check-eco-function check-eco-layout
check-eco-function: check-eco-model check-function check-eco-sees-change check-survivor-109 check-table-commit \
                    check-table-reset
check-eco-layout: gds check-floorplan early check-layout check-macro-controls equivalence-routed

# Pin order page of the integration notes, from the committed pin order on
# the die fixed at RTL freeze
PIN_TABLE := python3 scripts/pin_table.py flow/pin_order.tcl --width 3295.2 --height 1663.2

.PHONY: check-pin-table
doc/pin_order.rst: flow/pin_order.tcl scripts/pin_table.py
	$(PIN_TABLE) --out $@

check-pin-table:
	mkdir -p build
	$(PIN_TABLE) --out build/pin_order.rst
	diff -q doc/pin_order.rst build/pin_order.rst

# The derivative's pin order page, from the pins that its floorplan spread
COMPACT_PIN_TABLE = python3 scripts/pin_table.py $(LAYOUT)/pin_order.tcl --width 3295.2 --height 1508.22 \
	--source "the compact derivative's floorplan" --title "Coypu-DEMOD Compact Derivative Pin Order" \
	--intro "The compact derivative has these {total} signal pins, in the released order along the same edges."

doc/pin_order_compact.rst: $(LAYOUT)/1_floorplan.odb scripts/pin_table.py
	$(COMPACT_PIN_TABLE) --out $@

check-compact-pins: $(LAYOUT)/1_floorplan.odb scripts/pin_table.py
	$(COMPACT_PIN_TABLE) --out $(LAYOUT)/pin_order.rst
	diff -q doc/pin_order_compact.rst $(LAYOUT)/pin_order.rst

# Congestion picture of the global routes after the clock tree
.PHONY: congestion
congestion: $(LAYOUT)/congestion/congestion.png

$(LAYOUT)/congestion/congestion.png: $(LAYOUT)/4_cts.odb scripts/congestion_guides.tcl scripts/congestion_picture.py
	$(PNR) -log $(LAYOUT)/logs/congestion.log scripts/congestion_guides.tcl
	$(PYTHON_EXE) scripts/congestion_picture.py $(LAYOUT)/congestion --out $@ --summary $(LAYOUT)/congestion/summary.txt

check-model:
	python3 model/test_model.py
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

check-function:
	$(SIGNOFF) -j 8 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

check-layout: $(LAYOUT)/6_final.gds
	$(SIGNOFF) -j 8 --only placement,macros,grid --out $(CI_OUT)/layout

# The final drop's memories against the base's, which sign-off does not compare
.PHONY: check-revisions
check-revisions: scripts/compare_macros.py
	$(MAKE) REVISION=base gds
	$(MAKE) REVISION=rolloff gds
	python3 scripts/compare_macros.py build/$(DESIGN)/6_final.def build/$(DESIGN)_rolloff/6_final.def

# Sign-off: every level from a clean checkout to GDS, the command, and the
# project's own checks of what it does not measure
# The layouts are built side by side first. The whole sign-off runs then go
# one at a time, and each configuration's own checks run at a lower priority
# beside the next one, since some of them read the run's reports.
SIGNOFF_REVISIONS := base rolloff rolloff_175 rolloff_eco1 rolloff_compact rolloff_175_eco2
SIGNOFF_LOGS := build/signoff_checks
.PHONY: signoff signoff-revision signoff-inputs signoff-run signoff-checks
signoff:
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) REVISION=rolloff_eco1 eco-source
	$(MAKE) REVISION=rolloff_175_eco2 eco2-source
	@status=0; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  case $$revision in rolloff_eco1|rolloff_compact) lock="$(ECO_SYNTH_LOCKED) &&" ;; *) lock="" ;; esac; \
	  sh -c "$$lock $(MAKE) REVISION=$$revision signoff-inputs" > $(SIGNOFF_LOGS)/$$revision.inputs.log 2>&1 & \
	  eval "inputs_$$revision=$$!"; \
	done; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  if ! eval "wait \$$inputs_$$revision"; then \
	    echo "signoff: the layout of $$revision did not build, see $(SIGNOFF_LOGS)/$$revision.inputs.log"; \
	    status=1; continue; \
	  fi; \
	  $(MAKE) REVISION=$$revision signoff-run || status=1; \
	  nice -n 10 $(MAKE) REVISION=$$revision signoff-checks > $(SIGNOFF_LOGS)/$$revision.log 2>&1 & \
	  eval "checks_$$revision=$$!"; \
	done; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  eval "job=\$$checks_$$revision"; \
	  if [ -n "$$job" ] && wait $$job; then \
	    echo "signoff: the own checks of $$revision passed"; \
	  else \
	    echo "signoff: the own checks of $$revision failed or did not run, see $(SIGNOFF_LOGS)/$$revision.log"; \
	    status=1; \
	  fi; \
	done; \
	python3 scripts/compare_macros.py build/$(DESIGN)/6_final.def build/$(DESIGN)_rolloff/6_final.def || status=1; \
	python3 scripts/compare_macros.py build/$(DESIGN)_rolloff/6_final.def build/$(DESIGN)_rolloff_175/6_final.def || status=1; \
	test $$status -eq 0

# One configuration alone
signoff-revision: signoff-run
	$(MAKE) signoff-checks

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, --release applies the
# release bars. Sign-off reads the synthesized netlist, which ECO 2's
# metal-only stage does not build on its way to the GDS.
SIGNOFF_FLAGS ?=
signoff-inputs: gds picture views check-floorplan $(NETLIST)

signoff-run: signoff-inputs
	$(SIGNOFF) -j 8 $(SIGNOFF_FLAGS)

signoff-checks:
	$(MAKE) xcheck scan-routed check-gating flat-timing check-clocks check-macro-controls check-macro-controls-routed \
	  $(if $(ECO2),check-eco2-test check-eco2-test-routed check-grade-power-up) $(if $(ECO_SRC),equivalence-routed)
# Flat timing of the routed netlist against sign-off's figures
# Needs a whole sign-off run of the same layout first (its report.json and
# parasitics/CORNER.spef); a missing or stale input fails the target.
SIGNOFF_DIR       := build/signoff/$(CONFIG)
FLAT_DIR          := $(BUILD)/flat_timing
FLAT_RUNS         := func_slow func_fast shift_slow shift_fast
FLAT_TOLERANCE_NS := 0.020
TIMER_THREADS     := 4

.PHONY: flat-timing check-clocks equivalence-routed

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing-%: $(LAYOUT)/6_final.def scripts/flat_timing.tcl
	mkdir -p $(FLAT_DIR)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_TOLERANCE_NS=$(FLAT_TOLERANCE_NS) FLAT_SIGNOFF_DIR=$(SIGNOFF_DIR) FLAT_THREADS=$(TIMER_THREADS) \
	  $(OPENROAD) -threads $(TIMER_THREADS) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_DIR)/$*.log

# Clock targets of the routed layout that sign-off does not measure
# The flow's own extraction is read unless CLOCKS_SPEF names another file
# (sign-off's parasitics/slow_1p08V_125C.spef, say). Bounds may be set on the
# command line: CLOCKS_SKEW_MAX, CLOCKS_INSERTION_MAX (none by default),
# CLOCKS_LEAD_MIN, CLOCKS_LEAD_MAX, CLOCKS_PORT_SHARE, CLOCKS_FANOUT_MAX.
CLOCKS_DIR := $(BUILD)/clocks

check-clocks: check-clocks-slow check-clocks-fast

check-clocks-%: $(LAYOUT)/6_final.def scripts/check_clocks.tcl
	mkdir -p $(CLOCKS_DIR)
	CLOCKS_CORNER=$* CLOCKS_THREADS=$(TIMER_THREADS) $(OPENROAD) -threads $(TIMER_THREADS) scripts/check_clocks.tcl 2>&1 | tee $(CLOCKS_DIR)/$*.log

# The table memories' enables, write enables, addresses and write data
# driven only by flops without an asynchronous clear or preset, and the
# posted buffer fed only by such flops, in the synthesized and the routed
# netlist
MACRO_CONTROLS_DIR := $(BUILD)/macro_controls
MACRO_CONTROLS = python3 scripts/check_macro_controls.py $(1) --liberty $(word 1,$(SLOW_LIBS)) \
	--report $(MACRO_CONTROLS_DIR)/$(2).txt 2>&1 | tee $(MACRO_CONTROLS_DIR)/$(2).log

.PHONY: check-macro-controls check-macro-controls-routed
check-macro-controls: $(NETLIST) scripts/check_macro_controls.py
	mkdir -p $(MACRO_CONTROLS_DIR)
	$(call MACRO_CONTROLS,$(NETLIST),synth)

check-macro-controls-routed: $(LAYOUT)/6_final.def scripts/check_macro_controls.py
	mkdir -p $(MACRO_CONTROLS_DIR)
	$(call MACRO_CONTROLS,$(LAYOUT)/6_final.v,routed)

# Equivalence of the routed netlist with the RTL
EQ_ROUTED_DIR := $(BUILD)/equivalence_routed

equivalence-routed: $(LAYOUT)/6_final.def $(NETLIST)
	mkdir -p $(EQ_ROUTED_DIR)
	$(EQUIVALENCE_ROUTED) 2>&1 | tee $(EQ_ROUTED_DIR)/run.log

# Hand-off views of every configuration, each from its layout that the
# whole sign-off run passed ('make signoff' first)
HANDOFF_DIR := build/handoff

.PHONY: handoff handoff-revision
handoff:
	$(MAKE) REVISION=base handoff-revision
	$(MAKE) REVISION=rolloff handoff-revision
	$(MAKE) REVISION=rolloff_eco1 handoff-revision
	$(MAKE) REVISION=rolloff_compact handoff-revision
	$(MAKE) REVISION=rolloff_175 handoff-revision
	$(MAKE) REVISION=rolloff_175_eco2 handoff-revision

handoff-revision: views $(LAYOUT)/6_final_pg.v scripts/handoff.py
	python3 scripts/handoff.py --revision $(REVISION) --config signoff/$(CONFIG).toml \
	  --build $(BUILD) --signoff $(SIGNOFF_DIR) --out $(HANDOFF_DIR)/$(REVISION)

$(LAYOUT)/6_final_pg.v: flow/handoff.tcl $(CTS_COMMON) $(LAYOUT)/6_final.def
	$(PNR) -log $(LAYOUT)/logs/6_handoff.log flow/handoff.tcl
