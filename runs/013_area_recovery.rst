Area-recovered grade, first pass
================================

The area-recovered grade ``fringe_tracker_l4a`` is the four-lane grade with less logic and the
same function (*fringe_tracker specification*, section Area-recovered grade). Its RTL is five
patches on a copy of the released RTL, and its flow the grade's with its own outline
(``l4a/README.rst``). This record covers the area analysis, the recovery steps, the derivative's
RTL freeze, the floorplan at the new outline and one pass of the whole flow with its whole
sign-off (run 27, commit 4dc4a6a and the sign-off configuration of the commit that adds this
record). Run 28 is the clean-clone ``make signoff`` with the three releases.

Where the area is
-----------------

The grade's netlist (run 17, 864,168 um2) by register group and structure
(``scripts/structure_area.py``, ``doc/tables/l4_structures.rst``) puts 422,253 um2 in
registers. The largest blocks of logic are the lanes' 16 product multipliers (115,122 um2 of
logic), the 24 partial squares of the power (48,080), the unwrap's five multipliers (49,088
with their registers) and the loop's projection accumulators (23,627 of logic). The coherent
sums (109,735 um2 of registers) hold state that every trial needs and were left alone.

Recovery list
-------------

Each candidate was costed with the holding registers and operand muxes it needs, against the
deadlines of the plan: 8 cycles for a lane's final sums, 512 cycles per baseline for the
estimator and the projection.

.. list-table::
   :header-rows: 1

   * - step
     - candidate
     - deadline and cost
     - kept
   * - 10
     - three-multiplier complex product, pre-adders ahead of the operand registers
     - one product a cycle, no sharing; 172 pre-adder flops a lane set
     - yes
   * - 11
     - I and Q partial squares added ahead of their registers
     - same cycle, three words held instead of six
     - yes
   * - 12
     - one phasor write-data register at the top, lane read data ORed at the top behind one
       response register
     - table access only while idle
     - yes
   * - 20
     - group delay and unwrap on one 22 x 9 multiplier, 14 steps
     - 15 cycles of 512 per baseline; 9 cycles more on the last baseline's tail
     - yes
   * - 30
     - one adder for the six projection accumulators
     - at most one updates in a cycle
     - yes

Rejected, each with the figure that rejects it. These were tried in the working checkout before
run 27, and their trial files were not kept:

- One power squarer shared across the lanes: 864 holding flops, about 42,000 um2, more than the
  squarers it saves (review finding A1).
- Trial-major coherent sums: the buffer's read and write race at the end of a frame.
- One x register for all lanes: the product path loses 0.67 ns placed.
- Coherent sums at 34 bits instead of 35: 3,100 um2, and the bound cannot be proven at the lane's
  ports.
- Per-word clock gates on the loop's and accumulator's staging registers: 5,400 and 5,800 um2,
  and the equivalence checker gave no answer on them.
- A CORDIC with shared shifters: 950 um2 estimated, and placed setup fell to +0.242 ns with it,
  below the +0.5 ns bar.
- The synthesis recipe for area: 0.15% less area for an estimated 1.14 ns miss; the high-effort
  recipe 0.29% for 1.48 ns.
- Time-sharing the loop's two multipliers (about 8,000 um2): not attempted.

Area and placed setup by step
-----------------------------

Each row is the synthesis of the patches up to it, placed at the grade's outline (``make
l4a-place L4A_PATCHES=... L4A_SETTINGS=...`` with the grade's die, build folders of their own),
at slow with OCV and uncertainty. The last row is run 27 itself at the derivative's outline.

.. list-table::
   :header-rows: 1

   * - step
     - area (um2)
     - saving (um2)
     - placed setup (ns)
     - worst path ends at
   * - grade's RTL in the derivative's tree
     - 864,337
     -
     - +0.612
     - ``u_estimator.cordic_y[37]``
   * - 10
     - 848,118
     - 16,219
     - +0.539
     - ``u_estimator.cordic_y[36]``
   * - 10, 11
     - 835,493
     - 12,625
     - +0.314
     - ``u_loop.projection[2][43]``
   * - 10 to 12
     - 822,845
     - 12,648
     - +0.519
     - ``u_loop.projection[5][43]``
   * - 10 to 20
     - 765,846
     - 56,999
     - +0.680
     - ``g_lane[0].u_lane.sum_q[0][32]``
   * - 10 to 30
     - 754,440
     - 11,406
     - +0.516
     - ``g_lane[1].u_lane.sum_i[0][33]``
   * - run 27, derivative's outline
     - 754,440
     -
     - +0.613
     - ``u_loop.partial_high[30]``

