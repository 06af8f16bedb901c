`timescale 1ns/1ps

// Memory BIST through the chip TAP on the routed netlists
module bist_gate_tb;

  localparam real CLK_PERIOD = 8.51;
  localparam real PCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 100.0;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int SETTLE_CYCLES = 120;
  localparam int POLL_LIMIT = 60;
  localparam logic [3:0] USER_INSTRUCTION = 4'b1000;

  // Clocks

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  initial begin
    #17.3;
    forever #(TCK_PERIOD / 2) tck = !tck;
  end

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Chip pins

  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic         user_tdo;
  logic         user_sel;
  logic         user_capture;
  logic         user_shift;
  logic         user_update;
  logic [127:0] lte_tdata;
  logic         lte_tvalid;
  logic         lte_tuser;
  logic         lte_tlast;
  logic [31:0]  gsm_tdata;
  logic         gsm_tvalid;
  logic [1:0]   gsm_tid;
  logic [2:0]   gsm_tdest;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [37:0]  scan_out;

  chip_tap #(
    .USER_INSTRUCTION (USER_INSTRUCTION)
  ) u_tap (
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .trst_n       (trst_n),
    .tdo          (tdo),
    .user_tdo     (user_tdo),
    .user_sel     (user_sel),
    .user_capture (user_capture),
    .user_shift   (user_shift),
    .user_update  (user_update)
  );

  // Antenna streams, APB and scan held idle
  rxfe_top u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ant0_iq_data    (32'd0),
    .ant0_iq_valid   (1'b0),
    .ant0_grid_data  (32'd0),
    .ant0_grid_valid (1'b0),
    .ant0_grid_first (1'b0),
    .ant1_iq_data    (32'd0),
    .ant1_iq_valid   (1'b0),
    .ant1_grid_data  (32'd0),
    .ant1_grid_valid (1'b0),
    .ant1_grid_first (1'b0),
    .ant2_iq_data    (32'd0),
    .ant2_iq_valid   (1'b0),
    .ant2_grid_data  (32'd0),
    .ant2_grid_valid (1'b0),
    .ant2_grid_first (1'b0),
    .ant3_iq_data    (32'd0),
    .ant3_iq_valid   (1'b0),
    .ant3_grid_data  (32'd0),
    .ant3_grid_valid (1'b0),
    .ant3_grid_first (1'b0),
    .lte_tdata       (lte_tdata),
    .lte_tvalid      (lte_tvalid),
    .lte_tuser       (lte_tuser),
    .lte_tlast       (lte_tlast),
    .gsm_tdata       (gsm_tdata),
    .gsm_tvalid      (gsm_tvalid),
    .gsm_tready      (1'b1),
    .gsm_tid         (gsm_tid),
    .gsm_tdest       (gsm_tdest),
    .pclk            (pclk),
    .presetn         (presetn),
    .paddr           (12'd0),
    .psel            (1'b0),
    .penable         (1'b0),
    .pwrite          (1'b0),
    .pwdata          (32'd0),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .tck             (tck),
    .trst_n          (trst_n),
    .tap_tdi         (tdi),
    .tap_tdo         (user_tdo),
    .tap_sel         (user_sel),
    .tap_capture     (user_capture),
    .tap_shift       (user_shift),
    .tap_update      (user_update),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (38'd0),
    .scan_out        (scan_out)
  );

  // Fault on one SRAM output, written by the script
  initial begin
    if ($test$plusargs("fault")) begin
`include "fault.svh"
    end
  end

  // Partition pins, watched for the cycle count only
  logic [3:0]  partition_start;
  logic [3:0]  partition_done;
  logic [11:0] partition_fail;

  assign partition_start = {u_dut.u_ant3.mbist_start, u_dut.u_ant2.mbist_start,
                            u_dut.u_ant1.mbist_start, u_dut.u_ant0.mbist_start};
  assign partition_done = {u_dut.u_ant3.mbist_done, u_dut.u_ant2.mbist_done,
                           u_dut.u_ant1.mbist_done, u_dut.u_ant0.mbist_done};
  assign partition_fail = {u_dut.u_ant3.mbist_fail, u_dut.u_ant2.mbist_fail,
                           u_dut.u_ant1.mbist_fail, u_dut.u_ant0.mbist_fail};

  int start_cycle [4] = '{-1, -1, -1, -1};
  int done_cycle [4] = '{-1, -1, -1, -1};
  int start_pulses [4] = '{0, 0, 0, 0};
  logic watching = 1'b0;

  always @(posedge clk) begin
    if (watching) begin
      for (int a = 0; a < 4; a++) begin
        if (partition_start[a]) begin
          start_pulses[a] <= start_pulses[a] + 1;
          if (start_cycle[a] < 0) start_cycle[a] <= cycle;
        end
        if (partition_done[a] && done_cycle[a] < 0) done_cycle[a] <= cycle;
      end
    end
  end

  // Errors

  int errors = 0;
  string first_error = "";

  function automatic void report_error(input string message);
    $display("ERROR %s", message);
    if (errors == 0) first_error = message;
    errors++;
  endfunction

  // Chip TAP, driven as a JTAG master: TMS and TDI change after the falling
  // edge, TDO is taken at the rising edge

  task automatic jtag_cycle(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic jtag_move(input logic mode);
    logic ignored;
    jtag_cycle(mode, 1'b0, ignored);
  endtask

  task automatic tap_reset();
    repeat (5) jtag_move(1'b1);
    jtag_move(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured);
    jtag_move(1'b1);
    jtag_move(1'b1);
    jtag_move(1'b0);
    jtag_move(1'b0);
    for (int i = 0; i < 4; i++) jtag_cycle(i == 3, code[i], captured[i]);
    jtag_move(1'b1);
    jtag_move(1'b0);
  endtask

  int capture_cycle;

  task automatic scan_data(input logic [15:0] shift_in, output logic [15:0] captured);
    jtag_move(1'b1);
    jtag_move(1'b0);
    jtag_move(1'b0);
    capture_cycle = cycle;
    for (int i = 0; i < 16; i++) jtag_cycle(i == 15, shift_in[i], captured[i]);
    jtag_move(1'b1);
    jtag_move(1'b0);
  endtask

  function automatic string status_text(input logic [15:0] status);
    return $sformatf("0x%04h (ack %0d, done %0d, busy %0d, core_in_reset %0d, fail 0x%03h)",
                     status, status[0], status[1], status[2], status[3], status[15:4]);
  endfunction

  // Resets, each released a third of a period after its clock's rising edge

  task automatic release_resets();
    fork
      begin
        @(posedge clk);
        #(CLK_PERIOD * 0.3);
        rst_n = 1'b1;
      end
      begin
        @(posedge pclk);
        #(PCLK_PERIOD * 0.3);
        presetn = 1'b1;
      end
      begin
        @(posedge tck);
        #(TCK_PERIOD * 0.3);
        trst_n = 1'b1;
      end
    join
  endtask

  // Registers start random, and a synchronizer whose output starts low gives
  // the logic behind it no reset edge, so the power-on reset is pulsed twice.
  task automatic power_on();
    repeat (2) begin
      #(TCK_PERIOD);
      rst_n = 1'b0;
      presetn = 1'b0;
      trst_n = 1'b0;
      #(TCK_PERIOD * 6);
      release_resets();
    end
    repeat (SETTLE_CYCLES) @(posedge clk);
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    repeat (4) @(posedge tck);
  endtask

  // Sequence

  logic [11:0] expected_fail;
  logic [3:0]  instruction_captured;
  logic [15:0] status;
  int          update_cycle;
  int          polls;

  initial begin
    if (!$value$plusargs("expect=%h", expected_fail)) begin
      $display("BIST_GATE FAIL no +expect given");
      $finish;
    end

    power_on();
    $display("power-on reset done at cycle %0d", cycle);

    // User instruction
    tap_reset();
    load_instruction(USER_INSTRUCTION, instruction_captured);
    $display("Capture-IR read %b", instruction_captured);
    if (instruction_captured[1:0] != 2'b01)
      report_error($sformatf("Capture-IR read %b, the low bits must be 01", instruction_captured));

    scan_data(16'h0000, status);
    $display("status before the start %s", status_text(status));
    if (status != 16'h0000) report_error($sformatf("status before the start is 0x%04h", status));

    // Start, step 1 of the BIST sequence
    watching = 1'b1;
    scan_data(16'h0001, status);
    update_cycle = cycle;
    $display("Update-DR with start = 1 at cycle %0d", update_cycle);

    // Poll until ack and done, step 2
    polls = 0;
    while (!(status[0] && status[1]) && polls < POLL_LIMIT) begin
      scan_data(16'h0001, status);
      polls++;
      $display("poll %2d at cycle %5d: %s", polls, capture_cycle, status_text(status));
    end
    if (!(status[0] && status[1])) begin
      report_error($sformatf("no done after %0d polls", polls));
    end else begin
      $display("done seen through the TAP at poll %0d, captured %0d cycles after Update-DR",
               polls, capture_cycle - update_cycle);
    end

    for (int a = 0; a < 4; a++) begin
      $display("u_ant%0d: mbist_start at cycle %0d, mbist_done at cycle %0d, %0d cycles, %0d start pulses, mbist_fail %b",
               a, start_cycle[a], done_cycle[a], done_cycle[a] - start_cycle[a], start_pulses[a],
               partition_fail[3*a +: 3]);
      if (start_pulses[a] != 1) report_error($sformatf("u_ant%0d had %0d start pulses", a, start_pulses[a]));
      if (done_cycle[a] < 0) report_error($sformatf("u_ant%0d never raised mbist_done", a));
      if (start_cycle[a] != start_cycle[0]) report_error($sformatf("u_ant%0d started apart from u_ant0", a));
    end

    // Result
    if (status[2]) report_error("busy is still set with done");
    if (status[3]) report_error("core_in_reset is set during BIST");
    for (int a = 0; a < 4; a++)
      $display("fail u_ant%0d  even %0d  odd %0d  reorder %0d", a,
               status[4 + 3*a], status[5 + 3*a], status[6 + 3*a]);
    $display("fail bits 0x%03h, expected 0x%03h, done %0d", status[15:4], expected_fail, status[1]);
    if (status[15:4] != expected_fail)
      report_error($sformatf("fail bits 0x%03h, expected 0x%03h", status[15:4], expected_fail));

    // Request low, then the core reset, step 3
    scan_data(16'h0000, status);
    core_reset();
    scan_data(16'h0000, status);
    $display("status after the core reset %s", status_text(status));
    if (status != 16'h0000) report_error($sformatf("status after the core reset is 0x%04h", status));
    if (partition_done != 4'b0000) report_error($sformatf("mbist_done is %b after the core reset", partition_done));

    $display("simulated %0d cycles of clk", cycle);
    if (errors == 0) $display("BIST_GATE PASS");
    else $display("BIST_GATE FAIL %0d errors, the first: %s", errors, first_error);
    $finish;
  end

  // Time-out
  initial begin
    #1ms;
    $display("BIST_GATE FAIL time-out at cycle %0d", cycle);
    $finish;
  end

endmodule
