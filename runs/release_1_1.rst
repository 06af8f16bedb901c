Release 1.1 run
===============

The run that released 1.1: ``make -j 2 signoff`` on a clean clone of commit
389bd9b, with ``build/`` a link to an empty folder, started at 23:47:37 UTC
on 2026-12-24 and ended at 04:53:57 UTC on 2026-12-25 with exit code 0. The
clone stood where the sign-off command finds the specification's lock, so
``lock`` was judged at both levels (it was not applicable in the 1.0
release run). Thread counts are the pinned ones: partition 8 to placement
and 6 after, top 6, the ECO 6; sign-off runs ``-j 8``.

Tool lines
----------

::

    git clone <main> <clone> && cd <clone> && ln -s <empty folder> build
    make -j 2 signoff
      final-antenna abstract-antenna       partition flow, views one corner a session
      signoff run signoff/rxfe_antenna.toml -j 8 --record --out build/signoff/rxfe_antenna
      final-top                            the 1.0 top on the partition's views
      eco-taps                             eco/supply_taps.tcl on the top's 6_final.odb
      signoff run signoff/rxfe_top_eco.toml -j 8 --record --out build/signoff/rxfe_top_eco
      make -j 1 own-checks                 floorplan checks, scan, four-state, flat timing,
                                           IR/EM, BIST through the TAP
    scripts/release_figures.py build --log <make log>

Beside the run, on the build machine's earlier build of the same databases,
``make irem-bad-feed`` (``runs/ir_em.rst``), ``make density-antenna
density-top`` and two dry runs of ``.ci/run`` ran, which loaded the
machine during the partition's flow and the top's global routing but change
no result: every stage keeps its pinned thread count. The stage times
therefore differ from 1.0's in both directions.

Stage times
-----------

