`timescale 1ns/1ps

// Self-checking bench of one rxfe_antenna against the model's cases in tests/cases/antenna
module rxfe_antenna_tb;

  localparam int ANTENNAS = 1;

  // The partition's reset is synchronous, so its registered outputs clear one edge after rst_n falls.
  localparam int RESET_GRACE = 2;

  // STATUS bits
  localparam int IQ_OVERRUN = 0;
  localparam int GSM_OVERFLOW = 1;
  localparam int GRID_FRAMING = 2;
  localparam int HOLD = 3;
  localparam int CLEARING = 4;

  logic clk = 0;
  logic rst_n = 1;
  real clk_period = 8.51;

  logic [31:0] pin_iq_data [ANTENNAS];
  logic pin_iq_valid [ANTENNAS];
  logic [31:0] pin_grid_data [ANTENNAS];
  logic pin_grid_valid [ANTENNAS];
  logic pin_grid_first [ANTENNAS];

  logic gsm_out_ready = 1;
  logic cfg_wr = 0;
  logic cfg_rd = 0;
  logic [7:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic mbist_start = 0;

  logic [31:0] grid_out_data;
  logic grid_out_valid;
  logic grid_out_first;
  logic grid_out_last;
  logic [31:0] gsm_out_data;
  logic gsm_out_valid;
  logic [2:0] gsm_out_carrier;
  logic [31:0] cfg_rdata;
  logic mbist_done;
  logic [2:0] mbist_fail;
  logic [2:0] status_flags;
  logic [7:0] scan_out;

  logic [7:0] unmapped [8] = '{8'h10, 8'h14, 8'h18, 8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'hFC};

  `include "rxfe_tb_common.svh"

  rxfe_antenna dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .iq_data         (port_iq_data[0]),
    .iq_valid        (port_iq_valid[0]),
    .grid_data       (port_grid_data[0]),
    .grid_valid      (port_grid_valid[0]),
    .grid_first      (port_grid_first[0]),
    .gsm_out_ready   (gsm_out_ready),
    .cfg_wr          (cfg_wr),
    .cfg_rd          (cfg_rd),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .mbist_start     (mbist_start),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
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

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    pin_iq_data[0] = 0;
    pin_iq_valid[0] = 0;
    pin_grid_data[0] = 0;
    pin_grid_valid[0] = 0;
    pin_grid_first[0] = 0;
    manual_iq[0] = 0;
    manual_iq_data[0] = 0;
    manual_grid[0] = 0;
    manual_grid_first[0] = 0;
    manual_grid_data[0] = 0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Wait for a rising edge and move past it, so that what follows changes inputs after the edge
  task automatic step_clk();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // Output monitors, called on every rising clk edge

  int core_reset_edges = 0;
  logic gsm_stalled = 0;
  logic [34:0] gsm_held = 0;
  logic quiet_seen = 0;
  int ready_mode = 0;
  int ready_percent = 50;
  int stall_left = 0;

  task automatic sample_outputs();
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (!judging) begin
      gsm_stalled = 0;
    end else if (core_reset_edges >= RESET_GRACE) begin
      if (grid_out_valid || grid_out_data != 0 || grid_out_first || grid_out_last || gsm_out_valid
          || gsm_out_data != 0 || status_flags != 0 || mbist_done || mbist_fail != 0)
        report_error("an output is not idle while rst_n is low");
      gsm_stalled = 0;
    end else if (core_reset_edges == 0) begin
      if (gsm_stalled && (!gsm_out_valid || {gsm_out_carrier, gsm_out_data} != gsm_held))
        report_error($sformatf("GSM sample 0x%08h withdrawn or changed before gsm_out_ready", gsm_held[31:0]));
      gsm_stalled = gsm_out_valid && !gsm_out_ready;
      gsm_held = {gsm_out_carrier, gsm_out_data};

      if (outputs_quiet && !quiet_seen) begin
        quiet_seen = 1;
        gsm_pending_allowed = gsm_out_valid;
      end
      if (!outputs_quiet) quiet_seen = 0;

      if (grid_out_valid) begin
        if (outputs_quiet) report_error("grid output during BIST hold");
        else lte_beat(grid_out_data, grid_out_first, grid_out_last);
      end else if (grid_out_first || grid_out_last) begin
        report_error("grid_out_first or grid_out_last without grid_out_valid");
      end
      if (gsm_out_valid && outputs_quiet && !gsm_pending_allowed)
        report_error("GSM sample offered during BIST hold");
      if (gsm_out_valid && gsm_out_ready) begin
        gsm_pending_allowed = 0;
        gsm_sample(0, int'(gsm_out_carrier), gsm_out_data);
      end
    end

    case (ready_mode)
      0: gsm_out_ready <= #(DRIVE_DELAY) 1'b1;
      1: gsm_out_ready <= #(DRIVE_DELAY) random_below(100) < ready_percent;
      2: gsm_out_ready <= #(DRIVE_DELAY) 1'b0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          gsm_out_ready <= #(DRIVE_DELAY) 1'b0;
        end else if (random_below(1000) == 0) begin
          stall_left = 60 + random_below(60);
          gsm_out_ready <= #(DRIVE_DELAY) 1'b0;
        end else begin
          gsm_out_ready <= #(DRIVE_DELAY) random_below(100) < ready_percent;
        end
      end
    endcase
  endtask

  // cfg bus: a write in cycle n acts from n + 2, a read in cycle n shows from n + 2

  task automatic cfg_write(input logic [7:0] offset, input logic [31:0] data);
    step_clk();
    cfg_wr = 1'b1;
    cfg_addr = offset;
    cfg_wdata = data;
    step_clk();
    cfg_wr = 1'b0;
  endtask

  task automatic cfg_read(input logic [7:0] offset, output logic [31:0] data);
    step_clk();
    cfg_rd = 1'b1;
    cfg_addr = offset;
    step_clk();
    cfg_rd = 1'b0;
    step_clk();
    data = cfg_rdata;
  endtask

  task automatic cfg_check(input logic [7:0] offset, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] value;
    cfg_read(offset, value);
    if ((value & mask) != (expected & mask))
      report_error($sformatf("cfg 0x%02h: read 0x%08h, expected 0x%08h (mask 0x%08h)", offset, value, expected, mask));
  endtask

  task automatic write_all(input logic [7:0] offset, input logic [31:0] data);
    cfg_write(offset, data);
  endtask

  task automatic write_partition(input int antenna, input logic [7:0] offset, input logic [31:0] data);
    cfg_write(offset, data);
  endtask

  task automatic read_partition(input int antenna, input logic [7:0] offset, output logic [31:0] data);
    cfg_read(offset, data);
  endtask

  task automatic set_prb_mask(input logic [31:0] low, input logic [31:0] high, input logic [31:0] window);
  endtask

  task automatic check_power(input int segment);
  endtask

  task automatic check_status_clean();
    cfg_check(PART_STATUS, 32'd0);
    if (status_flags != 0) report_error($sformatf("status_flags 0x%0h, expected 0", status_flags));
  endtask

  // Start-up and waits

  task automatic core_reset(input int length);
    step_clk();
    rst_n = 0;
    repeat (length) step_clk();
    rst_n = 1;
  endtask

  task automatic power_on();
    #1;
    rst_n = 0;
    wait_cycles(10);
    judging = 1;
    wait_cycles(50);
    rst_n = 1;
    wait_cycles(100);
    probe_carriers();
  endtask

  // CARRIERS is read from the design: LMS_STEP of a carrier that exists resets to 4, other offsets read 0.
  task automatic probe_carriers();
    logic [31:0] value;
    carriers = 0;
    for (int c = 0; c < 6; c++) begin
      cfg_read(LMS_STEP + 8'(4 * c), value);
      if (value == 4 && carriers == c) carriers = c + 1;
    end
    $display("design has %0d carriers", carriers);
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

  task automatic check_flag(input int bit_number, input logic expected, input string where);
    if (status_flags[bit_number] !== expected)
      report_error($sformatf("status flag %0d is %0d %s, expected %0d", bit_number, status_flags[bit_number], where, expected));
  endtask

  task automatic clear_flags(input logic [2:0] flags);
    cfg_write(PART_STATUS, 32'(flags));
    wait_cycles(2);
    if ((status_flags & flags) != 0) report_error($sformatf("status flags 0x%0h not cleared by W1C", status_flags & flags));
  endtask

  // Core reset in traffic: the checkers move to the next segment and the grid keeps its pace, so the
  // reorder has to discard lines until the next grid_first.
  task automatic core_reset_in_traffic(input int next_segment);
    longint last;
    step_clk();
    rst_n = 0;
    outputs_quiet = 0;
    iq_on = 0;
    iq_hold = 0;
    iq_junk_left = 1000;
    iq_junk_due = cycle + 2;
    check_gsm_segment(next_segment);
    check_beat_segment(next_segment);
    last = grid_sent > 0 ? grid_cycle[grid_segment_first + grid_sent - 1] : cycle;
    start_grid(next_segment, (last + 14 > cycle + 1 ? last + 14 : cycle + 1));
    repeat (48) step_clk();
    rst_n = 1;
    iq_junk_left = 0;
  endtask

  // Drive a one-cycle pulse after a number of falling edges
  task automatic delayed_write(input int delay, input logic [7:0] offset, input logic [31:0] data);
    repeat (delay) @(negedge clk);
    step_clk();
    cfg_wr = 1'b1;
    cfg_addr = offset;
    cfg_wdata = data;
    step_clk();
    cfg_wr = 1'b0;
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

  task automatic test_reset();
    logic [31:0] value;
    configure(0);
    start_traffic(0);
    wait_grid_line(parameter_word(0));

    // 48 cycles in mid-traffic; a write inside the reset is not taken, one in its first cycle after is
    fork
      core_reset_in_traffic(1);
      begin
        wait_cycles(10);
        cfg_write(NCO_FREQ, 32'h0BAD_0BAD);
      end
    join
    cfg_wr = 1'b1;
    cfg_addr = NCO_FREQ + 8'h4;
    cfg_wdata = 32'h1234_5678;
    step_clk();
    cfg_wr = 1'b0;
    iq_junk_left = parameter_word(2);
    iq_junk_due = cycle + 10;
    cfg_read(PART_STATUS, value);
    if (!value[CLEARING]) report_error("STATUS shows no delay-line clear right after the reset");
    cfg_check(NCO_FREQ + 8'h4, 32'h1234_5678);
    cfg_check(NCO_FREQ, 32'd0);
    wait_cycles(100);
    cfg_check(PART_STATUS, 32'd0);
    cfg_check(DROPPED, 32'(parameter_word(2)));
    cfg_check(DROPPED, 32'd0);
    configure(1);
    start_iq(1, cycle + 100);
    wait_segment(1, 20000);
    check_status_clean();
    check_final(1);
  endtask

  task automatic send_line(input int line);
    @(negedge clk);
    manual_iq[0] = 1;
    manual_iq_data[0] = iq_lines[line][31:0];
    repeat (8) @(negedge clk);
  endtask

  task automatic test_cfg();
    logic [31:0] value;
    logic [31:0] previous;
    int outcome [10];

    // reset values and read timing
    cfg_check(CARRIER_EN, 32'd0);
    cfg_check(PART_STATUS, 32'd0);
    cfg_check(DROPPED, 32'd0);
    cfg_check(CARRIER_ST, 32'd0);
    for (int c = 0; c < carriers; c++) begin
      cfg_check(NCO_FREQ + 8'(4 * c), 32'd0);
      cfg_check(LMS_STEP + 8'(4 * c), 32'd4);
      for (int j = 0; j < 4; j++) cfg_check(LMS_WEIGHT + 8'(16 * c + 4 * j), 32'd0);
    end
    step_clk();
    cfg_rd = 1;
    cfg_addr = LMS_STEP;
    step_clk();
    cfg_rd = 0;
    previous = cfg_rdata;
    step_clk();
    if (previous != 32'd0) report_error("cfg read data changed one cycle after cfg_rd");
    if (cfg_rdata != 32'd4) report_error("cfg read data not there two cycles after cfg_rd");
    repeat (5) step_clk();
    if (cfg_rdata != 32'd4) report_error("cfg read data did not hold until the next read");

    // read and write
    for (int c = 0; c < carriers; c++) begin
      cfg_write(NCO_FREQ + 8'(4 * c), 32'h8765_4321 ^ 32'(c * 32'h1111_1111));
      cfg_write(LMS_STEP + 8'(4 * c), 32'hFFFF_FFF0 | 32'(c + 10));
    end
    for (int c = 0; c < carriers; c++) begin
      cfg_check(NCO_FREQ + 8'(4 * c), 32'h8765_4321 ^ 32'(c * 32'h1111_1111));
      cfg_check(LMS_STEP + 8'(4 * c), 32'(c + 10), 32'h0000_000F);
    end

    // a write acts from two cycles after it
    step_clk();
    cfg_wr = 1;
    cfg_addr = NCO_FREQ;
    cfg_wdata = 32'h0F0F_0F0F;
    step_clk();
    cfg_wr = 0;
    step_clk();
    cfg_rd = 1;
    step_clk();
    cfg_rd = 0;
    step_clk();
    if (cfg_rdata != 32'h0F0F_0F0F) report_error("a write was not visible to a read two cycles after it");

    // read-only registers and unmapped offsets
    cfg_write(CARRIER_ST, 32'hFFFF_FFFF);
    cfg_check(CARRIER_ST, 32'd0);
    cfg_write(LMS_WEIGHT + 8'h14, 32'hFFFF_FFFF);
    cfg_check(LMS_WEIGHT + 8'h14, 32'd0);
    foreach (unmapped[i]) begin
      cfg_write(unmapped[i], 32'hFFFF_FFFF);
      cfg_check(unmapped[i], 32'd0);
    end
    if (carriers < 5) begin
      cfg_write(NCO_FREQ + 8'(4 * carriers), 32'hFFFF_FFFF);
      cfg_check(NCO_FREQ + 8'(4 * carriers), 32'd0);
      cfg_check(LMS_STEP + 8'(4 * carriers), 32'd0);
      cfg_check(LMS_WEIGHT + 8'(16 * carriers), 32'd0);
    end
    cfg_write(CARRIER_EN, 32'hFFFF_FFFF);
    cfg_check(CARRIER_EN, 32'((1 << carriers) - 1));
    cfg_write(CARRIER_EN, 32'd0);
    core_reset(48);
    wait_cycles(100);

    // W1C against the hardware setting the flag: writes before or in the same cycle leave it set
    for (int k = 0; k < 10; k++) begin
      fork
        begin
          @(negedge clk);
          manual_iq[0] = 1;
          manual_iq_data[0] = 32'h0;
          @(negedge clk);
          @(negedge clk);
          @(negedge clk);
          manual_iq[0] = 1;
        end
        delayed_write(k, PART_STATUS, 32'h1);
      join
      wait_cycles(20);
      outcome[k] = status_flags[IQ_OVERRUN];
      clear_flags(3'b001);
    end
    check_monotonic("iq_overrun against W1C", outcome);

    // DROPPED write against a dropped sample in the delay-line clear
    for (int k = 0; k < 10; k++) begin
      core_reset(48);
      wait_cycles(10);
      fork
        begin
          repeat (3) @(negedge clk);
          manual_iq[0] = 1;
          manual_iq_data[0] = 32'h0;
        end
        delayed_write(k, DROPPED, 32'd0);
      join
      wait_cycles(100);
      cfg_read(DROPPED, value);
      outcome[k] = int'(value);
    end
    check_monotonic("DROPPED against a write", outcome);

    // a carrier through off, clearing, armed, active and off, with its one output checked
    core_reset(48);
    wait_cycles(100);
    check_gsm_segment(0);
    check_beat_segment(0);
    configure(0);
    cfg_read(CARRIER_ST, value);
    if (value[1:0] != 2'd1 && value[1:0] != 2'd2) report_error($sformatf("CARRIER_ST 0x%0h right after the enable", value));
    wait_cycles(60);
    cfg_check(CARRIER_ST, 32'h2);
    send_line(0);
    cfg_check(CARRIER_ST, 32'h3);
    cfg_write(CARRIER_EN, 32'd0);
    cfg_check(CARRIER_ST, 32'h3);
    for (int i = 1; i < 32; i++) send_line(i);
    cfg_check(CARRIER_ST, 32'h3);
    send_line(32);
    cfg_check(CARRIER_ST, 32'h0);
    for (int i = 33; i < 64; i++) send_line(i);
    wait_segment(0, 2000);
  endtask

  // Outcomes against a write cycle that moves later: set (1) up to some cycle, then cleared (0)
  task automatic check_monotonic(input string what, input int outcome [10]);
    int changes;
    changes = 0;
    for (int k = 1; k < 10; k++) if (outcome[k] != outcome[k - 1]) changes++;
    $display("%s: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", what, outcome[0], outcome[1], outcome[2], outcome[3],
             outcome[4], outcome[5], outcome[6], outcome[7], outcome[8], outcome[9]);
    if (outcome[0] != 1 || outcome[9] != 0 || changes != 1)
      report_error($sformatf("%s: outcomes are not a run of 1 then a run of 0", what));
  endtask

  task automatic test_carrier();
    logic [31:0] all_carriers;
    logic [31:0] value;
    configure(0);
    all_carriers = 32'((1 << carriers) - 1);
    start_traffic(0);

    // set, clear and set again inside the pause: activation follows the last write
    wait_iq_sample(parameter_word(0));
    cfg_write(CARRIER_EN, all_carriers);
    cfg_write(CARRIER_EN, all_carriers >> 1);
    cfg_write(CARRIER_EN, all_carriers);
    cfg_read(CARRIER_ST, value);
    if (value[2 * (carriers - 1) +: 2] == 2'd3) report_error("enabled carrier active before its frame");
    wait_cycles(50);
    cfg_read(CARRIER_ST, value);
    if (value[2 * (carriers - 1) +: 2] != 2'd2) report_error($sformatf("CARRIER_ST 0x%0h: carrier not armed", value));

    // an armed carrier turns off at once when its bit clears, and arms again
    cfg_write(CARRIER_EN, all_carriers >> 1);
    cfg_read(CARRIER_ST, value);
    if (value[2 * (carriers - 1) +: 2] != 2'd0) report_error($sformatf("CARRIER_ST 0x%0h: armed carrier not off", value));
    cfg_write(CARRIER_EN, all_carriers);
    wait_cycles(30);
    cfg_read(CARRIER_ST, value);
    if (value[2 * (carriers - 1) +: 2] != 2'd2) report_error($sformatf("CARRIER_ST 0x%0h: carrier not armed again", value));
    if (cycle + 8 > iq_due_cycle) report_error("the I/Q pause around the carrier enable is too short");

    // carrier 0 off at the next frame phase 0
    wait_iq_sample(parameter_word(1));
    cfg_write(CARRIER_EN, all_carriers & ~32'd1);
    cfg_check(CARRIER_EN, all_carriers & ~32'd1);
    wait_segment(0, 20000);
    cfg_read(CARRIER_ST, value);
    if (value[1:0] != 2'd0) report_error("carrier 0 not off");
    check_status_clean();
    check_final(0);
  endtask

  task automatic check_weights(input int carrier, input int first_word, input string when);
    logic [31:0] value;
    for (int j = 0; j < 4; j++) begin
      cfg_read(LMS_WEIGHT + 8'(16 * carrier + 4 * j), value);
      check_value($sformatf("LMS_WEIGHT carrier %0d weight %0d %s", carrier, j, when), value,
                  segment_word(0, first_word + j));
    end
  endtask

  task automatic check_pause(input string where);
    if (cycle + 8 > iq_due_cycle) report_error($sformatf("the I/Q pause %s is too short", where));
  endtask

  task automatic test_reenable();
    logic [31:0] all_carriers;
    logic [31:0] others;
    logic [31:0] value;
    int carrier;
    int stop_sample;
    carrier = parameter_word(4);
    all_carriers = 32'((1 << carriers) - 1);
    others = all_carriers & ~(32'd1 << carrier);
    configure(0);
    start_traffic(0);

    // first activation in mid-frame
    wait_iq_sample(parameter_word(0));
    cfg_write(CARRIER_EN, all_carriers);
    wait_cycles(50);
    cfg_read(CARRIER_ST, value);
    if (value[2 * carrier +: 2] != 2'd2) report_error($sformatf("CARRIER_ST 0x%0h: carrier not armed", value));
    check_pause("around the enable");

    // disabled in mid-frame, it runs to the end of that frame
    wait_iq_sample(parameter_word(1));
    cfg_write(CARRIER_EN, others);
    cfg_read(CARRIER_ST, value);
    if (value[2 * carrier +: 2] != 2'd3) report_error("carrier stopped before the end of its frame");
    check_pause("around the disable");
    stop_sample = (parameter_word(1) + FRAME_SAMPLES - 1) / FRAME_SAMPLES * FRAME_SAMPLES;
    wait_iq_sample(stop_sample + 1);
    wait_cycles(20);
    cfg_read(CARRIER_ST, value);
    if (value[2 * carrier +: 2] != 2'd0) report_error($sformatf("CARRIER_ST 0x%0h: carrier not off", value));

    // enabled again: the old weights show until the first update
    wait_iq_sample(parameter_word(2));
    cfg_write(CARRIER_EN, all_carriers);
    check_weights(carrier, 23, "before the restart");
    wait_cycles(40);
    cfg_read(CARRIER_ST, value);
    if (value[2 * carrier +: 2] != 2'd2) report_error($sformatf("CARRIER_ST 0x%0h: carrier not armed again", value));
    check_pause("around the second enable");

    // weights after the first frames of the restart
    wait_iq_sample(parameter_word(3));
    wait_cycles(300);
    check_weights(carrier, 27, "after the first frames of the restart");
    check_pause("before the weight read");

    wait_segment(0, 20000);
    check_status_clean();
    check_final(0);
  endtask

  task automatic test_errors();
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
    check_flag(GSM_OVERFLOW, 1, "after the long stall");
    check_flag(IQ_OVERRUN, 0, "before the overrun samples");
    clear_flags(3'b010);

    // a sample CARRIERS + 1 cycles after the previous one is taken, CARRIERS cycles after it is dropped
    wait_iq_sample(parameter_word(3) + 2);
    wait_cycles(10);
    check_flag(IQ_OVERRUN, 0, "after a sample CARRIERS + 1 cycles behind the previous one");
    wait_iq_sample(parameter_word(4) + 2);
    wait_cycles(10);
    check_flag(IQ_OVERRUN, 1, "after a sample CARRIERS cycles behind the previous one");
    clear_flags(3'b001);
    wait_iq_sample(parameter_word(5) + 2);
    wait_cycles(10);
    check_flag(IQ_OVERRUN, 1, "after a sample 2 cycles behind the previous one");
    wait_segment(0, 20000);
    if (gsm_skipped[0] == 0) report_error("no GSM sample was lost in the long stall");
    cfg_check(PART_STATUS, 32'h1);
    clear_flags(3'b001);
    check_status_clean();
    check_final(0);

    // Bursts CARRIERS + 1 cycles apart from phase 0 and from phase 20, then one 7 cycles apart. At the
    // closest spacing the next frame's first CIC outputs come while the filterbank still reads the
    // frame before.
    core_reset(48);
    wait_cycles(100);
    configure(1);
    start_traffic(1);
    wait_segment(1, 20000);
    check_status_clean();
    check_final(1);
  endtask

  task automatic test_framing();
    configure(0);
    start_traffic(0);
    wait_grid_line(parameter_word(0));
    check_flag(GRID_FRAMING, 0, "after a whole symbol");
    wait_grid_line(parameter_word(1) + 1);
    wait_cycles(6);
    check_flag(GRID_FRAMING, 1, "after grid_first in a positive half");
    clear_flags(3'b100);
    wait_grid_line(parameter_word(2) + 1);
    wait_cycles(6);
    check_flag(GRID_FRAMING, 1, "after grid_first in a negative half");
    clear_flags(3'b100);
    wait_grid_line(parameter_word(3) - 1);
    wait_cycles(6);
    check_flag(GRID_FRAMING, 1, "after subcarriers past the 600th");
    clear_flags(3'b100);
    wait_segment(0, 20000);
    check_status_clean();
  endtask

  task automatic test_bist();
    logic [31:0] value;
    int waited;
    configure(0);
    start_traffic(0);

    // stall the GSM output so that a sample is offered when the hold begins
    wait_grid_line(parameter_word(0));
    ready_mode = 2;
    wait_cycles(260);
    iq_hold = 1;
    wait_cycles(20);
    step_clk();
    mbist_start = 1;
    step_clk();
    mbist_start = 0;
    wait_cycles(6);
    outputs_quiet = 1;
    wait_cycles(2);
    if (!gsm_pending_allowed) report_error("no GSM sample was offered when the BIST hold began");
    wait_cycles(200);
    ready_mode = 0;
    iq_on = 0;
    iq_hold = 0;
    iq_junk_left = parameter_word(1);
    iq_junk_due = cycle + 1;
    wait_cycles(100);
    cfg_read(PART_STATUS, value);
    if (!value[HOLD]) report_error("STATUS shows no BIST hold");

    // a second start while the march runs is ignored; the march alone needs 5,120 accesses
    wait_cycles(600);
    step_clk();
    mbist_start = 1;
    step_clk();
    mbist_start = 0;
    waited = 0;
    while (!mbist_done && waited < 8000) begin
      step_clk();
      waited++;
    end
    if (!mbist_done) report_error("mbist_done did not rise");
    if (waited >= 5120) report_error($sformatf("BIST restarted: done %0d cycles after a second start", waited));
    if (mbist_fail != 0) report_error($sformatf("mbist_fail 0x%0h", mbist_fail));
    step_clk();
    mbist_start = 1;
    step_clk();
    mbist_start = 0;
    wait_cycles(20);
    if (!mbist_done || mbist_fail != 0) report_error("BIST result changed after a start that followed it");
    cfg_check(DROPPED, 32'(parameter_word(1)));
    cfg_check(PART_STATUS, 32'h8);

    // the core reset ends the hold and traffic resumes
    core_reset_in_traffic(1);
    wait_cycles(100);
    if (mbist_done) report_error("mbist_done still high after the core reset");
    configure(1);
    start_iq(1, cycle + 100);
    wait_segment(1, 20000);
    check_status_clean();
    check_final(1);
  endtask

  // Restart sweep hooks. The cfg_ write comes 12 cycles into the delay, so that the sweep can put
  // the stop samples on either side of it.
  task automatic restart_reset();
    core_reset(48);
    wait_cycles(100);
  endtask

  task automatic restart_enable(input logic [31:0] enables, input int delay);
    step_clk();
    fork
      begin
        repeat (12) step_clk();
        write_all(CARRIER_EN, enables);
      end
      send_stop_samples(delay);
    join
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    watchdog_cycles = 400000;
    power_on();
    if (test_name != "restart") load_cases("antenna", test_name);
    case (test_name)
      "workload": test_workload();
      "reset": test_reset();
      "cfg": test_cfg();
      "carrier": test_carrier();
      "errors": test_errors();
      "framing": test_framing();
      "bist": test_bist();
      "reenable": test_reenable();
      "restart": restart_sweeps();
      default: report_error({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
