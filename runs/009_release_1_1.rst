Release 1.1
===========

Release 1.1 answers a write to a read-only register (``ID``, ``CAPS``, ``NOFRINGE``,
``FRAME_COUNT``, ``EXPONENT``, ``BIST_STATUS``) with ERROR, and ``ID`` reads 0x46540101. It is a
metal-only ECO on the routed and filled database of release 1.0 (``final.odb`` of run 11h,
rebuilt by every ``make signoff``), made by the scripted stage ``eco/layout.tcl`` with twelve of
the spare gates that the layout placed for this. Release 1.0 stays buildable as released, and
``make signoff`` signs off both: 1.0 with ``signoff/fringe_tracker.toml``, then 1.1 with
``signoff/fringe_tracker_eco1.toml``.

The change
----------

The RTL change (``eco/rtl.patch``) adds two terms at the D pins of two response registers of
``ft_host``. A register access is answered in the cycle after ``execute``, and for such an
access both registers' next state in 1.0 is 0, so a mux on each term gives the new one:

- ``core_resp_error`` takes ``core_req_write`` when ``execute``, ``select_register`` and the
  read-only decode of ``register_index`` hold;
- ``core_resp_rdata[0]`` takes ``!core_req_write`` when ``execute``, ``select_register`` and
  ``register_index == 0`` hold.

A first RTL patch added the read-only term to ``request_error``. That is the same function in
every state the address decode reaches, but ``request_error`` also gates ``table_issue``, and
sign-off's ``equiv`` compares each register's next state from any start state: with
``select_register`` and ``select_table`` both set, which no address gives, 89 registers of the
table access and the response differed (run 15a, the first whole sign-off of the ECO). The RTL of 1.1 therefore writes
the change as the two overrides above, which are exactly the metal patch.

The read-only decode is ``index[3] ? (index[1] ? index[0] : index[2]) : !(index[2] || index[1])``.
The stage finds the seven registers it reads and the two it feeds by their names, takes the
free spares (those whose inputs all lie on the spare tie nets), gives each gate of the change
the nearest free spare of its kind, and then keeps single moves and swaps while they shorten the
estimated wire (2,897 um in the end).

.. list-table:: Spares used (``build/eco1/reports/eco_change.rpt``, run 15)
   :header-rows: 1

   * - gate of the change
     - spare
     - group, place (um)
   * - ``not_selected`` = !(execute & select_register)
     - ``spare_108_0_nand2_1``
     - 108, (1215.84, 179.55)
   * - ``index21_low`` = !(index[2] | index[1])
     - ``spare_107_0_nor2_1``
     - 107, (1321.44, 255.15)
   * - ``index3_read_only`` = index[1] ? index[0] : index[2]
     - ``spare_14_0_mux2_1``
     - 14, (1280.64, 387.45)
   * - ``read_only``
     - ``spare_107_0_mux2_1``
     - 107, (1322.40, 251.37)
   * - ``writable`` = !read_only
     - ``spare_107_0_inv_2``
     - 107, (1323.36, 255.15)
   * - ``read_only_access``
     - ``spare_108_0_nor2_1``
     - 108, (1217.76, 179.55)
   * - ``error_next``, into ``core_resp_error``/D
     - ``spare_108_0_mux2_1``
     - 108, (1225.92, 175.77)
   * - ``index30_low`` = !(index[3] | index[0])
     - ``spare_14_0_nor2_1``
     - 14, (1273.92, 379.89)
   * - ``not_id``
     - ``spare_14_0_nand2_1``
     - 14, (1272.00, 379.89)
   * - ``id_access``
     - ``spare_13_0_nor2_1``
     - 13, (1131.84, 376.11)
   * - ``read`` = !core_req_write
     - ``spare_108_0_inv_2``
     - 108, (1215.36, 175.77)
   * - ``rdata0_next``, into ``core_resp_rdata[0]``/D
     - ``spare_13_0_mux2_1``
     - 13, (1128.00, 391.23)

