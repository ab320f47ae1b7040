# Proofs that the mutants which survive sign-off's benches change no output: the slice lemmas,
# one miter for each mutant, and each proof run once more on a change that must fail it

MUTANT_PROOF_DIR ?= build/mutant_proofs
# The march lemma takes about 260 s alone, along the same PDR steps on every run (prove.py says
# why); a time-out still fails
MUTANT_PROOF_TIMEOUT ?= 1500
MUTANT_PROOFS := queue_lemmas march_lemmas queue_entry_bit queue_ring_push queue_count_step \
  queue_entry_load queue_read_wrap latency_bit bank_functional bist_read_enable

.PHONY: mutant-proofs mutant-proofs-self-test

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS)) mutant-proofs-self-test

mutant-proofs-self-test: $(addprefix mutant-self-test-,$(MUTANT_PROOFS))

mutant-proof-%:
	python3 -B formal/mutants/prove.py $* --out $(MUTANT_PROOF_DIR) --timeout $(MUTANT_PROOF_TIMEOUT)

mutant-self-test-%:
	python3 -B formal/mutants/prove.py $* --out $(MUTANT_PROOF_DIR) --timeout $(MUTANT_PROOF_TIMEOUT) --self-test
