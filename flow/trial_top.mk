# Two-copy trial top, built from the hand-off views alone

TRIAL_DIR ?= $(FLOW_DIR)/trial_top
TRIAL_TOP := $(TRIAL_DIR)/$(DESIGN_NAME)_trial_top

# Margin around the two copies, a multiple of every layer's track pitch and of the row height
export TRIAL_MARGIN = 8.64
# Supply rails on M6: width, and distance of the VSS rail's centre from the copies' edge (the VDD
# rail is twice as far)
export TRIAL_RAIL_WIDTH = 0.544
export TRIAL_RAIL_DISTANCE = 2.0

# Offsets of the east copy's mesh_clk from the west copy's, in ps. The east copy takes mesh_in up
# to 350 ps after its clock, which leaves the west copy's mesh_out an outside delay of 1000 - 350
# = 650 ps, so its data arrives by 1000 - 650 - 30 = 320 ps after the west clock. The east clock
# may therefore run 350 - 320 = 30 ps early, less the wire between abutted pins (0.1 ps at most).
# On the early side mesh_out holds until 0 + 8 ps after the west clock (the -min 0 output delay
# and the hold uncertainty) and mesh_in needs nothing before 0 ps after the east clock, so the
# east clock may run 8 ps late. The comparison derives both windows again from the limits and the
# wire, and fails when a setting is more than 0.5 ps off its window.
TRIAL_EARLY = 30
TRIAL_LATE = 8
TRIAL_OFFSETS := 0 -$(TRIAL_EARLY) $(TRIAL_LATE)

TRIAL_LIMITS := signoff/$(GRADE).limits.toml
TRIAL_SETTINGS := TRIAL_MARGIN TRIAL_RAIL_WIDTH TRIAL_RAIL_DISTANCE GRID_M67_CUT_PITCH GRID_PIN_LENGTH PIN_PITCH \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER FLOW_THREADS VIEWS_DIR TRIAL_OFFSETS

# The views are read as they stand and never remade from here, so run make views first. A change
# of their content, or of the scripts, runs the top again.
TRIAL_VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .v .spef .gds _ss.lib _ff.lib _func.sdc _chip_ss.sdc _chip_ff.sdc)
TRIAL_INPUTS = $(TRIAL_VIEWS) $(TECH_LEF) $(RCX_RULES) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(MACRO_LIB_FILES) \
  $(wildcard flow/trial_top*.tcl) flow/trial_top_netlist.py flow/trial_top_spef.py checks/trial_pins.py flow/gds.py
TRIAL_LOGS := $(TRIAL_DIR)/logs
TRIAL_LAYOUT := $(TRIAL_TOP).def $(TRIAL_TOP).spef $(TRIAL_TOP).gds
TRIAL_TIMING := $(foreach method,model flat,$(foreach corner,ss ff,$(TRIAL_DIR)/timing_$(method)_$(corner).rpt))

.PHONY: trial-top trial-pins trial-pins-bad trial-timing-bad trial-models-bad views-compare-bad

# The reports stay when a comparison fails, so their last lines decide every later run as well.
trial-top: $(TRIAL_DIR)/timing.rpt $(TRIAL_DIR)/views_compare.rpt
	$(CHECK_LAYERS) --gds $(TRIAL_TOP).gds --def $(TRIAL_TOP).def
	cat $(TRIAL_DIR)/views_compare.rpt
	cat $<
	tail -n 1 $(TRIAL_DIR)/views_compare.rpt | grep -qx 'views compare: 0 failures'
	tail -n 1 $< | grep -qx 'trial compare: 0 failures'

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

