Layout closure
==============

Runs 7 to 9 took the routed layout from the first sign-off's misses to met timing. The run
records of the flow give the detail. The causes and fixes, in the order they were found:

- **Repair without margin.** After the tree, setup repair stopped at zero and sign-off's
  extraction reads long wires about 30% slower than the flow's estimate. The tree and global
  route repairs now aim 0.5 ns past zero, and the ECO keeps 0.3 ns and 25% of the slew and load
  limits in hand.
- **A false load limit.** The flow platform's copy of the 256x48 SRAM Liberty gives ``A_DOUT`` a
  max_capacitance of ``6.4e-14`` where the kit's has 0.064, and repair chased 384 violations that
  no net can meet. The flow now takes the macros' Liberty from the kit.
- **One tie cell for 6,402 pins.** A single ``sg13g2_tiehi`` drove every reset-free flop's reset
  pin and every SRAM mask and delay pin, and repair carried it across the die. Each load now gets
  its own tie before global placement. Placed WNS went from -0.008 to +0.548 ns.
- **Detours into the SRAM channels.** North-bank SRAM inputs were driven from the middle band
  over up to 2.8 mm of wire through the channel mouths (slew 1.32 ns against 0.595). A buffer
  now stands in the channel in front of each SRAM input driven from outside it (688), and clock
  clusters are at most 60 um across. Fencing the SRAM registers into their channels was tried
  and made global routing fail (25% of the die over capacity), because over a macro only
  TopMetal1 crosses, so it was taken out.
- **Netlist names.** Those channel buffers first had the same names as their nets, which made the
  written netlist illegal Verilog, so sign-off could read neither the netlist nor the parasitics
  of 243 nets. They are named apart now.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - run 6 (whole)
     - run 8 (partial)
     - run 9 (partial, before the naming fix)
   * - setup ``func`` slow (ns)
     - -0.885, 42 endpoints
     - -0.229, 8 endpoints
     - +0.277
   * - hold (ns)
     - +0.073
     - pass
     - +0.108
   * - electrical
     - 9 of 28
     - 16 of 28
     - 25 of 28 (one pin 2.536 ns against 2.507, then buffered)
   * - clocks
     - 30 of 33
     - pass
     - pass

Metal fill now reaches 37 to 39% on Metal2 to Metal5 and 30% on TopMetal1 over the whole die on
an earlier stream. TopMetal2 stays empty, since the requirements reserve it for the chip, so its
density rule fails at the block. A check of the fill alone still found 297 (Metal2) and 58
(Metal3) places where two fill pieces are closer than 0.42 um, and 751 and 522 pieces narrower
than 1 um. These were taken for rules that the kit's KLayout deck does not check, which the whole
sign-off (record "Whole sign-off of the closed layout") proved wrong. They are fixed there.
