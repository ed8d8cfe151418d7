fringe_tracker specification
============================

``fringe_tracker`` is the fringe-tracking processor of a six-telescope beam
combiner. It integrates the correlator's visibilities into frames, searches 32
trial delays per baseline for the group delay, measures the fine phase of the
zero-offset trial, projects the 15 baseline delays onto six telescopes and runs
a two-state Kalman update for each telescope. Six corrections per frame leave on
a stream to the delay-line controller. A host configures the block over
AHB-Lite, and a TAP runs the memory BIST and drives the chip's boundary
register.

The block is flat, in IHP SG13G2, with 13 single-port SRAM macros. This is
release 1.1, a metal-only ECO of the release 1.0 layout. Ports and
registers are specified in the interface document (``doc/interface.rst``). This
document gives the function bit-accurately, so that the reference model in
``model/`` and the RTL can be compared word for word, and it derives the
floorplan, clocking and budgets.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_core``
     - 8.333 ns (120 MHz, the correlator word rate)
     - stream, accumulator, sweep, lanes, estimator, loop, registers, MBIST
   * - ``clk_fabric``
     - 10 ns
     - AHB-Lite slave and its half of the request handshake
   * - ``tck``
     - 50 ns
     - TAP

The three clocks are asynchronous to each other. Every crossing goes through
``ft_sync`` (two flops) or a handshake whose data is held stable while its
request is synchronized, with one exception. The core's synchronized reset
clears the TAP's two BIST start flops directly, because a core reset can be
shorter than a TCK period and would not cross a synchronizer. Its release is
not synchronized to ``tck``, and the flops hold 0 then, so a start updated at
that moment is either taken or dropped.

Each reset is asserted asynchronously. ``rst_core_n`` and ``rst_fabric_n`` are
released through ``ft_reset_sync`` in their own domain. ``trst_n`` resets the
TAP directly on assertion and release, and its release is timed by recovery and
removal against ``tck`` (a synchronizer would swallow the first TCK edges, which
IEEE 1149.1 counts). In ``test_mode`` the reset synchronizers are bypassed.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n``
     - All core registers take their reset values (``RUN`` and ``TABLES_VALID``
       cleared, configuration at defaults, sticky bits cleared). The input, the
       accumulator control, the sweep, the lanes, the estimator, the loop and
       the output queue are emptied. A running BIST is abandoned and its status
       cleared. ``s_axis_tready`` and ``m_axis_tvalid`` are low while the reset is
       asserted. SRAM contents are not changed by the reset. A reset while the
       loop writes back its state leaves each state and baseline word of the
       loop table either old or new (telescopes can differ), so after a core
       reset during traffic the host presets the state words before it sets
       ``RUN`` again. An AHB transfer
       while the core is in reset gets an ERROR response, and a transfer that the
       core had not answered when its reset was asserted also ends with ERROR.
       A TAP BIST start is dropped if its Update-DR falls inside the reset or
       if it has not reached the core when the reset is asserted.
   * - ``rst_fabric_n``
     - The AHB slave returns to idle with ``ahb_hreadyout`` high and
       ``ahb_hresp`` OKAY, and ignores transfers while the reset is asserted.
       ``ahb_irq`` is low. A request that the core had not taken is abandoned. A
       request that the core had taken is completed in the core and its response
       is discarded. The core's registers are not changed by the reset.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE as the instruction,
       ``bsr_mode``, ``bsr_capture``, ``bsr_shift``, ``bsr_update`` and ``tdo_oe``
       low. A running BIST continues. A BIST start that was crossing to the core
       is either delivered or dropped (the outcome is free).

Minimum reset lengths. The clocks must run while a reset is asserted. Each reset
is held low for at least the number of cycles below of every clock that it must
clear. Four cycles cover the two-flop synchronizer that carries the reset state
into the other domain, plus the handshake stage behind it.

.. list-table::
   :header-rows: 1

   * - reset
     - ``clk_core`` cycles
     - ``clk_fabric`` cycles
     - ``tck`` cycles
   * - ``rst_core_n``
     - 4
     - 4
     - (none)
   * - ``rst_fabric_n``
     - 4
     - 4
     - (none)
   * - ``trst_n``
     - 4
     - (none)
     - 2

No port accepts a transfer while the logic behind it is in reset. The interface
document (section AHB-Lite slave) gives the first ``clk_fabric`` edge at which the
slave takes a transfer after ``rst_fabric_n`` rises.

Data flow
---------

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - baselines per dump
     - 15
   * - spectral channels
     - 64
   * - words per dump
     - 960
   * - dumps per frame (``DUMPS_PER_FRAME``)
     - 1 to 64
   * - trials per baseline
     - 32 (trial 16 is the zero offset)
   * - ``LANES``
     - 2 (4 is also legal; trials per lane ``TPL`` = 32/``LANES``)
   * - sweep slots per frame (``SLOTS``)
     - 15 x 64 x ``TPL`` = 30,720/``LANES`` (7,680 at four lanes)

Baselines are the pairs of telescopes in this order. The OPD of a baseline is
the delay of its second telescope minus that of its first.

.. list-table::
   :header-rows: 1

   * - baseline
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - telescopes
     - 0,1
     - 0,2
     - 0,3
     - 0,4
     - 0,5
     - 1,2
     - 1,3
     - 1,4
     - 1,5
     - 2,3
     - 2,4
     - 2,5
     - 3,4
     - 3,5
     - 4,5

Input order
~~~~~~~~~~~

A word is accepted on each cycle with ``s_axis_tvalid`` and ``s_axis_tready``
high. ``s_axis_tdata`` is ``{Q[15:0], I[15:0]}``, both two's complement.
``s_axis_tuser`` is ``{dump_end, baseline[3:0], channel[5:0]}``.

A dump is 960 words at positions p = 0 to 959. ``ORDER`` selects the expected
baseline b and channel k of each position:

* ``ORDER`` = 0, baseline-major: b = p div 64, k = p mod 64.
* ``ORDER`` = 1, channel-major: b = p mod 15, k = p div 15.

Every accepted word is checked against its position. An order error is any of:
a baseline or channel other than expected, ``dump_end`` set at p < 959, or
``dump_end`` clear at p = 959. An order error discards the frame in progress
(it is not swept and gives no corrections), sets the sticky ``ORDER_ERROR``
status bit, and starts a resynchronization.

While resynchronizing, words are accepted and dropped without any check, until
a word with ``dump_end`` set has been dropped. The next word is position 0 of
the first dump of a new frame. The word that caused an order error is the first
word of its resynchronization, so an early ``dump_end`` ends the
resynchronization at once. A resynchronization also starts after each reset of
the core, at the end of a BIST, and when ``RUN`` rises. While ``RUN`` is 0 every
word is accepted and dropped, and a frame in progress when ``RUN`` falls is
discarded.

``s_axis_tready`` is low while the core is in reset and while a BIST runs (from
the cycle it starts to the cycle it ends), and high otherwise.

Accumulator
~~~~~~~~~~~

A frame is ``DUMPS_PER_FRAME`` dumps. Each position p has two 24-bit sums, I and
Q. The word at position p is kept in bank ``p mod 4``, row ``p div 4`` (rows 0
to 239 are used), as ``{Q[23:0], I[23:0]}``. Each bank is a pair of 256x48
macros, one for each buffer, with its own adder.

* In the first dump of a frame, the sum is the sign-extended input word.
* In every later dump, the sum is the stored sum plus the sign-extended input.

With 16-bit inputs and at most 64 dumps, a sum needs 22 bits, so 24 bits never
overflow.

The pipeline reads a word's row at cycle t, registers the read data at t+1, and
writes the new sums at t+3. Consecutive positions step through the banks, and 3
is not a multiple of 4, so the bank written at t+3 is never the bank read at
t+3, whatever gaps the stream has.

Block exponent. For a 24-bit sum v, let ``mag(v)`` be v when v >= 0 and
``~v`` (bitwise) when v < 0. During the last dump of a frame every bank ORs the
``mag`` of every I and Q sum that it writes. At frame end the four ORs are ORed
into m. With n the position of the highest set bit of m plus one (n = 0 for
m = 0), the frame's block exponent is e = max(0, n - 15). A sum's magnitude is
below 2^21, so m < 2^21 and e is 0 to 6 (the register field has 3 bits). The
normalized value ``v >>> e`` then always fits in 16 bits.

Frames and sweeps
~~~~~~~~~~~~~~~~~

The buffers swap at each accepted frame end. A sweep starts a fixed d cycles
after the frame's last word (d at most 8, a constant of the RTL), latches its
buffer select and block exponent, and runs ``SLOTS`` slots on consecutive cycles.

Overrun rule. The decision is taken at the frame's last word, before the swap.
Let the previous accepted frame end at cycle F0 and this one at F1. The frame is
accepted if F1 - F0 >= ``SLOTS``, and always when no frame has been accepted
since the last core reset. Otherwise it is an overrun: the frame is discarded,
the buffers do not swap, and the sticky ``OVERRUN`` bit is set. Since every sweep
starts exactly d cycles after its frame end and lasts ``SLOTS`` cycles, this is
the same as requiring that the previous sweep has issued its last slot before
the new sweep's first slot. Back-to-back frames of exactly ``SLOTS`` cycles (8
dumps with no gaps at four lanes) therefore run without overrun.

The sweep reads each sum of the frame once, in the first slot of its channel. Its
last read of a buffer is slot ``SLOTS - TPL``, which comes before the next
frame's first write into that buffer.

Sweep and lanes
~~~~~~~~~~~~~~~

The sweep runs baseline by baseline (b = 0 to 14), channel by channel (k = 0 to
63), and within a channel through the lane's trials (m = 0 to ``TPL`` - 1). In
slot (b, k, m) lane l handles trial j = l x ``TPL`` + m.

Normalization. In the first slot of channel k the sweep reads the sums of the
position that holds (b, k) under ``ORDER`` and broadcasts

* xI = sat16(sumI >>> e), xQ = sat16(sumQ >>> e),

to every lane, through one register stage per lane. ``sat16`` saturates to the
signed 16-bit range, and ``>>>`` is an arithmetic shift.

