RTL freeze
==========

The RTL is frozen at commit 2cf730f: ``rtl/`` has not changed since the TAP fix of run 5. From
here on an RTL change needs a reason from a report, a review or a failing test, and is recorded
here with it.

What the freeze rests on:

- The testbench passes all ten runs in the sign-off command and in the four-state simulator,
  with 99.0% of lines and 96.4% of branches covered and 29 of 30 mutants caught over all modules
  (18 of 20 in control logic). The three survivors are listed in the README, none of them
  visible at the ports.
- The routed layouts after run 6 missed setup only where the layout left weak drivers on long
  wires or detoured the SRAM channel nets, and the same paths met with margin after placement
  (+0.925 ns). None of the misses called for a change of the RTL's pipeline.
- The gate-level scan flush, the unknown-output check and the BIST on the routed netlist pass.

Not settled by the freeze: the size. The design is over the planned 32,000 cells (40,225 logic
cells synthesized at two lanes), mostly in the estimator and the loop, and it is left so rather
than a unit being cut.
