Supply-tap ECO of the top
=========================

Runs of 2026-12-24 that brought the core ring's ten supply taps to the
outline edge of the top (``eco/README.rst``). The start database is the 1.0
top's ``6_final.odb`` as ``make`` builds it, sha256
``0be8e0153654b23d89f783a7c7a6e1eabd9c84d725bfcb5eaa2f7c2d8edabd0c``
(release 1.0 run, ``runs/release.rst``); the partition is that run's,
unchanged.

Tool lines
----------

::

    make eco-taps
      openroad -exit -no_init -threads 6 -no_splash eco/supply_taps.tcl   (ORFS run target, top config)
      make -f $FLOW_HOME/Makefile ... WORK_HOME=build/eco/rxfe_top do-gds
    openroad -python -no_splash -exit eco/power_sources.py build/eco/rxfe_top/results/ihp-sg13g2/rxfe_top/base/6_final.odb
    python3 scripts/ir_em.py --level rxfe_top --results build/eco/rxfe_top/results/ihp-sg13g2/rxfe_top/base \
      --config signoff/rxfe_top_eco.toml ...   (make irem-top)
    signoff run signoff/rxfe_top_eco.toml ...

``make eco-taps`` takes 35 s (the ECO and the extraction about 20 s, the GDS
10 s).

Arrangement trials
------------------

Each trial is the ECO with other settings in a folder of its own, then the
project's drop analysis (``scripts/ir_em.py``) on it with the 1.0 release
run's workload power (120.47 mW, 150.58 mW at 1.25 times) and feed points on
the new pins. The 1.0 top, fed on its straps, reads 12.959 mV on VDD and
12.290 mV on VSS (1.080% and 1.024%), worst Metal1 rail 71.1%.

=======================================  ============  ============  =============
Trial                                    VDD drop      VSS drop      Worst Metal1
                                                                     rail
=======================================  ============  ============  =============
one 24 um stub a rail side by side,      17.392 mV     14.182 mV     182.0% FAIL
centred                                  1.449% FAIL   1.182%
outer rail split, 29 um, centred         16.579 mV     12.656 mV     228.4% FAIL
                                         1.382% FAIL   1.055%
outer rail split, 24 um, centred         16.967 mV     12.822 mV     232.8% FAIL
outer 20 um, inner 29 um, centred        16.668 mV     12.860 mV     227.4% FAIL
29 um, middle north group moved east     13.942 mV     12.956 mV     76.3%
29 um, middle north group moved west     13.826 mV     12.835 mV     66.2%
(the ECO as built)                       1.152%        1.070%
29 um, moved east, north inner 20 um     13.954 mV     13.080 mV     75.1%
29 um, middle group on its position,     14.414 mV     13.263 mV     116.6% FAIL
inner stub 13.2 um between two channel   1.201%        1.105%
arrays (one array removed)
=======================================  ============  ============  =============

The failing trials all failed at the middle north tap: there the centred
opening lay over the channel between the second and third partitions, whose
three VDD TopMetal1 straps reach the edge strap only through TopVia2 cuts in
it. Moved west, the group's eastern VDD stub lands on those straps.

A centred middle group cannot keep all three channel arrays: they lie
12.6 um apart, and an opening is at least 10 um plus its stub. With one
array removed (the last trial) the corridor Metal1 rail at (3555.45,
1425.06) carried 0.359 mA against 0.308 mA. The ECO therefore moves the
middle north group west (``eco/README.rst``, "Group position").

Per-shape feed currents of the ECO as built, from the trial's solution
(the current into the network at each feed point's nodes; 125.5 mA a rail):
VDD north 0.07 + 10.61, 4.34 + 28.92 and 10.56 + 0.08 mA, south 35.85 and
35.07 mA; VSS north 8.78, 33.18 and 12.90 mA, south 15.47 + 18.39 and
19.28 + 17.48 mA. The largest is 1.24 mA per um of a 29 um stub, 11% of
70% of the limit. Worst items of the trial besides the Metal1 rail: TopVia1
13.4%, TopMetal1 41.6%, TopVia2 20.5%, TopMetal2 25.9% (the south ``VDD``
edge strap beside its stub, 34.76 mA in 12 um).

Checks of the feed points: ``eco/power_sources.py --check`` passes on the
ECO's database against ``signoff/rxfe_top_eco.toml`` and fails (exit 1,
"the [power] sources ... are not the ECO's pins") on the last trial's
database.

