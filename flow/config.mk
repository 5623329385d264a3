# tsa flow settings

TSA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TSA_FLOW := $(TSA_ROOT)/flow

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = tsa
export DESIGN_NICKNAME = tsa

# Sources
ifeq ($(origin VERILOG_FILES),undefined)
TSA_PYTHON := $(or $(PYTHON_EXE),python3)
export VERILOG_FILES := $(addprefix $(TSA_ROOT)/,$(shell $(TSA_PYTHON) $(TSA_FLOW)/design_files.py files $(TSA_ROOT)/design.json))
export VERILOG_INCLUDE_DIRS := $(addprefix $(TSA_ROOT)/,$(shell $(TSA_PYTHON) $(TSA_FLOW)/design_files.py inc $(TSA_ROOT)/design.json))
endif
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TSA_ROOT)/constraints/tsa_flow.sdc
# ORFS reads a copy of the SDC from its results folder, so the shared constraint files are named here.
export TSA_CONSTRAINTS_DIR = $(TSA_ROOT)/constraints

# SRAM macros, with their slow and fast views for the two-corner flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
# Synthesis keeps these macros as black boxes.
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# The clock is specified at the slow corner, so synthesis maps against it; repair sees both corners.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
# Wire parasitics are fitted to the sign-off's extraction, with each corner's capacitance scale. In
# run 36 the platform's values read the worst setup 0.56 ns better than the sign-off at global
# routing, and these 0.09 ns worse.
export LAYER_PARASITICS_FILE = $(TSA_FLOW)/layer_rc.tcl

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 7518
# Flat mapping of the whole block ran for over half an hour; module by module it takes two minutes.
export SYNTH_HIERARCHICAL = 1
# The lane count sizes the block; the RTL default stands unless LANES is given to make.
ifneq ($(LANES),)
export VERILOG_TOP_PARAMS = LANES $(LANES)
endif
# Skip Yosys's generic gate mapping, which the Liberty mapping that follows redoes.
export SYNTH_ARGS = -noabc
# Map with &nf, which recovers area under the delay target. ORFS's area script buffered and upsized
# the whole netlist to 66,533 cells; this script gives 49,027 at LANES = 4 (run 19) and better slack.
# The &syn2 restructuring ahead of the mapping shortens the correlator's dot products by about a
# tenth (ABC's own estimate), for 7 to 12% more cells; &nf ignores the -D delay target.
export SYNTH_SCRIPT = $(TSA_FLOW)/synth.tcl
export TSA_ABC_SCRIPT = $(TSA_FLOW)/abc_map.script
# ABC leaves a buffer on about half the nets; removing them beats repairing through them.
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# flow/floorplan.py sizes the outline from synthesis and plans macros, pins and straps.
export TSA_FLOORPLAN = $(WORK_HOME)/floorplan/tsa_floorplan.tcl
export PRE_FLOORPLAN_TCL = $(TSA_FLOW)/floorplan_outline.tcl
# The platform tracks miss the cell grid; these pitches follow the sites and rows.
export MAKE_TRACKS = $(TSA_FLOW)/make_tracks.tcl
# More reserve on the crowded lower layers makes detailed routing much quicker at this size.
export FASTROUTE_TCL = $(TSA_FLOW)/fastroute.tcl
# Scan flops go in before the grid, since the swap fails on this kit once the grid exists.
export POST_FLOORPLAN_TCL = $(TSA_FLOW)/scan_replace.tcl
export IO_CONSTRAINTS = $(TSA_FLOW)/io_pins.tcl
export MACRO_PLACEMENT_TCL = $(TSA_FLOW)/macro_place.tcl
# The kit has no tap cells, so this step cuts the rows and adds the keep-outs.
export TAPCELL_TCL = $(TSA_FLOW)/keepouts.tcl
export PDN_TCL = $(TSA_FLOW)/pdn.tcl

# Routing layers
# TopMetal2 belongs to the chip, so signals and supplies stop at TopMetal1.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
# The stage reports took five minutes a stage at this size; CI reports placed timing itself.
export SKIP_REPORT_METRICS = 1
# Routability-driven inflation kept reverting to its snapshot and ran past 14 minutes at 88,000
# cells; congestion is judged at global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
# Slew and load are repaired 20% under the Liberty limits. In run 28, detours in detailed routing
# took 105 pins past the 2.507 ns slew limit and 80 past the 300 fF load limit that global routing
# had left clean.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Chains are stitched by location once cells have a place.
export POST_GLOBAL_PLACE_TCL = $(TSA_FLOW)/scan_stitch.tcl
# Setup is repaired on the placed netlist, and new buffers join the supply nets.
export POST_DETAIL_PLACE_TCL = $(TSA_FLOW)/post_place.tcl
# Setup repair leaves out the rebuffer move, which strung 22 to 24 sg13g2_buf_1 in series into the
# loop filter ahead of the coef_mem address (2.5 ns) and then failed on that path. repair_design
# still buffers long wires and heavy loads.
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone,split

# Clock tree
# Liberty allows a fanout of 8 on this kit, clock nets included, and the root needs a buffer distance.
export CTS_CLUSTER_SIZE = 8
# At 100 um the root branches took a buffer every 100 um across the die and the latest sink was
# 3.4 ns late; a sg13g2_buf_16 drives 250 um with little slew.
export CTS_BUF_DISTANCE = 250
# Clock gates count as macro sinks. Left to itself the builder clustered them four at a time across
# 1,569 um, so clusters are kept to 100 um.
export CTS_MACRO_CLUSTER_SIZE = 4
export CTS_MACRO_CLUSTER_DIAMETER = 100
# Port budgets follow the tree, so the SDC is read again before repair; ORFS unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TSA_FLOW)/post_cts.tcl
export TSA_FLOW_SDC = $(SDC_FILE)
# CTS_ARGS replaces the two settings above, so they are repeated as flags. The builder's own rule is
# left off, and flow/post_cts.tcl gives the trunk its double-width rule once repair is done.
# Leaf clusters are kept to 100 um across, since in run 28 one leaf net of u_config/u_argument spread
# over 427 um and two SRAM rows and was the latest sink by 0.28 ns.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-sink_clustering_max_diameter 100 -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-macro_clustering_size $(CTS_MACRO_CLUSTER_SIZE) \
	-macro_clustering_max_diameter $(CTS_MACRO_CLUSTER_DIAMETER) -apply_ndr none
# Hold is repaired with 50 ps to spare, since 30 ps left nothing at sign-off on this kit.
export HOLD_SLACK_MARGIN = 0.05
# Setup is repaired with 0.25 ns to spare, which with the fitted parasitics covered nine in ten of the
# 1,000 worst endpoints' estimate errors at global routing in run 36.
export SETUP_SLACK_MARGIN = 0.25

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(TSA_FLOW)/pre_grt.tcl
# Antennas are repaired again with a ratio margin once global routing is done.
export POST_GLOBAL_ROUTE_TCL = $(TSA_FLOW)/post_grt.tcl
# Each post-route antenna round is another detailed route of 10 to 15 minutes; after three the
# rest goes to the ECO stage.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
# The router needed 27 of the stock 30 rounds to clear overflow on this block, and with TopMetal1 on
# its true pitch 50 rounds left three gcells over by one, so it gets 100.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10

# Fill
# Decap cells in the fill list break Metal1 rules once routed.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
