# ==========================================================================
# ir.mk : flat IR drop of the die and SRAM power share
# ==========================================================================

FLOW_HOME       ?= /opt/orfs/flow

IR_OUT          := build/flat_ir
IR_SLICE        ?= build/slice_views_s3
IR_TOP_ODB      ?= build/orfs/results/asap7/fcu_top/base/3_place.odb
IR_TOP_SPEF     ?=
IR_BUMPS        ?= flow/fcu_top/bumps.toml
IR_SRAM_LIB     ?= build/views/fakeram_256x64_nopower.lib
IR_SCALE        ?= 1.25
IR_LIMIT        ?= 3.0
IR_TOP_COVERAGE ?= 0.9

IR_SLICE_ODB     = $(IR_SLICE)/6_final.odb
IR_ACTIVITY      = $(IR_OUT)/signoff_power
IR_TOP_ACTIVITY  = $(IR_OUT)/top_signoff_power
IR_SLICE_POWER   = $(IR_OUT)/slice_power.tsv
IR_TOP_POWER     = $(IR_OUT)/top_power.tsv
IR_MAP           = $(IR_OUT)/fcu_ir_map.png

IR_LIBS = $(foreach family,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))

IR_PYTHON = openroad -python -no_splash -exit
IR_POWER  = openroad -no_init -no_splash -threads 1 -exit scripts/instance_power.tcl

# --------------------------------------------------------------------------
# Activity of the power virus
# --------------------------------------------------------------------------
# Sign-off's power check runs the workload on a level's final netlist, and
# counts activity only between the bench's virus_start_ns and
# virus_end_ns. Its configuration takes the databases from its [vars], or
# for the placed top from a copy that names them.
define ir_virus_config
	@mkdir -p $(IR_OUT)
	{ sed '/^\[files\]/,/^$$/d' $(1); \
	  printf '\n[files]\nsynth = "%s"\nodb   = "%s"\n' $(2) $(3); } > $(4)
endef

# The slice's drop check runs too, for flat-ir-validate, and may fail.
$(IR_ACTIVITY)/power/instances.tsv: $(IR_SLICE_ODB) signoff/fcu_slice.toml
	signoff run signoff/fcu_slice.toml -D synth_run=$(IR_SLICE) -D final_run=$(IR_SLICE) \
	  --only power,ir -j 2 --out $(IR_ACTIVITY) || \
	  grep -A1 '^  "power": {' $(IR_ACTIVITY)/report.json | grep -q '"status": "pass"'

# A placed top has no routed net to extract, so sign-off's power check
# stops after the simulation. Its activity file is all that is used here.
$(IR_TOP_ACTIVITY)/activity/activity.tcl: $(IR_TOP_ODB) signoff/fcu_top.toml
	$(call ir_virus_config,signoff/fcu_top.toml,$(dir $(IR_TOP_ODB))1_2_yosys.v,$(IR_TOP_ODB),$(IR_OUT)/fcu_top_virus.toml)
	signoff run $(IR_OUT)/fcu_top_virus.toml --only power -j 2 --out $(IR_TOP_ACTIVITY) || test -s $@

# --------------------------------------------------------------------------
# Instance power at SS
# --------------------------------------------------------------------------
# The slice takes sign-off's activity, parasitics and port constraints,
# with the SRAM view that has no power tables. The top takes its own
# activity, with wires estimated from placement unless IR_TOP_SPEF is
# given. Its placed netlist leaves about 6% of the pins unannotated.
$(IR_SLICE_POWER): $(IR_ACTIVITY)/power/instances.tsv $(IR_SRAM_LIB) scripts/instance_power.tcl
	POWER_LIBS="$(IR_LIBS) $(IR_SRAM_LIB)" POWER_ODB=$(IR_SLICE_ODB) \
	  POWER_SPEF=$(IR_ACTIVITY)/parasitics/SS.spef POWER_SDC=$(IR_ACTIVITY)/power/ports.sdc \
	  POWER_ACTIVITY=$(IR_ACTIVITY)/activity/activity.tcl POWER_COVERAGE=0.95 \
	  POWER_TSV=$@ $(IR_POWER) > $(IR_OUT)/slice_power.log

