Closed layout
=============

Run 10 ended ``SIGNOFF OPEN`` on TopMetal2 density alone, but its flow and its sign-off did not
agree on setup, and its global route ended 2,545 tracks over the adjusted capacity. Run 11 is
the series of layouts that closed both, on the frozen RTL (commit 2cf730f) and the outline fixed
at RTL freeze (1,866.24 x 1,334.34 um, now taken from the settings instead of the netlist). Its
last layout, 11h, is the closed layout. The RTL did not change.

Timing correlation
------------------

On run 10's database the flow's final report read +0.309 ns of setup and sign-off +0.066 ns, both
on the lanes' product registers. The path to ``g_lane[1].u_lane.product_ii[27]`` was timed again
in one session with sign-off's libraries and the ``func`` constraints, once for each parasitics
file:

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup slack (ns)
   * - the flow's extraction, as read by the flow
     - +0.357
   * - sign-off's slow corner extraction
     - +0.064
   * - the flow's extraction with its capacitance unit set to 1.12 pF
     - +0.060

Sign-off extracts once with the platform's rules and scales the capacitance by 1.12 for its slow
corner and by 0.88 for its fast corner (its parasitics check notes that the rules are nominal
only). The flow used the nominal extraction at both corners. Every stage now scales the layer
RC of each corner in the session by the same factors, and the repair stage reads a scaled copy
of its extraction for each corner.

Run 11a then read +0.293 ns in the flow and +0.391 ns at sign-off on
``product_qq[26]``. Stage by stage, every net of the path carried more capacitance in the flow,
1 to 10% (the clock root net 215.9 fF against 201.1 fF, the next level 321.1 fF against
299.9 fF), and each stage's delay was up to 27 ps longer. The router's own extraction reads
7 to 22% more capacitance on the clock nets than OpenRCX, whichever of its engines and options
is chosen. The repair stage now writes a DEF of its session, OpenROAD extracts it with
sign-off's engine and the platform's rules, and the router reads the result back
(``tools/README.rst`` lists the step). ``make final-timing`` times each mode at the slow and
fast corners on the final database, one session each, as sign-off does.

.. list-table::
   :header-rows: 1

   * - run 11c
     - flow setup (ns)
     - sign-off setup (ns)
     - flow hold (ns)
     - sign-off hold (ns)
   * - ``func``, ``mbist`` slow
     - +0.397
     - +0.3975
     - +0.337
     - +0.3375
   * - ``func``, ``mbist`` fast
     - +2.868
     - +2.8679
     - +0.110
     - +0.1101
   * - ``shift`` slow
     - +19.649
     - +19.6485
     - +0.337
     - +0.3375
   * - ``shift`` fast
     - +22.741
     - +22.7416
     - +0.110
     - +0.1101

The two agree within 1 ps in every mode and corner. On run 11h the flow read +0.434 ns of setup
and +0.109 ns of hold, and sign-off +0.4341 ns and +0.1089 ns.

Congestion
----------

Run 10's global route ended 2,545 tracks over the adjusted capacity: 1,209 on TopMetal1, 626 on
Metal2, 344 on Metal3, 201 on Metal4 and 165 on Metal5. Every such edge had free raw tracks,
and the detailed route was clean, so the cuts did not describe the detailed router.

- TopMetal1 has two tracks at most between its straps on a gcell edge. Its cut of 0.1 rounded
  that down to one. With no cut, its overflow went from 1,209 to none.
- The hot spots of run 11a (102 tracks over) were the 20 um gaps between the accumulator and
  phasor columns and the 2.4 um west margin of the banks, where routes leave the accumulator
  channels vertically. Gaps of 40 and 12 um (run 11b, 105 over) and of 60 and 30 um (run 11c,
  79 over) still overflowed across their whole width. Run 11d has gaps of 80 and 30 um.
- The detailed route of run 11c put more wires than a cut of 0.3 on Metal2 and 0.1 on Metal4
  allows across 241 Metal2 and 578 Metal4 gcell edges (``scripts/route_usage.py`` on its
  routed DEF), most of them 15 wires where the global route allowed 10 and 13, and it routed
  clean. The cuts are now 0.2 on Metal2 and none on Metal4. Run 11d's route ended one track over.
- Repair, diodes and decaps move cells after the placement's route. A second, full route of the
  final placement in the same session (runs 11e to 11g) stalled with one or two edges a track
  over. Routed for capacity alone in a stage of its own, from the saved database, it ends with
  none (run 11h), and the detailed router follows it.

.. list-table::
   :header-rows: 1

   * - layer (run 11h)
     - resource
     - demand
     - usage
     - overflow
   * - Metal2
     - 312,104
     - 75,592
     - 24.22%
     - 0
   * - Metal3
     - 376,835
     - 125,024
     - 33.18%
     - 0
   * - Metal4
     - 388,952
     - 109,834
     - 28.24%
     - 0
   * - Metal5
     - 623,139
     - 129,121
     - 20.72%
     - 0
   * - TopMetal1
     - 74,892
     - 14,375
     - 19.19%
     - 0

