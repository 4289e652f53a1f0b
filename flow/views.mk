# Hand-off views of prach_combiner

VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_STA := sta -no_init -exit -threads $(NUM_CORES)
export VIEWS VIEWS_WORK

VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v _logic.v _ss.lib _tt.lib _ff.lib \
  _ss.spef _tt.spef _ff.spef _func.sdc _shift.sdc _lanes.txt)
VIEW_CHECKS := $(addprefix $(VIEWS_WORK)/,gds.ok lef.ok netlist.ok logic.ok ss_lib.ok tt_lib.ok ff_lib.ok \
  ss_spef.ok tt_spef.ok ff_spef.ok func_sdc.ok shift_sdc.ok lanes.ok)

.PHONY: views views-bad

views: $(VIEW_FILES) $(VIEW_CHECKS)
	ls -l $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) views in $(VIEWS), each read back"

# Unpack the TT Liberty files for the typical model
TT_LIBS := $(foreach lib,$(KIT_LIBS),$(if $(findstring _SS_,$(lib)),$(subst _SS_,_TT_,$(lib))))
TT_LIB_STAMP := $(LIB_DIR)/.unpacked_tt
$(TT_LIB_STAMP): $(LIB_STAMP)
	for lib in $(TT_LIBS); do \
	  test -f $$lib; \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) gzip -dc $$lib > $(LIB_DIR)/$$name ;; *) ln -sf $$lib $(LIB_DIR)/$$name ;; esac; \
	done
	touch $@

# Copy the sign-off GDS, routed netlist and parasitics
$(VIEWS)/$(DESIGN).gds: $(BUILD)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(BUILD)/6_final.v
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/6_final_%.spef
	mkdir -p $(VIEWS)
	cp $< $@

# Extract the typical corner, which the finish stage leaves out
$(BUILD)/6_final_tt.spef: flow/views.tcl flow/common.tcl $(BUILD)/6_final.odb $(LIB_STAMP)
	mkdir -p $(LOGS)
	VIEW_STEP=extract $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_extract.log
	$(call check_log,$(LOGS)/views_extract.log)
	test -s $@

# Write the abstract and the netlist without physical-only cells
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_logic.v &: flow/views.tcl flow/common.tcl $(BUILD)/6_final.odb $(LIB_STAMP)
	mkdir -p $(LOGS)
	VIEW_STEP=abstract $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_abstract.log
	$(call check_log,$(LOGS)/views_abstract.log)
	test -s $(VIEWS)/$(DESIGN).lef
	test -s $(VIEWS)/$(DESIGN)_logic.v

# Write the functional timing model of one corner, one session a corner,
# and fold the OCV derate into its arcs
$(VIEWS)/$(DESIGN)_%.lib: flow/views.tcl flow/common.tcl scripts/fold_derate.py $(FUNC_SDC) $(BUILD)/6_final.odb \
    $(BUILD)/6_final_%.spef $(LIB_STAMP) $(TT_LIB_STAMP)
	mkdir -p $(LOGS)
	VIEW_STEP=model VIEW_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_model_$*.log
	$(call check_log,$(LOGS)/views_model_$*.log)
	$(PYTHON) scripts/fold_derate.py $(VIEWS_WORK)/$(DESIGN)_$*_model.lib $(VIEWS_WORK)/derate_$*.txt \
	  $(VIEWS_WORK)/$(DESIGN)_$*.lib --source "$(BUILD)/6_final.odb with 6_final_$*.spef" \
	  | tee -a $(LOGS)/views_model_$*.log
	mv $(VIEWS_WORK)/$(DESIGN)_$*.lib $@
	test -s $@

# Write the constraints of one mode as plain SDC
$(VIEWS)/$(DESIGN)_%.sdc: flow/views.tcl flow/common.tcl constraints/%.sdc $(BUILD)/6_final.odb \
    $(BUILD)/6_final_ss.spef $(BUILD)/6_final_ff.spef $(LIB_STAMP)
	mkdir -p $(LOGS)
	VIEW_STEP=sdc VIEW_MODE=$* VIEW_SDC=constraints/$*.sdc $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_sdc_$*.log
	$(call check_log,$(LOGS)/views_sdc_$*.log)
	test -s $@

# Lane report at SS and FF on the extracted parasitics
$(VIEWS_WORK)/lane_report_%.txt: scripts/lane_report.tcl scripts/lane_figures.tcl flow/common.tcl $(BUILD)/6_final.odb $(BUILD)/6_final_%.spef \
    $(LIB_STAMP)
	mkdir -p $(VIEWS_WORK) $(LOGS)
	LANE_ODB=$(BUILD)/6_final.odb LANE_CORNER=$* LANE_SPEF=$(BUILD)/6_final_$*.spef LANE_REPORT=$@.tmp \
	  $(OPENROAD) scripts/lane_report.tcl 2>&1 | tee $(LOGS)/views_lane_report_$*.log | grep '^lane_report:'
	grep -q '^lane_report: PASS' $(LOGS)/views_lane_report_$*.log
	mv $@.tmp $@

