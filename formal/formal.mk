# Formal proofs of the RTL changes after release 1.0 (DR-17 to DR-19)

# The job files name their inputs under build/formal, so the folder is fixed.
FORMAL_DIR := build/formal
FORMAL_RUNS := $(FORMAL_DIR)/runs
FORMAL_RTL := $(wildcard rtl/*.sv)
SBY ?= sby
PYTHON ?= python3

.PHONY: proof-copies proof-copies-bad

# sources
# The current RTL with its clock gates as load enables.
define formal_current
	rm -rf $(FORMAL_DIR)/src/new
	$(PYTHON) formal/ungate.py --out $(FORMAL_DIR)/src/new $(FORMAL_RTL)
endef

# A copy of one current file with a patch of formal/bad applied: $(1) patch name, $(2) file.
define formal_patched
	rm -rf $(FORMAL_DIR)/patched/$(1) $(FORMAL_DIR)/src/$(1)
	mkdir -p $(FORMAL_DIR)/patched/$(1)/rtl
	cp rtl/$(2) $(FORMAL_DIR)/patched/$(1)/rtl/
	patch --batch --forward -p1 -d $(FORMAL_DIR)/patched/$(1) -i $(CURDIR)/formal/bad/$(1).patch
	! cmp -s rtl/$(2) $(FORMAL_DIR)/patched/$(1)/rtl/$(2)
	$(PYTHON) formal/ungate.py --out $(FORMAL_DIR)/src/$(1) $(FORMAL_DIR)/patched/$(1)/rtl/$(2)
endef

# runs
# One job task: $(1) job, $(2) task, $(3) expected result, $(4) property. The run's own exit
# code is not used, because a bad input must fail; the result is read from its status.
define formal_run
	@mkdir -p $(FORMAL_RUNS)
	$(SBY) -f formal/$(1).sby $(2) -d $(FORMAL_RUNS)/$(1)_$(2) > $(FORMAL_RUNS)/$(1)_$(2).log 2>&1 || true
	$(PYTHON) formal/expect.py $(FORMAL_RUNS)/$(1)_$(2) $(3) $(4)
endef

# DR-17: each staging copy against its tracker entry, by k-induction
proof-copies:
	$(formal_current)
	$(call formal_run,copies,prove,pass)
	$(call formal_run,copies,cover,pass)

# A copy that misses a stale mark, and a copy that takes an allocation again, must each give
# a counterexample from reset.
proof-copies-bad:
	$(formal_current)
	$(call formal_patched,stale_missed,pfe_tracker.sv)
	$(call formal_patched,alloc_taken,pfe_tracker.sv)
	$(call formal_run,copies,bad_stale,fail,stale_equal)
	$(call formal_run,copies,bad_alloc,fail,stays_dead)
