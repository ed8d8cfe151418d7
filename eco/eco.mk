# RELEASE 1.1: A METAL-ONLY ECO ON THE 1.0 LAYOUT
# Release 1.0 stays as it is: its RTL, flow, constraints and sign-off configuration are not
# edited. The change of 1.1 is a set of patches in eco/, which these rules apply to a copy of
# the sources in the build folder. The patched RTL is synthesized for the equivalence proof,
# and the ECO stage edits the routed 1.0 database with the placed spare cells alone.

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
