// Elephantine-RXFE top: four antenna partitions and the top's own logic along the south edge
module rxfe_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  ant0_iq_data,
  input  logic         ant0_iq_valid,
  input  logic [31:0]  ant0_grid_data,
  input  logic         ant0_grid_valid,
  input  logic         ant0_grid_first,
  input  logic [31:0]  ant1_iq_data,
  input  logic         ant1_iq_valid,
  input  logic [31:0]  ant1_grid_data,
  input  logic         ant1_grid_valid,
  input  logic         ant1_grid_first,
  input  logic [31:0]  ant2_iq_data,
  input  logic         ant2_iq_valid,
  input  logic [31:0]  ant2_grid_data,
  input  logic         ant2_grid_valid,
  input  logic         ant2_grid_first,
  input  logic [31:0]  ant3_iq_data,
  input  logic         ant3_iq_valid,
  input  logic [31:0]  ant3_grid_data,
  input  logic         ant3_grid_valid,
  input  logic         ant3_grid_first,
  output logic [127:0] lte_tdata,
  output logic         lte_tvalid,
  output logic         lte_tuser,
  output logic         lte_tlast,
  output logic [31:0]  gsm_tdata,
  output logic         gsm_tvalid,
  input  logic         gsm_tready,
  output logic [1:0]   gsm_tid,
  output logic [2:0]   gsm_tdest,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic         tap_sel,
  input  logic         tap_capture,
  input  logic         tap_shift,
  input  logic         tap_update,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 32 to 37 are the top's own and are connected by scan insertion.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [37:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [37:0]  scan_out
);

  // Must stay equal to the default of rxfe_antenna, which is placed without an override.
  localparam int CARRIERS = 3;

  // Resets
  // The core reset is also sampled as a level by the APB and TAP sides.
  /* verilator lint_off SYNCASYNCNET */
  logic       core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [3:0] partition_rst_n;
  logic       synchronizer_rst_n;
  logic       apb_rst_n;
  logic       tap_rst_n;

  reset_pipeline u_reset_pipeline (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .synchronized_rst_n (synchronizer_rst_n),
    .partition_rst_n    (partition_rst_n),
    .core_rst_n         (core_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  reset_sync u_tap_reset_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  // Antenna inputs
  logic [3:0][31:0] iq_data;
  logic [3:0]       iq_valid;
  logic [3:0][31:0] grid_data;
  logic [3:0]       grid_valid;
  logic [3:0]       grid_first;

  assign iq_data[0]    = ant0_iq_data;
  assign iq_valid[0]   = ant0_iq_valid;
  assign grid_data[0]  = ant0_grid_data;
  assign grid_valid[0] = ant0_grid_valid;
  assign grid_first[0] = ant0_grid_first;

  assign iq_data[1]    = ant1_iq_data;
  assign iq_valid[1]   = ant1_iq_valid;
  assign grid_data[1]  = ant1_grid_data;
  assign grid_valid[1] = ant1_grid_valid;
  assign grid_first[1] = ant1_grid_first;

  assign iq_data[2]    = ant2_iq_data;
  assign iq_valid[2]   = ant2_iq_valid;
  assign grid_data[2]  = ant2_grid_data;
  assign grid_valid[2] = ant2_grid_valid;
  assign grid_first[2] = ant2_grid_first;

  assign iq_data[3]    = ant3_iq_data;
  assign iq_valid[3]   = ant3_iq_valid;
  assign grid_data[3]  = ant3_grid_data;
  assign grid_valid[3] = ant3_grid_valid;
  assign grid_first[3] = ant3_grid_first;

  // Partitions, west to east
  logic [3:0]       gsm_out_ready;
  logic [3:0]       cfg_wr;
  logic [3:0]       cfg_rd;
  logic [7:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic             mbist_start;
  logic [3:0][31:0] grid_out_data;
  logic [3:0]       grid_out_valid;
  logic [3:0]       grid_out_first;
  logic [3:0]       grid_out_last;
  logic [3:0][31:0] gsm_out_data;
  logic [3:0]       gsm_out_valid;
  logic [3:0][2:0]  gsm_out_carrier;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       mbist_done;
  logic [3:0][2:0]  mbist_fail;
  logic [3:0][2:0]  status_flags;

  rxfe_antenna u_ant0 (
    .clk             (clk),
    .rst_n           (partition_rst_n[0]),
    .iq_data         (iq_data[0]),
    .iq_valid        (iq_valid[0]),
    .grid_data       (grid_data[0]),
    .grid_valid      (grid_valid[0]),
    .grid_first      (grid_first[0]),
    .gsm_out_ready   (gsm_out_ready[0]),
    .cfg_wr          (cfg_wr[0]),
    .cfg_rd          (cfg_rd[0]),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .mbist_start     (mbist_start),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:0]),
    .grid_out_data   (grid_out_data[0]),
    .grid_out_valid  (grid_out_valid[0]),
    .grid_out_first  (grid_out_first[0]),
    .grid_out_last   (grid_out_last[0]),
    .gsm_out_data    (gsm_out_data[0]),
    .gsm_out_valid   (gsm_out_valid[0]),
    .gsm_out_carrier (gsm_out_carrier[0]),
    .cfg_rdata       (cfg_rdata[0]),
    .mbist_done      (mbist_done[0]),
    .mbist_fail      (mbist_fail[0]),
    .status_flags    (status_flags[0]),
    .scan_out        (scan_out[7:0])
  );

  rxfe_antenna u_ant1 (
    .clk             (clk),
    .rst_n           (partition_rst_n[1]),
    .iq_data         (iq_data[1]),
    .iq_valid        (iq_valid[1]),
    .grid_data       (grid_data[1]),
    .grid_valid      (grid_valid[1]),
    .grid_first      (grid_first[1]),
    .gsm_out_ready   (gsm_out_ready[1]),
    .cfg_wr          (cfg_wr[1]),
    .cfg_rd          (cfg_rd[1]),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .mbist_start     (mbist_start),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:8]),
    .grid_out_data   (grid_out_data[1]),
    .grid_out_valid  (grid_out_valid[1]),
    .grid_out_first  (grid_out_first[1]),
    .grid_out_last   (grid_out_last[1]),
    .gsm_out_data    (gsm_out_data[1]),
    .gsm_out_valid   (gsm_out_valid[1]),
    .gsm_out_carrier (gsm_out_carrier[1]),
    .cfg_rdata       (cfg_rdata[1]),
    .mbist_done      (mbist_done[1]),
    .mbist_fail      (mbist_fail[1]),
    .status_flags    (status_flags[1]),
    .scan_out        (scan_out[15:8])
  );

  rxfe_antenna u_ant2 (
    .clk             (clk),
    .rst_n           (partition_rst_n[2]),
    .iq_data         (iq_data[2]),
    .iq_valid        (iq_valid[2]),
    .grid_data       (grid_data[2]),
    .grid_valid      (grid_valid[2]),
    .grid_first      (grid_first[2]),
    .gsm_out_ready   (gsm_out_ready[2]),
    .cfg_wr          (cfg_wr[2]),
    .cfg_rd          (cfg_rd[2]),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .mbist_start     (mbist_start),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:16]),
    .grid_out_data   (grid_out_data[2]),
    .grid_out_valid  (grid_out_valid[2]),
    .grid_out_first  (grid_out_first[2]),
    .grid_out_last   (grid_out_last[2]),
    .gsm_out_data    (gsm_out_data[2]),
    .gsm_out_valid   (gsm_out_valid[2]),
    .gsm_out_carrier (gsm_out_carrier[2]),
    .cfg_rdata       (cfg_rdata[2]),
    .mbist_done      (mbist_done[2]),
    .mbist_fail      (mbist_fail[2]),
    .status_flags    (status_flags[2]),
    .scan_out        (scan_out[23:16])
  );

  rxfe_antenna u_ant3 (
    .clk             (clk),
    .rst_n           (partition_rst_n[3]),
    .iq_data         (iq_data[3]),
    .iq_valid        (iq_valid[3]),
    .grid_data       (grid_data[3]),
    .grid_valid      (grid_valid[3]),
    .grid_first      (grid_first[3]),
    .gsm_out_ready   (gsm_out_ready[3]),
    .cfg_wr          (cfg_wr[3]),
    .cfg_rd          (cfg_rd[3]),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .mbist_start     (mbist_start),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:24]),
    .grid_out_data   (grid_out_data[3]),
    .grid_out_valid  (grid_out_valid[3]),
    .grid_out_first  (grid_out_first[3]),
    .grid_out_last   (grid_out_last[3]),
    .gsm_out_data    (gsm_out_data[3]),
    .gsm_out_valid   (gsm_out_valid[3]),
    .gsm_out_carrier (gsm_out_carrier[3]),
    .cfg_rdata       (cfg_rdata[3]),
    .mbist_done      (mbist_done[3]),
    .mbist_fail      (mbist_fail[3]),
    .status_flags    (status_flags[3]),
    .scan_out        (scan_out[31:24])
  );

  assign scan_out[37:32] = '0;

  // LTE stream
  logic [49:0] committed_mask;
  logic [49:0] active_mask;
  logic        misaligned;
  logic        bist_hold;

  lte_interleave u_lte_interleave (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .grid_data      (grid_out_data),
    .grid_valid     (grid_out_valid),
    .grid_first     (grid_out_first),
    .grid_last      (grid_out_last),
    .committed_mask (committed_mask),
    .bist_hold      (bist_hold),
    .active_mask    (active_mask),
    .misaligned     (misaligned),
    .lte_tdata      (lte_tdata),
    .lte_tvalid     (lte_tvalid),
    .lte_tuser      (lte_tuser),
    .lte_tlast      (lte_tlast)
  );

  // GSM stream
  logic [3:0]                     power_window;
  logic                           window_restart;
  logic [3:0][CARRIERS-1:0][31:0] power;

  gsm_merge #(
    .CARRIERS (CARRIERS)
  ) u_gsm_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .sample_data    (gsm_out_data),
    .sample_valid   (gsm_out_valid),
    .sample_carrier (gsm_out_carrier),
    .sample_ready   (gsm_out_ready),
    .bist_hold      (bist_hold),
    .power_window   (power_window),
    .window_restart (window_restart),
    .power          (power),
    .gsm_tdata      (gsm_tdata),
    .gsm_tvalid     (gsm_tvalid),
    .gsm_tready     (gsm_tready),
    .gsm_tid        (gsm_tid),
    .gsm_tdest      (gsm_tdest)
  );

  // APB and register file
  logic        register_request;
  logic [11:2] register_address;
  logic        register_write;
  logic [31:0] register_wdata;
  logic        register_acknowledge;
  logic [31:0] register_rdata;
  logic        register_error;

  apb_slave u_apb_slave (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .test_mode       (test_mode),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .core_rst_n      (core_rst_n),
    .request         (register_request),
    .request_address (register_address),
    .request_write   (register_write),
    .request_wdata   (register_wdata),
    .acknowledge     (register_acknowledge),
    .response_rdata  (register_rdata),
    .response_error  (register_error)
  );

  logic        bist_busy;
  logic        bist_done;
  logic [11:0] bist_fail;

  control_regs #(
    .CARRIERS (CARRIERS)
  ) u_control_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .synchronizer_rst_n (synchronizer_rst_n),
    .test_mode          (test_mode),
    .request            (register_request),
    .request_address    (register_address),
    .request_write      (register_write),
    .request_wdata      (register_wdata),
    .acknowledge        (register_acknowledge),
    .response_rdata     (register_rdata),
    .response_error     (register_error),
    .cfg_wr             (cfg_wr),
    .cfg_rd             (cfg_rd),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .status_flags       (status_flags),
    .misaligned         (misaligned),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_hold          (bist_hold),
    .bist_fail          (bist_fail),
    .committed_mask     (committed_mask),
    .active_mask        (active_mask),
    .power_window       (power_window),
    .window_restart     (window_restart),
    .power              (power)
  );

  // Memory BIST through the TAP
  logic bist_request;
  logic bist_acknowledge;

  tap_user_register u_tap_user_register (
    .tck              (tck),
    .rst_n            (tap_rst_n),
    .test_mode        (test_mode),
    .tap_tdi          (tap_tdi),
    .tap_tdo          (tap_tdo),
    .tap_sel          (tap_sel),
    .tap_capture      (tap_capture),
    .tap_shift        (tap_shift),
    .tap_update       (tap_update),
    .request          (bist_request),
    .core_rst_n       (core_rst_n),
    .bist_acknowledge (bist_acknowledge),
    .bist_done        (bist_done),
    .bist_busy        (bist_busy),
    .bist_fail        (bist_fail)
  );

  mbist_controller u_mbist_controller (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .synchronizer_rst_n (synchronizer_rst_n),
    .test_mode          (test_mode),
    .request            (bist_request),
    .acknowledge        (bist_acknowledge),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .hold               (bist_hold),
    .busy               (bist_busy),
    .done               (bist_done),
    .fail               (bist_fail)
  );

endmodule
