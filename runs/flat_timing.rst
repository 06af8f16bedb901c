Flat timing of the top after its ECO
====================================

Run: ``make flat-timing FLAT_JOBS=3 FLAT_TOP_RUN=build/signoff/rxfe_top-eco
FLAT_ANTENNA_RUN=build/signoff/rxfe_antenna-eco1`` on 2026-12-24, one thread
a session, on the top after its ECO and the fenced partition after its ECO.
The two run folders are the whole sign-off runs of those databases
(``runs/top_route.rst``, ``runs/partition_route.rst``), and ``make signoff``
writes the same runs to the default folders ``build/signoff/rxfe_top`` and
``build/signoff/rxfe_antenna``. Each session takes 2.5 minutes.

Parasitics
----------

The check used to read the flow's ``6_final.v`` and ``6_final.spef`` of both
levels and scale the capacitance unit itself (1.12 at slow, 0.88 at fast). It
reported 100 loaded nets without parasitics. They were 50 nets, counted
twice, because the script read the lines of the partially annotated drivers
as unannotated drivers. The final stage writes its Verilog without the
physical-only cells, and the antenna diodes are among them (1,267 at the top,
1,168 of them put at partition pins before global routing, and 27 in the
partition). Its extraction keeps them, so the reader dropped every diode
node:

::

    Warning 1650: build/flat/func_slow/top.spef line 142429, net ANTENNA_40 not found.
    parasitics: 1665 unannotated drivers, 50 of them with loads, 50 partially annotated; limit 10
      first: fanout3045/X, fanout5227/X, hold4121/X, input111/X, input112/X

Where the router ran a wire through a diode pin, the loads beyond it were cut
off: 34 drivers at the top and 16 partition output buffers whose nets go on
into the top. No loaded net was wholly without parasitics. The 1,665
unannotated drivers are the tree's dummy loads (238 at the top, 356 in each
partition) and the three unread APB inputs, none of them with a load.

The sign-off's SPEF of each level is the flow's ``6_final.spef`` line for
line, apart from the date and the capacitance unit (1.12 PF at slow, 0.88 PF
at fast). Its export of the same database, ``layout/final.v``, keeps the
diodes. So the check now reads both files from each level's sign-off run as
they are, and its RC is the sign-off's by construction. A run folder older
than the level's final database fails the check.

That showed a second loss. The timer keeps one RC network for each net, filed
under the net at the top of its hierarchy, and with the two SPEF files read
one after the other, a net driven inside a partition kept the partition's
half only. The top's wire after each partition output was lost
(``report_dcalc`` on ``u_ant0/output573``, the ``grid_out_data[30]`` buffer:
0.050 pF, against 0.077 pF with both halves), and the annotation report did
not notice. The check now joins the two halves of each net through a
partition pin into one net under the top's name (912 nets), grounds their
coupling capacitance at the net's own node as the reader does, and reads the
partition's SPEF without its port nets. It fails on any loaded driver
without parasitics and on any partially annotated driver, and lists the
first five. Seen failing:

::

    flow netlists:   parasitics: 1665 drivers without parasitics, 0 of them with loads; 50 partially annotated
                       first: fanout3045/X (1 of its loads unreached), fanout5227/X (3 of its loads unreached), ...
    spef_u_ant2:     FAIL flat func slow: setup WNS -0.469 ns, hold WNS -0.780 ns, 54049 loaded nets without parasitics
    latency_u_ant2:  FAIL flat func slow: setup WNS -0.796 ns, hold WNS -2.639 ns

Figures
-------

Before is the old check on the flow's files, after is this run. All loaded
nets are annotated after. The last column is the worst hold between two
registers, which leaves out the port budgets (below). Before, it is taken
from the old report's list of paths across a partition pin.

==========  ================  ================  ================  ================
Mode,       Setup WNS (ns)    Hold WNS / TNS    Hold WNS / TNS    Register hold
corner      before / after    before (ns)       after (ns)        before / after
==========  ================  ================  ================  ================
func slow   -0.462 / -0.469   -0.385 / -0.938   -0.384 / -0.933   +0.068 / +0.080
func fast   +2.675 / +2.667   -0.187 / -1.395   -0.187 / -0.858   -0.152 / -0.056
shift slow  +1.598 / +1.598   -0.385 / -0.938   -0.384 / -0.933   +0.068 / +0.080
shift fast  +5.768 / +5.768   -0.187 / -1.395   -0.187 / -0.858   -0.152 / -0.056
mbist slow  -0.462 / -0.469   -0.385 / -0.938   -0.384 / -0.933   +0.068 / +0.080
mbist fast  +2.675 / +2.667   -0.187 / -1.395   -0.187 / -0.858   -0.152 / -0.056
==========  ================  ================  ================  ================

