# prach_combiner build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build/prach_combiner
CONFIG := signoff/prach_combiner.toml
NUM_CORES ?= 4
PYTHON ?= python3

export NUM_CORES

.PHONY: all ci ci-checks ci-rounding ci-flow model bench check-generated early check-floorplan picture picture-bad lane-report lane-report-bad size-report reset-sim reset-sim-netlist reset-sim-bad clock-report-final clock-report-bad gate-report check-final check-final-bad signoff worst-paths worst-paths-bad clean

all: place

include flow/flow.mk
include flow/integration.mk
include flow/views.mk
include flow/boundary.mk
include flow/rounding.mk
include flow/rounding_proof.mk

# model tests
model:
	$(PYTHON) -m pytest -q tests/model

# generated sources are current
check-generated:
	$(PYTHON) scripts/gen_sine_table.py
	$(PYTHON) scripts/gen_cases.py
	git diff --exit-code -- rtl/sine_table.sv tests/cases

# bench, coverage and mutants in sign-off
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# constraints and taps on the global placement
early: $(BUILD)/4_1_gpl.odb
	signoff run $(CONFIG) --early $(BUILD)/4_1_gpl.odb

# floorplan and scan targets on the global placement
check-floorplan: $(BUILD)/4_1_gpl.odb
	FLOORPLAN_ODB=$(BUILD)/4_1_gpl.odb FLOORPLAN_STAGE=global openroad -no_init -exit scripts/check_floorplan.tcl \
	  2>&1 | tee $(BUILD)/logs/check_floorplan.log
	grep -q '^check_floorplan: PASS' $(BUILD)/logs/check_floorplan.log

# Run the bench checks of both releases beside the flow to global placement
ci:
	$(MAKE) -j3 ci-checks ci-rounding ci-flow

ci-rounding:
	$(MAKE) rounding-source
	$(MAKE) rounding-model rounding-generated rounding-reset-sim rounding-bench rounding-bench-bad
	$(MAKE) rounding-select-proof rounding-select-proof-bad

ci-checks:
	$(MAKE) check-generated model reset-sim reset-sim-bad bench eco-reports-bad

ci-flow:
	$(MAKE) gpl early check-floorplan size-report
	$(MAKE) scan-check SCAN_ODB=$(BUILD)/4_1_gpl.odb

clean:
	rm -rf $(BUILD) build/signoff

# layout picture of a checkpoint, cells coloured by unit
# PICTURE_HIGHLIGHT, a name prefix, draws the cells whose names start with it in lime.
PICTURE_ODB ?= $(BUILD)/4_place.odb
PICTURE_HIGHLIGHT ?=
picture: $(PICTURE_ODB)
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_CELLS=$(BUILD)/reports/cells.txt openroad -no_init -exit scripts/dump_cells.tcl
	$(PYTHON) scripts/layout_picture.py $(BUILD)/reports/cells.txt $(BUILD)/reports/layout.png $(PICTURE_HIGHLIGHT)

# layout picture on a small netlist and on bad cells files, each of which must fail
picture-bad:
	PICTURE_WORK=build/picture_bad PYTHON=$(PYTHON) sh tests/picture/bad_inputs.sh

# setup and hold of every lane bit at SS and FF, one corner a session
# CORNER in LANE_SPEF names each corner's extracted parasitics; an empty
# LANE_SPEF times the lanes on a placement estimate.
LANE_ODB ?= $(BUILD)/6_final.odb
LANE_SPEF ?= $(BUILD)/6_final_CORNER.spef
lane-report: $(LIB_STAMP)
	status=0; \
	for corner in ss ff; do \
	  spef="$(LANE_SPEF)"; \
	  LANE_ODB=$(LANE_ODB) LANE_CORNER=$$corner LANE_SPEF="$${spef//CORNER/$$corner}" \
	    openroad -no_init -exit scripts/lane_report.tcl \
	    2>&1 | tee $(BUILD)/logs/lane_report_$$corner.log | grep '^lane_report:' || status=1; \
	  grep -q '^lane_report: PASS' $(BUILD)/logs/lane_report_$$corner.log || status=1; \
	done; \
	exit $$status

# lane report at SS with a lane fault in memory, which must fail on that lane's figure
# Each fault is one of tests/clock/*.tcl, and the verdict that it must give follows it.
LANE_BAD := build/lane_report_bad
LANE_BAD_CASES := late_rxa_clk:'rxa insertion [0-9.]* ps at ss' \
  late_rxb_flop:'rxb arrival spread [0-9.]* ps at ss' \
  slow_rxa_data:'rxa data delay spread [0-9.]* ps at ss'
