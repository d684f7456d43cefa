# HAND-OFF VIEWS
# GDS, abstract, Liberty for each corner, netlist, SPEF for each corner and SDC
# for each mode, one folder a level, and a manifest of them. ASAP7 has one set
# of extraction rules, so each corner's SPEF is the same extraction.
HANDOFF = $(CURDIR)/build/handoff
HANDOFF_LEVELS ?= fdeq_part fdeq_top fdeq_top_p8
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_JOBS ?= $(NUM_CORES)

.PHONY: handoff-check case-handoff $(addprefix handoff-,$(HANDOFF_LEVELS))

# LEVELS
# Each level's results and flow, the stem of its sign-off SDC, and the levels
# that its netlist holds as cells. Both tops share the top's constraints.
LEVEL_RESULTS.fdeq_part = $(PART_RESULTS)
LEVEL_ORFS.fdeq_part = $(PART_ORFS)
LEVEL_SDC.fdeq_part = fdeq_part
LEVEL_BLOCKS.fdeq_part =

LEVEL_RESULTS.fdeq_top = $(TOP_RESULTS)
LEVEL_ORFS.fdeq_top = $(TOP_ORFS)
LEVEL_SDC.fdeq_top = fdeq_top
LEVEL_BLOCKS.fdeq_top = fdeq_part

LEVEL_RESULTS.fdeq_top_p8 = $(P8_RESULTS)
LEVEL_ORFS.fdeq_top_p8 = $(P8_ORFS)
LEVEL_SDC.fdeq_top_p8 = fdeq_top
LEVEL_BLOCKS.fdeq_top_p8 = fdeq_part

level_views = $(LEVEL_RESULTS.$(1))/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(LEVEL_RESULTS.$(1))/$(1)_$(corner).lib)

# TOP ABSTRACTS
# The partition's views are built with the partition, since both tops read
# them. A top's views are written like the partition's, one corner a session.
define top_views
$(call level_views,$(1)) &: $(LEVEL_RESULTS.$(1))/6_final.odb
	$(LEVEL_ORFS.$(1)) CORNERS=slow do-generate_abstract 2>&1 | tee $(WORK_DIR)/$(1)-abstract.log
	$(LEVEL_ORFS.$(1)) CORNERS=fast do-generate_abstract 2>&1 | tee -a $(WORK_DIR)/$(1)-abstract.log
	$(LEVEL_ORFS.$(1)) CORNERS=typical do-generate_abstract 2>&1 | tee -a $(WORK_DIR)/$(1)-abstract.log
endef

$(eval $(call top_views,fdeq_top))
$(eval $(call top_views,fdeq_top_p8))

# SDC FROM THE FINAL DATABASE
# The sign-off SDC sets its port delays from the built tree through the sign-off
# command's own Tcl, which a timer at chip integration cannot read. Each mode's
# SDC is read on the final database and written back with those delays as
# numbers against their reference pins. A written SDC that still names the
# command's folder or its procedures is removed and fails the rule.
SIGNOFF_HOME := $(shell command -v signoff | xargs -r readlink -f | xargs -r dirname | xargs -r dirname)
HANDOFF_FORBIDDEN = $(subst $() ,|,$(sort /opt/signoff/ $(addsuffix /,$(SIGNOFF_HOME))) at_mean_arrival mean_clock_arrival)
handoff_forbidden = ! grep -n -E '$(HANDOFF_FORBIDDEN)' $(1)

define level_files
$(LEVEL_RESULTS.$(1))/handoff_%.sdc: $(LEVEL_RESULTS.$(1))/6_final.odb constraints/$(LEVEL_SDC.$(1))_%.sdc \
    scripts/handoff_sdc.tcl
	rm -f $$@
	$(LEVEL_ORFS.$(1)) CORNERS="$(HANDOFF_CORNERS)" run RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl \
	  HANDOFF_MODE_SDC=$(CURDIR)/constraints/$(LEVEL_SDC.$(1))_$$*.sdc HANDOFF_SDC=$$@ \
	  RUN_LOG_NAME_STEM=handoff_sdc_$$* 2>&1 | tee $(WORK_DIR)/$(1)-handoff-sdc-$$*.log
	test -s $$@
	$$(call handoff_forbidden,$$@) || { rm -f $$@; echo "FAIL handoff sdc: $$@ names the sign-off command"; exit 1; }

