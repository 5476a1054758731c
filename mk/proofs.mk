# Proofs of the mutant survivors

PROOFS := $(BUILD)/proofs
PROOF_LIMIT := 300
PROOF_RUNS := window_above_0 window_above_5 return_not_0 return_not_1

.PHONY: proofs

# Run one proof in its own folder and record whether it ended as it must:
# folder, title, script, source folder, bit, outcome (hold or fail). A
# proof holds only with no counterexample, and fails only with one, so a
# crash or a time-out is never the outcome that was asked for.
define proof_run
	@rm -rf $(PROOFS)/$(1)
	@mkdir -p $(PROOFS)/$(1)
	@echo "proofs: $(2), must $(6)"
	@set -o pipefail; \
	RTL=$(4) WORK=$(PROOFS)/$(1) BIT=$(5) LIMIT=$(PROOF_LIMIT) YOSYS_MAX_THREADS=1 timeout $$(($(PROOF_LIMIT) + 120)) \
	    yosys -q -l $(PROOFS)/$(1)/yosys.log -c $(3) 2>&1 | tee $(PROOFS)/$(1)/proof.txt; \
	status=$$?; \
	if [ "$(6)" = hold ] && [ $$status = 0 ] && grep -q '^proof: no counterexample' $(PROOFS)/$(1)/proof.txt; then \
	    echo "$(2) holds" > $(PROOFS)/$(1)/passed; echo "proofs: $(2): holds, as it must"; \
	elif [ "$(6)" = fail ] && [ $$status != 0 ] && grep -q '^proof: counterexample' $(PROOFS)/$(1)/proof.txt; then \
	    echo "$(2) fails" > $(PROOFS)/$(1)/passed; echo "proofs: $(2): fails with a counterexample, as it must"; \
	else \
	    echo "$(2) did not $(6)" > $(PROOFS)/$(1)/failed; echo "proofs: $(2): did not $(6) (exit $$status)"; \
	fi
endef

# The window proof runs on the sources of release 1.0, so the window must
# be the same file in the patched sources for it to cover release 1.1
proofs: $(ECO_SRC)/applied.txt
	@rm -rf $(PROOFS)
	@mkdir -p $(PROOFS)
	@if cmp -s rtl/chan_window.v $(ECO_SRC)/rtl/chan_window.v; then \
	    echo "proofs: chan_window.v is the same in release 1.0 and 1.1"; \
	else \
	    mkdir -p $(PROOFS)/window_release; echo "chan_window.v changed in release 1.1" > $(PROOFS)/window_release/failed; \
	    echo "proofs: chan_window.v differs in release 1.1, so the window proof does not cover it"; \
	fi
	$(call proof_run,window_above_0,window above[0] held at 1,tests/proofs/window_above.tcl,rtl,0,hold)
	$(call proof_run,window_above_5,window above[5] held at 1,tests/proofs/window_above.tcl,rtl,5,fail)
	$(call proof_run,return_not_0,response stage bit 0 of ~lower_timely_ahead held at 1,tests/proofs/return_not.tcl,$(ECO_SRC)/rtl,0,hold)
	$(call proof_run,return_not_1,response stage bit 1 of ~lower_timely_ahead held at 1,tests/proofs/return_not.tcl,$(ECO_SRC)/rtl,1,fail)
	@passed=$$(cat $(PROOF_RUNS:%=$(PROOFS)/%/passed) 2>/dev/null | paste -s -d ';' | sed 's/;/; /g'); \
	failed=$$(cat $(PROOFS)/*/failed 2>/dev/null | paste -s -d ';' | sed 's/;/; /g'); \
	count=$$(cat $(PROOF_RUNS:%=$(PROOFS)/%/passed) 2>/dev/null | wc -l); \
	if [ -n "$$failed" ]; then echo "proofs: FAILED: $$failed; passed: $${passed:-none}"; exit 1; fi; \
	if [ $$count != 4 ]; then echo "proofs: FAILED: $$count of 4 proofs ended as they must"; exit 1; fi; \
	echo "proofs: passed 4 of 4: $$passed"
