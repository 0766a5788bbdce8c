# the project's own checks of what signoff does not measure
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
OWN_RESULTS ?= build/flow/results/asap7/anchovy_arc/eco
OWN_ODB ?= $(OWN_RESULTS)/6_final.odb
OWN_SYNTH_ODB ?= build/flow/results/asap7/anchovy_arc/base/1_synth.odb
OWN_SPEF_DIR ?= build/signoff/anchovy_arc/parasitics
OWN_WORK ?= build/own_checks
OWN_THREADS ?= 4
# OWN_STAGE = placed times a placed database with ideal clocks and estimated wires, for trials only
OWN_STAGE ?=

OWN_PYTHON = $(OPENROAD) -python -exit -no_init -no_splash -threads $(OWN_THREADS)
own_flow_setting = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk print-$(1) | sed -n 's/^$(1): //p')
# one session a corner
OWN_TIMING_CORNER = FLOW_HOME=$(FLOW_HOME) SPEF_DIR=$(OWN_SPEF_DIR) STAGE=$(OWN_STAGE) \
	$(OPENROAD) -exit -no_init -no_splash -threads $(OWN_THREADS) scripts/shift_free_timing.tcl
OWN_TIMING = CORNER=SS LIBS='$(call own_flow_setting,SLOW_LIB_FILES)' $(OWN_TIMING_CORNER); slow=$$?; \
	CORNER=FF LIBS='$(call own_flow_setting,FAST_LIB_FILES)' $(OWN_TIMING_CORNER); fast=$$?; \
	[ $$slow -eq 0 ] && [ $$fast -eq 0 ]

.PHONY: own-checks own-scan-shift own-four-state own-layout own-shift-timing own-drop own-checks-faults
own-checks: own-scan-shift own-four-state own-layout own-shift-timing own-drop

own-scan-shift:
	$(OWN_PYTHON) scripts/scan_shift.py $(OWN_ODB) --work $(OWN_WORK)/scan_shift

own-four-state:
	$(OWN_PYTHON) scripts/four_state.py --rtl --work $(OWN_WORK)/four_state_rtl
	$(OWN_PYTHON) scripts/four_state.py --odb $(OWN_ODB) --work $(OWN_WORK)/four_state

# static drop at TT with the feed points of signoff/power_sources.toml and the workload's activity, standing in for
# sign-off's drop analysis
OWN_NETLIST ?= $(OWN_RESULTS)/6_final.v
OWN_ACTIVITY = $(OWN_WORK)/drop/activity.tcl
OWN_DROP = LIBS='$(call own_flow_setting,TC_NLDM_LIB_FILES) $(call own_flow_setting,MACRO_LIBS) views/fe_phy_tt.lib' \
	SPEF=$(OWN_SPEF_DIR)/TT.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ACTIVITY=$(OWN_ACTIVITY) \
	$(OPENROAD) -exit -no_init -no_splash -threads $(OWN_THREADS) scripts/drop_check.tcl
$(OWN_ACTIVITY): $(OWN_NETLIST)
	@mkdir -p $(@D)
	python3 scripts/workload_activity.py --netlist $< --work $(OWN_WORK)/activity --out $@ --cores $(OWN_THREADS)
own-drop: $(OWN_ACTIVITY)
	ODB=$(OWN_ODB) REPORTS=$(OWN_WORK)/drop $(OWN_DROP)

own-layout:
	$(OWN_PYTHON) scripts/check_layout.py $(OWN_ODB) --synth $(OWN_SYNTH_ODB)

own-shift-timing:
	@echo "shift-mode timing of $(OWN_ODB) with scan_en free, at SS and FF"
	@export ODB=$(OWN_ODB) REPORTS=$(OWN_WORK)/shift_timing; $(OWN_TIMING)

# Each check must fail on each fault that tests/cases/own_faults.py plants in a copy of the database,
# with the line that the fault names.
OWN_FAULT_RUNS = \
	scan_enable_cut:scan_shift chain_open:scan_shift phy_reset_free:scan_shift \
	out_valid_open:four_state \
	slvt_swap:layout keepout_cell:layout keepout_wire:layout reserved_track:layout vdda_touch:layout \
	mesh_over_phy:layout m8_near_bar:layout pin_side:layout \
	unclocked_flop:timing m8_vias_east:drop
OWN_FAULTS = $(OWN_WORK)/faults
own-checks-faults: $(OWN_ACTIVITY)
	@mkdir -p $(OWN_FAULTS)
	@for run in $(OWN_FAULT_RUNS); do \
		fault=$${run%%:*}; check=$${run##*:}; odb=$(OWN_FAULTS)/$$fault.odb; log=$(OWN_FAULTS)/$$fault.log; \
		$(OWN_PYTHON) tests/cases/own_faults.py $(OWN_ODB) $$fault $$odb > $$log 2>&1 || \
			{ echo "fault $$fault could not be made, see $$log"; exit 1; }; \
		case $$check in \
		scan_shift) $(OWN_PYTHON) scripts/scan_shift.py $$odb --work $(OWN_FAULTS)/$$fault >> $$log 2>&1;; \
		four_state) $(OWN_PYTHON) scripts/four_state.py --odb $$odb --work $(OWN_FAULTS)/$$fault >> $$log 2>&1;; \
		layout) $(OWN_PYTHON) scripts/check_layout.py $$odb >> $$log 2>&1;; \
		timing) (export ODB=$$odb REPORTS=$(OWN_FAULTS)/$$fault; $(OWN_TIMING)) >> $$log 2>&1;; \
		drop) mkdir -p $(OWN_FAULTS)/$$fault; ODB=$$odb REPORTS=$(OWN_FAULTS)/$$fault $(OWN_DROP) >> $$log 2>&1;; \
		*) echo "no check named $$check"; exit 1;; \
		esac; \
		if [ $$? -eq 0 ]; then \
			echo "$$check passed the fault $$fault, see $$log"; exit 1; \
		elif ! grep '^FAIL' $$log | grep -q -F -f $(OWN_FAULTS)/$$fault.expect; then \
			echo "$$check failed on $$fault without the line '$$(cat $(OWN_FAULTS)/$$fault.expect)', see $$log"; exit 1; \
		else \
			echo "$$check rejects $$fault: $$(grep '^FAIL' $$log | grep -m1 -F -f $(OWN_FAULTS)/$$fault.expect)"; \
		fi; \
	done
	@log=$(OWN_FAULTS)/renamed_flops.log; \
	sed -E 's/^( SDF[A-Za-z0-9_]+ )\\/\1\\renamed_/' $(OWN_NETLIST) > $(OWN_FAULTS)/renamed_flops.v; \
	if python3 scripts/workload_activity.py --netlist $(OWN_FAULTS)/renamed_flops.v --coverage $(OWN_WORK)/activity/coverage.dat \
		--work $(OWN_FAULTS)/renamed_flops --out $(OWN_FAULTS)/renamed_flops.tcl > $$log 2>&1; then \
		echo "workload activity passed the fault renamed_flops, see $$log"; exit 1; \
	elif ! grep -q '^FAIL: only' $$log; then \
		echo "workload activity failed on renamed_flops without the line 'FAIL: only', see $$log"; exit 1; \
	else \
		echo "workload activity rejects renamed_flops: $$(grep -m1 '^FAIL: only' $$log)"; \
	fi
