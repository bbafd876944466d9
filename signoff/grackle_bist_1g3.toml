include = ["signoff/grackle_bist_1g3.limits.toml", "signoff/grackle_bist_common.toml", "signoff/grackle_bist_bumps.toml"]
design = "build/1g3/design.json"
patience = 3

[files]
synth = "build/1g3/synth/grackle_bist.v"
def = "build/1g3/final/grackle_bist.def"
gds = "build/1g3/final/grackle_bist.gds"

# MODES
# Every mode reads the core period of the grade.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "769" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "769" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD_PS = "769" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CORE_PERIOD_PS = "769" }

# PIN COMPATIBILITY
[frozen]
start = "build/final/grackle_bist.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.3 GHz grade is a drop-in for the 1.06 GHz grade: the same ports, pins, pin order and outline"
