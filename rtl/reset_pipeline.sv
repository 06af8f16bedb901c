// Core reset synchronizer and the pipeline that releases the partitions and the top together
module reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic synchronized_rst_n,
  output logic core_rst_n
);

  logic stage1;
  logic stage2;

  reset_sync u_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (synchronized_rst_n)
  );

  always_ff @(posedge clk or negedge synchronized_rst_n) begin
    if (!synchronized_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Both stages are scan flops, so test mode takes the port after them to
  // keep a shifted zero from resetting the partitions.
  assign core_rst_n = test_mode ? rst_n : stage2;

endmodule
