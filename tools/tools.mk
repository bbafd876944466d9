# TOOLS
SYNTH             = gatesyn
PNR               = laypnr
SIM               = poppy
EQUIV             = eqcheck
TOOL_VERSIONS     = gatesyn 0.19.0, laypnr 0.25.0, poppy 2026-12-14, eqcheck 0.14.0

# STEPS
# Synthesis and the layout stages read their settings from the environment.
SYNTH_RUN         = $(SYNTH) tools/synth.tcl
PNR_RUN           = $(PNR) -exit

# The synthesis log's closing note gives cells, registers, area and the estimated slack.
SYNTH_SUMMARY     = grep -h "FLOW-040"

# SIMULATION
# One call compiles a testbench and runs it in four states from an all-X start. It exits
# non-zero on $error or a failed assertion. Arguments: top module, then files and plusargs.
SIM_THREADS       = 4
sim_run           = $(SIM) sim --threads $(SIM_THREADS) -nospecify --top $(1) $(2)

include tools/equiv.mk

tools-versions:
	@$(SYNTH) --version | grep -q '^gatesyn 0.19.0 ' || { echo "synthesis: not gatesyn 0.19.0"; exit 1; }
	@$(PNR) --version | grep -q '^laypnr 0.25.0 ' || { echo "layout: not laypnr 0.25.0"; exit 1; }
	@$(SIM) --version | grep -q '^poppy 2026-12-14 ' || { echo "simulator: not poppy 2026-12-14"; exit 1; }
	@$(EQUIV) --version | grep -q '^eqcheck 0.14.0 ' || { echo "equivalence: not eqcheck 0.14.0"; exit 1; }
	@echo "tools: $(TOOL_VERSIONS)"

.PHONY: tools-versions
