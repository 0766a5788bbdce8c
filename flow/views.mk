# hand-off views
VIEWS_DIR ?= build/views
# from the ECO's database, which sign-off reads
VIEWS_ODB ?= $(ECO_RESULTS)/6_final.odb
VIEWS_GDS ?= $(ECO_RESULTS)/6_final.gds
VIEWS_SPEF ?= $(ECO_RESULTS)/6_final.spef
VIEWS_DONE ?= $(ECO_STAMPS)/eco.done
VIEWS_INPUTS = $(VIEWS_DONE) scripts/write_views.tcl constraints/flow.sdc

VIEW_FILES = $(addprefix $(VIEWS_DIR)/anchovy_arc,.gds .lef .v _pg.v _func.sdc _shift.sdc \
	$(foreach corner,ss tt ff,_$(corner).lib _$(corner).spef))

# one corner a session
views_libs_ss = $(call flow_setting,SLOW_LIB_FILES)
views_libs_tt = $(call flow_setting,TC_NLDM_LIB_FILES) $(call flow_setting,MACRO_LIBS) views/fe_phy_tt.lib
views_libs_ff = $(call flow_setting,FAST_LIB_FILES)
WRITE_VIEW = ODB=$(VIEWS_ODB) $(OPENROAD) -exit -no_init -no_splash -threads 4 scripts/write_views.tcl

.PHONY: views view-files check-abstract test-check-abstract check-model-arcs test-check-model-arcs views-commit
views: $(VIEW_FILES) check-abstract check-model-arcs

# the files alone, for sign-off's comparison of the committed copies
view-files: $(VIEW_FILES)

# Only one OpenROAD session runs at a time.
.NOTPARALLEL: views

$(VIEWS_DIR)/anchovy_arc.gds: $(VIEWS_DONE)
	@mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/anchovy_arc.lef $(VIEWS_DIR)/anchovy_arc.v $(VIEWS_DIR)/anchovy_arc_pg.v &: $(VIEWS_INPUTS)
	@mkdir -p $(@D)
	VIEW=layout LEF=$(VIEWS_DIR)/anchovy_arc.lef VERILOG=$(VIEWS_DIR)/anchovy_arc.v \
		VERILOG_PG=$(VIEWS_DIR)/anchovy_arc_pg.v $(WRITE_VIEW) > $(VIEWS_DIR)/anchovy_arc_layout.log 2>&1

# The kit's extraction rules hold one corner, so every corner reads the same extraction.
$(VIEWS_DIR)/anchovy_arc_%.spef: $(VIEWS_DONE)
	@mkdir -p $(@D)
	cp $(VIEWS_SPEF) $@

$(VIEWS_DIR)/anchovy_arc_%.sdc: $(VIEWS_INPUTS) constraints/%.sdc constraints/func.sdc $(VIEWS_DIR)/anchovy_arc_ss.spef
	VIEW=constraints LIBS='$(views_libs_ss)' SPEF=$(VIEWS_DIR)/anchovy_arc_ss.spef SDC=constraints/$*.sdc \
		OUTPUT=$@ $(WRITE_VIEW) > $(VIEWS_DIR)/anchovy_arc_$*_sdc.log 2>&1

$(VIEWS_DIR)/anchovy_arc_%.lib: $(VIEWS_INPUTS) constraints/func.sdc $(VIEWS_DIR)/anchovy_arc_%.spef
	VIEW=model CORNER=$* LIBS='$(views_libs_$*)' SPEF=$(VIEWS_DIR)/anchovy_arc_$*.spef SDC=constraints/func.sdc \
		OUTPUT=$@ REPORT=$(VIEWS_DIR)/anchovy_arc_$*.rpt $(WRITE_VIEW) > $(VIEWS_DIR)/anchovy_arc_$*.log 2>&1

# reserved M7 tracks and supply pins in the abstract
CHECK_ABSTRACT = python3 scripts/check_abstract.py --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	--tracks $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
check-abstract: $(VIEWS_DIR)/anchovy_arc.lef
	$(CHECK_ABSTRACT) $<

# The check must pass the abstract as written and reject an M7 obstruction over the whole block and a missing VDDA.
test-check-abstract: $(VIEWS_DIR)/anchovy_arc.lef
	@mkdir -p $(VIEWS_DIR)/faults
	@$(CHECK_ABSTRACT) $< > $(VIEWS_DIR)/faults/clean.log 2>&1 || \
		{ echo "check_abstract fails on the abstract as written, see $(VIEWS_DIR)/faults/clean.log"; exit 1; }
	@echo "check_abstract passes the abstract as written"
	@sed '/^  OBS$$/a\    LAYER M7 ;\n      RECT  0 0 100000 100000 ;' $< > $(VIEWS_DIR)/faults/m7_obstruction.lef
	@sed '/^  PIN VDDA$$/,/^  END VDDA$$/d' $< > $(VIEWS_DIR)/faults/no_vdda.lef
	@for fault in m7_obstruction no_vdda; do \
		if $(CHECK_ABSTRACT) $(VIEWS_DIR)/faults/$$fault.lef > $(VIEWS_DIR)/faults/$$fault.log 2>&1; then \
			echo "check_abstract passed the fault $$fault"; exit 1; \
		else \
			echo "check_abstract rejects $$fault: $$(grep -m1 FAIL $(VIEWS_DIR)/faults/$$fault.log)"; \
		fi; \
	done

