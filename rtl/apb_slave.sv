// APB3 slave on pclk. Each access is held with pready low and handed to the
// register file on clk by a four-phase handshake: we raise the request once
// the previous acknowledge has fallen, complete the transfer when the
// acknowledge rises, and lower the request. While the core is seen in reset
// an access ends with pslverr, and a pending request is withdrawn.
module apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        test_mode,
  // Bits 1:0 of the byte address are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_rst_n,
  output logic        request,
  output logic [11:2] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  // Synchronizers from clk
  logic synchronized_acknowledge;
  logic core_running;

  sync_bit u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (synchronized_acknowledge)
  );

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_core_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // Access sequence
  typedef enum logic [1:0] {
    IDLE,
    RAISE,
    WAIT_ACKNOWLEDGE,
    DONE
  } state_t;

  state_t state;
  logic   setup;
  logic   complete;
  logic   failed;

  // pready stays low outside the completing cycle, so a transfer whose setup
  // phase fell into the reset release is taken up in its access phase.
  assign setup    = (state == IDLE) & psel;
  assign complete = ((state == RAISE) & ~core_running) |
                    ((state == WAIT_ACKNOWLEDGE) & (synchronized_acknowledge | ~core_running));
  assign failed   = ~((state == WAIT_ACKNOWLEDGE) & synchronized_acknowledge);

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      pready  <= 1'b0;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (setup) begin
            state <= RAISE;
          end
        end
        RAISE: begin
          if (complete) begin
            state  <= DONE;
            pready <= 1'b1;
          end else if (!synchronized_acknowledge) begin
            state   <= WAIT_ACKNOWLEDGE;
            request <= 1'b1;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (complete) begin
            state   <= DONE;
            pready  <= 1'b1;
            request <= 1'b0;
          end
        end
        default: begin
          state  <= IDLE;
          pready <= 1'b0;
        end
      endcase
    end
  end

  // Held request. It has no reset: presetn must not change what the core may
  // be taking on its synchronized request. It changes only in the setup phase
  // of a transfer, which cannot come before the APB reset has been released
  // (at least four pclk edges after presetn falls, at its minimum length),
  // while the core takes a request at most two clk edges after the first
  // stage of its synchronizer has seen it, and that stage can see it only
  // before presetn lowers it.
  logic setup_clk;

  clock_gate u_setup_gate (
    .clk       (pclk),
    .enable    (setup),
    .test_mode (test_mode),
    .gclk      (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    request_address <= paddr[11:2];
    request_write   <= pwrite;
    request_wdata   <= pwdata;
  end

  // Response
  logic complete_clk;

  clock_gate u_complete_gate (
    .clk       (pclk),
    .enable    (complete),
    .test_mode (test_mode),
    .gclk      (complete_clk)
  );

  always_ff @(posedge complete_clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata  <= '0;
      pslverr <= 1'b0;
    end else begin
      prdata  <= failed ? 32'd0 : response_rdata;
      pslverr <= failed | response_error;
    end
  end

endmodule
