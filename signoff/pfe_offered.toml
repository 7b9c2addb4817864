# pfe, the 900 MHz grade, with the offered-write drop of release 1.2.2 made in metal on the signed layout of release 1.2.1
include = ["signoff/pfe.limits.toml", "signoff/pfe_block.toml", "signoff/pfe_offered_faults.toml"]
design = "designs/pfe_offered.json"

[files]
synth = "build/offered/synth/pfe.v"
def = "build/flow/pfe_offered.def"
gds = "build/flow/pfe_offered.gds"

# Only spare cells are rewired, so the base layers and every shape on M1, M5 to M7, V0 and V4 to V6
# stay as they were in release 1.2.1.
[frozen]
start = "build/flow/pfe_status.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
# The 19 changed nets of this grade (eco/offered/pfe.changes: new nets, tapped nets,
# the released input's net and the tie nets of the clusters used) may change on M1: their V1
# landings lie inside the M1 pins of the cells they serve. make offered-masks shows the M1 mask
# unchanged.
except = [
    "_00763_", "_09920_", "_09921_", "net4232", "net5649", "offered_delay_0", "offered_delay_1",
    "offered_delay_2", "offered_delay_3", "offered_delay_4", "offered_first", "offered_upper_zero",
    "offered_valid", "offered_write_n", "scan_chain_4_1387", "spare_150_high", "spare_150_low",
    "spare_151_low", "spare_152_low"
]
layers = ["M1", "M5", "M6", "M7", "V0", "V4", "V5", "V6"]
reason = "a metal-only change on the signed layout of release 1.2.1: spare cells are wired on V1 to V3 and M2 to M4, and no cell is added, moved or resized; the changed nets in except gain or lose V1 vias on cell pins, whose M1 landings lie inside the M1 pins and leave the M1 mask unchanged (make offered-masks)"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# up to 9 new nets, 5 tapped nets, the released input's net and the tie nets of up to five
# clusters (doc/spec.rst)
[[goal]]
figure = "nets_rerouted"
max = 20

# modes; the functional SDC takes the controller period from CLK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/pfe_func.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/pfe_shift.sdc"]
