Releases 1.0.2, 1.1.2, 1.0.2-L4 and 1.0.1-L4A
=============================================

Three RTL defects broke rules of the specification and the interface at a RUN toggle, a fabric
reset and a short core reset, and the at-speed BIST reads were timed from the wrong SRAM clock
pin. The RTL, the clock-tree stage and the sign-off configurations are shared by every
configuration, so each one is laid out again from the mended RTL: 1.0.2 (two lanes), 1.1.2 (the
metal-only ECO of 1.1 on 1.0.2's routed database), 1.0.2-L4 (four lanes) and 1.0.1-L4A (the
area-recovered grade). Each reads ``ID`` and ``CAPS`` as the release that it mends.

The defects
-----------

.. list-table::
   :header-rows: 1

   * - case
     - rule
     - what the RTL did
     - cause
     - mend
   * - ``RUN`` cleared and set with the stream idle
     - specification, Input order: a resynchronization starts when ``RUN`` rises, and a frame in
       progress when ``RUN`` falls is discarded
     - the next word was checked as position 0 (``STATUS`` 0x900 where 0x800 is due), and a cut
       frame went on
     - ``ft_stream_in`` set ``resync`` only on a word that arrived while ``RUN`` was 0
     - ``resync`` is held while ``RUN`` is 0
   * - write cut by ``rst_fabric_n``, transfers presented during the reset
     - specification, Clocks and resets; interface, Meetings: a cut transfer is abandoned, or
       its effect stands
     - the cut write's data landed at the presented transfer's address (``TRIAL_STEP`` read
       0x0003 for 0x2222)
     - ``HREADYOUT`` resets high, so during the reset the gate of the unreset request registers
       opened on a presented transfer while the core could still take the cut request
     - the gate stays closed while the fabric side is in reset
   * - TAP start whose Update-DR falls inside a 40 ns core reset
     - interface, Meetings: TAP start during core reset is dropped
     - a BIST ran after the reset and overwrote the tables
     - the acknowledge that drops the start lasts about 60 ns, shorter than the two TCK edges
       that the TAP needs to see it
     - the start is taken at the falling edge in Update-DR, and the core's synchronized reset
       clears it and a pending start directly, at any TCK rate
   * - BIST reads in ``mbist``
     - setup at slow in every mode
     - ``A_BIST_CLK`` stayed on the register tree while ``A_CLK``, from which the Liberty times
       every read, was tapped about 0.5 ns early, so the timer launched the BIST reads early
     - the clock-tree stage moved ``A_CLK`` alone
     - ``A_BIST_CLK`` leaves the tree with ``A_CLK`` and hangs on the same tap; the tree stage
       fails if the two pins' arrivals differ by more than 10 ps

Tests
-----

``tb/fringe_tracker_reset_tb.sv`` is a second top-level bench of the design, at the ports only,
beside the locked one. Each sign-off configuration lists it as an extra bench, so it counts for
coverage and mutants, and ``make bench-sim`` runs it in CI.

.. list-table::
   :header-rows: 1

   * - test
     - inputs
     - RTL before the mends (commit 7af593a)
     - mended RTL
   * - ``run_toggle_idle``
     - both ``ORDER`` values; ``RUN`` cleared and set with no word between, a word with
       ``dump_end`` on baseline 7, channel 9, then a clean dump; and a frame cut by ``RUN``
       falling
     - ``BENCH FAIL: STATUS reads 00000900 after the frame that follows the RUN toggle,
       expected 00000800``
     - pass
   * - ``fabric_reset_cut_write``
     - 48 passes: a write to ``FRINGE_THRESHOLD`` cut 15.1 to 17.4 ns after its address phase,
       reset 4 or 7 fabric cycles, writes to ``TRIAL_STEP``, ``IRQ_ENABLE`` or ``CTRL``
       presented during it, NONSEQ and SEQ
     - ``BENCH FAIL: register 001c reads 00000003 after a fabric reset with writes to 001c
       presented (NONSEQ, fall 15.10 ns, 7 cycles), expected 00002222``
     - pass; the cut write kept 14 times and lost 34, both allowed
   * - ``tap_start_in_core_reset``
     - Update-DR of MBIST_START with the 40 ns core reset falling 35 to 5 ns before its falling
       edge, then 5 to 60 ns after it; a start 10 TCK cycles after a reset must run
     - ``BENCH FAIL: s_axis_tready is low 4 cycles after the core reset whose fall came 25 ns
       before the falling edge in Update-DR``; the start is dropped at 35 and 30 ns before, a
       BIST runs at 25 to 5 ns before and at 5 and 15 ns after
     - pass

