# RELEASE 1.1.2: A METAL-ONLY ECO ON THE 1.0.2 LAYOUT
# The change of 1.1 is a set of patches in eco/, which these rules apply to a copy of the
# sources in the build folder, so 1.0.2's RTL, flow, constraints and sign-off configuration are
# not edited. The patched RTL is synthesized for the equivalence proof, and the ECO stage edits
# the routed 1.0.2 database with the placed spare cells alone.

ECO_NAME    := eco1
ECO_BUILD   := build/$(ECO_NAME)
ECO_SRC     := $(ECO_BUILD)/src
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_CONFIG  := signoff/$(TOP)_$(ECO_NAME).toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIES  := rtl tb model tests/gate
ECO_COPIED  := $(sort $(shell find $(ECO_COPIES) -type f -not -name '*.pyc' 2>/dev/null))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# $(call eco_stamp,NAME,INPUT_FILES,SETTINGS): as the flow's stamps, in the ECO's folder.
define eco_stamp
$(ECO_STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { sha256sum $(2); echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef

# $(call eco_stage,NAME,COMMAND): runs the command with its log in the ECO's folder.
define eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
	@echo "== $(ECO_NAME) $(1)"
	@start=$$(date +%s); \
	if ( $(2) ) > $(ECO_LOGS)/$(1).log 2>&1; then \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/reports/stage_times.txt; \
	else \
		tail -n 20 $(ECO_LOGS)/$(1).log; echo "$(1) failed, see $(ECO_LOGS)/$(1).log"; exit 1; \
	fi
endef

# PATCHED SOURCES
# A fresh copy of rtl/, tb/, model/ and tests/gate/ with every patch of eco/ applied in name
# order. A patch that does not apply cleanly stops the build.
$(eval $(call eco_stamp,sources,$(ECO_PATCHES) $(ECO_COPIED)))
$(ECO_SRC)/applied: $(ECO_STAMPS)/sources
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/ && cp -r tests/gate $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 -s -N -r - --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "patched sources in $(ECO_SRC): $(notdir $(ECO_PATCHES))"

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# The bench of 1.1 through the sign-off command, with its mutants, as CI runs it.
.PHONY: eco-bench eco-function
eco-bench: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco-bench

eco-function: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants --out build/signoff/eco-function

# SYNTHESIS OF THE PATCHED RTL
# The netlist that the equivalence proof compares the ECO's netlist with. It is built with the
# script and settings of 1.0 and never laid out.
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH     := $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_RTL_FILES): $(ECO_SRC)/applied ;

$(eval $(call eco_stamp,synth,$(ECO_RTL_FILES) $(SYNTH_SCRIPT) $(LAYOUT_CONSTRAINTS) $(CELL_LIB) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),$(TOP) $(LANES)))
$(ECO_SYNTH): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH): $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_SYNTH_DIR)
	$(call eco_stage,synth,$(call synth_run,$(ECO_SYNTH_DIR)))
	@cat $(ECO_SYNTH_DIR)/reports/cell_count.rpt

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

# THE ECO STAGE
# The routed 1.0 database takes the change on its placed spares; only the touched nets are
# routed again. It writes final.odb, .def, .v and the extraction by corner, as 1.0's last stage.
ECO_START := $(FLOW_BUILD)/final.odb
ECO_RUN    = FLOW_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) $(call pnr_run,$(1))

$(eval $(call eco_stamp,layout,$(ECO_START) eco/layout.tcl $(FLOW_COMMON) $(LAYOUT_CONSTRAINTS) $(PNR_HOOK)))
$(ECO_BUILD)/final.odb: $(ECO_STAMPS)/layout
	$(call eco_stage,layout,$(call ECO_RUN,eco/layout.tcl))
	@head -n 14 $(ECO_BUILD)/reports/eco_change.rpt

$(foreach corner,slow typ fast,$(ECO_BUILD)/final_$(corner).spef): $(ECO_BUILD)/final.odb
	@test -f $@ || { echo "no $@: run the ECO stage again"; exit 1; }

.PHONY: eco-layout
eco-layout: $(ECO_BUILD)/final.odb

# GDS
# The ECO's DEF streamed with the cells' layouts as for 1.0, then the start's fill, drawn again
# where metal changed, laid into its top cell.
ECO_FILL_MARGIN := 5.0

