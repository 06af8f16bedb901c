Runs
====

One line a run that decided something, newest last. WNS and TNS are slow-corner
setup in ``func`` with the parasitics of the stage named, hold is the fast
corner. Overflow and DRC are given once routing exists.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 10 10 10 10 20

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2), record
   * - partition run 1 (CARRIERS 4)
     - detailed placement
     - -6.026
     - -6,405
     - not judged
     - not routed
     - not routed
     - 694,857 at synthesis; first_synthesis.rst
   * - partition run 2 (CARRIERS 3)
     - detailed placement
     - -4.935
     - -4,222
     - -0.292 (no tree)
     - not routed
     - not routed
     - 641,312 at synthesis; first_placement.rst
   * - top own logic, synthesis
     - synthesis, no wires
     - +0.046
     - 0
     - not judged
     - not placed
     - not placed
     - 223,701
   * - partition, clean clone of f44ba74
     - detailed placement
     - -0.295
     - -0.955
     - -0.287 (no tree)
     - not routed
     - not routed
     - 714,966 at synthesis, 56.4% placed; placement_pipelined.rst
   * - top own logic, rebuilt on the pipelined partition (about 22:55)
     - synthesis, no wires
     - -1.303
     - not recorded
     - -1.521 (no repair)
     - not placed
     - not placed
     - 223,701; the reset to the partitions' pins and the register file's read mux
   * - top own logic on the final partition RTL (about 00:05)
     - synthesis, no wires
     - -0.742
     - not recorded
     - -1.613 (no repair)
     - not placed
     - not placed
     - 223,701; control_regs address to response_rdata, 14 levels, 32 endpoints
   * - partition run 6 (RTL of this landing), three restarts
     - routed, GDS; sign-off run
     - -9.360 (sign-off, extracted)
     - -64.5
     - -0.355 (fast, 132 endpoints)
     - 0
     - 0 (router, drc deck); LVS clean
     - 988,474 placed, 63.7%; partition_route.rst
   * - partition run 6 after the ECO stage
     - routed, GDS; sign-off timing and layout groups
     - -9.515
     - -64.2
     - -0.359 (fast, 122 endpoints)
     - 0
     - 0 (router); 1 antenna violation
     - 988,474; partition_route.rst
   * - top debug run on the previous landing's RTL
     - detailed routing
     - -3.245 (after the tree, placement RC)
     - -27.6
     - -0.040
     - 0
     - 0 (router)
     - 222,605 at synthesis; top_route.rst
   * - top run 8 (RTL of this landing, partition views from its tree)
     - routed, GDS; sign-off in three runs
     - -1.973 (sign-off, func); -20.88 (shift)
     - -263.5
     - -0.912 (slow), -0.350 (fast)
     - 0
     - 0 (router); LVS 18 faults at the partitions' edges; DRC not finished at landing (over 55 minutes)
     - 377,700 placed cells (own); top_route.rst
   * - partition, second routed run (SRAMs open to Metal5 and TopMetal1, repair at global routing)
     - GDS, whole sign-off run
     - -2.482
     - -7.30
     - -0.092
     - 0
     - 1 (M2.b)
     - 993,761 (64.0%); partition_route.rst
   * - top, third run (wider grid straps, repair at global routing)
     - GDS, whole sign-off run
     - -1.699
     - -427.9
     - -0.246
     - 0
     - not finished at landing (80 minutes into the deck)
     - top_route.rst
   * - top, third run, whole sign-off run again (present shift constraints, the kit's main DRC rules)
     - GDS, whole sign-off run (SIGNOFF OPEN)
     - -1.699
     - -427.9
     - -0.246
     - 0
     - 12,292 main-rule markers, all inside the partitions (4 M2.b, 12,288 off-grid SRAM pin boxes); top's own layout 0
     - 392,602 (own cells); top_route.rst
   * - partition ECO on the second routed run (two attempts)
     - routed again, stopped before fill
     - -1.796 (extracted, before)
     - -3.5
     - -0.109 (before)
     - 0
     - 8 nets left open; no database for the final stage
     - partition_route.rst
   * - partition placement with fences
     - detailed placement, global route
     - -1.131 (register paths, global-route RC)
     - not judged
     - -0.293
     - 0
     - not routed
     - partition_fences.rst
   * - partition, fenced run, routed (fences in the flow, from synthesis)
     - GDS, whole sign-off run (SIGNOFF FAIL)
     - -0.043 (``scan_out[0]``; registers met)
     - -0.043
     - -0.011
     - 0
     - 0 kit markers; 3 router violations (2 Metal4 spacing, 1 Metal5 short to VSS)
     - 986,943 (63.6%); partition_route.rst
   * - partition, fenced run after its ECO
     - GDS, whole sign-off run (SIGNOFF OPEN, electrical only)
     - +0.039
     - 0
     - +0.029
     - 0
     - 0 kit markers, 0 router violations, LVS clean
     - 988,739 (63.7%); partition_route.rst
   * - top, fourth run (on the fenced partition; place check passes set_max_delay-timed endpoints)
     - GDS, whole sign-off run (SIGNOFF OPEN)
     - -1.264
     - -55.5
     - -0.174
     - 0
     - 0 (main rules, partitions as black boxes); LVS clean
     - 386,255 (own cells); top_route.rst
   * - top, fourth run after its ECO (clock step on leaf drivers only)
     - GDS, whole sign-off run (SIGNOFF OPEN)
     - -0.469
     - -14.7
     - -0.072
     - 0
     - 0 (main rules); LVS clean; 4 antenna nets
     - 394,046 (own cells); top_route.rst
   * - partition, first closure run (SRAM output buffers, Metal5 closed over the SRAMs), 8 threads
     - detailed routing, stopped at its 13th iteration
     - -0.003 (global route)
     - not recorded
     - not judged
     - 0
     - 200 router violations, mostly TopMetal1 spacing and shorts
     - not finished; closure.rst
   * - partition, second closure run (Metal5 open, SRAM clock chains out), 6 threads
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +0.044
     - 0
     - +0.034
     - 0
     - 0 kit markers, 0 router violations, LVS clean
     - 983,944 (63.5%); closure.rst
   * - top, first balanced clock tree, ECO on the partition of the landing before, 6 threads
     - GDS, sign-off timing groups
     - -0.185
     - -2.97
     - +0.022
     - 0
     - not run
     - not recorded; closure.rst
   * - top, balanced tree on the second closure partition, two ECO passes
     - GDS, sign-off timing groups; whole run stopped for the third pass
     - +0.045
     - 0
     - +0.018
     - 0
     - not judged
     - not recorded; flat fast hold -0.032 ns at the LTE output ports; closure.rst
   * - top, balanced tree on the second closure partition, three ECO passes, 6 threads
     - GDS, whole sign-off run with the kit's extra DRC rules (SIGNOFF PASS)
     - +0.045
     - 0
     - +0.052
     - 0
     - 0 (main and extra rules, partitions as black boxes); LVS clean; 0 antenna nets
     - 379,199 (own cells); closure.rst
   * - top preview 1: new TopMetal1 grid, on the closure partition, 6 threads
     - GDS, sign-off timing groups (electrical FAIL: clock root fanout 16)
     - +0.047
     - 0
     - +0.057
     - 0
     - not run
     - not recorded; release.rst
   * - top preview 2: clock fanout split, 6 threads
     - GDS, whole sign-off run without record (30 passed, record failed against the closure's figures)
     - +0.013
     - 0
     - +0.051
     - 0
     - 0 (main and extra rules); LVS clean
     - 385,074; release.rst
   * - release 1.0: ``make -j 2 signoff`` on a clean clone of c238671 (partition 8/6 threads, top 6, sign-off -j 8)
     - GDS, whole sign-off runs of both levels and every own check (SIGNOFF PASS at both)
     - +0.013 (top), +0.044 (partition)
     - 0
     - +0.051 (top), +0.034 (partition)
     - 0
     - 0 (main and extra rules); LVS clean; 0 antenna nets
     - 385,074 (top's own cells), 983,944 (partition); release.rst
   * - supply-tap ECO trials on the 1.0 top (``make eco-taps`` in folders of their own, drop analysis with the 1.0 workload)
     - ECO database, own drop and current check
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not changed; eco.rst (seven trials; the middle north group moved west is the one built)
   * - supply-tap ECO, layout groups (``--only drc,lvs,routing,antenna,grid,frozen``, -j 6)
     - ECO GDS
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (main and extra rules, 4,639 s); LVS clean; 0 antenna nets; frozen 19 of 19
     - not changed; eco.rst
   * - released top: whole sign-off run of the ECO's database (``signoff run signoff/rxfe_top_eco.toml --record``, -j 6), then flat timing, ``irem-top``, ``check-floorplan-top``, scan, BIST and the hand-off on it
     - SIGNOFF PASS (31 passed, lock among them); every own check on the top passes
     - +0.013
     - 0
     - +0.051
     - 0
     - 0 (main and extra rules); LVS clean; 0 antenna nets; frozen: 0 cells added, removed, resized or moved
     - 385,074 (unchanged); eco.rst
   * - ``make irem-bad-feed``: the released top with one VDD feed point left out (bad input of the IR/EM check)
     - ECO database, own drop and current check
     - not timed
     - not timed
     - not timed
     - not changed
     - not run; fails as it must (VDD 1.444% of the top's 1.25%, a Metal1 rail at 225.5%)
     - not changed; ir_em.rst
   * - density rules of the kit on the hand-off layouts (``make density``, 4 threads), after the ECO's build-machine runs
     - hand-off GDS
     - not timed
     - not timed
     - not timed
     - not changed
     - minimum densities fail without fill (top: Activ 31.1%, Metal1 to Metal5 8.7% to 24.5%, TopMetal1 12.2%); every maximum and slit rule passes
     - not changed; release_1_1.rst
   * - release 1.1: ``make -j 2 signoff`` on a clean clone of 389bd9b placed where the lock is judged (partition 8/6 threads, top 6, sign-off -j 8)
     - GDS of both levels and of the released top, whole sign-off runs of the partition and the released top and every own check (SIGNOFF PASS at both, ``lock`` judged)
     - +0.013 (top), +0.044 (partition)
     - 0
     - +0.051 (top), +0.034 (partition)
     - 0
     - 0 (main and extra rules); LVS clean; 0 antenna nets; frozen 19 of 19
     - 385,074 (top's own cells), 983,944 (partition); release_1_1.rst
   * - rebuild after 1.1, partition: ``make -j 2 signoff JOBS=8`` in the working checkout with ``build/`` empty (8/6 threads, sign-off -j 8)
     - GDS and whole sign-off run, SIGNOFF PASS with ``lock`` judged; databases bit for bit 1.1's; ``shift`` times ``scan_en``
     - +0.044; ``shift`` +18.462 from ``scan_en``
     - 0
     - +0.034
     - 0
     - 0 (main and extra rules); LVS clean
     - 983,944; rebuild_1_2.rst
   * - rebuild after 1.1, top attempts 1 and 2 (the second with the port buffers held)
     - global routing, stopped in the hold repair (DRT-9419, then RSZ-3009)
     - not judged
     - not judged
     - not judged
     - 0 at the first pass
     - not routed
     - not changed; rebuild_1_2.rst
   * - rebuild after 1.1, top attempt 3 (hold left to the ECO at global routing)
     - GDS after three ECO passes and the supply-tap ECO; first sign-off run, without a verdict (landed during DRC): slack and clocks fail, 22 other checks pass
     - -0.105 (sign-off, ``func`` and ``mbist``, GSM power accumulators, 11 endpoints); ``shift`` met
     - -0.606
     - met at every corner
     - 0
     - 0 router violations; DRC and LVS not finished; clock pin slew 253.84 ps at typical on one ``tck`` pin
     - not judged; rebuild_1_2.rst
   * - rebuild for 1.2, top: fourth ECO pass, first try (``energy_select[1]``'s clock two tree levels up, one ``tck`` pin to another leaf; not committed)
     - routed, ECO's own extraction
     - -0.043 (three other ``energy_select`` bits, the tap's wire delayed their subtree)
     - -0.1
     - +0.039
     - 0
     - 0 router violations
     - not judged; rebuild_1_2.rst
   * - rebuild for 1.2, top: fourth ECO pass (``make eco4-top``, closing edits: five cells sized up, one ``tck`` pin moved), 6 threads
     - routed, ECO's own extraction; final, GDS and supply-tap ECO after it
     - +0.072
     - 0
     - +0.039
     - 0
     - 0 router violations, 21 nets routed again
     - not judged; rebuild_1_2.rst
   * - rebuild for 1.2, released top: whole sign-off run (``signoff run signoff/rxfe_top_eco.toml --record``, -j 11), then ``make -j 1 own-checks``, ``make handoff`` and ``handoff-bad``
     - SIGNOFF PASS (32 passed, ``lock`` and ``faults`` among them); every own check passes (flat setup +0.072, hold +0.010 at fast; irem-top 1.227% / 1.144%, worst rail 81.7%); hand-off 0 failed, four broken LEFs caught
     - +0.072 (``func`` and ``mbist``); ``shift`` +5.130
     - 0
     - +0.039
     - 0
     - 0 (main and extra rules, 3,311 s); LVS clean; 0 antenna nets; frozen 19 of 19; clock pin slew at most 118 ps
     - 380,750; rebuild_1_2.rst
