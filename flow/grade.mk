# Grades of pfe
# Both grades build the same RTL into the same footprint and pin plan. They differ only in the
# period of clk, so each has its own build folder, design file and sign-off configuration.
GRADE ?= pfe

ifeq ($(GRADE),pfe)
export CLK_PERIOD_PS := 1111
GRADE_DIR := build
DESIGN_JSON := design.json
else ifeq ($(GRADE),pfe_1000)
export CLK_PERIOD_PS := 1000
GRADE_DIR := build/pfe_1000
DESIGN_JSON := designs/pfe_1000.json
else
$(error GRADE must be pfe or pfe_1000, not $(GRADE))
endif

export FLOW_DIR := $(GRADE_DIR)/flow
SYNTH_DIR := $(GRADE_DIR)/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/pfe.v
CHECKS_DIR := $(GRADE_DIR)/checks
EQUIV_DIR := $(GRADE_DIR)/equiv
SIGNOFF_CONFIG := signoff/$(GRADE).toml
SIGNOFF_OUT := $(GRADE_DIR)/signoff
