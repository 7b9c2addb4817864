# pfe: synthesis, floorplan and placement, and the checks of the layout

include flow/grade.mk
include tools/tools.mk
include stack/stack.mk
include flow/config.mk
include checks/checks.mk
include formal/formal.mk

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
FLOORPLAN_DEF := $(FLOW_DIR)/$(DESIGN_NAME)_floorplan.def
PLACED_DEF := $(FLOW_DIR)/$(DESIGN_NAME)_placed.def
PICTURE := $(FLOW_DIR)/$(DESIGN_NAME)_placed.png

.PHONY: synth floorplan place picture check-floorplan check-floorplan-bad check-placed-bad check-spares-bad model clean FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DEF)
place: $(PLACED_DEF)
picture: $(PICTURE)

# content stamps
# A stage runs again when the sums of its input files or the values of its settings change;
# dates alone never rerun it. A stamp file is rewritten only when its text changes.
define content_stamp
	@mkdir -p $(@D)
	@{ sha1sum $(1); $(foreach name,$(2),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

SETUP_SETTINGS := DESIGN_NAME CLK_PERIOD_PS TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES \
  SET_RC_TCL DONT_USE_CELLS MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER FLOW_THREADS
SETUP_INPUTS := $(SDC_FILE) $(TECH_LEF) $(SET_RC_TCL) flow/setup.tcl

FLOORPLAN_INPUTS := $(SETUP_INPUTS) $(SYNTH_NETLIST) $(MAKE_TRACKS) flow/floorplan.tcl flow/pins.tcl flow/grid.tcl flow/scan.tcl
FLOORPLAN_SETTINGS := $(SETUP_SETTINGS) DIE_WIDTH DIE_HEIGHT CORE_UTILIZATION CORE_MARGIN PLACE_SITE DATA_CHANNEL_WIDTH \
  DATA_EAST_GAP TAG_COMPARE_GAP TAG_ROW_GAP MESH_FENCE_WIDTH MACRO_HALO TAP_CELL_NAME TAP_DISTANCE \
  NORTH_PIN_LAYER SOUTH_PIN_LAYERS SIDE_PIN_LAYER PIN_PITCH NORTH_PIN_SPACING SOUTH_CONTROL_WIDTH $(filter GRID_%,$(.VARIABLES)) \
  SCAN_ENABLE SCAN_SKIP

PLACE_INPUTS := $(SETUP_INPUTS) $(FLOORPLAN_DEF) flow/place.tcl flow/scan.tcl flow/spares.tcl flow/check.tcl \
  flow/check_spares.tcl
PLACE_SETTINGS := $(SETUP_SETTINGS) PLACE_DENSITY PLACE_REPAIR_TIMING SCAN_ENABLE SCAN_CLOCKS SCAN_SKIP SCAN_BAND_HEIGHT \
  MACRO_HALO SPARE_CELLS SPARE_HIGH_INPUTS SPARE_DENSE_UNITS SPARE_DENSE_PITCH SPARE_DENSE_MARGIN \
  SPARE_SPARSE_UNITS SPARE_DENSE_REACH SPARE_SPARSE_REACH

$(STAMPS)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(STAMPS)/place.sum: $(PLACE_INPUTS) FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(STAMPS)/picture.sum: $(PLACED_DEF) flow/picture.tcl FORCE
	$(call content_stamp,$(PLACED_DEF) flow/picture.tcl,TECH_LEF SC_LEF MACRO_LEFS)

$(SET_RC_TCL) $(MAKE_TRACKS): $(TECH_LEF) ;

# stages
$(FLOORPLAN_DEF): $(STAMPS)/floorplan.sum
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(PLACED_DEF): $(STAMPS)/place.sum
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(LOGS)/place.log
	$(PNR_RUN) flow/check.tcl 2>&1 | tee $(LOGS)/check.log || { rm -f $@; exit 1; }

$(FLOW_DIR)/$(DESIGN_NAME)_placed.v: $(PLACED_DEF) ;

$(PICTURE): $(STAMPS)/picture.sum
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

# clock trees, routing and the final views
# Each stage starts from the database of the one before and writes its own; a stage runs again
# only when that database or its own scripts and settings change.
CLOCK_DEF := $(FLOW_DIR)/$(DESIGN_NAME)_clock.def
GROUTE_DEF := $(FLOW_DIR)/$(DESIGN_NAME)_groute.def
ROUTED_DEF := $(FLOW_DIR)/$(DESIGN_NAME)_routed.def
FINAL_DEF := $(FLOW_DIR)/$(DESIGN_NAME)_final.def
FINAL_GDS := $(FLOW_DIR)/$(DESIGN_NAME)_final.gds
ROUTED_PICTURE := $(FLOW_DIR)/$(DESIGN_NAME)_routed.png

# The signed layout is the final database after the ECO round of flow/eco.mk.
SIGNED_BASE := $(FLOW_DIR)/$(DESIGN_NAME)_eco
SIGNED_DB := $(SIGNED_BASE).odb
SIGNED_DEF := $(SIGNED_BASE).def
SIGNED_GDS := $(SIGNED_BASE).gds
SIGNED_NETLIST := $(SIGNED_BASE).v

CLOCK_INPUTS := $(SETUP_INPUTS) $(SHIFT_SDC_FILE) $(PLACED_DEF) flow/clock.tcl flow/report.tcl
CLOCK_SETTINGS := $(SETUP_SETTINGS) $(filter CTS_% SRAM_CLOCK_%,$(.VARIABLES)) SETUP_MARGIN HOLD_MARGIN \
  SLEW_MARGIN SCAN_ENABLE SHIFT_SDC_FILE TAP_CELL_NAME
GROUTE_INPUTS := $(SETUP_INPUTS) $(SHIFT_SDC_FILE) $(CLOCK_DEF) flow/route.tcl flow/report.tcl
GROUTE_SETTINGS := $(SETUP_SETTINGS) $(filter ROUTE_%,$(.VARIABLES)) SETUP_MARGIN SLEW_MARGIN SCAN_ENABLE \
  SHIFT_SDC_FILE
DROUTE_INPUTS := $(SETUP_INPUTS) $(SHIFT_SDC_FILE) $(GROUTE_DEF) flow/route.tcl flow/report.tcl
DROUTE_SETTINGS := $(SETUP_SETTINGS) RCX_RULES SHIFT_SDC_FILE
FINISH_INPUTS := $(SETUP_INPUTS) $(SHIFT_SDC_FILE) $(ROUTED_DEF) flow/finish.tcl flow/report.tcl flow/gds.py
FINISH_SETTINGS := $(SETUP_SETTINGS) FILL_CELLS TAP_CELL_NAME GDS_LAYER_TECH GDS_CELLS GDS_ALLOW_EMPTY PYTHON_EXE

.PHONY: clock groute route finish routed-picture

clock: $(CLOCK_DEF)
groute: $(GROUTE_DEF)
route: $(ROUTED_DEF)
finish: $(FINAL_GDS)
routed-picture: $(ROUTED_PICTURE)

$(STAMPS)/clock.sum: $(CLOCK_INPUTS) FORCE
	$(call content_stamp,$(CLOCK_INPUTS),$(CLOCK_SETTINGS))

$(STAMPS)/groute.sum: $(GROUTE_INPUTS) FORCE
	$(call content_stamp,$(GROUTE_INPUTS),$(GROUTE_SETTINGS))

$(STAMPS)/droute.sum: $(DROUTE_INPUTS) FORCE
	$(call content_stamp,$(DROUTE_INPUTS),$(DROUTE_SETTINGS))

$(STAMPS)/finish.sum: $(FINISH_INPUTS) FORCE
	$(call content_stamp,$(FINISH_INPUTS),$(FINISH_SETTINGS))

$(STAMPS)/routed_picture.sum: $(SIGNED_DEF) flow/picture_routed.tcl FORCE
	$(call content_stamp,$(SIGNED_DEF) flow/picture_routed.tcl,TECH_LEF SC_LEF MACRO_LEFS)

$(CLOCK_DEF): $(STAMPS)/clock.sum
	@mkdir -p $(LOGS)
	@rm -f $@
	$(PNR_RUN) flow/clock.tcl 2>&1 | tee $(LOGS)/clock.log

# Detailed routing starts only from a global route without overflow whose setup slack is within
# ROUTE_SETUP_LIMIT; route.tcl stops otherwise.
$(GROUTE_DEF): $(STAMPS)/groute.sum
	@mkdir -p $(LOGS)
	@rm -f $@
	ROUTE_STEP=global $(PNR_RUN) flow/route.tcl 2>&1 | tee $(LOGS)/groute.log

$(ROUTED_DEF): $(STAMPS)/droute.sum
	@mkdir -p $(LOGS)
	@rm -f $@
	ROUTE_STEP=detailed $(PNR_RUN) flow/route.tcl 2>&1 | tee $(LOGS)/droute.log

$(FINAL_GDS): $(STAMPS)/finish.sum
	@mkdir -p $(LOGS)
	@rm -f $@
	$(PNR_RUN) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log

$(FINAL_DEF) $(FLOW_DIR)/$(DESIGN_NAME)_final.v: $(FINAL_GDS) ;

$(ROUTED_PICTURE): $(STAMPS)/routed_picture.sum
	PICTURE_DEF=$(SIGNED_DEF) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture_routed.tcl 2>&1 | tee $(LOGS)/routed_picture.log

# no shape on M8, M9 or their vias in the routed GDS and DEF
KIT_TECH_LEF := $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef
KIT_LAYER_TECH := $(KIT_PLATFORM)/KLayout/asap7.lyt
CHECK_LAYERS := $(PYTHON_EXE) checks/layers.py --kit-lyt $(KIT_LAYER_TECH) --kit-lef $(KIT_TECH_LEF) \
  --layers M8 M9 V7 V8 V9

.PHONY: check-layers check-layers-bad signoff-layout check-signed

check-layers: $(SIGNED_GDS) $(SIGNED_DEF)
	$(CHECK_LAYERS) --gds $(SIGNED_GDS) --def $(SIGNED_DEF)

# The check must fail on a small GDS (two M8 boxes, one V7 cut, one M9 label, beside an M7 strap)
# and a small DEF (a net from M4 up to M9 through VIA78 and VIA89, an M8 stripe, an M9 pin).
check-layers-bad:
	@out=$$($(CHECK_LAYERS) --gds tests/cases/layers_bad.gds --def tests/cases/layers_bad.def 2>&1); status=$$?; \
	echo "$$out"; \
	test $$status -eq 1 \
	&& echo "$$out" | grep -q 'FAIL gds: 2 shapes on M8' \
	&& echo "$$out" | grep -q 'FAIL gds: 1 shapes on V7' \
	&& echo "$$out" | grep -q 'FAIL gds: 1 shapes on M9' \
	&& echo "$$out" | grep -q 'FAIL def: .* shapes on M8' \
	&& echo "$$out" | grep -q 'FAIL def: .* shapes on V8' \
	&& echo "$$out" | grep -q 'FAIL def: .* shapes on M9' \
	&& echo "check-layers-bad: the check failed on the bad layout, as it must"

# checks of the routed layout
signoff-layout: $(SIGNED_GDS) $(SIGNED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only slack,electrical,clocks,routing,antenna,placement,macros,grid \
	    --out $(SIGNOFF_OUT)/layout

# the placed-design checks again on the signed layout, so that the spares are seen to outlast
# the clock, routing and ECO stages
check-signed: $(SIGNED_DB)
	@mkdir -p $(LOGS)
	@CHECK_DB=$(SIGNED_DB) $(PNR_RUN) flow/check.tcl > $(LOGS)/check_signed.log 2>&1; status=$$?; \
	grep -E '^check: [0-9]+ spare|^check: FAIL|^u_' $(LOGS)/check_signed.log; \
	test $$status -eq 0 && grep -q '^check: the placed design passes' $(LOGS)/check_signed.log

# checks of the layout against the floorplan and scan plan
check-floorplan: $(FLOORPLAN_DEF) $(PLACED_DEF)
	CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF) CHECK_PLACED_DEF=$(PLACED_DEF) \
	  openroad -no_splash -exit checks/floorplan.tcl

# The check must fail on a small layout that breaks the plan in known ways.
BAD_FLOORPLAN := tests/cases/floorplan_bad.def
check-floorplan-bad:
	@out=$$(CHECK_FLOORPLAN_DEF=$(BAD_FLOORPLAN) CHECK_PLACED_DEF=$(BAD_FLOORPLAN) \
	  openroad -no_splash -exit checks/floorplan.tcl 2>&1); status=$$?; \
	echo "$$out"; \
	test $$status -ne 0 \
	&& echo "$$out" | grep -q 'FAIL utilization' \
	&& echo "$$out" | grep -q 'FAIL macro: 2 data macros' \
	&& echo "$$out" | grep -q 'FAIL pin: .*mesh_in\[0\] on the north edge' \
	&& echo "$$out" | grep -q 'FAIL chain: chain 0 .*planned clk only' \
	&& echo "$$out" | grep -q 'FAIL chain: chain 1 .*passes the synchronizer stage' \
	&& echo "$$out" | grep -q 'FAIL layers: .*Pad' \
	&& echo "check-floorplan-bad: the check failed on the bad layout, as it must"

# The placed-design check must fail on constraints that match nothing.
check-placed-bad: $(PLACED_DEF)
	@mkdir -p $(LOGS)
	@SDC_FILE=tests/cases/constraints_bad.sdc $(PNR_RUN) flow/check.tcl > $(LOGS)/check_bad.log 2>&1; status=$$?; \
	grep 'check:' $(LOGS)/check_bad.log | head -5; \
	test $$status -ne 0 \
	&& grep -q "query 'get_ports req_valid_missing' matches nothing" $(LOGS)/check_bad.log \
	&& grep -q "query 'get_cells u_no_such_unit' matches nothing" $(LOGS)/check_bad.log \
	&& grep -q "input ports missing set_input_delay" $(LOGS)/check_bad.log \
	&& echo "check-placed-bad: the check failed on the bad constraints, as it must"

# The spare check must fail on a copy of the placed design with a gate taken from one cluster, the
# tie-high cell from another, the clusters over one unit's flops removed, and one spare flop taken
# out of its chain.
SPARES_BAD_DB := $(FLOW_DIR)/$(DESIGN_NAME)_spares_bad.odb
SPARES_BAD_EXPECTED := $(LOGS)/spares_bad_expected.txt

check-spares-bad: $(PLACED_DEF)
	@mkdir -p $(LOGS)
	@SPARES_BAD_DB=$(SPARES_BAD_DB) SPARES_BAD_EXPECTED=$(SPARES_BAD_EXPECTED) SPARES_BAD_UNIT=u_tracker \
	  $(PNR_RUN) checks/spares_bad.tcl > $(LOGS)/spares_bad.log 2>&1 || { tail -5 $(LOGS)/spares_bad.log; exit 1; }
	@grep '^spares bad:' $(LOGS)/spares_bad.log
	@CHECK_DB=$(SPARES_BAD_DB) $(PNR_RUN) flow/check.tcl > $(LOGS)/check_spares_bad.log 2>&1; status=$$?; \
	grep 'check: FAIL' $(LOGS)/check_spares_bad.log | head -20; \
	test $$status -ne 0 || { echo "check-spares-bad: the check passed the bad copy"; exit 1; }; \
	while read -r line; do \
	    grep -qF "$$line" $(LOGS)/check_spares_bad.log || { echo "check-spares-bad: no line '$$line'"; exit 1; }; \
	done < $(SPARES_BAD_EXPECTED); \
	rm -f $(SPARES_BAD_DB); \
	echo "check-spares-bad: the check failed on the bad copy, as it must"

model:
	$(MAKE) -C model

clean:
	rm -rf $(FLOW_DIR)

FORCE:

# sign-off command, by group
SIGNOFF_JOBS ?= 8

.PHONY: bench function coverage early ci

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out $(SIGNOFF_OUT)/coverage

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# continuous integration
# Each step runs even when an earlier one failed, and the last line counts them.
CI_STEPS := tools-present stack-check stack-bad-input function xcheck xcheck-bad place check-placed-bad \
  check-spares-bad check-floorplan check-floorplan-bad scan-shift scan-shift-bad slvt-share slvt-share-bad \
  check-layers-bad check-views-bad trial-pins-bad trial-timing-bad views-compare-bad proof-copies proof-copies-bad \
  equiv early

# The 1,000 MHz grade builds its own netlist and placement, and repeats the placed-design, floorplan,
# equivalence and early sign-off steps on them.
CI_STEPS += place-1000 check-floorplan-1000 equiv-1000 early-1000

# The STATUS change: its patches apply to the copies, the patched RTL leaves no unknown after reset,
# the mask check fails on its bad pair, and on the changed layout of pfe the spare check fails on its
# bad copy and the netlist is equal to the patched RTL.
CI_STEPS += status-copies status-xcheck status-masks-bad status-check-bad status-equiv

# The offered-write change, made on the STATUS layout: the same steps on its copies and layout.
CI_STEPS += offered-copies offered-xcheck offered-entries offered-check-bad offered-equiv

%-1000:
	$(MAKE) --no-print-directory GRADE=pfe_1000 $*

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# whole sign-off: the routed block from a clean checkout, the command, and the project's own checks,
# then the STATUS change on that block (flow/status.mk) and the offered-write change on the STATUS
# layout (flow/offered.mk)
SIGNOFF_OWN_CHECKS := xcheck check-floorplan check-layers check-views check-signed
.PHONY: signoff

# --release adds the release bars: nothing may stand in signoff/pending.
SIGNOFF_FLAGS ?= --release

signoff: $(SIGNED_GDS) $(SIGNED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full; \
	status=$$?; \
	for check in $(SIGNOFF_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory scan-shift slvt-share CHECK_NETLIST=$(SIGNED_NETLIST) || status=1; \
	$(MAKE) --no-print-directory status-signoff || status=1; \
	$(MAKE) --no-print-directory offered-signoff || status=1; \
	exit $$status

# ECO round and hand-off views
include flow/eco.mk
include flow/views.mk
include flow/trial_top.mk
include flow/status.mk
include flow/offered.mk

# setup endpoints under SLACK_LIMIT (ps) at SS, by start point, on the parasitics that sign-off
# extracts from the DEF of SLACK_STAGE, which it times as it stands and never rebuilds
# The timing runs in OpenROAD, which is sign-off's timer. The place-and-route tool's timer reads
# two inputs of a gate on one net as switching together and times port budgets from the early
# clock, which put release 1.2's figures up to 23 ps from sign-off's (runs/release_1_2.rst).
SLACK_STAGE ?= eco
SLACK_LIMIT ?= 42
SLACK_BASE = $(FLOW_DIR)/$(DESIGN_NAME)_$(SLACK_STAGE)
.PHONY: slack-groups

slack-groups:
	@test -f $(SLACK_BASE).def || { echo "slack-groups: no $(SLACK_BASE).def"; exit 1; }
	@mkdir -p $(LOGS)
	EXTRACT_DEF=$(SLACK_BASE).def EXTRACT_SPEF=$(SLACK_BASE)_extracted.spef \
	    openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit flow/extract.tcl > $(LOGS)/slack_extract.log 2>&1
	SLACK_DEF=$(SLACK_BASE).def SLACK_SPEF=$(SLACK_BASE)_extracted.spef SLACK_LIMIT=$(SLACK_LIMIT) \
	    SLACK_REPORT=$(SLACK_BASE)_slack_groups.rpt \
	    openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit flow/slack_groups.tcl > $(LOGS)/slack_groups.log 2>&1
	head -40 $(SLACK_BASE)_slack_groups.rpt

# mesh stages and the worst east_stage to mesh_out path, on sign-off's extraction of MESH_STAGE
MESH_STAGE ?= eco
MESH_BASE = $(FLOW_DIR)/$(DESIGN_NAME)_$(MESH_STAGE)

.PHONY: mesh-paths

mesh-paths:
	@test -f $(MESH_BASE).def -a -f $(MESH_BASE).odb || { echo "mesh-paths: no $(MESH_BASE).def or .odb"; exit 1; }
	@mkdir -p $(LOGS)
	EXTRACT_DEF=$(MESH_BASE).def EXTRACT_SPEF=$(MESH_BASE)_extracted.spef \
	    openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit flow/extract.tcl > $(LOGS)/mesh_extract.log 2>&1
	MESH_DB=$(MESH_BASE).odb MESH_SPEF=$(MESH_BASE)_extracted.spef MESH_REPORT=$(MESH_BASE)_mesh_paths.rpt \
	    $(PNR_RUN) flow/mesh_paths.tcl > $(LOGS)/mesh_paths.log 2>&1 || { tail -5 $(LOGS)/mesh_paths.log; exit 1; }
	cat $(MESH_BASE)_mesh_paths.rpt
