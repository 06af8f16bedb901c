// Four-entry FIFO for one antenna's GSM samples, with a registered ready
module gsm_fifo #(
  parameter int CARRIER_BITS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic [31:0]             in_data,
  input  logic [CARRIER_BITS-1:0] in_carrier,
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic                    hold,
  input  logic                    pop,
  output logic                    not_empty,
  output logic [31:0]             out_data,
  output logic [CARRIER_BITS-1:0] out_carrier
);

  localparam int WIDTH = 32 + CARRIER_BITS;

  logic [3:0][WIDTH-1:0] entries;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            count;
  logic [2:0]            next_count;
  logic                  push;

  assign push       = in_valid & in_ready;
  assign next_count = count + {2'b00, push} - {2'b00, pop};

  // Storage
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 2'(index))),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= {in_carrier, in_data};
      end
    end

    assign entries[index] = word;
  end

  // Pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      in_ready      <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer  <= read_pointer + 2'(pop);
      count         <= next_count;
      in_ready      <= ~hold & (next_count != 3'd4);
    end
  end

  logic [WIDTH-1:0] head;

  assign head        = entries[read_pointer];
  assign not_empty   = count != 3'd0;
  assign out_data    = head[31:0];
  assign out_carrier = head[WIDTH-1:32];

endmodule