The grade's RTL synthesizes 169 um2 larger in the derivative's tree than in run 17. The cause was
not traced. Step 11 missed the +0.5 ns bar on the loop's projection, which it does not change,
and the next step came back above it, so it was kept. This is a deviation from the plan's rule,
and a later group's routed timing covers it.

Derivative RTL freeze
---------------------

The RTL of commit 4dc4a6a is the derivative's freeze.

.. list-table::
   :header-rows: 1

   * - figure
     - grade (run 17)
     - derivative (run 27)
   * - standard-cell area (um2)
     - 864,168
     - 754,440 (-12.7%; target at most 777,750)
   * - cells / logic cells
     - 54,656 / 52,780
     - 45,780 / 43,253
   * - registers / clock gates
     - 8,617 / 56
     - 8,005 / 40
   * - loop / estimator / lane / accumulator (um2)
     - 150,062 / 115,860 / about 110,000 / 60,855
     - 134,365 / 58,201 / 99,342 to 100,331 / 60,394
   * - latency tail (cycles)
     - 108
     - 117
   * - lines / branches covered
     - 99.0% / 96.4%
     - 99.0% / 96.6%
   * - mutants caught, all / control, the design's bench alone
     - 29 of 30 / 18 of 20
     - 28 of 30 (93.3%) / 18 of 20 (90.0%)
   * - the same with both benches
     - 30 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

