// Complex LMS canceller, two taps on each LTE flank, used by the carriers in turn.
// For each filterbank output we first sum the four weighted references on one
// complex multiplier to get the error, which is the GSM sample, and then reuse
// the multiplier for the four products e conj(r) that update the weights.
// Weights and the previous flank samples are kept per carrier in registers.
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

  localparam logic [3:0] LAST_STEP = 4'd13;

  // Schedule steps
  localparam logic [3:0] ESTIMATE_START = 4'd0;
  localparam logic [3:0] UPDATE_START   = 4'd7;

  // Sample in hand
  logic               sample_clk;
  logic [2:0]         carrier;
  logic               first;
  logic [3:0]         step_size;
  logic signed [15:0] y0_i;
  logic signed [15:0] y0_q;
  logic [31:0]        y1;
  logic [31:0]        y3;
  logic [3:0]         step_selected;

  // Sequencer
  logic               running;
  logic [3:0]         step;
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

  // Multiplier inputs
  logic               operand_clk;
  logic               operand_valid;
  logic               operand_update;
  logic [1:0]         operand_tap;
  logic signed [15:0] operand_a_re;
  logic signed [15:0] operand_a_im;
  logic signed [15:0] operand_b_re;
  logic signed [15:0] operand_b_im;

  // Products
  logic               product_clk;
  logic               product_valid;
  logic               product_update;
  logic [1:0]         product_tap;
  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ri;
  logic signed [31:0] product_ir;

  // Sums
  logic               sum_clk;
  logic               sum_valid;
  logic               sum_update;
  logic [1:0]         sum_tap;
  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;
  logic signed [34:0] base_re;
  logic signed [34:0] base_im;
  logic signed [34:0] rounding;
  logic signed [34:0] term_ii;
  logic signed [34:0] term_ri;

  // Error
  logic               error_take;
  logic               error_clk;
  logic signed [20:0] error_re_wide;
  logic signed [20:0] error_im_wide;
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;

  // Weight update
  logic               weight_write;
  logic               history_write;
  logic signed [18:0] shifted_re;
  logic signed [18:0] shifted_im;
  logic signed [19:0] weight_sum_re;
  logic signed [19:0] weight_sum_im;
  logic [31:0]        weight_new;

  function automatic logic signed [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      saturate = 16'sd32767;
    end else if (value < -21'sd32768) begin
      saturate = -16'sd32768;
    end else begin
      saturate = 16'(value);
    end
  endfunction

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
      carrier   <= '0;
      first     <= 1'b0;
      step_size <= '0;
      y0_i      <= '0;
      y0_q      <= '0;
      y1        <= '0;
      y3        <= '0;
    end else begin
      carrier   <= fb_carrier;
      first     <= fb_first;
      step_size <= step_selected;
      y0_i      <= fb_y0_i;
      y0_q      <= fb_y0_q;
      y1        <= {fb_y1_q, fb_y1_i};
      y3        <= {fb_y3_q, fb_y3_i};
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
      step    <= step + 4'd1;
    end
  end

  assign launch_estimate = running & (step < ESTIMATE_START + 4'd4);
  assign launch_update   = running & (step >= UPDATE_START) & (step < UPDATE_START + 4'd4);
  assign launch          = launch_estimate | launch_update;
  assign launch_tap      = launch_estimate ? step[1:0] : step[1:0] - UPDATE_START[1:0];

  // Weight and history reads
  // The estimate reads a weight at launch and the update reads it back when
  // it writes, which never happen in the same cycle.
  assign read_tap = weight_write ? sum_tap : launch_tap;

  always_comb begin
    weight_selected     = '0;
    history_y1_selected = '0;
    history_y3_selected = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      weight_selected     = weight_selected | ({32{carrier == 3'(c)}} & weight_read[c]);
      history_y1_selected = history_y1_selected | ({32{carrier == 3'(c)}} & history_y1[c]);
      history_y3_selected = history_y3_selected | ({32{carrier == 3'(c)}} & history_y3[c]);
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
  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (launch),
    .test_mode (test_mode),
    .gclk      (operand_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= launch;
    end
  end

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_update <= 1'b0;
      operand_tap    <= '0;
      operand_a_re   <= '0;
      operand_a_im   <= '0;
      operand_b_re   <= '0;
      operand_b_im   <= '0;
    end else begin
      operand_update <= launch_update;
      operand_tap    <= launch_tap;
      operand_a_re   <= launch_update ? error_re : weight_old[15:0];
      operand_a_im   <= launch_update ? error_im : weight_old[31:16];
      operand_b_re   <= reference[15:0];
      operand_b_im   <= reference[31:16];
    end
  end

  // Products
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
      product_update <= 1'b0;
      product_tap    <= '0;
      product_rr     <= '0;
      product_ii     <= '0;
      product_ri     <= '0;
      product_ir     <= '0;
    end else begin
      product_update <= operand_update;
      product_tap    <= operand_tap;
      product_rr     <= operand_a_re * operand_b_re;
      product_ii     <= operand_a_im * operand_b_im;
      product_ri     <= operand_a_re * operand_b_im;
      product_ir     <= operand_a_im * operand_b_re;
    end
  end

  // Sums
  // The estimate starts from the rounding constant of its shift by 15, and
  // each update term starts from the rounding constant of its shift by
  // 16 + LMS_STEP.
  assign rounding = 35'sd1 <<< (5'd15 + {1'b0, step_size});
  assign base_re  = product_update ? rounding : ((product_tap == 2'd0) ? 35'sd16384 : sum_re);
  assign base_im  = product_update ? rounding : ((product_tap == 2'd0) ? 35'sd16384 : sum_im);
  assign term_ii  = product_update ? 35'(product_ii) : -35'(product_ii);
  assign term_ri  = product_update ? -35'(product_ri) : 35'(product_ri);

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_valid),
    .test_mode (test_mode),
    .gclk      (sum_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_update <= 1'b0;
      sum_tap    <= '0;
      sum_re     <= '0;
      sum_im     <= '0;
    end else begin
      sum_update <= product_update;
      sum_tap    <= product_tap;
      sum_re     <= base_re + 35'(product_rr) + term_ii;
      sum_im     <= base_im + 35'(product_ir) + term_ri;
    end
  end

  // Error, which is also the output sample
  assign error_take    = sum_valid & !sum_update & (sum_tap == 2'd3);
  assign error_re_wide = 21'(y0_i) - 21'(sum_re >>> 15);
  assign error_im_wide = 21'(y0_q) - 21'(sum_im >>> 15);

  clock_gate u_error_gate (
    .clk       (clk),
    .enable    (error_take),
    .test_mode (test_mode),
    .gclk      (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_re <= '0;
      error_im <= '0;
    end else begin
      error_re <= saturate(error_re_wide);
      error_im <= saturate(error_im_wide);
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

  // Weight update
  assign weight_write  = sum_valid & sum_update;
  assign history_write = weight_write & (sum_tap == 2'd3);
  assign shifted_re    = signed'(sum_re[34:16]) >>> step_size;
  assign shifted_im    = signed'(sum_im[34:16]) >>> step_size;
  assign weight_sum_re = 20'(signed'(weight_old[15:0])) + 20'(shifted_re);
  assign weight_sum_im = 20'(signed'(weight_old[31:16])) + 20'(shifted_im);
  assign weight_new    = {saturate(21'(weight_sum_im)), saturate(21'(weight_sum_re))};

  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    logic [3:0][31:0] taps;
    logic [31:0]      reference_y1;
    logic [31:0]      reference_y3;

    for (genvar j = 0; j < 4; j++) begin : g_tap
      logic [31:0] value;

      assign weight_hit[c][j] = weight_write & (carrier == 3'(c)) & (sum_tap == 2'(j));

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

    assign history_hit[c] = history_write & (carrier == 3'(c));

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
  always @(posedge clk) begin
    assert (!(fb_valid & running & (step != LAST_STEP)));
  end

endmodule
