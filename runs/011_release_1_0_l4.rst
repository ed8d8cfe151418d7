Release 1.0-L4
==============

Release 1.0-L4 is release 1.0's function at ``LANES`` = 4: ``ID`` reads 0x46540100, a write to a
read-only register is answered OKAY, and ``CAPS`` tells four lanes. The change of release 1.1 is
not in it. It is the four-lane grade ``fringe_tracker_l4`` with the closed layout of run 24
(``010_four_lane_grade.rst``, section Closure), signed off with
``signoff/fringe_tracker_l4.toml``, and its hand-off views are its own (``views/l4/``).

Run 25: the release run
-----------------------

Run 25 built commit 1862f9b in a clean clone beside the locked limits, with an empty build
folder, and ran ``make signoff`` once. That target now builds and signs off the three releases
in turn, each configuration's whole sign-off followed by its run at the release bars
(``--release``), one sign-off at a time:

.. list-table::
   :header-rows: 1

   * - configuration
     - whole sign-off
     - ``--release``
   * - ``fringe_tracker`` (1.0)
     - ``SIGNOFF OPEN``, 31 passed, ``drc`` open on TM2.c (the ``tool:`` row); ``record`` 22 of
       22, ``lock`` 3 of 3, ``rebuilt`` 7 of 7
     - ``SIGNOFF FAIL``, 31 passed, ``drc`` failed on TM2.c alone
   * - ``fringe_tracker_eco1`` (1.1)
     - ``SIGNOFF OPEN``, 32 passed, ``drc`` open on TM2.c (the ``tool:`` row)
     - ``SIGNOFF FAIL``, 32 passed, ``drc`` failed on TM2.c alone
   * - ``fringe_tracker_l4`` (1.0-L4)
     - ``SIGNOFF OPEN``, 31 passed, ``drc`` open on TM2.c (the ``tool:`` row); ``record`` 22 of
       22, ``lock`` 3 of 3, ``rebuilt`` 10 of 10, ``faults`` 3 of 3
     - ``SIGNOFF FAIL``, 31 passed, ``drc`` failed on TM2.c alone

``make signoff`` took 169 minutes (10,166 s) on eight threads from the clean clone to the last verdict
(1.0's flow, views, checks and whole sign-off 34 minutes and its release run 16; 1.1's ECO,
views, checks and whole sign-off 41 and its release run 19; 1.0-L4's flow, views, checks and
whole sign-off 42 and its release run 17. ``drc`` takes about half of each whole run). It exits with an error, since a run at the release bars allows nothing open and
TM2.c is open in each configuration. Every project check in it passed for each release: for
1.0-L4 the final timing of each mode at slow and fast, the layout check, the TopMetal2 check,
``tdo`` and ``tdo_oe``, the scan order, the scan flush of the eight chains, the unknown-output
check, the memory BIST on the final netlist, the fill density and the view check of the
committed views.

The last lines of the six runs in the log of ``make signoff`` (the open row's reason cut
short)::

    OPEN  drc          3 of 4 items passed, 1671 s
    SIGNOFF OPEN fringe_tracker (not signed off): 31 passed; open: drc; not applicable: frozen, levels
    FAIL  drc          3 of 4 items passed, 935 s
    SIGNOFF FAIL fringe_tracker (not signed off): 31 passed; failed: drc; not applicable: frozen, levels
    OPEN  drc          3 of 4 items passed, 1752 s
    SIGNOFF OPEN fringe_tracker_eco1 (not signed off): 32 passed; open: drc; not applicable: levels
    FAIL  drc          3 of 4 items passed, 1019 s
    SIGNOFF FAIL fringe_tracker_eco1 (not signed off): 32 passed; failed: drc; not applicable: levels
    OPEN  drc          3 of 4 items passed, 2034 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
            at (993.60, 708.75) in fringe_tracker [open: tool: ...]
    SIGNOFF OPEN fringe_tracker_l4 (not signed off): 31 passed; open: drc; not applicable: frozen, levels
    FAIL  drc          3 of 4 items passed, 1009 s
    SIGNOFF FAIL fringe_tracker_l4 (not signed off): 31 passed; failed: drc; not applicable: frozen, levels
    make signoff: 163 minutes after the GDS and views of 1.0

The grade's ``final.def`` has run 24's SHA-256 (``a7f93076...53c580217``), so the layout of the
release is run 24's bit for bit, and its sign-off figures equal run 24's to the digits below.

1.0 and 1.1 in the same run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both rebuilt with their released checksums:

