TOP     ?= fringe_tracker
LANES   ?= 2
THREADS ?= 8

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

ifndef L4_INNER
include releases/releases.mk
endif

.PHONY: help
help:
	@echo "make synth            synthesis at LANES=$(LANES)"
	@echo "make floorplan        outline, macros, keep-out, pins and power grid"
	@echo "make global-place     scan flops and global placement (the CI flow)"
	@echo "make place            scan stitching, repair, detailed placement, DEF, func timing"
	@echo "make timing           placed timing in the func, mbist and shift modes"
	@echo "make picture          PNG of the placement"
	@echo "make check-floorplan  floorplan and scan targets on the placed DEF"
	@echo "make early            sign-off's early checks on the placed DEF"
	@echo "make equivalence      the placed netlist against the RTL"
	@echo "make cts              spares, clock trees and repair at both corners"
	@echo "make route            decaps, global and detailed route, antennas, fill cells"
	@echo "make eco              repair on the routed design: final.odb, .def, .v"
	@echo "make gds              final.gds: streamed DEF, cell layouts and metal fill"
	@echo "make views            LEF, Liberty by corner, SPEF, SDC by mode, netlist, GDS"
	@echo "make refresh-views    copy the built LEF, Liberty and SDC into views/"
	@echo "make view-sums        size and SHA-256 of every built view"
	@echo "make check-views      the committed views read as the top reads them"
	@echo "make check-layout     the final DEF against the layout targets"
	@echo "make check-top-metal  nothing on TopMetal2 or above in the final GDS"
	@echo "make check-tdo        tdo and tdo_oe valid time after the falling edge of tck"
	@echo "make scan-flush       shift through every scan chain of the final netlist"
	@echo "make scan-order       shift order of every scan chain of the final netlist"
	@echo "make xcheck           control outputs known after reset, RTL and final netlist"
	@echo "make gate-mbist       memory BIST on the final netlist, started from the TAP"
	@echo "make model-check      the reference model's self-test on every case"
	@echo "make bench            the testbench's runs through the sign-off command"
	@echo "make function         the bench with its coverage and mutants"
	@echo "make bench-sim        the bench's runs in the four-state simulator"
	@echo "make ci               every check that CI runs, counted"
	@echo "make signoff          signoff-releases, then signoff-l4a"
	@echo "make signoff-releases 1.0.2, 1.1.2 and 1.0.2-L4 in turn: GDS, views, own checks, whole and release runs"
	@echo "make signoff-l4a      1.0.1-L4A: GDS, views, own checks, whole and release runs"
	@echo "make signoff-1.0      GDS, views, own checks and the whole sign-off run of 1.0.2"
	@echo "make release-run      RELEASE=1.0.2, 1.1.2, 1.0.2-L4 or 1.0.1-L4A: its run at the release bars"
	@echo "make check-release-sources  each release's sources against the commit its views name"
	@echo "make release-verdicts the verdict of each whole and release run in build/signoff/"
	@echo "make final-timing     final timing of each mode at slow and fast, with the shift mode of 1.0"
	@echo "make register-clocks  registers by clock in each mode at slow and fast, on the final layout"
	@echo "make gate-reading     how the sign-off timer and the layout tool's timer read the clock gate"
	@echo "make revision-views   the shift views of the constraint revision (revision/README.rst)"
	@echo "make revision-refresh-views  copy them into views/, views/eco1/ and views/l4/"
	@echo "make congestion-picture  PNG and layer figures of the final global route"
	@echo "make refresh-views    copy the built views into views/ (then make revision-refresh-views)"
	@echo "make check-views      the committed views read as the top reads them"
	@echo "make view-sums        size and SHA-256 of every built view"
	@echo "make check-top-metal  no shape on TopMetal2 or above in the final GDS"
	@echo "make fill-density     global and window density by layer in the final GDS"
	@echo "make notes-tables     the integration notes' tables from the last run"
	@echo "make l4a-TARGET       a target in the area-recovered grade's tree (l4a/README.rst)"
	@echo "Variables: LANES (2 or 4), THREADS, RTL_FILES"

# FLOW
# Each stage reads the database of the one before and writes its own. A stage runs again only
# when the content of one of its inputs changes: its stamp file holds their checksums and is
# rewritten only when they differ.

FLOW_BUILD  := build/flow$(if $(filter-out 2,$(LANES)),-lanes$(LANES))
FLOW_SDC    := constraints/flow.sdc
SYNTH_DIR   := $(FLOW_BUILD)/synth
NETLIST     := $(SYNTH_DIR)/$(TOP).v
STAMPS      := $(FLOW_BUILD)/stamps
LOGS        := $(FLOW_BUILD)/logs
MACROS      := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Views: the flow platform's copy where it has one, as sign-off reads them, else the kit's.
# The macros' Liberty always comes from the kit. The platform's copy of the 256x48 views gives
# A_DOUT a max_capacitance of "6.4e-14" pF for the kit's 0.064, and repair then chases a load
# limit that no net can meet.
PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
view         = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2)) $(KIT)/$(3)/$(1)/$(2))
macro_lib    = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_$(1).lib)
TECH_LEF    := $(call view,lef,sg13g2_tech.lef,sg13g2_stdcell)
CELL_LEF    := $(call view,lef,sg13g2_stdcell.lef,sg13g2_stdcell)
MACRO_LEFS  := $(foreach macro,$(MACROS),$(call view,lef,$(macro).lef,sg13g2_sram))
CELL_LIB    := $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell)
MACRO_LIBS  := $(call macro_lib,slow_1p08V_125C)
FAST_CELL_LIB   := $(call view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell)
FAST_MACRO_LIBS := $(call macro_lib,fast_1p32V_m55C)
TYP_CELL_LIB    := $(call view,lib,sg13g2_stdcell_typ_1p20V_25C.lib,sg13g2_stdcell)
TYP_MACRO_LIBS  := $(call macro_lib,typ_1p20V_25C)
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
# The timing model's constraints serve the views alone.
LAYOUT_CONSTRAINTS := $(filter-out constraints/model.sdc,$(CONSTRAINTS))
FLOW_COMMON := flow/common.tcl flow/settings.tcl