The runs take about 1 s together in Verilator, and each fails the same way in the four-state
simulator. ``make bench-sim`` with the earlier RTL in ``RTL_FILES`` fails on the three tests and
passes on the rest. The three later points of the second sweep (30, 45 and 60 ns after the
update edge) pass on the earlier RTL too, since its request then reaches a core still in reset.
Correction values are not checked by this bench, only the packet count, the telescope field and
``tlast``; the locked bench checks the values.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what changed
     - result
   * - 33
     - working tree before 7a0a519
     - first layouts of the mended RTL, with the TAP's start flops cleared by the core reset after
       its test-mode bypass
     - the flow's own constraints leave ``test_mode`` free on ``clk_fabric``, and time it through
       the bypass into the TAP's falling-edge start flop: recovery -1.156 ns (1.0.2), -0.984 ns
       (four lanes). Sign-off's modes hold ``test_mode``, so only the flow saw it. Fix: the TAP
       takes the synchronized reset without the bypass (``rst_sync_n`` of ``ft_reset_sync``)
   * - 34
     - 7a0a519
     - that fix
     - four lanes +0.307 ns; 1.0.2 -0.525 ns after the repair stage (below)
   * - 35
     - b3cb158 (a395404)
     - the router's repair may spend area for slack (``tools/pnr_hook.tcl``)
     - +0.311 ns (1.0.2), +0.310 (1.1's ECO), +0.324 (four lanes), +0.301 (area-recovered); the
       grades' final layouts are these with one antenna diode each (run 37)
   * - 36
     - 104b9ae
     - whole sign-off of run 35's 1.0.2, stopped after ``lvs``
     - every sign-off check run passed, but ``make check-layout`` failed: spares 1.97% of the
       final cell area, under 2%
   * - 37
     - 2dfd60d; 91a41fc and 5ebe142 (1.1.2); 77716fb and 761ec71 (grades)
     - spares on a 140 um grid in the base floorplan; 1.1's ECO keeps the fanout limit; the
       grades' ECO stage puts a diode on a pin that the router's antenna repair leaves over its
       ratio; the whole sign-offs of the four releases
     - +0.701 ns (1.0.2 and 1.1.2), +0.323 ns (1.0.2-L4), +0.318 ns (1.0.1-L4A), as sign-off times them; spares 2.02%

Run 34's 1.0.2 missed by 0.525 ns on lane 1's product register. Its path had an ``xnor2_1`` and
an ``xor2_1`` each driving about 0.1 pF with a slew of 1.3 to 1.7 ns. Both nets were routed round
the accumulator's bank 3 macro: the placer had put part of the lane's product logic in the
channel between the bank's two macros, 160 um from the register, and the wire came to 965 um
(594 um on the other net, for a pin span of 190 um). The repair stage resized 21 cells and
stopped with 36% of the rows free, because the router weighs the area that each further step
costs against the slack it gains. Every die is fixed, so area that repair spends costs no
target; run 35 sets the router's price of slack in area in its hook (``tools/README.rst``), and
the four layouts closed. The lane's logic in the bank channel is still there; the long wires are buffered.

Run 36's ``make check-layout`` found the spares at 1.97% of 943,698 um2. At the spares stage they
were 2.14%; repair and hold cells then grew the cells by a tenth, as in the four-lane grade,
whose grid is already 140 um. Run 37 takes that grid for 1.0.2: 127 groups, 2.27% at the spares
stage, 2.02% of 959,814 um2 in the end, farthest flop 136 um.

1.1's ECO on run 37's 1.0.2 first failed sign-off's ``electrical`` check on fanout:
``u_host.register_index[0]`` drove 10 loads and ``register_index[2]`` 9, against the cells'
limit of 8, because the change's gates took two inputs each from nets that already drove 8 and
7 (the earlier layout's netlist had fewer). The ECO now drives the new inputs of such a register
through a spare ``buf_2`` of its own, and where the register's net was already at the limit it
hands the loads nearest the buffer over to it (``register_index[2]``'s scan input moved from
``index0`` to ``index0_copy``). 1.1.2 uses 15 spares, 3 of them buffers; ``electrical`` then
passed 28 of 28. The run of that failing sign-off was stopped at the finding, and its folder was
overwritten by the later run.

The first whole sign-off of 1.0.2-L4 in run 37 failed ``antenna`` on one net: ``tck`` on
TopMetal1 at ``clkbuf_0_tck/A``, ratio 202.53 against 200. The flow had seen it (ANT-0002, one
net in the ECO stage's check) and gone on: the router's repair had given up on the net
(GRT-0243), a long wire from the port to its first cell, and did the same on ``scan_in[5]`` in the
area-recovered layout. The grades' ECO stage now checks the antennas after its limit rounds,
places an ``sg13g2_antennanp`` beside each gate pin still over its ratio, routes the net again,
extracts, and fails if any pin is still over. One diode each cleared both layouts, with setup and
hold as before. That sign-off run of the grade was taken again on the new layout; the
area-recovered grade's first run was stopped at the finding. The base's ECO stage has no such
step, and 1.0.2's check found no violation (ANT-0002, 0 nets; sign-off's ``antenna`` passed).

The first whole sign-off of 1.1.2 failed ``goals`` on its own bound of rerouted nets, 38 against
36. The bound counted the nets that the change touches and those it leaves free over spare pins
(31 and 5). With the three fanout buffers the change touches 36 nets (fifteen new, the seven
registers' outputs, the two former next states and twelve spare tie nets) and leaves 5 free, so
the bound is 41 by the same rule; 1.1.2's whole sign-off was taken again with it.

The grade's first layout with the diode left out the decaps: the diode's round takes the fillers
out, decaps with them, and did not place them again, so ``make l4-check-layout`` failed on 16,437
row gaps without a decap (sign-off itself passed but TM2.c). The round now places them again
before its route, as the repair rounds do (31,601 decaps in 1.0.2-L4 and 24,555 in 1.0.1-L4A, no
gap left), and both grades' whole sign-offs were taken on that layout.

``make l4a-signoff`` also failed in its targeted mutants: the script ran every extra bench with
the locked bench's top, so the unmutated copy failed the reset bench's three runs and no mutant
ran. It now runs only the extra benches of that top; 27 of 30 mutants are caught and the three
survivors are the equivalent ones of the first pass.

Global route. In 1.0.2's global-route stage 4 gcell edges are one track over the router's
adjusted capacity (Metal2 1, Metal3 3), at the phasor macros' pin edges; no edge is over its
real tracks, and detailed routing ends with no violation. The four-lane grade's is the same
(4 edges), the area-recovered grade's 0.

BIST clock pins
---------------

With ``A_BIST_CLK`` on each macro's early tap, the clock-tree stage reports a worst difference of
0.0001 ns between the two pins at slow in every configuration. A timer session on each final
database with the slow extraction and the ``mbist`` constraints (not part of the flow) gave:

.. list-table::
   :header-rows: 1

   * - configuration
     - ``A_BIST_CLK`` against ``A_CLK``
     - worst read into its flop, setup at slow
     - BIST inputs, setup / hold at slow
   * - 1.0.2, 1.1.2
     - 0.0000 ns
     - +1.040 ns
     - +2.927 / +0.392 ns
   * - 1.0.2-L4
     - 0.0000 ns
     - +1.446 ns
     - +2.862 / +0.385 ns
   * - 1.0.1-L4A
     - 0.0000 ns
     - +1.417 ns
     - +2.347 / +0.430 ns

Sign-off's ``slack`` holds the same paths in ``mbist`` at every corner. In the earlier layouts
the timer launched these reads at ``A_CLK``'s early arrival while the macro launched them at
``A_BIST_CLK``, later by the mean lead (0.61 ns at slow on 1.0's tree); no run measured that
difference on a read.

Pins
----

The floorplan places the signal pins along their edges from the netlist, and the mended netlists
moved them along the same edges: 197 of 204 in 1.0.2 against 1.0 (west y 333.060 to 986.580 um,
east y 705.180 to 1,063.860 um), 189 in 1.0.2-L4 against 1.0-L4 and 202 in 1.0.1-L4A against
1.0-L4A (first shape of each pin in the committed LEF views, compared with those of commit
7af593a). Edges, layers, counts and the supply pins are unchanged. A chip laid out for an
earlier release must take the new LEF; a build that keeps the earlier pin places was not tried.

Sign-off
--------

Run 37 built the layouts and views in one build folder from the committed sources and ran the
whole sign-offs one at a time with ``SIGNOFF_ARGS=--record``, each after the project's own checks
of its ``make`` target (``signoff-1.0``, ``eco-signoff``, ``l4-signoff`` with the grade's
placed-database steps first, and ``l4a-signoff``). Run 38 took 1.1.2's whole run again with the
corrected bound, on the same layout and build folder. The table gives the last whole run of each
release, on its final layout, and the commit at which it started; ``make
check-release-sources`` passed at each. The earlier runs' findings are above.

.. list-table::
   :header-rows: 1

   * - release
     - ``final.def`` (SHA-256, first 16)
     - last whole run
     - setup at slow / hold at fast
     - power, IR drop (worse rail)
     - design's bench alone: lines, branches, mutants, control mutants
   * - 1.0.2
     - f14382a22fb5078d
     - ``SIGNOFF OPEN`` on TM2.c alone, 30 checks passed (commit 55fb345)
     - +0.701 / +0.112 ns
     - 73.6 mW, 0.71%
     - 99.0%, 96.5%, 29 of 30, 18 of 20
   * - 1.1.2
     - 1b0fe5411551cacd
     - ``SIGNOFF OPEN`` on TM2.c alone, 31 checks passed (run 38, commit 65cc19f). Run 37's
       whole run had failed ``goals`` on the bound of 36 rerouted nets (38 measured), which
       counted the ECO before its fanout buffers
     - +0.701 / +0.112 ns
     - 73.6 mW, 0.71%
     - 99.0%, 96.5%, 29 of 30, 18 of 20
   * - 1.0.2-L4
     - 2b69b5f8af959e81
     - ``SIGNOFF OPEN`` on TM2.c alone, 30 checks passed (commit 9e9a1a1)
     - +0.323 / +0.111 ns
     - 97.5 mW, 0.77%
     - 99.0%, 96.4%, 29 of 30, 18 of 20
   * - 1.0.1-L4A
     - 04c8212630d503e0
     - ``SIGNOFF OPEN`` on TM2.c alone, 30 checks passed (commit 9e9a1a1)
     - +0.318 / +0.112 ns
     - 95.2 mW, 0.78%
     - 99.0%, 96.6%, 28 of 30, 18 of 20

Each whole run is open on ``drc``'s TM2.c alone, the ``tool:`` row of every configuration in
``signoff/pending``; sign-off 1.6d still reads TopMetal2 at 0% against the rule's 25% (run 38
too). 1.1.2's run 38 wrote the same figures to ``signoff.csv`` as run 37's.

Run 38 then ran each release at the release bars (``make release-run``, commit 4ba983f, which
changes documents alone against 65cc19f), one at a time in the same build folder. A release
allows nothing open, so each fails on TM2.c; every other check passed, ``record`` included (22
of 22 figures within 2% of ``signoff.csv``). The extra benches do not count there, so coverage
and mutants are the design's bench alone:

.. list-table::
   :header-rows: 1

   * - release
     - ``--release`` (run 38)
     - lines, branches, mutants, control mutants
     - survivors
   * - 1.0.2
     - ``SIGNOFF FAIL``, 31 passed, ``drc`` failed on TM2.c alone (13 minutes)
     - 99.0%, 96.5%, 29 of 30, 18 of 20
     - 8, 98, 106
   * - 1.1.2
     - ``SIGNOFF FAIL``, 32 passed, ``drc`` failed on TM2.c alone (18 minutes)
     - 99.0%, 96.5%, 29 of 30, 18 of 20
     - 8, 98, 106
   * - 1.0.2-L4
     - ``SIGNOFF FAIL``, 31 passed, ``drc`` failed on TM2.c alone (18 minutes)
     - 99.0%, 96.4%, 29 of 30, 18 of 20
     - 8, 97, 105
   * - 1.0.1-L4A
     - ``SIGNOFF FAIL``, 31 passed, ``drc`` failed on TM2.c alone (14 minutes)
     - 99.0%, 96.6%, 28 of 30, 18 of 20
     - 8, 23, 97, 106

The survivors are those of the earlier releases: the bank's ``macro_men`` without reset (the
second bench's ``resets_inside`` catches it), the request synchronizer's output stage without
reset (hidden by a reset of the specified length), ``!second_operation`` stuck at 0 in the BIST
(the second bench's ``mbist_fault`` catches it) and, in 1.0.1-L4A, ``opd[12]`` in the
estimator's saturation compare (``runs/014_release_1_0_l4a.rst``). The verdict lines, from
``build/signoff/release-*/``::

    SIGNOFF FAIL fringe_tracker (not signed off): 31 passed; failed: drc; not applicable: frozen, levels
    SIGNOFF FAIL fringe_tracker_eco1 (not signed off): 32 passed; failed: drc; not applicable: levels
    SIGNOFF FAIL fringe_tracker_l4 (not signed off): 31 passed; failed: drc; not applicable: frozen, levels
    SIGNOFF FAIL fringe_tracker_l4a (not signed off): 31 passed; failed: drc; not applicable: frozen, levels

and the one failed item of each: ``fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2
density [%]: 25.00.'``. At the release bars ``drc`` leaves out the kit's extra rules ("this is
a release of over 10,000 cells").

CI passed its 29 steps on clean clones with an empty home folder of commit 55fb345 (24 minutes)
and of commit f79b063 (17.2 minutes), each beside a whole sign-off run, and of commit f38a4c1
alone (15.2 minutes, 912 s of steps), of commit 4ba983f beside run 38's release runs (17.8
minutes) and of commit 8c576fc alone (13.5 minutes); the commits after it change documents
only.

Not run or left open
--------------------

- A clean-clone ``make signoff``; runs 37 and 38 ran the same targets step by step in the working
  build.
- The kit's DRC and Magic decks beyond sign-off's, and capture and stuck-at coverage, as before.
- A build that keeps the earlier releases' pin places.
- The lane logic that run 34 found in bank 3's macro channel of 1.0.2 is still placed there; the
  repair buffers its long wires, and setup closes at +0.701 ns.
