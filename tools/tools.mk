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
EQUIVALENCE_SCRIPT := tools/eqcheck.sh
EQUIVALENCE_BUDGET_S := 3600
EQUIVALENCE = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQCHECK_THREADS=$(THREADS) EQCHECK_BUDGET_S=$(EQUIVALENCE_BUDGET_S) \
	$(EQUIVALENCE_SCRIPT) $(DESIGN) $(RTL_LIST) $(NETLIST) $(SYNTH_DIR)/stages $(EQ_DIR) $(SLOW_LIBS)

# Layout stages: the router takes OpenROAD's command line and Tcl
PNR     := laypnr -exit
# The clock tree stage gets the router's own skew bound from a hook
PNR_CTS  = CTS_HOOK_TCL=tools/cts_hook.tcl $(PNR)
