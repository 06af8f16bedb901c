Elephantine-RXFE specification
==============================

Elephantine-RXFE is the uplink receive front end of a multimode base-station
receiver. Four antennas each deliver a 15.36 Msps time-domain I/Q stream and
the 600-subcarrier FFT grid of a 10 MHz LTE carrier. For every GSM carrier that
sits in blanked LTE PRBs, the block mixes the carrier to DC, decimates it to
480 ksps, splits off the GSM sub-band with its two LTE flanks and cancels the
LTE leakage with an LMS filter. The LTE grid is put into ascending subcarrier
order, the blanked PRBs are dropped and the four antennas leave interleaved on
one 128-bit stream.

The block is built in IHP SG13G2 at 117.5 MHz (8.51 ns) as two levels.

=================  ==================  ===================  ======================
Level              Module              Placed               SRAMs
=================  ==================  ===================  ======================
Antenna partition  ``rxfe_antenna``    4 times, hardened    2 x 64x64, 1 x 512x64
Top                ``rxfe_top``        once                 none
=================  ==================  ===================  ======================

The partition instances are ``u_ant0`` to ``u_ant3``, west to east. Ports and
registers are specified in the interface document. All sample words carry I in bits
15:0 and Q in bits 31:16, both in two's complement.

Antenna partition
-----------------

Every carrier-dependent unit is time-shared across carriers, so the parameter
``CARRIERS`` (3 to 5, default set from the first synthesis) mainly sets the
amount of per-carrier state. The top instantiates the partition without a
parameter override.

=========================  ====================  =============================================
Unit                       Rate                  Work
=========================  ====================  =============================================
``iq_input``               15.36 Msps            input register, frame counter, carrier activation, overrun and drop counting
``nco_mixer``              15.36 Msps            one carrier a cycle: phase accumulator, sine and cosine, complex multiply
``cic_decimator``          in 15.36, out 1.92    4th-order CIC by 8, state per carrier in registers
``polyphase_filterbank``   in 1.92, out 0.48     48 taps as 4 branches of 12, four-point transform, delay lines in SRAM
``lms_canceller``          480 ksps              two complex taps on each flank, weight update every sample
``gsm_output``             480 ksps a carrier    8-entry FIFO, overflow flag
``grid_reorder``           8.4 Msps              positive half double-buffered in the 512x64
``mbist_engine``           at speed              March C- over the three SRAMs through their BIST ports
``config_regs``            static                ``cfg_`` bus registers, status flags
=========================  ====================  =============================================

Frames and carrier activation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``iq_input`` counts the I/Q samples that it accepts since the core reset. A
frame is 32 accepted samples. It gives 4 CIC outputs and one filterbank output
for every active carrier. The sample index within the frame is the frame phase
(0 to 31). The frame counter (frame index modulo 12) selects the delay-line
slot, see `Polyphase filterbank`_.

A carrier goes through four states: off, clearing, armed and active. Setting
its bit in ``CARRIER_EN`` moves it from off to clearing (a carrier that has
just stopped waits 15 cycles first, so that its last CIC outputs have been
written), and the filterbank then writes zero into its 12 words of each delay-line SRAM. When that is done the
carrier is armed, and it becomes active with the next sample of frame phase 0.
That sample is the carrier's first: the NCO phase, the CIC state, the LMS
weights and the LMS reference history of the carrier all start from zero with
it. Clearing a bit in ``CARRIER_EN`` turns a clearing or armed carrier off at
once, and an active carrier at the next accepted sample of frame phase 0. The output of its last complete frame still leaves. Writing 1 to the bit
of an active carrier changes nothing.

Carriers clear one after another, each in 13 cycles when the filterbank is
idle and about 25 while its engine runs, so five carriers are armed within
150 cycles of the write. A bench that stops the I/Q stream for 200 cycles
after the write knows the activation frame exactly.

I/Q input
~~~~~~~~~

