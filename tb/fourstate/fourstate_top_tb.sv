`timescale 1ns/1ps

// Four-state check of rxfe_top: control outputs known after the three resets
module fourstate_top_tb;

  localparam int CORE_RESET_CYCLES = 48;
  localparam int APB_RESET_CYCLES = 4;
  localparam int TAP_RESET_CYCLES = 3;
  localparam int SETTLE_CYCLES = 100;
  localparam int RUN_CYCLES = 600;
  localparam int PROBES = 13;

  // Clocks

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  always #(8.51 / 2) clk = !clk;

  initial begin
    #3.1;
    forever #(20.0 / 2) pclk = !pclk;
  end

  initial begin
    #17.3;
    forever #(100.0 / 2) tck = !tck;
  end

  // Inputs, unknown until the bench drives them

  logic         rst_n;
  logic         presetn;
  logic         trst_n;
  logic [31:0]  ant_iq_data [4];
  logic         ant_iq_valid [4];
  logic [31:0]  ant_grid_data [4];
  logic         ant_grid_valid [4];
  logic         ant_grid_first [4];
  logic         gsm_tready;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic         tap_tdi;
  logic         tap_sel;
  logic         tap_capture;
  logic         tap_shift;
  logic         tap_update;
  logic         scan_en;
  logic         test_mode;
  logic [37:0]  scan_in;

  // Outputs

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
  logic         tap_tdo;
  logic [37:0]  scan_out;

  rxfe_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ant0_iq_data    (ant_iq_data[0]),
    .ant0_iq_valid   (ant_iq_valid[0]),
    .ant0_grid_data  (ant_grid_data[0]),
    .ant0_grid_valid (ant_grid_valid[0]),
    .ant0_grid_first (ant_grid_first[0]),
    .ant1_iq_data    (ant_iq_data[1]),
    .ant1_iq_valid   (ant_iq_valid[1]),
    .ant1_grid_data  (ant_grid_data[1]),
    .ant1_grid_valid (ant_grid_valid[1]),
    .ant1_grid_first (ant_grid_first[1]),
    .ant2_iq_data    (ant_iq_data[2]),
    .ant2_iq_valid   (ant_iq_valid[2]),
    .ant2_grid_data  (ant_grid_data[2]),
    .ant2_grid_valid (ant_grid_valid[2]),
    .ant2_grid_first (ant_grid_first[2]),
    .ant3_iq_data    (ant_iq_data[3]),
    .ant3_iq_valid   (ant_iq_valid[3]),
    .ant3_grid_data  (ant_grid_data[3]),
    .ant3_grid_valid (ant_grid_valid[3]),
    .ant3_grid_first (ant_grid_first[3]),
    .lte_tdata       (lte_tdata),
    .lte_tvalid      (lte_tvalid),
    .lte_tuser       (lte_tuser),
    .lte_tlast       (lte_tlast),
    .gsm_tdata       (gsm_tdata),
    .gsm_tvalid      (gsm_tvalid),
    .gsm_tready      (gsm_tready),
    .gsm_tid         (gsm_tid),
    .gsm_tdest       (gsm_tdest),
    .pclk            (pclk),
    .presetn         (presetn),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .tck             (tck),
    .trst_n          (trst_n),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .tap_sel         (tap_sel),
    .tap_capture     (tap_capture),
    .tap_shift       (tap_shift),
    .tap_update      (tap_update),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Check windows

  logic core_reset_window = 1'b0;
  logic apb_reset_window = 1'b0;
  logic tap_reset_window = 1'b0;
  logic run_window = 1'b0;

  // Probes on clk
  fourstate_probe #(.NAME("lte_tvalid")) u_lte_tvalid (
    .clock (clk), .reset_window (core_reset_window), .run_window (run_window),
    .qualifier (1'b1), .value (lte_tvalid));
  fourstate_probe #(.NAME("lte_tuser")) u_lte_tuser (
    .clock (clk), .reset_window (core_reset_window), .run_window (run_window),
    .qualifier (1'b1), .value (lte_tuser));
  fourstate_probe #(.NAME("lte_tlast")) u_lte_tlast (
    .clock (clk), .reset_window (core_reset_window), .run_window (run_window),
    .qualifier (1'b1), .value (lte_tlast));
  fourstate_probe #(.NAME("lte_tdata"), .WIDTH(128)) u_lte_tdata (
    .clock (clk), .reset_window (core_reset_window), .run_window (run_window),
    .qualifier (lte_tvalid), .value (lte_tdata));
  fourstate_probe #(.NAME("gsm_tvalid")) u_gsm_tvalid (
    .clock (clk), .reset_window (core_reset_window), .run_window (run_window),
    .qualifier (1'b1), .value (gsm_tvalid));
  fourstate_probe #(.NAME("gsm_tdata"), .WIDTH(32)) u_gsm_tdata (
    .clock (clk), .reset_window (core_reset_window), .run_window (run_window),
    .qualifier (gsm_tvalid), .value (gsm_tdata));
  fourstate_probe #(.NAME("gsm_tid"), .WIDTH(2)) u_gsm_tid (
    .clock (clk), .reset_window (core_reset_window), .run_window (run_window),
    .qualifier (gsm_tvalid), .value (gsm_tid));
  fourstate_probe #(.NAME("gsm_tdest"), .WIDTH(3)) u_gsm_tdest (
    .clock (clk), .reset_window (core_reset_window), .run_window (run_window),
    .qualifier (gsm_tvalid), .value (gsm_tdest));
  fourstate_probe #(.NAME("scan_out"), .WIDTH(38)) u_scan_out (
    .clock (clk), .reset_window (core_reset_window), .run_window (run_window),
    .qualifier (1'b1), .value (scan_out));

  // Probes on pclk
  fourstate_probe #(.NAME("pready")) u_pready (
    .clock (pclk), .reset_window (apb_reset_window), .run_window (run_window),
    .qualifier (1'b1), .value (pready));
  fourstate_probe #(.NAME("pslverr")) u_pslverr (
    .clock (pclk), .reset_window (apb_reset_window), .run_window (run_window),
    .qualifier (1'b1), .value (pslverr));
  fourstate_probe #(.NAME("prdata"), .WIDTH(32)) u_prdata (
    .clock (pclk), .reset_window (apb_reset_window), .run_window (run_window),
    .qualifier (pready), .value (prdata));

  // Probe on tck
  fourstate_probe #(.NAME("tap_tdo")) u_tap_tdo (
    .clock (tck), .reset_window (tap_reset_window), .run_window (run_window),
    .qualifier (1'b1), .value (tap_tdo));

  // Idle inputs and resets
  // Every input changes 1 ns after its clock's rising edge, as a register output would, to
  // stay clear of the gated clocks of the same time step.
  initial begin
    #1;
    for (int antenna = 0; antenna < 4; antenna++) begin
      ant_iq_data[antenna] = '0;
      ant_iq_valid[antenna] = 1'b0;
      ant_grid_data[antenna] = '0;
      ant_grid_valid[antenna] = 1'b0;
      ant_grid_first[antenna] = 1'b0;
    end
    gsm_tready = 1'b1;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    tap_tdi = 1'b0;
    tap_sel = 1'b0;
    tap_capture = 1'b0;
    tap_shift = 1'b0;
    tap_update = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Each reset is low for exactly its minimum number of its own clock periods.
    fork
      begin
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        core_reset_window = 1'b1;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #1;
        rst_n = 1'b1;
        core_reset_window = 1'b0;
      end
      begin
        @(posedge pclk);
        #1;
        presetn = 1'b0;
        apb_reset_window = 1'b1;
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #1;
        presetn = 1'b1;
        apb_reset_window = 1'b0;
      end
      begin
        @(posedge tck);
        #1;
        trst_n = 1'b0;
        tap_reset_window = 1'b1;
        repeat (TAP_RESET_CYCLES) @(posedge tck);
        #1;
        trst_n = 1'b1;
        tap_reset_window = 1'b0;
      end
    join

    // The partitions accept I/Q from edge 66 after their own release, and the APB and TAP
    // sides see the core release within 5 pclk and 3 tck cycles.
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
    u_lte_tvalid.report(failed[0]);
    u_lte_tuser.report(failed[1]);
    u_lte_tlast.report(failed[2]);
    u_lte_tdata.report(failed[3]);
    u_gsm_tvalid.report(failed[4]);
    u_gsm_tdata.report(failed[5]);
    u_gsm_tid.report(failed[6]);
    u_gsm_tdest.report(failed[7]);
    u_scan_out.report(failed[8]);
    u_pready.report(failed[9]);
    u_pslverr.report(failed[10]);
    u_prdata.report(failed[11]);
    u_tap_tdo.report(failed[12]);

    misses = 0;
    foreach (failed[probe]) begin
      misses += failed[probe];
    end
    if (misses == 0) begin
      $display("FOURSTATE PASS rxfe_top: no unknown value on %0d outputs", PROBES);
      $finish;
    end
    $display("FOURSTATE FAIL rxfe_top: %0d of %0d outputs unknown or not sampled", misses, PROBES);
    $fatal(1, "four-state check of rxfe_top failed");
  endtask

  // Watchdog
  initial begin
    #20000;
    $display("FOURSTATE FAIL rxfe_top: watchdog, the run did not end");
    $fatal(1, "watchdog");
  end

endmodule
