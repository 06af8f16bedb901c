Rebuild for release 1.2
=======================

Release 1.1's top took three words across clock domains that a reset of
their own domain could change while the other domain was still taking them
(the held APB request under ``presetn``, the register response under
``rst_n``, the BIST fail bits under ``rst_n``), and no signed-off mode timed a
path from ``scan_en``. The RTL of the top's own logic and both levels'
constraints were mended at commit f14f455, the top bench gained the checks
that catch the faults at e5d84ac, and both levels were rebuilt from an empty
``build/`` in the working checkout. This record covers that rebuild.

Partition
---------

The partition's RTL is unchanged, and its layout does not depend on the
``shift`` constraints, so its flow gave the databases of releases 1.0 and
1.1 bit for bit (``5_2_route.odb`` ``bf183f443b8ef817``, ``6_final.odb``
``6157512111a0196d``, sha256). Only the timing views differ: they keep the
setup arcs of ``scan_en`` and ``test_mode`` now.

Stage times in seconds (8 threads to placement, 6 after): synthesis 104,
floorplan 25, placement 236, clock tree 155, global route 463, detailed
route 2,561, ECO 2,135, final and GDS 162.

Its sign-off run (``make -j 2 signoff JOBS=8``, 13:57 to 14:31 UTC, DRC with
the extra rules 1,764 s) passed, with the specification's lock judged::

    SIGNOFF PASS rxfe_antenna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      lock files: pass, 0 of 276 locked files are missing or changed
      setup/shift/slow_1p08V_125C pass 18.462 ns (at least 0), scan_en to u_lms.operand[81]$_DFF_PN0_/SCE
      hold/shift/fast_1p32V_m40C pass 0.034235 ns (at least 0), u_reorder.rsram_wdata[15]$_DFF_PN0_/Q to u_reorder_sram.u_macro/A_DIN[15]

With ``scan_en`` free in ``shift``, the timed endpoints rose from 65,063 to
72,047 (the partition's scan flops' ``SCE`` pins) and the exceptions fell
from 6 to 5 (one case analysis fewer). The worst ``shift`` setup path
now starts at ``scan_en``. Its hold paths are not among the ten worst of the
mode, whose worst is the SRAM data path of ``func`` (+0.034 ns). An
OpenROAD session of our own on the sign-off's layout and fast-corner
parasitics with the ``shift`` constraints gives ``scan_en``'s worst hold as
+0.54 ns (``SCE`` of ``u_reorder.pair_data[9]``); its worst setup there,
+22.42 ns, equals the sign-off's. Every other
figure equals release 1.1's: setup +0.044 ns, hold +0.034 ns, 53,858 cells,
63.5%, 27.63 mW, drop 0.061%.

Top
---

