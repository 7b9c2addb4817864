# pfe_1000, the 1,000 MHz grade of pfe: the same RTL and footprint, with clk at 1.0 ns
include = ["signoff/pfe_1000.limits.toml", "signoff/pfe_block.toml", "signoff/pfe_faults.toml"]
design = "designs/pfe_1000.json"

[files]
synth = "build/pfe_1000/synth/pfe.v"
def = "build/pfe_1000/flow/pfe_eco.def"
gds = "build/pfe_1000/flow/pfe_eco.gds"

# The hold ECO adds buffers to the routed block and must leave the rest of it as it was.
[frozen]
start = "build/pfe_1000/flow/pfe_final.def"
keep = ["logic", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO round only inserts hold buffers on the final layout"

# modes; the functional SDC takes the controller period from CLK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/pfe_func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/pfe_shift.sdc"]