Phasors. The phasor of trial j and channel k is a 32-bit word
``{8'b0, wQ[11:0], wI[11:0]}`` in phasor macro j div 8, word k x 8 + j mod 8.
At four lanes lane l reads macro l. At two lanes lane l reads macro 2l for
m = 0 to 7 and macro 2l+1 for m = 8 to 15, and the select sits after the macros'
output flops. The upper eight bits of a phasor word are ignored.

Product and coherent sums. Each lane forms

* yI = xI x wI - xQ x wQ,
* yQ = xI x wQ + xQ x wI

(16 x 12-bit signed products, 29-bit results) in two pipeline stages, and keeps
for each of its trials the coherent sums CI[j] and CQ[j] over the 64 channels, 35
bits each: the sums are cleared at k = 0 and never overflow, since
64 x 2^28 < 2^34. A lane keeps its sums in a circular shift register as deep as
its trial count.

Power. After channel 63 of a baseline, each trial's power is

* P[j] = (CI[j] >>> 17)^2 + (CQ[j] >>> 17)^2,

the squares of the top 18 bits of each sum, an unsigned 36-bit value.

Estimator
~~~~~~~~~

Peak. The peak trial j* of a baseline is the trial of the highest power. Among
trials of equal highest power, the one with the smallest ``abs(j - 16)`` wins, and
among those the lower j. A baseline with all powers equal (a zero signal) thus
peaks at j* = 16.

Group delay: g = (j* - 16) x ``TRIAL_STEP``, with ``TRIAL_STEP`` unsigned 16-bit.

Phase. A 16-iteration CORDIC in vectoring mode, one iteration a cycle, takes the
phase of trial 16's sums (CI[16], CQ[16]). The phase is a 16-bit two's complement
fraction of a turn (one LSB is 2^-16 turn) and wraps modulo 2^16. Exactly:

1. If CI = CQ = 0, the phase is 0.
2. Otherwise x = CI and y = CQ, sign-extended to 38 bits. If x < 0, then
   x = -x, y = -y and z = 0x8000, else z = 0.
3. For i = 0 to 15: if y >= 0, then x' = x + (y >>> i), y' = y - (x >>> i),
   z' = z + A[i]; otherwise x' = x - (y >>> i), y' = y + (x >>> i),
   z' = z - A[i]. All arithmetic on x and y is 38-bit, on z 16-bit.
4. The phase is z after iteration 15.

A[i] = round(atan(2^-i) / 2 pi x 2^16): 8192, 4836, 2555, 1297, 651, 326,
163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

Unwrap. With ``WAVELENGTH`` (unsigned 16-bit, in OPD units) and its host-written
reciprocal ``WAVELENGTH_RECIP`` (unsigned 24-bit, round(2^24 / ``WAVELENGTH``)
saturated to 24 bits):

* phase delay pd = (phase x ``WAVELENGTH``) >>> 16,
* difference q = g - pd,
* whole wavelengths n = (q x ``WAVELENGTH_RECIP`` + 2^23) >>> 24,
* fine OPD f = sat24(pd + n x ``WAVELENGTH``).

Fringe test. With e the frame's block exponent, the baseline has no fringe when
P[j*] x 4^e < ``FRINGE_THRESHOLD`` (unsigned 32-bit; the product is formed at
full width). The factor 4^e undoes the normalization, so a baseline's verdict
does not change when a sum elsewhere in the frame moves the exponent.

Each baseline's estimate is complete within the 64 x ``TPL`` slots of the next
baseline.

Loop update
~~~~~~~~~~~

The loop table (one 256x32 macro) holds the projection matrix, the gains, the
state and the last frame's baseline values. Its layout is in the interface
document. Coefficients P[t][b] are signed 16-bit with 14 fraction bits. Gains
Kp[t] and Kr[t] are signed 16-bit with 15 fraction bits. The state p[t]
(position) and r[t] (rate) is signed 32-bit with 8 fraction bits, in OPD units.

Prediction. Each telescope's predicted position is pp[t] = sat32(p[t] + r[t]),
from the state left by the previous frame.

Baseline value. For baseline b between telescopes i and j, the value entered
into the projection is

* the fine OPD f when the baseline has a fringe,
* the predicted baseline OPD sat24((pp[j] >>> 8) - (pp[i] >>> 8)) when it has
  none, so that a missing measurement leaves the prediction unchanged.

A baseline without a fringe still sets its bit in ``NOFRINGE``.

Projection. After each baseline, for each telescope t, the 44-bit sum
acc[t] += P[t][b] x value_b. After the last baseline
z[t] = sat24((acc[t] + 2^13) >>> 14).

Kalman update, for each telescope t, with one shared multiplier:

* e = sat32((z[t] << 8) - pp[t])
* p[t] = sat32(pp[t] + ((Kp[t] x e + 2^14) >>> 15))
* r[t] = sat32(r[t] + ((Kr[t] x e + 2^14) >>> 15))
* correction[t] = sat24(-(p[t] >>> 8))

The new state is written back to the loop table, and the baseline values of the
frame to words 0x80 to 0x8E.

Output queue
~~~~~~~~~~~~

A frame's six corrections form one packet, committed when all six are computed.
Beat t carries ``{5'b0, t[2:0], correction[t]}``, and beat 5 has ``m_axis_tlast``.
The queue holds one packet on the port and one waiting.

* A committed packet goes to the port if the port is free, else it waits.
* A packet committed while one is already waiting replaces the waiting packet
  whole and sets the sticky ``OUT_OVERRUN`` bit.
* A beat once presented never changes until its handshake, and the packet on the
  port is never replaced.
* When the packet on the port completes, the waiting packet moves to the port.

At commit the status word ``NOFRINGE`` takes the frame's no-fringe bits,
``FRAME_COUNT`` is incremented and the sticky ``FRAME_DONE`` bit is set.

Latency
~~~~~~~

From the handshake of a frame's last word to the handshake of its sixth
correction, with ``m_axis_tready`` high and the port free, the latency is the
constant ``SLOTS`` + T cycles. T is fixed by the RTL and must be at most 256.
The plan's estimate:

.. list-table::
   :header-rows: 1

   * - step after frame end
     - cycles (estimate)
   * - last write, block exponent, sweep start (d)
     - 8
   * - sweep
     - ``SLOTS`` (7,680 at four lanes)
   * - lane pipeline, power, peak
     - 10
   * - CORDIC overhang past the peak
     - 4
   * - unwrap and last projection
     - 15
   * - Kalman update, six telescopes, one shared multiplier
     - 60
   * - output, six beats
     - 6
   * - tail T
     - about 103, limit 256

The workload test measures the real T.

Host, test and resets
---------------------

Idle and table access
~~~~~~~~~~~~~~~~~~~~~

``IDLE`` is set while ``RUN`` is 0, no BIST runs, and the sweep, the lanes, the
estimator, the loop and the output queue are empty. The registers live in the
core domain and every AHB access is carried across by a request and acknowledge
handshake.

* Table accesses (phasor and loop windows) are allowed only while ``IDLE`` is
  set. Otherwise the slave answers with ERROR and nothing changes.
* Writes to the configuration registers (``ORDER``, ``DUMPS_PER_FRAME``,
  ``TRIAL_STEP``, ``WAVELENGTH``, ``WAVELENGTH_RECIP``, ``FRINGE_THRESHOLD``) are
  accepted only while ``IDLE`` is set, and get ERROR otherwise. A sweep
  therefore never sees a configuration change, and the two wavelength words are
  always a matched pair.
* ``RUN`` can be set only together with or after ``TABLES_VALID``, and never
  while a BIST runs or in the cycle a BIST starts. Such a write gets ERROR and
  changes nothing.
* A write to a register that the interface document marks read-only gets
  ERROR and changes nothing, whatever else holds in that cycle (``IDLE``
  clear, a BIST running or starting, or any other cause of ERROR).

BIST
~~~~

The memory BIST tests all 13 macros through their BIST ports at 120 MHz. Each
macro is tested with March C- (up and down address orders, read and write
elements as usual) with a solid and a checkerboard background, and then one
pass of LFSR data: a write of every address in ascending order, then a read of
every address compared with the regenerated sequence. The LFSR is a pattern
source of the kind described in "Design and Implementation of BIST Architecture
for Low Power VLSI Applications using Verilog", section 2 (Methodology, "Pattern
Generator or LFSR"). Every read is compared, so the result is pass or fail for
each macro, rather than a signature.

Start rules:

* A start is accepted only while ``IDLE`` is set. A host start at any other time
  gets ERROR. A TAP start at any other time is refused and sets the refused bit
  of the result.
* A start while the BIST runs is ignored (the host gets ERROR, the TAP's refused
  bit is set).
* Starts from the TAP and the host in one core cycle make one run.
* A TAP start and a host write that sets ``RUN`` in the same core cycle: the BIST
  wins and the write gets ERROR.

Functional ``MEN`` of every macro is held low from one cycle before to one cycle
after each change of ``A_BIST_EN``. The BIST destroys the tables. It clears
``TABLES_VALID`` when it starts, and ``RUN`` cannot be set while the bit is clear.
The host sets it again only after the run has ended and the tables are reloaded.
At the end of the BIST the input resynchronizes.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The boundary
register is in the chip's pad ring, driven through the ``bsr_`` ports, so
SAMPLE/PRELOAD and EXTEST select it. Private instructions start the BIST and read
its result. ``tdo`` and ``tdo_oe`` change on the falling edge of TCK. Instruction
codes and register lengths are in the interface document.

The receiver samples ``tdo`` on the next rising edge, half a period after it
changes, so the 25 ns budget that the SDC counts from the falling edge is shared
with the chip. The block must have ``tdo`` and ``tdo_oe`` valid within 5 ns of the
falling edge at the slow corner, which leaves the chip 20 ns for its routing,
output pad, board and receiver setup.

Scan
----

Every flop except the TAP's and the spares' is a scan flop, in 8 chains ordered
by placement: 7 on ``clk_core``, balanced by length, and 1 on ``clk_fabric``,
which is shorter. No chain ends on a synchronizer's first stage. In ``shift``
mode the tester drives ``clk_core`` and ``clk_fabric`` at 20 MHz. ``scan_en``
enables every clock gate and disables every macro, and ``test_mode`` bypasses the
reset synchronizers. Clock gates stand wherever enables exist, from
``ft_clock_gate`` in the RTL and from synthesis.

Floorplan and budgets
---------------------

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - read at slow (ns)
     - data input hold at slow (ns)
   * - 256x48 (accumulator)
     - 8
     - 596.48 x 118.78
     - 5.32
     - 1.1
   * - 512x32 (phasor)
     - 4
     - 416.64 x 191.34
     - 6.45
     - 0.93
   * - 256x32 (loop)
     - 1
     - 416.64 x 118.78
     - 5.19
     - 0.93

Every macro output is registered right at the macro with nothing in front of the
flop, and every macro input comes straight from a flop. The phasor read leaves
about 1.0 ns of the 8.333 ns period after the 5% derate, 0.25 ns uncertainty and
setup, so the macros' clock pins are tapped from the tree about 0.5 ns ahead of
the registers. That also pays for the SRAM input hold, which needs about two
delay cells at every data input. ``A_BIST_CLK`` shares each macro's tap with
``A_CLK``: the macro clocks its array from it in BIST, while the kit's timing
model has the read arc from ``A_CLK`` only.

Outline
~~~~~~~

Every macro has a 10 um halo, and each pair of macros faces one 80 um channel
between their pin edges (60 um of it placeable), which holds the logic that
drives and captures those pins, hold cells included.

.. list-table::
   :header-rows: 1

   * - area
     - mm2
   * - eight 256x48 macros with halos, 616.48 x 138.78 um each
     - 0.684
   * - four 512x32 macros with halos, 436.64 x 211.34 um each
     - 0.369
   * - one 256x32 macro with halo, 436.64 x 138.78 um
     - 0.061
   * - keep-out, 120 x 120 um
     - 0.014
   * - standard cells at 52% (plan estimate 0.57 mm2 of cells)
     - 1.096
   * - core
     - 2.22

A 1.4:1 core of 2.22 mm2 is about 1,765 x 1,260 um. The flow derives the outline
from the synthesized cell area in the same way, and the figure from the first
synthesis is recorded under ``runs/``.

Regions:

* South row, west two thirds: accumulator banks 0 and 1, two pairs side by side
  (2 x 596.48 + 40 = 1,233 um wide, 2 x 118.78 + 80 = 318 um tall), flush with
  the south and west core edges.
* North row, west two thirds: banks 2 and 3 the same way along the north edge.
* Middle band (1,260 - 2 x 318 = 624 um tall at four lanes), west: stream input
  registers by the west pins, order check, frame control, sweep and normalizer.
* Middle band, centre: the four phasor macros as two mirrored pairs (lanes 0/1
  and 2/3), each 2 x 191.34 + 80 = 463 um tall, each lane's datapath in its
  channel.
* East third: estimator, loop, the 256x32 macro with its pins facing the loop
  logic, output registers by the east pins, and host, CDC, MBIST controller and
  TAP at the south by their pins.
* Keep-out: 120 x 120 um at the north-east corner of the die, empty on every
  layer, and left open in the LEF.

At two lanes the 52% outline shrinks to about 1,654 x 1,182 um and the east third
can no longer take the 256x32 macro, so ``LANES`` = 2 needs a new arrangement.

Macros are placed in N, FN, S or FS only, on the manufacturing grid. Signals
route on Metal2 to Metal5 and may use TopMetal1. Nothing of the block is on
TopMetal2.

Power
~~~~~

The chip's TopMetal2 straps cross the block in two rows, at 25% and 75% of the
height, each row a VDD and a VSS strap 30 um apart. Where they cross the block's
TopMetal1 straps at 1/6, 1/2 and 5/6 of the width, the block has its supply
pins: six a rail, which are the sign-off power sources. The grid is Metal1
rails, Metal5 straps (also across the macros' Metal4 supply pins) and TopMetal1
straps.

The static IR-drop limit is 2% of the supply at 1.25 times the power of the
sustained workload. Static drop is linear in current, so the limit is 1.6% at
the workload's own power, 19.2 mV of 1.2 V at the typical corner.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - budget
     - figure
   * - phasor read to flop at slow
     - about 1.0 ns after derate, uncertainty and setup, plus 0.5 ns of early
       macro clock
   * - SRAM data input hold at slow
     - 1.1 ns (256x48), 0.93 ns (others), address 0.85 to 0.9 ns
   * - latency tail T
     - at most 256 cycles (estimate about 103)
   * - shortest frame
     - ``SLOTS`` cycles, sweeps back to back
   * - IR drop
     - 1.6% at the workload's power

Size
~~~~

The requirements estimate the block at about 32,000 cells. Two lanes are the
legal lane count nearest that estimate, so ``LANES`` is 2. Even at two lanes the
design is larger than the estimate, so the planned size is the measured one
below. No unit was cut or padded to meet the estimate.

The flow's synthesis of the frozen RTL (commit 2cf730f, the netlist of run 10)
gives 42,034 cells, 13 of them macros. It flattens the design, so the count by
unit comes from one further synthesis of the same RTL with the same libraries,
constraints and settings, in which every unit below the top was kept as a
module and optimized in place. That synthesis is not part of the flow. It gives
42,609 cells, 1.4% more, because no logic is shared across the unit borders.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - macros
   * - ``ft_stream_in``
     - 302
     - 120
     -
   * - ``ft_accum``
     - 2,697
     - 863
     - 8
   * - ``ft_sweep``
     - 1,164
     - 230
     -
   * - ``ft_lane``, lane 0
     - 7,720
     - 1,737
     - 2
   * - ``ft_lane``, lane 1
     - 7,658
     - 1,737
     - 2
   * - ``ft_estimator``
     - 9,241
     - 539
     -
   * - ``ft_loop``
     - 10,230
     - 1,400
     - 1
   * - ``ft_host``
     - 1,128
     - 256
     -
   * - ``ft_host_cdc``
     - 372
     - 189
     -
   * - ``ft_mbist``
     - 1,537
     - 310
     -
   * - ``ft_tap``
     - 350
     - 137
     -
   * - ``ft_reset_sync``, two
     - 8
     - 4
     -
   * - top level (buffers, ties and gates between the units)
     - 202
     -
     -
   * - total
     - 42,609
     - 7,522
     - 13

The plan gave about 21,000 cells to four lanes and 10,000 to the rest. The two
lanes take 15,378 cells and the rest 27,231, of which the estimator and the loop
take 19,471 together. The plan's figure did not carry their multipliers and wide
saturating adders, and both units are mostly such arithmetic:

- The estimator has 539 registers and 8,702 other cells. Its unwrap holds five
  multipliers (16 x 17 bits for the phase delay, two 24 x 13 for the halves of
  the reciprocal and two 24 x 9 for the halves of the wavelength) with a 50-bit
  and a 42-bit sum. The CORDIC shifts two 38-bit words by 0 to 15 bits in every
  iteration.
- The loop has 1,400 registers, for the six telescopes' predicted positions
  (192), projection sums (264) and corrections (144), and for the two queued
  packets (288). Its logic is the shared 16 x 32 multiplier, built as two
  16 x 16 halves and a 48-bit sum, the 44-bit projection adders and the 48-bit
  saturating sums of the prediction, the innovation and the state update.

After layout (run 10, final DEF) the block holds 108,325 cells. The layout
removed 2,236 synthesized cells, 1,437 of them buffers, and added the rest of
the table. Scan adds no cells, since the 7,381 flops on the chains are swapped
for scan flops in place and stitched through their scan pins.

.. list-table::
   :header-rows: 1

   * - cells after layout
     - count
   * - synthesized standard cells left after layout
     - 39,785
   * - clock tree buffers
     - 1,961
   * - repair buffers (688 of them in front of SRAM inputs), inverters,
       remapped gates and delay cells
     - 10,015
   * - port buffers
     - 195
   * - hold buffers and delay cells
     - 1,449
   * - tie cells, one beside each constant pin
     - 2,033
   * - spares, 128 groups of seven gates, a scan flop and three ties
     - 1,408
   * - antenna diodes
     - 2
   * - standard cells without decaps and fillers
     - 56,848
   * - macros
     - 13
   * - decaps
     - 30,401
   * - fillers
     - 21,063

Without buffers, delay cells, ties, spares, macros and physical cells, the layout
has 44,657 logic cells: 39,781 from synthesis and 4,876 inverters and gates from
repair. This is the planned size at two lanes, and ``make check-layout`` reports
the count of every layout against it. The locked limits set a ceiling of 64,000
cells, twice the first estimate, with the reason that the settings of synthesis
alone can move the count by half (not measured here). It is not a target, and
the check fails only above it.

Changes from release 1.0
------------------------

Release 1.1 changes the host register block alone. ``ID`` reads 0x46540101
(version 1.1) instead of 0x46540100, and a write to a read-only register ends
with ERROR where release 1.0 answered OKAY and ignored it, so that a host
driver's wrong write shows on the bus. In the RTL a decode of the register
index overrides the error bit of a register access's response, and bit 0 of
a read of ``ID`` likewise. Nothing else reads the decode, so the write still
has no effect and every other response is as in 1.0. The change is
made on the routed 1.0 layout with its spare cells, so the floorplan, sizes
and budgets above are those of release 1.0.

Four-lane grade
---------------

The four-lane grade ``fringe_tracker_l4`` is the frozen RTL (commit 2cf730f) with
``LANES`` = 4 and nothing else changed, laid out on a floorplan of its own. It
answers the host as release 1.0 does: ``ID`` reads 0x46540100 and a write to a
read-only register is answered with OKAY and ignored. ``CAPS`` tells the grades
apart (4 lanes and 8 trials a lane, against 2 and 16). The change of release 1.1
is not carried to it.

Frames and latency
~~~~~~~~~~~~~~~~~~

A sweep takes ``SLOTS`` = 7,680 cycles, so frames of 8 dumps (7,680 cycles)
run back to back without overrun. The latency from the handshake of a frame's
last word to that of its sixth correction is 7,680 + T cycles, with T at most
256 as at two lanes. The testbench's four-lane workload (``+test=workload
+case=workload_l4``) measures a frame of 7,680 cycles and a latency of 7,788
cycles, so T is 108.

Outline
~~~~~~~

The outline follows the rule of release 1.0: a 1.4:1 die whose core gives the
synthesized cells of the frozen RTL 52% of the area that the macros, their
halos and the keep-out leave.

.. list-table::
   :header-rows: 1

   * - area
     - um2
   * - synthesized standard cells at ``LANES`` = 4 (run 17)
     - 864,168
   * - the same at 52%
     - 1,661,861
   * - 13 macros with 10 um halos (as at two lanes)
     - 1,114,156
   * - keep-out, 120 x 120 um
     - 14,400
   * - core needed
     - 2,790,417

The die's width is a whole number of 18-site steps (8.64 um) and its height a
whole number of rows (3.78 um), and the core lies 2.4 um inside the sides and one
row inside the top and bottom. Of the sizes on that grid whose aspect lies within
0.5% of 1.4, the one with the smallest core not below the need is 230 steps by
375 rows:

* die 1,987.20 x 1,417.50 um (2.817 mm2), aspect 1.402
* core 1,982.40 x 1,409.94 um = 2,795,065 um2
* 51.9% utilization of the core left by macros, halos and keep-out

The outline is fixed at this floorplan and does not move to ease closure. ``make
l4-check-layout`` fails if the die differs from it.

Floorplan
~~~~~~~~~

The accumulator rows, the loop macro, the keep-out, the supply pins and the pin
sides are placed as at two lanes, by the same scripts. The middle band between
the accumulator rows is 749.5 um tall (332.90 to 1,082.42 um). It holds the
four phasor macros as two mirrored pairs side by side, each pair facing one
channel with its two macros' pin edges. Lane l reads macro l, and the lower
macro of a pair is the even lane's. The phasor channels are 110 um wide, where
the accumulators' are 80 um, because each carries both macros' read data, write
data and address to its two mouths. At 80 um their Metal3 and Metal5 tracks
overflowed in the global route (run 18).

Two lanes need about 266,000 um2 of cells with scan, and a pair's channel
holds about 38,000 um2 (91 um placeable by 417 um). Each lane therefore gets a
region of its own beside its pair, on the side of the data that it exchanges
most:

* Lanes 0 and 1 lie west of their pair, towards the sweep, whose broadcast they
  take first.
* Lanes 2 and 3 lie east of theirs, towards the estimator, which takes their
  peaks and lane 2's sum of trial 16.

A region is sized from its lane's synthesized cells, counting each flop as its
scan twin with a tie cell where its reset is tied off, at 72% of the region.
The cells on a phasor macro's data and address pins (read-data flops, write
data and address registers) are left out of their lane's region. The western
regions are half the band tall each. The eastern ones take the width left
between their pair and a 60 um margin at the east pins, and reach below and
above the band east of the accumulator rows to make up their area.

The channel between the two macros of any pair, phasor or accumulator, is a
fence during global placement: only the cells that work at those macros' pins
may stand in it. A cell in a channel reaches the logic north or south of the
pair only round a macro and through the channel's mouths, since the macros
block Metal1 to Metal4, and placement does not see that detour. In run 20 the
BIST comparator, the sweep, the estimator and the loop's multiplier had filled
the channels, and their wires overflowed the mouths and broke timing and slew
once routed.

* A phasor channel holds its two macros' pin cells and their BIST comparators
  (``u_mbist.mismatch[8 + l]`` for lane l and the gates in front of it), about
  12,800 um2 with scan, 34% of the channel.
* The four accumulator channels form one fence for the accumulator's cells, the
  pin cells of its eight macros and their comparators (``mismatch[0]`` to
  ``[7]``), 86,900 um2 in 146,900 um2 (59%).

The regions and fences hold during global placement only. They are then taken
off, so that the buffers of repair and of the clock trees, which join no
region, can stand anywhere.

.. list-table:: Lane regions and channel fences, floorplan of runs 21 to 24
   :header-rows: 1

   * - region
     - box (um)
     - area (um2)
     - cells with scan (um2)
     - share
   * - lane 0
     - 32.64, 332.90 to 507.84, 707.66
     - 178,086
     - 128,135
     - 72.0%
   * - lane 1
     - 32.64, 707.66 to 507.84, 1,082.42
     - 178,086
     - 127,619
     - 71.7%
   * - lane 2
     - 1,461.52, 322.10 to 1,924.80, 707.66
     - 178,622
     - 127,879
     - 71.6%
   * - lane 3
     - 1,461.52, 707.66 to 1,924.80, 1,093.22
     - 178,622
     - 127,752
     - 71.5%
   * - channel of lanes 0 and 1
     - 517.92, 658.72 to 934.56, 749.78
     - 37,939
     - 12,766
     - 33.6%
   * - channel of lanes 2 and 3
     - 1,034.88, 658.72 to 1,451.52, 749.78
     - 37,939
     - 12,833
     - 33.8%
   * - accumulator channels
     - four, 596.48 x 61.56 each
     - 146,877
     - 86,913
     - 59.2%

The west pair's macros stand at x = 517.92 um and the east pair's at
1,034.88 um. The corridor between the pairs is 100 um wide, where the
accumulator columns are 80 um apart, because it carries the middle band's
north-south wires beside one pair of TopMetal1 straps, whose via stacks down to
the rails take Metal2 to Metal5 tracks under them. At 80 um the global route
ended with five gcell edges a track over, two of them in or at the corridor and
four under strap pairs, and at 100 um with none (run 21). The channels'
centre lies at the band's middle (lower macros at y = 457.38 um, upper at
759.78 um). The stream input sits in a 30 um strip at the west edge, and the
output registers in the 60 um margin at the east edge. The estimator, the loop
logic, the host, CDC, BIST controller and TAP take the south-east and
north-east corners east of the accumulator rows.

