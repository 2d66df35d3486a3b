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

# Each check runs whatever the verdict of the one before, and the target
# fails at the end if any check failed.
CI_CHECKS = xcheck scan-shift vt-share checks-faults formal

ci-checks:
	@failed=""; \
	for check in $(CI_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci-checks failed:$$failed"; exit 1; fi
