First mutant runs
=================

Run: ``signoff run signoff/NAME.toml --only mutants`` in a clean clone of
commit f44ba74 on 2026-12-22, both levels, 8 threads (166 s for the partition,
536 s for the top).

==============  ===================  ===================  ====================
Level           all (bar 85%)        control (bar 70%)    verdict
==============  ===================  ===================  ====================
rxfe_antenna    25 of 30, 83%        passed               open
rxfe_top        passed               12 of 20, 60%        open
==============  ===================  ===================  ====================

The partition's survivors, as the tool names them::

    survivor 7:  rtl/iq_input.sv:121 the case match for 'if (!carrier_en[c])' stuck at 1
    survivor 12: rtl/rxfe_antenna.sv:70 reset_released stuck at 1 in '!reset_released'
    survivor 13: rtl/sram_512x64.sv:19 u_mbist.reorder_bist_wen stuck at 1 at A_BIST_WEN
    survivor 24: rtl/polyphase_filterbank.sv:160 g_pair[0].odd_sample is never reset
    survivor 27: rtl/polyphase_filterbank.sv:626 partial_first stuck at 0

Survivors 7 and 27 showed that no run stopped an active carrier and started
it again. The partition bench got the run ``reenable`` for that, and both
mutants, built into copies of the RTL, fail it. The next clean-clone run (commit
fa7ef67) caught 26 of 30 (86.7%, bar 85%) and 19 of 20 control mutants (95%),
so the partition passes both bars. Survivor 12 is the logic that holds
the clock gates open while the partition is in reset. It serves only
simulations that start from all zeros, where the synchronized reset never
falls, and is listed as a weakness to remove together with a reset sequence
in the benches that makes the synchronizer's output fall. Survivor 13 changes
BIST reads of the reorder SRAM into write-throughs of the expected data, which
no functional run can see. Survivor 24 is a hold register that is always
written before it is read.

The top's control survivors lie mostly in partition logic that only the
partition bench reaches (carrier restart, the reorder's discard before the
first ``grid_first`` and its hold gating), and in lost resets of ``cic_valid``
and the GSM arbiter's ``last_served``, the interleave's symbol end at PRB 49
and the BIST engine's small-SRAM phase. Both bars stay in ``signoff/pending``
until the benches catch them.