# mesh paths between the copies, on the timing models and flat, setup at SS and hold at SS and
# FF, at each offset of the east copy's clock
TRIAL_SPEF_model := $(TRIAL_TOP).spef
TRIAL_SPEF_flat := $(TRIAL_TOP)_flat.spef
define trial_timing
$(TRIAL_DIR)/timing_$(1)_$(2).rpt: $(TRIAL_SPEF_$(1))
	@rm -f $$@
	TRIAL_DIR=$(TRIAL_DIR) VIEWS_DIR=$(VIEWS_DIR) TRIAL_METHOD=$(1) TRIAL_CORNER=$(2) TRIAL_OFFSETS="$(TRIAL_OFFSETS)" \
	    sta -no_splash -exit -threads $(FLOW_THREADS) flow/trial_top_timing.tcl 2>&1 | tee $(TRIAL_LOGS)/timing_$(1)_$(2).log
	test -s $$@
endef
$(foreach method,model flat,$(foreach corner,ss ff,$(eval $(call trial_timing,$(method),$(corner)))))

# The comparison fails on a negative slack, a missed budget or an offset off its window.
TRIAL_COMPARE := python3 flow/trial_top_compare.py --early $(TRIAL_EARLY) --late $(TRIAL_LATE)

$(TRIAL_DIR)/timing.rpt: $(TRIAL_TIMING) $(TRIAL_LIMITS) flow/trial_top_compare.py
	$(TRIAL_COMPARE) --dir $(TRIAL_DIR) --limits $(TRIAL_LIMITS) > $@.new; status=$$?; \
	mv $@.new $@; test $$status -eq 0 || { cat $@; exit 1; }

# The comparison must fail on reports with every kind of miss, with the grade's limits: the
# east clock set 40 ps early, bit 0 leaving the west copy 330 ps after its clock, bit 1 reaching
# the east copy 520 ps after its own, each port's early side missed, hold short at SS and FF and
# setup short at an offset. It must stop on a missing report or section, an unparsed line and a
# period other than the limits', and on limits without the budget of mesh_out.
TRIAL_TIMING_BAD := tests/cases/trial_timing_bad
TRIAL_COMPARE_BAD := python3 flow/trial_top_compare.py --early 40 --late 8

trial-timing-bad:
	@out=$$($(TRIAL_COMPARE_BAD) --dir $(TRIAL_TIMING_BAD) --limits $(TRIAL_LIMITS) 2>&1); status=$$?; \
	echo "$$out"; \
	test $$status -eq 1 \
	&& echo "$$out" | grep -q 'FAIL early offset 40.0 ps differs from its window of 30.0 ps' \
	&& echo "$$out" | grep -q 'FAIL west mesh_out 330.0 ps after its clock (bit 0), late limit 320, MISSED, model ss offset +0.0' \
	&& echo "$$out" | grep -q 'FAIL east mesh_in 520.0 ps after its clock (bit 1), late limit 350, MISSED, flat ss offset +0.0' \
	&& echo "$$out" | grep -q 'FAIL west mesh_out 5.0 ps after its clock (bit 0), early limit 8, MISSED, model ff offset +0.0' \
	&& echo "$$out" | grep -q 'FAIL east mesh_in -1.0 ps after its clock (bit 1), early limit 0, MISSED, model ss offset +8.0' \
	&& echo "$$out" | grep -q 'FAIL NEGATIVE hold slack -3.0 ps (bit 0), flat ss offset +8.0' \
	&& echo "$$out" | grep -q 'FAIL NEGATIVE hold slack -5.0 ps (bit 0), flat ff offset +0.0' \
	&& echo "$$out" | grep -q 'FAIL NEGATIVE setup slack -12.0 ps (bit 1), model ss offset -40.0' \
	&& echo "$$out" | grep -q 'trial compare: 8 failures'
	@out=$$($(TRIAL_COMPARE_BAD) --dir $(TRIAL_TIMING_BAD)/unreadable --limits $(TRIAL_LIMITS) 2>&1); status=$$?; \
	echo "$$out"; \
	test $$status -eq 1 \
	&& echo "$$out" | grep -q 'unreadable/timing_model_ff.rpt is missing' \
	&& echo "$$out" | grep -q 'unreadable/timing_flat_ss.rpt has no hold paths at offset 8.0' \
	&& echo "$$out" | grep -q 'unreadable/timing_flat_ff.rpt line 6 not understood: hold offset 0.0 bit 1 .* slack INF' \
	&& echo "$$out" | grep -q 'unreadable/timing_model_ss.rpt: mesh_clk period 1111 ps, limits 1000 ps'
	@out=$$($(TRIAL_COMPARE_BAD) --dir $(TRIAL_TIMING_BAD) --limits $(TRIAL_TIMING_BAD)/limits_no_mesh_out.toml 2>&1); \
	status=$$?; \
	echo "$$out"; \
	test $$status -eq 1 \
	&& echo "$$out" | grep -q 'limits_no_mesh_out.toml has no single output_ns of mesh_out'
	@echo "trial-timing-bad: the comparison failed on the bad reports and limits, as it must"

