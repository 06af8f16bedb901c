// Polyphase filterbank for all carriers, with the delay lines in the even and odd 64x64 SRAMs.
// CIC outputs are paired in registers and written into their frame's slot. Once a carrier's
// frame is complete, the engine reads its twelve slots back, one word pair every two cycles,
// into four real multipliers. We accumulate the branch sums already combined as v0 + v2,
// v0 - v2, v1 + v3 and v1 - v3, so the four-point transform is one adder stage at the end.
module polyphase_filterbank #(
  parameter int CARRIERS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic                       cic_valid,
  input  logic [2:0]                 cic_carrier,
  input  logic                       cic_first,
  input  logic [1:0]                 cic_index,
  input  logic [3:0]                 cic_slot,
  input  logic signed [15:0]         cic_i,
  input  logic signed [15:0]         cic_q,

  input  logic                       hold,
  input  logic [CARRIERS-1:0]        clear_req,
  output logic [CARRIERS-1:0]        clear_done,
  output logic                       fb_ready,

  output logic                       even_men,
  output logic                       even_wen,
  output logic                       even_ren,
  output logic [5:0]                 even_addr,
  output logic [63:0]                even_wdata,
  input  logic [63:0]                even_rdata,
  output logic                       odd_men,
  output logic                       odd_wen,
  output logic                       odd_ren,
  output logic [5:0]                 odd_addr,
  output logic [63:0]                odd_wdata,
  input  logic [63:0]                odd_rdata,

  output logic                       fb_valid,
  output logic [2:0]                 fb_carrier,
  output logic                       fb_first,
  output logic signed [15:0]         fb_y0_i,
  output logic signed [15:0]         fb_y0_q,
  output logic signed [15:0]         fb_y1_i,
  output logic signed [15:0]         fb_y1_q,
  output logic signed [15:0]         fb_y3_i,
  output logic signed [15:0]         fb_y3_q
);

  localparam logic signed [31:0] ROUNDING = 32'sd16384;

  function automatic logic [5:0] carrier_base(input logic [2:0] carrier);
    return {carrier, 3'b000} + {1'b0, carrier, 2'b00};
  endfunction

  function automatic logic [CARRIERS-1:0] carrier_mask(input logic [2:0] carrier);
    logic [CARRIERS-1:0] mask;
    for (int c = 0; c < CARRIERS; c++) begin
      mask[c] = carrier == 3'(c);
    end
    return mask;
  endfunction

  function automatic logic [2:0] lowest_carrier(input logic [CARRIERS-1:0] mask);
    logic [2:0] carrier;
    carrier = '0;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (mask[c]) begin
        carrier = 3'(c);
      end
    end
    return carrier;
  endfunction

  // Prototype filter h[n] in Q15
  function automatic logic signed [13:0] filter_tap(input logic [5:0] index);
    case (index)
      6'd0, 6'd47:  filter_tap = -14'sd14;
      6'd1, 6'd46:  filter_tap = -14'sd36;
      6'd2, 6'd45:  filter_tap = -14'sd43;
      6'd3, 6'd44:  filter_tap = -14'sd23;
      6'd4, 6'd43:  filter_tap = 14'sd30;
      6'd5, 6'd42:  filter_tap = 14'sd93;
      6'd6, 6'd41:  filter_tap = 14'sd122;
      6'd7, 6'd40:  filter_tap = 14'sd65;
      6'd8, 6'd39:  filter_tap = -14'sd82;
      6'd9, 6'd38:  filter_tap = -14'sd250;
      6'd10, 6'd37: filter_tap = -14'sd310;
      6'd11, 6'd36: filter_tap = -14'sd158;
      6'd12, 6'd35: filter_tap = 14'sd193;
      6'd13, 6'd34: filter_tap = 14'sd567;
      6'd14, 6'd33: filter_tap = 14'sd688;
      6'd15, 6'd32: filter_tap = 14'sd345;
      6'd16, 6'd31: filter_tap = -14'sd420;
      6'd17, 6'd30: filter_tap = -14'sd1244;
      6'd18, 6'd29: filter_tap = -14'sd1548;
      6'd19, 6'd28: filter_tap = -14'sd817;
      6'd20, 6'd27: filter_tap = 14'sd1087;
      6'd21, 6'd26: filter_tap = 14'sd3765;
      6'd22, 6'd25: filter_tap = 14'sd6380;
      6'd23, 6'd24: filter_tap = 14'sd7994;
      default:      filter_tap = '0;
    endcase
  endfunction

  // Delay-line writes from the CIC
  logic        write_even;
  logic        write_odd;
  logic        write_any;
  logic [5:0]  write_addr;
  logic [31:0] held_even;
  logic [31:0] held_odd;
  logic [31:0] pair_even [CARRIERS];
  logic [31:0] pair_odd [CARRIERS];

  assign write_even = cic_valid && cic_index == 2'd2 && !hold;
  assign write_odd = cic_valid && cic_index == 2'd3 && !hold;
  assign write_any = write_even || write_odd;
  assign write_addr = carrier_base(cic_carrier) + {2'b00, cic_slot};

  for (genvar c = 0; c < CARRIERS; c++) begin : g_pair
    logic        even_gclk;
    logic        odd_gclk;
    logic [31:0] even_sample;
    logic [31:0] odd_sample;

    clock_gate u_even_gate (
      .clk       (clk),
      .enable    (cic_valid && cic_index == 2'd0 && cic_carrier == 3'(c)),
      .test_mode (test_mode),
      .gclk      (even_gclk)
    );

    clock_gate u_odd_gate (
      .clk       (clk),
      .enable    (cic_valid && cic_index == 2'd1 && cic_carrier == 3'(c)),
      .test_mode (test_mode),
      .gclk      (odd_gclk)
    );

    always_ff @(posedge even_gclk or negedge rst_n) begin
      if (!rst_n) begin
        even_sample <= '0;
      end else begin
        even_sample <= {cic_q, cic_i};
      end
    end

    always_ff @(posedge odd_gclk or negedge rst_n) begin
      if (!rst_n) begin
        odd_sample <= '0;
      end else begin
        odd_sample <= {cic_q, cic_i};
      end
    end

    assign pair_even[c] = even_sample;
    assign pair_odd[c] = odd_sample;
  end

  always_comb begin
    held_even = '0;
    held_odd = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (cic_carrier == 3'(c)) begin
        held_even = pair_even[c];
        held_odd = pair_odd[c];
      end
    end
  end

  // Engine sequencer
  logic [CARRIERS-1:0] pending;
  logic [CARRIERS-1:0] pending_first;
  logic [CARRIERS-1:0] reading;
  logic [3:0]          frame_slot;
  logic                engine_busy;
  logic [2:0]          engine_carrier;
  logic [5:0]          engine_base;
  logic [3:0]          engine_slot;
  logic [3:0]          engine_q;
  logic                engine_first;
  logic                read_gap;
  logic                engine_pick;
  logic [2:0]          pick_carrier;
  logic                engine_read;
  logic [5:0]          engine_addr;

  assign pick_carrier = lowest_carrier(pending);
  assign engine_pick = !engine_busy && |pending && !hold;
  assign engine_read = engine_busy && !read_gap && !write_any && !hold;
  assign engine_addr = engine_base + {2'b00, engine_slot};
  assign reading = pending | (engine_busy ? carrier_mask(engine_carrier) : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_first <= '0;
      frame_slot <= '0;
    end else begin
      if (write_odd) begin
        frame_slot <= cic_slot;
      end
      for (int c = 0; c < CARRIERS; c++) begin
        if (write_odd && cic_carrier == 3'(c)) begin
          pending[c] <= 1'b1;
          pending_first[c] <= cic_first;
        end else if (engine_pick && pick_carrier == 3'(c)) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_carrier <= '0;
      engine_base <= '0;
      engine_slot <= '0;
      engine_q <= '0;
      engine_first <= 1'b0;
      read_gap <= 1'b0;
    end else begin
      read_gap <= engine_read;
      if (engine_pick) begin
        engine_busy <= 1'b1;
        engine_carrier <= pick_carrier;
        engine_base <= carrier_base(pick_carrier);
        engine_slot <= frame_slot;
        engine_q <= '0;
        engine_first <= |(pending_first & carrier_mask(pick_carrier));
      end else if (engine_read) begin
        engine_q <= engine_q + 4'd1;
        engine_slot <= engine_slot == 4'd0 ? 4'd11 : engine_slot - 4'd1;
        if (engine_q == 4'd11) begin
          engine_busy <= 1'b0;
        end
      end
    end
  end

  // Clearing after reset and on carrier enable
  logic                clear_all;
  logic                clear_active;
  logic [2:0]          clear_carrier;
  logic [5:0]          clear_base;
  logic [5:0]          clear_count;
  logic [CARRIERS-1:0] clear_finished;
  logic [CARRIERS-1:0] clear_candidates;
  logic                clear_abort;
  logic                clear_pick;
  logic                clear_write;
  logic                clear_end;
  logic [CARRIERS-1:0] clear_done_next;
  logic [5:0]          clear_addr;

  // A carrier whose last frame the engine has still to read is cleared afterwards, so that output stays intact.
  assign clear_candidates = clear_req & ~clear_finished & ~reading;
  assign clear_abort = clear_active && !(|(clear_req & carrier_mask(clear_carrier)));
  assign clear_pick = !clear_all && !clear_active && |clear_candidates && !hold;
  assign clear_write = (clear_all || (clear_active && !clear_abort)) && !write_any && !engine_read && !hold;
  assign clear_end = clear_active && clear_count == 6'd11;
  assign clear_done_next = (clear_write && clear_end) ? carrier_mask(clear_carrier) : '0;
  assign clear_addr = clear_all ? clear_count : clear_base + clear_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_all <= 1'b1;
      fb_ready <= 1'b0;
      clear_active <= 1'b0;
      clear_carrier <= '0;
      clear_base <= '0;
      clear_count <= '0;
      clear_done <= '0;
      clear_finished <= '0;
    end else begin
      clear_done <= clear_done_next;
      clear_finished <= clear_req & (clear_finished | clear_done_next);

      if (clear_pick) begin
        clear_active <= 1'b1;
        clear_carrier <= lowest_carrier(clear_candidates);
        clear_base <= carrier_base(lowest_carrier(clear_candidates));
        clear_count <= '0;
      end else if (clear_abort) begin
        clear_active <= 1'b0;
        clear_count <= '0;
      end else if (clear_write) begin
        clear_count <= clear_end ? 6'd0 : clear_count + 6'd1;
        if (clear_end) begin
          clear_active <= 1'b0;
        end
        if (clear_all && clear_count == 6'd63) begin
          clear_all <= 1'b0;
          fb_ready <= 1'b1;
        end
      end
    end
  end

  // SRAM controls
  logic [5:0]  sram_addr_next;
  logic        even_data_gclk;
  logic        odd_data_gclk;

  assign sram_addr_next = write_any ? write_addr : (engine_read ? engine_addr : clear_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_men <= 1'b0;
      even_wen <= 1'b0;
      even_ren <= 1'b0;
      even_addr <= '0;
      odd_men <= 1'b0;
      odd_wen <= 1'b0;
      odd_ren <= 1'b0;
      odd_addr <= '0;
    end else begin
      even_men <= write_even || engine_read || clear_write;
      even_wen <= write_even || clear_write;
      even_ren <= engine_read;
      even_addr <= sram_addr_next;
      odd_men <= write_odd || engine_read || clear_write;
      odd_wen <= write_odd || clear_write;
      odd_ren <= engine_read;
      odd_addr <= sram_addr_next;
    end
  end

  clock_gate u_even_data_gate (
    .clk       (clk),
    .enable    (write_even || clear_write),
    .test_mode (test_mode),
    .gclk      (even_data_gclk)
  );

  clock_gate u_odd_data_gate (
    .clk       (clk),
    .enable    (write_odd || clear_write),
    .test_mode (test_mode),
    .gclk      (odd_data_gclk)
  );

  always_ff @(posedge even_data_gclk or negedge rst_n) begin
    if (!rst_n) begin
      even_wdata <= '0;
    end else begin
      even_wdata <= write_even ? {cic_q, cic_i, held_even} : '0;
    end
  end

  always_ff @(posedge odd_data_gclk or negedge rst_n) begin
    if (!rst_n) begin
      odd_wdata <= '0;
    end else begin
      odd_wdata <= write_odd ? {cic_q, cic_i, held_odd} : '0;
    end
  end

  // Read tags, from the SRAM controls to the second word
  logic       command_valid;
  logic [3:0] command_q;
  logic [2:0] command_carrier;
  logic       command_first;
  logic       access_valid;
  logic [3:0] access_q;
  logic [2:0] access_carrier;
  logic       access_first;
  logic       word_valid;
  logic [3:0] word_q;
  logic [2:0] word_carrier;
  logic       word_first;
  logic       second_valid;
  logic [3:0] second_q;
  logic [2:0] second_carrier;
  logic       second_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_q <= '0;
      command_carrier <= '0;
      command_first <= 1'b0;
      access_valid <= 1'b0;
      access_q <= '0;
      access_carrier <= '0;
      access_first <= 1'b0;
      word_valid <= 1'b0;
      word_q <= '0;
      word_carrier <= '0;
      word_first <= 1'b0;
      second_valid <= 1'b0;
      second_q <= '0;
      second_carrier <= '0;
      second_first <= 1'b0;
    end else begin
      command_valid <= engine_read;
      command_q <= engine_q;
      command_carrier <= engine_carrier;
      command_first <= engine_first;
      access_valid <= command_valid;
      access_q <= command_q;
      access_carrier <= command_carrier;
      access_first <= command_first;
      word_valid <= access_valid;
      word_q <= access_q;
      word_carrier <= access_carrier;
      word_first <= access_first;
      second_valid <= word_valid;
      second_q <= word_q;
      second_carrier <= word_carrier;
      second_first <= word_first;
    end
  end

  // Read data, registered at the macro pins
  logic        word_gclk;
  logic [63:0] even_word;
  logic [63:0] odd_word;

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (access_valid),
    .test_mode (test_mode),
    .gclk      (word_gclk)
  );

  always_ff @(posedge word_gclk or negedge rst_n) begin
    if (!rst_n) begin
      even_word <= '0;
      odd_word <= '0;
    end else begin
      even_word <= even_rdata;
      odd_word <= odd_rdata;
    end
  end

  // Multiplier inputs: odd word for branches 0 and 2, then even word for branches 1 and 3
  logic                factor_gclk;
  logic                factor_load;
  logic [63:0]         factor_word;
  logic [3:0]          factor_q_next;
  logic                factor_valid;
  logic                factor_second;
  logic                factor_start;
  logic                factor_end;
  logic [2:0]          factor_carrier;
  logic                factor_first;
  logic signed [15:0]  factor_a_i;
  logic signed [15:0]  factor_a_q;
  logic signed [15:0]  factor_b_i;
  logic signed [15:0]  factor_b_q;
  logic signed [13:0]  coefficient_a;
  logic signed [13:0]  coefficient_b;

  assign factor_load = word_valid || second_valid;
  assign factor_word = word_valid ? odd_word : even_word;
  assign factor_q_next = word_valid ? word_q : second_q;

  clock_gate u_factor_gate (
    .clk       (clk),
    .enable    (factor_load),
    .test_mode (test_mode),
    .gclk      (factor_gclk)
  );

  always_ff @(posedge factor_gclk or negedge rst_n) begin
    if (!rst_n) begin
      factor_a_i <= '0;
      factor_a_q <= '0;
      factor_b_i <= '0;
      factor_b_q <= '0;
      coefficient_a <= '0;
      coefficient_b <= '0;
    end else begin
      factor_a_i <= factor_word[47:32];
      factor_a_q <= factor_word[63:48];
      factor_b_i <= factor_word[15:0];
      factor_b_q <= factor_word[31:16];
      coefficient_a <= filter_tap({factor_q_next, 1'b0, second_valid});
      coefficient_b <= filter_tap({factor_q_next, 1'b1, second_valid});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_valid <= 1'b0;
      factor_second <= 1'b0;
      factor_start <= 1'b0;
      factor_end <= 1'b0;
      factor_carrier <= '0;
      factor_first <= 1'b0;
    end else begin
      factor_valid <= factor_load;
      factor_second <= second_valid;
      factor_start <= factor_q_next == 4'd0;
      factor_end <= second_valid && second_q == 4'd11;
      factor_carrier <= second_carrier;
      factor_first <= second_first;
    end
  end

  // Products
  logic               product_gclk;
  logic               product_valid;
  logic               product_second;
  logic               product_start;
  logic               product_end;
  logic [2:0]         product_carrier;
  logic               product_first;
  logic signed [29:0] product_a_i;
  logic signed [29:0] product_a_q;
  logic signed [29:0] product_b_i;
  logic signed [29:0] product_b_q;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (factor_valid),
    .test_mode (test_mode),
    .gclk      (product_gclk)
  );

  always_ff @(posedge product_gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_a_i <= '0;
      product_a_q <= '0;
      product_b_i <= '0;
      product_b_q <= '0;
    end else begin
      product_a_i <= factor_a_i * coefficient_a;
      product_a_q <= factor_a_q * coefficient_a;
      product_b_i <= factor_b_i * coefficient_b;
      product_b_q <= factor_b_q * coefficient_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_second <= 1'b0;
      product_start <= 1'b0;
      product_end <= 1'b0;
      product_carrier <= '0;
      product_first <= 1'b0;
    end else begin
      product_valid <= factor_valid;
      product_second <= factor_second;
      product_start <= factor_start;
      product_end <= factor_end;
      product_carrier <= factor_carrier;
      product_first <= factor_first;
    end
  end

  // Butterfly of the two branches of one word
  logic               butterfly_gclk;
  logic               butterfly_valid;
  logic               butterfly_second;
  logic               butterfly_start;
  logic               butterfly_end;
  logic [2:0]         butterfly_carrier;
  logic               butterfly_first;
  logic signed [30:0] butterfly_sum_i;
  logic signed [30:0] butterfly_sum_q;
  logic signed [30:0] butterfly_difference_i;
  logic signed [30:0] butterfly_difference_q;

  clock_gate u_butterfly_gate (
    .clk       (clk),
    .enable    (product_valid),
    .test_mode (test_mode),
    .gclk      (butterfly_gclk)
  );

  always_ff @(posedge butterfly_gclk or negedge rst_n) begin
    if (!rst_n) begin
      butterfly_sum_i <= '0;
      butterfly_sum_q <= '0;
      butterfly_difference_i <= '0;
      butterfly_difference_q <= '0;
    end else begin
      butterfly_sum_i <= 31'(product_a_i) + 31'(product_b_i);
      butterfly_sum_q <= 31'(product_a_q) + 31'(product_b_q);
      butterfly_difference_i <= 31'(product_a_i) - 31'(product_b_i);
      butterfly_difference_q <= 31'(product_a_q) - 31'(product_b_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      butterfly_valid <= 1'b0;
      butterfly_second <= 1'b0;
      butterfly_start <= 1'b0;
      butterfly_end <= 1'b0;
      butterfly_carrier <= '0;
      butterfly_first <= 1'b0;
    end else begin
      butterfly_valid <= product_valid;
      butterfly_second <= product_second;
      butterfly_start <= product_start;
      butterfly_end <= product_end;
      butterfly_carrier <= product_carrier;
      butterfly_first <= product_first;
    end
  end

  // Branch sums
  // The rounding constant of the output shift enters through v0, which has a plus sign in every band.
  logic               outer_gclk;
  logic               inner_gclk;
  logic               total_valid;
  logic [2:0]         total_carrier;
  logic               total_first;
  logic signed [31:0] sum02_i;
  logic signed [31:0] sum02_q;
  logic signed [31:0] difference02_i;
  logic signed [31:0] difference02_q;
  logic signed [31:0] sum13_i;
  logic signed [31:0] sum13_q;
  logic signed [31:0] difference13_i;
  logic signed [31:0] difference13_q;

  clock_gate u_outer_gate (
    .clk       (clk),
    .enable    (butterfly_valid && !butterfly_second),
    .test_mode (test_mode),
    .gclk      (outer_gclk)
  );

  clock_gate u_inner_gate (
    .clk       (clk),
    .enable    (butterfly_valid && butterfly_second),
    .test_mode (test_mode),
    .gclk      (inner_gclk)
  );

  always_ff @(posedge outer_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum02_i <= '0;
      sum02_q <= '0;
      difference02_i <= '0;
      difference02_q <= '0;
    end else begin
      sum02_i <= (butterfly_start ? ROUNDING : sum02_i) + 32'(butterfly_sum_i);
      sum02_q <= (butterfly_start ? ROUNDING : sum02_q) + 32'(butterfly_sum_q);
      difference02_i <= (butterfly_start ? ROUNDING : difference02_i) + 32'(butterfly_difference_i);
      difference02_q <= (butterfly_start ? ROUNDING : difference02_q) + 32'(butterfly_difference_q);
    end
  end

  always_ff @(posedge inner_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum13_i <= '0;
      sum13_q <= '0;
      difference13_i <= '0;
      difference13_q <= '0;
    end else begin
      sum13_i <= (butterfly_start ? '0 : sum13_i) + 32'(butterfly_sum_i);
      sum13_q <= (butterfly_start ? '0 : sum13_q) + 32'(butterfly_sum_q);
      difference13_i <= (butterfly_start ? '0 : difference13_i) + 32'(butterfly_difference_i);
      difference13_q <= (butterfly_start ? '0 : difference13_q) + 32'(butterfly_difference_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total_carrier <= '0;
      total_first <= 1'b0;
    end else begin
      total_valid <= butterfly_valid && butterfly_second && butterfly_end;
      total_carrier <= butterfly_carrier;
      total_first <= butterfly_first;
    end
  end

  // Four-point transform and output registers
  logic output_gclk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (total_valid),
    .test_mode (test_mode),
    .gclk      (output_gclk)
  );

  always_ff @(posedge output_gclk or negedge rst_n) begin
    if (!rst_n) begin
      fb_y0_i <= '0;
      fb_y0_q <= '0;
      fb_y1_i <= '0;
      fb_y1_q <= '0;
      fb_y3_i <= '0;
      fb_y3_q <= '0;
      fb_carrier <= '0;
      fb_first <= 1'b0;
    end else begin
      fb_y0_i <= 16'((sum02_i + sum13_i) >>> 15);
      fb_y0_q <= 16'((sum02_q + sum13_q) >>> 15);
      fb_y1_i <= 16'((difference02_i - difference13_q) >>> 15);
      fb_y1_q <= 16'((difference02_q + difference13_i) >>> 15);
      fb_y3_i <= 16'((difference02_i + difference13_q) >>> 15);
      fb_y3_q <= 16'((difference02_q - difference13_i) >>> 15);
      fb_carrier <= total_carrier;
      fb_first <= total_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_valid <= 1'b0;
    end else begin
      fb_valid <= total_valid;
    end
  end

  // Delay-line hazards
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!write_any || (reading & carrier_mask(cic_carrier)) == '0);
      assert (!(clear_write && clear_active) || (reading & carrier_mask(clear_carrier)) == '0);
      assert (!(write_odd && |reading) || cic_slot == frame_slot);
      assert (!(hold && $past(hold)) || !(even_men || odd_men));
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
