Closure of both levels
======================

Runs of 2026-12-24 that took the partition and the top from the landing
before (``runs/partition_route.rst``, ``runs/top_route.rst``) to the
figures in the README. Thread counts: partition 8 (first run) and 6 (second),
top 6. Each level was rebuilt from the stage that changed: the partition from
placement, the top from its clock tree.

Partition
---------

What changed, and why:

- **SRAM outputs.** Four SRAM data outputs ended at 65 to 69 fF at sign-off
  against the SRAM's 64 fF, although the repair at global routing (20%
  margin) and the ECO had passed them. Two causes, from
  ``runs/partition_growth.rst``: each output drives its unit's register and
  the BIST comparator's, which placement put up to 646 um apart, and the
  sign-off reads the kit's extraction with every capacitance scaled by 1.12
  at slow and 0.88 at fast, which the ECO and the views did not. Fixes:
  a ``sg13g2_buf_4`` next to every SRAM output pin before resizing
  (``sram_buffers.tcl``, 192 cells), and the corner scales in the ECO's
  extraction and in the views (``flow/common/rc_corners.tcl``).
- **SRAM clocks.** The tree builder balanced the SRAM clock pins with the
  registers through chains of six or seven delay buffers. With the SRAM
  clocks that late, the SRAMs' 0.38 ns input hold at fast took 506 hold
  cells. ``sram_clock.tcl`` takes those chains out after the tree: the SRAM
  clocks come 0.65 ns earlier at slow (2.68, 2.71, 2.63 ns to 1.97, 2.00,
  2.03 ns on the placement estimate), and the reorder's read path gains
  0.7 ns.
- **Metal5 over the SRAMs.** Closing it to signals was tried in the first run
  and stopped, below. The Metal4 strip over the even 64x64's north edge moved
  from the ECO into the routing stage.

Runs:

==========================  ==================================  ==================================
Stage                       First run (Metal5 closed)           Second run (Metal5 open, SRAM
                                                                clock chains out)
==========================  ==================================  ==================================
placement                   192 SRAM output buffers             the first run's placement
clock tree and repair       632 hold buffers, WNS -0.230 ns     327 hold buffers, WNS -0.153 ns
global routing              no overflow, 3.477 m,               no overflow, 3.451 m,
                            clk slack -0.003 ns                 clk slack -0.100 ns
detailed routing            stopped at the 13th iteration with  2,351 s, 0 violations at the 47th
                            200 violations (TopMetal1 spacing   iteration, then antenna rounds to
                            106, TopMetal1 shorts 59, Metal4    0
                            27)
ECO                         not run                             before: setup -0.164 ns, fast hold
                                                                -0.025 ns, 17 slew pins; after:
                                                                0 router and antenna violations
==========================  ==================================  ==================================

With Metal5 closed, detailed routing fell behind from its third iteration
(273 violations against 192 with it open) and was still at 200 when it was
stopped, almost all on TopMetal1, which then carries every jog of the nets
that cross the column. Closing Metal5 moved the problem rather than removing
it. The second run, with Metal5 open and the Metal4 strip in the routing
stage, ended detailed routing with no violation on its own, where the run
before had ended at 9 and needed the ECO to route them again.

Cells of the second run (``scripts/cell_growth.py``), against the landing
before: 53,858 counted cells and 983,944 um2 in ``6_final`` (54,120 and
988,739 um2), hold cells 465 (768), clock delay buffers 95 (116), SRAM
output buffers 192 (none), ECO driver buffers 34 (24), antenna diodes 31
(27). The clock tree's 2,377 ``sg13g2_buf_16`` (107,821 um2) remain the
largest item of growth; a buffer list with smaller buffers is the next step
there and was not run.

Top clock tree
--------------

The top's registers saw ``clk`` 0.7 to 1.0 ns after the partitions' flops
(slow, flat reading), which set the hold misses at the partition outputs,
the port skew at the LTE output registers and most of the flat hold figure.
The partition's view carries its insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk``, and the tree builder uses it: it put
chains of up to 44 ``sg13g2_buf_16`` delay buffers in front of the top's
register tree and clock gates to match it. The chains were too long because
the builder estimates clock wires with the platform's clock RC, close to
Metal2's. On the routed top that estimate put the partitions' pins at 3.55
to 3.61 ns, where the extraction read 2.44 to 2.83 ns:

=============================  ========================  ==========================
Clock wire RC                  Partition pins (ns)       Top registers, mean (ns)
=============================  ========================  ==========================
platform default               3.55 to 3.61              5.94
Metal3                         3.38 to 3.45              5.92
Metal4                         2.64 to 2.89              5.63
Metal5                         2.16 to 2.44              5.26
extracted (sign-off SPEF)      2.44 to 2.83              5.69
=============================  ========================  ==========================

The tree is now designed to one target: every register on ``clk`` at the
mean insertion of the partitions' registers, which is each partition pin's
arrival plus the partition's mean insertion (2.21 ns at slow, written with
its views). ``clock_wire.tcl`` gives the tree builder Metal4's RC, and
``clock_balance.tcl`` cuts the delay chains to the target after the tree
(placement estimate) and again in the ECO (extraction). In the final top's
ECO it read::

    clock before balancing: partition pins 2.312 2.281 2.508 2.500 ns, partition flops 4.611 ns,
      top registers 5.062 ns mean (4.805 to 5.237, 2688), 176 delay buffers
    partition chain at u_ant2: 2 of 5 buffers out (0.227 ns late)
    partition chain at u_ant1: 2 of 5 buffers out (0.218 ns late)
    register chain delaybuf_88_clk (depth 0, 952 registers): 6 of 25 buffers out (0.597 ns late)
    ...
    clock after balancing: partition pins 2.312 2.281 2.287 2.282 ns, partition flops 4.502 ns,
      top registers 4.511 ns mean (4.193 to 4.697, 2688), 144 delay buffers

Insertion by group at slow, on the sign-off extraction
(``scripts/clock_groups.tcl``; the partitions' registers taken at their pin
plus 2.195 ns before and 2.211 ns after, the mean from each view's run):

==============================  ===========================  ===========================
Group                           Landed top before (ns)       Final top (ns)
==============================  ===========================  ===========================
top registers, not at ports     5.895 (5.210 to 6.459)       4.534 (4.256 to 4.700)
port registers                  5.692 (5.195 to 6.230)       4.397 (4.208 to 4.559)
u_ant0 pin, registers           2.477, 4.672                 2.293, 4.504
u_ant1 pin, registers           2.796, 4.991                 2.313, 4.525
u_ant2 pin, registers           2.829, 5.024                 2.321, 4.533
u_ant3 pin, registers           2.435, 4.630                 2.324, 4.535
delay buffers                   240                          151
clock buffers                   892                          892
deepest sink, cells from port   56                           39
==============================  ===========================  ===========================

At the fast corner the final top's registers sit at 2.024 ns (port
registers 1.982 ns) and the partitions' at 2.054 to 2.123 ns. The top's
path is mostly wire and ``sg13g2_buf_16``, the partitions' mostly small
leaf buffers, and the two scale differently between corners, so a tree
balanced at slow leaves the top's registers up to 0.19 ns early at fast
(flat reading, below).

Top runs
--------

The first balanced top (from the tree, 6 threads) routed in 1,288 s with no
violation and no antenna violation, and its ECO was run on the partition of
the landing before, as a check of the clock design ahead of the new
partition. The sign-off's timing groups on it (``--only
slack,clocks,electrical,antenna,parasitics``): clk port skew 0.244 ns at
slow (was 0.657 ns), hold met at every corner, electrical and antenna met,
and setup -0.185 ns on 53 endpoints in the GSM power accumulators. The ECO's
repair had closed that path to +0.013 ns on its own estimate of the rerouted
nets, so the top's ECO now repairs setup to 0.2 ns. The final top is the same
routed top, moved onto the second partition's views and taken through the
ECO again.

==========================  ================================  ================================
Stage                       First balanced top (partition     Final top (second partition)
                            of the landing before)
==========================  ================================  ================================
clock tree                  210 delay buffers, cut to 176;    the same routed top
                            after repair WNS -0.033 ns
