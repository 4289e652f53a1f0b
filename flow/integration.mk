# Integration notes

PIN_ODB ?= $(BUILD)/6_final.odb
PIN_DOC ?= doc/integration.rst
PIN_RUN ?=
PIN_BAD := $(BUILD)/pin_table_bad

.PHONY: pin-table pin-table-bad

# Write the generated tables of doc/integration.rst from a routed database
# PIN_RUN names the run that built the database (for example PIN_RUN="run 12"),
# because every table quotes it.
pin-table:
	mkdir -p $(LOGS)
	PIN_ODB=$(PIN_ODB) PIN_DOC=$(PIN_DOC) PIN_RUN="$(PIN_RUN)" \
	  openroad -no_init -exit -threads 1 scripts/pin_table.tcl 2>&1 | tee $(LOGS)/pin_table.log
	grep -q '^pin_table: wrote' $(LOGS)/pin_table.log

# Raise one east pass-through pin by one M6 track, off the height of its west pin
define MOVE_PIN_TCL
read_db $(PIN_ODB)
set bterm [[ord::get_db_block] findBTerm {pt_out_data[7]}]
set box [lindex [[lindex [$$bterm getBPins] 0] getBoxes] 0]
set layer [$$box getTechLayer]
set corners [list [$$box xMin] [expr {[$$box yMin] + 64}] [$$box xMax] [expr {[$$box yMax] + 64}]]
odb::dbBPin_destroy [lindex [$$bterm getBPins] 0]
set bpin [odb::dbBPin_create $$bterm]
odb::dbBox_create $$bpin $$layer {*}$$corners
$$bpin setPlacementStatus FIRM
puts "pin_table_bad: moved pt_out_data\[7\] to $$corners"
write_db $(PIN_BAD)/moved.odb
endef
export MOVE_PIN_TCL

# The table must refuse a database whose pass-through pins do not pair
pin-table-bad:
	rm -rf $(PIN_BAD)
	mkdir -p $(PIN_BAD)
	cp $(PIN_DOC) $(PIN_BAD)/integration.rst
	printf '%s\n' "$$MOVE_PIN_TCL" > $(PIN_BAD)/move_pin.tcl
	openroad -no_init -exit -threads 1 $(PIN_BAD)/move_pin.tcl 2>&1 | tee $(PIN_BAD)/move_pin.log
	grep -q '^pin_table_bad: moved' $(PIN_BAD)/move_pin.log
	! PIN_ODB=$(PIN_BAD)/moved.odb PIN_DOC=$(PIN_BAD)/integration.rst PIN_RUN=bad \
	  openroad -no_init -exit -threads 1 scripts/pin_table.tcl 2>&1 | tee $(PIN_BAD)/pin_table.log
	grep -q '^pin_table: FAIL, pt_out_data\[7\] is .* um off the height of pt_in_data\[7\]' $(PIN_BAD)/pin_table.log
	cmp $(PIN_DOC) $(PIN_BAD)/integration.rst
