`timescale 1ns/1ps

// Skewed arrival of an asynchronous reset at a bank of flops. The RTL has no delays, so a reset
// clears a whole bank in one time step. Here each bit that the reset changes keeps its old value
// for its own delay, STEPS[i] times 0.1 ns, as behind a reset tree with skew. A bank that the
// reset does not change, such as one without a reset, is left alone.
module reset_arrival #(
  parameter type BANK = logic,
  parameter int WIDTH = $bits(BANK),
  parameter logic [WIDTH-1:0][3:0] STEPS = '0
) (
  input logic rst_n,
  ref BANK bank
);

  localparam real STEP_NS = 0.1;

  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] cleared;
  logic [WIDTH-1:0] shown;

  initial begin
    forever begin
      @(negedge rst_n);
      previous = bank;

      // The clear lands later in the same time step. Waiting 1 ps for it would let the late bits
      // glitch, so the wait ends on the change itself.
      fork
        @(bank);
        #(STEP_NS / 100.0);
      join_any
      disable fork;
      cleared = bank;

      // old value until each bit's delay has passed
      if (cleared != previous) begin
        for (int step = 0; step < 16; step++) begin
          for (int i = 0; i < WIDTH; i++) shown[i] = STEPS[i] > 4'(step) ? previous[i] : cleared[i];
          if (step == 0) force bank = shown;
          #(STEP_NS);
        end
        release bank;
      end
    end
  end

endmodule

// Held APB request: the reset reaches request_address[9:8] first, then request_wdata a byte at a
// time from byte 0, and the other bits 0.5 ns after the first
bind apb_slave reset_arrival #(
  .BANK  (logic [11:2]),
  .STEPS ({4'd5, 4'd5, 4'd0, 4'd0, {6{4'd5}}})
) u_address_arrival (
  .rst_n (rst_n),
  .bank  (request_address)
);

bind apb_slave reset_arrival #(
  .BANK  (logic),
  .STEPS (4'd5)
) u_write_arrival (
  .rst_n (rst_n),
  .bank  (request_write)
);

bind apb_slave reset_arrival #(
  .BANK  (logic [31:0]),
  .STEPS ({{8{4'd4}}, {8{4'd3}}, {8{4'd2}}, {8{4'd1}}})
) u_wdata_arrival (
  .rst_n (rst_n),
  .bank  (request_wdata)
);

// Register response: the low half of response_rdata first, the high half 0.2 ns later and
// response_error 0.4 ns later
bind control_regs reset_arrival #(
  .BANK  (logic [31:0]),
  .STEPS ({{16{4'd2}}, {16{4'd0}}})
) u_rdata_arrival (
  .rst_n (rst_n),
  .bank  (response_rdata)
);

bind control_regs reset_arrival #(
  .BANK  (logic),
  .STEPS (4'd4)
) u_error_arrival (
  .rst_n (rst_n),
  .bank  (response_error)
);
