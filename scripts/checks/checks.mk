# OWN CHECKS
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= $(CURDIR)/build/checks
CHECKS_JOBS ?= 4
SIGNOFF_DIR ?= build/signoff
CHECK_SCRIPTS = scripts/checks

# TOP LEVELS
# The released top (P = 6) and the derivative (P = 8), which holds fdeq_top as
# its instance top. Each check of a top is named after the level, for example
# check-figures-fdeq_top_p8, and in its rule $* is the level. The check without
# a suffix runs both.
TOP_LEVELS = fdeq_top fdeq_top_p8
TOP_CHECKS = check-fourstate check-figures check-flat-timing check-sram-rails check-floorplan check-scan-plan
RESULTS_fdeq_top = $(WORK_DIR)/results/asap7/fdeq_top/base
RESULTS_fdeq_top_p8 = $(WORK_DIR)/results/asap7/fdeq_top/p8
PART_RESULTS_DIR = $(WORK_DIR)/results/asap7/fdeq_part/base

# P comes from each level's own RTL, the default of fdeq_top for the released
# top and the wrapper's parameter for the derivative. A count that cannot be
# read leaves --partitions without a value, so the check stops there.
PARTITIONS_fdeq_top := $(shell sed -n 's/^ *parameter int NUM_PARTITIONS = \([0-9]*\).*/\1/p' rtl/top/fdeq_top.sv)
PARTITIONS_fdeq_top_p8 := $(shell sed -n 's/^ *\.NUM_PARTITIONS *(\([0-9]*\)).*/\1/p' rtl/top_p8/fdeq_top_p8.sv)

OWN_CHECKS = $(addprefix check-fourstate-,$(TOP_LEVELS)) check-latency $(addprefix check-figures-,$(TOP_LEVELS)) \
             $(addprefix check-flat-timing-,$(TOP_LEVELS)) $(addprefix check-sram-rails-,$(TOP_LEVELS)) \
             $(addprefix check-floorplan-,$(TOP_LEVELS)) $(addprefix check-scan-plan-,$(TOP_LEVELS)) \
             check-tap-init-proof check-weighted-load-proof check-rebank-latency
OWN_CASES = case-fourstate case-latency case-figures case-flat-timing case-sram-rails case-floorplan-top case-handoff \
            case-scan-plan case-tap-init-proof case-weighted-load-proof case-rebank-latency

.PHONY: own-checks own-cases $(OWN_CHECKS) $(OWN_CASES) $(TOP_CHECKS)

$(TOP_CHECKS): %: $(addprefix %-,$(TOP_LEVELS))

$(CHECKS_DIR) $(addprefix $(CHECKS_DIR)/,$(TOP_LEVELS)):
	mkdir -p $@

# FLAT TIMING
# The netlists and parasitics are those that the sign-off runs of the partition
# and the top wrote. While developing, FLAT_OPTIONS="--no-spef --ideal-clocks"
# times netlists written from placed databases.
FLAT_TOP_NETLIST ?= $(SIGNOFF_DIR)/$*/layout/final.v
FLAT_PART_NETLIST ?= $(SIGNOFF_DIR)/fdeq_part/layout/final.v
FLAT_TOP_SPEF ?= $(SIGNOFF_DIR)/$*/parasitics/{kit_corner}.spef
FLAT_PART_SPEF ?= $(SIGNOFF_DIR)/fdeq_part/parasitics/{kit_corner}.spef
FLAT_OPTIONS ?=

$(addprefix check-flat-timing-,$(TOP_LEVELS)): check-flat-timing-%: | $(CHECKS_DIR)
	python3 $(CHECK_SCRIPTS)/flat_timing.py --top $* --partitions $(PARTITIONS_$*) \
	  --top-netlist $(FLAT_TOP_NETLIST) --part-netlist $(FLAT_PART_NETLIST) \
	  --top-spef '$(FLAT_TOP_SPEF)' --part-spef '$(FLAT_PART_SPEF)' --flow-home $(FLOW_HOME) \
	  --jobs $(CHECKS_JOBS) $(FLAT_OPTIONS) --out $(CHECKS_DIR)/$*/flat_timing

