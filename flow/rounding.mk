# Release 1.2: output rounding as a functional ECO on release 1.1's routed layout

ROUND_DIR := build/rounding
ROUND_SRC := $(ROUND_DIR)/src
ROUND_SYNTH := $(ROUND_DIR)/synth
ROUND_BUILD := $(ROUND_DIR)/prach_combiner
ROUND_CONFIG := signoff/prach_combiner_rounding.toml
ROUND_PATCHES := $(sort $(wildcard eco/rounding/*.patch))
ROUND_INPUTS := $(shell find rtl tb model tests scripts sim -type f -not -path '*/__pycache__/*')
ROUND_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ROUND_SRC)/design.json"))["files"]))')

# Threads of the ECO stage
# The detailed router's result depends on its thread count, so the stage runs
# at a fixed count whatever NUM_CORES release 1.1's stages take. At this
# count, two runs of the stage in two build folders wrote the same DEF and
# netlist byte for byte (run 25), once the start nets were taken in the order
# of their names.
ROUND_CORES := 7

# Registers whose next state the patch changes
# The equivalence check of sign-off compares every register of the ECO's
# netlist with the patched RTL's synthesis, so a register missing here fails it.
ROUND_REGISTERS := stream0_data[*]* stream1_data[*]*

# Registers that synthesis names after a port of the patch
# The output stage's shift register drives the new port round_shift, and
# each bank's slot register the new port bank_slot, whose names synthesis
# gives them in the patched netlist.
ROUND_RENAMED := round_shift=u_output.shift_q \
  $(shell $(PYTHON) -c 'print(" ".join(f"u_accumulator.bank_slot[{8 * b + k}]=u_accumulator.g_bank[{b}].u_bank_unit.slot_q[{k}]" for b in range(8) for k in range(8)))')

.PHONY: rounding-source rounding-cells rounding-reset-sim rounding-model rounding-generated rounding-bench rounding-synth rounding-eco \
  rounding-gds rounding-size-report rounding-scripts rounding-views rounding-boundary rounding-reports eco-reports-bad signoff-rounding

# Copy the sources and apply the patches
# The copy is made in a scratch folder and synchronised by content, so that a
# file of the copy keeps its date, and its stages stay current, while its
# content is unchanged.
rounding-source: $(ROUND_SRC)/design.json
$(ROUND_SRC)/design.json: design.json scripts/eco_design.py $(ROUND_PATCHES) $(ROUND_INPUTS)
	rm -rf $(ROUND_DIR)/patched
	mkdir -p $(ROUND_DIR)/patched $(ROUND_SRC)
	cp -r rtl tb model tests scripts sim $(ROUND_DIR)/patched/
	for patch in $(ROUND_PATCHES); do \
	  echo "rounding: applying $$patch"; \
	  patch -s -F 0 -p1 -N --no-backup-if-mismatch -d $(ROUND_DIR)/patched < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py design.json $(ROUND_SRC) > $(ROUND_DIR)/patched/design.json
	rsync -rc --delete --exclude __pycache__ $(ROUND_DIR)/patched/ $(ROUND_SRC)/
	touch $@

# Model tests and generated vectors of the patched copy
rounding-model: $(ROUND_SRC)/design.json
	cd $(ROUND_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

rounding-generated: $(ROUND_SRC)/design.json
	rm -rf $(ROUND_DIR)/generated
	mkdir -p $(ROUND_DIR)/generated
	cp -r $(ROUND_SRC)/scripts $(ROUND_SRC)/model $(ROUND_SRC)/tests $(ROUND_SRC)/rtl $(ROUND_DIR)/generated/
	cd $(ROUND_DIR)/generated && $(PYTHON) scripts/gen_sine_table.py && $(PYTHON) scripts/gen_cases.py
	diff -r $(ROUND_SRC)/tests/cases $(ROUND_DIR)/generated/tests/cases
	diff $(ROUND_SRC)/rtl/sine_table.sv $(ROUND_DIR)/generated/rtl/sine_table.sv

# Four-state reset simulation of the patched RTL
rounding-reset-sim: $(ROUND_SRC)/design.json
	RESET_SIM_DESIGN=$(ROUND_SRC)/design.json RESET_SIM_WORK=$(ROUND_DIR)/reset_sim sh scripts/reset_sim.sh

# Bench, coverage and mutants of the patched RTL
rounding-bench: $(ROUND_SRC)/design.json
	signoff run $(ROUND_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/rounding_bench

# Synthesise the patched RTL with release 1.1's script
rounding-synth: $(ROUND_SYNTH)/1_synth.v
ROUND_RTL_COPY := $(patsubst %,$(ROUND_SRC)/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
$(ROUND_RTL_COPY): $(ROUND_SRC)/design.json
	@test -f $@

$(ROUND_SYNTH)/1_synth.v: $(ROUND_RTL_COPY) flow/synth.tcl $(LIB_STAMP)
	mkdir -p $(ROUND_SYNTH)/reports $(ROUND_SYNTH)/logs
	BUILD=$(ROUND_SYNTH) RTL_FILES="$(ROUND_RTL)" yosys -c flow/synth.tcl -l $(ROUND_SYNTH)/logs/1_synth.log > /dev/null
	grep -A60 'Chip area' $(ROUND_SYNTH)/reports/synth_stat.txt | head -5

# Synthesized cells of each unit of the patched RTL, beside the flat count of the size check
rounding-size-report: $(ROUND_SYNTH)/size/size_report.txt
$(ROUND_SYNTH)/size/size_report.txt: scripts/size_report.tcl scripts/size_report.py $(ROUND_RTL_COPY) \
    $(ROUND_SYNTH)/1_synth.v $(LIB_STAMP)
	mkdir -p $(ROUND_SYNTH)/size
	SIZE_DIR=$(ROUND_SYNTH)/size RTL_FILES="$(ROUND_RTL)" yosys -c scripts/size_report.tcl \
	  -l $(ROUND_SYNTH)/size/size_report.log > /dev/null
	$(PYTHON) scripts/size_report.py $(ROUND_SYNTH)/size/size_stat.json $(ROUND_SYNTH)/reports/synth_stat.txt $@

# Bring the changed cones into release 1.1's final database, reroute and repair
rounding-eco: $(ROUND_BUILD)/6_final.odb
$(ROUND_BUILD)/6_final.odb: flow/eco_rounding.tcl flow/common.tcl $(FUNC_SDC) $(BUILD)/6_final.odb $(ROUND_SYNTH)/1_synth.v \
    $(LIB_STAMP)
	rm -f $@
	mkdir -p $(ROUND_BUILD)/logs $(ROUND_BUILD)/reports
	rm -rf $(ROUND_BUILD)/lib
	ln -s $(abspath $(LIB_DIR)) $(ROUND_BUILD)/lib
	BUILD=$(ROUND_BUILD) ECO_START=$(BUILD)/6_final.odb ECO_NETLIST=$(ROUND_SYNTH)/1_synth.v NUM_CORES=$(ROUND_CORES) \
	  ECO_REGISTERS="$(ROUND_REGISTERS)" ECO_RENAMED="$(ROUND_RENAMED)" openroad -no_init -exit -threads $(ROUND_CORES) \
	  flow/eco_rounding.tcl 2>&1 | tee $(ROUND_BUILD)/logs/eco_rounding.log
	$(call check_log,$(ROUND_BUILD)/logs/eco_rounding.log)
	test -f $@

rounding-gds: $(ROUND_BUILD)/6_final.gds
$(ROUND_BUILD)/6_final.gds: flow/gds.py $(ROUND_BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py \
	  -rd def_file=$(ROUND_BUILD)/6_final.def -rd gds_file=$@ -rd design=$(DESIGN) -rd platform=$(PLATFORM_DIR) \
	  2>&1 | tee $(ROUND_BUILD)/logs/6_gds.log
	grep -q 'with 0 errors' $(ROUND_BUILD)/logs/6_gds.log

# The committed [frozen] exceptions must list exactly the cells that the ECO added and removed
rounding-cells: $(ROUND_BUILD)/6_final.odb
	diff signoff/prach_combiner_rounding_cells.toml $(ROUND_BUILD)/eco_rounding_cells.toml \
	  || { echo "rounding-cells: FAIL, signoff/prach_combiner_rounding_cells.toml differs from the ECO's list"; exit 1; }
	@echo "rounding-cells: PASS, the committed exceptions equal the ECO's list"

# The project's scripts on the ECO's database and the patched RTL
# The ECO's database is taken as it is (make -o), since release 1.1's stage
# rules would otherwise build one anew in the ECO's folder.
ROUND_MAKE = $(MAKE) -o $(ROUND_BUILD)/6_final.odb BUILD=$(ROUND_BUILD)
rounding-scripts: $(ROUND_BUILD)/6_final.gds
	status=0; \
	$(ROUND_MAKE) lane-report || status=1; \
	$(ROUND_MAKE) scan-check scan-sim SCAN_ODB=$(ROUND_BUILD)/6_final.odb || status=1; \
	$(MAKE) rounding-reset-sim || status=1; \
	RESET_SIM_DESIGN=$(ROUND_SRC)/design.json RESET_SIM_WORK=$(ROUND_DIR)/reset_sim \
	  sh scripts/reset_sim.sh $(ROUND_BUILD)/6_final.v || status=1; \
	$(ROUND_MAKE) clock-report-final || status=1; \
	$(ROUND_MAKE) gate-report || status=1; \
	$(ROUND_MAKE) check-final || status=1; \
	exit $$status

# Hand-off views and boundary checks of the ECO's database
rounding-views: $(ROUND_BUILD)/6_final.gds
	$(ROUND_MAKE) -o $(ROUND_BUILD)/6_final.gds views

rounding-boundary: $(ROUND_BUILD)/6_final.gds
	status=0; \
	$(ROUND_MAKE) -o $(ROUND_BUILD)/6_final.gds liberty-check || status=1; \
	$(ROUND_MAKE) credit-trip || status=1; \
	exit $$status

# Tree nets' capacitance and the FF hold of rerouted start paths, against release 1.1
ROUND_HOLD := $(ROUND_DIR)/hold
rounding-reports: $(ROUND_BUILD)/6_final.gds
	mkdir -p $(ROUND_HOLD) $(ROUND_BUILD)/reports
	$(PYTHON) scripts/clock_net_caps.py --def $(ROUND_BUILD)/6_final.def $(BUILD)/6_final_ss.spef \
	  $(ROUND_BUILD)/6_final_ss.spef | tee $(ROUND_BUILD)/reports/clock_net_caps.txt
	HOLD_CORNER=ff HOLD_BOUND=20 HOLD_ODB=$(BUILD)/6_final.odb HOLD_SPEF=$(BUILD)/6_final_ff.spef \
	  HOLD_OUT=$(ROUND_HOLD)/start_ff.txt BUILD=$(ROUND_HOLD) $(OPENROAD) scripts/hold_endpoints.tcl 2>&1 \
	  | tee $(ROUND_HOLD)/start_ff.log | grep '^hold_endpoints:'
	HOLD_CORNER=ff HOLD_BOUND=20 HOLD_ODB=$(ROUND_BUILD)/6_final.odb HOLD_SPEF=$(ROUND_BUILD)/6_final_ff.spef \
	  HOLD_REROUTED=$(ROUND_BUILD)/eco_rounding_rerouted.txt HOLD_OUT=$(ROUND_HOLD)/eco_ff.txt BUILD=$(ROUND_HOLD) \
	  $(OPENROAD) scripts/hold_endpoints.tcl 2>&1 | tee $(ROUND_HOLD)/eco_ff.log | grep '^hold_endpoints:'
	$(PYTHON) scripts/hold_compare.py --skip eco_ $(ROUND_HOLD)/start_ff.txt $(ROUND_HOLD)/eco_ff.txt \
	  | tee $(ROUND_BUILD)/reports/hold_compare.txt

# Both reports on small inputs, where each bad one must fail
eco-reports-bad:
	PYTHON=$(PYTHON) sh tests/eco_reports/bad_inputs.sh

# Release 1.2 from a clean checkout: release 1.1's database, the ECO, its sign-off and the scripts
# Release 1.1's stages run as in make signoff, or are taken as they are where
# their inputs are unchanged. Its own sign-off is make signoff.
signoff-rounding: $(BUILD)/6_final.gds
	$(MAKE) $(ROUND_BUILD)/6_final.gds
	status=0; \
	$(MAKE) rounding-cells || status=1; \
	signoff run $(ROUND_CONFIG) --out build/signoff/prach_combiner_rounding $(SIGNOFF_FLAGS) || status=1; \
	$(ROUND_MAKE) worst-paths SIGNOFF_OUT=build/signoff/prach_combiner_rounding || status=1; \
	$(MAKE) rounding-model rounding-generated || status=1; \
	$(MAKE) rounding-scripts || status=1; \
	$(MAKE) rounding-views || status=1; \
	exit $$status

# Release 1.2's bench, model and vectors on release 1.1's RTL
# The arith and vectors runs must fail with a data mismatch, which signoff's report shows.
ROUND_BAD := $(ROUND_DIR)/bad

define ROUND_BAD_CHECK
import json, sys
items = {item["name"]: item for item in json.load(open(sys.argv[1]))["checks"]["bench"]["items"]}
for prefix, mismatch in (("run/test=arith", "beats differ"), ("run/test=vectors", "vectors: beat")):
    found = [item for name, item in items.items() if name.startswith(prefix)]
    if len(found) != 1 or found[0]["status"] != "fail" or mismatch not in found[0]["text"]:
        sys.exit(f"rounding-bench-bad: FAIL, {prefix} did not fail with a data mismatch: {found}")
    print(f"rounding-bench-bad: {found[0]['name']} fails: {found[0]['text']}")
print("rounding-bench-bad: PASS, the arith and vectors runs fail on release 1.1's RTL")
endef
export ROUND_BAD_CHECK

.PHONY: rounding-bench-bad
rounding-bench-bad: $(ROUND_SRC)/design.json
	rm -rf $(ROUND_BAD)
	mkdir -p $(ROUND_BAD)
	$(PYTHON) scripts/eco_design.py --rtl-of-release-1.1 design.json $(ROUND_SRC) > $(ROUND_BAD)/design.json
	! signoff run signoff/prach_combiner_rounding_bad.toml --only design,bench --out $(ROUND_BAD)/signoff
	$(PYTHON) -c "$$ROUND_BAD_CHECK" $(ROUND_BAD)/signoff/report.json
