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

# Workload activity
# The design module runs in two states from random register values (seed 1), as in sign-off's
# power run. In four states the registers that stay unknown never toggle, and revision 3's
# clock-tree estimate read 3.4 mW low. Arguments: testbench top, design module, files and plusargs.
sim_random_run    = $(SIM) sim --threads $(SIM_THREADS) -nospecify --top $(1) --two-state=random:1 --two-state-module $(2) $(3)

# The same run writes the SAIF of one instance over a window and stops at its end, with exit 1.
# Times are in ticks of the testbench's 1 ps precision. Arguments: as above, then the instance
# (tb.dut), the SAIF file, and the window's start and end in whole ns.
sim_activity_run  = $(call sim_random_run,$(1),$(2),$(3)) --activity $(5) --activity-scope $(4) \
                    --activity-from $$(( $(6) * 1000 )) -timeout $$(( $(7) * 1000 ))

include tools/equiv.mk

tools-versions:
	@$(SYNTH) --version | grep -q '^gatesyn 0.19.0 ' || { echo "synthesis: not gatesyn 0.19.0"; exit 1; }
	@$(PNR) --version | grep -q '^laypnr 0.25.0 ' || { echo "layout: not laypnr 0.25.0"; exit 1; }
	@$(SIM) --version | grep -q '^poppy 2026-12-14 ' || { echo "simulator: not poppy 2026-12-14"; exit 1; }
	@$(EQUIV) --version | grep -q '^eqcheck 0.14.0 ' || { echo "equivalence: not eqcheck 0.14.0"; exit 1; }
	@echo "tools: $(TOOL_VERSIONS)"

.PHONY: tools-versions
