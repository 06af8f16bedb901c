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

  // BIST hold, registered here
  // The hold net spans the partition, so we keep it off the SRAM control paths. Accesses still stop
  // within two cycles of hold.
  logic local_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_hold <= 1'b0;
    end else begin
      local_hold <= hold;
    end
  end

  // Delay-line writes from the CIC
  logic        write_even;
  logic        write_odd;
  logic        write_any;
  logic [5:0]  write_addr;
  logic [31:0] held_even;
  logic [31:0] held_odd;
  logic [31:0] pair_even [CARRIERS];
  logic [31:0] pair_odd [CARRIERS];

  assign write_even = cic_valid && cic_index == 2'd2 && !local_hold;
  assign write_odd = cic_valid && cic_index == 2'd3 && !local_hold;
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

  // A new carrier waits out the read gap, which gives the branch sums their clear cycle.
  assign engine_pick = !engine_busy && |pending && !read_gap && !local_hold;
  assign engine_read = engine_busy && !read_gap && !write_any && !local_hold;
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
  logic                clear_slot;
  logic                clear_write;
  logic                clear_end;
  logic [CARRIERS-1:0] clear_done_next;
  logic [5:0]          clear_addr;

  // A carrier whose last frame the engine has still to read is cleared afterwards, so that output stays intact.
  assign clear_candidates = clear_req & ~clear_finished & ~reading;
  assign clear_abort = clear_active && !(|(clear_req & carrier_mask(clear_carrier)));
  assign clear_pick = !clear_all && !clear_active && |clear_candidates && !local_hold;
  assign clear_slot = !write_any && !engine_read && !local_hold;
  assign clear_write = (clear_all || (clear_active && !clear_abort)) && clear_slot;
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
      end

      // No carrier clear runs during the reset-time clear, so its end needs no pick or abort.
      if (clear_all && clear_slot && clear_count == 6'd63) begin
        clear_all <= 1'b0;
        fb_ready <= 1'b1;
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

  // Multiplier operands: odd word for branches 0 and 2, then even word for branches 1 and 3
  logic                factor_load;
  logic [63:0]         factor_word;
  logic [3:0]          factor_q_next;
  logic                factor_valid;
  logic                factor_second;
  logic                factor_start;
  logic                factor_end;
  logic [2:0]          factor_carrier;
  logic                factor_first;

  assign factor_load = word_valid || second_valid;
  assign factor_word = word_valid ? odd_word : even_word;
  assign factor_q_next = word_valid ? word_q : second_q;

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
  // The coefficient is split into an unsigned lower and a signed upper seven bits, and each half
  // is multiplied by its own copy of the factor, in its own operand bank. Every operand bit then
  // drives one array only. The two partial products are added in two steps: bits 15:0 first, and
  // bits 29:16 one cycle later with the carry.
  logic        partial_gclk;
  logic        product_gclk;
  logic        late_gclk;
  logic [15:0] product_low [4];
  logic [13:0] product_high [4];

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (factor_valid),
    .test_mode (test_mode),
    .gclk      (partial_gclk)
  );

  for (genvar m = 0; m < 4; m++) begin : g_multiplier
    // Multipliers 0 and 1 take branch a (bits 63:32), 2 and 3 branch b (bits 31:0), each I then Q.
    localparam int OFFSET = 32 * (1 - m / 2) + 16 * (m % 2);

    logic               low_operand_gclk;
    logic               high_operand_gclk;
    logic signed [13:0] coefficient;
    logic signed [15:0] low_factor;
    logic [6:0]         low_coefficient;
    logic signed [15:0] high_factor;
    logic signed [6:0]  high_coefficient;
    logic signed [22:0] partial_low;
    logic signed [22:0] partial_high;
    logic [15:0]        low;
    logic               carry;
    logic [6:0]         partial_low_top;
    logic [13:0]        partial_high_top;
    logic [13:0]        high;

    assign coefficient = filter_tap({factor_q_next, 1'(m / 2), second_valid});

    clock_gate u_low_operand_gate (
      .clk       (clk),
      .enable    (factor_load),
      .test_mode (test_mode),
      .gclk      (low_operand_gclk)
    );

    clock_gate u_high_operand_gate (
      .clk       (clk),
      .enable    (factor_load),
      .test_mode (test_mode),
      .gclk      (high_operand_gclk)
    );

    always_ff @(posedge low_operand_gclk or negedge rst_n) begin
      if (!rst_n) begin
        low_factor <= '0;
        low_coefficient <= '0;
      end else begin
        low_factor <= factor_word[OFFSET +: 16];
        low_coefficient <= coefficient[6:0];
      end
    end

    always_ff @(posedge high_operand_gclk or negedge rst_n) begin
      if (!rst_n) begin
        high_factor <= '0;
        high_coefficient <= '0;
      end else begin
        high_factor <= factor_word[OFFSET +: 16];
        high_coefficient <= coefficient[13:7];
      end
    end

    always_ff @(posedge partial_gclk or negedge rst_n) begin
      if (!rst_n) begin
        partial_low <= '0;
        partial_high <= '0;
      end else begin
        partial_low <= low_factor * $signed({1'b0, low_coefficient});
        partial_high <= high_factor * high_coefficient;
      end
    end

    // partial_low + partial_high * 128
    always_ff @(posedge product_gclk or negedge rst_n) begin
      if (!rst_n) begin
        low <= '0;
        carry <= 1'b0;
        partial_low_top <= '0;
        partial_high_top <= '0;
      end else begin
        {carry, low[15:7]} <= 10'(partial_low[15:7]) + 10'(partial_high[8:0]);
        low[6:0] <= partial_low[6:0];
        partial_low_top <= partial_low[22:16];
        partial_high_top <= partial_high[22:9];
      end
    end

    always_ff @(posedge late_gclk or negedge rst_n) begin
      if (!rst_n) begin
        high <= '0;
      end else begin
        high <= 14'(signed'(partial_low_top)) + partial_high_top + 14'(carry);
      end
    end

    assign product_low[m] = low;
    assign product_high[m] = high;
  end

  // Branch sums, low half then high half
  // Bits 15:0 of each 31-bit sum are added when the low product halves arrive and bits 30:16 one
  // cycle later, with the high halves and the carry, so no add is wider than 16 bits. The rounding
  // constant of the output shift enters through v0, which has a plus sign in every band.
  // A sum is cleared in the idle cycle before its carrier's first product, which keeps the clear out
  // of the adder path. The engine leaves that cycle between carriers, so the previous sums stay until
  // the transform has taken them.
  logic       partial_valid;
  logic       partial_second;
  logic       partial_end;
  logic [2:0] partial_carrier;
  logic       partial_first;
  logic       outer_clear;
  logic       inner_clear;
  logic       product_valid;
  logic       product_second;
  logic       product_end;
  logic [2:0] product_carrier;
  logic       product_first;
  logic       late_valid;
  logic       late_second;
  logic       late_end;
  logic [2:0] late_carrier;
  logic       late_first;
  logic       high_outer_clear;
  logic       high_inner_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_second <= 1'b0;
      partial_end <= 1'b0;
      partial_carrier <= '0;
      partial_first <= 1'b0;
      outer_clear <= 1'b0;
      inner_clear <= 1'b0;
      product_valid <= 1'b0;
      product_second <= 1'b0;
      product_end <= 1'b0;
      product_carrier <= '0;
      product_first <= 1'b0;
      late_valid <= 1'b0;
      late_second <= 1'b0;
      late_end <= 1'b0;
      late_carrier <= '0;
      late_first <= 1'b0;
      high_outer_clear <= 1'b0;
      high_inner_clear <= 1'b0;
    end else begin
      partial_valid <= factor_valid;
      partial_second <= factor_second;
      partial_end <= factor_end;
      partial_carrier <= factor_carrier;
      partial_first <= factor_first;
      outer_clear <= factor_valid && factor_start && !factor_second;
      inner_clear <= factor_valid && factor_start && factor_second;
      product_valid <= partial_valid;
      product_second <= partial_second;
      product_end <= partial_end;
      product_carrier <= partial_carrier;
      product_first <= partial_first;
      late_valid <= product_valid;
      late_second <= product_second;
      late_end <= product_end;
      late_carrier <= product_carrier;
      late_first <= product_first;
      high_outer_clear <= outer_clear;
      high_inner_clear <= inner_clear;
    end
  end

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (partial_valid),
    .test_mode (test_mode),
    .gclk      (product_gclk)
  );

  clock_gate u_late_gate (
    .clk       (clk),
    .enable    (product_valid),
    .test_mode (test_mode),
    .gclk      (late_gclk)
  );

  logic outer_low_gclk;
  logic outer_high_gclk;
  logic inner_low_gclk;
  logic inner_high_gclk;

  clock_gate u_outer_low_gate (
    .clk       (clk),
    .enable    ((product_valid && !product_second) || outer_clear),
    .test_mode (test_mode),
    .gclk      (outer_low_gclk)
  );

  clock_gate u_outer_high_gate (
    .clk       (clk),
    .enable    ((late_valid && !late_second) || high_outer_clear),
    .test_mode (test_mode),
    .gclk      (outer_high_gclk)
  );

  clock_gate u_inner_low_gate (
    .clk       (clk),
    .enable    ((product_valid && product_second) || inner_clear),
    .test_mode (test_mode),
    .gclk      (inner_low_gclk)
  );

  clock_gate u_inner_high_gate (
    .clk       (clk),
    .enable    ((late_valid && late_second) || high_inner_clear),
    .test_mode (test_mode),
    .gclk      (inner_high_gclk)
  );

  // Sums in order sum02, difference02, sum13, difference13, each I then Q
  logic [15:0] sum_low [8];
  logic [14:0] sum_high [8];

  for (genvar s = 0; s < 8; s++) begin : g_sum
    localparam int PART = s % 2;
    localparam logic SUBTRACT = (s / 2) % 2 == 1;
    localparam logic OUTER = s < 4;
    localparam logic [15:0] ROUNDING = OUTER ? 16'h4000 : 16'h0000;

    logic        low_gclk;
    logic        high_gclk;
    logic        low_clear;
    logic        high_clear;
    logic [15:0] low;
    logic [1:0]  carry;
    logic [14:0] high;
    logic [15:0] low_addend;
    logic [17:0] low_total;
    logic [14:0] high_first;
    logic [14:0] high_second;

    assign low_gclk = OUTER ? outer_low_gclk : inner_low_gclk;
    assign high_gclk = OUTER ? outer_high_gclk : inner_high_gclk;
    assign low_clear = OUTER ? outer_clear : inner_clear;
    assign high_clear = OUTER ? high_outer_clear : high_inner_clear;

    // Subtraction as the inverse plus one, the one entering the low half
    assign low_addend = SUBTRACT ? ~product_low[2 + PART] : product_low[2 + PART];
    assign low_total = 18'(low) + 18'(product_low[PART]) + 18'(low_addend) + 18'(SUBTRACT);
    assign high_first = {product_high[PART][13], product_high[PART]};
    assign high_second = SUBTRACT ? ~{product_high[2 + PART][13], product_high[2 + PART]}
                                  : {product_high[2 + PART][13], product_high[2 + PART]};

    always_ff @(posedge low_gclk or negedge rst_n) begin
      if (!rst_n) begin
        low <= '0;
        carry <= '0;
      end else begin
        low <= low_clear ? ROUNDING : low_total[15:0];
        carry <= low_total[17:16];
      end
    end

    always_ff @(posedge high_gclk or negedge rst_n) begin
      if (!rst_n) begin
        high <= '0;
      end else begin
        high <= high_clear ? '0 : high + high_first + high_second + 15'(carry);
      end
    end

    assign sum_low[s] = low;
    assign sum_high[s] = high;
  end

  // Four-point transform, low half then high half
  // y0 = (v0 + v2) + (v1 + v3), y1 = (v0 - v2) - j (v1 - v3), y3 = (v0 - v2) + j (v1 - v3), and each
  // output is bits 30:15 of its sum. The low half keeps bit 15 and the carry.
  localparam int TRANSFORM_OUTER [6] = '{0, 1, 2, 3, 2, 3};
  localparam int TRANSFORM_INNER [6] = '{4, 5, 7, 6, 7, 6};
  localparam logic TRANSFORM_SUBTRACT [6] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1};

  logic               transform_gclk;
  logic               output_gclk;
  logic               transform_valid;
  logic [2:0]         transform_carrier;
  logic               transform_first;
  logic signed [15:0] output_value [6];

  clock_gate u_transform_gate (
    .clk       (clk),
    .enable    (late_valid && late_second && late_end),
    .test_mode (test_mode),
    .gclk      (transform_gclk)
  );

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (transform_valid),
    .test_mode (test_mode),
    .gclk      (output_gclk)
  );

  for (genvar y = 0; y < 6; y++) begin : g_transform
    localparam int OUTER_SUM = TRANSFORM_OUTER[y];
    localparam int INNER_SUM = TRANSFORM_INNER[y];
    localparam logic SUBTRACT = TRANSFORM_SUBTRACT[y];

    logic [15:0] low_addend;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] low_total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        low_bit;
    logic        carry;
    logic [14:0] high_addend;

    assign low_addend = SUBTRACT ? ~sum_low[INNER_SUM] : sum_low[INNER_SUM];
    assign low_total = 17'(sum_low[OUTER_SUM]) + 17'(low_addend) + 17'(SUBTRACT);
    assign high_addend = SUBTRACT ? ~sum_high[INNER_SUM] : sum_high[INNER_SUM];

    always_ff @(posedge transform_gclk or negedge rst_n) begin
      if (!rst_n) begin
        low_bit <= 1'b0;
        carry <= 1'b0;
      end else begin
        low_bit <= low_total[15];
        carry <= low_total[16];
      end
    end

    always_ff @(posedge output_gclk or negedge rst_n) begin
      if (!rst_n) begin
        output_value[y] <= '0;
      end else begin
        output_value[y] <= {sum_high[OUTER_SUM] + high_addend + 15'(carry), low_bit};
      end
    end
  end

  assign fb_y0_i = output_value[0];
  assign fb_y0_q = output_value[1];
  assign fb_y1_i = output_value[2];
  assign fb_y1_q = output_value[3];
  assign fb_y3_i = output_value[4];
  assign fb_y3_q = output_value[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transform_valid <= 1'b0;
      fb_valid <= 1'b0;
    end else begin
      transform_valid <= late_valid && late_second && late_end;
      fb_valid <= transform_valid;
    end
  end

  always_ff @(posedge transform_gclk or negedge rst_n) begin
    if (!rst_n) begin
      transform_carrier <= '0;
      transform_first <= 1'b0;
    end else begin
      transform_carrier <= late_carrier;
      transform_first <= late_first;
    end
  end

  always_ff @(posedge output_gclk or negedge rst_n) begin
    if (!rst_n) begin
      fb_carrier <= '0;
      fb_first <= 1'b0;
    end else begin
      fb_carrier <= transform_carrier;
      fb_first <= transform_first;
    end
  end

  // Delay-line hazards, checked at the falling edge, by which a reset applied
  // from a random start has reached rst_n
  // verilator lint_off SYNCASYNCNET
  always @(negedge clk) begin
    if (rst_n) begin
      assert (!write_any || (reading & carrier_mask(cic_carrier)) == '0);
      assert (!(clear_write && clear_active) || (reading & carrier_mask(clear_carrier)) == '0);
      assert (!(write_odd && |reading) || cic_slot == frame_slot);
      assert (!(hold && $past(hold) && $past(hold, 2)) || !(even_men || odd_men));
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