include tools/tools.mk

export FLOW_BUILD
export FLOW_NETLIST := $(NETLIST)
export FLOW_SDC
export FLOW_PLATFORM := $(PLATFORM)
export FLOW_TECH_LEF := $(TECH_LEF)
export FLOW_CELL_LEF := $(CELL_LEF)
export FLOW_MACRO_LEFS := $(MACRO_LEFS)
export FLOW_CELL_LIB := $(CELL_LIB)
export FLOW_MACRO_LIBS := $(MACRO_LIBS)
export FLOW_FAST_CELL_LIB := $(FAST_CELL_LIB)
export FLOW_FAST_MACRO_LIBS := $(FAST_MACRO_LIBS)
export FLOW_TYP_CELL_LIB := $(TYP_CELL_LIB)
export FLOW_TYP_MACRO_LIBS := $(TYP_MACRO_LIBS)
export FLOW_EXTRACTOR

.PHONY: FORCE
FORCE:

# $(call stamp,NAME,INPUT_FILES,SETTINGS)
define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { sha256sum $(2); echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef

# $(call run_stage,NAME,COMMAND): runs the command with its log, and notes the time it took.
define run_stage
	@mkdir -p $(LOGS) $(FLOW_BUILD)/reports
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ( $(2) ) > $(LOGS)/$(1).log 2>&1; then \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/reports/stage_times.txt; \
	else \
		tail -n 20 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; \
	fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) $(SYNTH_SCRIPT) $(LAYOUT_CONSTRAINTS) $(CELL_LIB) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),$(TOP) $(LANES)))
$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	$(call run_stage,synth,$(call synth_run,$(SYNTH_DIR)))
	@cat $(SYNTH_DIR)/reports/cell_count.rpt

$(eval $(call stamp,floorplan,$(NETLIST) flow/floorplan.tcl $(FLOW_COMMON) $(LAYOUT_CONSTRAINTS) $(PNR_HOOK) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)))
$(FLOW_BUILD)/1_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,floorplan,$(call pnr_run,flow/floorplan.tcl))
	@grep -A12 '^cell area' $(FLOW_BUILD)/reports/floorplan.rpt | grep -v '^macro'

$(eval $(call stamp,pdn,$(FLOW_BUILD)/1_floorplan.odb flow/pdn.tcl $(FLOW_COMMON) $(PNR_HOOK)))
$(FLOW_BUILD)/2_pdn.odb: $(STAMPS)/pdn
	$(call run_stage,pdn,$(call pnr_run,flow/pdn.tcl))

$(eval $(call stamp,scan,$(FLOW_BUILD)/2_pdn.odb flow/scan.tcl $(FLOW_COMMON) $(PNR_HOOK)))
$(FLOW_BUILD)/3_scan.odb: $(STAMPS)/scan
	$(call run_stage,scan,$(call pnr_run,flow/scan.tcl))

$(eval $(call stamp,global_place,$(FLOW_BUILD)/3_scan.odb flow/global_place.tcl $(FLOW_COMMON) $(LAYOUT_CONSTRAINTS) $(PNR_HOOK)))
$(FLOW_BUILD)/4_global_place.odb: $(STAMPS)/global_place
	$(call run_stage,global_place,$(call pnr_run,flow/global_place.tcl))

$(eval $(call stamp,scan_stitch,$(FLOW_BUILD)/4_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) $(PNR_HOOK)))
$(FLOW_BUILD)/5_scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call run_stage,scan_stitch,$(call pnr_run,flow/scan_stitch.tcl))
	@cat $(FLOW_BUILD)/reports/scan_chains.rpt

$(eval $(call stamp,place,$(FLOW_BUILD)/5_scan_stitch.odb flow/place.tcl $(FLOW_COMMON) $(LAYOUT_CONSTRAINTS) $(PNR_HOOK)))
$(FLOW_BUILD)/6_place.odb: $(STAMPS)/place
	$(call run_stage,place,$(call pnr_run,flow/place.tcl))
	@head -n 3 $(FLOW_BUILD)/reports/place_timing.rpt

$(eval $(call stamp,spares,$(FLOW_BUILD)/6_place.odb flow/spares.tcl $(FLOW_COMMON) $(LAYOUT_CONSTRAINTS) $(PNR_HOOK)))
$(FLOW_BUILD)/7_spares.odb: $(STAMPS)/spares
	$(call run_stage,spares,$(call pnr_run,flow/spares.tcl))
	@cat $(FLOW_BUILD)/reports/spares.rpt

$(eval $(call stamp,cts,$(FLOW_BUILD)/7_spares.odb flow/cts.tcl $(FLOW_COMMON) $(LAYOUT_CONSTRAINTS) $(PNR_HOOK) $(FAST_CELL_LIB) $(FAST_MACRO_LIBS)))
$(FLOW_BUILD)/8_cts.odb: $(STAMPS)/cts
	$(call run_stage,cts,$(call pnr_run,flow/cts.tcl))
	@tail -n 1 $(FLOW_BUILD)/reports/cts.rpt

