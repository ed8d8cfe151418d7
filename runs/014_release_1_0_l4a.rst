Release 1.0-L4A
===============

Release 1.0-L4A is the area-recovered grade ``fringe_tracker_l4a``: the four-lane grade's
function, ports, register map, macros, modes and budgets, with five RTL patches that rebuild its
arithmetic for 12.7% less synthesized cell area on a die of 1,909.44 x 1,364.58 um
(*fringe_tracker specification*, section Area-recovered grade). Its RTL is the freeze of commit
4dc4a6a, and its layout is run 27's (``runs/013_area_recovery.rst``), which nothing in this
record changed. This record covers the lock of its die, the release identity that let its
proofs into the repository, the proofs of patches 12 and 20, the closure figures of run 27 read
again, the hand-off views and integration notes, and the release runs.

The locked limits now hold the derivative's die as a goal, 2,596,000 to 2,616,000 um2. Its
outline, 1,909.44 x 1,364.58 um, gives 2,605,584 um2. ``make l4a-check-layout`` still holds
the outline itself.

Release identity
----------------

Each release's views carry in their first line the commit that they were built from, and
sign-off's ``rebuilt`` check compares the line with the rest. Up to now the Makefile took that
commit from the last change of whole folders (``VIEW_SOURCES`` and ``L4_VIEW_SOURCES``), so a
file added under ``tools/`` or ``rtl/`` moved the header of every release, even where no release
reads it. An equivalence job of the derivative, which the tools rule puts in ``tools/``, would
therefore have failed ``rebuilt`` for 1.0.1, 1.1.1 and 1.0.1-L4 (review finding A6). That is why
the proofs of patches 12 and 20 were left out of the first pass.

The header now comes from ``releases/sources.toml``, which pins each configuration's commit and
lists what its layout and views read:

.. list-table::
   :header-rows: 1

   * - configuration
     - commit
     - read as at that commit
   * - 1.0
     - 5893317
     - every file of ``rtl/``, ``constraints/``, ``flow/`` and ``tools/`` but the documents; the
       Makefile from its top to ``RTL_FILES`` and from ``# FLOW`` to ``# CHECKS``; no new
       ``rtl/*.sv`` or ``constraints/*.sdc``
   * - 1.1
     - 0e540e2
     - 1.0's, and ``eco/layout.tcl``, ``eco/fill.drc``, ``eco/rtl.patch``, ``eco/eco.mk`` to
       its checks, no new ``eco/*.patch``
   * - 1.0-L4
     - d888d91
     - 1.0's, and ``l4/flow/``, ``l4/constraints/``, ``l4/l4.mk``, ``l4/views.mk``,
       ``scripts/unit_area.py``
   * - revision
     - 772aec3
     - the four files of ``revision/`` that the revised views read, on top of each release's own
   * - 1.0-L4A
     - 45d9282
     - 1.0-L4's, and ``l4a/rtl/``, ``l4a/flow/``, ``l4a/views.mk``, ``l4a/l4a.mk`` to its area
       tables, ``revision/shift.sdc`` and ``revision/model_shift.sdc``, no new patch

``scripts/release_sources.py`` compares the working tree with it, file by file against the
commit's blobs and range by range against the commit's text. ``make check-release-sources``
lists each configuration and fails on a difference, and it is the first step of ``make
signoff-releases``. The Makefile asks the script for the headers (``releases/releases.mk``): a
configuration that differs gets "with changed sources" after its commit, and one whose history
git cannot read gets "unchecked", so its views can never equal the committed ones. The headers
of 1.0, 1.1, 1.0-L4 and the revised views came out as before: 5893317, 0e540e2, d888d91 and
772aec3.

Run 30 checked both sides in a clean clone of commit ed8a2d0, on run 28's build of the three
releases:

- With a file added under ``tools/`` and committed, every configuration passed the check and
  the headers stayed. We deleted the views of 1.0, 1.1 and 1.0-L4 and the revised views with
  their stamps and built them again from the final databases (115 s on four threads). Sign-off's
  ``rebuilt`` passed 7 of 7 for 1.0.1, 5 of 5 for 1.1.1 and 10 of 10 for 1.0.1-L4, and the
  ``final.def`` files kept their released sums (``be31c3ea...d296667``, ``4400148c...d5f7c594``,
  ``a7f93076...53c580217``).
- With one byte changed in a comment of ``flow/cts.tcl``, the check failed::

      RELEASE SOURCES FAIL 1.0: 1 differences
          changed flow/cts.tcl

  and so did 1.1, 1.0-L4 and 1.0-L4A, and all six headers read "with changed sources". With
  the byte restored, the check passed again.

The derivative's views were then written at the commit that its entry pins, 45d9282, and are
committed in ``views/l4a/``.

Final timing of the revised releases
------------------------------------

``make final-timing`` and its ECO and grade twins time the shift mode of 1.0, 1.1 and 1.0-L4 as
first released. ``revision/final_timing.mk`` runs the same script on each layout as released in
a folder of links whose ``constraints/shift.sdc`` is the revision's, and the sign-off steps of
1.0.1, 1.1.1 and 1.0.1-L4 take these reports instead. No layout file or view changed. In run 29
the reports' worst figures equal those of the withdrawn mode line for line:

.. list-table::
   :header-rows: 1

   * - release
     - shift setup slow / fast (ns)
     - shift hold slow / fast (ns)
   * - 1.0.1 and 1.1.1
     - +21.344 / +23.479
     - +0.337 / +0.109
   * - 1.0.1-L4
     - +19.678 / +22.717
     - +0.339 / +0.113

The revision's difference lies in which registers have a clock, which ``make register-clocks``
counts, not in the worst path. The withdrawn files keep their first lines: a changed byte in
``constraints/shift.sdc`` would fail 1.0's check and rerun its layout from synthesis, so
``revision/README.rst`` says which files are withdrawn instead.
Proofs of patches 12 and 20
---------------------------

With the headers pinned, the equivalence jobs could stand in ``tools/`` (``tools/l4a.mk`` and
two job files), and ``make l4a-proofs`` now covers all five patches (``l4a/proofs/README.rst``).
Run 32 ran it in the working checkout of commit 46aa81a with the new scripts: every proof passed
and every mutant was refuted, in 81 s.

- Patch 20, the byte-serial unwrap. The equivalence checker was given the released unwrap
  against an unrolled copy of the 14 steps and ended without an answer (exit 2, 24 compare
  points undecided after 600 s), also with the golden read as words. The copy is written at
  build time from a table of the steps, and z3 proves it equal to the released unwrap over the
  integers: 44 obligations with four cut points, and 64 random vectors equal in the Yosys
  evaluator. The patched RTL is tied to the copy in two steps: the step counter's invariant by
  k-induction from reset (sby with yices), then 17 cycles of a harness from a start to the
  estimate, unrolled into one AIG and proven in yosys-abc. The link assumes that the
  configuration, the baseline and the winner hold during the 15 cycles, as the host and the
  search guarantee.
- Patch 12, the table registers. The grade's copy with patches 10 and 11 is flattened with and
  without patch 12, and the equivalence checker proves the table path (every input pin of the
  phasor macros and the table response) equal from a one-cycle reset, with registers free.
  The derivative's ``ft_lane.sv`` and ``fringe_tracker.sv`` must equal the patched copy.

.. list-table::
   :header-rows: 1

   * - mutant
     - refuted by
   * - the unrolled copy with steps RECIP_LOW and RECIP_MID swapped
     - the arithmetic: ``point wavelengths4 equals whole_wavelengths: refuted in 0.4 s``
   * - the patched RTL with steps RECIP_MID and RECIP_HIGH swapped
     - the sequence: the estimate's assertion fails in cycle 16
   * - the phasor write data loaded on ``tbl_write``
     - the table path: the checker ends with exit 1 and names ``lane0_phasor_wdata[0]``

Run 31's ``make signoff-l4a`` ran at commit 874367b, before these proofs were committed, so its
``l4a-proofs`` step ran those of patches 10, 11 and 30 alone (all passed). Run 32 and CI stand
for the new ones.

Closure figures of run 27
-------------------------

Run 27's layout stands for the release: nothing in the derivative's RTL, flow or settings
changed after it. We read its congestion and its loss of setup again from its own databases and
reports, on copies, in the layout tool at four threads.

**Congestion.** The picture and the router agree, and the first-pass record quoted the wrong
one of two global routes. The global-route stage (``9_global_route.odb``, ``route.log``) ends
with no overflow on any layer. The detail-route stage routes globally once more from that
database, and this second route writes ``congestion.rpt`` and the guides that the picture and
the router read. Its last table gives Metal2 24.00% used with one edge over, and the router
adds that the edge exceeds the adjusted capacity by one track and has free tracks. The edge is the north side of the gcell at (532.8, 1,224.0) um, just south of
``u_accum.g_bank[2].u_bank.u_buffer1.u_macro``. Three Metal2 wires cross it to the macro's pins
``A_BM[40]``, ``A_DIN[39]``, ``A_BIST_DIN[39]`` and ``A_DOUT[40]`` at y = 1,239.97 um, and one
Metal4 wire. A VSS strap on TopMetal1 runs over x = 532.4 to 538.4 um, and its via stacks on the
Metal1 rails block 12 of the edge's 15 Metal2 tracks. The three free tracks carry the three
wires. The router's 20% reduction of Metal2 allows two, so the edge is one over the adjusted
capacity and none over the real tracks. The same route with no capacity reduction ends with no
overflow, and the detailed route has the three wires on the three tracks east of the strap, with
no violation (``route_drc.rpt`` empty). The script reproduces run 27's picture byte for byte
from run 27's files. It marks what the router's report lists, so it stays as it is. We made no
fix in the layout, since no track is short. Moving that strap's via stacks out of the rows in
front of the macro's pin edge would clear the mark, and its effect on the IR drop is unknown.

**Setup.** The placed worst and the final worst are different paths. Placed, the worst is
``u_loop.partial_high[30]`` at +0.613 ns, which ends at +1.291 ns after the route stage's repair
shortened its data path from 7.099 to 6.296 ns. The final worst, +0.291 ns, is the accumulator's
write data from ``u_accum.s3_data[18]`` to ``u_accum.g_bank[3].u_bank.macro_wdata[47]``, which
had +0.904 ns placed. That path lost 0.613 ns. Timing the same endpoint on each database at slow
with the flow's constraints and each stage's parasitics gives the flow's own figures back:

.. list-table::
   :header-rows: 1

   * - stage
     - slack (ns)
     - arrival / required (ns)
     - launch / capture clock (ns)
     - data (ns)
   * - placed, estimated wires, ideal clocks
     - +0.904
     - 6.824 / 7.728
     - 0 / 0
     - 6.824
   * - clock trees, estimated wires
     - +1.301
     - 8.284 / 9.585
     - 1.957 / 1.776
     - 6.327
   * - routed before the ECO stage, extracted
     - +0.763
     - 8.795 / 9.559
     - 1.952 / 1.755
     - 6.843
   * - final, extracted
     - +0.291
     - 9.263 / 9.554
     - 1.951 / 1.751
     - 7.311

The 0.613 ns divides as follows:

- clock, 0.142 ns: the launch flop sits behind ``u_pipeline_gate`` (1.951 ns) and the capture
  register behind bank 3's ``u_write_gate`` (1.751 ns), a skew of 0.201 ns less 0.059 ns of
  common path;
- the netlist's repairs, 0.196 ns, timed on the placement estimate in both netlists;
- wires, 0.291 ns from the estimate to the extraction on the final netlist. The route's detour
  costs 0.717 ns (the four long nets scaled to their half-perimeter give +1.009 ns), and the
  extracted resistance and capacitance per length, mostly on TopMetal1 and Metal5, give 0.426 ns
  back. Coupling is 0.555 ns of the path's delay as ground capacitance (+0.850 ns without it),
  and the pin-to-pin wire delay of the long nets is 0.099 ns in all;
- the setup time of the capture pin returns 0.017 ns.

The ECO stage alone took 0.472 ns (+0.763 to +0.291 ns). Its long-wire buffering puts
``max_length34340``, a ``sg13g2_buf_1``, at (409.9, 943.3) um on the straight line south of
bank 2's first macro, as the placement estimate sees it. The router takes its output round the
macro through the channel's east mouth, 845 um against 263 um, and it drives 0.128 pF instead
of 0.059 pF: 0.78 ns of delay, a 0.81 ns slew, and 0.99 ns in the next inverter. The ECO's
repair then brought the endpoint from -0.721 ns back to its margin of 0.3 ns and stopped there,
which is why the final slack sits at about +0.3 ns, as on the grade. Of the
ECO's 329 long-wire buffers, 85 drive a net routed more than 1.5 times its half-perimeter and
more than 200 um longer. On the same wires, a ``sg13g2_buf_4`` in place of the ``buf_1`` gives
this path +0.982 ns, and the design's worst becomes +0.307 ns at a BIST enable that also sits at
the repair's margin. No target asks for more than the margin, so the layout stays as it is. The
cause is listed with the fix it points to: buffering and sizing on the global-route estimate, or
a sizing pass on the extracted wires.

These figures come from copies of run 27's databases, and the detour and coupling figures from
edited copies of its parasitics. Neither the ECO's internal view of the path (the -0.721 ns)
nor the open timer was used to check them.
Views and integration notes
---------------------------

``make l4a-views`` writes the derivative's views with the grade's views script in its own tree,
from its final database. The Liberty models are the grade's two a corner, one for the
functional modes (``l4/constraints/model_func.sdc``) and one for shift
(``revision/model_shift.sdc``, as for 1.0.1-L4). The SDC of ``func`` and ``mbist`` are the
project's modes, and ``shift`` is the revision's. The ten LEF, Liberty and SDC files are
committed in ``views/l4a/`` with the header of commit 45d9282, and sign-off's ``rebuilt`` names
them. The netlist, GDS, SPEF and scan order stay built. Every view is written by one make, so
all of them carry one header, and the views script's line naming ``make l4-views`` is set to
``make l4a-views``.

``make l4a-check-views`` reads the committed views as the chip would: each Liberty model in its
own mode, the abstract's outline, pins and keep-out against the integration notes' section
Area-recovered grade and its pin table, and the twelve supply pins at their centres. It was
seen to fail twice on bad copies of the LEF::

    FAIL  LEF supply pins: VDD centres [(313.24, 1008.435), (323.24, 326.145), ...],
          not [(313.24, 326.145), (313.24, 1008.435), ...]
    FAIL  LEF outline: CLASS BLOCK, 1987.20 x 1417.50 um (die 1909.44 x 1364.58)

once with one VDD pin moved by 10 um and once with the grade's size. ``rebuilt`` failed 9 of 10
on a configuration pointed at the moved-pin copy. The check of 1.0's and the grade's views
passed unchanged beside it, and CI runs the derivative's.

The integration notes' section Area-recovered grade now stands as the grade's: outline and
keep-out, the strap rows and the twelve supply pins at this outline, every pin shape
(``doc/tables/l4a/pins.rst``), port budgets and the worst slack per group, power and IR drop
with the chip's share of the 2%, clocks, scan chains and BIST, the tail of 117 cycles, the views,
and a list of what differs from 1.0-L4 for a chip that takes one in place of the other. ``ID``
reads 0x46540100 and ``CAPS`` 0x00000804 in both, so software cannot tell them apart. The
tables come from run 27's layout and whole sign-off (``make l4a-notes-tables``).

Rejected candidates
-------------------

The first pass rejected eight candidates (``runs/013_area_recovery.rst``, section Recovery list).
Their figures come from uncommitted trials in the working checkout before run 27, whose files
were not kept, and no run number stands behind them. They were not measured again, since none
of them is in the release, and no figure of this record rests on them.

Run 29: the releases' part
--------------------------

Run 29 cloned commit ed8a2d0 beside the locked limits, with an empty build folder, and ran
``make signoff-releases`` on eight threads. Beside it ran the derivative's views for about ten
minutes at its start, the timing of copies of run 27's databases on four threads, and the
proofs' solvers on one or two cores. It took 182 minutes (178 after the GDS and views of 1.0). The release sources'
check passed first for every configuration. The three releases came out as released:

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

The last lines of ``make signoff-releases``::

    make signoff-releases: 178 minutes after the GDS and views of 1.0
    1.0.1    full           SIGNOFF OPEN
    1.0.1    release-full   SIGNOFF FAIL
    1.1.1    eco1           SIGNOFF OPEN
    1.1.1    release-eco1   SIGNOFF FAIL
    1.0.1-L4 l4             SIGNOFF OPEN
    1.0.1-L4 release-l4     SIGNOFF FAIL

and the open row, the same in all six runs::

    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    [open: tool: the kit's deck reads TopMetal2 at 0% global density ...]

The register check passed in every mode at slow and fast on the three final layouts. The final
timing of each release now reads the revised shift mode (`Final timing of the revised
releases`_).

Run 31: the derivative's part
-----------------------------

Run 31 cloned commit 874367b beside the locked limits, with an empty build folder, and ran
``make signoff-l4a`` on eight threads. Beside it ran the work on the new proofs, on one to four
cores, and run 32 (81 s).
It built the derivative from its patched RTL to the filled GDS and the views, ran the project's
checks, the proofs of that commit (patches 10, 11 and 30), the targeted mutants (27 of 30
caught, the three survivors equivalent), the whole sign-off and the run at the release bars. It
took 56 minutes. Its ``final.def`` has run 27's SHA-256 (``53203509...a7963064``), so the
layout of record is run 27's, built again from the RTL.

The whole sign-off ended::

    OPEN  drc          3 of 4 items passed, 1687 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
            at (954.72, 682.29) in fringe_tracker
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN fringe_tracker_l4a (not signed off): 31 passed; open: drc;
            not applicable: frozen, levels

with ``rebuilt`` 10 of 10 on the committed views, ``goals`` 6 of 6 with the locked die, and
``record`` 22 of 22 against run 27's rows of ``runs/signoff.csv``, which it gave again. The run
at the release bars ended ``SIGNOFF FAIL`` on TM2.c alone, with the same 31 checks passed, as
every release run does while that row stays open. The last lines of ``make signoff-l4a``::

    make signoff-l4a: 56 minutes
    1.0-L4A  l4a            SIGNOFF OPEN
    1.0-L4A  release-l4a    SIGNOFF FAIL

The ten built views equal the committed ones byte for byte. The views that stay built have
these sizes and SHA-256 in run 31. The SPEF files differ from run 27's in their date line only,
and the GDS in its dates.

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - SHA-256
   * - ``fringe_tracker.v``
     - 9,540,819
     - ``4fb824bd...bb0cb4c3b7``, as in run 27
   * - ``fringe_tracker.scan_order``
     - 363,594
     - ``100319e3...b2db2784``, as in run 27
   * - ``fringe_tracker.gds``
     - 81,826,252
     - ``f5968e34...d9107f9397``
   * - ``fringe_tracker_slow.spef``, ``_typ``, ``_fast``
     - 67,561,239, 67,561,238, 67,561,239
     - ``bcf321ab...``, ``bb210f7f...``, ``9ee68af1...``

CI
--

CI ran ``.ci/run`` on a clean clone of commit 001ed05 with an empty home folder, alone on the
machine after run 31: 29 steps passed, 0 failed, in 910 s (15.2 minutes), within its aim of
20. The derivative's proofs took 90 s of it and its view check 2 s. The README gives each
step's time.

Mission targets
---------------

Each target of the requirements against the derivative's figure, from run 31's whole sign-off
and project checks, whose layout is run 27's.

.. list-table::
   :header-rows: 1

   * - target
     - measured (run 31)
     - check
   * - ``clk_core`` 120 MHz, setup at slow (1.08 V, 125 C) with 5% OCV, in ``func`` and
       ``mbist``
     - +0.292 ns at slow (the accumulator's write data); +2.829 ns at fast
     - sign-off's ``slack``
   * - ``clk_fabric`` 100 MHz, ``tck`` 20 MHz, ``shift`` at 20 MHz
     - every path of ``clk_fabric`` and ``tck`` within the worst setup above in ``func`` and
       ``mbist``; ``shift`` +20.905 ns at slow
     - sign-off's ``slack``
   * - hold at slow and fast, every mode
     - +0.333 ns at slow, +0.111 ns at fast, in every mode
     - sign-off's ``slack``
   * - uncertainty 250 ps setup (core), 300 ps (fabric), 50 ps hold
     - in every mode's constraints
     - sign-off's ``sdc`` (31 of 31)
   * - west stream 3.3 ns, east corrections 4.2 ns, south AHB 4.5 ns, TAP and test pins at half
       the ``tck`` period
     - slack left at each port group by mode and corner (run 27's sign-off, the same layout):
       ``doc/tables/l4a/port_slack.rst``, 102 figures, none negative
     - ``make l4a-notes-tables``
   * - 120 x 120 um keep-out at the north-east corner
     - empty on every layer, open in the LEF
     - ``make l4a-check-layout``, ``make l4a-check-views``
   * - outline 1.4:1 at 52% starting utilization; die area 2,596,000 to 2,616,000 um2 (the
       derivative's locked goal)
     - 1,909.44 x 1,364.58 um (1.399, 2,605,584 um2), 51.8% at the floorplan
     - sign-off's ``goals`` (6 of 6), ``make l4a-check-layout``
   * - Metal1 to Metal5 and TopMetal1; TopMetal2 the chip's
     - nothing on TopVia2 or TopMetal2, in the GDS or the LEF
     - ``make l4a-check-top-metal``, ``make l4a-check-views``
   * - six taps a rail where the chip's TopMetal2 straps cross in two rows of three
     - six VDD and six VSS pins of 6 x 10 um on TopMetal1 at y = 326.145, 356.145, 1,008.435
       and 1,038.435 um (*Integration notes*, section Area-recovered grade)
     - ``make l4a-check-layout``, ``make l4a-check-views``
   * - static IR drop within 2% per rail at 1.25 times the sustained workload's power
     - VDD 0.64% (7.69 mV) at 94.6 mW, so 0.80% at 1.25 times (118.3 mW), against 2%
     - sign-off's ``ir``, ``power``
   * - no antenna violations
     - none
     - sign-off's ``antenna``
   * - fill in place, every density window within rule; DRC and LVS clean with fill in
     - LVS clean; DRC clean but TM2.c (``tool:`` row); no layer at its floor, least 800 um
       window 34.91% (Metal4)
     - sign-off's ``lvs`` and ``drc``, ``make l4a-fill-density``
   * - decap in every row gap that takes one
     - 26,052 decaps, no gap left
     - ``make l4a-check-layout``
   * - spares 2% of standard-cell area, every flop within 150 um of a group
     - 2.12%, farthest flop 135 um
     - ``make l4a-check-layout``
   * - every flop but the TAP's and the spares on a chain; clock gates where enables exist
     - 8 chains: 7 of 1,110 flops on ``clk_core`` and 98 on ``clk_fabric``; each flushes on
       the final netlist
     - ``make l4a-scan-flush``, ``make l4a-scan-order``, sign-off's ``structure``
   * - memory BIST passes in simulation on the final netlist
     - pass on all 13 macros from the TAP, within 11,823 core cycles
     - ``make l4a-gate-mbist``, sign-off's ``gatesim``
   * - shortest sustained frame 30,720/``LANES`` = 7,680 cycles; latency at most 7,936 cycles
     - frame 7,680 cycles, latency 7,797 cycles (tail 117)
     - sign-off's ``goals`` on the bench's ``+test=workload +case=workload_l4``
   * - the bench, coverage and mutants at the release bars
     - sign-off's ``bench`` 17 of 17; lines 99.0%, branches 96.6%; mutants 28 of 30 and 18 of
       20 in control logic with the design's bench alone (release run), 29 of 30 and 19 of 20
       with both benches (whole run)
     - sign-off's ``bench``, ``coverage``, ``mutants``
   * - size (about 32,000 instances estimated at the start)
     - 45,767 cells synthesized, 49,275 logic cells after layout, within the locked ceiling; the
       estimate was for two lanes
     - ``make l4a-check-layout``, sign-off's ``size``

What stays open
---------------

- TM2.c, the ``tool:`` row of every configuration: sign-off 1.6d reads the block's empty
  TopMetal2 as a failed global density. ``make l4a-check-top-metal`` stands in, and the rule is
  met at chip level. No release run can pass while it stays.
- The withdrawn shift modes of 1.0, 1.1 and 1.0-L4 keep their first lines (section Final timing
  of the revised releases).

Weaknesses, listed
------------------

- Four of the five patches are proven with open tools, since the equivalence checker gave no
  answer on them, and the unwrap's proof assumes the configuration and the winner hold during
  its 15 cycles.
- In the release run, the design's bench alone leaves four drawn mutants: a bank's
  ``macro_men`` and the request synchronizer without reset, as in 1.0; a term of the condition
  of a two-operation March element in ``ft_mbist`` stuck at 0; and ``u_estimator.opd[12]``
  stuck at 0 in the saturation compare, which only an OPD just above the bound would show. The
  bench drives none there. The unwrap's proof covers the saturation for every input.
- The final worst path sits at the repair's margin after a long-wire buffer placed on the
  placement estimate was routed round a macro (section Closure figures of run 27).
- The detail-route stage's global route lists one Metal2 edge one track over the adjusted
  capacity, none over the real tracks.
- Sign-off's ``rtl`` check rests 560 of its 26,559 compare points on random cycles.
- ``make signoff`` ran in two parts, each in a clean clone, at two commits: run 29 at ed8a2d0
  and run 31 at 874367b. No commit between them changed a file that either part reads for its
  layout or views (``make check-release-sources``).
- The rejected candidates' figures come from uncommitted trials.

Not run
-------

- The kit's own DRC deck and the Magic deck on the derivative's GDS.
- Capture and stuck-at coverage.
- The open timer on the re-timed paths of run 27 (section Closure figures of run 27).

