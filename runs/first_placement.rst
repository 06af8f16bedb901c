First placement of the partition
================================

Run: ``place-antenna``, run 2 at 20:50 on 2026-12-22, ORFS on 8 threads,
core 1,470 x 980 um (the plan's outline), ``CARRIERS`` = 3. Synthesis 118 s,
floorplan 48 s, global placement 111 s, detailed placement 203 s.

The placed utilization was 69.9% (751,143 um2 of cells after scan and
placement repair, and 251,081 um2 of SRAM), against 56%. The floorplan check
failed on utilization alone; pin sides, macro orientation, keep-outs, layers
and the eight chains of 691 to 692 flops passed.

Setup at the slow corner in ``func`` (placement parasitics, no timing repair)
was far off:

=========  =========  ======  ==========================================================
slack ns   endpoints  levels  path
=========  =========  ======  ==========================================================
-4.935     88         40      nco_mixer: carrier select, sine table and negation
-3.840     440        46      lms_canceller: rounding shift by 16 + step, add, saturate
-2.853     399        41      nco_mixer to cic_decimator: state select and 30-bit add
-2.589     169        46      polyphase_filterbank: transform and rounding
-1.970     849        10      rst_n to every flop (recovery) through a buffer tree
-1.840     56         44      cic_decimator: comb select and subtract
-0.549     7          18      mbist_engine hold to the reorder's SRAM address
=========  =========  ======  ==========================================================

Each of the first four stages did two jobs of a multiplier's depth in one
cycle. The partition's ``rst_n`` arrived at 50% of the period and then needed
5 ns of buffering to reach 5,500 flops.

Fixes, all in the RTL: a register between the NCO's carrier select and the
sine table; the LMS update split into product, shift-and-round and
add-and-saturate stages; the CIC state selected a cycle ahead of the adders;
the transform split; a two-stage reset synchronizer inside the partition, so
the reset tree has a whole cycle; a registered copy of the BIST hold in each
unit. The outline was enlarged to 1,710 x 1,140 um from the measured area.
