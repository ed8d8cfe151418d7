Release 1.0
===========

Release 1.0 is the closed layout of run 11h (``007_closed_layout.rst``), rebuilt from a clean
checkout and signed off twice. Run 12 renewed the sign-off record, and run 13 is the release
run of the commit that holds that record.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - checkout
     - ``make signoff``
     - ``signoff run ... --release``
   * - 12
     - f8b08a8
     - clean clone, empty build folder, no locked limits beside it
     - ``SIGNOFF OPEN``, 29 passed, ``drc`` open on TM2.c; ``lock`` and ``record`` not
       applicable (``SIGNOFF_ARGS=--record`` wrote ``runs/signoff.csv``)
     - ``SIGNOFF FAIL``, 30 passed, ``drc`` failed on TM2.c alone
   * - 13
     - 9441e89
     - clean clone beside the locked limits, empty build folder
     - ``SIGNOFF OPEN``, 31 passed, ``drc`` open on TM2.c (the ``tool:`` row)
     - ``SIGNOFF FAIL``, 31 passed, ``drc`` failed on TM2.c alone

Both rebuilt the flow from synthesis and gave the ``final.def`` of run 11h bit for bit. In run
13, ``make signoff`` (flow, GDS, views, the project's checks and the whole sign-off) took 26
minutes on eight threads and the release run 15. Between runs 12 and 13 only documents and
``runs/signoff.csv`` changed.

What stays open
---------------

A release allows nothing open, so the one open item fails it::

    FAIL  drc          3 of 4 items passed, 863 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
            at (933.12, 667.17) in fringe_tracker [open: tool: ...]
    SIGNOFF FAIL fringe_tracker (not signed off): 31 passed; failed: drc;
            not applicable: frozen, levels

The requirements give TopMetal2 to the chip, so the block has no shape there, and the kit's
global TopMetal2 density of 25% can only be met at chip level. ``make check-top-metal`` stands
in and passed on the release GDS. Every other check passed at the release bars, where the
second bench no longer counts and the extra DRC rules are left out. ``frozen`` (no ECO
configuration) and ``levels`` (no hardened block inside) had nothing to judge.

At the release bars the design's own bench leaves three of the drawn mutants alive (29 of 30
over all modules and 18 of 20 in control logic), against the bars of 26 of 30 and 14 of 20.
Runs 13 and 14 gave the same three. This record first listed two of them; run 14's
``mutants/mutants.csv`` showed the third, and its figures had counted it all along:

- survivor 8: ``u_accum.g_bank[2].u_bank.macro_men`` without reset. The second bench's macro
  probes catch it (test ``resets_inside``).
- survivor 98: the request synchronizer's output stage without reset. A reset of the specified
  length hides it from both benches: the specification has the clocks run while a reset is
  asserted, and the output stage then takes the first stage's reset value at the first core
  edge.
