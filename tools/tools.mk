# TOOL COMMANDS
# The flow's make rules call the tools only through these variables.

SYNTH    := gatesyn
PNR      := laypnr
OPENROAD := openroad
FLOW_EXTRACTOR := $(OPENROAD)
EQCHECK  := eqcheck
SIGNOFF  := signoff
SIM      := poppy

SYNTH_SCRIPT := tools/synth.tcl
PNR_HOOK     := tools/pnr_hook.tcl
EQUIV_JOB    := tools/eqcheck_job.yaml

# $(call synth_run,OUT_DIR)
synth_run = $(SYNTH) $(SYNTH_SCRIPT) top $(TOP) lanes $(LANES) threads $(THREADS) sdc $(FLOW_SDC) \
	libs "$(CELL_LIB) $(MACRO_LIBS)" lefs "$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" files "$(RTL_FILES)" out $(1)

# $(call pnr_run,SCRIPT)
pnr_run = FLOW_TOOL_HOOK=$(PNR_HOOK) $(PNR) -threads $(THREADS) -exit $(1)

# $(call picture_run,SCRIPT)
picture_run = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(1)

# $(call reference_run,OUT_FILE): the RTL as the reference, without the scan outputs that only
# the layout drives.
reference_run = $(SYNTH) ref --top $(TOP) -G LANES=$(LANES) $(foreach lib,$(CELL_LIB) $(MACRO_LIBS),--lib $(lib)) \
	--remove-port scan_out --findings $(1).findings -o $(1) $(RTL_FILES)

# $(call drop_port_run,NETLIST,PORT,OUT): the checker compares every output, so the netlist's
# copy loses the ports that the reference leaves out.
drop_port_run = python3 tools/drop_port.py $(1) $(2) $(3)

# $(call equiv_run,DIR): the checker refuses paths through links, so it runs in the real folder.
equiv_run = cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml

# $(call early_run,CONFIG,DEF,OUT)
early_run = $(SIGNOFF) run $(1) --early $(2) --out $(3)

# $(call sim_run,TOP,SOURCES,PLUSARGS): a four-state run from X, with the cells' specify blocks
# left out and the SRAM models' functional view.
sim_run = $(SIM) sim --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) --seed $(GATE_SEED) \
	-nospecify +define+FUNCTIONAL --top $(1) $(2) $(3)
