Integration notes
=================

``fringe_tracker`` is a flat hard block in IHP SG13G2 with 13 SRAM macros inside. It takes the
correlator's stream on its west edge at 120 MHz (``clk_core``), sends six delay corrections a
frame on its east edge, and has its AHB-Lite slave on ``clk_fabric`` (100 MHz), its TAP on
``tck`` (20 MHz) and its test pins on the south edge. The three clocks are asynchronous to each
other, and the block synchronizes every crossing. Its function, ports and registers are given
in *fringe_tracker specification* and *fringe_tracker interface*, which stay the authority.
These notes give what the chip needs to place, connect, time and test the block.

The block is not signed off. Its whole sign-off ends open on TopMetal2 density alone, which the
chip has to meet (see `TopMetal2 density`_). Every figure below names the run of the run table
(*Runs*) that made it. The tables are generated from run 37, the layout of release 1.0.2, with
its routed database and its whole sign-off. After a later run they are renewed with ``make
notes-tables NOTES_RUN=N``, which reads the routed database, the flow's reports and the sign-off
folder as they stand and never starts the flow.

Outline and keep-out
--------------------

The die is 1,866.24 x 1,334.34 um (2.490 mm2) with its origin at the lower left corner. The
outline was fixed at RTL freeze and no longer follows the netlist. The rows keep 2.4 um from the
west and east edges and one row (3.78 um) from the south and north edges, so that the rails and
their vias stay inside the die.

The north-east corner holds a 120 x 120 um keep-out for the chip's monitor, from x = 1,746.24
to 1,866.24 um and y = 1,214.34 to 1,334.34 um. The block has no cells, macros, pins or wires
there on any layer. Inside the block the corner carries a placement blockage and a routing
obstruction on every layer, and the abstract LEF leaves them out, so that the chip can place
its monitor and route to it.

The block draws on Metal1 to TopMetal1. TopMetal2 over the whole block belongs to the chip,
whose supply straps cross it there, and the block has nothing on it, fill included.

Pins
----

The 204 signal pins sit on three edges, each facing its neighbour: the stream, ``clk_core`` and
``rst_core_n`` on the west, the corrections on the east, and AHB-Lite, ``clk_fabric``,
``rst_fabric_n``, the TAP, the boundary register control and the test pins on the south. The
north edge has none. West and east pins are on Metal3 and south pins on Metal2, each a
0.2 um wide shape that touches the die's edge. The supply pins are TopMetal1 rectangles inside
the outline (see `Supply`_). The tables below give every pin shape of run 37's ``final.def``.

The chip must take the pin positions from the LEF of release 1.0.2 (``views/fringe_tracker.lef``).
The floorplan places the signal pins along their edges by the netlist, and the mended netlist
moved them. Edges, layers and pin counts are those of releases 1.0 and 1.1, but 197 of the 204
signal pins lie elsewhere along their edge. The west pins now span y = 333.060 to 986.580 um and
the east pins y = 705.180 to 1,063.860 um. A chip laid out for 1.0 or 1.1 must
therefore reroute to the signal pins. The supply pins have not moved.

.. include:: tables/pins.rst

Supply
------

The chip's TopMetal2 straps cross the block in two rows, at 25% and 75% of its height, each row
a VDD strap and a VSS strap 30 um apart. The block's supply pins are 6 x 10 um TopMetal1
rectangles under those straps, where they cross the block's own TopMetal1 straps at 1/6, 1/2
and 5/6 of the width. There are six for VDD and six for VSS, at the positions given in the
``VDD`` and ``VSS`` rows of the pin table. The chip must drop a via stack from each strap onto each of these twelve
pins. They are the only supply connections of the block, and sign-off takes them as its ideal
sources.

The IR-drop limit is 2% of the supply at 1.25 times the sustained workload's power, which is
1.6% (19.2 mV of 1.2 V) at the workload's own power, since static drop scales with current.
That 2% is shared between the block's grid and the chip's. On run 37 the block's static drop
from the twelve pins is 0.71% on VDD (8.51 mV) and 0.43% on VSS (5.19 mV) at 73.6 mW, the power
of the sustained workload (see `Power`_). At 1.25 times that power the block takes 0.89% on VDD
and 0.54% on VSS, so the chip's straps, vias and bumps may add at most 1.11% on VDD and 1.46%
on VSS.

Port budgets and slack
----------------------

The constraints give the chip a share of each clock period outside the block's pins. The
budgets count from the mean clock arrival at the block's registers, not from the clock pin
(see `Clocks`_). Every input is assumed to be driven by an ``sg13g2_buf_4`` and every output to
drive 10 fF. The earliest external delay is 0 ns everywhere, so the block keeps hold with
nothing added outside.

.. list-table::
   :header-rows: 1

   * - ports
     - time the chip may take outside the pins
     - modes
   * - ``s_axis_*`` (west)
     - 3.3 ns in and out on ``clk_core``. ``s_axis_tready`` runs back to the abutting
       correlator, so it takes the same budget as an output.
     - ``func``, ``mbist``
   * - ``m_axis_*`` (east)
     - 4.2 ns in and out on ``clk_core``. The delay-line controller is across the die, and
       ``m_axis_tready`` takes the input budget.
     - ``func``, ``mbist``
   * - ``ahb_*`` (south)
     - 4.5 ns in and out on ``clk_fabric``
     - ``func``, ``mbist``
   * - ``trst_n``, ``tms``, ``tdi``, ``bsr_*`` (south)
     - 25 ns in and out on the rising edge of ``tck``
     - all
   * - ``tdo``, ``tdo_oe`` (south)
     - 25 ns from the falling edge of ``tck``, of which the block keeps 5 ns
     - all
   * - ``scan_*``, ``test_mode`` (south)
     - 25 ns on the 50 ns shift clocks
     - ``shift``
   * - ``rst_core_n``, ``rst_fabric_n``
     - no input delay. The release is resynchronized, and inside the block the pin keeps a
       bound of one period of its clock.
     - all

