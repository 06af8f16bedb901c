Interface
=========

This page gives every port and register of both levels, and what happens
when two requests meet on one register or resource. Sample words carry I in
bits 15:0 and Q in bits 31:16, two's complement. Cycle n of a port is the
``clk`` cycle in which the value is present at the pin, sampled at the rising
edge that ends it.

Top ports
---------

``a`` runs from 0 to 3.

=========================  ====  =====  ======  ======================================================
Port                       Dir   Width  Clock   Meaning
=========================  ====  =====  ======  ======================================================
``clk``                    in    1              core clock, 117.5 MHz
``rst_n``                  in    1              core reset, active low, asynchronous assertion
``ant<a>_iq_data``         in    32     clk     time-domain sample of antenna a
``ant<a>_iq_valid``        in    1      clk     sample valid, at least 7 cycles apart
``ant<a>_grid_data``       in    32     clk     FFT grid subcarrier of antenna a
``ant<a>_grid_valid``      in    1      clk     subcarrier valid, at least 13 cycles apart
``ant<a>_grid_first``      in    1      clk     marks subcarrier +1, the first of a symbol
``lte_tdata``              out   128    clk     antenna a in bits 32a+31 : 32a
``lte_tvalid``             out   1      clk     beat valid; the stream has no TREADY
``lte_tuser``              out   1      clk     first beat of a symbol
``lte_tlast``              out   1      clk     last beat of a symbol
``gsm_tdata``              out   32     clk     GSM sample after cancellation
``gsm_tvalid``             out   1      clk     AXI4-Stream valid
``gsm_tready``             in    1      clk     AXI4-Stream ready
``gsm_tid``                out   2      clk     antenna
``gsm_tdest``              out   3      clk     carrier
``pclk``                   in    1              APB clock, 50 MHz
``presetn``                in    1              APB reset, active low
``paddr``                  in    12     pclk    byte address; bits 1:0 are ignored
``psel``, ``penable``      in    1      pclk    APB3 phases
``pwrite``                 in    1      pclk    1 for a write
``pwdata``                 in    32     pclk    write data
``prdata``                 out   32     pclk    read data, valid with ``pready``
``pready``                 out   1      pclk    transfer ends
``pslverr``                out   1      pclk    error, valid with ``pready``
``tck``                    in    1              TAP clock, 10 MHz
``trst_n``                 in    1              TAP test-logic reset, active low
``tap_tdi``                in    1      tck     serial data in
``tap_tdo``                out   1      tck     serial data out (bit 0 of the shift register)
``tap_sel``                in    1      tck     the TAP's user instruction is selected
``tap_capture``            in    1      tck     Capture-DR
``tap_shift``              in    1      tck     Shift-DR
``tap_update``             in    1      tck     Update-DR
``scan_en``                in    1      all     scan shift enable
``test_mode``              in    1      all     test mode: clock gates open, reset synchronizers bypassed
``scan_in``                in    38     all     chain inputs
``scan_out``               out   38     all     chain outputs
=========================  ====  =====  ======  ======================================================

Scan chains 8a to 8a + 7 are partition a's, 32 to 35 the top's on ``clk``, 36
the top's on ``pclk`` and 37 the top's on ``tck``. The RTL declares the scan
ports. Scan insertion in the flow connects them.

Partition ports
---------------

``C`` is the parameter ``CARRIERS``. Inputs are on the north edge and outputs
on the south edge. Every port is registered inside the partition.

======================  ====  =====  ==========================================================
Port                    Dir   Width  Meaning
======================  ====  =====  ==========================================================
``clk``                 in    1      core clock
``rst_n``               in    1      core reset from the top, synchronous to ``clk``
``iq_data``             in    32     time-domain sample
``iq_valid``            in    1      sample valid
``grid_data``           in    32     grid subcarrier
``grid_valid``          in    1      subcarrier valid
``grid_first``          in    1      subcarrier +1
``gsm_out_ready``       in    1      the top's FIFO takes a GSM sample
``cfg_wr``              in    1      register write, one cycle
``cfg_rd``              in    1      register read, one cycle
``cfg_addr``            in    8      byte offset; bits 1:0 are ignored
``cfg_wdata``           in    32     write data
``mbist_start``         in    1      one-cycle BIST start
``scan_en``             in    1      scan shift enable
``test_mode``           in    1      test mode
``scan_in``             in    8      chain inputs
``grid_out_data``       out   32     reordered subcarrier
``grid_out_valid``      out   1      subcarrier valid
``grid_out_first``      out   1      subcarrier -300
``grid_out_last``       out   1      subcarrier +300
``gsm_out_data``        out   32     GSM sample
``gsm_out_valid``       out   1      GSM sample valid, held until ``gsm_out_ready``
``gsm_out_carrier``     out   3      carrier of the sample
``cfg_rdata``           out   32     read data
``mbist_done``          out   1      BIST finished; held until the core reset
``mbist_fail``          out   3      fail bits of the even, odd and reorder SRAMs
``status_flags``        out   3      sticky ``iq_overrun``, ``gsm_overflow``, ``grid_framing``
``scan_out``            out   8      chain outputs
======================  ====  =====  ==========================================================

