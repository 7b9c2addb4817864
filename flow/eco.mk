# ECO round on the final database: hold margin at SS and FF in both modes

# Hold slack that the round leaves at every endpoint, at SS and FF, in both modes (ps)
export ECO_HOLD_MARGIN = 15
# What repair aims past the margin (ps). Routing the new cells took up to 0.7 ps of it.
export ECO_HOLD_GUARD = 3
# Buffer ahead of each endpoint that repair leaves under the margin, and the setup slack at SS
# that such an endpoint must have over SETUP_MARGIN to take one (ps)
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export ECO_HOLD_BUFFER_SETUP = 40
export ECO_HOLD_ROUNDS = 3
# Passes of repair, routing and extraction. A later pass mends the endpoints that routing the
# pass before took under the margin: 0.3 ps at three endpoints of the 1.0 ns grade, and in
# another build 0.2 ps at an untouched endpoint after the second pass, beside rerouted nets.
export ECO_PASSES = 4
export ECO_EDITS = flow/eco_hold.tcl
# Parasitics of the final layout to repair against; empty for sign-off's extraction of its DEF
export ECO_SPEF ?=

ECO_INPUT_DB := $(FLOW_DIR)/$(DESIGN_NAME)_final.odb
ECO_GDS := $(FLOW_DIR)/$(DESIGN_NAME)_eco.gds
ECO_INPUTS := $(SETUP_INPUTS) $(SHIFT_SDC_FILE) $(ECO_INPUT_DB) $(FINAL_DEF) $(ECO_SPEF) flow/eco.tcl flow/extract.tcl \
  $(ECO_EDITS) flow/report.tcl flow/gds.py
ECO_SETTINGS := $(SETUP_SETTINGS) ECO_HOLD_MARGIN ECO_HOLD_GUARD ECO_HOLD_BUFFER ECO_HOLD_BUFFER_SETUP \
  ECO_HOLD_ROUNDS ECO_PASSES ECO_EDITS ECO_SPEF HOLD_REPAIR_OPTIONS SETUP_MARGIN SLEW_MARGIN SCAN_ENABLE SHIFT_SDC_FILE \
  RCX_RULES FILL_CELLS TAP_CELL_NAME GDS_LAYER_TECH GDS_CELLS GDS_ALLOW_EMPTY PYTHON_EXE

.PHONY: eco

eco: $(ECO_GDS)

$(ECO_INPUT_DB): $(FINAL_GDS)

$(STAMPS)/eco.sum: $(ECO_INPUTS) FORCE
	$(call content_stamp,$(ECO_INPUTS),$(ECO_SETTINGS))

# The GDS is written last, and only when the round leaves no miss and a clean route.
$(ECO_GDS): $(STAMPS)/eco.sum
	@mkdir -p $(LOGS)
	@rm -f $@
	ECO_STEP=extract $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_extract.log
	ECO_STEP=repair $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log

$(FLOW_DIR)/$(DESIGN_NAME)_eco.odb $(FLOW_DIR)/$(DESIGN_NAME)_eco.def $(FLOW_DIR)/$(DESIGN_NAME)_eco.v \
  $(FLOW_DIR)/$(DESIGN_NAME)_eco.spef: $(ECO_GDS) ;
