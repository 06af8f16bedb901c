// Core reset synchronizer and the pipeline that releases the partitions and the top together
module reset_pipeline (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       synchronized_rst_n,
  output logic [3:0] partition_rst_n,
  output logic       core_rst_n
);

  logic       stage1;
  logic       core_stage;
  logic [3:0] partition_stage;

  reset_sync u_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (synchronized_rst_n)
  );

  // First stage, and the last stage for the top's own logic
  always_ff @(posedge clk or negedge synchronized_rst_n) begin
    if (!synchronized_rst_n) begin
      stage1     <= 1'b0;
      core_stage <= 1'b0;
    end else begin
      stage1     <= 1'b1;
      core_stage <= stage1;
    end
  end

  // Last stage of each partition, one flop each so that it can sit next to
  // the partition's rst_n pin. Each has its own clock gate, opened by the
  // first stage, which keeps synthesis from merging the copies.
  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_partition
    logic stage2_clk;
    logic released;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage1),
      .test_mode (test_mode),
      .gclk      (stage2_clk)
    );

    always_ff @(posedge stage2_clk or negedge synchronized_rst_n) begin
      if (!synchronized_rst_n) begin
        released <= 1'b0;
      end else begin
        released <= stage1;
      end
    end

    assign partition_stage[antenna] = released;
  end

  // Every stage is a scan flop, so test mode takes the port after the last
  // stage to keep a shifted zero from resetting the partitions.
  assign partition_rst_n = test_mode ? {4{rst_n}} : partition_stage;
  assign core_rst_n      = test_mode ? rst_n : core_stage;

endmodule