# FOUR-STATE SIMULATION
FOURSTATE_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv))
WRAPPER_RTL_fdeq_top_p8 = rtl/top_p8/fdeq_top_p8.sv
FOURSTATE_MODELS = tb/sram/fakeram7_64x28.sv tb/sram/fakeram_256x64.sv \
                   $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(addprefix check-fourstate-,$(TOP_LEVELS)): check-fourstate-%: | $(CHECKS_DIR)
	python3 $(CHECK_SCRIPTS)/fourstate.py --top $* --source $(FOURSTATE_RTL) $(WRAPPER_RTL_$*) \
	  --model $(FOURSTATE_MODELS) --model-module fakeram7_64x28 fakeram_256x64 ICGx1_ASAP7_75t_R \
	  --clock clk=1.0 --clock hclk=2.5 --reset rst_n=0 --reset hresetn=0 --drive ahb_hready=1 \
	  --known fold_out_valid fold_out_first ahb_hreadyout ahb_hresp --zero fold_out_data ahb_hrdata scan_out \
	  --cycles 3000 --out $(CHECKS_DIR)/$*/fourstate

# LEVEL FIGURES
# Every netlist of the partition and of the top is named, so that one that is
# missing fails.
FIGURES_PART_DB ?= $(PART_RESULTS_DIR)/6_final.odb
FIGURES_PART_PLACED_DB ?= $(PART_RESULTS_DIR)/3_place.odb
FIGURES_TOP_DB ?= $(RESULTS_$*)/6_final.odb
FIGURES_NETLISTS ?= $(PART_RESULTS_DIR)/1_2_yosys.v $(PART_RESULTS_DIR)/6_final.v \
                    $(RESULTS_$*)/1_2_yosys.v $(RESULTS_$*)/6_final.v \
                    $(SIGNOFF_DIR)/fdeq_part/layout/final.v $(SIGNOFF_DIR)/$*/layout/final.v
FIGURES_TIMEOUT = 900

$(addprefix check-figures-,$(TOP_LEVELS)): check-figures-%: | $(CHECKS_DIR)/%
	@status=0; timeout $(FIGURES_TIMEOUT) openroad -python -no_splash -exit $(CHECK_SCRIPTS)/level_figures.py \
	  --part $(FIGURES_PART_DB) --part-placed $(FIGURES_PART_PLACED_DB) --top $(FIGURES_TOP_DB) \
	  --partitions $(PARTITIONS_$*) --netlist $(FIGURES_NETLISTS) \
	  > $(CHECKS_DIR)/$*/figures.log 2>&1 || status=$$?; \
	grep -v "^\[WARNING ORD-0039\]" $(CHECKS_DIR)/$*/figures.log; \
	if [ $$status -eq 124 ]; then echo "FAIL figures: openroad timed out after $(FIGURES_TIMEOUT) s"; \
	elif [ $$status -ne 0 ] && ! grep -q "^level figures:" $(CHECKS_DIR)/$*/figures.log; then \
	  echo "FAIL figures: openroad exited $$status before the summary"; fi; \
	exit $$status

# SRAM RAILS AT THE TOP
# The top's drc reads the partitions' GDS, in which the kit's SRAMs are not
# drawn, so the macro grids' via enclosures on the SRAMs' M4 supply rails read
# as M4.W.3 there. This check stands in for that one rule at each top: every
# marker of it that the top's drc found must lie on such a rail.
RAILS_MARKERS ?= $(SIGNOFF_DIR)/$*/drc/violations.txt

$(addprefix check-sram-rails-,$(TOP_LEVELS)): check-sram-rails-%: | $(CHECKS_DIR)/%
	@status=0; timeout $(FIGURES_TIMEOUT) openroad -python -no_splash -exit $(CHECK_SCRIPTS)/sram_rails.py \
	  --top $(FIGURES_TOP_DB) --part $(FIGURES_PART_DB) --markers $(RAILS_MARKERS) \
	  > $(CHECKS_DIR)/$*/sram-rails.log 2>&1 || status=$$?; \
	grep -v "^\[WARNING ORD-0039\]" $(CHECKS_DIR)/$*/sram-rails.log; \
	if [ $$status -eq 0 ] && ! grep -q "^sram rails: [0-9]* passed, 0 failed$$" $(CHECKS_DIR)/$*/sram-rails.log; then \
	  echo "FAIL sram rails: no summary line"; status=1; fi; \
	exit $$status

