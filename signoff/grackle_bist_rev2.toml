include = ["signoff/grackle_bist.limits.toml", "signoff/grackle_bist_common.toml", "signoff/grackle_bist_bumps.toml"]
name = "grackle_bist_rev2"
design = "build/rev2/design.json"
patience = 3

# Revision 2 is an ECO of the 1.06 GHz grade's routed database. Synthesis of the
# patched RTL is the reference of the equivalence proof.
[files]
synth = "build/rev2/synth/grackle_bist.v"
def = "build/rev2/final/grackle_bist.def"
gds = "build/rev2/final/grackle_bist.gds"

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

# ECO OF THE RELEASE
[frozen]
start = "build/final/grackle_bist.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["g_tile[0].u_seed.signature_read_q*", "g_tile[1].u_seed.signature_read_q*",
          "g_tile[2].u_seed.signature_read_q*", "g_tile[3].u_seed.signature_read_q*"]
reason = "revision 2 is an ECO of the 1.06 GHz grade: ports, pins, outline, clock tree and placement stay as released. The signature-read flag of each tile is a new sink on an existing leaf clock net"

# ECO TARGETS
# The bounds on added cells and rerouted nets come from the trial run of the ECO stage (571 cells
# and 1,276 nets), with about 5% and 10% of room. The router rewires neighbouring nets as well as
# the ECO's own, so the nets rerouted are more than the 590 release nets whose pins changed.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1400
