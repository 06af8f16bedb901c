// LTE interleave. The partitions' grid outputs reach the LTE output register
// through two register stages of our own, one beside each partition and one
// halfway to the centre, so every antenna takes exactly three cycles. Antenna 0
// sets the framing: we count its beats into PRBs, load the committed mask on
// the first beat of a symbol and drop the beats of blanked PRBs.
module lte_interleave (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [3:0][31:0] grid_data,
  input  logic [3:0]       grid_valid,
  input  logic [3:0]       grid_first,
  input  logic [3:0]       grid_last,
  input  logic [49:0]      committed_mask,
  input  logic             bist_hold,
  output logic [49:0]      active_mask,
  output logic             misaligned,
  output logic [127:0]     lte_tdata,
  output logic             lte_tvalid,
  output logic             lte_tuser,
  output logic             lte_tlast
);

  logic [3:0]       near_valid;
  logic [3:0]       near_first;
  logic [3:0]       near_last;
  logic [3:0][31:0] middle_data;
  logic [3:0]       middle_valid;
  logic [3:0]       middle_first;
  logic [3:0]       middle_last;

  // Stages 1 and 2, one lane per antenna
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        near_clk;
    logic        middle_clk;
    logic [31:0] near_word;
    logic [31:0] middle_word;

    clock_gate u_near_gate (
      .clk       (clk),
      .enable    (grid_valid[lane]),
      .test_mode (test_mode),
      .gclk      (near_clk)
    );

    clock_gate u_middle_gate (
      .clk       (clk),
      .enable    (near_valid[lane]),
      .test_mode (test_mode),
      .gclk      (middle_clk)
    );

    always_ff @(posedge near_clk or negedge rst_n) begin
      if (!rst_n) begin
        near_word <= '0;
      end else begin
        near_word <= grid_data[lane];
      end
    end

    always_ff @(posedge middle_clk or negedge rst_n) begin
      if (!rst_n) begin
        middle_word <= '0;
      end else begin
        middle_word <= near_word;
      end
    end

    assign middle_data[lane] = middle_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid   <= '0;
      near_first   <= '0;
      near_last    <= '0;
      middle_valid <= '0;
      middle_first <= '0;
      middle_last  <= '0;
    end else begin
      near_valid   <= grid_valid;
      near_first   <= grid_first;
      near_last    <= grid_last;
      middle_valid <= near_valid;
      middle_first <= near_first;
      middle_last  <= near_last;
    end
  end

  // Alignment check
  logic [2:0] reference_flags;
  logic       flags_differ;

  assign reference_flags = {middle_valid[0], middle_first[0], middle_last[0]};

  always_comb begin
    flags_differ = 1'b0;
    for (int lane = 1; lane < 4; lane++) begin
      if ({middle_valid[lane], middle_first[lane], middle_last[lane]} != reference_flags) begin
        flags_differ = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      misaligned <= 1'b0;
    end else begin
      misaligned <= flags_differ;
    end
  end

  // Position of the beat in its symbol
  logic       beat;
  logic       first_beat;
  logic       in_symbol;
  logic       symbol_started;
  logic [3:0] position_in_prb;
  logic [5:0] prb;
  logic [5:0] last_open_prb;
  logic [3:0] current_position;
  logic [5:0] current_prb;
  logic       counted;
  logic       prb_end;
  logic       symbol_end;

  assign beat             = middle_valid[0];
  assign first_beat       = beat & middle_first[0];
  assign current_position = first_beat ? 4'd0 : position_in_prb;
  assign current_prb      = first_beat ? 6'd0 : prb;
  assign counted          = beat & (middle_first[0] | in_symbol);
  assign prb_end          = current_position == 4'd11;
  assign symbol_end       = prb_end & (current_prb == 6'd49);

  // Blanking and markers
  logic [63:0] padded_mask;
  logic        blanked;
  logic        leave;
  logic        first_out;
  logic        last_out;

  assign padded_mask = {14'h3fff, active_mask};
  assign blanked     = first_beat ? committed_mask[0] : padded_mask[current_prb];
  assign leave       = counted & ~blanked & ~bist_hold;
  assign first_out   = leave & (first_beat | ~symbol_started);
  assign last_out    = leave & prb_end & (current_prb == last_open_prb);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_in_prb <= '0;
      prb             <= '0;
      in_symbol       <= 1'b0;
      symbol_started  <= 1'b0;
    end else if (counted) begin
      position_in_prb <= prb_end ? 4'd0 : current_position + 4'd1;
      prb             <= prb_end ? current_prb + 6'd1 : current_prb;
      in_symbol       <= ~symbol_end;
      symbol_started  <= (symbol_started & ~first_beat) | leave;
    end
  end

  // Mask in use, loaded on the first beat
  logic [5:0] committed_last_prb;
  logic       mask_clk;

  always_comb begin
    committed_last_prb = '0;
    for (int index = 0; index < 50; index++) begin
      if (!committed_mask[index]) begin
        committed_last_prb = 6'(index);
      end
    end
  end

  clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (first_beat),
    .test_mode (test_mode),
    .gclk      (mask_clk)
  );

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_mask   <= '0;
      last_open_prb <= '0;
    end else begin
      active_mask   <= committed_mask;
      last_open_prb <= committed_last_prb;
    end
  end

  // Stage 3, the LTE output register
  logic [127:0] lanes;
  logic         output_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_output_lane
    assign lanes[32 * lane +: 32] = middle_valid[lane] ? middle_data[lane] : 32'd0;
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (leave),
    .test_mode (test_mode),
    .gclk      (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      lte_tdata <= '0;
    end else begin
      lte_tdata <= lanes;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lte_tvalid <= 1'b0;
      lte_tuser  <= 1'b0;
      lte_tlast  <= 1'b0;
    end else begin
      lte_tvalid <= leave;
      lte_tuser  <= first_out;
      lte_tlast  <= last_out;
    end
  end

  // Grid latency
  for (genvar lane = 0; lane < 4; lane++) begin : g_latency
    assert property (@(posedge clk)
      !lte_tvalid || lte_tdata[32 * lane +: 32] ==
        ($past(grid_valid[lane], 3) ? $past(grid_data[lane], 3) : 32'd0));
  end

  assert property (@(posedge clk)
    !lte_tvalid || $past(grid_valid[0], 3));

endmodule
