# Hand-off views of pfe, written from the signed database (the final one after the ECO round)

VIEWS_DIR ?= $(FLOW_DIR)/views
VIEW_CORNERS := ss tt ff
VIEWS_SDC_FILE := $(FLOW_DIR)/$(DESIGN_NAME)_model.sdc
VIEWS_SHIFT_SDC_FILE := $(FLOW_DIR)/$(DESIGN_NAME)_shift_model.sdc
VIEWS_BAD_DIR := tests/cases/views_bad

# Liberty of each corner; the SRAMs' one typical view serves at every corner.
VIEW_LIB_FILES_ss = $(SLOW_LIB_FILES)
VIEW_LIB_FILES_tt = $(call corner_libs,TT)
VIEW_LIB_FILES_ff = $(FAST_LIB_FILES)

VIEW_BASE := $(VIEWS_DIR)/$(DESIGN_NAME)
LAYOUT_VIEWS := $(VIEW_BASE).lef $(VIEW_BASE).v $(VIEW_BASE)_pg.v $(VIEW_BASE).spef
TIMING_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_BASE)_$(corner).lib $(VIEW_BASE)_shift_$(corner).lib)
CHIP_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_BASE)_chip_$(corner).sdc $(VIEW_BASE)_chip_shift_$(corner).sdc)
COPIED_VIEWS := $(VIEW_BASE)_func.sdc $(VIEW_BASE)_shift.sdc $(VIEW_BASE).gds

.PHONY: views check-views check-views-bad

views: $(LAYOUT_VIEWS) $(TIMING_VIEWS) $(CHIP_VIEWS) $(COPIED_VIEWS)


# abstract, netlists and parasitics
# The abstract is written blocked over the whole die, and abstract_open.py opens the pin layers
# around every signal pin, keeping the wires of other nets that views.tcl lists along the edges.
ABSTRACT_BLOCKED_LEF := $(FLOW_DIR)/$(DESIGN_NAME)_abstract_blocked.lef
ABSTRACT_EDGE_SHAPES := $(FLOW_DIR)/$(DESIGN_NAME)_abstract_edges.txt
ABSTRACT_EDGE_BAND := 1.0
LAYOUT_VIEWS_INPUTS := $(SIGNED_DB) $(SIGNED_BASE).spef $(TECH_LEF) flow/views.tcl flow/abstract_open.py
LAYOUT_VIEWS_SETTINGS := DESIGN_NAME VIEWS_DIR TAP_CELL_NAME FILL_CELLS ABSTRACT_EDGE_BAND

$(STAMPS)/views.sum: $(LAYOUT_VIEWS_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_VIEWS_INPUTS),$(LAYOUT_VIEWS_SETTINGS))

$(LAYOUT_VIEWS) &: $(STAMPS)/views.sum
	@mkdir -p $(LOGS) $(VIEWS_DIR)
	@rm -f $(LAYOUT_VIEWS) $(ABSTRACT_BLOCKED_LEF) $(ABSTRACT_EDGE_SHAPES)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(SIGNED_DB) VIEWS_SPEF=$(SIGNED_BASE).spef \
	    ABSTRACT_BLOCKED_LEF=$(ABSTRACT_BLOCKED_LEF) \
	    ABSTRACT_EDGE_SHAPES=$(ABSTRACT_EDGE_SHAPES) ABSTRACT_EDGE_BAND=$(ABSTRACT_EDGE_BAND) \
	    $(PNR_RUN) flow/views.tcl 2>&1 | tee $(LOGS)/views.log \
	    || { rm -f $(LAYOUT_VIEWS); exit 1; }
	python3 flow/abstract_open.py --lef $(ABSTRACT_BLOCKED_LEF) --tech-lef $(TECH_LEF) \
	    --shapes $(ABSTRACT_EDGE_SHAPES) --design $(DESIGN_NAME) --out $(VIEW_BASE).lef 2>&1 | tee -a $(LOGS)/views.log \
	    || { rm -f $(LAYOUT_VIEWS); exit 1; }

# Constraints of the timing models: the sign-off SDC without its set_driving_cell lines, because
# OpenSTA's write_timing_model counts the clock port's driver into every arc.
# A continued set_driving_cell line would leave its tail behind, so awk stops on one.
$(VIEWS_SDC_FILE): $(SDC_FILE)
	@mkdir -p $(@D)
	awk '$$1 == "set_driving_cell" { if (/\\$$/) exit 1; next } { print }' $< > $@.new
	! grep -n set_driving_cell $@.new
	mv $@.new $@

# The shift model's constraints leave scan_en free as well, because held at 1 it has no arc.
$(VIEWS_SHIFT_SDC_FILE): $(SHIFT_SDC_FILE)
	@mkdir -p $(@D)
	awk '$$1 == "set_driving_cell" || ($$1 == "set_case_analysis" && /scan_en/) { if (/\\$$/) exit 1; next } { print }' \
	    $< > $@.new
	! grep -n -e set_driving_cell -e set_case_analysis $@.new
	mv $@.new $@

