# ==========================================================================
# Makefile : build, test and sign-off of Ashuelot-FCU
# ==========================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
export TMPDIR := /tmp

BUILD        := build
SIGNOFF_JOBS ?= 6

.PHONY: all
all: test

include flow/flow.mk
include flow/top.mk
include scripts/checks.mk
include scripts/ir.mk
include scripts/sta.mk
include flow/abstract.mk
include flow/backend.mk
include flow/eco.mk
include flow/top_backend.mk
include flow/signoff.mk
include scripts/formal.mk

# --------------------------------------------------------------------------
# Function: bench and mutants at both levels
# --------------------------------------------------------------------------

.PHONY: test test-slice test-top coverage

test: test-slice test-top

test-slice test-top coverage: sram-views

test-slice:
	signoff run signoff/fcu_slice.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/test/fcu_slice

test-top:
	signoff run signoff/fcu_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/test/fcu_top

coverage:
	signoff run signoff/fcu_top.toml --only coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/test/coverage

# --------------------------------------------------------------------------
# Write waits in the power virus (outside CI)
# --------------------------------------------------------------------------
# The bench's workload run with counters bound into every write unit and
# bank arbiter, for the causes that specification 6.3 gives.
WAITS_DIR   = $(BUILD)/write_waits
WAITS_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' \
                < designs/fcu_top.json)

.PHONY: write-waits
write-waits:
	@mkdir -p $(WAITS_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module fcu_tb -Itb -Irtl --Mdir $(WAITS_DIR)/obj -o bench -j 4 \
	  tb/models/*.sv $(WAITS_FILES) tb/fcu_tb_pkg.sv tb/fcu_ref_model.sv tb/fcu_tb.sv tb/fcu_write_waits.sv \
	  > $(WAITS_DIR)/build.log
	$(WAITS_DIR)/obj/bench +verilator+seed+1 +test=workload +period_ns=0.943 > $(WAITS_DIR)/run.log
	grep -q '^FIGURE virus_write_accept_rate' $(WAITS_DIR)/run.log
	test $$(grep -c '^WAITS .*u_write_waits' $(WAITS_DIR)/run.log) -eq 40
	grep -h '^FIGURE virus_write_accept_rate\|^WAITS' $(WAITS_DIR)/run.log

# --------------------------------------------------------------------------
# SRAM view for power: the Liberty view without its power tables
# --------------------------------------------------------------------------

SRAM_LIB         = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
SRAM_LIB_NOPOWER = $(BUILD)/views/fakeram_256x64_nopower.lib

.PHONY: sram-views
sram-views: $(SRAM_LIB_NOPOWER)

$(SRAM_LIB_NOPOWER): scripts/liberty_nopower.py $(SRAM_LIB)
	@mkdir -p $(@D)
	scripts/liberty_nopower.py $(SRAM_LIB) $@

# --------------------------------------------------------------------------
# Models (outside CI)
# --------------------------------------------------------------------------

.PHONY: model
model:
	command -v rumur >/dev/null || apt-get install -y --no-install-recommends rumur
	bash model/run_models.sh

# --------------------------------------------------------------------------
# CI: function at both levels beside the slice flow through placement
# --------------------------------------------------------------------------

.PHONY: ci ci-function ci-flow ci-checks

ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow
	$(MAKE) --no-print-directory ci-checks

# The two levels run one after the other, beside the flow.
ci-function:
	$(MAKE) --no-print-directory -j1 test-slice test-top coverage

# The top is synthesized against the placed slice's abstract and judged by
# the early sign-off on its netlist.
ci-flow:
	$(MAKE) --no-print-directory slice-ci
	$(MAKE) --no-print-directory slice-check-faults
	$(MAKE) --no-print-directory slice-early
	$(MAKE) --no-print-directory slice-abstract-place
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/fcu_top.toml --early $(TOP_RUN)/1_2_yosys.v -j 4 --out $(BUILD)/test/fcu_top_early \
	  -D top_run=$(TOP_RUN) -D slice_views=$(SLICE_VIEWS)

ci-checks:
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory scan-shift
	$(MAKE) --no-print-directory vt-share
	$(MAKE) --no-print-directory checks-faults
	$(MAKE) --no-print-directory formal
