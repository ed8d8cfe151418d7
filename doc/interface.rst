fringe_tracker interface
========================

This document gives what is seen at the block's ports and registers in release
1.1. The function behind them is in *fringe_tracker specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - clock
     - description
   * - west
     - ``clk_core``
     - in
     -
     - core clock, 120 MHz
   * - west
     - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - west
     - ``s_axis_tdata[31:0]``
     - in
     - ``clk_core``
     - ``{Q[15:0], I[15:0]}`` visibility
   * - west
     - ``s_axis_tuser[10:0]``
     - in
     - ``clk_core``
     - ``{dump_end, baseline[3:0], channel[5:0]}``
   * - west
     - ``s_axis_tvalid``
     - in
     - ``clk_core``
     - word valid
   * - west
     - ``s_axis_tready``
     - out
     - ``clk_core``
     - low in core reset and during BIST, else high
   * - east
     - ``m_axis_tdata[31:0]``
     - out
     - ``clk_core``
     - ``{5'b0, telescope[2:0], correction[23:0]}``
   * - east
     - ``m_axis_tvalid``
     - out
     - ``clk_core``
     - beat valid
   * - east
     - ``m_axis_tlast``
     - out
     - ``clk_core``
     - high on beat 5 (telescope 5)
   * - east
     - ``m_axis_tready``
     - in
     - ``clk_core``
     - delay-line controller ready
   * - south
     - ``clk_fabric``
     - in
     -
     - fabric clock, 100 MHz
   * - south
     - ``rst_fabric_n``
     - in
     - async
     - fabric reset, active low
   * - south
     - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``clk_fabric``
     - AHB-Lite slave inputs
   * - south
     - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - ``clk_fabric``
     - AHB-Lite slave outputs
   * - south
     - ``ahb_irq``
     - out
     - ``clk_fabric``
     - interrupt, level
   * - south
     - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - ``tck``
     - TAP
   * - south
     - ``tdo``, ``tdo_oe``
     - out
     - ``tck`` falling
     - TAP serial output and its enable
   * - south
     - ``bsr_mode``, ``bsr_capture``, ``bsr_shift``, ``bsr_update``
     - out
     - ``tck``
     - boundary register control, to the pad ring
   * - south
     - ``bsr_tdo``
     - in
     - ``tck``
     - boundary register serial return
   * - south
     - ``test_mode``, ``scan_en``
     - in
     - static / shift
     - reset bypass, scan shift enable
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in / out
     - shift clocks
     - scan chains (``scan_out`` is low until the chains are stitched)

``ahb_htrans[0]`` is not read: IDLE and BUSY are told apart from NONSEQ and SEQ
by ``ahb_htrans[1]`` alone, and NONSEQ and SEQ are answered alike.

Correlator stream
-----------------

The stream has no backpressure in normal operation. ``s_axis_tready`` is high
except in core reset and during a BIST. Every accepted word is checked or
dropped as the specification's input order section says.

Correction stream
-----------------

A packet is six beats, telescope 0 to 5, with ``m_axis_tlast`` on beat 5. With
``m_axis_tready`` high the beats leave on consecutive cycles. A beat once
presented is held unchanged until its handshake. While a packet is on the port a
newer one waits, and a third replaces the waiting one whole and sets
``OUT_OVERRUN``.

AHB-Lite slave
--------------

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high. Only 32-bit word transfers (``ahb_hsize`` = 2) to word-aligned addresses
are supported. ``ahb_hreadyout`` is low from the data phase until the core has
answered. At the nominal clocks a register access takes 9 to 11 wait states (12
when a synchronizer resolves a change late), and a table access (loop and phasor
windows) 13 to 16, since it also waits for the macro; the most come when the
address phase meets the previous transfer's last data cycle. An ERROR response
takes the usual two cycles with ``ahb_hresp`` high.

A transfer gets ERROR, and has no effect, when:

* ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not 0,
* the address is not mapped,
* the core is in reset, or its reset was asserted before it answered,
* it is a table access while ``IDLE`` is clear,
* it writes a configuration register while ``IDLE`` is clear,
* it writes ``DUMPS_PER_FRAME`` with bits [6:0] at 0 or more than 64,
* it writes ``CTRL`` with ``RUN`` set while ``TABLES_VALID`` would be clear, or
  while a BIST runs or starts in that core cycle,
* it writes ``BIST_CTRL`` with ``START`` set while ``IDLE`` is clear,
* it writes a read-only register (``ID``, ``CAPS``, ``NOFRINGE``,
  ``FRAME_COUNT``, ``EXPONENT`` or ``BIST_STATUS``).

A write to a read-only register gets ERROR in every state of the block, so a
host driver's wrong write shows on the bus. ``STATUS`` (write 1 to clear) and
``BIST_CTRL`` (write only) are not read-only, and their writes get OKAY under
the rules above. Every other write gets OKAY. The core answers a register
write with zero read data on ``ahb_hrdata``, with OKAY or ERROR, as in release
1.0. The read data of a table write is undefined. An ERROR that the slave gives
on its own (a bad size or alignment, or a core reset) keeps the data of the
core's last answer on ``ahb_hrdata``.

The core's reset state reaches the slave through a synchronizer. A transfer
whose address phase comes within 3 ``clk_core`` cycles plus 2 ``clk_fabric``
cycles after ``rst_core_n`` rises (4 plus 3 when a synchronizer resolves late)
may still get ERROR; a later one is taken. From the fourth rising edge
of ``clk_fabric`` after ``rst_fabric_n`` rises, the slave takes every transfer. A
transfer presented earlier may be ignored (OKAY, no effect), so the master
presents none.

Registers
~~~~~~~~~

Bits outside the listed fields read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x46540101
     - block identity and version 1.1
   * - 0x0004
     - ``CAPS``
     - RO
     - see fields
     - [7:0] ``LANES``, [15:8] trials per lane (32/``LANES``), [31:16] zero
   * - 0x0008
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``, [1] ``TABLES_VALID``
   * - 0x000C
     - ``STATUS``
     - RO, W1C
     - 0x1 after reset
     - [0] ``IDLE`` (RO), [1] ``BIST_BUSY`` (RO); sticky, write 1 to clear:
       [8] ``ORDER_ERROR``, [9] ``OVERRUN``, [10] ``OUT_OVERRUN``,
       [11] ``FRAME_DONE``, [12] ``BIST_DONE``
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [12:8] enables for the sticky bits of ``STATUS``
   * - 0x0014
     - ``ORDER``
     - RW, IDLE only
     - 0
     - [0] 0 baseline-major, 1 channel-major
   * - 0x0018
     - ``DUMPS_PER_FRAME``
     - RW, IDLE only
     - 8
     - [6:0] 1 to 64
   * - 0x001C
     - ``TRIAL_STEP``
     - RW, IDLE only
     - 0
     - [15:0] OPD units per trial
   * - 0x0020
     - ``WAVELENGTH``
     - RW, IDLE only
     - 0
     - [15:0] OPD units
   * - 0x0024
     - ``WAVELENGTH_RECIP``
     - RW, IDLE only
     - 0
     - [23:0] round(2^24 / ``WAVELENGTH``), saturated
   * - 0x0028
     - ``FRINGE_THRESHOLD``
     - RW, IDLE only
     - 0
     - [31:0] power threshold
   * - 0x002C
     - ``NOFRINGE``
     - RO
     - 0
     - [14:0] no-fringe bit of each baseline of the last committed frame
   * - 0x0030
     - ``FRAME_COUNT``
     - RO
     - 0
     - [31:0] committed frames, wraps
   * - 0x0034
     - ``EXPONENT``
     - RO
     - 0
     - [2:0] block exponent latched by the most recent sweep start
   * - 0x0038
     - ``BIST_CTRL``
     - WO
     - 0
     - [0] ``START``; reads as 0
   * - 0x003C
     - ``BIST_STATUS``
     - RO
     - 0
     - [12:0] ``FAIL`` of each macro, [16] ``BUSY``, [17] ``DONE``,
       [18] ``PASS``, [19] ``TAP_REFUSED``
   * - 0x2000 to 0x23FC
     - loop window
     - RW, IDLE only
     -
     - the 256 words of the loop table
   * - 0x4000 to 0x5FFC
     - phasor window
     - RW, IDLE only
     -
     - phasor macro q = (addr - 0x4000) >> 11, word ((addr - 0x4000) >> 2) mod 512

``IDLE`` reads as 1 after a core reset. ``ahb_irq`` is the OR of the sticky
``STATUS`` bits [12:8] ANDed with ``IRQ_ENABLE``, synchronized into the fabric
domain. It follows a change of the sticky bits or ``IRQ_ENABLE`` within one
``clk_core`` cycle and three ``clk_fabric`` cycles. ``PASS`` is ``DONE`` with no
``FAIL`` bit set. ``BIST_DONE`` and ``DONE`` are set when a run ends, ``FAIL``
and ``PASS`` hold the last run's result and are cleared when a run starts, as is
``DONE``. ``TAP_REFUSED`` is set when a TAP start is refused and cleared when a
run starts. A table access still waiting for its macro when a BIST starts ends
with ERROR. A run takes 11,275 core cycles (about 94 us), and ``s_axis_tready``
is low for 11,276 consecutive ``clk_core`` cycles, from the cycle after the
start.

Macro index of the ``FAIL`` bits: 0 to 7 accumulator bank b buffer u as 2b + u,
8 to 11 phasor macro q, 12 the loop table.

Loop table
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 16t + b (t = 0 to 5, b = 0 to 14)
     - P[t][b], [15:0] signed, 14 fraction bits; [31:16] ignored
   * - 0x60 + t
     - Kp[t], [15:0] signed, 15 fraction bits; [31:16] ignored
   * - 0x68 + t
     - Kr[t], [15:0] signed, 15 fraction bits; [31:16] ignored
   * - 0x70 + t
     - p[t], signed 32-bit, 8 fraction bits, OPD units
   * - 0x78 + t
     - r[t], signed 32-bit, 8 fraction bits, OPD units per frame
   * - 0x80 + b
     - last frame's value of baseline b: [23:0] value entered into the
       projection, [24] no-fringe, [31:25] zero
   * - others
     - unused, free for the host

Words 16t + 15 are unused. The state words are written by every frame and can be
preset by the host while ``IDLE`` is set.

Phasor table
~~~~~~~~~~~~

Word k x 8 + j mod 8 of phasor macro j div 8 holds the phasor of trial j and
channel k as ``{8'b0, wQ[11:0], wI[11:0]}``.

TAP
---

The instruction register is 4 bits and captures 0b0001. In Test-Logic-Reset the
instruction becomes IDCODE at the falling edge of ``tck``, and ``bsr_mode``
follows at the next rising edge, as after Update-IR. ``trst_n`` sets IDCODE
and clears ``bsr_mode`` at once.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - bits
   * - 0000
     - EXTEST
     - boundary register (pad ring), ``bsr_mode`` = 1
     - chip
   * - 0001
     - SAMPLE/PRELOAD
     - boundary register (pad ring), ``bsr_mode`` = 0
     - chip
   * - 0010
     - IDCODE
     - device identification, 0x1F7A0001
     - 32
   * - 1000
     - MBIST_START
     - start request: Update-DR with 1 requests a BIST start, taken at the
       falling edge of ``tck`` in Update-DR. A run that the core accepts starts
       (``s_axis_tready`` low) within one ``tck`` cycle and four ``clk_core``
       cycles of the rising edge that leaves Update-DR
     - 1
   * - 1001
     - MBIST_RESULT
     - captures ``BIST_STATUS[19:0]``
     - 20
   * - 1111 and all others
     - BYPASS
     - bypass
     - 1

The manufacturer field of the IDCODE is zero until the chip's code is assigned.

Boundary register control, with SAMPLE/PRELOAD or EXTEST the current
instruction:

* ``bsr_capture`` is high in Capture-DR, ``bsr_shift`` in Shift-DR and
  ``bsr_update`` in Update-DR. The pad ring acts on the rising edge of ``tck``
  for capture and shift, and updates on the falling edge while ``bsr_update`` is
  high.
* ``bsr_mode`` is high while EXTEST is the current instruction. It follows the
  instruction at the rising edge after Update-IR, half a period after the
  instruction changes.
* The pad ring's serial input is the chip's TDI, and its output returns on
  ``bsr_tdo``. The block takes ``bsr_tdo`` into one more cell on the rising
  edge of ``tck`` in Shift-DR, and ``tdo`` follows that cell. Seen from TDI to
  TDO the boundary register is therefore one cell longer than the pad ring's
  chain, and the extra cell, last before TDO, captures 0. The chip's BSDL counts
  it. The reason is the budget of ``bsr_tdo``, which ends at the falling edge
  where ``tdo`` is launched.

``tdo`` and ``tdo_oe`` change on the falling edge of ``tck``. ``tdo_oe`` is high
in Shift-DR and Shift-IR.

Meetings on one address or resource
-----------------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - AHB transfer and core reset
     - ERROR if the core is in reset when the request arrives, or if its reset is
       asserted before it answers. A write that the core had performed before
       its reset is undone by the reset (registers) or kept (tables).
   * - AHB transfer and fabric reset
     - the transfer is abandoned with no response. If the core had taken it, its
       effect stands.
   * - table access and ``IDLE`` clear
     - ERROR, no effect
   * - configuration write and ``IDLE`` clear
     - ERROR, no effect
   * - host BIST start and TAP BIST start in one core cycle
     - one run
   * - BIST start while a BIST runs
     - ignored: host ERROR, TAP refused bit set
   * - TAP BIST start and a host write that sets ``RUN``, same core cycle
     - the BIST runs and the write gets ERROR
   * - host write that sets ``RUN`` during a BIST
     - ERROR
   * - write to a read-only register and any other cause of ERROR (core reset,
       ``IDLE`` clear, a BIST running or starting, a bad size or address)
     - ERROR, no effect
   * - write to a read-only register and a BIST start, same core cycle
     - the BIST runs and the write gets ERROR
   * - a third packet and a full output queue
     - replaces the waiting packet, ``OUT_OVERRUN`` set
   * - a packet committed in the cycle in which the port's last beat is taken
     - presented from the next cycle, as on a free port. If a packet was
       waiting, the waiting one moves to the port and the new one waits.
       ``OUT_OVERRUN`` is not set
   * - ``CTRL`` write that sets ``RUN`` in the core cycle of the ``dump_end``
       word that ends a resynchronization
     - free: the word is handled as if it came before or after the write
   * - ``CTRL`` write that clears ``RUN`` in the core cycle of a frame's last
       word
     - free: the word is handled as if it came before or after the write
   * - W1C of a sticky bit and its setting event in one cycle
     - the bit stays set
   * - TAP start during core reset
     - dropped, whatever the ``tck`` rate: an Update-DR whose falling edge lies
       inside the reset, and a start that had not reached the core when the
       reset was asserted. ``BIST_STATUS`` reads zero after the reset

Changes from release 1.0
------------------------

Release 1.1 is a metal-only ECO of the 1.0 layout, and its ports and register
map are those of 1.0. Two things differ:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - ``ID``
     - 0x46540100
     - 0x46540101
   * - write to ``ID``, ``CAPS``, ``NOFRINGE``, ``FRAME_COUNT``, ``EXPONENT``
       or ``BIST_STATUS``
     - OKAY, no effect
     - ERROR, no effect

A write that got ERROR in 1.0 still gets ERROR, and a write to any other
register that got OKAY in 1.0 still gets OKAY.

Releases 1.0.2, 1.1.2, 1.0.2-L4 and 1.0.1-L4A follow the rules of this document
in three cases where the earlier releases did not. Each reads ``ID`` and
``CAPS`` as the release that it mends (1.0, 1.1, 1.0-L4 and 1.0-L4A).

.. list-table::
   :header-rows: 1

   * - case
     - earlier releases
     - releases 1.0.2, 1.1.2, 1.0.2-L4, 1.0.1-L4A
   * - ``RUN`` cleared and set while the stream is idle
     - no resynchronization: the next word is checked as position 0, which
       can set ``ORDER_ERROR``, and a frame in progress goes on
     - resynchronization as on any rise of ``RUN``; the frame in progress is
       discarded
   * - transfer presented while ``rst_fabric_n`` cuts a taken write
     - the cut write could land at the presented transfer's address
     - the cut write lands at its own address or not at all
   * - TAP start whose Update-DR falls inside a short core reset
     - a BIST could run and overwrite the tables
     - dropped

Four-lane grade
---------------

The four-lane grade ``fringe_tracker_l4`` has the ports, register map and
answers of release 1.0, ``ID`` 0x46540100 and a write to a read-only register
answered with OKAY included. Two figures differ:

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.0 and 1.1
     - four-lane grade
   * - ``CAPS``
     - 0x00001002 (2 lanes, 16 trials a lane)
     - 0x00000804 (4 lanes, 8 trials a lane)
   * - shortest sustained frame, one sweep
     - 15,360 cycles (16 dumps)
     - 7,680 cycles (8 dumps)
