# placid-rip build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := ci
BUILD_DIR ?= $(CURDIR)/build
SIGNOFF_JOBS ?= 8
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include flow/Makefile.inc
include eco/eco.mk
include flow/handoff.mk

.PHONY: power-classes signoff own-checks four-state-final scan-flush-sort_network scan-flush-placid_rip four-state clock-report flat-timing utilization test-own-checks picture ci lint unit bench model check-model function function-sort_network function-placid_rip \
  early early-sort_network early-placid_rip place tools

# Check that the installed tools are there
tools:
	@for tool in verilator yosys openroad signoff python3 klayout; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@test -d "$(FLOW_HOME)" || { echo "missing ORFS at FLOW_HOME"; exit 1; }
	@test -d "$(PDK_ROOT)/ihp-sg13g2" || { echo "missing IHP kit at PDK_ROOT"; exit 1; }
	@echo "tools present"

# RTL lint and unit benches
lint:
	scripts/lint.sh

unit:
	@set -e; for runner in tb/unit/run_*.sh; do echo "== $$runner"; $$runner; done

# Top-level bench, outside signoff
bench:
	scripts/run_bench.sh

# Reference model and the case files it writes
model:
	python3 model/placid_rip_model.py

check-model:
	python3 model/placid_rip_model.py --check

# Sign-off of function: lock, design, bench, coverage and mutants
function-sort_network:
	signoff run signoff/sort_network.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD_DIR)/signoff/sort_network.function

function-placid_rip:
	signoff run signoff/placid_rip.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD_DIR)/signoff/placid_rip.function

function: function-sort_network function-placid_rip

# Flow through global placement of both levels
place: place-sort_network place-placid_rip

# Constraints and taps on the placed databases
early-sort_network: $(BUILD_DIR)/sort_network/place.odb
	signoff run signoff/sort_network.toml -j $(SIGNOFF_JOBS) --early $< \
	  --out $(BUILD_DIR)/signoff/sort_network.early

early-placid_rip: $(BUILD_DIR)/placid_rip/place.odb
	signoff run signoff/placid_rip.toml -j $(SIGNOFF_JOBS) --early $< \
	  --out $(BUILD_DIR)/signoff/placid_rip.early

early: early-sort_network early-placid_rip

# Everything that CI runs
ci: tools $(ECO_CI) lint unit check-model function place check-constraints early check-floorplan test-check-floorplan \
  four-state scan-flush-sort_network reset-crossings-synth test-own-checks \
  test-check-constraints

# Layout picture of a database (PICTURE_DB), written to PICTURE_PNG
PICTURE_DB ?= $(BUILD_DIR)/placid_rip/place.odb
PICTURE_PNG ?= doc/images/placed_top.png
picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$(BUILD_DIR)/picture_boxes.txt \
	  openroad -no_splash -exit scripts/layout_boxes.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(BUILD_DIR)/picture_boxes.txt $(PICTURE_PNG)

# Own checks that signoff does not make
OWN_TOP ?= $(BUILD_DIR)/placid_rip/place.odb
OWN_PARTITION ?= $(BUILD_DIR)/sort_network/place.odb

scan-flush-sort_network:
	scripts/scan_flush.sh sort_network $(OWN_PARTITION)

scan-flush-placid_rip:
	scripts/scan_flush.sh placid_rip $(OWN_TOP) $(OWN_PARTITION)

four-state:
	scripts/four_state.sh
	scripts/four_state.sh --netlist $(BUILD_DIR)/placid_rip/synth.v $(BUILD_DIR)/sort_network/synth.v

four-state-final:
	scripts/four_state.sh --netlist $(BUILD_DIR)/placid_rip/final.v $(BUILD_DIR)/sort_network/final.v

clock-report:
	CLOCK_TOP=$(BUILD_DIR)/signoff/placid_rip/layout/final.v \
	CLOCK_PARTITION=$(BUILD_DIR)/signoff/sort_network/layout/final.v \
	CLOCK_TOP_SPEF=$(BUILD_DIR)/signoff/placid_rip/parasitics \
	CLOCK_PARTITION_SPEF=$(BUILD_DIR)/signoff/sort_network/parasitics \
	sta -no_init -no_splash -exit scripts/clock_report.tcl

flat-timing:
	scripts/flat_timing.sh