In ``shift`` the tester holds the stream, correction and AHB inputs still, and their outputs
keep only a bound of half a shift period. The inputs are held by a bound, not by a constant (see
`Shift constraints`_). Outside ``shift`` the chip holds ``scan_in`` low and ``scan_en`` and
``test_mode`` at 0, and nothing reads ``scan_out``.

The table below gives the block's worst slack at each group of ports when the chip takes its
whole budget, from the whole sign-off of run 37 in each mode at its three corners. The setup
columns include the recovery of ``trst_n`` and the maximum-delay bounds, and the hold columns
the removal of ``trst_n``. The last rows are the block's worst path of any kind, for
comparison. Sign-off's path reports (``setup.rpt``, ``hold.rpt``) list only the five worst paths
of each clock group, so ``make port-slack`` takes the ports' figures from the endpoint table
that sign-off writes beside them (``sta.tsv``), which holds the worst path of every endpoint.
An input's figure is therefore the worst of the endpoints whose worst path starts at it.

.. include:: tables/port_slack.rst

On run 37 the tightest port is ``m_axis_tready`` at the slow corner, with 1.283 ns left after
its 4.2 ns budget. ``mbist`` has the same constraints as ``func`` and gives the same figures.

Clocks
------

The table below gives the insertion delay of each clock from its pin to the registers and to
the SRAM macros' clock pins (``A_CLK``), and the skew as the spread between the earliest and the
latest sink. ``make clock-report`` measures them on run 37's ``final.odb`` with the ``func``
constraints and the clocks propagated, one corner a session (``flow/clock_report.tcl``). The
5% derates are taken out, so the figures are the trees' own delays. A register on the falling
edge of ``tck`` is counted from that edge. The registers include the spare flops, which hang on
``clk_core``. Only ``clk_core`` clocks macros.

.. include:: tables/clocks.rst

The SRAM clock pins are tapped from the tree about 0.5 ns ahead of the registers on purpose. The
lead pays for the phasor read and most of the SRAM input hold, so the chip must not balance the
``A_CLK`` arrival against the registers'. On run 37 the mean lead is 0.50 ns at slow and 0.21 ns
at fast.

Each macro's BIST clock pin ``A_BIST_CLK`` hangs on the same early tap as its ``A_CLK``. The
macro clocks its array from ``A_BIST_CLK`` in BIST, while its Liberty times every read from
``A_CLK``, so the two must arrive together. The clock-tree stage fails if they differ by more
than 10 ps, and on run 37 they arrive within 0.1 ps of each other at slow. The chip must not
balance either pin against the registers.

The parasitics are the flow's extraction of the routed design with the capacitance scaled by
1.12 for slow (``final_slow.spef``) and 0.88 for fast (``final_fast.spef``), with the resistance
unscaled, as sign-off scales them. The flow writes both from OpenROAD's extraction of the final
DEF. The slow corner is 1.08 V and 125 C, the
fast corner 1.32 V and -40 C for the cells and -55 C for the macros.

Resets
------

The three resets are asserted asynchronously and need no order between them. Each must stay
low while the clocks run, for at least the cycles below, so that the reset state reaches every
synchronizer behind it (*fringe_tracker specification*, section Clocks and resets):

- ``rst_core_n`` and ``rst_fabric_n`` each for 4 cycles of ``clk_core`` and 4 of
  ``clk_fabric``.
- ``trst_n`` for 2 cycles of ``tck`` and 4 of ``clk_core``.

``rst_core_n`` and ``rst_fabric_n`` are released through two-flop synchronizers of their own
domain, so their release needs no timing against the clock. ``trst_n`` acts on the TAP
directly, and its release is timed against ``tck`` within the TAP budget above.

At power-up, start the clocks, hold all three resets low for those lengths and release them
in any order. The first transfers that the slave takes after each reset are given in
*fringe_tracker interface*, section AHB-Lite slave. A BIST start from the TAP is dropped
if its Update-DR falls inside the core reset or if it has not reached the core when that reset
is asserted. This holds at any ``tck`` rate, because the core's synchronized reset clears the
TAP's start flops directly. What a reset of one domain alone does is given in the
specification's section Clocks and resets.

``test_mode`` must be 0 in functional operation. At 1 it bypasses the reset synchronizers, so
that the reset pins reach the flops directly and the tester controls every reset.

Scan
----

Every flop on ``clk_core`` and ``clk_fabric`` is on one of eight chains, except the spare flops.
The TAP's flops on ``tck`` are on none. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The
chains are ordered by placement and cut to equal length within each clock, and the table comes
from the flow's chain report of run 37.

.. include:: tables/scan_chains.rst

To shift, the tester sets ``scan_en`` and ``test_mode`` to 1, keeps ``rst_core_n`` and
``rst_fabric_n`` high and ``trst_n`` low, and drives ``clk_core`` and ``clk_fabric`` at 20 MHz
(50 ns). All eight chains then shift side by side. ``scan_en`` opens every clock gate and
disables every SRAM macro. The gate-level check (``make scan-flush``) shifts through every
chain of the final netlist, and on run 37 every chain delivered its pattern after exactly its
length.