Sign-off's draw (``make l4a-function``, run 27) is its own sample of the derivative's RTL, and
two of the 30 are judged equivalent by sign-off itself. It left two survivors. Number 23 holds bit 12 of the 38-bit fine OPD at
0 in its compare with 2^23 - 1. It is an equivalent mutant: an OPD above 2^23 - 1 with bit 12
set is at least 2^23 + 4,096, and one with bit 12 clear is not changed, so no value crosses the
bound. Number 97 is the request synchronizer's missing reset, the survivor of every release.
Sign-off's draw reaches the new control logic with only three mutants, so ``make l4a-mutants``
plants 30 of its own there (``l4a/mutants/mutants.toml``): the unwrap sequence's steps, its
start, busy and idle terms, the accumulator's carried and added terms, the operand loads, the
projection adder's select, the phasor write-data enable and the table response. Each runs the
whole bench of ``l4a-bench-sim`` in the four-state simulator, after the unmutated copy has
passed it. The first run caught 26 of 30. One survivor was a hole in the bench: with
``unwrap_busy`` left out of the estimator's idle term, IDLE rises for 14 cycles while the last
baseline's sequence still runs, and a host could then write the wavelength words that the
sequence reads. The bench polls IDLE too slowly to see it, and the locked bench cannot change,
so the derivative's second bench adds a check of its own (``l4a/tb/ft_idle_check.sv``, bound
into the top) and runs ``+test=access`` with it. That run fails on the mutant ("an estimate of
baseline 14 came after IDLE was set") and passes on the derivative's RTL. Run 27's second
``make l4a-mutants`` caught 27 of 30. The three survivors are equivalent:

- the start without its ``!unwrap_busy`` gate, because a baseline's sweep takes 512 cycles at
  four lanes and a sequence 15;
- the estimate's baseline taken from ``record_baseline``, which changes only at the next
  baseline's end, 512 cycles later, while the output step comes at most 34 cycles after its
  own;
- the phasor write-data enable held at 1, because ``tbl_wdata`` is loaded with the request and
  holds until the next request, which waits for the acknowledge.

The equivalences rest on the RTL's structure and on a probe over the 14 bench runs, not on a
proof.

Proofs
------

.. list-table::
   :header-rows: 1

   * - patch
     - proof of the rewritten block
     - result
   * - 10, lane product
     - ``make l4a-proofs``: the cone from the lane's registered inputs to ``y_i`` and ``y_q``,
       cut from the released and the patched ``ft_lane.sv``, as range conditions and polynomial
       identities for the SMT solver; the same register stages on every path
     - 10 obligations proven (run 27); a 28-bit ``product_k3`` and ``y_q`` as k1 - k2 refuted
   * - 11, lane power
     - the same, from ``top_i`` and ``top_q`` to ``power``
     - 10 obligations proven; an 18-bit ``high_low_sum`` refuted
   * - 12, table registers
     - none
     - the bench's table accesses (``+test=access``) and sign-off's ``rtl`` check
   * - 20, estimator unwrap
     - none committed
     - the locked bench and the full-range case; the sequence's control by the targeted mutants
   * - 30, loop projection
     - ``make l4a-proofs``: the released and the patched loop, registers paired by name, each
       pair proven equal by induction (open-source equivalence passes)
     - 2,071 pairs proven in about 4 s; the select's default at ``projection[4]`` and the
       dropped restart left unproven pairs

The equivalence checker gave no answer (exit 2) on the lanes' rewritten blocks, in each of the
forms tried before run 27, so the lane proofs run on open tools. Its proof of the unwrap's
arithmetic as an unrolled copy passed in the working checkout before run 27, but their jobs hold the checker's own commands, which may only stand in
``tools/``, and a file there would move the releases' view headers (review finding A2). They
are not committed, and are not counted here. Sign-off's ``rtl`` check compares the derivative's
netlist with its patched RTL and passed, with 560 of 26,559 compare points (bits of
``high_high_sum`` and others) resting on 20,000 random cycles rather than a proof.

First pass
----------

Run 27 ran ``make l4a-signoff`` on eight threads in the working checkout of commit 4dc4a6a:
synthesis, floorplan, scan, placement, spares, clock trees, routing, the ECO stage, fill and
the GDS in under six minutes, then the project's checks and the whole sign-off. The grade's
closure methods apply unchanged: fenced channels during global placement, the repair rounds of
the ECO stage, antenna repair after every route and the decaps before detailed routing.

The floorplan's regions fill to 70.8 to 71.5%, the phasor channels to 19.5% and 26.6% and the
accumulator fence to 58.8% (specification, section Area-recovered grade). Placed setup was
+0.613 ns. Global route read -0.376 ns before repair, and the global-route stage's report gave
no overflow on any layer. The congestion map (``runs/l4a_congestion.png``) marks one gcell edge
in the northern accumulator channel at about (533, 1,224) um. It reads the detail-route stage's
own global route, whose report lists that edge one Metal2 track over the router's adjusted
capacity, with free real tracks; the release record (``runs/014_release_1_0_l4a.rst``, section
Closure figures of run 27) traces it. Detailed
routing ended with no violations, and the ECO stage left +0.291 ns setup and +0.111 ns hold.

.. image:: l4a_layout.png

The whole sign-off ended ``SIGNOFF FAIL`` on ``drc`` (TM2.c) and ``record`` (no rows yet for
the derivative). With TM2.c in ``signoff/pending`` as the releases' ``tool:`` row and the
figures recorded (``SIGNOFF_ARGS=--record``, the run that wrote the derivative's rows of
``runs/signoff.csv``), it ended::

    FAIL  drc          3 of 4 items passed, 1803 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
            at (954.72, 682.29) in fringe_tracker
    SIGNOFF OPEN fringe_tracker_l4a (not signed off): 29 passed; open: drc;
            not applicable: frozen, rebuilt, levels, record

``frozen`` and ``rebuilt`` do not apply, since the derivative has no frozen copy and no
committed views yet. Every project check passed: final timing of each mode at slow and fast,
the layout check with the new die, the TopMetal2 check, ``tdo`` and ``tdo_oe``, the scan order,
the scan flush, the unknown-output check, the memory BIST on the final netlist, the registers
by clock in every mode at slow and fast, and the fill density.

Run 28: make signoff beside the releases
----------------------------------------

Run 28 cloned commit c43ca6a beside the locked limits, with an empty build folder, and started
one ``make signoff`` on eight threads, which now ends with the derivative's whole sign-off. The
three releases came out as released:

.. list-table::
   :header-rows: 1

   * - configuration
     - whole sign-off
     - ``--release``
     - ``final.def``
   * - 1.0.1
     - ``SIGNOFF OPEN``, 31 passed, open on TM2.c alone; ``rebuilt`` 7 of 7, ``record`` 22 of 22
     - ``SIGNOFF FAIL`` on TM2.c alone
     - ``be31c3ea...d296667``, run 14's
   * - 1.1.1
     - ``SIGNOFF OPEN``, 32 passed, open on TM2.c alone; ``rebuilt`` 5 of 5, ``record`` 22 of 22
     - ``SIGNOFF FAIL`` on TM2.c alone
     - ``4400148c...d5f7c594``, run 15's
   * - 1.0.1-L4
     - ``SIGNOFF OPEN``, 31 passed, open on TM2.c alone; ``rebuilt`` 10 of 10, ``record`` 22 of
       22
     - ``SIGNOFF FAIL`` on TM2.c alone
     - ``a7f93076...53c580217``, run 24's

The register check passed in every mode at slow and fast on the three final layouts. The run
had reached the 1.0.1-L4 release run after 3 hours 4 minutes, slower than run 26's 161 minutes,
because CI ran three times and other runs of the derivative beside it. The session ended before the derivative's part of the run, so
the derivative's whole sign-off in a clean clone was not run. Run 27's whole sign-off of the
same RTL and layout, in the working checkout, stands for it here.

Before and after
----------------

Grade figures are run 24's, which release run 25 gave again. Derivative figures are run 27's
whole sign-off and project checks.

.. list-table::
   :header-rows: 1

   * - figure
     - grade (run 24)
     - derivative (run 27)
   * - synthesized cell area (um2)
     - 864,168
     - 754,440
   * - die (um), area
     - 1,987.20 x 1,417.50, 2.817 mm2
     - 1,909.44 x 1,364.58, 2.606 mm2 (-7.5%)
   * - cell area after layout (um2), logic cells
     - 1,158,490, 57,545
     - 1,028,649, 49,275
   * - global-route overflow
     - 0
     - 0 in the global-route stage; one Metal2 edge over the adjusted capacity, none over the
       real tracks, in the detail-route stage's global route
   * - router violations, antenna
     - 0, 0
     - 0, 0
   * - setup at slow, ``func`` and ``mbist`` (ns)
     - +0.295
     - +0.292 (the accumulator's write data)
   * - setup at fast, ``func`` and ``mbist`` (ns)
     - +2.814
     - +2.829
   * - setup in ``shift`` at slow (ns)
     - +19.678
     - +20.905
   * - hold at slow / fast, every mode (ns)
     - +0.339 / +0.113
     - +0.333 / +0.111
   * - power in the sustained workload, typical
     - 96.8 mW
     - 94.6 mW
   * - static IR drop VDD / VSS at that power
     - 0.69% / 0.49%
     - 0.64% (7.69 mV) / 0.50% (5.94 mV)
   * - the same at 1.25 times (limit 2%)
     - 0.86% / 0.62%
     - 0.80% / 0.62%
   * - fill, global density
     - Activ 38.9%, Metal1 39.8%, Metal2 to Metal5 37.4 to 41.0%, TopMetal1 31.4%
     - Activ 38.7%, Metal1 39.7%, Metal2 to Metal5 37.2 to 41.0%, TopMetal1 31.2%
   * - fill, least 800 um window
     - 34.2% (Metal4)
     - 34.9% (Metal4)
   * - decaps
     - 32,474, no gap left
     - 26,052, no gap left
   * - spares
     - 2.13%, farthest flop 139 um
     - 2.12%, farthest flop 135 um
   * - scan chains
     - 7 of 1,197 or 1,198 flops and 98 on ``clk_fabric``
     - 7 of 1,110 flops and 98 on ``clk_fabric``
   * - memory BIST on the final netlist
     - pass, 11,823 core cycles
     - pass, 11,823 core cycles
   * - latency tail
     - 108 cycles
     - 117 cycles
   * - whole sign-off
     - ``SIGNOFF OPEN`` on TM2.c
     - ``SIGNOFF OPEN`` on TM2.c

What failed or went unchecked
-----------------------------

- TM2.c stays open as the ``tool:`` row, as for every release.
- Run 28 did not reach the derivative's whole sign-off in the clean clone before the session
  ended.
- The derivative's die is not yet a locked goal, and it has no hand-off views. Both wait for
  the job that locks and closes it.
- No proof for all inputs covers patches 12 and 20 (see Proofs). Review finding A5 is open for
  them.
- Step 11 was kept below the +0.5 ns placed bar (see Area and placed setup by step).
- ``make final-timing`` of the released configurations still reads their withdrawn shift modes.
  Changing it would move the releases' view headers, so it stays as it is, and listed.
- The rejected candidates' figures come from trial files that were not kept.
- The grade's RTL synthesizes 169 um2 larger in the derivative's tree than in run 17, a cause
  not traced.