The requirements' known risks are met as follows:

* Broadcast fan-out. Each lane takes the broadcast into a register of its own,
  so the sweep's register drives four loads across the band in a whole cycle,
  and each lane's products start from its own copy in its region.
* Strips that block Metal1 to Metal4, with their pins on one edge. Each pair's
  pins face one channel, whose two mouths open to the west and east, and the
  lane regions stand at a mouth of their pair's channel, so that the phasor's
  read data leave the channel towards their lane. Vertical routes pass in the
  100 um corridor between the pairs and beside the lane regions.
* Narrow channels crowded by the keep-out. The keep-out sits at the north-east
  corner above the loop macro, away from every channel, and the fences keep
  every channel to the logic at its macros' pins.
* Fill and antenna landing last on long macro-to-lane nets. The longest of
  these nets cross at most one macro's width from the channel into the region.
  Antenna repair runs after every route, and the fill keeps its spacing to
  drawn metal, so it adds no shape on those wires.

Size
~~~~

The first synthesis at four lanes (run 17) gives 54,656 cells, 52,780 of them
logic, and 864,168 um2. The flat netlist names registers by unit but most logic
cells by number, so the table gives each unnamed cell to the unit that most of
its fan-out reaches (``scripts/unit_area.py``, ``make l4-unit-table``).

