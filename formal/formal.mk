# Formal proofs of the RTL changes after release 1.0 (DR-17 to DR-19)

# The job files name their inputs under build/formal, so the folder is fixed.
FORMAL_DIR := build/formal
FORMAL_RUNS := $(FORMAL_DIR)/runs
FORMAL_RTL := $(wildcard rtl/*.sv)
SBY ?= sby
PYTHON ?= python3

# release 1.0.1, and the files that must differ from it
FORMAL_RELEASE := 828ef4c
FORMAL_CHANGED := pfe.sv,pfe_cand_queue.sv,pfe_config.sv,pfe_data_path.sv,pfe_issue.sv,pfe_stream_table.sv,pfe_tracker.sv

.PHONY: proof-copies proof-copies-bad equiv-release equiv-release-bad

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

# Release 1.0.1 from the history, renamed: $(1) folder below src, $(2) optional patch.
define formal_release
	$(PYTHON) formal/old_side.py --commit $(FORMAL_RELEASE) --changed $(FORMAL_CHANGED) \
	    $(if $(2),--patch formal/bad/$(2).patch) --out $(FORMAL_DIR)/release/$(1)
	rm -rf $(FORMAL_DIR)/src/$(1)
	$(PYTHON) formal/ungate.py --gate-module old_pfe_clock_gate --out $(FORMAL_DIR)/src/$(1) \
	    $(FORMAL_DIR)/release/$(1)/rtl/*.sv
endef

# Both sides of each comparison, from the two tops. The tag pipe reads the head's line, in-flight
# and stale flags only for a staged fill, the stale flag and line only while it is in flight, and
# the hit queue's set and way only for a valid slot, whose payload is not reset. They are
# compared under the same conditions.
define formal_pairs
	mkdir -p $(FORMAL_DIR)/pair
	$(PYTHON) formal/pair.py --name prefetch_pair \
	    --old-top $(FORMAL_DIR)/src/old/old_pfe.sv --old-dir $(FORMAL_DIR)/src/old \
	    --new-top $(FORMAL_DIR)/src/new/pfe.sv --new-dir $(FORMAL_DIR)/src/new \
	    --units u_data_path,u_issue,u_cand_queue,u_tracker \
	    --when 'fill_trk_live=old_fill_head_valid' \
	    --when 'fill_trk_la=old_fill_head_valid && old_fill_trk_live' \
	    --when 'fill_trk_stale=old_fill_head_valid && old_fill_trk_live' \
	    --when 'pend_set[i]=old_pend_valid[i]' \
	    --when 'pend_way[i]=old_pend_valid[i]' \
	    --out $(FORMAL_DIR)/pair/prefetch_pair.sv
	$(PYTHON) formal/pair.py --name stream_pair \
	    --old-top $(FORMAL_DIR)/src/old/old_pfe.sv --old-dir $(FORMAL_DIR)/src/old \
	    --new-top $(FORMAL_DIR)/src/new/pfe.sv --new-dir $(FORMAL_DIR)/src/new \
	    --units u_stream_table,u_config \
	    --out $(FORMAL_DIR)/pair/stream_pair.sv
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

# A copy that misses a stale mark, a copy that takes an allocation again, and a copy that keeps
# the transfer of its line's beat-0 edge must each give a counterexample from reset.
proof-copies-bad:
	$(formal_current)
	$(call formal_patched,stale_missed,pfe_tracker.sv)
	$(call formal_patched,alloc_taken,pfe_tracker.sv)
	$(call formal_patched,beat0_taken,pfe_tracker.sv)
	$(call formal_run,copies,bad_stale,fail,stale_equal)
	$(call formal_run,copies,bad_alloc,fail,stays_dead)
	$(call formal_run,copies,bad_beat0,fail,not_fresh)

# DR-17 to DR-19: bounded equivalence with release 1.0.1, and the stream table's registered
# forms by k-induction
equiv-release:
	$(formal_current)
	$(call formal_release,old)
	$(formal_pairs)
	$(call formal_run,equiv,prefetch,pass)
	$(call formal_run,equiv,prefetch_cover,pass)
	$(call formal_run,equiv,stream,pass)
	$(call formal_run,equiv,stream_cover,pass)
	$(call formal_run,equiv,forms,pass)

# A command that must stop with a message: $(1) command, $(2) text of the message.
define formal_refuse
	@out=$$($(1) 2>&1); status=$$?; echo "$$out" | tail -1; \
	test $$status -ne 0 && echo "$$out" | grep -qF '$(2)'
endef

FORMAL_OLD_SIDE = $(PYTHON) formal/old_side.py --out $(FORMAL_DIR)/release/refused
FORMAL_NO_COMMIT = $(FORMAL_OLD_SIDE) --commit 0000000 --changed $(FORMAL_CHANGED)
FORMAL_UNCHANGED = $(FORMAL_OLD_SIDE) --commit $(FORMAL_RELEASE) --changed pfe_tracker.sv,pfe_mesh_stage.sv
FORMAL_NO_PREFIX = $(FORMAL_OLD_SIDE) --commit $(FORMAL_RELEASE) --changed $(FORMAL_CHANGED) --prefix ''
FORMAL_DATA_PATH_ALONE = $(PYTHON) formal/pair.py --name refused \
    --old-top $(FORMAL_DIR)/src/old/old_pfe.sv --old-dir $(FORMAL_DIR)/src/old \
    --new-top $(FORMAL_DIR)/src/new/pfe.sv --new-dir $(FORMAL_DIR)/src/new \
    --units u_data_path --out $(FORMAL_DIR)/pair/refused.sv

# The preparation must refuse a commit missing from the history, a changed file that equals the
# work tree's, an old side without its prefix and two sides whose outputs differ. Planted faults
# in the old units and in the registered forms must give counterexamples, a fill for any entry
# must separate the two releases, and the last cover must be out of reach one cycle short of the
# bound.
equiv-release-bad:
	$(formal_current)
	$(call formal_release,old)
	$(call formal_refuse,$(FORMAL_NO_COMMIT),is not in this repository)
	$(call formal_refuse,$(FORMAL_UNCHANGED),pfe_mesh_stage.sv at $(FORMAL_RELEASE) equals the work tree)
	$(call formal_refuse,$(FORMAL_NO_PREFIX),still names)
	$(call formal_refuse,$(FORMAL_DATA_PATH_ALONE),output fill_trk_index of the old side is unmatched)
	$(call formal_release,old_tracker_stale,old_tracker_stale)
	$(call formal_release,old_config_threshold,old_config_threshold)
	$(call formal_patched,stream_room,pfe_stream_table.sv)
	$(formal_pairs)
	$(call formal_run,equiv,prefetch_bad,fail,same_fill_trk_stale)
	$(call formal_run,equiv,stream_bad,fail,same_cand_valid)
	$(call formal_run,equiv,forms_bad,fail,room_form)
	$(call formal_run,equiv,prefetch_any_fill,fail,same_fill_trk_live)
	$(call formal_run,equiv,prefetch_cut,unreached,fill_index_on_offer)
