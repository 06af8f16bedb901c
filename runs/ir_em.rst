IR drop and current density at 1.25 times peak power
====================================================

The check (``make irem-antenna irem-top``) has run on several databases.
Each section below names the databases and the power that it read; this
table sums them up, at 1.25 times the workload's power, with the top's drop
taken together with the partition's:

=========================  ===================  ==========  ==========  ===============  =======
Run                        Power, partition /   VDD drop    VSS drop    Worst Metal1     Verdict
                           top in all           (2% limit)  (2% limit)  rail (of 70%)
=========================  ===================  ==========  ==========  ===============  =======
first check, 02:36 UTC     28.57 / 125.72 mW    1.251%      1.156%      97.0%            PASS
(below)
closure databases          27.63 / 120.0 mW     1.192%      1.123%      100.8%           FAIL
(below)
release 1.0 run            27.63 / 120.47 mW    1.137%      1.101%      71.1%            PASS
(``runs/release.rst``)
released top after the     27.63 / 120.47 mW    1.209%      1.146%      66.2%            PASS
supply-tap ECO, fed at
the edge pins
(``runs/eco.rst``)
release 1.1 run            27.63 / 120.47 mW    1.209%      1.146%      66.2%            PASS
(``release_1_1.rst``)
released top, one VDD      27.63 / 120.47 mW    1.500%      1.146%      225.5%           FAIL
feed point left out (bad
input, below)
=========================  ===================  ==========  ==========  ===============  =======

The power figures are those of the sign-off run that each check read: the
first check's power reports (28.57 mW and 125.72 mW) came from runs on
earlier databases than the release's, which measured 27.63 mW and
120.47 mW.

First check
-----------

Run: ``make irem-antenna`` and ``make irem-top`` on 2026-12-24 from 02:36
to 02:40 UTC, 2 threads, then ``make irem-maps``. ``make irem-bad`` ran from
02:22 to 02:27 UTC on the same partition database. The scripts are those of
the change that adds this record, and main stood at 275ff47. A first pass of
both levels at 02:18 UTC, with main at 5b6bb99, gave the same figures.

Both levels pass. The partition's drop is 0.072% on VDD and 0.069% on VSS,
the top's 1.179% and 1.088%, so the two levels together reach 1.251% and
1.156% against 2%. The worst grid item is a Metal1 rail of the top at 97.0%
of 70% of its limit. The top's rail via stacks, which failed before at
265.7%, are at 9.6%.

Databases
---------

The check read the routed database of each level,
``build/flow/LEVEL/results/ihp-sg13g2/LEVEL/base/6_final.odb``:

================  ====================  ==================================================================
Level             Written (UTC)         sha256
================  ====================  ==================================================================
``rxfe_antenna``  2026-12-23 23:21:12   ``5ecf60b7c3122177881315bcf200841b9884698220a71b2132106c4a43cdc839``
``rxfe_top``      2026-12-24 01:07:10   ``b5c4c1ca3358fae49aaf4d9e2f490941c12dd01d13468e4bdccfc0fc35433693``
================  ====================  ==================================================================