``iq_data`` and ``iq_valid`` are registered at the pins. ``iq_valid`` is never
closer than 7 cycles to the previous one, and comes every 7.6497 cycles on
average (15.36 Msps). A sample is accepted unless the partition is clearing its
delay lines after a reset or is in BIST hold. A sample that is not accepted is
dropped and counted in ``DROPPED``. A sample that would be accepted but arrives while the mixer still
works on the previous accepted one (fewer than ``CARRIERS`` + 1 cycles after
it) is dropped and sets the sticky ``iq_overrun`` flag, and is not counted in
``DROPPED``. Such a spacing breaks the input's timing and never happens at the
stated rate. A sample is accepted two cycles after it is at the pins.

NCO and mixer
~~~~~~~~~~~~~

Each carrier c has a 32-bit phase accumulator P and frequency word F (register
``NCO_FREQ``). For every accepted sample the mixer uses phase φ = P of that
sample and then sets P = P + F modulo 2^32. The first sample of an active
carrier uses φ = 0. A write to ``NCO_FREQ`` of a running carrier takes effect
at the next accepted sample with the accumulator left as it is, so the phase
stays continuous. For a ``cfg_`` write in cycle n, carrier c uses the new word
from the first sample accepted in cycle n + 2 - c or later, because the mixer
reaches carrier c c cycles after it accepts a sample. The carrier offset is F / 2^32 x 15.36 MHz, and the mixer
shifts it down to DC.

Sine and cosine come from a quarter-wave table of 256 entries

    T[a] = round(32767 x sin(2π (a + 0.5) / 1024)),  a = 0 .. 255

indexed by k = φ[31:22]. With S(k) the value for quadrant k[9:8] and
a = k[7:0]: quadrant 0 gives T[a], 1 gives T[255 - a], 2 gives -T[a] and 3
gives -T[255 - a]. Then s = S(k) and c = S((k + 256) mod 1024). For input
x = xi + j xq the mixer output is

    yi = (xi c + xq s + 2^14) >>> 15
    yq = (xq c - xi s + 2^14) >>> 15

where >>> is an arithmetic shift, so the rounding is half up. Both fit in 18
bits (at most 46,341 in magnitude). One carrier is mixed in each cycle, so a
sample occupies the mixer for ``CARRIERS`` cycles, well inside the 7-cycle
minimum spacing. The flow's adders are ripple chains of about 0.22 ns a bit
once placed, so each 16 x 16 product is formed as two half products and the
sums are resolved over two cycles, low bits first. The phase accumulators
carry between bits 11 and 12 in a second cycle for the same reason.

CIC decimator
~~~~~~~~~~~~~

A 4th-order CIC decimates by 8 with 30-bit state that wraps modulo 2^30. Each
carrier has integrators I1 to I4 and comb delays D1 to D4 for I and for Q, in
registers. For every mixer output y the integrators update together from their
old values, which puts one register between stages:

    I1' = I1 + y,  I2' = I2 + I1,  I3' = I3 + I2,  I4' = I4 + I3

On the samples of frame phase 7, 15, 23 and 31 the comb takes v = I4' (the new
value):

    c1 = v - D1,  c2 = c1 - D2,  c3 = c2 - D3,  c4 = c3 - D4

and sets D1 = v, D2 = c1, D3 = c2, D4 = c3. The output is bits 29:14 of
c4 + 2^13 as a 16-bit signed value. The gain is 8^4 = 2^12 and the largest
output is 11,585 in magnitude, so the output never wraps. At a carrier's first
sample all its eight state words are taken as zero. The comb is pipelined over
four cycles with one carrier per cycle in each stage.

CIC outputs of carrier c are numbered x[k], k = 0, 1, 2 ... from activation.
Frame f holds x[4f] to x[4f + 3], from frame phases 7, 15, 23 and 31.

Polyphase filterbank
~~~~~~~~~~~~~~~~~~~~