Seconds, from ``build/flow/*/times.txt``; 1.0's release run for comparison:

==============  ==================  ==================
Stage           Partition           Top
==============  ==================  ==================
synthesis       75 (43)             99 (67)
floorplan       20 (11)             12 (7)
placement       149 (83)            249 (144)
clock tree      122 (77)            129 (73)
global route    391 (265)           1,732 (1,384)
detailed route  3,189 (1,951)       1,898 (2,489)
ECO             2,306 (1,782)       1,240, 949, 442 (1,510, 628, 333)
final and GDS   175 (104)           102 (69)
==============  ==================  ==================

The supply-tap ECO (``make eco-taps``) took 29 s (03:33:57 to 03:34:26
UTC). The partition's sign-off run took 33 minutes (01:38 to 02:11 UTC, DRC
with the extra rules 1,980 s), the released top's 59 minutes (03:34 to 04:34
UTC, DRC with the extra rules 3,563 s), and the own checks 20 minutes (04:34
to 04:54 UTC). The whole run took 5 hours 6 minutes.

Results
-------

::

    SIGNOFF PASS rxfe_antenna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rxfe_top_eco: 31 passed; not applicable: rebuilt, faults, record
      lock files: pass, 0 of 282 locked files are missing or changed   (both runs)
      lock pending: pass, 0 pending rows are not on the locked list    (both runs)
      lock limits: pass, 0 locked limits files of this name are not included   (partition)
      PASS  frozen       19 of 19 items passed
      PASS  goals        8 of 8 items passed
      PASS  drc          3 of 3 items passed, 3563 s
      ir drop/VDD: 0.90792 % (at most 1), 10.9 mV at clkbuf_1_1_0_clk (3589.68, 782.967)
      ir drop/VSS: 0.85058 % (at most 1), 10.2 mV at u_ant0 (914.28, 839.201)
    floorplan check passed                      (check-floorplan; its bad copy: 1 floorplan checks failed)
    top floorplan check passed                  (check-floorplan-top; its four bad copies fail as planted)
    scan: 9 passed, 0 failed
    scan: 39 passed, 0 failed
    FOURSTATE PASS rxfe_antenna: no unknown value on 12 outputs
    FOURSTATE PASS rxfe_top: no unknown value on 13 outputs
    func_slow: PASS flat func slow: setup WNS 0.013 TNS 0.000, hold WNS 0.134 TNS 0.000, unannotated loaded nets 0
    func_fast: PASS flat func fast: setup WNS 2.791 TNS 0.000, hold WNS 0.026 TNS 0.000, unannotated loaded nets 0
    shift_slow: PASS flat shift slow: setup WNS 1.373 TNS 0.000, hold WNS 0.134 TNS 0.000, unannotated loaded nets 0
    shift_fast: PASS flat shift fast: setup WNS 5.781 TNS 0.000, hold WNS 0.026 TNS 0.000, unannotated loaded nets 0
    mbist_slow: PASS flat mbist slow: setup WNS 0.013 TNS 0.000, hold WNS 0.134 TNS 0.000, unannotated loaded nets 0
    mbist_fast: PASS flat mbist fast: setup WNS 2.791 TNS 0.000, hold WNS 0.026 TNS 0.000, unannotated loaded nets 0
    IR EM PASS rxfe_antenna
    VDD             0.057    1.152    1.209       2.00  PASS
    VSS             0.077    1.070    1.146       2.00  PASS
    Metal1     VDD         0.2038         0.3080   66.2%  PASS    (3538.80, 1425.06), 0.44 um wide
    IR EM PASS rxfe_top
    bist-gate: 2 passed, 0 failed in 264 s

Top figures: setup +0.013 ns at slow (``func`` and ``mbist``), hold
+0.051 ns at fast, ``clk`` insertion 4.587 / 2.964 / 2.070 ns at slow /
typical / fast, port skew 0.374 ns at slow, 19,962 cells, 120.5 mW.
Partition: setup +0.044 ns, hold +0.034 ns, 53,858 cells at 63.5%,
27.63 mW, drop 0.061%. The ``--record`` runs wrote the same values as the
committed rows of ``runs/signoff.csv``, which the clone's checkout therefore
left unchanged. ``scripts/release_figures.py`` prints these figures and the
clock and flat insertion tables of ``doc/integration.rst`` from the run's
build folder.

Reproducibility
---------------

Every database of the run equals its counterpart on the build machine byte
for byte (sha256):

==========================================  ==============================
Database                                    sha256 (first 16 digits)
==========================================  ==============================
partition ``5_2_route.odb``                 ``bf183f443b8ef817``
partition ``6_final.odb``                   ``6157512111a0196d``
1.0 top ``5_2_route.odb``                   ``b97f31a7ddbc2c6f``
1.0 top ``6_final.odb``                     ``0be8e0153654b23d``
released top, ECO ``6_final.odb``           ``49edca70d04def20``
==========================================  ==============================

The partition's and the 1.0 top's equal the 1.0 release run's, and the ECO's
equals the one that ``runs/eco.rst`` signed off, so the figures of both
records agree to the last digit. ``scripts/release_figures.py`` on this
run's build and on the build machine's prints the same lines but for the
lock items (not applicable to the partition there) and the stage and DRC
times.

After the run
-------------

In the same clone, after the top's ECO and beside its sign-off run:
``make handoff`` (03:40 to 03:48 UTC, ``handoff check: 0 failed``), ``make
handoff-bad`` (``handoff-bad: the four broken LEFs caught``) and ``make
image-top image-antenna``. The hand-off's LEFs, netlists, Liberty views and
``.clock`` files equal those of the build machine's hand-off byte for byte,
and its GDS files equal them record for record apart from the dates of the
library and cell headers. The layout pictures came out equal to the
committed ones. The drop maps in ``doc/img`` are those of the ECO's own runs
on the equal database (``runs/eco.rst``).

Density rules
~~~~~~~~~~~~~

The kit's ``run_drc.py --density_only`` (4 threads) ran on the hand-off
layouts that ``make handoff`` had built from the build machine's databases,
equal to this run's (above): the partition's from 23:52 to 23:58 UTC by hand,
with the command that ``make density-antenna`` now gives, and the top's from
00:05 to 00:47 UTC through ``make density-top``. ``scripts/density_table.py``
tabulates each, and both fail:

::

    DENSITY FAIL rxfe_antenna: 37 rules, 11 with markers (M1.j, M2.j, M3.j, M4.j, M5.j, M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h, TM1.c, TM2.c)
    DENSITY FAIL rxfe_top: 37 rules, 12 with markers (AFil.g, M1.j, M2.j, M3.j, M4.j, M5.j, M1Fil.h, M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h, TM1.c)

Every marker is a minimum density; no maximum-density (``.k``, ``.d``) or
slit rule fails. The top's figures with the partitions merged in are in
``doc/integration.rst`` ("Blockages"). The partition alone reads Metal1
29.2%, Metal2 to Metal5 10.7% to 15.4%, TopMetal1 9.6% and TopMetal2 0%
globally, since its TopMetal2 belongs to the top. Fill is the chip's step;
the block's sign-off has not been repeated with fill.

Not run or open
---------------

- The open items of the release notes stand: the middle north tap group
  39.66 um off its position, the ring feeding all fifteen pin shapes, the
  current limits at 105 C, no metal fill, the top's setup margin of
  +0.013 ns.
