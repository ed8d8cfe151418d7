Four-lane grade, first pass and closure
=======================================

The four-lane grade ``fringe_tracker_l4`` is the frozen RTL (commit 2cf730f) at ``LANES`` = 4,
laid out on a floorplan of its own (*fringe_tracker specification*, section Four-lane grade).
Its flow is release 1.0's with the files of ``l4/flow/`` put over it, in a build tree of its own
(``l4/README.rst``), so 1.0 and 1.1 rebuild as released. This record covers the first
synthesis, the floorplan, placement and three passes of the whole flow (runs 17, 18 and 20),
the whole sign-off of the last (run 20), and the closure (runs 21 to 24, in `Closure`_). Run 19
rebuilt the two releases beside the first pass and run 23 beside the closure.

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
240 gcell edges by 291 tracks (``runs/l4_congestion_run20.png``), though detailed routing closes it.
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

Closure
-------

The closure took the grade's violations down by class, each at its cause, with the RTL frozen
and the outline of run 20 kept. Run 21 is its passes of the flow in the working checkout, at 8
threads; their files were committed as 647e300 to ca7301c. Run 22 rebuilt that commit in a clean
clone with an empty build folder and ran ``make l4-signoff SIGNOFF_ARGS=--record``; its whole
sign-off failed ``sdc`` in the shift mode alone (class 7 below). Run 24 did the same at commit
b58292a, with the grade's own shift mode, and is the closed grade. Runs 21, 22 and 24 wrote the
same ``final.def`` (SHA-256 ``a7f93076...``), so every layout figure below holds for all three.

