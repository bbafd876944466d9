include = ["signoff/grackle_bist.limits.toml", "signoff/grackle_bist_common.toml", "signoff/grackle_bist_bumps.toml"]
name = "grackle_bist_rev3"
design = "build/rev3/design.json"
patience = 3

[files]
synth = "build/rev3/synth/grackle_bist.v"
def = "build/rev3/final/grackle_bist.def"
gds = "build/rev3/final/grackle_bist.gds"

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

# PIN COMPATIBILITY
[frozen]
start = "build/final/grackle_bist.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision 3 is a new layout of the 1.06 GHz grade and a drop-in for release 1.1: the same ports, pins, pin order and outline"

# POWER
# Revision 2 reads 82.0 mW on the same workload. With the macros and the static register groups
# gated, the estimate is about 46 mW.
[[goal]]
figure = "power_mw"
max = 55.0
