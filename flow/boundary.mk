# Boundary checks of prach_combiner

# CORNER in BOUNDARY_SPEF names each corner's extracted parasitics.
BOUNDARY_ODB ?= $(BUILD)/6_final.odb
BOUNDARY_SPEF ?= $(BUILD)/6_final_CORNER.spef
BOUNDARY_VIEWS ?= $(BUILD)/views
LIBERTY_WORK := $(BUILD)/liberty_check
LIBERTY_TOLERANCE := 2.0
CREDIT_BUDGET ?= 5900

.PHONY: liberty-check liberty-check-bad credit-trip credit-trip-bad

# Boundary figures of the routed block at one corner, one session a corner
$(LIBERTY_WORK)/flat_%.txt: scripts/liberty_check.tcl flow/common.tcl $(FUNC_SDC) $(BOUNDARY_ODB) \
    $(subst CORNER,%,$(BOUNDARY_SPEF)) $(LIB_STAMP)
	mkdir -p $(LIBERTY_WORK)
	spef="$(BOUNDARY_SPEF)"; \
	LIBCHECK_SIDE=flat LIBCHECK_CORNER=$* LIBCHECK_FIGURES=$@ LIBCHECK_ODB=$(BOUNDARY_ODB) \
	  LIBCHECK_SPEF="$${spef//CORNER/$*}" $(OPENROAD) scripts/liberty_check.tcl 2>&1 \
	  | tee $(LIBERTY_WORK)/flat_$*.log | grep '^liberty_check:'
	test -s $@

# The same figures from the Liberty view of that corner
$(LIBERTY_WORK)/model_%.txt: scripts/liberty_check.tcl $(FUNC_SDC) $(BOUNDARY_VIEWS)/$(DESIGN)_%.lib
	mkdir -p $(LIBERTY_WORK)
	LIBCHECK_SIDE=model LIBCHECK_CORNER=$* LIBCHECK_FIGURES=$@ LIBCHECK_LIB=$(BOUNDARY_VIEWS)/$(DESIGN)_$*.lib \
	  $(VIEW_STA) scripts/liberty_check.tcl 2>&1 | tee $(LIBERTY_WORK)/model_$*.log | grep '^liberty_check:'
	test -s $@

# Liberty views against flat timing at SS and FF
liberty-check: scripts/liberty_check.py $(foreach corner,ss ff,$(LIBERTY_WORK)/flat_$(corner).txt \
    $(LIBERTY_WORK)/model_$(corner).txt)
	$(PYTHON) scripts/liberty_check.py --tolerance $(LIBERTY_TOLERANCE) \
	  $(foreach corner,ss ff,$(corner) $(LIBERTY_WORK)/flat_$(corner).txt $(LIBERTY_WORK)/model_$(corner).txt) \
	  | tee $(LIBERTY_WORK)/liberty_check.log

# The SS view with lane B's falling-edge setup made 50 ps short, which must fail
liberty-check-bad: scripts/liberty_check.py tests/liberty/shift_arc.py $(LIBERTY_WORK)/flat_ss.txt \
    $(BOUNDARY_VIEWS)/$(DESIGN)_ss.lib
	mkdir -p $(LIBERTY_WORK)/bad
	$(PYTHON) tests/liberty/shift_arc.py $(BOUNDARY_VIEWS)/$(DESIGN)_ss.lib $(LIBERTY_WORK)/bad/$(DESIGN)_ss.lib \
	  'rxb_(data\[\d+\]|frame)' setup_falling -50
	LIBCHECK_SIDE=model LIBCHECK_CORNER=ss LIBCHECK_FIGURES=$(LIBERTY_WORK)/bad/model_ss.txt \
	  LIBCHECK_LIB=$(LIBERTY_WORK)/bad/$(DESIGN)_ss.lib $(VIEW_STA) scripts/liberty_check.tcl 2>&1 \
	  | tee $(LIBERTY_WORK)/bad/model_ss.log | grep '^liberty_check:'
	! $(PYTHON) scripts/liberty_check.py --tolerance $(LIBERTY_TOLERANCE) \
	  ss $(LIBERTY_WORK)/flat_ss.txt $(LIBERTY_WORK)/bad/model_ss.txt | tee $(LIBERTY_WORK)/bad/liberty_check.log
	grep -q '^liberty_check: FAIL, .* worst ss lane B in setup_falling with the view optimistic by 5[0-9.]* ps$$' \
	  $(LIBERTY_WORK)/bad/liberty_check.log

# Block's share of the lane credit round trip at SS
credit-trip: $(BOUNDARY_ODB) $(subst CORNER,ss,$(BOUNDARY_SPEF)) $(LIB_STAMP)
	mkdir -p $(LOGS)
	CREDIT_CORNER=ss CREDIT_ODB=$(BOUNDARY_ODB) CREDIT_SPEF=$(subst CORNER,ss,$(BOUNDARY_SPEF)) \
	  CREDIT_BUDGET=$(CREDIT_BUDGET) $(OPENROAD) scripts/credit_trip.tcl 2>&1 \
	  | tee $(LOGS)/credit_trip.log | grep '^credit_trip:'
	grep -q '^credit_trip: PASS' $(LOGS)/credit_trip.log

# The same with a third stage in lane A's write synchronizer, which must fail
credit-trip-bad: $(BOUNDARY_ODB) $(subst CORNER,ss,$(BOUNDARY_SPEF)) $(LIB_STAMP) tests/credit/third_stage.tcl
	mkdir -p $(BUILD)/credit_trip_bad
	! CREDIT_CORNER=ss CREDIT_ODB=$(BOUNDARY_ODB) CREDIT_SPEF=$(subst CORNER,ss,$(BOUNDARY_SPEF)) \
	  CREDIT_BUDGET=$(CREDIT_BUDGET) CREDIT_HOOK=tests/credit/third_stage.tcl $(OPENROAD) scripts/credit_trip.tcl 2>&1 \
	  | tee $(BUILD)/credit_trip_bad/bad.log | grep '^credit_trip:'
	grep -q '^credit_trip: rxa credit register .*, 3 synchronizer stages before it' $(BUILD)/credit_trip_bad/bad.log
	grep -q '^credit_trip: FAIL, rxa at [0-9.]* ns over the [0-9.]* ns budget' $(BUILD)/credit_trip_bad/bad.log
