# Late change: image inversion per beam, as a patch to a copy of the RTL and a script on the routed top

ECO_SOURCE = $(PROJECT_DIR)/eco
ECO_WORK = $(BUILD_DIR)/eco
ECO_LEVEL_DIR = $(BUILD_DIR)/placid_rip_eco
ECO_START ?= $(BUILD_DIR)/placid_rip/final.odb
ECO_PATCH = patch -p1 -F0 --batch --no-backup-if-mismatch --reject-file=-
ECO_BENCH_SOURCE ?= $(PROJECT_DIR)/tb/placid_rip_tb.sv

.PHONY: eco-rtl eco-tb eco-patches eco-bench eco-synth synth-placid_rip_eco eco eco-touch test-eco-touch \
  function-placid_rip_eco early-placid_rip_eco

# Copy the frozen RTL and apply the change, failing on any hunk that does not apply exactly
$(ECO_WORK)/rtl.stamp: $(wildcard $(PROJECT_DIR)/rtl/*.sv) $(ECO_SOURCE)/inversion.patch
	rm -rf $(ECO_WORK)/rtl $@
	mkdir -p $(ECO_WORK)
	cp -r $(PROJECT_DIR)/rtl $(ECO_WORK)/rtl
	$(ECO_PATCH) -d $(ECO_WORK) < $(ECO_SOURCE)/inversion.patch
	touch $@

eco-rtl: $(ECO_WORK)/rtl.stamp

# Copy the bench and apply the change's runs, failing on any hunk that does not apply exactly
$(ECO_WORK)/tb.stamp: $(ECO_BENCH_SOURCE) $(ECO_SOURCE)/bench.patch
	rm -rf $(ECO_WORK)/tb $@
	mkdir -p $(ECO_WORK)/tb
	cp $(ECO_BENCH_SOURCE) $(ECO_WORK)/tb/placid_rip_tb.sv
	$(ECO_PATCH) -d $(ECO_WORK) < $(ECO_SOURCE)/bench.patch
	touch $@

eco-tb: $(ECO_WORK)/tb.stamp

# Both patches, which CI applies first so that a change to the RTL or the bench that breaks them stops it
eco-patches: eco-rtl eco-tb

# The level's twelve runs. The change's four come first, the polarity workload in place of the workload. Every
# reset run stays alone, and the other earlier runs share two runs, one test after another.
ECO_BENCH_RUNS = "+test=polarity_workload", "+test=polarity_facet", "+test=polarity_recovery", \
  "+test=polarity_interlock", "+test=spi_lead", "+test=reset_vector", "+test=reset_raster", \
  "+test=reset_readout", "+test=reset_chip", "+test=reset_min", "+test=sos_phase+delays +seed=1", \
  "+test=overflow+underrun+interlock"

# Design file of the work copy, for the bench outside signoff: the new module and the level's runs
$(ECO_WORK)/design.json: $(PROJECT_DIR)/design.json $(ECO_WORK)/rtl.stamp $(ECO_SOURCE)/eco.mk
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); files = design["files"]; \
	  files.insert(files.index("rtl/placid_rip.sv"), "rtl/image_polarity.sv"); \
	  design["bench"]["plusargs"] = [$(ECO_BENCH_RUNS)]; json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

# Design file of the level, for signoff, which reads every path from the project's root
$(ECO_WORK)/placid_rip_eco.json: $(ECO_WORK)/design.json
	python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
	  work = os.path.relpath(os.path.dirname(os.path.abspath(sys.argv[1])), sys.argv[3]); \
	  design["files"] = [os.path.join(work, name) for name in design["files"]]; \
	  design["bench"]["files"] = [os.path.join(work, name) for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@ $(PROJECT_DIR)

# Bench on the changed RTL, outside signoff, in the work copy with the model and facet file
eco-bench: $(ECO_WORK)/rtl.stamp $(ECO_WORK)/tb.stamp $(ECO_WORK)/design.json
	rm -rf $(ECO_WORK)/model $(ECO_WORK)/scripts $(ECO_WORK)/tests
	mkdir -p $(ECO_WORK)/scripts $(ECO_WORK)/tests/cases
	cp -r $(PROJECT_DIR)/model $(ECO_WORK)/model
	cp $(PROJECT_DIR)/tests/cases/facets.hex $(ECO_WORK)/tests/cases/
	cp $(PROJECT_DIR)/scripts/run_bench.sh $(ECO_WORK)/scripts/
	$(ECO_WORK)/scripts/run_bench.sh

# Netlist of the new module alone on the spare cell types
ECO_NETLIST = $(ECO_WORK)/image_polarity.v

$(ECO_NETLIST): $(ECO_WORK)/rtl.stamp $(ECO_SOURCE)/synth_polarity.tcl
	@$(call flow_logged,$(ECO_WORK)/logs/synth_polarity.log,synth image_polarity,\
	  ECO_WORK=$(ECO_WORK) ECO_NETLIST=$@ \
	  ECO_LIBERTY=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  yosys -c $(ECO_SOURCE)/synth_polarity.tcl)
	@grep -A12 "cells$$" $(ECO_WORK)/image_polarity_cells.txt

eco-synth: $(ECO_NETLIST)

# The changed RTL synthesized as the top's is, for the level's equivalence and gate-level checks and for --early
ECO_VERILOG = $(ECO_WORK)/rtl/placid_rip_pkg.sv $(sort $(ECO_WORK)/rtl/image_polarity.sv \
  $(filter-out %/placid_rip_pkg.sv,$(patsubst $(PROJECT_DIR)/rtl/%,$(ECO_WORK)/rtl/%,$(wildcard $(PROJECT_DIR)/rtl/*.sv))))
ECO_SYNTH_RESULTS = $(ECO_LEVEL_DIR)/orfs/results/ihp-sg13g2/placid_rip/base

$(ECO_LEVEL_DIR)/synth.v: $(ECO_WORK)/rtl.stamp $(FLOW_DIR)/placid_rip/config.mk $(FLOW_DIR)/common.mk
	rm -f $(ECO_SYNTH_RESULTS)/1_*
	@$(call flow_logged,$(ECO_LEVEL_DIR)/logs/synth.log,synth placid_rip_eco,\
	  $(call flow_orfs,placid_rip) WORK_HOME=$(ECO_LEVEL_DIR)/orfs BUILD_ROOT=$(BUILD_DIR) \
	  VERILOG_FILES="$(ECO_VERILOG)" $(ECO_SYNTH_RESULTS)/1_2_yosys.v)
	cp $(ECO_SYNTH_RESULTS)/1_2_yosys.v $@

synth-placid_rip_eco: $(ECO_LEVEL_DIR)/synth.v

# The change on the routed top: the module built from spares, routed, then the final database, netlist,
# DEF and parasitics with the top's own final stage. The top's settings apply, in a work folder of its own.
# The thread count is fixed, since the detailed router's result depends on it and a rerun must repeat the change.
ECO_NUM_CORES = 4
# A spare antenna diode serves a pin within this reach, so that its stub stays on the lowest metals
ECO_DIODE_REACH = 20
eco_session = $(call flow_logged,$(ECO_LEVEL_DIR)/logs/$(1).log,$(1) placid_rip_eco,\
  $(call flow_orfs,placid_rip) WORK_HOME=$(ECO_LEVEL_DIR)/orfs BUILD_ROOT=$(BUILD_DIR) NUM_CORES=$(ECO_NUM_CORES) run \
  RUN_SCRIPT=$(FLOW_DIR)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(1) STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) \
  LEVEL_DIR=$(ECO_LEVEL_DIR) $(call flow_level_settings,placid_rip) $(4))

# The start database is taken as it stands and never rebuilt here, since the change is made on the signed-off
# database.
$(ECO_LEVEL_DIR)/eco_inversion.odb: $(ECO_NETLIST) $(FLOW_DIR)/scripts/eco_inversion.tcl \
    $(FLOW_STAGE_COMMON) $(FLOW_DIR)/placid_rip/config.mk
	@test -f $(ECO_START) || { echo "eco: no start database at $(ECO_START)"; exit 1; }
	@$(call eco_session,eco_inversion,$(ECO_START),$@,ECO_NETLIST=$(ECO_NETLIST) ECO_DIODE_REACH=$(ECO_DIODE_REACH))
	@grep -E "^(cells used|spare cells used|nets created|on global routes|antenna|cells added|router markers|scan)" $(ECO_LEVEL_DIR)/eco_inversion.rpt

# The change's eight flip-flops go on the chains, each between two line-reader word registers whose links keep
# ECO_SCAN_HOLD_MARGIN of shift hold at the fast corner on both hops, for the difference between the flow's
# extraction and signoff's. Their scan enables join the scan enable's tree within the fanout limit.
ECO_SCAN_SETTINGS = ECO_SCAN_SDC=$(PROJECT_DIR)/constraints/placid_rip_shift.sdc ECO_SCAN_FLOPS=8 \
  ECO_SCAN_CAPTURE='*u_line_reader/lb_wdata*' ECO_SCAN_HOLD_MARGIN=0.1 ECO_SCAN_REACH=200 ECO_SCAN_TRIES=6 \
  ECO_SCAN_ENABLE_REACH=60 ECO_SCAN_CHAIN_REPORT=$(BUILD_DIR)/placid_rip/scan_chains.rpt

$(ECO_LEVEL_DIR)/eco_scan.odb: $(ECO_LEVEL_DIR)/eco_inversion.odb $(FLOW_DIR)/scripts/eco_scan.tcl $(FLOW_STAGE_COMMON) \
    $(PROJECT_DIR)/constraints/placid_rip_shift.sdc
	@$(call eco_session,eco_scan,$<,$@,$(ECO_SCAN_SETTINGS))
	@grep -E "^(spares free|links taken|    hop|chain lengths|scan enable|router markers|antenna|shift mode)" \
	  $(ECO_LEVEL_DIR)/eco_scan.rpt

$(ECO_LEVEL_DIR)/final.odb: $(ECO_LEVEL_DIR)/eco_scan.odb $(FLOW_DIR)/scripts/final.tcl $(FLOW_STAGE_COMMON)
	@$(call eco_session,final,$<,$@)
	@head -7 $(ECO_LEVEL_DIR)/final_timing.rpt

# Layout of the changed database, streamed and filled as the signed-off top's is
$(ECO_LEVEL_DIR)/final.gds: $(ECO_LEVEL_DIR)/final.odb $(FLOW_CHIP_GDS_INPUTS)
	$(call flow_chip_gds,placid_rip_eco)

# The level's files for signoff but its GDS: the changed database, the changed RTL synthesized whole, the
# design file and the patched bench
eco: $(ECO_LEVEL_DIR)/final.odb $(ECO_LEVEL_DIR)/synth.v $(ECO_WORK)/placid_rip_eco.json $(ECO_WORK)/tb.stamp

eco-layout: eco $(ECO_LEVEL_DIR)/final.gds

# Share of the start's placed instances that the change touches, and the count's own cases
eco-touch:
	TOUCH_START=$(ECO_START) TOUCH_ECO=$(ECO_LEVEL_DIR)/final.odb \
	  openroad -no_init -no_splash -exit $(PROJECT_DIR)/scripts/eco_touch_count.tcl

test-eco-touch:
	BUILD_DIR=$(BUILD_DIR) $(PROJECT_DIR)/tests/cases/eco_touch_count/run.sh $(ECO_START)

# Signoff of the level on this build's folders
ECO_SIGNOFF_VARS = -D eco=$(ECO_WORK) -D build=$(ECO_LEVEL_DIR) -D start=$(ECO_START) -D partition=$(BUILD_DIR)/sort_network

function-placid_rip_eco: $(ECO_WORK)/placid_rip_eco.json $(ECO_WORK)/tb.stamp
	signoff run signoff/placid_rip_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  $(ECO_SIGNOFF_VARS) --out $(BUILD_DIR)/signoff/placid_rip_eco.function

# CI does not route the top, so the constraints are held to the synthesized netlist of the changed RTL
early-placid_rip_eco: $(ECO_LEVEL_DIR)/synth.v $(ECO_WORK)/placid_rip_eco.json
	signoff run signoff/placid_rip_eco.toml -j $(SIGNOFF_JOBS) --early $< $(ECO_SIGNOFF_VARS) \
	  --out $(BUILD_DIR)/signoff/placid_rip_eco.early

# The own checks on the changed database, each in its own folder, with the partition as signed off. Every
# check runs, and the target fails if any of them failed.
ECO_OWN_BUILD = $(BUILD_DIR)/own_checks/placid_rip_eco
ECO_SIGNOFF_DIR = $(BUILD_DIR)/signoff/placid_rip_eco
ECO_PARTITION_SIGNOFF_DIR = $(BUILD_DIR)/signoff/sort_network
ECO_OWN_CHECKS = eco-scan-flush eco-four-state eco-clock-report eco-flat-timing eco-utilization eco-touch \
  eco-scan-chain-check eco-reset-crossings eco-spi-arm-margin

eco-spi-arm-margin:
	@$(MAKE) --no-print-directory spi-arm-margin SPI_ARM_MARGIN_NETLIST=$(ECO_SIGNOFF_DIR)/layout/final.v \
	  SPI_ARM_MARGIN_PARASITICS=$(ECO_SIGNOFF_DIR)/parasitics

eco-reset-crossings:
	@$(MAKE) --no-print-directory reset-crossings RESET_CROSSINGS_NETLIST=$(ECO_LEVEL_DIR)/final.v

eco-scan-flush:
	SCAN_FLUSH_BUILD=$(ECO_OWN_BUILD)/scan_flush SCAN_CHAIN_REPORT=$(ECO_LEVEL_DIR)/scan_chains.rpt \
	  $(PROJECT_DIR)/scripts/scan_flush.sh placid_rip $(ECO_LEVEL_DIR)/final.odb $(BUILD_DIR)/sort_network/final.odb

# Chain file, written afresh from the final database, against a simulation of the final netlists
eco-scan-chain-check:
	@$(call scan_chains_write,placid_rip_eco) && \
	SCAN_CHAIN_CHECK_BUILD=$(ECO_OWN_BUILD)/scan_chain_check $(PROJECT_DIR)/scripts/scan_chain_check.sh placid_rip_eco \
	  $(ECO_LEVEL_DIR)/scan_chains.txt $(ECO_LEVEL_DIR)/final.v $(BUILD_DIR)/sort_network/final.v

scan-chain-check-placid_rip_eco: eco-scan-chain-check

eco-four-state:
	FOUR_STATE_BUILD=$(ECO_OWN_BUILD)/four_state \
	  $(PROJECT_DIR)/scripts/four_state.sh --netlist $(ECO_LEVEL_DIR)/final.v $(BUILD_DIR)/sort_network/final.v

eco-clock-report:
	CLOCK_TOP=$(ECO_SIGNOFF_DIR)/layout/final.v CLOCK_PARTITION=$(ECO_PARTITION_SIGNOFF_DIR)/layout/final.v \
	  CLOCK_TOP_SPEF=$(ECO_SIGNOFF_DIR)/parasitics CLOCK_PARTITION_SPEF=$(ECO_PARTITION_SIGNOFF_DIR)/parasitics \
	  CLOCK_REPORT_BUILD=$(ECO_OWN_BUILD)/clock_report \
	  sta -no_init -no_splash -exit $(PROJECT_DIR)/scripts/clock_report.tcl

eco-flat-timing:
	FLAT_TIMING_BUILD=$(ECO_OWN_BUILD)/flat_timing FLAT_LINKS=$(ECO_LEVEL_DIR)/eco_scan_links.txt \
	  $(PROJECT_DIR)/scripts/flat_timing.sh \
	  $(ECO_SIGNOFF_DIR)/layout/final.v $(ECO_PARTITION_SIGNOFF_DIR)/layout/final.v \
	  $(ECO_SIGNOFF_DIR)/parasitics $(ECO_PARTITION_SIGNOFF_DIR)/parasitics

# The change is made on the routed top and keeps its placement, outline, SRAMs and partition, so the level
# has no placement of its own and starts at the placed top's utilization
eco-utilization:
	UTIL_TOP=$(BUILD_DIR)/placid_rip/place.odb UTIL_PARTITION=$(BUILD_DIR)/sort_network/place.odb \
	  openroad -threads 1 -no_init -no_splash -exit $(PROJECT_DIR)/scripts/utilization.tcl

eco-own-checks:
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

.PHONY: eco-layout eco-own-checks $(ECO_OWN_CHECKS) scan-chain-check-placid_rip_eco

# What CI runs of the level, patches first
ECO_CI = eco-patches function-placid_rip_eco early-placid_rip_eco
