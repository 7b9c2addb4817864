# pfe, the 900 MHz grade, with the offered-write drop of release 1.2.2 made in metal on the signed layout of release 1.2.1
include = ["signoff/pfe.limits.toml", "signoff/pfe_block.toml", "signoff/pfe_offered_faults.toml"]
design = "designs/pfe_offered.json"

[files]
synth = "build/offered/synth/pfe.v"
def = "build/flow/pfe_offered.def"
gds = "build/flow/pfe_offered.gds"

# Only spare cells are rewired, so the base layers and every shape on M1, M5 to M7, V0 and V4 to V6
# stay as they were.
[frozen]
start = "build/flow/pfe_status.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
# The 28 changed nets of this grade (eco/status/pfe.changes, the STATUS flop's output net and the
# tie nets of the released inputs) may change on M1: each gains or loses V1 vias there, whose
# landings lie inside the M1 pins of the cells they serve. make status-masks shows the M1 mask
# unchanged.
except = [
    "_08022_", "_08023_", "_08024_", "_08025_", "_09864_", "_09867_", "_10266_", "_10283_",
    "net3584", "scan_chain_3_1273", "spare_123_low", "spare_124_low", "spare_125_high",
    "spare_125_low", "spare_75_high", "spare_75_low", "status_address_n", "status_clear",
    "status_data", "status_data_n", "status_hold", "status_live_0", "status_live_1", "status_next",
    "status_next_n", "status_read", "status_set", "status_write_n"
]
layers = ["M1", "M5", "M6", "M7", "V0", "V4", "V5", "V6"]
reason = "a metal-only change on the signed layout of release 1.2: spare cells are wired on V1 to V3 and M2 to M4, and no cell is added, moved or resized; the changed nets in except gain or lose V1 vias on cell pins, whose M1 landings lie inside the M1 pins and leave the M1 mask unchanged (make status-masks)"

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
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/pfe_shift.sdc"]