# FLOORPLAN OF THE FINAL TOP
# The layout check of CI, on each top's final database, where the routed wires
# are also held out of the partitions' outlines.
$(addprefix check-floorplan-,$(TOP_LEVELS)): check-floorplan-%: | $(CHECKS_DIR)/%
	@status=0; timeout $(FIGURES_TIMEOUT) openroad -python -no_splash -exit flow/check_layout.py --level $* \
	  --config flow/common.mk --config flow/fdeq_top/config.mk --synchronizers $(RESULTS_$*)/synchronizers.txt \
	  --db $(FIGURES_TOP_DB) > $(CHECKS_DIR)/$*/floorplan.log 2>&1 || status=$$?; \
	grep -v "^\[WARNING ORD-0039\]\|^INFO" $(CHECKS_DIR)/$*/floorplan.log; \
	if [ $$status -eq 0 ] && ! grep -q "^PASSED: 0 failing checks$$" $(CHECKS_DIR)/$*/floorplan.log; then \
	  echo "FAIL floorplan: no summary line"; status=1; \
	elif [ $$status -ne 0 ] && ! grep -q "^FAILED: " $(CHECKS_DIR)/$*/floorplan.log; then \
	  echo "FAIL floorplan: openroad exited $$status before the summary"; fi; \
	exit $$status

# SCAN CHAIN PLAN
# The flush of each top's final netlist, with its chains held to the plan: four
# for each partition in partition order, then the top's own three on clk and one
# on hclk.
SCAN_PLAN = --partition-chains 4 --partition-clock clk --own-clocks clk clk clk hclk

$(addprefix check-scan-plan-,$(TOP_LEVELS)): check-scan-plan-%: | $(CHECKS_DIR)/%
	python3 scripts/scan_flush.py $(RESULTS_$*)/6_final.v $(PART_RESULTS_DIR)/6_final.v \
	  --partitions $(PARTITIONS_$*) $(SCAN_PLAN) --jobs $(CHECKS_JOBS) --work $(CHECKS_DIR)/$*/scan_flush \
	  > $(CHECKS_DIR)/$*/scan-plan.log 2>&1 || { tail -60 $(CHECKS_DIR)/$*/scan-plan.log; exit 1; }
	@grep -v "PASS$$" $(CHECKS_DIR)/$*/scan-plan.log | tail -5

# TAP ACCESS INITIALIZATION TERM
# The sign-off mutant analysis leaves '!init_active' stuck at 1 in the tap access's host_active undecided. This
# proof shows that the host issue is the same without that term, in every cycle from the all-zero state with every
# partition input free.
check-tap-init-proof: | $(CHECKS_DIR)
	python3 $(CHECK_SCRIPTS)/tap_init_proof.py --out $(CHECKS_DIR)/tap_init_proof

# WEIGHTED ERROR LOAD
# The sign-off mutant analysis leaves 'weighted_load' stuck at 1 in the partition alive, and at the top a test enable
# inverted on the back rotation's error gate, which acts the same in functional mode. This proof shows that every read
# of the weighted error comes one cycle after its load, or two cycles after it with nothing in between that could
# change the register's inputs, so an extra load in those cycles takes the same value.
check-weighted-load-proof: | $(CHECKS_DIR)
	python3 $(CHECK_SCRIPTS)/weighted_load_proof.py --out $(CHECKS_DIR)/weighted_load_proof

# LATENCIES
# The bench runs in a folder of its own, so that the figures come from this
# checkout's RTL and bench.
check-latency: | $(CHECKS_DIR)
	@status=0; signoff run signoff/fdeq_top.toml --only bench -j $(CHECKS_JOBS) --out $(CHECKS_DIR)/bench \
	  > $(CHECKS_DIR)/bench.log 2>&1 || status=1; \
	tail -1 $(CHECKS_DIR)/bench.log; \
	python3 $(CHECK_SCRIPTS)/latency_figures.py --log $(CHECKS_DIR)/bench/bench/run.*.log || status=1; \
	exit $$status

own-checks:
	@failed=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; echo "own checks: $$(($(words $(OWN_CHECKS)) - failed)) passed, $$failed failed"; test $$failed -eq 0

# BAD INPUTS
# Each check must fail on its case with the items named here, and must get as
# far as its summary line, so that a crash does not count as a catch.
CASES = tests/cases
KIT_LEF ?= $(FLOW_HOME)/platforms/asap7/lef

# Items are matched as plain text, since instance names hold brackets.
define expect_failures
	@for item in $(2); do \
	  grep -q -F "FAIL $$item:" $(CHECKS_DIR)/$(1).log || { echo "FAIL $(1): $$item not caught"; exit 1; }; \
	done; \
	grep -q "^[a-z ]*: [0-9]* passed, [1-9][0-9]* failed$$" $(CHECKS_DIR)/$(1).log || \
	  { echo "FAIL $(1): no summary line"; exit 1; }; \
	echo "PASS $(1): $(words $(2)) planted faults caught"
