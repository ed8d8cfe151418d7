# PROOFS OF THE AREA-RECOVERED GRADE
# The derivative's lane product and power against the released lane for every input value,
# its loop against the released loop register by register, its unwrap against the released
# unwrap and its table path against the copy before patch 12, each with mutants that the proof
# must catch. Results go to build/l4a/proofs/.
include tools/l4a.mk

.PHONY: l4a-proofs
l4a-proofs: l4a-sources
	l4a/proofs/run.sh build/l4a/src/rtl build/l4a/proofs
	l4a/proofs/loop.sh build/l4a/src/rtl/. build/l4a/proofs/loop
	l4a/proofs/unwrap.sh build/l4a/src/rtl build/l4a/proofs/unwrap
	l4a/proofs/table.sh build/l4a/src/rtl build/l4a/proofs/table '$(l4a_reference_run)' \
		'$(call l4a_equiv_run,$(L4A_TABLE_JOB))'

# The equivalence checker on the whole unwrap arithmetic, for the record: it ended without an
# answer within its budget, so make l4a-proofs does not run it.
.PHONY: l4a-proof-unwrap-checker
l4a-proof-unwrap-checker: l4a-sources
	@test -f build/l4a/proofs/unwrap/arithmetic/unrolled_gates.v || l4a/proofs/unwrap.sh build/l4a/src/rtl build/l4a/proofs/unwrap
	rm -rf build/l4a/proofs/unwrap/checker
	$(call l4a_unwrap_equiv_run,build/l4a/proofs/unwrap); \
		result=$$?; echo "unwrap arithmetic in the equivalence checker: exit $$result"; exit $$result
