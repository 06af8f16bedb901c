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
