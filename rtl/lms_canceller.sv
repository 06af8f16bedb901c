// Complex LMS canceller, two taps on each LTE flank, used by the carriers in turn.
// For each filterbank output we first sum the four weighted references on one
// complex multiplier to get the error, which is the GSM sample, and then reuse
// the multiplier for the four products e conj(r) that update the weights.
// The update multiplies conj(e) r, so both passes form a times b. Every product
// is formed as two half products, and the sums are resolved over two cycles,
// bits 16:0 first. Weights and the previous flank samples are kept per carrier
// in registers.
module lms_canceller #(
  parameter int CARRIERS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     fb_valid,
  input  logic [2:0]               fb_carrier,
  input  logic                     fb_first,
  input  logic signed [15:0]       fb_y0_i,
  input  logic signed [15:0]       fb_y0_q,
  input  logic signed [15:0]       fb_y1_i,
  input  logic signed [15:0]       fb_y1_q,
  input  logic signed [15:0]       fb_y3_i,
  input  logic signed [15:0]       fb_y3_q,
  input  logic [4*CARRIERS-1:0]    lms_step,
  input  logic [2:0]               weight_carrier,
  input  logic [1:0]               weight_tap,
  output logic [31:0]              weight_data,
  output logic                     lms_valid,
  output logic [2:0]               lms_carrier,
  output logic signed [15:0]       lms_i,
  output logic signed [15:0]       lms_q
);

  localparam logic [4:0] LAST_STEP = 5'd16;

  // Schedule steps
  localparam logic [4:0] ESTIMATE_START = 5'd0;
  localparam logic [4:0] UPDATE_START   = 5'd8;

  // Three words to sum and carry, as {carry, sum}, modulo 2^18
  function automatic logic [35:0] carry_save(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    logic [17:0] sum;
    logic [16:0] carry;
    sum   = a ^ b ^ c;
    carry = (a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]);
    carry_save = {carry, 1'b0, sum};
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      saturate = 16'sd32767;
    end else if (value < -21'sd32768) begin
      saturate = -16'sd32768;
    end else begin
      saturate = 16'(value);
    end
  endfunction

  // Limits of the negated saturate, -32767 .. 32768
  function automatic logic signed [16:0] saturate_negated(input logic signed [20:0] value);
    if (value > 21'sd32768) begin
      saturate_negated = 17'sd32768;
    end else if (value < -21'sd32767) begin
      saturate_negated = -17'sd32767;
    end else begin
      saturate_negated = 17'(value);
    end
  endfunction

  // Sample in hand
  logic               sample_clk;
  logic [2:0]         carrier;
  logic [CARRIERS-1:0] carrier_match;
  logic               first;
  logic [3:0]         step_size;
  logic [15:0]        step_rounding;
  logic signed [15:0] y0_i;
  logic signed [15:0] y0_q;
  logic [31:0]        y1;
  logic [31:0]        y3;
  logic [3:0]         step_selected;

  // Sequencer
  logic               running;
  logic [4:0]         step;
  logic               launch_estimate;
  logic               launch_update;
  logic               launch;
  logic [1:0]         launch_tap;

  // Per-carrier state
  logic [CARRIERS-1:0][31:0]      weight_read;
  logic [CARRIERS-1:0][31:0]      weight_port;
  logic [CARRIERS-1:0][3:0]       weight_hit;
  logic [CARRIERS-1:0][3:0]       weight_clk;
  logic [CARRIERS-1:0][31:0]      history_y1;
  logic [CARRIERS-1:0][31:0]      history_y3;
  logic [CARRIERS-1:0]            history_hit;
  logic [CARRIERS-1:0]            history_clk;
  logic [31:0]                    weight_selected;
  logic [31:0]                    weight_old;
  logic [1:0]                     read_tap;
  logic [31:0]                    history_y1_selected;
  logic [31:0]                    history_y3_selected;
  logic [31:0]                    reference;

  // Multiplier inputs, a bank for each part of the sum
  logic [16:0]           launch_a_re;
  logic [16:0]           launch_a_im;
  logic [1:0][15:0]      launch_b;
  logic [1:0]            operand_clk;
  logic                  operand_valid;
  logic                  operand_update;
  logic [1:0]            operand_tap;
  logic                  operand_accumulate;
  logic [1:0]            operand_negate;
  logic [1:0][16:0]      operand_a_re;
  logic [1:0][16:0]      operand_a_im;
  logic [1:0][1:0][15:0] operand_b;

  // Half products b a_re and b a_im of each part, from bits 16:8 and 7:0 of a
  logic                  product_clk;
  logic                  product_valid;
  logic                  product_update;
  logic [1:0]            product_tap;
  logic                  product_accumulate;
  logic [1:0][1:0][23:0] product_high;
  logic [1:0][1:0][23:0] product_low;

  // Sums, indexed 0 for the real and 1 for the imaginary part
  logic [1:0][3:0][34:0] operand;
  logic [34:0]           rounding;
  logic [1:0][9:0]       completion;
  logic [16:0]           low_start;
  logic [1:0][16:0]      low_base;
  logic [1:0][19:0]      low_total;
  logic [1:0][35:0]      high_first;
  logic [1:0][35:0]      high_second;

  logic                  low_clk;
  logic                  low_valid;
  logic                  low_update;
  logic [1:0]            low_tap;
  logic                  low_accumulate;
  logic [1:0][16:0]      low_sum;
  logic [1:0][2:0]       low_carry;
  logic [1:0][17:0]      low_high_sum;
  logic [1:0][17:0]      low_high_carry;

  logic [17:0]           high_start;
  logic [1:0][17:0]      high_base;
  logic                  sum_clk;
  logic                  sum_valid;
  logic                  sum_update;
  logic [1:0]            sum_tap;
  logic [1:0][17:0]      sum_high;
  logic [1:0][1:0]       sum_low;

  // Error
  logic               error_take;
  logic               error_clk;
  logic signed [20:0] estimate_re;
  logic signed [20:0] estimate_im;
  logic signed [20:0] error_re_wide;
  logic signed [20:0] error_im_wide;
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;
  logic signed [16:0] error_im_negated;

  // Weight update
  logic               weight_fetch;
  logic               shift_clk;
  logic               shift_valid;
  logic [1:0]         shift_tap;
  logic signed [18:0] shift_re;
  logic signed [18:0] shift_im;
  logic [31:0]        shift_weight;
  logic               weight_write;
  logic               history_write;
  logic signed [19:0] weight_sum_re;
  logic signed [19:0] weight_sum_im;
  logic [31:0]        weight_new;

  // Capture
  always_comb begin
    step_selected = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      step_selected = step_selected | ({4{fb_carrier == 3'(c)}} & lms_step[4*c +: 4]);
    end
  end

  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (fb_valid),
    .test_mode (test_mode),
    .gclk      (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier       <= '0;
      carrier_match <= '0;
      first         <= 1'b0;
      step_size     <= '0;
      step_rounding <= '0;
      y0_i          <= '0;
      y0_q          <= '0;
      y1            <= '0;
      y3            <= '0;
    end else begin
      carrier       <= fb_carrier;
      carrier_match <= CARRIERS'(1) << fb_carrier;
      first         <= fb_first;
      step_size     <= step_selected;
      step_rounding <= 16'd1 << step_selected;
      y0_i          <= fb_y0_i;
      y0_q          <= fb_y0_q;
      y1            <= {fb_y1_q, fb_y1_i};
      y3            <= {fb_y3_q, fb_y3_i};
    end
  end

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= '0;
    end else if (fb_valid) begin
      running <= 1'b1;
      step    <= '0;
    end else if (running) begin
      running <= step != LAST_STEP;
      step    <= step + 5'd1;
    end
  end

  assign launch_estimate = running & (step < ESTIMATE_START + 5'd4);
  assign launch_update   = running & (step >= UPDATE_START) & (step < UPDATE_START + 5'd4);
  assign launch          = launch_estimate | launch_update;
  assign launch_tap      = launch_estimate ? step[1:0] : step[1:0] - UPDATE_START[1:0];

  // Weight and history reads
  // The estimate reads a weight at launch and the update reads it a cycle
  // before it writes, which never happen in the same cycle.
  assign read_tap = weight_fetch ? sum_tap : launch_tap;

  always_comb begin
    weight_selected     = '0;
    history_y1_selected = '0;
    history_y3_selected = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      weight_selected     = weight_selected | ({32{carrier_match[c]}} & weight_read[c]);
      history_y1_selected = history_y1_selected | ({32{carrier_match[c]}} & history_y1[c]);
      history_y3_selected = history_y3_selected | ({32{carrier_match[c]}} & history_y3[c]);
    end
  end

  // Weights and history are zero at the carrier's first sample.
  assign weight_old = first ? '0 : weight_selected;

  always_comb begin
    case (launch_tap)
      2'd0:    reference = y1;
      2'd1:    reference = first ? '0 : history_y1_selected;
      2'd2:    reference = y3;
      default: reference = first ? '0 : history_y3_selected;
    endcase
  end

  // Multiplier inputs
  // The update takes the error conjugated, whose imaginary part has 17 bits
  // because -(-32768) must fit. The real part is b_re a_re - b_im a_im and the
  // imaginary part b_im a_re + b_re a_im, which the update negates.
  assign launch_a_re = launch_update ? 17'(error_re) : 17'(signed'(weight_old[15:0]));
  assign launch_a_im = launch_update ? error_im_negated : 17'(signed'(weight_old[31:16]));
  assign launch_b[0] = reference[15:0];
  assign launch_b[1] = reference[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= launch;
    end
  end

  // Each part has its own copy of the operands behind its own clock gate,
  // which halves the fanout of an operand bit. The separate gates also keep
  // synthesis from merging the copies.
  for (genvar part = 0; part < 2; part++) begin : g_operand
    logic             negate;
    logic [16:0]      a_re;
    logic [16:0]      a_im;
    logic [1:0][15:0] b;

    clock_gate u_operand_gate (
      .clk       (clk),
      .enable    (launch),
      .test_mode (test_mode),
      .gclk      (operand_clk[part])
    );

    always_ff @(posedge operand_clk[part] or negedge rst_n) begin
      if (!rst_n) begin
        negate <= 1'b0;
        a_re   <= '0;
        a_im   <= '0;
        b      <= '0;
      end else begin
        negate <= (part == 1) & launch_update;
        a_re   <= launch_a_re;
        a_im   <= launch_a_im;
        b[0]   <= launch_b[part];
        b[1]   <= launch_b[1 - part];
      end
    end

    assign operand_negate[part] = negate;
    assign operand_a_re[part]   = a_re;
    assign operand_a_im[part]   = a_im;
    assign operand_b[part]      = b;
  end

  always_ff @(posedge operand_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      operand_update     <= 1'b0;
      operand_tap        <= '0;
      operand_accumulate <= 1'b0;
    end else begin
      operand_update     <= launch_update;
      operand_tap        <= launch_tap;
      operand_accumulate <= launch_estimate & (launch_tap != 2'd0);
    end
  end

  // Half products
  // A half product that the sum subtracts is stored inverted.
  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .test_mode (test_mode),
    .gclk      (product_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_update     <= 1'b0;
      product_tap        <= '0;
      product_accumulate <= 1'b0;
      product_high       <= '0;
      product_low        <= '0;
    end else begin
      product_update     <= operand_update;
      product_tap        <= operand_tap;
      product_accumulate <= operand_accumulate;
      for (int part = 0; part < 2; part++) begin
        product_high[part][0] <= {24{operand_negate[part]}} ^ 24'(signed'(operand_b[part][0]) * signed'(operand_a_re[part][16:8]));
        product_low[part][0]  <= {24{operand_negate[part]}} ^ 24'(signed'(operand_b[part][0]) * signed'({1'b0, operand_a_re[part][7:0]}));
        product_high[part][1] <= {24{operand_negate[part] | (part == 0)}} ^ 24'(signed'(operand_b[part][1]) * signed'(operand_a_im[part][16:8]));
        product_low[part][1]  <= {24{operand_negate[part] | (part == 0)}} ^ 24'(signed'(operand_b[part][1]) * signed'({1'b0, operand_a_im[part][7:0]}));
      end
    end
  end

  // Sum operands
  // An inverted pair of half products is completed by adding 257, which is
  // 255 for the low byte of the shifted high half and 1 for each half.
  for (genvar part = 0; part < 2; part++) begin : g_operand_sum
    assign operand[part][0] = 35'(signed'(product_high[part][0])) << 8;
    assign operand[part][1] = 35'(signed'(product_low[part][0]));
    assign operand[part][2] = 35'(signed'(product_high[part][1])) << 8;
    assign operand[part][3] = 35'(signed'(product_low[part][1]));
  end

  assign completion[0] = 10'd257;
  assign completion[1] = product_update ? 10'd514 : 10'd0;

  // The estimate starts from the rounding constant of its shift by 15 and
  // accumulates the four taps. Each update term starts from the rounding
  // constant of its shift by 16 + LMS_STEP.
  assign rounding  = {4'd0, step_rounding, 15'd0};
  assign low_start = product_update ? rounding[16:0] : 17'd16384;

  for (genvar part = 0; part < 2; part++) begin : g_low
    assign low_base[part] = product_accumulate ? low_sum[part] : low_start;

    assign low_total[part] = {3'd0, low_base[part]} + {3'd0, operand[part][0][16:0]} + {3'd0, operand[part][1][16:0]}
                           + {3'd0, operand[part][2][16:0]} + {3'd0, operand[part][3][16:0]}
                           + {10'd0, completion[part]};
    assign high_first[part]  = carry_save(operand[part][0][34:17], operand[part][1][34:17], operand[part][2][34:17]);
    assign high_second[part] = carry_save(high_first[part][17:0], high_first[part][35:18], operand[part][3][34:17]);
  end

  // Sums, bits 16:0
  clock_gate u_low_gate (
    .clk       (clk),
    .enable    (product_valid),
    .test_mode (test_mode),
    .gclk      (low_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= product_valid;
    end
  end

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_update     <= 1'b0;
      low_tap        <= '0;
      low_accumulate <= 1'b0;
      low_sum        <= '0;
      low_carry      <= '0;
      low_high_sum   <= '0;
      low_high_carry <= '0;
    end else begin
      low_update     <= product_update;
      low_tap        <= product_tap;
      low_accumulate <= product_accumulate;
      for (int part = 0; part < 2; part++) begin
        low_sum[part]        <= low_total[part][16:0];
        low_carry[part]      <= low_total[part][19:17];
        low_high_sum[part]   <= high_second[part][17:0];
        low_high_carry[part] <= high_second[part][35:18];
      end
    end
  end

  // Sums, bits 34:17
  // Bits 16:15 of the sum move along, because the low part goes on with the
  // next tap.
  assign high_start = low_update ? rounding[34:17] : '0;

  for (genvar part = 0; part < 2; part++) begin : g_high
    assign high_base[part] = low_accumulate ? sum_high[part] : high_start;
  end

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (low_valid),
    .test_mode (test_mode),
    .gclk      (sum_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= low_valid;
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_update <= 1'b0;
      sum_tap    <= '0;
      sum_high   <= '0;
      sum_low    <= '0;
    end else begin
      sum_update <= low_update;
      sum_tap    <= low_tap;
      for (int part = 0; part < 2; part++) begin
        sum_high[part] <= high_base[part] + low_high_sum[part] + low_high_carry[part] + {15'd0, low_carry[part]};
        sum_low[part]  <= low_sum[part][16:15];
      end
    end
  end

  // Error, which is also the output sample
  assign error_take    = sum_valid & !sum_update & (sum_tap == 2'd3);
  assign estimate_re   = 21'(signed'({sum_high[0], sum_low[0]}));
  assign estimate_im   = 21'(signed'({sum_high[1], sum_low[1]}));
  assign error_re_wide = 21'(y0_i) - estimate_re;
  assign error_im_wide = 21'(y0_q) - estimate_im;

  clock_gate u_error_gate (
    .clk       (clk),
    .enable    (error_take),
    .test_mode (test_mode),
    .gclk      (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_re         <= '0;
      error_im         <= '0;
      error_im_negated <= '0;
    end else begin
      error_re         <= saturate(error_re_wide);
      error_im         <= saturate(error_im_wide);
      error_im_negated <= saturate_negated(estimate_im - 21'(y0_q));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_valid <= 1'b0;
    end else begin
      lms_valid <= error_take;
    end
  end

  assign lms_carrier = carrier;
  assign lms_i       = error_re;
  assign lms_q       = error_im;

  // Weight update, shift and old weight
  assign weight_fetch = sum_valid & sum_update;

  clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (weight_fetch),
    .test_mode (test_mode),
    .gclk      (shift_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= weight_fetch;
    end
  end

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_tap    <= '0;
      shift_re     <= '0;
      shift_im     <= '0;
      shift_weight <= '0;
    end else begin
      shift_tap    <= sum_tap;
      shift_re     <= signed'({sum_high[0], sum_low[0][1]}) >>> step_size;
      shift_im     <= signed'({sum_high[1], sum_low[1][1]}) >>> step_size;
      shift_weight <= weight_old;
    end
  end

  // Weight update, add and saturate
  assign weight_write  = shift_valid;
  assign history_write = weight_write & (shift_tap == 2'd3);
  assign weight_sum_re = 20'(signed'(shift_weight[15:0])) + 20'(shift_re);
  assign weight_sum_im = 20'(signed'(shift_weight[31:16])) + 20'(shift_im);
  assign weight_new    = {saturate(21'(weight_sum_im)), saturate(21'(weight_sum_re))};

  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    logic [3:0][31:0] taps;
    logic [31:0]      reference_y1;
    logic [31:0]      reference_y3;

    for (genvar j = 0; j < 4; j++) begin : g_tap
      logic [31:0] value;

      assign weight_hit[c][j] = weight_write & carrier_match[c] & (shift_tap == 2'(j));

      clock_gate u_weight_gate (
        .clk       (clk),
        .enable    (weight_hit[c][j]),
        .test_mode (test_mode),
        .gclk      (weight_clk[c][j])
      );

      always_ff @(posedge weight_clk[c][j] or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= weight_new;
        end
      end

      assign taps[j] = value;
    end

    assign weight_read[c] = taps[read_tap];
    assign weight_port[c] = taps[weight_tap];

    assign history_hit[c] = history_write & carrier_match[c];

    clock_gate u_history_gate (
      .clk       (clk),
      .enable    (history_hit[c]),
      .test_mode (test_mode),
      .gclk      (history_clk[c])
    );

    always_ff @(posedge history_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        reference_y1 <= '0;
        reference_y3 <= '0;
      end else begin
        reference_y1 <= y1;
        reference_y3 <= y3;
      end
    end

    assign history_y1[c] = reference_y1;
    assign history_y3[c] = reference_y3;
  end

  // Weight read port
  always_comb begin
    weight_data = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      weight_data = weight_data | ({32{weight_carrier == 3'(c)}} & weight_port[c]);
    end
  end

  // One output at a time
  // Checked at the falling edge, by which a reset applied from a random
  // start has reached rst_n, so the state is never judged before it.
  // verilator lint_off SYNCASYNCNET
  always @(negedge clk) begin
    if (rst_n) begin
      assert (!(fb_valid & running & (step != LAST_STEP)));
    end
  end

endmodule
