Release notes
=============

Release 1.2
-----------

Release 1.2 mends three faults of 1.1: two crossings of the top's own RTL
that a reset of one domain could change while the other domain was taking
them, one more of the same kind in the BIST result, and ``scan_en``, which
no signed-off mode timed. The top was rebuilt from synthesis on the new RTL;
the partition, unchanged in RTL and layout, was rebuilt from an empty
``build/`` and signed off again on its new constraints. Both sign-off runs
ran in the working checkout (``runs/rebuild_1_2.rst``): the partition's on
the tree of commit f14f455 with the top bench of e5d84ac, which the
partition does not read; the top's on the tree of commit 5ea0280, the last
commit that changes the flow. Later commits change documents and records
only. No
release run of one ``make signoff`` on a clean clone has been made for 1.2.

What changed
~~~~~~~~~~~~

- ``apb_slave``: the held request (address, direction, write data) has no
  reset. ``presetn`` alone cleared it while ``control_regs`` could still take
  it on its synchronized request, so the core could perform a write at an
  address that software never named.
- ``control_regs``: the response (read data, error bit) has no reset. A
  request held over a core reset loads the error response in the cycle that
  raises its acknowledge. ``rst_n`` alone cleared the word while
  ``apb_slave`` could still take it.
- ``mbist_controller``: the fail register has no reset and is loaded once
  every engine is done while BIST is busy. ``rst_n`` alone cleared it while
  the TAP user register could still capture it under its old synchronized
  ``done``, reading a failed BIST as passed. ``BIST_FAIL`` is masked with
  ``done`` and still reads 0 until the engines are done.
- ``shift`` at both levels times ``scan_en`` at 50 ns, setup and hold at
  every scan flop; ``test_mode`` is a static pin, constant in every mode.
  The partition's timing views keep the setup arcs of both ports.
- The top bench sweeps ``presetn`` and ``rst_n`` across the edges that take
  the held words, reads BIST with a stuck SRAM cell and captures the status
  30 ns and 130 ns after ``rst_n`` falls; ``make bench-skew`` runs the sweeps
  with a skewed reset tree bound in. The sign-off's ``faults`` check plants
  the three old resets, and each is caught.
- Flow of the top: global routing repairs setup, slew and capacitance only,
  and leaves hold to the ECO on extracted parasitics (the hold repair there
  stopped twice in OpenROAD on the new netlist). A fourth ECO pass
  (``make eco4-top``, ``flow/rxfe_top/closing_edits.tcl``) sizes five cells
  of the GSM power meter's carry chain one size up and moves one ``tck``
  clock pin to the leaf of its first stage.
- Specification and interface: seven places where a reader had to guess are
  stated, among them the extra ``pclk`` cycle of back-to-back APB transfers.

Signed off
~~~~~~~~~~

- ``rxfe_antenna``: SIGNOFF PASS, 29 checks passed, ``lock`` among them
  (0 of 276 locked files changed). Its routed and final databases are bit
  for bit 1.1's; ``shift`` setup +18.462 ns, from ``scan_en``; the other
  figures as 1.1: setup +0.044 ns at slow, hold +0.034 ns at fast, 53,858
  cells at 63.5%, 27.63 mW, drop 0.061%, 0 DRC markers, LVS clean.
- ``rxfe_top`` as released, after the supply-tap ECO
  (``signoff/rxfe_top_eco.toml``): SIGNOFF PASS, 32 checks passed, with the
  kit's extra DRC rules; ``lock`` passed (0 of 276 locked files changed),
  ``faults`` 3 of 3, ``frozen`` 19 of 19 against the flow's final database
  with 0 cells added, removed, resized or moved.
- Top timing: setup +0.072 ns at slow in ``func`` and ``mbist`` (GSM power
  accumulators), hold +0.039 ns at fast; ``shift`` setup +5.130 ns and hold
  +0.039 ns; clock pin slew at most 118 ps; ``clk`` insertion 4.416 /
  2.834 / 1.969 ns at slow / typical / fast with a port skew of 0.425 /
  0.263 / 0.178 ns (at most 0.5).
- Top power 119.5 mW at the workload; drop 0.922% on ``VDD`` and 0.849% on
  ``VSS`` fed at the fifteen pin shapes (at most 1.0%). DRC 0 markers with
  the main and extra rules (3,311 s); LVS clean with the partitions as black
  boxes on the strength of the partition's run.
