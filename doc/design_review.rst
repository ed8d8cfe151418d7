Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan. Each finding below came with a failing case worked
through by hand. A second reading of the plan and the requirements later added
findings S1 to S6, and the layout runs and the whole sign-off added L1 to L6.
Every row names the testbench run (``tb/``, by its plusargs) or the flow run
that covers it. Where that run does not exist yet, the row says
so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Four lanes, 8-dump frames of 7,680 cycles. The next frame ends while the
       previous sweep has 8 slots left, so a rule of "sweep still running at
       frame end" discards every second frame.
     - serious
     - A frame is an overrun only if it ends less than ``SLOTS`` cycles after
       the previous accepted frame. Sweeps run back to back and latch their
       buffer select and block exponent at start.
     - ``+test=workload`` (back-to-back shortest frames, no overrun, constant
       latency)
   * - R2
     - A column of four accumulator pairs needs 1,250 um of core height, more
       than the 52% outline gives at two lanes.
     - serious
     - Macros in rows along the north and south edges with 10 um halos and
       80 um channels, leaving a 624 um middle band at four lanes. ``LANES`` = 2
       needs a new arrangement.
     - floorplan and placement at the synthesized ``LANES`` = 2 (run 5), and the
       floorplan check
   * - R3
     - A BIST started at sweep slot 3,000 raises ``A_BIST_EN`` with functional
       ``MEN`` high, the lanes read March data and six wrong corrections leave.
     - serious
     - BIST starts only while ``IDLE``. Functional ``MEN`` is held low a cycle
       either side of each ``A_BIST_EN`` change. ``TABLES_VALID`` is cleared
       and needed for ``RUN``.
     - ``+test=access`` (host and TAP starts during traffic, both at once),
       ``+test=mbist``
   * - R4
     - TDO changes on the falling edge, so a 25 ns output delay from the next
       rising edge leaves the block no time.
     - serious
     - ``tdo`` and ``tdo_oe`` launch on the falling edge and their budget counts
       from that edge, with the reason in the SDC.
     - sign-off timing in ``func``, ``mbist`` and ``shift`` on the routed layout (run 6:
       the ``tck`` paths meet), ``+test=tap`` for the edge
   * - R5
     - The 512x32 phasor read takes 6.45 ns at slow, and SRAM data input hold
       is 0.93 to 1.1 ns, so inputs straight from a flop miss hold by about
       0.8 ns.
     - moderate
     - Per-macro figures in the specification, the two-lane phasor select after
       the output flops, macro clocks tapped about 0.5 ns early, hold cells in
       the channel budget.
     - placed timing at slow with the SRAM paths reported (run 5), sign-off hold at slow
       and fast on the routed layout (run 6, +0.073 ns)
   * - R6
     - The host clears ``RUN`` at slot 3,000 and writes a phasor a few cycles
       later while the lanes still read their macros.
     - moderate
     - Table access only while ``IDLE``, else ERROR.
     - ``+test=access``
   * - R7
     - Core reset ends at word 471 of a dump, and the first word accepted is
       checked against position 0, so a false order error is set.
     - moderate
     - After a reset, a BIST or ``RUN`` rising the input drops words without
       checking until a dump end.
     - ``+test=resets``, ``+test=stream_errors``
   * - R8
     - The requirements give no word order, and channel-major order collides on
       every cycle under a bank map by channel.
     - moderate
     - Sums stored by arrival position (bank = p mod 4), ``ORDER`` selects the
       order that is checked, the sweep maps (b, k) to p.
     - ``+test=workload`` in both orders (``workload_baseline``,
       ``workload_channel``)
   * - R9
     - A baseline with zero visibilities has 32 equal powers and a zero vector,
       so a strict peak gives trial 0 and a CORDIC about 100 degrees.
     - moderate
     - Ties go to the trial nearest 16, the CORDIC returns 0 for a zero vector,
       and a baseline below ``FRINGE_THRESHOLD`` sets its no-fringe bit.
     - ``+test=fringe`` (``fringe_edge``)
   * - R10
     - ``m_axis_tready`` low for 10,000 cycles with 7,680-cycle frames leaves
       the second packet with nowhere to go.
     - moderate
     - One packet on the port and one waiting, a newer one replaces the waiting
       one whole and sets ``OUT_OVERRUN``, a presented beat never changes.
     - ``+test=backpressure``
   * - R11
     - EXTEST and SAMPLE/PRELOAD mapped to BYPASS give a board test a 1-bit
       register.
     - moderate
     - ``bsr_`` ports drive the pad ring's boundary register, and both
       instructions select it.
     - ``+test=tap`` with a boundary-register model in the testbench
   * - R12
     - An ECO downsizes a buffer and leaves a gap that takes a decap, but only
       filler goes in after routing.
     - moderate
     - Decaps go in again after the last cell change, then filler.
     - ``make check-layout`` on the final DEF (every gap wide enough holds a decap)
   * - R13
     - ``dump_end`` is missing on word (14, 63), the next (0, 0) matches, and
       the frame silently gains a dump.
     - minor
     - ``dump_end`` must be on position 959 exactly, anything else is an order
       error.
     - ``+test=stream_errors`` (dropped and early ``dump_end``)
   * - R14
     - A TAP behind a two-stage reset synchronizer is still in reset on the first
       TCK edge after TRST release.
     - minor
     - ``trst_n`` resets the TAP directly, timed by recovery and removal.
     - ``+test=tap`` (TMS on the first TCK edge after release)
   * - R15a
     - The CORDIC of baseline 14 ends about 4 cycles after the peak, which the
       latency table left out.
     - minor
     - Row added, tail about 103 cycles.
     - ``FIGURE latency_cycles`` of ``+test=workload``
   * - R15b
     - At two lanes a lane reading its two macros alternately scrambles the
       trial order.
     - minor
     - Macro 2l for the first 8 trials, then 2l+1.
     - ``+test=workload`` at ``LANES`` = 2, in both word orders
   * - R15c
     - ``ahb_htrans[0]`` is not needed and fails an unread-input check.
     - minor
     - Listed as an unread input with its reason.
     - sign-off structure check on the routed netlist (run 6), with the input listed
   * - R15d
     - About 100 to 300 fabric flops against about 1,000 per core chain, so
       eight balanced chains cannot hold.
     - minor
     - Seven core chains balanced, the fabric chain shorter.
     - floorplan and scan check on the placed design
   * - R15e
     - A 200 um spare grid leaves flops up to 200 um from a group.
     - minor
     - Grid of at most 150 um and groups in every channel.
     - ``make check-layout`` spare distance (run 10, farthest flop 126 um from a group)
   * - R15f
     - VDD and VSS taps had the same coordinates.
     - minor
     - Each TopMetal2 row is a VDD and a VSS strap 30 um apart.
     - sign-off ir over the twelve supply pins (run 10, 0.77% on VDD), floorplan check of the
       supply pins
   * - R15g
     - ``s_axis_tready`` and ``m_axis_tready`` had no budget.
     - minor
     - Each takes its edge's budget in the other direction.
     - ``signoff run --early`` (sdc check)
   * - S1
     - Telescope 1 at OPD 3,000, the others at 0, state settled at 2,500. One
       of its baselines drops below threshold and enters as 0, so z falls to
       2,000 and position and rate are pulled off.
     - moderate
     - A no-fringe baseline enters the projection as its predicted OPD, the
       difference of its telescopes' predicted positions.
     - ``+test=fringe`` (``fringe_edge``), reference model
   * - S2
     - A sum elsewhere in the frame grows from 32,767 to 32,768, the block
       exponent rises, and a steady baseline's power falls below a fixed
       threshold.
     - moderate
     - The threshold compares the peak power times 4^e.
     - ``+test=fringe`` (``fringe_edge``)
   * - S3
     - TDO is sampled half a period after it changes, so a block path of 20 ns
       meets the 25 ns budget and leaves the chip 5 ns.
     - moderate
     - The specification asks for ``tdo`` and ``tdo_oe`` valid within 5 ns of
       the falling edge, and the integration notes give the chip the other
       20 ns.
     - ``make check-tdo`` on the routed design (1.47 ns after the falling edge)
   * - S4
     - Four lanes, 7-dump frames with 955 idle cycles end 7,675 cycles apart.
       A test made when the sweep is due lets two sweeps overlap and the
       buffers swap before the old sweep's last read.
     - moderate
     - The decision is taken at the frame's last word, before the swap, by the
       ``SLOTS`` spacing of accepted frames.
     - ``+test=overrun`` (``overrun`` case)
   * - S5
     - The host clears ``RUN`` after a sweep has started and writes ``ORDER``,
       so the sweep reads the wrong sums.
     - moderate
     - Configuration writes are accepted only while ``IDLE``, else ERROR.
     - ``+test=access``
   * - S6
     - A TAP BIST start and a host write of ``RUN`` = 1 in one core cycle are
       both accepted, and frames run on test patterns.
     - moderate
     - The BIST wins, and a write that sets ``RUN`` in that cycle or during the
       BIST gets ERROR.
     - ``+test=access``
   * - L1
     - The locked limits turn on the kit's density rules, and TM2.c asks for
       25% TopMetal2 over the die. The requirements give TopMetal2 to the chip,
       so the block has 0% there, and run 10's whole sign-off ends open on that
       rule alone.
     - moderate
     - The open item of TM2.c is a ``tool:`` row with that reason, and the
       rule is met at chip level. The project's check of the final GDS stands
       in and fails on any shape on TopVia2, TopMetal2 or a layer above.
     - ``make check-top-metal`` on run 10's GDS (pass) and on a copy with one
       TopMetal2 box (fail), also a step of ``make signoff``
   * - L2
     - The requirements estimate 32,000 cells. At two lanes synthesis gives
       42,034, the estimator and the loop 19,471 of them, and the layout check
       failed every layout against the estimate.
     - moderate
     - The specification gives the planned size at two lanes as measured, by
       unit and after layout by kind, with the reason. The check reports the
       count against that plan and fails only above the locked ceiling of
       64,000 cells.
     - ``make check-layout`` on run 10's final DEF (44,657 logic cells, +0.0%
       against the plan)
   * - L3
     - The workload run lasts 919,098 ns, and accumulation runs at full rate
       under a running sweep for 255,923 ns of it. Power was averaged over the
       whole run, resets, table loads and readout included, and gave 40.72 mW
       and 0.77% on VDD for a sustained workload that draws 74.55 mW.
     - moderate
     - The workload run prints the span from the first sweep's start to the
       last accepted frame end (``FIGURE sustained_from_ns`` and
       ``sustained_to_ns``), and sign-off takes its activity from that span.
     - ``signoff run --only power,ir`` on run 10's routed design at commit
       82b2b2f (74.55 mW, 18.72 mW of it in the macros, 1.13% on VDD, 0.42%
       on VSS)
   * - L4
     - On run 10's database the flow's final report read +0.309 ns of setup
       and sign-off +0.066 ns, worst on the lanes' product registers. Timed in
       one session with sign-off's libraries and constraints, the flow's own
       extraction gave +0.357 ns on ``product_ii[27]`` and sign-off's +0.064
       ns. Every repair aimed at the wrong figure.
     - serious
     - Sign-off scales the extracted capacitance by 1.12 at slow and 0.88 at
       fast. The flow now does the same at every stage, and the repair stage
       has OpenROAD extract a DEF of its session with sign-off's engine, since
       the router's own extraction read 7 to 22% more capacitance on clock
       nets. ``make final-timing`` times each mode at slow and fast, one
       session each.
     - ``make final-timing`` against ``signoff run --only slack`` on runs 11c
       and 11h: within 1 ps in every mode and corner (``runs/007_closed_layout.rst``)
   * - L5
     - Run 10's global route ended 2,545 tracks over the adjusted capacity,
       1,209 of them on TopMetal1, and a bank channel's mouth at 137% of what
       detailed routing can fill. The detailed route was clean, so the cuts
       did not describe the router.
     - moderate
     - TopMetal1 is uncut, since any cut rounded its two tracks an edge down
       to one. The Metal2 and Metal4 cuts follow what the detailed route of
       run 11c used. The gaps west of and between the macro columns grew from
       2.4 and 20 um to 30 and 80 um, where the route overflowed across their
       whole width. The final placement is routed again in a stage of its own.
     - run 11h: no overflow on any layer, detailed route clean
       (``make congestion-picture``, ``runs/congestion.png``)
   * - L6
     - Setup and hold were read on the flow's constraints, which leave the
       scan enable and test mode free, and not per mode as sign-off reads
       them. A port group's slack was not reported at all.
     - moderate
     - Repair aims at sign-off's parasitics (L4), and the run record gives
       the worst path of each mode, corner and clock group
       (``scripts/worst_paths.py``) and of each port group
       (``make port-slack``).
     - the whole sign-off of the closed layout (``runs/007_closed_layout.rst``)

