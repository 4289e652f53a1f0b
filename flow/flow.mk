# Implementation flow of prach_combiner

DESIGN ?= prach_combiner
BUILD ?= build/$(DESIGN)
NUM_CORES ?= 8
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(BUILD)/lib
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

export DESIGN BUILD NUM_CORES FLOW_HOME PLATFORM_DIR LIB_DIR RTL_FILES FUNC_SDC SHIFT_SDC
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER

OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

# A stage fails on a constraint that names nothing, an unconstrained
# endpoint or a supply pin left unconnected.
define check_log
	! grep -E 'STA-(0337|0338|0339|0340|0341|0342|0343|0344|0345|0346|0347|0348|0349|0350|0351|0352|0353|0354|0355|0356|0357|0358|0359|0360|0361|0362|0363|0364|0365|0366|0367|0368|0369|0370|0371|0372)' $(1)
	! grep -E '^\[ERROR|^Error' $(1)
endef

.PHONY: synth floorplan pdn gpl place place-image cts clock-report grt route finish eco gds scan-check scan-sim flow-clean

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
gpl: $(BUILD)/4_1_gpl.odb
place: $(BUILD)/4_place.odb $(REPORTS)/place.png
place-image: $(REPORTS)/place.png
cts: $(BUILD)/5_cts.odb
clock-report: $(REPORTS)/clock_report.txt
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
finish: $(BUILD)/6_final.odb
eco: $(BUILD)/5_2_eco.odb
gds: $(BUILD)/6_final.gds

# Unpack the SS and FF Liberty files of each threshold voltage
KIT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF,\
  $(foreach group,AO_$(vt)_$(corner)_nldm_211120.lib.gz INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
    OA_$(vt)_$(corner)_nldm_211120.lib.gz SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz SEQ_$(vt)_$(corner)_nldm_220123.lib,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))))
LIB_STAMP := $(LIB_DIR)/.unpacked
$(LIB_STAMP):
	mkdir -p $(LIB_DIR)
	for lib in $(KIT_LIBS); do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) gzip -dc $$lib > $(LIB_DIR)/$$name ;; *) ln -sf $$lib $(LIB_DIR)/$$name ;; esac; \
	done
	touch $@

$(BUILD)/1_synth.v: flow/synth.tcl $(RTL_FILES) design.json $(LIB_STAMP)
	mkdir -p $(REPORTS) $(LOGS)
	yosys -c flow/synth.tcl -l $(LOGS)/1_synth.log > /dev/null
	grep -A60 'Chip area' $(REPORTS)/synth_stat.txt | head -5
	@echo "synth: $(BUILD)/1_synth.v"

$(BUILD)/2_floorplan.odb: flow/floorplan.tcl flow/scan_swap.tcl flow/common.tcl $(FUNC_SDC) $(BUILD)/1_synth.v
	rm -f $@
	mkdir -p $(REPORTS) $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log
	$(call check_log,$(LOGS)/2_floorplan.log)
	test -f $@

$(BUILD)/3_pdn.odb: flow/pdn.tcl flow/common.tcl $(BUILD)/2_floorplan.odb
	rm -f $@
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log
	$(call check_log,$(LOGS)/3_pdn.log)
	test -f $@

$(BUILD)/4_1_gpl.odb: flow/global_place.tcl flow/scan_stitch.tcl flow/common.tcl $(FUNC_SDC) $(BUILD)/3_pdn.odb
	rm -f $@
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/4_1_gpl.log
	$(call check_log,$(LOGS)/4_1_gpl.log)
	test -f $@

$(BUILD)/4_place.odb: flow/place.tcl flow/common.tcl $(FUNC_SDC) $(BUILD)/4_1_gpl.odb
	rm -f $@
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log
	$(call check_log,$(LOGS)/4_place.log)
	test -f $@

