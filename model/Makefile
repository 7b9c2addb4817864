# Murphi models of the prefetch buffer protocol

RUMUR ?= rumur
CC = cc
MODEL_CFLAGS = -std=c11 -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300
OUT = ../build/model

MODELS = pfe_msg pfe_pipe

# Each broken variant turns one fix off and must stop with the error given.
# ONE_FILL_PER_PREFETCH off lets the scheduler send a second fill on the
# normal path, which must stay an error rather than pass as a stray fill.
BROKEN_pfe_msg = INVALIDATE_BYPASS VICTIM_EXCLUSION WAITING_WRITE_DROPS_FILL \
  OFFERED_WRITE_DROPS_FILL STRAY_FILL_IGNORED STATUS_ONLY_IGNORED ONE_FILL_PER_PREFETCH
BROKEN_pfe_pipe = INVALIDATE_BYPASS FILL_HOLD VICTIM_EXCLUSION HOLD_STOPS_DEMAND WAITING_WRITE_DROPS_FILL YIELD_FIRST_ASK \
  COPY_RELEASE_BY_INDEX STATUS_ONLY_IGNORED
EXPECT_INVALIDATE_BYPASS = read returned
EXPECT_FILL_HOLD = read returned
EXPECT_VICTIM_EXCLUSION = read returned
EXPECT_HOLD_STOPS_DEMAND = fill waited more than two cycles
EXPECT_WAITING_WRITE_DROPS_FILL = read returned
EXPECT_OFFERED_WRITE_DROPS_FILL = read returned
EXPECT_YIELD_FIRST_ASK = fill waited more than two cycles
EXPECT_YIELD_FRESH_ONLY = staging bound
EXPECT_STRAY_FILL_IGNORED = stray fill taken as a prefetch fill
EXPECT_STATUS_ONLY_IGNORED = STATUS set
EXPECT_ONE_FILL_PER_PREFETCH = fill for a tracker entry not in flight
EXPECT_COPY_SKIPS_BEAT0_TRANSFER = stray fill taken as a prefetch fill
EXPECT_COPY_FOLLOWS_RELEASE = stray fill taken as a prefetch fill
EXPECT_COPY_RELEASE_BY_INDEX = normal fill line ignored
EXPECT_STATUS_FROM_COPY = ignored fill line left STATUS clear

# The pipeline model also runs with one line and long request streams, where
# the request credits, the hit queue and the hit line registers fill up, with
# two sets, a read burst and six fills every two cycles, where a fill can
# reach the head of staging late, with one stray fill line among two
# prefetches, and with a burst of nine demands to two lines, where req_ready
# holds off a write for long enough that a fill with its data is written.
CONFIGS_pfe_pipe = queues staging stray offered
SIZES_queues = LINES=1 ENTRIES=1 DEMANDS=12 PREFETCHES=2
SIZES_staging = LINES=4 SETS=2 WAYS=1 DEMANDS=9 WRITES=1 READ_LINE_MIN=1 READ_LINE_MAX=1 WRITE_LINE_MAX=0 BURST=true PREFETCHES=6 PRELOADED=1
SIZES_stray = STRAYS=1 PREFETCHES=2
SIZES_offered = LINES=2 ENTRIES=2 DEMANDS=9 WRITES=1 BURST=true PRELOADED=1
BROKEN_pfe_pipe.staging = YIELD_FRESH_ONLY
BROKEN_pfe_pipe.stray = STRAY_FILL_IGNORED COPY_SKIPS_BEAT0_TRANSFER COPY_FOLLOWS_RELEASE STATUS_FROM_COPY
BROKEN_pfe_pipe.offered = OFFERED_WRITE_DROPS_FILL