.. include:: tables/l4_units.rst

One further synthesis of the same RTL at four lanes, with every unit below the
top kept as a module (``make l4-unit-synth``, not part of the flow), measures
the units. It gives 876,852 um2, 1.5% more than the flat netlist, because no
logic is shared across the unit borders. Every lane measures 110,860 um2, 0.7
to 1.2% over its estimate, since the kept lane module is built once for all
four and keeps logic that its lane index removes in the flat netlist, so the
measurement is an upper bound. The regions need 0.6 to 1.0% more area with
the measured lanes, which fills them to at most 72.4%, so they were not
resized (``make l4-unit-compare``).

.. include:: tables/l4_units_kept.rst

The same netlist by register group and arithmetic structure
(``scripts/structure_area.py``, ``make l4-structure-table``) is where the
area-recovered grade started from.

.. include:: tables/l4_structures.rst

Area-recovered grade
--------------------

The area-recovered grade ``fringe_tracker_l4a`` is the four-lane grade with its
arithmetic rebuilt for area. Every port, register, macro, mode and budget is
the grade's, and ``ID`` and ``CAPS`` read as in 1.0-L4. Its RTL is the
released RTL at ``LANES`` = 4 with the patches of ``l4a/rtl/`` applied. Its
synthesized standard-cell area is 754,440 um2 against the grade's 864,168 um2
(12.7% less, run 27), below the target of 777,750 um2.