utilization:
	UTIL_TOP=$(OWN_TOP) UTIL_PARTITION=$(OWN_PARTITION) openroad -threads 1 -no_init -no_splash -exit scripts/utilization.tcl

# Asynchronously asserted registers sampled as data, on one level's netlist
RESET_CROSSINGS_LEVEL ?= placid_rip
RESET_CROSSINGS_NETLIST ?= $(BUILD_DIR)/$(RESET_CROSSINGS_LEVEL)/synth.v
reset-crossings:
	RESET_CROSSINGS_BUILD=$(BUILD_DIR) RESET_CROSSINGS_LEVEL=$(RESET_CROSSINGS_LEVEL) \
	  RESET_CROSSINGS_NETLIST=$(RESET_CROSSINGS_NETLIST) sta -no_init -no_splash -exit scripts/reset_crossings.tcl

# Both levels' synthesized netlists in CI, and their final netlists with the other own checks
reset-crossings-synth:
	@$(MAKE) --no-print-directory reset-crossings
	@$(MAKE) --no-print-directory reset-crossings RESET_CROSSINGS_LEVEL=sort_network

reset-crossings-final:
	@$(MAKE) --no-print-directory reset-crossings RESET_CROSSINGS_NETLIST=$(BUILD_DIR)/placid_rip/final.v
	@$(MAKE) --no-print-directory reset-crossings RESET_CROSSINGS_LEVEL=sort_network \
	  RESET_CROSSINGS_NETLIST=$(BUILD_DIR)/sort_network/final.v

.PHONY: reset-crossings reset-crossings-synth reset-crossings-final

# Arm clear margin of the SPI port after rst_n, at every corner of the signed-off top
SPI_ARM_MARGIN_NETLIST ?= $(BUILD_DIR)/signoff/placid_rip/layout/final.v
SPI_ARM_MARGIN_PARASITICS ?= $(BUILD_DIR)/signoff/placid_rip/parasitics
SPI_ARM_MARGIN_VIEWS ?= $(BUILD_DIR)/sort_network/views
spi-arm-margin:
	SPI_ARM_MARGIN_NETLIST=$(SPI_ARM_MARGIN_NETLIST) SPI_ARM_MARGIN_PARASITICS=$(SPI_ARM_MARGIN_PARASITICS) \
	  SPI_ARM_MARGIN_VIEWS=$(SPI_ARM_MARGIN_VIEWS) sta -no_init -no_splash -exit scripts/spi_arm_margin.tcl

.PHONY: spi-arm-margin

# Chain files against a simulation of the final netlists. The chain file is written afresh from the final database
# first, but not through make's prerequisites, which would rebuild a final database whose flow scripts changed
# after signoff.
scan_chain_check = $(call scan_chains_write,$(1)) && \
  SCAN_CHAIN_CHECK_BUILD=$(BUILD_DIR)/own_checks/scan_chain_check/$(1) scripts/scan_chain_check.sh $(1) \
  $(BUILD_DIR)/$(1)/scan_chains.txt $(BUILD_DIR)/$(1)/final.v $(2)

scan-chain-check-sort_network:
	@$(call scan_chain_check,sort_network)

scan-chain-check-placid_rip:
	@$(call scan_chain_check,placid_rip,$(BUILD_DIR)/sort_network/final.v)

.PHONY: scan-chain-check-sort_network scan-chain-check-placid_rip

test-own-checks:
	@set -e; for check in four_state scan_flush clock_report flat_timing utilization reset_crossings spi_arm_margin metal_fill handoff_manifest handoff_sdc scan_chains scan_chain_check power_classes; do tests/cases/$$check/run.sh; done
	@tests/cases/release_compare/run.sh --without-build

# Both levels to GDS with their hand-off views, then signoff and the own checks on the final databases. Every
# step runs, and the target fails if any of them failed. Utilization reads the placed databases, because starting
# utilization is defined at placement and the final ones also hold the tree, repair buffers and fill.
OWN_CHECKS = scan-flush-sort_network scan-flush-placid_rip four-state-final clock-report flat-timing \
  scan-chain-check-sort_network scan-chain-check-placid_rip reset-crossings-final spi-arm-margin
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check OWN_TOP=$(BUILD_DIR)/placid_rip/final.odb \
	    OWN_PARTITION=$(BUILD_DIR)/sort_network/final.odb || status=1; \
	done; \
	$(MAKE) --no-print-directory utilization OWN_TOP=$(BUILD_DIR)/placid_rip/place.odb \
	  OWN_PARTITION=$(BUILD_DIR)/sort_network/place.odb || status=1; \
	exit $$status