$(eval $(call stamp,route,$(FLOW_BUILD)/8_cts.odb flow/route.tcl $(FLOW_COMMON) $(LAYOUT_CONSTRAINTS) $(PNR_HOOK)))
$(FLOW_BUILD)/9_global_route.odb: $(STAMPS)/route
	$(call run_stage,route,$(call pnr_run,flow/route.tcl))

$(eval $(call stamp,detail_route,$(FLOW_BUILD)/9_global_route.odb flow/detail_route.tcl $(FLOW_COMMON) $(LAYOUT_CONSTRAINTS) $(PNR_HOOK)))
$(FLOW_BUILD)/10_route.odb: $(STAMPS)/detail_route
	$(call run_stage,detail_route,$(call pnr_run,flow/detail_route.tcl))
	@grep -A9 'Final congestion report' $(LOGS)/detail_route.log | tail -n 8

$(eval $(call stamp,eco,$(FLOW_BUILD)/10_route.odb flow/eco.tcl $(FLOW_COMMON) $(LAYOUT_CONSTRAINTS) $(PNR_HOOK)))
$(FLOW_BUILD)/final.odb: $(STAMPS)/eco
	$(call run_stage,eco,$(call pnr_run,flow/eco.tcl))
	@head -n 4 $(FLOW_BUILD)/reports/eco_after.rpt

# The repair stage writes the extraction of the final database for each corner.
$(foreach corner,slow typ fast,$(FLOW_BUILD)/final_$(corner).spef): $(FLOW_BUILD)/final.odb
	@test -f $@ || { echo "no $@: run the repair stage again"; exit 1; }

# GDS: the final DEF streamed with the cells' layouts, then metal fill laid into its top cell.
KLAYOUT     := klayout
CELL_GDS    := $(call view,gds,sg13g2_stdcell.gds,sg13g2_stdcell)
MACRO_GDS   := $(foreach macro,$(MACROS),$(call view,gds,$(macro).gds,sg13g2_sram))
GDS_EMPTY   := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
KEEPOUT     := $(shell sed -n 's/^set keepout_size \([0-9.]*\).*/\1/p' flow/settings.tcl)

$(eval $(call stamp,gds,$(FLOW_BUILD)/final.odb flow/gds.py flow/fill.drc $(CELL_GDS) $(MACRO_GDS)))
$(FLOW_BUILD)/final.gds: $(STAMPS)/gds
	$(call run_stage,gds_stream,$(KLAYOUT) -b -zz -r flow/gds.py -rd tech=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
		-rd def_file=$(FLOW_BUILD)/final.def -rd top=$(TOP) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
		-rd gds_files="$(CELL_GDS) $(MACRO_GDS)" -rd allow_empty='$(GDS_EMPTY)' -rd out=$(FLOW_BUILD)/merged.gds)
	$(call run_stage,gds_fill,$(KLAYOUT) -b -r flow/fill.drc -rd input=$(FLOW_BUILD)/merged.gds -rd topcell=$(TOP) \
		-rd output=$(FLOW_BUILD)/fill.gds -rd keepout=$(KEEPOUT) -rd threads=$(THREADS))
	$(call run_stage,gds_merge,$(KLAYOUT) -b -zz -r flow/gds.py -rd base=$(FLOW_BUILD)/merged.gds \
		-rd fill=$(FLOW_BUILD)/fill.gds -rd out=$(FLOW_BUILD)/final.tmp.gds && mv -f $(FLOW_BUILD)/final.tmp.gds $@)

# Hand-off views, each written in a session of its own. Each Liberty view reads its own corner's
# SPEF, which the layout writes from one extraction with the capacitance scaled by corner.
VIEWS := $(FLOW_BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func mbist shift
COMMITTED_VIEWS := $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc)
BUILT_VIEWS := $(COMMITTED_VIEWS) $(TOP).v $(TOP).gds $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef)

# The views' header names the last commit that changed what they are built from: rtl/,
# constraints/, flow/ and tools/ without their documents, and the lines of this file from its
# top to RTL_FILES and from FLOW to CHECKS. A later commit that changes none of these rebuilds
# the same views. Sources with changes that are not committed are marked as such.
VIEW_SOURCES := rtl constraints flow tools
VIEW_COMMIT := $(shell \
	sources=$$(git log -1 --format=%H -- $(VIEW_SOURCES) ':!*.rst' 2>/dev/null); \
	rules=$$(git log -1 --format=%H -s -L '1,/^RTL_FILES/:Makefile' -L '/^. FLOW$$/,/^. CHECKS$$/:Makefile' 2>/dev/null); \
	if [ -n "$$sources" ] && [ -n "$$rules" ]; then \
		if git merge-base --is-ancestor $$rules $$sources; then echo $$sources; else echo $$rules; fi; \
		[ -z "$$(git status --porcelain -- $(VIEW_SOURCES) Makefile)" ] || echo with local changes; \
	fi)
view_run = FLOW_VIEW=$(1) FLOW_VIEW_CORNER=$(2) FLOW_VIEW_MODE=$(3) FLOW_VIEW_COMMIT='$(VIEW_COMMIT)' $(call pnr_run,flow/views.tcl)

define liberty_view
$$(eval $$(call stamp,view_$(1),$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final_$(1).spef flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS),$(VIEW_COMMIT)))
$(VIEWS)/$(TOP)_$(1).lib: $(STAMPS)/view_$(1)
	$$(call run_stage,view_$(1),$$(call view_run,liberty,$(1),))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_view,$(corner))))

