Four-lane grade, first pass
===========================

The four-lane grade ``fringe_tracker_l4`` is the frozen RTL (commit 2cf730f) at ``LANES`` = 4,
laid out on a floorplan of its own (*fringe_tracker specification*, section Four-lane grade).
Its flow is release 1.0's with the files of ``l4/flow/`` put over it, in a build tree of its own
(``l4/README.rst``), so 1.0 and 1.1 rebuild as released. This record covers the first
synthesis, the floorplan, placement and three passes of the whole flow (runs 17, 18 and 20),
and the whole sign-off of the last (run 20). Run 19 rebuilt the two releases beside it.

First synthesis at four lanes
-----------------------------

Run 17 synthesized the frozen RTL with ``LANES`` = 4, the same settings and libraries as 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL (run 17)
     - first synthesis before the freeze (commit cadb290)
   * - cells
     - 54,656
     - 54,806
   * - logic cells (less buffers and ties)
     - 52,780
     - 52,520
   * - registers
     - 8,617
     - 8,615
   * - clock gates
     - 56
     - 56
   * - standard-cell area (um2)
     - 864,168
     - 866,704
   * - macros
     - 13
     - 13

The flat netlist names registers by unit and most logic cells by number, so
``scripts/unit_area.py`` gives each unnamed cell to the unit that most of its fan-out reaches.
Each lane takes about 110,000 um2 (12.7%), the loop 150,000 um2 and the estimator 116,000 um2
(``doc/tables/l4_units.rst``). The plan gave four lanes about 21,000 cells, and they take 27,049
here. Run 17 is within 0.3% of the first synthesis at four lanes (``001_first_synthesis.rst``),
whose 54,806 cells the locked ceiling of 110,000 doubles.

Floorplan
---------

The outline follows from run 17's cell area by the 52% rule: die 1,987.20 x 1,417.50 um,
aspect 1.402, 51.9% (specification, section Outline). The accumulator rows, the loop macro, the
keep-out and the pin sides are placed as at two lanes. The phasor pairs stand side by side in
the middle band with a region for each lane beside them.

Three tries came before run 17's first pass, each stopped at global placement:

.. list-table::
   :header-rows: 1

   * - try
     - what the placer did
     - cause and fix
   * - regions sized at 68% from the synthesized cells, with a 100 um strip for the sweep
     - the regions held only 52,600 um2 each, and the rest of the design was packed to 87%
     - The scan step puts new flops in place of the old, which leaves their groups. Global
       placement fills the groups again from the floorplan's list.
   * - the same, groups filled again
     - each region held 131,000 um2 against 109,000 synthesized, and the placer raised their
       density to 82%
     - Scan flops are 15 um2 larger, and every flop without reset gets a tie cell. The region
       counts both and is sized at 72%.
   * - regions sized with scan, 100 um sweep strip
     - the eastern regions did not fit beside the estimator's corner
     - The western strip is 30 um (stream input only), the eastern regions reach beyond the
       band east of the accumulator rows, and a 60 um margin is left at the east pins.

With that, every region holds 71.5 to 72.0% of its area in its lane's cells, and the placer
keeps its target of 0.68 outside them. The floorplan notes give the region table.

Placement
---------

.. list-table::
   :header-rows: 1

   * - run
     - setup at slow, ideal clocks (ns)
     - worst path
   * - 17
     - +0.437
     - ``u_loop`` multiplier
   * - 18
     - +0.565
     - ``u_loop.u_table.rdata[1]`` to ``u_loop.partial_high[25]``, the loop's 16 x 32 multiply
   * - 20
     - +0.585
     - the same

Placement meets the period at the slow corner with scan flops, clock gates, the 5% derate and
the 250 ps uncertainty, so no RTL change was needed. The paths of each lane's phasor, at
placement of run 20 (``make l4-lane-paths``, slack at slow in ns, and the longest net's box in
um):

.. list-table::
   :header-rows: 1

   * - lane
     - read data to phasor register
     - phasor to product
     - broadcast, sweep to lane
     - broadcast register to product
   * - 0
     - +6.904 (359)
     - +0.681 (115)
     - +5.749 (765)
     - +0.747 (100)
   * - 1
     - +6.869 (404)
     - +0.776 (169)
     - +5.758 (765)
     - +0.705 (109)
   * - 2
     - +6.868 (382)
     - +0.695 (170)
     - +4.455 (703)
     - +0.827 (113)
   * - 3
     - +6.771 (1,066)
     - +0.680 (123)
     - +4.499 (703)
     - +0.850 (143)