The tester takes the order of the flops from the order file ``fringe_tracker.scan_order``, which
``make scan-order`` writes to ``build/flow/views/`` from the final netlist (``final.v``) and the
chain report. After a comment line that names its sources, each chain has a line with its index,
its ``scan_in`` and ``scan_out`` ports, its length and its clock, followed by one line per flop in
shift order. A flop line gives the position counted from ``scan_in`` (1 for the flop that
``scan_in`` drives), the instance name without the Verilog escape, the number of inversions
between ``scan_in`` and the flop, and the output (``Q`` or ``Q_N``) that carries the chain on.

The target traces each chain through the buffers, delay cells and inverters that the layout
placed between flops. It writes no file if a chain branches, loops, passes any other cell or
ends away from its own ``scan_out``, if a chain differs from the chain report in length, end
flops or clock, if a scan flop other than a spare is on no chain, or if an inversion count is
odd. Even counts above zero are normal, because a chain can share a functional net on which
repair placed a pair of inverters.

Capture has not been simulated, since the gate-level check only shifts.

Shift constraints
-----------------

Releases 1.0.2, 1.1.2 and 1.0.2-L4 share one shift mode (``revision/shift.sdc``). Their shift SDC
views (``views/fringe_tracker_shift.sdc``, ``views/eco1/`` and ``views/l4/``) carry it. It holds:

- ``scan_en`` and ``test_mode`` at 1 by case analysis, and no other constant;
- the three clocks at 50 ns, the scan and test pins with their budget of 25 ns, the TAP pins as
  in every mode, and the resets with their bound of one period;
- the stream, correction and AHB inputs with no input delay, a bound of half a shift period on
  every path from them (``set_max_delay -ignore_clock_latency -from``), and no hold relation
  (``set_false_path -hold -from``): the tester holds them still. With ``scan_en`` at 1, every scan
  flop takes its scan input, and every clock gate is open through its test enable, so no flop
  captures them;
- their outputs with a bound of half a shift period.

The chip's own shift constraints must hold ``scan_en`` and ``test_mode`` at 1 at the block's
pins and time the chains from the block's views. They must not put a constant, by case analysis
or ``set_logic_*``, on a functional input of the block, or on anything else that reaches the
enable of one of the block's clock gates (``sg13g2_slgcp_1``). With ``GATE`` at 0 the sign-off
timer reads the gate's output as constant 0 whatever its test enable ``SCE``, although the kit's
Liberty gives the gate open when ``SCE`` is 1. The registers behind the gate then lose their
clock without a message: ``check_setup`` does not report a register whose clock is constant.
This happened in the shift mode of releases 1.0, 1.1 and 1.0-L4. It held the functional inputs
at 0, and 15 registers of ``u_host_cdc`` (``fabric_addr[15:2]`` and ``fabric_write``, behind the
synthesized gates ``clockgate$_1`` to ``clockgate$_3``) had no clock in shift. Their SDC views
should not be used for shift. Hold the inputs with a bound or a false path from the ports, as
here. If the chip drives them from its own chains while it shifts, give them input delays and
time them. ``make register-clocks`` counts the registers by clock in each mode, in the timer
that sign-off uses, and fails on such a register. On the final layout of 1.0.2 every register
but the TAP's, the spares and the macros has ``clk_core`` or ``clk_fabric`` in shift (run 37).

Capture, with ``test_mode`` at 1 and ``scan_en`` at 0, is no mode of the block's sign-off. The
chip times it as follows:

- At the block's pins, from the Liberty views. The model of 1.0.2 and 1.1.2 leaves ``scan_en``
  and ``test_mode`` free, and the grade's shift model leaves ``scan_en`` free with every
  functional input unheld. Their arcs are thus the worse of shift and capture. The chip sets
  ``scan_en`` to 0 in its own capture constraints, and the arcs still bound capture. The grade's
  functional model has no test-mode arc and does not serve for capture.
- Inside the block, a capture clock times the functional paths, with the scan muxes on their
  functional input. Sign-off times these in ``func`` at 8.333 ns and 10 ns, so at the 50 ns test
  clocks their setup has more margin, and their hold is as in ``func`` at fast. The only paths
  that ``test_mode`` adds are the reset pins straight to the flops, which ``shift`` times.
- No mode times hold between ``clk_core`` and ``clk_fabric``: every mode cuts it
  (``set_false_path -hold``), since the two are asynchronous in function. A capture cycle
  should therefore pulse one of the two clocks, not both, unless the chip times those
  crossings' hold in its own capture mode.

Memory BIST
-----------

The BIST tests all 13 macros at full core speed through their BIST ports, with March C- on two
backgrounds and one pass of LFSR data. It can be started from the TAP or from the host, only
while ``IDLE`` is set, and two starts in the same core cycle make one run. A run takes 11,275
``clk_core`` cycles, about 94 us at 120 MHz. ``s_axis_tready`` stays low meanwhile. A run destroys
the tables and clears ``TABLES_VALID``, so the host must reload the phasor and loop tables and
set ``TABLES_VALID`` again before ``RUN``.

From the TAP:

1. Load MBIST_START (instruction 1000), shift a 1 into its one-bit register and pass
   Update-DR. The request crosses to the core by a handshake.
2. Load MBIST_RESULT (1001) and read its 20 bits, which capture ``BIST_STATUS[19:0]``, until
   ``DONE`` is set.

From the host, write 1 to ``START`` of ``BIST_CTRL`` (0x0038) and read ``BIST_STATUS`` (0x003C)
until ``DONE`` is set, or enable ``BIST_DONE`` in ``IRQ_ENABLE`` and wait for ``ahb_irq``. A start
outside ``IDLE`` gets ERROR.

