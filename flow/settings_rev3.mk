# REVISION 3
# A new layout of revision 2's function for the 1.06 GHz grade, with spare cells and power
# measures. The outline, pins and pin order are the release's.
GRADE_NAME                = 1.06 GHz grade, revision 3

# LIBRARIES
# RVT joins the two flavours of the release, for the flops, the clock tree and relaxed logic.
VT_TAGS                   = R L SL
export SLOW_LIBS          = $(foreach vt,RVT LVT SLVT,$(foreach kind,$(SLOW_LIB_KINDS),$(LIB_DIR)/asap7sc7p5t_$(subst %VT,$(vt),$(kind))))
export FAST_LIBS          = $(foreach vt,RVT LVT SLVT,$(foreach kind,$(FAST_LIB_KINDS),$(LIB_DIR)/asap7sc7p5t_$(subst %VT,$(vt),$(kind))))
export TYPICAL_LIBS       = $(foreach vt,RVT LVT SLVT,$(foreach kind,$(TYPICAL_LIB_KINDS),$(LIB_DIR)/asap7sc7p5t_$(subst %VT,$(vt),$(kind))))
export FILL_CELLS         = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                            FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# FLOORPLAN
# The outline is the release's, and the clock gates took the hold muxes out of about 1,800
# flops, so the starting utilization comes out below the plan's 52%.
START_UTILIZATION_TOLERANCE = 2.0

# SCAN
export SCAN_FLOP_FLAVOR   = R

# SPARE CELLS AND VERSION TIES
# Spares are placed after scan stitching and stay out of the chains. The eight ties of the
# VERSION wrapper are kept and placed beside the IDCODE capture flops.
export SPARE_CELLS        = 1
export SPARE_PREFIX       = spare_
export SPARE_REACH        = 25
export SPARE_TABLE        = $(abspath $(BUILD))/place/spare_clusters.json
export VERSION_TIES       = *u_version.u_*
export VERSION_COUNT      = 8
export VERSION_CAPTURE    = ^u_tap\.dr_shift\[(\d+)\]
export VERSION_CAPTURE_LSB = 28

# CONSTRAINTS
export CONSTRAINTS_AFTER_PARASITICS = 1

# VT RECOVERY
# SLVT back to LVT, then LVT to RVT. Swaps that no watched pin shows move the worst path by a
# fraction of a picosecond: with the macro gates this stopped the clock tree stage at 0.003 ps
# below its floor and the global route stage at 0.12 ps below it. A picosecond, as in the
# released levels, covers that, and every mode is still timed after each recovery.
export VT_RECOVER_STEPS   = SL:L L:R
export VT_RECOVER_TOLERANCE = 1.0
# The flow's constraints time the scan_en tree into the TAP and AHB registers, which every
# mode holds constant, and its SLVT cells sat at the margin. Paths that no mode times keep 20 ps
# instead, the clock tree stage's repair margin, so that the repair on global routes (10 ps)
# leaves them alone.
export VT_RECOVER_UNTIMED_MARGIN = 20

# CLOCK TREE
# RVT buffers throughout, and BUFx4 alone at the leaves: larger leaf drivers bought no skew that
# the ports need, and cost 0.4 mW more at the clock tree stage.
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_R
export CLOCK_LEAF_BUFFERS = BUFx4_ASAP7_75t_R
export CLOCK_CLUSTER_SIZE = 40
export CLOCK_CLUSTER_DIAMETER = 60
export CLOCK_PAD_BUFFER   = BUFx4_ASAP7_75t_R
# Each macro's clock is gated by its chip enable in the SRAM wrapper.
export MACRO_CLOCK_GATES  = 1
export HOLD_DELAY_CELLS   = HB*_ASAP7_75t_R
export VT_MODE_SDCS       = constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/mbist.sdc

# POWER ESTIMATE
# The RTL gates the macros' clocks and register groups, which revision 2's activity cannot show.
POWER_STAGE_ACTIVITY = 1
