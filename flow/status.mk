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