Complex product
~~~~~~~~~~~~~~~

Each lane forms its product with three multipliers. The pre-adders sit ahead
of the operand registers, so that the multipliers start from registers:

* k1 = w_i (x_i + x_q)
* k2 = x_i (w_q - w_i)
* k3 = x_q (w_i + w_q)
* y_i = k1 - k3 and y_q = k1 + k2, 29 bits as before

.. list-table:: Widths of the new intermediates
   :header-rows: 1

   * - register
     - width
     - bound
   * - ``x_sum``
     - 17, signed
     - x_i + x_q of two 16-bit words
   * - ``w_difference``, ``w_sum``
     - 13, signed
     - two 12-bit phasor parts
   * - ``product_k1``
     - 29, signed
     - reaches 2^27 at w_i = -2,048 and x_i = x_q = -32,768
   * - ``product_k2``
     - 28, signed
     - at most 32,768 x 4,095 in magnitude, below 2^27
   * - ``product_k3``
     - 29, signed
     - reaches 2^27 at x_q = -32,768 and w_i = w_q = -2,048
   * - ``high_high_sum``
     - 18, unsigned
     - h_i^2 + h_q^2 of the signed top 9 bits, at most 2^17
   * - ``high_low_sum``
     - 19, signed
     - h_i l_i + h_q l_q, -261,632 to 260,610
   * - ``low_low_sum``
     - 19, unsigned
     - l_i^2 + l_q^2 of the unsigned low 9 bits, at most 2 x 511^2

