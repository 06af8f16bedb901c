Top to GDS
==========

Fourth run
----------

Run: ``make route-top final-top`` from synthesis on a new build folder on
2026-12-23 and 24, 6 threads, with the views of the fenced partition after
its ECO (``runs/partition_route.rst``). The top's scripts are those of the
third run. The placement check stopped once on the ``shift`` constraints:
``check_setup`` named the partitions' ``rst_n`` pins and the pclk and tck
core-reset synchronizers unconstrained, because ``rst_n`` has a
``set_max_delay`` and no input delay in ``shift`` since the third run. Those
paths are timed (slack +6.67 ns at ``u_ant0/rst_n``), so the check now
passes an endpoint that has a finite slack, and it still stops with the
``set_max_delay`` removed.

========================  ==================================================
Stage                     Result
========================  ==================================================
synthesis                 12,465 cells, 2,803 flops, 224,191 um2 (own logic)
after the tree            WNS -0.415 ns, fast hold +0.034 ns (placement
                          parasitics)
global routing            741 s, no overflow; repair: setup -1.136 ->
                          +0.006 ns (203 endpoints), hold -0.620 ->
                          -0.146 ns (4 buffers accepted)
detailed routing          2,047 s with one antenna round (8 violations,
                          then 0), 0 violations
final stage               84 s, GDS 13 s
========================  ==================================================

Global routing took 12 minutes against 49 in the third run. The fenced
partition's clock insertion is 2.40 ns at slow (its view), so the top's tree
no longer has to delay its own registers to match one of over 4 ns.

The sign-off command's timing groups on this database (``--only
slack,clocks,electrical``, -j 8):

::

    fail setup/func/slow_1p08V_125C: -1.2636 ns, u_gsm_merge.u_power.energy_select[5]
      to u_gsm_merge.u_power.g_accumulator[4].entry_sum[6]; 181 of 6149 endpoints miss
    fail recovery/func/slow_1p08V_125C: -0.57577 ns, u_reset_pipeline.core_stage
      to u_gsm_merge.u_power.result_sum[36]/RESET_B; 133 of 2803 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.17402 ns, u_ant2/gsm_out_data[30]
      to u_gsm_merge.g_fifo[2].u_fifo.g_entry[3].word[30]; 224 of 6093 endpoints miss
    fail port_skew/func/slow_1p08V_125C/clk: 0.60702 ns (at most 0.5),
      u_lte_interleave.lte_tdata[7] at 4.993, mean 5.6; 33 of 202 port registers over
    fail slew/func/slow_1p08V_125C: 93 pins over; worst _17293_/C 3.822 ns (at most 2.507)

Against the third run, setup improved from -1.699 to -1.264 ns and hold at
fast from -0.246 to -0.174 ns, slew pins fell from 169 to 93, and the TAP
reset synchronizer's clock slew now passes. The reset tree into the GSM power
registers now misses recovery, and the LTE output registers sit 0.6 ns ahead
of the mean clock arrival. These figures are from before the top's ECO
(below).