endef

case-flat-timing: | $(CHECKS_DIR)
	! python3 $(CHECK_SCRIPTS)/flat_timing.py --top case_top --part case_part \
	  --top-netlist $(CASES)/flat_timing/case_top.v --part-netlist $(CASES)/flat_timing/case_part.v \
	  --top-spef '$(CASES)/flat_timing/case_top_{corner}.spef' --part-spef '$(CASES)/flat_timing/case_part_{corner}.spef' \
	  --sdc '$(CASES)/flat_timing/case_{mode}.sdc' --part-sdc '$(CASES)/flat_timing/case_{mode}.sdc' \
	  --modes func --corners slow --partitions 2 --flow-home $(FLOW_HOME) --out $(CHECKS_DIR)/case-flat-timing \
	  > $(CHECKS_DIR)/case-flat-timing.log 2>&1
	$(call expect_failures,case-flat-timing,flat:setup/func/slow flat:interface/into/setup/func/slow \
	  flat:partitions/func/slow)

case-fourstate: | $(CHECKS_DIR)
	! python3 $(CHECK_SCRIPTS)/fourstate.py --top command_flag --source $(CASES)/fourstate/command_flag.sv \
	  --clock clk=1.0 --reset rst_n=0 --known busy --zero count --cycles 200 --out $(CHECKS_DIR)/case-fourstate \
	  > $(CHECKS_DIR)/case-fourstate.log 2>&1
	$(call expect_failures,case-fourstate,fourstate:known/busy)

case-figures: | $(CHECKS_DIR)
	! timeout $(FIGURES_TIMEOUT) openroad -python -no_splash -exit $(CHECK_SCRIPTS)/level_figures.py \
	  --part $(CASES)/figures/bad_part.def --top $(CASES)/figures/bad_top.def --part-master fakeram7_64x28 --partitions 3 \
	  --lef $(KIT_LEF)/asap7_tech_1x_201209.lef --lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	  --lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef --lef $(KIT_LEF)/fakeram7_64x28.lef \
	  --lef $(KIT_LEF)/fakeram7_128x64.lef --netlist $(CASES)/figures/bad_top.v > $(CHECKS_DIR)/case-figures.log 2>&1
	$(call expect_failures,case-figures,figures:slvt/fdeq_part figures:utilization/fdeq_part \
	  figures:channel/partition_0 figures:partitions figures:outline/partition_0 figures:withdrawn/top \
	  figures:withdrawn/$(CASES)/figures/bad_top.v)

case-latency: | $(CHECKS_DIR)
	! python3 $(CHECK_SCRIPTS)/latency_figures.py --log '$(CASES)/latency/run.test=workload.log' \
	  > $(CHECKS_DIR)/case-latency.log 2>&1
	$(call expect_failures,case-latency,latency:bin_latency_cycles)

case-sram-rails: | $(CHECKS_DIR)
	! timeout $(FIGURES_TIMEOUT) openroad -python -no_splash -exit $(CHECK_SCRIPTS)/sram_rails.py \
	  --top $(CASES)/sram_rails/case_top.def --part $(CASES)/sram_rails/case_part.def --part-master case_part \
	  --markers $(CASES)/sram_rails/violations.txt --lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
	  --lef $(KIT_LEF)/fakeram7_64x28.lef --lef $(CASES)/sram_rails/case_part.lef > $(CHECKS_DIR)/case-sram-rails.log 2>&1
	$(call expect_failures,case-sram-rails,rails/M4.W.3)

# The P = 8 top with one partition missing, one moved off its column, a cell and
# a wire below M7 inside two others, a die 23.488 um too wide (so its centre
# misses the centre channel), clk outside that channel and a bin pin on the east
# edge. The wire into top.partition[0].part ends on its pin, and hclk stands in
# the channel, so both must pass.
FLOORPLAN_TOP_FAULTS = floorplan:die partitions:count "partitions:position/top.partition[4].part" \
  "partitions:channel/top.partition[2].part" "partitions:outline/top.partition[1].part" \
  "partitions:outline/top.partition[6].part" partitions:centre_channel pins:sides pins:clock_entry/clk