The top was rebuilt from synthesis on the mended RTL. Its first run stopped
49 minutes into global routing, in the hold repair (the flow's log)::

    [INFO RSZ-0046] Found 1004 endpoints with hold violations.
    [ERROR DRT-9419] Inst input213 not found in insts_set_
    Error: global_route.tcl, 121 DRT-9419

``input213`` is the port buffer of an antenna input, with the tree stage's
hold buffers on both sides. Our reading was that the repair sized it again
after the router's pin access had dropped it on an earlier move. Commit
ececf82 held the 602 port buffers (``dont_touch``) through the repair at
global routing. Synthesis, floorplan, placement and the clock tree were not
affected, so the run restarted at global routing at 15:04 UTC and stopped
again 32 minutes in, also in the hold repair::

    [INFO RSZ-0046] Found 1005 endpoints with hold violations.
    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'hold3582/X'.

``hold3582`` is a hold buffer whose one load is a held port buffer. Commit
b4b6d5a takes the hold buffers back out and leaves hold at global routing to
the ECO, which repairs it on extracted parasitics: the stage runs with a
hold margin of -10 ns, under which the repair finds no miss (tried on the
tree's database: "No hold violations found"). The third attempt started at
global routing at 15:38 UTC.

Both stops were in OpenROAD's hold repair with incremental global routing,
on port buffers of the partitions' inputs. They did not occur in the 1.0 and
1.1 runs on the earlier RTL, whose netlist differs.

Third attempt
~~~~~~~~~~~~~

Global routing passed in 741 s (it took 2,928 s with the hold repair in the
first attempt). Its repair left setup at -0.012 ns on the global-route
estimate, in the GSM power accumulators, and "No hold violations found"
under the -10 ns margin. Detailed routing ended at 0 violations in 1,980 s.
The ECO's first pass read the routed top on its extraction as follows
(``5_5_eco.log``)::

    before, slow: setup wns -1.108 tns -42.9, hold wns -0.083 on 13 endpoints
    before, fast: setup wns 2.943 tns 0.0, hold wns -0.053 on 36 endpoints
    after the clock edits, slow: setup wns -0.859 tns -33.2, hold wns 0.022 on 0 endpoints
    after the clock edits, fast: setup wns 3.113 tns 0.0, hold wns -0.033 on 2 endpoints

Of the 1,005 hold misses on global routing's estimate, 13 endpoints at slow
and 36 at fast remained on the extraction, so leaving hold to the ECO costs
little. The pass buffered 243 weak drivers, repaired 106 setup and 173 hold
endpoints and routed 1,067 nets again, to 0 violations. Its antenna round
found 16 antenna violations, and the router's third iteration on them stood
at "Completing 80% with 16 violations" for about 25 minutes with one core
busy before it ended at 0 violations. The pass took 3,330 s.

==========  ===============================  =====================================
ECO pass    Setup at slow, before and after  Hold at fast, before and after
==========  ===============================  =====================================
first       -1.108 and -0.017 ns             -0.053 (36 endpoints) and -0.001 ns (1)
second      -0.017 and -0.048 ns             +0.001 and +0.039 ns
third       -0.048 and -0.105 ns             +0.039 and +0.039 ns
==========  ===============================  =====================================

Each pass reads its own extraction. The second pass buffered 10 weak drivers
and repaired 16 setup endpoints (at its 0.1 ns margin) and 15 hold
endpoints, and routed 97 nets again, but on the next extraction setup stood
at -0.048 ns. The third pass put 68 delay cells ahead of output ports with
little hold at fast (``lte_tdata`` among them), routed 150 nets again and left setup at
-0.105 ns. The final stage, the GDS and the supply-tap ECO then ran (flow done
at 17:46 UTC; ECO passes 3,330 s, 954 s and 480 s).

First sign-off run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/rxfe_top_eco.toml -j 12`` started at 17:47 UTC on the
supply-tap ECO's database, without ``--record``. The session had to land
while its DRC, LVS, IR and fault checks were still running, so the run has
no verdict. Its checks that had ended::

    PASS  lock, size, design, structure, antenna, placement, equiv, crossings (12 of 12),
          parasitics, grid, bench (17 of 17), electrical, corners, macros, frozen (19 of 19),
          coverage, exceptions, constrained, sdc, gatesim (24 of 24), power, routing
    FAIL  slack        61 of 63 items passed
            fail setup/func/slow_1p08V_125C: -0.10512 ns (at least 0), u_gsm_merge.u_power.energy_select[1]$_DFF_PN0_/Q
                 to u_gsm_merge.u_power.g_accumulator[1].entry_sum[48]$_DFF_PN0_/D; 11 of 6147 endpoints miss, by 0.6063 ns in all
            fail setup/mbist/slow_1p08V_125C: the same
    FAIL  clocks       30 of 33 items passed
            fail slew/func/typ_1p20V_25C: 253.84 ps (at most 150), u_tap_user_register.u_acknowledge_sync.q$_DFF_PN0_/CLK; 1 of 2803 pins over
            (and the same in shift and mbist)

``shift``, which now times ``scan_en`` at every scan flop of the three
clocks and at the partitions, passed at every corner, and so did hold and
every other slack item. Two misses were left: the GSM power accumulators'
setup, as in 1.0 and 1.1 the top's critical paths (there +0.013 ns), and one
``tck`` clock pin whose slew was over the limit at the typical corner.

Fourth ECO pass
~~~~~~~~~~~~~~~

The next session read both misses in OpenSTA sessions of our own on the
sign-off's layout and parasitics (the same figures to the picosecond as the
sign-off's reports):

- Setup: every endpoint under 0.05 ns started at a flop of
  ``u_gsm_merge.u_power.energy_select``, the worst at ``energy_select[1]``.
  The sums' flops sit behind clock gates on the partitions' branch of the
  tree, 0.44 ns earlier at slow than the launching flop on the worst path.
  Their hold at fast is as low as +0.065 ns on the scan paths into them, so
  delaying their clock would have needed hold cells on their ``SCD`` pins.
  243 of the 245 worst paths shared one chain of 18 cells, the selected
  energy's carry chain ahead of the fan-out to the twelve sums, mostly of
  the smallest NAND2 and NAND3 cells.
- Clock slew: ``u_tap_user_register.u_acknowledge_sync.q`` stood with the
  TAP user register at x = 2,055 um, while the five other sinks of its
  ``tck`` leaf stood at x = 74 to 133 um. The first ECO pass had moved the
  leaf's driver to the centre of its six sinks (x = 431 um), so the pin was
  fed over 1.6 mm: 313 ps of slew at slow. The leaf that clocks the flop's
  first stage, 10 um away, has four sinks there.

A first try (a script of the same kind, not committed)
moved ``energy_select[1]``'s clock pin two levels up the register tree (the
input net of ``clkbuf_3_6_1_clk_regs``) and the ``tck`` pin to the other
leaf. Its pass read -0.004 ns on the estimate and -0.043 ns after routing:
``energy_select[1]`` gained 0.22 ns (+0.114 ns), but the tap's new wire on
that net delayed the subtree below it by about 0.04 ns, and
``energy_select[11]``, ``[6]`` and ``[4]``, at +0.020, +0.017 and -0.004 ns
before, took over at -0.043, -0.042 and -0.028 ns.

A greedy trial in OpenSTA on the third pass's database and extraction then
sized one cell at a time one size up on the worst path and kept the best.
It chose ``fanout2275`` (``buf_4`` to ``buf_8``) and ``_15448_``,
``_15469_``, ``_15471_`` and ``_15693_`` (``nand2_1`` to ``nand2_2``) of
the chain: setup at slow went from -0.105 to +0.097 ns, where the path from
``gsm_tdata[6]`` to ``square_i[30]`` takes over, and hold at fast stayed
+0.039 ns (each of the five cells has 0.39 ns of hold or more). These five
sizes and the ``tck`` pin move are ``flow/rxfe_top/closing_edits.tcl``,
which ``make eco4-top`` (commit 5ea0280) runs as a fourth ECO pass from the
third pass's database (``5_7_eco.odb``). Its log (``5_8_eco.log``)::

    before, slow: setup wns -0.105 tns -0.6, hold wns 0.113 on 0 endpoints
    before, fast: setup wns 3.087 tns 0.0, hold wns 0.039 on 0 endpoints
    after the clock edits, slow: setup wns 0.097 tns 0.0, hold wns 0.113 on 0 endpoints
    [INFO RSZ-0098] No setup violations found
    [INFO FLW-0972] 21 nets routed again
    after, slow: setup wns 0.072 tns 0.0, hold wns 0.113 on 0 endpoints
    after, fast: setup wns 3.087 tns 0.0, hold wns 0.039 on 0 endpoints

The 21 nets routed to 0 violations; the pass took 489 s. The final stage,
the GDS and the supply-tap ECO ran again on its result (final 97 s, GDS
20 s).

Sign-off of the rebuilt top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rxfe_top_eco.toml -j 11 --record --out
build/signoff/rxfe_top_eco``, 19:17 to 20:22 UTC on 2026-12-25, on the
supply-tap ECO's database (DRC with the kit's main and extra rules,
3,311 s)::

    SIGNOFF PASS rxfe_top_eco: 32 passed; not applicable: rebuilt, record
      lock files: pass, 0 of 276 locked files are missing or changed
      setup/func/slow_1p08V_125C pass 0.072343 ns (at least 0), u_gsm_merge.u_power.energy_select[4]$_DFF_PN0_/Q
        to u_gsm_merge.u_power.g_accumulator[1].entry_sum[48]$_DFF_PN0_/D
      hold/func/fast_1p32V_m40C pass 0.038653 ns (at least 0), u_lte_interleave.lte_tdata[117]$_DFF_PN0_/Q
        to u_lte_interleave.g_lane[3].middle_word[3]$_DFF_PN0_/SCD
      slew/func/typ_1p20V_25C pass 118.22 ps (at most 150), u_lte_interleave.near_last[1]$_DFF_PN0_/CLK; 0 of 2803 pins over
      port_skew/func/slow_1p08V_125C/clk pass 0.42495 ns (at most 0.5)

