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

Sign-off of the rebuilt top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
clocks and at the partitions, passes at every corner, and so do hold and
every other slack item. Two misses remain for the next pass: the GSM power
accumulators' setup, as in 1.0 and 1.1 the top's critical paths (there
+0.013 ns), and one ``tck`` clock pin whose slew is over the limit at the
typical corner.