The filterbank splits 1.92 Msps into four bands of 480 kHz at 480 ksps and
computes three of them: band 0 (the GSM sub-band at DC), band 1 (the upper LTE
flank at +480 kHz) and band 3 (the lower flank at -480 kHz). The prototype
filter h[0..47] is a 48-tap lowpass with its cut-off at 240 kHz (a Hamming
window over a sinc, DC gain 1 in Q15):

======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
n       0      1      2      3      4      5      6      7      8      9      10     11
h[n]    -14    -36    -43    -23    30     93     122    65     -82    -250   -310   -158
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
n       12     13     14     15     16     17     18     19     20     21     22     23
h[n]    193    567    688    345    -420   -1244  -1548  -817   1087   3765   6380   7994
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The filter is symmetric: h[47 - n] = h[n]. The coefficients sum to 32,768.

After frame f the four branch sums are

    v_p = Σ_{q=0..11} h[4q + p] x[4f + 3 - 4q - p],  p = 0 .. 3

with x[k] = 0 for k < 0. Products of a 16-bit sample part and a coefficient
are exact, and every sum fits in 32 bits (52,548 x 2^15 < 2^31). The four-point transform gives

    T0 = v0 + v1 + v2 + v3
    T1 = v0 + j v1 - v2 - j v3
    T3 = v0 - j v1 - v2 + j v3

so that T1.re = v0.re - v1.im - v2.re + v3.im and
T1.im = v0.im + v1.re - v2.im - v3.re, and T3 has the opposite signs on v1 and
v3. The outputs are y_k = (T_k + 2^14) >>> 15 per part, 16 bits each. The sum
of the coefficients' magnitudes is 52,548, so every T stays below 2^30 and
every band output is at most 18,578 in magnitude.

**Delay lines.** Samples of even index go to the even SRAM and samples of odd
index to the odd SRAM, two to a word. The first sample of a pair is held in a
register and the word is written when the second arrives, so the bit mask is
tied high.

=================  ==============================  ==================  ==================
SRAM               Address                         Bits 31:0           Bits 63:32
=================  ==============================  ==================  ==================
even 64x64         12 c + (g mod 12)               x[4f]               x[4f + 2]
odd 64x64          12 c + (g mod 12)               x[4f + 1]           x[4f + 3]
=================  ==============================  ==================  ==================

Here c is the carrier number and g the global frame counter of ``iq_input``.
Five carriers use words 0 to 59, and words 60 to 63 are unused. The even word
is written when x[4f + 2] arrives and the odd word when x[4f + 3] arrives.
A write has priority over the engine, which then waits a cycle.

**Engine.** When the last CIC output of a frame has been written, the engine
runs once for each active carrier in turn, from carrier 0 up. For q = 0 to 11 it
reads slot (g - q) mod 12 of both SRAMs in the same cycle and uses the two
words over two cycles on four real multipliers: first branches 0 and 2 from the
odd word (x[4(f - q) + 3] and x[4(f - q) + 1]), then branches 1 and 3 from the
even word (x[4(f - q) + 2] and x[4(f - q)]). A carrier takes 24 multiply cycles
and a few of pipeline, so five carriers need about 135 cycles of the at least
224 cycles between frames. The SRAM read data is registered at the macro pins.

The next write into slot (g + 1) mod 12, which is the slot that q = 11 reads,
comes with x[4f + 6], at least 24 samples or 168 cycles after the frame ended.
The engine has finished every carrier by then. An assertion checks that no
write hits a slot that the engine has still to read.

**Clearing.** After a core reset the filterbank writes zero into all 64 words
of both SRAMs (64 cycles), and ``iq_input`` accepts no sample until that is
done. A carrier that leaves the off state has its 12 words in each SRAM written
with zero, in cycles that the engine and the CIC writes leave free.

LMS canceller
~~~~~~~~~~~~~

Each active carrier has four complex weights w_0 to w_3, 16 bits a part in Q15,
and the previous flank samples. The references of frame f are
r_0 = y1[f], r_1 = y1[f - 1], r_2 = y3[f], r_3 = y3[f - 1]. With full-precision
complex products

    est = Σ_j w_j r_j
    e = sat16(y0 - ((est + 2^14) >>> 15))