# run a verifier under the time limit; $(1) name, $(2) expected error or empty
define run_model
log=$(OUT)/$(1).log; \
start=$$(date +%s); \
timeout $(TIME_LIMIT) $(OUT)/$(1).bin > $$log 2>&1; status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
summary=$$(grep -E "^[[:space:]]+[0-9]+ states, " $$log | sed 's/^[[:space:]]*//; s/\.$$//'); \
if [ $$status -eq 124 ]; then echo "$(1): FAIL, ran past $(TIME_LIMIT) s"; exit 1; fi; \
if [ -z "$(2)" ]; then \
  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
    echo "$(1): FAIL (exit $$status), see $$log"; grep -A2 "error trace for" $$log; exit 1; fi; \
  echo "$(1): pass, $$summary, $$seconds s wall" > $(OUT)/$(1).result; \
else \
  if [ $$status -ne 1 ] || ! grep -q "$(2)" $$log; then \
    echo "$(1): FAIL, not stopped with \"$(2)\" (exit $$status), see $$log"; exit 1; fi; \
  found=$$(grep -A2 "error trace for" $$log | tail -1 | sed 's/^[[:space:]]*//'); \
  echo "$(1): stopped as expected ($$found), $$summary, $$seconds s wall" > $(OUT)/$(1).result; \
fi; \
cat $(OUT)/$(1).result
endef

define verifier
$(OUT)/$(1).c: $(2) | $(OUT)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found, run make -C model setup"; exit 1; }
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $$@ $$<

$(OUT)/$(1).bin: $(OUT)/$(1).c
	$(CC) $(MODEL_CFLAGS) -o $$@ $$< -lpthread

$(OUT)/$(1).result: $(OUT)/$(1).bin
	@$$(call run_model,$(1),$(3))
endef

# $(1) model or configuration, $(2) fix, $(3) its source
define variant
$(OUT)/$(1).no-$(2).m: $(3) | $(OUT)
	sed "s/^\(  $(2):\) true;/\1 false;/" $$< > $$@.tmp
	grep -q "^  $(2): false;" $$@.tmp
	mv $$@.tmp $$@

$(call verifier,$(1).no-$(2),$(OUT)/$(1).no-$(2).m,$(EXPECT_$(2)))
endef

define config
$(OUT)/$(1).$(2).m: $(1).m | $(OUT)
	sed $(foreach s,$(SIZES_$(2)),-e "s/^  $(word 1,$(subst =, ,$(s))): [-0-9A-Za-z_]*;/  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));/") $$< > $$@.tmp
	$(foreach s,$(SIZES_$(2)),grep -q "^  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));" $$@.tmp &&) mv $$@.tmp $$@

$(call verifier,$(1).$(2),$(OUT)/$(1).$(2).m,)
endef

CHECKS = $(foreach m,$(MODELS),$(OUT)/$(m).result $(foreach c,$(CONFIGS_$(m)),$(OUT)/$(m).$(c).result))
BROKEN = $(foreach m,$(MODELS),$(foreach f,$(BROKEN_$(m)),$(OUT)/$(m).no-$(f).result) \
           $(foreach c,$(CONFIGS_$(m)),$(foreach f,$(BROKEN_$(m).$(c)),$(OUT)/$(m).$(c).no-$(f).result)))

.PHONY: all check broken setup clean
.SECONDARY:
.NOTPARALLEL:

all: check broken
	@cat $(CHECKS) $(BROKEN)

check: $(CHECKS)

broken: $(BROKEN)

setup:
	apt-get update
	apt-get install -y rumur

$(OUT):
	mkdir -p $@

$(foreach m,$(MODELS),$(eval $(call verifier,$(m),$(m).m,)))
$(foreach m,$(MODELS),$(foreach f,$(BROKEN_$(m)),$(eval $(call variant,$(m),$(f),$(m).m))))
$(foreach m,$(MODELS),$(foreach c,$(CONFIGS_$(m)),$(eval $(call config,$(m),$(c)))))
$(foreach m,$(MODELS),$(foreach c,$(CONFIGS_$(m)),$(foreach f,$(BROKEN_$(m).$(c)),\
  $(eval $(call variant,$(m).$(c),$(f),$(OUT)/$(m).$(c).m)))))

clean:
	rm -f $(OUT)/*.m $(OUT)/*.c $(OUT)/*.bin $(OUT)/*.log $(OUT)/*.result
