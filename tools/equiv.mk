# EQUIVALENCE
EQUIV_THREADS       = 4
EQUIV_BUDGET_S      = 300
EQUIV_LIBERTY       = $(SLOW_LIBS) $(MACRO_LIBS)
EQUIV_HINTS         = $(SYNTH_DIR)/stages
EQUIV_RTL_JOB       = tools/equiv_rtl.yaml
EQUIV_LAYOUT_JOB    = tools/equiv_layout.yaml
EQUIV_ECO_JOB       = tools/equiv_eco.yaml

# Reference
# The RTL as one flat module, read with the kit's Liberty so that the instantiated cells and
# the macros stay cells. EQUIV_REMOVED_PORTS come off here and off the netlist's copy.
EQUIV_REFERENCE_RUN = $(SYNTH) ref --top $(DESIGN_NAME) $(addprefix -G ,$(RTL_PARAMETERS)) \
                      $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
                      $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
                      --findings $(EQUIV_REFERENCE_DIR)/reference.findings \
                      -o $(EQUIV_REFERENCE_DIR)/reference.v $(RTL_FILES)
EQUIV_REFERENCE_FILES = reference.v reference.v.boxes

# Job
# Argument: the template.
equiv_empty        :=
equiv_space        := $(equiv_empty) $(equiv_empty)
equiv_comma        := ,
EQUIV_LIBERTY_LIST  = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach lib,$(EQUIV_LIBERTY),'$(lib)')))
equiv_job           = sed -e 's|@TOP@|$(DESIGN_NAME)|g' -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" \
                          -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' $(1)

# Run and verdict
# The checker stops itself at its budget. The outer limit only catches a checker that overruns it.
EQUIV_RUN           = timeout $$(( $(EQUIV_BUDGET_S) + 120 )) $(EQUIV) --config job.yaml
EQUIV_VERDICT       = python3 -B tools/equiv_verdict.py
