# Hand-off views

HANDOFF_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
HANDOFF_ROOT := $(abspath $(dir $(HANDOFF_MK))/..)
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_PARASITICS ?= $(HANDOFF_ROOT)/build/signoff/full/parasitics
HANDOFF_BUILD ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_VIEWS ?= $(HANDOFF_ROOT)/views
HANDOFF_JOBS ?= 2
HANDOFF_PYTHON ?= $(or $(PYTHON),python3)
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typ fast
HANDOFF_LOGS = $(HANDOFF_BUILD)/logs

# Corners of the sign-off: extraction and cell library, then the SRAMs' nearest
HANDOFF_CORNER_slow = slow_1p08V_125C
HANDOFF_CORNER_typ = typ_1p20V_25C
HANDOFF_CORNER_fast = fast_1p32V_m40C
HANDOFF_SRAM_CORNER_slow = slow_1p08V_125C
HANDOFF_SRAM_CORNER_typ = typ_1p20V_25C
HANDOFF_SRAM_CORNER_fast = fast_1p32V_m55C
HANDOFF_SRAMS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/,RM_IHPSG13_1P_256x64_c2_bm_bist \
	RM_IHPSG13_1P_256x32_c2_bm_bist)
handoff_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(HANDOFF_CORNER_$(1)).lib \
	$(addsuffix _$(HANDOFF_SRAM_CORNER_$(1)).lib,$(HANDOFF_SRAMS))