per part, where sat16 limits to -32,768 .. 32,767. The sample e is the
carrier's GSM output. The weights are then updated with the same r_j and e:

    g_j = e conj(r_j)
    w_j = sat16(w_j + ((g_j + 2^(s - 1)) >>> s)),  s = 16 + LMS_STEP

per part. ``LMS_STEP`` is 4 bits a carrier (default 4). Weights and history
are taken as zero at the carrier's first sample. ``LMS_WEIGHT`` of a carrier
that is enabled again shows the old weights until its first update. A write to ``LMS_STEP`` takes effect
at the next update. One complex multiplier serves the error and the update,
so a carrier takes eight multiply cycles. The weights are readable through
``LMS_WEIGHT``.

GSM output
~~~~~~~~~~

The canceller's samples enter an 8-entry FIFO with their carrier number and
leave on ``gsm_out_data``, ``gsm_out_carrier`` and ``gsm_out_valid``, handshaked
by ``gsm_out_ready`` from the top. A sample that finds the FIFO full is dropped
and sets the sticky ``gsm_overflow`` flag. The output register behind the
FIFO drives ``gsm_out_valid``, which with the data holds until
``gsm_out_ready`` takes them. ``gsm_out_ready`` comes from a top register and
enters the partition without a register of its own, because it decides the
FIFO's pop in the same cycle. In BIST hold the FIFO still takes samples, but
none moves into the output register.

Grid reorder
~~~~~~~~~~~~

Each symbol arrives as subcarriers +1 to +300 and then -300 to -1, with
``grid_first`` on +1. ``grid_valid`` is never closer than 13 cycles to the
previous one and comes every 13.988 cycles on average (8.4 Msps, gaps of 13
and 14 cycles). The grid stream can't be stalled.

The positive half of symbol k is written into one bank of the 512x64, two
subcarriers to a word (the first held in a register), 150 words. The negative
half passes through. As soon as -1 has left, the positive half is read out at
one subcarrier every two cycles while symbol k + 1 fills the other bank. Each
symbol therefore leaves as -300 to +300, with ``grid_out_first`` on -300 and
``grid_out_last`` on +300.

======  ============  ===================  ===================
Bank    Words         Bits 31:0 of word w  Bits 63:32 of word w
======  ============  ===================  ===================
0       0 .. 149      subcarrier +2w+1     subcarrier +2w+2
1       256 .. 405    subcarrier +2w+1     subcarrier +2w+2
======  ============  ===================  ===================

The first symbol after a core reset goes to bank 0, and the banks alternate.

Timing, in cycles of ``clk``, where cycle n is the cycle in which a subcarrier
is valid at the partition's input pins:

- a negative subcarrier leaves on ``grid_out_*`` in cycle n + 3;
- +1 leaves two cycles after -1 has left, and +2 .. +300 follow every two cycles;
- a read is never delayed, and a write waits at most one cycle for a read.

The readout of symbol k ends 600 cycles after -1 left, long before symbol
k + 1's negative half (at least 300 x 13 cycles later). With aligned inputs the
four partitions therefore emit every subcarrier in the same cycle.

Framing rules:

- After a core reset the reorder discards grid samples until the first
  ``grid_first``. That symbol is the first to leave.
- A bank is valid once its 150 words have been written. Only a valid bank is
  read out.
- ``grid_first`` before the 600th subcarrier of a symbol sets the sticky
  ``grid_framing`` flag and starts a new symbol. The old symbol is abandoned:
  what of its negative half has passed stays, and nothing more of it leaves,
  so it ends without ``grid_out_last``. Every symbol that leaves whole
  therefore starts with ``grid_out_first``, and the top can count the
  subcarrier index from it.
- A subcarrier after the 600th without ``grid_first`` sets ``grid_framing`` and
  is discarded, as is everything up to the next ``grid_first``.
