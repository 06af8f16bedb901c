First synthesis and the carrier count
=====================================

Run: ``synth-antenna`` at 20:50 on 2026-12-22 (ORFS Yosys, slow corner,
ABC_AREA = 1, REMOVE_ABC_BUFFERS = 1, flat), and a plain Yosys ``synth`` with
ABC for each value of ``CARRIERS``.

The planned size is 18,000 cells a partition. The partition came out at about
twice that, whatever the carrier count:

==========  ============  ======  ====================
CARRIERS    cells         flops   cell area (um2)
==========  ============  ======  ====================
3           36,833        5,531   596,500
4           38,617        6,350   646,100
5           40,315        7,185   696,600
==========  ============  ======  ====================

These are plain Yosys figures. The flow's own synthesis, which maps adders and
multipliers for speed, gave 42,708 cells and 641,312 um2 at ``CARRIERS`` = 3
and 44,454 cells and 694,857 um2 at 4 (``build/flow/rxfe_antenna/cells.txt``,
without ABC's buffers and ties).

A carrier adds about 1,700 cells (746 flops of NCO, CIC and LMS state and its
clock gates), while the twelve 16 x 16 multipliers of the mixer, filterbank and
LMS are shared and make up most of the rest. The cell-type count shows 7,272
XOR/XNOR cells and 6,350 flops at ``CARRIERS`` = 4. ``CARRIERS`` is set to 3, the value nearest 18,000. Nothing was padded or cut.
The partition stays about twice the planned size at that limit, and the
flow's 42,708 cells are also above the specification's ceiling of 36,000 cells
(twice the plan), by 19%. The sign-off size check allows 1.5 times the
ceiling, 54,000, so it does not fail. The outline was derived from the
measured area (see the specification's floorplan section).
