First routed layout and first whole sign-off
=============================================

The first pass through clock tree, spares, decaps, global and detailed routing, antenna
repair and the scripted ECO stage (run 6) gave a routed database with no router violations,
and the whole sign-off ran on it (``signoff run signoff/fringe_tracker.toml``). Nineteen
checks passed and eleven failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - lock, design, size, placement, grid, antenna, equiv, rtl, parasitics, corners,
       macros, constrained, exceptions, sdc, power, routing, ir, lvs, goals
     - pass
     -
   * - bench, gatesim, coverage, mutants
     - fail
     - the ``tap`` run did not model the boundary return cell yet (fixed in the
       testbench since)
   * - structure
     - fail
     - ``m_axis_tdata[31:27]`` are zero by the interface and were not listed (listed since)
   * - crossings
     - fail
     - 109 crossings had no entry (listed since, 10 of 10 items pass)
   * - slack
     - fail
     - setup -0.885 ns at slow in ``func`` and ``mbist``, 42 endpoints
   * - clocks
     - fail
     - clock-pin slew 181 ps at typical on four read registers of bank 2 (limit 150)
   * - electrical
     - fail
     - slew up to 2.17 ns at bank 2 SRAM inputs, load up to 441 fF on repair buffers
   * - drc
     - fail
     - Metal2 to Metal5 density below 35% and filler coverage below 25%: no metal fill yet
   * - record
     - error
     - no ``runs/signoff.csv`` yet

The worst setup path runs from the lane's phasor register through the 16 x 12 product:

::

    g_lane[1].u_lane.w_q[2]$_DFF_P_/Q ... _59738_/Y (sg13g2_xnor2_1) 191 fF, slew 2.43 ns, 1.86 ns
    g_lane[1].u_lane.product_qq[26]$_DFF_P_/D        arrival 10.39  required 9.51  slack -0.885

A weak gate drives 191 fF of wire in the middle of the multiplier, so the miss is a repair
problem of the layout, not of the RTL's pipeline: the same path had +0.92 ns after placement.

.. list-table::
   :header-rows: 1

   * - figure (run 6)
     - value
   * - setup / hold slack (ns)
     - -0.885 / +0.073
   * - clock skew / latency (ns)
     - 0.48 / 1.63
   * - placed cells, cell area (um2)
     - 52,876, 904,304
   * - utilization (cells, taps and macros over the core)
     - 74.5%
   * - wire length (um), vias
     - 3,973,734, 440,947
   * - router violations
     - 0
   * - power at the workload (mW)
     - 39.9
   * - static IR drop (limit 1.6%)
     - 0.39% (4.7 mV)

Not run here: the project's own decap, spare and TDO checks, which came with the next layout
runs.
