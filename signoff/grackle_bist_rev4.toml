include = ["signoff/grackle_bist.limits.toml", "signoff/grackle_bist_common.toml", "signoff/grackle_bist_bumps.toml"]
name = "grackle_bist_rev4"
design = "build/rev4/design.json"
patience = 3

[files]
synth = "build/rev4/synth/grackle_bist.v"
def = "build/rev4/final/grackle_bist.def"
gds = "build/rev4/final/grackle_bist.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "943" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD_PS = "943" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CORE_PERIOD_PS = "943" }

# METAL-ONLY CHANGE
# Every new pin is reached by a V1 via, whose M1 landing lies inside the cell's M1 pin. The
# layers check counts such a via as an M1 change, so M1 is left to base_layers and to the mask
# list over the two GDS files, which finds the M1 mask unchanged.
[frozen]
start = "build/rev3/final/grackle_bist.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "revision 4 is a metal-only change of revision 3: every cell and filler stays in place, and only M2 to M4 and the cuts V1 to V3 between them are cut again"

# ECO TARGETS
# The change wires 35 nets: 14 new ones from the spare gates, and 21 of revision 3 whose pins
# changed, three of them the open outputs of the version ties, which carry no wire.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 35

# POWER
[[goal]]
figure = "power_mw"
max = 55.0
