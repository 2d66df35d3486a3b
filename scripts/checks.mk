# ==========================================================================
# checks.mk : four-state, scan shift and Vt share checks
# ==========================================================================

CHECKS_OUT      := build/checks
CHECKS_SLICE_DB ?= build/orfs/results/asap7/fcu_slice/base/3_place.odb
CHECKS_TOP_V    ?= $(TOP_RUN)/1_2_yosys.v

XCHECK_NETLIST  ?= $(CHECKS_SLICE_DB)
SCAN_NETLIST    ?= $(CHECKS_SLICE_DB)
SCAN_BLOCKS     ?=
VT_DESIGN       ?= $(CHECKS_SLICE_DB)

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
# xcheck runs the RTL, fcu_top's RTL with the slice netlist, and, when a
# top netlist follows the slice's, the top netlist with the slice netlist.
# CI gives it the placed slice alone. make signoff gives it both final
# netlists, where the top's run is an open item (signoff/pending): the
# divider's enable starts unknown and feeds itself, so the register block
# sees only unknown cfg_clk edges before the clock stops. The fault run
# takes the top synthesized against the slice's abstract, the only top
# netlist that CI builds.
# A top netlist or database in SCAN_NETLIST needs the slice's in SCAN_BLOCKS.
.PHONY: xcheck scan-shift vt-share checks
checks: xcheck scan-shift vt-share

xcheck:
	scripts/xcheck $(XCHECK_NETLIST) --out $(CHECKS_OUT)/xcheck

scan-shift:
	scripts/scan_shift $(SCAN_NETLIST) $(foreach block,$(SCAN_BLOCKS),--block $(block)) \
	  --out $(CHECKS_OUT)/scan_shift

vt-share:
	scripts/vt_share.py $(VT_DESIGN)

# --------------------------------------------------------------------------
# Faults: each check must fail on a bad input
# --------------------------------------------------------------------------
CHECKS_FAULT_LOG = $(CHECKS_OUT)/faults

.PHONY: checks-faults
checks-faults:
	@mkdir -p $(CHECKS_FAULT_LOG)
	@if scripts/xcheck --fault lost_reset --out $(CHECKS_FAULT_LOG)/xcheck \
	   > $(CHECKS_FAULT_LOG)/xcheck_lost_reset.log 2>&1; then \
	  echo "xcheck passed with fault lost_reset"; exit 1; fi
	@grep -m 3 'XCHECK cycle' $(CHECKS_FAULT_LOG)/xcheck_lost_reset.log
	@if scripts/xcheck $(CHECKS_SLICE_DB) $(CHECKS_TOP_V) --fault divider_unreset --out $(CHECKS_FAULT_LOG)/xcheck_netlist \
	   > $(CHECKS_FAULT_LOG)/xcheck_divider_unreset.log 2>&1; then \
	  echo "xcheck passed with fault divider_unreset"; exit 1; fi
	@grep -m 1 '^fault divider_unreset' $(CHECKS_FAULT_LOG)/xcheck_divider_unreset.log
	@grep -m 1 -E 'XCHECK cycle [0-9]+: cfg_phase is x' $(CHECKS_FAULT_LOG)/xcheck_divider_unreset.log
	@grep -m 1 'unknown in the last' $(CHECKS_FAULT_LOG)/xcheck_divider_unreset.log
	@for fault in cut_si se_low; do \
	  if scripts/scan_shift $(SCAN_NETLIST) $(foreach block,$(SCAN_BLOCKS),--block $(block)) \
	     --fault $$fault --out $(CHECKS_FAULT_LOG)/scan_shift_$$fault \
	     > $(CHECKS_FAULT_LOG)/scan_shift_$$fault.log 2>&1; then \
	    echo "scan_shift passed with fault $$fault"; exit 1; fi; \
	  grep -m 2 -E '^FAIL: (chain|.*leads after)' $(CHECKS_FAULT_LOG)/scan_shift_$$fault.log; \
	done
	@if scripts/vt_share.py tests/cases/vt_share_slvt_over.v > $(CHECKS_FAULT_LOG)/vt_share.log 2>&1; then \
	  echo "vt_share passed tests/cases/vt_share_slvt_over.v"; exit 1; fi
	@grep '^FAIL: SLVT' $(CHECKS_FAULT_LOG)/vt_share.log
	@if scripts/liberty_nopower.py tests/cases/liberty_power_left.lib $(CHECKS_FAULT_LOG)/liberty.lib \
	   > $(CHECKS_FAULT_LOG)/liberty_nopower.log 2>&1; then \
	  echo "liberty_nopower passed tests/cases/liberty_power_left.lib"; exit 1; fi
	@grep '^FAIL' $(CHECKS_FAULT_LOG)/liberty_nopower.log
	@echo "every fault was caught"