- In BIST hold the reorder takes no input and emits nothing.

Memory BIST engine
~~~~~~~~~~~~~~~~~~

``mbist_start`` (a one-cycle pulse from the top) puts the partition into BIST
hold, which lasts until the next core reset. In hold, I/Q samples are dropped
and counted, grid samples are discarded, and no new sample leaves on either
output. A GSM sample that was already offered stays offered until it is
accepted.

The engine stops the functional SRAM accesses, waits so that no access of
either kind falls in the cycle before or after a change of ``A_BIST_EN``, as
the SRAM datasheet requires, and runs March C- over the three SRAMs at once:

    ⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇕(r0)

with all-zero and all-one words. The 512x64 takes 5,120 accesses, so BIST
takes about 5,130 cycles. Each SRAM has its own sticky fail bit. When the
march ends, ``A_BIST_EN`` falls, ``mbist_done`` rises and ``mbist_fail[2:0]``
(even, odd, reorder) holds the result. Both hold until the core reset. The
SRAM contents are destroyed, and the core reset that ends the hold clears the
delay lines again.

Top
---

=====================  ==============================================================
Unit                   Function
=====================  ==============================================================
``lte_interleave``     alignment check, PRB blanking, 128-bit beats, TUSER and TLAST
``gsm_merge``          per-antenna FIFOs, round-robin merge, antenna and carrier tags, power
``apb_slave``          APB3 slave on ``pclk``, request and acknowledge to ``control_regs``
``control_regs``       register file on ``clk``, ``cfg_`` bus to the partitions
``tap_user_register``  TAP user data register on ``tck``, BIST command and status
``mbist_controller``   starts the four engines, collects done and fail
=====================  ==============================================================

LTE interleave
~~~~~~~~~~~~~~

A partition's grid output reaches ``lte_tdata`` in exactly three cycles: the
partition's output register, a top register beside the partition's grid pins,
a second top register halfway to the centre, and the LTE output register.
Antenna a occupies bits 32a + 31 : 32a.

The output subcarrier index s runs from 0 (-300) to 599 (+300), and PRB b holds
s = 12b .. 12b + 11. A 1 in bit b of the active PRB mask blanks PRB b, and its
beats don't leave. ``lte_tuser`` marks the first beat of a symbol that leaves
and ``lte_tlast`` the beat of the highest unblanked subcarrier. A symbol whose
PRBs are all blanked gives no beat. A symbol that the partitions abandoned on a
framing error ends without ``lte_tlast``, and the next one starts with
``lte_tuser``. The index s counts from ``grid_out_first`` of antenna 0.

The mask is written as two shadow words (``PRB_MASK_LO``, ``PRB_MASK_HI``) and
committed with one write to ``PRB_MASK_COMMIT``. The interleave loads the
committed mask only on the first beat of a symbol (``grid_out_first`` of
antenna 0), so every symbol uses one complete mask.

The four partitions' ``grid_out_valid``, ``grid_out_first`` and
``grid_out_last`` must agree in every cycle. The interleave follows antenna 0.
A cycle in which another antenna differs sets the sticky ``grid_misaligned``
flag, and in a beat that leaves, a lane whose antenna is not valid carries
zero.

GSM merge and power
~~~~~~~~~~~~~~~~~~~

Each antenna's samples enter a 4-entry FIFO at the top. A round-robin arbiter
starting after the last antenna served moves one sample a cycle into the
output register, which drives ``gsm_tdata``, ``gsm_tid`` (antenna) and
``gsm_tdest`` (carrier). The FIFOs and the output register hold only the
carrier bits that ``CARRIERS`` needs (two at ``CARRIERS`` = 3), and the upper
bits of ``gsm_tdest`` are 0. AXI4-Stream rules hold: once ``gsm_tvalid`` is high,
it and the data hold until ``gsm_tready`` is high at a clock edge. A full top
FIFO holds off its partition through ``gsm_out_ready``, so samples are lost
only in the partitions' FIFOs, which set ``gsm_overflow``.