$(IR_TOP_POWER): $(IR_TOP_ACTIVITY)/activity/activity.tcl $(IR_SLICE)/fcu_slice_slow.lib scripts/instance_power.tcl
	POWER_LIBS="$(IR_LIBS) $(IR_SLICE)/fcu_slice_slow.lib" POWER_ODB=$(IR_TOP_ODB) \
	  POWER_SPEF="$(IR_TOP_SPEF)" POWER_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  POWER_ACTIVITY=$(IR_TOP_ACTIVITY)/activity/activity.tcl POWER_COVERAGE=$(IR_TOP_COVERAGE) \
	  POWER_TSV=$@ $(IR_POWER) > $(IR_OUT)/top_power.log

# --------------------------------------------------------------------------
# Packages
# --------------------------------------------------------------------------
# flat_ir.py runs in OpenROAD's Python, which is the system's, so the
# solver and the plotting library come from Debian.
IR_PACKAGES = python3-numpy python3-scipy python3-matplotlib

.PHONY: ir-packages
ir-packages:
	@dpkg -s $(IR_PACKAGES) >/dev/null 2>&1 || \
	  { apt-get update && apt-get install -y --no-install-recommends $(IR_PACKAGES); }

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
.PHONY: sram-power flat-ir flat-ir-validate flat-ir-record
sram-power: $(IR_SLICE_POWER)
	$(IR_PYTHON) scripts/sram_power.py --power $(IR_SLICE_POWER) --slice $(IR_SLICE_ODB) \
	  | tee $(IR_OUT)/sram_power.log

flat-ir: ir-packages $(IR_SLICE_POWER) $(IR_TOP_POWER)
	$(IR_PYTHON) scripts/flat_ir.py --top $(IR_TOP_ODB) --slice $(IR_SLICE_ODB) \
	  --power $(IR_SLICE_POWER) --top-power $(IR_TOP_POWER) --bumps $(IR_BUMPS) \
	  --scale $(IR_SCALE) --limit $(IR_LIMIT) --map $(IR_MAP) \
	  --caption "fcu_top flat static IR at SS, 0.63 V; slice $(notdir $(IR_SLICE)), top $(notdir $(IR_TOP_ODB)); SRAMs at 3.5 mW each (estimate)" \
	  | tee $(IR_OUT)/flat_ir.log

# The slice alone, fed at its M6 pins with sign-off's own instance power,
# repeats sign-off's slice drop. It is compared, not judged.
flat-ir-validate: ir-packages $(IR_ACTIVITY)/power/instances.tsv
	$(IR_PYTHON) scripts/flat_ir.py --mode slice --slice $(IR_SLICE_ODB) \
	  --power $(IR_ACTIVITY)/power/instances.tsv --keep-sram-liberty --scale 1 --limit 0.8 \
	  --instances $(IR_OUT)/validate > $(IR_OUT)/validate.log || grep -q '^FLAT IR FAIL' $(IR_OUT)/validate.log
	grep -E '^V(DD|SS) +worst' $(IR_OUT)/validate.log
	grep -A2 '"name": "drop/' $(IR_ACTIVITY)/report.json | grep '"text"'

flat-ir-record: flat-ir
	cp $(IR_MAP) runs/fcu_ir_map.png

# --------------------------------------------------------------------------
# Faults: each check must fail on a bad input
# --------------------------------------------------------------------------
IR_FAULT_LOG = $(IR_OUT)/faults

.PHONY: flat-ir-faults
flat-ir-faults: ir-packages $(IR_SLICE_POWER) $(IR_TOP_POWER)
	@mkdir -p $(IR_FAULT_LOG)
	@if $(IR_PYTHON) scripts/flat_ir.py --top $(IR_TOP_ODB) --slice $(IR_SLICE_ODB) \
	   --power $(IR_SLICE_POWER) --top-power $(IR_TOP_POWER) --bumps tests/cases/bumps_cluster_removed.toml \
	   --scale $(IR_SCALE) --limit $(IR_LIMIT) > $(IR_FAULT_LOG)/bumps_cluster_removed.log 2>&1; then \
	  echo "flat_ir passed tests/cases/bumps_cluster_removed.toml"; exit 1; fi
	@grep -E '^V(DD|SS) +(worst drop|FAIL)' $(IR_FAULT_LOG)/bumps_cluster_removed.log
	@if $(IR_PYTHON) scripts/sram_power.py --power tests/cases/sram_power_liberty_kept.tsv \
	   --slice $(IR_SLICE_ODB) > $(IR_FAULT_LOG)/sram_power_liberty_kept.log 2>&1; then \
	  echo "sram_power passed tests/cases/sram_power_liberty_kept.tsv"; exit 1; fi
	@grep -m 2 '^FAIL: .*Liberty power' $(IR_FAULT_LOG)/sram_power_liberty_kept.log
	@echo "every fault was caught"
