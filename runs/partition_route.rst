Partition to GDS
================

Fenced run
----------

Run: ``make final-antenna abstract-antenna`` from synthesis on a new build
folder on 2026-12-23, 8 threads, with the placement fences of
``flow/rxfe_antenna/fences.tcl`` in the flow (``runs/partition_fences.rst``),
then ``make eco-antenna`` and the final stage again. Nothing else changed
against the second routed run. The fences put 788 cells of the reorder,
12,609 of the filterbank and 17,540 of the front end into their bands, and
the cells outside them fill their rows to 39%.

==============================  ==================  ==================
Figure                          second run          fenced run
==============================  ==================  ==================
setup after the tree            not kept            -0.286 ns
(placement parasitics)
WNS at global route, repaired   -1.087 -> -0.139    -0.419 -> +0.001 ns
global routing                  710 s               379 s
detailed routing                5,102 s, 0 left     6,253 s, 9 left
setup, slow (sign-off)          -2.482 ns           -0.043 ns, only at
                                                    ``scan_out[0]``; every
                                                    register path met
hold, fast (sign-off)           -0.092 ns           -0.011 ns (7 endpoints,
                                                    cfg_wdata inputs)
clock pin slew                  518 ps (47 pins)    met
slew pins over, slow            31                  20
capacitance pins over, slow     9                   21 (SRAM data outputs)
kit DRC markers                 1 (M2.b)            0
clock insertion, slow           not kept            2.40 ns (skew 0.38 ns)
wire length                     2.706 m             2.488 m
placed cells, utilization       54,299, 64.0%       54,008, 63.6%
router violations at sign-off   0                   3 (2 Metal4 spacing,
                                                    1 Metal5 short to VSS)
==============================  ==================  ==================

The fenced units no longer straddle the even 64x64, and the detoured
nets behind the second run's -2.482 ns are gone. Detailed routing took longer,
because the nets that still cross the even 64x64 do so over it now. Its first
pass (3,625 s) ended with six violations, and two antenna rounds brought the
antenna count to 0 but left nine: Metal4 landings 0.175 um from the SRAM's
Metal4 shapes at its north edge (spacing 0.21 um), which has no signal pins,
and two Metal5 wires over the SRAM shorted to a VSS strap.

::

    violation type: Metal Spacing
        srcs: net:cic_slot\[2\] inst:u_even_sram.u_macro
        bbox = (392.0550, 775.0000) - (392.2650, 775.1750) on Layer Metal4
    violation type: Short
        srcs: net:cic_slot\[3\] net:VSS
        bbox = (363.8800, 715.5100) - (364.0800, 717.1100) on Layer Metal5

The whole ``signoff run signoff/rxfe_antenna.toml --record`` (-j 7, 23
minutes) on this routed database passed 24 checks. It failed routing (the
router's check) and drc, where only the stale pending row failed (the kit's
deck found nothing), and left lvs (the short), slack and electrical open.

ECO
~~~

``make eco-antenna`` (1,503 s) routed the six nets in the router's report
again with a 0.3 um Metal4 keep-out over the even 64x64's north edge
(``flow/rxfe_antenna/sram_keepout.tcl``). It split the one clock buffer over
the fanout limit (``clknet_0_u_mbist.g_check[2].u_word_gate.gclk``, 16 sinks)
with a copy next to the eastern half, buffered 24 weak drivers, inserted 24
buffers for capacitance and slew and 15 for hold, and routed 197 nets again.
Clock drivers no longer move, since the fenced tree meets the clock slew
limit. The incremental detailed route took 1,002 s and ended with no
violation, and one antenna round (16 diodes, 417 s) left none.

==============================  ==================  ==================
Figure (sign-off)               before the ECO      after the ECO
==============================  ==================  ==================
setup, worst of all modes       -0.043 ns           +0.039 ns
hold, worst of all modes        -0.011 ns           +0.029 ns
slew pins over                  20                  0
capacitance pins over           21                  4 (SRAM A_DOUT, up to
                                                    69.49 fF against 64)
fanout over 8                   1                   0
router violations               3                   0
==============================  ==================  ==================

The whole ``signoff run signoff/rxfe_antenna.toml --record`` (-j 7, 35
minutes, most of it the DRC deck) on the final database after the ECO
passed 28 checks, drc and lvs among them, and ended OPEN on electrical
alone. Its figures are in ``runs/signoff.csv``.

::

    OPEN  electrical   25 of 28 items passed, 148 s
      fail capacitance/func/slow_1p08V_125C: 4 pins over; worst
        u_reorder_sram.u_macro/A_DOUT[50] 69.49 fF (at most 64),
        u_even_sram.u_macro/A_DOUT[2] 66.22 fF (at most 64)
    PASS  drc          3 of 3 items passed, 2117 s
    SIGNOFF OPEN rxfe_antenna (not signed off): 28 passed; open: electrical