For every sample delivered (``gsm_tvalid`` and ``gsm_tready`` high) the merge
adds I^2 + Q^2 to the accumulator of its antenna and carrier. After 2^W
samples of that carrier, with W from ``POWER_WINDOW`` (0 to 15), the sum
shifted right by W goes to ``POWER`` and the accumulator restarts. A write to
``POWER_WINDOW`` restarts every window, and the ``POWER`` registers keep their
values until their next window ends.

Control and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~

``apb_slave`` holds each APB access with ``pready`` low and passes it to
``control_regs`` by a four-phase handshake: it raises a request level, which a
two-stage synchronizer takes to ``clk``; ``control_regs`` performs the access
on the rising request and raises the acknowledge, which returns through a
synchronizer; the slave then completes the transfer and lowers the request, and
waits for the acknowledge to fall before it starts the next one. Only a rising
request is an access, and ``control_regs`` takes its reference level from the
synchronized request when its reset ends, so no access is held over a reset. An
APB access takes 7 to 9 ``pclk`` cycles, as the interface document lists by
kind of access. The top's own registers take one ``clk`` cycle more than a
partition write inside ``control_regs``, because their address decode is
registered before the read mux.

``control_regs`` serves the top's registers itself and sends partition
accesses over the ``cfg_`` bus, which has registers at both ends. A read takes
the partition's ``cfg_rdata`` four cycles after ``cfg_rd``.

Memory BIST through the TAP
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The BIST command uses the same rule as APB. Update-DR with ``start`` = 1
raises the request level in ``tck``, and with ``start`` = 0 lowers it.
``mbist_controller`` starts BIST on a rising synchronized request only, and its
acknowledge follows the request level. ``trst_n`` lowers the request and can
never start BIST. ``control_regs`` and ``mbist_controller`` load their
reference from the synchronized level when the core reset ends, and the TAP
register ignores Update-DR while its synchronized core-in-reset bit is set.

The sequence is:

1. Update-DR with ``start`` = 1.
2. Capture-DR and shift until ``ack`` and ``done`` are 1, then read ``fail``.
3. Update-DR with ``start`` = 0, then assert ``rst_n``.

From the start until that core reset, the partitions are in BIST hold, the
interleave sends no beat and the merge takes no new sample. A beat that
``gsm_tvalid`` already offered stays until it is accepted. The LTE symbol that
was leaving when BIST started ends without ``lte_tlast``. ``done`` and
``fail[11:0]`` hold until the core reset, so the result can be read at leisure.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is a 3:2 rectangle at 56% utilization, counting the standard
cells after the clock tree and repair and the SRAMs over the core. The first
synthesis at ``CARRIERS`` = 3 gave 42,708 cells (5,531 flops) and 641,300 um2,
so the outline is derived from it:

=======================================  ==============
Item                                     Area (um2)
=======================================  ==============
standard cells at synthesis              641,300
scan flops, 5,531 x 14.5 um2 more        80,200
clock tree and repair, 15%               108,200
SRAMs, 2 x 50,489 + 150,104              251,100
total                                    1,080,800
core at 56%                              1,930,000
=======================================  ==============

A 3:2 core of 1,710 x 1,140 um (1,949,000 um2) holds it, with a 10 um margin
to the die edge. The size is about twice the planned 18,000 cells: twelve
16 x 16 multipliers (mixer, filterbank and LMS, four each) and the per-carrier
state in registers make up most of it, and ``CARRIERS`` moves the count by
only about 1,700 cells a carrier.

The SRAM pins all lie on one long edge on Metal2, and the macros block Metal1
to Metal4, so the SRAMs form a column flush with the west edge, each facing
the logic that it serves. From the south: the 512x64 (pins north), the grid
reorder band, the odd 64x64 (pins north), the filterbank band with its
multipliers, the even 64x64 (pins south) and the front end (NCO, mixer, CIC)
under the north edge. The east column, about 900 um wide and full height,
holds the LMS canceller, the GSM output, the configuration registers and BIST,
and carries most north-south signals. Inputs are on the north edge above the
units that take them, outputs on the south edge.

