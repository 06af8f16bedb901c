`timescale 1ns/1ps

// Self-checking bench of rxfe_top against the model's cases in tests/cases/top
module rxfe_top_tb;

  localparam int ANTENNAS = 4;
  localparam int RESET_GRACE = 1;

  // APB and top register addresses
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BIST_FAIL = 12'h00C;
  localparam logic [11:0] PRB_MASK_LO = 12'h010;
  localparam logic [11:0] PRB_MASK_HI = 12'h014;
  localparam logic [11:0] PRB_MASK_COMMIT = 12'h018;
  localparam logic [11:0] PRB_ACTIVE_LO = 12'h020;
  localparam logic [11:0] PRB_ACTIVE_HI = 12'h024;
  localparam logic [11:0] POWER_WINDOW = 12'h028;
  localparam logic [11:0] POWER = 12'h100;
  localparam logic [11:0] PARTITION = 12'h400;
  localparam logic [11:0] BROADCAST = 12'hC00;
  localparam logic [31:0] ID_VALUE = 32'h5258_4645;

  // STATUS bits
  localparam int MISALIGNED = 8;
  localparam int BIST_BUSY = 9;
  localparam int BIST_DONE = 10;
  localparam int BIST_HOLD = 11;

  // Clocks and resets

  logic clk = 0;
  logic pclk = 0;
  logic tck = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic trst_n = 1;
  real clk_period = 8.51;
  real pclk_period = 20.0;
  real tck_period = 100.0;
  real pclk_phase = 3.1;
  real tck_phase = 17.3;
  int seed = 0;

  // Pins

  logic [31:0] pin_iq_data [ANTENNAS];
  logic pin_iq_valid [ANTENNAS];
  logic [31:0] pin_grid_data [ANTENNAS];
  logic pin_grid_valid [ANTENNAS];
  logic pin_grid_first [ANTENNAS];

  logic [127:0] lte_tdata;
  logic lte_tvalid;
  logic lte_tlast;
  logic lte_tuser;
  logic [31:0] gsm_tdata;
  logic gsm_tvalid;
  logic gsm_tready = 1;
  logic [1:0] gsm_tid;
  logic [2:0] gsm_tdest;

  logic [11:0] paddr = 0;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [31:0] pwdata = 0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  logic tap_tdi = 0;
  logic tap_tdo;
  logic tap_sel = 1;
  logic tap_capture = 0;
  logic tap_shift = 0;
  logic tap_update = 0;

  logic [37:0] scan_out;

  // rst_n offsets in clk cycles from the TAP update edge, and register patterns
  int tap_offsets [12] = '{-47, -35, -24, -12, -2, -1, 0, 1, 2, 3, 4, 6};
  logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'h0000_0001, 32'h0000_0000};

  `include "rxfe_tb_common.svh"

  rxfe_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ant0_iq_data    (port_iq_data[0]),
    .ant0_iq_valid   (port_iq_valid[0]),
    .ant0_grid_data  (port_grid_data[0]),
    .ant0_grid_valid (port_grid_valid[0]),
    .ant0_grid_first (port_grid_first[0]),
    .ant1_iq_data    (port_iq_data[1]),
    .ant1_iq_valid   (port_iq_valid[1]),
    .ant1_grid_data  (port_grid_data[1]),
    .ant1_grid_valid (port_grid_valid[1]),
    .ant1_grid_first (port_grid_first[1]),
    .ant2_iq_data    (port_iq_data[2]),
    .ant2_iq_valid   (port_iq_valid[2]),
    .ant2_grid_data  (port_grid_data[2]),
    .ant2_grid_valid (port_grid_valid[2]),
    .ant2_grid_first (port_grid_first[2]),
    .ant3_iq_data    (port_iq_data[3]),
    .ant3_iq_valid   (port_iq_valid[3]),
    .ant3_grid_data  (port_grid_data[3]),
    .ant3_grid_valid (port_grid_valid[3]),
    .ant3_grid_first (port_grid_first[3]),
    .lte_tdata       (lte_tdata),
    .lte_tvalid      (lte_tvalid),
    .lte_tlast       (lte_tlast),
    .lte_tuser       (lte_tuser),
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
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (38'd0),
    .scan_out        (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h6A09_E667;
      void'(next_random());
      pclk_phase = real'(random_below(2000)) / 100.0;
      tck_phase = real'(random_below(10000)) / 100.0;
    end
    for (int a = 0; a < ANTENNAS; a++) begin
      pin_iq_data[a] = 0;
      pin_iq_valid[a] = 0;
      pin_grid_data[a] = 0;
      pin_grid_valid[a] = 0;
      pin_grid_first[a] = 0;
      manual_iq[a] = 0;
      manual_iq_data[a] = 0;
      manual_grid[a] = 0;
      manual_grid_first[a] = 0;
      manual_grid_data[a] = 0;
    end
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(pclk_phase);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
      begin
        #(tck_phase);
        forever #(tck_period / 2.0) tck = ~tck;
      end
    join
  end

  // Wait for a rising edge and move past it, so that what follows changes inputs after the edge
  task automatic step_clk();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic step_pclk();
    @(posedge pclk);
    #(DRIVE_DELAY);
  endtask

  task automatic step_tck();
    @(posedge tck);
    #(DRIVE_DELAY);
  endtask

  // Output monitors, called on every rising clk edge

  int core_reset_edges = 0;
  logic gsm_stalled = 0;
  logic [36:0] gsm_held = 0;
  logic quiet_seen = 0;
  int ready_mode = 0;
  int ready_percent = 50;
  int stall_left = 0;
  int hold_antenna = 0;
  int order_seen = 0;
  logic [1:0] order_first [4];

  task automatic sample_outputs();
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (!judging) begin
      gsm_stalled = 0;
    end else if (core_reset_edges >= RESET_GRACE) begin
      if (lte_tvalid || lte_tdata != 0 || lte_tuser || lte_tlast || gsm_tvalid || gsm_tdata != 0)
        report_error("an output is not idle while rst_n is low");
      gsm_stalled = 0;
    end else begin
      if (gsm_stalled && (!gsm_tvalid || {gsm_tid, gsm_tdest, gsm_tdata} != gsm_held))
        report_error($sformatf("GSM beat 0x%08h withdrawn or changed before TREADY", gsm_held[31:0]));
      gsm_stalled = gsm_tvalid && !gsm_tready;
      gsm_held = {gsm_tid, gsm_tdest, gsm_tdata};

      if (outputs_quiet && !quiet_seen) begin
        quiet_seen = 1;
        gsm_pending_allowed = gsm_tvalid;
      end
      if (!outputs_quiet) quiet_seen = 0;

      if (lte_tvalid) begin
        if (outputs_quiet) report_error("LTE beat during BIST hold");
        else lte_beat(lte_tdata, lte_tuser, lte_tlast);
      end
      if (gsm_tvalid && outputs_quiet && !gsm_pending_allowed)
        report_error("GSM sample offered during BIST hold");
      if (gsm_tvalid && gsm_tready) begin
        gsm_pending_allowed = 0;
        if (order_seen < 4) order_first[order_seen] = gsm_tid;
        order_seen++;
        gsm_sample(int'(gsm_tid), int'(gsm_tdest), gsm_tdata);
      end
    end

    // TREADY for the next cycle
    case (ready_mode)
      0: gsm_tready <= #(DRIVE_DELAY) 1'b1;
      1: gsm_tready <= #(DRIVE_DELAY) random_below(100) < ready_percent;
      2: gsm_tready <= #(DRIVE_DELAY) 1'b0;

      // one beat every two cycles until hold_antenna's beat is offered, which then stays
      4: gsm_tready <= #(DRIVE_DELAY) gsm_tvalid && !gsm_tready && int'(gsm_tid) != hold_antenna;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          gsm_tready <= #(DRIVE_DELAY) 1'b0;
        end else if (random_below(1000) == 0) begin
          stall_left = 60 + random_below(60);
          gsm_tready <= #(DRIVE_DELAY) 1'b0;
        end else begin
          gsm_tready <= #(DRIVE_DELAY) random_below(100) < ready_percent;
        end
      end
    endcase
  endtask

  realtime pclk_edge_time = 0;
  always @(posedge pclk) pclk_edge_time = $realtime;

  int apb_reset_edges = 0;
  always @(posedge pclk) begin
    apb_reset_edges = presetn ? 0 : apb_reset_edges + 1;
    if (judging && apb_reset_edges >= 1 && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'd0))
      report_error("APB outputs not at their reset values while presetn is low");
  end

  always @(posedge tck) begin
    if (judging && !trst_n && tap_tdo !== 1'b0) report_error("tap_tdo is not 0 while trst_n is low");
  end

  // APB master. Signals change after a rising edge and the slave's outputs are read at the falling
  // edge before the rising edge that samples them. With apb_back_to_back set, a transfer starts its
  // setup phase right after the edge that ended the previous one, without an idle cycle.
  logic apb_back_to_back = 0;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output logic aborted);
    int waited;
    logic ready;
    aborted = 0;
    error = 0;
    read_data = 0;
    if (!apb_back_to_back) step_pclk();
    if (!presetn) begin
      aborted = 1;
      return;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    step_pclk();
    if (!presetn) begin
      psel = 1'b0;
      aborted = 1;
      return;
    end
    penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      ready = pready;
      read_data = prdata;
      error = pslverr;
      step_pclk();
      if (!presetn) begin
        psel = 1'b0;
        penable = 1'b0;
        aborted = 1;
        error = 0;
        return;
      end
      if (ready) break;
      waited++;
      if (waited > 200) begin
        report_error($sformatf("APB %s of 0x%03h: no PREADY after 200 pclk cycles", write ? "write" : "read", address));
        finish_run();
      end
    end
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    logic aborted;
    apb_transfer(1'b1, address, data, unused, error, aborted);
    if (error) report_error($sformatf("APB write of 0x%03h ended with PSLVERR", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    logic aborted;
    apb_transfer(1'b0, address, 0, data, error, aborted);
    if (error) report_error($sformatf("APB read of 0x%03h ended with PSLVERR", address));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) != (expected & mask))
      report_error($sformatf("APB 0x%03h: read 0x%08h, expected 0x%08h (mask 0x%08h)", address, value, expected, mask));
  endtask

  task automatic apb_expect_error(input logic write, input logic [11:0] address);
    logic [31:0] value;
    logic error;
    logic aborted;
    apb_transfer(write, address, 32'hFFFF_FFFF, value, error, aborted);
    if (!error) report_error($sformatf("APB %s of 0x%03h: no PSLVERR", write ? "write" : "read", address));
    if (!write && value != 0) report_error($sformatf("APB read of 0x%03h with PSLVERR gave 0x%08h, not 0", address, value));
  endtask

  // Register access for the common tasks

  task automatic write_all(input logic [7:0] offset, input logic [31:0] data);
    apb_write(BROADCAST + 12'(offset), data);
  endtask

  task automatic write_partition(input int antenna, input logic [7:0] offset, input logic [31:0] data);
    apb_write(PARTITION + 12'(256 * antenna) + 12'(offset), data);
  endtask

  task automatic read_partition(input int antenna, input logic [7:0] offset, output logic [31:0] data);
    apb_read(PARTITION + 12'(256 * antenna) + 12'(offset), data);
  endtask

  task automatic set_prb_mask(input logic [31:0] low, input logic [31:0] high, input logic [31:0] window);
    apb_write(PRB_MASK_LO, low);
    apb_write(PRB_MASK_HI, high);
    apb_write(PRB_MASK_COMMIT, 32'd1);
    apb_write(POWER_WINDOW, window);
  endtask

  task automatic check_power(input int segment);
    for (int a = 0; a < ANTENNAS; a++)
      for (int c = 0; c < carriers; c++)
        if (final_word(segment, a, c, 5) != 0)
          apb_check(POWER + 12'(32 * a + 4 * c), final_word(segment, a, c, 4));
  endtask

  task automatic check_status_clean();
    apb_check(STATUS, 32'd0);
    for (int a = 0; a < ANTENNAS; a++) apb_check(PARTITION + 12'(256 * a) + 12'(PART_STATUS), 32'd0);
  endtask

  // After rst_n the pclk side may still see the core in reset for three pclk cycles. An access
  // that ends with PSLVERR then must have had no effect, and the next one must work.
  task automatic apb_first_after_core_reset(input logic [31:0] value);
    logic [31:0] seen;
    logic error;
    logic aborted;
    apb_transfer(1'b1, PRB_MASK_LO, value, seen, error, aborted);
    apb_check(PRB_MASK_LO, error ? 32'd0 : value);
    if (error) $display("first APB access after rst_n ended with PSLVERR (pclk side still saw the reset)");
  endtask

  task automatic apb_first_read_after_core_reset(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] seen;
    logic error;
    logic aborted;
    apb_transfer(1'b0, address, 0, seen, error, aborted);
    if (!error && seen != expected)
      report_error($sformatf("first APB read of 0x%03h after rst_n: 0x%08h, expected 0x%08h", address, seen, expected));
    apb_check(address, expected);
  endtask

  // TAP user register, driven as the chip TAP's state decodes after each rising TCK edge

  task automatic tap_scan(input logic [15:0] shift_in, input logic update, output logic [15:0] captured,
                          output logic aborted);
    aborted = 0;
    captured = 0;
    step_tck();
    if (!trst_n) begin
      aborted = 1;
      return;
    end
    tap_capture = 1'b1;
    step_tck();
    tap_capture = 1'b0;
    tap_shift = 1'b1;
    tap_tdi = shift_in[0];
    for (int i = 0; i < 16; i++) begin
      @(negedge tck);
      captured[i] = tap_tdo;
      step_tck();
      if (!trst_n) begin
        tap_shift = 1'b0;
        aborted = 1;
        return;
      end
      if (i < 15) tap_tdi = shift_in[i + 1];
      else tap_shift = 1'b0;
    end
    step_tck();
    if (!trst_n) begin
      aborted = 1;
      return;
    end
    tap_update = update;
    step_tck();
    tap_update = 1'b0;
  endtask

  task automatic tap_status(output logic [15:0] status);
    logic aborted;
    tap_scan(16'd0, 1'b0, status, aborted);
  endtask

  task automatic tap_request(input logic start);
    logic [15:0] status;
    logic aborted;
    tap_scan({15'd0, start}, 1'b1, status, aborted);
  endtask

  // Resets at their minimum lengths

  task automatic pulse_core_reset(input int length);
    step_clk();
    #(clk_period * 0.3);
    rst_n = 0;
    #(clk_period * length);
    rst_n = 1;
  endtask

  task automatic pulse_apb_reset();
    step_pclk();
    #(pclk_period * 0.35);
    presetn = 0;
    #(pclk_period * 4);
    presetn = 1;
  endtask

  task automatic pulse_tap_reset();
    step_tck();
    #(tck_period * 0.3);
    trst_n = 0;
    tap_sel = 0;
    #(tck_period * 3);
    trst_n = 1;
    tap_sel = 1;
  endtask

  // Start-up and waits

  // Registers start random, and a synchronizer output that starts low gives the logic behind it no
  // reset edge. Every reset is therefore pulsed twice, and outputs are judged from the second pulse.
  task automatic power_on();
    #1;
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    #(tck_period * 4);
    presetn = 1;
    trst_n = 1;
    rst_n = 1;
    #(tck_period * 4);
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    judging = 1;
    #(tck_period * 4);
    presetn = 1;
    trst_n = 1;
    rst_n = 1;
    wait_cycles(120);
    probe_carriers();
  endtask

  // CARRIERS is read from the design: LMS_STEP of a carrier that exists resets to 4, other offsets read 0.
  task automatic probe_carriers();
    logic [31:0] value;
    carriers = 0;
    for (int c = 0; c < 6; c++) begin
      apb_read(PARTITION + 12'(LMS_STEP) + 12'(4 * c), value);
      if (value == 4 && carriers == c) carriers = c + 1;
    end
    $display("design has %0d carriers per antenna", carriers);
    if (carriers < 3 || carriers > 5) begin
      report_error($sformatf("cannot tell CARRIERS from LMS_STEP (found %0d)", carriers));
      finish_run();
    end
  endtask

  task automatic wait_grid_line(input int line);
    while (grid_sent < line) step_clk();
  endtask

  task automatic wait_iq_sample(input int sample);
    while (iq_sent < sample) step_clk();
  endtask

  task automatic start_traffic(input int segment);
    traffic_origin = cycle + 100;
    check_gsm_segment(segment);
    check_beat_segment(segment);
    start_iq(segment, traffic_origin);
    start_grid(segment, traffic_origin);
  endtask

  // Switch the checkers and the grid stream to the next segment when rst_n asserts. The grid keeps
  // its pace, and the reorder must discard the lines until the next grid_first.
  task automatic core_reset_in_traffic(input int next_segment, input int junk_after_release);
    step_clk();
    #(clk_period * 0.3);
    core_reset_in_traffic_now(next_segment, junk_after_release);
  endtask

  task automatic core_reset_in_traffic_now(input int next_segment, input int junk_after_release);
    longint last;
    rst_n = 0;
    outputs_quiet = 0;
    iq_on = 0;
    iq_hold = 0;
    iq_junk_left = 1000;
    iq_junk_due = cycle + 2;
    order_seen = 0;
    check_gsm_segment(next_segment);
    check_beat_segment(next_segment);
    last = grid_sent > 0 ? grid_cycle[grid_segment_first + grid_sent - 1] : cycle;
    start_grid(next_segment, (last + 14 > cycle + 1 ? last + 14 : cycle + 1));
    #(clk_period * 48);
    rst_n = 1;
    iq_junk_left = junk_after_release;
    iq_junk_due = cycle + 20;
  endtask

  task automatic expect_no_bist();
    logic [31:0] value;
    apb_read(STATUS, value);
    if (value[BIST_BUSY] || value[BIST_DONE] || value[BIST_HOLD])
      report_error($sformatf("BIST state in STATUS after the reset: 0x%08h", value));
  endtask

  task automatic wait_request_low();
    logic [15:0] status;
    for (int i = 0; i < 10; i++) begin
      tap_status(status);
      if (!status[0]) return;
    end
    report_error("TAP acknowledge stays high after the request fell");
  endtask

  // Stall the GSM output, then step it one beat at a time until a beat of the antenna is offered,
  // so that the merge has served that antenna last
  task automatic hold_gsm_beat(input int antenna);
    longint start;
    ready_mode = 2;
    wait_cycles(300);
    hold_antenna = antenna;
    ready_mode = 4;
    start = cycle;
    do begin
      @(posedge clk);
      #(DRIVE_DELAY + 0.5);
    end while (!(gsm_tvalid && !gsm_tready && int'(gsm_tid) == antenna) && cycle - start < 3000);
    if (!(gsm_tvalid && int'(gsm_tid) == antenna))
      report_error($sformatf("no GSM beat of antenna %0d came to hold", antenna));
  endtask

  // The merge's antenna order right after a core reset must be the one after the power-on reset,
  // whichever antenna it served last before the reset.
  logic [1:0] power_on_order [4];

  task automatic save_power_on_order();
    if (order_seen < 4) report_error("fewer than four GSM beats before the first check point");
    power_on_order = order_first;
    $display("GSM antennas after the power-on reset: %0d %0d %0d %0d", order_first[0], order_first[1],
             order_first[2], order_first[3]);
  endtask

  task automatic check_order_after_reset(input int held);
    if (order_seen < 4) report_error("fewer than four GSM beats after the core reset");
    else if (order_first != power_on_order)
      report_error($sformatf("GSM antennas after a core reset with antenna %0d served last: %0d %0d %0d %0d, after power-on %0d %0d %0d %0d",
                             held, order_first[0], order_first[1], order_first[2], order_first[3],
                             power_on_order[0], power_on_order[1], power_on_order[2], power_on_order[3]));
  endtask

  task automatic check_dropped(input int expected);
    for (int a = 0; a < ANTENNAS; a++) begin
      apb_check(PARTITION + 12'(256 * a) + 12'(DROPPED), 32'(expected));
      apb_check(PARTITION + 12'(256 * a) + 12'(DROPPED), 32'd0);
    end
  endtask

  // Resets across a crossing's capture edge
  // The reset falls tenths x 0.1 ns before the edge at which one side takes the other's held word,
  // from LEAD_FIRST (after the edge) to LEAD_LAST. In RTL without delays the reset clears such a
  // word whole. make bench-skew adds a reset tree with skew, under which it can clear it in part.
  localparam int LEAD_FIRST = -3;
  localparam int LEAD_LAST = 9;

  function automatic string lead_text(input int tenths);
    if (tenths < 0) return $sformatf("%0.1f ns after", -0.1 * tenths);
    return $sformatf("%0.1f ns before", 0.1 * tenths);
  endfunction

  // presetn across the clk edge at which the core takes a write, the third after the pclk edge
  // that raises the request. The core must perform the write whole or not at all and touch no
  // other register, and a write that it has taken stays done. NCO_FREQ and CARRIER_EN of
  // antennas 0 and 2 are watched: 0x620 without address bit 9 is 0x420, without bit 5 0x600.
  task automatic presetn_across_write(input logic [11:0] target);
    logic [11:0] watched [4];
    logic [31:0] known [4];
    logic [31:0] value;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic error;
    logic aborted;
    watched = '{PARTITION + 12'(NCO_FREQ), PARTITION + 12'h200 + 12'(NCO_FREQ),
                PARTITION + 12'(CARRIER_EN), PARTITION + 12'h200 + 12'(CARRIER_EN)};
    foreach (watched[i]) apb_read(watched[i], known[i]);
    for (int tenths = LEAD_FIRST; tenths <= LEAD_LAST; tenths++) begin
      old_word = 32'h0F1E_2D00 | 32'(tenths - LEAD_FIRST);
      new_word = 32'h1234_5678 + 32'(tenths - LEAD_FIRST);
      apb_write(target, old_word);
      foreach (watched[i]) if (watched[i] == target) known[i] = old_word;

      fork
        apb_transfer(1'b1, target, new_word, value, error, aborted);
        begin
          repeat (3) @(posedge pclk);
          repeat (2) @(posedge clk);
          #(clk_period - 0.1 * tenths);
          presetn = 0;
          #(pclk_period * 4);
          presetn = 1;
        end
      join

      foreach (watched[i]) begin
        apb_read(watched[i], value);
        if (watched[i] != target && value != known[i])
          report_error($sformatf("presetn %s the core took the write of 0x%03h: 0x%03h changed from 0x%08h to 0x%08h",
                                 lead_text(tenths), target, watched[i], known[i], value));
        else if (watched[i] == target && value != old_word && value != new_word)
          report_error($sformatf("presetn %s the core took the write of 0x%08h to 0x%03h: it holds 0x%08h, neither that word nor the old 0x%08h",
                                 lead_text(tenths), new_word, target, value, old_word));
        else if (watched[i] == target && tenths < 0 && value != new_word)
          report_error($sformatf("presetn %s the core took the write of 0x%03h: the write was lost",
                                 lead_text(tenths), target));
        known[i] = value;
      end
    end
  endtask

  // rst_n across the pclk edge at which the APB slave takes the response to a read of a top
  // register. The acknowledge rises at the fifth clk edge after the pclk edge that raises the
  // request, and the slave takes the response at the third pclk edge after that, with PREADY. The
  // read must give the register's word or PSLVERR.
  task automatic core_reset_across_read();
    logic [31:0] value;
    logic [31:0] word;
    logic error;
    logic aborted;
    realtime taken;
    for (int tenths = LEAD_FIRST; tenths <= LEAD_LAST; tenths++) begin
      word = 32'hC3A5_5A00 | 32'(tenths - LEAD_FIRST);
      do apb_transfer(1'b1, PRB_MASK_LO, word, value, error, aborted);
      while (error);

      fork
        apb_transfer(1'b0, PRB_MASK_LO, 0, value, error, aborted);
        begin
          repeat (3) @(posedge pclk);
          repeat (5) @(posedge clk);
          taken = pclk_edge_time + 3 * pclk_period;
          fork
            begin
              #(taken - 0.1 * tenths - $realtime);
              rst_n = 0;
            end
            begin
              #(taken + DRIVE_DELAY - $realtime);
              if (pready !== 1'b1)
                report_error($sformatf("rst_n %s the expected response edge: no PREADY there", lead_text(tenths)));
            end
          join
          #(clk_period * 48);
          rst_n = 1;
        end
      join

      if (!error && value != word)
        report_error($sformatf("rst_n %s the APB slave took the response: read 0x%08h without PSLVERR, the register held 0x%08h",
                               lead_text(tenths), value, word));
    end
  endtask

  // Fail bits that BIST must find, those of the SRAM that the model's stuck cell is in if the run
  // gives one: +sram_stuck=u_ant<a>.u_<even|odd|reorder>_sram:WORD:BIT:VALUE
  logic [11:0] expected_fail = 0;

  task automatic read_sram_fault();
    string setting;
    string rest;
    int antenna;
    int sram;
    if (!$value$plusargs("sram_stuck=%s", setting)) return;
    sram = -1;
    if ($sscanf(setting, "u_ant%d.u_%s", antenna, rest) == 2 && antenna >= 0 && antenna < ANTENNAS) begin
      if (rest.substr(0, 4) == "even_") sram = 0;
      if (rest.substr(0, 3) == "odd_") sram = 1;
      if (rest.substr(0, 7) == "reorder_") sram = 2;
    end
    if (sram < 0) begin
      report_error({"cannot tell the SRAM of +sram_stuck=", setting});
      finish_run();
    end
    expected_fail = 12'(1 << (3 * antenna + sram));
    $display("BIST must find fail bits 0x%03h", expected_fail);
  endtask

  task automatic wait_bist_result(output logic [15:0] status);
    for (int i = 0; i < 20; i++) begin
      tap_status(status);
      if (status[0] && status[1]) return;
      wait_cycles(100);
    end
  endtask

  // Capture-DR with rst_n falling lead_ns before its tck edge. For two tck edges the TAP register
  // still sees done, and a capture that shows done must show the fail bits that BIST found.
  task automatic capture_as_core_resets(input real lead_ns, input logic in_traffic);
    logic [15:0] status;
    step_tck();
    fork
      tap_status(status);
      begin
        #(2.0 * tck_period - DRIVE_DELAY - lead_ns);
        if (in_traffic) begin
          core_reset_in_traffic_now(1, 0);
        end else begin
          rst_n = 0;
          #(clk_period * 48);
          rst_n = 1;
        end
      end
    join
    $display("TAP capture %0.0f ns after rst_n fell: 0x%04h", lead_ns, status);
    if (status[1] && status[15:4] != expected_fail)
      report_error($sformatf("TAP capture %0.0f ns after rst_n fell: done with fail bits 0x%03h, BIST found 0x%03h",
                             lead_ns, status[15:4], expected_fail));
  endtask

  // Runs

  task automatic test_workload();
    configure(0);
    start_traffic(0);
    wait_segment(0, 20000);
    report_figures(0, traffic_origin, parameter_word(0), parameter_word(1));
    check_status_clean();
    check_final(0);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic error;
    logic aborted;
    logic [15:0] status;
    configure(0);
    start_traffic(0);
    wait_grid_line(parameter_word(0));
    save_power_on_order();

    // rst_n alone, mid-traffic, 48 cycles, with an APB access inside it and the GSM output held on
    // a beat of antenna 1
    hold_gsm_beat(1);
    fork
      core_reset_in_traffic(1, parameter_word(2));
      begin
        #(clk_period * 12);
        apb_transfer(1'b1, PRB_MASK_LO, 32'h0000_DEAD, value, error, aborted);
        if (!rst_n && !error) report_error("APB write while the core is in reset ended without PSLVERR");
      end
    join
    ready_mode = 0;
    apb_first_after_core_reset(32'h0000_1234);
    wait_cycles(150);
    configure(1);
    check_dropped(parameter_word(2));
    start_iq(1, cycle + 100);
    wait_segment(1, 20000);
    check_final(1);
    check_order_after_reset(1);

    // rst_n in each clk cycle of an APB write
    for (int k = 0; k < 26; k++) begin
      fork
        apb_transfer(1'b1, PRB_MASK_LO, 32'hA500_0000 | k, value, error, aborted);
        begin
          step_pclk();
          #(clk_period * k + 0.5);
          rst_n = 0;
          #(clk_period * 48);
          rst_n = 1;
        end
      join
      wait_cycles(4);
      apb_first_read_after_core_reset(PRB_MASK_LO, 32'd0);
      apb_write(PRB_MASK_LO, 32'h0000_5A00 | k);
      apb_check(PRB_MASK_LO, 32'h0000_5A00 | k);
    end

    // rst_n around a TAP Update-DR with start, from before the TAP sees it to after the core has
    foreach (tap_offsets[i]) begin
      fork
        tap_scan(16'h0001, 1'b1, status, aborted);
        begin
          step_tck();
          #(tck_period * 19 + clk_period * tap_offsets[i] + 0.5);
          rst_n = 0;
          #(clk_period * 48);
          rst_n = 1;
        end
      join
      wait_cycles(100);
      expect_no_bist();
      tap_request(1'b0);
      wait_request_low();
      wait_cycles(20);
    end

    // rst_n across the edge at which the APB slave takes a read's response
    core_reset_across_read();
  endtask

  task automatic test_reset_apb();
    logic [31:0] value;
    logic [31:0] previous;
    logic error;
    logic aborted;
    configure(0);
    start_traffic(0);

    // presetn alone, mid-traffic, with an access in its first pclk cycle after
    wait_grid_line(parameter_word(0));
    pulse_apb_reset();
    apb_transfer(1'b1, PRB_MASK_LO, 32'h00C0_FFEE, value, error, aborted);
    if (error || aborted) report_error("first APB write after presetn did not complete normally");
    apb_check(PRB_MASK_LO, 32'h00C0_FFEE);

    // presetn in each clk cycle of an APB write
    wait_grid_line(parameter_word(1));
    previous = 32'h00C0_FFEE;
    for (int k = 0; k < 27; k++) begin
      fork
        apb_transfer(1'b1, PRB_MASK_LO, 32'h5A00_0000 | k, value, error, aborted);
        begin
          step_pclk();
          #(clk_period * k + 0.7);
          presetn = 0;
          #(pclk_period * 4);
          presetn = 1;
        end
      join
      apb_transfer(1'b0, PRB_MASK_LO, 0, value, error, aborted);
      if (error || aborted) report_error($sformatf("first APB read after presetn (offset %0d) failed", k));
      if (value != previous && value != (32'h5A00_0000 | k))
        report_error($sformatf("PRB_MASK_LO after presetn at offset %0d: 0x%08h, neither old nor new", k, value));
      previous = 32'h3C00_0000 | k;
      apb_write(PRB_MASK_LO, previous);
      apb_check(PRB_MASK_LO, previous);
    end
    wait_segment(0, 20000);
    check_final(0);
    check_status_clean();

    // presetn across the edge at which the core takes a write, for a write to 0x620, which the
    // skewed reset turns into one to 0x420, and for one to 0x420, whose data it clears in part
    presetn_across_write(PARTITION + 12'h200 + 12'(NCO_FREQ));
    presetn_across_write(PARTITION + 12'(NCO_FREQ));
  endtask

  task automatic test_reset_tap();
    logic [15:0] status;
    logic [31:0] value;
    logic aborted;
    logic waited_for_end;
    configure(0);
    start_traffic(0);

    // trst_n alone, mid-traffic, then Capture-DR and Update-DR in its first tck cycles
    wait_grid_line(parameter_word(0));
    pulse_tap_reset();
    tap_scan(16'h0000, 1'b1, status, aborted);
    check_value("TAP capture after trst_n", status, 16'h0000);
    tap_status(status);
    check_value("second TAP capture", status, 16'h0000);
    wait_segment(0, 20000);
    check_final(0);

    // trst_n in each clk cycle around an Update-DR with start; BIST that started runs to its end
    waited_for_end = 0;
    for (int k = -3; k <= 8; k++) begin
      fork
        tap_scan(16'h0001, 1'b1, status, aborted);
        begin
          step_tck();
          #(tck_period * 19 + clk_period * k + 0.3);
          trst_n = 0;
          tap_sel = 0;
          #(tck_period * 3);
          trst_n = 1;
          tap_sel = 1;
        end
      join
      wait_cycles(20);
      apb_read(STATUS, value);
      if (value[BIST_BUSY] || value[BIST_DONE]) begin
        if (!waited_for_end) begin
          waited_for_end = 1;
          for (int i = 0; i < 40 && !value[BIST_DONE]; i++) begin
            wait_cycles(200);
            apb_read(STATUS, value);
          end
          if (!value[BIST_DONE]) report_error("BIST did not run to its end after trst_n");
          apb_check(BIST_FAIL, 32'd0);
        end
      end
      wait_request_low();
      pulse_core_reset(48);
      wait_cycles(100);
      expect_no_bist();
    end
    if (!waited_for_end) report_error("no offset of trst_n let BIST start");

    // the documented sequence, once
    tap_request(1'b1);
    for (int i = 0; i < 40; i++) begin
      tap_status(status);
      if (status[0] && status[1]) break;
      wait_cycles(200);
    end
    check_value("TAP status after BIST", status, 16'h0003);
    tap_request(1'b0);
    pulse_core_reset(48);
    wait_cycles(100);
    expect_no_bist();
    tap_status(status);
    check_value("TAP status after the core reset", status, 16'h0000);
  endtask

  task automatic test_reset_all();
    logic [31:0] value;
    logic [15:0] status;
    logic error;
    logic aborted;
    int core_at;
    int apb_at;
    int tap_at;
    configure(0);
    ready_mode = 1;
    ready_percent = 60;
    start_traffic(0);
    wait_cycles(1000 + random_below(9000));

    core_at = random_below(200);
    apb_at = random_below(200);
    tap_at = random_below(200);
    $display("seed %0d: resets at +%0d ns (core), +%0d ns (APB), +%0d ns (TAP)", seed, core_at, apb_at, tap_at);
    fork
      begin
        #(real'(1300 + random_below(400)));
        apb_transfer(1'b1, PRB_MASK_LO, next_random(), value, error, aborted);
      end
      begin
        #(real'(random_below(1500)));
        tap_scan({15'd0, next_random() % 2 == 1}, 1'b1, status, aborted);
      end
      begin
        #(real'(core_at) + 1500.0);
        core_reset_in_traffic(1, 0);
      end
      begin
        #(real'(apb_at) + 1500.0);
        presetn = 0;
        #(pclk_period * 4);
        presetn = 1;
      end
      begin
        #(real'(tap_at) + 1500.0);
        trst_n = 0;
        tap_sel = 0;
        #(tck_period * 3);
        trst_n = 1;
        tap_sel = 1;
        tap_scan(16'h0000, 1'b1, status, aborted);
        if (status[0] || status[1] || status[2] || status[15:4] != 0)
          report_error($sformatf("TAP capture right after trst_n gave 0x%04h", status));
      end
    join
    apb_first_after_core_reset(32'h0000_0F0F);
    wait_cycles(150);
    expect_no_bist();
    configure(1);
    start_iq(1, cycle + 100);
    wait_segment(1, 20000);
    check_final(1);
    expect_no_bist();
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] unmapped [12] = '{32'h004, 32'h01C, 32'h02C, 32'h030, 32'h0FC, 32'h180, 32'h200,
                                   32'h3FC, 32'h800, 32'hBFC, 32'hD00, 32'hFFC};

    // reset values
    apb_check(ID, ID_VALUE);
    apb_check(STATUS, 32'd0);
    apb_check(BIST_FAIL, 32'd0);
    apb_check(PRB_MASK_LO, 32'd0);
    apb_check(PRB_MASK_HI, 32'd0);
    apb_check(PRB_MASK_COMMIT, 32'd0);
    apb_check(PRB_ACTIVE_LO, 32'd0);
    apb_check(PRB_ACTIVE_HI, 32'd0);
    apb_check(POWER_WINDOW, 32'd8);
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int c = 0; c < carriers; c++) begin
        apb_check(POWER + 12'(32 * a + 4 * c), 32'd0);
        apb_check(PARTITION + 12'(256 * a) + 12'(NCO_FREQ) + 12'(4 * c), 32'd0);
        apb_check(PARTITION + 12'(256 * a) + 12'(LMS_STEP) + 12'(4 * c), 32'd4);
        for (int j = 0; j < 4; j++)
          apb_check(PARTITION + 12'(256 * a) + 12'(LMS_WEIGHT) + 12'(16 * c + 4 * j), 32'd0);
      end
      apb_check(PARTITION + 12'(256 * a) + 12'(CARRIER_EN), 32'd0);
      apb_check(PARTITION + 12'(256 * a) + 12'(PART_STATUS), 32'd0);
      apb_check(PARTITION + 12'(256 * a) + 12'(DROPPED), 32'd0);
      apb_check(PARTITION + 12'(256 * a) + 12'(CARRIER_ST), 32'd0);
    end

    // read and write
    foreach (patterns[i]) begin
      apb_write(PRB_MASK_LO, patterns[i]);
      apb_check(PRB_MASK_LO, patterns[i]);
      apb_write(PRB_MASK_HI, patterns[i]);
      apb_check(PRB_MASK_HI, patterns[i], 32'h0003_FFFF);
      apb_write(POWER_WINDOW, patterns[i]);
      apb_check(POWER_WINDOW, patterns[i], 32'h0000_000F);
    end
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int c = 0; c < carriers; c++) begin
        pattern = 32'hC3A5_0000 | 32'(a << 8) | 32'(c);
        write_partition(a, NCO_FREQ + 8'(4 * c), pattern);
        write_partition(a, LMS_STEP + 8'(4 * c), 32'(c + 9 + a));
      end
    end
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int c = 0; c < carriers; c++) begin
        apb_check(PARTITION + 12'(256 * a) + 12'(NCO_FREQ) + 12'(4 * c), 32'hC3A5_0000 | 32'(a << 8) | 32'(c));
        apb_check(PARTITION + 12'(256 * a) + 12'(LMS_STEP) + 12'(4 * c), 32'(c + 9 + a), 32'h0000_000F);
      end
    end

    // back to back: each setup phase follows PREADY without an idle cycle
    apb_write(PRB_MASK_LO, 32'h0F0F_1234);
    apb_back_to_back = 1;
    apb_write(PRB_MASK_HI, 32'h0001_5678);
    write_partition(3, NCO_FREQ, 32'h7654_3210);
    apb_check(PRB_MASK_LO, 32'h0F0F_1234);
    apb_check(PARTITION + 12'h300 + 12'(NCO_FREQ), 32'h7654_3210);
    apb_check(PRB_MASK_HI, 32'h0001_5678, 32'h0003_FFFF);
    apb_back_to_back = 0;

    write_partition(1, CARRIER_EN, 32'hFFFF_FFFF);
    apb_check(PARTITION + 12'h100 + 12'(CARRIER_EN), 32'((1 << carriers) - 1));
    write_partition(1, CARRIER_EN, 32'd0);
    apb_check(PARTITION + 12'h100 + 12'(CARRIER_EN), 32'd0);

    // read-only registers keep their values
    apb_write(ID, 32'd0);
    apb_check(ID, ID_VALUE);
    apb_write(BIST_FAIL, 32'hFFFF_FFFF);
    apb_check(BIST_FAIL, 32'd0);
    apb_write(PRB_ACTIVE_LO, 32'hFFFF_FFFF);
    apb_write(PRB_ACTIVE_HI, 32'hFFFF_FFFF);
    apb_check(PRB_ACTIVE_LO, 32'd0);
    apb_check(PRB_ACTIVE_HI, 32'd0);
    apb_write(POWER + 12'h24, 32'hFFFF_FFFF);
    apb_check(POWER + 12'h24, 32'd0);
    apb_write(PARTITION + 12'h200 + 12'(CARRIER_ST), 32'hFFFF_FFFF);
    apb_check(PARTITION + 12'h200 + 12'(CARRIER_ST), 32'd0);
    apb_write(PARTITION + 12'h300 + 12'(LMS_WEIGHT) + 12'h14, 32'hFFFF_FFFF);
    apb_check(PARTITION + 12'h300 + 12'(LMS_WEIGHT) + 12'h14, 32'd0);

    // commit loads nothing until a symbol starts, and reads 0
    apb_write(PRB_MASK_LO, 32'h1234_5678);
    apb_write(PRB_MASK_HI, 32'h0002_0001);
    apb_write(PRB_MASK_COMMIT, 32'd0);
    apb_check(PRB_MASK_COMMIT, 32'd0);
    apb_check(PRB_ACTIVE_LO, 32'd0);
    apb_check(PRB_ACTIVE_HI, 32'd0);

    // unmapped addresses and broadcast reads
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, 12'(unmapped[i]));
      apb_expect_error(1'b1, 12'(unmapped[i]));
    end
    apb_expect_error(1'b0, BROADCAST + 12'(NCO_FREQ));
    apb_expect_error(1'b0, BROADCAST + 12'(CARRIER_EN));
    apb_check(ID, ID_VALUE);

    // broadcast against a partition write: the later one wins
    write_partition(2, NCO_FREQ, 32'h1111_1111);
    write_all(NCO_FREQ, 32'h2222_2222);
    for (int a = 0; a < ANTENNAS; a++) apb_check(PARTITION + 12'(256 * a) + 12'(NCO_FREQ), 32'h2222_2222);
    write_partition(2, NCO_FREQ, 32'h3333_3333);
    apb_check(PARTITION + 12'h200 + 12'(NCO_FREQ), 32'h3333_3333);
    apb_check(PARTITION + 12'h100 + 12'(NCO_FREQ), 32'h2222_2222);

    // partition flags and W1C: overrun on antenna 1, framing on antenna 3
    @(negedge clk);
    manual_iq[1] = 1;
    manual_iq_data[1] = 32'h0001_0001;
    @(negedge clk);
    @(negedge clk);
    manual_iq[1] = 1;
    @(negedge clk);
    manual_grid[3] = 1;
    manual_grid_first[3] = 1;
    repeat (13) @(negedge clk);
    manual_grid[3] = 1;
    manual_grid_first[3] = 1;
    wait_cycles(20);
    apb_check(STATUS, 32'h0000_000A);
    apb_check(PARTITION + 12'h100 + 12'(PART_STATUS), 32'h1, 32'h7);
    apb_check(PARTITION + 12'h300 + 12'(PART_STATUS), 32'h4, 32'h7);
    apb_write(PARTITION + 12'h300 + 12'(PART_STATUS), 32'h3);
    apb_check(PARTITION + 12'h300 + 12'(PART_STATUS), 32'h4, 32'h7);
    apb_write(PARTITION + 12'h300 + 12'(PART_STATUS), 32'h4);
    apb_check(PARTITION + 12'h300 + 12'(PART_STATUS), 32'h0, 32'h7);
    apb_write(STATUS, 32'h0000_000F);
    apb_check(STATUS, 32'h0000_0002);
    apb_write(PARTITION + 12'h100 + 12'(PART_STATUS), 32'h1);
    apb_check(STATUS, 32'h0000_0000);

    // grid_misaligned: antenna 2 alone sends a symbol far enough for its negative half to leave
    send_manual_grid(4'b0100, 1, 305);
    wait_cycles(20);
    apb_check(STATUS, 32'h0000_0100);
    apb_write(STATUS, 32'h0000_0100);
    apb_check(STATUS, 32'h0000_0000);
    apb_check(PARTITION + 12'h200 + 12'(PART_STATUS), 32'h0, 32'h7);

    // accesses while the core is in reset end with PSLVERR and change nothing
    apb_write(POWER_WINDOW, 32'd3);
    step_clk();
    #(clk_period * 0.3);
    rst_n = 0;
    wait_cycles(20);
    apb_expect_error(1'b1, POWER_WINDOW);
    apb_expect_error(1'b0, ID);
    apb_expect_error(1'b1, BROADCAST + 12'(NCO_FREQ));
    apb_expect_error(1'b0, PARTITION + 12'(NCO_FREQ));
    wait_cycles(60);
    #(clk_period * 0.3);
    rst_n = 1;

    // DROPPED counts samples in the delay-line clear; it clears on a read or a write
    iq_junk_left = 3;
    iq_junk_due = cycle + 20;
    apb_first_after_core_reset(32'h0000_0001);
    wait_cycles(100);
    apb_check(POWER_WINDOW, 32'd8);
    apb_check(PARTITION + 12'(DROPPED), 32'd3);
    apb_check(PARTITION + 12'(DROPPED), 32'd0);
    apb_write(PARTITION + 12'h100 + 12'(DROPPED), 32'd0);
    apb_check(PARTITION + 12'h100 + 12'(DROPPED), 32'd0);
    apb_check(PARTITION + 12'h200 + 12'(DROPPED), 32'd3);

    // Subcarriers after a core reset and before any grid_first are discarded. With 305 of them a
    // partition that took them would send a negative half, which the misalignment flag or the LTE
    // monitor sees.
    send_manual_grid(4'b1111, 0, 305);
    wait_cycles(20);
    apb_check(STATUS, 32'h0000_0000);
  endtask

  // Subcarriers on the given antennas, 13 cycles apart, the first with grid_first if asked
  task automatic send_manual_grid(input logic [3:0] antennas, input logic first, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      for (int a = 0; a < ANTENNAS; a++) begin
        if (antennas[a]) begin
          manual_grid[a] = 1;
          manual_grid_first[a] = first && i == 0;
          manual_grid_data[a] = 32'(i) * 32'h0101_0101 ^ 32'(a);
        end
      end
      repeat (12) @(negedge clk);
    end
  endtask

  task automatic test_bist();
    logic [15:0] status;
    logic [31:0] value;
    logic aborted;
    read_sram_fault();
    configure(0);
    start_traffic(0);

    // hold a GSM beat of antenna 2 before the start so that one is offered when BIST begins
    wait_grid_line(parameter_word(0));
    save_power_on_order();
    hold_gsm_beat(2);
    iq_hold = 1;
    fork
      tap_request(1'b1);
      begin
        while (tap_update !== 1'b1) step_clk();
        step_tck();
        wait_cycles(12);
        outputs_quiet = 1;
        wait_cycles(2);
        if (!gsm_pending_allowed) report_error("no GSM sample was offered when the BIST hold began");
      end
    join
    wait_cycles(200);
    ready_mode = 0;
    iq_on = 0;
    iq_hold = 0;
    iq_junk_left = parameter_word(1);
    iq_junk_due = cycle + 1;

    // The reorder takes nothing in the hold, so two early grid_first must not set grid_framing,
    // which STATUS shows below.
    grid_on = 0;
    wait_cycles(20);
    send_manual_grid(4'b1111, 1, 1);
    send_manual_grid(4'b1111, 1, 3);

    // result through the TAP, then STATUS and the counters over APB
    wait_cycles(4800);
    wait_bist_result(status);
    check_value("TAP status after BIST", status, {expected_fail, 4'h3});
    apb_check(STATUS, (32'd1 << BIST_DONE) | (32'd1 << BIST_HOLD));
    apb_check(BIST_FAIL, 32'(expected_fail));
    check_dropped(parameter_word(1));

    // The core reset falls 30 ns before a Capture-DR edge. The request stays high over it and must
    // not start BIST again.
    capture_as_core_resets(30.0, 1);
    apb_first_after_core_reset(32'h0000_0003);
    wait_cycles(150);
    expect_no_bist();
    configure(1);
    start_iq(1, cycle + 100);

    // trst_n with the request high lowers it and starts nothing
    wait_grid_line(200);
    pulse_tap_reset();
    tap_status(status);
    check_value("TAP capture after trst_n with the request high", status, 16'h0000);
    wait_segment(1, 20000);
    check_final(1);
    expect_no_bist();
    check_order_after_reset(2);

    // Update-DR with start while the core is in reset is ignored
    step_clk();
    #(clk_period * 0.3);
    rst_n = 0;
    #(tck_period * 4);
    tap_scan(16'h0001, 1'b1, status, aborted);
    check_value("TAP capture in core reset", status, 16'h0008);
    wait_cycles(20);
    rst_n = 1;
    wait_cycles(300);
    expect_no_bist();
    tap_status(status);
    check_value("TAP capture after the ignored start", status, 16'h0000);

    // capture, shift and update are ignored while the user instruction is not selected
    tap_sel = 0;
    tap_request(1'b1);
    tap_sel = 1;
    wait_cycles(100);
    expect_no_bist();

    // a second BIST, whose core reset falls 130 ns before a Capture-DR edge, in the tck cycle
    // before it
    tap_request(1'b1);
    wait_cycles(5000);
    wait_bist_result(status);
    check_value("TAP status after the second BIST", status, {expected_fail, 4'h3});
    capture_as_core_resets(130.0, 0);
    wait_cycles(100);
    expect_no_bist();
  endtask

  task automatic test_backpressure();
    logic [31:0] value;
    configure(0);
    ready_mode = 3;
    ready_percent = 50;
    start_traffic(0);
    wait_iq_sample(parameter_word(0));
    ready_mode = 2;
    gsm_skip_first_frame = parameter_word(0) / FRAME_SAMPLES - 1;
    gsm_skip_last_frame = parameter_word(1) / FRAME_SAMPLES + 2;
    wait_iq_sample(parameter_word(1));
    ready_mode = 3;
    wait_iq_sample(parameter_word(2));
    ready_mode = 0;
    wait_segment(0, 20000);
    for (int a = 0; a < ANTENNAS; a++)
      if (gsm_skipped[a] == 0) report_error($sformatf("antenna %0d lost no GSM sample in the long stall", a));
    apb_check(STATUS, 32'h0000_000F);
    for (int a = 0; a < ANTENNAS; a++) begin
      apb_check(PARTITION + 12'(256 * a) + 12'(PART_STATUS), 32'h2);
      write_partition(a, PART_STATUS, 32'h2);
      apb_check(PARTITION + 12'(256 * a) + 12'(PART_STATUS), 32'h0);
    end
    apb_check(STATUS, 32'h0);
    check_final(0);
  endtask

  task automatic test_misalign();
    configure(0);
    start_traffic(0);
    wait_grid_line(parameter_word(0));
    apb_check(STATUS, 32'h0);
    wait_grid_line(parameter_word(1));
    apb_check(STATUS, 32'd1 << MISALIGNED);
    apb_write(STATUS, 32'd1 << MISALIGNED);
    apb_check(STATUS, 32'h0);
    wait_segment(0, 20000);
    check_status_clean();
    check_final(0);
  endtask

  task automatic test_midtraffic();
    logic [31:0] all_carriers;
    configure(0);
    all_carriers = 32'((1 << carriers) - 1);
    start_traffic(0);
    fork
      begin
        wait_iq_sample(parameter_word(0));
        write_all(CARRIER_EN, all_carriers);
        if (cycle + 64 > iq_due_cycle) report_error("the I/Q pause around the carrier enable is too short");
        wait_iq_sample(parameter_word(1));
        write_all(CARRIER_EN, all_carriers & ~32'd1);
        if (cycle + 64 > iq_due_cycle) report_error("the I/Q pause around the carrier disable is too short");
      end
      begin
        wait_grid_line(parameter_word(2));
        apb_write(PRB_MASK_LO, segment_word(0, 23));
        apb_write(PRB_MASK_HI, segment_word(0, 24));
        wait_grid_line(parameter_word(3));
        apb_check(PRB_ACTIVE_LO, segment_word(0, 9));
        apb_check(PRB_ACTIVE_HI, segment_word(0, 10));
        apb_write(PRB_MASK_COMMIT, 32'd1);
        apb_write(PRB_MASK_LO, segment_word(0, 25));
        apb_write(PRB_MASK_HI, segment_word(0, 26));
        apb_write(PRB_MASK_COMMIT, 32'd1);
        wait_grid_line(parameter_word(4));
        apb_check(PRB_ACTIVE_LO, segment_word(0, 25));
        apb_check(PRB_ACTIVE_HI, segment_word(0, 26));
        apb_write(PRB_MASK_LO, 32'hFFFF_FFFF);
        apb_write(PRB_MASK_HI, 32'h0003_FFFF);
        apb_write(PRB_MASK_COMMIT, 32'd1);
      end
    join
    wait_segment(0, 20000);
    apb_check(PRB_ACTIVE_LO, 32'hFFFF_FFFF);
    apb_check(PRB_ACTIVE_HI, 32'h0003_FFFF);
    check_status_clean();
    check_final(0);
    restart_sweeps();
  endtask

  // Restart sweep hooks: a fresh core reset, and the enable of carrier 1 timed against the stop
  // samples. A carrier enabled and disabled again while the delay lines clear must end off.
  task automatic restart_reset();
    logic [31:0] value;
    logic error;
    logic aborted;
    pulse_core_reset(48);
    wait_cycles(10);
    do apb_transfer(1'b1, BROADCAST + 12'(CARRIER_EN), 32'((1 << carriers) - 1), value, error, aborted);
    while (error);
    write_all(CARRIER_EN, 32'd0);
    read_partition(0, CARRIER_ST, value);
    check_value("CARRIER_ST after an enable and disable in the clear", value, 32'd0);
    wait_cycles(100);
  endtask

  task automatic restart_enable(input logic [31:0] enables, input int delay);
    step_pclk();
    fork
      write_all(CARRIER_EN, enables);
      send_stop_samples(delay);
    join
  endtask

  task automatic test_latency();
    configure(0);
    start_traffic(0);
    wait_segment(0, 20000);
    check_status_clean();
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    watchdog_cycles = 600000;
    power_on();
    if (test_name != "apb") load_cases("top", test_name);
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_tap": test_reset_tap();
      "reset_all": test_reset_all();
      "apb": test_apb();
      "bist": test_bist();
      "backpressure": test_backpressure();
      "misalign": test_misalign();
      "midtraffic": test_midtraffic();
      "latency": test_latency();
      default: report_error({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
