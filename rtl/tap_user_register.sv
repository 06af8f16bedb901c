// TAP user data register on tck. Capture-DR loads the BIST status, Shift-DR
// moves the register towards bit 0, and Update-DR sets the BIST request level
// from bit 0 unless the core is seen in reset. The fail bits are held stable
// from the moment done rises, so they are taken only while the synchronized
// done is set.
module tap_user_register (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        tap_sel,
  input  logic        tap_capture,
  input  logic        tap_shift,
  input  logic        tap_update,
  output logic        request,
  input  logic        core_rst_n,
  input  logic        bist_acknowledge,
  input  logic        bist_done,
  input  logic        bist_busy,
  input  logic [11:0] bist_fail
);

  // Synchronizers from clk
  logic acknowledge_seen;
  logic done_seen;
  logic busy_seen;
  logic core_running;

  sync_bit u_acknowledge_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (bist_acknowledge),
    .q     (acknowledge_seen)
  );

  sync_bit u_done_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (bist_done),
    .q     (done_seen)
  );

  sync_bit u_busy_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (bist_busy),
    .q     (busy_seen)
  );

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_core_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // Shift register
  logic [15:0] shift_register;
  logic [15:0] captured;
  logic        shift_clk;

  assign captured = {done_seen ? bist_fail : 12'd0, ~core_running, busy_seen, done_seen, acknowledge_seen};

  clock_gate u_shift_gate (
    .clk       (tck),
    .enable    (tap_sel & (tap_capture | tap_shift)),
    .test_mode (test_mode),
    .gclk      (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_register <= '0;
    end else if (tap_capture) begin
      shift_register <= captured;
    end else begin
      shift_register <= {tap_tdi, shift_register[15:1]};
    end
  end

  assign tap_tdo = shift_register[0];

  // Start request
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (tap_sel && tap_update && core_running) begin
      request <= shift_register[0];
    end
  end

endmodule
