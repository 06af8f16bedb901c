Placement after pipelining
==========================

Run: ``make place-antenna check-floorplan check-floorplan-bad early`` in a
clean clone of commit f44ba74 on 2026-12-22, 8 threads, core 1,710 x 1,140 um,
``CARRIERS`` = 3. Synthesis 68 s, floorplan 21 s, global placement 67 s,
detailed placement 71 s.

==========================  ===============  ===================
Figure                      first placement  this run
==========================  ===============  ===================
core (um)                   1,470 x 980      1,710 x 1,140
cells (no buffers, ties)    42,708           44,961
flops                       5,531            6,984
cell area at synthesis      641,312 um2      714,966 um2
placed utilization          69.9%            56.4%
WNS, slow, func             -4.935 ns        -0.295 ns
TNS                         -4,222 ns        -0.955 ns
fast hold (no tree)         -0.292 ns        -0.287 ns
==========================  ===============  ===================

The tool's lines (``build/flow/rxfe_antenna/timing.txt``)::

    wns -0.295
    tns -0.955
    -0.295   3  28  u_lms -> u_lms     u_lms.g_operand[1].b[21] -> u_lms.operand[264]
    -0.176   3   2  u_reorder -> port  u_reorder.pair_data[1] -> scan_out[0]

The partition meets the placement bar of -0.43 ns. What is left is one LMS
operand path of 28 levels, which the timing repair after the clock tree is
expected to take, and the scan output of chain 0, whose last flop lies in the
reorder band away from its pin. A clock tree built on an earlier database of
the same session (RTL of about 22:50, not this commit) read WNS -0.045 ns and
fast hold +0.050 ns after repair, with 307 hold buffers; that run is not
repeated here.

The floorplan check passed every item: utilization 56.4% (allowed 50 to 58%),
the SRAM column on the west edge in the planned order and orientations with
no cell inside the 10 um halos, inputs north and outputs south, 8 chains of
873 flops with none left out, signals on Metal2 to TopMetal1 and the grid on
Metal1, Metal5 and TopMetal1 with Metal5 over all three SRAMs. On the broken
copy (the odd 64x64 turned to R0) it failed with
``FAIL sram odd pins: u_odd_sram.u_macro R0, pins south, plan north``.

The hold figure is before the clock tree and any repair, and is not judged
here. Nothing was routed.
