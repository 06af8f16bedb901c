Supply taps at the outline edge: metal-only ECO of the top
==========================================================

The specification lets ``VDD`` and ``VSS`` each enter the top at five
TopMetal2 taps fixed by the chip's core ring, three on the north edge at one
sixth, one half and five sixths of the die's width and two on the south edge
at one quarter and three quarters. In release 1.0 the supply pins were all 35
TopMetal2 straps of each rail, 12 um wide at a 40 um pitch inside the core
(``VSS`` centres at y = 70.48 + 40k um, ``VDD`` 20 um higher). The strap
nearest the north edge is ``VDD`` (y 1444.48 to 1456.48 um) and the one
nearest the south edge is ``VSS`` (y 64.48 to 76.48 um), so the three north
``VSS`` taps and the two south ``VDD`` taps lay behind a strap of the other
rail, and the abstract obstructs every layer over the block: the ring had no
way to them.

This ECO gives both rails a pin at the outline edge at each tap. It starts
from the top's final database as ``make`` builds it and changes TopMetal2
shapes and TopVia2 cuts of the two supply nets only. It was written for the
1.0 top (release 1.1) and runs unchanged on the rebuilt top of release 1.2,
whose floorplan and grid are those of 1.0. Cells, placement, the clock tree,
the netlist, signal routing and every lower layer stay as they are; the
sign-off's ``frozen`` check compares them with the start database.

Files
-----

==============================  ====================================================
``eco/supply_taps.tcl``         the ECO: stubs, openings, pins; writes the database,
                                DEF and SPEF
``eco/eco.mk``                  ``make eco-taps``: the ECO, then the GDS through the
                                flow's own GDS step, in ``build/eco/rxfe_top``
``eco/power_sources.py``        prints the ``[power]`` table of
                                ``signoff/rxfe_top_eco.toml`` from the ECO's pins
``signoff/rxfe_top_eco.toml``    sign-off of the released top, with ``[frozen]``
==============================  ====================================================

Arrangement
-----------

At each tap the rail whose strap lies nearest the edge is the outer rail
(``VDD`` on the north edge, ``VSS`` on the south) and the other is the inner
rail. A group of three TopMetal2 stubs runs from the straps to the die edge:

- the inner rail's stub, centred on the group, from its own edge strap across
  the outer rail's edge strap to the die edge;
- one stub of the outer rail on each side of it, a space away, from the
  outer rail's edge strap to the die edge.

The outer rail's edge strap is opened around the inner stub, a space from it
on each side; both pieces of the opened strap end under an outer stub, so
both stay fed from the tap. Each rail has one pin a tap: the inner rail's
pin is its stub's part between the outer strap and the edge, the outer
rail's pin the same part of its two stubs (one pin, two shapes). The pins
touch the edge and reach 63.52 um into the block on the north edge and
64.48 um on the south; no metal of the other rail lies between a pin and the
edge.

A first arrangement with one stub a rail side by side left the piece of the
opened strap on the far side of the inner stub fed only through TopMetal1 and
the Metal1 rails: on the ECO database with the 1.0 workload (drop analysis
of ``scripts/ir_em.py``, 1.25 times peak power) the top's ``VDD`` drop rose
from 12.96 mV to 17.39 mV (1.449%, limit 1.25%) and a north corridor Metal1
rail carried 182% of its limit. With the outer rail split in two, the drop
was 16.58 mV and the rail 228%, because at the middle north tap the opening
lay over the channel between the second and third partitions.

Group position
--------------

The three ``VDD`` TopMetal1 straps of a channel between two partitions (at
x = 3561.8, 3574.4 and 3587.0 um in the middle channel) run the whole height
of the core and carry the edge strap's current down the channel; they reach
the edge strap only through TopVia2 arrays in it. An opening over a channel
removes those arrays, and a corridor Metal1 rail then bridges the orphaned
strap to its neighbours. The group is therefore centred on the tap position,
except where its opening would lie over a channel: then it moves off the
channel by the least distance to the west, so that its eastern outer stub
lands over the channel and feeds those straps directly. This moves the
middle north group 39.66 um west (centre 3540.34 um): its eastern ``VDD``
shape covers the tap position, and its ``VSS`` pin lies 25.16 to 54.16 um
west of it. The other four groups are centred on their positions. Every pin
shape lies within 100 um of its tap position.

Moving east would be shorter (39.18 um) but measured worse: 13.94 mV and a
corridor rail at 76.3%, against 13.83 mV and 66.2% to the west. Keeping the
group on the position with a narrower inner stub that fits between two
TopVia2 arrays of the channel, so that only the array at x = 3574.4 um goes
(inner stub 13.2 um, centred at 3575.4 um, the ``VSS`` pin still covering
the position), failed: the corridor rail at (3555.45, 1425.06) carried
116.6% of its limit (``runs/eco.rst``). No ``VSS`` pin that covers x = 3580
um can cross the ``VDD`` edge strap without removing one of the channel's
arrays, because the arrays there are 10.6 um apart. The middle north ``VSS``
pin therefore stands off its position, and the ring's owner has to take the
pin table of the integration notes as the tap geometry.

