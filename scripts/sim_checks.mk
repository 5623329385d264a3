# Scan and reset simulation checks

SIM_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
SIM_ROOT := $(abspath $(dir $(SIM_MK))/..)
SIM_PYTHON ?= $(or $(PYTHON),python3)
SIM_WORK ?= $(SIM_ROOT)/build/simchk
SIM_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SIM_CHECK_scan = $(SIM_PYTHON) $(SIM_ROOT)/scripts/scan_flush.py --netlist $(SIM_NETLIST)
SIM_CHECK_reset = $(SIM_PYTHON) $(SIM_ROOT)/scripts/reset_sim.py --rtl --netlist $(SIM_NETLIST)
SIM_CASES_scan = $(sort $(dir $(wildcard $(SIM_ROOT)/tests/cases/scan_*/case.json)))
SIM_CASES_reset = $(sort $(dir $(wildcard $(SIM_ROOT)/tests/cases/reset_*/case.json)))

.PHONY: check-scan check-scan-selftest check-reset check-reset-selftest

# Shift a pattern through every chain of the netlist
check-scan:
	$(SIM_CHECK_scan) --work $(SIM_WORK)/scan

# Four-state reset of the RTL and the netlist
check-reset:
	$(SIM_CHECK_reset) --work $(SIM_WORK)/reset

# Show each check failing on its bad cases
# Every case must fail, and with the message in its expect file.
check-scan-selftest check-reset-selftest: check-%-selftest:
	@test -n "$(SIM_CASES_$*)" || { echo "check-$*-selftest: no cases"; exit 1; }
	@mkdir -p $(SIM_WORK)/selftest
	@for case in $(SIM_CASES_$*); do \
		name=$$(basename $$case); \
		log=$(SIM_WORK)/selftest/$$name.log; \
		echo "check-$*-selftest: $$name"; \
		if $(SIM_CHECK_$*) --work $(SIM_WORK)/selftest/$$name \
			--case $$case > $$log 2>&1; then \
			echo "check-$*-selftest: $$name passed the check, which must fail on it"; exit 1; \
		fi; \
		if ! grep -q -E -f $$case/expect $$log; then \
			echo "check-$*-selftest: $$name failed without the expected message, see $$log"; \
			cat $$case/expect; exit 1; \
		fi; \
		grep ": FAIL" $$log | head -3; \
	done; \
	echo "check-$*-selftest: every bad case was caught"
