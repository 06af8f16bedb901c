// Partition registers on the cfg_ bus
module config_regs #(
  parameter int CARRIERS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        cfg_wr,
  input  logic                        cfg_rd,
  // Bits 1:0 of the byte offset are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                  cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                 cfg_wdata,
  input  logic                        overrun_pulse,
  input  logic                        overflow_pulse,
  input  logic                        framing_pulse,
  input  logic                        drop_pulse,
  input  logic                        hold,
  input  logic                        clearing,
  input  logic [2*CARRIERS-1:0]       carrier_state,
  output logic [2:0]                  weight_carrier,
  output logic [1:0]                  weight_tap,
  input  logic [31:0]                 weight_data,
  output logic [CARRIERS-1:0]         carrier_en,
  output logic [32*CARRIERS-1:0]      nco_freq,
  output logic [4*CARRIERS-1:0]       lms_step,
  output logic [31:0]                 cfg_rdata,
  output logic [2:0]                  status_flags
);

  // Word offsets
  localparam logic [5:0] CARRIER_EN_WORD = 6'h00;
  localparam logic [5:0] STATUS_WORD     = 6'h01;
  localparam logic [5:0] DROPPED_WORD    = 6'h02;
  localparam logic [5:0] CARRIER_ST_WORD = 6'h03;
  localparam logic [2:0] NCO_FREQ_BLOCK  = 3'b001;
  localparam logic [2:0] LMS_STEP_BLOCK  = 3'b010;

  logic        write;
  logic        read;
  logic [5:0]  word;
  logic [31:0] write_data;

  logic                carrier_en_write;
  logic                carrier_en_clk;
  logic [CARRIERS-1:0] frequency_write;
  logic [CARRIERS-1:0] frequency_clk;
  logic [CARRIERS-1:0] step_write;
  logic [CARRIERS-1:0] step_clk;
  logic [2:0]          flag_event;
  logic [2:0]          flag_clear;
  logic [15:0]         dropped;
  logic                dropped_clear;
  logic                dropped_clk;
  logic [2:0]          word_block;
  logic [2:0]          word_index;
  logic                index_valid;
  logic                weight_valid;
  logic [31:0]         read_data;
  logic                read_clk;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write      <= 1'b0;
      read       <= 1'b0;
      word       <= '0;
      write_data <= '0;
    end else begin
      write      <= cfg_wr;
      read       <= cfg_rd;
      word       <= cfg_addr[7:2];
      write_data <= cfg_wdata;
    end
  end

  // CARRIER_EN
  assign carrier_en_write = write & (word == CARRIER_EN_WORD);

  clock_gate u_carrier_en_gate (
    .clk       (clk),
    .enable    (carrier_en_write),
    .test_mode (test_mode),
    .gclk      (carrier_en_clk)
  );

  always_ff @(posedge carrier_en_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_en <= '0;
    end else begin
      carrier_en <= write_data[CARRIERS-1:0];
    end
  end

  // NCO_FREQ and LMS_STEP
  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    logic [31:0] frequency;
    logic [3:0]  step;

    assign frequency_write[c] = write & (word == {NCO_FREQ_BLOCK, 3'(c)});
    assign step_write[c] = write & (word == {LMS_STEP_BLOCK, 3'(c)});

    clock_gate u_frequency_gate (
      .clk       (clk),
      .enable    (frequency_write[c]),
      .test_mode (test_mode),
      .gclk      (frequency_clk[c])
    );

    always_ff @(posedge frequency_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        frequency <= '0;
      end else begin
        frequency <= write_data;
      end
    end

    clock_gate u_step_gate (
      .clk       (clk),
      .enable    (step_write[c]),
      .test_mode (test_mode),
      .gclk      (step_clk[c])
    );

    always_ff @(posedge step_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        step <= 4'd4;
      end else begin
        step <= write_data[3:0];
      end
    end

    assign nco_freq[32*c +: 32] = frequency;
    assign lms_step[4*c +: 4]   = step;
  end

  // STATUS flags
  // A flag set in the cycle of a clearing write stays set.
  assign flag_event = {framing_pulse, overflow_pulse, overrun_pulse};
  assign flag_clear = (write & (word == STATUS_WORD)) ? write_data[2:0] : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_flags <= '0;
    end else begin
      status_flags <= (status_flags & ~flag_clear) | flag_event;
    end
  end

  // DROPPED, saturating, cleared by a read or a write
  assign dropped_clear = (write | read) & (word == DROPPED_WORD);

  clock_gate u_dropped_gate (
    .clk       (clk),
    .enable    (dropped_clear | drop_pulse),
    .test_mode (test_mode),
    .gclk      (dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (dropped_clear) begin
      dropped <= {15'd0, drop_pulse};
    end else begin
      dropped <= dropped + {15'd0, dropped != 16'hffff};
    end
  end

  // Weight read port
  assign weight_carrier = word[4:2];
  assign weight_tap     = word[1:0];

  // Read data
  assign word_block   = word[5:3];
  assign word_index   = word[2:0];
  assign index_valid  = word_index < 3'(CARRIERS);
  assign weight_valid = weight_carrier < 3'(CARRIERS);

  always_comb begin
    read_data = '0;
    casez (word_block)
      3'b000: begin
        case (word_index)
          CARRIER_EN_WORD[2:0]: read_data = 32'(carrier_en);
          STATUS_WORD[2:0]:     read_data = {27'd0, clearing, hold, status_flags};
          DROPPED_WORD[2:0]:    read_data = {16'd0, dropped};
          CARRIER_ST_WORD[2:0]: read_data = 32'(carrier_state);
          default:              read_data = '0;
        endcase
      end
      NCO_FREQ_BLOCK: begin
        if (index_valid) begin
          read_data = nco_freq[32*word_index +: 32];
        end
      end
      LMS_STEP_BLOCK: begin
        if (index_valid) begin
          read_data = 32'(lms_step[4*word_index +: 4]);
        end
      end
      3'b1??: begin
        if (weight_valid) begin
          read_data = weight_data;
        end
      end
      default: begin
        read_data = '0;
      end
    endcase
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read),
    .test_mode (test_mode),
    .gclk      (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_data;
    end
  end

endmodule