``cfg_`` bus
~~~~~~~~~~~~

A write in cycle n (``cfg_wr`` high) takes effect from cycle n + 2. A read in
cycle n (``cfg_rd`` high) gives the register on ``cfg_rdata`` from cycle n + 2
until the next read. ``cfg_wr`` and ``cfg_rd`` are never high together.
``cfg_addr`` and ``cfg_wdata`` are shared by the four partitions, and the top
drives ``cfg_wr`` and ``cfg_rd`` of each partition separately. An unmapped
offset reads 0 and ignores writes.

Partition registers
-------------------

==============  ===========  ======  =====  ========================================================
Offset          Name         Access  Reset  Contents
==============  ===========  ======  =====  ========================================================
0x00            CARRIER_EN   RW      0      bit c enables carrier c (bits C-1:0)
0x04            STATUS       W1C     0      bit 0 ``iq_overrun``, bit 1 ``gsm_overflow``, bit 2 ``grid_framing``;
                                            bit 3 BIST hold and bit 4 delay-line clear after reset (read only)
0x08            DROPPED      RC      0      I/Q samples dropped in clear or hold, 16 bits, saturating; a write clears it
0x0C            CARRIER_ST   RO      0      2 bits a carrier: 0 off, 1 clearing, 2 armed, 3 active
0x20 + 4c       NCO_FREQ     RW      0      frequency word of carrier c, offset F / 2^32 x 15.36 MHz
0x40 + 4c       LMS_STEP     RW      4      step s of carrier c in bits 3:0; the update shifts by 16 + s
0x80 + 16c+4j   LMS_WEIGHT   RO      0      weight j of carrier c, Q15, I in 15:0 and Q in 31:16
==============  ===========  ======  =====  ========================================================

Bits outside the listed fields read 0 and ignore writes.

Top registers (APB)
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x52584645
     - constant
   * - 0x008
     - STATUS
     - mixed
     - 0
     - bits 3:0: any partition flag of antenna a (RO); bit 8: ``grid_misaligned``
       (W1C); bit 9: BIST busy, bit 10: BIST done, bit 11: BIST hold (RO)
   * - 0x00C
     - BIST_FAIL
     - RO
     - 0
     - fail bits, 3a + 2 : 3a for antenna a (even, odd, reorder SRAM)
   * - 0x010
     - PRB_MASK_LO
     - RW
     - 0
     - shadow mask, PRBs 31:0
   * - 0x014
     - PRB_MASK_HI
     - RW
     - 0
     - shadow mask, PRBs 49:32 in bits 17:0
   * - 0x018
     - PRB_MASK_COMMIT
     - WO
     -
     - any write commits the shadow mask; reads 0
   * - 0x020
     - PRB_ACTIVE_LO
     - RO
     - 0
     - mask in use, PRBs 31:0
   * - 0x024
     - PRB_ACTIVE_HI
     - RO
     - 0
     - mask in use, PRBs 49:32
   * - 0x028
     - POWER_WINDOW
     - RW
     - 8
     - W in bits 3:0; the window is 2^W samples
   * - 0x100 + 32a + 4c
     - POWER
     - RO
     - 0
     - mean I^2 + Q^2 of antenna a, carrier c
   * - 0x400 + 256a + o
     - partition a
     - as there
     -
     - partition register at offset o
   * - 0xC00 + o
     - all partitions
     - WO
     -
     - write to offset o (0x00 to 0xFF) of all four; a read gives ``pslverr``

Bits outside the listed fields read 0 and ignore writes.

Any other address, including POWER of a carrier at or above ``CARRIERS`` and
the range 0x800 to 0xBFF, completes with ``pslverr`` and reads 0. A write to a
read-only register is ignored without an error. While the core is in reset
every access completes with ``pslverr`` and has no effect. BIST_FAIL reads 0
until all four engines are done.