HANDOFF_DB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_CONSTRAINTS = $(wildcard $(HANDOFF_ROOT)/constraints/*.tcl)
HANDOFF_MODE_SDCS = $(addprefix $(HANDOFF_ROOT)/constraints/,tsa_func.sdc tsa_shift.sdc tsa_mbist.sdc)
HANDOFF_LIBERTY = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),tsa_$(mode)_$(corner).lib))
HANDOFF_COMMITTED = tsa.lef $(HANDOFF_LIBERTY) tsa_integration.sdc
HANDOFF_LARGE = tsa.v tsa_pg.v tsa.gds $(addprefix tsa_,$(addsuffix .spef,$(HANDOFF_CORNERS)))
# A session that hangs fails like any other.
HANDOFF_RUN = timeout 3600

.PHONY: handoff handoff-views handoff-update check-model check-model-selftest

# Build every view, two sessions at a time
# The sign-off's rebuilt check compares these with the committed ones in views/.
handoff:
	@start=$$SECONDS; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(HANDOFF_JOBS) handoff-views && \
	echo "handoff: $$((SECONDS - start)) s"

handoff-views: $(addprefix $(HANDOFF_BUILD)/,$(HANDOFF_COMMITTED) $(HANDOFF_LARGE))
	@cd $(HANDOFF_BUILD) && ls -l $(HANDOFF_COMMITTED) $(HANDOFF_LARGE) | awk '{printf "handoff: %-22s %10.1f kB\n", $$9, $$5 / 1000}'

# Copy the small views into views/ for a commit
handoff-update:
	@mkdir -p $(HANDOFF_VIEWS)
	cp $(addprefix $(HANDOFF_BUILD)/,$(HANDOFF_COMMITTED)) $(HANDOFF_VIEWS)/

# Run one session with its log, printing the script's own lines: log name, command
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(1)"
	@start=$$SECONDS; \
	$(HANDOFF_RUN) $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; \
	status=$$?; \
	grep -E "^handoff_[a-z]+\.(py|tcl):" $(HANDOFF_LOGS)/$(1).log; \
	echo "handoff: $(1) $$((SECONDS - start)) s, log in $(HANDOFF_LOGS)/$(1).log"; \
	if [ $$status -ne 0 ]; then tail -5 $(HANDOFF_LOGS)/$(1).log; exit 1; fi
endef

# Abstract and netlists
$(HANDOFF_BUILD)/tsa.lef $(HANDOFF_BUILD)/tsa.v $(HANDOFF_BUILD)/tsa_pg.v &: $(HANDOFF_DB) \
		$(HANDOFF_ROOT)/flow/handoff_layout.py
	$(call handoff_session,layout,openroad -python -exit -threads 1 $(HANDOFF_ROOT)/flow/handoff_layout.py \
		--db $(HANDOFF_DB) --out $(HANDOFF_BUILD))

# Mode SDC without drivers, for write_timing_model
$(HANDOFF_BUILD)/sdc/tsa_%_model.sdc: $(HANDOFF_ROOT)/constraints/tsa_%.sdc $(HANDOFF_CONSTRAINTS) \
		$(HANDOFF_ROOT)/flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	tclsh $(HANDOFF_ROOT)/flow/handoff_sdc.tcl model $< $@

# Timing model runs and Liberty view of one mode and corner: mode, corner
# Each corner has a session of its own. With several loaded, write_timing_model gives every view
# the slow corner's clock to output.
define handoff_model_rule
$(HANDOFF_BUILD)/model/$(1)_$(2)/block.tsv: $(HANDOFF_DB) $(HANDOFF_PARASITICS)/$(HANDOFF_CORNER_$(2)).spef \
		$(HANDOFF_BUILD)/sdc/tsa_$(1)_model.sdc $(HANDOFF_ROOT)/flow/handoff_model.tcl
	$$(call handoff_session,model_$(1)_$(2),env TSA_HANDOFF_DB=$(HANDOFF_DB) \
		TSA_HANDOFF_SPEF=$(HANDOFF_PARASITICS)/$(HANDOFF_CORNER_$(2)).spef \
		TSA_HANDOFF_LIBS="$(call handoff_libs,$(2))" TSA_HANDOFF_SDC=$(HANDOFF_BUILD)/sdc/tsa_$(1)_model.sdc \
		TSA_HANDOFF_OUT=$(HANDOFF_BUILD)/model/$(1)_$(2) TSA_HANDOFF_LIBRARY=tsa_$(1)_$(2) \
		openroad -no_splash -threads 1 -exit $(HANDOFF_ROOT)/flow/handoff_model.tcl)

$(HANDOFF_BUILD)/tsa_$(1)_$(2).lib: $(HANDOFF_BUILD)/model/$(1)_$(2)/block.tsv $(HANDOFF_ROOT)/flow/handoff_liberty.py
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/flow/handoff_liberty.py --runs $(HANDOFF_BUILD)/model/$(1)_$(2) --out $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_model_rule,$(mode),$(corner)))))

# Parasitics and layout under the hand-off's names
define handoff_spef_rule
$(HANDOFF_BUILD)/tsa_$(1).spef: $(HANDOFF_PARASITICS)/$(HANDOFF_CORNER_$(1)).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_rule,$(corner))))

$(HANDOFF_BUILD)/tsa.gds: $(HANDOFF_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Integration constraints in the chip's terms, and the modes for check_model.py
$(HANDOFF_BUILD)/tsa_integration.sdc $(HANDOFF_BUILD)/tsa_modes.json &: $(HANDOFF_MODE_SDCS) $(HANDOFF_CONSTRAINTS) \
		$(HANDOFF_ROOT)/flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	tclsh $(HANDOFF_ROOT)/flow/handoff_sdc.tcl integration $(HANDOFF_BUILD)/tsa_integration.sdc \
		$(HANDOFF_BUILD)/tsa_modes.json $(HANDOFF_MODE_SDCS)

# Time the committed views against the flat block at every corner
CHECK_MODEL = $(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/check_model.py --netlist $(HANDOFF_BUILD)/tsa.v \
	--spef '$(HANDOFF_BUILD)/tsa_{corner}.spef' --view '$(HANDOFF_VIEWS)/tsa_{mode}_{corner}.lib' \
	--modes $(HANDOFF_BUILD)/tsa_modes.json --jobs $(HANDOFF_JOBS)
CHECK_MODEL_CASES = $(sort $(wildcard $(HANDOFF_ROOT)/tests/cases/handoff_model_*))

check-model:
	@mkdir -p $(HANDOFF_LOGS)
	@start=$$SECONDS; \
	$(CHECK_MODEL) $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(call handoff_libs,$(corner))) \
		$(addprefix --mode ,$(HANDOFF_MODES)) --work $(HANDOFF_BUILD)/check 2>&1 | tee $(HANDOFF_LOGS)/check_model.log; \
	status=$${PIPESTATUS[0]}; \
	echo "check-model: $$((SECONDS - start)) s, log in $(HANDOFF_LOGS)/check_model.log"; \
	exit $$status

# Show the check failing on each bad case, in func at the slow corner
# Each case must fail with the message in its expect file, which the unchanged views must not give.
CHECK_MODEL_SELFTEST = $(CHECK_MODEL) --corner slow $(call handoff_libs,slow) --mode func

check-model-selftest:
	@test -n "$(CHECK_MODEL_CASES)" || { echo "check-model-selftest: no cases"; exit 1; }
	@mkdir -p $(HANDOFF_BUILD)/selftest
	@start=$$SECONDS; \
	echo "check-model-selftest: the unchanged views"; \
	$(CHECK_MODEL_SELFTEST) --work $(HANDOFF_BUILD)/selftest/unchanged > $(HANDOFF_BUILD)/selftest/unchanged.log 2>&1; \
	echo "check-model-selftest: exit status $$? on the unchanged views"; \
	for case in $(CHECK_MODEL_CASES); do \
		name=$$(basename $$case); \
		log=$(HANDOFF_BUILD)/selftest/$$name.log; \
		echo "check-model-selftest: $$name"; \
		if $(CHECK_MODEL_SELFTEST) --work $(HANDOFF_BUILD)/selftest/$$name --case $$case > $$log 2>&1; then \
			echo "check-model-selftest: $$name passed, so the check missed it"; exit 1; \
		fi; \
		if ! grep -E -f $$case/expect $$log; then \
			echo "check-model-selftest: $$name failed without the expected message, see $$log"; exit 1; \
		fi; \
		if grep -q -E -f $$case/expect $(HANDOFF_BUILD)/selftest/unchanged.log; then \
			echo "check-model-selftest: the unchanged views give the same message, so $$name shows nothing"; \
			exit 1; \
		fi; \
	done; \
	echo "check-model-selftest: every bad case was caught, $$((SECONDS - start)) s"