The ECO as built
----------------

``make eco-taps`` at 21:16 UTC on commit 33d1b84's scripts (the DEF equals
the west-moved trial's byte for byte):

::

    supply_taps: north tap at x = 1193.335 um: group centre 1193.335 um (offset 0.000 um)
    supply_taps: north tap at x = 3580.000 um: group centre 3540.340 um (offset -39.660 um)
    supply_taps: north tap at x = 5966.665 um: group centre 5966.665 um (offset 0.000 um)
    supply_taps: south tap at x = 1790.000 um: group centre 1790.000 um (offset 0.000 um)
    supply_taps: south tap at x = 5370.000 um: group centre 5370.000 um (offset 0.000 um)
    supply_taps: 5 straps opened, 15 TopVia2 arrays removed
    power_sources: the [power] sources of signoff/rxfe_top_eco.toml are the ECO's 15 pin shapes

Layout groups first
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rxfe_top_eco.toml -j 6 --only
drc,lvs,routing,antenna,grid,frozen --out build/signoff/eco-layout``, 20:40
to 22:00 UTC, on the same geometry:

::

    PASS  antenna      1 of 1 items passed, 46 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  frozen       19 of 19 items passed, 189 s
            note: layer/TopMetal1: frozen.except allows 2 changes
    PASS  routing      6 of 6 items passed, 305 s
    PASS  lvs          10 of 10 items passed, 994 s
    PASS  drc          3 of 3 items passed, 4639 s

Before ``frozen.except`` was added, the same check failed on exactly the
removed TopVia2 arrays, which carry a TopMetal1 enclosure:
``fail layer/TopMetal1: 2 changes: VDD (via6_7_2000_12000_6_1_1960_1960 gone
from 1181.4 1450.48), VSS (via6_7_2000_12000_6_1_1960_1960 gone from 1779.9
70.48)``. With ``layers = ["TopMetal2"]`` (the layer that the ECO changes)
it failed as it should, since ``layers`` names the layers held unchanged:
``fail layer/TopMetal2: 2 changes: VDD (wire 12000 new at 60 1450.48), VSS
(wire 12000 new at 60 70.48)``. ``nets_rerouted`` counts the two supply
nets, whose wiring the ECO changes by design; its goal is at most 2.