.. list-table::
   :header-rows: 1

   * - bits of the result
     - meaning
   * - [12:0] ``FAIL``
     - one bit a macro: 2b + u for accumulator bank b, buffer u, then 8 to 11 for the phasor
       macros and 12 for the loop table
   * - [16] ``BUSY``
     - a run is in progress
   * - [17] ``DONE``
     - the last run has ended
   * - [18] ``PASS``
     - ``DONE`` with no ``FAIL`` bit
   * - [19] ``TAP_REFUSED``
     - a TAP start was refused, because the block was not idle or a run was in progress

The other instructions, IDCODE (0x1F7A0001, manufacturer field still zero) and the register
lengths are in the interface's section TAP. On the final netlist of run 37, ``make gate-mbist``
started a run from the TAP and read ``PASS`` with no ``FAIL`` bit within 11,823 core cycles of the
start, a figure that holds the start handshake and the check's own polling every 1,000 cycles.

TAP output and boundary register
--------------------------------

``tdo`` and ``tdo_oe`` change on the falling edge of ``tck``, and ``tdo_oe`` is high in Shift-DR
and Shift-IR. The block keeps them valid within 5 ns of the falling edge at the slow corner,
which leaves the chip 20 ns of the half period for its routing, output pad, board and the
receiver's setup. On run 37, ``make check-tdo`` finds ``tdo`` valid 1.351 ns and ``tdo_oe``
1.334 ns after the falling edge, clock tree and a 10 fF load included.

The boundary register is the chip's, in its pad ring, driven by ``bsr_mode``, ``bsr_capture``,
``bsr_shift`` and ``bsr_update``. The pad ring's serial output returns on ``bsr_tdo``, which the
block takes into one more cell on the rising edge of ``tck`` in Shift-DR before ``tdo``. Seen from
TDI to TDO the boundary register is therefore one cell longer than the pad ring's chain. The
extra cell is the last before TDO and captures 0, and the chip's BSDL must count it. The cell
is there because the 25 ns budget of ``bsr_tdo`` ends at the falling edge where ``tdo`` is
launched, so ``bsr_tdo`` is taken on the next rising edge instead.
The timing of the control outputs is given in the interface's section TAP.

TopMetal2 density
-----------------

The kit's rule TM2.c asks for at least 25% TopMetal2 over the die. The block draws and fills
nothing on TopMetal2, because that layer is the chip's, so by itself it has 0% and fails the
rule. The block's sign-off cannot judge the rule for that reason, and the item stays open on its
list. The rule must be met at chip level, by the chip's straps and the chip's TopMetal2 fill
over the block.

Power
-----

On run 37 the block draws 73.6 mW at the typical corner (1.20 V, 25 C) in the sustained
workload, full-rate accumulation under a running sweep. Sign-off takes the activity of the
bench's workload run (case ``workload_baseline``) from 493.5 to 749.5 us, the span from the
first sweep's start to the last accepted frame end, which the bench prints as
``FIGURE sustained_from_ns`` and ``sustained_to_ns``. The table loads, configuration and readout
before and after it, in the rest of the 919 us run, draw far less. The simulation has no cell
delays, so glitch power is left out.

.. include:: tables/power.rst

Hand-off views
--------------

``make views`` writes the layout with metal fill, the abstract LEF without the keep-out's
obstructions, Liberty views at the slow, typical and fast corners, the netlist, the parasitics
of each corner and the constraints of the ``func``, ``mbist`` and ``shift`` modes into the flow's
``views`` folder, and ``make scan-order`` the scan order file. Each Liberty view is written in a
session of its own from its corner's parasitics and from constraints without driving cells, so
that it holds the block's own delays. The views of release 1.0.2 are committed in ``views/``
and those of 1.1.2 in ``views/eco1/`` (see `Release 1.1`_). Each file has a first line that
names the make target and the commit that ``releases/sources.toml`` pins for its release: 2dfd60d
for 1.0.2's views, and 5ebe142 for 1.1.2's and for the revised shift views of both. The shift
SDC view is written by ``make revision-views`` from the shift mode of `Shift constraints`_, and
``make revision-refresh-views`` copies it into ``views/`` and ``views/eco1/``. Sign-off's
``rebuilt`` check holds the committed views equal to what a checkout builds, and ``make
check-views`` reads them as the chip would. The netlist, the GDS and the parasitics are not
committed. The release record gives the SHA-256 of each release's final DEF. Releases 1.0.2 and 1.1.2
replace 1.0.1 and 1.1.1 with new layouts.

The timing model leaves ``scan_en`` and ``test_mode`` free, so that the chip can time its shift
mode from it. Its setup arcs at ``rst_core_n`` and ``rst_fabric_n`` therefore hold the test-mode
path that bypasses the reset synchronizers, which is longer than any functional one. In
functional mode the chip should treat both resets as asynchronous, as the section Resets says.


Release 1.1
-----------

Release 1.1 changes two answers of the host port, as *fringe_tracker interface* describes: a
write to a read-only register ends with ERROR, and ``ID`` reads 0x46540101. Release 1.1.2 is
that change made as a metal-only ECO on the routed database of release 1.0.2 (run 37), with
spare gates that the layout placed for this. No cell is added, removed, moved or resized, and
the pins, the outline, the supply pins and the keep-out are those of 1.0.2.

What the chip takes anew for 1.1.2:

- the netlist, the GDS and the parasitics of each corner, as built from the ECO's database;
- the Liberty views of each corner, committed in ``views/eco1/``. No port path passes the
  changed nets, but some arcs differ from 1.0.2's, because the rerouted and new wires change
  the coupling to their neighbours;
- the LEF in ``views/eco1/``, whose routing obstructions differ from 1.0.2's where the block's
  wires changed. Its outline, pins, supply pins and keep-out are those of 1.0.2.