Its other figures: setup +2.147 ns at typical and +3.086 ns at fast; hold
+0.097 ns at typical and +0.113 ns at slow; ``shift`` setup +5.130 ns at
slow (``rst_n`` to the partitions), hold as ``func``. ``clk`` insertion
4.416 / 2.834 / 1.969 ns at slow / typical / fast, port skew 0.425 /
0.263 / 0.178 ns (at most 0.5). Power 119.5 mW at the workload; drop
0.922% on ``VDD`` and 0.849% on ``VSS`` (at most 1.0%) fed at the fifteen
pin shapes. DRC 0 markers, LVS clean (122,179 instances, 19,338 nets), 0
antenna nets. ``frozen`` 19 of 19 and the goals (0 cells added, removed,
resized or moved by the supply-tap ECO, 2 nets rerouted). Crossings 12 of
12, bench 17 of 17, gatesim 24 of 24 on the synthesized and the final
netlist, coverage 99.3% of lines and 99.0% of branches, mutants 28 of 30 and
18 of 20, ``faults`` 3 of 3 (each planted old reset caught). The run wrote
its figures to ``runs/signoff.csv``.

Against release 1.1: setup +0.072 ns for +0.013 ns, hold +0.039 ns for
+0.051 ns, timed endpoints 30,117 for 27,578 (``scan_en`` in ``shift``),
exceptions 11 for 12, cell area 380,750 for 385,074 um2, power 119.5 for
120.5 mW, drop 0.922% / 0.849% for 0.908% / 0.851%. ``clk`` insertion at
slow fell from 4.587 to 4.416 ns and its port skew rose from 0.374 to
0.425 ns.

