# UNITS KEPT AS MODULES
# One synthesis of the grade with the top's units kept as modules, so that each unit's cell
# area is measured rather than assigned from the flat netlist. It serves the comparison alone
# and feeds no stage of the flow.

L4_UNITS        := $(L4_BUILD)/units
L4_UNIT_RTL     := $(L4_UNITS)/rtl
L4_UNIT_SYNTH   := $(L4_UNITS)/synth
L4_UNIT_NETLIST := $(L4_UNIT_SYNTH)/$(TOP).v
L4_FLAT_NETLIST := $(L4_BUILD)/flow/synth/$(TOP).v

# Both values are forced because a LANES or RTL_FILES given on the command line would
# otherwise win over them.
$(L4_UNIT_NETLIST): override RTL_FILES := $(patsubst $(L4_SRC)/rtl/%,$(L4_UNIT_RTL)/%,$(L4_RTL_FILES))
$(L4_UNIT_NETLIST): override LANES := 4
$(L4_UNIT_NETLIST): $(L4_SRC)/applied scripts/keep_units.py l4/units.mk $(SYNTH_SCRIPT) $(LAYOUT_CONSTRAINTS) \
		$(CELL_LIB) $(MACRO_LIBS)
	@rm -rf $(L4_UNIT_RTL) $(L4_UNIT_SYNTH) && mkdir -p $(L4_UNIT_SYNTH)
	python3 scripts/keep_units.py $(L4_SRC)/rtl $(L4_UNIT_RTL) --top $(TOP)
	@echo "== synthesis with kept units, LANES $(LANES)"
	@( $(call synth_run,$(L4_UNIT_SYNTH)) ) > $(L4_UNITS)/synth.log 2>&1 || \
		{ tail -n 20 $(L4_UNITS)/synth.log; echo "see $(L4_UNITS)/synth.log"; exit 1; }
	@grep -qx "lanes 4" $(L4_UNIT_SYNTH)/reports/cell_count.rpt || \
		{ echo "the kept-unit netlist was not built at four lanes"; exit 1; }
	@cat $(L4_UNIT_SYNTH)/reports/cell_count.rpt

.PHONY: l4-unit-synth l4-unit-compare
l4-unit-synth: l4-sources $(L4_UNIT_NETLIST)

# The estimate is read from the flow's flat netlist as it stands. The target does not go through
# l4-synth, whose tree is rebuilt whenever the grade's flow files change.
l4-unit-compare: l4-unit-synth
	@test -f $(L4_FLAT_NETLIST) || { echo "no $(L4_FLAT_NETLIST): run make l4-synth first"; exit 1; }
	python3 scripts/unit_compare.py --kept $(L4_UNIT_NETLIST) --flat $(L4_FLAT_NETLIST) --lef $(CELL_LEF) \
		--settings l4/flow/settings.tcl \
		--rst doc/tables/l4_units_kept.rst
