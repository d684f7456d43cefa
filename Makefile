SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
WORK_DIR ?= $(CURDIR)/build/flow
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

# The kit's config.mk assigns DONT_USE_CELLS outright, so only the command line
# can extend it. DFFHQx4 has Q but no scan twin, so flops must map to DFFHQN.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS's stage targets follow one another, so its make never runs in parallel,
# even under a parallel make of ours.
ORFS = $(MAKE) -j1 --no-print-directory -C $(WORK_DIR) -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_DIR) NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE)'
PART_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/fdeq_part/config.mk
# The two tops can build side by side, each with its own thread count.
TOP_CORES ?= $(NUM_CORES)
P8_CORES ?= $(NUM_CORES)
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/fdeq_top/config.mk NUM_CORES=$(TOP_CORES)
P8_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/fdeq_top/config.mk FLOW_VARIANT=p8 NUM_CORES=$(P8_CORES)

PART_RESULTS = $(WORK_DIR)/results/asap7/fdeq_part/base
TOP_RESULTS = $(WORK_DIR)/results/asap7/fdeq_top/base
P8_RESULTS = $(WORK_DIR)/results/asap7/fdeq_top/p8

RTL_COMMON = $(wildcard rtl/common/*.sv)
RTL_PART = $(wildcard rtl/part/*.sv)
RTL_TOP = $(wildcard rtl/top/*.sv)
SYNTH_INPUTS = flow/common.mk flow/synth.tcl
PART_SDC = constraints/fdeq_part_flow.sdc
TOP_SDC = constraints/fdeq_top_flow.sdc

.PHONY: part-synth part-floorplan part-place part-abstract part-cts part-route part-finish part-gds \
        top-synth top-floorplan top-place top-cts top-route top-finish top-gds handoff signoff \
        p8-synth p8-floorplan p8-place p8-cts p8-route p8-finish p8-gds \
        part-ci check-withdrawn check-part check-top check-case images part-scan top-scan p8-scan scan-case

$(WORK_DIR):
	mkdir -p $@

# PARTITION
# Yosys takes its clock period from common.mk, so a change of constraints or
# of the level's floorplan settings reruns the flow from the netlist only.
$(PART_RESULTS)/1_2_yosys.v: $(RTL_COMMON) $(RTL_PART) $(SYNTH_INPUTS) | $(WORK_DIR)
	$(PART_ORFS) clean_synth
	$(PART_ORFS) do-yosys 2>&1 | tee $(WORK_DIR)/part-synth.log

$(PART_RESULTS)/1_synth.odb: $(PART_RESULTS)/1_2_yosys.v $(PART_SDC) flow/fdeq_part/config.mk
	cp $(PART_SDC) $(PART_RESULTS)/1_2_yosys.sdc
	$(PART_ORFS) do-1_synth 2>&1 | tee -a $(WORK_DIR)/part-synth.log

PLACE_HOOKS = flow/connect_supplies.tcl flow/place_repair.tcl flow/post_global_place.tcl flow/scan_stitch.tcl

$(PART_RESULTS)/2_floorplan.odb: $(PART_RESULTS)/1_synth.odb flow/scan_swap.tcl \
    flow/fdeq_part/macros.tcl flow/fdeq_part/pins.tcl flow/fdeq_part/pdn.tcl
	$(PART_ORFS) do-floorplan 2>&1 | tee $(WORK_DIR)/part-floorplan.log

$(PART_RESULTS)/3_3_place_gp.odb: $(PART_RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	$(PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp 2>&1 | tee $(WORK_DIR)/part-global-place.log

$(PART_RESULTS)/3_place.odb: $(PART_RESULTS)/3_3_place_gp.odb
	$(PART_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc 2>&1 | tee $(WORK_DIR)/part-place.log

# Each corner's view is written in a session of its own, because with both
# loaded the fast view takes the slow clock-to-output.
PART_VIEWS = $(PART_RESULTS)/fdeq_part.lef $(PART_RESULTS)/fdeq_part_slow.lib $(PART_RESULTS)/fdeq_part_fast.lib \
             $(PART_RESULTS)/fdeq_part_typical.lib
ABSTRACT_STAGE ?= 6_final

$(PART_VIEWS) &: $(PART_RESULTS)/$(ABSTRACT_STAGE).odb flow/fdeq_part/abstract_outline.py
	$(PART_ORFS) ABSTRACT_SOURCE=$(ABSTRACT_STAGE) CORNERS=slow do-generate_abstract 2>&1 | tee $(WORK_DIR)/part-abstract.log
	$(PART_ORFS) ABSTRACT_SOURCE=$(ABSTRACT_STAGE) CORNERS=fast do-generate_abstract 2>&1 | tee -a $(WORK_DIR)/part-abstract.log
	$(PART_ORFS) ABSTRACT_SOURCE=$(ABSTRACT_STAGE) CORNERS=typical do-generate_abstract 2>&1 | tee -a $(WORK_DIR)/part-abstract.log
	python3 flow/fdeq_part/abstract_outline.py $(PART_RESULTS)/fdeq_part.lef 2>&1 | tee -a $(WORK_DIR)/part-abstract.log

CTS_HOOKS = flow/cts_prepare.tcl flow/cts_repair.tcl

$(PART_RESULTS)/4_cts.odb: $(PART_RESULTS)/3_place.odb $(CTS_HOOKS) $(PART_SDC)
	$(PART_ORFS) do-cts 2>&1 | tee $(WORK_DIR)/part-cts.log

$(PART_RESULTS)/5_route.odb: $(PART_RESULTS)/4_cts.odb
	$(PART_ORFS) do-route 2>&1 | tee $(WORK_DIR)/part-route.log

# The routing repair (flow/route_repair.tcl) reroutes the nets of any
# violation that detailed routing left, and writes 5_route.odb from the
# router's database. The final database takes the routed setup repair
# (flow/eco_vt.tcl), timed with the functional mode's sign-off SDC.
$(PART_RESULTS)/6_final.odb: $(PART_RESULTS)/5_route.odb flow/route_repair.tcl flow/eco_vt.tcl constraints/fdeq_part_func.sdc
	$(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl 2>&1 | tee $(WORK_DIR)/part-route-repair.log
	$(PART_ORFS) do-finish 2>&1 | tee $(WORK_DIR)/part-finish.log
	cp constraints/fdeq_part_func.sdc $(PART_RESULTS)/eco_func.sdc
	$(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl 2>&1 | tee $(WORK_DIR)/part-eco.log

$(PART_RESULTS)/6_final.gds: $(PART_RESULTS)/6_final.odb
	$(PART_ORFS) do-gds 2>&1 | tee $(WORK_DIR)/part-gds.log

part-synth: $(PART_RESULTS)/1_synth.odb
part-floorplan: $(PART_RESULTS)/2_floorplan.odb
part-place: $(PART_RESULTS)/3_place.odb
part-abstract: $(PART_VIEWS)
part-cts: $(PART_RESULTS)/4_cts.odb
part-route: $(PART_RESULTS)/5_route.odb
part-finish: $(PART_RESULTS)/6_final.odb
part-gds: $(PART_RESULTS)/6_final.gds

# TOP
# The top is synthesized with the partition as a black box, so its netlist
# needs no partition views. From the floorplan on, the partition's abstract
# stands in for it.
$(TOP_RESULTS)/1_2_yosys.v: $(RTL_COMMON) $(RTL_PART) $(RTL_TOP) $(SYNTH_INPUTS) | $(WORK_DIR)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys 2>&1 | tee $(WORK_DIR)/top-synth.log

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_SDC) $(PART_VIEWS) flow/fdeq_top/config.mk
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth 2>&1 | tee -a $(WORK_DIR)/top-synth.log

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb flow/scan_swap.tcl flow/fdeq_top/config.mk \
    flow/fdeq_top/macros.tcl flow/fdeq_top/pins.tcl flow/fdeq_top/pdn.tcl
	$(TOP_ORFS) do-floorplan 2>&1 | tee $(WORK_DIR)/top-floorplan.log

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(PLACE_HOOKS) flow/fdeq_top/place_repair.tcl flow/fdeq_top/post_global_place.tcl
	$(TOP_ORFS) do-place 2>&1 | tee $(WORK_DIR)/top-place.log

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-cts 2>&1 | tee $(WORK_DIR)/top-cts.log

TOP_ROUTE_HOOKS = flow/fdeq_top/grt_strips.tcl flow/fdeq_top/grt_slew.tcl flow/fdeq_top/channel_path.tcl

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_ROUTE_HOOKS)
	$(TOP_ORFS) do-route 2>&1 | tee $(WORK_DIR)/top-route.log

# A top is timed at sign-off with the partition's views, and flat timing
# across the hierarchy read 5.5 ps less setup on a path out of a
# partition (slew measure build: +5.5 ps against -0.02 ps), so the tops'
# routed repair aims at 10 ps.
TOP_ECO_MARGIN = ECO_SETUP_MARGIN_PS=10

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb flow/route_repair.tcl flow/eco_vt.tcl constraints/fdeq_top_func.sdc
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl 2>&1 | tee $(WORK_DIR)/top-route-repair.log
	$(TOP_ORFS) do-finish 2>&1 | tee $(WORK_DIR)/top-finish.log
	cp constraints/fdeq_top_func.sdc $(TOP_RESULTS)/eco_func.sdc
	$(TOP_ORFS) $(TOP_ECO_MARGIN) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl 2>&1 | tee $(WORK_DIR)/top-eco.log

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.gds
	$(TOP_ORFS) do-gds 2>&1 | tee $(WORK_DIR)/top-gds.log

top-synth: $(TOP_RESULTS)/1_2_yosys.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-finish: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds

# P = 8 TOP
# The derivative's top, fdeq_top_p8, is the flow variant p8 of the top's
# configuration, which sets P = 8. It reads the same partition views, and
# builds its clock trunk before the tree (flow/fdeq_top/clock_trunk.tcl).
$(P8_RESULTS)/1_2_yosys.v: $(RTL_COMMON) $(RTL_PART) $(RTL_TOP) rtl/top_p8/fdeq_top_p8.sv $(SYNTH_INPUTS) | $(WORK_DIR)
	$(P8_ORFS) clean_synth
	$(P8_ORFS) do-yosys 2>&1 | tee $(WORK_DIR)/p8-synth.log

$(P8_RESULTS)/1_synth.odb: $(P8_RESULTS)/1_2_yosys.v $(TOP_SDC) $(PART_VIEWS) flow/fdeq_top/config.mk
	cp $(TOP_SDC) $(P8_RESULTS)/1_2_yosys.sdc
	$(P8_ORFS) do-1_synth 2>&1 | tee -a $(WORK_DIR)/p8-synth.log

$(P8_RESULTS)/2_floorplan.odb: $(P8_RESULTS)/1_synth.odb flow/scan_swap.tcl flow/fdeq_top/config.mk \
    flow/fdeq_top/macros.tcl flow/fdeq_top/pins.tcl flow/fdeq_top/pdn.tcl
	$(P8_ORFS) do-floorplan 2>&1 | tee $(WORK_DIR)/p8-floorplan.log

$(P8_RESULTS)/3_place.odb: $(P8_RESULTS)/2_floorplan.odb $(PLACE_HOOKS) flow/fdeq_top/place_repair.tcl flow/fdeq_top/post_global_place.tcl
	$(P8_ORFS) do-place 2>&1 | tee $(WORK_DIR)/p8-place.log

$(P8_RESULTS)/4_cts.odb: $(P8_RESULTS)/3_place.odb $(CTS_HOOKS) flow/fdeq_top/clock_trunk.tcl flow/fdeq_top/trunk_repair.tcl
	$(P8_ORFS) do-cts 2>&1 | tee $(WORK_DIR)/p8-cts.log

$(P8_RESULTS)/5_route.odb: $(P8_RESULTS)/4_cts.odb $(TOP_ROUTE_HOOKS)
	$(P8_ORFS) do-route 2>&1 | tee $(WORK_DIR)/p8-route.log

$(P8_RESULTS)/6_final.odb: $(P8_RESULTS)/5_route.odb flow/route_repair.tcl flow/eco_vt.tcl constraints/fdeq_top_func.sdc
	$(P8_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl 2>&1 | tee $(WORK_DIR)/p8-route-repair.log
	$(P8_ORFS) do-finish 2>&1 | tee $(WORK_DIR)/p8-finish.log
	cp constraints/fdeq_top_func.sdc $(P8_RESULTS)/eco_func.sdc
	$(P8_ORFS) $(TOP_ECO_MARGIN) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl 2>&1 | tee $(WORK_DIR)/p8-eco.log

$(P8_RESULTS)/6_final.gds: $(P8_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.gds
	$(P8_ORFS) do-gds 2>&1 | tee $(WORK_DIR)/p8-gds.log

p8-synth: $(P8_RESULTS)/1_2_yosys.v
p8-floorplan: $(P8_RESULTS)/2_floorplan.odb
p8-place: $(P8_RESULTS)/3_place.odb
p8-cts: $(P8_RESULTS)/4_cts.odb
p8-route: $(P8_RESULTS)/5_route.odb
p8-finish: $(P8_RESULTS)/6_final.odb
p8-gds: $(P8_RESULTS)/6_final.gds

# CHECKS
# The withdrawn SRAM must appear in no netlist, and finding no netlist at all
# is a failure too.
check-withdrawn:
	@netlists="$(wildcard $(PART_RESULTS)/*.v $(TOP_RESULTS)/*.v $(P8_RESULTS)/*.v)"; \
	test -n "$$netlists" || { echo "FAIL withdrawn: no netlist built"; exit 1; }; \
	if grep -l -w fakeram7_128x64 $$netlists; then echo "FAIL withdrawn: fakeram7_128x64 named above"; exit 1; fi; \
	echo "PASS withdrawn: fakeram7_128x64 in none of $$netlists"

# The constraint check reads the committed SDC on a database and fails on any
# object that a constraint misses, any unconstrained endpoint or port, and any
# supply that does not reach the grid.
CONSTRAINT_FAULTS = STA-03[0-9][0-9]|STA-047[0-9]|^Warning: There (is|are)|ERROR|Error:

part-constraints-%: $(PART_RESULTS)/%.odb
	$(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl CHECK_STAGE=$* \
	  RUN_LOG_NAME_STEM=check_constraints_$* > $(WORK_DIR)/part-constraints-$*.log 2>&1
	@if grep -E '$(CONSTRAINT_FAULTS)' $(WORK_DIR)/part-constraints-$*.log | head -20; then \
	  echo "FAIL constraints: see $(WORK_DIR)/part-constraints-$*.log"; exit 1; fi

top-constraints-%: $(TOP_RESULTS)/%.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl CHECK_STAGE=$* \
	  RUN_LOG_NAME_STEM=check_constraints_$* > $(WORK_DIR)/top-constraints-$*.log 2>&1
	@if grep -E '$(CONSTRAINT_FAULTS)' $(WORK_DIR)/top-constraints-$*.log | head -20; then \
	  echo "FAIL constraints: see $(WORK_DIR)/top-constraints-$*.log"; exit 1; fi

CHECK_LAYOUT = openroad -python -no_splash -exit flow/check_layout.py

part-layout-%: $(PART_RESULTS)/%.odb
	$(CHECK_LAYOUT) --level fdeq_part --config flow/common.mk --config flow/fdeq_part/config.mk \
	  --synchronizers $(PART_RESULTS)/synchronizers.txt --db $< > $(WORK_DIR)/part-layout-$*.log 2>&1 \
	  || { grep -v "^PASS\|INFO" $(WORK_DIR)/part-layout-$*.log; exit 1; }
	@grep -v "INFO" $(WORK_DIR)/part-layout-$*.log

top-layout-%: $(TOP_RESULTS)/%.odb
	$(CHECK_LAYOUT) --level fdeq_top --config flow/common.mk --config flow/fdeq_top/config.mk \
	  --synchronizers $(TOP_RESULTS)/synchronizers.txt --db $< > $(WORK_DIR)/top-layout-$*.log 2>&1 \
	  || { grep -v "^PASS\|INFO" $(WORK_DIR)/top-layout-$*.log; exit 1; }
	@grep -v "INFO" $(WORK_DIR)/top-layout-$*.log

check-part: part-layout-3_place check-withdrawn
check-top: top-layout-3_place check-withdrawn

# The bad floorplan must fail on each of the faults planted in it, and a crash
# before the report does not count.
CASE_DIR = tests/cases/floorplan_check
check-case: | $(WORK_DIR)
	! $(CHECK_LAYOUT) --level fdeq_part --config $(CASE_DIR)/bad_config.mk \
	  --synchronizers $(CASE_DIR)/synchronizers.txt --def $(CASE_DIR)/bad_part.def \
	  --lef $(KIT_LEF)/asap7_tech_1x_201209.lef --lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(KIT_LEF)/fakeram7_64x28.lef > $(WORK_DIR)/check-case.log 2>&1
	@for item in settings:max_routing_layer macros:orientation macros:halo_rows pins:sides pins:layers \
	    scan:flops supply:connected; do \
	  grep -q "^FAIL $$item" $(WORK_DIR)/check-case.log || { echo "FAIL check-case: $$item not caught"; exit 1; }; \
	done; echo "PASS check-case: every planted fault caught"

# CI runs the partition through global placement with every check above.
part-ci: $(PART_RESULTS)/3_3_place_gp.odb check-case check-withdrawn part-constraints-3_3_place_gp part-layout-3_3_place_gp

# PICTURES
# Drawn by flow/layout_image.py from the placed and the final databases.
define layout_image
	echo 'read_db $(1); write_def $(WORK_DIR)/$(2).def' > $(WORK_DIR)/$(2)_def.tcl
	openroad -no_init -no_splash -exit $(WORK_DIR)/$(2)_def.tcl > $(WORK_DIR)/$(2)_def.log 2>&1
	klayout -zz -rd def_file=$(WORK_DIR)/$(2).def -rd out_file=$(3) -rd width=800 -rd height=800 \
	  -rd lef_files="$(KIT_LEF)/asap7_tech_1x_201209.lef $(wildcard $(KIT_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(KIT_LEF)/fakeram7_64x28.lef $(KIT_LEF)/fakeram_256x64.lef $(wildcard $(PART_RESULTS)/fdeq_part.lef)" \
	  -r flow/layout_image.py
endef

runs/%_placed.png: $(WORK_DIR)/results/asap7/%/base/3_place.odb flow/layout_image.py
	$(call layout_image,$<,$*_placed,$@)

runs/%_routed.png: $(WORK_DIR)/results/asap7/%/base/6_final.odb flow/layout_image.py
	$(call layout_image,$<,$*_routed,$@)

runs/fdeq_top_p8_placed.png: $(P8_RESULTS)/3_place.odb flow/layout_image.py
	$(call layout_image,$<,fdeq_top_p8_placed,$@)

runs/fdeq_top_p8_routed.png: $(P8_RESULTS)/6_final.odb flow/layout_image.py
	$(call layout_image,$<,fdeq_top_p8_routed,$@)

images: runs/fdeq_part_placed.png runs/fdeq_top_placed.png runs/fdeq_part_routed.png runs/fdeq_top_routed.png \
        runs/fdeq_top_p8_placed.png runs/fdeq_top_p8_routed.png

# TIMING
# From the tree on, a stage's own SDC holds the propagated clock and the port
# delays against the built tree.
part-timing-%: $(PART_RESULTS)/%.odb
	$(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl REPORT_STAGE=$* \
	  REPORT_SDC=$(if $(filter 4_% 5_% 6_%,$*),$*.sdc,2_floorplan.sdc) \
	  RUN_LOG_NAME_STEM=timing_$* > $(WORK_DIR)/part-timing-$*.log 2>&1

top-timing-%: $(TOP_RESULTS)/%.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl REPORT_STAGE=$* REPORT_SDC=2_floorplan.sdc \
	  RUN_LOG_NAME_STEM=timing_$* > $(WORK_DIR)/top-timing-$*.log 2>&1

# SPINE FLIGHTS
# Delay per um of the longest flight of each spine lane (bins, folded bins,
# errors), at SS, from a top's final database with the parasitics and the
# functional SDC of its sign-off run (scripts/flight_delay.tcl).
FLIGHT_ENV = FLIGHT_SPEF=$(CURDIR)/build/signoff/$(1)/parasitics/SS.spef FLIGHT_SDC=$(CURDIR)/constraints/fdeq_top_func.sdc \
  FLIGHT_PREFIX=$(2) FLIGHT_COLUMNS=$(3) FLIGHT_OUT=$(WORK_DIR)/flights/$(1)

top-flights: $(TOP_RESULTS)/6_final.odb
	$(TOP_ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/scripts/flight_delay.tcl RUN_LOG_NAME_STEM=flights \
	  $(call FLIGHT_ENV,fdeq_top,,3) 2>&1 | tee $(WORK_DIR)/top-flights.log | grep "^flight"

p8-flights: $(P8_RESULTS)/6_final.odb
	$(P8_ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/scripts/flight_delay.tcl RUN_LOG_NAME_STEM=flights \
	  $(call FLIGHT_ENV,fdeq_top_p8,top.,4) 2>&1 | tee $(WORK_DIR)/p8-flights.log | grep "^flight"

# PARTITION CLOCK ARRIVALS
# Each partition's clk pin and mean register arrival against the top's mean,
# at SS and FF, one corner a session, from a top's final database with the
# parasitics of its sign-off run (scripts/partition_clock.tcl).
CLOCK_ENV = CLOCK_SPEF=$(CURDIR)/build/signoff/$(1)/parasitics/$(2).spef CLOCK_SDC=$(CURDIR)/constraints/fdeq_top_func.sdc

top-clock: $(TOP_RESULTS)/6_final.odb
	$(TOP_ORFS) CORNERS=slow CLOCK_CORNER=slow run RUN_SCRIPT=$(CURDIR)/scripts/partition_clock.tcl \
	  RUN_LOG_NAME_STEM=clock_slow $(call CLOCK_ENV,fdeq_top,SS) 2>&1 | tee $(WORK_DIR)/top-clock.log | grep "^clock\|^FAIL"
	$(TOP_ORFS) CORNERS=fast CLOCK_CORNER=fast run RUN_SCRIPT=$(CURDIR)/scripts/partition_clock.tcl \
	  RUN_LOG_NAME_STEM=clock_fast $(call CLOCK_ENV,fdeq_top,FF) 2>&1 | tee -a $(WORK_DIR)/top-clock.log | grep "^clock\|^FAIL"

p8-clock: $(P8_RESULTS)/6_final.odb
	$(P8_ORFS) CORNERS=slow CLOCK_CORNER=slow run RUN_SCRIPT=$(CURDIR)/scripts/partition_clock.tcl \
	  RUN_LOG_NAME_STEM=clock_slow $(call CLOCK_ENV,fdeq_top_p8,SS) 2>&1 | tee $(WORK_DIR)/p8-clock.log | grep "^clock\|^FAIL"
	$(P8_ORFS) CORNERS=fast CLOCK_CORNER=fast run RUN_SCRIPT=$(CURDIR)/scripts/partition_clock.tcl \
	  RUN_LOG_NAME_STEM=clock_fast $(call CLOCK_ENV,fdeq_top_p8,FF) 2>&1 | tee -a $(WORK_DIR)/p8-clock.log | grep "^clock\|^FAIL"

# CONTINUOUS INTEGRATION
# The checks of a landing: the model's tests, the sign-off tool on the sources
# of every level (lock, design, bench, mutants, coverage), the partition through
# global placement with the flow's own checks, the tool's early checks of each
# level's constraints, and the bad inputs of the project's checks and of the
# scan flush. Each writes its verdict to build/ci/NAME.status, and
# the summary line counts them. The longest checks come first, so that four at
# a time finish close together.
CI_DIR = $(CURDIR)/build/ci
CI_CHECKS = signoff-p8 signoff-top signoff-part flow-part early-part early-top early-p8 own-cases model
CI_JOBS ?= 4
SIGNOFF = signoff run -j $(NUM_CORES)

.PHONY: ci ci-run $(addprefix ci-,$(CI_CHECKS))

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	-@$(MAKE) --no-print-directory -k -j $(CI_JOBS) ci-run
	@pass=0; fail=0; for check in $(CI_CHECKS); do \
	  if [ "$$(cat $(CI_DIR)/$$check.status 2>/dev/null)" = pass ]; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "FAIL $$check: see $(CI_DIR)/$$check.log"; tail -15 $(CI_DIR)/$$check.log; fi; \
	done; echo "$$pass passed, $$fail failed"; test $$fail -eq 0

ci-run: $(addprefix ci-,$(CI_CHECKS))

ci-model:
	python3 -m pytest -q tests > $(CI_DIR)/model.log 2>&1 && echo pass > $(CI_DIR)/model.status

ci-own-cases:
	$(MAKE) --no-print-directory own-cases scan-case > $(CI_DIR)/own-cases.log 2>&1 && echo pass > $(CI_DIR)/own-cases.status

ci-signoff-part:
	$(SIGNOFF) signoff/fdeq_part.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff-part \
	  > $(CI_DIR)/signoff-part.log 2>&1 && echo pass > $(CI_DIR)/signoff-part.status

ci-signoff-top:
	$(SIGNOFF) signoff/fdeq_top.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff-top \
	  > $(CI_DIR)/signoff-top.log 2>&1 && echo pass > $(CI_DIR)/signoff-top.status

ci-signoff-p8:
	$(SIGNOFF) signoff/fdeq_top_p8.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff-p8 \
	  > $(CI_DIR)/signoff-p8.log 2>&1 && echo pass > $(CI_DIR)/signoff-p8.status

ci-flow-part:
	$(MAKE) -j1 --no-print-directory part-ci > $(CI_DIR)/flow-part.log 2>&1 && echo pass > $(CI_DIR)/flow-part.status

ci-early-part: ci-flow-part
	$(SIGNOFF) signoff/fdeq_part.toml --early $(PART_RESULTS)/3_3_place_gp.odb --out $(CI_DIR)/early-part \
	  > $(CI_DIR)/early-part.log 2>&1 && echo pass > $(CI_DIR)/early-part.status

ci-early-top:
	$(MAKE) -j1 --no-print-directory top-synth > $(CI_DIR)/early-top.log 2>&1 && \
	$(SIGNOFF) signoff/fdeq_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_DIR)/early-top \
	  >> $(CI_DIR)/early-top.log 2>&1 && echo pass > $(CI_DIR)/early-top.status

ci-early-p8:
	$(MAKE) -j1 --no-print-directory p8-synth > $(CI_DIR)/early-p8.log 2>&1 && \
	$(SIGNOFF) signoff/fdeq_top_p8.toml --early $(P8_RESULTS)/1_2_yosys.v --out $(CI_DIR)/early-p8 \
	  >> $(CI_DIR)/early-p8.log 2>&1 && echo pass > $(CI_DIR)/early-p8.status

# SCAN SHIFT
# The top's netlist holds the partitions as instances, so its flush reads the
# partition's netlist too.
SCAN_FLUSH = python3 scripts/scan_flush.py --jobs $(NUM_CORES)
SCAN_CASE_FAULTS = '^chain 0 .*PASS$$' '^chain 1 .*FAIL  simulation' '^chain 2 .*FAIL  simulation' \
  '^chain 3 .*FAIL  trace' '^chain 4 .*FAIL  trace' '^chain 5 .*FAIL  trace' '^chain 6 .*FAIL  trace' \
  '^scan flops .*FAIL$$' '^1 passed, 7 failed$$'

part-scan: $(PART_RESULTS)/6_final.v
	$(SCAN_FLUSH) $< --work $(WORK_DIR)/scan_flush/fdeq_part | tee $(WORK_DIR)/part-scan.log

top-scan: $(TOP_RESULTS)/6_final.v $(PART_RESULTS)/6_final.v
	$(SCAN_FLUSH) $^ --work $(WORK_DIR)/scan_flush/fdeq_top | tee $(WORK_DIR)/top-scan.log

p8-scan: $(P8_RESULTS)/6_final.v $(PART_RESULTS)/6_final.v
	$(SCAN_FLUSH) $^ --work $(WORK_DIR)/scan_flush/fdeq_top_p8 | tee $(WORK_DIR)/p8-scan.log

scan-case: | $(WORK_DIR)
	! $(SCAN_FLUSH) tests/cases/scan_flush/bad_chains.v --work $(WORK_DIR)/scan_flush/bad_chains \
	  > $(WORK_DIR)/scan-case.log 2>&1
	@for line in $(SCAN_CASE_FAULTS); do \
	  grep -q "$$line" $(WORK_DIR)/scan-case.log || { echo "FAIL scan-case: $$line not seen"; exit 1; }; \
	done; echo "PASS scan-case: every planted fault caught"

# SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command on each
# level and the project's own checks. The tops' scan flush runs among the own
# checks (check-scan-plan), held to the chain plan. The command writes each level's report
# under build/signoff/LEVEL, where the top's run looks for the partition's
# verdict. The partition's run needs only the partition's results, so under
# 'make -j2 signoff' it runs beside the top's flow, with fewer threads.
SIGNOFF_PART_JOBS ?= 8
SIGNOFF_TOP_JOBS ?= 8
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the runs, after a change
# that moves the recorded figures. CI can't record.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-part signoff-top signoff-p8 top-flights p8-flights top-clock p8-clock

signoff-part: $(PART_RESULTS)/6_final.gds $(PART_VIEWS)
	-signoff run $(SIGNOFF_FLAGS) -j $(SIGNOFF_PART_JOBS) signoff/fdeq_part.toml -D results=$(WORK_DIR)/results > build/signoff-fdeq_part.log 2>&1

signoff-top: signoff-part $(TOP_RESULTS)/6_final.gds
	-signoff run $(SIGNOFF_FLAGS) -j $(SIGNOFF_TOP_JOBS) signoff/fdeq_top.toml -D results=$(WORK_DIR)/results > build/signoff-fdeq_top.log 2>&1

signoff-p8: signoff-part $(P8_RESULTS)/6_final.gds
	-signoff run $(SIGNOFF_FLAGS) -j $(SIGNOFF_TOP_JOBS) signoff/fdeq_top_p8.toml -D results=$(WORK_DIR)/results > build/signoff-fdeq_top_p8.log 2>&1

signoff: signoff-top signoff-p8 handoff
	-$(MAKE) --no-print-directory own-checks own-cases > build/own-checks.log 2>&1
	-$(MAKE) --no-print-directory part-scan scan-case > build/scan.log 2>&1
	@for level in fdeq_part fdeq_top fdeq_top_p8; do echo "$$level: $$(tail -1 build/signoff-$$level.log)"; done
	@grep "^own check" build/own-checks.log
	@grep -E "^[0-9]+ passed|^PASS scan-case|^FAIL" build/scan.log

include scripts/handoff.mk
include scripts/checks/checks.mk
include tb/rebank/rebank.mk