An access takes the number of ``pclk`` cycles below, counted from the setup
phase up to and including the cycle in which ``pready`` is high. A top
register is decoded in one ``clk`` cycle and served in the next, so whether it
takes 7 or 8 cycles depends on the phase of ``pclk`` against ``clk``.

==================================================================  ===========
Access                                                              Cycles
==================================================================  ===========
top register, 0x000 to 0x3FF (also when it ends with ``pslverr``)   7 or 8
partition write, broadcast write                                    7
partition read                                                      9
broadcast read, range 0x800 to 0xBFF (``pslverr``)                  7
any access while the core is in reset (``pslverr``)                 3
==================================================================  ===========

A transfer whose setup phase directly follows the previous transfer's
``pready`` cycle can take one cycle more.

TAP user register
-----------------

The register is 16 bits, selected by the chip TAP's user instruction
(``tap_sel``). It follows the data-register states of IEEE 1149.1
(Testing Digital Systems II, Lecture 4: External Scan Techniques IEEE 1149.1:
JTAG, the slides on the TAP controller): Capture-DR loads it in parallel,
Shift-DR moves it one place towards bit 0 with ``tap_tdi`` entering at bit 15,
and Update-DR takes the ``start`` bit. ``tap_tdo`` is bit 0, and the chip's TAP
controller retimes it for the TDO pin.

=======  ==========================================  ==========================
Bits     Captured                                    Used at Update-DR
=======  ==========================================  ==========================
0        ``ack``, the synchronized BIST acknowledge  ``start``, the request level
1        ``done``, all four engines done             ignored
2        ``busy``, BIST running                      ignored
3        ``core_in_reset``                           ignored
15:4     ``fail[11:0]``                              ignored
=======  ==========================================  ==========================

Update-DR is ignored while ``core_in_reset`` is set. Status bits are
synchronized into ``tck`` and captured as they stand.

Where requests meet
-------------------

===========================================================  ======================================================
Case                                                         Outcome
===========================================================  ======================================================
write 1 to a STATUS flag in the cycle the hardware sets it   the flag stays set
write to DROPPED in the cycle a sample is dropped            a read or write of ``DROPPED`` in ``cfg_`` cycle n takes in,
                                                             or clears, the samples dropped at the pins up to cycle
                                                             n - 2; one dropped at the pins in cycle n - 1 counts after
                                                             it, so the count becomes 1
write to a partition register from APB and the broadcast     APB accesses are serial, so the later one wins
write to NCO_FREQ of a running carrier                       new word from the next accepted sample, phase continuous
write to LMS_STEP of a running carrier                       from the next weight update
CARRIER_EN bit set, cleared and set again before activation  clearing restarts; activation follows the last clear
CARRIER_EN bit cleared while the carrier is active           the carrier stops at the next accepted sample of frame
                                                             phase 0 if its bit is still clear then; set again before
                                                             that, it runs on
PRB_MASK_LO or _HI written while a symbol leaves             no effect on any symbol until PRB_MASK_COMMIT
PRB_MASK_COMMIT twice within one symbol                      the later value is used from the next symbol
write to POWER_WINDOW while windows run                      every window restarts, POWER keeps its value
BIST start while traffic runs                                hold at once, see the specification's BIST sequence
BIST start while BIST runs or after it, before the reset     ignored; a new BIST needs a core reset and a new rising request
Update-DR while the core is in reset                         ignored
``trst_n`` while BIST runs                                   BIST runs to its end; the request falls, starting nothing
APB access while ``presetn`` asserts                         lost if the core had not yet seen the request
===========================================================  ======================================================

Reset values at the ports
-------------------------

=====================  ==============================================  ===================================================
Reset                  Ports during the reset                          First cycle after
=====================  ==============================================  ===================================================
``rst_n``              every ``lte_*`` and ``gsm_t*`` output 0;        outputs stay idle; I/Q dropped for 64 cycles while
                       APB accesses end with ``pslverr``;              the delay lines clear; grid discarded until
                       Update-DR ignored                               ``grid_first``; APB works once the ``pclk`` side has
                                                                       seen the release (at most 5 ``pclk`` cycles)
``presetn``            ``pready``, ``pslverr``, ``prdata`` 0           the first access is served normally
``trst_n``             ``tap_tdo`` 0, request low                      the first Capture-DR and Update-DR act normally
=====================  ==============================================  ===================================================