Own checks and hand-off
~~~~~~~~~~~~~~~~~~~~~~~

``make -j 1 own-checks`` ran twice after the sign-off run. The first,
started beside it, stopped at ``irem-top`` because the run's
``report.json`` (the workload power) did not exist yet; the checks before
it had passed. The second, 20:22 to 21:10 UTC, passed whole:

- ``check-floorplan`` and its broken copy, ``check-floorplan-top`` (the ten
  supply pins at the edge, strip 21.1% used) and its four broken copies,
  each failing as planted;
- ``scan-sim-antenna`` (8 chains of 873 flops) and ``scan-sim-top`` (38
  chains, 30,739 of 30,739 scan flops on them), 9 and 39 passed;
- ``fourstate`` at both levels;
- ``flat-timing`` in every mode at slow and fast, every loaded net
  annotated: ``func`` setup +0.072 ns at slow, hold +0.010 ns at fast (the
  output ``lte_tdata[54]``); ``clk`` insertion means 4.416 ns at the top's
  registers and 4.266 to 4.926 ns in the partitions at slow, a spread of
  the level means of 0.660 ns (1.1: 0.251 ns);
- ``irem-antenna`` (0.057% and 0.077%, worst wire 22.1%) and ``irem-top``
  at 1.25 times the 119.48 mW of the workload: drop 1.170% on ``VDD`` and
  1.067% on ``VSS`` in the top's grid (at most 1.25%), 1.227% and 1.144%
  with the partition's (at most 2%); worst wire a 0.44 um Metal1 ``VSS``
  rail in the north corridor at (3544.79, 1428.84), at 81.7% of its 70%
  bar (1.1: 66.2%); TopMetal2 at most 25.7%;
