// GSM merge. Each antenna's samples wait in a four-entry FIFO, and a
// round-robin arbiter that starts after the antenna served last moves one
// sample a cycle into the AXI4-Stream output register. From the BIST start
// on, a beat already offered stays until it is accepted and no new one is
// loaded, and the FIFOs take nothing more from the partitions.
module gsm_merge #(
  parameter int CARRIERS = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic [3:0][31:0]               sample_data,
  input  logic [3:0]                     sample_valid,
  // Only the carrier bits that CARRIERS needs are used; the rest are 0.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][2:0]                sample_carrier,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                     sample_ready,
  input  logic                           bist_hold,
  input  logic [3:0]                     power_window,
  input  logic                           window_restart,
  output logic [3:0][CARRIERS-1:0][31:0] power,
  output logic [31:0]                    gsm_tdata,
  output logic                           gsm_tvalid,
  input  logic                           gsm_tready,
  output logic [1:0]                     gsm_tid,
  output logic [2:0]                     gsm_tdest
);

  localparam int CARRIER_BITS = $clog2(CARRIERS);

  logic [3:0]                   waiting;
  logic [3:0]                   pop;
  logic [3:0][31:0]             head_data;
  logic [3:0][CARRIER_BITS-1:0] head_carrier;

  // Antenna FIFOs
  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_fifo
    gsm_fifo #(
      .CARRIER_BITS (CARRIER_BITS)
    ) u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .in_data     (sample_data[antenna]),
      .in_carrier  (sample_carrier[antenna][CARRIER_BITS-1:0]),
      .in_valid    (sample_valid[antenna]),
      .in_ready    (sample_ready[antenna]),
      .hold        (bist_hold),
      .pop         (pop[antenna]),
      .not_empty   (waiting[antenna]),
      .out_data    (head_data[antenna]),
      .out_carrier (head_carrier[antenna])
    );
  end

  // Round robin
  logic [1:0] last_served;
  logic [1:0] chosen;
  logic       found;
  logic       load;

  always_comb begin
    chosen = last_served;
    found  = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!found && waiting[2'(last_served + 2'(step))]) begin
        chosen = 2'(last_served + 2'(step));
        found  = 1'b1;
      end
    end
  end

  assign load = found & (~gsm_tvalid | gsm_tready) & ~bist_hold;
  assign pop  = load ? 4'b0001 << chosen : 4'b0000;

  // Output register
  logic                    output_clk;
  logic [CARRIER_BITS-1:0] destination;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gclk      (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      gsm_tdata   <= '0;
      gsm_tid     <= '0;
      destination <= '0;
    end else begin
      gsm_tdata   <= head_data[chosen];
      gsm_tid     <= chosen;
      destination <= head_carrier[chosen];
    end
  end

  assign gsm_tdest = 3'(destination);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gsm_tvalid  <= 1'b0;
      last_served <= 2'd3;
    end else begin
      gsm_tvalid <= load | (gsm_tvalid & ~gsm_tready);
      if (load) begin
        last_served <= chosen;
      end
    end
  end

  // Power of the delivered samples
  gsm_power #(
    .CARRIERS (CARRIERS)
  ) u_power (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .delivered      (gsm_tvalid & gsm_tready),
    .sample         (gsm_tdata),
    .antenna        (gsm_tid),
    .carrier        (destination),
    .window         (power_window),
    .window_restart (window_restart),
    .power          (power)
  );

endmodule