# one copy the chip's way against flat timing
# The copy is timed on its timing model with the chip SDC of the corner, and flat on the netlist
# view with the block's own SDC, and every port group must agree within the bounds that
# doc/integration.rst derives (Timing models against flat timing). Like the top, the reports
# follow the content of the views and scripts.
VIEWS_COMPARE_INPUT_BOUND = 12
VIEWS_COMPARE_OUTPUT_BOUND = 3
VIEWS_COMPARE := python3 flow/views_compare.py compare --input-bound $(VIEWS_COMPARE_INPUT_BOUND) \
    --output-bound $(VIEWS_COMPARE_OUTPUT_BOUND)
COMPARE_WRAPPER := $(TRIAL_DIR)/$(DESIGN_NAME)_chip.v
COMPARE_REPORTS := $(foreach method,model flat,$(foreach corner,ss ff,$(TRIAL_DIR)/compare_$(method)_$(corner).rpt))

COMPARE_INPUTS = $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.v .spef _ss.lib _ff.lib _chip_ss.sdc _chip_ff.sdc) $(SDC_FILE) \
  $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(MACRO_LIB_FILES) flow/views_compare.tcl flow/views_compare.py

$(TRIAL_DIR)/compare_inputs.sum: FORCE
	@for view in $(TRIAL_VIEWS); do test -f $$view || { echo "trial top: $$view is missing, run make views"; exit 1; }; done
	$(call content_stamp,$(COMPARE_INPUTS),CLK_PERIOD_PS VIEWS_DIR)

$(COMPARE_WRAPPER): $(TRIAL_DIR)/compare_inputs.sum
	@mkdir -p $(@D)
	python3 flow/views_compare.py wrapper --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v --design $(DESIGN_NAME) --out $@

$(COMPARE_REPORTS): $(COMPARE_WRAPPER)
	@mkdir -p $(TRIAL_LOGS)
	@rm -f $@
	VIEWS_DIR=$(VIEWS_DIR) COMPARE_METHOD=$(word 2,$(subst _, ,$(basename $(@F)))) \
	    COMPARE_CORNER=$(word 3,$(subst _, ,$(basename $(@F)))) COMPARE_REPORT=$@ COMPARE_WRAPPER=$(COMPARE_WRAPPER) \
	    COMPARE_MODE_SDC=$(SDC_FILE) sta -no_splash -exit -threads $(FLOW_THREADS) flow/views_compare.tcl 2>&1 \
	    | tee $(TRIAL_LOGS)/$(basename $(@F)).log
	test -s $@

# The chip SDC's latency of each clock must equal the insertion that make views measured, within
# the 0.1 ps to which the SDC writes it.
COMPARE_INSERTION := --insertion $(call INSERTION_FILE,ss) $(call INSERTION_FILE,ff)

