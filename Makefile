# Sunyani-TSA build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/tsa.toml
JOBS ?= 8

.PHONY: all ci ci-bench ci-flow model-test cases cases-check spef-split-selftest bench mutants coverage early check-floorplan check-synth check-synth-selftest signoff signoff-checks clean \
	equiv-scheduler equiv-scheduler-selftest

all: place

# Model and vectors
model-test:
	$(PYTHON) tests/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py --out tests/cases

cases-check:
	rm -rf build/cases-check && mkdir -p build/cases-check
	$(PYTHON) tests/gen_cases.py --out build/cases-check
	diff -r -x '*.md' -x 'floorplan_*' -x 'ci_*' -x 'scan_*' -x 'reset_*' -x 'phys_*' -x 'equiv_*' -x 'compare_*' -x 'handoff_*' -x 'sdf_*' -x 'spef_*' -x 'synth_*' build/cases-check tests/cases

# The ECO's split-net reading (flow/spef_split.py) on its bad case: it must name the split net alone,
# and fail on the same file cut short
spef-split-selftest:
	@mkdir -p build
	@out=$$($(PYTHON) flow/spef_split.py tests/cases/spef_split_bad/case.spef | sed 's/ in .*//'); \
	if [ "$$out" != "$$(cat tests/cases/spef_split_bad/expect)" ]; then \
		echo "spef-split-selftest: spef_split.py read the bad case as:"; echo "$$out"; exit 1; \
	fi; \
	head -40 tests/cases/spef_split_bad/case.spef > build/spef_split_cut.spef; \
	if $(PYTHON) flow/spef_split.py build/spef_split_cut.spef; then \
		echo "spef-split-selftest: spef_split.py passed a file cut short inside a net"; exit 1; \
	fi; \
	echo "spef-split-selftest: the split net was named, and the file cut short failed"

# Scheduler equivalence with the RTL before commit 6198936, and its bad case, which the proof must fail on
EQUIV_WORK ?= $(CURDIR)/build

equiv-scheduler:
	WORK=$(EQUIV_WORK)/equiv_scheduler scripts/equiv_scheduler.sh

equiv-scheduler-selftest:
	@mkdir -p $(EQUIV_WORK)
	@log=$(EQUIV_WORK)/equiv_scheduler_bad.log; \
	if WORK=$(EQUIV_WORK)/equiv_scheduler_bad scripts/equiv_scheduler.sh tests/cases/equiv_scheduler_bad > $$log 2>&1; then \
		echo "equiv-scheduler-selftest: equiv_scheduler_bad passed the proof, which must fail on it"; exit 1; \
	fi; \
	if ! grep -q -F -f tests/cases/equiv_scheduler_bad/expect $$log; then \
		echo "equiv-scheduler-selftest: equiv_scheduler_bad failed without the expected message, see $$log"; exit 1; \
	fi; \
	grep "FAIL" $$log | head -3; \
	echo "equiv-scheduler-selftest: the bad case was caught"

# Sign-off checks on the sources
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only lock,design,coverage -j $(JOBS) --out build/signoff/coverage

include flow/flow.mk
include scripts/sim_checks.mk
include scripts/layout_checks.mk
include flow/handoff.mk

# Early sign-off on the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j 4 --out build/signoff/early

# The layout's synthesized netlist against a fresh synthesis of the current RTL
# It stands in for the sign-off's rtl check while that check is open (signoff/pending), together with
# the sign-off's equiv check, which proves the final netlist equal to the synthesized one.
SYNTH_CHECK_WORK = $(CURDIR)/build/synthchk
SYNTH_CHECK = $(FLOW_PYTHON) scripts/check_synth_current.py --layout $(FLOW_RESULTS)/1_2_yosys.v

check-synth:
	rm -rf $(SYNTH_CHECK_WORK)/flow
	$(MAKE) --no-print-directory synth FLOW_WORK=$(SYNTH_CHECK_WORK)/flow > $(SYNTH_CHECK_WORK).log 2>&1 || \
		{ tail -20 $(SYNTH_CHECK_WORK).log; echo "check-synth: synthesis failed"; exit 1; }
	$(SYNTH_CHECK) --fresh $(SYNTH_CHECK_WORK)/flow/results/ihp-sg13g2/tsa/base/1_2_yosys.v