The setup miss at slow (TNS -14.664 ns after, -14.562 ns before) is the
top's own GSM power path (``u_gsm_merge.u_power.energy_select[2]`` into
``g_accumulator[7].entry_sum[46]``), exactly as in the top's sign-off run.
The clock insertion means are unchanged: 5.60 ns at the top's registers and
4.62 to 4.91 ns in the partitions at slow, 2.51 ns and 2.16 to 2.23 ns at
fast.

Both hold misses are on one port path, ``scan_in[32]`` into
``u_gsm_merge.u_power.g_accumulator[5].entry_sum[33]/SCD``. The port budgets
count from the register nearest the mean clock arrival, and read flat, that
mean (4.84 ns) takes in the partitions' 27,948 flops. The reference is then
``u_ant2/u_cic.integrator_old[94]`` at 4.60 ns, not a top register near
5.60 ns. The top's sign-off timing of the same path gives +0.356 ns at slow and
+0.100 ns at fast. Between registers, the worst hold is the partition outputs
into the top: ``u_ant3`` GSM data into the GSM FIFOs at slow (+0.080 ns), and
``u_ant3/u_reorder.grid_out_data[28]`` into
``u_lte_interleave.g_lane[3].near_word[28]`` at fast (-0.056 ns).

Against the partition's view
----------------------------

The top's sign-off reads the partition as its Liberty view. We reran a copy
of the top's ``func`` sign-off script with ``report_checks`` on the same
start and end points as the flat reading. The slacks are in ns and "diff" is
flat minus view. At fast the two readings agree within 0.06 ns. At slow the
view launches the outputs about 0.16 ns early (hold pessimistic, setup
optimistic), and it takes inputs with too little setup.

======  ==============================================  ==========  ======  ======  ======
Part    Path                                            Check       View    Flat    Diff
======  ==============================================  ==========  ======  ======  ======
u_ant3  ``gsm_out_data[31]`` to GSM FIFO 3, entry 3     hold slow   -0.080  +0.086  +0.166
u_ant3  ``grid_out_data[28]`` to ``near_word[28]``      hold slow   -0.045  +0.113  +0.158
u_ant3  ``grid_out_data[28]`` to ``near_word[28]``      hold fast   -0.072  -0.056  +0.016
u_ant3  ``cfg_rdata[3]`` to ``response_rdata[3]``       setup slow  +2.268  +2.061  -0.207
u_ant3  FIFO 3 ``in_ready`` to ``gsm_out_ready``        hold slow   +2.637  +2.607  -0.030
u_ant3  FIFO 3 ``in_ready`` to ``gsm_out_ready``        hold fast   +1.083  +1.054  -0.029
u_ant3  FIFO 3 ``in_ready`` to ``gsm_out_ready``        setup slow  +2.532  +2.003  -0.529
u_ant0  ``grid_out_data[16]`` to ``near_word[16]``      hold slow   +0.164  +0.331  +0.167
u_ant0  ``grid_out_data[16]`` to ``near_word[16]``      hold fast   +0.054  +0.064  +0.010
u_ant0  ``status_flags[2]`` to ``response_rdata[0]``    setup slow  +4.483  +4.234  -0.249
u_ant0  ``cfg_wdata[3]`` to ``write_data[3]``           hold slow   +1.808  +1.802  -0.006
u_ant0  ``cfg_wdata[9]`` to ``write_data[9]``           hold fast   +0.660  +0.608  -0.052
u_ant0  FIFO 0 ``in_ready`` to ``gsm_out_ready``        setup slow  +2.084  +1.556  -0.528
======  ==============================================  ==========  ======  ======  ======

The view is exact for what it assumes: the partition alone, with the flow's
SPEF and an ideal edge at ``clk``, gives 2.822 ns from ``clk`` to
``gsm_out_data[31]`` at the view's load, and the view says 2.821 ns. Its
clock tree paths (1.941 and 2.357 ns at slow) are that session's earliest and
latest flop. The differences come from three assumptions.

- The view reads ``6_final.spef`` at nominal RC at every corner, and the
  sign-off reads 1.12 times its capacitance at slow and 0.88 times at fast.
  At slow that adds 0.061 ns to ``clk`` to ``gsm_out_data[31]``. At fast it
  takes 0.027 ns off.