- ``bist-gate``: BIST through the TAP on the routed netlists, all fail
  bits 0, and exactly bit 7 with ``u_ant2``'s odd 64x64 output stuck;
  2 passed.

``make handoff`` built and checked the views of both levels (0 failed), and
``make handoff-bad`` caught its four broken LEFs. ``make image-top`` drew
``doc/img/rxfe_top_routed.png`` from the released database again.

``make density-top`` (4 threads, 20:57 to 21:32 UTC) on the new hand-off
layout fails, as it must without fill, on the same 12 minimum-density rules
as 1.1 and passes every maximum-density and slit rule::

    DENSITY FAIL rxfe_top: 37 rules, 12 with markers (AFil.g, M1.j, M2.j, M3.j, M4.j, M5.j, M1Fil.h,
      M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h, TM1.c)

Against 1.1, Metal1 reads 24.4% for 24.5% and Metal3 13.3% for 13.4%; the
lowest windows moved by 0.1 point on Metal3 and Metal5.

The partition insertion spread comes from the tree, not the ECO: the first
ECO pass read the partitions' ``clk`` pins at 2.044, 2.119, 2.733 and
2.760 ns (slow, after its cuts), and the balancing script only cuts delay
chains, of which the two later pins had none left. Every path across the
partitions' edges passes in the sign-off and in flat timing; the spread is
listed as a weakness in the release notes.

Feed currents and one feed point left out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make irem-bad-feed`` (22:51 to 22:52 UTC, on the tree of 756bd57) ran the
top's drop and current check on the same database (sha256 5bcf1569...) and
power as ``irem-top``, without the ``VDD`` feed point at (3574.34, 1519).
It fails, as it must::

    Rail    Drop (mV)      (%)  Limit (%)  Result  Worst pin
    VDD        17.559    1.463       1.25  FAIL    clkbuf_2_1_1_clk/VDD (3570.0000, 804.6320)
    VSS        12.806    1.067       1.25  PASS    u_ant0/VSS (914.2800, 839.2010)
    Metal1     VDD         0.6202         0.3080  201.4%  FAIL    (3543.02, 1425.06), 0.44 um wide
    IR EM FAIL rxfe_top: VDD drop; Metal1 current

With every feed point, ``irem-top`` read 14.037 mV on ``VDD``. On 1.1's
database the same bad input read 17.32 mV and 225.5% (``runs/ir_em.rst``).

The current that enters the grid at each pin shape was read from
``irem-top``'s solution: for each shape, the sum of the currents in the
wire pieces of ``VDD.current.csv`` or ``VSS.current.csv`` that meet one of
the solver's source nodes under it (the ``V`` lines of ``VDD.sp`` and
``VSS.sp``), pieces between two source nodes left out. The sums per rail
are 124.46 mA on ``VDD`` and 124.44 mA on ``VSS``, the rail current at 1.25
times the 119.48 mW.

====  ==================================================  ==============================
Rail  North shapes, west to east (mA)                     South shapes, west to east (mA)
====  ==================================================  ==============================
VDD   0.07, 10.58, 4.19, 28.77, 10.56, 0.07               35.57, 34.66
VSS   8.76, 32.89, 12.88                                  15.39, 18.21, 19.00, 17.31
====  ==================================================  ==============================

The largest, 35.57 mA on the south ``VDD`` shape at x = 1790 um, compares
with 35.85 mA on 1.1's database (``runs/eco.rst``).