Run 18 gave the same within 0.15 ns. One net of lane 3's read path spans 1,066 um, which was
not traced further; the path keeps 6.77 ns.

The read data leave the channel with most of the cycle to spare, and the product's first stage
holds 0.7 to 0.9 ns in every lane, so the budget of a lane lies in its multiplier and not in
the distance to its macro. The broadcast to the eastern lanes crosses both pairs and keeps
4.5 ns.

First full pass (runs 17 and 18)
--------------------------------

Run 17 took the first floorplan to a routed and filled GDS. Timing closed after the repair
stage (setup +0.214 ns at slow, hold +0.110 ns at fast); the routed design had missed by
2.467 ns on one path into the BIST comparator, ``u_mbist.mismatch[10]``, which repair mended.
``make l4-check-layout`` failed on the spares: one set of spares a group on the 150 um grid gave
2.15% of the cell area when placed and 1.94% of the final one, after repair and hold cells. Run
18 used a 140 um grid (159 groups) and gave 2.07%, and every layout check passed.

Run 18's global route overflowed in the two phasor channels, on Metal3 and Metal5
(``runs/l4_congestion_run18.png``): 771 gcell edges over by 1,416 tracks. Each channel carries
both macros' read data, write data and address to its mouths, and the lanes' read-data flops
and hold cells stand in it. Detailed routing still ended with no violation, but the pass was
judged on the global route, and run 20 widened the phasor channels from 80 to 110 um. That cut
the overflow to 240 edges over by 291 tracks, and detailed routing took 127 s instead of 439 s.

Third pass and whole sign-off (run 20)
--------------------------------------

Run 20 (commit bbbc48e and the fill deck of the commit after it, 8 threads) took the floorplan with
110 um phasor channels to a routed, filled GDS. The stages ran in a few minutes each but for the
repair stage (22 minutes beside other runs); detailed routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at slow (ns)
     - hold at fast (ns)
     - note
   * - placement, ideal clocks
     - +0.585
     -
     - the loop's multiplier
   * - clock trees, repaired at both corners
     - +0.110
     - +0.100
     - SRAM clocks 0.50 ns ahead of the registers, worst offset 0.188 ns
   * - routed, before repair
     - -0.467
     - +0.031
     - one path, into ``u_mbist.mismatch[2]``
   * - after the repair stage
     - +0.231
     - +0.112
     - ``u_mbist.mismatch[8]``; hold at the TAP's instruction register

The flow's final timing, one session for each mode and corner, on its extraction scaled by
corner:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns), worst endpoint
     - hold (ns), worst endpoint
   * - ``func``, ``mbist``
     - slow
     - +0.231, ``u_mbist.mismatch[8]``
     - +0.324, ``u_loop.u_table.rdata[7]`` (scan input)
   * - ``func``, ``mbist``
     - fast
     - +2.607, ``u_loop.port_data[0][16]``
     - +0.112, ``u_tap.instruction_shift[0]``
   * - ``shift``
     - slow
     - +21.161, ``s_axis_tready``
     - +0.324
   * - ``shift``
     - fast
     - +23.414
     - +0.112

The project's checks on the final layout and netlist all passed:

