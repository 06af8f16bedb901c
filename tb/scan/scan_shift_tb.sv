`timescale 1ns/1ps

// Scan shift bench, completed for one netlist by scripts/scan_shift.py
module scan_shift_tb;

  localparam int CHAINS = @CHAINS@;
  localparam int CYCLES = @CYCLES@;

  // All three clocks run at 50 ns in shift. Their rising edges are 10 ns
  // apart, so a chain that crosses from one clock to another drops a bit.
  logic clk = 0;
  logic pclk = 0;
  logic tck = 0;

  initial forever #25 clk = ~clk;

  initial begin
    #10;
    forever #25 pclk = ~pclk;
  end

  initial begin
    #20;
    forever #25 tck = ~tck;
  end

  // Patterns and the clock of each chain
  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [1:0] domain [CHAINS];
  logic [CHAINS-1:0] mask [3];
  logic [CHAINS-1:0] drive [3];
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic ready = 0;
  logic [2:0] done = '0;
  int log_file;

  assign scan_in = (drive[0] & mask[0]) | (drive[1] & mask[1]) | (drive[2] & mask[2]);

  @MODULE@ u_dut (
    @CONNECTIONS@
  );

  initial begin
    $readmemb("stimulus.mem", stimulus);
    $readmemh("domains.mem", domain);
    for (int clock = 0; clock < 3; clock++)
      for (int chain = 0; chain < CHAINS; chain++)
        mask[clock][chain] = domain[chain] == clock;
    log_file = $fopen("scan_out.log", "w");
    ready = 1;
  end

  // Bit n goes in after falling edge n, and scan_out is read just before it
  wire [2:0] clocks = {tck, pclk, clk};

  for (genvar clock = 0; clock < 3; clock++) begin : g_shift
    initial begin
      wait (ready);
      drive[clock] = stimulus[0];
      for (int cycle = 1; cycle < CYCLES; cycle++) begin
        @(negedge clocks[clock]);
        if (mask[clock] != '0)
          $fwrite(log_file, "%0d %0d %b\n", clock, cycle, scan_out);
        drive[clock] = stimulus[cycle];
      end
      done[clock] = 1;
    end
  end

  initial begin
    wait (&done);
    $fclose(log_file);
    $finish;
  end

endmodule
