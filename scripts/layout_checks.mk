# Layout checks

LAYOUT_WORK ?= $(FLOW_ROOT)/build/physchk
FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
# The clock is judged on the sign-off run's own extraction at each corner, maximum and minimum RC.
SIGNOFF_OUT ?= $(FLOW_ROOT)/build/signoff/full
SIGNOFF_IR ?= $(SIGNOFF_OUT)/ir
CLOCK_SPEF_SLOW ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
CLOCK_SPEF_FAST ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
CLOCK_SDC ?= $(FLOW_ROOT)/constraints/tsa_func.sdc
TRUNK_CLOCKS ?= clk tck
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
LAYOUT_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
CLOCK_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(addsuffix _slow_1p08V_125C.lib,$(LAYOUT_SRAMS))
CLOCK_FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(addsuffix _fast_1p32V_m55C.lib,$(LAYOUT_SRAMS))

# A run that hangs fails like any other.
LAYOUT_RUN = timeout 3600 openroad -python -exit -threads 2
CLOCK_CHECK = $(LAYOUT_RUN) $(FLOW_ROOT)/scripts/check_clock.py --db $(FINAL_ODB) --sdc $(CLOCK_SDC)
CLOCK_SLOW = $(CLOCK_CHECK) --corner slow --spef $(CLOCK_SPEF_SLOW) --liberty $(CLOCK_SLOW_LIBS)
CLOCK_FAST = $(CLOCK_CHECK) --corner fast --spef $(CLOCK_SPEF_FAST) --liberty $(CLOCK_FAST_LIBS) --report-only
TRUNK_CHECK = $(LAYOUT_RUN) $(FLOW_ROOT)/scripts/check_trunk.py --db $(FINAL_ODB) --clocks $(TRUNK_CLOCKS)
CURRENT_CHECK = $(LAYOUT_RUN) $(FLOW_ROOT)/scripts/check_current.py --db $(FINAL_ODB) --lef $(TECH_LEF) \
	--ir $(SIGNOFF_IR)
OUTLINE_CHECK = $(LAYOUT_RUN) $(FLOW_ROOT)/scripts/check_outline.py --db $(FINAL_ODB) --floorplan $(FLOW_PLAN)
DIODE_CHECK = $(LAYOUT_RUN) $(FLOW_ROOT)/scripts/check_diodes.py --db $(FINAL_ODB)
FINAL_GDS ?= $(FLOW_RESULTS)/6_final.gds
# The strict antenna deck takes about half an hour on the whole GDS.
ANTENNA_CHECK = timeout 5400 openroad -python -exit -threads 2 $(FLOW_ROOT)/scripts/antenna_strict.py \
	--gds $(FINAL_GDS) --db $(FINAL_ODB) --out $(LAYOUT_WORK)/antenna --threads 4
ANTENNA_CASE = $(FLOW_ROOT)/tests/cases/phys_antenna_late_diode
ANTENNA_CASE_RUN = timeout 600 $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/antenna_strict.py --top antenna_case --threads 1

.PHONY: layout-checks check-clock check-trunk check-current check-outline check-diodes check-antenna \
	layout-checks-selftest check-clock-selftest check-trunk-selftest check-current-selftest \
	check-outline-selftest check-diodes-selftest check-antenna-selftest

layout-checks: check-clock check-trunk check-current check-outline check-diodes check-antenna
layout-checks-selftest: check-clock-selftest check-trunk-selftest check-current-selftest check-outline-selftest \
	check-diodes-selftest check-antenna-selftest

# Run one check with its log in LAYOUT_WORK: name, command
define layout_check
	@mkdir -p $(LAYOUT_WORK)
	@start=$$SECONDS; \
	$(2) 2>&1 | tee $(LAYOUT_WORK)/$(1).log; \
	status=$${PIPESTATUS[0]}; \
	echo "check-$(1): $$((SECONDS - start)) s, log in $(LAYOUT_WORK)/$(1).log"; \
	exit $$status
endef

