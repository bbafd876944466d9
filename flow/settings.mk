# DESIGN
export DESIGN_NAME        = grackle_bist
export PLATFORM           = asap7
export PLATFORM_DIR      ?= $(FLOW_HOME)/platforms/asap7

# LIBRARIES
# LVT first, since the first flavour gives the flops and clock buffers, then SLVT for critical paths.
VT_TAGS                   = L SL
LIB_DIR                   = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF           = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS          = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_NAMES        = fakeram_256x64 fakeram7_128x64 fakeram7_256x32
export MACRO_LEFS         = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS         = $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
SLOW_LIB_KINDS            = AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz \
                            OA_%VT_SS_nldm_211120.lib.gz SEQ_%VT_SS_nldm_220123.lib \
                            SIMPLE_%VT_SS_nldm_211120.lib.gz
export SLOW_LIBS          = $(foreach vt,LVT SLVT,$(foreach kind,$(SLOW_LIB_KINDS),$(LIB_DIR)/asap7sc7p5t_$(subst %VT,$(vt),$(kind))))
FAST_LIB_KINDS            = $(subst _SS_,_FF_,$(SLOW_LIB_KINDS))
export FAST_LIBS          = $(foreach vt,LVT SLVT,$(foreach kind,$(FAST_LIB_KINDS),$(LIB_DIR)/asap7sc7p5t_$(subst %VT,$(vt),$(kind))))
# Typical (TT) for the power figure's hand-off view only.
TYPICAL_LIB_KINDS         = $(subst _SS_,_TT_,$(SLOW_LIB_KINDS))
export TYPICAL_LIBS       = $(foreach vt,LVT SLVT,$(foreach kind,$(TYPICAL_LIB_KINDS),$(LIB_DIR)/asap7sc7p5t_$(subst %VT,$(vt),$(kind))))
export SET_RC_TCL         = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS        = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SYNTHESIS
# Small-drive cells crowd the pins, scan cells are put in after the floorplan, and DFFHQx4
# and DFFLQx4 have no scan twin.
export DONT_USE_CELLS     = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*
export RESET_PORTS        = rst_core_n rst_fabric_n trst_n

# FLOORPLAN
export CORE_UTILIZATION   = 52
START_UTILIZATION_TOLERANCE = 1.0
export CORE_ASPECT        = 5
export CORE_MARGIN        = 0.54
# The outline fixed at RTL freeze, core width and height in um (die 312.498 x 63.18 um). It was
# sized at 52% from the first synthesis, and every grade keeps it, so that all are pin-compatible.
export CORE_SIZE          = 311.418 62.1
export MIN_CORE_HEIGHT    = 50
export PLACE_SITE         = asap7sc7p5t
export MACRO_HALO_X       = 2.16
export MACRO_HALO_Y       = 1.08
export MIN_ROW_WIDTH      = 14
export MACRO_CHANNEL_X    = 6.5
export TAP_CELL           = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE       = 20

# PINS
export PINS_NORTH_SOUTH   = M5 M7
export PINS_EAST_WEST     = M4 M6

# POWER GRID
export PDN_M5_WIDTH       = 0.12
export PDN_M5_SPACING     = 0.072
export PDN_M5_PITCH       = 5.4
export PDN_M5_OFFSET      = 0.3
export PDN_M6_WIDTH       = 0.288
export PDN_M6_SPACING     = 0.096
export PDN_M6_PITCH       = 5.4
export PDN_M6_OFFSET      = 0.513
export PDN_M7_WIDTH       = 0.288
export PDN_M7_SPACING     = 0.288
export PDN_M7_PITCH       = 10.8
export PDN_M7_OFFSET      = 2.7
export PDN_M8_WIDTH       = 2.0
export PDN_M8_SPACING     = 1.0
export PDN_M8_PITCH       = 6.0
export PDN_M8_OFFSET      = 2.0
export PDN_M9_WIDTH       = 2.0
export PDN_M9_SPACING     = 1.0
export PDN_M9_PITCH       = 6.0
export PDN_M9_OFFSET      = 2.0

# ROUTING LAYERS
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export MIN_CLK_ROUTING_LAYER = M4
export POWER_LAYERS       = M8 M9

# SCAN
export SCAN_CHAINS        = 32
export SCAN_BALANCE_PCT   = 1
export LOCKUP_CELL        = DLLx1_ASAP7_75t_L
export SCAN_PORT_BUFFER   = BUFx2_ASAP7_75t_L
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 24
# Empty keeps the flavour that synthesis chose.
export SCAN_FLOP_FLAVOR   =
export SYNC_FIRST_STAGE   = *stage_1*

# PLACEMENT
export PLACE_DENSITY      = 0.65
export PLACE_SEED         = 1
# 1 places spare-cell clusters and keeps the VERSION ties (settings in the revision's file).
export SPARE_CELLS        = 0

# CONSTRAINTS
# 1 reads the constraints again in the repair stages once the wires are estimated, and the
# parasitics before the constraints in the hand-off views.
export CONSTRAINTS_AFTER_PARASITICS = 0