Stub width
----------

Current limit: 70% of the 16 mA per um of width that the SG13G2 Process
Specification, section 2.15, gives TopMetal2, so 11.2 mA per um. The current
that each tap carries at 1.25 times peak power comes from the drop analysis
(150.58 mW at 1.25 times, 125.5 mA a rail):

==========  =====  ========================  =========================
Tap         Rail   1.0, taps on the straps   ECO, each pin shape
==========  =====  ========================  =========================
north 1/6   VDD    9.77 mA                   0.07 + 10.61 mA
north 1/2   VDD    32.10 mA                  4.34 + 28.92 mA
north 5/6   VDD    9.66 mA                   10.56 + 0.08 mA
south 1/4   VDD    37.43 mA                  35.85 mA
south 3/4   VDD    36.54 mA                  35.07 mA
north 1/6   VSS    8.56 mA                   8.78 mA
north 1/2   VSS    35.71 mA                  33.18 mA
north 5/6   VSS    12.47 mA                  12.90 mA
south 1/4   VSS    32.91 mA                  15.47 + 18.39 mA
south 3/4   VSS    35.83 mA                  19.28 + 17.48 mA
==========  =====  ========================  =========================

(1.0: the current into the 20 um of strap at each tap, from the 1.0 release
run's drop analysis; ECO: the current at each feed point, from the drop
analysis of this geometry with the 1.0 workload.) The largest, 37.43 mA,
needs 3.34 um of TopMetal2. The width is set by the drop instead: a stub is
75.52 to 96.48 um long, and at 0.0145 ohm per square (the technology LEF) a 96 um
stub of width W in um drops 0.0145 x 96 / W x 37 mA = 51.5 / W mV before
the current reaches the grid, against 2.0 mV of headroom that the 1.0 top
left to its 1.25% share of the drop. Every stub is 29 um wide, the widest
TopMetal2 line that needs no slits (Slt.c, 30 um, SG13G2 Layout Rules,
section 7.3, which the kit's DRC deck checks as Slt.c.TM2), which puts the widest stub at
1.24 mA per um, 11% of the limit.

Space and opening
-----------------

The stubs are 5.0 um apart, and the opening leaves 5.0 um between the inner
stub and each end of the opened strap. The kit's TopMetal2 space is 2.0 um
(TM2.b) and 5.0 um where a line is wider than 5 um and runs parallel to its
neighbour for over 50 um (TM2.bR, a recommended rule; SG13G2 Layout Rules,
section 5.25); the stubs run parallel for 63.52 to 96.48 um, so 5.0 um holds both.
An opening that would cut a TopVia2 array of the opened strap is widened to
take it whole (one at the 5/6 north tap in the first arrangement; none
now). The TopVia2 arrays inside an opening go with the strap: 15 in all,
three an opening.

The group is 97 um wide: 29 + 5 + 29 + 5 + 29.

Feeding every pin shape
-----------------------

The outer rail's pin at a tap has two shapes, one either side of the inner
stub, and the drop analysis feeds both. In LEF the two shapes are ports of
one pin, which a router may take as joined inside the block; they are not
joined on TopMetal2 near the edge. The ring must connect every shape over
its full width. With the feed at (3574.34, 1519) left out, the top's
``VDD`` drop rose from 13.83 mV to 17.32 mV (1.444%, over the 1.25% share)
and the corridor Metal1 rail at (3538.80, 1425.06) reached 225.5% of 70% of
its limit. The integration notes state this.

Limits
------

The drop is judged as a share of the nominal 1.2 V and the currents against
the SG13G2 Process Specification's figures at 105 C (section 2.15), both as
the rest of the project reads them; the specification's targets are at the
slow corner (1.08 V, 125 C). At 1.08 V the top's 13.83 mV would be 1.28% of
the supply, and no current figure here is derated to 125 C.

Sign-off and views
------------------

``signoff/rxfe_top_eco.toml`` shares ``signoff/rxfe_top_common.toml`` and the
locked limits with the configuration of the top before the ECO. Its
``[frozen]`` table starts from the top's final database, keeps netlist, placement, base layers, clock tree,
ports, pin order and outline, and lets TopMetal2 change; goals hold the
cells added, removed, resized and moved and the signal nets rerouted at 0.
Its ``[power]`` sources are the new pins, 1 um inside the edge, so the drop
is judged where the ring feeds the block. The SPEF is extracted again on the
ECO database (the opened straps change the coupling of the TopMetal1 wires
below them). The hand-off views of the top come from the ECO database, and
the top's LEF leaves TopMetal2 open over each supply pin and 5.0 um around
it, up to the edge.
