# Tool commands and the rules that run them directly

# commands
TOOL_THREADS ?= 4
SYNTH = gatesyn
PNR_RUN = laypnr -no_init -no_splash -threads $(TOOL_THREADS) -exit
SIM = poppy sim
BENCH_SIM = $(SIM) --timescale 1ns/1ps --top pfe_tb
EQUIV = eqcheck

# Options of the ECO round's hold repair: pad only the endpoints under the margin, and aim those
# the guard past it
export HOLD_REPAIR_OPTIONS = -hold_missed_only -hold_beyond $(ECO_HOLD_GUARD)

# synthesis
SYNTH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SYNTH_PARAMETERS ?=

# Synthesis runs again when the sums of its inputs or its parameters change, not their dates.
SYNTH_INPUTS := $(SYNTH_SOURCES) $(DESIGN_JSON) constraints/pfe_func.sdc tools/synth.tcl

$(SYNTH_DIR)/inputs.sum: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha1sum $(SYNTH_INPUTS); echo 'SYNTH_PARAMETERS=$(SYNTH_PARAMETERS)'; echo 'CLK_PERIOD_PS=$(CLK_PERIOD_PS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis: inputs changed"; fi

$(SYNTH_DIR)/pfe.v: $(SYNTH_DIR)/inputs.sum
	mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH) tools/synth.tcl $(DESIGN_JSON) $(SYNTH_DIR) $(SYNTH_PARAMETERS) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|SLVT share|PROOF-001' $(SYNTH_DIR)/synth.log

# equivalence of a netlist with the RTL, in functional mode
# eqcheck refuses links in its paths and inputs in its own folder, so it runs in the real folder
# behind build/equiv, with its inputs in in/ below it.
EQUIV_NETLIST ?= $(FLOW_DIR)/pfe_placed.v
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA SIMPLE,asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib) \
    asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    fakeram_256x128.lib fakeram7_64x28.lib
EQUIV_LIB_SOURCE = $(FLOW_HOME)/platforms/asap7/lib/NLDM
comma := ,
space := $(subst ,, )

define equiv_libraries
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in/lib
	for lib in $(EQUIV_LIBS); do \
	    if [ -f $(EQUIV_LIB_SOURCE)/$$lib.gz ]; then gzip -dc $(EQUIV_LIB_SOURCE)/$$lib.gz; \
	    else cat $(EQUIV_LIB_SOURCE)/$$lib; fi > $(EQUIV_DIR)/in/lib/$$lib || exit 1; \
	done
endef

.PHONY: equiv equiv-netlists
equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/pfe.v tools/equiv.yaml tools/drop_outputs.tcl
	$(equiv_libraries)
	$(SYNTH) ref --top pfe $(addprefix --lib $(EQUIV_DIR)/in/lib/,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(SYNTH_SOURCES)
	tclsh tools/drop_outputs.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v pfe scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp tools/equiv.yaml $(EQUIV_DIR)/equiv.yaml
	echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'in/lib/%',$(EQUIV_LIBS)))]" >> $(EQUIV_DIR)/equiv.yaml
	cd $$(cd $(EQUIV_DIR) && pwd -P) && $(EQUIV) --config equiv.yaml

# equivalence of a netlist with another netlist of the same design, in functional mode, for a change
# made on a layout: the changed netlist against the synthesized netlist of the changed RTL
EQUIV_GOLDEN ?= $(SYNTH_DIR)/pfe.v
equiv-netlists: $(EQUIV_GOLDEN) $(EQUIV_NETLIST) tools/equiv_netlists.yaml tools/drop_outputs.tcl
	$(equiv_libraries)
	tclsh tools/drop_outputs.tcl $(EQUIV_GOLDEN) $(EQUIV_DIR)/in/golden.v pfe scan_out
	tclsh tools/drop_outputs.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v pfe scan_out
	cp tools/equiv_netlists.yaml $(EQUIV_DIR)/equiv.yaml
	echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'in/lib/%',$(EQUIV_LIBS)))]" >> $(EQUIV_DIR)/equiv.yaml
	cd $$(cd $(EQUIV_DIR) && pwd -P) && $(EQUIV) --config equiv.yaml

# the four tools must be on the machine
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool >/dev/null || { echo "tool $$tool is not installed"; exit 1; }; \
	done
