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

# PIN COMPATIBILITY
[frozen]
start = "build/rev3/final/grackle_bist.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision 4 is a new layout of revision 4's function and a drop-in for revision 3: the same ports, pins, pin order and outline"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bus_link"]
reason = "the bridge's side of the link to the register bank, which the bank sees low after every core reset before it takes a request"

# POWER
[[goal]]
figure = "power_mw"
max = 55.0