Drop and current, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make irem-power-top`` (``signoff run signoff/rxfe_top_eco.toml --only
power``, 120.47 mW, the same as 1.0's) and then ``make irem-top
IR_EM_TOP_POWER=build/signoff/irem-power-top/report.json`` at 22:08 UTC,
against the 1.0 release run's ``irem-top``. At 1.25 times peak power, the
partition's drop added:

=====================  ========================  ========================
Figure                 1.0 (taps on the straps)  1.1 (pins at the edge)
=====================  ========================  ========================
VDD drop, top          12.959 mV, 1.080%         13.826 mV, 1.152%
VSS drop, top          12.290 mV, 1.024%         12.835 mV, 1.070%
VDD, both levels       1.137%                    1.209%
VSS, both levels       1.101%                    1.146%
worst Metal1 rail      71.1%                     66.2%
worst Via1 to Via4     9.6% (5 cuts)             9.4% (5 cuts)
worst TopVia1          13.7%                     13.4%
worst TopMetal1        40.2%                     41.6%
worst TopVia2          19.8% (VSS)               20.5% (VDD, 3 cuts)
worst TopMetal2        13.3%                     25.9% (south VDD strap
                                                 beside its stub)
=====================  ========================  ========================

Every item passes (``IR EM PASS rxfe_top``); the new stubs carry at most
35.85 mA in 29 um (11% of the bar) and the opened straps' ends are judged
with the rest of the grid. The drop map of the ECO database is
``doc/img/rxfe_top_drop.png`` (``make irem-maps``).

Own checks on the ECO database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 21:47 to 21:56 UTC: ``make check-floorplan-top`` passes (every placed-top
item and the 13 supply items), ``make check-floorplan-top-bad`` fails all
four broken copies as planted, ``make scan-sim-top`` passes (39 items: 38
chains and coverage), ``make bist-gate`` passes (2 runs: good, all fail bits
0; faulted, exactly the faulted SRAM), on the ECO's netlist, which is the 1.0
top's.

Whole sign-off run of the released top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rxfe_top_eco.toml -j 6 --record --out
build/signoff/rxfe_top_eco``, 21:18 to 22:43 UTC, on commit 33d1b84 and the
ECO's database of 21:17, with the partition's run of the 1.0 release run
beside it (its figures are the top's rows named ``rxfe_top_eco`` in
``runs/signoff.csv``):

::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       19 of 19 items passed, 227 s
    PASS  slack        63 of 63 items passed, 287 s
    PASS  ir           2 of 2 items passed, 786 s
    PASS  lvs          10 of 10 items passed, 1010 s
    PASS  mutants      2 of 2 items passed, 2336 s
    PASS  drc          3 of 3 items passed, 4886 s
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS rxfe_top_eco: 31 passed; not applicable: rebuilt, faults, record

=======================  ====================  ====================
Figure                   1.0 top (top run)     released top
=======================  ====================  ====================
setup, slow              +0.013 ns             +0.013003 ns
hold, fast               +0.051 ns             +0.050758 ns
``clk`` insertion, slow  4.587 ns              4.5867 ns
``clk`` port skew, slow  0.374 ns              0.3736 ns
power at the workload    120.47 mW             120.47 mW
drop, VDD / VSS          0.864% / 0.820%       0.908% / 0.851%
                         (fed on the straps)   (fed at the edge pins)
DRC markers              0                     0 (main and extra rules)
LVS                      clean                 clean
=======================  ====================  ====================

The timing figures agree to the picosecond: TopMetal2 carries no signal.
The extraction on the ECO's database changes the total capacitance of 85 of
19,316 nets of the top, by at most 0.15 fF or 0.074% (TopMetal1 wires under
the openings and stubs, whose coupling to TopMetal2 changes).

The ``lock`` check passed in this run because the work tree stands beside
the specification's lock; the 1.0 release clone did not.

Hand-off
~~~~~~~~

``make handoff`` (22:33 to 22:43 UTC) built every view of both levels, the
top's from the ECO's database: ``handoff check: 0 failed``, among them the
supply pins on TopMetal2 at the edge at the five taps, the LEF's TopMetal2
obstruction open at each pin and covering all other TopMetal2 of the GDS,
and the integration notes' supply table equal to the LEF. ``make
handoff-bad``: the four broken LEFs caught.

Reproducibility
~~~~~~~~~~~~~~~

``make eco-taps`` run again into another folder gives the same database and
DEF byte for byte; the SPEF differs only in its date line and the GDS only
in the time stamps of its structures. A clean clone of f9febb9 started
``make -j 2 signoff`` at 20:44 UTC beside these runs; its partition's
``5_2_route.odb`` equals the 1.0 release run's (sha256 ``bf183f44...``), and
it was stopped at 22:16 UTC, in the partition's ECO, because it could not
end before this work had to land. It is not a release run.

Flat timing
~~~~~~~~~~~

``make flat-timing`` (22:45 to 22:55 UTC) on the netlists and SPEF that the
released top's whole run and the partition's run exported:

::

    func_slow: PASS flat func slow: setup WNS 0.013 TNS 0.000, hold WNS 0.134 TNS 0.000, unannotated loaded nets 0
    func_fast: PASS flat func fast: setup WNS 2.791 TNS 0.000, hold WNS 0.026 TNS 0.000, unannotated loaded nets 0
    shift_slow: PASS flat shift slow: setup WNS 1.373 TNS 0.000, hold WNS 0.134 TNS 0.000, unannotated loaded nets 0
    shift_fast: PASS flat shift fast: setup WNS 5.781 TNS 0.000, hold WNS 0.026 TNS 0.000, unannotated loaded nets 0
    mbist_slow: PASS flat mbist slow: setup WNS 0.013 TNS 0.000, hold WNS 0.134 TNS 0.000, unannotated loaded nets 0
    mbist_fast: PASS flat mbist fast: setup WNS 2.791 TNS 0.000, hold WNS 0.026 TNS 0.000, unannotated loaded nets 0

``make irem-top`` with the whole run's own power report (22:45 UTC) gives
the figures of the table above to the digit.
