# Release 1.2.1: the STATUS bit at configuration address 0x05 as a metal-only change on the
# signed database of release 1.2 (see doc/spec.rst, "Metal-only change: STATUS").
#
# Release 1.2 stays as it is. The change to the RTL, the testbench and the reference model is
# kept as patches in eco/status/, which these rules apply to copies under build/status/, shared by
# both grades. A patch that no longer applies exactly (no offset fuzz) stops the build.

STATUS_COPIES := build/status
STATUS_PATCHES := $(wildcard eco/status/*.patch)
STATUS_DESIGN_JSON := designs/$(GRADE)_status.json
STATUS_GRADE_DIR := $(GRADE_DIR)/status
STATUS_SYNTH_DIR := $(STATUS_GRADE_DIR)/synth
STATUS_SYNTH_NETLIST := $(STATUS_SYNTH_DIR)/pfe.v

.PHONY: status-copies status-copies-locked status-synth

# The copies are made in a scratch folder and moved in only where a file's content changed, so
# that a rebuild with the same sources leaves them, and what is built from them, alone. Both
# grades share the copies, so the work runs under a lock for a make of each grade at once.
status-copies:
	@mkdir -p $(dir $(STATUS_COPIES))
	@flock $(STATUS_COPIES).lock $(MAKE) --no-print-directory status-copies-locked

status-copies-locked:
	@rm -rf $(STATUS_COPIES).new && mkdir -p $(STATUS_COPIES).new $(STATUS_COPIES)
	@cp -r rtl tb $(STATUS_COPIES).new/
	@for patch in $(STATUS_PATCHES); do \
	    (cd $(STATUS_COPIES).new && patch -p1 -F0 -s --no-backup-if-mismatch) < $$patch \
	    || { echo "status-copies: $$patch does not apply"; exit 1; }; \
	done
	@for file in $$(cd $(STATUS_COPIES).new && find rtl tb -type f); do \
	    mkdir -p $(STATUS_COPIES)/$$(dirname $$file); \
	    cmp -s $(STATUS_COPIES).new/$$file $(STATUS_COPIES)/$$file \
	    || cp $(STATUS_COPIES).new/$$file $(STATUS_COPIES)/$$file || exit 1; \
	done
	@rm -rf $(STATUS_COPIES).new
	@echo "status-copies: $(words $(STATUS_PATCHES)) patches applied to copies in $(STATUS_COPIES)"

# the patched RTL synthesized for this grade, the netlist that sign-off compares the change with
status-synth: status-copies
	@$(MAKE) --no-print-directory DESIGN_JSON=$(STATUS_DESIGN_JSON) SYNTH_DIR=$(STATUS_SYNTH_DIR) \
	    $(STATUS_SYNTH_NETLIST)

# the change on the signed layout: the pins it moves, a routing copy in which every other net is
# held as special wiring, the router on M2 to M4 there, and the new wiring spliced into the DEF
STATUS_CHANGES := eco/status/$(GRADE).changes
STATUS_WORK := $(STATUS_GRADE_DIR)/eco
STATUS_BASE := $(FLOW_DIR)/$(DESIGN_NAME)_status
STATUS_INPUTS := $(SIGNED_DEF) $(SIGNED_DB) $(STATUS_CHANGES) flow/status_eco.tcl flow/status_def.py $(TECH_LEF)
STATUS_SETTINGS := TECH_LEF SC_LEF MACRO_LEFS FLOW_THREADS TAP_CELL_NAME FILL_CELLS

.PHONY: status-eco

status-eco: $(STATUS_BASE).odb

$(STAMPS)/status.sum: $(STATUS_INPUTS) FORCE
	$(call content_stamp,$(STATUS_INPUTS),$(STATUS_SETTINGS))

$(STATUS_BASE).odb: $(STAMPS)/status.sum
	@mkdir -p $(LOGS) $(STATUS_WORK)
	@rm -f $@
	STATUS_STEP=dump STATUS_WORK=$(STATUS_WORK) STATUS_CHANGES=$(STATUS_CHANGES) \
	    $(PNR_RUN) flow/status_eco.tcl > $(LOGS)/status_dump.log 2>&1 || { tail -5 $(LOGS)/status_dump.log; exit 1; }
	python3 flow/status_def.py scratch --def-in $(SIGNED_DEF) --changes $(STATUS_WORK)/changes.txt \
	    --dump $(STATUS_WORK)/pins.txt --def-out $(STATUS_WORK)/scratch.def | tee $(LOGS)/status_scratch.log
	STATUS_STEP=route STATUS_WORK=$(STATUS_WORK) \
	    $(PNR_RUN) flow/status_eco.tcl > $(LOGS)/status_route.log 2>&1 || { tail -5 $(LOGS)/status_route.log; exit 1; }
	python3 flow/status_def.py splice --def-in $(SIGNED_DEF) --changes $(STATUS_WORK)/changes.txt \
	    --dump $(STATUS_WORK)/pins.txt --routed $(STATUS_WORK)/routed.def --def-out $(STATUS_BASE).def
	STATUS_STEP=finish STATUS_WORK=$(STATUS_WORK) \
	    $(PNR_RUN) flow/status_eco.tcl > $(LOGS)/status_finish.log 2>&1 || { tail -5 $(LOGS)/status_finish.log; exit 1; }

$(STATUS_BASE).def $(STATUS_BASE).v: $(STATUS_BASE).odb ;

# GDS and sign-off's extraction of the changed layout
$(STATUS_BASE).gds: $(STATUS_BASE).odb
	$(PYTHON_EXE) flow/gds.py --def $(STATUS_BASE).def --top $(DESIGN_NAME) --tech $(GDS_LAYER_TECH) \
	    --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --cells $(GDS_CELLS) --allow-empty $(GDS_ALLOW_EMPTY) \
	    --out $@ > $(LOGS)/status_gds.log 2>&1 || { tail -5 $(LOGS)/status_gds.log; exit 1; }

$(STATUS_BASE).spef: $(STATUS_BASE).odb
	EXTRACT_DEF=$(STATUS_BASE).def EXTRACT_SPEF=$@ openroad -no_splash -no_init -threads $(FLOW_THREADS) \
	    -exit flow/extract.tcl > $(LOGS)/status_extract.log 2>&1 || { tail -5 $(LOGS)/status_extract.log; exit 1; }

# timing by clock, and through each net that the change taps or adds, before and after
STATUS_TIMING_NETS = $(sort $(shell awk '{print $$3}' $(STATUS_WORK)/changes.txt 2>/dev/null) \
    $(shell grep -h '^status_def: .* loses' $(LOGS)/status_scratch.log 2>/dev/null | awk '{print $$2}' | grep -v '^spare_'))

.PHONY: status-timing status-equiv

status-timing: $(STATUS_BASE).spef
	@for corner in ss ff; do \
	    for side in before after; do \
	        if [ $$side = before ]; then base=$(SIGNED_BASE); else base=$(STATUS_BASE); fi; \
	        TIMING_DEF=$$base.def TIMING_SPEF=$$base.spef TIMING_CORNER=$$corner \
	        TIMING_REPORT=$(STATUS_BASE)_timing_$${side}_$$corner.rpt TIMING_NETS="$(STATUS_TIMING_NETS)" \
	        openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit flow/status_timing.tcl \
	            > $(LOGS)/status_timing_$${side}_$$corner.log 2>&1 \
	        || { tail -5 $(LOGS)/status_timing_$${side}_$$corner.log; exit 1; }; \
	    done; \
	    echo "before | after"; \
	    paste -d '|' $(STATUS_BASE)_timing_before_$$corner.rpt $(STATUS_BASE)_timing_after_$$corner.rpt; \
	done

# Equivalence of the changed netlist with the patched RTL, in two steps: the patched RTL's own
# synthesized netlist against the patched RTL, guided by that synthesis's stages, then the changed
# netlist against that netlist. The changed netlist keeps the release synthesis's registers, whose
# stages lead from the unpatched RTL. For the second step the spare flop that holds STATUS is named
# in a copy of the changed netlist as the synthesized register, so that the two are paired; without
# the name the search ran out of time. The netlists are named old (-o) in the inner makes, so that
# no stage of the flow is rebuilt from the patched design's settings.
STATUS_NAMED_NETLIST := $(STATUS_GRADE_DIR)/equiv_named/pfe_status.v

$(STATUS_NAMED_NETLIST): $(STATUS_BASE).v $(STATUS_SYNTH_NETLIST)
	@mkdir -p $(@D)
	python3 flow/status_def.py name --netlist $(STATUS_BASE).v --changes $(STATUS_WORK)/changes.txt \
	    --synth $(STATUS_SYNTH_NETLIST) --out $@

status-equiv: status-synth $(STATUS_NAMED_NETLIST)
	$(MAKE) --no-print-directory equiv -o $(STATUS_SYNTH_NETLIST) EQUIV_NETLIST=$(STATUS_SYNTH_NETLIST) \
	    DESIGN_JSON=$(STATUS_DESIGN_JSON) SYNTH_DIR=$(STATUS_SYNTH_DIR) EQUIV_DIR=$(STATUS_GRADE_DIR)/equiv_synth
	$(MAKE) --no-print-directory equiv-netlists -o $(STATUS_SYNTH_NETLIST) -o $(STATUS_NAMED_NETLIST) \
	    EQUIV_GOLDEN=$(STATUS_SYNTH_NETLIST) EQUIV_NETLIST=$(STATUS_NAMED_NETLIST) EQUIV_DIR=$(STATUS_GRADE_DIR)/equiv

# the spare check of the changed layout, and its bad copy
.PHONY: status-check status-check-bad

status-check: $(STATUS_BASE).odb
	@CHECK_DB=$(STATUS_BASE).odb STATUS_LIST=$(STATUS_WORK)/changes.txt $(PNR_RUN) flow/status_check.tcl \
	    > $(LOGS)/status_check.log 2>&1; status=$$?; \
	grep -E '^check: |^u_|^kind|^(flop|nand2|nor2|inv|aoi22|oai22|xor2|buf|tiehi|tielo) ' $(LOGS)/status_check.log; \
	test $$status -eq 0 && grep -q "^check: the changed layout's spares pass" $(LOGS)/status_check.log

# The masks that the change must keep: M1, V0, M5 to M7 and V4 to V6 of the changed GDS against
# release 1.2's, merged over the cells too, so that a via's landing inside a cell's pin is no
# change. The check must fail on a pair of small layouts that differ by one M1 box.
STATUS_FROZEN_LAYERS := M1 V0 M5 M6 M7 V4 V5 V6
MASKS_CHECK := $(PYTHON_EXE) checks/masks.py --lyt $(KIT_LAYER_TECH) --layers $(STATUS_FROZEN_LAYERS)

.PHONY: status-masks status-masks-bad

status-masks: $(STATUS_BASE).gds $(SIGNED_GDS)
	$(MASKS_CHECK) --before $(SIGNED_GDS) --after $(STATUS_BASE).gds

status-masks-bad:
	@mkdir -p $(STATUS_COPIES)
	@$(PYTHON_EXE) checks/masks_bad.py --lyt $(KIT_LAYER_TECH) --layers $(STATUS_FROZEN_LAYERS) \
	    --before $(STATUS_COPIES)/masks_before.gds --after $(STATUS_COPIES)/masks_after.gds
	@out=$$($(MASKS_CHECK) --before $(STATUS_COPIES)/masks_before.gds --after $(STATUS_COPIES)/masks_after.gds 2>&1); \
	status=$$?; echo "$$out"; \
	test $$status -eq 1 && echo "$$out" | grep -q 'FAIL M1: 1 polygons differ' && echo "$$out" | grep -q 'ok V0' \
	&& echo "status-masks-bad: the check failed on the bad layout, as it must"

# Hand-off views and the trial top of the changed layout, made by the release's rules in a flow
# folder of their own that holds copies of the changed layout under the signed names. Those copies
# are named old (-o) in the inner make, which therefore never reaches back into the flow.
STATUS_VIEWS_FLOW := $(STATUS_GRADE_DIR)/views_flow
STATUS_VIEW_INPUTS := $(addprefix $(STATUS_VIEWS_FLOW)/$(DESIGN_NAME)_eco,.odb .def .gds .spef .v)
STATUS_VIEWS_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(STATUS_VIEWS_FLOW) $(addprefix -o ,$(STATUS_VIEW_INPUTS))

.PHONY: status-view-inputs status-views status-trial-top

status-view-inputs: $(STATUS_BASE).odb $(STATUS_BASE).gds $(STATUS_BASE).spef
	@mkdir -p $(STATUS_VIEWS_FLOW)
	@for ext in odb def gds spef v; do \
	    cmp -s $(STATUS_BASE).$$ext $(STATUS_VIEWS_FLOW)/$(DESIGN_NAME)_eco.$$ext \
	    || cp $(STATUS_BASE).$$ext $(STATUS_VIEWS_FLOW)/$(DESIGN_NAME)_eco.$$ext; \
	done

status-views: status-view-inputs
	$(STATUS_VIEWS_MAKE) views check-views

status-trial-top: status-views
	$(STATUS_VIEWS_MAKE) trial-top

# the release's own checks, run on the changed layout and the patched RTL
.PHONY: status-layers status-xcheck status-scan-shift status-slvt-share

status-layers: $(STATUS_BASE).gds $(STATUS_BASE).def
	$(CHECK_LAYERS) --gds $(STATUS_BASE).gds --def $(STATUS_BASE).def

status-xcheck: status-copies
	$(MAKE) --no-print-directory xcheck DESIGN_JSON=$(STATUS_DESIGN_JSON) CHECKS_DIR=$(STATUS_GRADE_DIR)/checks

status-scan-shift status-slvt-share: status-%: $(STATUS_BASE).v
	$(MAKE) --no-print-directory $* CHECK_NETLIST=$(STATUS_BASE).v CHECKS_DIR=$(STATUS_GRADE_DIR)/checks

# sign-off of the change, and the checks that the project adds to it
STATUS_SIGNOFF_CONFIG := signoff/$(GRADE)_status.toml
STATUS_OWN_CHECKS := status-check status-check-bad status-masks status-parasitics status-equiv status-layers status-xcheck \
  status-scan-shift status-slvt-share status-views
STATUS_SIGNOFF_INPUTS := status-synth $(STATUS_BASE).gds $(STATUS_BASE).def

# The change is signed off with the release bars, as release 1.2 is: nothing may stand in
# signoff/pending.
STATUS_SIGNOFF_FLAGS ?= --release

.PHONY: status-signoff

status-signoff: $(STATUS_SIGNOFF_INPUTS)
	signoff run $(STATUS_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(STATUS_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/status; \
	status=$$?; \
	for check in $(STATUS_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# The spare check must fail on a copy of the changed layout with an unlisted spare wired and a
# listed pin back on its tie.
STATUS_BAD_DB := $(STATUS_WORK)/spares_bad.odb
STATUS_BAD_EXPECTED := $(STATUS_WORK)/spares_bad_expected.txt

status-check-bad: $(STATUS_BASE).odb
	@CHECK_DB=$(STATUS_BASE).odb STATUS_LIST=$(STATUS_WORK)/changes.txt STATUS_BAD_DB=$(STATUS_BAD_DB) \
	    STATUS_BAD_EXPECTED=$(STATUS_BAD_EXPECTED) $(PNR_RUN) checks/status_spares_bad.tcl \
	    > $(LOGS)/status_spares_bad.log 2>&1 || { tail -5 $(LOGS)/status_spares_bad.log; exit 1; }
	@grep '^status spares bad:' $(LOGS)/status_spares_bad.log
	@CHECK_DB=$(STATUS_BAD_DB) STATUS_LIST=$(STATUS_WORK)/changes.txt $(PNR_RUN) flow/status_check.tcl \
	    > $(LOGS)/status_check_bad.log 2>&1; status=$$?; \
	grep 'check: FAIL' $(LOGS)/status_check_bad.log | head -10; \
	test $$status -ne 0 || { echo "status-check-bad: the check passed the bad copy"; exit 1; }; \
	while read -r line; do \
	    grep -qF "$$line" $(LOGS)/status_check_bad.log || { echo "status-check-bad: no line '$$line'"; exit 1; }; \
	done < $(STATUS_BAD_EXPECTED); \
	rm -f $(STATUS_BAD_DB); \
	echo "status-check-bad: the check failed on the bad copy, as it must"

# wire and capacitance that the change adds to each net that it taps
.PHONY: status-taps

status-taps: $(STATUS_BASE).spef
	python3 flow/status_taps.py --changes $(STATUS_WORK)/changes.txt --routed $(STATUS_WORK)/routed.def \
	    --before $(SIGNED_BASE).spef --after $(STATUS_BASE).spef | tee $(STATUS_BASE)_taps.rpt

# whole parasitics on every net of the changed layout
.PHONY: status-parasitics

status-parasitics: $(STATUS_BASE).spef
	PARASITICS_DEF=$(STATUS_BASE).def PARASITICS_SPEF=$(STATUS_BASE).spef \
	    PARASITICS_REPORT=$(STATUS_BASE)_parasitics.rpt \
	    openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit flow/status_parasitics.tcl \
	    > $(LOGS)/status_parasitics.log 2>&1 || { tail -8 $(LOGS)/status_parasitics.log; exit 1; }
	tail -1 $(LOGS)/status_parasitics.log
