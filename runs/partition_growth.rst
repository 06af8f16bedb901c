Partition cell growth
=====================

The antenna partition's fenced run (the last partition row in
``runs/README.rst``, databases of 2026-12-23 in
``build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base``) goes from
44,958 cells at synthesis to 54,120 after its ECO, and from 714,923 um2 of
standard cells to 988,739 um2. We read every stage's database, compared the
instances of each stage with those of the one before, and sorted the cells by
the name prefix that the tool gave them and by master. The synthesis count is
the logic, flops and clock gates of ``1_synth.odb``. The netlist also carries
46,471 buffers and delay cells from ABC and two ties, which the floorplan
removes, so they are not counted. Neither is fill (70,839 cells, 656,127 um2).
The run has no tap cells (the rows script only cuts the rows round the
SRAMs).

Cells added by stage, with their area in um2. A resized cell is the same
instance with another master.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 11 9 9 13

   * - Kind
     - Floorplan
     - Placement
     - Clock tree
     - Global route
     - Detailed route
     - ECO
     - In 6_final
   * - scan flops (``dfrbpq_1`` to ``sdfrbpq_1``)
     - 6,984 resized (+101,374)
     -
     -
     -
     -
     -
     - (+101,374)
   * - tie cells
     - +397 (2,881)
     - -8 (-58)
     -
     -
     -
     -
     - 389 (2,823)
   * - port buffers
     -
     - +237 (1,720)
     - 1 resized (+16)
     -
     -
     -
     - 237 (1,736)
   * - ``repair_design`` buffers
     -
     - +4,830 (36,390)
     - -4, 358 resized (+1,047)
     - +19, 112 resized (+522)
     -
     - +24 (348)
     - 4,869 (38,307)
   * - ``repair_timing`` buffers (``rebuffer``)
     -
     -
     - +1 (7)
     - +2 (17)
     -
     -
     - 3 (24)
   * - hold cells (``dlygate4sd3_1``)
     -
     -
     - +699 (11,414)
     - +22 (359)
     -
     - +47 (768)
     - 768 (12,541)
   * - clock tree buffers (``buf_16``)
     -
     -
     - +2,372 (107,594)
     -
     -
     - +1 (45), the split copy
     - 2,373 (107,639)
   * - clock delay buffers (``buf_16``)
     -
     -
     - +116 (5,262)
     -
     -
     -
     - 116 (5,262)
   * - clock load cells
     -
     -
     - +356 (3,389)
     -
     -
     -
     - 356 (3,389)
   * - ECO driver buffers
     -
     -
     -
     -
     -
     - +24 (548)
     - 24 (548)
   * - antenna diodes
     -
     -
     -
     - +6 (33)
     - +5 (27)
     - +16 (87)
     - 27 (147)
   * - logic and flops resized
     -
     - 1 (+11)
     - 3 (+9)
     - 2 (+5)
     -
     -
     - (+25)
   * - total
     - +397 (+104,255)
     - +5,059 (+38,062)
     - +3,540 (+128,739)
     - +49 (+937)
     - +5 (+27)
     - +112 (+1,796)
     - +9,162 (+273,816)

The repair steps added no ``split`` buffers and no gate clones.

Causes
------

Ranked by the area that they add:

.. list-table::
   :header-rows: 1
   :widths: 26 9 11 54

   * - Cause
     - Cells
     - Area (um2)
     - Evidence
   * - clock tree of ``buf_16`` alone, 4.6 flops a leaf
     - 2,845
     - 116,290
     - The tree builder was offered one buffer (``CTS-0052`` lists only
       ``sg13g2_buf_16``). 1,529 leaf buffers drive 4.6 sinks on average,
       837 of them exactly four, because the clusters are 50 um across.
       116 delay buffers balance the SRAMs, the clock gates and the ungated
       registers against the gated branches, and 356 dummy loads balance
       the leaves.
   * - full scan
     - none
     - 101,374
     - Every one of the 6,984 flops becomes ``sdfrbpq_1`` at the floorplan,
       14.5 um2 more each. The specification asks for it.
   * - fanout limit of 8
     - 4,457
     - 32,350
     - Repair at placement found 699 fanout violations. Scan enable takes
       1,251 buffers (1,233 on ``scan_en`` for 6,984 ``SCE`` pins) and reset
       1,236 (1,199 on the reset mux for 6,780 ``RESET_B`` pins), each tree
       about 24% over the least possible. The other 504 nets of more than 8
       sinks take 1,970 cells (the CIC's carrier decode with 3 x 240 pins,
       LMS and configuration decodes, the BIST expected word to 192 SRAM
       pins).
   * - hold repair
     - 768
     - 12,541
     - 506 cells on SRAM inputs, 150 on scan paths, 90 between clock
       branches and 22 on input ports, below.
   * - long nets of 8 sinks or fewer
     - 443
     - 5,215
     - 199 cells (2,817 um2) sit on SRAM data outputs, whose second load,
       the BIST checker's word register, is placed away from both the SRAM
       and the consumer (the median span from the SRAM pin at placement is
       535 to 646 um). The
       filterbank takes 134, the BIST 33 and the LMS 52.
   * - ties on the SRAM bit masks
     - 389
     - 2,823
     - 384 ties hold ``A_BM`` and ``A_BIST_BM`` high, one tie a pin.
   * - port buffers
     - 237
     - 1,736
     - one ``buf_1`` at each signal port
   * - upsizing in timing repair
     - 477 resized
     - 1,386
     - mostly ``repair_design`` buffers from ``buf_1`` to ``buf_2`` and
       ``buf_4`` at the clock tree and global route
   * - antenna diodes
     - 27
     - 147
     -

The placement repair reported it so:

::

    [INFO RSZ-0034] Found 68 slew violations.
    [INFO RSZ-0035] Found 699 fanout violations.
    [INFO RSZ-0036] Found 113 capacitance violations.
    [INFO RSZ-0038] Inserted 4830 buffers in 833 nets.

Hold cells
~~~~~~~~~~

We timed the final database (``6_final.odb``, ``6_final.sdc``, the
sign-off's slow and fast SPEFs) and took, for every hold cell, the worst
minimum-delay path to the endpoints behind it. Fast binds everywhere.
None of the 768 cells sits on a path whose two registers share a clock gate.

=============================  =====  ==========  =========  ========  ==============
Endpoint                       Cells  Area (um2)  Endpoints  Skew ns   Library hold ns
=============================  =====  ==========  =========  ========  ==============
SRAM inputs (``A_DIN`` 446)    506    8,263       229        +0.16     0.38
scan inputs ``SCD``            150    2,450       150        +0.13     -0.10
flop ``D``, across branches    90     1,470       90         +0.10     -0.10
flop ``D`` from input ports    22     359         22         +0.12     -0.10
=============================  =====  ==========  =========  ========  ==============

Skew is the capture clock's arrival less the launch's, the median at the fast
corner. The SRAM inputs need the most, because the SRAM's own hold time
(0.34 to 0.39 ns fast, 0.83 to 0.98 ns slow) comes on top of a clock that
arrives after the launching flops. Each SRAM's two clock pins sit behind 11
or 12 of the tree builder's delay buffers (0.54 to 0.58 ns fast, 1.23 to
1.31 ns slow), the last 6 or 7 of them its own. The hold repair at the clock
tree started there:

::

    [INFO RSZ-0046] Found 517 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -1.039 | -171.082 | u_odd_sram.u_macro/A_DIN[21]
    [INFO RSZ-0032] Inserted 699 hold buffers.

and the path to that pin now reads, at fast:

::

       0.002    0.958 ^ u_filterbank.odd_wdata[21]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       0.129    1.087 ^ u_filterbank.odd_wdata[21]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       0.244    1.331 ^ hold5902/X (sg13g2_dlygate4sd3_1)
       0.245    1.576 ^ hold5466/X (sg13g2_dlygate4sd3_1)
       0.254    1.830 ^ hold5903/X (sg13g2_dlygate4sd3_1)
       ...
       0.043    1.189 ^ delaybuf_84_clk/X (sg13g2_buf_16)
       0.001    1.190 ^ u_odd_sram.u_macro/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
       0.372    1.554   library hold time
                0.278   slack (MET)

The SRAMs can take an earlier clock. Setup into ``A_DIN`` and ``A_ADDR`` has
6.14 ns or more at slow, and hold from the SRAM outputs 1.75 ns or more at
fast. Of the 319 register-to-register endpoints (scan included), the largest
groups run from the ungated register tree into gated branches (74 into the
configuration's frequency gates, 35 into the I/Q sample gate) and between
the CIC's comb carriers (21). The scan chains are stitched by location and
join flops of different gates. Input ports count their budget from the mean
clock arrival, and the capture registers sit about 0.12 ns later.

SRAM output loads
-----------------

Four SRAM data outputs ended over the SRAM's 64 fF at sign-off. We measured
every data output with the parasitics of each step at the slow corner
(``scripts/sram_loads.tcl``): the global-route estimate on ``5_1_grt.odb``
with the platform's ``setRC.tcl``, the placement estimate on
``5_route_routed.odb`` (what the ECO's repair plans with), the ECO's own
extraction before (``5_5_eco_before.spef``) and after
(``5_5_eco_after.spef``), and the sign-off's ``slow_1p08V_125C.spef``. The
loads are about 5.25 fF of pins in every case.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 8 8 8 10 8 9 9

   * - Output
     - HPWL / routed (um)
     - Metal5 and up
     - Coupling
     - Global route (fF)
     - Placement (fF)
     - ECO before / after (fF)
     - Sign-off (fF)
     - Sign-off / global route
     - Sign-off / ECO
   * - ``u_reorder_sram`` ``A_DOUT[50]``
     - 263 / 266
     - 65%
     - 67%
     - 37.2
     - 50.8
     - 62.7 / 62.6
     - 69.5
     - 1.87
     - 1.11
   * - ``u_even_sram`` ``A_DOUT[2]``
     - 250 / 389
     - 61%
     - 39%
     - 54.9
     - 48.5
     - 59.6 / 59.7
     - 66.2
     - 1.21
     - 1.11
   * - ``u_reorder_sram`` ``A_DOUT[56]``
     - 213 / 242
     - 60%
     - 70%
     - 34.8
     - 42.1
     - 59.3 / 59.4
     - 65.8
     - 1.89
     - 1.11
   * - ``u_even_sram`` ``A_DOUT[54]``
     - 252 / 303
     - 43%
     - 45%
     - 46.6
     - 48.8
     - 58.7 / 58.7
     - 65.1
     - 1.40
     - 1.11
   * - ``u_odd_sram`` ``A_DOUT[53]``
     - 197 / 223
     - 64%
     - 64%
     - 33.6
     - 39.4
     - 53.8 / 53.7
     - 59.6
     - 1.77
     - 1.11
   * - ``u_odd_sram`` ``A_DOUT[21]``
     - 200 / 200
     - 79%
     - 68%
     - 27.2
     - 40.9
     - 49.7 / 49.7
     - 54.9
     - 2.02
     - 1.10
   * - ``u_even_sram`` ``A_DOUT[56]``
     - 155 / 164
     - 0%
     - 53%
     - 34.9
     - 32.1
     - 33.9 / 33.9
     - 37.3
     - 1.07
     - 1.10
   * - ``u_reorder_sram`` ``A_DOUT[1]``
     - 231 / 231
     - 0%
     - 7%
     - 45.3
     - 43.6
     - 25.1 / 25.2
     - 27.8
     - 0.61
     - 1.10
   * - median of the 141 outputs whose load the ECO left alone
     - 1.01 routed / HPWL
     -
     - 37%
     -
     -
     -
     -
     - 1.07 (0.61 to 2.02)
     - 1.10

"Metal5 and up" is the share of the routed length on Metal5 and TopMetal1.
"Coupling" is the share of the extracted wire capacitance that couples to
other nets.

Sign-off against the ECO is a plain scale. The sign-off's slow SPEF is its
typical SPEF with ``*C_UNIT 1.12 PF``, and the typical SPEF is
``6_final.spef``, which is ``5_5_eco_after.spef``. The ECO judged its result
on that extraction unscaled (``after: 0 slew and 0 capacitance
violations``), and five outputs stood between 53.7 and 62.6 fF, under 64.
Scaled by 1.12, four of them pass 64.

The ECO's repair did see these nets. Its 20% margin puts the target at
51.2 fF, and 31 outputs stood above that in its extraction (the repair
reported ``Found 31 capacitance violations``). It buffered 23 of them, exactly
those whose placement estimate was also above 51.2 fF. The eight it left ran
39.4 to 50.8 fF by that estimate. ``eco.tcl`` sets the parasitics source to
placement before its repair, so the repair finds a violation on the extracted
load but plans the net on the estimate, and inserts nothing where the
estimate meets the target. Three of the eight then fell to 40 to 45 fF when
neighbouring wires were routed again. Coupling alone moves loads that much,
since 16 outputs that the ECO did not touch changed by 3 to 19 fF.

Global route against sign-off is mostly capacitance per micron, not length.
Routed length is within 1% of HPWL at the median, and where a net detoured
(``u_even_sram`` ``A_DOUT[2]``, 389 um against 250 um of HPWL) the global
route held the same detour (49.6 fF of wire against 49.0 fF from the routed
length at the table's rates). A least-squares fit over the 19,551 signal
nets of 20 um or more in ``6_final.spef`` gives:

=========  ============================  ======================
Layer      ``setRC.tcl`` (fF/um)         extracted, fit (fF/um)
=========  ============================  ======================
Metal2     0.169                         0.126
Metal3     0.183                         0.154
Metal4     0.166                         0.131
Metal5     0.086                         0.157
TopMetal1  not set                       0.096
via        not modelled                  0.11 fF each
=========  ============================  ======================

Over all those nets the table's total is within 2.5% of the extraction, but
on the 1,143 nets that run mostly on Metal5 the extraction is 1.52 times the
table, and on the rest 0.91 times. The reorder SRAM's outputs run east on Metal5 beside the
reorder's grid output wires (``A_DOUT[50]`` couples 14.2 fF to
``grid_out_data[0]`` and 19.4 fF to one buffered net), which the table cannot
know of. Vias add about 1 fF a net. So the global-route estimate misses by
the Metal5 table and coupling, the ECO by the corner scale and by planning
its repair on the estimate.

Fixes for the flow
------------------

None of these has been run. The effects are estimates from this run's
databases.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Fix
     - Where
     - Expected effect
   * - ECO extraction at the sign-off's corner scale
     - In ``extract_routed`` of ``flow/common/eco.tcl``, read the written
       SPEF with ``*C_UNIT 1.12 PF`` for ``slow`` and ``0.88 PF`` for
       ``fast`` (``read_spef -corner``).
     - The ECO's figures match the sign-off's. The four outputs show as 65
       to 70 fF before the repair.
   * - over-limit nets buffered at the driver
     - A step in ``eco.tcl`` beside the weak-driver step gives a net whose
       extracted load exceeds ``(1 - RXFE_ECO_CAP_MARGIN / 100)`` of its
       pin's limit an ``eco_drive`` buffer at the driver.
     - The eight outputs that the repair left here are buffered.
   * - Metal5 capacitance of the estimates
     - ``LAYER_PARASITICS_FILE`` in ``flow/rxfe_antenna/config.mk`` names a
       file that sources the platform's ``setRC.tcl`` and sets Metal5 to
       1.57E-04 pF/um.
     - Global-route and placement estimates count Metal5 at the fitted rate
       instead of about half of it.
   * - a buffer at each SRAM data output
     - ``flow/rxfe_antenna/sram_buffers.tcl``, in the flow since this run
     - The ``A_DOUT`` nets become short stubs. The 192 ``buf_4`` (2,787 um2)
       take the place of the 199 repair cells (2,817 um2) on those nets
       here.
   * - smaller clock buffers, fuller leaves
     - ``CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16`` and
       ``CTS_CLUSTER_DIAMETER = 100`` in ``config.mk``
     - The 1,529 leaf ``buf_16`` (69,400 um2) become about 880 leaves of
       ``buf_8`` or smaller (about 21,000 um2). Clock slew (150 ps at
       typical) and skew must be checked again.
   * - SRAM clocks out of the latency balance
     - A step in ``flow/rxfe_antenna/cts.tcl``, ahead of the repair,
       connects each SRAM's ``A_CLK`` and ``A_BIST_CLK`` to the input of its
       own delay-buffer chain (6 or 7 cells) and removes the chain.
     - The SRAM clock comes about 0.15 ns before the launching flops at
       fast instead of 0.16 ns after, so each input needs one delay cell
       instead of two or three (about half of the 506). There are 20 delay
       buffers fewer.
   * - scan chains ordered by clock gate
     - ``scan_stitch`` in ``flow/common/scan.tcl`` keeps the flops of one
       clock gate together within a band.
     - Part of the 150 hold cells on ``SCD`` go.

The fanout buffers stay, because the limit of 8 is the kit's and the two
largest trees are near their minimum.

Notes
-----

The hold figures come from the final database, not from the session that
inserted the cells (699 of them at the clock tree, on placement parasitics),
and each cell is counted with its worst endpoint. The estimate that the
global-route repair acted on is not saved, because the repair routes its nets
again, so the global-route column is the final route in ``5_1_grt.odb``
(``A_DOUT[2]`` stands at 54.9 fF there, over the repair's target). The
results' ``5_5_eco_before.spef`` was written again at 23:29 by the stopped
second ECO from the same ``5_route_routed.odb``, and we read it as the first
ECO's extraction. The global routes in ``5_route.odb`` are incomplete after
the ECO, so no global-route estimate was taken after it.

The scripts run from the repository root on any partition build. The first
prints the cells by kind at each stage, the changes between stages and the
buffer trees, and the second the load of every SRAM data output:

::

    openroad -python -exit -no_splash scripts/cell_growth.py
    DATABASE=<odb> PARASITICS=<global_routing|placement|spef> openroad -exit -no_splash scripts/sram_loads.tcl

After the fixes
---------------

The second closure run of the partition (``runs/closure.rst``) took three of
the proposals: a buffer at every SRAM output, the SRAMs' clock chains out
after the tree, and the sign-off's corner scales in the ECO and the views.
``scripts/cell_growth.py`` on its databases, against the run above:

========================  ===============  ===============
Kind (in ``6_final``)     Run above        Closure run
========================  ===============  ===============
hold cells                768              465
clock delay buffers       116              95
SRAM output buffers       0                192 (2,787 um2)
ECO driver buffers        24               34
antenna diodes            27               31
all counted cells         54,120           53,858
cell area (um2)           988,739          983,944
========================  ===============  ===============

On the same placement, the repair after the tree put in 327 hold cells with
the SRAM clocks earlier, where it had put in 632 with them late, and the SRAM outputs load at most 18.5 fF at slow in the sign-off,
against 69.5 fF. The clock tree's 2,377 ``sg13g2_buf_16`` remain, because the
buffer list with smaller leaf buffers has not been run.