case-floorplan-top: | $(CHECKS_DIR)
	! openroad -python -no_splash -exit flow/check_layout.py --level fdeq_top_p8 --config flow/common.mk \
	  --config flow/fdeq_top/config.mk --synchronizers $(CASES)/floorplan_check/synchronizers.txt \
	  --def $(CASES)/floorplan_check/bad_top.def --lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
	  --lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef --lef $(CASES)/floorplan_check/case_part.lef \
	  > $(CHECKS_DIR)/case-floorplan-top.log 2>&1
	@for item in "partitions:outline/top.partition[0].part" pins:clock_entry/hclk; do \
	  grep -q -F "PASS $$item:" $(CHECKS_DIR)/case-floorplan-top.log || \
	    { echo "FAIL case-floorplan-top: $$item not let through"; exit 1; }; \
	done
	@for item in $(FLOORPLAN_TOP_FAULTS); do \
	  grep -q -F "FAIL $$item:" $(CHECKS_DIR)/case-floorplan-top.log || \
	    { echo "FAIL case-floorplan-top: $$item not caught"; exit 1; }; \
	done
	@grep -q "^FAILED: [1-9][0-9]* failing checks$$" $(CHECKS_DIR)/case-floorplan-top.log || \
	  { echo "FAIL case-floorplan-top: no summary line"; exit 1; }
	@echo "PASS case-floorplan-top: $(words $(FLOORPLAN_TOP_FAULTS)) planted faults caught"

# Two partitions of two chains and two chains of the top's own, planned on clk
# and hclk. Partition 0's chains are crossed, the last planned chain shifts on
# clk and one chain more than planned is present. Every chain flushes.
SCAN_PLAN_FAULTS = '^chain 0 .*FAIL  plan: runs through' '^chain 1 .*FAIL  plan: runs through' '^chain 2 .*PASS$$' \
  '^chain 3 .*PASS$$' '^chain 4 .*PASS$$' '^chain 5 .*FAIL  plan: shifts on clk, planned hclk$$' \
  '^chain 6 .*FAIL  plan: beyond the planned chains$$' '^chain plan .*FAIL$$' '^4 passed, 5 failed$$'

case-scan-plan: | $(CHECKS_DIR)
	! python3 scripts/scan_flush.py $(CASES)/scan_flush/plan_chains.v --partitions 2 --partition-chains 2 \
	  --own-clocks clk hclk --jobs $(CHECKS_JOBS) --work $(CHECKS_DIR)/case-scan-plan \
	  > $(CHECKS_DIR)/case-scan-plan.log 2>&1
	@for line in $(SCAN_PLAN_FAULTS); do \
	  grep -q "$$line" $(CHECKS_DIR)/case-scan-plan.log || { echo "FAIL case-scan-plan: $$line not seen"; exit 1; }; \
	done; echo "PASS case-scan-plan: every planted fault caught"

# Without the initialization term in the bank-free test as well, a host access can issue during initialization.
case-tap-init-proof: | $(CHECKS_DIR)
	! python3 $(CHECK_SCRIPTS)/tap_init_proof.py --drop-bank-guard --out $(CHECKS_DIR)/case-tap-init-proof \
	  > $(CHECKS_DIR)/case-tap-init-proof.log 2>&1
	@grep -q "^FAIL proof/mutant111: counterexample" $(CHECKS_DIR)/case-tap-init-proof.log || \
	  { echo "FAIL case-tap-init-proof: no counterexample"; exit 1; }
	$(call expect_failures,case-tap-init-proof,proof/mutant111)

# The claim that every read follows its load by one cycle has a counterexample.
case-weighted-load-proof: | $(CHECKS_DIR)
	! python3 $(CHECK_SCRIPTS)/weighted_load_proof.py --wrong-claim --out $(CHECKS_DIR)/case-weighted-load-proof \
	  > $(CHECKS_DIR)/case-weighted-load-proof.log 2>&1
	@grep -q "^FAIL proof/mutant107: counterexample" $(CHECKS_DIR)/case-weighted-load-proof.log || \
	  { echo "FAIL case-weighted-load-proof: no counterexample"; exit 1; }
	$(call expect_failures,case-weighted-load-proof,proof/mutant107)

own-cases:
	@failed=0; for case in $(OWN_CASES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$case || failed=$$((failed + 1)); \
	done; echo "own check cases: $$(($(words $(OWN_CASES)) - failed)) passed, $$failed failed"; test $$failed -eq 0
