include = ["signoff/grackle_bist_e6.limits.toml", "signoff/grackle_bist_common.toml", "signoff/grackle_bist_e6_bumps.toml"]
name = "grackle_bist_e6"
design = "build/e6/design.json"
patience = 3

# The six-engine derivative of revision 4: revision 4's function at NUM_ENGINES = 6 with part
# number 0x047C, laid out afresh in a shorter strip with the same neighbours and pin sides. Its
# outline is the one that the design specification derives from its first synthesis; it joins
# the locked limits after the first full pass.

[files]
synth = "build/e6/synth/grackle_bist.v"
def = "build/e6/final/grackle_bist.def"
gds = "build/e6/final/grackle_bist.gds"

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bus_link"]
reason = "the bridge's side of the link to the register bank, which the bank sees low after every core reset before it takes a request"