What the chip need not change from 1.0.2: the floorplan and the block's place, the pin
connections, the supply straps over the block, the GDS outline and keep-out, the SDC of each
mode and the scan order file (each equal to 1.0.2's past its header line), the TAP instructions
and the BIST procedure. ``views/eco1/`` holds a copy of 1.0.2's shift SDC view.

Four-lane grade
---------------

The four-lane grade ``fringe_tracker_l4``, released as 1.0.2-L4, is release 1.0.2's function at
``LANES`` = 4: ``ID`` reads 0x46540100, a write to a read-only register is answered OKAY, and
``CAPS`` tells four lanes. The change of release 1.1 is not in it. It has the ports, pin sides,
pin layers, supply scheme, TAP, resets and scan pins of release 1.0.2, and the sections above
hold for it but where this section says otherwise. Release 1.0.2-L4 replaces 1.0-L4 and 1.0.1-L4
with a new layout.

Its layout is run 35's routed design, to which the ECO stage of run 37 added an antenna diode
beside the root buffer of the ``tck`` tree. The release is pinned at commit 761ec71. Its figures
come from run 37, the whole sign-off of that layout, which ended open on TopMetal2 density
alone. Its tables are generated into ``doc/tables/l4/`` by ``make l4-notes-tables
L4_NOTES_RUN=37``.

Four-lane outline, keep-out and layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the grade the die is 1,987.20 x 1,417.50 um (2.817 mm2, 1.402:1) with its origin at the
lower left corner, 120.96 um wider and 83.16 um taller than 1.0.2's, with the same margins of the
rows to its edges. Its north-east corner holds a 120 x 120 um keep-out for the chip's monitor,
from x = 1,867.20 to 1,987.20 um and y = 1,297.50 to 1,417.50 um, empty on every layer and open
in the abstract LEF as in 1.0.2. The block draws on Metal1 to TopMetal1. TopMetal2 over the whole
block is the chip's, and the block has nothing on it or on TopVia2, fill included (``make
l4-check-top-metal``, run 37).

Four-lane supply straps and taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's TopMetal2 straps cross the grade in two rows, at 25% and 75% of its height
(y = 354.375 and 1,063.125 um), each row a VDD strap and a VSS strap 30 um apart, VDD below. The
block's supply pins are 6 x 10 um TopMetal1 rectangles under them, where they cross the block's
TopMetal1 straps at 1/6, 1/2 and 5/6 of its width, six a rail:

- VDD at x = 326.2, 988.6 and 1,651.0 um, y = 339.375 and 1,048.125 um (centres);
- VSS at x = 336.2, 998.6 and 1,661.0 um, y = 369.375 and 1,078.125 um (centres).

The chip drops a via stack from each strap onto each of these twelve pins. They are the only
supply connections of the grade, and its sign-off takes them as its ideal sources. The ``VDD``
and ``VSS`` rows of the grade's pin table below give the same places, and ``make
l4-check-views`` holds the LEF's supply pins to them.

Four-lane pins
~~~~~~~~~~~~~~

The 204 signal pins stand on the edges of 1.0.2, each a 0.2 um wide shape that touches the die's
edge: west pins on Metal3 between y = 338.94 and 1,063.02 um, east pins on Metal3 between
y = 491.82 and 1,152.06 um, and south pins on Metal2 between x = 1,315.68 and 1,964.64 um. The
north edge has none. The chip's clock and reset entry points are:

- ``clk_core`` on the west edge at y = 677.46 um, and ``rst_core_n`` at y = 338.94 um;
- ``clk_fabric`` on the south edge at x = 1,398.24 um, and ``rst_fabric_n`` at x = 1,399.20 um;
- ``tck`` at x = 1,319.52 um and ``trst_n`` at x = 1,326.24 um on the south edge.

The chip must take the pin positions from the LEF of release 1.0.2-L4
(``views/l4/fringe_tracker.lef``). The floorplan places the signal pins along their edges by the
netlist, and the mended netlist moved them. Edges, layers and pin counts are those of 1.0-L4,
but 189 of the 204 signal pins lie elsewhere along their edge. A chip laid out for 1.0-L4 or
1.0.1-L4 must therefore reroute to the signal pins. The supply pins have not moved.

The table below gives every pin shape of the final layout's ``final.def``.

.. include:: tables/l4/pins.rst

Four-lane power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the sustained four-lane workload (bench ``+test=workload +case=workload_l4``, frames of
7,680 cycles) the grade draws 97.5 mW at the typical corner (run 37), against 73.6 mW for 1.0.2
(run 37), and 121.9 mW at 1.25 times that workload. Static drop from the twelve pins is 0.77% on
VDD (9.19 mV) and 0.57% on VSS (6.84 mV) at 97.5 mW (run 37), so 0.96% (11.5 mV) and 0.71%
(8.55 mV) at 1.25 times. Of the 2% that the requirements allow at 1.25 times the workload, the
chip's straps, vias and bumps may therefore add at most 1.04% on VDD and 1.29% on VSS.

.. include:: tables/l4/power.rst

Four-lane port budgets and slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets of 1.0.2 hold unchanged. The table gives the grade's worst slack at each port group
when the chip takes its whole budget, from run 37's whole sign-off, made by ``make
l4-notes-tables`` as ``make port-slack`` makes 1.0.2's. The grade's ``shift`` mode is that of
1.0.2 (`Shift constraints`_), and its sign-off reads it. On the final layout every register but
the TAP's, the spares and the macros has ``clk_core`` or ``clk_fabric`` in shift (``make
l4-register-clocks``, run 37).

.. include:: tables/l4/port_slack.rst

