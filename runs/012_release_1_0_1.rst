Release 1.0.1, 1.1.1 and 1.0.1-L4
=================================

Releases 1.0.1, 1.1.1 and 1.0.1-L4 revise the constraints of releases 1.0, 1.1 and 1.0-L4. The
layouts are those released. The shift mode of all three was wrong: it held the functional
inputs at 0 by case analysis, and in sign-off's timer that constant took the clock away from
15 registers of ``u_host_cdc``. The three releases now read one shift mode
(``revision/shift.sdc``). The shift SDC view of each configuration, and the grade's shift
Liberty model of each corner, are written again. Every other view and every layout file is
unchanged. ``revision/README.rst`` lists the files.

The finding
-----------

Run 25's sign-off of 1.0, 1.1 and 1.0-L4 gave, in its ``shift`` endpoint tables (``sta.tsv``),
15 registers whose clock pin had no arrival at any corner:
``u_host_cdc.fabric_addr[15:2]`` and ``u_host_cdc.fabric_write``. No check had failed.

Cause, in the netlist
~~~~~~~~~~~~~~~~~~~~~

``make register-clocks`` reports each clock gate and what drives its pins, behind buffers.
These are the pins of the three gates in front of the 15 registers, in the final netlists
(run 26, identical to run 25's):

.. list-table::
   :header-rows: 1

   * - configuration
     - instances (cell)
     - ``GATE``
     - ``SCE``
     - ``CLK``
     - registers behind
   * - 1.0, 1.1
     - ``clockgate$_1``, ``clockgate$_2``, ``clockgate$_3`` (``sg13g2_slgcp_1``, inferred by
       synthesis)
     - ``_35270_/X`` (``sg13g2_and3_2``), the AHB request's decode
     - port ``scan_en``, through buffers only
     - ``clk_fabric``
     - 5 each, 15 in all
   * - 1.0-L4
     - the same three names and cell
     - ``_047126_/X`` (``sg13g2_and3_2``)
     - port ``scan_en``, through buffers only
     - ``clk_fabric``
     - 5 each, 15 in all

So ``SCE`` reaches ``scan_en`` through the netlist, not a tie. The thirteen gates of the TAP
(``clockgate$_4`` to ``clockgate$_16``, on ``tck``) have ``SCE`` tied low, and the TAP's flops
are on no chain. Every other gate has ``SCE`` from ``scan_en``: in 1.0 and 1.1 the 32 gates of the
RTL and the three above (35), in the grade 40 and the three (43).

In the old shift mode, case analysis held every stream, correction and AHB input at 0. The
``and3`` then gave ``GATE`` 0 while ``SCE`` was 1.

Simulation of a shift
~~~~~~~~~~~~~~~~~~~~~

The gate-level bench's scan flush takes ``+held_low``, which holds every functional input at 0
through the flush: ``ahb_hsize``, ``m_axis_tready`` and ``ahb_hready`` too, which the plain flush
holds at 2, 1 and the block's own ``ahb_hreadyout``. These are the values that the old shift
mode gave them. On the final netlists (run 26):

- 1.0 (``make scan-flush-held``): ``GATE SCAN PASS final.v: 8 chains, 7381 flops, lengths 1040
  1040 1041 1040 1041 1040 1041 98, 1169 shifts, every functional input held at 0``
- 1.0-L4 (``make l4-scan-flush-held``): ``GATE SCAN PASS final.v: 8 chains, 8480 flops,
  lengths 1197 1197 1198 1197 1198 1197 1198 98, 1326 shifts, every functional input held at 0``

The 15 registers are on chain 7, the 98 flops on ``clk_fabric``: 83 that sign-off clocked and
the 15. The flush passes a walking one and a 0011 pattern through each chain and checks every
bit at ``scan_out``. A flop that missed a shift edge would break its chain's pattern. The 15
registers therefore shift, the netlist is right, and the fault is in the constraints. The
layouts stay.

Why the timer read the gate as closed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's Liberty for ``sg13g2_slgcp_1`` (slow corner) gives ``GCLK`` the state function
``CLK * int_GATE``. Its state table sets the internal enable ``int_GATE`` to H while ``CLK``
is low and ``GATE`` or ``SCE`` is H. With ``SCE`` at 1, the gate passes the clock.

``make gate-reading`` reads one gate in front of one flop in each timer. The sign-off timer is
OpenROAD 26Q2, which sign-off runs for its timing. The layout tool's timer is listed in
``tools/README.rst``:

.. list-table::
   :header-rows: 1

   * - ``GATE``
     - ``SCE``
     - sign-off timer: ``GCLK``, flop
     - layout tool's timer: ``GCLK``, flop
   * - 0
     - 0
     - 0, no clock
     - 0, no clock
   * - 0
     - 1
     - **0, no clock**
     - X, clocked
   * - 1
     - 0
     - X, clocked
     - X, clocked
   * - 1
     - 1
     - X, clocked
     - X, clocked
   * - X
     - 1
     - X, clocked
     - X, clocked
   * - 0
     - X
     - **0, no clock**
     - X, clocked

The sign-off timer reads ``GCLK`` as constant 0 whenever ``GATE`` is 0, whatever ``SCE``. That
is the timer's reading of the cell, not the cell. It also explains why the fault stayed hidden:

- The layout tool's timer reads the gate as open, so the flow's own timing (``make
  final-timing``) clocked the 15 registers.
- Sign-off's ``constrained`` check runs ``check_setup``, which does not report a register whose
  clock pin is constant.

The constraints must therefore not depend on the reading: the revised mode puts no constant on
any clock gate's enable.

The fix
-------

``revision/shift.sdc`` is the one shift mode of 1.0.1, 1.1.1 and 1.0.1-L4:

- case analysis on ``scan_en`` and ``test_mode`` (both 1) and nothing else. Both stand before the
  port budgets, so the reference register that the budgets take cannot lose its clock later,
  which keeps run 22's fix of the grade's ``scan_in[7]`` and ``scan_out[7]`` budgets;
- the scan, test, TAP and reset pins as in 1.0's shift mode;
- the stream, correction and AHB inputs held by a bound instead of a constant:
  ``set_max_delay 25 -ignore_clock_latency -from`` them and ``set_false_path -hold -from`` them.
  They carry no input delay, because the locked limits give them no budget in ``shift``. A first
  try that gave them the functional budgets failed sign-off's ``sdc`` ("no [[timing.port]] gives
  input_ns"), and a second with no delay and no bound failed ``constrained`` ("100 inputs have no
  set_input_delay"). The resets already use this form, and the hold false path carries its proof
  in the SDC's comment: the inputs do not move while the clocks run. Besides, with ``scan_en`` at
  1, every scan flop takes its scan input and every clock gate is open through ``SCE``, so no flop
  captures them;
- the functional outputs with their bound of half a shift period, as before.

``revision/model_shift.sdc`` writes the grade's shift model again, without the constant: the
functional inputs carry their functional budgets against the 50 ns clocks and get their arcs.
The view check now holds only ``test_mode`` in the shift model.

``func`` and ``mbist`` were checked for the same effect, at slow and fast on each final layout.
Their case analysis (``scan_en``, ``test_mode`` and ``scan_in`` at 0) puts no constant on any
clock gate's enable, and every register has its clock, the TAP's on ``tck`` and the spares and
the macros on ``clk_core``.

``constraints/shift.sdc`` and ``l4/constraints/shift.sdc`` stay, unread by sign-off, for two
reasons. The layout stages' checksums take in every file of ``constraints/``, and the views'
header commit follows ``constraints/`` and ``l4/``. Editing either would change the header of
every view, so no view would keep its released checksum (``revision/README.rst``).

The check that stands in
------------------------

``make register-clocks`` (``eco-`` and ``l4-register-clocks`` for 1.1 and the grade) counts the
registers of a final layout by clock in ``func``, ``mbist`` and ``shift`` at slow and fast. It
runs in the sign-off timer, six sessions of one thread side by side. It fails on a register
with a constant or no clock in a mode that runs it (in ``shift``, every register but the TAP's,
the spares and the macros) and on a constant clock-gate enable. It was seen to fail on the old
shift modes:

- 1.0's (``make register-clocks REGISTER_CLOCKS_SHIFT=constraints/shift.sdc``): ``REGISTER CLOCKS
  shift slow FAIL, 18 faults`` and the same at fast. It named the 15 registers with
  ``constant 0`` at their clock pin, and ``clockgate$_1`` to ``_3`` with ``enable at constant 0,
  test enable 1, 5 registers behind``. ``func`` and ``mbist`` passed.
- 1.1's: the same 18 faults at each corner.
- 1.0-L4's (``REGISTER_CLOCKS_SHIFT=l4/constraints/shift.sdc``): the same 15 registers and three
  gates.

On the revised mode, every session passes for the three layouts (run 26). In ``shift``:

.. list-table::
   :header-rows: 1

   * - registers in ``shift`` (slow and fast alike)
     - 1.0.1, 1.1.1
     - 1.0.1-L4
   * - scan flops on ``clk_core``
     - 7,283
     - 8,382
   * - scan flops on ``clk_fabric``
     - 98 (83 before the revision)
     - 98 (83 before)
   * - SRAM macros on ``clk_core``
     - 13
     - 13
   * - TAP flops on ``tck``
     - 137
     - 137
   * - spare flops on ``clk_core``, each named in the report
     - 125
     - 162
   * - constant or no clock
     - 0 (15 before)
     - 0 (15 before)

CI runs the check on the placed databases of 1.0 and of the grade (``register-clocks-placed``,
``l4-register-clocks-placed``), where the spares are not placed yet.

Run 26: the release run
-----------------------

Run 26 built commit 6e30a85 in a clean clone beside the locked limits, with an empty build
folder, and ran ``make signoff`` once. That target runs the three configurations in turn. For
each, it builds the layout and the views, writes the revised views (``revision-views-*``),
runs the project's checks with the register check, then the whole sign-off and the run at the
release bars (``--release``), one sign-off at a time.

.. list-table::
   :header-rows: 1

   * - configuration
     - whole sign-off
     - ``--release``
   * - ``fringe_tracker`` (1.0.1)
     - ``SIGNOFF OPEN``, 31 passed, ``drc`` open on TM2.c (the ``tool:`` row); ``rebuilt`` 7 of
       7, ``record`` 22 of 22, ``lock`` 3 of 3, ``faults`` 3 of 3
     - ``SIGNOFF FAIL``, 31 passed, ``drc`` failed on TM2.c alone
   * - ``fringe_tracker_eco1`` (1.1.1)
     - ``SIGNOFF OPEN``, 32 passed, ``drc`` open on TM2.c; ``rebuilt`` 5 of 5, ``record`` 22 of
       22, ``lock`` 2 of 2, ``faults`` 9 of 9
     - ``SIGNOFF FAIL``, 32 passed, ``drc`` failed on TM2.c alone
   * - ``fringe_tracker_l4`` (1.0.1-L4)
     - ``SIGNOFF OPEN``, 31 passed, ``drc`` open on TM2.c; ``rebuilt`` 10 of 10, ``record`` 22
       of 22, ``lock`` 3 of 3, ``faults`` 3 of 3
     - ``SIGNOFF FAIL``, 31 passed, ``drc`` failed on TM2.c alone

Every project check in it passed for each configuration:

- the final timing of each mode at slow and fast (with the released shift mode, see below);
- the layout, TopMetal2 and ``tdo`` checks;
- the view check of the committed views;
- the scan order and the scan flush;
- the unknown-output check and the memory BIST on the final netlist;
- the register check (``REGISTER CLOCKS ... PASS`` in the three modes at slow and fast).

``make signoff`` took 161 minutes on eight threads and exits with an error: a run at the
release bars allows nothing open, and TM2.c is open in each configuration. The pass times are
wall times, beside CI's run of commit 9f40b07 for 14 of those minutes.

The last lines of the six runs in the log of ``make signoff`` (the open row's reason cut
short)::

    OPEN  drc          3 of 4 items passed, 1424 s
    SIGNOFF OPEN fringe_tracker (not signed off): 31 passed; open: drc; not applicable: frozen, levels
    FAIL  drc          3 of 4 items passed, 795 s
    SIGNOFF FAIL fringe_tracker (not signed off): 31 passed; failed: drc; not applicable: frozen, levels
    OPEN  drc          3 of 4 items passed, 1573 s
    SIGNOFF OPEN fringe_tracker_eco1 (not signed off): 32 passed; open: drc; not applicable: levels
    FAIL  drc          3 of 4 items passed, 1004 s
    SIGNOFF FAIL fringe_tracker_eco1 (not signed off): 32 passed; failed: drc; not applicable: levels
    OPEN  drc          3 of 4 items passed, 2065 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
            at (993.60, 708.75) in fringe_tracker [open: tool: ...]
    SIGNOFF OPEN fringe_tracker_l4 (not signed off): 31 passed; open: drc; not applicable: frozen, levels
    FAIL  drc          3 of 4 items passed, 1190 s
    SIGNOFF FAIL fringe_tracker_l4 (not signed off): 31 passed; failed: drc; not applicable: frozen, levels
    make signoff: 157 minutes after the GDS and views of 1.0

The register check in the same log, for each layout::

    REGISTER CLOCKS func slow PASS
    REGISTER CLOCKS func fast PASS
    REGISTER CLOCKS mbist slow PASS
    REGISTER CLOCKS mbist fast PASS
    REGISTER CLOCKS shift slow PASS
    REGISTER CLOCKS shift fast PASS

``runs/signoff.csv`` took the new shift mode's figures before the run, from ``signoff run
--only timing --record`` on each configuration. Against run 25 the shift mode changes them
thus:

- ``exceptions``: 22 to 23;
- ``excepted_endpoints``: 2,667 to 3,203 (3,015 to 3,551 for the grade), the paths from the
  held inputs under their bound;
- ``timed_endpoints``: 51,006 to 51,106 (58,089 to 58,192), the endpoints behind the three gates
  and the gates' enables.

Every other figure of the record is unchanged, and ``record`` passed 22 of 22 in each whole run.

Shift timing, from sign-off's own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack of the ``shift`` mode in run 26's whole sign-off (ns). The last column is the worst
hold among the paths that end at or start from one of the 15 registers, from sign-off's
endpoint table (``sta.tsv``), which lists the worst path of every endpoint. None of these paths
was timed in run 25.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup slow
     - hold slow
     - setup fast
     - hold fast
     - through the 15 (hold, fast)
   * - 1.0.1
     - +21.343
     - +0.337
     - +23.478
     - +0.109
     - +0.174, 38 paths; ``fabric_wdata[0]`` to ``fabric_write``'s scan input (+0.541 at slow)
   * - 1.1.1
     - +21.343
     - +0.337
     - +23.478
     - +0.109
     - the same as 1.0.1
   * - 1.0.1-L4
     - +19.678
     - +0.339
     - +22.717
     - +0.113
     - +0.143, 41 paths; ``u_irq_sync.sync_out`` to ``fabric_addr[6]``'s scan input (+0.450
       at slow)

