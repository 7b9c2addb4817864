# Scan shift, four-state reset and SLVT share checks

CHECK_THREADS ?= 4
CHECK_NETLIST ?= $(FLOW_DIR)/$(DESIGN_NAME)_placed.v
SCAN_CHAIN_FILE ?= $(FLOW_DIR)/$(DESIGN_NAME)_scan_chains.txt
CHECK_SEED ?= 1

.PHONY: scan-shift scan-shift-bad xcheck xcheck-bad slvt-share slvt-share-bad

# cell models
# Yosys builds them from the kit's Liberty, which gives the clock gate cell no output function,
# so the model in sim/ stands in for that cell.
CELL_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(foreach group,AO OA SIMPLE,$(CELL_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib.gz) \
  $(CELL_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz $(CELL_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v

$(CELL_MODELS): $(CELL_LIBS) checks/checks.mk
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/yosys.log \
	  -p '$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new'
	mv $@.new $@

# scan shift through every chain
# The simulator shifts from an unknown start in four states, with both clocks at 10 ns.
# SCAN_SHIFT_ENGINE=verilator builds the same testbench in Verilator instead, from random
# two-state flop contents.
SCAN_SHIFT_ENGINE ?= sim
SCAN_MODELS := sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x128.sv sim/fakeram7_64x28.sv
SCAN_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-initial unique --top-module scan_shift_tb --build-jobs $(CHECK_THREADS) \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# $(1): netlist, $(2): work folder; the run's plusargs follow
ifeq ($(SCAN_SHIFT_ENGINE),verilator)
scan_shift_command = $(SCAN_VERILATOR) -Mdir $(2)/obj $(CELL_MODELS) $(SCAN_MODELS) $(1) checks/scan_shift_tb.sv \
  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }; \
  $(2)/obj/Vscan_shift_tb +verilator+rand+reset+2
else ifeq ($(SCAN_SHIFT_ENGINE),sim)
scan_shift_command = $(SIM) $(CELL_MODELS) $(SCAN_MODELS) $(1) checks/scan_shift_tb.sv
else
$(error SCAN_SHIFT_ENGINE must be sim or verilator, not $(SCAN_SHIFT_ENGINE))
endif

scan-shift: $(CELL_MODELS) $(CHECK_NETLIST) $(SCAN_CHAIN_FILE)
	rm -rf $(CHECKS_DIR)/scan_shift && mkdir -p $(CHECKS_DIR)/scan_shift
	tclsh checks/scan_chains.tcl $(CHECK_NETLIST) $(SCAN_CHAIN_FILE) $(CHECKS_DIR)/scan_shift/chains.args
	$(call scan_shift_command,$(CHECK_NETLIST),$(CHECKS_DIR)/scan_shift) +seed=$(CHECK_SEED) \
	  $$(cat $(CHECKS_DIR)/scan_shift/chains.args) 2>&1 | tee $(CHECKS_DIR)/scan_shift/run.log
	grep -q '^SCAN SHIFT PASS' $(CHECKS_DIR)/scan_shift/run.log

# The flops at position 400 of chain 1 and 600 of chain 2 take each other's scan input, so
# each of the two chains carries the other's pattern, at another length than the record's.
SCAN_BAD_DIR := $(CHECKS_DIR)/scan_shift_bad

scan-shift-bad: $(CELL_MODELS) $(CHECK_NETLIST) $(SCAN_CHAIN_FILE)
	rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)
	tclsh checks/break_chain.tcl $(CHECK_NETLIST) $(SCAN_CHAIN_FILE) $(SCAN_BAD_DIR)/pfe_broken.v 1 400 2 600
	tclsh checks/scan_chains.tcl $(SCAN_BAD_DIR)/pfe_broken.v $(SCAN_CHAIN_FILE) $(SCAN_BAD_DIR)/chains.args
	@$(call scan_shift_command,$(SCAN_BAD_DIR)/pfe_broken.v,$(SCAN_BAD_DIR)) +seed=$(CHECK_SEED) \
	  $$(cat $(SCAN_BAD_DIR)/chains.args) > $(SCAN_BAD_DIR)/run.log 2>&1; status=$$?; \
	cat $(SCAN_BAD_DIR)/run.log; \
	test $$status -ne 0 \
	&& grep -q '^chain 1: FAIL, .* the pattern of scan_in\[2\] comes out after [0-9]* shifts' $(SCAN_BAD_DIR)/run.log \
	&& grep -q '^chain 2: FAIL, .* the pattern of scan_in\[1\] comes out after [0-9]* shifts' $(SCAN_BAD_DIR)/run.log \
	&& grep -q 'SCAN SHIFT FAIL: 2 of 8 chains' $(SCAN_BAD_DIR)/run.log \
	&& echo "scan-shift-bad: the shift failed on the swapped chains, as it must"

# four-state reset check of the RTL
XCHECK_MODELS := sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x128.sv sim/fakeram7_64x28.sv
XCHECK_SOURCES := $(SYNTH_SOURCES)

xcheck: $(XCHECK_SOURCES) $(XCHECK_MODELS) checks/xcheck_tb.sv
	@mkdir -p $(CHECKS_DIR)/xcheck
	$(SIM) $(XCHECK_SOURCES) $(XCHECK_MODELS) checks/xcheck_tb.sv +seed=$(CHECK_SEED) 2>&1 \
	  | tee $(CHECKS_DIR)/xcheck/run.log
	grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck/run.log

# The hit line registers' full bits lose their reset in a copy of the data path.
XCHECK_BAD_DIR := $(CHECKS_DIR)/xcheck_bad
XCHECK_BAD_FILE := rtl/pfe_data_path.sv
XCHECK_BAD_STATEMENT := line_full <= '0;

xcheck-bad: $(XCHECK_SOURCES) $(XCHECK_MODELS) checks/xcheck_tb.sv
	rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)
	tclsh checks/drop_reset.tcl $(XCHECK_BAD_FILE) $(XCHECK_BAD_DIR)/$(XCHECK_BAD_FILE) "$(XCHECK_BAD_STATEMENT)"
	@$(SIM) $(patsubst $(XCHECK_BAD_FILE),$(XCHECK_BAD_DIR)/$(XCHECK_BAD_FILE),$(XCHECK_SOURCES)) \
	  $(XCHECK_MODELS) checks/xcheck_tb.sv +seed=$(CHECK_SEED) > $(XCHECK_BAD_DIR)/run.log 2>&1; status=$$?; \
	cat $(XCHECK_BAD_DIR)/run.log; \
	test $$status -ne 0 \
	&& grep -q 'clk edge [0-9]*: hit_valid is x' $(XCHECK_BAD_DIR)/run.log \
	&& grep -q 'XCHECK FAIL: [0-9]* unknown or nonzero outputs' $(XCHECK_BAD_DIR)/run.log \
	&& echo "xcheck-bad: the check failed on the RTL with a reset left out, as it must"

# SLVT share of the instances, at most 25%
slvt-share: $(CHECK_NETLIST)
	tclsh checks/slvt_share.tcl $(CHECK_NETLIST)

slvt-share-bad:
	@for input in tests/cases/slvt_share_bad.v tests/cases/slvt_share_bad.def; do \
	    out=$$(tclsh checks/slvt_share.tcl $$input 2>&1); status=$$?; \
	    echo "$$out"; \
	    test $$status -eq 1 && echo "$$out" | grep -q "^SLVT SHARE FAIL: .* of the instances of $$input are SLVT" || exit 1; \
	done; \
	echo "slvt-share-bad: the check failed on both bad inputs, as it must"
