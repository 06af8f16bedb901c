Release run
===========

Runs of 2026-12-24 that took the design from the closure landing to
release 1.0. Thread counts are the pinned ones: partition 8 to placement
and 6 after, top 6; sign-off runs ``-j 8``.

Top grid and clock fanout
-------------------------

The closure's one open item was a Metal1 rail of the top over its current
limit (``runs/ir_em.rst``). The top's TopMetal1 straps went from 4.0 um at
25.2 um to 2.0 um at 12.6 um, after a grid trial on the closure database had
put that rail at 75.0% (``runs/ir_em.rst``, "Top grid at half the TopMetal1
pitch"). A top with the new grid has to be built from its floorplan, so two
previews of the top were built in the work tree on the closure partition,
whose database the release run reproduces bit for bit (below), while the
release run went on.

====================  ==================================  ==================================
Stage                 Preview 1 (new grid)                Preview 2 (new grid, clock fanout
                                                          split)
====================  ==================================  ==================================
clock tree            90 s                                67 s; after the tree WNS -0.147 ns,
                                                          fast hold -0.672 ns before repair
global routing        1,270 s, no overflow                997 s, no overflow; repair WNS
                                                          -0.024 ns, 39 diodes
detailed routing      1,428 s, 0 violations               1,205 s, 0 violations
ECO pass 1            941 s; -0.207 ns, fast hold         772 s; -0.216 ns, fast hold
                      +0.003 ns, 1 capacitance pin        +0.038 ns, 0 slew or capacitance
ECO pass 2            565 s; +0.046 ns, hold +0.056 ns    578 s; -0.085 ns, hold +0.051 ns
ECO pass 3            547 s; +0.047 ns, hold +0.056 ns    327 s; 39 output ports delayed;
                                                          +0.013 ns, hold +0.051 ns
sign-off, timing      slack, clocks, power, antenna and   slack, clocks, electrical, power,
groups (``--only``)   parasitics pass (setup +0.047 ns,   antenna and parasitics pass (setup
                      hold +0.057 ns, 120.55 mW);         +0.013 ns, hold +0.051 ns,
                      electrical FAILS: fanout 16 at      120.47 mW)
                      ``clkbuf_0_u_gsm_merge.u_power.
                      square_clk`` (at most 8), every
                      mode and corner
own checks            not run                             ``irem-top`` passes (worst Metal1
                                                          rail 71.1%, drop 1.137% and 1.101%
                                                          with the partition's);
                                                          ``flat-timing`` passes in every
                                                          mode (setup +0.013 ns, hold
                                                          +0.026 ns, every loaded net
                                                          annotated)
====================  ==================================  ==================================

The tree builder had given the gated GSM power clock ``square_clk`` (64
registers) one root buffer driving all sixteen of its level-4 buffers.
``flow/rxfe_top/clock_fanout.tcl`` now splits any tree net over the fanout
of 8 after the tree, by position, under buffers of the driver's cell (here
two ``sg13g2_buf_16``), ahead of the clock balance.

Release run
-----------

``make -j 2 signoff`` on a clean clone of commit c238671, with ``build/`` a
link to an empty folder, started at 09:24:40 UTC and ended at 13:23 UTC
with exit code 0. Two earlier starts are not the release: the first, at
2763042, stopped in synthesis because the outer make's job server reached
the ORFS make (fixed in b9f39ee: ``-j 1`` for every ORFS make and for the
own checks); the second, at b9f39ee, was stopped at 09:24 in the top's global
routing once preview 1 had shown the fanout miss. Its partition was already
routed and equal to the closure's.

Stage times (seconds, from ``build/flow/*/times.txt``):

==============  ==========  ==========
Stage           Partition   Top
==============  ==========  ==========
synthesis       43          67
floorplan       11          7
placement       83          144
clock tree      77          73
global route    265         1,384
detailed route  1,951       2,489
ECO             1,782       1,510, 628, 333 (three passes)
final and GDS   104         69
==============  ==========  ==========

The partition's routed and final databases are bit for bit those of the
closure run (``5_2_route.odb`` and ``6_final.odb`` have equal SHA-256), so
its figures are the closure's. The top's ECO logs equal preview 2's line for
line, and so do its sign-off figures.

Results:

::

    SIGNOFF PASS rxfe_antenna: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rxfe_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    PASS flat func slow: setup WNS 0.013 TNS 0.000, hold WNS 0.134 TNS 0.000, unannotated loaded nets 0
    PASS flat func fast: setup WNS 2.791 TNS 0.000, hold WNS 0.026 TNS 0.000, unannotated loaded nets 0
    PASS flat shift slow: setup WNS 1.373 TNS 0.000, hold WNS 0.134 TNS 0.000, unannotated loaded nets 0
    PASS flat shift fast: setup WNS 5.781 TNS 0.000, hold WNS 0.026 TNS 0.000, unannotated loaded nets 0
    PASS flat mbist slow: setup WNS 0.013 TNS 0.000, hold WNS 0.134 TNS 0.000, unannotated loaded nets 0
    PASS flat mbist fast: setup WNS 2.791 TNS 0.000, hold WNS 0.026 TNS 0.000, unannotated loaded nets 0
    Metal1     VDD         0.2190         0.3080   71.1%  PASS    (3555.45, 1425.06), 0.44 um wide
    IR EM PASS rxfe_antenna
    IR EM PASS rxfe_top
    scan: 9 passed, 0 failed      (partition: 8 chains and coverage)
    scan: 39 passed, 0 failed     (top: 38 chains and coverage)
    FOURSTATE PASS rxfe_top: no unknown value on 13 outputs
    bist-gate: 2 passed, 0 failed in 193 s

Top figures of the run: setup +0.013 ns at slow (``func`` and ``mbist``),
hold +0.051 ns at fast, ``clk`` insertion means 4.587 / 2.964 / 2.070 ns
at slow / typical / fast, port skew 0.374 ns at slow (at most 0.5), 19,962
cells (385,074 um2), 120.5 mW, drop 0.864% on VDD and 0.820% on VSS at the
workload, 0 DRC markers with the kit's main and extra rules (3,727 s in
preview 2's whole run), LVS clean. Flat insertion at slow: top registers
4.587 ns, partitions 4.718 to 4.838 ns.

The ``lock`` check was not applicable in either run, because the clone stood
outside the folder that holds the specification's lock. ``signoff lock`` in
the work tree at c238671 passes (0 of 2 locked files missing or changed).

Preview 2's own whole top run (``--out build/signoff/preview2-whole``,
without ``--record``) passed 30 checks and failed ``record`` only, because it
compared its figures with the closure's recorded ones (excepted endpoints
6,012 against 6,016).

After the run, ``make handoff``, ``make handoff-bad`` and ``make image-top
image-antenna`` ran in the same clone on the release databases (14:05 to
14:09 UTC). The hand-off check ended ``handoff check: 0 failed`` (LEF pins,
netlist ports and Liberty pins of the partition agree by name and direction,
the top's LEF outline equals its die, and the partition's views in the
hand-off are those that the top used), and ``handoff-bad`` caught both
broken LEFs. The top's ``.clock`` views give ``clk`` at its registers a mean
of 4.3601 ns at slow and 1.9985 ns at fast, measured by the view writer on
its own extraction (the sign-off's slow reading is 4.587 ns).