define sdc_view
$$(eval $$(call stamp,view_$(1)_sdc,$(FLOW_BUILD)/final.odb flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS),$(VIEW_COMMIT)))
$(VIEWS)/$(TOP)_$(1).sdc: $(STAMPS)/view_$(1)_sdc
	$$(call run_stage,view_$(1)_sdc,$$(call view_run,sdc,slow,$(1)))
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call sdc_view,$(mode))))

$(eval $(call stamp,view_abstract,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds flow/views.tcl $(FLOW_COMMON),$(VIEW_COMMIT)))
$(VIEWS)/$(TOP).lef: $(STAMPS)/view_abstract
	$(call run_stage,view_abstract,$(call view_run,abstract,slow,))

$(VIEWS)/$(TOP)_%.spef: $(FLOW_BUILD)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

.PHONY: views
views: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)

# Abstract, Liberty and SDC are committed under views/. Netlist, GDS and SPEF stay built, and
# the release record takes their sizes and checksums.
.PHONY: refresh-views view-sums
refresh-views: views
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

view-sums: views
	@for file in $(BUILT_VIEWS); do \
		test -f $(VIEWS)/$$file || { echo "no view $(VIEWS)/$$file"; exit 1; }; \
		printf '%-28s %10s  %s\n' $$file $$(stat -c %s $(VIEWS)/$$file) $$(sha256sum $(VIEWS)/$$file | cut -d ' ' -f 1); \
	done

# Placed timing in each mode, from the mode's own constraints.
MODES := func mbist shift
define timing_mode
$$(eval $$(call stamp,timing_$(1),$(FLOW_BUILD)/6_place.odb flow/timing.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(PNR_HOOK)))
$(FLOW_BUILD)/reports/timing_$(1).rpt: $(STAMPS)/timing_$(1)
	$$(call run_stage,timing_$(1),FLOW_MODE=$(1) $$(call pnr_run,flow/timing.tcl))
	@head -n 2 $$@
endef
$(foreach mode,$(MODES),$(eval $(call timing_mode,$(mode))))

# Final timing in each mode at the slow and the fast corner, one session each.
CORNERS := slow fast
define final_timing
$$(eval $$(call stamp,final_timing_$(1)_$(2),$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final_$(2).spef flow/final_timing.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(PNR_HOOK)))
$(FLOW_BUILD)/reports/final_timing_$(1)_$(2).rpt: $(STAMPS)/final_timing_$(1)_$(2)
	$$(call run_stage,final_timing_$(1)_$(2),FLOW_MODE=$(1) FLOW_CORNER=$(2) $$(call pnr_run,flow/final_timing.tcl))
	@head -n 1 $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call final_timing,$(mode),$(corner)))))

.PHONY: final-timing
final-timing: $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FLOW_BUILD)/reports/final_timing_$(mode)_$(corner).rpt))

$(eval $(call stamp,picture,$(FLOW_BUILD)/6_place.odb flow/picture.tcl))
$(FLOW_BUILD)/6_place.png: $(STAMPS)/picture
	$(call run_stage,picture,$(call picture_run,flow/picture.tcl))

.PHONY: synth floorplan global-place place timing picture cts route eco gds
cts: $(FLOW_BUILD)/8_cts.odb
route: $(FLOW_BUILD)/10_route.odb
eco: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds
synth: $(NETLIST)
floorplan: $(FLOW_BUILD)/2_pdn.odb
global-place: $(FLOW_BUILD)/4_global_place.odb
place: $(FLOW_BUILD)/6_place.odb $(FLOW_BUILD)/reports/timing_func.rpt
timing: $(foreach mode,$(MODES),$(FLOW_BUILD)/reports/timing_$(mode).rpt)
picture: $(FLOW_BUILD)/6_place.png

# Picture of the routed layout, for the README.
.PHONY: layout-picture
layout-picture: $(FLOW_BUILD)/final.odb
	$(call run_stage,layout_picture,FLOW_PICTURE_STAGE=final $(call picture_run,flow/picture.tcl))

# CHECKS

# The layout picture at the README's size, and the congestion picture, for runs/.
.PHONY: run-pictures
run-pictures: layout-picture congestion-picture
	convert $(FLOW_BUILD)/final.png -resize 640x -colors 256 runs/layout.png
	cp $(FLOW_BUILD)/reports/congestion.png runs/congestion.png

# Picture of the global route's congestion from the route guides, with the router's figures by
# layer and the overflowing gcell edges. It reads what is built and starts no stage. It stands
# below the CHECKS mark because the lines from FLOW to CHECKS give the views their commit.
.PHONY: congestion-picture
congestion-picture:
	python3 scripts/congestion_map.py --guide $(FLOW_BUILD)/reports/route.guide --def $(FLOW_BUILD)/final.def \
		--lef $(MACRO_LEFS) --congestion $(FLOW_BUILD)/reports/congestion.rpt --log $(LOGS)/detail_route.log \
		--png $(FLOW_BUILD)/reports/congestion.png --report $(FLOW_BUILD)/reports/congestion_layers.rpt

.PHONY: check-floorplan print-lefs
check-floorplan: $(FLOW_BUILD)/6_place.odb
	python3 scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/1_floorplan.def --placed $(FLOW_BUILD)/6_place.def \
		--settings flow/settings.tcl --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

print-lefs:
	@echo $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# The final DEF against the layout targets: keep-out, pins, macros, layers, chains, decaps,
# spares and the cell count; and the TAP outputs' valid time on the routed design.
.PHONY: check-layout check-tdo
CHECK_LAYOUT_ARGS ?= --die 1866.24 1334.34

