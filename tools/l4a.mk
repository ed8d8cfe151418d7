# AREA-RECOVERED GRADE'S PROOFS
# The equivalence jobs of l4a/proofs/, with the placeholders that its scripts fill in.
L4A_TABLE_JOB  := tools/l4a_table_job.yaml
L4A_UNWRAP_JOB := tools/l4a_unwrap_job.yaml

# The reference of @IN@ with top @TOP@, written to @OUT@.
l4a_reference_run = $(SYNTH) ref --top @TOP@ --findings @OUT@.findings -o @OUT@ @IN@

# $(call l4a_equiv_run,JOB): the job in the folder @DIR@, whose inputs lie in @DIR@/in. The
# checker refuses paths through links, so it runs in the real folder. It ends 0 when the two
# are equivalent, 1 when they are not and 2 without an answer.
l4a_equiv_run = cp $(1) @DIR@/job.yaml && cd "$$(realpath @DIR@)" && $(EQCHECK) --config job.yaml > checker.out 2>&1

# $(call l4a_unwrap_equiv_run,DIR): the released unwrap against the unrolled copy, from the
# cones that l4a/proofs/unwrap.sh left in DIR.
l4a_unwrap_equiv_run = mkdir -p $(1)/checker/in && \
	$(subst @OUT@,$(1)/checker/in/released.v,$(subst @IN@,$(1)/arithmetic/released_unwrap.v,$(subst @TOP@,released_unwrap,$(l4a_reference_run)))) && \
	cp $(1)/arithmetic/unrolled_gates.v $(1)/checker/in/unrolled.v && \
	$(subst @DIR@,$(1)/checker,$(call l4a_equiv_run,$(L4A_UNWRAP_JOB)))