.. list-table:: Stages, setup at slow and hold at fast, ns
   :header-rows: 1

   * - stage
     - run 20
     - run 24
   * - placement, ideal clocks
     - +0.585
     - +0.767
   * - clock trees, after their repair
     - +0.110 / +0.100
     - +0.128 / +0.100 (``clk_core`` +0.510)
   * - global route, before its repair
     - -1.776
     - -0.139
   * - global route, after its repair
     - -0.288 / +0.100
     - +0.463 / +0.100
   * - routed and extracted, before the repair stage
     - -0.467 / +0.031
     - +0.399 / -0.022 (``clk_core`` +0.733)
   * - after the repair stage (flow's extraction)
     - +0.231 / +0.112
     - +0.294 / +0.113
   * - repair stage's run time
     - 1,349 s
     - 93 s
   * - sign-off
     - +0.232 / +0.112
     - +0.295 / +0.113

Before the repair stage the routed design of run 24 is 0.27 ns above its clock-tree figure,
since the global route's repair comes in between, and 0.064 ns below the repaired global
route. The repair stage mends the one hold miss at an SRAM's BIST data input and trades the
routed ``clk_core`` margin of +0.733 ns down to its aim of +0.3 ns while it buffers the long
wires, as at two lanes. Neither setup nor hold gave margin away: sign-off's setup rose by
0.063 ns and hold by 0.001 ns.

Class 1: global-route overflow at the phasor channels' mouths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 20's global route listed 176 overflowing gcell edges: 67 at the west mouth of the phasor
channels (127 tracks over), 75 where the corridor between the pairs crosses them (43) and 34 at
the east mouth (42), mostly on Metal3 (154 tracks over) and Metal5 (86), the channels'
horizontal layers, and Metal2 (35). We read the nets on those edges by the units of their
cells. Of the 499 nets at the west mouth about 190 joined only the west lanes and their macros
(read data, write data, address); the others reached the BIST comparator, the sweep, the
estimator, the loop or the host. At the east mouth about 110 of 427 were the east lanes' own,
and at the crossing the sweep (67 nets), the BIST (55) and the estimator (45) led. The cause was
the placement: the channels held 437 estimator, 405 BIST, 367 sweep, 151 loop and 103 host
cells beside 119 of the lanes' own and 262 tie cells of the macros' pins, and every wire of
those cells to the logic north or south had to leave through a mouth, as Metal1 to Metal4 are
closed over the macros.

We weighed three fixes. A wider channel again (run 20 had gone from 80 to 110 um) adds tracks
at the mouths but leaves the cells that bring the wires, and takes rows from the lane regions.
Partial blockages at the mouths would move the crowding one gcell out. We chose to keep every
cell out of a channel but those that work at its macros' pins: during global placement each
phasor channel is an exclusive fence for its two macros' pin cells and BIST comparators, and
the four accumulator channels one fence for the accumulator, its pin cells and comparators
(specification, section Floorplan). The fences removed the cause in both kinds of channel. A
check of the first try (phasor channels alone) showed the loop's 16 x 32 multiply, 711 cells,
in the north-east accumulator channel, with the same detour and a global-route estimate of
-1.41 ns on it, so the accumulator channels were fenced too.

The fences exposed an old fault of the floorplan script: the lanes' member list gives names
without escapes, the database with them, so the pin cells of named flops (the read-data
flops) had stayed in their lanes' regions in run 20 rather than at their macro. They now go to
the channel.

.. list-table:: Global route before detailed routing
   :header-rows: 1

   * - try (run 21 unless named)
     - overflowing edges
     - tracks over
   * - run 20
     - 176 listed (summary 240)
     - 291
   * - phasor channels fenced
     - 8
     - 8 (Metal2 7, Metal3 1)
   * - all channels fenced, comparators with their macros
     - 5
     - 5 (Metal2)
   * - the same, corridor between the pairs 100 um (runs 21 to 24)
     - 0
     - 0

The five edges of the second try were each one track over, two of them in or at the corridor
between the pairs and four under a pair of TopMetal1 straps, whose via stacks to the rails
take tracks under them. More router iterations (150) left the same five. A corridor of 100 um
in place of 80 um, which narrows the eastern lane regions by 20 um, ended with none, at 4 and
at 8 threads. The layout picture is ``runs/l4_layout.png`` and the congestion picture
``runs/l4_congestion.png``, both of run 24.

Class 2: routed timing that placement and clock trees did not see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 20's worst routed path, -0.467 ns into ``u_mbist.mismatch[2]``, started at
``u_mbist.expect_stage2[17]`` (664, 1036 um), the BIST's expected data, which one register
broadcasts to the comparators of all 13 macros, and not at a macro. It ran through two
``sg13g2_inv_1`` of an earlier repair, one in the west pair's channel, over routed nets of 220,
925 and 695 um, to an ``xnor2`` south of the channel (766, 431 um) beside the read-data flops of
accumulator macro 2, then back up into the channel to an ``or4`` and a ``nor4`` (778, 669 um)
over 721 um, down again over 511 um, and 278 um to the mismatch flop. Placement had the channel
cells a straight hop from the logic north and south; the route had to go round the macro. The
last worst path of run 20, into ``mismatch[8]`` (+0.231 ns), is the same broadcast bit through
the same two inverters:

.. list-table:: Run 20's final path into ``mismatch[8]`` (``scripts/net_layers.py`` on its DEF)
   :header-rows: 1

   * - net, driver
     - load at slow (fF)
     - routed (um)
     - by layer (um)
   * - ``expect_stage2[17]`` Q to ``rebuffer20233``
     - 57
     - 221
     - Metal5 154, Metal2 28, Metal4 21, Metal3 18
   * - ``sg13g2_inv_1`` ``rebuffer20233``
     - 191
     - 942
     - Metal5 611, Metal4 312
   * - ``sg13g2_inv_1`` ``rebuffer20235``
     - 176
     - 771
     - Metal5 421, TopMetal1 193, Metal4 109
   * - ``nand4_1`` of the comparator
     - 98
     - 423
     - Metal4 246, Metal5 160
   * - ``nand2b_1``
     - 96
     - 449
     - TopMetal1 237, Metal5 185
   * - ``and2_1`` to ``mismatch[8]``
     - 65
     - 406
     - Metal5 374

The fences keep each comparator (the gates in front of ``mismatch[k]`` and the flop itself) in
the channel of its macro, beside the read-data flops, so that only the broadcast crosses open
rows. Run 24's worst BIST path, into ``mismatch[6]``, keeps +0.356 ns at slow, and the worst
path of the design is now the accumulator's write data (+0.295 ns).

Class 3: slew at sign-off that the flow's repair did not see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Net ``_017010_`` of run 20, from the sweep's ``a22oi_1`` south of the west pair to a ``nand4_1``
in its channel, had a capacitance of 0.054 after routing and 0.058 in the extraction that the
repair stage's second round repaired on (the extraction's units). That round's placement moved
the gate, its incremental route led the net round the lower macro (960 um, 405 of them on
Metal5 and 94 on TopMetal1), and nothing repaired it again: the final extraction read 0.180,
three times as much. Sign-off's extraction of the same layout read 0.180 too, to all six digits, because the flow extracts with sign-off's
engine and rules; the flow's own limit report of run 20 listed the same two pins at 2.63 ns
against 2.51 ns. The two extractions did not differ, so the 25% hand was not the fault: the
repair had seen the wire before its last route.

