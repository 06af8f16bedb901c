// GSM sample FIFO and output register
module gsm_output (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               lms_valid,
  input  logic [2:0]         lms_carrier,
  input  logic signed [15:0] lms_i,
  input  logic signed [15:0] lms_q,
  input  logic               hold,
  input  logic               gsm_out_ready,
  output logic [31:0]        gsm_out_data,
  output logic               gsm_out_valid,
  output logic [2:0]         gsm_out_carrier,
  output logic               overflow_pulse
);

  localparam int DEPTH = 8;

  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        full;
  logic        empty;
  logic        push;
  logic        pop;

  logic [DEPTH-1:0][34:0] entry;
  logic [DEPTH-1:0]       entry_clk;
  logic [34:0]            head;
  logic                   output_clk;

  // Occupancy
  // A sample is refused when the FIFO was full at the start of the cycle, even
  // if the output register takes the head in that cycle.
  assign full  = count == 4'(DEPTH);
  assign empty = count == 4'd0;
  assign push  = lms_valid & !full;
  assign pop   = !empty & !hold & (!gsm_out_valid | gsm_out_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push & !pop) begin
        count <= count + 4'd1;
      end else if (pop & !push) begin
        count <= count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_pulse <= 1'b0;
    end else begin
      overflow_pulse <= lms_valid & full;
    end
  end

  // Storage
  for (genvar n = 0; n < DEPTH; n++) begin : g_entry
    logic [34:0] value;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 3'(n))),
      .test_mode (test_mode),
      .gclk      (entry_clk[n])
    );

    always_ff @(posedge entry_clk[n] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= {lms_carrier, lms_q, lms_i};
      end
    end

    assign entry[n] = value;
  end

  assign head = entry[read_pointer];

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gsm_out_valid <= 1'b0;
    end else begin
      gsm_out_valid <= pop | (gsm_out_valid & !gsm_out_ready);
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (pop),
    .test_mode (test_mode),
    .gclk      (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      gsm_out_carrier <= '0;
      gsm_out_data    <= '0;
    end else begin
      gsm_out_carrier <= head[34:32];
      gsm_out_data    <= head[31:0];
    end
  end

  // Occupancy bound
  // Checked at the falling edge, by which a reset applied from a random
  // start has reached rst_n, so the state is never judged before it.
  // verilator lint_off SYNCASYNCNET
  always @(negedge clk) begin
    if (rst_n) begin
      assert (count <= 4'(DEPTH));
    end
  end

endmodule