- Benches and models: bench 17 of 17, gate-level 24 of 24, coverage 99.3% of
  lines and 99.0% of branches, mutants 28 of 30 and 18 of 20.

- Own checks, all passing on the released databases (``make -j 1
  own-checks`` after the top's run): both floorplan checks and their broken
  copies, scan shift (8 partition chains, 38 top chains), four-state reset,
  flat timing in every mode at slow and fast (setup +0.072 ns, hold
  +0.010 ns, every loaded net annotated), IR drop and current density at
  1.25 times peak power (1.227% on ``VDD`` and 1.144% on ``VSS`` over both
  levels against 2%, worst wire a Metal1 rail of the top at 81.7% of 70% of
  its limit), and BIST through the TAP on the routed netlists (all fail bits
  0; one faulted SRAM read exactly its bit). ``make handoff`` passed and
  ``make handoff-bad`` caught its four broken LEFs.

Open
~~~~

- No clean-clone release run of 1.2 (about five hours): the figures come
  from the working checkout's rebuild. Its partition started from an empty
  ``build/``; its top was rebuilt from synthesis in the same build folder,
  and two earlier attempts stopped at global routing before the flow change
  above.
- The closing edits name cells and nets of this rebuild. A rebuild whose
  flow names them otherwise stops in the fourth ECO pass (FLW-0953,
  FLW-0954) rather than going on without them.
- Top margins: setup +0.072 ns at slow, ``clk`` port skew 0.425 ns of 0.5,
  flat hold +0.010 ns at fast (output ``lte_tdata[54]``), the worst top
  Metal1 rail at 81.7% of its current bar.
- Partition clock insertion: the partitions' registers see ``clk`` at means
  0.660 ns apart at slow (1.1: 0.251 ns). The tree reaches two partition
  pins 0.65 ns before the other two, and the balancing only cuts delay
  chains. Every path across the partitions' edges passes.
- The reset skew of the held words can be shown only by ``make
  bench-skew``, outside the sign-off bench (``tb/README.rst``).
- As in 1.1: tap geometry (finding 15), all fifteen pin shapes fed (finding
  16), current limits at 105 C (finding 19), no metal fill, and the known
  weaknesses of 1.0 below.

Release 1.1
-----------

Commit ``389bd9b``. Release 1.1 is release 1.0 with a metal-only ECO of the
top that brings the chip's core ring's ten supply taps to the outline edge
(``eco/README.rst``, ``runs/eco.rst``). In 1.0 the three north ``VSS`` taps
and the two south ``VDD`` taps lay behind a TopMetal2 strap of the other
rail, and the abstract obstructed TopMetal2 over the whole block, so the ring
could not reach them. The RTL, constraints and flow scripts are those of
1.0; the partition is untouched.

The release run was ``make -j 2 signoff`` on a clean clone of 389bd9b placed
where ``signoff lock`` judges it, with ``build/`` an empty folder, started
at 23:47 UTC on 2026-12-24 and ended at 04:53:57 UTC on 2026-12-25 (5 hours
6 minutes), exit code 0 (``runs/release_1_1.rst``). It rebuilt the partition
and the 1.0 top, ran the ECO, signed off the partition and the released top
and ran the own checks on the released databases. Each flow stage ran at its
pinned thread count (partition: 8 to placement, 6 after; top: 6), and each
sign-off run at ``-j 8``.

What changed
~~~~~~~~~~~~

- ``make eco-taps`` (``eco/supply_taps.tcl``) starts from the top's final
  database and changes TopMetal2 and TopVia2 of the supply nets only. At
  each tap a group of three 29 um stubs, 5 um apart, runs from the straps to
  the edge: the inner rail's stub crosses the other rail's edge strap
  through an opening, and the outer rail has a stub on each side. Each rail
  has one pin a tap at the edge (the outer rail's of two shapes). The middle
  north group stands 39.66 um west of its position, off the channel between
  the second and third partitions. 15 TopVia2 arrays go with the openings.
- The top that is signed off and handed off is the ECO's:
  ``signoff/rxfe_top_eco.toml`` (with ``[frozen]`` against the 1.0 final
  database and zero-change goals), ``make signoff``, ``make handoff`` and the
  own checks read it. The LEF opens TopMetal2 at each supply pin, from its
  inner end to the edge and 5 um beside it.
- ``check-floorplan-top`` judges the supply pins at the edge (four broken
  copies must fail), the hand-off check compares the LEF's supply pins with
  the integration notes and the layout's TopMetal2 with the LEF, and the
  ECO's feed points in the sign-off configuration must be its pin shapes.
- ``signoff/pending`` is gone; ``tb/pending`` is the one list of open items,
  and it holds none.

Signed off
~~~~~~~~~~

- ``rxfe_antenna``: SIGNOFF PASS, 29 checks passed, ``lock`` among them;
  ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
  applicable (its configuration holds no frozen table and no levels). Its
  routed and final databases are bit for bit 1.0's. Figures as 1.0: setup
  +0.044 ns at slow, hold +0.034 ns at fast, 53,858 cells at 63.5% of the
  core, 27.63 mW at the workload, drop 0.061%, 0 DRC markers, LVS clean.
- ``rxfe_top`` as released, after the ECO (``signoff/rxfe_top_eco.toml``):
  SIGNOFF PASS, 31 checks passed, with the kit's extra DRC rules;
  ``rebuilt``, ``faults`` and ``record`` not applicable. ``lock`` passed:
  0 of 282 locked files missing or changed, 0 pending rows off the locked
  list.
- ``frozen`` against the 1.0 final database of the same run: netlist,
  placement, base layers, clock tree, ports, pin order, outline and every
  layer from Metal1 to TopMetal1 unchanged (the removed TopVia2 arrays'
  TopMetal1 enclosures excepted, by name of the two supply nets); goals: 0
  cells added, removed, resized or moved; 2 nets rerouted, ``VDD`` and
  ``VSS``.
- Timing as 1.0: setup +0.013 ns at slow in ``func`` and ``mbist``, hold
  +0.051 ns at fast; ``clk`` insertion 4.587 / 2.964 / 2.070 ns at slow /
  typical / fast, port skew 0.374 ns at slow (at most 0.5).
- Power 120.5 mW at the workload. Drop fed at the new pins: 0.908% on
  ``VDD`` and 0.851% on ``VSS`` (at most 1.0%; 1.0, fed on the straps:
  0.864% and 0.820%).
- DRC with the kit's main and extra rules: 0 markers (3,563 s); LVS clean,
  with the partitions as black boxes on the strength of the partition's run.
- Own checks, all passing on the released databases (``make own-checks`` in
  the same run): both floorplan checks (the top's with the ten supply pins
  at the edge) and their broken copies, scan shift (8 partition chains, 38
  top chains), four-state reset, flat timing in every mode at slow and fast
  (setup +0.013 ns, hold +0.026 ns, every loaded net annotated), IR drop and
  current density at 1.25 times peak power (1.209% on ``VDD`` and 1.146% on
  ``VSS`` over both levels against 2%, worst wire a Metal1 rail of the top at
  66.2% of 70% of its limit), and BIST through the TAP on the routed
  netlists (all fail bits 0; one faulted SRAM read exactly its bit).
- In the same clone, beside the top's sign-off run: ``make handoff`` (0
  failed), ``make handoff-bad`` (four broken LEFs caught) and the layout
  pictures, equal to the committed ones.

The ECO's own whole run on the build machine, on the 1.0 release run's
databases (``runs/eco.rst``), gave the same figures; the ECO's database of
the release run is bit for bit that run's.

Open
~~~~

- Tap geometry: the middle north ``VSS`` pin stands 25.16 to 54.16 um west of
  its position; the ring's owner has to take the pin table of the
  integration notes (``doc/design_review.rst``, finding 15).
- The ring must connect all fifteen pin shapes over their full width; with
  one shape left unfed the drop exceeds its share (finding 16). A later
  commit adds ``make irem-bad-feed``, which leaves one feed point out and
  fails (``runs/ir_em.rst``).
- Current limits at 105 C and the drop as a share of 1.20 V, not derated to
  125 C and 1.08 V (finding 19).
- Metal fill: none. A later commit adds ``make density``, the kit's
  density rules on the hand-off layouts: the top fails the minimum
  densities of Activ and Metal1 to TopMetal1 and passes every maximum one
  (``doc/integration.rst``, "Blockages").
- The rest as in 1.0 below, except the supply taps.

Release 1.0
-----------

Commit ``c238671``. The release run was ``make -j 2 signoff``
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
  of the other rail on TopMetal2, and the ring cannot reach them (fixed in
  1.1).
