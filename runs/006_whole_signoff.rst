Whole sign-off of the closed layout
===================================

The whole sign-off ran twice on run 9's routed database: first on its GDS as it was (run 9),
then on the GDS with the fill clean-up below (run 10). The database itself did not change
between them. Rebuilding it from a clean checkout gave the same ``final.odb`` and
``final.def`` bit for bit, and the router gave the same result at 8 and at 12 threads.

Fill faults
-----------

The first whole run failed ``drc`` on five rules:

::

    fail rule/M2Fil.a1: 749 of 'Min. Metal2:filler width = 1.00'
    fail rule/M2Fil.b: 287 of 'Min. Metal2:filler space = 0.42'
    fail rule/M3Fil.a1: 526 of 'Min. Metal3:filler width = 1.00'
    fail rule/M3Fil.b: 58 of 'Min. Metal3:filler space = 0.42'
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The layout closure record said that the kit's KLayout deck does not check the fill width and fill
spacing rules. That was wrong: the deck that sign-off runs reports them. The Metal2 and Metal3
fill is the free area cut by a grid and opened to 1 um. The opening leaves necks and corners
under 1 um, and the spacing filter measured by projection only, so pieces that met corner to
corner stayed in. Now every piece with a width or spacing fault, measured corner to corner, is
dropped. That took about 700 pieces off Metal2 and 400 off Metal3.

.. list-table::
   :header-rows: 1

   * - layer
     - global density, run 9
     - global density, run 10
     - least 800 um window, run 10
   * - Metal2
     - 37.28%
     - 37.11%
     - 34.94%
   * - Metal3
     - 39.01%
     - 38.92%
     - 37.27%
   * - Metal4, Metal5
     - 38.45%, 39.17%
     - unchanged
     - 34.05%, 33.13%
   * - TopMetal1
     - 30.16%
     - unchanged
     - 27.50%

The densities were measured on the final GDS with a separate KLayout script. The kit asks for 35%
globally and 25% in every window. A ``drc``-only run on run 10's GDS then failed TM2.c alone.

TopMetal2
---------

TM2.c asks for 25% TopMetal2 over the die. The requirements give TopMetal2 to the chip, whose
supply straps cross the block on it, so the block draws and fills nothing there. The rule can
only be met once the chip's straps and fill are in. The locked limits turn the kit's density
rules on for the block, which that reservation rules out, so the item stays open in
``signoff/pending`` with that reason.

Whole run on run 10
-------------------

``signoff run signoff/fringe_tracker.toml --record`` on run 10 (commit 9b505e9) ended with::

    SIGNOFF OPEN fringe_tracker (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``. The only failing item is TM2.c. Excerpts:

::

    setup/func/slow_1p08V_125C  0.065624 ns, g_lane[1].u_lane.x_i[2]$_DFF_P_/Q to g_lane[1].u_lane.product_ii[27]$_DFF_P_/D
    hold/func/fast_1p32V_m40C   0.10808 ns, u_tap.u_status_sync.sync_out[2]$_DFF_PN0_/Q to u_tap.status_previous[2]$_DFF_PN0_/D
    drop/VDD                    0.7695 % (at most 1.6), 9.23 mV at clkbuf_0_clk_core
    drop/VSS                    0.215 % (at most 1.6), 2.58 mV
    total                       40.72 mW on the run test=workload,case=workload_baseline, mode func, corner typ_1p20V_25C

.. list-table::
   :header-rows: 1

   * - item
     - run 9, partial, before the naming fix
     - run 10, whole
   * - setup, ``func`` and ``mbist`` at slow (ns)
     - +0.277
     - +0.066
   * - hold, worst corner (ns)
     - +0.108
     - +0.108 (fast)
   * - electrical
     - 25 of 28
     - 28 of 28
   * - IR drop, VDD
     - 0.39% (run 6)
     - 0.77%
   * - drc
     - not run
     - TM2.c only
   * - coverage, lines and branches
     - 99.0%, 96.4%
     - 99.0%, 96.4%
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 19 of 20 (both benches)

Run 9's setup figure read the netlist with 243 nets whose parasitics sign-off could not
read, so the +0.066 ns of run 10 is the first whole figure. The flow's own report reads
+0.309 ns on the same database, so its estimate is about 0.24 ns optimistic on the product
paths of the lanes. The IR drop is taken with the six supply pins a rail as ideal sources.

The second bench (``resets_inside`` and ``mbist_fault``) counts for coverage and mutants. By
the design's own bench alone, which is what counts at a release, the mutant figures stay 29 of
30 and 18 of 20. One mutant survives both benches: a synchronizer's output stage without reset
(``u_host_cdc.u_request_sync``). Its first stage is reset, and a core reset lasts at least two
core edges, so the output is 0 before the reset ends. Only a reset shorter than the specified
minimum shows it.

From a clean checkout
---------------------

A clone of commit 9b505e9 with an empty build folder ran ``make gds views`` (about five
minutes at 6 threads), and then ``make signoff`` at commit d8c5faa, which changed only
documents. Its ``final.odb`` and ``final.def`` equal run
10's bit for bit. The project's own checks gave the same figures (TDO 1.242 ns, every chain
flushes, no unknown control output, BIST pass, and ``check-layout`` failing on the cell count
alone), and the whole sign-off ended as run 10 did, now with the record compared::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN fringe_tracker (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in a clone that has no locked copy beside it.

Faults
------

Three ``[[fault]]`` entries now plant one fault each into the final netlist of sign-off's copy
of the project: a scan link tied to 0, an output flop's reset tied off, and a BIST data pin of
a phasor macro tied to 0. ``signoff run --only faults`` passed 3 of 3: ``scan-flush``,
``xcheck`` and ``gate-mbist`` each passed on the clean copy and printed their ``FAIL`` line on
the faulty one.

The whole run on commit 6983367, with the faults in, ended::

    PASS  faults       3 of 3 items passed, 10 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN fringe_tracker (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, levels

Not checked: the Magic deck's full rules (``[decks] magic``) were not run. The views of
``make views`` are not committed, so there is no ``[[rebuilt]]`` entry.