We fixed the placement (the fences keep the sweep out of the channel), and the repair stage
now extracts its last round and runs another round of limit repair on that extraction while any
pin is over its slew, capacitance or fanout limit, up to two, and fails after them. With the
placement fixed no pin was over after the scheduled rounds, so run 24 needed no limit round and
no separate ECO stage. Checked on a bad input, the stage's test counted 19,018 pins over a
limit of 0.3 ns and stopped with its error. ``electrical`` passed 28 of 28 in run 24, and the
three pending rows went.

``make l4-slew-compare`` gives the 40 pins nearest their slew limit at slow and the 40 longest
nets in three extractions of run 24's layout. The first lines:

.. code-block:: text

   pin                                                          length   limit    repair     final   signoff
   u_accum.g_bank[0].u_bank.u_buffer1.u_macro/A_BIST_DIN[41]        77   0.595     0.442     0.442     0.442
   g_lane[1].u_lane.g_phasor[0].u_phasor.u_macro/A_BIST_DIN[26]    411   0.595     0.430     0.430     0.430
   u_accum.g_bank[2].u_bank.u_buffer0.u_macro/A_BIST_DIN[21]        88   0.595     0.414     0.414     0.414

   net                                                length    repair     final   signoff  (wire pF)
   net35778                                             1683    0.2882    0.2882    0.2882
   net35908                                             1681    0.1902    0.1902    0.1902
   u_accum.g_bank\[2\].u_bank.u_buffer0.rdata\[13\]     1583    0.2899    0.2899    0.2899

The flow's final extraction equals sign-off's on all 80 rows. The extraction the last round
repaired on differs by at most 0.003 ns of slew, on three pins, and by at most 0.0045 pF (1.9%),
on 16 of the 40 nets.
The nearest pins are the SRAMs' BIST inputs, at 74% of their limit of 0.595 ns.

Class 4: lane 3's read path
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1,066 um net of run 20 was ``g_lane[3]...rdata[2]``, the read-data flop at the east pair's
upper macro. Its loads were lane 3's phasor register, the BIST comparator, the host's table read
and one more: the scan input of ``g_lane[1].u_lane.sum_q[1][1]`` at (510, 941 um). The scan
stitch orders the flops in horizontal bands across the die, and that band crossed both pairs,
so the chain stepped from the east side of the east pair to the west side of the west pair. No
cell sat away from its lane, and the cause was the chain's order, not placement, so nothing was
changed for it. With the read-data flops now at their macros the order differs, and run 24's
longest net on a lane's read path is 565 um, lane 1's read data from the channel to its region
(``make l4-lane-paths``: +6.76, +6.65, +6.83 and +6.79 ns for lanes 0 to 3).

Class 5: DRC
~~~~~~~~~~~~

Run 24's whole sign-off ran ``drc`` with the pending list in place: 862 rules of the kit's deck
and its density rules, every one clean but TM2.c, which its ``tool:`` row holds open. The GDS
matches the database (``gds/wires``, ``gds/cells``).