handoff-$(1): $(LEVEL_RESULTS.$(1))/6_final.gds $(call level_views,$(1)) \
    $(foreach mode,$(HANDOFF_MODES),$(LEVEL_RESULTS.$(1))/handoff_$(mode).sdc)
	rm -rf $(HANDOFF)/$(1); mkdir -p $(HANDOFF)/$(1)
	cp $(LEVEL_RESULTS.$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(LEVEL_RESULTS.$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(LEVEL_RESULTS.$(1))/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(LEVEL_RESULTS.$(1))/$(1)_$$$$corner.lib $(HANDOFF)/$(1)/$(1)_$$$$corner.lib; \
	  cp $(LEVEL_RESULTS.$(1))/6_final.spef $(HANDOFF)/$(1)/$(1)_$$$$corner.spef; \
	done
	for mode in $(HANDOFF_MODES); do cp $(LEVEL_RESULTS.$(1))/handoff_$$$$mode.sdc $(HANDOFF)/$(1)/$(1)_$$$$mode.sdc; done
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_files,$(level))))

# FRESH TIMING SESSION
# Each level's views are read together in plain OpenSTA, with the partition's
# Liberty standing in for it in the tops, in every mode and corner. Any error,
# warning on a view, unconstrained endpoint or mismatch between the views fails.
HANDOFF_CHECK_DIR = $(WORK_DIR)/handoff_check
HANDOFF_CHECK = python3 scripts/handoff_check.py --handoff $(HANDOFF) --corners $(HANDOFF_CORNERS) \
  --modes $(HANDOFF_MODES) --jobs $(HANDOFF_JOBS) --flow-home $(FLOW_HOME) \
  $(foreach level,$(HANDOFF_LEVELS),--level $(level)$(if $(LEVEL_BLOCKS.$(level)),:$(LEVEL_BLOCKS.$(level))))

define run_handoff_check
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; $(HANDOFF_CHECK) --out $(HANDOFF_CHECK_DIR) > $(WORK_DIR)/handoff-check.log 2>&1 || status=$$?; \
	grep -E "^(FAIL|FIGURE|NOTE) |^handoff check: " $(WORK_DIR)/handoff-check.log; \
	if [ $$status -ne 0 ] && ! grep -q "^handoff check: " $(WORK_DIR)/handoff-check.log; then \
	  tail -5 $(WORK_DIR)/handoff-check.log; echo "FAIL handoff check: exited $$status before the summary"; fi; \
	exit $$status
endef

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS)) scripts/handoff_manifest.py scripts/handoff_check.py \
    scripts/handoff_check.tcl | $(WORK_DIR)
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --out $(HANDOFF)/MANIFEST.txt \
	  $(foreach level,$(HANDOFF_LEVELS),--results $(level)=$(LEVEL_RESULTS.$(level)))
	$(run_handoff_check)

handoff-check: | $(WORK_DIR)
	$(run_handoff_check)

# BAD VIEWS
# The case's SDC of func names a port that its netlist lacks and counts an
# output from the ideal clock edge, and its SDC of shift sources a file. Its
# timing view lacks an output and its SPEF a net. The grep of a written SDC must
# also find the sign-off command in the committed mode SDC.
HANDOFF_CASE_FAULTS = handoff:sdc/case_part/shift handoff:reference/case_part/func handoff:errors/case_part/shift/slow \
  handoff:warnings/case_part/func/slow handoff:view/case_part/func/slow handoff:parasitics/case_part/func/slow \
  handoff:input_delay/case_part/func/slow handoff:unconstrained/case_part/func/slow

case-handoff: | $(WORK_DIR)
	@mkdir -p $(CHECKS_DIR)
	@grep -q -E '$(HANDOFF_FORBIDDEN)' constraints/fdeq_part_func.sdc || \
	  { echo "FAIL case-handoff: the sign-off command in constraints/fdeq_part_func.sdc not found"; exit 1; }
	! python3 scripts/handoff_check.py --handoff $(CASES)/handoff --level case_part --corners slow \
	  --flow-home $(FLOW_HOME) --out $(CHECKS_DIR)/case-handoff > $(CHECKS_DIR)/case-handoff.log 2>&1
	$(call expect_failures,case-handoff,$(HANDOFF_CASE_FAULTS))
