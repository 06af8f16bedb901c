Release notes
=============

Release 1.0
-----------

Tag ``v1.0``, commit ``c238671``. The release run was ``make -j 2 signoff``
on a clean clone of that commit with ``build/`` an empty folder, started at
09:24 UTC on 2026-12-24 and ended at 13:23 UTC (3 hours 59 minutes) (``runs/release.rst``). Each
flow stage ran at its pinned thread count (partition: 8 to placement, 6
after; top: 6), and each sign-off run at ``-j 8``.

Signed off
~~~~~~~~~~

- ``rxfe_antenna``: SIGNOFF PASS, 28 checks passed (``lock`` not applicable,
  see below). Setup +0.044 ns at slow, hold +0.034 ns at fast, 53,858
  cells at 63.5% of the core, 27.63 mW at the workload, drop 0.061%, 0 DRC
  markers, LVS clean.
- ``rxfe_top`` with the four partitions as hardened blocks: SIGNOFF PASS, 29
  checks passed (``lock`` not applicable), with the kit's extra DRC rules.
  Setup +0.013 ns at slow, hold +0.051 ns at fast, ``clk`` insertion
  4.587 ns at slow with a port skew of 0.374 ns (at most 0.5), 120.5 mW in
  all at the workload, drop 0.864%, 0 DRC markers, LVS clean with the
  partitions as black boxes on the strength of the partition run.
- Own checks, all passing on the release databases (``make own-checks`` in
  the same run): both floorplan checks and their broken copies, scan shift
  (8 partition chains, 38 top chains), four-state reset, flat timing in
  every mode at slow and fast (setup +0.013 ns, hold +0.026 ns, every loaded
  net annotated), IR drop and current density at 1.25 times peak power
  (drop 1.137% and 1.101% over both levels against 2%, worst wire 71.1% of
  70% of the limit, a Metal1 rail of the top), and BIST through the TAP on
  the routed netlists (all fail bits 0; one faulted SRAM read exactly its
  bit).

The run's ``lock`` check was not applicable, because the clean clone stood
outside the folder that holds the specification's lock. ``signoff lock`` in
the work tree at the same commit passes (0 of 2 locked files missing or
changed).

Views delivered
~~~~~~~~~~~~~~~

``make handoff`` on the release databases builds, for each level, the GDS
(the top's with the partitions' and SRAMs' layouts merged in), the LEF
abstract, Liberty at slow, typical and fast, the netlist with and without
supplies, SPEF at each corner, the SDC of each mode and the clock insertion
at each corner (``doc/integration.rst``). The views are build outputs and are
not committed.

Not signed off, and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Density rules: not run at either level, and the layout holds no metal fill.
  The chip's fill must cover the block.
- Timing views: ideal edges at the clock and data inputs and no derate on
  the setup and hold constraints (``runs/flat_timing.rst``).
- Top setup margin: +0.013 ns at slow, in the GSM power accumulators.
- BIST write enable: the mutant that holds the 512x64's ``A_BIST_WEN`` at 1
  survives. The march's reads then write the expected word through, and the
  kit's SRAM model has no faults, so no bench can see it
  (``tb/README.rst``).
- Constant carrier bit: at ``CARRIERS`` = 3 the carrier field needs two
  bits, so the upper bit of ``gsm_tdest`` is a constant 0.
- Antenna rule at the partitions' inputs: the sign-off command notes that it
  does not check the partitions' inputs, since the abstract has no
  ``ANTENNAGATEAREA``; the top puts a diode beside each of them.
- Partition clock tree: 2,377 ``sg13g2_buf_16`` leaf buffers, the largest
  item of growth from synthesis (``runs/partition_growth.rst``).
- Supply taps: the north ``VSS`` and south ``VDD`` taps lie behind a strap
  of the other rail on TopMetal2; how the chip's ring reaches them is open
  (``doc/integration.rst``).
