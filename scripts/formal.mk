# ==========================================================================
# formal.mk : formal proofs at the slice and top levels
# ==========================================================================

FORMAL_OUT ?= build/formal
FORMAL_SBY  = tests/formal/fcu_after_next.sby
PORTS_SBY   = tests/formal/fcu_subrange_ports.sby

.PHONY: formal formal-proof formal-refute formal-reach formal-ports

formal: formal-proof formal-refute formal-reach formal-ports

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

# The top must keep the subrange port rule at all eight slices, and the
# rule stated one entry short must give a trace.
formal-ports:
	@mkdir -p $(FORMAL_OUT)
	sby -f -d $(FORMAL_OUT)/subrange_ports_proof $(PORTS_SBY) proof
	grep -q '^PASS ' $(FORMAL_OUT)/subrange_ports_proof/status
	sby -f -d $(FORMAL_OUT)/subrange_ports_refute $(PORTS_SBY) refute
	grep -q '^FAIL ' $(FORMAL_OUT)/subrange_ports_refute/status
	grep -q 'failed assertion .*subrange_within_depth.* step ' $(FORMAL_OUT)/subrange_ports_refute/logfile.txt