The power adds the I and Q terms of each partial square ahead of their
registers: P = (high_high_sum << 18) + (high_low_sum << 10) + low_low_sum,
which equals the sum of the six partial squares of section Sweep and lanes.

The phasor write data are registered once at the top and drive the macros of
all four lanes, and each lane's table read data leave it unregistered, ORed at
the top in front of the one response register. The response keeps its timing
at the AHB side.

Unwrap sequence
~~~~~~~~~~~~~~~

The group delay and the unwrap share one 22 x 9 signed multiplier. It takes
the narrow factor a byte at a time, low byte first, and a 30-bit accumulator
adds each product to the previous sum shifted right by 8, so that the floors
of section Estimator come out exactly. A winner starts the sequence only when
the previous one has ended, and the configuration words are stable during it
because the host can write them only while ``IDLE`` is set.

.. list-table:: Unwrap steps, one a cycle
   :header-rows: 1

   * - step
     - product
     - accumulator after the step
   * - 1, 2
     - phase x ``WAVELENGTH``, low and high byte
     - phase x ``WAVELENGTH`` [7:0]
   * - 3
     - g = ``TRIAL_STEP`` x (j* - 16)
     - (phase x ``WAVELENGTH``) >>> 8, whose bits [23:8] are pd
   * - 4, 5
     -
     - q = g - pd, loaded as the wide factor
   * - 6 to 8
     - q x ``WAVELENGTH_RECIP``, three bytes
     - with 2^23 added at step 7
   * - 9, 10
     -
     - n = (q x ``WAVELENGTH_RECIP`` + 2^23) >>> 24, loaded as the wide factor
   * - 11, 12
     - n x ``WAVELENGTH``, low and high byte
     - n x ``WAVELENGTH`` [7:0] + pd
   * - 13
     -
     - the 38-bit fine OPD, the accumulator above the low byte kept at step 12
   * - 14
     -
     - f = sat24, written to the estimate