``runs/congestion.png`` is the picture of that route (``make congestion-picture``): demand by
gcell from the route guides, with the SRAMs outlined. No gcell is marked red. The busiest gcell
holds 96 nets, at (1,540.8, 648.0) um east of the phasors. The detailed route ended with no
violation, with 3.30 m of wire and 422,142 vias.

.. image:: congestion.png
   :width: 480

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - setup, flow (ns)
     - hold, flow (ns)
   * - 10
     - as run 9
     - 2,545
     - +0.309 (flow constraints)
     - +0.112
   * - 11a
     - scaled capacitance, TopMetal1 uncut, Metal2 0.3, Metal3 0.2
     - 102
     - +0.293 (sign-off +0.391)
     - +0.109
   * - 11b
     - gaps 40 and 12 um
     - 105
     - +0.283 (flow constraints)
     - +0.113
   * - 11c
     - gaps 60 and 30 um, OpenROAD extraction
     - 79
     - +0.397 (sign-off +0.3975)
     - +0.110
   * - 11d
     - gap 80 um, Metal2 0.2, Metal4 0
     - 1
     - +0.342 (flow constraints)
     - +0.110
   * - 11e to 11g
     - full route of the final placement in the same session
     - 1 or 2
     - +0.300 to +0.315 (flow constraints)
     - +0.109
   * - 11h
     - final route in a stage of its own
     - 0
     - +0.434 (sign-off +0.4341)
     - +0.109

"Flow constraints" is the flow's own SDC, which leaves the scan enable and test mode free at the
core clock's speed. The other setup figures are ``func`` at the slow corner, and the hold
figures are at the fast corner.

Setup and hold by mode, clock and port group
--------------------------------------------

The whole sign-off of run 11h (``make signoff`` in the working build) passed ``slack`` in every
mode at the slow, typical and fast corners. ``scripts/worst_paths.py`` lists the worst path of
each clock group in each mode at slow and fast. ``mbist`` has the same constraints as ``func``
and gives the same paths, so its lines are left out here:

::

    func   slow  setup asynchronous    +4.153  u_reset_core.stage2$_DFF_PN0_ -> u_mbist.bist_men[7]$_DFF_PP0_
    func   slow  setup clk_core        +0.434  g_lane[1].u_lane.x_i[7]$_DFF_P_ -> g_lane[1].u_lane.product_iq[26]$_DFF_P_
    func   slow  setup clk_fabric      +3.313  ahb_hready -> u_host_cdc.u_fabric_bank_gate.u_cell
    func   slow  setup path delay      +3.719  u_accum.g_bank[2].u_bank.macro_wdata[29]$_DFF_P_ -> scan_out[4]
    func   slow  setup tck            +22.256  u_tap.instruction[1]$_DFFE_NN1P_ -> u_tap.data_shift[14]$_DFFE_PN0P_
    func   slow  hold  asynchronous    +0.796  trst_n -> u_tap.instruction_shift[2]$_DFFE_PN0P_
    func   slow  hold  clk_core        +0.395  g_lane[0].u_lane.sum_i[4][5]$_DFF_P_ -> u_stream_in.input_data[15]$_DFF_P_
    func   slow  hold  clk_fabric      +0.417  ahb_hwdata[8] -> u_host_cdc.fabric_wdata[8]$_DFFE_PP_
    func   slow  hold  tck             +0.337  u_tap.instruction_shift[1]$_DFFE_PN0P_ -> u_tap.instruction_shift[0]$_DFFE_PN1P_
    func   fast  setup asynchronous    +6.564  u_reset_core.stage2$_DFF_PN0_ -> u_mbist.bist_men[7]$_DFF_PP0_
    func   fast  setup clk_core        +2.848  m_axis_tready -> u_loop.u_port_gate.u_cell
    func   fast  setup clk_fabric      +4.458  ahb_hready -> u_host_cdc.u_fabric_bank_gate.u_cell
    func   fast  setup path delay      +6.550  u_accum.g_bank[2].u_bank.macro_wdata[29]$_DFF_P_ -> scan_out[4]
    func   fast  setup tck            +23.776  u_tap.instruction[1]$_DFFE_NN1P_ -> u_tap.data_shift[14]$_DFFE_PN0P_
    func   fast  hold  asynchronous    +0.257  trst_n -> u_tap.instruction_shift[2]$_DFFE_PN0P_
    func   fast  hold  clk_core        +0.132  u_mbist.bist_men[2]$_DFF_PP0_ -> u_accum.g_bank[1].u_bank.u_buffer0.u_macro
    func   fast  hold  clk_fabric      +0.132  ahb_hwdata[8] -> u_host_cdc.fabric_wdata[8]$_DFFE_PP_
    func   fast  hold  tck             +0.109  u_tap.instruction_shift[1]$_DFFE_PN0P_ -> u_tap.instruction_shift[0]$_DFFE_PN1P_
    shift  slow  setup asynchronous   +21.343  trst_n -> u_tap.status_previous[2]$_DFF_PN0_
    shift  slow  setup clk_core       +21.719  scan_in[3] -> u_mbist.expect_stage2[24]$_DFF_P_
    shift  slow  setup clk_fabric     +23.378  scan_in[7] -> u_host_cdc.ahb_hrdata[27]$_DFF_P_
    shift  slow  setup path delay     +21.420  u_stream_in.ready$_DFF_PP0_ -> s_axis_tready
    shift  slow  setup tck            +22.256  u_tap.instruction[1]$_DFFE_NN1P_ -> u_tap.data_shift[14]$_DFFE_PN0P_
    shift  slow  hold  asynchronous    +0.796  trst_n -> u_tap.instruction_shift[2]$_DFFE_PN0P_
    shift  slow  hold  clk_core        +0.395  g_lane[0].u_lane.sum_i[4][5]$_DFF_P_ -> u_stream_in.input_data[15]$_DFF_P_
    shift  slow  hold  clk_fabric      +0.459  u_host_cdc.u_ready_sync.stage1$_DFF_PP1_ -> u_host_cdc.fabric_wdata[7]$_DFFE_PP_
    shift  slow  hold  tck             +0.337  u_tap.instruction_shift[1]$_DFFE_PN0P_ -> u_tap.instruction_shift[0]$_DFFE_PN1P_
    shift  fast  setup asynchronous   +23.479  trst_n -> u_tap.u_status_sync.stage1[4]$_DFF_PN0_
    shift  fast  setup clk_core       +23.716  scan_in[3] -> u_mbist.expect_stage2[24]$_DFF_P_
    shift  fast  setup clk_fabric     +24.238  scan_in[7] -> u_host_cdc.ahb_hrdata[27]$_DFF_P_
    shift  fast  setup path delay     +23.607  u_stream_in.ready$_DFF_PP0_ -> s_axis_tready
    shift  fast  setup tck            +23.776  u_tap.instruction[1]$_DFFE_NN1P_ -> u_tap.data_shift[14]$_DFFE_PN0P_
    shift  fast  hold  asynchronous    +0.257  trst_n -> u_tap.instruction_shift[2]$_DFFE_PN0P_
    shift  fast  hold  clk_core        +0.136  u_loop.tbl_loop_rdata[10]$_DFF_PP0_ -> u_host.tbl_wdata[29]$_DFFE_PP_
    shift  fast  hold  clk_fabric      +0.148  u_host_cdc.u_ready_sync.stage1$_DFF_PP1_ -> u_host_cdc.fabric_wdata[7]$_DFFE_PP_
    shift  fast  hold  tck             +0.109  u_tap.instruction_shift[1]$_DFFE_PN0P_ -> u_tap.instruction_shift[0]$_DFFE_PN1P_
    54 groups, worst +0.109 ns

The worst setup path is a lane product register at +0.434 ns, and the worst hold path the TAP's
instruction register at +0.109 ns, both with the clock's uncertainty and 5% derates. The
scripted repair stage on the routed database (``flow/eco.tcl``, two rounds) left no miss in any
mode, so no further ECO was needed. The port groups' worst figures are in the integration
notes (section Port budgets and slack), from the same run:

.. list-table::
   :header-rows: 1

   * - port group (``func``)
     - setup slow (ns)
     - hold fast (ns)
   * - west, stream ``s_axis_*``
     - +3.216
     - +0.181
   * - east, corrections ``m_axis_*``
     - +1.284
     - +0.198
   * - south, AHB ``ahb_*``
     - +3.313
     - +0.132
   * - south, TAP (all modes)
     - +21.343
     - +0.200
   * - south, test (``shift``)
     - +21.719
     - +0.195

Whole sign-off of run 11
------------------------

The whole run on run 11h's database ended ``SIGNOFF FAIL``: 30 checks passed, ``drc`` was open on
TM2.c alone (the ``tool:`` row), and ``record`` failed because ``runs/signoff.csv`` still held
run 10's figures (power 40.72 mW over the whole workload run, setup +0.066 ns, 3.96 m of wire)
and lacked the two window figures of the bench. The release run renews the record. The power
is 73.39 mW over the sustained window (18.72 mW in the SRAM macros), and the static drop 0.59% on
VDD and 0.46% on VSS against 1.6%. The project's own checks of ``make signoff`` all passed: the
layout check (44,045 logic cells against the planned 44,657, spares 2.03% with the farthest flop
133 um from a group, every row gap with a decap), nothing on TopMetal2 or above, ``tdo`` valid
1.755 ns after the falling edge of ``tck``, the view check, the scan flush of all eight chains,
the unknown-output check and the memory BIST on the final netlist.
