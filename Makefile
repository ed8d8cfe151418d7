TOP     ?= fringe_tracker
LANES   ?= 2
THREADS ?= 8

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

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
PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
view         = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2)) $(KIT)/$(3)/$(1)/$(2))
TECH_LEF    := $(call view,lef,sg13g2_tech.lef,sg13g2_stdcell)
CELL_LEF    := $(call view,lef,sg13g2_stdcell.lef,sg13g2_stdcell)
MACRO_LEFS  := $(foreach macro,$(MACROS),$(call view,lef,$(macro).lef,sg13g2_sram))
CELL_LIB    := $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell)
MACRO_LIBS  := $(foreach macro,$(MACROS),$(call view,lib,$(macro)_slow_1p08V_125C.lib,sg13g2_sram))
FAST_CELL_LIB   := $(call view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell)
FAST_MACRO_LIBS := $(foreach macro,$(MACROS),$(call view,lib,$(macro)_fast_1p32V_m55C.lib,sg13g2_sram))
TYP_CELL_LIB    := $(call view,lib,sg13g2_stdcell_typ_1p20V_25C.lib,sg13g2_stdcell)
TYP_MACRO_LIBS  := $(foreach macro,$(MACROS),$(call view,lib,$(macro)_typ_1p20V_25C.lib,sg13g2_sram))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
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

$(eval $(call stamp,synth,$(RTL_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS) $(CELL_LIB) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),$(TOP) $(LANES)))
$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	$(call run_stage,synth,$(call synth_run,$(SYNTH_DIR)))
	@cat $(SYNTH_DIR)/reports/cell_count.rpt

$(eval $(call stamp,floorplan,$(NETLIST) flow/floorplan.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(PNR_HOOK) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)))
$(FLOW_BUILD)/1_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,floorplan,$(call pnr_run,flow/floorplan.tcl))
	@grep -A12 '^cell area' $(FLOW_BUILD)/reports/floorplan.rpt | grep -v '^macro'

$(eval $(call stamp,pdn,$(FLOW_BUILD)/1_floorplan.odb flow/pdn.tcl $(FLOW_COMMON) $(PNR_HOOK)))
$(FLOW_BUILD)/2_pdn.odb: $(STAMPS)/pdn
	$(call run_stage,pdn,$(call pnr_run,flow/pdn.tcl))

$(eval $(call stamp,scan,$(FLOW_BUILD)/2_pdn.odb flow/scan.tcl $(FLOW_COMMON) $(PNR_HOOK)))
$(FLOW_BUILD)/3_scan.odb: $(STAMPS)/scan
	$(call run_stage,scan,$(call pnr_run,flow/scan.tcl))

$(eval $(call stamp,global_place,$(FLOW_BUILD)/3_scan.odb flow/global_place.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(PNR_HOOK)))
$(FLOW_BUILD)/4_global_place.odb: $(STAMPS)/global_place
	$(call run_stage,global_place,$(call pnr_run,flow/global_place.tcl))

$(eval $(call stamp,scan_stitch,$(FLOW_BUILD)/4_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) $(PNR_HOOK)))
$(FLOW_BUILD)/5_scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call run_stage,scan_stitch,$(call pnr_run,flow/scan_stitch.tcl))
	@cat $(FLOW_BUILD)/reports/scan_chains.rpt

$(eval $(call stamp,place,$(FLOW_BUILD)/5_scan_stitch.odb flow/place.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(PNR_HOOK)))
$(FLOW_BUILD)/6_place.odb: $(STAMPS)/place
	$(call run_stage,place,$(call pnr_run,flow/place.tcl))
	@head -n 3 $(FLOW_BUILD)/reports/place_timing.rpt

$(eval $(call stamp,spares,$(FLOW_BUILD)/6_place.odb flow/spares.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(PNR_HOOK)))
$(FLOW_BUILD)/7_spares.odb: $(STAMPS)/spares
	$(call run_stage,spares,$(call pnr_run,flow/spares.tcl))
	@cat $(FLOW_BUILD)/reports/spares.rpt

$(eval $(call stamp,cts,$(FLOW_BUILD)/7_spares.odb flow/cts.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(PNR_HOOK) $(FAST_CELL_LIB) $(FAST_MACRO_LIBS)))
$(FLOW_BUILD)/8_cts.odb: $(STAMPS)/cts
	$(call run_stage,cts,$(call pnr_run,flow/cts.tcl))
	@tail -n 1 $(FLOW_BUILD)/reports/cts.rpt

$(eval $(call stamp,route,$(FLOW_BUILD)/8_cts.odb flow/route.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(PNR_HOOK)))
$(FLOW_BUILD)/10_route.odb: $(STAMPS)/route
	$(call run_stage,route,$(call pnr_run,flow/route.tcl))

$(eval $(call stamp,eco,$(FLOW_BUILD)/10_route.odb flow/eco.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(PNR_HOOK)))
$(FLOW_BUILD)/final.odb: $(STAMPS)/eco
	$(call run_stage,eco,$(call pnr_run,flow/eco.tcl))
	@head -n 4 $(FLOW_BUILD)/reports/eco_after.rpt

# Placed timing in each mode, from the mode's own constraints.
MODES := func mbist shift
define timing_mode
$$(eval $$(call stamp,timing_$(1),$(FLOW_BUILD)/6_place.odb flow/timing.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(PNR_HOOK)))
$(FLOW_BUILD)/reports/timing_$(1).rpt: $(STAMPS)/timing_$(1)
	$$(call run_stage,timing_$(1),FLOW_MODE=$(1) $$(call pnr_run,flow/timing.tcl))
	@head -n 2 $$@
endef
$(foreach mode,$(MODES),$(eval $(call timing_mode,$(mode))))

$(eval $(call stamp,picture,$(FLOW_BUILD)/6_place.odb flow/picture.tcl))
$(FLOW_BUILD)/6_place.png: $(STAMPS)/picture
	$(call run_stage,picture,$(call picture_run,flow/picture.tcl))

.PHONY: synth floorplan global-place place timing picture
synth: $(NETLIST)
floorplan: $(FLOW_BUILD)/2_pdn.odb
global-place: $(FLOW_BUILD)/4_global_place.odb
place: $(FLOW_BUILD)/6_place.odb $(FLOW_BUILD)/reports/timing_func.rpt
timing: $(foreach mode,$(MODES),$(FLOW_BUILD)/reports/timing_$(mode).rpt)
picture: $(FLOW_BUILD)/6_place.png

# CHECKS

.PHONY: check-floorplan print-lefs
check-floorplan: $(FLOW_BUILD)/6_place.odb
	python3 scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/1_floorplan.def --placed $(FLOW_BUILD)/6_place.def \
		--settings flow/settings.tcl --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

print-lefs:
	@echo $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

SIGNOFF_CONFIG ?= signoff/$(TOP).toml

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

# VERIFICATION

.PHONY: model-check bench mutants
model-check:
	python3 -m model.selftest tests/cases/*/

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# CI
# Every step runs even after one fails, and the last line counts them.
CI_STEPS := model-check mutants place equivalence early check-floorplan

.PHONY: ci
ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
		echo "== ci: $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "ci: failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