Release 1.1
-----------

Release 1.1 answers a write to a read-only register with ERROR (``ID``,
``CAPS``, ``NOFRINGE``, ``FRAME_COUNT``, ``EXPONENT``, ``BIST_STATUS``) and
reads 0x46540101 from ``ID``. The rows below are the cycles in which such a
write meets another event of the host block. Each row names the run of
the 1.1 testbench (the 1.0 bench with its ECO patch applied, run by ``make
eco-bench``) and the failure message of the check that covers it. A message is
quoted up to its first value.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - A read-only write reaches the core in the cycle a TAP BIST starts. An
       error decode that shares terms with the start refusal of ``RUN`` could
       refuse the start, or let the write through.
     - moderate
     - The read-only term overrides the error bit of a register access and
       shares no term with the BIST start decode. The write gets ERROR and
       the BIST runs.
     - ``+test=mbist``: 96 TAP starts, each met by a read-only write a quarter
       of a core cycle later than the one before ("a write to read-only ... against
       a TAP start got", "BIST_STATUS ... once a TAP start met a write to
       read-only"). The answers span 4 cycles before to 20 cycles after
       ``s_axis_tready`` falls, and the check fails unless they cross the start
       ("the read-only writes were answered")
   * - E2
     - A host BIST start with read-only writes right behind it. The host
       cannot put two transfers into one core cycle, so this is the nearest a
       host start comes to a read-only write.
     - minor
     - As E1.
     - ``+test=mbist`` ("read-only writes right behind a host BIST start got",
       "BIST_STATUS behind a host start and read-only writes got")
   * - E3
     - A read-only write while the core is in reset.
     - minor
     - The slave refuses every transfer while the core is in reset, as in 1.0.
     - ``+test=resets`` ("write of ... (FRAME_COUNT write while the core is in
       reset) got")
   * - E4
     - A read-only write is the first transfer after a reset. After a core reset
       the register index of the decode stage holds its reset value, which is
       the index of ``ID``.
     - moderate
     - The index is loaded with every request, and the read-only term is
       formed in the execute stage from the loaded index.
     - ``+test=resets``: after both resets ("first access after the resets, a
       write to ID, got"), after the fabric reset in mid-traffic ("first access
       after the fabric reset, a write to CAPS, got"), after the core reset in
       mid-traffic and after every core reset of ``+test=access`` and
       ``+test=mbist`` ("write ... to read-only ... behind a core reset release
       got")
   * - E5
     - A read-only write back to back with a table access, the response of
       one taken for the other.
     - moderate
     - Register and table answers leave the execute stage on separate terms.
     - ``+test=access`` while ``IDLE`` is set ("transfer ... among read-only
       writes and table accesses got", "loop words read ... between read-only
       writes") and while running ("... table accesses while running got")
   * - E6
     - A read-only write together with another cause of ERROR: ``IDLE``
       clear, a BIST running, a bad size or a misaligned address.
     - minor
     - ERROR either way, and none of the causes masks another.
     - ``+test=access`` ("read-only register while running", "read-only
       register while draining", "a read-only write of size",
       "misaligned read-only write"), ``+test=mbist`` ("read-only register
       during the BIST")
   * - E7
     - A write that 1.0 answered OKAY, to ``STATUS``, ``BIST_CTRL`` or another
       writable register, is refused in 1.1.
     - moderate
     - ``STATUS`` and ``BIST_CTRL`` are not in the read-only decode.
     - ``+test=access`` (every register written once while ``IDLE`` is set,
       "write of ... got"), and every ERROR and OKAY check of the 1.0 bench
   * - E8
     - ``ID`` still reads the 1.0 value.
     - minor
     - Bit 0 of a register read of index 0 is overridden to 1, and the
       identity constant changes with it.
     - every run ("read of 0000 (ID) returned")

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make eco-bench``
     - bench 15 of 15 items passed (the ten runs, the instance, three clocks, the
       reset share)
   * - ``make eco-function``, mutants of the design's own bench
     - 29 of 30 (96.7%), 18 of 20 in control logic (90.0%), bars 26 and 14
   * - ``make eco-function``, with the second bench
     - 30 of 30 (2 more proved equivalent), 19 of 20 in control logic

The mutants' survivors are those of release 1.0: the bank's ``macro_men``
without reset (caught by ``+test=resets_inside`` of the second bench), the
request synchronizer's output stage without reset (hidden from both benches by
a reset of the specified length) and ``!second_operation`` stuck at 0 in the
BIST (caught by ``+test=mbist_fault``). The draw of sign-off's mutants did not
touch the read-only decode of release 1.1, so these figures do not measure the
new checks.

Four-lane grade
---------------

The four-lane grade ``fringe_tracker_l4`` is the frozen RTL at ``LANES`` = 4
on a floorplan of its own (*fringe_tracker specification*, section Four-lane
grade). G1 to G5 come from a reading of the four-lane plan against the
requirements and release 1.0. K1 to K7 are the hazards that four lanes bring to a
design that was closed at two. Runs 17 to 24 are in
``runs/010_four_lane_grade.rst`` and run 25, release 1.0-L4, in
``runs/011_release_1_0_l4.rst``. Each G row ends with what closed it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - Two lanes need about 170,000 um2 of cells, and the channel between a
       phasor pair's pin edges holds about 25,000 um2 (61 um placeable by
       417 um). A lane's datapath in its channel cannot be built.
     - serious
     - The channel keeps the cells on the macros' data and address pins. Each
       lane has a region of its own beside its pair, sized from synthesis with
       scan at 72%, west of the pair for lanes 0 and 1 and east for lanes 2
       and 3. The phasor channels are 110 um wide, since at 80 um their
       global route overflowed (run 18).
     - The floorplan's region table (run 20) and ``make l4-lane-paths``, the
       placed paths from each lane's read-data flops to its phasor register
       and on to its product (run 20). Closed by the fenced channels and lane
       regions of run 24, whose longest read-path net is 565 um and whose
       sign-off is open on TM2.c alone; run 25 rebuilt that layout bit for bit
       for release 1.0-L4.
   * - G2
     - The locked testbench holds ``ID`` at 0x46540100 and answers a write to
       a read-only register with OKAY, so the grade cannot carry the change
       of 1.1 or a new ``ID``.
     - moderate
     - The grade is 1.0's function at four lanes, told apart by ``CAPS``.
       Carrying 1.1's change to it is a later job.
     - The locked bench at four lanes, ``make l4-function``: all eleven runs
       pass, and the design's bench alone catches 29 of 30 drawn mutants and
       18 of 20 in control logic. Closed by release 1.0-L4, which is 1.0's
       function at four lanes: sign-off's ``bench``, ``coverage`` and
       ``mutants`` at the release bars in run 25, and the four-state bench's
       thirteen runs (``make l4-bench-sim``, run 25 and CI).
   * - G3
     - A Liberty written with ``scan_en`` and ``test_mode`` at 0 drops the arcs
       that time shift, which the chip needs and the view check requires.
     - moderate
     - Two models a corner: one for the functional modes, with ``scan_en``,
       ``test_mode`` and ``scan_in`` at 0, and one for shift, with the
       functional inputs held and ``scan_en`` free, so that its arcs stay. The
       integration notes name which model times which mode.
     - ``make l4-check-views`` reads each model in its own mode: every port has
       its arcs and no held input has one. It was seen to fail on the first
       shift model, which held ``scan_en`` too (8 arcs missing at each corner).
       Closed by the ten committed views of ``views/l4/``, held equal to the
       build by sign-off's ``rebuilt`` (run 25) and read by the view check in
       run 25 and in CI.
   * - G4
     - CI running only the grade's bench would let a change that breaks its
       floorplan, pins or taps land.
     - moderate
     - CI runs for the grade the bench with coverage and mutants, the flow
       through placement, the equivalence of the placed netlist, the early
       sign-off checks, the floorplan and scan check and the gate-level
       checks on the placed netlist.
     - ``make ci`` (the README gives each step's time). Closed once the
       grade's views landed: CI now also runs the grade's four-state bench
       and its view check, so it runs for the grade all that it runs for 1.0.
   * - G5
     - The locked files bound less than they seem: sign-off allows 1.5 times
       ``cells`` synthesized, the 54,806-cell figure predates the RTL freeze,
       and the locked pending row ``*`` also matches 1.0's and 1.1's items.
     - moderate
     - ``cells`` is kept, as twice the level's own estimate. 1.0 and 1.1 must
       leave only their TM2.c rows and rebuild with their released checksums,
       and the grade's outline is locked as a die-area goal.
     - ``signoff lock`` and each configuration's whole sign-off. Closed in run
       25: ``make signoff`` in a clean clone beside the locked limits signed
       off 1.0, 1.1 and 1.0-L4 in turn, each open on its TM2.c row alone with
       ``lock`` passed; 1.0 and 1.1 rebuilt with their released sums; the
       die-area goal holds (2,816,856 um2). ``signoff/pending`` lists
       one TM2.c row for each configuration and nothing else.
   * - K1
     - The sweep's register drives the broadcast to four lanes, two of them
       across both phasor pairs.
     - moderate
     - Each lane takes the broadcast into its own register, so the crossing
       has a whole cycle.
     - Final timing by mode and corner, and the broadcast path of each lane
       in ``make l4-lane-paths`` (run 20)
   * - K2
     - The peaks of lanes 0 and 1 cross both pairs to the estimator.
     - minor
     - The peak leaves each lane from a register, at most once a baseline.
     - Final timing by mode and corner (run 20)
   * - K3
     - Frames of 8 dumps back to back give 7,680 cycles, exactly one sweep.
     - serious
     - The overrun rule of R1 holds at any lane count.
     - ``+test=workload +case=workload_l4``: no overrun, frame 7,680 cycles,
       latency 7,788 cycles (tail 108)
   * - K4
     - Frames of 7 dumps and 955 idle cycles end 7,675 cycles apart, 5 short
       of a sweep at four lanes.
     - moderate
     - Every second frame is an overrun and is discarded whole.
     - ``+test=overrun`` against the four-lane expected files
   * - K5
     - Powers that tie across lanes: a trial in lane 0 against one in lane 3,
       and an all-zero baseline whose 32 trials tie over all four lanes.
     - moderate
     - The estimator takes the tied trial nearest 16, over all lanes.
     - ``+test=overrun`` (case ``short``: baseline 2 ties at trials 7 and 25,
       baseline 10 gives 16)
   * - K6
     - Four lanes draw more power than two, and the static drop must stay
       within 1.6% at the workload's power.
     - moderate
     - The same grid, with six taps a rail placed for the new outline.
     - Sign-off's ``ir`` on the four-lane workload's sustained window (run 20)
   * - K7
     - The larger outline could leave flops beyond 150 um of a spare group.
     - minor
     - The spare grid's pitch is 140 um, closer than 1.0's 150 um, which also
       keeps the spares at 2% of the grown cell area.
     - ``make l4-check-layout`` (run 20)

Closure of the four-lane grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C1 to C7 are the classes of violation that the grade's first pass (run 20) left, each traced
to its cause in the closure (runs 21 to 24, ``runs/010_four_lane_grade.rst``). Each row ends
with what closed it. Run 25, the release run of 1.0-L4, rebuilt run 24's layout bit for bit from
a clean clone and signed it off again (``runs/011_release_1_0_l4.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The global route overflowed at the phasor channels' mouths (176 edges listed, 291
       tracks), because the BIST comparator, the sweep, the estimator, the loop and the host
       had cells in the channels whose wires leave only through the mouths.
     - serious
     - Each macro pair's channel is an exclusive fence during global placement for the cells
       at its macros' pins and their BIST comparators; the four accumulator channels hold the
       accumulator. The corridor between the phasor pairs is 100 um.
     - The global route before detailed routing, 0 edges over (run 24), and
       ``runs/l4_congestion.png``. Closed by the fences of commit 647e300 (run 21), with no
       overflow again in runs 22, 24 and 25.
   * - C2
     - Routed timing fell 0.58 ns below the clock-tree figure into the BIST comparator, whose
       cells stood in a channel and reached the logic north and south only round a macro.
     - serious
     - The comparators are fenced with their macros' read-data flops, and no foreign cell
       stands in a channel.
     - The stage table of run 24: routed before repair +0.399 ns, sign-off +0.295 ns setup and
       +0.113 ns hold; the repair stage takes 93 s. Closed by the same fences (run 21); sign-off's
       ``slack`` passed in runs 24 and 25.
   * - C3
     - One net broke the slew limit at sign-off: the repair stage's last round moved its gate
       and rerouted it round a macro after repairing on the earlier extraction.
     - moderate
     - The fences keep the gate out of the channel. The repair stage extracts its last round
       and repairs limits again while a pin is over, and fails after two rounds.
     - Sign-off's ``electrical`` 28 of 28 (run 24) and ``make l4-slew-compare``: the flow's
       final extraction equals sign-off's on the 80 rows. Closed by the limit rounds of commit
       c685cb2 (run 21); ``electrical`` passed in runs 24 and 25.
   * - C4
     - One net of lane 3's read path spanned 1,066 um.
     - minor
     - None: the far load was a scan input in lane 1, a step of the chain's order across both
       pairs, and no cell stood away from its lane.
     - ``make l4-lane-paths``, longest read-path net 565 um (run 24). Closed without a
       change: the cause was read in run 21.
   * - C5
     - ``drc`` was not run after the pending rows were added, and the kit's own deck not on
       the grade's GDS.
     - minor
     - Run again; TM2.c stays the ``tool:`` row. The kit's deck also reports
       ``metal1_pin_Offgrid`` inside the SRAM macros' own layout, which sign-off does not judge.
     - Sign-off's ``drc`` (run 24), ``make l4-kit-drc`` (run 22's GDS, the same layout).
       Closed by those two runs; ``drc`` of runs 24 and 25 is open on TM2.c alone, and the kit's
       deck was not run again on run 25's GDS.
   * - C6
     - The lane regions were sized from an estimate of each lane's area.
     - minor
     - Measured with the units kept: the lanes are 0.7 to 1.2% larger, which fills the regions
       to 72.4% at most, so they stay.
     - ``make l4-unit-compare``, ``doc/tables/l4_units_kept.rst``. Closed by that measurement
       (run 21's working checkout) without a change to the regions.
   * - C7
     - In the shift mode the port budgets of ``scan_in[7]`` and ``scan_out[7]`` took a
       reference register that the functional inputs' case analysis, sourced after them, cuts
       from its clock in the timer's reading of a synthesized clock gate.
     - moderate
     - The grade's shift mode (``l4/constraints/shift.sdc``) holds the functional inputs
       before the budgets. The 15 registers behind that gate stay untimed in shift.
     - Sign-off's ``sdc`` 31 of 31 (run 24); their shift paths timed with the holds lifted,
       +0.143 ns hold at fast (run 22's layout). Closed by commit 915cedf for the budgets
       (``sdc`` passed in runs 24 and 25); the registers without a clock in shift stay a listed
       weakness.

Constraint revision 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~

R1 is a finding on the released constraints of 1.0, 1.1 and 1.0-L4, read from the endpoint
tables of run 25's sign-off. Releases 1.0.1, 1.1.1 and 1.0.1-L4 correct it with the layouts as
released. Run 26 is in ``runs/012_release_1_0_1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - In ``shift``, 15 registers of ``u_host_cdc`` (``fabric_addr[15:2]``, ``fabric_write``)
       have no clock in sign-off's timing, in all three configurations. The mode held the
       functional inputs at 0 by case analysis. That put the enable of the synthesized clock
       gates ``clockgate$_1`` to ``clockgate$_3`` at 0, and the sign-off timer reads such a gate
       as closed although ``scan_en`` opens it through ``SCE``. Their scan paths were timed in no
       sign-off, sign-off's ``constrained`` check did not flag them, and the shift SDC views
       handed the hole to the chip.
     - serious
     - One shift mode for the three releases (``revision/shift.sdc``): case analysis on
       ``scan_en`` and ``test_mode`` alone, and the functional inputs held by a bound of half a
       shift period with no hold relation. The grade's shift model is written from constraints
       without the constant. The netlist was right: the scan flush passes with every functional
       input at 0, so the layouts stay.
     - ``make register-clocks`` on each final layout, in every mode at slow and fast. It failed
       on the old shift mode with the 15 registers and three gates named, and passes on the new
       one. ``make scan-flush-held`` and ``make l4-scan-flush-held`` pass. In sign-off's
       ``slack`` (run 26), 38 hold paths into and out of the 15 are timed, the worst
       +0.174 ns at fast for 1.0.1. CI runs the check on the placed databases.

Area-recovered grade
~~~~~~~~~~~~~~~~~~~~

A1 to A5 were found in the plan of the area-recovered grade ``fringe_tracker_l4a``, read against
the requirements, the grade's locked limits and the released RTL of the lanes, estimator and
loop. The first pass is run 27 (``runs/013_area_recovery.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A1
     - Sharing the lanes' power squarers across lanes. All four lanes finish their trials in the
       same 8 cycles and the next baseline overwrites the sums 8 cycles later, so one squarer
       would need 864 holding flops (about 42,000 um2) to reach the sums in time.
     - serious
     - Every candidate is costed with its holding registers and operand muxes against its
       deadline (8 cycles for lane sums, 512 per baseline for the estimator and the projection,
       the tail's spare cycles only for the last baseline and the Kalman update). Cross-lane
       sharing of the squarers and trial-major sums were rejected on that count. The power
       keeps one squarer a lane and merges its I and Q terms instead.
     - The recovery list and the area per step in run 27; the locked bench (``bench`` 17 of
       17) and the workload's tail of 117 cycles. Closed for this pass.
   * - A2
     - An edit of ``rtl/`` or ``tools/`` would re-synthesize the three releases and move their
       views' header commits, so that ``rebuilt`` fails for each.
     - serious
     - The derivative's RTL is five patches in ``l4a/rtl/`` applied to a copy in
       ``build/l4a/src/``, and its settings are added to a copy of the grade's flow. Nothing of
       ``rtl/``, ``flow/``, ``constraints/`` or ``tools/`` changed.
     - The view header commits stay 5893317, 0e540e2 and d888d91 (``make -pn``). Run 28, one ``make
       signoff`` in a clean clone of c43ca6a, rebuilt the three releases with their released
       ``final.def`` sums and ``rebuilt`` passing, each whole sign-off open on TM2.c alone. Run 29, ``make
       signoff-releases`` in a clean clone of ed8a2d0, did so again after the header fix of
       A6. Closed for the releases.
   * - A3
     - A step accepted at placed setup above zero can fail at sign-off, since the grade lost
       0.22 to 0.47 ns from placement to final, and the candidates sit on tight paths.
     - moderate
     - A step is kept at +0.5 ns placed or better, pre-adders sit ahead of the operand
       registers, shared operands are registered after their mux, and no area recipe was
       applied. A CORDIC patch and the area and high-effort synthesis recipes were rejected on
       estimated or placed setup.
     - Placed setup per cumulative step at the grade's outline (run 27): +0.612, +0.539,
       +0.314, +0.519, +0.680, +0.516 ns, and +0.613 ns at the derivative's outline; final
       +0.291 ns at slow after the ECO. Step 2 missed the bar on the loop's projection, which
       it does not touch, and is kept; this is listed in the run record as a deviation.
   * - A4
     - Copying the grade's die goal would fail a die about 156,000 um2 smaller, and narrower
       channels bring back the overflow of runs 18 and 21.
     - moderate
     - No die goal in the derivative's limits until its die is locked. The outline comes from
       the grid rule (``scripts/outline.py``), and the channel and corridor widths are the
       grade's.
     - ``make l4a-check-layout`` holds 1,909.44 x 1,364.58 um. The lock now holds the die as a
       goal of 2,596,000 to 2,616,000 um2 (2,605,584 um2). Run 27's global-route stage ends with
       no overflow, and the detail-route stage's global route with one Metal2 edge one track
       over the adjusted capacity and none over the real tracks, at a macro's pins beside a
       strap (``runs/014_release_1_0_l4a.rst``). Closed with run 31's whole sign-off.
   * - A5
     - Every bench case drives phasors of amplitude 2047, so an undersized intermediate of the
       three-multiplier form (k3 reaching 2^27) would pass the locked bench.
     - serious
     - The widths and their bounds are in the specification (section Area-recovered grade). A
       full-range case (``tests/cases/make_full_range.py``, ``+case=full_range``) drives
       phasor parts of -2,048 against inputs at full scale.
     - The full-range case passes on the grade's and the derivative's RTL and fails on a 27-bit
       ``product_ii`` and a 28-bit ``product_k3``, which the whole locked bench passes.
       ``make l4a-proofs`` proves the product (patch 10) and the power (patch 11) equal to the
       released lane's for every input value, as range conditions and polynomial identities
       over the lane's own RTL, and catches a 28-bit ``product_k3`` and an 18-bit
       ``high_low_sum``. The equivalence checker gave no answer on these blocks, so the proof
       runs on open tools. The same target proves the loop with the shared projection adder
       (patch 30) equal to the released loop register by register (2,071 pairs), and catches
       two mutants of the adder's select. Since run 32 it also proves the unwrap of patch 20
       (the released unwrap equal to an unrolled copy of its 14 steps over the integers, and
       the patched sequence equal to that copy after the step counter's invariant) and the
       table path of patch 12 (equal to the path before the patch from a reset, in the
       equivalence checker), and refutes a swapped step of the copy, a swapped step of the RTL
       and write data loaded on the wrong condition (``l4a/proofs/README.rst``). The unwrap's
       link assumes the configuration and the winner hold for its 15 cycles, as the host and
       the search guarantee. Closed.
   * - A6
     - The views' header commit was the last commit of whole folders (``rtl``, ``constraints``,
       ``flow``, ``tools`` and the grade's), so a new file that no release reads, such as an
       equivalence job in ``tools/``, moved the header of every release and failed ``rebuilt``.
       This kept the proofs of patches 12 and 20 out of the repository (A2, A5).
     - serious
     - Each released configuration's header is the commit pinned for it in
       ``releases/sources.toml``, with the files, folders, Makefile lines and wildcard folders
       that its layout and views read. ``scripts/release_sources.py`` holds the working tree to
       them (``make check-release-sources``, the first step of ``make signoff-releases``), and a
       changed byte in a read file turns the header into "with changed sources". The final
       timing of 1.0.1, 1.1.1 and 1.0.1-L4 now reads the revised shift mode
       (``revision/final_timing.mk``).
     - Run 30, a clean clone of ed8a2d0 on run 28's build: with a file added under ``tools/``
       and committed, every release passed the check, the views of 1.0, 1.1, 1.0-L4 and the
       revised views rebuilt from the final databases passed ``rebuilt`` (7 of 7, 5 of 5, 10 of 10) with
       the released ``final.def`` sums; one changed byte in ``flow/cts.tcl`` failed the check
       for 1.0, 1.1 and 1.0-L4 and marked all six headers. Closed.
