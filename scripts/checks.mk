# ==========================================================================
# checks.mk : four-state, scan shift and Vt share checks
# ==========================================================================

CHECKS_OUT      := build/checks
CHECKS_SLICE_DB ?= build/orfs/results/asap7/fcu_slice/base/3_place.odb

XCHECK_NETLIST  ?= $(CHECKS_SLICE_DB)
SCAN_NETLIST    ?= $(CHECKS_SLICE_DB)
SCAN_BLOCKS     ?=
VT_DESIGN       ?= $(CHECKS_SLICE_DB)

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
# xcheck runs the RTL and then fcu_top with each netlist in XCHECK_NETLIST.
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