# Show the check passing on the layout's own netlist and failing on its bad case
check-synth-selftest:
	@mkdir -p $(SYNTH_CHECK_WORK)
	@$(SYNTH_CHECK) --fresh $(FLOW_RESULTS)/1_2_yosys.v > $(SYNTH_CHECK_WORK)/selftest_same.log 2>&1 || \
		{ cat $(SYNTH_CHECK_WORK)/selftest_same.log; echo "check-synth-selftest: a netlist differs from itself"; exit 1; }
	@for case in tests/cases/synth_current_*; do \
		name=$$(basename $$case); log=$(SYNTH_CHECK_WORK)/selftest_$$name.log; \
		echo "check-synth-selftest: $$name"; \
		if $(SYNTH_CHECK) --fresh $(FLOW_RESULTS)/1_2_yosys.v --case $$case > $$log 2>&1; then \
			echo "check-synth-selftest: $$name passed, so the check missed it"; exit 1; \
		fi; \
		grep -q -F -f $$case/expect $$log || \
			{ cat $$log; echo "check-synth-selftest: $$name failed without the expected message"; exit 1; }; \
		grep ": FAIL" $$log; \
	done; \
	echo "check-synth-selftest: every bad case was caught"

# Continuous integration
# The mutants (4 jobs) and the flow (8 threads) run side by side to keep CI near 20 minutes.
ci: model-test cases-check spef-split-selftest
	$(MAKE) --no-print-directory -j 2 ci-bench ci-flow

ci-bench:
	$(MAKE) --no-print-directory mutants JOBS=4
	$(MAKE) --no-print-directory coverage JOBS=4

ci-flow:
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory early check-floorplan check-synth-selftest check-antenna-selftest

# Whole build and sign-off from a clean start, outside CI
# Every check runs even after a failure, and the target fails if any did.
# The checks run side by side once the flow has finished, so most cores are free by then.
# The hand-off views need the sign-off's extraction, so it runs once ahead of the views and again in
# the whole run, where the rebuilt check compares them with the committed ones.
SIGNOFF_JOBS ?= 8
# Two ECO rounds: the first with all of its edits, each later one with its timing edits alone
# (flow/eco.tcl), which leaves the database as it is when it finds nothing to mend. Each round that
# edits routes the whole block again from its guides (about 45 minutes on twelve threads).
# A round's reroute can leave a path that its estimate had met (runs/33_clock_branches.rst).
# ECO_ROUNDS=N runs more.
ECO_ROUNDS ?= 2
OWN_CHECKS = check-scan check-reset check-clock check-trunk check-current check-outline check-synth \
	check-diodes check-antenna

signoff:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects \
		$(FLOW_WORK)/floorplan
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory cts
	$(MAKE) --no-print-directory grt
	$(MAKE) --no-print-directory route
	rm -f $(FLOW_WORK)/eco_failed
	for round in $$(seq $(ECO_ROUNDS)); do \
		$(MAKE) --no-print-directory eco ECO_EDITS=$$(test $$round -eq 1 && echo all || echo timing) || { touch $(FLOW_WORK)/eco_failed; \
			echo "signoff: ECO round $$round failed, so the GDS is of the routed database before it"; break; }; \
	done
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory signoff-checks

# The checks of make signoff on the GDS and database already in build/flow
signoff-checks:
	@status=0; \
	test ! -f $(FLOW_WORK)/eco_failed || status=1; \
	$(SIGNOFF) run $(CONFIG) -D results=$(FLOW_RESULTS) --only parasitics -j 4 --out build/signoff/parasitics \
		|| status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_PARASITICS=$(CURDIR)/build/signoff/parasitics/parasitics \
		HANDOFF_JOBS=6 || status=1; \
	$(SIGNOFF) run $(CONFIG) -D results=$(FLOW_RESULTS) -j $(SIGNOFF_JOBS) --out build/signoff/full || status=1; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf build/*
