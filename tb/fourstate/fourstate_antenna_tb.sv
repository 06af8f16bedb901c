`timescale 1ns/1ps

// Four-state check of rxfe_antenna: control outputs known after the core reset
module fourstate_antenna_tb;

  localparam int CORE_RESET_CYCLES = 48;
  localparam int SETTLE_CYCLES = 100;
  localparam int RUN_CYCLES = 600;
  localparam int PROBES = 12;

  logic clk = 1'b0;

  always #(8.51 / 2) clk = !clk;

  // Inputs, unknown until the bench drives them

  logic        rst_n;
  logic [31:0] iq_data;
  logic        iq_valid;
  logic [31:0] grid_data;
  logic        grid_valid;
  logic        grid_first;
  logic        gsm_out_ready;
  logic        cfg_wr;
  logic        cfg_rd;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        mbist_start;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;

  // Outputs

  logic [31:0] grid_out_data;
  logic        grid_out_valid;
  logic        grid_out_first;
  logic        grid_out_last;
  logic [31:0] gsm_out_data;
  logic        gsm_out_valid;
  logic [2:0]  gsm_out_carrier;
  logic [31:0] cfg_rdata;
  logic        mbist_done;
  logic [2:0]  mbist_fail;
  logic [2:0]  status_flags;
  logic [7:0]  scan_out;

  rxfe_antenna dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .iq_data         (iq_data),
    .iq_valid        (iq_valid),
    .grid_data       (grid_data),
    .grid_valid      (grid_valid),
    .grid_first      (grid_first),
    .gsm_out_ready   (gsm_out_ready),
    .cfg_wr          (cfg_wr),
    .cfg_rd          (cfg_rd),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .mbist_start     (mbist_start),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .grid_out_data   (grid_out_data),
    .grid_out_valid  (grid_out_valid),
    .grid_out_first  (grid_out_first),
    .grid_out_last   (grid_out_last),
    .gsm_out_data    (gsm_out_data),
    .gsm_out_valid   (gsm_out_valid),
    .gsm_out_carrier (gsm_out_carrier),
    .cfg_rdata       (cfg_rdata),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .status_flags    (status_flags),
    .scan_out        (scan_out)
  );

  // Check windows

  logic reset_window = 1'b0;
  logic run_window = 1'b0;

  // Streams
  fourstate_probe #(.NAME("grid_out_valid")) u_grid_out_valid (
    .clock (clk), .reset_window (reset_window), .run_window (run_window),
    .qualifier (1'b1), .value (grid_out_valid));
  fourstate_probe #(.NAME("grid_out_first")) u_grid_out_first (
    .clock (clk), .reset_window (reset_window), .run_window (run_window),
    .qualifier (1'b1), .value (grid_out_first));
  fourstate_probe #(.NAME("grid_out_last")) u_grid_out_last (
    .clock (clk), .reset_window (reset_window), .run_window (run_window),
    .qualifier (1'b1), .value (grid_out_last));
  fourstate_probe #(.NAME("grid_out_data"), .WIDTH(32)) u_grid_out_data (
    .clock (clk), .reset_window (reset_window), .run_window (run_window),
    .qualifier (grid_out_valid), .value (grid_out_data));
  fourstate_probe #(.NAME("gsm_out_valid")) u_gsm_out_valid (
    .clock (clk), .reset_window (reset_window), .run_window (run_window),
    .qualifier (1'b1), .value (gsm_out_valid));
  fourstate_probe #(.NAME("gsm_out_data"), .WIDTH(32)) u_gsm_out_data (
    .clock (clk), .reset_window (reset_window), .run_window (run_window),
    .qualifier (gsm_out_valid), .value (gsm_out_data));
  fourstate_probe #(.NAME("gsm_out_carrier"), .WIDTH(3)) u_gsm_out_carrier (
    .clock (clk), .reset_window (reset_window), .run_window (run_window),
    .qualifier (gsm_out_valid), .value (gsm_out_carrier));

  // Register read data is valid only after a cfg_ read, and the bench issues none.
  fourstate_probe #(.NAME("cfg_rdata"), .WIDTH(32)) u_cfg_rdata (
    .clock (clk), .reset_window (reset_window), .run_window (run_window),
    .qualifier (1'b0), .value (cfg_rdata));

  // BIST, status and scan
  fourstate_probe #(.NAME("mbist_done")) u_mbist_done (
    .clock (clk), .reset_window (reset_window), .run_window (run_window),
    .qualifier (1'b1), .value (mbist_done));
  fourstate_probe #(.NAME("mbist_fail"), .WIDTH(3)) u_mbist_fail (
    .clock (clk), .reset_window (reset_window), .run_window (run_window),
    .qualifier (1'b1), .value (mbist_fail));
  fourstate_probe #(.NAME("status_flags"), .WIDTH(3)) u_status_flags (
    .clock (clk), .reset_window (reset_window), .run_window (run_window),
    .qualifier (1'b1), .value (status_flags));
  fourstate_probe #(.NAME("scan_out"), .WIDTH(8)) u_scan_out (
    .clock (clk), .reset_window (reset_window), .run_window (run_window),
    .qualifier (1'b1), .value (scan_out));

  // Idle inputs and reset
  initial begin
    #1;
    iq_data = '0;
    iq_valid = 1'b0;
    grid_data = '0;
    grid_valid = 1'b0;
    grid_first = 1'b0;
    gsm_out_ready = 1'b1;
    cfg_wr = 1'b0;
    cfg_rd = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    mbist_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Low for exactly its minimum of 48 periods
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    reset_window = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    reset_window = 1'b0;

    // The first I/Q sample is accepted at edge 66 after the release.
    repeat (SETTLE_CYCLES) @(posedge clk);
    run_window = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    run_window = 1'b0;
    report();
  end

  // Results
  task automatic report();
    bit failed [PROBES];
    int misses;

    $display("%-18s %5s  %6s %6s  %6s %6s  %s", "output", "width", "reset", "X/Z", "after", "X/Z", "result");
    u_grid_out_valid.report(failed[0]);
    u_grid_out_first.report(failed[1]);
    u_grid_out_last.report(failed[2]);
    u_grid_out_data.report(failed[3]);
    u_gsm_out_valid.report(failed[4]);
    u_gsm_out_data.report(failed[5]);
    u_gsm_out_carrier.report(failed[6]);
    u_cfg_rdata.report(failed[7]);
    u_mbist_done.report(failed[8]);
    u_mbist_fail.report(failed[9]);
    u_status_flags.report(failed[10]);
    u_scan_out.report(failed[11]);

    misses = 0;
    foreach (failed[probe]) begin
      misses += failed[probe];
    end
    if (misses == 0) begin
      $display("FOURSTATE PASS rxfe_antenna: no unknown value on %0d outputs", PROBES);
      $finish;
    end
    $display("FOURSTATE FAIL rxfe_antenna: %0d of %0d outputs unknown or not sampled", misses, PROBES);
    $fatal(1, "four-state check of rxfe_antenna failed");
  endtask

  // Watchdog
  initial begin
    #20000;
    $display("FOURSTATE FAIL rxfe_antenna: watchdog, the run did not end");
    $fatal(1, "watchdog");
  end

endmodule