# one timing model a mode and corner, each in a session of its own
# The functional session also measures the clock insertion at its corner.
TIMING_VIEW_SETTINGS := DESIGN_NAME VIEWS_DIR
INSERTION_FILE = $(FLOW_DIR)/$(DESIGN_NAME)_insertion_$(1).txt
INSERTION_FILES := $(foreach corner,$(VIEW_CORNERS),$(call INSERTION_FILE,$(corner)))

define timing_view
TIMING_VIEW_INPUTS_$(1) := $(SIGNED_DB) $(VIEW_BASE).spef $(VIEWS_SDC_FILE) flow/views_corner.tcl \
    $(VIEW_LIB_FILES_$(1)) $(MACRO_LIB_FILES)
SHIFT_VIEW_INPUTS_$(1) := $(SIGNED_DB) $(VIEW_BASE).spef $(VIEWS_SHIFT_SDC_FILE) flow/views_corner.tcl \
    $(VIEW_LIB_FILES_$(1)) $(MACRO_LIB_FILES)

$(STAMPS)/views_$(1).sum: $$(TIMING_VIEW_INPUTS_$(1)) FORCE
	$$(call content_stamp,$$(TIMING_VIEW_INPUTS_$(1)),$(TIMING_VIEW_SETTINGS))

$(STAMPS)/views_shift_$(1).sum: $$(SHIFT_VIEW_INPUTS_$(1)) FORCE
	$$(call content_stamp,$$(SHIFT_VIEW_INPUTS_$(1)),$(TIMING_VIEW_SETTINGS))

$(VIEW_BASE)_$(1).lib $(call INSERTION_FILE,$(1)) &: $(STAMPS)/views_$(1).sum
	@mkdir -p $(LOGS)
	@rm -f $(VIEW_BASE)_$(1).lib $(call INSERTION_FILE,$(1))
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(SIGNED_DB) VIEWS_MODE=func VIEWS_CORNER=$(1) VIEWS_SDC_FILE=$(VIEWS_SDC_FILE) \
	    VIEWS_INSERTION_FILE=$(call INSERTION_FILE,$(1)) VIEWS_LIB_FILES="$(VIEW_LIB_FILES_$(1))" \
	    $(PNR_RUN) flow/views_corner.tcl 2>&1 | tee $(LOGS)/views_$(1).log \
	    || { rm -f $(VIEW_BASE)_$(1).lib $(call INSERTION_FILE,$(1)); exit 1; }

$(VIEW_BASE)_shift_$(1).lib: $(STAMPS)/views_shift_$(1).sum
	@mkdir -p $(LOGS)
	@rm -f $$@
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(SIGNED_DB) VIEWS_MODE=shift VIEWS_CORNER=$(1) \
	    VIEWS_SDC_FILE=$(VIEWS_SHIFT_SDC_FILE) VIEWS_LIB_FILES="$(VIEW_LIB_FILES_$(1))" \
	    $(PNR_RUN) flow/views_corner.tcl 2>&1 | tee $(LOGS)/views_shift_$(1).log || { rm -f $$@; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner))))

# constraints of each mode and corner for the chip, on the ports alone, with that corner's insertion
define chip_view
CHIP_VIEW_INPUTS_$(1)_$(4) := $(SIGNED_DB) $(INSERTION_FILES) $(2) flow/views_chip_sdc.tcl $(SLOW_LIB_FILES) \
    $(MACRO_LIB_FILES)

$(STAMPS)/views_chip_$(1)_$(4).sum: $$(CHIP_VIEW_INPUTS_$(1)_$(4)) FORCE
	$$(call content_stamp,$$(CHIP_VIEW_INPUTS_$(1)_$(4)),DESIGN_NAME VIEWS_DIR)

$(3): $(STAMPS)/views_chip_$(1)_$(4).sum
	@mkdir -p $(LOGS)
	@rm -f $$@
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(SIGNED_DB) VIEWS_MODE=$(1) VIEWS_CORNER=$(4) VIEWS_MODE_SDC=$(2) \
	    VIEWS_INSERTION_FILES="$(INSERTION_FILES)" $(PNR_RUN) flow/views_chip_sdc.tcl 2>&1 \
	    | tee $(LOGS)/views_chip_$(1)_$(4).log || { rm -f $$@; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call chip_view,func,$(SDC_FILE),$(VIEW_BASE)_chip_$(corner).sdc,$(corner))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call chip_view,shift,$(SHIFT_SDC_FILE),$(VIEW_BASE)_chip_shift_$(corner).sdc,$(corner))))

# constraints of each mode, resolved, and the GDS as it is
define mode_view
MODE_VIEW_INPUTS_$(1) := $(SIGNED_DB) $(VIEW_BASE).spef $(2) flow/views_sdc.tcl $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)