$(eval $(call eco_stamp,gds,$(ECO_BUILD)/final.odb $(FLOW_BUILD)/final.gds flow/gds.py eco/fill.drc $(CELL_GDS) $(MACRO_GDS),$(ECO_FILL_MARGIN)))
$(ECO_BUILD)/final.gds: $(ECO_STAMPS)/gds
	$(call eco_stage,gds_stream,$(KLAYOUT) -b -zz -r flow/gds.py -rd tech=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
		-rd def_file=$(ECO_BUILD)/final.def -rd top=$(TOP) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
		-rd gds_files="$(CELL_GDS) $(MACRO_GDS)" -rd allow_empty='$(GDS_EMPTY)' -rd out=$(ECO_BUILD)/merged.gds)
	$(call eco_stage,gds_fill,$(KLAYOUT) -b -r eco/fill.drc -rd input=$(ECO_BUILD)/merged.gds -rd start=$(FLOW_BUILD)/final.gds \
		-rd topcell=$(TOP) -rd output=$(ECO_BUILD)/fill.gds -rd keepout=$(KEEPOUT) -rd margin=$(ECO_FILL_MARGIN) -rd threads=$(THREADS))
	$(call eco_stage,gds_merge,$(KLAYOUT) -b -zz -r flow/gds.py -rd base=$(ECO_BUILD)/merged.gds \
		-rd fill=$(ECO_BUILD)/fill.gds -rd out=$(ECO_BUILD)/final.tmp.gds && mv -f $(ECO_BUILD)/final.tmp.gds $@)
	@grep '^refilled' $(ECO_LOGS)/gds_fill.log || true

.PHONY: eco-gds
eco-gds: $(ECO_BUILD)/final.gds

# HAND-OFF VIEWS OF 1.1
# Written from the ECO's database by the views script of 1.0. Their header names the last
# commit that changed the sources of 1.0, the ECO stage or its fill.
ECO_VIEWS   := $(ECO_BUILD)/views
ECO_SOURCES := $(VIEW_SOURCES) eco/layout.tcl eco/fill.drc
ECO_VIEW_COMMIT := $(shell \
	git log -1 --format=%H -- $(ECO_SOURCES) ':!*.rst' 2>/dev/null; \
	[ -z "$$(git status --porcelain -- $(ECO_SOURCES) Makefile 2>/dev/null)" ] || echo with local changes)
eco_view_run = FLOW_BUILD=$(ECO_BUILD) FLOW_VIEW=$(1) FLOW_VIEW_CORNER=$(2) FLOW_VIEW_MODE=$(3) FLOW_VIEW_COMMIT='$(ECO_VIEW_COMMIT)' \
	$(call pnr_run,flow/views.tcl)

define eco_liberty_view
$$(eval $$(call eco_stamp,view_$(1),$(ECO_BUILD)/final.odb $(ECO_BUILD)/final_$(1).spef flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS),$(ECO_VIEW_COMMIT)))
$(ECO_VIEWS)/$(TOP)_$(1).lib: $(ECO_STAMPS)/view_$(1)
	$$(call eco_stage,view_$(1),$$(call eco_view_run,liberty,$(1),))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_liberty_view,$(corner))))

define eco_sdc_view
$$(eval $$(call eco_stamp,view_$(1)_sdc,$(ECO_BUILD)/final.odb flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS),$(ECO_VIEW_COMMIT)))
$(ECO_VIEWS)/$(TOP)_$(1).sdc: $(ECO_STAMPS)/view_$(1)_sdc
	$$(call eco_stage,view_$(1)_sdc,$$(call eco_view_run,sdc,slow,$(1)))
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call eco_sdc_view,$(mode))))

$(eval $(call eco_stamp,view_abstract,$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds flow/views.tcl $(FLOW_COMMON),$(ECO_VIEW_COMMIT)))
$(ECO_VIEWS)/$(TOP).lef: $(ECO_STAMPS)/view_abstract
	$(call eco_stage,view_abstract,$(call eco_view_run,abstract,slow,))

$(ECO_VIEWS)/$(TOP)_%.spef: $(ECO_BUILD)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# LEF and Liberty of 1.1 differ from those of 1.0 and are committed beside them; its SDC are
# equal to 1.0's past the header line.
ECO_COMMITTED_VIEWS := $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib)