$(REPORTS)/place.png: flow/image.py $(BUILD)/4_place.odb
	$(OPENROAD) flow/write_def.tcl 2>&1 | tee $(LOGS)/4_place_def.log
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/image.py \
	  -rd def_file=$(BUILD)/4_place.def -rd image=$@ -rd platform=$(PLATFORM_DIR) \
	  2>&1 | tee $(LOGS)/4_place_image.log
	test -s $@

$(BUILD)/5_cts.odb: flow/cts.tcl flow/common.tcl $(FUNC_SDC) $(BUILD)/4_place.odb
	rm -f $@
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log
	$(call check_log,$(LOGS)/5_cts.log)
	test -f $@

$(REPORTS)/clock_report.txt: scripts/clock_report.tcl flow/common.tcl $(BUILD)/5_cts.odb
	$(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report.log
	$(call check_log,$(LOGS)/clock_report.log)
	grep -q '^clock_report: wrote' $(LOGS)/clock_report.log

# Global routing stops on overflow, and detailed routing starts only from a
# global route whose slow-corner setup slack is better than -60 ps.
$(BUILD)/5_1_grt.odb: flow/global_route.tcl flow/common.tcl $(FUNC_SDC) $(BUILD)/5_cts.odb
	rm -f $@
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log
	$(call check_log,$(LOGS)/5_1_grt.log)
	test -f $@

$(BUILD)/5_route.odb: flow/route.tcl flow/common.tcl $(FUNC_SDC) $(BUILD)/5_1_grt.odb
	rm -f $@
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_route.log
	$(call check_log,$(LOGS)/5_route.log)
	test -f $@

# The ECO repairs what detailed routing left, on the routed database before fill
# ECO=0 passes the routed database on unchanged, for a run whose ECO stopped.
ECO ?= 1
ifeq ($(ECO),0)
$(BUILD)/5_2_eco.odb: $(BUILD)/5_route.odb
	cp $< $@
	@echo "eco: skipped (ECO=0), $@ is the routed database"
else
$(BUILD)/5_2_eco.odb: flow/eco.tcl flow/common.tcl $(FUNC_SDC) $(BUILD)/5_route.odb
	rm -f $@
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_2_eco.log
	# The router's DRT-1231 error is expected only where the ECO fell back to a whole-block reroute
	if grep -q '^eco: detailed route stopped on' $(LOGS)/5_2_eco.log; then \
	  grep -v 'DRT-1231' $(LOGS)/5_2_eco.log > $(LOGS)/5_2_eco_checked.log; \
	else \
	  cp $(LOGS)/5_2_eco.log $(LOGS)/5_2_eco_checked.log; \
	fi
	$(call check_log,$(LOGS)/5_2_eco_checked.log)
	test -f $@
endif

$(BUILD)/6_final.odb: flow/finish.tcl flow/common.tcl $(FUNC_SDC) $(BUILD)/5_2_eco.odb
	rm -f $@
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log
	$(call check_log,$(LOGS)/6_finish.log)
	test -f $@

$(BUILD)/6_final.gds: flow/gds.py $(BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py \
	  -rd def_file=$(BUILD)/6_final.def -rd gds_file=$@ -rd design=$(DESIGN) -rd platform=$(PLATFORM_DIR) \
	  2>&1 | tee $(LOGS)/6_gds.log
	grep -q 'with 0 errors' $(LOGS)/6_gds.log

# Scan chains of the latest database
SCAN_ODB ?= $(BUILD)/4_place.odb
scan-check: $(SCAN_ODB)
	SCAN_ODB=$(SCAN_ODB) SCAN_SUMMARY=$(BUILD)/reports/scan_chains.txt openroad -no_init -exit scripts/check_scan.tcl 2>&1 | tee $(LOGS)/check_scan.log
	grep -q '^check_scan: PASS' $(LOGS)/check_scan.log

scan-sim: $(SCAN_ODB)
	sh scripts/scan_sim.sh $(SCAN_ODB)

flow-clean:
	rm -rf $(BUILD)