- survivor 106: in ``ft_mbist``, ``!second_operation`` stuck at 0 in the read of a two-operation
  March element, so that read becomes a write of the value the element expects to read. On
  fault-free macros it writes what is already stored and changes nothing at the ports; the
  design's bench does not reach inside the block, so it has no faulty macro to show the missing
  compare. The second bench injects a macro fault and catches it (test ``mbist_fault``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
   * - setup, ``func`` and ``mbist`` at slow
     - +0.434 ns (flow +0.434 ns)
   * - hold, fast (slow)
     - +0.109 ns (+0.337 ns)
   * - power at the sustained workload, typical
     - 73.39 mW, 18.72 mW of it in the SRAM macros
   * - static drop
     - VDD 0.59%, VSS 0.46% (limit 1.6%)
   * - coverage, design bench
     - 99.0% of lines, 96.4% of branches
   * - mutants, design bench
     - 29 of 30, 18 of 20 in control logic
   * - cells
     - 42,021 synthesized, 55,106 placed without fill and decaps, cell area 936,383 um2
   * - routing
     - 3.32 m of signal wire, 427,482 vias, no router violation, no overflow at global route
   * - clock arrival at the registers (``clk_core``, slow)
     - mean 1.917 ns, skew 0.356 ns, slew at most 98 ps at typical

The record check passed 22 of 22 against ``runs/signoff.csv``. The project's checks in
``make signoff`` all passed: the final timing of each mode, the layout check, the TopMetal2
check, ``tdo`` 1.755 ns and ``tdo_oe`` 1.705 ns after the falling edge of ``tck``, the view
check, the scan order, the scan flush of all eight chains, the unknown-output check and the
memory BIST on the final netlist (``GATE MBIST PASS final.v``, done within 11,823 core cycles).

Views
-----

The committed views (``views/``) equal what run 13 built, which sign-off's ``rebuilt`` check
confirmed for all seven. The others stay built, in ``build/flow/views/``:

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - SHA-256 (run 13)
   * - ``fringe_tracker.lef``
     - 473,999
     - 65718390b2b24e7bbb51fc4e61982761a78249cedca08d8e8fe6b6bea373b671
   * - ``fringe_tracker_slow.lib``
     - 692,937
     - 3e6f8e42bf5193a9c54bb709a841034386497009019b96db5b8035debf819eab
   * - ``fringe_tracker_typ.lib``
     - 693,955
     - fb5bad122905d7b04aedb5791d3f3277cba84de9c62d70022861187b515c7b8b
   * - ``fringe_tracker_fast.lib``
     - 700,316
     - 4d93d109320b02ee4cbc530a3f4844791fa0108d68a01666c6f3a5636ce7a4f1
   * - ``fringe_tracker_func.sdc``, ``fringe_tracker_mbist.sdc``
     - 90,914
     - f82640646f12f7eb122034b72fea62aeff6f6499573c12320155469b93a95d40
   * - ``fringe_tracker_shift.sdc``
     - 47,299
     - 90f2d5d30da7a2cc81668ab56600037b0d5e1e14e8d04d0a40fb664f90a8a2a0
   * - ``fringe_tracker.v``
     - 8,530,425
     - f83bf144ce27ef2c88cb6c7ac19ae74b4d79ec397055a8cc0274debffd50604f
   * - ``fringe_tracker.gds`` (with fill)
     - 72,983,494
     - 0a44e468f97814d4aab8e25387e3fe095561a13a3fa02ee836591dcbc764c622
   * - ``fringe_tracker_slow.spef``
     - 59,214,294
     - 68c8432fc3481b8aa01e26765919235b62916045338855503fe1cfbb2b93220e
   * - ``fringe_tracker_typ.spef``
     - 59,214,293
     - 9e6ff29831a6b9d7dc687128294a54fd4752259e0c8b917555356020b7d2cd80
   * - ``fringe_tracker_fast.spef``
     - 59,214,294
     - 9463898874d810f7b556e8276f5304778162648385caa18e5b1c3de092c93d05
   * - ``fringe_tracker.scan_order``
     - 339,885
     - 2eb01550a86a2d42a208915e1ad674018e7263395bd2daacd6823409fb11969b

The netlist, the LEF, the Liberty files, the SDC files and the scan order have the same sums
in runs 12 and 13. The GDS and the SPEF files differ between the two builds only in the dates
that they carry (the GDS in 574 bytes of its structures' time stamps), so their sums are those
of run 13's build.

``make check-views`` read the committed views as the chip would, in run 13:

- Liberty at each corner: 204 pins with the port table's names and directions, clock pins
  ``clk_core``, ``clk_fabric`` and ``tck``. Every port group has its arcs: the west stream has
  setup and hold against ``clk_core`` at 44 inputs, the east corrections 29 outputs from
  ``clk_core``, the AHB 55 inputs and 35 outputs on ``clk_fabric``, the TAP 4 inputs against
  ``tck`` and ``tdo`` and ``tdo_oe`` from its falling edge (1.543 and 1.502 ns at slow), and
  the test pins arcs on both scanned clocks. The ports without an arc are those that sign-off's
  configuration allows (``m_axis_tdata[31:27]``, ``ahb_htrans[0]``).
- The 82 clock-to-output and clock tree delays fall from slow to typical to fast at every one,
  so no view carries another corner's delays.
- LEF: a block of 1,866.24 x 1,334.34 um, 204 signal pins on their edges (47 west and 35 east on
  Metal3, 122 south on Metal2), 12 supply pins of 6 x 10 um on TopMetal1 at the integration
  notes' places, and nothing in the 120 x 120 um keep-out.

Run 14: the release rebuilt on a new machine
--------------------------------------------

Run 14 rebuilt commit da49cca on a replaced machine with the same tool versions
(``tools/README.rst``), in a working checkout with an empty build folder, and ran the same two
commands:

- ``make signoff``: ``SIGNOFF OPEN``, 31 passed, ``drc`` open on TM2.c (the ``tool:`` row),
  ``record`` 22 of 22, ``lock`` 2 of 2, ``rebuilt`` 7 of 7; 24 minutes on eight threads. Every
  project check in it passed, with the figures of run 13 (setup +0.434 ns, hold +0.109 ns,
  73.39 mW, ``tdo_oe`` 1.705 ns, ``GATE MBIST PASS final.v`` within 11,823 core cycles).
- ``signoff run signoff/fringe_tracker.toml --release``: ``SIGNOFF FAIL``, 31 passed, ``drc``
  failed on TM2.c alone, as in run 13.

``make view-sums`` gave run 13's sizes and sums for the LEF, the three Liberty files, the SDC
files and the netlist. The GDS and the three SPEF files have run 13's sizes and other sums.
Run 13's copies were not on the new machine, so the two builds' GDS and SPEF were not compared
byte by byte; between runs 12 and 13 they differed only in their date stamps. The
``final.def`` of run 14 has SHA-256
``be31c3eaac096c686c5f112c849429856992f152439982cbf5cb627f1d296667``.

Not run
-------

- The Magic deck's full rules (``[decks] magic``) were not run at the release either.
- Capture and stuck-at coverage of the scan chains were not simulated. The scan check only
  shifts.

Run 19 rebuilt release 1.0 again from an empty build folder (clean clone of commit 600602a,
signed off at f002269). The whole sign-off ended ``SIGNOFF OPEN`` with 31 passed, open on TM2.c
alone, ``record`` 22 of 22. ``final.def`` has run 14's SHA-256, and the LEF, the three Liberty
files, the SDC files and the netlist have run 13's sums.