The group delay spans at most 16 trial steps, so q and n fit 22 bits and every
partial sum fits 30. The phase delay is 16 bits and the fine OPD 38. The
sequence takes 15 cycles from its start against the grade's 6, within the 512
cycles that each baseline leaves.

The loop's six projection accumulators share one adder, since at most one of
them updates in a cycle.

Frames and latency
~~~~~~~~~~~~~~~~~~

The frame stays 7,680 cycles. The workload run (``+test=workload
+case=workload_l4``) measures a latency of 7,797 cycles in run 27, so T is
117, against 108 for the grade and the bound of 256. The nine cycles are the
unwrap sequence of the last baseline.

Outline
~~~~~~~

The outline follows the rule of the grade from the derivative's synthesized
area, on the same grid (``scripts/outline.py``, which gives the grade's outline
back from 864,168 um2):

.. list-table::
   :header-rows: 1

   * - area
     - um2
   * - synthesized standard cells (run 27)
     - 754,440
   * - the same at 52%
     - 1,450,847
   * - 13 macros with 10 um halos
     - 1,114,156
   * - keep-out, 120 x 120 um
     - 14,400
   * - core needed
     - 2,579,402

The smallest grid size within 0.5% of 1.4 whose core is not below the need is
221 steps by 361 rows:

* die 1,909.44 x 1,364.58 um (2.606 mm2), aspect 1.399
* core 1,904.64 x 1,357.02 um = 2,584,635 um2
* 51.8% utilization of the core left by macros, halos and keep-out

``make l4a-check-layout`` fails if the die differs. The derivative's locked
limits hold its die area as a goal of 2,596,000 to 2,616,000 um2.

Floorplan
~~~~~~~~~

The macro arrangement is the grade's. The phasor channels stay 110 um wide,
the corridor between the pairs 100 um and the accumulator channels 81.56 um,
and the outline shrinks round them: the middle band is 696.60 um tall (332.90
to 1,029.50 um) against 749.5 um. The west pair's macros stand at x = 516.48
um, the east pair's at 1,033.44 um, the lower macros at y = 430.92 um and the
upper ones at 733.32 um. The eastern lane regions keep a margin of 50 um to
the east pins, since at 60 um they reach 2.5 um short of the loop macro's
halo. The regions are sized as in the grade, from the derivative's
synthesized cells with scan flops and tie cells counted.

.. list-table:: Lane regions and channel fences at the floorplan of run 27
   :header-rows: 1

   * - region
     - box (um)
     - area (um2)
     - cells with scan (um2)
     - share
   * - lane 0
     - 32.64, 332.90 to 506.40, 681.20
     - 165,011
     - 117,961
     - 71.5%
   * - lane 1
     - 32.64, 681.20 to 506.40, 1,029.50
     - 165,011
     - 117,847
     - 71.4%
   * - lane 2
     - 1,460.08, 261.62 to 1,856.64, 681.20
     - 166,389
     - 118,796
     - 71.4%
   * - lane 3
     - 1,460.08, 681.20 to 1,856.64, 1,100.78
     - 166,389
     - 117,807
     - 70.8%
   * - channel of lanes 0 and 1
     - 516.48, 632.26 to 933.12, 723.32
     - 37,939
     - 7,415
     - 19.5%
   * - channel of lanes 2 and 3
     - 1,033.44, 632.26 to 1,450.08, 723.32
     - 37,939
     - 10,074
     - 26.6%
   * - accumulator channels
     - four, 596.48 x 61.56 each
     - 146,877
     - 86,427
     - 58.8%

Size
~~~~

The derivative's netlist by unit and by structure, as for the grade
(``make l4a-structure-table``):

.. include:: tables/l4a_units.rst

.. include:: tables/l4a_structures.rst

Verification
------------

The reference model (``model/``) implements this document bit for bit and gives
the expected corrections, baseline values, no-fringe bits and status for the
generated cases in ``tests/cases/``. For release 1.1 it also holds the register
map with each register's access kind and gives the response of a host write,
and the testbench takes its register addresses, the read-only list and the
``ID`` value from the model. The self-checking top-level testbench is
written from this document and the interface document, and its runs are listed
in ``doc/design_review.rst`` against the review findings they cover.