$(VIEWS)/$(DESIGN)_lanes.txt: $(VIEWS_WORK)/lane_report_ss.txt $(VIEWS_WORK)/lane_report_ff.txt
	mkdir -p $(VIEWS)
	{ echo "Lane report of $(DESIGN)"; echo; \
	  cat $(VIEWS_WORK)/lane_report_ss.txt; echo; \
	  cat $(VIEWS_WORK)/lane_report_ff.txt; } > $@

# Read each view back into the tool that consumes it
VIEW_CHECK_ENV := VIEW_PORTS=$(VIEWS_WORK)/ports.txt VIEW_NETLIST=$(VIEWS)/$(DESIGN).v VIEW_ODB=$(BUILD)/6_final.odb

define readback
	mkdir -p $(VIEWS_WORK)
	$(1) 2>&1 | tee $(VIEWS_WORK)/$(2).log | grep '^check_views:'
	grep -q '^check_views: PASS' $(VIEWS_WORK)/$(2).log
	touch $(VIEWS_WORK)/$(2).ok
endef

$(VIEWS_WORK)/netlist.ok: scripts/check_views.tcl $(VIEWS)/$(DESIGN).v $(LIB_STAMP)
	$(call readback,$(VIEW_CHECK_ENV) VIEW_CHECK=netlist VIEW_FILE=$(VIEWS)/$(DESIGN).v $(VIEW_STA) scripts/check_views.tcl,netlist)

$(VIEWS_WORK)/logic.ok: scripts/check_views.tcl $(VIEWS)/$(DESIGN)_logic.v $(VIEWS_WORK)/netlist.ok
	$(call readback,$(VIEW_CHECK_ENV) VIEW_CHECK=logic VIEW_FILE=$(VIEWS)/$(DESIGN)_logic.v $(VIEW_STA) scripts/check_views.tcl,logic)

$(VIEWS_WORK)/lef.ok: scripts/check_views.tcl $(VIEWS)/$(DESIGN).lef $(VIEWS_WORK)/netlist.ok
	$(call readback,$(VIEW_CHECK_ENV) VIEW_CHECK=lef VIEW_FILE=$(VIEWS)/$(DESIGN).lef $(OPENROAD) scripts/check_views.tcl,lef)

$(VIEWS_WORK)/%_lib.ok: scripts/check_views.tcl $(VIEWS)/$(DESIGN)_%.lib $(VIEWS_WORK)/netlist.ok
	$(call readback,$(VIEW_CHECK_ENV) VIEW_CHECK=liberty VIEW_FILE=$(VIEWS)/$(DESIGN)_$*.lib $(VIEW_STA) scripts/check_views.tcl,$*_lib)

$(VIEWS_WORK)/%_sdc.ok: scripts/check_views.tcl $(VIEWS)/$(DESIGN)_%.sdc $(VIEWS_WORK)/netlist.ok
	$(call readback,$(VIEW_CHECK_ENV) VIEW_CHECK=sdc VIEW_FILE=$(VIEWS)/$(DESIGN)_$*.sdc $(VIEW_STA) scripts/check_views.tcl,$*_sdc)

$(VIEWS_WORK)/%_spef.ok: scripts/check_views.tcl $(VIEWS)/$(DESIGN)_%.spef $(VIEWS_WORK)/netlist.ok
	$(call readback,$(VIEW_CHECK_ENV) VIEW_CHECK=spef VIEW_FILE=$(VIEWS)/$(DESIGN)_$*.spef $(VIEW_STA) scripts/check_views.tcl,$*_spef)

$(VIEWS_WORK)/lanes.ok: scripts/check_views.tcl $(VIEWS)/$(DESIGN)_lanes.txt
	$(call readback,VIEW_CHECK=lanes VIEW_FILE=$(VIEWS)/$(DESIGN)_lanes.txt $(VIEW_STA) scripts/check_views.tcl,lanes)

$(VIEWS_WORK)/gds.ok: scripts/check_gds.py $(VIEWS)/$(DESIGN).gds
	test -n "$(PYTHON_EXE)"
	$(call readback,$(PYTHON_EXE) scripts/check_gds.py $(VIEWS)/$(DESIGN).gds $(DESIGN),gds)

# Every readback must reject a bad input, each for its own reason
views-bad: views tests/views/bad_inputs.sh
	OPENROAD="$(OPENROAD)" STA="$(VIEW_STA)" PYTHON_EXE="$(PYTHON_EXE)" $(VIEW_CHECK_ENV) \
	  sh tests/views/bad_inputs.sh 2>&1 | tee $(VIEWS_WORK)/bad_inputs.log
	grep -q '^bad_inputs: PASS' $(VIEWS_WORK)/bad_inputs.log
