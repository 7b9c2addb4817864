# Seven-layer technology, derived from the kit at build time

KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
STACK_DIR ?= build/stack
STACK_CASES = tests/cases/stack_check

.PHONY: stack stack-check stack-bad-input

stack: $(STACK_DIR)/lef/asap7_tech_1x_201209.lef

# Both grades share the stack and can reach it at once from an empty build folder, while make
# orders targets only within one process. The recipe holds a lock, and a make that waited on it
# builds nothing if the stack is by then up to date.
STACK_LOCK = $(STACK_DIR).lock

$(STACK_DIR)/lef/asap7_tech_1x_201209.lef: stack/make_stack.tcl stack/check_stack.tcl
	@mkdir -p $(dir $(STACK_DIR))
	flock $(STACK_LOCK) bash -c 'if [ -f $@ ] && ! [ stack/make_stack.tcl -nt $@ ] && ! [ stack/check_stack.tcl -nt $@ ]; then \
	        echo "stack: $(STACK_DIR) was built meanwhile by another make"; exit 0; fi; \
	    tclsh stack/make_stack.tcl $(KIT_PLATFORM) $(STACK_DIR) || exit 1; \
	    tclsh stack/check_stack.tcl $(KIT_PLATFORM) $(STACK_DIR) || { rm -rf $(STACK_DIR); exit 1; }'

stack-check: stack
	tclsh stack/check_stack.tcl $(KIT_PLATFORM) $(STACK_DIR)

# The check must pass on the good copy and fail on the bad one, which keeps V7, changes the
# pitch of M7 and keeps the RC line of V8.
stack-bad-input:
	tclsh stack/check_stack.tcl -pair lef $(STACK_CASES)/kit.lef $(STACK_CASES)/derived_good.lef
	@out=$$(tclsh stack/check_stack.tcl -pair \
	    lef $(STACK_CASES)/kit.lef $(STACK_CASES)/derived_bad.lef \
	    tcl $(STACK_CASES)/kit_rc.tcl $(STACK_CASES)/derived_bad_rc.tcl); status=$$?; \
	echo "$$out"; \
	test $$status -eq 1 \
	&& echo "$$out" | grep -q 'line 22 still names V7' \
	&& echo "$$out" | grep -q 'PITCH 0.072' \
	&& echo "$$out" | grep -q 'still names V8' \
	&& echo "stack-bad-input: the check failed on the bad input, as it must"