lane-report-bad: $(LIB_STAMP)
	rm -rf $(LANE_BAD)
	mkdir -p $(LANE_BAD)
	status=0; \
	for case in $(LANE_BAD_CASES); do \
	  hook=$${case%%:*}; verdict=$${case#*:}; \
	  spef="$(LANE_SPEF)"; \
	  ! LANE_HOOK=tests/clock/$$hook.tcl LANE_REPORT=$(LANE_BAD)/$$hook.txt LANE_ODB=$(LANE_ODB) LANE_CORNER=ss \
	    LANE_SPEF="$${spef//CORNER/ss}" openroad -no_init -exit scripts/lane_report.tcl > $(LANE_BAD)/$$hook.log 2>&1 \
	    || { echo "lane-report-bad: $$hook passed"; status=1; continue; }; \
	  if grep "^lane_report: FAIL, over target: .*$$verdict" $(LANE_BAD)/$$hook.log; then \
	    echo "lane-report-bad: $$hook fails as it must"; \
	  else \
	    echo "lane-report-bad: $$hook did not fail with $$verdict"; tail -3 $(LANE_BAD)/$$hook.log; status=1; \
	  fi; \
	done; \
	exit $$status

# synthesized cells of each unit against the plan, beside the flat count of the size check
SIZE_DIR := $(BUILD)/size
size-report: $(SIZE_DIR)/size_report.txt
$(SIZE_DIR)/size_report.txt: scripts/size_report.tcl scripts/size_report.py $(RTL_FILES) design.json $(BUILD)/1_synth.v \
    $(LIB_STAMP)
	mkdir -p $(SIZE_DIR)
	SIZE_DIR=$(SIZE_DIR) yosys -c scripts/size_report.tcl -l $(SIZE_DIR)/size_report.log > /dev/null
	$(PYTHON) scripts/size_report.py $(SIZE_DIR)/size_stat.json $(REPORTS)/synth_stat.txt $@

# four-state reset simulation on the RTL, a netlist, and a bad input that must fail
reset-sim:
	sh scripts/reset_sim.sh

RESET_NETLIST ?= $(BUILD)/6_final.v
reset-sim-netlist: $(RESET_NETLIST) $(LIB_STAMP)
	sh scripts/reset_sim.sh $(RESET_NETLIST)

reset-sim-bad:
	mkdir -p build/reset_sim
	! RESET_SIM_PATCH=tests/reset/tlast_reset_removed.patch sh scripts/reset_sim.sh | tee build/reset_sim/bad.log
	grep -q '^reset_sim: FAIL .*m_axis_tlast unknown' build/reset_sim/bad.log

# clock figures of the routed layout on its extracted parasitics
clock-report-final: $(BUILD)/6_final.odb
	CLOCK_ODB=$(BUILD)/6_final.odb CLOCK_SPEF=$(BUILD)/6_final_CORNER.spef \
	  openroad -no_init -exit scripts/clock_report.tcl 2>&1 | tee $(BUILD)/logs/clock_report_final.log
	grep -q '^clock_report: wrote' $(BUILD)/logs/clock_report_final.log

# clock figures with a fault in memory, which must fail on the figure that the fault moves
# Bank 3's SRAM clock made late fails both skew figures at both corners; the
# tree made 100 ps late fails the core_clk insertion; each lane fault fails
# its lane's figure. Each case runs in a build folder of its own, so
# that the good report is kept.
CLOCK_BAD := build/clock_report_bad
CLOCK_BAD_CASES := late_sram_clock late_core_clk late_rxa_clk late_rxb_flop slow_rxa_data
CLOCK_BAD_late_sram_clock := core_clk skew [0-9.]* ps at ss, core_clk skew [0-9.]* ps at ff, .*core_clk global spread [0-9.]* ps at ss, core_clk global spread [0-9.]* ps at ff
CLOCK_BAD_late_core_clk := core_clk insertion [0-9.]* ps at ss
CLOCK_BAD_late_rxa_clk := rxa insertion [0-9.]* ps at ss
CLOCK_BAD_late_rxb_flop := rxb arrival spread [0-9.]* ps at ss
CLOCK_BAD_slow_rxa_data := rxa data delay spread [0-9.]* ps at ss
clock-report-bad: $(addprefix $(CLOCK_BAD)/,$(addsuffix .ok,$(CLOCK_BAD_CASES)))
	@echo "clock-report-bad: PASS, each of $(words $(CLOCK_BAD_CASES)) faults fails the clock report on its figure"
$(CLOCK_BAD)/%.ok: $(BUILD)/6_final.odb $(LIB_STAMP) scripts/clock_report.tcl scripts/lane_figures.tcl tests/clock/%.tcl
	rm -rf $(CLOCK_BAD)/$*
	mkdir -p $(CLOCK_BAD)/$*
	! BUILD=$(CLOCK_BAD)/$* CLOCK_HOOK=tests/clock/$*.tcl \
	  CLOCK_ODB=$(BUILD)/6_final.odb CLOCK_SPEF=$(BUILD)/6_final_CORNER.spef \
	  openroad -no_init -exit scripts/clock_report.tcl > $(CLOCK_BAD)/$*/bad.log 2>&1
	grep '^clock_report: FAIL, over target: ' $(CLOCK_BAD)/$*/bad.log
	grep -q -E '$(CLOCK_BAD_$*)' $(CLOCK_BAD)/$*/bad.log
	touch $@

# arrival of each clock gate's registers against the ungated ones, at SS
# An empty GATE_SPEF reads a placement estimate.
GATE_ODB ?= $(BUILD)/6_final.odb
GATE_SPEF ?= $(BUILD)/6_final_ss.spef
gate-report: $(LIB_STAMP)
	GATE_ODB=$(GATE_ODB) GATE_SPEF=$(GATE_SPEF) openroad -no_init -exit scripts/gate_report.tcl \
	  2>&1 | tee $(BUILD)/logs/gate_report.log | grep '^gate_report:'
	grep -q '^gate_report: [0-9]* clock gates' $(BUILD)/logs/gate_report.log

# floorplan, threshold-voltage and scan targets of the routed layout
check-final: $(BUILD)/6_final.odb
	FLOORPLAN_ODB=$(BUILD)/6_final.odb FLOORPLAN_STAGE=routed openroad -no_init -exit scripts/check_floorplan.tcl \
	  2>&1 | tee $(BUILD)/logs/check_final.log
	grep -q '^check_floorplan: PASS' $(BUILD)/logs/check_final.log

# the routed check on a copy of the layout without every fourth logic cell, which must fail on utilization
define DROP_CELLS_TCL
read_db $(BUILD)/6_final.odb
set count 0
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$$inst getMaster]
  if {[$$master getType] ne "CORE" || [$$master isSequential] || [incr count] % 4} continue
  odb::dbInst_destroy $$inst
  incr removed
}
puts "check_final_bad: removed $$removed logic cells"
write_db build/check_final_bad/dropped.odb
endef
export DROP_CELLS_TCL

