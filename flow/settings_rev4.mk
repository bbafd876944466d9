# REVISION 4
# A metal-only ECO of revision 3's routed database: the new logic is built from the spare gates
# and the version bits move to their spare ties. Every cell stays where revision 3 placed it.
include flow/settings_rev3.mk
GRADE_NAME                = 1.06 GHz grade, revision 4

# ECO
# Revision 3's routed database is the start, and the change routes on M2 to M4 alone, so that
# only those metals and the cuts between them are cut again.
ECO_BASE_BUILD            = build/rev3
export ECO_TOP_LAYER      = M4

# EXTRACTION
# Sign-off's extraction puts each routed wire's load at its far end, and the flow's cuts wires
# into 50 ohm pieces with the load spread along them, which read long M6 and M7 wires up to
# 1.4 ps a net faster. Nets left whole come within 2 ps of sign-off on revision 3's shift path
# into tdo, where the pieces read 3.3 ps fast.
export RCX_MAX_RES        = 1000000

# SPARE CELLS
# The clusters are revision 3's, and the spares that the change used are listed by the stage.
export SPARE_TABLE        = $(abspath $(ECO_BASE_BUILD))/place/spare_clusters.json