$(TRIAL_DIR)/views_compare.rpt: $(COMPARE_REPORTS) $(TRIAL_LIMITS) flow/views_compare.py $(call INSERTION_FILE,ss) \
  $(call INSERTION_FILE,ff)
	$(VIEWS_COMPARE) --dir $(TRIAL_DIR) --limits $(TRIAL_LIMITS) $(COMPARE_INSERTION) > $@.new; status=$$?; \
	mv $@.new $@; test $$status -eq 0 || { cat $@; exit 1; }

# The comparison must fail on reports of the release 1.1.1 views, whose clock-tree groups and chip
# SDCs moved clk inputs by 52 to 60 ps and the other ports by 6 to 16 ps, and on a port that only
# the model times. It must stop on a missing report, an unparsed line, a wrong header and a port
# count that differs from the lines. A chip SDC without the latency of mesh_clk at SS, and one whose
# latency of clk at FF is 2 ps off the measured insertion, must fail as well.
VIEWS_COMPARE_BAD := tests/cases/views_compare_bad
BAD_INSERTION := --insertion $(VIEWS_COMPARE_BAD)/pfe_insertion_ss.txt $(VIEWS_COMPARE_BAD)/pfe_insertion_ff.txt

views-compare-bad:
	@out=$$($(VIEWS_COMPARE) --dir $(VIEWS_COMPARE_BAD) --limits signoff/pfe.limits.toml $(BAD_INSERTION) 2>&1); \
	status=$$?; \
	echo "$$out"; \
	test $$status -eq 1 \
	&& echo "$$out" | grep -q 'FAIL req_data\[20\] setup time at SS: model minus flat -55.6 ps, bound 12' \
	&& echo "$$out" | grep -q 'FAIL fill_data\[126\] hold time at SS: model minus flat -60.2 ps, bound 12' \
	&& echo "$$out" | grep -q 'FAIL mesh_in\[24\] hold time at SS: model minus flat -27.1 ps, bound 12' \
	&& echo "$$out" | grep -q 'FAIL mesh_out\[299\] early arrival at SS: model minus flat -11.6 ps, bound 3' \
	&& echo "$$out" | grep -q 'FAIL hit_data\[126\] early arrival at SS: model minus flat +15.9 ps, bound 3' \
	&& echo "$$out" | grep -q 'FAIL scan_out\[7\] early arrival at FF: model minus flat -6.8 ps, bound 3' \
	&& echo "$$out" | grep -q 'FAIL pf_ready hold at FF: timed on the model alone' \
	&& echo "$$out" | grep -q 'Held by case analysis: scan_en' \
	&& echo "$$out" | grep -q 'FAIL mesh_clk insertion at SS: the chip SDC gives no latency, flat 204.0 ps' \
	&& echo "$$out" | grep -q 'FAIL clk insertion at FF: chip SDC 140.7 ps, flat 138.7 ps, bound 0.1' \
	&& echo "$$out" | grep -q 'views compare: 41 failures'
	@out=$$($(VIEWS_COMPARE) --dir $(VIEWS_COMPARE_BAD)/unreadable --limits signoff/pfe.limits.toml \
	    --insertion $(VIEWS_COMPARE_BAD)/pfe_insertion_ss.txt $(VIEWS_COMPARE_BAD)/missing_insertion_ff.txt 2>&1); \
	status=$$?; \
	echo "$$out"; \
	test $$status -eq 1 \
	&& echo "$$out" | grep -q 'unreadable/compare_model_ss.rpt line 4 not understood: port mesh_in\[24\]' \
	&& echo "$$out" | grep -q 'unreadable/compare_model_ff.rpt is missing' \
	&& echo "$$out" | grep -q 'unreadable/compare_flat_ss.rpt has no header of the flat method at SS' \
	&& echo "$$out" | grep -q 'unreadable/compare_flat_ff.rpt holds 12 ports against a count of 13' \
	&& echo "$$out" | grep -q 'missing_insertion_ff.txt is missing'
	@echo "views-compare-bad: the comparison failed on the bad reports, as it must"

