# Top: the part of the sign-off configuration that the flow's top and the
# released top after its supply-tap ECO share

design = "designs/rxfe_top.json"

# The flattened top (four partitions and their SRAMs on 10.9 mm2) takes its
# DRC deck over an hour: every tool gets three times its time-out
patience = 3

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/rxfe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxfe_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rxfe_top_mbist.sdc"]

# SRAMs inside the partitions
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_64x64_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Antenna partition, hardened and placed four times
[[macro]]
name = "rxfe_antenna"
lef = "build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/rxfe_antenna.lef"
gds = "build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/6_final.gds"
lib = { slow = "build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/rxfe_antenna_slow.lib", typical = "build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/rxfe_antenna_typ.lib", fast = "build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/rxfe_antenna_fast.lib" }

# The kit's extra rules run too. With the partitions accepted as black boxes
# the deck reads the top's own layout only, and the extra rules took 43
# minutes there; on the flattened top they had not finished in 50.
[decks]
extra_rules = true

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched by location after global placement"

# Structure
[[allow]]
what = "constant_output"
names = ["gsm_tdest[2]"]
reason = "gsm_tdest carries the carrier index in three bits, and at CARRIERS = 3 the index runs from 0 to 2, so its top bit is always 0"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "registers are 32-bit words, so the byte offset of paddr is not decoded; the slave starts a transfer on psel in the setup phase and ends it with pready, so penable carries nothing that it needs"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_control_regs.acknowledge", "u_mbist_controller.acknowledge", "u_mbist_controller.busy", "u_mbist_controller.done", "u_tap_user_register.request", "u_reset_pipeline.core_stage"]
reason = "four-phase request and acknowledge between pclk, tck and clk, the BIST status levels into tck and the core-in-reset level into pclk and tck, each through a sync_bit"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n", "presetn", "trst_n"]
reason = "each reset asserts asynchronously and is released through its own reset_sync; in shift the tester drives the resets as timed inputs"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "in test mode rst_n bypasses its synchronizers and reaches the registers, the partitions' rst_n pins and the core-in-reset synchronizers of pclk and tck directly; the tester holds it high through each test, and shift bounds it like an asynchronous port"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write", "u_apb_slave.request_wdata", "u_apb_slave.request_address"]
reason = "the held request has no reset and changes only in an APB setup phase, which comes after the acknowledge of the previous request has been seen to fall, or after presetn's minimum length of four pclk cycles, well past the two clk edges in which control_regs can still take a request that presetn lowered; control_regs takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control_regs.response_rdata", "u_control_regs.response_error"]
reason = "the response has no reset and changes only in the cycle that raises the acknowledge, which has been low since apb_slave saw it fall, or for at least the 48 cycles of a core reset, so rst_n cannot change it while apb_slave may still take it on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_mbist_controller.fail"]
reason = "the fail bits have no reset and change only in the cycle that raises done at the end of a BIST run, which needs a core reset and a new start; the TAP user register takes them under its synchronized done, which still shows done for up to two tck edges after a core reset while the bits hold"

# Faults: the resets that once cleared the words held across the APB and BIST
# crossings. The sign-off bench has no reset skew, under which alone the first
# two show, so the bench built with it judges them.
[[fault]]
patch = "tests/faults/apb_request_reset.patch"
command = "make bench-skew"
says = "before the core took the write of 0x620: 0x420 changed"

[[fault]]
patch = "tests/faults/register_response_reset.patch"
command = "make bench-skew"
says = "before the APB slave took the response: read 0xc3a50000 without PSLVERR"

[[fault]]
patch = "tests/faults/bist_fail_reset.patch"
fails = "bench:run/test=bist,sram_stuck=u_ant1.u_odd_sram_63_37_1"