check-final-bad: $(BUILD)/6_final.odb
	rm -rf build/check_final_bad
	mkdir -p build/check_final_bad
	printf '%s\n' "$$DROP_CELLS_TCL" > build/check_final_bad/drop_cells.tcl
	openroad -no_init -exit build/check_final_bad/drop_cells.tcl 2>&1 | tee build/check_final_bad/drop_cells.log
	grep -q '^check_final_bad: removed' build/check_final_bad/drop_cells.log
	! FLOORPLAN_ODB=build/check_final_bad/dropped.odb FLOORPLAN_STAGE=routed openroad -no_init -exit scripts/check_floorplan.tcl \
	  2>&1 | tee build/check_final_bad/bad.log
	grep -q '^check_floorplan: FAIL utilization .*routed (target 52.0 +/- 2)' build/check_final_bad/bad.log

# worst three paths of each mode, corner and check, from signoff's timing reports
SIGNOFF_OUT ?= build/signoff/prach_combiner
worst-paths:
	$(PYTHON) scripts/worst_paths.py $(SIGNOFF_OUT) 3 | tee $(BUILD)/worst_paths.txt

# the same with one report emptied, which must fail
worst-paths-bad:
	rm -rf build/worst_paths_bad
	mkdir -p build/worst_paths_bad
	cp -r $(SIGNOFF_OUT)/timing build/worst_paths_bad/
	: > build/worst_paths_bad/timing/shift/FF/hold.rpt
	! $(PYTHON) scripts/worst_paths.py build/worst_paths_bad 3 > build/worst_paths_bad/bad.log 2>&1
	grep -q '^worst_paths: FAIL, .*shift/FF/hold.rpt is missing or empty' build/worst_paths_bad/bad.log

# whole sign-off from a clean checkout: the flow to GDS, signoff and the project's own scripts
# A failing signoff verdict still lets the scripts run, and fails the target at the end.
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/6_final.gds
	status=0; \
	signoff run $(CONFIG) --out build/signoff/prach_combiner $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) lane-report LANE_ODB=$(BUILD)/6_final.odb || status=1; \
	$(MAKE) scan-check scan-sim SCAN_ODB=$(BUILD)/6_final.odb || status=1; \
	$(MAKE) reset-sim reset-sim-netlist || status=1; \
	$(MAKE) clock-report-final || status=1; \
	$(MAKE) check-final || status=1; \
	exit $$status
