Memory BIST on the routed netlists
==================================

We ran memory BIST through the TAP user register on the final netlists, with
no RTL in the design. ``make bist-gate`` builds one Verilator model of the
routed top with the routed partition in all four places and the kit's SRAM
models, then runs it twice: once with every SRAM good and once with one SRAM
output bit forced. The netlists are read from the build paths when the target
runs, so a new routing run is picked up without any edit.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Part
     - File
     - Notes
   * - top
     - ``build/flow/rxfe_top/results/ihp-sg13g2/rxfe_top/base/6_final.v``
     - ``rxfe_top``, 19,165 instances, sha256 3eca12d1ea6d
   * - partition
     - ``build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/6_final.v``
     - ``rxfe_antenna``, 54,096 instances, sha256 7890b56e1c8e, as ``u_ant0`` to ``u_ant3``
   * - standard cells
     - functions of the kit's ``sg13g2_stdcell_typ_1p20V_25C.lib``, written out by Yosys
     - zero delay
   * - clock gate
     - ``tb/scan/sg13g2_slgcp_1.v``
     - the Liberty gives no function for it
   * - SRAMs
     - the kit's ``RM_IHPSG13_1P_64x64_c2_bm_bist.v``, ``RM_IHPSG13_1P_512x64_c2_bm_bist.v`` and
       ``RM_IHPSG13_1P_core_behavioral_bm_bist.v``
     - ``FUNCTIONAL``, no timing

The script checks that each netlist defines its one module, that the top
holds exactly ``u_ant0`` to ``u_ant3`` and no SRAM, that every other instance
is a kit cell, and that the partition holds one even and one odd 64x64 and one
512x64 (``\u_even_sram.u_macro``, ``\u_odd_sram.u_macro``,
``\u_reorder_sram.u_macro``). The simulator is Verilator 5.046, two-state,
with random initial values (seed 7). We took the cell models and options of
the scan bench, with the C++ at ``-O2`` and two build jobs. Verilator settles
the clock trees and gated clocks in the edge's own time step before any
register changes, so neither the SRAM outputs nor the clock tree needed a
delay.

TAP sequence
------------

``rxfe_top`` has only the user register's side of the chip TAP
(``tap_sel``, ``tap_capture``, ``tap_shift``, ``tap_update``, ``tap_tdi``,
``tap_tdo``). The controller and the instruction register belong to the chip,
so the bench puts one of its own in front (``tb/bist_gate/chip_tap.sv``). It
follows the state diagram of IEEE 1149.1 (Testing Digital Systems II,
Lecture 4: External Scan Techniques IEEE 1149.1: JTAG, the slides on the TAP
controller) and has a 4-bit instruction register, BYPASS as all ones and the
user instruction as ``1000``. The chip's own codes are not defined in this
repository, so these two are the bench's. The bench drives only ``clk``,
``pclk``, ``tck``, the three resets, TMS and TDI, and reads TDO. The antenna
streams, APB and scan stay idle, with ``gsm_tready`` high and ``test_mode``
low. TMS and TDI change after the falling TCK edge and TDO is taken at the
rising edge. The controller's decodes change 1 ns after the rising edge, as
a register's would, because a zero-delay decode would race the netlist's TCK
tree.

The data register is 16 bits, shifted from bit 0, as ``doc/interface.rst``
gives it: bit 0 ``ack`` (``start`` at Update-DR), bit 1 ``done``, bit 2
``busy``, bit 3 ``core_in_reset`` and bits 15:4 ``fail[11:0]``, where fail
bit 3a, 3a + 1 and 3a + 2 are the even, odd and reorder SRAM of antenna a. A
DR scan takes 21 TCK cycles (2.1 us, about 247 ``clk`` cycles).

====  ====================================================  =======================================
Step  TAP action                                            Expected
====  ====================================================  =======================================
1     power-on reset of all three domains, pulsed twice
2     TMS high for five TCK cycles, then low                Run-Test/Idle
3     IR scan of ``1000``                                   Capture-IR reads ``0001``
4     DR scan shifting 0x0000                               status 0x0000
5     DR scan shifting 0x0001                               Update-DR with ``start`` = 1
6     DR scans shifting 0x0001                              until ``ack`` and ``done`` are 1, then
                                                            ``busy`` and ``core_in_reset`` 0 and
                                                            ``fail`` as the run expects
7     DR scan shifting 0x0000, then ``rst_n`` low for 48    request low, then the core reset
      ``clk`` cycles
8     DR scan shifting 0x0000                               status 0x0000, ``mbist_done`` low at
                                                            every partition
====  ====================================================  =======================================

Steps 5 to 7 are the BIST sequence of the specification. The bench also
watches the partitions' ``mbist_start`` and ``mbist_done`` pins, only to count
cycles. Every partition must get exactly one start, all in the same cycle.

Results
-------

The fault is a ``force`` in the bench on ``A_DOUT[37]`` of
``u_ant2.\u_odd_sram.u_macro``, stuck at 1 from time 0. Neither netlist nor
model is touched.

=========================================  ==========================  ==========================
Figure                                     clean run                   fault run
=========================================  ==========================  ==========================
``mbist_start`` to ``mbist_done``          5,134 cycles, all four      5,134 cycles, all four
done seen through the TAP                  poll 22, captured 5,218     poll 22, captured 5,218
                                           cycles after Update-DR      cycles after Update-DR
status at done                             0x0003                      0x0803
fail bits (expected)                       0x000 (0x000)               0x080 (0x080), u_ant2 odd
status after the core reset                0x0000                      0x0000
simulated                                  7,117 ``clk`` cycles        7,117 ``clk`` cycles
=========================================  ==========================  ==========================

The 5,134 cycles match the specification's estimate of about 5,130 for the
512x64's 5,120 accesses. The model builds in 3 to 3.5 minutes (one of
conversion, the rest C++) and each run takes 0.2 s, so the target takes about
as long as the build, and about a second when neither the netlists nor the
bench have changed. The faulted run ends with these lines::

    poll 22 at cycle  6201: 0x0803 (ack 1, done 1, busy 0, core_in_reset 0, fail 0x080)
    u_ant2: mbist_start at cycle 986, mbist_done at cycle 6120, 5134 cycles, 1 start pulses, mbist_fail 010
    fail bits 0x080, expected 0x080, done 1
    status after the core reset 0x0000 (ack 0, done 0, busy 0, core_in_reset 0, fail 0x000)
    BIST_GATE PASS

``make bist-gate-bad`` runs the faulted model against the clean expectation.
The bench then ends with ``BIST_GATE FAIL 1 errors, the first: fail bits
0x080, expected 0x000``, and the target passes only on that failure. We also
tried the fault once on ``u_ant0``'s 512x64 (``A_DOUT[0]`` stuck at 0) and on
``u_ant3``'s even 64x64 (``A_DOUT[63]`` stuck at 0) through
``BIST_GATE_FAULT``, which gave 0x004 and 0x200, each its own bit alone.

Not covered
-----------

The simulation has no delays and no SDF, so the at-speed margins of the
``mbist`` mode rest on static timing alone, and the SRAM models ran without
their timing checks. It is two-state, so it shows no unknown values. The fault
is a stuck output bit. The kit's model has no cell, address or coupling
faults, and a stuck BIST write enable would not show either (see the mutants
in ``tb/README.rst``). BIST started in mid-traffic, the hold and ``DROPPED``
were not run here, since the inputs stay idle, and ``BIST_FAIL`` was not read
over APB. Those are covered on RTL by the top bench's ``bist`` run. Only one
seed and one ``tck`` phase were run, and the chip TAP's instruction codes are
the bench's own.