- 1.0: ``final.def`` ``be31c3ea...d296667`` (run 14), and the netlist, the LEF, the three Liberty
  files, the three SDC files and the scan order with run 13's sums (``008_release_1_0.rst``).
- 1.1: ``final.def`` ``4400148c...d5f7c594`` (run 15), and the netlist, the LEF and the three
  Liberty files with run 16's sums (``009_release_1_1.rst``).

Mission targets
---------------

Each target of the requirements against the grade's figure. The sign-off figures are from run
25's whole sign-off, which gave run 24's.

.. list-table::
   :header-rows: 1

   * - target
     - measured (run 25)
     - check
   * - ``clk_core`` 120 MHz, setup at slow (1.08 V, 125 C) with 5% OCV, in ``func`` and
       ``mbist``
     - +0.295 ns at slow (the accumulator's write data); +2.814 ns at fast
     - sign-off's ``slack``
   * - ``clk_fabric`` 100 MHz, ``tck`` 20 MHz, ``shift`` at 20 MHz
     - every path of ``clk_fabric`` and ``tck`` within the worst setup above in ``func`` and
       ``mbist``; ``shift`` +19.678 ns at slow
     - sign-off's ``slack``
   * - hold at slow and fast, every mode
     - +0.339 ns at slow, +0.113 ns at fast (TAP instruction register), in every mode
     - sign-off's ``slack``
   * - uncertainty 250 ps setup (core), 300 ps (fabric), 50 ps hold
     - in every mode's constraints
     - sign-off's ``sdc`` (31 of 31)
   * - west stream 3.3 ns, east corrections 4.2 ns, south AHB 4.5 ns, TAP and test pins at half
       the ``tck`` period
     - slack left at each port group by mode and corner (run 24's sign-off, the same layout):
       ``doc/tables/l4/port_slack.rst``, 102 figures, none negative
     - ``make l4-notes-tables``
   * - 120 x 120 um keep-out at the north-east corner
     - empty on every layer, open in the LEF
     - ``make l4-check-layout``, ``make l4-check-views``
   * - outline 1.4:1 at 52% starting utilization; die area 2,807,000 to 2,827,000 um2 (the
       grade's locked goal)
     - 1,987.20 x 1,417.50 um (1.402, 2,816,856 um2), 51.9% at the floorplan
     - sign-off's ``goals``, ``make l4-check-layout``
   * - Metal1 to Metal5 and TopMetal1; TopMetal2 the chip's
     - nothing on TopVia2 or TopMetal2, in the GDS or the LEF
     - ``make l4-check-top-metal``, ``make l4-check-views``
   * - six taps a rail where the chip's TopMetal2 straps cross in two rows of three
     - six VDD and six VSS pins of 6 x 10 um on TopMetal1 at y = 339.375, 369.375, 1,048.125 and
       1,078.125 um (*Integration notes*, section Four-lane grade)
     - ``make l4-check-views``
   * - static IR drop within 2% per rail at 1.25 times the sustained workload's power
     - VDD 0.69% (8.24 mV), VSS 0.49% (5.91 mV) at 96.8 mW, so 0.86% and 0.62% at 1.25 times
       (121.0 mW), against 2%
     - sign-off's ``ir``, ``power``
   * - no antenna violations
     - none
     - sign-off's ``antenna``
   * - fill in place, every density window within rule; DRC and LVS clean with fill in
     - LVS clean; DRC clean but TM2.c (TopMetal2 global density, ``tool:`` row); no layer at its
       floor: global Activ 38.9%, Metal1 39.8%, Metal2 to Metal5 37.4 to 41.0%, TopMetal1 31.4%;
       least 800 um window 34.2% (Metal4)
     - sign-off's ``lvs`` and ``drc``, ``make l4-fill-density``
   * - decap in every row gap that takes one
     - 32,474 decaps, no gap left
     - ``make l4-check-layout``
   * - spares 2% of standard-cell area, every flop within 150 um of a group
     - 2.13%, farthest flop 139 um
     - ``make l4-check-layout``
   * - every flop but the TAP's and the spares on a chain; clock gates where enables exist
     - 8 chains: 7 of 1,197 or 1,198 flops on ``clk_core`` and 98 on ``clk_fabric``; each
       flushes on the final netlist
     - ``make l4-scan-flush``, ``make l4-scan-order``, sign-off's ``structure``
   * - memory BIST passes in simulation on the final netlist
     - pass on all 13 macros from the TAP, within 11,823 core cycles
     - ``make l4-gate-mbist``, sign-off's ``gatesim``
   * - shortest sustained frame 30,720/``LANES`` = 7,680 cycles; latency at most 7,936 cycles
     - frame 7,680 cycles, latency 7,788 cycles (tail 108)
     - sign-off's ``goals`` on the bench's ``+test=workload +case=workload_l4``
   * - the bench, coverage and mutants at the release bars
     - sign-off's ``bench`` passed (the eleven runs of the design's bench and the two of the
       second); lines 99.0%, branches 96.4%; mutants 29 of 30 and 18 of 20 in control
       logic with the design's bench alone (release run), 30 of 30 and 19 of 20 with both
       benches (whole run)
     - sign-off's ``bench``, ``coverage``, ``mutants``
   * - size (about 32,000 instances estimated at the start)
     - 54,656 cells synthesized, 57,545 logic cells after layout, within the locked ceiling; the
       estimate was for two lanes, and the grade is twice their datapath
     - ``make l4-check-layout``, sign-off's ``size``

Views
-----

``make l4-views`` wrote the views in run 25. The ten committed ones (``views/l4/``) equal what
run 25 built, which sign-off's ``rebuilt`` check confirmed (10 of 10 in the whole run). Their first line names
commit d888d91, the last that changed the grade's view sources. The others stay built, in
``build/l4/flow/views/``:

.. list-table::
   :header-rows: 1

   * - view (run 25)
     - bytes
     - SHA-256
   * - ``fringe_tracker.lef``
     - 550,158
     - 4215770500671ba453bcd2fe9766372e6e43bb4da9992348248bcb7dbe6df83b
   * - ``fringe_tracker_func_slow.lib``
     - 644,611
     - 1a79c4a17849992586b9eba1a913b10d8e2256cc0c19e6ffba8f54364df2d90c
   * - ``fringe_tracker_func_typ.lib``
     - 653,817
     - 72f415c897a5c031c9c11f2bfd45374e27e272dadda75eb7bcd4264ff54f8bec
   * - ``fringe_tracker_func_fast.lib``
     - 656,842
     - 091e6cdd83842d40a57b4113bae7eecf91eaf9d0d7e5dca0eb068d5db6f4b408
   * - ``fringe_tracker_shift_slow.lib``
     - 314,173
     - c931a4eea9d0397f603b82244ffd5bb1f0b40496e1c832440c598371c2180a6f
   * - ``fringe_tracker_shift_typ.lib``
     - 324,221
     - 27f6fa744fb9e247b834c01e67812c76f7b90bb8aa177dba23d330e4747c8877
   * - ``fringe_tracker_shift_fast.lib``
     - 326,746
     - eece7159bd89e7cd53fd4970391887bc2c3a50f40930d9d871f6233b91fa3046
   * - ``fringe_tracker_func.sdc``, ``fringe_tracker_mbist.sdc``
     - 91,631
     - 82daa8f53041488d7761b1b7aaf706576cebe0b767f23bf66777f3085eb00286
   * - ``fringe_tracker_shift.sdc``
     - 47,514
     - c8b1b8a11d68cf740ac6cabfe665e6f893bc1570e5a03885bd18a2323987f8fe
   * - ``fringe_tracker.v`` (final netlist)
     - 10,969,606
     - 261845b9fe55da7dc841808f31188f4f8f05ebdfca2f76fa50f2b26d6ad59d9a
   * - ``fringe_tracker.gds`` (with fill)
     - 90,957,356
     - 2aa4301c54ccb1d418d74466f31dd037273bc47b3fa173388a3e33dd207dafaf
   * - ``fringe_tracker_slow.spef``
     - 74,619,986
     - 484ce6fa6c5cc16f4df24fb19f433f82f926c464ea035af4cbb705bb7cfe8c04
   * - ``fringe_tracker_typ.spef``
     - 74,619,985
     - bf770c04109beba4ddc80b16ab9d1b86cc1909a70dbba41f59d2ada70fe34ad2
   * - ``fringe_tracker_fast.spef``
     - 74,619,986
     - 461d88a29049375d532c43f9709cc11e80f47c2b886fb20f2f07daa60cf4ae44
   * - ``fringe_tracker.scan_order``
     - 394,052
     - 916fc8e69b74a5c8468ba62dca2d13bced1e03a85abf5e34d74c8f0893de3daa

The first ten are the committed views. The netlist equals the one built from the same
``final.def`` in the working checkout. The GDS and the SPEF carry date stamps, so another build
gives other sums; run 24's GDS, for one, has ``878c9262...``. The scan order's sum is that of
the file written again from run 25's build after commit ee53e7c, whose header names its
sources from the project's root: run 25 wrote the same flop lines under a header that named
the clone's absolute path (SHA-256 ``dbec2f59...``), so its sum followed the checkout's folder.

``make l4-check-views`` read the committed views in run 25 and in CI, each Liberty model in its
own mode:

- ``func`` models (``fringe_tracker_func_*.lib``): 204 pins, clock pins ``clk_core``,
  ``clk_fabric`` and ``tck``; the west stream has setup and hold on ``clk_core`` at 44 inputs,
  the east corrections 29 outputs, the AHB 55 inputs and 35 outputs on ``clk_fabric``, the TAP
  its arcs on ``tck``; ``scan_en``, ``test_mode`` and ``scan_in`` have no arc, as held.
- ``shift`` models (``fringe_tracker_shift_*.lib``): the scan inputs have setup and hold on
  their chain's clock (7 on ``clk_core``, 1 on ``clk_fabric``), ``scan_en`` on both clocks, the
  scan outputs their clock-to-output arcs, the TAP its arcs; the stream, correction and AHB
  inputs and ``test_mode`` have no arc, as held.
- In each model the 82 clock-to-output and clock tree delays fall from slow to typical to
  fast (``tdo`` 1.552, 0.965 and 0.627 ns after the falling edge of ``tck``).
- LEF: a block of 1,987.20 x 1,417.50 um, 204 signal pins (47 west and 35 east on Metal3, 122
  south on Metal2), 12 supply pins of 6 x 10 um on TopMetal1 at the integration notes' places,
  obstructions on Metal1 to TopMetal1 only, and nothing in the keep-out.

The check was seen to fail once: the first shift model held ``scan_en`` at 1 as the shift
mode's SDC does, and the check reported 8 arcs missing at each corner (``scan_en`` and
``test_mode`` setup and hold). The model now leaves ``scan_en`` free, so that it keeps the arcs
of the switch between shift and capture, and ``test_mode``, static through a test, is a held
pin of the shift model.

CI
--

CI runs the grade's four-state bench (``l4-bench-sim``, thirteen runs) and the view check of
``views/l4/`` (``l4-check-views``) beside the steps it ran before. On a clean clone of commit
6f88e3a with an empty home folder its 23 steps passed in 9.9 minutes; the README gives each
step's time.

What stays open
---------------

- TM2.c, the kit's global TopMetal2 density, in each configuration (``tool:`` rows in
  ``signoff/pending``). A release allows nothing open, so each ``--release`` run fails on it
  alone. The requirements give TopMetal2 to the chip; ``make l4-check-top-metal`` stands in and
  passed on run 25's GDS.