$(STAMPS)/views_$(1)_sdc.sum: $$(MODE_VIEW_INPUTS_$(1)) FORCE
	$$(call content_stamp,$$(MODE_VIEW_INPUTS_$(1)),DESIGN_NAME VIEWS_DIR)

$(VIEW_BASE)_$(1).sdc: $(STAMPS)/views_$(1)_sdc.sum
	@mkdir -p $(LOGS)
	@rm -f $$@
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(SIGNED_DB) VIEWS_MODE=$(1) VIEWS_MODE_SDC=$(2) $(PNR_RUN) flow/views_sdc.tcl 2>&1 \
	    | tee $(LOGS)/views_$(1)_sdc.log || { rm -f $$@; exit 1; }
endef
$(eval $(call mode_view,func,$(SDC_FILE)))
$(eval $(call mode_view,shift,$(SHIFT_SDC_FILE)))

$(VIEW_BASE).gds: $(SIGNED_GDS)
	@mkdir -p $(@D)
	cp $< $@

# what a user of the views would trip over
CHECK_VIEWS := python3 checks/views.py --design $(DESIGN_NAME) --tech-lef $(TECH_LEF)

check-views: views $(SIGNED_DEF) $(TECH_LEF)
	$(CHECK_VIEWS) --views $(VIEWS_DIR) --def $(SIGNED_DEF)

# The check must fail on small views with known faults: a LEF with the wrong size, a missing pin,
# VDD partly on M6, VSS as a signal, hit_last without an opening and an M8 blockage; an SS model
# without hit_last and with mesh_clk as no clock; a TT model cut short; an FF model slower than SS
# on hit_valid; shift models without arcs on scan_en (SS) or scan_out (TT), and one named as the
# functional FF library; a SPEF of another design; no shift SDC; an SS chip SDC without the FF
# insertion of mesh_clk that names a register pin and drives mesh_clk through a cell, an FF one
# with the SS latency on clk, and an SS shift one with a port inside the block; an SS model whose
# clock-tree groups on clk hold the extreme sinks instead of the chip SDC's latency.
check-views-bad: $(TECH_LEF)
	@out=$$($(CHECK_VIEWS) --views $(VIEWS_BAD_DIR) --def $(VIEWS_BAD_DIR)/pfe.def 2>&1); status=$$?; \
	echo "$$out"; \
	test $$status -eq 1 \
	&& echo "$$out" | grep -q 'FAIL lef: die .* differs from the DEF' \
	&& echo "$$out" | grep -q 'FAIL lef: port fill_valid has no PIN' \
	&& echo "$$out" | grep -q 'FAIL lef: VDD has shapes on M6 M7' \
	&& echo "$$out" | grep -q 'FAIL lef: VSS is USE SIGNAL' \
	&& echo "$$out" | grep -q 'FAIL lef: pin hit_last has no opening on M3' \
	&& echo "$$out" | grep -q 'FAIL lef: shapes above M7, on M8' \
	&& echo "$$out" | grep -q 'FAIL pfe_ss.lib: port hit_last missing' \
	&& echo "$$out" | grep -q 'FAIL pfe_ss.lib: mesh_clk is no clock pin' \
	&& echo "$$out" | grep -q 'FAIL pfe_tt.lib: cannot be read' \
	&& echo "$$out" | grep -q 'FAIL pfe_ff.lib: clk hit_valid .* not below SS' \
	&& echo "$$out" | grep -q 'FAIL pfe_shift_ss.lib: scan_en has no setup or hold arc' \
	&& echo "$$out" | grep -q 'FAIL pfe_shift_tt.lib: scan_out\[0\] has no clock-to-output arc' \
	&& echo "$$out" | grep -q 'FAIL pfe_shift_ff.lib: library pfe_ff, not pfe_shift_ff' \
	&& echo "$$out" | grep -q 'FAIL pfe.spef: design pfe_top' \
	&& echo "$$out" | grep -q 'FAIL pfe_shift.sdc: missing' \
	&& echo "$$out" | grep -q 'FAIL pfe_chip_ss.sdc: no insertion delay of mesh_clk at FF' \
	&& echo "$$out" | grep -q 'FAIL pfe_chip_ss.sdc: names get_pins' \
	&& echo "$$out" | grep -q 'FAIL pfe_chip_ss.sdc: driving cell on the clock port mesh_clk' \
	&& echo "$$out" | grep -q 'FAIL pfe_ss.lib: clock-tree groups of clk from 194.6 to 260.7 ps at zero slew, not the latency 226.9 ps' \
	&& echo "$$out" | grep -q 'FAIL pfe_chip_ff.sdc: latency of clk 226.9 ps is not its mean insertion at FF' \
	&& echo "$$out" | grep -q 'FAIL pfe_chip_shift_ss.sdc: get_ports u_scan/scan_en matches no port' \
	&& echo "check-views-bad: the check failed on the bad views, as it must"