The whole ``signoff run signoff/rxfe_top.toml --record`` (-j 8, 15 minutes)
on this database, before the ECO, passed 26 checks and ended OPEN. The partition's whole run
passed drc and lvs, so the top's LVS and DRC took the partitions as black
boxes, and the DRC (the kit's main rules) took 555 s against 77 minutes when
it read their inside. A DRC run with the kit's extra rules as well
(``--only drc``, -j 4, on a copy of the configuration with
``extra_rules = true``) passed on the same layout in 2,565 s, so the top's
configuration now runs them.

::

    PASS  lvs          10 of 10 items passed, 549 s
      note: black boxes, not checked inside: rxfe_antenna (passed in
        build/signoff/rxfe_antenna-eco1/report.json)
    PASS  drc          3 of 3 items passed, 555 s
    OPEN  levels       0 of 1 items passed
      fail rxfe_antenna: build/signoff/rxfe_antenna-eco1/report.json says OPEN
    SIGNOFF OPEN rxfe_top (not signed off): 26 passed; open: slack, clocks,
      electrical, levels

ECO
~~~

The first ``make eco-top`` on this database was stopped by hand after its
edits began. Its clock step moved every clock driver whose sinks see over
0.15 ns to their centre, and that took in tree buffers, not only leaves:
``clkbuf_2_0_0_clk`` would have moved 943 um west and ``clkbuf_2_2_0_clk``
619 um east, which unbalances the tree. The step now moves a driver only if
all its sinks are registers or macros.

The second run (1,530 s, 10 threads) moved two leaf buffers, buffered 170
weak drivers, inserted 72 buffers for slew and fanout, repaired setup on 64
endpoints (37 cells sized up) and hold with 79 buffers, and routed 977 nets
again. The detailed route took 1,222 s and ended with no violation; its one
antenna round put in 62 diodes for 29 violations and left 4.

==============================  ==================  ==================
Figure (sign-off)               before the ECO      after the ECO
==============================  ==================  ==================
setup, slow                     -1.264 ns (181)     -0.469 ns (73)
recovery, slow                  -0.576 ns (133)     met
hold, slow / typical / fast     -0.332 / -0.205 /   -0.080 / -0.028 /
                                -0.174 ns           -0.072 ns
output hold                     -0.452 ns           met
clk port skew                   0.607 ns            0.657 ns
slew and capacitance pins       93 and 23           0 and 0
antenna nets                    0                   4
==============================  ==================  ==================

The whole ``signoff run signoff/rxfe_top.toml --record`` (-j 10, main DRC
rules) on the top after its ECO passed 26 checks, electrical among them, and
ended OPEN on antenna, slack, clocks and levels. Its figures are in
``runs/signoff.csv`` (power 125.7 mW, IR drop 0.94%).

::

    OPEN  antenna      0 of 1 items passed
      fail nets: 4 nets break an antenna rule: bist_acknowledge on Metal3 at
        u_tap_user_register.u_acknowledge_sync.stage1/D (ratio 378.20, at most 200.00)
    OPEN  slack        52 of 63 items passed
      fail setup/func/slow_1p08V_125C: -0.46889 ns, u_gsm_merge.u_power.energy_select[2]
        to u_gsm_merge.u_power.g_accumulator[7].entry_sum[46]; 73 of 6149 endpoints miss
    PASS  electrical   28 of 28 items passed
    SIGNOFF OPEN rxfe_top (not signed off): 26 passed; open: antenna, slack,
      clocks, levels

The own checks on the top after its ECO: ``make scan-sim-top`` passes (38
chains, every scan flop on one), ``make flat-timing`` fails (setup -0.462 ns,
hold -0.385 ns at slow and -0.187 ns at fast, insertion means 5.60 ns at the
top's registers and 4.62 to 4.91 ns in the partitions), and ``make irem-top``
passes the drop (1.25% VDD with the partition's, against 2%) but not the rail
via stacks (265.7% of 70% of DCCURRENTDENSITY read as mA per um2). Before the
ECO, flat timing gave setup -1.264 ns and hold -0.399 ns.

Third run
---------

Run: ``make final-top`` on 2026-12-23 from synthesis, 6 threads, with the
views of the first routed partition (its final stage), while the partition
was routed again. Changes against the second run:

- The grid: TopMetal1 straps of 4 um at a 25.2 um pitch and TopMetal2 straps
  of 12 um, one rail in each 20 um. The partitions obstruct TopMetal1, so all
  current from a tap reaches a partition through TopMetal1 in the channels,
  the corridor and the margins, and a north tap's TopMetal2 strap is up to
  600 um from the nearest channel.
- The tck chain's last flop is no synchronizer stage. The first version of
  that fix reused the chain number as its loop variable, and this run's
  placement stopped on it (``no port scan_in[671]``).
- Repair at global routing (slew margin 40%, capacitance 20%).
- In ``shift``, ``rst_n`` into the pclk and tck core-reset synchronizers is
  a false path.
- Before the final stage the partition instances move onto the partition's
  current abstract (``partition_view.tcl``). The second routed partition
  kept its pins, and its obstructions start 0.305 um further east, inside
  the old ones. Its first version wrote the abstract's copy into the
  results folder, where the GDS step read it as a second LEF of the same
  macro, and the step was run again with the copy elsewhere.

========================  ==================================================
Stage                     Result
========================  ==================================================
synthesis                 12,465 cells, 2,803 flops, 224,191 um2 (own logic)
scan                      4 x 672 flops on ``clk``, 88 on ``pclk``, 27 on
                          ``tck``
after the tree            WNS -1.587 ns (gsm_power, 43 levels), fast hold
                          +0.030 ns, placement parasitics
global routing            no overflow; repair: setup -1.518 -> -0.279 ns
                          (15 endpoints), hold stayed at -0.181 ns (352
                          endpoints, no buffer accepted); 2,945 s
detailed routing          4,618 s with five antenna rounds (11, 4, 1, 2
                          left), 0 violations
========================  ==================================================

Sign-off
~~~~~~~~

The whole ``signoff run signoff/rxfe_top.toml --record`` (-j 12) ran on this
database with the second routed partition's views. The partition's timing
views changed after the top was built, so its hold at the partition outputs
is judged against a tree balanced to the earlier views.

::

    OPEN  slack        40 of 63 items passed
      fail setup/func/slow_1p08V_125C: -1.6992 ns, u_gsm_merge.u_power.energy_select[3]
        to u_gsm_merge.u_power.g_accumulator[0].entry_sum[23]; 754 of 6146 endpoints miss
      fail hold/func/slow_1p08V_125C: -0.59557 ns, u_ant1/grid_out_valid to
        u_lte_interleave.near_valid[1]; 280 of 6092 endpoints miss
      fail hold/func/fast_1p32V_m40C: -0.24636 ns, u_ant1/gsm_out_valid to
        u_gsm_merge.g_fifo[1].u_fifo.write_pointer[0]; 379 of 6092 endpoints miss
      fail removal/shift/slow_1p08V_125C: -0.58336 ns, rst_n to u_reset_pipeline.u_sync.stage1
    OPEN  electrical   169 slew pins at slow (worst 3.86 ns), 22 capacitance pins
                       (u_control_regs.cfg_wdata[17] 808 fF)
    OPEN  clocks       slew 261 ps at typical on u_tap_reset_sync, clk port skew 0.537 ns
    FAIL  constrained  crossings/shift: clk to pclk and clk to tck have no bound
    PASS  ir           0.95% VDD, 0.87% VSS at the five taps (2.93% and 2.39% before)
    PASS  macros, crossings, structure, equiv, bench, placement, antenna, grid,
          parasitics, corners, exceptions, sdc, routing, coverage

The shift exception was the wrong cure: sign-off wants every crossing
bounded, and a bound that counts the port's 20 ns input delay (28.5 ns)
breaks the 8.5 ns limit on ``set_max_delay``. After this run ``rst_n`` was
given no input delay in ``shift`` and the same 8.5 ns bound as in ``func``;
``signoff run --early`` on the top's netlist passes ``sdc``,
``constrained`` and ``exceptions`` with it.

LVS passed at the top level (10 of 11 items) but does not accept the
partition, whose own run failed DRC on one marker. The DRC deck had run for
80 minutes on the flattened top when this landing was made (its extra rules
in six pieces, four at a time), so the run has no DRC count and no verdict
line, and ``levels``, ``goals`` and ``record`` had not been judged.

DRC of the third run's layout (``top-drc-a``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rxfe_top.toml --only drc`` (-j 4) on 2026-12-23 read
the same GDS with the kit's main rules only (``decks.extra_rules = false``,
which the command allows over 10,000 cells and prints on every run). The
front-end and back-end pieces took 72 minutes each, the whole check 5,030 s:

::

    OPEN  drc          3 of 5 items passed, 5030 s
      fail rule/M2.b: 4 at (1025.76, 579.71), (2795.60, 579.71), (4565.44, 579.71) and 1 more
      fail rule/metal1_pin_Offgrid: 12288 at (6162.01, 1003.32) ... and 12285 more
      note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
      note: density was not checked

Every marker lies inside a partition. The M2.b markers are the partition's
own Metal2 notch at (965.76, 320.63),
once in each of ``u_ant0`` to ``u_ant3``. The off-grid markers are Metal1 pin
boxes of the kit's SRAM layout (cell ``RM_IHPSG13_1P_BLDRV``, a box starting
at x = 0.001 um), read here because the partition, which holds the SRAMs, is
not yet accepted as a black box; the partition's own run, where the SRAMs
are the kit's black boxes, has none. The top's own layout has no marker.

Whole run with the present constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole ``signoff run signoff/rxfe_top.toml --record`` (-j 6) ran again on
the same database with the present ``shift`` constraints, the kit's main DRC
rules and ``patience = 3``. It took 84 minutes, most of them in the DRC
deck, and ended ``SIGNOFF OPEN``: 24 checks passed, and drc, lvs, slack,
clocks, electrical and levels are open in ``signoff/pending``. Its figures
are the top's rows in ``runs/signoff.csv``.

::

    PASS  constrained  26 of 26 items passed
    PASS  ir           2 of 2 items passed (0.954% VDD, 0.874% VSS)
    PASS  gatesim      24 of 24 items passed
    OPEN  slack        42 of 63 items passed
      fail setup/func/slow_1p08V_125C: -1.6992 ns, energy_select[3] to
        g_accumulator[0].entry_sum[23]; 754 of 6146 endpoints miss
      fail hold/func/slow_1p08V_125C: -0.59557 ns, u_ant1/grid_out_valid to
        u_lte_interleave.near_valid[1]; 280 of 6092 endpoints miss
      fail removal/shift/fast_1p32V_m40C: -0.016316 ns, trst_n to
        u_tap_reset_sync.stage2/RESET_B; 2 of 115 endpoints miss
    OPEN  drc          3 of 5 items passed, 4612 s (the counts above)
    OPEN  lvs          10 of 11 items passed
      error inside/rxfe_antenna: nothing shows that this macro is clean
    OPEN  levels       build/signoff/rxfe_antenna/report.json says FAIL
    SIGNOFF OPEN rxfe_top (not signed off): 24 passed; open: drc, lvs, slack,
      clocks, electrical, levels

``constrained`` passes with ``rst_n`` bounded in ``shift`` like an
asynchronous port, and the ``shift`` removal miss on ``rst_n`` (-0.583 ns)
is gone. The worst setup path loses 1.87 ns in one ``sg13g2_a21oi_1``
driving 187 fF at 2.39 ns of slew, and its capture flop's gated clock
arrives 0.94 ns before the launch flop's, so it is a repair and clock-gate
balance problem more than logic depth. The top has no ECO yet.

Earlier runs
------------

Two runs of the top's flow took it to a routed database, both with the
partition's views from its clock-tree database (``ANTENNA_STAGE=4_cts``), so
that the top could start while the partition was routed. The final stage and
the GDS of the second run were made afterwards from its routed database, with
the routed partition's GDS.

Debug run on the landed RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run used the RTL of the previous landing, to try the top's scripts:
scan by clock domain (chains of 663 and 664 flops on ``clk``, 88 on ``pclk``,
27 on ``tck``), the soft blockages over the corridor and channels, 1,286
antenna diodes at the partitions' pins, and routing. Detailed routing took
29 minutes on four threads and ended with 0 violations. Its placement check
stopped on the 16 GSM FIFO endpoints of the constant carrier bit, which the
new RTL removes. Two faults came out of it:

- The partitions' scan chains ran to scan ports on the west edge, up to
  6 mm away. After the tree, ``u_ant3/scan_out[2]`` to ``scan_out[26]`` read
  -1.597 ns and ``scan_in[37]`` to the TAP's first flop -3.245 ns against
  the core clock. Each partition's scan ports now sit beside it, and the
  ``pclk`` and ``tck`` chains' ports are timed against their own clocks.
- Flat timing of that database gave a clock insertion delay of about 7.6 ns
  on ``clk`` (the tree's root was on the west edge, with a repeater every
  100 um). ``clk`` now enters at the middle of the south edge, and the top's
  tree steps 200 um.

First run on the final top RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  ==================================================
Stage                     Result
========================  ==================================================
synthesis                 12,465 cells, 2,803 flops (own logic)
scan                      4 x 672 flops on ``clk``, 88 on ``pclk``, 27 on
                          ``tck``
after the tree            WNS -0.087 ns (gsm_power, 35 levels), fast hold
                          +0.038 ns, placement parasitics; insertion delay
                          5.97 ns at a top flop (slow)
global routing            no repair (``SKIP_INCREMENTAL_REPAIR``), 278 s
detailed routing          5,111 s with the antenna rounds, 0 violations
floorplan check           passes: channels 39.84 um, corridor 40.0 um, strip
                          21.1% used, 2 cells in the channels, 405 in the
                          corridor (the antenna inputs' port buffers)
scan shift simulation     38 chains pass with the partition's final netlist
========================  ==================================================

Sign-off of the second run
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was judged in three runs with their own output folders, which
together cover every check: ``rxfe_top-main`` (all but the decks and gate
simulation), ``rxfe_top-gatesim`` and ``rxfe_top-decks``; coverage and
mutants come from the bench runs of the same RTL. The partition views in
these runs are those of the routed partition before its ECO.

Passed in ``rxfe_top-main``: lock, design, size, placement, antenna, equiv,
grid, routing (0 router violations), bench (17 runs), power (124.6 mW, of
which 114.3 mW the partitions' own runs), parasitics, corners, rtl,
exceptions, constrained, sdc and goals. Structure passed once the constant
carrier bit and the unread APB inputs were listed (``rxfe_top-struct``).
Failed:

::

    FAIL  slack        35 of 63 items passed
      setup/func/slow_1p08V_125C: -1.9726 ns, u_gsm_merge.g_fifo[3].u_fifo.count[1]
        to u_gsm_merge.gsm_tdata[1]; 543 of 6146 endpoints miss
      recovery/func/slow_1p08V_125C: -1.0732 ns, u_reset_pipeline.core_stage to
        u_gsm_merge.u_power.g_power[8].entry_power[2]/RESET_B; 876 endpoints
      hold/func/slow_1p08V_125C: -0.91177 ns, u_ant1/gsm_out_data[11] to
        u_gsm_merge.g_fifo[1].u_fifo.g_entry[1].word[11]; 375 endpoints
      setup/shift/slow_1p08V_125C: -20.88 ns, rst_n to u_apb_slave.u_core_sync.stage1
    FAIL  ir           drop/VDD: 2.9329 % (at most 1), 35.2 mV at clkbuf_1_1_1_clk
    FAIL  electrical   slew up to 4.799 ns (284 pins), capacitance up to 736.3 fF
    FAIL  clocks       slew 161.64 ps at typical on u_tap_reset_sync.stage2 (limit 150)
    FAIL  macros       lef/rxfe_antenna: 6 differences from the LEF that the layout
                       was made with (obstructions on Metal1 to Metal5 and one more)
    FAIL  crossings    u_tap_user_register.u_core_sync.stage1 feeds scan_out[37]
    FAIL  levels       the partition's run is FAIL
    ERROR record       runs/signoff.csv has no row for rxfe_top

Gate simulation (``rxfe_top-gatesim``, on this RTL in ``rxfe_top-gatesim5``):
every one of the 12 runs passes on the routed top's netlist from three
random starts and from all ones, memory BIST through the TAP included. On
the synthesized netlist the runs stopped at 4 ns on the partitions' schedule
assertions, which judged random state at the first edge before the reset had
reached them. With the assertions sampled at the falling edge
(``rxfe_top-gatesim5``) all 24 items pass, synthesized and routed netlists.

Decks (``rxfe_top-decks``): LVS finds 18 faults at the partitions' edges,
where top wires touch the partitions' inner Metal2 (for example at
3,606.80, 618.39 um, on the west edge of ``u_ant2``), because the top was
routed against the clock-tree view's obstructions. DRC had not finished when this landing was made (the deck had run for over
55 minutes on the flattened top with its four partitions), so the top has no
DRC count yet.
