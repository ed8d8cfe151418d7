# LANE ARITHMETIC PROOFS
# The derivative's lane product and power against the released lane for every input value,
# and its loop against the released loop register by register, each with mutants that the
# proof must catch. Results go to build/l4a/proofs/.
.PHONY: l4a-proofs
l4a-proofs: l4a-sources
	l4a/proofs/run.sh build/l4a/src/rtl build/l4a/proofs
	l4a/proofs/loop.sh build/l4a/src/rtl/. build/l4a/proofs/loop