On run 37 the tightest port is ``m_axis_tready`` in ``func`` at the slow corner, with 1.052 ns
left after its 4.2 ns budget. The grade's worst path is +0.323 ns of setup at slow and +0.111 ns
of hold at fast. ``make l4-check-tdo`` finds ``tdo`` valid 1.660 ns and ``tdo_oe`` 1.624 ns after
the falling edge of ``tck`` (run 37), within the 5 ns that the block keeps.

Four-lane clocks
~~~~~~~~~~~~~~~~

The grade's trees are longer than 1.0.2's. The table comes from the final layout's ``final.odb``
as 1.0.2's does. The ``clk_core`` registers see a mean arrival of 1.974 ns at slow, against
1.632 ns in 1.0.2 (run 37). The SRAM clock pins again lead the registers on purpose, by a mean
0.56 ns at slow and 0.22 ns at fast.

.. include:: tables/l4/clocks.rst

Each macro's ``A_BIST_CLK`` hangs on the same early tap as its ``A_CLK``, as in 1.0.2 (see
`Clocks`_). Run 35's clock-tree stage finds the two pins within 0.1 ps of each other at slow.

Four-lane scan and test time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight chains keep 1.0.2's ports, clocks and shift procedure. Seven chains on ``clk_core``
hold 1,197 or 1,198 flops (1.0.2: 1,040 or 1,041) and the chain on ``clk_fabric`` 98. The 159
spare flops are on none. At the 20 MHz shift clocks a load of the longest chain takes 1,198
shifts, 59.9 us (1.0.2: 52.1 us), and a pattern with its overlapped unload and one capture cycle
about 60 us, so N patterns take about N x 60 us plus one unload. On run 37 ``make
l4-scan-flush`` shifted through every chain of the final netlist, and each chain delivered its
pattern after exactly its length. The grade's order file, ``fringe_tracker.scan_order``, is
written by ``make l4-views`` from the final netlist, and its checksum is in the release record.
Capture has not been simulated, and no pattern count is known.

.. include:: tables/l4/scan_chains.rst

Four-lane memory BIST
~~~~~~~~~~~~~~~~~~~~~

The grade has the same 13 macros, the same BIST, the same procedure from the TAP or the host and
the same result bits as 1.0.2. On run 37's final netlist, ``make l4-gate-mbist`` started a run
from the TAP and read ``PASS`` with no ``FAIL`` bit within 11,823 core cycles of the start (the
BIST's own 11,275 cycles plus the start handshake and the check's polling), about 99 us at
120 MHz.

Four-lane delay-line controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At four lanes a frame is 7,680 ``clk_core`` cycles (64 us at 120 MHz) in place of 1.0.2's 15,360,
so the delay-line controller receives six corrections twice as often, one set every 64 us, and
must accept them at that rate. The latency from a frame's last stream word to its sixth
correction stays within 7,936 cycles, the frame plus a tail of at most 256, against 15,616 for
1.0.2. The bench measured 7,788 cycles, a tail of 108 (run 37). The east stream's handshake and
budget are those of 1.0.2, and ``m_axis_tready`` held low longer than a frame makes the grade
drop frames as 1.0.2 does (*fringe_tracker interface*).

Four-lane hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~

``make l4-views`` writes the grade's views into ``build/l4/flow/views/`` from its final
database, one view a session: the abstract LEF, Liberty at slow, typical and fast, the SDC of
each mode, the netlist, the GDS with fill, the parasitics of each corner and the scan order.
The LEF, the Liberty and SDC files are committed in ``views/l4/``, each with a first line that
names its make target and commit 761ec71, at which the grade's sources are pinned. Sign-off's
``rebuilt`` check holds them equal to what a checkout builds. The netlist, GDS, parasitics and
scan order stay built, and their sizes and SHA-256 sums are in the release record.

The grade's Liberty comes as two models a corner, each written from constraints of its own
mode and read by ``make l4-check-views`` in that mode:

.. list-table::
   :header-rows: 1

   * - model
     - times the chip's modes
     - held in the model
   * - ``fringe_tracker_func_slow.lib``, ``_typ``, ``_fast``
     - ``func`` and ``mbist`` (functional clocks)
     - ``scan_en``, ``test_mode`` and ``scan_in`` at 0, as the chip holds them. There are no scan
       or test-mode arcs, and the reset pins' arcs pass the synchronizers.
   * - ``fringe_tracker_shift_slow.lib``, ``_typ``, ``_fast``
     - ``shift`` (50 ns shift clocks), and capture at the pins (`Shift constraints`_)
     - ``test_mode`` at 1. ``scan_en`` is free, and so are the stream, correction and AHB
       inputs, timed with their functional budgets against the 50 ns clocks. Every other pin
       keeps its arcs.

The SDC views are ``fringe_tracker_func.sdc``, ``fringe_tracker_mbist.sdc`` and
``fringe_tracker_shift.sdc``. The shift SDC view and the shift models come from 1.0.2's shift
mode (``revision/shift.sdc`` and ``revision/model_shift.sdc``), and ``make revision-views``
writes them. Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is no mode of the block's
sign-off, and neither model times it as a mode. `Shift constraints`_ says how the chip times it.

Four-lane known limits
~~~~~~~~~~~~~~~~~~~~~~

- TopMetal2 density (TM2.c) is the chip's, as for 1.0.2 (see `TopMetal2 density`_).

Area-recovered grade
--------------------

The area-recovered grade ``fringe_tracker_l4a`` is the four-lane grade with its arithmetic
rebuilt for less area (*fringe_tracker specification*, section Area-recovered grade). It has the
grade's function, ports, pin sides and layers, register map, supply scheme, TAP, resets, scan
pins, modes and budgets, and the sections on the four-lane grade hold for it except where this
section says otherwise. It is released as 1.0.1-L4A, which replaces 1.0-L4A with a new layout.

