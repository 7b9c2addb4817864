# Two-copy trial top, built from the hand-off views alone

TRIAL_DIR ?= $(FLOW_DIR)/trial_top
TRIAL_TOP := $(TRIAL_DIR)/$(DESIGN_NAME)_trial_top

# Margin around the two copies, a multiple of every layer's track pitch and of the row height
export TRIAL_MARGIN = 8.64
# Supply rails on M6: width, and distance of the VSS rail's centre from the copies' edge (the VDD
# rail is twice as far)
export TRIAL_RAIL_WIDTH = 0.544
export TRIAL_RAIL_DISTANCE = 2.0
TRIAL_SETTINGS := TRIAL_MARGIN TRIAL_RAIL_WIDTH TRIAL_RAIL_DISTANCE GRID_M67_CUT_PITCH GRID_PIN_LENGTH PIN_PITCH \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER FLOW_THREADS VIEWS_DIR

# The views are read as they stand and never remade from here, so run make views first. A change
# of their content, or of the scripts, runs the top again.
TRIAL_VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .v .spef .gds _ss.lib _ff.lib _func.sdc)
TRIAL_INPUTS = $(TRIAL_VIEWS) $(TECH_LEF) $(RCX_RULES) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(MACRO_LIB_FILES) \
  $(wildcard flow/trial_top*.tcl) flow/trial_top_netlist.py flow/trial_top_spef.py checks/trial_pins.py flow/gds.py
TRIAL_LOGS := $(TRIAL_DIR)/logs
TRIAL_LAYOUT := $(TRIAL_TOP).def $(TRIAL_TOP).spef $(TRIAL_TOP).gds
TRIAL_TIMING := $(foreach method,model flat,$(foreach corner,ss ff,$(TRIAL_DIR)/timing_$(method)_$(corner).rpt))

.PHONY: trial-top trial-pins trial-pins-bad trial-timing-bad

trial-top: $(TRIAL_DIR)/timing.rpt
	$(CHECK_LAYERS) --gds $(TRIAL_TOP).gds --def $(TRIAL_TOP).def
	cat $<

$(TRIAL_DIR)/inputs.sum: FORCE
	@for view in $(TRIAL_VIEWS); do test -f $$view || { echo "trial top: $$view is missing, run make views"; exit 1; }; done
	$(call content_stamp,$(TRIAL_INPUTS),$(TRIAL_SETTINGS))

# pins of each mesh bit face each other, on one layer at one height
CHECK_TRIAL_PINS := python3 checks/trial_pins.py --design $(DESIGN_NAME)

trial-pins:
	$(CHECK_TRIAL_PINS) --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef

# The check must fail on a small abstract whose bit 1 sits one track higher on the east edge,
# bit 2 on another layer and bit 3 without its mesh_out pin, and whose mesh_clk stands on the
# west edge.
trial-pins-bad:
	@out=$$($(CHECK_TRIAL_PINS) --lef tests/cases/trial_pins_bad.lef 2>&1); status=$$?; \
	echo "$$out"; \
	test $$status -eq 1 \
	&& echo "$$out" | grep -q 'FAIL bit 1: mesh_in at y 0.300, mesh_out at y 0.348' \
	&& echo "$$out" | grep -q 'FAIL bit 2: mesh_in on M4, mesh_out on M5' \
	&& echo "$$out" | grep -q 'FAIL bit 3: no mesh_out pin' \
	&& echo "$$out" | grep -q 'FAIL west edge: mesh_clk faces the neighbour' \
	&& echo "trial-pins-bad: the check failed on the bad abstract, as it must"

# netlist and constraints, from the views
$(TRIAL_TOP).v: $(TRIAL_DIR)/inputs.sum
	@mkdir -p $(TRIAL_LOGS)
	$(CHECK_TRIAL_PINS) --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef 2>&1 | tee $(TRIAL_LOGS)/pins.log
	python3 flow/trial_top_netlist.py --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v --sdc $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc \
	    --design $(DESIGN_NAME) --top $(DESIGN_NAME)_trial_top --own-clocks mesh_clk --out $(TRIAL_DIR)

# copies, rails, ports, routing and extraction, then the GDS with the block's own layout
$(TRIAL_LAYOUT) &: $(TRIAL_TOP).v
	@rm -f $(TRIAL_LAYOUT)
	TRIAL_DIR=$(TRIAL_DIR) VIEWS_DIR=$(VIEWS_DIR) $(PNR_RUN) flow/trial_top.tcl 2>&1 | tee $(TRIAL_LOGS)/layout.log \
	    || { rm -f $(TRIAL_LAYOUT); exit 1; }
	$(PYTHON_EXE) flow/gds.py --def $(TRIAL_TOP).def --top $(DESIGN_NAME)_trial_top --tech $(GDS_LAYER_TECH) \
	    --lef $(TECH_LEF) $(VIEWS_DIR)/$(DESIGN_NAME).lef --cells $(VIEWS_DIR)/$(DESIGN_NAME).gds \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(TRIAL_TOP).gds 2>&1 | tee $(TRIAL_LOGS)/gds.log \
	    || { rm -f $(TRIAL_LAYOUT); exit 1; }

# the copies' parasitics and the top's in one file, for flat timing
$(TRIAL_TOP)_flat.spef: $(TRIAL_TOP).spef
	python3 flow/trial_top_spef.py --block $(VIEWS_DIR)/$(DESIGN_NAME).spef --top $< --copies west east \
	    --design $(DESIGN_NAME)_trial_top --out $@.new 2>&1 | tee $(TRIAL_LOGS)/flat_spef.log
	mv $@.new $@

# mesh paths between the copies, on the timing models and flat, at SS and FF
TRIAL_SPEF_model := $(TRIAL_TOP).spef
TRIAL_SPEF_flat := $(TRIAL_TOP)_flat.spef
define trial_timing
$(TRIAL_DIR)/timing_$(1)_$(2).rpt: $(TRIAL_SPEF_$(1))
	@rm -f $$@
	TRIAL_DIR=$(TRIAL_DIR) VIEWS_DIR=$(VIEWS_DIR) TRIAL_METHOD=$(1) TRIAL_CORNER=$(2) \
	    sta -no_splash -exit -threads $(FLOW_THREADS) flow/trial_top_timing.tcl 2>&1 | tee $(TRIAL_LOGS)/timing_$(1)_$(2).log
	test -s $$@
endef
$(foreach method,model flat,$(foreach corner,ss ff,$(eval $(call trial_timing,$(method),$(corner)))))

# The comparison fails on a negative slack or a missed budget.
$(TRIAL_DIR)/timing.rpt: $(TRIAL_TIMING)
	tclsh flow/trial_top_compare.tcl $(TRIAL_DIR) $(VIEWS_DIR) $(DESIGN_NAME) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# It must fail on reports where bit 1 reaches the east copy 520 ps after its reference clock and
# flat hold at FF is 5 ps short on bit 0.
TRIAL_TIMING_BAD := tests/cases/trial_timing_bad

trial-timing-bad:
	@out=$$(tclsh flow/trial_top_compare.tcl $(TRIAL_TIMING_BAD) $(TRIAL_TIMING_BAD) $(DESIGN_NAME) 2>&1); status=$$?; \
	echo "$$out"; \
	test $$status -eq 1 \
	&& echo "$$out" | grep -q "input delay at the east copy's mesh_in 520.0 ps (bit 1), budget 350, MISSED" \
	&& echo "$$out" | grep -q 'NEGATIVE flat slack -5.0 ps, Hold at FF' \
	&& echo "trial-timing-bad: the comparison failed on the bad reports, as it must"
