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
