# ==========================================================================
# Makefile : build, test and sign-off of Ashuelot-FCU
# ==========================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
export TMPDIR := /tmp

BUILD        := build
LEVELS       := fcu_slice fcu_top

# --------------------------------------------------------------------------
# Function: bench, models
# --------------------------------------------------------------------------

.PHONY: test bench-top bench-slice model

test: bench-slice bench-top

bench-slice:
	signoff run signoff/fcu_slice.toml --only lock,design,bench --out $(BUILD)/test/fcu_slice

bench-top:
	signoff run signoff/fcu_top.toml --only lock,design,bench --out $(BUILD)/test/fcu_top

model:
	bash model/run_models.sh
