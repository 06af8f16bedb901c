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
=======================================  ============  ============  =============

The failing trials all failed at the middle north tap: there the centred
opening lay over the channel between the second and third partitions, whose
three VDD TopMetal1 straps reach the edge strap only through TopVia2 cuts in
it. Moved west, the group's eastern VDD stub lands on those straps.
