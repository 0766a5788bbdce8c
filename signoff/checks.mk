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

.PHONY: own-checks own-scan-shift own-four-state own-layout own-shift-timing own-phy-currents own-checks-faults
own-checks: own-scan-shift own-four-state own-layout own-shift-timing own-phy-currents

own-scan-shift:
	$(OWN_PYTHON) scripts/scan_shift.py $(OWN_ODB) --work $(OWN_WORK)/scan_shift

own-four-state:
	$(OWN_PYTHON) scripts/four_state.py --rtl --work $(OWN_WORK)/four_state_rtl
	$(OWN_PYTHON) scripts/four_state.py --odb $(OWN_ODB) --work $(OWN_WORK)/four_state

# largest currents over the PHY's straps and bars, from the drop analysis of the whole sign-off run; reported, not
# judged, since the kit gives no current limit
OWN_IR_DIR ?= build/signoff/anchovy_arc/ir
own-phy-currents:
	$(OWN_PYTHON) scripts/phy_currents.py $(OWN_ODB) --ir $(OWN_IR_DIR)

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
	unclocked_flop:timing
OWN_FAULTS = $(OWN_WORK)/faults
own-checks-faults:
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
	@mkdir -p $(OWN_FAULTS)/garbled_current/ir; log=$(OWN_FAULTS)/garbled_current.log; \
	cp $(OWN_IR_DIR)/VDD.current.csv $(OWN_FAULTS)/garbled_current/ir/; \
	sed '3s/,[^,]*$$/,0.1mA/' $(OWN_IR_DIR)/VSS.current.csv > $(OWN_FAULTS)/garbled_current/ir/VSS.current.csv; \
	if $(OWN_PYTHON) scripts/phy_currents.py $(OWN_ODB) --ir $(OWN_FAULTS)/garbled_current/ir > $$log 2>&1; then \
		echo "phy_currents passed the fault garbled_current, see $$log"; exit 1; \
	elif ! grep -q '^FAIL: VSS: line 3 of' $$log; then \
		echo "phy_currents failed on garbled_current without the line 'FAIL: VSS: line 3 of', see $$log"; exit 1; \
	else \
		echo "phy_currents rejects garbled_current: $$(grep -m1 '^FAIL: VSS: line 3 of' $$log)"; \
	fi
