# Formal proofs

FORMAL_BUILD = $(abspath $(BUILD))/formal

# Context store queues
# The proofs hold with ctx_ready as the store drives it and with ctx_ready
# free, and the covers reach a full bank queue. The negative run claims that
# no bank queue ever holds two writes and passes only when the proof finds a
# counterexample.
.PHONY: formal formal-context-store formal-context-store-negative
formal: formal-context-store formal-context-store-negative

formal-context-store:
	@mkdir -p $(FORMAL_BUILD)
	cd tests/formal && sby -f --sequential --prefix $(FORMAL_BUILD)/context_store context_store.sby design free fill push_full

formal-context-store-negative:
	@mkdir -p $(FORMAL_BUILD)
	cd tests/formal && if sby -f --prefix $(FORMAL_BUILD)/context_store context_store.sby wrong_bound \
	  > $(FORMAL_BUILD)/context_store_wrong_bound.log 2>&1; then \
	  cat $(FORMAL_BUILD)/context_store_wrong_bound.log; \
	  echo "FAIL $@: the proof passed with the wrong bound"; exit 1; fi
	@cat $(FORMAL_BUILD)/context_store_wrong_bound.log
	@if grep -q 'DONE (FAIL, rc=2)' $(FORMAL_BUILD)/context_store_wrong_bound.log; then \
	  echo "PASS $@: the proof found a counterexample to the wrong bound"; \
	else echo "FAIL $@: the proof stopped without a counterexample"; exit 1; fi
