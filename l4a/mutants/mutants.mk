# MUTANTS OF THE NEW CONTROL LOGIC
# Every mutant of l4a/mutants/mutants.toml gets its own copy of the derivative's RTL under
# $(L4A_BUILD)/mutants/, and the whole bench of bench-sim runs against it, after the unmutated
# copy has passed it. Each simulation keeps to one thread, and all of them to L4A_MUTANT_CORES.
# An unmutated run takes under 10 s, so a run still going after L4A_MUTANT_TIMEOUT counts as
# caught.
L4A_MUTANT_LIST    ?= l4a/mutants/mutants.toml
L4A_MUTANT_JOBS    ?= 4
L4A_MUTANT_CORES   ?= 4
L4A_MUTANT_TIMEOUT ?= 120

.PHONY: l4a-mutants
l4a-mutants: GATE_THREADS = 1
l4a-mutants: l4a-sources
	python3 l4a/mutants/mutants.py --list $(L4A_MUTANT_LIST) --source $(L4A_SRC)/rtl --out $(L4A_BUILD)/mutants \
		--design l4a/design.json --config $(L4A_CONFIG) --jobs $(L4A_MUTANT_JOBS) --cores $(L4A_MUTANT_CORES) --timeout $(L4A_MUTANT_TIMEOUT) \
		--inside '$(L4A_INSIDE_FILES)' \
		--command '$(call sim_run,fringe_tracker_tb,+incdir+tb -f tests/gate/models.f @RTL@ @INSIDE@ $(BENCH_FILES),@ARGS@ +period_ns=8.333)'
