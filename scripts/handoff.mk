# HAND-OFF VIEWS
# GDS, abstract, Liberty for each corner, netlist, SPEF for each corner and SDC
# for each mode, one folder a level, and a manifest of them. ASAP7 has one set
# of extraction rules, so each corner's SPEF is the same extraction. The top's
# views are written like the partition's, one corner a session.
HANDOFF = $(CURDIR)/build/handoff
TOP_VIEWS = $(TOP_RESULTS)/fdeq_top.lef $(TOP_RESULTS)/fdeq_top_slow.lib $(TOP_RESULTS)/fdeq_top_fast.lib \
            $(TOP_RESULTS)/fdeq_top_typical.lib

$(TOP_VIEWS) &: $(TOP_RESULTS)/6_final.odb
	$(TOP_ORFS) CORNERS=slow do-generate_abstract 2>&1 | tee $(WORK_DIR)/top-abstract.log
	$(TOP_ORFS) CORNERS=fast do-generate_abstract 2>&1 | tee -a $(WORK_DIR)/top-abstract.log
	$(TOP_ORFS) CORNERS=typical do-generate_abstract 2>&1 | tee -a $(WORK_DIR)/top-abstract.log

define handoff_level
	rm -rf $(HANDOFF)/$(1); mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	for corner in slow typical fast; do cp $(2)/$(1)_$$corner.lib $(HANDOFF)/$(1)/$(1)_$$corner.lib; done
	for corner in slow typical fast; do cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef; done
	for mode in func shift; do cp constraints/$(1)_$$mode.sdc $(HANDOFF)/$(1)/$(1)_$$mode.sdc; done
endef

handoff: $(PART_RESULTS)/6_final.gds $(PART_VIEWS) $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS) scripts/handoff_manifest.py
	$(call handoff_level,fdeq_part,$(PART_RESULTS))
	$(call handoff_level,fdeq_top,$(TOP_RESULTS))
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --results fdeq_part=$(PART_RESULTS) \
	  --results fdeq_top=$(TOP_RESULTS) --out $(HANDOFF)/MANIFEST.txt
