# Proof that the slice mutant "reset of u_compare.r2_slot lost" cannot be seen
# at the top's ports (kind and pdr prove it, reach shows that the two slot
# chains do differ), and that the slice alone, with every input free, is not
# so protected (slice_alone must fail). Not part of CI.
PROOF_DIR := $(BUILD)/proofs/r2_slot

.PHONY: proof-r2-slot

proof-r2-slot:
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)
	cp tests/proofs/*.sv $(PROOF_DIR)/
	sed 's|^\.\./\.\./|$(CURDIR)/|' tests/proofs/r2_slot.sby > $(PROOF_DIR)/r2_slot.sby
	cd $(PROOF_DIR) && for task in kind pdr reach; do \
	  sby -f r2_slot.sby $$task > $$task.log 2>&1 || { tail -n 20 $$task.log; echo "proof task $$task failed"; exit 1; }; \
	  grep -E 'DONE \(PASS' $$task.log; \
	done
	cd $(PROOF_DIR) && if sby -f r2_slot.sby slice_alone > slice_alone.log 2>&1; then \
	  echo "the slice alone passed, so the proof's harness is not what makes the difference"; exit 1; \
	else grep -E 'DONE' slice_alone.log; echo "the slice alone fails, as it must"; fi
