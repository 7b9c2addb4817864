# pfe_1000, the 1,000 MHz grade, with the STATUS bit of release 1.2.1 made in metal on the signed layout of release 1.2
include = ["signoff/pfe_1000.limits.toml", "signoff/pfe_block.toml", "signoff/pfe_status_faults.toml"]
design = "designs/pfe_1000_status.json"

[files]
synth = "build/pfe_1000/status/synth/pfe.v"
def = "build/pfe_1000/flow/pfe_status.def"
gds = "build/pfe_1000/flow/pfe_status.gds"

# Only spare cells are rewired, so the base layers and every shape on M1, M5 to M7, V0 and V4 to V6
# stay as they were.
[frozen]
start = "build/pfe_1000/flow/pfe_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M5", "M6", "M7", "V0", "V4", "V5", "V6"]
reason = "a metal-only change on the signed layout of release 1.2: spare cells are wired on V1 to V3 and M2 to M4, and no cell is added, moved or resized"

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

# 12 new nets, up to 10 tapped nets and the tie nets of up to five clusters (doc/spec.rst)
[[goal]]
figure = "nets_rerouted"
max = 32

# modes; the functional SDC takes the controller period from CLK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/pfe_func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/pfe_shift.sdc"]