check-layout: $(FLOW_BUILD)/final.odb
	python3 scripts/check_layout.py --floorplan $(FLOW_BUILD)/1_floorplan.def --final $(FLOW_BUILD)/final.def \
		--settings flow/settings.tcl --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CHECK_LAYOUT_ARGS)

# Nothing of the block on TopMetal2 or above, in the final GDS. The kit's TopMetal2 density rule
# can only be met at chip level, so this stands in for it at the block.
CHECK_GDS ?= $(FLOW_BUILD)/final.gds

.PHONY: check-top-metal
check-top-metal: $(CHECK_GDS)
	python3 scripts/check_top_metal.py $(CHECK_GDS) --top $(TOP)

check-tdo: $(FLOW_BUILD)/final.odb
	$(call run_stage,tdo,$(call pnr_run,flow/tdo.tcl))
	@tail -n 1 $(FLOW_BUILD)/reports/tdo.rpt

# The committed views as the top reads them: clock pins and the arcs of every port in each
# Liberty view, and the abstract's pins, supply pins and keep-out. VIEW_DIR=$(VIEWS) reads the
# built ones.
VIEW_DIR ?= views

.PHONY: check-views
check-views:
	python3 scripts/check_views.py --views $(VIEW_DIR) --top $(TOP) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) \
		--tech-lef $(TECH_LEF) --interface doc/interface.rst --integration doc/integration.rst \
		--settings flow/settings.tcl --config $(SIGNOFF_CONFIG)

SIGNOFF_CONFIG ?= signoff/$(TOP).toml

# How the sign-off timer and the layout tool's timer read the clock gate sg13g2_slgcp_1, each on a
# netlist of one gate and one flop with the slow corner's cells (scripts/gate_reading.tcl).
GATE_READING := build/gate_reading

.PHONY: gate-reading
gate-reading:
	@mkdir -p $(GATE_READING)
	@CHECK_LIB=$(CELL_LIB) CHECK_OUT=$(GATE_READING)/signoff_timer CHECK_LEFS="$(TECH_LEF) $(CELL_LEF)" \
		$(OPENROAD) -no_splash -exit scripts/gate_reading.tcl > $(GATE_READING)/signoff_timer.log 2>&1
	@echo "sign-off timer:"; grep -A6 '^gate reading' $(GATE_READING)/signoff_timer.log
	@CHECK_LIB=$(CELL_LIB) CHECK_OUT=$(GATE_READING)/layout_timer $(call pnr_run,scripts/gate_reading.tcl) \
		> $(GATE_READING)/layout_timer.log 2>&1
	@echo "layout tool's timer:"; grep -A6 '^gate reading' $(GATE_READING)/layout_timer.log

.PHONY: early
early: $(FLOW_BUILD)/6_place.odb
	$(call early_run,$(SIGNOFF_CONFIG),$(FLOW_BUILD)/6_place.def,build/signoff/early)

# The placed netlist against the RTL: scan_en held at 0, and the scan outputs, which only the
# layout drives, taken off both sides.
EQUIV_DIR := $(FLOW_BUILD)/equivalence
comma := ,
LIB_LIST := $(subst ' ','$(comma) ',$(patsubst %,'%',$(CELL_LIB) $(MACRO_LIBS)))

$(eval $(call stamp,equivalence,$(FLOW_BUILD)/6_place.odb $(RTL_FILES) $(EQUIV_JOB) tools/drop_port.py,$(TOP) $(LANES)))
$(EQUIV_DIR)/passed: $(STAMPS)/equivalence
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call run_stage,reference,$(call reference_run,$(EQUIV_DIR)/in/reference.v))
	$(call drop_port_run,$(FLOW_BUILD)/6_place.v,scan_out,$(EQUIV_DIR)/in/netlist.v)
	cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBS@|$(LIB_LIST)|" $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	$(call run_stage,equivalence,$(call equiv_run,$(EQUIV_DIR)))
	@touch $@

.PHONY: equivalence
equivalence: $(EQUIV_DIR)/passed

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)

# Shift order of every chain in the final netlist, for the tester. It reads what is built and
# starts no stage.
.PHONY: scan-order
scan-order:
	@mkdir -p $(VIEWS)
	python3 scripts/scan_order.py --netlist $(FLOW_BUILD)/final.v --chains $(SCAN_CHAINS) --settings flow/settings.tcl \
		--top $(TOP) --out $(VIEWS)/$(TOP).scan_order

# Global and window density of each layer of the kit's density rules, next to the kit's bars. It
# reads the built GDS and starts no stage. A figure outside its bars does not fail it, because the
# sign-off's DRC judges the same rules.
DENSITY_PYTHON := $(or $(PYTHON_EXE),python3)

.PHONY: fill-density
fill-density:
	$(DENSITY_PYTHON) scripts/fill_density.py $(CHECK_GDS) --top $(TOP) --out $(FLOW_BUILD)/reports/density.rpt

# INTEGRATION NOTES
# The notes' tables, from the routed database, the flow's reports and the last whole sign-off.
# NOTES_RUN names the run that made them. These targets read what is built as it stands, so
# they never start a flow stage.
NOTES_RUN     ?= 37
NOTES_TABLES  := doc/tables
SIGNOFF_FULL  ?= build/signoff/full
CLOCK_REPORTS := $(FLOW_BUILD)/reports/clock_slow.rpt $(FLOW_BUILD)/reports/clock_fast.rpt