Its layout is run 35's routed design, to which the ECO stage of run 37 added an antenna diode
beside the first cell of ``scan_in[5]``. The release is pinned at commit 761ec71. Its figures
come from run 37, the whole sign-off of that layout, which ended open on TopMetal2 density
alone. Its tables are generated into ``doc/tables/l4a/`` by ``make l4a-notes-tables
L4A_NOTES_RUN=37``.

Area-recovered outline, keep-out and layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the derivative the die is 1,909.44 x 1,364.58 um (2.606 mm2, 1.399:1) with its origin at the
lower left corner, 77.76 um narrower and 52.92 um lower than the grade's, with the same margins
of the rows to its edges. Its north-east corner holds a 120 x 120 um keep-out for the chip's
monitor, from x = 1,789.44 to 1,909.44 um and y = 1,244.58 to 1,364.58 um, empty on every layer
and open in the abstract LEF as in 1.0.2. The block draws on Metal1 to TopMetal1. TopMetal2 over
the whole block is the chip's, and the block has nothing on it or on TopVia2, fill included
(``make l4a-check-top-metal`` and ``make l4a-check-layout``, run 37).

Area-recovered supply straps and taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's TopMetal2 straps cross the derivative in two rows, at 25% and 75% of its height
(y = 341.145 and 1,023.435 um), each row a VDD strap and a VSS strap 30 um apart, VDD below. The
block's supply pins are 6 x 10 um TopMetal1 rectangles under them, where they cross the block's
TopMetal1 straps at 1/6, 1/2 and 5/6 of its width, six a rail in two rows of three:

- VDD at x = 313.24, 949.72 and 1,586.20 um, y = 326.145 and 1,008.435 um (centres);
- VSS at x = 323.24, 959.72 and 1,596.20 um, y = 356.145 and 1,038.435 um (centres).

The chip drops a via stack from each strap onto each of these twelve pins. They are the only
supply connections of the derivative, and its sign-off takes them as its ideal sources. The
``VDD`` and ``VSS`` rows of the pin table below give the same places, and ``make
l4a-check-views`` holds the LEF's supply pins to them.

Area-recovered pins
~~~~~~~~~~~~~~~~~~~

The 204 signal pins stand on the edges of 1.0.2, each a 0.2 um wide shape that touches the die's
edge: west pins on Metal3 between y = 333.06 and 1,018.50 um, east pins on Metal3 between
y = 516.18 and 1,105.02 um, and south pins on Metal2 between x = 1,315.68 and 1,881.12 um. The
north edge has none. The chip's clock and reset entry points are:

- ``clk_core`` on the west edge at y = 580.02 um, and ``rst_core_n`` at y = 333.06 um;
- ``clk_fabric`` on the south edge at x = 1,534.56 um, and ``rst_fabric_n`` at x = 1,552.80 um;
- ``tck`` at x = 1,782.24 um and ``trst_n`` at x = 1,777.44 um on the south edge.

The chip must take the pin positions from the LEF of release 1.0.1-L4A
(``views/l4a/fringe_tracker.lef``). The mended netlist moved the signal pins along their edges.
Edges, layers and pin counts are those of 1.0-L4A, but 202 of the 204 signal pins lie elsewhere
along their edge, so a chip laid out for 1.0-L4A must reroute to them. The supply pins have not
moved.

The table below gives every pin shape of the final layout's ``final.def``.

.. include:: tables/l4a/pins.rst

Area-recovered power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the sustained four-lane workload (bench ``+test=workload +case=workload_l4``, frames of
7,680 cycles) the derivative draws 95.2 mW at the typical corner (run 37), against 97.5 mW for
1.0.2-L4 (run 37), and 119.0 mW at 1.25 times that workload. Static drop from the twelve pins is
0.78% on VDD (9.38 mV) and 0.53% on VSS (6.30 mV) at 95.2 mW (run 37), which gives 0.98%
(11.7 mV) and 0.66% (7.88 mV) at 1.25 times. Of the 2% that the requirements allow at 1.25
times the workload, the chip's straps, vias and bumps may therefore add at most 1.02% on VDD and
1.34% on VSS.

.. include:: tables/l4a/power.rst

Area-recovered port budgets and slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets of 1.0.2 hold unchanged. The derivative's ``shift`` mode is that of releases 1.0.2,
1.1.2 and 1.0.2-L4 (`Shift constraints`_), which its flow and its sign-off both read. On the
final layout every register but the TAP's, the spares and the macros has ``clk_core`` or
``clk_fabric`` in shift (``make l4a-register-clocks``, run 37). The table gives the worst slack
at each port group when the chip takes its whole budget, from run 37's whole sign-off, made by
``make l4a-notes-tables`` as ``make port-slack`` makes 1.0.2's.

.. include:: tables/l4a/port_slack.rst

The tightest port is again ``m_axis_tready`` in ``func`` at slow, with 0.661 ns left after its
4.2 ns budget (grade 1.052 ns, run 37). The block's worst path is +0.318 ns of setup at slow
and +0.112 ns of hold at fast. ``make l4a-check-tdo`` finds ``tdo`` valid 1.067 ns and ``tdo_oe``
1.072 ns after the falling edge of ``tck`` (run 37).

Area-recovered clocks
~~~~~~~~~~~~~~~~~~~~~