global routing              486 s, no overflow
detailed routing            1,288 s, 0 violations, 0 antenna
ECO                         before: -1.418 ns, 87 slew and    before: -1.418 ns, 101 slew and
                            18 capacitance pins; chains 176   18 capacitance pins; chains 176
                            to 151; after: -0.185 ns          to 144; after: -0.034 ns
second ECO pass             (not yet in the flow)             571 s, 80 nets routed again;
                                                              after: +0.045 ns, fast hold
                                                              +0.018 ns
third ECO pass              (not yet in the flow)             80 output ports delayed, 160 nets
                                                              routed again; after: +0.045 ns,
                                                              fast hold +0.052 ns
sign-off                    timing groups: setup -0.185 ns    whole run (-j 8, 54 minutes, the
                            (53 endpoints), port skew         kit's extra DRC rules): SIGNOFF
                            0.244 ns, hold met                PASS, 30 checks; setup +0.045 ns,
                                                              hold +0.052 ns, clk port skew
                                                              0.303 ns, 120.0 mW, drop 0.908%
==========================  ================================  ================================

A third pass, added after the flat reading below, gives the output ports
that have under 0.2 ns of hold at the fast corner a ``sg13g2_dlygate4sd1_1``
ahead of their port buffer: 80 of the ``lte_tdata`` ports, which had 0.084
to 0.2 ns. It kept setup at +0.045 ns and raised fast hold to +0.052 ns on
its own extraction, with 160 nets routed again and no antenna violation.

The first ECO pass on the final top again ended below zero (-0.034 ns on
four endpoints), although its repair had read +0.208 ns against its 0.2 ns
target: the cut clock nets and the rerouted nets are timed on placement
estimates in that session. The second pass reads a fresh extraction of
everything, and its repair (to 0.1 ns) and reroute of 80 nets closed it.

GSM power accumulators
----------------------

The path runs from the one-hot ``energy_select`` register through its fanout
buffers, the twelve-way read of the accumulators and a 47-bit add back into
the selected accumulator, 7.8 ns of logic at slow. Before the clock work the
launch register sat 1.05 ns after the capturing accumulators (6.22 against
5.17 ns), since the ungated registers came through the 44-buffer chain and
the gated accumulators did not. With the tree balanced the difference fell to
0.30 ns. The path needs no extra register stage: it closes on placement and
repair once the clock no longer takes a nanosecond of it, so the RTL is
unchanged.

Not run or still open
---------------------

Flat timing read the sign-off's netlists and SPEF of both levels after the
second pass (``make flat-timing``, 3 sessions a time, one thread each). It
passed setup everywhere (+0.045 ns at slow) and every register-to-register
hold, but missed hold by 0.032 ns at fast in every mode on the ``lte_tdata``
output ports, whose hold the top's own run put at +0.088 ns. Read flat, the
port budgets count from the register nearest the mean clock arrival over
every register, the partitions' included, which at fast sit 0.10 to 0.19 ns
after the top's (a tree balanced at slow, whose two halves scale differently
between corners). The third pass answers it at the ports. After it, flat
timing passes in every mode at both corners:

=========  ===========================  ===========================
Mode       slow: setup, hold (ns)        fast: setup, hold (ns)
=========  ===========================  ===========================
func       +0.045, +0.134               +2.662, +0.026
shift      +1.390, +0.134               +5.646, +0.026
mbist      +0.045, +0.134               +2.662, +0.026
=========  ===========================  ===========================

Clock insertion by level in that reading (slow, mean of early and late
arrival): the top's registers 4.310 ns, the partitions' 4.450 to 4.524 ns, a
spread of 0.21 ns where it was 0.99 ns.

The current-density check (``make irem-top``) on the final top passes the
drop (1.192% and 1.123% with the partition's) but not one Metal1 rail in the
north corridor, which carries 0.310 mA at 1.25 times peak power against
0.308 mA. The same rail was at 97.0% before the closure runs; the clock leaf
buffer ``clkbuf_leaf_0_clk`` and nine wire buffers stand on it. It needs
more via stacks or a strap in the corridor, or those cells set apart, and
stays open.

Not run: the density rules at both levels; a buffer list with smaller leaf
buffers for the partition's tree (the largest item of its cell growth); a
``make signoff`` from a clean checkout of the final commit.