# Rows of both corners' clock reports, slow and fast in turn; a report without rows, or with
# fewer than the other, fails.
define CLOCK_ROWS
FNR == 1 { file++ }
NF == 8 && ($$3 == "slow" || $$3 == "fast") && $$4 ~ /^[1-9][0-9]*$$/ { row[file, ++rows[file]] = "   " $$0 }
END {
    if (file != 2 || rows[1] == 0 || rows[1] != rows[2]) exit 1
    for (i = 1; i <= rows[1]; i++) print row[1, i] "\n" row[2, i]
}
endef
export CLOCK_ROWS

define POWER_TABLE
import json, sys

report, run = sys.argv[1], sys.argv[2]
figures = json.load(open(report))["figures"]
total = figures["power_mw"]
parts = [("SRAM macros", "macro_power_mw"), ("registers", "sequential_power_mw"),
         ("clock tree", "clock_power_mw"), ("other logic", "combinational_power_mw")]
kinds = [("internal", "internal_power_mw"), ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw")]

def cells(name, key):
    return [name, f"{figures[key]:.3g}", f"{100 * figures[key] / total:.1f}%"]

rows = []
for index, part in enumerate(parts):
    rows.append(cells(*part) + (cells(*kinds[index]) if index < len(kinds) else []))
rows.append(["total", f"{total:.3g}", "", "total", f"{total:.3g}", ""])

widths = [11, 6, 5, 9, 6, 5]
rule = "   " + "  ".join("=" * width for width in widths)
line = lambda texts: ("   " + "  ".join(text.ljust(width) for text, width in zip(texts, widths))).rstrip()
print(f".. Generated by make power-table from the whole sign-off of run {run}.")
print("   Do not edit: run the target again after a new sign-off.\n")
print(f".. table:: Power at the sustained workload, typical corner, whole sign-off of run {run}\n")
print("\n".join([rule, line(["cells", "mW", "share", "kind", "mW", "share"]), rule] + [line(row) for row in rows] + [rule]))
endef
export POWER_TABLE

.PHONY: notes-tables pin-table port-slack clock-report chain-table power-table
notes-tables: pin-table port-slack clock-report chain-table power-table

pin-table:
	python3 scripts/pin_table.py --def $(FLOW_BUILD)/final.def --run $(NOTES_RUN) --out $(NOTES_TABLES)/pins.rst

port-slack:
	python3 scripts/port_slack.py $(SIGNOFF_FULL)/timing --run $(NOTES_RUN) --rst $(NOTES_TABLES)/port_slack.rst

# Insertion delay and skew of each clock at the registers and at the SRAM clock pins, one corner
# a session, on the extraction scaled for that corner (final_slow.spef, final_fast.spef).
clock-report:
	$(call run_stage,clock_slow,FLOW_CLOCK_CORNER=slow $(call pnr_run,flow/clock_report.tcl))
	$(call run_stage,clock_fast,FLOW_CLOCK_CORNER=fast $(call pnr_run,flow/clock_report.tcl))
	@mkdir -p $(NOTES_TABLES)
	@awk "$$CLOCK_ROWS" $(CLOCK_REPORTS) > $(NOTES_TABLES)/clocks.rows || \
		{ rm -f $(NOTES_TABLES)/clocks.rows; echo "clock-report: no matching rows in $(CLOCK_REPORTS)"; exit 1; }
	@rule="   ==========  =========  ======  =====  =====  =====  =====  ====="; \
	{ echo ".. Generated by flow/clock_report.tcl (make clock-report) from final.odb of run $(NOTES_RUN)."; \
	  echo "   Do not edit: run the target again after a new layout."; echo; \
	  echo ".. table:: Clock arrival in ns at the sinks, run $(NOTES_RUN), without derates"; echo; \
	  echo "$$rule"; \
	  echo "   clock       sinks      corner  count  min    mean   max    skew"; \
	  echo "$$rule"; cat $(NOTES_TABLES)/clocks.rows; echo "$$rule"; } > $(NOTES_TABLES)/clocks.rst
	@rm -f $(NOTES_TABLES)/clocks.rows
	@cat $(NOTES_TABLES)/clocks.rst

chain-table:
	@test -f $(SCAN_CHAINS) || { echo "chain-table: no chain report $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(NOTES_TABLES)
	@rule="   =====  ==============  ===============  ==========  ====="; \
	{ echo ".. Generated by make chain-table from the chain report of run $(NOTES_RUN)."; \
	  echo "   Do not edit: run the target again after a new layout."; echo; \
	  echo ".. table:: Scan chains, run $(NOTES_RUN)"; echo; \
	  echo "$$rule"; echo "   chain  input           output           clock       flops"; echo "$$rule"; \
	  awk '$$1 ~ /^[0-9]+$$/ && NF >= 4 { printf "   %-5s  %-14s  %-15s  %-10s  %s\n", $$1, "``scan_in[" $$1 "]``", "``scan_out[" $$1 "]``", $$2, $$3 }' $(SCAN_CHAINS); \
	  echo "$$rule"; } > $(NOTES_TABLES)/scan_chains.rst.tmp
	@grep -q '``scan_in\[0\]``' $(NOTES_TABLES)/scan_chains.rst.tmp || \
		{ rm -f $(NOTES_TABLES)/scan_chains.rst.tmp; echo "chain-table: no chain in $(SCAN_CHAINS)"; exit 1; }
	@mv -f $(NOTES_TABLES)/scan_chains.rst.tmp $(NOTES_TABLES)/scan_chains.rst
	@cat $(NOTES_TABLES)/scan_chains.rst

power-table:
	@mkdir -p $(NOTES_TABLES)
	@python3 -c "$$POWER_TABLE" $(SIGNOFF_FULL)/report.json $(NOTES_RUN) > $(NOTES_TABLES)/power.rst.tmp || \
		{ rm -f $(NOTES_TABLES)/power.rst.tmp; echo "power-table: no power figures in $(SIGNOFF_FULL)/report.json"; exit 1; }
	@mv -f $(NOTES_TABLES)/power.rst.tmp $(NOTES_TABLES)/power.rst
	@cat $(NOTES_TABLES)/power.rst

# VERIFICATION

.PHONY: model-check bench mutants
model-check:
	python3 -m model.selftest tests/cases/*/

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# The bench with its coverage and mutants, as CI runs it.
.PHONY: function
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Gate-level checks, on the final netlist once routing has written it, else on the placed one.
# Each run is judged by the bench's verdict line, which a crash or a timeout never prints.
GATE_BUILD   := build/gate
GATE_NETLIST ?= $(firstword $(wildcard $(FLOW_BUILD)/final.v) $(FLOW_BUILD)/6_place.v)
GATE_THREADS ?= 4
GATE_SEED    ?= 1
GATE_TIMEOUT := 300
GATE_BENCH   := -f tests/gate/models.f tests/gate/ft_gate_tb.sv
SCAN_CHAINS  ?= $(FLOW_BUILD)/reports/scan_chains.rpt
# More plusargs of the scan flush, such as +held_low.
SCAN_PLUSARGS ?=

# $(call gate_run,NAME,SOURCES,PLUSARGS)
define gate_run
	@mkdir -p $(GATE_BUILD)
	@start=$$(date +%s); \
	timeout $(GATE_TIMEOUT) $(call sim_run,ft_gate_tb,$(GATE_BENCH) $(2),$(3)) > $(GATE_BUILD)/$(1).log 2>&1; \
	status=$$?; verdict=$$(grep '^GATE ' $(GATE_BUILD)/$(1).log | tail -n 1); \
	if [ $$status -eq 0 ] && echo "$$verdict" | grep -q '^GATE [A-Z]* PASS'; then \
		echo "$$verdict ($$(( $$(date +%s) - start )) s)"; \
	else \
		tail -n 20 $(GATE_BUILD)/$(1).log | grep -v '^GATE '; \
		echo "$${verdict:-GATE $(1) FAIL: no verdict (exit status $$status)}, see $(GATE_BUILD)/$(1).log"; exit 1; \
	fi
endef

.PHONY: scan-flush xcheck gate-mbist gate-netlist
gate-netlist:
	@test -f $(GATE_NETLIST) || { echo "GATE FAIL: no netlist $(GATE_NETLIST)"; exit 1; }

scan-flush: gate-netlist
	@test -f $(SCAN_CHAINS) || { echo "GATE SCAN FAIL: no chain report $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(GATE_BUILD)
	@awk '$$1 ~ /^[0-9]+$$/ { print "+chain_length" $$1 "=" $$3 }' $(SCAN_CHAINS) > $(GATE_BUILD)/scan_chains.f
	$(call gate_run,scan,$(GATE_NETLIST) -f $(GATE_BUILD)/scan_chains.f,+test=scan +label=$(notdir $(GATE_NETLIST)) $(SCAN_PLUSARGS))

xcheck: gate-netlist
	$(call gate_run,xcheck_rtl,$(RTL_FILES),+test=xcheck +label=rtl)
	$(call gate_run,xcheck_netlist,$(GATE_NETLIST),+test=xcheck +label=$(notdir $(GATE_NETLIST)))

gate-mbist: gate-netlist
	$(call gate_run,mbist,$(GATE_NETLIST),+test=mbist +label=$(notdir $(GATE_NETLIST)))

# The bench's runs in the four-state simulator, each judged by its last BENCH line: the design's
# own bench from its design description (DESIGN_JSON), then the second bench of the sign-off
# configuration.
DESIGN_JSON ?= design.json
BENCH_FILES := tb/ft_tb_protocol.sv tb/ft_tb_boundary_register.sv tb/fringe_tracker_tb.sv
INSIDE_FILES := +define+FT_TB_INSIDE tb/ft_tb_inside.sv

.PHONY: bench-sim
bench-sim:
	@mkdir -p build/bench-sim
	@python3 -c 'import json, tomllib; \
		print("\n".join("main " + args for args in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"])); \
		benches = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["extra_bench"]; \
		print("\n".join("inside " + args for bench in benches if bench["top"] == "fringe_tracker_tb" for args in bench["plusargs"])); \
		print("\n".join(bench["top"] + ":" + ",".join(bench["files"]) + " " + args \
			for bench in benches if bench["top"] != "fringe_tracker_tb" for args in bench["plusargs"]))' \
		> build/bench-sim/runs.txt
	@failed=0; while read -r set args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
		top=fringe_tracker_tb; files="$(BENCH_FILES)"; extra=""; \
		case "$$set" in \
			main) ;; \
			inside) extra="$(INSIDE_FILES)" ;; \
			*) top=$${set%%:*}; files=$$(echo "$${set#*:}" | tr ',' ' '); name="$$top-$$name" ;; \
		esac; \
		timeout 600 $(call sim_run,$$top,+incdir+tb -f tests/gate/models.f $(RTL_FILES) $$extra $$files,$$args +period_ns=8.333) \
			> build/bench-sim/$$name.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' build/bench-sim/$$name.log | tail -n 1); \
		echo "$$args: $${verdict:-no verdict}"; \
		[ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done < build/bench-sim/runs.txt; \
	[ $$failed -eq 0 ]

# SIGN-OFF
# Everything from a clean checkout to the filled GDS and the views, the project's own checks, the
# whole sign-off run and the release run of each configuration, one sign-off at a time, in two
# parts that a session can run one after the other. make signoff-releases takes 1.0.2, then the
# ECO's 1.1.2 (eco/eco.mk), then the four-lane grade's 1.0.2-L4 (l4/l4.mk): each with the shift
# mode, final timing and views of the constraint revision (revision/). make signoff-l4a takes the
# area-recovered grade's 1.0.1-L4A (l4a/l4a.mk). make signoff runs both.
# The whole runs' failures are the open items in signoff/pending; a release run allows nothing
# open, so it fails while any item is. SIGNOFF_ARGS passes options to the whole runs, such as
# --record. Each run writes into its own folder of build/signoff/, and each part ends with the
# verdicts of its runs.
RELEASE_RUNS := 1.0.2:$(SIGNOFF_CONFIG):full 1.1.2:signoff/$(TOP)_eco1.toml:eco1 1.0.2-L4:signoff/$(TOP)_l4.toml:l4 \
	1.0.1-L4A:signoff/$(TOP)_l4a.toml:l4a

.PHONY: signoff signoff-releases signoff-l4a signoff-1.0
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-releases || status=1; \
	$(MAKE) --no-print-directory signoff-l4a || status=1; \
	exit $$status

signoff-releases: gds views
	@status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory check-release-sources || status=1; \
	$(MAKE) --no-print-directory signoff-1.0 || status=1; \
	$(MAKE) --no-print-directory release-run RELEASE=1.0.2 || status=1; \
	$(MAKE) --no-print-directory revision-views-1.1 eco-register-clocks || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory release-run RELEASE=1.1.2 || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_ONLY_STEPS) || status=1; \
	$(MAKE) --no-print-directory revision-views-L4 l4-register-clocks revision-final-timing-L4 || status=1; \
	$(MAKE) --no-print-directory l4-signoff || status=1; \
	$(MAKE) --no-print-directory release-run RELEASE=1.0.2-L4 || status=1; \
	echo "make signoff-releases: $$(( ($$(date +%s) - start) / 60 )) minutes after the GDS and views of 1.0"; \
	$(MAKE) --no-print-directory release-verdicts RELEASE_WANT='1.0.2 1.1.2 1.0.2-L4'; \
	exit $$status

signoff-l4a:
	@status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory l4a-signoff || status=1; \
	$(MAKE) --no-print-directory release-run RELEASE=1.0.1-L4A || status=1; \
	echo "make signoff-l4a: $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	$(MAKE) --no-print-directory release-verdicts RELEASE_WANT=1.0.1-L4A; \
	exit $$status

# Each release's sources against the commit that its views name (releases/releases.mk).
.PHONY: check-release-sources
check-release-sources:
	python3 scripts/release_sources.py

signoff-1.0: gds views revision-views-1.0
	@status=0; \
	for step in revision-final-timing-1.0 check-layout check-top-metal check-tdo check-views scan-order scan-flush \
		xcheck gate-mbist register-clocks; do \
		$(MAKE) --no-print-directory $$step || status=1; \
	done; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	exit $$status

# $(RELEASE) is 1.0.2, 1.1.2, 1.0.2-L4 or 1.0.1-L4A: its configuration's run at the release bars,
# into build/signoff/release-NAME.
.PHONY: release-run release-verdicts
release-run:
	@entry=$$(printf '%s\n' $(RELEASE_RUNS) | grep "^$(RELEASE):"); \
	test -n "$$entry" || { echo "release-run: RELEASE is one of 1.0.2, 1.1.2, 1.0.2-L4, 1.0.1-L4A"; exit 1; }; \
	config=$$(echo $$entry | cut -d: -f2); name=$$(echo $$entry | cut -d: -f3); \
	$(SIGNOFF) run $$config --release --out build/signoff/release-$$name

# The verdict of each whole run and release run, by release (RELEASE_WANT, or all of them).
RELEASE_WANT ?= 1.0.2 1.1.2 1.0.2-L4 1.0.1-L4A
release-verdicts:
	@for entry in $(RELEASE_RUNS); do \
		release=$$(echo $$entry | cut -d: -f1); name=$$(echo $$entry | cut -d: -f3); \
		case " $(RELEASE_WANT) " in *" $$release "*) ;; *) continue ;; esac; \
		for run in $$name release-$$name; do \
			verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
				build/signoff/$$run/report.json 2>/dev/null || echo "no report"); \
			printf '%-8s %-14s SIGNOFF %s\n' $$release $$run "$$verdict"; \
		done; \
	done

# CI
# Every step runs even after one fails, and the last line counts them. The four-lane grade's
# steps on its placed database run in make signoff only, to keep CI within 20 minutes once the
# area-recovered grade's steps joined it. The grade's sources do not change.
CI_STEPS := model-check function bench-sim check-views place equivalence early check-floorplan scan-flush xcheck gate-mbist
SIGNOFF_ONLY_STEPS := l4-place l4-equivalence l4-early l4-check-floorplan l4-scan-flush l4-xcheck l4-gate-mbist \
	l4-register-clocks-placed
CI_RUN_STEPS = $(filter-out $(SIGNOFF_ONLY_STEPS),$(CI_STEPS))

.PHONY: ci
ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_RUN_STEPS); do \
		echo "== ci: $$step"; start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
		else failed=$$((failed + 1)); failures="$$failures $$step"; result=failed; fi; \
		echo "== ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$failures" ] || echo "ci: failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

include eco/eco.mk
include l4/l4.mk
ifndef L4_INNER
include l4a/l4a.mk
include revision/revision.mk
include revision/final_timing.mk
endif