.PHONY: eco-views eco-view-sums eco-view-changes
eco-views: $(addprefix $(ECO_VIEWS)/,$(COMMITTED_VIEWS)) $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/$(TOP)_$(corner).spef)

eco-view-sums: eco-views
	@for file in $(BUILT_VIEWS); do \
		test -f $(ECO_VIEWS)/$$file || { echo "no view $(ECO_VIEWS)/$$file"; exit 1; }; \
		printf '%-28s %10s  %s\n' $$file $$(stat -c %s $(ECO_VIEWS)/$$file) $$(sha256sum $(ECO_VIEWS)/$$file | cut -d ' ' -f 1); \
	done

# Each view of 1.1 against the one of 1.0, past their header lines.
eco-view-changes: eco-views views
	@for file in $(BUILT_VIEWS); do \
		if [ "$$(tail -n +2 $(VIEWS)/$$file | sha256sum)" = "$$(tail -n +2 $(ECO_VIEWS)/$$file | sha256sum)" ]; then \
			echo "$$file: equal to 1.0 past the header"; else echo "$$file: differs from 1.0"; fi; \
	done

# THE PROJECT'S CHECKS ON 1.1
# The checks of 1.0, on the ECO's database, GDS and netlist. The scan chains are those of 1.0.
# The gate-level checks read what is built and start no stage, as those of 1.0 do.
ECO_GATE_BENCH := -f $(ECO_SRC)/tests/gate/models.f $(ECO_SRC)/tests/gate/ft_gate_tb.sv
ECO_GATE = GATE_NETLIST=$(ECO_BUILD)/final.v GATE_BUILD=$(ECO_BUILD)/gate GATE_BENCH='$(ECO_GATE_BENCH)' \
	SCAN_CHAINS=$(SCAN_CHAINS) VIEWS=$(ECO_VIEWS)

define eco_final_timing
$$(eval $$(call eco_stamp,final_timing_$(1)_$(2),$(ECO_BUILD)/final.odb $(ECO_BUILD)/final_$(2).spef flow/final_timing.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(PNR_HOOK)))
$(ECO_BUILD)/reports/final_timing_$(1)_$(2).rpt: $(ECO_STAMPS)/final_timing_$(1)_$(2)
	$$(call eco_stage,final_timing_$(1)_$(2),FLOW_BUILD=$(ECO_BUILD) FLOW_MODE=$(1) FLOW_CORNER=$(2) $$(call pnr_run,flow/final_timing.tcl))
	@head -n 1 $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call eco_final_timing,$(mode),$(corner)))))

.PHONY: eco-final-timing eco-check-layout eco-check-top-metal eco-check-tdo eco-check-views eco-scan-order \
	eco-scan-flush eco-xcheck eco-gate-mbist
eco-final-timing: $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ECO_BUILD)/reports/final_timing_$(mode)_$(corner).rpt))

eco-check-layout: $(ECO_BUILD)/final.odb
	python3 scripts/check_layout.py --floorplan $(FLOW_BUILD)/1_floorplan.def --final $(ECO_BUILD)/final.def \
		--settings flow/settings.tcl --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

eco-check-top-metal: $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory check-top-metal CHECK_GDS=$(ECO_BUILD)/final.gds

eco-check-tdo: $(ECO_BUILD)/final.odb
	$(call eco_stage,tdo,FLOW_BUILD=$(ECO_BUILD) $(call pnr_run,flow/tdo.tcl))
	@tail -n 1 $(ECO_BUILD)/reports/tdo.rpt

eco-check-views: eco-views
	$(MAKE) --no-print-directory check-views VIEW_DIR=$(ECO_VIEWS) SIGNOFF_CONFIG=$(ECO_CONFIG)

eco-scan-order:
	$(MAKE) --no-print-directory scan-order FLOW_BUILD=$(ECO_BUILD) VIEWS=$(ECO_VIEWS) SCAN_CHAINS=$(SCAN_CHAINS)

eco-scan-flush: eco-sources
	$(MAKE) --no-print-directory scan-flush $(ECO_GATE)

eco-xcheck: eco-sources
	$(MAKE) --no-print-directory xcheck $(ECO_GATE) RTL_FILES='$(ECO_RTL_FILES)'

eco-gate-mbist: eco-sources
	$(MAKE) --no-print-directory gate-mbist $(ECO_GATE)

