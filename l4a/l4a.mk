# AREA-RECOVERED FOUR-LANE GRADE
# The derivative fringe_tracker_l4a is the four-lane grade with the patches of l4a/rtl/ applied in
# order to its copy of the RTL. Its flow is flow/ with the grade's files of l4/flow/ and then its
# settings of l4a/flow/ added at the end of the grade's, and its tree reads the revised shift
# mode. It is released as 1.0.1-L4A.

ifndef L4_INNER

L4A_BUILD    := build/l4a
L4A_SRC      := $(L4A_BUILD)/src
L4A_ROOT     := $(L4A_BUILD)/root
L4A_FLOW     := $(CURDIR)/$(L4A_BUILD)/flow
L4A_CONFIG   := signoff/$(TOP)_l4a.toml
L4A_PATCHES  := $(sort $(wildcard l4a/rtl/*.patch))
L4A_OVERLAY  := $(sort $(wildcard l4/flow/*))
L4A_SETTINGS := l4a/flow/settings.tcl
L4A_LINKS    := tools scripts tests tb model doc views signoff eco l4 l4a revision Makefile
L4A_SHIFT    := revision/shift.sdc

# SOURCES
# The grade's copy of the RTL (LANES = 4), then each patch in order. A patch that does not apply
# exactly stops the build. The list of patches and their sums is a stamp of its own, so that a
# patch taken out also rebuilds the copy.
$(L4A_BUILD)/patches.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { echo $(L4A_PATCHES); sha256sum $(L4A_PATCHES) /dev/null; } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

$(L4A_SRC)/applied: $(RTL_FILES) $(L4A_BUILD)/patches.sum l4a/l4a.mk
	@rm -rf $(L4A_SRC) && mkdir -p $(L4A_SRC)
	@cp -r rtl $(L4A_SRC)/
	@sed -i 's/^\(    parameter int LANES = \)2$$/\14/' $(L4A_SRC)/rtl/$(TOP).sv
	@grep -q '^    parameter int LANES = 4$$' $(L4A_SRC)/rtl/$(TOP).sv || { echo "no LANES default to set in $(TOP).sv"; exit 1; }
	@for patch in $(L4A_PATCHES); do \
		patch -p1 -s -F 0 --no-backup-if-mismatch -d $(L4A_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
		echo "applied $$patch"; \
	done
	@touch $@

.PHONY: l4a-sources
l4a-sources: $(L4A_SRC)/applied

# The bench at four lanes through the sign-off command, with its coverage and mutants.
.PHONY: l4a-bench l4a-function
l4a-bench: l4a-sources
	$(SIGNOFF) run $(L4A_CONFIG) --only lock,design,bench --out build/signoff/l4a-bench

l4a-function: l4a-sources
	$(SIGNOFF) run $(L4A_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/l4a-function

# FLOW TREE
# As the grade's, with the derivative's settings after the grade's, so that they take over, and
# the constraints linked one by one so that the shift mode is the revised one, which sign-off
# reads too.
$(L4A_ROOT)/ready: $(L4A_SRC)/applied $(wildcard flow/*) $(L4A_OVERLAY) $(L4A_SETTINGS) $(wildcard constraints/*.sdc) \
		$(L4A_SHIFT) scripts/unit_area.py l4a/l4a.mk
	@rm -rf $(L4A_ROOT) && mkdir -p $(L4A_ROOT)/constraints
	@cp -r flow $(L4A_ROOT)/flow && cp $(L4A_OVERLAY) $(L4A_ROOT)/flow/
	@cat $(L4A_SETTINGS) >> $(L4A_ROOT)/flow/settings.tcl
	@echo "# scripts/unit_area.py $$(sha256sum scripts/unit_area.py | cut -d ' ' -f 1)" >> $(L4A_ROOT)/flow/floorplan.tcl
	@ln -s $(CURDIR)/$(L4A_SRC)/rtl $(L4A_ROOT)/rtl
	@for file in constraints/*; do ln -s $(CURDIR)/$$file $(L4A_ROOT)/$$file; done
	@ln -sfn $(CURDIR)/$(L4A_SHIFT) $(L4A_ROOT)/constraints/shift.sdc
	@for link in $(L4A_LINKS); do ln -s $(CURDIR)/$$link $(L4A_ROOT)/$$link; done
	@touch $@

# The layout check holds the die to the derivative's outline and the logic cells to its locked
# ceiling, against its first synthesis at the frozen RTL.
L4A_DIE := $(shell sed -n 's/^set die_\(width\|height\) \([0-9.]*\).*/\2/p' $(L4A_SETTINGS))
L4A_SYNTH_CELLS := 43253
L4A_LAYOUT_ARGS := --die $(L4A_DIE) --cells $(L4A_SYNTH_CELLS) --limits signoff/$(TOP)_l4a.limits.toml

# The second bench of the derivative adds a check of IDLE against a pending estimate.
L4A_INSIDE_FILES := $(INSIDE_FILES) l4a/tb/ft_idle_check.sv

L4A_MAKE = $(MAKE) --no-print-directory -C $(L4A_ROOT) L4_INNER=1 LANES=4 THREADS=$(THREADS) \
	INSIDE_FILES="$(L4A_INSIDE_FILES)" \
	FLOW_BUILD=$(L4A_FLOW) GATE_BUILD=$(CURDIR)/$(L4A_BUILD)/gate SIGNOFF_CONFIG=$(L4A_CONFIG) \
	DESIGN_JSON=l4a/design.json CHECK_LAYOUT_ARGS="$(L4A_LAYOUT_ARGS)"

L4A_TARGETS := synth floorplan global-place place timing picture cts route eco gds final-timing \
	check-floorplan check-layout check-top-metal check-tdo scan-flush xcheck gate-mbist equivalence \
	layout-picture congestion-picture fill-density scan-order bench-sim
.PHONY: $(addprefix l4a-,$(L4A_TARGETS))
$(addprefix l4a-,$(L4A_TARGETS)): l4a-%: $(L4A_ROOT)/ready
	+$(L4A_MAKE) $*

# AREA
# The synthesized area by structure, of the grade and of the derivative, for the specification.
STRUCTURE_ARGS = --lef $(CELL_LEF)

.PHONY: l4-structure-table l4a-structure-table l4a-group-slack
l4-structure-table: l4-synth
	python3 scripts/structure_area.py $(L4_BUILD)/flow/synth/$(TOP).v $(STRUCTURE_ARGS) \
		--rst doc/tables/l4_structures.rst --label "the synthesized netlist of the four-lane grade"

l4a-structure-table: l4a-synth
	python3 scripts/structure_area.py $(L4A_FLOW)/synth/$(TOP).v $(STRUCTURE_ARGS) \
		--rst doc/tables/l4a_structures.rst --label "the synthesized netlist of the area-recovered grade"
	python3 scripts/unit_area.py $(L4A_FLOW)/synth/$(TOP).v --lef $(CELL_LEF) --rst doc/tables/l4a_units.rst \
		--label "the synthesized netlist of the area-recovered grade"

# Placed setup at slow into the register groups that the recovery changed (l4a/groups.txt).
l4a-group-slack: l4a-place
	cd $(L4A_ROOT) && FLOW_BUILD=$(L4A_FLOW) FLOW_NETLIST=$(L4A_FLOW)/synth/$(TOP).v \
		FLOW_GROUP_FILE=l4a/groups.txt FLOW_GROUP_REPORT=$(L4A_FLOW)/reports/group_slack.rpt \
		$(call pnr_run,scripts/group_slack.tcl) > $(L4A_FLOW)/logs/group_slack.log 2>&1 || \
		{ tail -n 20 $(L4A_FLOW)/logs/group_slack.log; exit 1; }

# The layout picture at the README's size and the congestion picture, for runs/.
.PHONY: l4a-run-pictures
l4a-run-pictures: l4a-layout-picture l4a-congestion-picture
	convert $(L4A_FLOW)/final.png -resize 640x -colors 256 runs/l4a_layout.png
	cp $(L4A_FLOW)/reports/congestion.png runs/l4a_congestion.png

# Sign-off's early checks on the placed DEF, from the project's root.
.PHONY: l4a-early
l4a-early: l4a-place
	$(call early_run,$(L4A_CONFIG),$(L4A_BUILD)/flow/6_place.def,build/signoff/l4a-early)

# Registers by clock in every mode, on the placed and the final layout.
.PHONY: l4a-register-clocks l4a-register-clocks-placed
l4a-register-clocks: l4a-eco
	$(call register_clocks,register_clocks_l4a,$(L4A_FLOW)/final.def,final)
l4a-register-clocks-placed: l4a-place
	$(call register_clocks,register_clocks_l4a_placed,$(L4A_FLOW)/6_place.def,placed)

# The GDS, the project's own checks, the lane proofs, the targeted mutants and the whole sign-off
# of the derivative.
L4A_CHECKS := final-timing check-layout check-top-metal check-tdo scan-order scan-flush xcheck gate-mbist fill-density

.PHONY: l4a-signoff
l4a-signoff: l4a-gds l4a-sources
	@status=0; \
	for step in $(L4A_CHECKS); do \
		$(L4A_MAKE) $$step || status=1; \
	done; \
	$(MAKE) --no-print-directory l4a-register-clocks l4a-proofs l4a-mutants || status=1; \
	$(MAKE) --no-print-directory l4a-check-views || status=1; \
	$(SIGNOFF) run $(L4A_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/l4a || status=1; \
	exit $$status

# Proofs of the lanes' rewritten arithmetic against the released lane, and the targeted
# mutants of the derivative's new control logic.
include l4a/proofs/proofs.mk
include l4a/mutants/mutants.mk
include l4a/views.mk

CI_STEPS += l4a-function l4a-bench-sim l4a-check-views l4a-proofs l4a-place l4a-equivalence l4a-early l4a-check-floorplan \
	l4a-scan-flush l4a-xcheck l4a-gate-mbist l4a-register-clocks-placed

endif