# model arcs against the flat layout, one session a corner
CHECK_MODEL_ARCS = ODB=$(VIEWS_ODB) SPEF=$(VIEWS_SPEF) OPENROAD=$(OPENROAD) \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 scripts/check_model_arcs.tcl
check-model-arcs: check-model-arcs-ss check-model-arcs-tt check-model-arcs-ff

check-model-arcs-%: $(VIEWS_DIR)/anchovy_arc_%.lib scripts/check_model_arcs.tcl
	@rm -f $(VIEWS_DIR)/model_arcs_$*.rpt
	@CORNER=$* LIBS='$(views_libs_$*)' MODEL=$< REPORT=$(VIEWS_DIR)/model_arcs_$*.rpt \
		$(CHECK_MODEL_ARCS) > $(VIEWS_DIR)/model_arcs_$*.log 2>&1; status=$$?; \
		cat $(VIEWS_DIR)/model_arcs_$*.rpt 2>/dev/null || tail -5 $(VIEWS_DIR)/model_arcs_$*.log; exit $$status

# The setup of smp_data[0] must pass on the SS model as written and fail with its setup tables doubled.
test-check-model-arcs: $(VIEWS_DIR)/anchovy_arc_ss.lib scripts/check_model_arcs.tcl
	@mkdir -p $(VIEWS_DIR)/faults
	@CORNER=ss LIBS='$(views_libs_ss)' MODEL=$< REPORT=$(VIEWS_DIR)/faults/model_arcs_clean.rpt \
		$(CHECK_MODEL_ARCS) > $(VIEWS_DIR)/faults/model_arcs_clean.log 2>&1 || true
	@grep -q '^smp_data\[0\] setup .* ok$$' $(VIEWS_DIR)/faults/model_arcs_clean.rpt || \
		{ echo "check_model_arcs fails smp_data[0] on the SS model as written, see $(VIEWS_DIR)/faults/model_arcs_clean.rpt"; exit 1; }
	@echo "check_model_arcs passes the setup of smp_data[0] on the SS model as written"
	@awk '/pin\("smp_data\[0\]"\)/ { pin = 1 } pin && /setup_rising/ { setup = 1 } \
		setup && /values/ { match($$0, /"[^"]*"/); value = substr($$0, RSTART + 1, RLENGTH - 2); \
		sub(/"[^"]*"/, "\"" sprintf("%.5f", 2 * value) "\""); } \
		pin && /^    }/ { pin = 0; setup = 0 } { print }' $< > $(VIEWS_DIR)/faults/setup_doubled.lib
	@! cmp -s $< $(VIEWS_DIR)/faults/setup_doubled.lib || { echo "the SS model has no setup of smp_data[0] to double"; exit 1; }
	@if CORNER=ss LIBS='$(views_libs_ss)' MODEL=$(VIEWS_DIR)/faults/setup_doubled.lib \
		REPORT=$(VIEWS_DIR)/faults/model_arcs_setup_doubled.rpt \
		$(CHECK_MODEL_ARCS) > $(VIEWS_DIR)/faults/model_arcs_setup_doubled.log 2>&1; then \
		echo "check_model_arcs passed the fault setup_doubled"; exit 1; \
	elif ! grep -q '^smp_data\[0\] setup .*FAIL' $(VIEWS_DIR)/faults/model_arcs_setup_doubled.rpt; then \
		echo "check_model_arcs failed setup_doubled without failing smp_data[0], see $(VIEWS_DIR)/faults/model_arcs_setup_doubled.rpt"; exit 1; \
	else \
		echo "check_model_arcs rejects setup_doubled: $$(grep -m1 '^smp_data\[0\] setup' $(VIEWS_DIR)/faults/model_arcs_setup_doubled.rpt)"; \
	fi

# committed copies, from the routed database only
views-commit: view-files check-abstract
	@test "$(VIEWS_ODB)" = "$(ECO_RESULTS)/6_final.odb" || { echo "views-commit takes views of $(ECO_RESULTS)/6_final.odb only"; exit 1; }
	cp $(VIEWS_DIR)/anchovy_arc.lef views/anchovy_arc.lef
	for corner in ss tt ff; do cp $(VIEWS_DIR)/anchovy_arc_$$corner.lib views/anchovy_arc_$$corner.lib; done
