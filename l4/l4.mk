# FOUR-LANE GRADE
# The grade fringe_tracker_l4 is the RTL with LANES = 4, laid out on a floorplan of its own and
# released as 1.0.2-L4. The grade's flow is a copy of flow/ in the build folder with the files of
# l4/flow/ put over it, and its make runs in a tree of its own whose other folders are links to
# the project's.

ifndef L4_INNER

L4_NAME    := l4
L4_BUILD   := build/$(L4_NAME)
L4_SRC     := $(L4_BUILD)/src
L4_ROOT    := $(L4_BUILD)/root
L4_FLOW    := $(CURDIR)/$(L4_BUILD)/flow
L4_CONFIG  := signoff/$(TOP)_$(L4_NAME).toml
L4_LINKS   := constraints tools scripts tests tb model doc views signoff eco l4 Makefile
L4_OVERLAY := $(sort $(wildcard l4/flow/*))
L4_RTL_FILES := $(patsubst rtl/%,$(L4_SRC)/rtl/%,$(RTL_FILES))

# SOURCES
# The RTL with the top's LANES default set to 4, for the bench and the gate-level checks. The
# copy must differ from rtl/ in that one line.
$(L4_SRC)/applied: $(RTL_FILES)
	@rm -rf $(L4_SRC) && mkdir -p $(L4_SRC)
	@cp -r rtl $(L4_SRC)/
	@sed -i 's/^\(    parameter int LANES = \)2$$/\14/' $(L4_SRC)/rtl/$(TOP).sv
	@changed=$$(diff rtl/$(TOP).sv $(L4_SRC)/rtl/$(TOP).sv | grep -c '^>'); \
	others=$$(diff -r -q rtl $(L4_SRC)/rtl | grep -v "$(TOP).sv" | wc -l); \
	if [ "$$changed" != 1 ] || [ "$$others" != 0 ]; then \
		echo "the four-lane copy of rtl/ differs in $$changed lines of $(TOP).sv and $$others other files"; exit 1; \
	fi
	@touch $@
	@echo "four-lane sources in $(L4_SRC)"

.PHONY: l4-sources
l4-sources: $(L4_SRC)/applied

# The bench at four lanes through the sign-off command, with its coverage and mutants.
.PHONY: l4-bench l4-function
l4-bench: l4-sources
	$(SIGNOFF) run $(L4_CONFIG) --only lock,design,bench --out build/signoff/l4-bench

l4-function: l4-sources
	$(SIGNOFF) run $(L4_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/l4-function

# FLOW TREE
# The grade's own tree: flow/ copied with l4/flow/ over it, rtl/ the four-lane copy, and the
# rest linked. Its make works as the project's with LANES = 4 and its own build folder.
# The floorplan takes the lanes' cells from scripts/unit_area.py, so the script's checksum goes
# into the tree's copy of floorplan.tcl, whose stamp then follows it.
$(L4_ROOT)/ready: $(L4_SRC)/applied $(wildcard flow/*) $(L4_OVERLAY) scripts/unit_area.py l4/l4.mk
	@rm -rf $(L4_ROOT) && mkdir -p $(L4_ROOT)
	@cp -r flow $(L4_ROOT)/flow && cp $(L4_OVERLAY) $(L4_ROOT)/flow/
	@echo "# scripts/unit_area.py $$(sha256sum scripts/unit_area.py | cut -d ' ' -f 1)" >> $(L4_ROOT)/flow/floorplan.tcl
	@ln -s $(CURDIR)/$(L4_SRC)/rtl $(L4_ROOT)/rtl
	@for link in $(L4_LINKS); do ln -s $(CURDIR)/$$link $(L4_ROOT)/$$link; done
	@touch $@

# The layout check holds the die to the outline of the specification, and the logic cells to the
# locked ceiling, against the first synthesis at four lanes.
L4_DIE := 1987.20 1417.50
L4_LAYOUT_ARGS := --die $(L4_DIE) --cells 54806 --limits signoff/$(TOP)_$(L4_NAME).limits.toml

L4_MAKE = $(MAKE) --no-print-directory -C $(L4_ROOT) L4_INNER=1 LANES=4 THREADS=$(THREADS) \
	FLOW_BUILD=$(L4_FLOW) GATE_BUILD=$(CURDIR)/$(L4_BUILD)/gate SIGNOFF_CONFIG=$(L4_CONFIG) \
	DESIGN_JSON=l4/design.json CHECK_LAYOUT_ARGS="$(L4_LAYOUT_ARGS)"

# Flow stages and the checks that run in the grade's tree.
L4_TARGETS := synth floorplan global-place place timing picture cts route eco gds final-timing \
	check-floorplan check-layout check-top-metal check-tdo scan-flush xcheck gate-mbist equivalence \
	layout-picture congestion-picture fill-density scan-order bench-sim
.PHONY: $(addprefix l4-,$(L4_TARGETS))
$(addprefix l4-,$(L4_TARGETS)): l4-%: $(L4_ROOT)/ready
	+$(L4_MAKE) $*

# The phasor's paths in each lane at placement: read-data flops to the lane's phasor register,
# and on to the first stage of the product. The length is the longest net's box, x plus y.
.PHONY: l4-lane-paths
l4-lane-paths: l4-place
	cd $(L4_ROOT) && FLOW_BUILD=$(L4_FLOW) FLOW_NETLIST=$(L4_FLOW)/synth/$(TOP).v $(call pnr_run,flow/lane_paths.tcl) \
		> $(L4_FLOW)/logs/lane_paths.log 2>&1 || { tail -n 20 $(L4_FLOW)/logs/lane_paths.log; exit 1; }
	@cat $(L4_FLOW)/reports/lane_paths.rpt

# Cell area by unit of the grade's synthesized netlist, for the specification.
.PHONY: l4-unit-table
l4-unit-table: l4-synth
	python3 scripts/unit_area.py $(L4_BUILD)/flow/synth/$(TOP).v --lef $(CELL_LEF) --rst doc/tables/l4_units.rst \
		--label "the synthesized netlist of the four-lane grade"

# Slew at the slow corner and wire capacitance of the final layout in the extraction the last
# repair round saw, the flow's final one and sign-off's, for the pins nearest their limit and the
# longest nets. L4_COMPARE_SIGNOFF names the sign-off run whose extraction is read.
L4_COMPARE_SIGNOFF ?= build/signoff/$(L4_NAME)
.PHONY: l4-slew-compare
l4-slew-compare: $(L4_ROOT)/ready
	cd $(L4_ROOT) && FLOW_BUILD=$(L4_FLOW) FLOW_COMPARE_SPEFS="repair $(L4_FLOW)/eco_1_slow.spef \
		final $(L4_FLOW)/final_slow.spef signoff $(CURDIR)/$(L4_COMPARE_SIGNOFF)/parasitics/slow_1p08V_125C.spef" \
		$(call pnr_run,flow/slew_compare.tcl) > $(L4_FLOW)/logs/slew_compare.log 2>&1 || \
		{ tail -n 20 $(L4_FLOW)/logs/slew_compare.log; exit 1; }
	@head -n 12 $(L4_FLOW)/reports/slew_compare.rpt

include l4/units.mk
include l4/views.mk

# The kit's own DRC deck, with its default rules, on the grade's final GDS. It is no part of
# sign-off and exits with an error while any rule fails; the counts by rule are written either way.
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
KIT_DRC_CORES ?= 4
.PHONY: l4-kit-drc
l4-kit-drc:
	@test -f $(L4_FLOW)/final.gds || { echo "no $(L4_FLOW)/final.gds: run make l4-gds first"; exit 1; }
	@rm -rf $(L4_BUILD)/kit_drc && mkdir -p $(L4_BUILD)/kit_drc
	@status=0; $(DENSITY_PYTHON) $(KIT_DRC) --path=$(L4_FLOW)/final.gds --topcell=$(TOP) \
		--run_dir=$(L4_BUILD)/kit_drc --mp=$(KIT_DRC_CORES) > $(L4_BUILD)/kit_drc/run.log 2>&1 || status=$$?; \
	python3 scripts/drc_counts.py $(L4_BUILD)/kit_drc | tee $(L4_BUILD)/kit_drc/counts.txt || status=1; \
	grep -h "Total DRC Run time" $(L4_BUILD)/kit_drc/run.log; \
	exit $$status

# Sign-off's early checks on the placed DEF, from the project's root.
.PHONY: l4-early
l4-early: l4-place
	$(call early_run,$(L4_CONFIG),$(L4_BUILD)/flow/6_place.def,build/signoff/l4-early)

# The grade's GDS and views, the project's own checks on them and its whole sign-off.
L4_CHECKS := final-timing check-layout check-top-metal check-tdo scan-order scan-flush xcheck gate-mbist fill-density

.PHONY: l4-signoff
l4-signoff: l4-gds l4-views l4-sources
	@status=0; \
	for step in $(L4_CHECKS); do \
		$(L4_MAKE) $$step || status=1; \
	done; \
	$(MAKE) --no-print-directory l4-check-views || status=1; \
	$(SIGNOFF) run $(L4_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/$(L4_NAME) || status=1; \
	exit $$status

# CI runs for the grade what it runs for 1.0: the four-state bench in the grade's tree, and the
# view check on the committed views of the grade.
CI_STEPS += l4-function l4-bench-sim l4-check-views l4-place l4-equivalence l4-early l4-check-floorplan \
	l4-scan-flush l4-xcheck l4-gate-mbist

endif