Signals use Metal1 to TopMetal1. The grid has Metal1 rails, Metal5 straps that
cross the SRAMs' Metal4 supply pins and the logic, and TopMetal1 straps, which
are the partition's supply pins. The SRAMs obstruct only Metal1 to Metal4, and
signals may cross them on Metal5 and TopMetal1 between the straps. The plan
kept both layers over the SRAMs for power alone, but placement spreads the
filterbank and the CIC over both sides of the even 64x64, and in the first
routed partition their nets ran round the end of the SRAM column, up to
1.5 mm, and missed setup by 9.5 ns.

Top outline
~~~~~~~~~~~

The four partitions stand in a row along the north, with 40 um channels and a
40 um corridor between the die's north edge and the partitions, in which the
antenna inputs drop into the partitions' north pins. The top's own logic lies
in a 200 um strip along the south: APB, TAP, control registers and BIST at the
west end, the LTE interleave and its output register at the centre, the GSM
merge and power next to it. With 60 um margins the die is about
4 x 1,730 + 3 x 40 + 2 x 60 = 7,160 um wide and 60 + 40 + 1,160 + 200 + 60 =
1,520 um high.

Antenna inputs enter on the north edge above their partition, and the LTE and
GSM streams leave on the south edge between 35% and 65% of the width. APB, TAP,
``scan_en``, ``test_mode`` and the scan ports of the ``pclk`` and ``tck`` chains
are on the west edge. ``clk`` and ``rst_n`` enter at the middle of the south
edge, which halves the clock's way to the farthest partition's clock pin. Each
partition's eight scan inputs sit on the north edge above it and its scan
outputs on the south edge below it, because a chain that crosses the die to
the west edge misses the 40% budget of the core clock in ``func`` (by 1.6 ns
in the first layout). The four ``clk`` chains of the top's own flops start and
end on the south edge.

The top's grid has TopMetal2 straps (12 um at a 40 um pitch, one rail in
each 20 um) over the whole die, which reach the partitions' TopMetal1 supply
pins, and TopMetal1 straps (2 um at a 12.6 um pitch) and Metal1 rails for its
own cells. The partitions obstruct TopMetal1, so current from a tap reaches a
partition through TopMetal1 in the channels, the corridor and the side
margins, and these straps carry more metal than the partition's own. A Metal1
rail reaches the grid only where it crosses a TopMetal1 strap of its net, so
the strap pitch keeps each rail's run between two via stacks to 10.6 um. VDD and VSS each enter at five TopMetal2 taps,
three on the north edge at one sixth, one half and five sixths of the width,
and two on the south edge at one quarter and three quarters.

Clocks, resets and modes
------------------------

=========  ========  ===================  =======================================
Clock      Port      Period               Domain
=========  ========  ===================  =======================================
``clk``    ``clk``   8.51 ns (117.5 MHz)  every datapath, both levels, memory BIST
``pclk``   ``pclk``  20 ns (50 MHz)       APB slave, top only
``tck``    ``tck``   100 ns (10 MHz)      TAP user register, top only
=========  ========  ===================  =======================================

The three clocks are asynchronous to each other. Uncertainty is 255 ps for
setup and 50 ps for hold in every mode.

=========  ==================================================  ======================================
Mode       What runs                                           Clocks
=========  ==================================================  ======================================
``func``   normal operation                                    all three at their own period
``shift``  scan shift and capture, ``test_mode`` = 1           all three at 50 ns (20 MHz)
``mbist``  memory BIST at speed, through the TAP               ``clk`` 8.51, ``tck`` 100, ``pclk`` 20 ns
=========  ==================================================  ======================================

Every crossing is a two-stage synchronizer behind the ``sync_bit`` wrapper, or
data that is held stable under a synchronized request. Crossings carry
``set_max_delay -ignore_clock_latency`` of 8.5 ns with a false path for hold.