The four data outputs over the limit were within the ECO's own count after
routing. The kit's deck ran its extra rules, but not the density rules.

A second ECO with a 30% capacitance margin, run from the same routed
database for those four outputs, buffered 52 nets instead of 32 and routed
237 again. Its detailed route (1,986 s) and the first antenna round both
ended on one Metal5 short to VSS over the even 64x64, of the kind that the
routing stage had left (``_080156_`` at 316.0, 715.5 um), so it was stopped,
and the landed partition is the first ECO's, with the 20% margin. Wires that
cross the even 64x64 still drop to Metal5 over its south VSS strap; closing
Metal5 over the SRAMs to signals (they need only TopMetal1 to cross) would
remove that kind of short at the routing stage.

ECO on the second routed run
----------------------------

Run: ``make eco-antenna`` (``flow/common/eco.tcl``) on 2026-12-23 on the
second run's routed database, 8 threads, twice with the same script. The
landed layout is still the second run's; neither attempt wrote a database
for the final stage.

The script gained three steps against the one tried on the first run. Clock
drivers whose sinks see over 0.15 ns move to the centre of their sinks: the
tree builder had put leaf buffers over the even 64x64, and legalization
left them at the edge of its halo (y 691.7 to 695.5 or 786.2 um), up to
180 um from their flops. A driver with over 0.5 ns of slew on a path with
less than 0.3 ns of slack, or over 1.8 ns anywhere, gets a buffer next to its
pin, because the repair sees a changed net only through its placement
estimate and had left the worst one alone:

::

     1    0.283    3.605    2.696   11.387 ^ _101295_/Y (sg13g2_xnor2_1)
                   3.615    0.168   11.555 ^ u_cic.g_pipe[3].data[25]$_DFF_PN0_/D
                                    -1.796   slack (VIOLATED)

``_079387_`` is routed again for the M2.b marker: its Via1 and Via2 at one
pin are stacked 20 nm apart, which leaves a Metal2 step that the deck reads
as a notch and the router does not.

==============================  ====================================
Step                            Result
==============================  ====================================
extracted, before               setup -1.796 ns (slow), hold -0.109 ns
                                (fast, 34 endpoints), 17 slew pins
clock drivers moved             23 (15 of the CIC and filterbank gated
                                clocks, 6 of the register tree, 2 GSM
                                output clock gates)
weak drivers buffered           39 (``_101295_`` among them)
repair                          15 buffers for slew, 8 for setup,
                                4 for hold; 541 nets routed again
detailed routing                1,601 s, then antenna rounds of
                                1,384 s (10 violations) and 607 s (1)
result                          stopped: 8 nets without wires
==============================  ====================================

The eight open nets were the inputs of eight of the new buffers (driver to
buffer). The buffers went in before the incremental global route began, so
those nets never got guides, and the router left them open; the other 31
were changed again by the repair and were routed. A second session on the
saved database could not route them either. The incremental route now
starts ahead of every edit. That version was started at landing and has not
finished, so the ECO's effect on sign-off is not known yet.

The repair's figures in the log (-0.730 ns after setup repair) are not the
routed result: after ``insert_buffer`` the driver's side kept the old net's
extracted load (283 fF), so the repair still saw the slow edge before the
new buffer. With the estimates switched on ahead of the edits, that net is
estimated again.

Second routed run
-----------------

Run: ``make route-antenna abstract-antenna`` on 2026-12-23 from the clock-tree
database of the first run (synthesis, placement and tree unchanged), 8
threads. Two changes went in, both aimed at the first run's -9.5 ns:
global routing may use Metal5 and TopMetal1 over the SRAMs, and it repairs
slew, capacitance, setup and hold on its own parasitics
(``SKIP_INCREMENTAL_REPAIR=0``, 20% slew and capacitance margins).

==============================  ==============  ==============
Figure                          first run       second run
==============================  ==============  ==============
global routing                  808 s           710 s
WNS at global route, repaired   not repaired    -1.087 -> -0.139 ns
hold at global route            not repaired    181 buffers, +0.05 ns
detailed routing                4,288 s         5,102 s
router violations               0               0
setup, slow (sign-off)          -9.360 ns       -2.482 ns (9 endpoints)
setup, typical (sign-off)       -1.694 ns       +0.579 ns
hold, fast (sign-off)           -0.355 ns       -0.092 ns (22 endpoints)
clock pin slew, typical         859 ps          518 ps (47 pins)
slew pins over, slow            130             31
DRC markers                     0               1 (M2.b)
placed cells, utilization       53,999, 63.7%   54,299, 64.0%
==============================  ==============  ==============