The kit's own deck (``make l4-kit-drc``, its default rules, 4 parts) ran once on run 22's GDS,
whose layout is run 24's, in 63 minutes. It is no part of sign-off. It exited with an error on
two rules:

.. list-table::
   :header-rows: 1

   * - rule
     - kit's deck (run 22's GDS)
     - sign-off's ``drc`` (run 24)
   * - TM2.c, TopMetal2 global density 25%
     - 1
     - 1, open on its ``tool:`` row
   * - ``metal1_pin_Offgrid``
     - 8,704, all on Metal1 pins in the SRAM macros' own layout (6,612 in the eight
       accumulator macros, 2,048 in the four phasor macros, 44 reported in a macro cell's own
       coordinates)
     - not among its rules
   * - every other rule
     - 0
     - 0

The kit's SRAM layouts draw their Metal1 pins off the grid that this rule asks, as on 1.0's
GDS; the block draws nothing in them.

Class 6: unit areas
~~~~~~~~~~~~~~~~~~~

One synthesis at four lanes kept every unit below the top as a module (``make l4-unit-synth``)
and measured 876,852 um2 against the flat netlist's 864,168 (+1.5%). Each lane measured 110,860
um2, 0.7 to 1.2% over the fan-out estimate (``doc/tables/l4_units_kept.rst``); the kept lane is
one module for all four and carries logic that the lane index removes in the flat netlist, so
it is an upper bound. The regions would need 0.6 to 1.0% more, which fills them to at most
72.4% against the 72% they are sized for, so they were not resized. The estimator measured
3.5% over its estimate and the TAP 9.9%; neither has a region.

Class 7: the shift mode's reference registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 22's whole sign-off ended ``SIGNOFF FAIL`` on ``sdc``: in the shift mode, ``scan_in[7]`` and
``scan_out[7]`` took their budget from ``u_host_cdc.fabric_addr[14]``, a register that the clock
does not reach there. The shift mode picks each clock's reference register before
``functional_idle.sdc`` holds the AHB inputs, and that hold sets the enable of a synthesized
clock gate in front of ``u_host_cdc.fabric_addr`` to 0. The timer then reads the gate as closed,
although its test enable, held at 1 in shift, keeps it open, so 15 registers have no clock in the
shift mode. Run 20 had picked another register by chance. The grade's sign-off now reads
``l4/constraints/shift.sdc``, the project's shift mode with the holds sourced before the budgets;
1.0's constraints are unchanged. On run 22's layout ``sdc`` then passed 31 of 31, and run 24's
whole sign-off passed it.

The 15 registers' shift paths stay untimed in sign-off's shift mode. In a session of OpenROAD's
timer on run 22's layout with the AHB holds lifted, their scan inputs keep +0.143 ns of hold at
fast and 49 ns of setup, and ``make l4-scan-flush`` shifts through them.

Whole sign-off of run 24
~~~~~~~~~~~~~~~~~~~~~~~~

``make l4-signoff SIGNOFF_ARGS=--record`` in a clean clone of b58292a with an empty build folder
ran the flow (about 5 minutes to the routed database), the project's checks and the whole
sign-off of ``signoff/fringe_tracker_l4.toml`` (36 minutes, 8 threads, beside the kit's deck of
run 22). It ended ``SIGNOFF OPEN`` with 29 checks passed, ``drc`` open on TM2.c alone, and
``frozen``, ``rebuilt``, ``levels`` and ``record`` not applicable (``--record`` wrote the grade's
20 figures to ``runs/signoff.csv``). ``electrical``, ``sdc``, ``goals`` (6 of 6, the die area
included), ``lvs``, ``routing``, ``ir`` (0.69% at 96.8 mW), ``faults`` (3 of 3), ``coverage``
and ``mutants`` (30 of 30, 19 of 20) all passed. No row of ``signoff/pending`` is left for the
grade but TM2.c.