# Show a check failing on each of its bad cases: name, command
# Each case must fail with its expected message, which the unchanged design must not give.
define layout_selftest
	@mkdir -p $(LAYOUT_WORK)/selftest
	@start=$$SECONDS; \
	echo "check-$(1)-selftest: the unchanged design"; \
	$(2) > $(LAYOUT_WORK)/selftest/$(1).log 2>&1; \
	echo "check-$(1)-selftest: exit status $$? on the unchanged design"; \
	for case in $(sort $(wildcard $(FLOW_ROOT)/tests/cases/phys_$(1)_*)); do \
		name=$$(basename $$case); \
		log=$(LAYOUT_WORK)/selftest/$$name.log; \
		echo "check-$(1)-selftest: $$name"; \
		if $(2) --case $$case > $$log 2>&1; then \
			echo "check-$(1)-selftest: $$name passed, so the check missed it"; exit 1; \
		fi; \
		if ! grep -E -f $$case/expect $$log; then \
			echo "check-$(1)-selftest: $$name failed without the expected message, see $$log"; exit 1; \
		fi; \
		if grep -q -E -f $$case/expect $(LAYOUT_WORK)/selftest/$(1).log; then \
			echo "check-$(1)-selftest: the unchanged design gives the same message, so $$name shows nothing"; \
			exit 1; \
		fi; \
	done; \
	echo "check-$(1)-selftest: every bad case was caught, $$((SECONDS - start)) s"
endef

# Clock insertion and skew, the fast corner reported and the slow one judged
check-clock:
	$(call layout_check,clock-fast,$(CLOCK_FAST))
	$(call layout_check,clock-slow,$(CLOCK_SLOW))

check-clock-selftest:
	$(call layout_selftest,clock,$(CLOCK_SLOW))

# Clock trunk rule, width, layers and spacing
check-trunk:
	$(call layout_check,trunk,$(TRUNK_CHECK) --report $(LAYOUT_WORK)/trunk_nets.tsv)

check-trunk-selftest:
	$(call layout_selftest,trunk,$(TRUNK_CHECK))

# Supply current density from signoff's currents
check-current:
	$(call layout_check,current,$(CURRENT_CHECK))

check-current-selftest:
	$(call layout_selftest,current,$(CURRENT_CHECK))

# Utilization and outline against the floorplan
check-outline:
	$(call layout_check,outline,$(OUTLINE_CHECK))

check-outline-selftest:
	$(call layout_selftest,outline,$(OUTLINE_CHECK))

# Antenna diodes at the SRAM inputs and at the cell inputs that SRAMs drive (flow/macro_diodes.tcl)
check-diodes:
	$(call layout_check,diodes,$(DIODE_CHECK))

check-diodes-selftest:
	$(call layout_selftest,diodes,$(DIODE_CHECK))

# Antenna ratios on the GDS, SRAMs included, under the strict reading of the kit's deck
check-antenna:
	$(call layout_check,antenna,$(ANTENNA_CHECK))

# The strict reading on a small layout whose diffusion joins its gate on Metal1 (must pass) and only
# through Metal3 (must fail, which the kit's own deck passes)
check-antenna-selftest:
	@mkdir -p $(LAYOUT_WORK)/selftest/antenna
	@start=$$SECONDS; work=$(LAYOUT_WORK)/selftest/antenna; \
	$(FLOW_PYTHON) $(ANTENNA_CASE)/layout.py $$work/joined.gds || exit 1; \
	$(FLOW_PYTHON) $(ANTENNA_CASE)/layout.py $$work/late.gds --late || exit 1; \
	echo "check-antenna-selftest: diffusion joined on Metal1"; \
	$(ANTENNA_CASE_RUN) --gds $$work/joined.gds --out $$work/joined > $$work/joined.log 2>&1 || \
		{ cat $$work/joined.log; echo "check-antenna-selftest: the good layout failed"; exit 1; }; \
	echo "check-antenna-selftest: diffusion joined through Metal3 only"; \
	if $(ANTENNA_CASE_RUN) --gds $$work/late.gds --out $$work/late > $$work/late.log 2>&1; then \
		cat $$work/late.log; echo "check-antenna-selftest: the late join passed, so the check missed it"; exit 1; \
	fi; \
	grep -E -f $(ANTENNA_CASE)/expect $$work/late.log || \
		{ cat $$work/late.log; echo "check-antenna-selftest: failed without the expected message"; exit 1; }; \
	echo "check-antenna-selftest: the bad layout was caught, $$((SECONDS - start)) s"