- The view is written with an ideal edge at ``clk``, and the top's tree
  delivers 0.22 to 0.24 ns at slow (``wire3130``, a buf_16 driving 0.27 pF)
  and 0.16 ns at fast. That adds 0.095 ns at slow and 0.044 ns at fast, to
  every output arc and to the insertion. At fast the two effects cancel,
  which is why the readings agree there. With both, the partition's flops sit
  2.07 to 2.49 ns behind its pin at slow (mean 2.29 ns), as read flat.
- The setup and hold constraints of the inputs are single values, written at
  an ideal input edge, and the top's derates do not reach them (the report
  shows ``library setup time -0.626``, the view's value unchanged).
  ``gsm_out_ready`` arrives with a 0.91 ns edge (a buf_8 driving 0.50 pF from
  the FIFO), so the partition's input buf_1 takes 0.32 ns. The 5% derates
  that the flat reading puts on the 2.9 ns path inside the partition and on
  its 2.3 ns capture tree are missing from the view as well. With the RC and
  the clock edge above, these make up the 0.53 ns.

The insertion spread between the top's registers (5.60 ns) and the
partitions' flops (4.62 to 4.91 ns) is the same in both readings, and it is
why these outputs are near zero hold. The view is not the cause of it.

Proposed changes
----------------

To the view (``flow/common/abstract.tcl``), for each corner:

- Read the parasitics at the corner's RC: a copy of ``$::env(SPEF)`` whose
  ``*C_UNIT`` is multiplied by 1.12 for ``slow``, 1.0 for ``typ`` and 0.88
  for ``fast``, the factors of the sign-off's extraction.
- Before ``write_timing_model``, ``set_input_transition`` on ``clk`` to the
  edge that the top delivers at the partition pins (0.24 ns at slow, 0.16 ns
  at fast today), and on the other inputs to the top's slew budget at the
  pins, which the top's constraints then hold with ``set_max_transition`` on
  those pins. The model's arcs have no index for either edge.
- Write the model a second time with the partition's derates on (0.95 and
  1.05), and take its ``setup_rising`` and ``hold_rising`` groups into the
  view in place of the underated ones. The clock-to-output and clock tree
  arcs stay underated, because the top derates those itself.

To the top's clock tree: drive each partition's ``clk`` pin from a buffer
next to the pin, so that the edge there is as sharp as the partition's own
tree (0.04 ns), and aim the clock balancing (``clock_balance.tcl``, not yet
run on this database) at the pin arrival plus the mean of
``min_clock_tree_path`` and ``max_clock_tree_path``, not the maximum. With
the view corrected, the maximum at slow is 2.49 ns, 0.2 ns behind the mean
flop, and that much would come off the hold margin of the partition outputs.

Not checked
-----------

The typical corner is not read flat. The view corrections above were
measured on ``clk`` to ``gsm_out_data[31]`` and the ``gsm_out_ready`` input
only, and no view was written with them. The joined boundary nets were
checked with ``report_dcalc`` on five drivers (two partition outputs, the
``u_ant3`` clock pin, ``gsm_out_ready`` on both sides of the pin). The port
budgets read flat were left as the constraints define them, so the check
keeps failing on ``scan_in[32]`` even when every register path meets hold.

Final top
---------

On the top with the balanced clock tree (``runs/closure.rst``) and the second
closure partition, after the top's second ECO pass, flat timing passed setup
and every register-to-register hold but missed hold by 0.032 ns at fast on
the ``lte_tdata`` output ports (+0.088 ns in the top's own run). Read flat,
their budgets count from the register nearest the mean arrival over all
registers, and the partitions' registers sit 0.10 to 0.19 ns after the top's
at fast. The top's third ECO pass delays the 80 output ports with under
0.2 ns of hold, and then every mode passes at both corners (func setup
+0.045 ns at slow, hold +0.026 ns at fast; shift and mbist alike), with every
loaded net annotated. The clock insertion means by level are 4.310 ns at the
top's registers and 4.450 to 4.524 ns in the partitions at slow.

::

    func_slow: PASS flat func slow: setup WNS 0.045 TNS 0.000, hold WNS 0.134 TNS 0.000, unannotated loaded nets 0
    func_fast: PASS flat func fast: setup WNS 2.662 TNS 0.000, hold WNS 0.026 TNS 0.000, unannotated loaded nets 0
