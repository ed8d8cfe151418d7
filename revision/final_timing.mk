# FINAL TIMING OF RELEASES 1.0.2, 1.1.2 AND 1.0.2-L4
# Each mode at slow and fast on the final layout, as make final-timing times it, but with
# the revision's shift mode: flow/final_timing.tcl runs in a tree of links whose constraints/
# holds the project's files with shift.sdc taken from the revision. The reports go to
# build/revision/NAME/reports/. The withdrawn shift modes of constraints/ and l4/constraints/
# are then read only by make final-timing, eco-final-timing and l4-final-timing, and make signoff
# runs these targets instead.

# $(call revision_timing_tree,FOLDER,FLOW_SCRIPTS)
define revision_timing_tree
	@rm -rf $(1) && mkdir -p $(1)/constraints
	@ln -s $(abspath $(2)) $(1)/flow
	@ln -s $(CURDIR)/tools $(1)/tools
	@for file in constraints/*; do ln -s $(CURDIR)/$$file $(1)/$$file; done
	@ln -sfn $(CURDIR)/$(REVISION_SHIFT) $(1)/constraints/shift.sdc
endef

# $(call revision_final_timing,NAME,FINAL_BUILD,FLOW_SCRIPTS,MODE,CORNER)
define revision_final_timing
$$(eval $$(call revision_stamp,final_timing_$(1)_$(4)_$(5),$(2)/final.odb $(2)/final_$(5).spef \
	$(3)/final_timing.tcl $(3)/common.tcl $(3)/settings.tcl $(CONSTRAINTS) $(REVISION_SHIFT) $(PNR_HOOK)))
$(REVISION_BUILD)/$(1)/reports/final_timing_$(4)_$(5).rpt: $(REVISION_STAMPS)/final_timing_$(1)_$(4)_$(5)
	@$$(call revision_links,$(REVISION_BUILD)/$(1),$(2))
	$$(call revision_timing_tree,$(REVISION_BUILD)/$(1)/tree_$(4)_$(5),$(3))
	@mkdir -p $(REVISION_LOGS) $(REVISION_BUILD)/$(1)/reports
	@echo "== revision final_timing_$(1)_$(4)_$(5)"
	@if ( cd $(REVISION_BUILD)/$(1)/tree_$(4)_$(5) && FLOW_BUILD=$(CURDIR)/$(REVISION_BUILD)/$(1) FLOW_MODE=$(4) \
		FLOW_CORNER=$(5) $$(call pnr_run,flow/final_timing.tcl) ) > $(REVISION_LOGS)/final_timing_$(1)_$(4)_$(5).log 2>&1; \
	then head -n 1 $$@; else tail -n 20 $(REVISION_LOGS)/final_timing_$(1)_$(4)_$(5).log; \
		echo "final_timing_$(1)_$(4)_$(5) failed, see $(REVISION_LOGS)/final_timing_$(1)_$(4)_$(5).log"; exit 1; fi
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	$(eval $(call revision_final_timing,1.0,$(FLOW_BUILD),flow,$(mode),$(corner)))\
	$(eval $(call revision_final_timing,1.1,$(ECO_BUILD),flow,$(mode),$(corner)))\
	$(eval $(call revision_final_timing,l4,$(L4_FLOW),$(L4_ROOT)/flow,$(mode),$(corner)))))

revision_timing_reports = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(REVISION_BUILD)/$(1)/reports/final_timing_$(mode)_$(corner).rpt))

.PHONY: revision-final-timing-1.0 revision-final-timing-1.1 revision-final-timing-L4 revision-final-timing-files
revision-final-timing-1.0: eco
	+$(MAKE) --no-print-directory revision-final-timing-files REVISION_WANT='$(call revision_timing_reports,1.0)'
revision-final-timing-1.1: $(ECO_BUILD)/final.odb
	+$(MAKE) --no-print-directory revision-final-timing-files REVISION_WANT='$(call revision_timing_reports,1.1)'
revision-final-timing-L4: l4-eco
	+$(MAKE) --no-print-directory revision-final-timing-files REVISION_WANT='$(call revision_timing_reports,l4)'
revision-final-timing-files: $(REVISION_WANT)

# The sign-off steps of 1.1.2 and 1.0.2-L4 take these reports in place of the withdrawn mode's.
ECO_CHECKS := $(patsubst eco-final-timing,revision-final-timing-1.1,$(ECO_CHECKS))
L4_CHECKS  := $(filter-out final-timing,$(L4_CHECKS))
