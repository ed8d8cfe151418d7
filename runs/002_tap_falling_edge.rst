TAP pins against the falling edge
=================================

The first placements of the real RTL met ``clk_core`` and ``clk_fabric`` but missed ``tck``,
at both lane counts (runs 3 and 4):

::

    max_delay/setup group tck
    u_tap.tdo$_DFF_NN0_/D (sg13g2_dfrbpq_2)          24.548   25.154   -0.606 (VIOLATED)
    max_delay/setup group asynchronous
    u_tap.bsr_mode$_DFFE_NN0P_/RESET_B (sg13g2_dfrbpq_2)  24.511   25.074   -0.564 (VIOLATED)

The TAP pins have 25 ns budgets from the rising edge of ``tck``. Three things met a
falling-edge flop at exactly the end of such a budget:

- ``bsr_tdo`` went straight into the falling-edge ``tdo`` flop,
- ``trst_n`` released the falling-edge flops (instruction, ``tdo``, ``tdo_oe``), whose recovery
  check sits at the falling edge,
- ``bsr_mode`` came from a falling-edge flop but its output budget counts from the rising edge.

Fix (commit 2cf730f): the falling-edge flops leave reset one rising edge after ``trst_n``,
``bsr_tdo`` is taken into a rising-edge return cell before ``tdo``, and ``bsr_mode`` is a
rising-edge flop that follows the instruction. The return cell makes the boundary register one
cell longer as seen from TDI to TDO, which the interface document states for the chip's BSDL.

.. list-table::
   :header-rows: 1

   * - LANES 2, detailed placement
     - before (run 4)
     - after (run 5)
   * - WNS ``func`` (ns)
     - -0.606
     - +0.925
   * - TNS (ns)
     - -5.113
     - 0
   * - worst ``clk_core`` path
     - 
     - ``g_lane[0].u_lane.product_qq[26]``, +0.924
   * - ``shift`` WNS (ns)
     - TAP paths negative
     - +22.1

Hold is -0.545 ns at the accumulator macros' data inputs, as expected before the clock tree and
hold repair. The TDO arrival check of the specification (valid within 5 ns of the falling
edge) needs the routed design and has not been run.