.PHONY: eco-refresh-views
eco-refresh-views: eco-views
	@mkdir -p views/$(ECO_NAME)
	cp $(addprefix $(ECO_VIEWS)/,$(ECO_COMMITTED_VIEWS)) views/$(ECO_NAME)/

# SIGN-OFF OF 1.1
# The ECO's database, GDS and views, the project's checks on them, and the whole sign-off run
# of the ECO's configuration.
ECO_CHECKS := eco-final-timing eco-check-layout eco-check-top-metal eco-check-tdo eco-check-views eco-scan-order \
	eco-scan-flush eco-xcheck eco-gate-mbist

.PHONY: eco-signoff
eco-signoff: $(ECO_SYNTH) $(ECO_BUILD)/final.gds eco-views
	@status=0; \
	for step in $(ECO_CHECKS); do \
		$(MAKE) --no-print-directory $$step || status=1; \
	done; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/$(ECO_NAME) || status=1; \
	exit $$status

# The worst setup and hold path through the nets of the change, by mode and corner.
define eco_changed_timing
$$(eval $$(call eco_stamp,changed_timing_$(1)_$(2),$(ECO_BUILD)/final.odb $(ECO_BUILD)/final_$(2).spef eco/changed_timing.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(PNR_HOOK)))
$(ECO_BUILD)/reports/changed_timing_$(1)_$(2).rpt: $(ECO_STAMPS)/changed_timing_$(1)_$(2)
	$$(call eco_stage,changed_timing_$(1)_$(2),FLOW_BUILD=$(ECO_BUILD) FLOW_MODE=$(1) FLOW_CORNER=$(2) $$(call pnr_run,eco/changed_timing.tcl))
	@head -n 1 $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call eco_changed_timing,$(mode),$(corner)))))

.PHONY: eco-changed-timing
eco-changed-timing: $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ECO_BUILD)/reports/changed_timing_$(mode)_$(corner).rpt))

# The patched reference model's self-test on every case.
.PHONY: eco-model-check
eco-model-check: eco-sources
	cd $(ECO_SRC) && python3 -m model.selftest $(abspath $(wildcard tests/cases/*/))

# CI runs the model and the bench of 1.1 with its mutants as well.
CI_STEPS += eco-model-check eco-function

.PHONY: eco-help
eco-help:
	@echo "make eco-sources      the sources of 1.1.2: rtl/, tb/, model/, tests/gate/ with eco/*.patch"
	@echo "make eco-synth        synthesis of the patched RTL, for the equivalence proof"
	@echo "make eco-layout       the ECO stage on the routed 1.0.2 database"
	@echo "make eco-gds          GDS of 1.1.2 with the fill redone round changed metal"
	@echo "make eco-views        hand-off views of 1.1.2; eco-refresh-views copies LEF and Liberty"
	@echo "make eco-view-changes each view of 1.1.2 against 1.0.2's"
	@echo "make eco-changed-timing  worst paths through the change by mode and corner"
	@echo "make eco-bench        the bench of 1.1.2; eco-function adds its mutants"
	@echo "make eco-model-check  the patched model's self-test"
	@echo "make eco-signoff      the project's checks and the whole sign-off of 1.1.2"

# Global and window density by layer in the GDS of 1.1, as fill-density gives them for 1.0.
.PHONY: eco-fill-density
eco-fill-density:
	$(DENSITY_PYTHON) scripts/fill_density.py $(ECO_BUILD)/final.gds --top $(TOP) --out $(ECO_BUILD)/reports/density.rpt

# What the GDS of 1.1 changed against 1.0's, by layer.
.PHONY: eco-gds-changes
eco-gds-changes:
	$(DENSITY_PYTHON) eco/gds_changes.py $(FLOW_BUILD)/final.gds $(ECO_BUILD)/final.gds --top $(TOP) \
		--layer-map $(PLATFORM)/sg13g2.map --report $(ECO_BUILD)/reports/gds_changes.rpt

# Picture of the host block round the change, for the run record.
.PHONY: eco-picture
eco-picture:
	$(call eco_stage,picture,FLOW_BUILD=$(ECO_BUILD) $(call picture_run,eco/picture.tcl))
	convert $(ECO_BUILD)/eco_change.png -resize 800x -colors 256 runs/eco1_change.png
