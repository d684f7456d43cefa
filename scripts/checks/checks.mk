# OWN CHECKS
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= $(CURDIR)/build/checks
CHECKS_JOBS ?= 4
SIGNOFF_DIR ?= build/signoff
CHECK_SCRIPTS = scripts/checks

OWN_CHECKS = check-fourstate check-latency check-figures check-flat-timing check-sram-rails check-tap-init-proof \
             check-weighted-load-proof check-rebank-latency
OWN_CASES = case-fourstate case-latency case-figures case-flat-timing case-sram-rails case-tap-init-proof \
            case-weighted-load-proof case-rebank-latency

.PHONY: own-checks own-cases $(OWN_CHECKS) $(OWN_CASES)

$(CHECKS_DIR):
	mkdir -p $@

# FLAT TIMING
# The netlists and parasitics are those that the sign-off runs of both levels
# wrote. While developing, FLAT_OPTIONS="--no-spef --ideal-clocks" times
# netlists written from placed databases.
FLAT_TOP_NETLIST ?= $(SIGNOFF_DIR)/fdeq_top/layout/final.v
FLAT_PART_NETLIST ?= $(SIGNOFF_DIR)/fdeq_part/layout/final.v
FLAT_TOP_SPEF ?= $(SIGNOFF_DIR)/fdeq_top/parasitics/{kit_corner}.spef
FLAT_PART_SPEF ?= $(SIGNOFF_DIR)/fdeq_part/parasitics/{kit_corner}.spef
FLAT_OPTIONS ?=

check-flat-timing: | $(CHECKS_DIR)
	python3 $(CHECK_SCRIPTS)/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) --part-netlist $(FLAT_PART_NETLIST) \
	  --top-spef '$(FLAT_TOP_SPEF)' --part-spef '$(FLAT_PART_SPEF)' --flow-home $(FLOW_HOME) \
	  --jobs $(CHECKS_JOBS) $(FLAT_OPTIONS) --out $(CHECKS_DIR)/flat_timing

# FOUR-STATE SIMULATION
FOURSTATE_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv))
FOURSTATE_MODELS = tb/sram/fakeram7_64x28.sv tb/sram/fakeram_256x64.sv \
                   $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

check-fourstate: | $(CHECKS_DIR)
	python3 $(CHECK_SCRIPTS)/fourstate.py --top fdeq_top --source $(FOURSTATE_RTL) \
	  --model $(FOURSTATE_MODELS) --model-module fakeram7_64x28 fakeram_256x64 ICGx1_ASAP7_75t_R \
	  --clock clk=1.0 --clock hclk=2.5 --reset rst_n=0 --reset hresetn=0 --drive ahb_hready=1 \
	  --known fold_out_valid fold_out_first ahb_hreadyout ahb_hresp --zero fold_out_data ahb_hrdata scan_out \
	  --cycles 3000 --out $(CHECKS_DIR)/fourstate