The project's checks on run 24's layout all passed: ``make l4-check-layout`` (die as specified,
32,474 decaps with no gap, 162 spare groups at 2.13% of the cell area, farthest flop 139 um,
57,545 logic cells, 69.5% utilization), ``l4-check-top-metal`` (nothing on TopVia2, TopMetal2
or above), ``l4-check-tdo`` (``tdo_oe`` valid 1.882 ns after the falling edge), ``l4-scan-flush``
(8 chains, 7 x 1,197 to 1,198 and 98), ``l4-xcheck``, ``l4-gate-mbist`` (13 macros within 11,823
core cycles) and ``l4-fill-density``:

.. list-table:: Fill density of run 24, global and least window
   :header-rows: 1

   * - layer
     - global
     - least window
     - floor
   * - Activ
     - 38.92%
     - 37.96%
     - 35% / 25%
   * - GatPoly
     - 18.62%
     -
     - 15%
   * - Metal1
     - 39.75%
     - 39.09%
     - 35% / 25%
   * - Metal2 to Metal5
     - 37.4 to 41.0%
     - 34.2% (Metal4) or more
     - 35% / 25%
   * - TopMetal1
     - 31.4%
     -
     - 25%
   * - TopMetal2
     - 0%
     -
     - 25% (TM2.c, chip level)

The rows for Metal2 to Metal5 and TopMetal1 were corrected after run 25 from run 24's density
report, which run 25's equals; they had read 41.6%, 34.4% and 31.0%.

.. list-table:: Worst paths of run 24's sign-off, ns
   :header-rows: 1

   * - mode
     - corner
     - setup, worst endpoint
     - hold, worst endpoint
   * - ``func``, ``mbist``
     - slow
     - +0.295, ``u_accum.s3_data[2]`` to ``u_accum.g_bank[0].u_bank.macro_wdata[23]``
     - +0.339, ``u_tap.u_status_sync.sync_out[3]``
   * - ``func``, ``mbist``
     - typical
     - +2.231, ``m_axis_tready`` to ``u_loop.port_data[0][21]``
     - +0.197, ``u_tap.u_status_sync.sync_out[12]``
   * - ``func``, ``mbist``
     - fast
     - +2.814, ``m_axis_tready`` to ``u_loop.port_data[1][12]``
     - +0.113, ``u_tap.instruction_shift[0]``
   * - ``shift``
     - slow
     - +21.012, ``tms`` to ``u_tap.bsr_shift``
     - +0.339
   * - ``shift``
     - typical
     - +22.586
     - +0.197
   * - ``shift``
     - fast
     - +23.450
     - +0.113

The worst setup path goes from the accumulator's shared pipeline register to bank 0's write
data; the pipeline stands in one of the fenced accumulator channels and drives all four banks.

Tried and dropped
~~~~~~~~~~~~~~~~~

- Fencing the phasor channels alone: the loop's multiplier then sat in an accumulator channel
  (8 edges over, -1.41 ns in the global route's estimate).
- More rounds of the global router (150): the same five edges a track over.
- Raising the repair stage's hand above 25%: not needed, since the extractions agree.

Not run or not done
-------------------

- The grade's hand-off views, their ``rebuilt`` entries, its pin table and port budgets, the
  view check and the four-state simulator's bench runs (``bench-sim``) were not run here. They
  came with release 1.0-L4 (run 25, ``011_release_1_0_l4.rst``).
- The kit's deck ran on run 22's GDS, not on run 24's. Both come from the same ``final.def``
  through the same stream and fill steps.
- The 15 registers of ``u_host_cdc.fabric_addr`` are untimed in sign-off's shift mode (class 7).
  Run 25 counted them again: 14 of ``fabric_addr`` and ``fabric_write``, and the same 15 in 1.0.
- The scan chains' order still crosses the phasor pairs in bands; no read path depends on it
  any longer, and it was left.
- The mutant of the request synchronizer without reset survives at four lanes as at two.
- The description of ``workload_baseline`` in ``tests/cases/make_cases.py`` says its block
  exponent is 3, where its notes give 4. It is left, because that case's files must stay as
  they are.
