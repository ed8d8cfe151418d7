First synthesis and the lane count
==================================

The complete RTL was synthesized at the slow corner with both legal lane counts, by the
project's synthesis script with registers kept by name and clock gates inferred
(``make synth LANES=4`` and ``make synth LANES=2``, commit cadb290).

.. list-table::
   :header-rows: 1

   * - LANES
     - logic cells
     - all cells
     - registers
     - clock gates
     - cell area (um2)
     - estimated slack (ns)
   * - 4
     - 52,520
     - 54,806
     - 8,615
     - 56
     - 866,704
     - -0.20
   * - 2
     - 40,225
     - 42,038
     - 7,516
     - 48
     - 699,429
     - -0.32

Logic cells leave out buffers and tie cells. A lane is about 6,200 logic cells, and the rest of
the block about 27,800, against the plan's estimate of 21,000 in four lanes and 10,000
elsewhere. Most of the difference is in the estimator (about 8,700 cells) and the loop (about
8,500), whose multipliers and wide saturating adders the plan's figure did not carry.

The planned size is about 32,000 cells. Two lanes come nearest to it, so ``LANES`` is 2. The
design is still about 26% over the plan at two lanes. That is recorded as an open figure, and
no unit is cut to meet the plan. The shortest sustained frame becomes 15,360 cycles (16 dumps),
and the latency limit 15,360 + 256 cycles.

The plan expected that two lanes would shrink the outline so far that the loop macro no longer
fits in the east third. With the real cell area the two-lane core is 1,861 x 1,327 um, so the
same arrangement holds: the east third is about 630 um wide and takes the 437 um loop macro
with its halo.

Not checked in this run: timing beyond the synthesis estimate, which the placement runs give.
