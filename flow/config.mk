# Flow settings of pfe, by stage

# setup
export DESIGN_NAME = pfe
export STACK_DIR ?= build/stack
export SDC_FILE ?= constraints/pfe_func.sdc
export FLOW_THREADS ?= 4

export TECH_LEF = $(STACK_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,L R SL,$(STACK_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS = $(STACK_DIR)/lef/fakeram_256x128.lef $(STACK_DIR)/lef/fakeram7_64x28.lef
export SET_RC_TCL = $(STACK_DIR)/setRC.tcl
export MAKE_TRACKS = $(STACK_DIR)/openRoad/make_tracks.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Liberty of every Vt that synthesis may pick; the SRAMs have one typical view, read at both corners
LIB_DIR = $(STACK_DIR)/lib/NLDM
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIB_FILES = $(call corner_libs,SS)
export FAST_LIB_FILES = $(call corner_libs,FF)
export MACRO_LIB_FILES = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x28.lib

# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the netlist
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN*

# floorplan
# The outline frozen with the RTL (217.008 x 108.54 um), sized at the first synthesis for the
# planned 50% utilization, which the floorplan check holds within 3 points
export DIE_WIDTH = 217.008
export DIE_HEIGHT = 108.54
export CORE_UTILIZATION = 50
export CORE_MARGIN = 2.16
export PLACE_SITE = asap7sc7p5t
export DATA_CHANNEL_WIDTH = 27.0
export DATA_EAST_GAP = 8.64
export TAG_COMPARE_GAP = 10.8
export TAG_ROW_GAP = 1.08
export MESH_FENCE_WIDTH = 4.32
export MACRO_HALO = 2.16
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

export NORTH_PIN_LAYER = M5
export SOUTH_PIN_LAYERS = M3 M5
export SIDE_PIN_LAYER = M4
export PIN_PITCH = 0.144
export NORTH_PIN_SPACING = 0.432
export SOUTH_CONTROL_WIDTH = 12.96

# grid
# M7 and M5 carry the current north and south to the feeds at the M7 strap ends, so their
# coverage sets the static drop at SS. M5 is denser over the data macros, down to their M4 pins.
export GRID_RAIL_WIDTH = 0.018
export GRID_M5_WIDTH = 0.12
export GRID_M5_PITCH = 1.8
export GRID_M5_MACRO_WIDTH = 0.216
export GRID_M5_MACRO_PITCH = 2.16
export GRID_M6_WIDTH = 0.288
export GRID_M6_PITCH = 5.4
export GRID_M7_WIDTH = 0.544
export GRID_M7_PITCH = 2.88
export GRID_M67_CUT_PITCH = 0.34 0.08
export GRID_PIN_LENGTH = 1.0

# place
export PLACE_DENSITY = 0.62
export PLACE_REPAIR_TIMING = 1

# spare cells
# A cluster holds half the largest change that metal alone must mend (six flops and twenty gates
# in one unit), each cell at a drive and Vt that the layout already uses. The flop is the scan
# flop that the chains are built from, so SDF* being dont_use for repair does not apply to it.
export SPARE_CELLS = flop SDFHx1_ASAP7_75t_L 3 tiehi TIEHIx1_ASAP7_75t_L 1 nand2 NAND2x1_ASAP7_75t_R 2 \
  oai22 OAI22x1_ASAP7_75t_R 1 nor2 NOR2x2_ASAP7_75t_R 2 aoi22 AOI22x1_ASAP7_75t_R 1 inv INVx2_ASAP7_75t_R 2 \
  xor2 XOR2x2_ASAP7_75t_R 1 buf BUFx2_ASAP7_75t_R 1 tielo TIELOx1_ASAP7_75t_L 1
export SPARE_HIGH_INPUTS = nand2 oai22
# Reach (um) is the distance from a unit's flop to its second-nearest cluster. The lattice pitch
# is kept 0.54 um under the short reach, because taps and macro edges move a cluster off its
# point. Dense lattice points are kept within SPARE_DENSE_MARGIN of a dense unit's flop after the
# first global placement, since timing-driven placement moves flops by up to about a pitch.
export SPARE_DENSE_UNITS = u_data_path u_tracker u_issue u_stream_table
export SPARE_SPARSE_UNITS = u_cand_queue u_tag_pipe u_config u_req_in
export SPARE_DENSE_REACH = 10.8
export SPARE_SPARSE_REACH = 21.6
export SPARE_DENSE_PITCH = 10.26
export SPARE_DENSE_MARGIN = 21.6

# scan
export SCAN_ENABLE = scan_en
export SCAN_CLOCKS = clk 6 mesh_clk 2
export SCAN_SKIP = *sync_stage1*
export SCAN_BAND_HEIGHT = 2.16

# clock
export SHIFT_SDC_FILE = constraints/pfe_shift.sdc
export SRAM_CLOCK_PIN = clk
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export SRAM_CLOCK_ADVANCE = 30
export SETUP_MARGIN = 10
export HOLD_MARGIN = 5
# Share of each slew limit that repair keeps in hand (%), for what routing adds
export SLEW_MARGIN = 10

# route
# Share of each layer's tracks that global routing leaves free; less is taken off the horizontal
# M4 and M6, which carry the mesh and the data links over the macros.
export ROUTE_LAYER_ADJUSTMENTS = M2 0.20 M3 0.25 M4 0.15 M5 0.25 M6 0.10 M7 0.25
# Detailed routing starts only from a global route whose setup slack is no worse than this (ps).
export ROUTE_SETUP_LIMIT = 20
# Hold margin of the repair on global routes (ps); the final global route and detailed routing
# took 1 to 7 ps of it.
export ROUTE_HOLD_MARGIN = 15
export RCX_RULES = $(STACK_DIR)/rcx_patterns.rules

# finish
# Fill of each Vt, so that every gap takes the implant of the cells beside it
export FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export GDS_LAYER_TECH = $(STACK_DIR)/KLayout/asap7.lyt
export GDS_CELLS = $(foreach vt,L R SL,$(STACK_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The SRAMs are abstracts without a layout, and stay empty cells in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*

# eco