- ``make l4-check-layout``: the die equals the specified outline, keep-out, pins, macros and
  layers as specified, 31,788 decaps with no gap left, 156 spare groups at 2.03% of the cell
  area with every flop within 137 um of one, 58,913 logic cells (+7.5% against the first
  synthesis's 54,806), 70.4% utilization after layout.
- Scan: 8 chains, 7 of 1,197 to 1,198 flops on ``clk_core`` and 98 on ``clk_fabric``, against
  1.0's 1,040 to 1,041 and 98. ``make l4-scan-flush`` shifts through all of them.
- ``make l4-xcheck`` and ``make l4-gate-mbist`` pass on the final netlist; the BIST passes on all
  13 macros within 11,823 core cycles, as at two lanes.
- ``tdo_oe`` is valid 1.489 ns after the falling edge of ``tck``.
- Nothing is drawn on TopVia2, TopMetal2 or above.
- Fill density (``make l4-fill-density``): Activ 38.90% (least window 37.94%), GatPoly 18.60%,
  Metal1 39.68%, Metal2 37.35%, Metal3 39.71%, Metal4 38.52% (least window 34.28%), Metal5
  39.54% (least window 33.13%), TopMetal1 31.37%, TopMetal2 0%. No layer sits at its floor.

The global route of run 20 still overflows at the mouths and pins of the phasor channels, on
240 gcell edges by 291 tracks (``runs/l4_congestion.png``), though detailed routing closes it.
The grade's closure should take this down to none.

Whole sign-off of run 20
~~~~~~~~~~~~~~~~~~~~~~~~

``make l4-signoff SIGNOFF_ARGS=--record`` ran the project's checks again and then the whole
sign-off of ``signoff/fringe_tracker_l4.toml`` (52 minutes beside other runs). It ended
``SIGNOFF FAIL`` with 28 checks passed, failed ``drc`` and ``electrical``, and ``frozen``,
``rebuilt``, ``levels`` and ``record`` not applicable (``--record`` wrote the grade's 20 figures
to ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``slack``
     - 63 of 63; setup +0.232 ns at slow, +1.808 ns at typical, +2.607 ns at fast; hold
       +0.112 ns at fast, in ``func`` and ``mbist``; ``shift`` +21.161 ns setup
   * - ``ir``
     - 0.67% (8.09 mV) at 97.8 mW, the power of the four-lane workload's sustained window
       (429,551 to 557,479 ns), against 1.6%
   * - ``power``
     - 97.8 mW: SRAM macros 27.4, registers 42.3, clock tree 13.3, other logic 14.8
   * - ``lvs``, ``routing``, ``antenna``, ``grid``, ``macros``
     - pass; 0 router violations
   * - ``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``structure``
     - pass
   * - ``bench``, ``coverage``, ``mutants``
     - pass; 98.97% of lines, 96.42% of branches, mutants 100% and 95% with both benches
   * - ``goals``
     - 4 of 4: 4 lanes, 7,680 x 4 = 30,720 lane cycles, tail 108 cycles
   * - ``faults``
     - 3 of 3: the scan, reset and BIST faults planted in the grade's netlist are caught
   * - ``drc``
     - 3 of 4: TM2.c, TopMetal2's global density, as for the releases
   * - ``electrical``
     - 25 of 28: the slew of one net at slow in each mode, 2.634 ns against 2.507 ns

The two failed checks are now rows of ``signoff/pending``. Their rows were added while the run
went on, after it had read the list, so its verdict counted them as failures. A run of
``--only electrical`` afterwards found the check open on those rows alone; ``drc`` was not run
again.

The slew is on net ``_017010_``: an ``sg13g2_a22oi_1`` of the sweep's bank select, placed south
of the west phasor pair, drives an ``sg13g2_nand4_1`` in that pair's channel, and the route goes
round the lower macro. The flow's repair keeps 25% of the limit in hand on its own extraction
and did not see it, so the two extractions differ on this net by more than that. It is left to
an ECO round in the grade's closure.

Besides sign-off, the kit's own deck (``run_drc.py``) was run on release 1.0's streamed layout
with the grade's fill deck. It broke no fill rule, and besides TM2.c it reported
``metal1_pin_Offgrid`` 8,704 times, on the SRAM macros' Metal1 pins, as it does on 1.0's own
GDS. Sign-off's ``drc`` does not report that rule. It was not run on the grade's GDS.

Not run or not done
-------------------

- The grade's hand-off views, their ``rebuilt`` entries, its pin table and port budgets come
  with its release.
- ``drc`` was not run again after the pending rows were added.
- The four-state simulator's bench runs (``bench-sim``) and the view check are not run for the
  grade, in CI or here.
- The unit table gives unnamed cells to units by fan-out, an estimate; no synthesis with the
  units kept was run at four lanes.
- The mutant of the request synchronizer without reset survives at four lanes as at two.
- The description of ``workload_baseline`` in ``tests/cases/make_cases.py`` says its block
  exponent is 3, where its notes give 4. It is left, because that case's files must stay as
  they are.