Detailed routing took 29 minutes for its first pass and then five antenna
rounds of about 14 minutes each, which found 17, 7, 1, 1 and 1 violations.
The last net was left with its violation; sign-off's antenna check passes.
Fewer rounds and a diode by ECO would have saved most of the hour.

The remaining setup misses are the same kind of net, fewer and shorter. The
worst path ends in a 316 fF net from ``_101295_`` (at 466, 794 um, north of
the even 64x64) to ``u_cic.g_pipe[3].data[25]`` (539, 586 um, south of it),
which global routing still took round the east end of the SRAM column:

::

     1  316.3364    4.0290    3.0043   12.0644 ^ _101295_/Y (sg13g2_xnor2_1)
                    4.0406    0.1876   12.2520 ^ u_cic.g_pipe[3].data[25]$_DFF_PN0_/D
                                       -2.4820   slack (VIOLATED)

Over an SRAM the only vertical layer left is TopMetal1, at a 2.28 um pitch
and shared with the grid's straps, so a few columns of tiles carry every
crossing, and global routing detours the rest. Only 140 guide pieces of the
whole partition use TopMetal1. The cure is in placement: the CIC and
filterbank cells must stay in their bands, as the floorplan intends, so that
few nets need to cross. The clock slew misses are leaves of
``u_filterbank.g_multiplier[3]`` whose clock nets run the same way.

The one DRC marker is M2.b (Metal2 space 0.21 um) at (965.76, 320.63), at
the row edge under two abutting ``sg13g2_buf_16`` clock buffers of
``u_lms.sample_clk``. The router's own check reported none there.

The whole ``signoff run signoff/rxfe_antenna.toml --record`` on this
database (2026-12-23, -j 10, 41 minutes, most of it the DRC deck)
passed 25 checks and ended FAIL on drc; slack, clocks and electrical are
open in ``signoff/pending``. Its figures are in ``runs/signoff.csv``.

::

    OPEN  slack        55 of 63 items passed
      fail setup/func/slow_1p08V_125C: -2.482 ns, u_cic.g_pipe[2].data[1] to
        u_cic.g_pipe[3].data[25]; 9 of 14620 endpoints miss
      fail hold/func/fast_1p32V_m40C: -0.0918 ns, u_mbist.even_bist_men to
        u_mbist.address[3]/SCD; 22 of 14620 endpoints miss
    OPEN  clocks       12 of 15 items passed (slew 517.58 ps at typical)
    OPEN  electrical   19 of 28 items passed (31 slew pins, 9 capacitance pins)
    FAIL  drc          3 of 4 items passed (rule/M2.b: 1)
    PASS  lvs, gatesim (18), mutants (27 of 30, 19 of 20), power (28.59 mW),
          ir (0.078%), antenna, equiv, coverage and the rest

ECO script
~~~~~~~~~~

The first version of the ECO script (``make eco-antenna``) repaired slew, setup
and hold on extracted parasitics, legalizes only new and resized cells,
and routes the touched nets again. It was run once, on the first run's
routed database with 3 threads, and is not part of the landed build:

==============================  ================  ==============
Figure (extracted)              before            after
==============================  ================  ==============
setup, slow                     -7.901 ns         -3.115 ns
hold, fast                      -0.404 ns (155)   -0.006 ns (1)
hold, slow                      -0.316 ns (29)    +0.104 ns
slew / capacitance violations   87 / 23           44 / 4
router / antenna violations     not run           0 / 0
run time                                          72 minutes
==============================  ================  ==============

Extraction rewrites the routed wires in place, and the router then stops on
those at SRAM pins and ports (``DRT-1010``), so the script keeps a copy of
each wire while extracting and puts it back.

First routed run
----------------

Run: ``make final-antenna abstract-antenna`` on the RTL and scripts of the
first landing, 8 threads (4 for the ECO), 2026-12-23, in ``build/flow/rxfe_antenna``.
The run was restarted three times on what it showed.

Antenna repair at global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first global route took 5 minutes with no overflow, and then its antenna
repair ran for over 50 minutes without a line of output. A stack trace showed
the time in ``grt::RepairAntennas::checkAntennaViolations``, in an OpenMP
loop with one thread busy. The run was stopped, ``MAX_REPAIR_ANTENNAS_ITER_GRT``
set to 1, and global routing started again.

The second try stalled in the same place, and the cause was the scan enable:
``buffer_ports`` and ``repair_design`` skip a port under case analysis, and the
flow read the ``func`` constraints, which hold ``scan_en`` and ``test_mode`` at
0. ``scan_en`` was one net of about 7,000 loads (the top's debug run warned
``GRT-0281 Net scan_en has a large fanout of 2778 terminals``), which also
breaks the fanout limit of 8. The flow now reads the ``func`` constraints with
``RXFE_SCAN_FREE`` set, which leaves both ports free, so they get buffer trees
and the scan paths get hold repair. The run went back to synthesis.