The registers lie between x = 1142 and 1309 um and y = 170 and 375 um, and groups 13, 14, 107
and 108 are the nearest of the 125. No tie cell was needed: the change takes no constant. Four
tie nets lost all their loads; their tie cells stay in place with their output on a net of no
load, as the unused spare gates stand with open outputs.

Nets and wires
--------------

.. figure:: eco1_change.png
   :width: 560

   The host block round the change in run 15's ECO database (``make eco-picture``): the new
   wires alone, which run round the SRAM macro between the registers and the spare groups. The
   area is 1,080 to 1,400 um in x and 130 to 430 um in y.

The change touches 31 nets: the twelve new ``eco_*`` nets, the outputs of the seven registers
it reads (``u_host.execute``, ``u_host.select_register``, ``u_host.register_index[3:0]``,
``u_host_cdc.core_req_write``), the former next states of the two response registers
(``_34519_``, ``_01439_``) and ten spare tie nets. Each loses its wire and is routed again.

The router moves wires of other nets to make way, and mends what it finds elsewhere. Routed
plainly, the change moved 37 other nets, some 750 um away, two clock nets among them; with
``set_dont_touch`` on the others it still moved 23. The stage therefore holds every other net:
it detaches its wire, draws the wire's shapes as special wiring, which the router never moves,
and attaches the wire again after the route (54,745 nets). The script of the try with
``set_dont_touch`` was never run by a make rule and has been deleted. It also chose spares
another way. Each gate's place settled over eight rounds at the mean place of its neighbours,
and each gate then took the nearest free spare of its kind, with no swaps afterwards. A held
wire on Metal1 or Metal2 over a pin of a spare in use shut the pin in (DRT-0073), so the five
nets with such a wire stay free; three of them were moved (``net9772``, ``net9773``,
``u_host_cdc.core_req_wdata[14]``). The detailed route took 2 s and ended with no violation and
no antenna violation (``check_antennas``: 0 nets). The whole stage takes about 30 s.

Run 15a also failed ``lvs``: the first fill script read 1.0's layers as deep layers of a second
layout, which wrote that layout's whole cell tree into the fill layout, so the GDS held every
cell twice (99,405 cells "only in the GDS"). The start's layers are now read flat.

The metal fill of 1.0 stays wherever metal did not change (``eco/fill.drc``). Round each
changed shape of a fill layer, grown by 5 um, the old fill is taken out and drawn again by 1.0's
rules. The base layers have no fill and their shapes are those of 1.0.

.. list-table:: The GDS of 1.1 against 1.0's (``make eco-gds-changes``, run 15)
   :header-rows: 1

   * - layer
     - shapes added
     - shapes removed
   * - Metal1, Via1
     - 20, 20
     - 12, 12
   * - Metal2, Via2
     - 317, 123
     - 142, 40
   * - Metal3, Via3
     - 391, 87
     - 95, 10
   * - Metal4, Via4
     - 224, 48
     - 19, 2
   * - Metal5, TopVia1, TopMetal1
     - 110, 2, 3
     - 3, 0, 0
   * - fill on Metal2, Metal3, Metal4, Metal5 (um2)
     - 66.6, 15.8, 312.2, 153.2
     - 203.0, 461.4, 1,536.2, 957.2

No other layer differs, no cell below the top is drawn differently, and the top cell holds the
same cell instances; only via and fill instances differ. The kept fill is written as plain
shapes, so the fill pattern cell of TopMetal1 is gone from the GDS while its shapes are all
there.

Timing through the change
-------------------------

``make eco-changed-timing`` times the paths through the ``eco_*`` nets, one mode and corner a
session, on the ECO's extraction:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at slow
     - hold at slow
     - setup at fast
     - hold at fast
   * - ``func``, ``mbist``
     - +0.583 ns
     - +1.070 ns
     - +5.434 ns
     - +0.372 ns
   * - ``shift``
     - +42.250 ns
     - +1.070 ns
     - +47.101 ns
     - +0.372 ns

