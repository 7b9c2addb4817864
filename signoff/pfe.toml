# pfe, the 900 MHz grade
include = ["signoff/pfe.limits.toml", "signoff/pfe_block.toml", "signoff/pfe_faults.toml"]
design = "design.json"

[files]
synth = "build/synth/pfe.v"
def = "build/flow/pfe_eco.def"
gds = "build/flow/pfe_eco.gds"

# The hold ECO adds buffers to the routed block and must leave the rest of it as it was.
[frozen]
start = "build/flow/pfe_final.def"
keep = ["logic", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO round only inserts hold buffers on the final layout"

# modes; the functional SDC takes the controller period from CLK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/pfe_func.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/pfe_shift.sdc"]