With both ports free, the repair after the clock tree timed them against the
8.51 ns clock: WNS -1.545 ns, TNS -16,374 ns on ``test_mode`` to the reset pins
through the synchronizer bypass and ``scan_en`` to every ``SCE``. They change
only in test, where ``shift`` times them at 50 ns, so the flow's reading now
keeps only their hold checks (``set_false_path -setup`` inside the
``RXFE_SCAN_FREE`` branch, which sign-off never reads). The run went back to
the clock tree.

==============================  ==============  ===============  ==============
After the clock tree            scan held at 0  scan free        scan free, hold
                                                                 only
==============================  ==============  ===============  ==============
WNS, slow, placement RC         +0.071 ns       -1.545 ns        -0.142 ns
TNS                             0               -16,374 ns       -48.7 ns
fast hold                       -0.017 ns       +0.049 ns        +0.049 ns
==============================  ==============  ===============  ==============

The last column's WNS is ``rst_n`` through the bypass mux in the flow's
reading; the worst path that sign-off also sees was -0.079 ns (NCO
``slot_carrier`` to ``angle_carry``, 27 levels).

Routing
~~~~~~~

Global routing without the flow's repair took 808 s and left no overflow;
detailed routing with five rounds of antenna repair took 4,288 s and ended with
0 violations and 0 antenna violations.

Sign-off on the routed partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole ``signoff run signoff/rxfe_antenna.toml`` on this database is listed
in the README with every group. Its timing was far off:

::

    FAIL  slack        50 of 63 items passed
      setup/func/slow_1p08V_125C: -9.3595 ns, u_filterbank.g_multiplier[3].low_factor[10]
        to u_filterbank.g_multiplier[3].partial_low[21]; 23 of 14620 endpoints miss
      hold/func/fast_1p32V_m40C: -0.35464 ns, u_cic.g_comb[2].delay[87] to
        u_cic.g_comb[2].delay[27]/SCD; 132 of 14620 endpoints miss

The worst path runs through five nets of 250 to 350 fF on one-x drivers. Their
cells lie about 95 um apart in y, at y = 690 and 786 um, on either side of the
even 64x64 (placed at y = 710.6 um). Global placement spread the filterbank's
multiplier over both sides of the SRAM, and with Metal5 and TopMetal1 closed over the SRAMs (the
plan's "no signal crosses an SRAM") each such net ran round the macro's east
end, up to 1.5 mm. Placement parasitics could not see it, and the flow skipped
repair at global routing, where it would have shown.

ECO
~~~

The first ECO round (``eco.tcl``: repair on the extracted parasitics, legalize,
reroute the nets of changed cells) brought setup from -6.74 to -3.91 ns and
added 386 hold buffers, but buffering failed on the long nets (``RSZ-0075
makeBufferedNet failed``), and its detailed routing stopped on
``DRT-1010 Unsupported non-orthogonal wire`` on 29 nets whose cells the
legalizer had moved. That round is not part of the flow.

The stage that stayed in the flow (``eco_crossing.tcl``) moves no cell. It
finds the 341 nets whose pins lie on both sides of an SRAM, removes their
wires and routes them again with Metal5 and TopMetal1 open over the SRAMs,
which the macros leave free (their obstructions stop at Metal4). Detailed
routing took 27 minutes and ended with 0 violations, but it did not help:

==========================  ==============  ==============
Sign-off figure             before the ECO  after the ECO
==========================  ==============  ==============
setup, func, slow           -9.360 ns       -9.515 ns
setup, func, typical        -1.694 ns       -1.838 ns
hold, func, fast            -0.355 ns       -0.359 ns
hold endpoints, fast        132             122
slew pins over, slow        130             141
antenna violations          0               1
==========================  ==============  ==============

Net ``_013740_`` of the worst path still has 185 fF after it, so the
incremental global route did not give the nets new guides (disconnecting and
connecting the driver's pin again was meant to mark them) and detailed
routing followed the old detour. The next run has to open the SRAMs to
global routing from the start (``route.tcl``) or keep each unit in its band
with a fence, and repair at global routing; hold after routing then needs a
repair round of its own. The ECO stage stays in the flow because the landed
database was built with it.

The whole sign-off run on the database before the ECO passed lock, design,
bench, size, placement, coverage, antenna, crossings, equiv, grid,
parasitics, corners, macros, exceptions, constrained, sdc, routing, power
(28.59 mW), ir (0.074%), rtl, gatesim (18 runs), lvs, mutants (27 of 30, 19
of 20), drc (0) and goals, and failed structure (since listed under
``[[allow]]``), slack, clocks (859 ps), electrical and record. The run after
the ECO (timing and layout groups) repeats the same misses with the figures
above and one antenna violation.