The mode's worst figures are those of run 25. They lie on the TAP's registers and the scan
inputs, not on the 15. The setup paths from the held AHB inputs to the 15 registers' data pins
are timed against the 25 ns bound, with 24.56 ns or more left at fast (1.0.1). The functional
modes and the main figures are unchanged: setup +0.434 ns and hold +0.109 ns for 1.0.1 and
1.1.1, and +0.295 and +0.113 ns for 1.0.1-L4.

Views
-----

The revised views: each built file in run 26 equals its committed copy (sign-off's
``rebuilt``), and its first line names ``make revision-views`` and commit 772aec3, the last that
changed ``revision/``'s sources.

.. list-table::
   :header-rows: 1

   * - view (run 26)
     - bytes
     - SHA-256
     - released file (bytes, SHA-256)
   * - ``views/fringe_tracker_shift.sdc`` (1.0.1)
     - 50,697
     - a766538fe16ff5c34a90732dbe39bff6dcc5a4b8664f1ca01cad2c2b666be0ab
     - 1.0: 47,299, 90f2d5d30da7a2cc...
   * - ``views/eco1/fringe_tracker_shift.sdc`` (1.1.1)
     - 50,697
     - a766538fe16ff5c34a90732dbe39bff6dcc5a4b8664f1ca01cad2c2b666be0ab
     - 1.1 took 1.0's
   * - ``views/l4/fringe_tracker_shift.sdc``
     - 50,909
     - 9ab569484642dd2e23ba3dd27d1e037019d05dfe894ce6a76086e1f0c70ce019
     - 47,514, c8b1b8a11d68cf74...
   * - ``views/l4/fringe_tracker_shift_slow.lib``
     - 680,960
     - 89dcfe9780782c7204a5be4ea03a132c00f83d1f03a5a89329ec828a52fc9dd8
     - 314,173, c931a4eea9d0397f...
   * - ``views/l4/fringe_tracker_shift_typ.lib``
     - 690,555
     - b1d4d0424cabc16ac8bcb54c4e5d5aa5c394b452781912a1066a58b040d2d6dd
     - 324,221, 27f6fa744fb9e247...
   * - ``views/l4/fringe_tracker_shift_fast.lib``
     - 693,610
     - 248a17f9590e4584e8e8997b5f43f02833972629093943ac2375c747940f8026
     - 326,746, eece7159bd89e7cd...

