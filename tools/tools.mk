# Tool command lines

GATESYN := gatesyn
EQCHECK := eqcheck

# Synthesis
# The constraints source the sign-off procedures for port budgets, so
# synthesis may read their folder.
SYNTH_SCRIPT := tools/synth.tcl
SDC_PROCS_DIR := /opt/signoff
SYNTHESIZE = DESIGN=$(DESIGN) RTL_LIST=$(RTL_LIST) FUNC_SDC=$(FUNC_SDC) SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_LIBERTY="$(SLOW_LIBS)" SYNTH_LEF="$(TECH_LEF) $(CELL_LEF)" SYNTH_THREADS=$(THREADS) \
	SDC_READ_DIR=$(SDC_PROCS_DIR) $(GATESYN) $(SYNTH_SCRIPT)

# Equivalence
EQUIVALENCE_THREADS ?= $(THREADS)
EQUIVALENCE_SCRIPT := tools/eqcheck.sh
EQUIVALENCE_BUDGET_S ?= 3600
EQUIVALENCE = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQCHECK_THREADS=$(EQUIVALENCE_THREADS) EQCHECK_BUDGET_S=$(EQUIVALENCE_BUDGET_S) \
	$(EQUIVALENCE_SCRIPT) $(DESIGN) $(RTL_LIST) $(NETLIST) $(SYNTH_DIR)/stages $(EQ_DIR) $(SLOW_LIBS)

# Layout stages: the router takes OpenROAD's command line and Tcl
PNR     := laypnr -exit
# The clock tree stage gets the router's own skew bound from a hook
PNR_CTS  = CTS_HOOK_TCL=tools/cts_hook.tcl $(PNR)

# The routed netlist: scan flops stitched, clock tree and repair buffers in,
# fill left out. It is proved against the synthesized netlist, which is
# proved against the RTL in the same run.
EQUIVALENCE_ROUTED_SCRIPT := tools/eqcheck_routed.sh
EQUIVALENCE_ROUTED = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQCHECK_THREADS=$(EQUIVALENCE_THREADS) EQCHECK_BUDGET_S=$(EQUIVALENCE_BUDGET_S) \
	$(EQUIVALENCE_ROUTED_SCRIPT) $(DESIGN) $(RTL_LIST) $(NETLIST) $(SYNTH_DIR)/stages $(LAYOUT)/6_final.v $(EQ_ROUTED_DIR) $(SLOW_LIBS)
