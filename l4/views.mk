# HAND-OFF VIEWS OF THE FOUR-LANE GRADE
# Written from the grade's final database in its own tree, by the grade's views script
# (l4/flow/views.tcl), one view a session. Liberty comes as two models a corner: one for the
# functional modes (func, mbist), with scan_en and test_mode held at 0, and one for shift. The
# SDC of each mode are those that sign-off reads for the grade. Abstract, Liberty and SDC are
# committed under views/l4/; netlist, GDS, SPEF and scan order stay built, and the release
# record takes their sizes and checksums.

L4_VIEWS         := $(L4_FLOW)/views
L4_VIEW_STAMPS   := $(L4_FLOW)/view_stamps
L4_VIEW_LOGS     := $(L4_FLOW)/logs
L4_VIEW_MODELS   := func shift
L4_VIEW_MODES    := func mbist shift
L4_MODEL_SDC     := l4/constraints/model_func.sdc l4/constraints/model_shift.sdc
L4_MODE_SDC      := func=constraints/func.sdc mbist=constraints/mbist.sdc shift=l4/constraints/shift.sdc
l4_mode_sdc       = $(patsubst $(1)=%,%,$(filter $(1)=%,$(L4_MODE_SDC)))
L4_VIEW_INPUTS   := $(CONSTRAINTS) $(wildcard l4/constraints/*.sdc) $(L4_ROOT)/flow/views.tcl \
	$(L4_ROOT)/flow/common.tcl $(L4_ROOT)/flow/settings.tcl
L4_COMMITTED_VIEWS := $(TOP).lef $(foreach model,$(L4_VIEW_MODELS),$(foreach corner,$(VIEW_CORNERS),$(TOP)_$(model)_$(corner).lib)) \
	$(foreach mode,$(L4_VIEW_MODES),$(TOP)_$(mode).sdc)
L4_BUILT_VIEWS   := $(L4_COMMITTED_VIEWS) $(TOP).v $(TOP).gds $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef) \
	$(TOP).scan_order

# The views' header names the last commit that changed what they are built from: what gives
# 1.0's views their commit (VIEW_COMMIT), and the grade's flow files, constraints, make rules and
# the unit-area script that sizes its lane regions. The later of the two is taken.
L4_VIEW_SOURCES := $(VIEW_SOURCES) l4/flow l4/constraints l4/l4.mk l4/views.mk scripts/unit_area.py
L4_VIEW_COMMIT := $(shell \
	base=$(firstword $(VIEW_COMMIT)); \
	sources=$$(git log -1 --format=%H -- $(L4_VIEW_SOURCES) ':!*.rst' 2>/dev/null); \
	if [ -n "$$base" ] && [ -n "$$sources" ]; then \
		if git merge-base --is-ancestor $$base $$sources; then echo $$sources; else echo $$base; fi; \
		[ -z "$$(git status --porcelain -- $(L4_VIEW_SOURCES) Makefile)" ] || echo with local changes; \
	fi)

# $(call l4_view_stamp,NAME,INPUT_FILES,SETTINGS)
define l4_view_stamp
$(L4_VIEW_STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { sha256sum $(2); echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef

# $(call l4_view_stage,NAME,VIEW,CORNER,MODE,SDC): one session of the views script in the tree.
define l4_view_stage
	@mkdir -p $(L4_VIEW_LOGS) $(L4_VIEWS)
	@echo "== $(L4_NAME) $(1)"
	@start=$$(date +%s); \
	if ( cd $(L4_ROOT) && FLOW_BUILD=$(L4_FLOW) FLOW_VIEW=$(2) FLOW_VIEW_CORNER=$(3) FLOW_VIEW_MODE=$(4) \
		FLOW_VIEW_SDC=$(5) FLOW_VIEW_COMMIT='$(L4_VIEW_COMMIT)' $(call pnr_run,flow/views.tcl) ) \
		> $(L4_VIEW_LOGS)/$(1).log 2>&1; then \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(L4_FLOW)/reports/stage_times.txt; \
	else \
		tail -n 20 $(L4_VIEW_LOGS)/$(1).log; echo "$(1) failed, see $(L4_VIEW_LOGS)/$(1).log"; exit 1; \
	fi
endef

define l4_liberty_view
$$(eval $$(call l4_view_stamp,view_$(1)_$(2),$(L4_FLOW)/final.odb $(L4_FLOW)/final_$(2).spef $(L4_VIEW_INPUTS),$(L4_VIEW_COMMIT)))
$(L4_VIEWS)/$(TOP)_$(1)_$(2).lib: $(L4_VIEW_STAMPS)/view_$(1)_$(2)
	$$(call l4_view_stage,view_$(1)_$(2),liberty,$(2),$(1),l4/constraints/model_$(1).sdc)
endef
$(foreach model,$(L4_VIEW_MODELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call l4_liberty_view,$(model),$(corner)))))

define l4_sdc_view
$$(eval $$(call l4_view_stamp,view_$(1)_sdc,$(L4_FLOW)/final.odb $(L4_VIEW_INPUTS),$(L4_VIEW_COMMIT)))
$(L4_VIEWS)/$(TOP)_$(1).sdc: $(L4_VIEW_STAMPS)/view_$(1)_sdc
	$$(call l4_view_stage,view_$(1)_sdc,sdc,slow,$(1),$(call l4_mode_sdc,$(1)))
endef
$(foreach mode,$(L4_VIEW_MODES),$(eval $(call l4_sdc_view,$(mode))))

$(eval $(call l4_view_stamp,view_abstract,$(L4_FLOW)/final.odb $(L4_FLOW)/final.gds $(L4_VIEW_INPUTS),$(L4_VIEW_COMMIT)))
$(L4_VIEWS)/$(TOP).lef: $(L4_VIEW_STAMPS)/view_abstract
	$(call l4_view_stage,view_abstract,abstract,slow,,)

$(L4_VIEWS)/$(TOP)_%.spef: $(L4_FLOW)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# The views need the grade's GDS, so the files are made by a second make once it is built.
.PHONY: l4-views l4-view-files l4-refresh-views l4-view-sums l4-check-views
l4-views: l4-gds
	+$(MAKE) --no-print-directory l4-view-files
	+$(L4_MAKE) scan-order

l4-view-files: $(addprefix $(L4_VIEWS)/,$(L4_COMMITTED_VIEWS)) $(foreach corner,$(VIEW_CORNERS),$(L4_VIEWS)/$(TOP)_$(corner).spef)

l4-refresh-views: l4-views
	@mkdir -p views/$(L4_NAME)
	cp $(addprefix $(L4_VIEWS)/,$(L4_COMMITTED_VIEWS)) views/$(L4_NAME)/

l4-view-sums:
	@for file in $(L4_BUILT_VIEWS); do \
		test -f $(L4_VIEWS)/$$file || { echo "no view $(L4_VIEWS)/$$file"; exit 1; }; \
		printf '%-34s %10s  %s\n' $$file $$(stat -c %s $(L4_VIEWS)/$$file) $$(sha256sum $(L4_VIEWS)/$$file | cut -d ' ' -f 1); \
	done

# The committed views of the grade as the top reads them: each Liberty model in its own mode,
# and the abstract against the grade's section of the integration notes and its pin table.
# L4_VIEW_DIR=$(L4_VIEWS) reads the built ones.
L4_VIEW_DIR ?= views/$(L4_NAME)
l4-check-views: $(L4_ROOT)/ready
	python3 scripts/check_views.py --views $(L4_VIEW_DIR) --top $(TOP) --corners $(VIEW_CORNERS) \
		--models $(L4_VIEW_MODELS) --modes $(L4_VIEW_MODES) --tech-lef $(TECH_LEF) --interface doc/interface.rst \
		--integration doc/integration.rst --section "Four-lane grade" --pins doc/tables/$(L4_NAME)/pins.rst \
		--settings $(L4_ROOT)/flow/settings.tcl --config $(L4_CONFIG)

# The integration notes' tables of the grade (pins, port budgets' slack, clocks, scan chains,
# power), written by the notes' targets in the grade's tree into doc/tables/l4/. L4_NOTES_RUN
# names the run whose layout and whole sign-off (L4_SIGNOFF_FULL) they read; they start no flow
# stage but the clock report's two timing sessions.
L4_NOTES_RUN    ?= 37
L4_SIGNOFF_FULL ?= build/signoff/$(L4_NAME)
.PHONY: l4-notes-tables
l4-notes-tables: $(L4_ROOT)/ready
	@mkdir -p doc/tables/$(L4_NAME)
	+$(L4_MAKE) notes-tables NOTES_TABLES=$(CURDIR)/doc/tables/$(L4_NAME) NOTES_RUN=$(L4_NOTES_RUN) \
		SIGNOFF_FULL=$(abspath $(L4_SIGNOFF_FULL))