The setup path runs from a lane's ``valid7`` register through 1.0's error logic into
``core_resp_error``, whose slack fell from +1.856 ns to +0.583 ns: the mux in group 108 lies
170 um from the register and drives 88 fF. The hold path runs from ``register_index[0]`` to
``core_resp_rdata[0]``. The block's worst slacks are unchanged.

Before and after
----------------

.. list-table:: 1.0 (run 14) and 1.1 (run 15), whole sign-off
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup, ``func`` and ``mbist`` at slow
     - +0.434 ns
     - +0.434 ns
   * - hold at fast (at slow)
     - +0.109 ns (+0.337 ns)
     - +0.109 ns (+0.337 ns)
   * - static drop, VDD and VSS
     - 0.590%, 0.464%
     - 0.590%, 0.464%
   * - power, sustained workload
     - 73.393 mW
     - 73.395 mW
   * - DRC
     - TM2.c alone (``tool:`` row)
     - TM2.c alone (``tool:`` row)
   * - LVS
     - clean
     - clean, 99,405 instances, 55,772 nets
   * - antenna
     - 0 nets
     - 0 nets
   * - signal wire
     - 3,320,043 um
     - 3,323,962 um
   * - least 800 um window, Metal1 to Metal5
     - 33.41, 35.28, 37.04, 34.71, 39.54%
     - 33.41, 35.28, 37.01, 34.56, 39.54%
   * - global density, Metal4 and TopMetal1
     - 39.06%, 31.92%
     - 39.02%, 31.92%
   * - ``tdo_oe`` after the falling edge of ``tck``
     - 1.705 ns
     - 1.705 ns
   * - memory BIST on the netlist
     - pass within 11,823 core cycles
     - pass within 11,823 core cycles