1.1.1's shift SDC equals 1.0.1's byte for byte. The grade's shift models grew because the
stream, correction and AHB inputs now have their setup and hold arcs. ``make l4-check-views``
reads the models with ``test_mode`` alone held, and passes.

The unchanged files, built in run 26, against the released sums (``008_release_1_0.rst``,
``009_release_1_1.rst``, ``011_release_1_0_l4.rst``):

.. list-table::
   :header-rows: 1

   * - file
     - 1.0.1 (= 1.0)
     - 1.1.1 (= 1.1)
     - 1.0.1-L4 (= 1.0-L4)
   * - ``final.def``
     - be31c3ea...d296667
     - 4400148c...d5f7c594
     - a7f93076...53c580217
   * - final netlist
     - f83bf144...ffd50604f
     - 2c5bd5e0...a17811f1
     - 261845b9...d6ad59d9a
   * - LEF
     - 65718390...ea373b671
     - e0e0a895...07641fdb4
     - 42157705...bdf83b
   * - Liberty slow, typ, fast (the grade's ``func`` models)
     - 3e6f8e42..., fb5bad12..., 4d93d109...
     - 3a7c598a..., 4f30a2ac..., 543c7a36...
     - 1a79c4a1..., 72f415c8..., 091e6cdd...
   * - ``func`` and ``mbist`` SDC
     - f8264064...b93a95d40
     - (1.0's)
     - 82daa8f5...5eb00286
   * - scan order
     - 2eb01550...
     - (1.0's)
     - 916fc8e6...
   * - GDS without its dates (``scripts/gds_sum.py``)
     - b82d4bf8...609d4bc6
     - 407aba05...36fe71f5
     - fc2bb528...bbd55ebd

Each equals the released file's sum. The GDS and the SPEF files carry the writer's dates, so
their whole-file sums change with every build: run 26's GDS files have other sums than the
released ones. ``scripts/gds_sum.py`` sums the GDS with the date words of its library and
structure records set to zero. Run 26's three GDS files give the same undated sums as run 25's,
and 1.0's also as an earlier build of 1.0 kept on this machine. The SPEF files were not compared.

CI
--

CI runs the register check on the placed databases of 1.0 and of the grade. On a clean clone of
commit 9f40b07 with an empty home folder, beside run 26, its 25 steps passed in 14.0 minutes; the
README gives each step's time.

What was not run, and what stays open
-------------------------------------

- TM2.c stays the ``tool:`` row of each configuration: sign-off 1.6d reads it as failed in run 26
  too, so no release run can pass.
- ``make final-timing`` (and ``eco-`` and ``l4-final-timing``) still reads the shift mode of 1.0,
  1.1 and 1.0-L4, since its script takes each mode from ``constraints/`` and the flow's files stay
  as released. The revised mode is timed by sign-off and counted by the register check alone.
- The register check reads the sign-off timer only. The layout tool's timer reads the gate as
  open, so the flow's own reports would not have shown the fault.
- The shift models keep ``scan_en``'s arcs, which the shift SDC holds at 1. Capture is no mode
  of the block's sign-off. The integration notes' section Shift constraints says how the chip
  times it, and that no mode times hold between ``clk_core`` and ``clk_fabric``.
- Capture and stuck-at coverage were not simulated. The kit's own DRC deck was not run on run 26's
  GDS (it last ran on run 22's), nor was the Magic deck.
- The request synchronizer's mutant (97 in this draw, ``u_request_sync.sync_out`` never reset)
  still survives.
