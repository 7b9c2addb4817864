# Release 1.2.2: the offered write as a metal-only change on the signed database of release 1.2.1
# (see doc/spec.rst, "Metal-only change: offered write").
#
# Releases 1.2 and 1.2.1 stay as they are. The change to the RTL, the testbench and the reference
# model is kept as patches in eco/offered/, which these rules apply after those of eco/status/ to
# copies under build/offered/, shared by both grades, by the rules of the STATUS copies.

OFFERED_COPIES := build/offered
OFFERED_PATCHES := $(wildcard eco/status/*.patch) $(wildcard eco/offered/*.patch)
OFFERED_DESIGN_JSON := designs/$(GRADE)_offered.json
OFFERED_GRADE_DIR := $(GRADE_DIR)/offered
OFFERED_SYNTH_DIR := $(OFFERED_GRADE_DIR)/synth
OFFERED_SYNTH_NETLIST := $(OFFERED_SYNTH_DIR)/pfe.v

.PHONY: offered-copies offered-synth

offered-copies:
	@mkdir -p $(dir $(OFFERED_COPIES))
	@flock $(OFFERED_COPIES).lock $(MAKE) --no-print-directory status-copies-locked \
	    STATUS_COPIES=$(OFFERED_COPIES) STATUS_PATCHES="$(OFFERED_PATCHES)"

# the patched RTL synthesized for this grade, the netlist that sign-off compares the change with
offered-synth: offered-copies
	@$(MAKE) --no-print-directory DESIGN_JSON=$(OFFERED_DESIGN_JSON) SYNTH_DIR=$(OFFERED_SYNTH_DIR) \
	    $(OFFERED_SYNTH_NETLIST)

# The change on the signed layout of release 1.2.1, by the same steps as the STATUS change: the
# pins it moves, a routing copy in which every other net is held as special wiring, the router on
# M2 to M4 there, and the new wiring spliced into the DEF.
OFFERED_CHANGES := eco/offered/$(GRADE).changes
OFFERED_WORK := $(OFFERED_GRADE_DIR)/eco
OFFERED_BASE := $(FLOW_DIR)/$(DESIGN_NAME)_offered
OFFERED_INPUTS := $(STATUS_BASE).def $(STATUS_BASE).odb $(OFFERED_CHANGES) flow/status_eco.tcl flow/status_def.py \
  $(TECH_LEF)
OFFERED_STEP = STATUS_FROM=status STATUS_TO=offered STATUS_WORK=$(OFFERED_WORK)

.PHONY: offered-eco

offered-eco: $(OFFERED_BASE).odb

$(STAMPS)/offered.sum: $(OFFERED_INPUTS) FORCE
	$(call content_stamp,$(OFFERED_INPUTS),$(STATUS_SETTINGS))

$(OFFERED_BASE).odb: $(STAMPS)/offered.sum
	@mkdir -p $(LOGS) $(OFFERED_WORK)
	@rm -f $@
	STATUS_STEP=dump $(OFFERED_STEP) STATUS_CHANGES=$(OFFERED_CHANGES) \
	    $(PNR_RUN) flow/status_eco.tcl > $(LOGS)/offered_dump.log 2>&1 || { tail -5 $(LOGS)/offered_dump.log; exit 1; }
	python3 flow/status_def.py scratch --def-in $(STATUS_BASE).def --changes $(OFFERED_WORK)/changes.txt \
	    --dump $(OFFERED_WORK)/pins.txt --def-out $(OFFERED_WORK)/scratch.def | tee $(LOGS)/offered_scratch.log
	STATUS_STEP=route $(OFFERED_STEP) \
	    $(PNR_RUN) flow/status_eco.tcl > $(LOGS)/offered_route.log 2>&1 || { tail -5 $(LOGS)/offered_route.log; exit 1; }
	python3 flow/status_def.py splice --def-in $(STATUS_BASE).def --changes $(OFFERED_WORK)/changes.txt \
	    --dump $(OFFERED_WORK)/pins.txt --routed $(OFFERED_WORK)/routed.def --def-out $(OFFERED_BASE).def
	STATUS_STEP=finish $(OFFERED_STEP) \
	    $(PNR_RUN) flow/status_eco.tcl > $(LOGS)/offered_finish.log 2>&1 || { tail -5 $(LOGS)/offered_finish.log; exit 1; }

$(OFFERED_BASE).def $(OFFERED_BASE).v: $(OFFERED_BASE).odb ;

# GDS and sign-off's extraction of the changed layout
$(OFFERED_BASE).gds: $(OFFERED_BASE).odb
	$(PYTHON_EXE) flow/gds.py --def $(OFFERED_BASE).def --top $(DESIGN_NAME) --tech $(GDS_LAYER_TECH) \
	    --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --cells $(GDS_CELLS) --allow-empty $(GDS_ALLOW_EMPTY) \
	    --out $@ > $(LOGS)/offered_gds.log 2>&1 || { tail -5 $(LOGS)/offered_gds.log; exit 1; }

$(OFFERED_BASE).spef: $(OFFERED_BASE).odb
	EXTRACT_DEF=$(OFFERED_BASE).def EXTRACT_SPEF=$@ openroad -no_splash -no_init -threads $(FLOW_THREADS) \
	    -exit flow/extract.tcl > $(LOGS)/offered_extract.log 2>&1 || { tail -5 $(LOGS)/offered_extract.log; exit 1; }

# timing by clock, and through each net that the change taps or adds, before and after
OFFERED_TIMING_NETS = $(sort $(shell awk '{print $$3}' $(OFFERED_WORK)/changes.txt 2>/dev/null) \
    $(shell grep -h '^status_def: .* loses' $(LOGS)/offered_scratch.log 2>/dev/null | awk '{print $$2}' | grep -v '^spare_'))

.PHONY: offered-timing offered-equiv

offered-timing: $(OFFERED_BASE).spef $(STATUS_BASE).spef
	@for corner in ss ff; do \
	    for side in before after; do \
	        if [ $$side = before ]; then base=$(STATUS_BASE); else base=$(OFFERED_BASE); fi; \
	        TIMING_DEF=$$base.def TIMING_SPEF=$$base.spef TIMING_CORNER=$$corner \
	        TIMING_REPORT=$(OFFERED_BASE)_timing_$${side}_$$corner.rpt TIMING_NETS="$(OFFERED_TIMING_NETS)" \
	        openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit flow/status_timing.tcl \
	            > $(LOGS)/offered_timing_$${side}_$$corner.log 2>&1 \
	        || { tail -5 $(LOGS)/offered_timing_$${side}_$$corner.log; exit 1; }; \
	    done; \
	    echo "before | after"; \
	    paste -d '|' $(OFFERED_BASE)_timing_before_$$corner.rpt $(OFFERED_BASE)_timing_after_$$corner.rpt; \
	done

# Equivalence of the changed netlist with the patched RTL, in the two steps of the STATUS change.
# Both spare flops that the changes use are named as the synthesized registers of the patched RTL.
OFFERED_NAMED_NETLIST := $(OFFERED_GRADE_DIR)/equiv_named/pfe_offered.v

$(OFFERED_NAMED_NETLIST): $(OFFERED_BASE).v $(OFFERED_SYNTH_NETLIST)
	@mkdir -p $(@D)
	python3 flow/status_def.py name --netlist $(OFFERED_BASE).v --changes $(STATUS_WORK)/changes.txt \
	    --synth $(OFFERED_SYNTH_NETLIST) --out $@.status
	python3 flow/status_def.py name --netlist $@.status --changes $(OFFERED_WORK)/changes.txt \
	    --synth $(OFFERED_SYNTH_NETLIST) --register u_req_in.offered_q --out $@
	@rm -f $@.status

offered-equiv: offered-synth $(OFFERED_NAMED_NETLIST)
	$(MAKE) --no-print-directory equiv -o $(OFFERED_SYNTH_NETLIST) EQUIV_NETLIST=$(OFFERED_SYNTH_NETLIST) \
	    DESIGN_JSON=$(OFFERED_DESIGN_JSON) SYNTH_DIR=$(OFFERED_SYNTH_DIR) EQUIV_DIR=$(OFFERED_GRADE_DIR)/equiv_synth
	$(MAKE) --no-print-directory equiv-netlists -o $(OFFERED_SYNTH_NETLIST) -o $(OFFERED_NAMED_NETLIST) \
	    EQUIV_GOLDEN=$(OFFERED_SYNTH_NETLIST) EQUIV_NETLIST=$(OFFERED_NAMED_NETLIST) EQUIV_DIR=$(OFFERED_GRADE_DIR)/equiv

# The spare check of the changed layout, over the spares of both changes, and its bad copy. Both
# lists are read as one, so a spare that STATUS uses may not be taken again.
OFFERED_LIST := $(OFFERED_WORK)/all_changes.txt

.PHONY: offered-check offered-check-bad

$(OFFERED_LIST): $(OFFERED_BASE).odb
	cat $(OFFERED_WORK)/changes.txt $(STATUS_WORK)/changes.txt > $@

offered-check: $(OFFERED_LIST)
	@CHECK_DB=$(OFFERED_BASE).odb STATUS_LIST=$(OFFERED_LIST) $(PNR_RUN) flow/status_check.tcl \
	    > $(LOGS)/offered_check.log 2>&1; status=$$?; \
	grep -E '^check: |^u_|^kind|^(flop|nand2|nor2|inv|aoi22|oai22|xor2|buf|tiehi|tielo) ' $(LOGS)/offered_check.log; \
	test $$status -eq 0 && grep -q "^check: the changed layout's spares pass" $(LOGS)/offered_check.log

OFFERED_BAD_DB := $(OFFERED_WORK)/spares_bad.odb
OFFERED_BAD_EXPECTED := $(OFFERED_WORK)/spares_bad_expected.txt

offered-check-bad: $(OFFERED_LIST)
	@CHECK_DB=$(OFFERED_BASE).odb STATUS_LIST=$(OFFERED_LIST) STATUS_BAD_DB=$(OFFERED_BAD_DB) \
	    STATUS_BAD_EXPECTED=$(OFFERED_BAD_EXPECTED) $(PNR_RUN) checks/status_spares_bad.tcl \
	    > $(LOGS)/offered_spares_bad.log 2>&1 || { tail -5 $(LOGS)/offered_spares_bad.log; exit 1; }
	@grep '^status spares bad:' $(LOGS)/offered_spares_bad.log
	@CHECK_DB=$(OFFERED_BAD_DB) STATUS_LIST=$(OFFERED_LIST) $(PNR_RUN) flow/status_check.tcl \
	    > $(LOGS)/offered_check_bad.log 2>&1; status=$$?; \
	grep 'check: FAIL' $(LOGS)/offered_check_bad.log | head -10; \
	test $$status -ne 0 || { echo "offered-check-bad: the check passed the bad copy"; exit 1; }; \
	while read -r line; do \
	    grep -qF "$$line" $(LOGS)/offered_check_bad.log || { echo "offered-check-bad: no line '$$line'"; exit 1; }; \
	done < $(OFFERED_BAD_EXPECTED); \
	rm -f $(OFFERED_BAD_DB); \
	echo "offered-check-bad: the check failed on the bad copy, as it must"

# the masks that the change must keep, against release 1.2.1's
.PHONY: offered-masks

offered-masks: $(OFFERED_BASE).gds $(STATUS_BASE).gds
	$(MASKS_CHECK) --before $(STATUS_BASE).gds --after $(OFFERED_BASE).gds

# hand-off views and the trial top of the changed layout, as for the STATUS change
OFFERED_VIEWS_FLOW := $(OFFERED_GRADE_DIR)/views_flow
OFFERED_VIEW_INPUTS := $(addprefix $(OFFERED_VIEWS_FLOW)/$(DESIGN_NAME)_eco,.odb .def .gds .spef .v)
OFFERED_VIEWS_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(OFFERED_VIEWS_FLOW) $(addprefix -o ,$(OFFERED_VIEW_INPUTS))

.PHONY: offered-view-inputs offered-views offered-trial-top

offered-view-inputs: $(OFFERED_BASE).odb $(OFFERED_BASE).gds $(OFFERED_BASE).spef
	@mkdir -p $(OFFERED_VIEWS_FLOW)
	@for ext in odb def gds spef v; do \
	    cmp -s $(OFFERED_BASE).$$ext $(OFFERED_VIEWS_FLOW)/$(DESIGN_NAME)_eco.$$ext \
	    || cp $(OFFERED_BASE).$$ext $(OFFERED_VIEWS_FLOW)/$(DESIGN_NAME)_eco.$$ext; \
	done

offered-views: offered-view-inputs
	$(OFFERED_VIEWS_MAKE) views check-views

offered-trial-top: offered-views
	$(OFFERED_VIEWS_MAKE) trial-top

# the release's own checks, run on the changed layout and the patched RTL
.PHONY: offered-layers offered-xcheck offered-scan-shift offered-slvt-share offered-parasitics offered-taps

offered-layers: $(OFFERED_BASE).gds $(OFFERED_BASE).def
	$(CHECK_LAYERS) --gds $(OFFERED_BASE).gds --def $(OFFERED_BASE).def

offered-xcheck: offered-copies
	$(MAKE) --no-print-directory xcheck DESIGN_JSON=$(OFFERED_DESIGN_JSON) CHECKS_DIR=$(OFFERED_GRADE_DIR)/checks

offered-scan-shift offered-slvt-share: offered-%: $(OFFERED_BASE).v
	$(MAKE) --no-print-directory $* CHECK_NETLIST=$(OFFERED_BASE).v CHECKS_DIR=$(OFFERED_GRADE_DIR)/checks

offered-parasitics: $(OFFERED_BASE).spef
	PARASITICS_DEF=$(OFFERED_BASE).def PARASITICS_SPEF=$(OFFERED_BASE).spef \
	    PARASITICS_REPORT=$(OFFERED_BASE)_parasitics.rpt \
	    openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit flow/status_parasitics.tcl \
	    > $(LOGS)/offered_parasitics.log 2>&1 || { tail -8 $(LOGS)/offered_parasitics.log; exit 1; }
	tail -1 $(LOGS)/offered_parasitics.log

offered-taps: $(OFFERED_BASE).spef $(STATUS_BASE).spef
	python3 flow/status_taps.py --changes $(OFFERED_WORK)/changes.txt --routed $(OFFERED_WORK)/routed.def \
	    --before $(STATUS_BASE).spef --after $(OFFERED_BASE).spef | tee $(OFFERED_BASE)_taps.rpt

# sign-off of the change, and the checks that the project adds to it, with the release bars
OFFERED_SIGNOFF_CONFIG := signoff/$(GRADE)_offered.toml
OFFERED_OWN_CHECKS := offered-check offered-check-bad offered-masks offered-parasitics offered-equiv offered-layers \
  offered-xcheck offered-scan-shift offered-slvt-share offered-views
OFFERED_SIGNOFF_FLAGS ?= --release

.PHONY: offered-signoff

offered-signoff: offered-synth $(OFFERED_BASE).gds $(OFFERED_BASE).def
	signoff run $(OFFERED_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(OFFERED_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/offered; \
	status=$$?; \
	for check in $(OFFERED_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# The offered-write test with STREAM_ENTRIES at 12, the smallest value allowed, in both controller
# periods: on a copy of the patched RTL with that default it must pass, and on the same copy
# without the offered-write patch it must fail. Sign-off's bench runs the grades at 20.
OFFERED_SMALL := $(OFFERED_COPIES)_entries_12

.PHONY: offered-entries

offered-entries: offered-copies status-copies
	@rm -rf $(OFFERED_SMALL) && mkdir -p $(OFFERED_SMALL)/mended $(OFFERED_SMALL)/unmended
	@cp -r $(OFFERED_COPIES)/rtl $(OFFERED_SMALL)/mended/ && cp -r $(STATUS_COPIES)/rtl $(OFFERED_SMALL)/unmended/
	@for side in mended unmended; do \
	    sed -i 's/parameter int STREAM_ENTRIES = 20/parameter int STREAM_ENTRIES = 12/' $(OFFERED_SMALL)/$$side/rtl/pfe.sv; \
	    grep -q 'parameter int STREAM_ENTRIES = 12' $(OFFERED_SMALL)/$$side/rtl/pfe.sv \
	    || { echo "offered-entries: no STREAM_ENTRIES default in the $$side copy"; exit 1; }; \
	done
	@status=0; \
	for side in mended unmended; do \
	    for period in 1.111 1.0; do \
	        log=$(OFFERED_SMALL)/$${side}_$$period.log; \
	        $(BENCH_SIM) $(XCHECK_MODELS) $(addprefix $(OFFERED_SMALL)/$$side/rtl/,$(notdir $(SYNTH_SOURCES))) \
	            $(OFFERED_COPIES)/tb/pfe_ref.sv $(OFFERED_COPIES)/tb/pfe_tb.sv +test=offered_write \
	            +period_ns=$$period > $$log 2>&1; \
	        result=$$(grep -a -m1 '^BENCH ' $$log); \
	        echo "offered-entries: $$side, $$period ns: $${result:-no verdict}"; \
	        case $$side in \
	            mended) test "$$result" = "BENCH PASS" || status=1 ;; \
	            unmended) case "$$result" in "BENCH FAIL"*) ;; *) status=1 ;; esac ;; \
	        esac; \
	    done; \
	done; \
	exit $$status
