# ==========================================================================
# sta.mk : flat timing of fcu_top with every slice copy
# ==========================================================================

FLAT_OUT          ?= build/flat_timing
FLAT_SLICE_DIR    ?= build/slice_views
FLAT_TOP_DIR      ?= build/orfs/results/asap7/fcu_top/vt2
FLAT_SLICE_REPORT ?= build/signoff/fcu_slice/report.json
FLAT_TOP_REPORT   ?= build/signoff/fcu_top/report.json
FLAT_JOBS         ?= 2

# A placed top in FLAT_TOP_ODB replaces the routed one. Its netlist is
# written from the database and its wires are estimated from placement.
FLAT_TOP_ODB      ?=

FLAT_TOP_INPUTS = $(if $(FLAT_TOP_ODB),--top-odb $(FLAT_TOP_ODB),\
  --top-netlist $(FLAT_TOP_DIR)/6_final.v --top-spef $(FLAT_TOP_DIR)/6_final.spef)
FLAT_INPUTS = $(FLAT_TOP_INPUTS) \
  --slice-netlist $(FLAT_SLICE_DIR)/6_final.v --slice-spef $(FLAT_SLICE_DIR)/6_final.spef

# --------------------------------------------------------------------------
# Flat timing, both modes at SS, TT and FF
# --------------------------------------------------------------------------
# Two sessions run at a time, each on one thread.
.PHONY: flat-timing
flat-timing:
	scripts/flat_timing $(FLAT_INPUTS) --jobs $(FLAT_JOBS) --threads 1 \
	  --slice-report $(FLAT_SLICE_REPORT) --top-report $(FLAT_TOP_REPORT) \
	  --out $(FLAT_OUT)/run

# --------------------------------------------------------------------------
# Faults: the check must fail on a bad input
# --------------------------------------------------------------------------
FLAT_FAULT_LOG = $(FLAT_OUT)/faults

.PHONY: flat-timing-faults
flat-timing-faults:
	@mkdir -p $(FLAT_FAULT_LOG)
	@if scripts/flat_timing $(FLAT_INPUTS) --copies tests/cases/flat_timing_copy_without_spef.txt \
	   --modes func --corners SS --out $(FLAT_FAULT_LOG)/no_spef > $(FLAT_FAULT_LOG)/no_spef.log 2>&1; then \
	  echo "flat_timing passed with a copy without SPEF"; exit 1; fi
	@grep -m 1 '^FAIL: u_slice_5 has no SPEF' $(FLAT_FAULT_LOG)/no_spef.log
	@if scripts/flat_timing $(FLAT_INPUTS) --fault cut_clock --jobs 1 --threads 2 \
	   --modes func --corners SS --out $(FLAT_FAULT_LOG)/cut_clock > $(FLAT_FAULT_LOG)/cut_clock.log 2>&1; then \
	  echo "flat_timing passed with the clock of one copy cut"; exit 1; fi
	@grep -m 1 '^FAIL: check_setup' $(FLAT_FAULT_LOG)/cut_clock.log
	@if scripts/flat_timing $(FLAT_INPUTS) --fault plain_ports --jobs 1 --threads 2 \
	   --modes func --corners FF --out $(FLAT_FAULT_LOG)/plain_ports > $(FLAT_FAULT_LOG)/plain_ports.log 2>&1; then \
	  echo "flat_timing passed with port delays that name no reference register"; exit 1; fi
	@grep -m 1 '^FAIL: .*sets no port delay from at_mean_arrival' $(FLAT_FAULT_LOG)/plain_ports.log
	@echo "every fault was caught"
