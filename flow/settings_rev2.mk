# REVISION 2 ECO
# Least hold slack at a register whose D input the ECO changed, in the flow's extraction. It lies
# below the release's own worst hold in the flow (8.0 ps at the fast corner).
export ECO_HOLD_MARGIN    = 5

