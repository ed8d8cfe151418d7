Runs
====

One row per run of the flow. Timing is at the slow corner (1.08 V, 125 C) with 5% derate and
the specified uncertainty, in the ``func`` mode. Placed figures use ideal clocks, so hold before
the clock tree is not a sign-off figure. Area is the synthesized standard-cell area.

``signoff.csv`` holds the main figures of run 37's whole sign-offs of 1.0.2, 1.1.2, 1.0.2-L4 and
1.0.1-L4A (run 38 wrote 1.1.2's again, unchanged). The sign-off command wrote them (``SIGNOFF_ARGS=--record``, in the working build of
the layouts, one configuration after the other), and later whole runs are held to them within
2%. Rows 5 to 8 give the synthesis of the RTL frozen at commit 2cf730f, 40,578 logic and 42,034
cells in all; the RTL of run 33 on is that RTL with the three mends of
``015_release_1_0_2.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - LANES
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells (logic / total)
     - cell area (um2)
     - record
   * - 1
     - cadb290
     - 4
     - synthesis
     - (estimate -0.20)
     -
     -
     -
     -
     - 52,520 / 54,806
     - 866,704
     - ``001_first_synthesis.rst``
   * - 2
     - cadb290
     - 2
     - synthesis
     - (estimate -0.32)
     -
     -
     -
     -
     - 40,225 / 42,038
     - 699,429
     - ``001_first_synthesis.rst``
   * - 3
     - cadb290
     - 4
     - detailed placement
     - -0.599 (tck)
     - -5.066
     - -0.547
     - not routed
     - not routed
     - 52,520 / 54,806
     - 866,704
     - ``002_tap_falling_edge.rst``
   * - 4
     - cadb290
     - 2
     - detailed placement
     - -0.606 (tck)
     - -5.113
     - -0.662
     - not routed
     - not routed
     - 40,225 / 42,038
     - 699,429
     - ``002_tap_falling_edge.rst``
   * - 5
     - 2cf730f
     - 2
     - detailed placement
     - +0.925
     - 0
     - -0.545
     - not routed
     - not routed
     - 40,578 / 42,034
     - 699,429
     - ``002_tap_falling_edge.rst``
   * - 6
     - 2cf730f, flow before f5c4c96
     - 2
     - routed, ECO, first whole sign-off
     - -0.885 (sign-off)
     - -14.16 (sign-off)
     - +0.073
     - 2,590 tracks over adjusted capacity at global route
     - 0 router, density only in KLayout
     - 40,578 / 42,034
     - 699,429
     - ``003_first_signoff.rst``
   * - 7
     - f5c4c96
     - 2
     - routed, ECO (setup margin 0.5 ns, tree slew aim 0.15 ns, port buffers)
     - -0.146 (flow)
     - -0.55 (flow)
     - +0.109
     - about 2,600 tracks over adjusted capacity, bank 2 channel 137%
     - 0 router
     - 40,578 / 42,034
     - 699,429
     - ``005_layout_closure.rst``
   * - 8
     - f5c4c96
     - 2
     - routed, ECO, filled GDS, views, partial sign-off
     - -0.229 (sign-off), -0.039 (flow)
     - -0.05 (flow)
     - +0.109
     - about 2,600 tracks over adjusted capacity
     - 0 router
     - 40,578 / 42,034
     - 699,429
     - ``005_layout_closure.rst``
   * - 9
     - see the flow commits after f5c4c96
     - 2
     - routed, ECO, filled GDS, views; partial sign-off, whole sign-off started
     - +0.277 (sign-off, before the last ECO round), +0.309 (flow)
     - 0
     - +0.108
     - 2,423 tracks over adjusted capacity
     - 0 router; KLayout density open
     - 44,657 logic after layout
     - 944,145 (placed)
     - ``005_layout_closure.rst``
   * - 10
     - 9b505e9
     - 2
     - run 9's database, fill cleaned up, whole sign-off: OPEN, TM2.c alone
     - +0.066 (sign-off), +0.309 (flow)
     - 0
     - +0.108
     - 2,545 tracks over adjusted capacity, none over the raw tracks
     - 0 router; sign-off TM2.c only
     - 44,657 logic after layout
     - 944,156 (sign-off)
     - ``006_whole_signoff.rst``
   * - 11a to 11g
     - 1b540cd to 1044061
     - 2
     - routed, ECO; correlation and congestion series
     - +0.293 to +0.397 (``func``, flow); sign-off +0.391 (11a), +0.3975 (11c)
     - 0
     - +0.109 to +0.113
     - 102, 105, 79, 1, 2, 2, 1 tracks over adjusted capacity
     - 0 router
     - 40,578 / 42,034
     - 698,239
     - ``007_closed_layout.rst``
   * - 11h
     - 5893317
     - 2
     - closed layout: routed, ECO, filled GDS, views; whole sign-off FAIL on the old record alone, drc open on TM2.c
     - +0.434 (sign-off and flow)
     - 0
     - +0.109
     - none
     - 0 router; sign-off TM2.c only
     - 44,045 logic after layout
     - 936,383 (placed)
     - ``007_closed_layout.rst``
   * - 12
     - f8b08a8
     - 2
     - run 11h rebuilt from a clean checkout, whole sign-off with ``--record``: OPEN on TM2.c; release run FAIL on TM2.c alone
     - +0.434 (sign-off)
     - 0
     - +0.109
     - none
     - 0 router; sign-off TM2.c only
     - 42,021 synthesized, 44,045 logic after layout
     - 936,383 (sign-off)
     - ``008_release_1_0.rst``
   * - 13
     - 9441e89
     - 2
     - release 1.0: run 11h rebuilt from a clean checkout, whole sign-off OPEN on TM2.c (31 passed); release run FAIL on TM2.c alone
     - +0.434 (sign-off)
     - 0
     - +0.109
     - none
     - 0 router; sign-off TM2.c only
     - 42,021 synthesized, 44,045 logic after layout
     - 936,383 (sign-off)
     - ``008_release_1_0.rst``
   * - 14
     - da49cca
     - 2
     - release 1.0 rebuilt on a new machine from an empty build folder, whole sign-off OPEN on TM2.c (31 passed); release run FAIL on TM2.c alone
     - +0.434 (sign-off)
     - 0
     - +0.109
     - none
     - 0 router; sign-off TM2.c only
     - 42,021 synthesized, 44,045 logic after layout
     - 936,383 (sign-off)
     - ``008_release_1_0.rst``
   * - 15a
     - 4f3401d
     - 2
     - 1.1: first whole sign-off of the ECO, FAIL on ``equiv`` (89 registers differ from unreached decode states) and ``lvs`` (the fill layout held a second copy of every cell)
     - +0.434 (sign-off)
     - 0
     - +0.109
     - none
     - 0 router
     - 44,045 logic, 12 spares used
     - 936,383 (sign-off)
     - ``009_release_1_1.rst``
   * - 15
     - 0ac62e8
     - 2
     - 1.1: the ECO with the RTL as its exact patch and the fill fixed, whole sign-off with ``--record``: OPEN on TM2.c alone (31 passed), ``frozen`` 0 cells changed, 34 nets rerouted
     - +0.434 (sign-off)
     - 0
     - +0.109
     - none
     - 0 router; sign-off TM2.c only
     - 42,101 synthesized (patched RTL), 44,045 logic after layout
     - 936,383 (sign-off)
     - ``009_release_1_1.rst``
   * - 16
     - e73782c
     - 2
     - release 1.1: 1.0 and the ECO rebuilt from a clean checkout; whole sign-off OPEN on TM2.c for both (31 and 32 passed); release runs FAIL on TM2.c alone
     - +0.434 (sign-off)
     - 0
     - +0.109
     - none
     - 0 router; sign-off TM2.c only
     - 42,101 synthesized (patched RTL), 44,045 logic after layout
     - 936,383 (sign-off)
     - ``009_release_1_1.rst``
   * - 17
     - 25eeb89
     - 4
     - four-lane grade, first synthesis and first full pass to the filled GDS; layout check failed on the spares (1.94%)
     - +0.214 (flow)
     - 0
     - +0.110
     - global route overflow in the phasor channels (not counted)
     - 0 router
     - 54,656 synthesized, 57,581 logic after layout
     - 864,168
     - ``010_four_lane_grade.rst``
   * - 18
     - 46809fe
     - 4
     - four-lane grade, second pass with a 140 um spare grid: every project check passes; global route overflows in the phasor channels
     - +0.404 (flow)
     - 0
     - +0.089
     - 771 gcell edges over by 1,416 tracks, Metal3 and Metal5 in the phasor channels
     - 0 router
     - 54,656 synthesized, 58,247 logic after layout
     - 864,168
     - ``010_four_lane_grade.rst``
   * - 19
     - 600602a, signed off at f002269
     - 2
     - releases 1.0 and 1.1 rebuilt in a clean clone, ``make signoff``: both OPEN on TM2.c alone (31 and 32 passed), ``record`` 22 of 22, 1.1's ``faults`` 9 of 9
     - +0.434 (sign-off)
     - 0
     - +0.109
     - none
     - 0 router; sign-off TM2.c only
     - 42,021 synthesized, 44,045 logic after layout
     - 936,383 (sign-off)
     - ``008_release_1_0.rst``, ``009_release_1_1.rst``
   * - 20
     - bbbc48e
     - 4
     - four-lane grade, third pass with 110 um phasor channels and the grade's fill; whole sign-off FAIL on TM2.c and one slew (28 passed), both now pending
     - +0.232 (sign-off)
     - 0
     - +0.112
     - 240 gcell edges over by 291 tracks, at the phasor channels
     - 0 router; sign-off TM2.c only
     - 54,656 synthesized, 58,913 logic after layout
     - 1,172,678 (sign-off)
     - ``010_four_lane_grade.rst``
   * - 21
     - 647e300 to ca7301c (working checkout)
     - 4
     - four-lane grade, closure passes: macro channels fenced, limit rounds in the repair stage, a 100 um corridor between the phasor pairs; every project check passes
     - +0.294 (flow)
     - 0
     - +0.113
     - none (8, then 5 edges a track over on the way)
     - 0 router
     - 54,656 synthesized, 57,545 logic after layout
     - 864,168
     - ``010_four_lane_grade.rst``
   * - 22
     - ca7301c
     - 4
     - four-lane grade in a clean clone, whole sign-off FAIL on ``sdc`` (the shift mode's reference register for ``scan_in[7]``), 28 passed; kit's deck on its GDS
     - +0.295 (sign-off)
     - 0
     - +0.113
     - none
     - 0 router; sign-off TM2.c only; kit's deck TM2.c and 8,704 SRAM pin markers
     - 54,656 synthesized, 57,545 logic after layout
     - 1,158,490 (sign-off)
     - ``010_four_lane_grade.rst``
   * - 23
     - ca7301c
     - 2
     - releases 1.0 and 1.1 rebuilt from an empty build in a clean clone (views only): committed views byte for byte, netlists and ``final.def`` with released sums
     -
     -
     -
     - none
     -
     -
     -
     - ``README.rst``
   * - 24
     - b58292a
     - 4
     - four-lane grade closed, clean clone: whole sign-off OPEN on TM2.c alone (29 passed), same layout as runs 21 and 22
     - +0.295 (sign-off)
     - 0
     - +0.113
     - none
     - 0 router; sign-off TM2.c only
     - 54,656 synthesized, 57,545 logic after layout
     - 1,158,490 (sign-off)
     - ``010_four_lane_grade.rst``
   * - 25
     - 1862f9b
     - 2 and 4
     - release run of 1.0, 1.1 and 1.0-L4 by one ``make signoff`` in a clean clone (169 minutes): each whole sign-off OPEN on TM2.c alone, each release run FAIL on it alone; all three rebuilt bit for bit, the grade's ten views equal to their committed copies
     - +0.295 (1.0-L4), +0.434 (1.0 and 1.1)
     - 0
     - +0.113 (1.0-L4), +0.109
     - none
     - 0 router; sign-off TM2.c only
     - 54,656 synthesized, 57,545 logic after layout (1.0-L4)
     - 1,158,490 (sign-off, 1.0-L4)
     - ``011_release_1_0_l4.rst``
   * - 26
     - 6e30a85
     - 2 and 4
     - release run of 1.0.1, 1.1.1 and 1.0.1-L4 (the shift mode revised, layouts as released) by one ``make signoff`` in a clean clone (161 minutes): each whole sign-off OPEN on TM2.c alone, each release run FAIL on it alone; the 15 registers of ``u_host_cdc`` clocked in shift (worst hold through them +0.174 ns, grade +0.143 ns); every other view and layout file with its released sum
     - +0.295 (1.0.1-L4), +0.434 (1.0.1 and 1.1.1)
     - 0
     - +0.113 (1.0.1-L4), +0.109
     - none
     - 0 router; sign-off TM2.c only
     - 54,656 synthesized, 57,545 logic after layout (1.0.1-L4)
     - 1,158,490 (sign-off, 1.0.1-L4)
     - ``012_release_1_0_1.rst``
   * - 27
     - 4dc4a6a
     - 4
     - area-recovered grade ``fringe_tracker_l4a``, first pass: RTL freeze of five patches, flow to the filled GDS on its own die (1,909.44 x 1,364.58 um), whole sign-off OPEN on TM2.c alone (with the figures recorded)
     - +0.292
     - 0
     - +0.111
     - 0 in the global-route stage; 1 Metal2 edge over the adjusted capacity only, in the detail-route stage's global route
     - 0 router; sign-off TM2.c only
     - 45,780 synthesized, 49,275 logic after layout
     - 754,440 (synthesized); 1,028,649 (sign-off)
     - ``013_area_recovery.rst``
   * - 28
     - c43ca6a
     - 2 and 4
     - ``make signoff`` in a clean clone after the area-recovered grade's commits: 1.0.1, 1.1.1 and 1.0.1-L4 rebuilt with their released ``final.def`` sums, each whole sign-off OPEN on TM2.c alone, each release run FAIL on it alone; the derivative's part not reached before the session ended
     - +0.295 (1.0.1-L4), +0.434 (1.0.1 and 1.1.1)
     - 0
     - +0.113 (1.0.1-L4), +0.109
     - none
     - 0 router; sign-off TM2.c only
     - as released
     - as released
     - ``013_area_recovery.rst``
   * - 29
     - ed8a2d0
     - 2 and 4
     - ``make signoff-releases`` in a clean clone after the release-identity fix: 1.0.1, 1.1.1 and 1.0.1-L4 rebuilt with their released ``final.def`` sums and views, final timing in the revised shift mode, each whole sign-off OPEN on TM2.c alone, each release run FAIL on it alone (182 minutes)
     - +0.295 (1.0.1-L4), +0.434 (1.0.1 and 1.1.1)
     - 0
     - +0.113 (1.0.1-L4), +0.109
     - none
     - 0 router; sign-off TM2.c only
     - as released
     - as released
     - ``014_release_1_0_l4a.rst``
   * - 30
     - ed8a2d0 and one added file
     - 2 and 4
     - release identity check on run 28's build: a file added under ``tools/`` moves no header and the rebuilt views pass ``rebuilt``; one changed byte in ``flow/cts.tcl`` fails the release sources' check
     -
     -
     -
     -
     -
     - as released
     - as released
     - ``014_release_1_0_l4a.rst``
   * - 31
     - 874367b
     - 4
     - ``make signoff-l4a`` in a clean clone: release 1.0-L4A built from the RTL to the views, ``final.def`` equal to run 27's, whole sign-off OPEN on TM2.c alone (``goals`` with the locked die, ``rebuilt`` 10 of 10), release run FAIL on TM2.c alone (56 minutes)
     - +0.292
     - 0
     - +0.111
     - 0 in the global-route stage; 1 Metal2 edge over the adjusted capacity only, in the detail-route stage's global route
     - 0 router; sign-off TM2.c only
     - 45,767 synthesized, 49,275 logic after layout
     - 754,440 (synthesized); 1,028,649 (sign-off)
     - ``014_release_1_0_l4a.rst``
   * - 32
     - 46aa81a and the new proof scripts
     - 4
     - ``make l4a-proofs`` with the proofs of patches 12 and 20: every proof passed and the three new mutants refuted, 81 s
     -
     -
     -
     -
     -
     -
     -
     - ``014_release_1_0_l4a.rst``
   * - 33
     - working tree before 7a0a519
     - 2 and 4
     - first layouts of the mended RTL: the flow's constraints time ``test_mode`` through the core reset's bypass into the TAP's start flop (recovery), which sign-off's modes hold
     - -1.156 (flow only; +0.447 on ``clk_core``), four lanes -0.984 (flow only)
     -
     -
     -
     -
     -
     -
     - ``015_release_1_0_2.rst``
   * - 34
     - 7a0a519
     - 2 and 4
     - the TAP takes the synchronized core reset without the bypass; 1.0.2's repair stage stops on lane 1's product path, routed round bank 3's macro
     - -0.525 (1.0.2), +0.307 (four lanes)
     - -1.795 (1.0.2)
     - +0.112
     -
     - 0 router
     - 40,157 / 42,019 synthesized (1.0.2)
     - 699,409
     - ``015_release_1_0_2.rst``
   * - 35
     - b3cb158, again at a395404
     - 2 and 4
     - the router's repair may spend area for slack: all four layouts close; run 37 adds an antenna diode to each grade's
     - +0.311 (1.0.2), +0.310 (1.1's ECO), +0.324 (1.0.2-L4), +0.301 (1.0.1-L4A)
     - 0
     - +0.110 to +0.112
     - 4 gcell edges over the adjusted capacity (1.0.2, 1.0.2-L4), 0 (1.0.1-L4A); none over the real tracks
     - 0 router
     - 52,591 / 54,813 (1.0.2-L4), 43,203 / 45,725 (1.0.1-L4A) synthesized
     - 866,677 (1.0.2-L4), 754,411 (1.0.1-L4A)
     - ``015_release_1_0_2.rst``
   * - 36
     - 104b9ae
     - 2
     - whole sign-off of run 35's 1.0.2, stopped after ``lvs``: ``make check-layout`` failed on spares at 1.97%
     - +0.311
     - 0
     - +0.111
     - as run 35
     - 0 router
     - as run 35
     - as run 35
     - ``015_release_1_0_2.rst``
   * - 37
     - 2dfd60d (1.0.2), 91a41fc and 5ebe142 (1.1.2), 761ec71 (grades); last whole runs at 55fb345 (1.0.2), bd5670b (1.1.2), and 9e9a1a1 (1.0.2-L4, 1.0.1-L4A)
     - 2 and 4
     - spares on a 140 um grid in 1.0.2, 1.1's ECO within the fanout limit, an antenna diode in the grades' ECO stage; whole sign-offs with ``--record``: 1.0.2, 1.0.2-L4 and 1.0.1-L4A OPEN on TM2.c alone (30 passed each), 1.1.2 FAIL on its own bound of rerouted nets (corrected, ``--only frozen,goals`` passes) and open on TM2.c
     - +0.701 (1.0.2, 1.1.2), +0.323 (1.0.2-L4), +0.318 (1.0.1-L4A)
     - 0
     - +0.112 (1.0.2, 1.1.2), +0.111 (1.0.2-L4), +0.112 (1.0.1-L4A)
     - 4 gcell edges over the adjusted capacity (1.0.2), none over the real tracks
     - 0 router; sign-off TM2.c only
     - 40,157 / 42,019 synthesized, 45,580 logic after layout (1.0.2)
     - 699,409 (synthesized); 959,814 (sign-off)
     - ``015_release_1_0_2.rst``
   * - 38
     - 65cc19f (1.1.2's whole run), 4ba983f (release runs); layouts of run 37
     - 2 and 4
     - no new layout: 1.1.2's whole sign-off with ``--record`` again, OPEN on TM2.c alone (31 passed); each release at the release bars, FAIL on TM2.c alone (31 passed, 1.1.2 32), every other check passed
     - +0.701 (1.0.2, 1.1.2), +0.323 (1.0.2-L4), +0.318 (1.0.1-L4A)
     - 0
     - +0.112 (1.0.2, 1.1.2), +0.111 (1.0.2-L4), +0.112 (1.0.1-L4A)
     - as run 37
     - sign-off TM2.c only
     - as run 37
     - as run 37
     - ``015_release_1_0_2.rst``
