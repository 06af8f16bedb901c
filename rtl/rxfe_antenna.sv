// Antenna partition: carrier separation, grid reorder and memory BIST of one antenna
module rxfe_antenna #(
  parameter int CARRIERS = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] iq_data,
  input  logic        iq_valid,
  input  logic [31:0] grid_data,
  input  logic        grid_valid,
  input  logic        grid_first,
  input  logic        gsm_out_ready,
  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        mbist_start,

  // Scan insertion connects the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [31:0] grid_out_data,
  output logic        grid_out_valid,
  output logic        grid_out_first,
  output logic        grid_out_last,
  output logic [31:0] gsm_out_data,
  output logic        gsm_out_valid,
  output logic [2:0]  gsm_out_carrier,
  output logic [31:0] cfg_rdata,
  output logic        mbist_done,
  output logic [2:0]  mbist_fail,
  output logic [2:0]  status_flags,
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // Reset
  // The rst_n pin arrives late in the cycle, so every unit but the configuration registers takes
  // its reset from a synchronizer and leaves reset two cycles after the pin. The configuration
  // registers stay on the pin, so a cfg_ access in the first cycle after the reset is taken.
  // The units' clock gates are held open from the pin falling to the first edge after it rises,
  // so every bank takes its reset value from the clock even in a simulation that starts with the
  // synchronizer already low. A register of its own drives them, which keeps the gates off both the
  // late pin and the synchronized reset tree.
  logic synchronized_rst_n;
  logic reset_released;
  logic gates_open;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (synchronized_rst_n)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_released <= 1'b0;
    end else begin
      reset_released <= 1'b1;
    end
  end

  assign gates_open = test_mode || !reset_released;

  // Configuration and status
  logic [CARRIERS-1:0]      carrier_en;
  logic [32*CARRIERS-1:0]   nco_freq;
  logic [4*CARRIERS-1:0]    lms_step;
  logic [2*CARRIERS-1:0]    carrier_state;
  logic [2:0]               weight_carrier;
  logic [1:0]               weight_tap;
  logic [31:0]              weight_data;
  logic                     overrun_pulse;
  logic                     overflow_pulse;
  logic                     framing_pulse;
  logic                     drop_pulse;
  logic                     hold;
  logic                     fb_ready;

  config_regs #(
    .CARRIERS (CARRIERS)
  ) u_config (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .cfg_wr         (cfg_wr),
    .cfg_rd         (cfg_rd),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .overrun_pulse  (overrun_pulse),
    .overflow_pulse (overflow_pulse),
    .framing_pulse  (framing_pulse),
    .drop_pulse     (drop_pulse),
    .hold           (hold),
    .clearing       (!fb_ready),
    .carrier_state  (carrier_state),
    .weight_carrier (weight_carrier),
    .weight_tap     (weight_tap),
    .weight_data    (weight_data),
    .carrier_en     (carrier_en),
    .nco_freq       (nco_freq),
    .lms_step       (lms_step),
    .cfg_rdata      (cfg_rdata),
    .status_flags   (status_flags)
  );

  // Time-domain input
  logic [CARRIERS-1:0] clear_req;
  logic [CARRIERS-1:0] clear_done;
  logic                smp_valid;
  logic signed [15:0]  smp_i;
  logic signed [15:0]  smp_q;
  logic [4:0]          smp_phase;
  logic [3:0]          smp_slot;
  logic [CARRIERS-1:0] smp_active;
  logic [CARRIERS-1:0] smp_first;

  iq_input #(
    .CARRIERS (CARRIERS)
  ) u_iq_input (
    .clk           (clk),
    .rst_n         (synchronized_rst_n),
    .test_mode     (gates_open),
    .iq_data       (iq_data),
    .iq_valid      (iq_valid),
    .hold          (hold),
    .fb_ready      (fb_ready),
    .carrier_en    (carrier_en),
    .clear_done    (clear_done),
    .clear_req     (clear_req),
    .carrier_state (carrier_state),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_phase     (smp_phase),
    .smp_slot      (smp_slot),
    .smp_active    (smp_active),
    .smp_first     (smp_first),
    .overrun_pulse (overrun_pulse),
    .drop_pulse    (drop_pulse)
  );

  // Mixer and decimator
  logic               mix_valid;
  logic [2:0]         mix_carrier;
  logic               mix_first;
  logic [4:0]         mix_phase;
  logic [3:0]         mix_slot;
  logic signed [17:0] mix_i;
  logic signed [17:0] mix_q;
  logic               cic_valid;
  logic [2:0]         cic_carrier;
  logic               cic_first;
  logic [1:0]         cic_index;
  logic [3:0]         cic_slot;
  logic signed [15:0] cic_i;
  logic signed [15:0] cic_q;

  nco_mixer #(
    .CARRIERS (CARRIERS)
  ) u_nco_mixer (
    .clk         (clk),
    .rst_n       (synchronized_rst_n),
    .test_mode   (gates_open),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_phase   (smp_phase),
    .smp_slot    (smp_slot),
    .smp_active  (smp_active),
    .smp_first   (smp_first),
    .nco_freq    (nco_freq),
    .mix_valid   (mix_valid),
    .mix_carrier (mix_carrier),
    .mix_first   (mix_first),
    .mix_phase   (mix_phase),
    .mix_slot    (mix_slot),
    .mix_i       (mix_i),
    .mix_q       (mix_q)
  );

  cic_decimator #(
    .CARRIERS (CARRIERS)
  ) u_cic (
    .clk         (clk),
    .rst_n       (synchronized_rst_n),
    .test_mode   (gates_open),
    .mix_valid   (mix_valid),
    .mix_carrier (mix_carrier),
    .mix_first   (mix_first),
    .mix_phase   (mix_phase),
    .mix_slot    (mix_slot),
    .mix_i       (mix_i),
    .mix_q       (mix_q),
    .cic_valid   (cic_valid),
    .cic_carrier (cic_carrier),
    .cic_first   (cic_first),
    .cic_index   (cic_index),
    .cic_slot    (cic_slot),
    .cic_i       (cic_i),
    .cic_q       (cic_q)
  );

  // Filterbank and its delay-line SRAMs
  logic               even_men;
  logic               even_wen;
  logic               even_ren;
  logic [5:0]         even_addr;
  logic [63:0]        even_wdata;
  logic [63:0]        even_rdata;
  logic               odd_men;
  logic               odd_wen;
  logic               odd_ren;
  logic [5:0]         odd_addr;
  logic [63:0]        odd_wdata;
  logic [63:0]        odd_rdata;
  logic               fb_valid;
  logic [2:0]         fb_carrier;
  logic               fb_first;
  logic signed [15:0] fb_y0_i;
  logic signed [15:0] fb_y0_q;
  logic signed [15:0] fb_y1_i;
  logic signed [15:0] fb_y1_q;
  logic signed [15:0] fb_y3_i;
  logic signed [15:0] fb_y3_q;

  polyphase_filterbank #(
    .CARRIERS (CARRIERS)
  ) u_filterbank (
    .clk         (clk),
    .rst_n       (synchronized_rst_n),
    .test_mode   (gates_open),
    .cic_valid   (cic_valid),
    .cic_carrier (cic_carrier),
    .cic_first   (cic_first),
    .cic_index   (cic_index),
    .cic_slot    (cic_slot),
    .cic_i       (cic_i),
    .cic_q       (cic_q),
    .hold        (hold),
    .clear_req   (clear_req),
    .clear_done  (clear_done),
    .fb_ready    (fb_ready),
    .even_men    (even_men),
    .even_wen    (even_wen),
    .even_ren    (even_ren),
    .even_addr   (even_addr),
    .even_wdata  (even_wdata),
    .even_rdata  (even_rdata),
    .odd_men     (odd_men),
    .odd_wen     (odd_wen),
    .odd_ren     (odd_ren),
    .odd_addr    (odd_addr),
    .odd_wdata   (odd_wdata),
    .odd_rdata   (odd_rdata),
    .fb_valid    (fb_valid),
    .fb_carrier  (fb_carrier),
    .fb_first    (fb_first),
    .fb_y0_i     (fb_y0_i),
    .fb_y0_q     (fb_y0_q),
    .fb_y1_i     (fb_y1_i),
    .fb_y1_q     (fb_y1_q),
    .fb_y3_i     (fb_y3_i),
    .fb_y3_q     (fb_y3_q)
  );

  logic        bist_en;
  logic        even_bist_men;
  logic        even_bist_wen;
  logic        even_bist_ren;
  logic [5:0]  even_bist_addr;
  logic [63:0] even_bist_wdata;
  logic        odd_bist_men;
  logic        odd_bist_wen;
  logic        odd_bist_ren;
  logic [5:0]  odd_bist_addr;
  logic [63:0] odd_bist_wdata;

  sram_64x64 u_even_sram (
    .clk        (clk),
    .men        (even_men),
    .wen        (even_wen),
    .ren        (even_ren),
    .addr       (even_addr),
    .wdata      (even_wdata),
    .rdata      (even_rdata),
    .bist_en    (bist_en),
    .bist_men   (even_bist_men),
    .bist_wen   (even_bist_wen),
    .bist_ren   (even_bist_ren),
    .bist_addr  (even_bist_addr),
    .bist_wdata (even_bist_wdata)
  );

  sram_64x64 u_odd_sram (
    .clk        (clk),
    .men        (odd_men),
    .wen        (odd_wen),
    .ren        (odd_ren),
    .addr       (odd_addr),
    .wdata      (odd_wdata),
    .rdata      (odd_rdata),
    .bist_en    (bist_en),
    .bist_men   (odd_bist_men),
    .bist_wen   (odd_bist_wen),
    .bist_ren   (odd_bist_ren),
    .bist_addr  (odd_bist_addr),
    .bist_wdata (odd_bist_wdata)
  );

  // Canceller and GSM output
  logic               lms_valid;
  logic [2:0]         lms_carrier;
  logic signed [15:0] lms_i;
  logic signed [15:0] lms_q;

  lms_canceller #(
    .CARRIERS (CARRIERS)
  ) u_lms (
    .clk            (clk),
    .rst_n          (synchronized_rst_n),
    .test_mode      (gates_open),
    .fb_valid       (fb_valid),
    .fb_carrier     (fb_carrier),
    .fb_first       (fb_first),
    .fb_y0_i        (fb_y0_i),
    .fb_y0_q        (fb_y0_q),
    .fb_y1_i        (fb_y1_i),
    .fb_y1_q        (fb_y1_q),
    .fb_y3_i        (fb_y3_i),
    .fb_y3_q        (fb_y3_q),
    .lms_step       (lms_step),
    .weight_carrier (weight_carrier),
    .weight_tap     (weight_tap),
    .weight_data    (weight_data),
    .lms_valid      (lms_valid),
    .lms_carrier    (lms_carrier),
    .lms_i          (lms_i),
    .lms_q          (lms_q)
  );

  gsm_output u_gsm_output (
    .clk             (clk),
    .rst_n           (synchronized_rst_n),
    .test_mode       (gates_open),
    .lms_valid       (lms_valid),
    .lms_carrier     (lms_carrier),
    .lms_i           (lms_i),
    .lms_q           (lms_q),
    .hold            (hold),
    .gsm_out_ready   (gsm_out_ready),
    .gsm_out_data    (gsm_out_data),
    .gsm_out_valid   (gsm_out_valid),
    .gsm_out_carrier (gsm_out_carrier),
    .overflow_pulse  (overflow_pulse)
  );

  // Grid reorder and its SRAM
  logic        rsram_men;
  logic        rsram_wen;
  logic        rsram_ren;
  logic [8:0]  rsram_addr;
  logic [63:0] rsram_wdata;
  logic [63:0] rsram_rdata;
  logic        reorder_bist_men;
  logic        reorder_bist_wen;
  logic        reorder_bist_ren;
  logic [8:0]  reorder_bist_addr;
  logic [63:0] reorder_bist_wdata;

  grid_reorder u_reorder (
    .clk            (clk),
    .rst_n          (synchronized_rst_n),
    .test_mode      (gates_open),
    .grid_data      (grid_data),
    .grid_valid     (grid_valid),
    .grid_first     (grid_first),
    .hold           (hold),
    .rsram_men      (rsram_men),
    .rsram_wen      (rsram_wen),
    .rsram_ren      (rsram_ren),
    .rsram_addr     (rsram_addr),
    .rsram_wdata    (rsram_wdata),
    .rsram_rdata    (rsram_rdata),
    .grid_out_data  (grid_out_data),
    .grid_out_valid (grid_out_valid),
    .grid_out_first (grid_out_first),
    .grid_out_last  (grid_out_last),
    .framing_pulse  (framing_pulse)
  );

  sram_512x64 u_reorder_sram (
    .clk        (clk),
    .men        (rsram_men),
    .wen        (rsram_wen),
    .ren        (rsram_ren),
    .addr       (rsram_addr),
    .wdata      (rsram_wdata),
    .rdata      (rsram_rdata),
    .bist_en    (bist_en),
    .bist_men   (reorder_bist_men),
    .bist_wen   (reorder_bist_wen),
    .bist_ren   (reorder_bist_ren),
    .bist_addr  (reorder_bist_addr),
    .bist_wdata (reorder_bist_wdata)
  );

  // Memory BIST
  mbist_engine u_mbist (
    .clk                (clk),
    .rst_n              (synchronized_rst_n),
    .test_mode          (gates_open),
    .mbist_start        (mbist_start),
    .hold               (hold),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .bist_en            (bist_en),
    .even_bist_men      (even_bist_men),
    .even_bist_wen      (even_bist_wen),
    .even_bist_ren      (even_bist_ren),
    .even_bist_addr     (even_bist_addr),
    .even_bist_wdata    (even_bist_wdata),
    .even_rdata         (even_rdata),
    .odd_bist_men       (odd_bist_men),
    .odd_bist_wen       (odd_bist_wen),
    .odd_bist_ren       (odd_bist_ren),
    .odd_bist_addr      (odd_bist_addr),
    .odd_bist_wdata     (odd_bist_wdata),
    .odd_rdata          (odd_rdata),
    .reorder_bist_men   (reorder_bist_men),
    .reorder_bist_wen   (reorder_bist_wen),
    .reorder_bist_ren   (reorder_bist_ren),
    .reorder_bist_addr  (reorder_bist_addr),
    .reorder_bist_wdata (reorder_bist_wdata),
    .reorder_rdata      (rsram_rdata)
  );

  // SRAM datasheet rule: neither port is enabled at the edge before or after an A_BIST_EN change.
  // Checked at the falling edge, by which a reset applied from a random start has reached the
  // synchronized reset.
  // verilator lint_off SYNCASYNCNET
  always @(negedge clk) begin
    if (synchronized_rst_n) begin
      assert (bist_en == $past(bist_en)
        || !(even_men || odd_men || rsram_men || even_bist_men || odd_bist_men || reorder_bist_men)
        && !$past(even_men || odd_men || rsram_men || even_bist_men || odd_bist_men || reorder_bist_men));
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
