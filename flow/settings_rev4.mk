# REVISION 4
# A new layout of revision 4's function with revision 3's layout measures: spare cells, version
# ties with their spares, clock gating and RVT for relaxed logic.
include flow/settings_rev3.mk
GRADE_NAME                = 1.06 GHz grade, revision 4

# EXTRACTION
# Sign-off's extraction puts each routed wire's load at its far end, and the flow's cuts wires
# into 50 ohm pieces with the load spread along them, which read long M6 and M7 wires up to
# 1.4 ps a net faster. Nets left whole come within 2 ps of sign-off on revision 3's shift path
# into tdo, where the pieces read 3.3 ps fast.
export RCX_MAX_RES        = 1000000

# SCAN
# The mbist mode's case analysis holds the collars' bist_active flops, so a chain that ended on
# one would leave its scan output with no timed path in that mode.
export SCAN_TAIL_HELD     = *u_collar.bist_active*