# Workload power of each chip database by class, from signoff's instance table and the partition's own run
power-classes:
	@for level in placid_rip placid_rip_eco; do \
	  echo "$$level:"; \
	  python3 scripts/power_classes.py $(BUILD_DIR)/signoff/$$level --partition $(BUILD_DIR)/signoff/sort_network || exit 1; \
	done

# What this release keeps: the partition's final netlist and DEF against release 1.2's manifest. The top is left
# out, since its RTL changed.
RELEASE_BASE ?= runs/026-release-1.2.rst
RELEASE_BASE_FILES = sort_network/final.v sort_network/final.def
RELEASE_NOT_COMPARED = placid_rip/synth.v placid_rip/place.def placid_rip/final.v
release-compare:
	python3 scripts/release_compare.py \
	  $(foreach f,$(RELEASE_NOT_COMPARED),--not-compared "$(f)=the top's SPI port and register file changed") \
	  $(RELEASE_BASE) $(foreach f,$(RELEASE_BASE_FILES),$(f)=$(BUILD_DIR)/$(f))

# Every level from a clean checkout to GDS, the late change included, a trial router session on the top, then
# signoff and the own checks on the three final databases. Independent steps may run side by side (make -j3).
# Each step runs, a failure is recorded, and the target fails at the end if any step failed. SIGNOFF_FLAGS
# passes flags to every level's signoff run, such as --release.
SIGNOFF_LEVELS = sort_network placid_rip placid_rip_eco
SIGNOFF_FLAGS ?=
SIGNOFF_FAILED = $(BUILD_DIR)/signoff.failed
signoff_level = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(2) || touch $(SIGNOFF_FAILED)

signoff:
	@rm -f $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory signoff-steps || touch $(SIGNOFF_FAILED)
	@test ! -e $(SIGNOFF_FAILED) || { echo "make signoff: FAIL, a step above failed"; exit 1; }
	@echo "make signoff: PASS, $(SIGNOFF_LEVELS) signed off and every own check passed"

signoff-steps: $(addprefix signoff-,$(SIGNOFF_LEVELS)) signoff-route-trial signoff-own-checks signoff-eco-own-checks \
  $(if $(filter --release,$(SIGNOFF_FLAGS)),signoff-release-compare)

signoff-sort_network: views-sort_network gds-sort_network
	@$(call signoff_level,sort_network)

# The top's and the late change's runs read the partition's own signoff run (its LVS and its power), so they
# start once it has ended
signoff-placid_rip: views gds-placid_rip signoff-sort_network
	@$(call signoff_level,placid_rip)

# The late change starts once the top's final database and the partition's layout stand, while the top's own
# layout and signoff go on
signoff-eco-layout: final-placid_rip gds-sort_network
	@$(MAKE) --no-print-directory eco-layout

signoff-placid_rip_eco: views signoff-eco-layout signoff-sort_network
	@$(call signoff_level,placid_rip_eco,$(ECO_SIGNOFF_VARS))

signoff-route-trial: route-trial-database
	@$(MAKE) --no-print-directory route-trial || touch $(SIGNOFF_FAILED)

signoff-own-checks: signoff-sort_network signoff-placid_rip
	@$(MAKE) --no-print-directory own-checks || touch $(SIGNOFF_FAILED)

signoff-eco-own-checks: signoff-sort_network signoff-placid_rip_eco
	@$(MAKE) --no-print-directory eco-own-checks || touch $(SIGNOFF_FAILED)

# A release run also holds what it keeps to release 1.2, as soon as the files are written. The partition's final
# stage writes its netlist and DEF.
signoff-release-compare: final-sort_network
	@$(MAKE) --no-print-directory release-compare || touch $(SIGNOFF_FAILED)

.PHONY: signoff-steps signoff-eco-layout $(addprefix signoff-,$(SIGNOFF_LEVELS)) signoff-route-trial signoff-own-checks signoff-eco-own-checks \
  release-compare signoff-release-compare
