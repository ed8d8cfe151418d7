Integration notes
=================

These notes give what the chip needs to place, connect and time ``fringe_tracker``. Figures
that come from a layout name the run in ``runs/runs.rst`` that made them. The block is not
signed off yet, so they can still move.

Outline and keep-out
--------------------

At ``LANES`` = 2 the die is 1,866.24 x 1,334.34 um (run 5, detailed placement). The
north-east corner holds a 120 x 120 um keep-out for the chip's process and temperature
monitor. The block has no cells, macros, wires or pins there on any layer, and its LEF leaves
the area open. The block uses Metal1 to TopMetal1. TopMetal2 is the chip's.

Supply
------

The chip's TopMetal2 straps cross the block in two rows, at 25% and 75% of its height, each row
a VDD strap and a VSS strap 30 um apart. The block's supply pins are 6 x 10 um rectangles on
TopMetal1 under those straps, where they cross the block's TopMetal1 straps at 1/6, 1/2 and 5/6
of the width. Centres in um from the die's lower left corner (run 5):

.. list-table::
   :header-rows: 1

   * - net
     - x
     - y
   * - VDD
     - 306.04, 928.12, 1,550.20
     - 318.585 and 985.755
   * - VSS
     - 316.04, 938.12, 1,560.20
     - 348.585 and 1,015.755

The chip must drop a via stack from each strap onto each of these twelve pins. The block's
static IR-drop limit is 1.6% of the supply at the sustained workload's power, measured from
these pins. The drop in the chip's own straps and bumps adds to it, so the chip's grid must
keep its share of the 2% (at 1.25 times the workload's power) below what the block leaves.

Ports
-----

Pins are placed on the edge that faces their neighbour: the correlator stream and
``clk_core`` on the west, the corrections on the east, and AHB-Lite, the TAP, the boundary
register control and the scan ports on the south.

.. list-table::
   :header-rows: 1

   * - ports
     - budget at the block's pins
     - note
   * - ``s_axis_*``
     - 3.3 ns in and out, on ``clk_core``
     - the neighbour abuts; ``s_axis_tready`` takes the output budget
   * - ``m_axis_*``
     - 4.2 ns in and out, on ``clk_core``
     - the delay-line controller is across the die; ``m_axis_tready`` takes the input budget
   * - ``ahb_*``
     - 4.5 ns in and out, on ``clk_fabric``
     -
   * - ``tms``, ``tdi``, ``trst_n``, ``bsr_*``
     - 25 ns in and out, on ``tck``
     - ``bsr_tdo`` passes one more cell in the block, so the boundary register reads one
       cell longer at TDO than the pad ring's chain
   * - ``tdo``, ``tdo_oe``
     - valid within 5 ns of the falling edge of ``tck``
     - the chip has the other 20 ns of the half period to the board's receiver
   * - ``scan_*``, ``test_mode``
     - 25 ns on the 50 ns shift clocks
     - ``scan_en`` and ``test_mode`` are static in functional operation

The block's timing assumes an ``sg13g2_buf_4`` driving every input and a 10 fF load on every
output.

Clocks and resets
-----------------

``clk_core`` (120 MHz), ``clk_fabric`` (100 MHz) and ``tck`` (20 MHz) are asynchronous to each
other, and the block synchronizes every crossing. In ``shift`` mode the tester drives
``clk_core`` and ``clk_fabric`` at 20 MHz. ``rst_core_n`` and ``rst_fabric_n`` may be asserted
at any time and must stay low for 4 cycles of both ``clk_core`` and ``clk_fabric``, with the
clocks running. ``trst_n`` must stay low for 2 cycles of ``tck`` and 4 of ``clk_core``.

Scan
----

The block has 8 chains: 7 on ``clk_core`` of 1,040 or 1,041 flops and one on ``clk_fabric``
of 98 flops (run 5). ``scan_en`` opens every clock gate and disables every SRAM, and
``test_mode`` bypasses the reset synchronizers. The TAP's flops are not on a chain.

Hand-off views
--------------

``make views`` builds the views from the routed database into ``build/flow/views/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout with metal fill
     - ``fringe_tracker.gds``
   * - abstract, without the keep-out's obstructions
     - ``fringe_tracker.lef``
   * - Liberty at slow, typical and fast
     - ``fringe_tracker_slow.lib``, ``fringe_tracker_typ.lib``, ``fringe_tracker_fast.lib``
   * - netlist
     - ``fringe_tracker.v``
   * - parasitics
     - ``fringe_tracker_slow.spef`` and the same extraction for the other corners
   * - constraints
     - ``fringe_tracker_func.sdc``, ``fringe_tracker_mbist.sdc``, ``fringe_tracker_shift.sdc``

Each Liberty view is written in a session with its own corner alone, from ports with loads and
no driving cell. Views are not committed, because ``make views`` rebuilds them from the
sources.

On run 10 the block draws 40.7 mW at the typical corner in the sustained workload, and its
static drop is 0.77% on VDD and 0.22% on VSS from the twelve pins. At 1.25 times that power
the block's drop is 0.96%, so the chip's straps and bumps may add at most 1.04% to stay within
2%.

TopMetal2 is left empty over the whole block, fill included. The kit's global TopMetal2
density rule (25%) must be met at chip level by the chip's straps and fill over the block.