They are the fenced partition after its ECO (``runs/partition_route.rst``)
and the fourth top after its ECO (``runs/top_route.rst``). Note that they are
not the routed databases of 275ff47. They were built before 198d2c7 and the
flow changes after it (Metal5 over the SRAMs, the SRAM output buffers, the
top's clock delay chains, clock wire estimates and antenna rounds), which no
database had gone through when we ran. Every report now prints the path, sha256 and write time
of the database that it read. When the databases are rebuilt, the power
reports must be made again first (``make irem-power-antenna
irem-power-top``), because the check now fails on a power report whose
recorded database differs from the one that it reads.

Workload and power
------------------

Peak power is the power of the benches' ``workload`` run: all carriers on
all antennas, full-scale noise on the I/Q inputs, every canceller adapting
with its ``LMS_STEP`` set, and the FFT grid at full rate. The power reports
come from ``make irem-power-antenna`` and ``make irem-power-top``, which run
``signoff run ... --only power`` on each level. That run takes the activity of
``test=workload`` in mode ``func`` from a simulation without cell delays, so
glitch power is left out, and computes power at the typical corner (1.2 V,
25 C) with every pin annotated.

Power of the first check (its power reports, on the databases above):

=============================  ===============  ===============
Figure                         Partition        Top
=============================  ===============  ===============
workload length                581.8 us         597.7 us
power at the workload          28.57 mW         125.72 mW (11.44 mW own
                                                logic, 4 x 28.57 mW
                                                partitions)
power judged (1.25 x)          35.71 mW         157.15 mW
=============================  ===============  ===============

The partition's figure contains 0.31 mW of SRAM power from the kit's
typical SRAM model, so it is an estimate in that part. At the top, each
partition counts with the power of its own run and is drawn as its abstract,
so every figure of the top rests on the abstract and is an estimate.

Current limits
--------------

Until now the check took the technology LEF's DCCURRENTDENSITY and, as LEF
defines it, read the cut layers' values as mA per um2 of cut. On a 0.19 um
cut (0.0361 um2) that allows 0.0144 mA a cut of Via1 to Via4, and the top's
VSS stack at (1805.10, 249.48) failed:

::

    Via1       VSS   0.7440 mA/um2 0.280 mA/um2  265.7%  FAIL    (1805.10, 249.48), 10 cuts

The kit's own figures are per via. The check now holds every grid item to
70% of the table in the SG13G2 Process Specification, section 2.15 (Maximum
Current Densities, 11 years at 105 C). We read that table in the kit's copy
of the document under ``$PDK_ROOT/ihp-sg13g2``, and the figures below are the
same there.

============  ======================================  ========================
Layer         Limit                                   70% (check)
============  ======================================  ========================
Metal1        0.36 mA from 0.16 to 0.36 um wide,      0.252 mA, 0.7 mA/um
              1 mA/um above
Metal2 to 5   0.6 mA from 0.2 to 0.3 um wide,         0.42 mA, 1.4 mA/um
              2 mA/um above
TopMetal1     15 mA/um                                10.5 mA/um
TopMetal2     16 mA/um                                11.2 mA/um
Cont          0.3 mA a contact                        0.21 mA
Via1 to 4     0.4 mA a cut                            0.28 mA
TopVia1       1.4 mA a cut                            0.98 mA
TopVia2       10 mA a cut                             7.0 mA
============  ======================================  ========================

A via's cuts are counted from the solver's network, which gives a via of n
cuts the resistance of one cut over n. The check also counts the cut shapes
of every grid via in the database, layer by layer, and fails when the two
counts differ. They agreed on both rails of both levels (for example 21,995
Via1 cuts and 11,314 TopVia1 cuts on the partition's VDD). The peak power
scale of 1.25 and the 70% margin are unchanged.

Drop
----

========  ===============  =========  ===============  ========
Rail      Partition        Top        Both levels      Limit
========  ===============  =========  ===============  ========
VDD       0.869 mV,        14.146 mV  1.251%           2%
          0.072%           1.179%
VSS       0.823 mV,        13.053 mV  1.156%           2%
          0.069%           1.088%
========  ===============  =========  ===============  ========

Each level also meets its own share (0.75% for the partition, 1.25% for the
top). The partition's worst pins are a filterbank flop
(``u_filterbank.even_men$_DFF_PN0_``, VDD) and a cell at (601.07, 669.31)
(VSS), both just south of the even 64x64 SRAM. The top's worst pins are the
partitions' own supply pins, ``u_ant3/VDD`` at 14.15 mV and ``u_ant0/VSS`` at
13.05 mV, so the top's figures are estimates on the abstract. The sum adds
the partition's worst pin to the top's worst, which lie in different places,
so it is an upper bound.

.. image:: ../doc/img/rxfe_antenna_drop.png
   :width: 720
   :alt: drop map of the partition, VDD and VSS side by side

.. image:: ../doc/img/rxfe_top_drop.png
   :width: 720
   :alt: drop map of the top, VDD above VSS, partitions hatched in the colour of their pins' drop

The maps (``make irem-maps``, from the voltage files of the runs above) show
the worst drop of each pixel's instance pins. At the top, each partition is
hatched in the colour of the drop at its supply pins, and the cells of the
channels and of the south strip carry the rest.

Current
-------

Worst item of each layer against 70% of its limit:

=========  ==========  ====  ==========  =========  ======  =====================================
Level      Layer       Rail  Current     70% limit  Ratio   Worst item
=========  ==========  ====  ==========  =========  ======  =====================================
partition  Metal1      VSS   0.0927 mA   0.308 mA   30.1%   (339.90, 684.18), 0.44 um rail
partition  Via1 to 4   VDD   0.0481 mA   1.400 mA   3.4%    (451.08, 695.52), 5 cuts each
partition  Metal5      VDD   0.0040 mA   2.240 mA   0.2%    (796.39, 761.67), 1.60 um strap
partition  TopVia1     VDD   0.0481 mA   1.960 mA   2.5%    (451.08, 695.52), 2 cuts
partition  TopMetal1   VDD   0.0000 mA   23.10 mA   0.0%    (47.88, 21.12), 2.20 um pin, judged
                                                            at the top
top        Metal1      VDD   0.2989 mA   0.308 mA   97.0%   (3533.42, 1425.06), 0.44 um rail
top        Via1 to 4   VSS   0.2686 mA   2.800 mA   9.6%    (1805.10, 249.48), 10 cuts each
top        TopVia1     VSS   0.2686 mA   3.920 mA   6.9%    (1805.10, 249.48), 4 cuts
top        TopMetal1   VDD   18.880 mA   42.00 mA   45.0%   (5345.70, 257.04), 4.00 um strap
top        TopVia2     VSS   1.4810 mA   7.000 mA   21.2%   (3572.05, 1425.88), 1 cut
top        TopMetal2   VSS   21.500 mA   134.4 mA   16.0%   (5360.00, 70.48), 12.00 um strap
=========  ==========  ====  ==========  =========  ======  =====================================

Every grid rail is 0.44 um wide and every strap is wider than the narrow
range, so the narrow-wire limits in mA did not apply on either database.
The grid has no contacts, and Metal2 to Metal4 carry only via stacks. The
worst item at the top is a Metal1 rail in the north corridor, 47 um west of
the middle north tap, with 3% left, so it is the item to watch when the
top's power rises. The worst via stack of the top stands in the channel
between ``u_ant0`` and ``u_ant1``, just south of the partitions.

======================================  ============  ============
Top, worst item                         Before        After
======================================  ============  ============
Via1 to Via4 (VSS stack, 10 cuts)       265.7% FAIL   9.6% PASS
TopVia1                                 38.8%         6.9%
TopVia2                                 26.1%         21.2%
Metal1 (0.44 um rail)                   97.0%         97.0%
verdict                                 FAIL          PASS
======================================  ============  ============

Bad inputs
----------

``make irem-bad`` runs the partition three times and passes only when every
run fails. At 20 times peak power it fails on the drop (1.158% VDD and 1.098% VSS
against 0.75%) and also on Metal1 current (481.5%). At 8 times peak power the
drop still passes (0.463% and 0.439%), and it fails on current alone:

::

    Metal1     VSS         0.5931         0.3080  192.6%  FAIL    (339.90, 684.18), 0.44 um wide
    Via1       VDD         0.3078         1.4000   22.0%  PASS    (451.03, 695.52), 5 cuts
    IR EM FAIL rxfe_antenna: Metal1 current

The third run, ``make irem-bad-via`` at 1.25 times peak power (05:07 UTC on
2026-12-24, main at d427a5b, same database and power report), leaves the
VDD rail with the most load (y = 695.52 um, 0.515 mA) with one Via1 cut in
memory, and the via branch failed for the first time:

::

    Via1       VDD         0.5150         0.2800  183.9%  FAIL    (551.83, 695.52), 1 cut
    IR EM FAIL rxfe_antenna: VDD drop; Via1 current

The drop failed with it (2.420%), and on this grid it always will, because a
Via1 cut at its limit of 0.28 mA drops 5.6 mV across its 20 ohm, and the rest
of its stack more than the 3.4 mV left of the partition's 9 mV.

Not checked
-----------

The pieces of wire that lie inside cell and SRAM pins are not judged (95,793
pieces in the partition, at most 0.0711 mA, and 31,691 at the top, at most
0.1279 mA). The partition's TopMetal1 pins are its sources, so their current
is judged only at the top, where they are part of the top's grid. The drop is static
and at typical power, with no glitch power. The check has not run on any
database built by the flow of 198d2c7 or later.

Closure databases
-----------------

Rerun on the databases of the closure runs (``runs/closure.rst``), with the
power of the two whole sign-off runs (partition 27.63 mW, top 120.0 mW in
all), 2 threads:

=====================  ===============  ===============
Figure                 Partition        Top
=====================  ===============  ===============
drop, VDD              0.057%           1.135% (1.192% with the partition's)
drop, VSS              0.077%           1.047% (1.123% with the partition's)
worst Metal1 rail      22.1%            100.8% FAIL
worst Via1 to Via4     3.2% (5 cuts)    9.9% (10 cuts)
worst TopVia1          2.3%             7.0%
worst TopMetal1        0.0%             43.4%
worst TopVia2          none             20.4%
worst TopMetal2        none             15.2%
=====================  ===============  ===============

::

    Metal1     VDD         0.3104         0.3080  100.8%  FAIL    (3531.11, 1425.06), 0.44 um wide
    IR EM FAIL rxfe_top: Metal1 current

The failing rail lies in the north corridor, the same one that stood at
97.0% before. Between its two via stacks stand the clock leaf buffer
``clkbuf_leaf_0_clk`` (``sg13g2_buf_16``) and nine ``sg13g2_buf_8`` wire
buffers. More via stacks or a strap in the corridor, or those cells set
apart, would cure it. Both need the top rebuilt from its floorplan and have
not been run, so ``irem-top`` stays open.

Top grid at half the TopMetal1 pitch
------------------------------------

A Metal1 rail of the top reaches the grid only where it crosses a TopMetal1
strap of its net, so the current in a rail next to a via stack is the
current of the cells on that side up to the middle of the run. With 4.0 um
straps at 25.2 um the run between two stacks of one net is 21.2 um.
``flow/rxfe_top/pdn.tcl`` now draws 2.0 um straps at 12.6 um: the same
TopMetal1 metal, the same share of Metal2 to Metal5 under the stacks, and
runs of 10.6 um. The top routes 1.25 mm of signal wire on TopMetal1 in all
(read from the closure database's DEF), so the narrower gaps cost it next
to nothing.

Trial before the rebuild (07:30 UTC on 2026-12-24, main at 2763042, 2
threads): ``scripts/grid_trial.tcl`` took the closure top's final database,
left its placement, removed its signal wires and its supply wires and pins,
and built the grid again, once with the old ``pdn.tcl`` and once with the
new. ``scripts/ir_em.py`` then read each with the top run's power (120.0 mW)
and parasitics. The old grid rebuilt in this way gives the closure figures
to the digit, so the trial reads what the flow draws:

=====================  ====================  ====================
Figure                 Old grid, rebuilt     New grid
=====================  ====================  ====================
drop, VDD              1.135%                1.058%
drop, VSS              1.047%                1.023%
worst Metal1 rail      100.8% FAIL           75.0%
worst Via1 to Via4     9.9% (10 cuts)        10.4% (5 cuts)
worst TopVia1          7.0%                  14.9% (1 cut)
worst TopMetal1        43.4% (4.00 um)       40.2% (2.00 um)
worst TopVia2          20.4%                 19.8%
worst TopMetal2        15.2%                 13.3%
verdict                FAIL                  PASS
=====================  ====================  ====================

::

    Metal1     VDD         0.2309         0.3080   75.0%  PASS    (3555.45, 1425.06), 0.44 um wide
    IR EM PASS rxfe_top

The worst rail is still the north corridor's under the same cells, now with
a quarter of its limit left. The trial keeps the old placement; the figures
of the rebuilt top are those of the release run.

Released top with one feed point left out
-----------------------------------------

The released top is fed at fifteen pin shapes, and the integration notes
require the ring to connect every one of them. ``make irem-bad-feed``
(``scripts/drop_feed.py``) writes the sign-off configuration's ``[power]``
table without the ``VDD`` feed point at (3574.34, 1519), the east shape of
the middle north pin, and runs ``irem-top`` with it. It must fail, and it
does. Run at 23:48 UTC on 2026-12-24 on the ECO's database of ``runs/eco.rst``
(sha256 ``49edca70...``, the release run's is equal), 2 threads, 129 s:

::

    VDD        17.324    1.444       1.25  FAIL    clkbuf_1_0_4_clk/VDD (3589.6800, 781.9520)
    VSS        12.835    1.070       1.25  PASS    u_ant0/VSS (914.2800, 839.2010)
    Metal1     VDD         0.6946         0.3080  225.5%  FAIL    (3538.80, 1425.06), 0.44 um wide
    IR EM FAIL rxfe_top: VDD drop; Metal1 current

The same point fed, the top reads 13.826 mV (1.152%) and 66.2%. The summed
drop with the partition's (1.500%) stays under 2%, so the top's own share
of 1.25% is what catches a missing feed.