# LEVEL FIGURES
FIGURES_PART_DB ?= $(WORK_DIR)/results/asap7/fdeq_part/base/6_final.odb
FIGURES_PART_PLACED_DB ?= $(WORK_DIR)/results/asap7/fdeq_part/base/3_place.odb
FIGURES_TOP_DB ?= $(WORK_DIR)/results/asap7/fdeq_top/base/6_final.odb
FIGURES_NETLISTS ?= $(wildcard $(WORK_DIR)/results/asap7/fdeq_part/base/*.v $(WORK_DIR)/results/asap7/fdeq_top/base/*.v \
                      $(SIGNOFF_DIR)/fdeq_part/layout/final.v $(SIGNOFF_DIR)/fdeq_top/layout/final.v)
FIGURES_TIMEOUT = 900

check-figures: | $(CHECKS_DIR)
	@status=0; timeout $(FIGURES_TIMEOUT) openroad -python -no_splash -exit $(CHECK_SCRIPTS)/level_figures.py \
	  --part $(FIGURES_PART_DB) --part-placed $(FIGURES_PART_PLACED_DB) --top $(FIGURES_TOP_DB) \
	  --netlist $(FIGURES_NETLISTS) \
	  > $(CHECKS_DIR)/figures.log 2>&1 || status=$$?; \
	grep -v "^\[WARNING ORD-0039\]" $(CHECKS_DIR)/figures.log; \
	if [ $$status -eq 124 ]; then echo "FAIL figures: openroad timed out after $(FIGURES_TIMEOUT) s"; \
	elif [ $$status -ne 0 ] && ! grep -q "^level figures:" $(CHECKS_DIR)/figures.log; then \
	  echo "FAIL figures: openroad exited $$status before the summary"; fi; \
	exit $$status

# SRAM RAILS AT THE TOP
# The top's drc reads the partitions' GDS, in which the kit's SRAMs are not
# drawn, so the macro grids' via enclosures on the SRAMs' M4 supply rails read
# as M4.W.3 there. This check stands in for that one rule at the top: every
# marker of it that the top's drc found must lie on such a rail.
RAILS_MARKERS ?= $(SIGNOFF_DIR)/fdeq_top/drc/violations.txt

check-sram-rails: | $(CHECKS_DIR)
	@status=0; timeout $(FIGURES_TIMEOUT) openroad -python -no_splash -exit $(CHECK_SCRIPTS)/sram_rails.py \
	  --top $(FIGURES_TOP_DB) --part $(FIGURES_PART_DB) --markers $(RAILS_MARKERS) \
	  > $(CHECKS_DIR)/sram-rails.log 2>&1 || status=$$?; \
	grep -v "^\[WARNING ORD-0039\]" $(CHECKS_DIR)/sram-rails.log; \
	if [ $$status -eq 0 ] && ! grep -q "^sram rails: [0-9]* passed, 0 failed$$" $(CHECKS_DIR)/sram-rails.log; then \
	  echo "FAIL sram rails: no summary line"; status=1; fi; \
	exit $$status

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

define expect_failures
	@for item in $(2); do \
	  grep -q "^FAIL $$item:" $(CHECKS_DIR)/$(1).log || { echo "FAIL $(1): $$item not caught"; exit 1; }; \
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
	  --modes func --corners slow --flow-home $(FLOW_HOME) --out $(CHECKS_DIR)/case-flat-timing \
	  > $(CHECKS_DIR)/case-flat-timing.log 2>&1
	$(call expect_failures,case-flat-timing,flat:setup/func/slow flat:interface/into/setup/func/slow)

case-fourstate: | $(CHECKS_DIR)
	! python3 $(CHECK_SCRIPTS)/fourstate.py --top command_flag --source $(CASES)/fourstate/command_flag.sv \
	  --clock clk=1.0 --reset rst_n=0 --known busy --zero count --cycles 200 --out $(CHECKS_DIR)/case-fourstate \
	  > $(CHECKS_DIR)/case-fourstate.log 2>&1
	$(call expect_failures,case-fourstate,fourstate:known/busy)

case-figures: | $(CHECKS_DIR)
	! timeout $(FIGURES_TIMEOUT) openroad -python -no_splash -exit $(CHECK_SCRIPTS)/level_figures.py \
	  --part $(CASES)/figures/bad_part.def --top $(CASES)/figures/bad_top.def --part-master fakeram7_64x28 \
	  --lef $(KIT_LEF)/asap7_tech_1x_201209.lef --lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	  --lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef --lef $(KIT_LEF)/fakeram7_64x28.lef \
	  --lef $(KIT_LEF)/fakeram7_128x64.lef --netlist $(CASES)/figures/bad_top.v > $(CHECKS_DIR)/case-figures.log 2>&1
	$(call expect_failures,case-figures,figures:slvt/fdeq_part figures:utilization/fdeq_part \
	  figures:channel/partition_0 figures:outline/partition_0 figures:withdrawn/top figures:withdrawn/$(CASES)/figures/bad_top.v)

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