Resets
~~~~~~

Each clock domain has its own reset, asserted asynchronously and released
through a two-stage synchronizer (``reset_sync``). No port accepts a transfer
while the logic behind it is in reset.

``rst_n`` (``clk``) clears every datapath, both levels' registers, the BIST
state, the delay lines (by the clear that follows) and the bank-valid bits.
The synchronized reset then passes two more register stages. The second
stage has five copies, one for each partition's ``rst_n`` pin and one for the
top's own logic, so that each copy can be placed next to its load (the
partitions stand 1.7 mm apart). All copies assert at once and release in the
same cycle. In ``test_mode`` the ``rst_n`` port goes straight to the
partitions and the top's own logic.
While it is low:

- I/Q and grid inputs are ignored; all valid outputs are low and data outputs zero;
- an APB access completes with ``pslverr`` and has no effect;
- Update-DR of the TAP register is ignored.

Inside each partition the reset passes through a two-stage ``reset_sync``
once more, so that the reset tree has a whole cycle. Counting the first rising
edge that sees the partition's ``rst_n`` high as edge 1, the units leave reset
at edge 3 (the configuration registers at edge 1), and the delay lines are
cleared at edges 3 to 65. A sample at the pins at edges 1 and 2 is ignored,
one at edges 3 to 65 is dropped and counted, and the one at the pins at edge
66 is the first accepted. The reorder waits for ``grid_first``. Its minimum
length is 48 ``clk`` cycles (408 ns), so that the TAP register's synchronizer
sees it (at most three ``tck`` cycles, 300 ns) and the APB side sees it and
withdraws a pending request (at most four ``pclk`` cycles, 80 ns).

``presetn`` (``pclk``) clears ``apb_slave``: ``pready``, ``pslverr`` and
``prdata`` are 0. ``pready`` is high only in the cycle that ends a transfer,
so an access whose setup phase falls while the slave's synchronizer still
holds it in reset waits and is then served. An access that the core had already performed stays done, and one
that it had not seen is lost. The core's registers keep their values. Its
minimum length is 4 ``pclk`` cycles (two to reach the synchronizer's output,
two to clear the slave).

``trst_n`` (``tck``) clears the TAP register and lowers the BIST request, which
starts nothing. BIST in progress runs to its end. Its minimum length is 3
``tck`` cycles.

In the first cycle after each reset, the ports behave as in normal operation
from an empty state: the first APB access after ``presetn`` or ``rst_n`` and
the first Update-DR after ``trst_n`` take effect.

Test
~~~~

Scan is full, and chains stay within one clock domain, so no lockup latches
are needed. Each partition has eight chains on ``clk``. The top has four chains
of its own on ``clk``, one on ``pclk`` and one on ``tck``, and brings the
partitions' 32 chains out to its scan ports. Every register bank has its clock
gate (``sg13g2_slgcp_1`` behind ``clock_gate``), held open in ``test_mode``.
The reset synchronizers are bypassed in ``test_mode``.

Error behaviour
---------------

==========================  ====================================================  ==============================
Event                       What happens                                          Flag
==========================  ====================================================  ==============================
I/Q overrun                 sample dropped                                        ``iq_overrun`` (partition)
I/Q during clear or hold    sample dropped                                        ``DROPPED`` counts it
grid framing                symbol abandoned, see `Grid reorder`_                 ``grid_framing`` (partition)
antenna misalignment        beats follow antenna 0, lanes not valid are zero      ``grid_misaligned`` (top)
GSM overflow                sample dropped in the partition FIFO                  ``gsm_overflow`` (partition)
APB access in core reset    completes with ``pslverr``, no effect                 none
APB unmapped address        completes with ``pslverr``, reads 0                   none
==========================  ====================================================  ==============================

The partition flags are sticky and cleared by writing 1 to ``STATUS``. A flag
that is set in the same cycle as such a write stays set.