Weaknesses, listed
------------------

- In ``shift``, 15 registers (14 of ``u_host_cdc.fabric_addr`` and ``u_host_cdc.fabric_write``)
  have no clock in sign-off's timing: the held AHB inputs put the enable of their synthesized
  clock gate at 0, and the timer reads the gate as closed although ``scan_en`` opens it. Run 25
  showed the same 15 registers in 1.0's shift mode (``sta.tsv`` of its whole sign-off), which
  had not been checked before; 1.1 has 1.0's netlist there. Their shift paths were timed only in
  a session with the functional inputs free (+0.143 ns hold at fast, run 22's layout of the
  grade).
- The shift model leaves ``scan_en`` free and the shift mode's SDC holds it at 1: the model
  keeps arcs that the SDC does not time. Capture (``test_mode`` 1, ``scan_en`` 0) is no mode of
  the block's sign-off, and neither model times it.
- The mutants and coverage at the release bars count the design's bench alone; survivor 98 (the
  request synchronizer's output stage without reset) survives both benches, as in 1.0.
- The integration notes' tables (pins, port slack, clocks, chains, power) were generated from
  run 24, whose ``final.def`` run 25 rebuilt bit for bit; they were not generated again from
  run 25's folders.

Not run
-------

- The kit's own DRC deck (``make l4-kit-drc``) was not run on run 25's GDS; it ran on run 22's,
  which has the same ``final.def``, stream and fill.
- The Magic deck's full rules were not run.
- Scan capture and stuck-at coverage were not simulated.
- ``--record`` was not given: the ``record`` check compared run 25 with the figures of runs 16 and
  24 in ``runs/signoff.csv``.