# CLOCK
# The core period of the speed grade, in ps, which the constraints read.
export CORE_PERIOD_PS     = 943

# TIMING CORNERS
# Slow (SS, 0.63 V, 100 C) for setup, both for hold; the macros' typical view serves both.
export CORNERS            = slow fast

# VT RECOVERY
# After each repair, SLVT cells on paths with more slack than the margin (ps) go back to LVT.
# A margin of 100 ps refused the swaps that would take a path below it, which left about 350
# SLVT cells above 100 ps of slack at 769 ps. Every stage reports the SLVT cells above the
# threshold.
export VT_RECOVER_MARGIN  = 50
export VT_RECOVER_STEPS   = SL:L
export VT_RECOVER_TOLERANCE = 1.0
# Modes timed after each stage that recovers Vt (none in the release flow).
export VT_MODE_SDCS       =
# Setup floor (ps) of the paths that no mode of VT_MODE_SDCS times, in place of the margin
# (empty: the margin holds for every path).
export VT_RECOVER_UNTIMED_MARGIN =
# Share of the paths with slack that the repair after the tree gives to power (empty: none).
export POWER_RECOVER_PERCENT =
export SLVT_SLACK_THRESHOLD = 100

# CLOCK TREE
export CORE_CLOCK         = core_clk
export CORE_CLOCK_PORT    = clk_core
export CLOCK_PORTS        = clk_core clk_fabric tck
export PORT_BUFFER        = BUFx2_ASAP7_75t_L
export CLOCK_NAMES        = core_clk fabric_clk tck
export SMALL_CLOCK_PORTS  = clk_fabric tck
export CLOCK_WIRE_LAYER   = M5
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_LEVELS = 3
export CLOCK_FEED_STEP    = 55
export CLOCK_GATE_CELLS   = ICG*
# A gate's registers under another tap earn a copy of the gate from this many on.
export CLOCK_GATE_MIN_SINKS = 6
export CLOCK_BUFFER_CELLS = BUF*
export CLOCK_LEAF_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_CLUSTER_SIZE = 20
export CLOCK_CLUSTER_DIAMETER = 30
export CLOCK_PAD_BUFFER   = BUFx4_ASAP7_75t_L
# Half a delay buffer at SS for the registers and at FF for the macros, in ps.
export CLOCK_BALANCE_TOLERANCE = 12
export MACRO_CLOCK_TOLERANCE = 7
export CLOCK_BALANCE_ROUNDS = 12
export CLOCK_BALANCE_AFTER_GATES = 0
export MACRO_CLOCK_PIN    = clk
# 1 where each SRAM wrapper clocks its macro through a gate of its own.
export MACRO_CLOCK_GATES  = 0
export MACRO_CLOCK_LEAD   = 60
export MACRO_CLOCK_CORNER = fast
export PORT_SKEW_LIMIT    = 30
export CTS_SETUP_MARGIN   = 20
export HOLD_SLACK_MARGIN  = 10
export HOLD_DELAY_CELLS   = HB*_ASAP7_75t_L
export HOLD_MODE_SDCS     = constraints/shift.sdc
export UNBUDGETED_PORTS   = clk_core clk_fabric tck rst_core_n rst_fabric_n trst_n scan_en test_mode

# GLOBAL ROUTE
# Pairs of layers and the share of their capacity held back for detailed routing. M4 to M7
# carry no cell pins. M5 to M7 keep nothing back: a tile's fail log and seed store close M2 to
# M4 across the strip but for the channel between them, so most east-west wires cross on M6.
# M4 keeps 10%, because the via stacks of the M5 straps already take a sixth of its tracks in
# their columns, where 25% left single tracks over at global route.
export GRT_LAYER_ADJUSTMENTS = M2-M3 0.25 M4 0.10 M5-M7 0
export GRT_SETUP_MARGIN   = 10

# DETAILED ROUTE AND FILL
export FILL_CELLS         = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export RCX_RULES          = $(PLATFORM_DIR)/rcx_patterns.rules

# GDS
export KLAYOUT_TECH_FILE  = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS_FILES     = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY    = fakeram.*
export IMAGE_RESOLUTION   = 0.26

# SUPPLY BUMPS
# Each rail's bumps on a 50 um grid, the two grids half a pitch apart: rows as NET:Y:X of the
# first bump, in um from the die's south-west corner. A bump feeds the M9 straps under it.
export BUMP_ROWS          = VDD:8:25 VDD:58:25 VSS:33:0
export BUMP_PITCH         = 50
export BUMP_FOOTPRINT     = 20

# HAND-OFF VIEWS
export VIEW_MODE_SDCS     = constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/mbist.sdc
export VIEW_TIMING_SDC    = constraints/func.sdc
# Typical too, since the power figure is taken there.
export VIEW_CORNERS       = slow fast typical

# POWER ESTIMATE
# 1 takes the pin activity of the workload run on the stage's own netlist (make power-activity),
# so that clock gates added since the last sign-off run are seen. 0 takes revision 2's recorded run.
POWER_STAGE_ACTIVITY = 0
