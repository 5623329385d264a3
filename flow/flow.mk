# Implementation flow through placement

SHELL := /bin/bash
FLOW_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
FLOW_ROOT := $(abspath $(dir $(FLOW_MK))/..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)
# The platform holds sizing to cells of one footprint, which leaves repair few stronger cells on this
# kit. Its setting overrides the design's, so this one is given on the command line.
FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) MATCH_CELL_FOOTPRINT=0
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tsa/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/tsa/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/tsa/base
FLOW_PLAN = $(FLOW_WORK)/floorplan/tsa_floorplan.tcl
SYNTH_ODB = $(FLOW_RESULTS)/1_synth.odb
FLOORPLAN_ODB = $(FLOW_RESULTS)/2_floorplan.odb
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

FLOW_RTL = $(FLOW_ROOT)/design.json $(addprefix $(FLOW_ROOT)/,$(shell $(FLOW_PYTHON) \
	$(FLOW_ROOT)/flow/design_files.py files $(FLOW_ROOT)/design.json))
FLOW_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef)
FLOW_SDCS = $(addprefix $(FLOW_ROOT)/constraints/,tsa_flow.sdc tsa_func.sdc tsa_shift.sdc tsa_mbist.sdc)
FLOW_CONSTRAINTS = $(FLOW_SDCS) $(wildcard $(FLOW_ROOT)/constraints/*.tcl)
FLOORPLAN_HOOKS = $(addprefix $(FLOW_ROOT)/flow/,floorplan_outline.tcl make_tracks.tcl fastroute.tcl \
	scan_replace.tcl io_pins.tcl macro_place.tcl keepouts.tcl pdn.tcl)
PLACE_HOOKS = $(addprefix $(FLOW_ROOT)/flow/,scan_stitch.tcl post_place.tcl)
FLOW_CHECK = openroad -python -exit $(FLOW_ROOT)/scripts/check_floorplan.py \
	--floorplan $(FLOW_PLAN) --config $(FLOW_ROOT)/flow/config.mk
CI_CASES = $(sort $(wildcard $(FLOW_ROOT)/tests/cases/ci_*))
FLOORPLAN_CASES = $(sort $(wildcard $(FLOW_ROOT)/tests/cases/floorplan_*))

.PHONY: synth floorplan place flow-checks flow-checks-selftest flow-ci check-floorplan \
	check-floorplan-selftest place-image route-image grt-image ir-image cts grt route eco gds

synth: $(SYNTH_ODB)
floorplan: $(FLOORPLAN_ODB)
place: $(PLACED_ODB)

# Synthesize from scratch whenever the RTL or the settings change
# A LANES value given on the command line is not tracked, so give each value a FLOW_WORK of its own.
$(SYNTH_ODB): $(FLOW_RTL) $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/constraints/tsa_flow.sdc
	@echo "flow: synthesis"
	rm -rf $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/clock_period.txt
	$(FLOW_ORFS) synth

# Size the outline from this synthesis and plan macros, pins and straps
$(FLOW_PLAN): $(SYNTH_ODB) $(FLOW_ROOT)/flow/floorplan.py
	@echo "flow: floorplan plan"
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/floorplan.py --stat $(FLOW_REPORTS)/synth_stat.txt \
		--lef $(FLOW_LEFS) --out $(dir $@)

$(FLOORPLAN_ODB): $(SYNTH_ODB) $(FLOW_PLAN) $(FLOORPLAN_HOOKS) $(FLOW_CONSTRAINTS)
	@echo "flow: floorplan"
	$(FLOW_ORFS) do-floorplan

$(PLACED_ODB): $(FLOORPLAN_ODB) $(PLACE_HOOKS)
	@echo "flow: placement"
	$(FLOW_ORFS) do-place

# Build the clock tree, route and stream out
# These stages start from the database already in FLOW_WORK, since a change to config.mk would
# otherwise take the whole flow back to synthesis.
cts:
	@test -f $(PLACED_ODB) || { echo "flow: no placed database in $(FLOW_WORK)"; exit 1; }
	@echo "flow: clock tree"
	$(FLOW_ORFS) do-cts

# Repair at global routing works on the worse half of the failing endpoints only, since it ran for
# over 20 minutes on the rest without gain; the routed design is repaired by ECO.
GRT_TNS_END_PERCENT ?= 50

grt:
	@test -f $(FLOW_RESULTS)/4_cts.odb || { echo "flow: no clock tree in $(FLOW_WORK)"; exit 1; }
	@echo "flow: global routing"
	$(FLOW_ORFS) do-grt TNS_END_PERCENT=$(GRT_TNS_END_PERCENT)

route:
	@test -f $(FLOW_RESULTS)/5_1_grt.odb || { echo "flow: no global routing in $(FLOW_WORK)"; exit 1; }
	@echo "flow: detailed routing and fill cells"
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Repair slew, load, setup and hold on the routed database, then route the block again from its
# guides. The database before the ECO is kept as 5_route_pre_eco.odb.
# A timing round repairs setup with 0.1 ns to spare, since the reroute after it moves a path by more
# than the first round's margin (runs/33_clock_branches.rst).
ECO_SETUP_MARGIN ?= $(if $(filter timing,$(ECO_EDITS)),0.10,0.03)
# Hold is repaired with 0.1 ns to spare, since the reroute that follows moves clock and data wires
# alike. In run 31 one scan input went from at least +0.03 ns before the reroute to -0.07 ns after.
ECO_HOLD_MARGIN ?= 0.10
# The ECO adds the typical corner, where the SRAMs need their longest hold (0.54 ns). In run 28,
# chip_seq_bank0 A_DIN missed hold by 17 ps there alone.
ECO_CORNERS = slow fast typ
# Wires taken off before the reroute: all, or touched (the nets on changed cells, SRAMs and ports)
# touched failed in run 45's fourth round: the detailed router read back the routed block's wires with
# 554,412 violations (shorts, min-area and spacing on Metal2 to Metal5), since the ECO session's own
# extraction had rewritten them. With the extraction in a session of its own (flow/eco_extract.tcl),
# run 59 read them back clean (504 violations, none after six passes), but the router's repair passes
# cut segments out of nets that the ECO had not touched: delaynet_57_clk lost an 84 um Metal4 and a
# 102 um Metal5 segment, an open (runs/23_touched_reroute.rst).
# So all stays the flow's setting.
ECO_REROUTE ?= all
# Routes again after a reroute that left violations, each over the nets within this many um of one
ECO_RETRY_RADII ?= 0 2 10

# The edits of a round: all (clock window, loads, slew, timing, hold), or timing alone (useful skew,
# sizing, setup buffers and hold) for a later round on a block that holds its window and loads
ECO_EDITS ?= all

eco:
	@test -f $(FLOW_RESULTS)/5_route.odb || { echo "flow: no routed database in $(FLOW_WORK)"; exit 1; }
	@echo "flow: ECO on the routed database"
	set -o pipefail; $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
		CORNERS="$(ECO_CORNERS)" > $(FLOW_LOGS)/5_4_eco_extract.out 2>&1
	@grep "^eco_extract:" $(FLOW_LOGS)/5_4_eco_extract.out
	set -o pipefail; $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		TSA_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) TSA_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) TSA_ECO_REROUTE=$(ECO_REROUTE) TSA_ECO_EDITS=$(ECO_EDITS) \
		TSA_ECO_RETRY_RADII="$(ECO_RETRY_RADII)" CORNERS="$(ECO_CORNERS)" \
		> $(FLOW_LOGS)/5_4_eco.out 2>&1
	@grep "^eco:" $(FLOW_LOGS)/5_4_eco.out

gds:
	@test -f $(FLOW_RESULTS)/5_route.odb || { echo "flow: no routed database in $(FLOW_WORK)"; exit 1; }
	@echo "flow: metal fill, final report and GDS"
	$(FLOW_ORFS) do-finish
	$(FLOW_ORFS) do-gds

# Hold the placed design to its floorplan and scan targets
check-floorplan: $(PLACED_ODB)
	$(FLOW_CHECK) --db $(PLACED_ODB)

# Show the floorplan check failing on each bad case
check-floorplan-selftest: $(PLACED_ODB)
	@for case in $(FLOORPLAN_CASES); do \
		echo "check-floorplan-selftest: $$(basename $$case)"; \
		$(FLOW_CHECK) --db $(PLACED_ODB) --case $$case || { \
			echo "check-floorplan-selftest: $$(basename $$case) was not caught as the case expects"; \
			exit 1; }; \
	done; \
	echo "check-floorplan-selftest: every bad case was caught"

# Hold the placed design to its constraints, macros and supplies, one session for each mode
# The four sessions run side by side on two threads each.
flow-checks: $(PLACED_ODB)
	@pids=""; \
	for sdc in $(FLOW_SDCS); do \
		mode=$$(basename $$sdc .sdc); \
		first=$$([ $$sdc = $(firstword $(FLOW_SDCS)) ] && echo 1 || echo 0); \
		echo "flow: checks on the placed design with $$mode"; \
		$(FLOW_ORFS) NUM_CORES=2 run RUN_SCRIPT=$(FLOW_ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$$mode \
			TSA_CI_DB=$(PLACED_ODB) TSA_CI_SDC=$$sdc TSA_CI_LAYOUT=$$first TSA_CI_TIMING=1 \
			TSA_CI_CASE= TSA_CI_REPORTS=$(FLOW_REPORTS) TSA_FLOORPLAN=$(FLOW_PLAN) \
			> $(FLOW_LOGS)/ci_$$mode.out 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for sdc in $(FLOW_SDCS); do \
		mode=$$(basename $$sdc .sdc); \
		grep "ci_checks.tcl" $(FLOW_LOGS)/ci_$$mode.out || { echo "flow: no result for $$mode"; status=1; }; \
	done; \
	exit $$status

# Show each placed design check failing on its bad input
flow-checks-selftest: $(PLACED_ODB)
	@for case in $(CI_CASES); do \
		name=$$(basename $$case); \
		sdc=$$(ls $$case/*.sdc 2>/dev/null || echo $(firstword $(FLOW_SDCS))); \
		echo "flow-checks-selftest: $$name"; \
		mkdir -p $(FLOW_WORK)/selftest/$$name; \
		if $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=selftest_$$name \
			TSA_CI_DB=$(PLACED_ODB) TSA_CI_SDC=$$sdc TSA_CI_LAYOUT=1 TSA_CI_TIMING=0 \
			TSA_CI_CASE=$$(ls $$case/case.tcl 2>/dev/null) TSA_CI_REPORTS=$(FLOW_WORK)/selftest/$$name \
			TSA_FLOORPLAN=$(FLOW_PLAN) > $(FLOW_WORK)/selftest/$$name/ci_checks.log 2>&1; then \
			echo "flow-checks-selftest: $$name passed the checks, which must fail on it"; exit 1; \
		fi; \
		if ! grep -q -f $$case/expect $(FLOW_WORK)/selftest/$$name/ci_checks.log; then \
			echo "flow-checks-selftest: $$name failed without the expected message"; \
			cat $$case/expect; exit 1; \
		fi; \
		grep "ci_checks.tcl: FAIL" $(FLOW_WORK)/selftest/$$name/ci_checks.log | head -3; \
	done; \
	echo "flow-checks-selftest: every bad input was caught"

# Run from a clean start through placement, then check
flow-ci:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects \
		$(FLOW_WORK)/floorplan $(FLOW_WORK)/selftest
	$(MAKE) --no-print-directory -f $(FLOW_MK) place
	$(MAKE) --no-print-directory -f $(FLOW_MK) flow-checks

# Draw the routed design
route-image:
	@test -f $(FLOW_RESULTS)/6_final.odb || { echo "flow: no final database in $(FLOW_WORK)"; exit 1; }
	@mkdir -p $(FLOW_ROOT)/runs
	TSA_IMAGE_DB=$(FLOW_RESULTS)/6_final.odb TSA_IMAGE=$(FLOW_ROOT)/runs/route_layout.png \
		TSA_IMAGE_VIEW=route_image_view.tcl QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit $(FLOW_ROOT)/flow/layout_image.tcl

# Draw the global-route congestion of the globally routed design
grt-image:
	@test -f $(FLOW_RESULTS)/5_1_grt.odb || { echo "flow: no globally routed database in $(FLOW_WORK)"; exit 1; }
	@mkdir -p $(FLOW_ROOT)/runs
	TSA_IMAGE_DB=$(FLOW_RESULTS)/5_1_grt.odb TSA_IMAGE=$(FLOW_ROOT)/runs/congestion.png \
		TSA_IMAGE_THREADS=$(FLOW_THREADS) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_ROOT)/flow/congestion_image.tcl

# Draw the placed design
place-image: $(PLACED_ODB)
	@mkdir -p $(FLOW_ROOT)/runs
	TSA_IMAGE_DB=$(PLACED_ODB) TSA_IMAGE=$(FLOW_ROOT)/runs/place_layout.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit $(FLOW_ROOT)/flow/layout_image.tcl

# Draw the static IR drop of both rails from a sign-off run's IR analysis
IR_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/full
ir-image:
	@mkdir -p $(FLOW_ROOT)/runs
	$(or $(PYTHON),python3) $(FLOW_ROOT)/scripts/ir_map.py --signoff $(IR_SIGNOFF) --out $(FLOW_ROOT)/runs/ir_map.png