``frozen`` passed all seven items (ports, placement, base layers, clock tree, pins, pin order,
outline) with ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 and
``nets_rerouted`` at 34, within the goal of 36 (the 31 nets of the change and the five left free
over the spares' pins). ``equiv`` proved the ECO's netlist equal to the patched RTL synthesized,
and ``rtl`` matched it to the patched RTL, 589 of 25,119 points by random cycles as in 1.0.

The bench of 1.1
----------------

The bench of 1.1 is the 1.0 bench with ``eco/bench.patch``; the review table of the change is
in *Design review*, section Release 1.1. It passes all ten runs. Sign-off's mutants of the
patched design were caught 29 of 30 and 18 of 20 in control logic by the design's own bench
(bars 26 and 14), and 30 of 30 and 19 of 20 with the second bench; the survivors are those of
1.0 (``008_release_1_0.rst``). The draw does not reach the lines of the change, so seven
mutants of the change were made by hand. The six that the bench catches are ``[[fault]]``
entries of ``signoff/fringe_tracker_eco1.toml``, so every sign-off of 1.1 plants each of them in
its copy of the patched RTL (``build/eco1/src/rtl/ft_host.sv``, written by ``make eco-sources``)
and requires the ``bench`` check to fail. The seventh is equivalent and has no entry.

.. list-table::
   :header-rows: 1

   * - mutant of the 1.1 RTL
     - fault, patch in ``tests/faults/``
     - caught by
   * - read-only decode stuck at 0
     - ``read_only_stuck_low``, ``eco1_read_only_stuck_low.patch``
     - resets: "first access after the resets, a write to ID, got OKAY, not ERROR"
   * - ``CAPS`` left out of the decode
     - ``read_only_without_caps``, ``eco1_read_only_without_caps.patch``
     - resets: "first access after the fabric reset, a write to CAPS, got OKAY, not ERROR"
   * - ``STATUS`` added to the decode
     - ``read_only_with_status``, ``eco1_read_only_with_status.patch``
     - workload: "write of 00000800 to 000c got ERROR"
   * - ``BIST_CTRL`` added to the decode
     - ``read_only_with_bist_ctrl``, ``eco1_read_only_with_bist_ctrl.patch``
     - access: "write of 00000000 to 0038 got ERROR"
   * - ERROR on reads of read-only registers too
     - ``read_only_error_on_read``, ``eco1_read_only_error_on_read.patch``
     - workload: "read of 0004 got ERROR"
   * - bit 0 of the read data set to 1 on a write to ``ID`` too
     - ``identity_bit0_on_write``, ``eco1_identity_bit0_on_write.patch``
     - resets: "write of b9abfefe to 0000 returned data 00000001, not zero"
   * - the ``ID`` override of bit 0 removed
     - none
     - survives, and is equivalent: the identity constant of 1.1 gives the same bit on a
       register read of index 0, and no other answer reads it

The mutant that sets bit 0 on a write to ``ID`` survived the first bench of 1.1. The bench now
checks that the core answers a register write with zero read data, as 1.0 does.

The patches name the file in the build folder. Sign-off copies the build folder into its copy
of the project as a plain folder, where they apply. In a checkout whose ``build`` is a link,
``patch -p1`` refuses them, because patch does not follow a link in a file's path.

``make eco-sources`` and then ``signoff run signoff/fringe_tracker_eco1.toml --only faults``
caught all six, each in the bench run named above. The three gate-level faults ran in a
checkout with no ECO netlist, so their clean runs failed (``GATE FAIL: no netlist
build/eco1/final.v``) and they were not judged there.

Run 16: the release
-------------------

Run 16 built commit e73782c from a clean clone beside the locked limits, with an empty build
folder, and ran ``make signoff`` (1.0, then 1.1), then ``signoff run ... --release`` on each
configuration:

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``--release``
   * - ``fringe_tracker`` (1.0)
     - ``SIGNOFF OPEN``, 31 passed, ``drc`` open on TM2.c, ``record`` 22 of 22
     - ``SIGNOFF FAIL``, 31 passed, ``drc`` failed on TM2.c alone
   * - ``fringe_tracker_eco1`` (1.1)
     - ``SIGNOFF OPEN``, 32 passed, ``drc`` open on TM2.c, ``record`` 22 of 22, ``frozen`` 7 of 7
       with ``nets_rerouted`` 34
     - ``SIGNOFF FAIL``, 32 passed, ``drc`` failed on TM2.c alone

``make signoff`` took 76 minutes on eight threads. Release 1.0 rebuilt with its released
figures: the ``final.def`` has the SHA-256 of run 14 (``be31c3ea...d296667``), and the LEF, the
three Liberty files, the SDC files and the netlist have run 13's sums. The ECO's ``final.def``
and netlist equal run 15's bit for bit, and every project check on 1.1 passed: the final timing
of each mode (setup +0.434 ns, hold +0.109 ns), the layout check, the TopMetal2 check, ``tdo_oe``
1.705 ns, the view check, the scan order, the scan flush, the unknown-output check and the
memory BIST on the ECO's netlist (``GATE MBIST PASS final.v``, within 11,823 core cycles).

Views of 1.1
------------

``make eco-view-changes`` compares each view of 1.1 with 1.0's past the header line. The LEF and
the Liberty files differ and are committed in ``views/eco1/`` (``rebuilt`` holds them). The
three SDC files and the scan order equal 1.0's past the header line. The others stay built:

.. list-table::
   :header-rows: 1

   * - view of 1.1
     - bytes
     - SHA-256 (run 16)
   * - ``fringe_tracker.lef``
     - 474,212
     - e0e0a8953e4752968d6d11f7e2179070d1e40d10f9ed4265a15088407641fdb4
   * - ``fringe_tracker_slow.lib``
     - 692,989
     - 3a7c598a158c0078000dbaa2cf8f24e1eb44c9215450b7b69d277055111d6bd9
   * - ``fringe_tracker_typ.lib``
     - 694,015
     - 4f30a2acdc50430990ba0583c5f54085f8026b88a62a5cfde51c1ac5f163a0da
   * - ``fringe_tracker_fast.lib``
     - 700,286
     - 543c7a368012be81146dbcd22b9fc8539ed48cb417c386a589563e66d0889494
   * - ``fringe_tracker.v``
     - 8,531,109
     - 2c5bd5e00f68c4eaeb74f39c16691385ebc0223610193d6e1bb43f69a17811f1
   * - ``fringe_tracker.gds`` (with fill)
     - 79,246,062
     - 9e55b8df12ab953295b59ccf1bf39784e8ecbb8fc47c7284c9fcee61119d18ae
   * - ``fringe_tracker_slow.spef``
     - 59,251,126
     - 1636ac550f906b6e5dca2287ade9558b13fe39ffa251d6cf4d0277f96d344c4d
   * - ``fringe_tracker_typ.spef``
     - 59,251,125
     - e15fa46cb4d06a0769ce39e32e548854b2406b6db32787a186d43097e3c3b984
   * - ``fringe_tracker_fast.spef``
     - 59,251,126
     - f84a0fe7be6a114bfa423772b8b283cbfb90d3bb07bbbfd9b64ef9705e432f04

The GDS of 1.1 is 6.3 MB larger than 1.0's because the kept fill is written as plain shapes
instead of fill cell instances. The ECO's ``final.def`` has SHA-256
``4400148ccb6540d7cdc326d93b427897005e5a1ed5ae2711bb5c8547d5f7c594``.

Liberty of 1.1 against 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty files of 1.1 differ from 1.0's in table values alone. No pin, pin capacitance or
arc is added or removed. The largest change of each arc over its table, in ps:

.. list-table::
   :header-rows: 1

   * - arc
     - slow
     - typ
     - fast
   * - ``scan_in[2]`` setup, rising and falling data
     - -33.7, -28.9
     - -21.7, -17.5
     - -11.7, -9.8
   * - ``scan_in[2]`` hold, rising and falling data
     - +31.1, +26.8
     - +20.2, +16.4
     - +10.9, +9.1
   * - ``rst_core_n`` and ``test_mode`` setup
     - +7.0
     - +4.1
     - +2.5
   * - ``test_mode`` hold
     - -4.0
     - -2.5
     - -1.6
   * - ``ahb_haddr[8]``, ``ahb_hwdata[27]`` setup
     - +2.0, +0.8
     - +1.2, +0.5
     - +0.5, +0.1
   * - ``scan_out[1]``, ``s_axis_tready`` from ``clk_core``
     - +0.7, +0.5
     - +0.4, +0.3
     - +0.3, +0.2

Every other change is 0.03 ps or less. We rebuilt both releases from a clean clone of commit
600602a, and its Liberty files and the LEF of 1.1 equal the committed ones byte for byte. We then
timed the path of each changed arc on the database and extraction of each release, set up as
the view script sets up the Liberty view (the corner's libraries, the timing model's
constraints and the corner's extraction), at slow, and the path from ``scan_in[2]`` at typ and
fast as well.

``scan_in[2]`` enters chain 2 through ``input17804`` and ``max_length27848``, whose net
``net27074`` runs 339 um on Metal4 and Metal5 to the scan input of
``g_lane[1].u_lane.table_pending[3]``, the first flop of the chain. The path is away from the
change in logic, but this wire passes over the host's registers (x = 1190 to 1834 um, y = 275
to 418 um). Its wire and resistances are the same in both releases. In 1.0 it ran beside
``u_host.select_register``, which the ECO routes again (157 um of wire in 1.0, 280 um in 1.1),
and that coupling is gone::

  1.0     1    0.1217    0.7709    0.6990    7.0483 ^ max_length27848/X (sg13g2_buf_1)
  1.1     1    0.1160    0.7349    0.6747    7.0239 ^ max_length27848/X (sg13g2_buf_1)
  1.0                    0.7744    0.0441    7.0924 ^ g_lane[1].u_lane.table_pending[3]$_DFF_PP0_/SCD
  1.1                    0.7381    0.0413    7.0652 ^ g_lane[1].u_lane.table_pending[3]$_DFF_PP0_/SCD
  1.0                             -0.5167    9.3567   library setup time
  1.1                             -0.5107    9.3632   library setup time

.. list-table:: The setup arc of ``scan_in[2]`` at slow, rising data
   :header-rows: 1

   * - element
     - 1.0
     - 1.1
   * - load of ``net27074``
     - 121.7 fF
     - 116.0 fF
   * - of it, coupling to ``u_host.select_register``
     - 9.7 fF
     - none
   * - delay of ``max_length27848`` (output slew)
     - 699.0 ps (771 ps)
     - 674.7 ps (735 ps)
   * - wire to the scan input
     - 44.1 ps
     - 41.3 ps
   * - library setup time
     - 516.7 ps
     - 510.7 ps
   * - clock at ``table_pending[3]``
     - 10,123.3 ps
     - 10,124.0 ps
   * - slack
     - 2,264.3 ps
     - 2,298.0 ps, so the constraint is 33.7 ps smaller, as in the Liberty

The hold arc moves by the same cause. Falling data arrives 20.8 ps earlier, the hold time rises
by 5.3 ps and the clock comes 0.7 ps later, and the hold slack falls by 26.7 ps (Liberty
+26.8 ps). At typ and fast the setup slack grows by 21.7 ps and 11.8 ps (Liberty -21.7 ps and
-11.7 ps).

The smaller changes have the same kind of cause. Each net below keeps its own wire, and its
coupling to wires that the ECO routed again or added changed:

- ``net13113`` of the reset and test-mode tree (``rebuffer13126``) rises from 102.0 to
  111.0 fF, with new coupling to ``u_host.register_index[1]``, ``eco_writable``,
  ``eco_error_next`` and ``u_host.select_register``. The recovery path from ``rst_core_n`` to
  ``u_sweep.position[3]`` loses 5.8 ps of slack.
- ``u_host_cdc.fabric_addr[8]`` and ``u_host_cdc.fabric_wdata[27]``, the flops' own outputs at
  a side input of the gates before their D pins, gain 5.2 fF and 4.4 fF of coupling to
  ``eco_read``. Their slews grow from 392 to 411 ps and from 350 to 367 ps.
- ``clknet_leaf_5_clk_core`` gains 1.7 fF of coupling to ``u_host.select_register``, so the
  flops behind it are clocked up to 0.7 ps later at slow, which moves ``scan_out[1]``,
  ``s_axis_tready`` and the clock of ``table_pending[3]``.

These are real differences of the layout of 1.1, and the views state them correctly. The
committed Liberty files of 1.1 are right.


Run 19: rebuilt with the faults of the change
---------------------------------------------

Run 19 rebuilt 1.0 and the ECO from an empty build folder in a clean clone of commit 600602a,
beside the lock, and ran ``make signoff`` there at commit f002269, which adds the six faults of
the change and changes no source of either release. 1.0 ended ``SIGNOFF OPEN`` with 31 passed
and 1.1 ``SIGNOFF OPEN`` with 32 passed, each open on TM2.c alone, with ``record`` 22 of 22.
1.1's ``faults`` passed 9 of 9, the six mutants of the change each failing ``bench`` in its copy.
The ECO's ``final.def`` has run 15's SHA-256 (``4400148c...``), and its LEF, Liberty files and
netlist have the sums above. Sign-off 1.6d still reads TopMetal2 at 0% against TM2.c, so the
``tool:`` row stays.

Not run
-------

- The six caught mutants of the change are planted by every sign-off of 1.1, but not by CI's
  ``make eco-function``. The three gate-level faults were not judged with them, because the
  checkout that ran the faults had no ECO netlist.
- The timing of the smaller Liberty changes was traced at slow alone.
- The memory BIST check on the netlist still drives the macros through their BIST ports, and
  the scan check only shifts, as in 1.0.
- The Magic deck's full rules were not run.