The derivative's trees are shorter than the grade's. On run 37 the ``clk_core`` registers see a
mean arrival of 1.798 ns at slow against 1.974 ns in 1.0.2-L4. The SRAM clock pins again
lead the registers on purpose, by a mean 0.51 ns at slow and 0.22 ns at fast. Each
``A_BIST_CLK`` hangs on the same early tap as its ``A_CLK``, within 0.1 ps of it at slow in run
35's clock-tree stage.

.. include:: tables/l4a/clocks.rst

Area-recovered scan and memory BIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight chains keep 1.0.2's ports, clocks and shift procedure. Seven chains on ``clk_core``
hold 1,110 flops each (1.0.2-L4: 1,197 or 1,198) and the chain on ``clk_fabric`` 98. The 142
spare flops are on none. At the 20 MHz shift clocks a load of the longest chain takes 1,110
shifts, 55.5 us (1.0.2-L4: 59.9 us), and a pattern with its overlapped unload and one capture
cycle about 56 us. On run 37's final netlist ``make l4a-scan-flush`` passed on all eight chains.
The order file ``fringe_tracker.scan_order`` is written by ``make l4a-views``. Capture has not
been simulated, and no pattern count is known.

.. include:: tables/l4a/scan_chains.rst

The derivative has the grade's 13 macros, BIST, start procedure from the TAP or the host and
result bits. On run 37's final netlist, ``make l4a-gate-mbist`` started a run from the TAP and
read ``PASS`` with no ``FAIL`` bit within 11,823 core cycles of the start, as on the grade.

Area-recovered latency
~~~~~~~~~~~~~~~~~~~~~~

The frame stays 7,680 cycles, and the delay-line controller receives six corrections every
64 us as from 1.0.2-L4. The latency from a frame's last stream word to its sixth correction is
7,797 cycles in the four-lane workload (run 37). That is a tail of 117 cycles against the bound
of 256 (7,936 cycles in all) and the grade's 108 (run 37). Each set of corrections therefore
arrives nine cycles (75 ns) later than from 1.0.2-L4, the time of the last baseline's unwrap
sequence. The east stream's handshake and budget are those of 1.0.2.

Area-recovered hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make l4a-views`` writes the derivative's views into ``build/l4a/flow/views/`` from its final
database with the grade's views script, one view a session. The Liberty models are those of the
grade, one for the functional modes and one for shift at each corner. The shift SDC view and the
shift models are written from 1.0.2's shift constraints (``revision/shift.sdc`` and
``revision/model_shift.sdc``) as for 1.0.2-L4, but by the same make as every other view and with
the same header. The LEF, Liberty and SDC files are committed in ``views/l4a/`` by ``make
l4a-refresh-views``, each with a first line that names ``make l4a-views`` and commit 761ec71, at
which the derivative's sources are pinned. Sign-off's ``rebuilt`` check holds them equal to what
a checkout builds, and ``make l4a-check-views`` reads them as the chip would. The other views
stay built, and ``make l4a-view-sums`` gives the size and SHA-256 of every view.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - committed
   * - abstract, without the keep-out's obstructions
     - ``fringe_tracker.lef``
     - yes
   * - Liberty, functional modes (``func``, ``mbist``)
     - ``fringe_tracker_func_slow.lib``, ``_typ``, ``_fast``
     - yes
   * - Liberty, ``shift`` and capture at the pins
     - ``fringe_tracker_shift_slow.lib``, ``_typ``, ``_fast``
     - yes
   * - SDC of each mode
     - ``fringe_tracker_func.sdc``, ``fringe_tracker_mbist.sdc``, ``fringe_tracker_shift.sdc``
     - yes
   * - netlist
     - ``fringe_tracker.v``
     - no
   * - GDS with fill
     - ``fringe_tracker.gds``
     - no
   * - parasitics of each corner
     - ``fringe_tracker_slow.spef``, ``_typ``, ``_fast``
     - no
   * - scan order
     - ``fringe_tracker.scan_order``
     - no

Area-recovered grade in place of 1.0.2-L4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chip that takes the derivative in place of 1.0.2-L4 keeps its connections, port budgets,
modes, TAP and BIST procedures, and changes the following:

- The die, 1,909.44 x 1,364.58 um in place of 1,987.20 x 1,417.50 um, with the keep-out from
  (1,789.44, 1,244.58) um in place of (1,867.20, 1,297.50) um.
- Every pin coordinate. The signal pins keep their edges and layers but move along them. The
  strap rows move to y = 341.145 and 1,023.435 um and the twelve supply pins with them.
- Every hand-off view, from ``views/l4a/`` and the derivative's build. The chains are 1,110
  flops long in place of 1,197 or 1,198.
- The latency tail, 117 cycles in place of 108, within the same bound of 256.
- The power, 95.2 mW in place of 97.5 mW.
- The IR drop left to the chip at 1.25 times the workload, 1.02% on VDD in place of 1.04% and
  1.34% on VSS in place of 1.29%. The derivative draws less but its grid drops more on VDD.
- The tightest port, ``m_axis_tready``, keeps 0.661 ns of its budget in place of 1.052 ns.

Software cannot tell the two blocks apart. ``ID`` reads 0x46540100 and ``CAPS`` reads 0x00000804
(four lanes, eight trials a lane) in both, and the TAP's IDCODE is 0x1F7A0001 in both. No patch
of ``l4a/rtl/`` touches the host block (``ft_host.sv``) or the TAP. A chip whose software must
know which block it carries has to say so outside the block.

Area-recovered known limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- TopMetal2 density (TM2.c) is the chip's, as for 1.0.2 (see `TopMetal2 density`_).
- Four of its five patches are proven against the project's RTL at four lanes with open tools,
  since the equivalence checker gave no answer on them (*Area-recovered four-lane grade*,
  section Open items). ``make l4a-proofs`` passed on the mended RTL in run 37.
