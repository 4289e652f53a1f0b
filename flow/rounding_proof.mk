# Drain select proof of release 1.2

ROUND_PROOF := $(ROUND_DIR)/proof
ROUND_PROOF_FILES := eco/rounding/proof/select_proof.sh eco/rounding/proof/select_check.sv eco/rounding/proof/stubs.sv

.PHONY: rounding-select-proof rounding-select-proof-bad

# Prove that each bank's slot register selects release 1.1's drain words
rounding-select-proof: $(ROUND_SRC)/design.json $(ROUND_PROOF_FILES)
	mkdir -p $(ROUND_PROOF)
	SELECT_PROOF_RTL=$(ROUND_SRC)/rtl SELECT_PROOF_WORK=$(ROUND_PROOF)/select \
	  sh eco/rounding/proof/select_proof.sh | tee $(ROUND_PROOF)/select_proof.out
	grep -q '^select_proof: PASS' $(ROUND_PROOF)/select_proof.out

# The same with stream 0 selected from slot 3, which must give a counterexample
# The copy must differ from the patched accumulator in exactly one line, so a
# change of that line stops the target instead of proving an unchanged copy.
rounding-select-proof-bad: $(ROUND_SRC)/design.json $(ROUND_PROOF_FILES)
	rm -rf $(ROUND_PROOF)/bad
	mkdir -p $(ROUND_PROOF)/bad
	sed 's/stream0_select\[b\] = bank_slot\[b\]\[4\];/stream0_select[b] = bank_slot[b][3];/' \
	  $(ROUND_SRC)/rtl/accumulator.sv > $(ROUND_PROOF)/bad/accumulator.sv
	! diff $(ROUND_SRC)/rtl/accumulator.sv $(ROUND_PROOF)/bad/accumulator.sv > $(ROUND_PROOF)/bad/accumulator.diff
	test "$$(grep -c '^>' $(ROUND_PROOF)/bad/accumulator.diff)" -eq 1
	! SELECT_PROOF_RTL=$(ROUND_SRC)/rtl SELECT_PROOF_ACCUMULATOR=$(ROUND_PROOF)/bad/accumulator.sv \
	  SELECT_PROOF_WORK=$(ROUND_PROOF)/bad/select sh eco/rounding/proof/select_proof.sh \
	  | tee $(ROUND_PROOF)/bad/select_proof.out
	grep -q '^select_proof: FAIL, counterexample at step [0-9]' $(ROUND_PROOF)/bad/select_proof.out
	@echo "rounding-select-proof-bad: PASS, stream 0 from slot 3 gives a counterexample"
