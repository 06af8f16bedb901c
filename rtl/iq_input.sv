// I/Q input stage of the antenna partition.
// The pins are registered and every sample is either accepted, dropped while the
// delay lines clear or BIST holds, or dropped as an overrun when it comes before
// the mixer has finished the previous one. Accepted samples advance the frame
// phase and slot, and carriers change state on the frame boundary.
module iq_input #(
  parameter int CARRIERS = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic [31:0]                    iq_data,
  input  logic                           iq_valid,
  input  logic                           hold,
  input  logic                           fb_ready,
  input  logic [CARRIERS-1:0]            carrier_en,
  input  logic [CARRIERS-1:0]            clear_done,
  output logic [CARRIERS-1:0]            clear_req,
  output logic [2*CARRIERS-1:0]          carrier_state,
  output logic                           smp_valid,
  output logic signed [15:0]             smp_i,
  output logic signed [15:0]             smp_q,
  output logic [4:0]                     smp_phase,
  output logic [3:0]                     smp_slot,
  output logic [CARRIERS-1:0]            smp_active,
  output logic [CARRIERS-1:0]            smp_first,
  output logic                           overrun_pulse,
  output logic                           drop_pulse
);

  localparam logic [1:0] OFF      = 2'd0;
  localparam logic [1:0] CLEARING = 2'd1;
  localparam logic [1:0] ARMED    = 2'd2;
  localparam logic [1:0] ACTIVE   = 2'd3;

  localparam int SPACING_WIDTH = $clog2(CARRIERS + 1);
  localparam logic [SPACING_WIDTH-1:0] MIXER_CYCLES = SPACING_WIDTH'(CARRIERS);
  localparam logic [3:0] DRAIN_CYCLES = 4'd15;

  logic        pin_valid;
  logic [31:0] pin_data;

  logic                     refused;
  logic                     mixer_busy;
  logic                     accept;
  logic                     frame_start;
  logic [SPACING_WIDTH-1:0] spacing;

  logic [CARRIERS-1:0][1:0] state;
  logic [CARRIERS-1:0][1:0] state_next;
  logic [CARRIERS-1:0]      active_next;
  logic [CARRIERS-1:0]      first_next;
  logic [CARRIERS-1:0]      stopping;
  logic [3:0]               drain;
  logic                     draining;
  logic                     sample_clk;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_data  <= '0;
    end else begin
      pin_valid <= iq_valid;
      pin_data  <= iq_data;
    end
  end

  // Accept or drop
  assign refused     = pin_valid & (hold | !fb_ready);
  assign mixer_busy  = spacing != '0;
  assign accept      = pin_valid & !refused & !mixer_busy;
  assign frame_start = smp_phase == 5'd31;

  // The mixer needs CARRIERS cycles per sample, so the next sample may come
  // CARRIERS + 1 cycles after the one accepted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= '0;
    end else if (accept) begin
      spacing <= MIXER_CYCLES;
    end else if (mixer_busy) begin
      spacing <= spacing - SPACING_WIDTH'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid     <= 1'b0;
      drop_pulse    <= 1'b0;
      overrun_pulse <= 1'b0;
    end else begin
      smp_valid     <= accept;
      drop_pulse    <= refused;
      overrun_pulse <= pin_valid & !refused & mixer_busy;
    end
  end

  // Carrier states
  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      state_next[c]  = state[c];
      active_next[c] = 1'b0;
      first_next[c]  = 1'b0;
      stopping[c]    = 1'b0;

      case (state[c])
        OFF: begin
          if (carrier_en[c] & !draining) begin
            state_next[c] = CLEARING;
          end
        end
        CLEARING: begin
          if (!carrier_en[c]) begin
            state_next[c] = OFF;
          end else if (clear_done[c]) begin
            state_next[c] = ARMED;
          end
        end
        ARMED: begin
          if (!carrier_en[c]) begin
            state_next[c] = OFF;
          end else if (frame_start) begin
            active_next[c] = 1'b1;
            first_next[c]  = 1'b1;
            if (accept) begin
              state_next[c] = ACTIVE;
            end
          end
        end
        default: begin
          if (frame_start & !carrier_en[c]) begin
            if (accept) begin
              state_next[c] = OFF;
              stopping[c]   = 1'b1;
            end
          end else begin
            active_next[c] = 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else begin
      state <= state_next;
    end
  end

  assign carrier_state = state;

  // A carrier that stops stays off until its last samples have left the mixer
  // and the CIC, so that the clear after a quick new enable can't run ahead of
  // their delay-line writes.
  assign draining = drain != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (|stopping) begin
      drain <= DRAIN_CYCLES;
    end else if (draining) begin
      drain <= drain - 4'd1;
    end
  end

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      clear_req[c] = state[c] == CLEARING;
    end
  end

  // Sample, frame phase and slot
  // The counters start at phase 31 of slot 11, so the first sample after reset
  // gets phase 0 of slot 0.
  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gclk      (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_i      <= '0;
      smp_q      <= '0;
      smp_phase  <= 5'd31;
      smp_slot   <= 4'd11;
      smp_active <= '0;
      smp_first  <= '0;
    end else begin
      smp_i      <= pin_data[15:0];
      smp_q      <= pin_data[31:16];
      smp_phase  <= smp_phase + 5'd1;
      smp_active <= active_next;
      smp_first  <= first_next;
      if (frame_start) begin
        smp_slot <= (smp_slot == 4'd11) ? 4'd0 : smp_slot + 4'd1;
      end
    end
  end

  // Invariants
  // Checked at the falling edge, by which a reset applied from a random
  // start has reached rst_n, so the state is never judged before it.
  // verilator lint_off SYNCASYNCNET
  always @(negedge clk) begin
    if (rst_n) begin
      assert ((smp_first == '0) || (smp_phase == 5'd0));
      assert ((smp_first & ~smp_active) == '0);
      assert (smp_slot < 4'd12);
    end
  end

endmodule
