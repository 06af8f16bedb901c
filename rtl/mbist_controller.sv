// Memory BIST command on clk. A rising synchronized request from the TAP
// register sends one mbist_start pulse to the four partitions and sets the
// hold that keeps the top's outputs quiet until the next core reset. The
// reference for the rising edge is taken from the synchronized level when the
// core reset ends, and the acknowledge simply follows the level.
module mbist_controller (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            synchronizer_rst_n,
  input  logic            test_mode,
  input  logic            request,
  output logic            acknowledge,
  output logic            mbist_start,
  input  logic [3:0]      mbist_done,
  input  logic [3:0][2:0] mbist_fail,
  output logic            hold,
  output logic            busy,
  output logic            done,
  output logic [11:0]     fail
);

  logic synchronized_request;
  logic request_seen;
  logic start;
  logic all_done;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (synchronizer_rst_n),
    .d     (request),
    .q     (synchronized_request)
  );

  assign start    = synchronized_request & ~request_seen & ~hold;
  assign all_done = &mbist_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
      acknowledge  <= 1'b0;
      mbist_start  <= 1'b0;
      hold         <= 1'b0;
      busy         <= 1'b0;
      done         <= 1'b0;
    end else begin
      request_seen <= synchronized_request;
      acknowledge  <= synchronized_request;
      mbist_start  <= start;
      hold         <= hold | start;
      busy         <= start | (busy & ~all_done);
      done         <= all_done;
    end
  end

  // Result, taken once when every engine is done, in the cycle that raises
  // done. It has no reset: the core reset clears done at once, while the TAP
  // user register may still take the fail bits under its synchronized done
  // for two tck edges, so they hold until the next BIST's result. The enable
  // uses busy, which is already low when a reset comes after the result, so
  // the clearing of the engines' done bits cannot open it. Readers mask the
  // bits with done (the TAP with its synchronized done, BIST_FAIL with done).
  logic result_clk;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (all_done & busy),
    .test_mode (test_mode),
    .gclk      (result_clk)
  );

  always_ff @(posedge result_clk) begin
    fail <= mbist_fail;
  end

endmodule
