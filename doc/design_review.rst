Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each finding below came with a
concrete failing case. The plan was fixed as listed, and the last column names
the test or run that covers the fix. Findings 10 to 14 come from a second
reading of the plan, after the first RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The partition outline was too small. 4,500 scan flops at 69 um2 and
       13,500 other cells at 11 um2, with 20% growth, make 550,800 um2; with
       251,100 um2 of SRAM this is 59% of a 1,430 x 950 um core, not 56%.
     - serious
     - The core is sized from the first synthesis' measured area at 56%
       (see the specification's floorplan section).
     - ``make check-floorplan`` in CI (56.4% placed); README table
   * - 2
     - Scan shift cleared the partitions. Their ``rst_n`` came from top
       pipeline flops, which hold scan data in shift, so a shifted 0 reset all
       four partitions and their chains unloaded zeros.
     - serious
     - In ``test_mode`` the reset pipeline passes the ``rst_n`` port to the
       partitions after its last stage.
     - ``make scan-sim-top``: all 38 chains of the routed top pass with
       patterns that hold zeros, and a copy with the partitions' reset on
       the pipeline flop fails on all 32 partition chains
   * - 3
     - Delay lines kept stale data through a reset and a carrier enable, so 44
       of the 48 taps of the first outputs came from old SRAM words, and the
       LMS carried the error on.
     - serious
     - The partition clears both delay-line SRAMs after a core reset, and a
       carrier's 12 words in each before it becomes active.
     - ``reset`` and ``reenable`` (partition), ``reset_core`` and
       ``midtraffic`` (top); gate simulation from random starts passes on
       the partition's final netlist and on the routed top's
   * - 4
     - BIST entry and exit with traffic running accessed an SRAM next to an
       ``A_BIST_EN`` change, which the datasheet forbids, and March data left
       as valid LTE subcarriers.
     - serious
     - The engine leaves an idle cycle either side of each change, outputs
       stay quiet from the start until the core reset that follows.
     - ``bist`` runs of both benches, with the SRAM access assertion in the
       RTL; the top's ``bist`` run passes on the routed top's netlist from
       three random starts and all ones (sign-off gate simulation)
   * - 5
     - The TAP accepted a BIST command during a core reset, and the core
       started BIST in mid-traffic when the reset ended.
     - serious
     - Update-DR is ignored during a core reset, and the command detector
       loads its reference at the end of the reset.
     - top ``bist`` and ``reset_core``
   * - 6
     - The throughput figures could not fail: measured at valid-only inputs
       they echoed the bench's pacing, and over the whole run they failed a
       correct design (7.715 against 7.65).
     - serious
     - Figures come from delivered, model-checked outputs over a steady-state
       window, with inputs at their true rates.
     - ``workload`` runs of both benches: 7.6497 and 13.988
   * - 7
     - The reorder emitted an unwritten bank after reset and held the last
       positive half until the next symbol.
     - minor
     - A bank-valid bit per bank; the positive half is read out as soon as
       the negative half has passed.
     - ``framing`` (partition) and ``midtraffic`` (top)
   * - 8
     - SRAM hold was understated (0.85 and 1.05 ns are table corners at
       8 ps slews).
     - minor
     - About 1.10 ns (data, mask) and 1.00 ns (address) at the slow corner
       size the SRAM clock's useful skew or hold delay.
     - hold at both corners in the partition's sign-off run: no SRAM pin is
       among the worst hold paths after the tree's repair, but the partition
       misses hold at 122 endpoints after routing (-0.359 ns at fast, the
       worst on the CIC's scan data pins)
   * - 9
     - The locked cell counts are twice the planned 18,000 and 12,000.
     - minor
     - None: they are ceilings. ``CARRIERS`` is set from the first synthesis
       to come nearest the planned size.
     - first-synthesis cell count in the README (42,708 at ``CARRIERS`` = 3)
   * - 10
     - A change of the blanked-PRB mask during traffic. Two 32-bit writes
       took effect at once, so a symbol could lose TLAST (PRB 49 blanked
       while PRB 48 left) or use half of an old mask.
     - serious
     - Shadow words and one commit write; the interleave loads the committed
       mask only on the first beat of a symbol.
     - top ``midtraffic``: shadow words without commit, two commits in one
       symbol, a fully blanked symbol
   * - 11
     - A TAP reset alone started BIST in live traffic: the command was a
       level compared with a reference, and ``trst_n`` cleared the level.
     - serious
     - Four-phase request and acknowledge; only a rising request is a
       command, and ``trst_n`` merely lowers it. The APB request follows the
       same rule under ``presetn``.
     - top ``bist`` and ``reset_tap``: the request held over ``rst_n`` and
       dropped by ``trst_n`` starts nothing
   * - 12
     - The core reset after BIST either erased the result before the TAP read
       it, or came so late that corrupt samples left as valid meanwhile.
     - serious
     - The user asserts ``rst_n`` after reading the result. Inputs are dropped
       and new output beats held back from the start of BIST until that reset.
     - top ``bist``: no beat leaves from the start to the core reset, result
       read through the TAP and APB first
   * - 13
     - Starting BIST withdrew ``gsm_tvalid`` from a stalled beat, against
       AXI4-Stream.
     - serious
     - A beat already offered stays valid and unchanged until accepted.
     - top ``bist`` with a GSM beat stalled at the start
   * - 14
     - After a core reset in mid-symbol, part of the negative half left with
       neither TUSER nor TLAST.
     - serious
     - After every core reset the reorder discards grid samples until the
       first ``grid_first``. The model follows the same rule.
     - partition ``reset``, top ``reset_core`` and ``midtraffic``

Supply-tap ECO (release 1.1)
----------------------------

The plan of the metal-only ECO that brings the core ring's supply taps to
the top's outline edge (``eco/README.rst``) was read against the
requirements before its sign-off run, in a review pass with no part in the
ECO: the grid, the current, the kit's TopMetal2 rules and the LEF that the
chip reads. It had the requirements, the plan, the scripts, the sign-off
configuration, the kit's rules and both databases, and ran the project's
drop analysis and a replay of the deck's TopMetal2 rules on the ECO's GDS.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 15
     - The middle north group stands 39.66 um west of its tap position: its
       ``VSS`` pin lies 25.16 to 54.16 um west of x = 3580 um, while the
       other north ``VSS`` pins are centred on theirs. A ring built to the
       positions alone would land its ``VSS`` tap on a ``VDD`` pin.
     - serious (must be settled before the run)
     - Not fixed. A centred group removes at least one TopVia2 array of the
       channel's ``VDD`` straps, and the best centred trial (13.2 um inner
       stub) left a corridor Metal1 rail at 116.6% of its limit. The pin
       table of the integration notes is the tap geometry that the ring's
       owner has to take; that agreement is open.
     - ``runs/eco.rst`` (trials); ``make check-floorplan-top`` and the
       hand-off check (every pin within 100 um of its position, both rails
       at every tap); integration notes, supply table
   * - 16
     - The outer rail's two shapes at a tap are ports of one pin, so a
       router may connect one; with the feed at (3574.34, 1519) left out the
       top's ``VDD`` drop is 17.32 mV (1.444%, over the 1.25% share) and a
       corridor Metal1 rail 225.5% of its bar.
     - serious
     - The integration notes require the ring to connect every pin shape
       over its full width; the drop analysis feeds every shape.
     - integration notes, supply section; no bad input of ``irem-top`` with
       a feed left out has been added
   * - 17
     - The LEF's TopMetal2 openings reached 5 um past each pin's inner end,
       leaving 15 pieces of real TopMetal2 (2,425 um2) neither obstruction
       nor pin: a chip wire there would short to a strap.
     - serious
     - Openings end at the pin's inner end.
     - ``make handoff``: the layout's TopMetal2 minus the LEF's obstruction
       and supply pins must be empty, and the old LEF fails it
   * - 18
     - The DRC rules were cited from the process specification; they are in
       the layout rules.
     - minor
     - Citations changed to the SG13G2 Layout Rules, sections 5.25 and 7.3.
     - ``eco/README.rst``
   * - 19
     - The limits' conditions were not stated: currents at the 105 C figures,
       the drop as a share of 1.2 V, while the targets are at 1.08 V and
       125 C.
     - note
     - Stated in ``eco/README.rst`` ("Limits"), as the rest of the project
       reads them; no run at 125 C derating or on 1.08 V.
     - not covered by a run
   * - 20
     - ``eco-taps`` did not depend on its own makefile, and the feed points
       in the sign-off configuration were pasted by hand; a width off the
       10 nm step put a stub off the grid.
     - minor
     - ``eco-taps`` depends on its files and configuration, fails unless the
       configuration's ``[power]`` sources are the ECO's pin shapes, and
       refuses such widths.
     - ``make eco-taps``; the check fails on another geometry's database
       (``runs/eco.rst``)
   * - 21
     - Comments and records still described the first arrangement; stub
       lengths were given as 64 to 96 um.
     - minor
     - Rewritten; stubs are 75.52 to 96.48 um.
     - ``eco/supply_taps.tcl``, ``eco/README.rst``, integration notes
