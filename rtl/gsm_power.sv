// Power of every antenna and carrier over windows of delivered GSM samples.
// One pair of squarers serves the delivered stream, which carries at most one
// sample a cycle. The sum of squares is added to the accumulator of its
// antenna and carrier, and after 2^W samples the sum shifted right by W is
// written to that carrier's POWER register and the accumulator restarts.
module gsm_power #(
  parameter int CARRIERS = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              delivered,
  input  logic [31:0]                       sample,
  input  logic [1:0]                        antenna,
  input  logic [$clog2(CARRIERS)-1:0]       carrier,
  input  logic [3:0]                        window,
  input  logic                              window_restart,
  output logic [3:0][CARRIERS-1:0][31:0]    power
);

  localparam int ENTRIES     = 4 * CARRIERS;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  // Squares
  logic                   square_valid;
  logic                   square_restart;
  logic [INDEX_WIDTH-1:0] square_index;
  logic [31:0]            square_i;
  logic [31:0]            square_q;
  logic                   square_clk;
  logic                   in_range;
  logic signed [15:0]     sample_i;
  logic signed [15:0]     sample_q;
  logic signed [31:0]     product_i;
  logic signed [31:0]     product_q;

  assign in_range  = 32'(carrier) < CARRIERS;
  assign sample_i  = sample[15:0];
  assign sample_q  = sample[31:16];
  assign product_i = sample_i * sample_i;
  assign product_q = sample_q * sample_q;

  clock_gate u_square_gate (
    .clk       (clk),
    .enable    (delivered),
    .test_mode (test_mode),
    .gclk      (square_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_index <= '0;
      square_i     <= '0;
      square_q     <= '0;
    end else begin
      square_index <= INDEX_WIDTH'(32'(antenna) * CARRIERS + 32'(carrier));
      square_i     <= product_i;
      square_q     <= product_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid   <= 1'b0;
      square_restart <= 1'b0;
    end else begin
      square_valid   <= delivered & in_range;
      square_restart <= window_restart;
    end
  end

  // Sum of squares
  logic                   energy_valid;
  logic                   energy_restart;
  logic [INDEX_WIDTH-1:0] energy_index;
  logic [31:0]            energy;
  logic                   energy_clk;

  clock_gate u_energy_gate (
    .clk       (clk),
    .enable    (square_valid),
    .test_mode (test_mode),
    .gclk      (energy_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_index <= '0;
      energy       <= '0;
    end else begin
      energy_index <= square_index;
      energy       <= square_i + square_q;
    end
  end

  // The entry is also kept one-hot, so the accumulators' read mux and
  // write enables start from flops instead of an index decode.
  logic [ENTRIES-1:0] energy_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid   <= 1'b0;
      energy_restart <= 1'b0;
      energy_select  <= '0;
    end else begin
      energy_valid   <= square_valid;
      energy_restart <= square_restart;
      energy_select  <= square_valid ? ENTRIES'(1) << square_index : '0;
    end
  end

  // Accumulate
  // The sum is kept in three parts, and the carry out of each part is added
  // into the next one at the following update of the same entry. No carry
  // then runs further than 17 bits in a cycle. The parts are joined when the
  // window ends.
  typedef struct packed {
    logic        carry_high;
    logic        carry_middle;
    logic [14:0] high;
    logic [15:0] middle;
    logic [15:0] low;
  } partial_sum_t;

  partial_sum_t [ENTRIES-1:0] partial;
  logic [ENTRIES-1:0][14:0]   count;
  logic [ENTRIES-1:0]         full;
  logic [3:0]                 window_in_use;
  logic [3:0]                 current_window;
  logic [14:0]                window_end;
  partial_sum_t               stored_sum;
  logic [14:0]                stored_count;
  logic                       stored_full;
  partial_sum_t               base_sum;
  partial_sum_t               new_sum;
  logic [14:0]                base_count;
  logic [14:0]                new_count;
  logic                       window_done;
  partial_sum_t               kept_sum;
  logic [14:0]                kept_count;
  logic                       kept_full;
  logic                       empty_full;

  always_comb begin
    stored_sum   = '0;
    stored_count = '0;
    stored_full  = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      stored_sum   = stored_sum | ({$bits(partial_sum_t){energy_select[entry]}} & partial[entry]);
      stored_count = stored_count | ({15{energy_select[entry]}} & count[entry]);
      stored_full  = stored_full | (energy_select[entry] & full[entry]);
    end
  end

  assign current_window = energy_restart ? window : window_in_use;
  assign window_end     = ~(15'h7fff << current_window);
  assign empty_full     = current_window == 4'd0;
  assign base_sum       = energy_restart ? '0 : stored_sum;
  assign base_count     = energy_restart ? 15'd0 : stored_count;
  assign new_count      = base_count + 15'd1;

  // Each entry carries a flag that its next sample ends the window, set when
  // its count is written. The window end then needs no count compare on the
  // path to the accumulators' write data.
  assign window_done = energy_valid & (energy_restart ? empty_full : stored_full);

  assign {new_sum.carry_middle, new_sum.low}  = 17'(base_sum.low) + 17'(energy[15:0]);
  assign {new_sum.carry_high, new_sum.middle} = 17'(base_sum.middle) + 17'(energy[31:16]) + 17'(base_sum.carry_middle);
  assign new_sum.high                         = base_sum.high + 15'(base_sum.carry_high);

  assign kept_sum   = window_done ? '0 : new_sum;
  assign kept_count = window_done ? 15'd0 : new_count;
  assign kept_full  = window_done ? empty_full : (new_count == window_end);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_accumulator
    logic         entry_clk;
    partial_sum_t entry_sum;
    logic [14:0]  entry_count;
    logic         entry_full;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (energy_select[entry] | energy_restart),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_sum   <= '0;
        entry_count <= '0;
        entry_full  <= 1'b0;
      end else if (energy_select[entry]) begin
        entry_sum   <= kept_sum;
        entry_count <= kept_count;
        entry_full  <= kept_full;
      end else begin
        entry_sum   <= '0;
        entry_count <= '0;
        entry_full  <= empty_full;
      end
    end

    assign partial[entry] = entry_sum;
    assign count[entry]   = entry_count;
    assign full[entry]    = entry_full;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_in_use <= 4'd8;
    end else if (energy_restart) begin
      window_in_use <= window;
    end
  end

  // Window result
  logic                   result_valid;
  logic [INDEX_WIDTH-1:0] result_index;
  partial_sum_t           result_sum;
  logic [3:0]             result_shift;
  logic                   result_clk;
  logic [15:0]            joined_middle;
  logic                   middle_carry;
  logic [14:0]            joined_high;
  logic [31:0]            result_power;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (window_done),
    .test_mode (test_mode),
    .gclk      (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_index <= '0;
      result_sum   <= '0;
      result_shift <= '0;
    end else begin
      result_index <= energy_index;
      result_sum   <= new_sum;
      result_shift <= current_window;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= window_done;
    end
  end

  assign {middle_carry, joined_middle} = 17'(result_sum.middle) + 17'(result_sum.carry_middle);
  assign joined_high  = result_sum.high + 15'(result_sum.carry_high) + 15'(middle_carry);
  assign result_power = 32'({joined_high, joined_middle, result_sum.low} >> result_shift);

  // POWER registers
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_power
    logic        power_clk;
    logic [31:0] entry_power;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (result_valid & (result_index == INDEX_WIDTH'(entry))),
      .test_mode (test_mode),
      .gclk      (power_clk)
    );

    always_ff @(posedge power_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_power <= '0;
      end else begin
        entry_power <= result_power;
      end
    end

    assign power[entry / CARRIERS][entry % CARRIERS] = entry_power;
  end

endmodule
