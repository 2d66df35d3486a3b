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

# --------------------------------------------------------------------------
# Other scoreboard depths
# --------------------------------------------------------------------------

# The same tasks at the smallest and largest SB_DEPTH that the specification
# allows. The proof at 24 entries takes about eight minutes, so CI leaves
# these out.
FORMAL_DEPTHS  = 8 24
DEPTH_PROOFS   = $(addprefix formal-proof-,$(FORMAL_DEPTHS))
DEPTH_REFUTES  = $(addprefix formal-refute-,$(FORMAL_DEPTHS))
DEPTH_REACHES  = $(addprefix formal-reach-,$(FORMAL_DEPTHS))
DEPTH_PORTS    = $(addprefix formal-ports-,$(FORMAL_DEPTHS))

.PHONY: formal-depths $(DEPTH_PROOFS) $(DEPTH_REFUTES) $(DEPTH_REACHES) $(DEPTH_PORTS)

formal-depths: $(foreach depth,$(FORMAL_DEPTHS),formal-proof-$(depth) formal-refute-$(depth) formal-reach-$(depth) formal-ports-$(depth))

$(DEPTH_PROOFS): formal-proof-%:
	@mkdir -p $(FORMAL_OUT)
	sby -f -d $(FORMAL_OUT)/after_next_proof_$* $(FORMAL_SBY) proof_$*
	grep -q '^PASS ' $(FORMAL_OUT)/after_next_proof_$*/status

$(DEPTH_REFUTES): formal-refute-%:
	@mkdir -p $(FORMAL_OUT)
	sby -f -d $(FORMAL_OUT)/after_next_refute_$* $(FORMAL_SBY) refute_$*
	grep -q '^FAIL ' $(FORMAL_OUT)/after_next_refute_$*/status
	grep -q 'failed assertion .*after_next_unchanged' $(FORMAL_OUT)/after_next_refute_$*/logfile.txt

$(DEPTH_REACHES): formal-reach-%:
	@mkdir -p $(FORMAL_OUT)
	sby -f -d $(FORMAL_OUT)/after_next_reach_$* $(FORMAL_SBY) reach_$*
	grep -q '^PASS ' $(FORMAL_OUT)/after_next_reach_$*/status

$(DEPTH_PORTS): formal-ports-%:
	@mkdir -p $(FORMAL_OUT)
	sby -f -d $(FORMAL_OUT)/subrange_ports_proof_$* $(PORTS_SBY) proof_$*
	grep -q '^PASS ' $(FORMAL_OUT)/subrange_ports_proof_$*/status
	sby -f -d $(FORMAL_OUT)/subrange_ports_refute_$* $(PORTS_SBY) refute_$*
	grep -q '^FAIL ' $(FORMAL_OUT)/subrange_ports_refute_$*/status
	grep -q 'failed assertion .*subrange_within_depth.* step ' $(FORMAL_OUT)/subrange_ports_refute_$*/logfile.txt
