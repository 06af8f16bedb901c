Partition fences at placement
=============================

The partition's worst routed paths join CIC and filterbank cells on both
sides of the even 64x64, and global routing takes many of those nets round
the east end of the SRAM column. ``flow/rxfe_antenna/fences.tcl`` keeps each
unit in the band that the floorplan gives it. It labels every cell with a
unit (flops by name, other cells by the majority of their labelled
neighbours, over signal nets of at most 40 pins that are not clocks, resets
or scan), and fences the reorder, the filterbank and the front end (I/Q
input, NCO and mixer, CIC) into their bands at 62% density. The filterbank
(207,000 um2 of cells against a 204,000 um2 band) and the front end do not
fit their bands, so both fences reach into the east column. This record is
the placement experiment that came first. The script has since gone into the
flow, and the partition's fenced run through routing, ECO and sign-off is
recorded in ``runs/partition_route.rst``.

Run: placement only, on a copy of the partition's floorplan database in a
build folder of its own, 4 threads, with the script at
``PRE_GLOBAL_PLACE_SKIP_IO_TCL`` (fences made) and ``PRE_RESIZE_TCL``
(fences dropped). With the fences kept through resizing, the legalizer
pushed the 4,803 repair buffers out of them (up to 429 um, HPWL +30%), so
they are dropped once global placement has put the units in their bands.

=============================================  ==================  ==================
Figure                                         unfenced            fenced
=============================================  ==================  ==================
nets across the 512x64 / odd / even 64x64      0 / 65 / 186        0 / 36 / 92
CIC flops north / south of the even 64x64      1,954 / 366         2,320 / 0
filterbank flops north / south of it           315 / 1,231         0 / 1,546
HPWL of all signal nets                        1.922 m             1.853 m
legalizer's largest move                       200 um              49 um
global route wirelength, overflow              3.167 m, 0          3.029 m, 0
nets of 2 to 20 pins routed 500 um over HPWL   31                  4
register paths, global-route parasitics        -0.213 ns (LMS)     -1.131 ns (NCO)
=============================================  ==================  ==================

The fences halve the nets across the even 64x64 and remove most long
detours. Register-to-register timing before repair is worse, on the NCO's
``slot_carrier`` broadcast (a ``nand2_1`` driving 85 fF through fanout
buffers), which a sizing-only repair closes to -0.15 ns, as on the present
placement. This experiment stopped at placement, and its ``shift`` and
``mbist`` checks were not run; the fenced run of the flow passed them. The
floorplan check passes on the fenced placement (halos, 8 chains of 873 flops,
grid).