# On the real views, the comparison must fail on views written the release 1.1.1 way: clock-tree
# groups at the least and greatest register insertion, port delays at the bare budgets and a BUFx4
# on each clock port. A chip SDC without its latency must fail on the insertion of both clocks,
# and on nothing else, because under ideal clocks the latency moves the port delays and the
# model's registers alike. Each copy is timed again on the models in a folder of its own, against
# the flat reports of make trial-top.
TRIAL_BAD_DIR := $(TRIAL_DIR)/models_bad

trial-models-bad: $(COMPARE_WRAPPER) $(foreach corner,ss ff,$(TRIAL_DIR)/compare_flat_$(corner).rpt)
	@rm -rf $(TRIAL_BAD_DIR)
	for fault in old no-latency; do \
	    mkdir -p $(TRIAL_BAD_DIR)/$$fault; \
	    for corner in ss ff; do \
	        python3 flow/views_compare.py degrade --views $(VIEWS_DIR) --design $(DESIGN_NAME) --corner $$corner \
	            --fault $$fault --out $(TRIAL_BAD_DIR)/$$fault || exit 1; \
	        cp $(TRIAL_DIR)/compare_flat_$$corner.rpt $(TRIAL_BAD_DIR)/$$fault/; \
	        VIEWS_DIR=$(TRIAL_BAD_DIR)/$$fault COMPARE_METHOD=model COMPARE_CORNER=$$corner \
	            COMPARE_REPORT=$(TRIAL_BAD_DIR)/$$fault/compare_model_$$corner.rpt COMPARE_WRAPPER=$(COMPARE_WRAPPER) \
	            sta -no_splash -exit -threads $(FLOW_THREADS) flow/views_compare.tcl \
	            > $(TRIAL_BAD_DIR)/$$fault/model_$$corner.log 2>&1 || exit 1; \
	    done; \
	done
	@out=$$($(VIEWS_COMPARE) --dir $(TRIAL_BAD_DIR)/old --limits $(TRIAL_LIMITS) $(COMPARE_INSERTION) 2>&1); status=$$?; \
	echo "$$out" > $(TRIAL_BAD_DIR)/old/views_compare.rpt; \
	echo "$$out" | grep -E '^(FAIL|views compare)' | head -n 12; \
	test $$status -eq 1 \
	&& echo "$$out" | grep -Eq 'FAIL req_data\[[0-9]+\] (setup|hold) time at SS: model minus flat' \
	&& echo "$$out" | grep -Eq 'FAIL mesh_in\[[0-9]+\] (setup|hold) time at (SS|FF): model minus flat' \
	&& echo "$$out" | grep -Eq 'FAIL mesh_out\[[0-9]+\] (late|early) arrival at (SS|FF): model minus flat' \
	&& echo "$$out" | grep -Eq 'FAIL hit_[a-z_]+(\[[0-9]+\])? (late|early) arrival at (SS|FF): model minus flat' \
	&& echo "trial-models-bad: the comparison failed on views written the old way, as it must"
	@out=$$($(VIEWS_COMPARE) --dir $(TRIAL_BAD_DIR)/no-latency --limits $(TRIAL_LIMITS) $(COMPARE_INSERTION) 2>&1); \
	status=$$?; \
	echo "$$out" > $(TRIAL_BAD_DIR)/no-latency/views_compare.rpt; \
	echo "$$out" | grep -E '^(FAIL|views compare)'; \
	test $$status -eq 1 \
	&& echo "$$out" | grep -q 'FAIL clk insertion at SS: the chip SDC gives no latency' \
	&& echo "$$out" | grep -q 'FAIL mesh_clk insertion at FF: the chip SDC gives no latency' \
	&& echo "$$out" | grep -q 'views compare: 4 failures' \
	&& echo "trial-models-bad: the comparison failed on chip SDCs without the latency, as it must"
