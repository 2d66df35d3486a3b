# ==========================================================================
# formal.mk : formal proof of the walker's next-range search
# ==========================================================================

FORMAL_OUT ?= build/formal
FORMAL_SBY  = tests/formal/fcu_after_next.sby

.PHONY: formal formal-proof formal-refute formal-reach

formal: formal-proof formal-refute formal-reach

# The stuck gate of the surviving mutant must leave after_next unchanged.
formal-proof:
	@mkdir -p $(FORMAL_OUT)
	sby -f -d $(FORMAL_OUT)/after_next_proof $(FORMAL_SBY) proof
	grep -q '^PASS ' $(FORMAL_OUT)/after_next_proof/status

# A gate whose stuck value does change the search must give a trace.
formal-refute:
	@mkdir -p $(FORMAL_OUT)
	sby -f -d $(FORMAL_OUT)/after_next_refute $(FORMAL_SBY) refute
	grep -q '^FAIL ' $(FORMAL_OUT)/after_next_refute/status
	grep -q 'failed assertion .*after_next_unchanged' $(FORMAL_OUT)/after_next_refute/logfile.txt

# The port rule must still let bank 0 take entry 11 from a full, wrapped ring.
formal-reach:
	@mkdir -p $(FORMAL_OUT)
	sby -f -d $(FORMAL_OUT)/after_next_reach $(FORMAL_SBY) reach
	grep -q '^PASS ' $(FORMAL_OUT)/after_next_reach/status
