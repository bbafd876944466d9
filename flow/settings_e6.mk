# SIX-ENGINE DERIVATIVE
# Revision 4's function at six engines (the part number 0x047C), laid out afresh in a shorter
# strip with revision 3's layout measures: spare cells, version ties with their spares, clock
# gating and RVT for relaxed logic. Its patches apply on top of revision 4's.
include flow/settings_rev3.mk
GRADE_NAME                = six-engine derivative of revision 4
NUM_ENGINES               = 6

# FLOORPLAN
# The outline fixed from the derivative's first synthesis (4,570.3 um2 of cells and 4,253.6 um2
# of macros at 52% and about 5:1), core width and height in um, die 292.032 x 59.4 um. The
# design specification derives it ("Six-engine derivative").
export CORE_SIZE          = 290.952 58.32
START_UTILIZATION_TOLERANCE = 1.0

# EXTRACTION
# Nets are extracted whole, as in revision 4, so that the flow reads each wire's load where
# sign-off puts it.
export RCX_MAX_RES        = 1000000

# CLOCK TREE
# A gated group that reaches its registers early is delayed behind its gate, where its delay
# buffers switch only while the gate is open. Revision 3's layout put them ahead of the gates.
export CLOCK_BALANCE_AFTER_GATES = 1
