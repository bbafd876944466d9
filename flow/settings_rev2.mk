# REVISION 2 ECO
# Least hold slack at a register whose D input the ECO changed, in the flow's extraction. It lies
# below the release's own worst hold in the flow (7.7 ps at the fast corner).
export ECO_HOLD_MARGIN    = 5

# Global routing of the ECO reserves less of M2 to M4 than the release's route did. Only the new
# and touched nets are routed again, and the tracks over the reserve are free: the first trial,
# with the release's reserve, overflowed by 57 tracks in tile 1 under fail log 1, each on a gcell
# edge with free tracks.
export ECO_GRT_LAYER_ADJUSTMENTS = M2-M3 0.10 M4 0.0 M5-M7 0
