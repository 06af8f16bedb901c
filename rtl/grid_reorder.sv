// Grid reorder: puts each symbol's subcarriers into ascending order, -300 to +300.
// The positive half is written two subcarriers to a word into one bank of the 512x64 while
// the negative half passes straight through. When -1 has left, the bank is read out at one
// subcarrier every two cycles, and the next symbol fills the other bank meanwhile.
// A read every fourth cycle has priority, and a write that meets it goes one cycle later.
module grid_reorder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [31:0] grid_data,
  input  logic        grid_valid,
  input  logic        grid_first,
  input  logic        hold,

  output logic        rsram_men,
  output logic        rsram_wen,
  output logic        rsram_ren,
  output logic [8:0]  rsram_addr,
  output logic [63:0] rsram_wdata,
  input  logic [63:0] rsram_rdata,

  output logic [31:0] grid_out_data,
  output logic        grid_out_valid,
  output logic        grid_out_first,
  output logic        grid_out_last,
  output logic        framing_pulse
);

  localparam logic [9:0] SYMBOL_END = 10'd600;
  localparam logic [9:0] NEGATIVE_START = 10'd300;
  localparam logic [9:0] LAST_NEGATIVE = 10'd599;
  localparam logic [7:0] LAST_WORD = 8'd149;
  localparam logic [9:0] LAST_READ = 10'd596;
  localparam logic [9:0] LAST_LOAD = 10'd598;
  localparam logic [9:0] READOUT_END = 10'd601;

  // Input registers
  // BIST hold is registered here with the pins, to keep the partition-wide hold net off the SRAM
  // control paths.
  logic [31:0] in_data;
  logic        in_valid;
  logic        in_first;
  logic        local_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
      in_valid <= 1'b0;
      in_first <= 1'b0;
      local_hold <= 1'b0;
    end else begin
      in_data <= grid_data;
      in_valid <= grid_valid;
      in_first <= grid_first;
      local_hold <= hold;
    end
  end

  // Symbol framing
  logic       synced;
  logic [9:0] position;
  logic       bank;
  logic [1:0] bank_valid;
  logic       take;
  logic       start;
  logic       follow;
  logic       overlong;
  logic       early_end;
  logic       positive;
  logic       negative;
  logic       pair_load;
  logic       pair_write;
  logic       readout_start;

  assign take = in_valid && !local_hold;
  assign start = take && in_first;
  assign follow = take && !in_first && synced && position != SYMBOL_END;
  assign overlong = take && !in_first && synced && position == SYMBOL_END;
  assign early_end = start && synced && position != SYMBOL_END;
  assign positive = follow && position < NEGATIVE_START;
  assign negative = follow && position >= NEGATIVE_START;
  assign pair_load = start || (positive && !position[0]);
  assign pair_write = positive && position[0];
  assign readout_start = bank_valid[bank] && negative && position == LAST_NEGATIVE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      position <= '0;
      bank <= 1'b1;
      framing_pulse <= 1'b0;
    end else begin
      framing_pulse <= early_end || overlong;
      if (start) begin
        synced <= 1'b1;
        position <= 10'd1;
        bank <= !bank;
      end else if (follow) begin
        position <= position + 10'd1;
      end else if (overlong) begin
        synced <= 1'b0;
      end
    end
  end

  // First subcarrier of each pair
  logic        pair_gclk;
  logic [31:0] pair_data;

  clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (pair_load),
    .test_mode (test_mode),
    .gclk      (pair_gclk)
  );

  always_ff @(posedge pair_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pair_data <= '0;
    end else begin
      pair_data <= in_data;
    end
  end

  // Readout counter: word w is read in cycle 4w, subcarrier +j loaded into the output in cycle 2j + 1
  logic       readout_active;
  logic       readout_bank;
  logic [9:0] readout_cycle;
  logic       read_now;
  logic [8:0] read_addr;
  logic       word_load;
  logic       readout_load;
  logic       readout_last;

  assign read_now = !local_hold && (readout_start || (readout_active && readout_cycle[1:0] == 2'd0 && readout_cycle <= LAST_READ));
  assign read_addr = readout_start ? {bank, 8'd0} : {readout_bank, readout_cycle[9:2]};
  assign word_load = readout_active && readout_cycle[1:0] == 2'd2 && readout_cycle <= LAST_LOAD;
  assign readout_load = !local_hold && readout_active && readout_cycle[0] && readout_cycle >= 10'd3;
  assign readout_last = readout_cycle == READOUT_END;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      readout_bank <= 1'b0;
      readout_cycle <= '0;
    end else begin
      if (local_hold) begin
        readout_active <= 1'b0;
      end else if (readout_start) begin
        readout_active <= 1'b1;
        readout_bank <= bank;
        readout_cycle <= 10'd1;
      end else if (readout_active) begin
        readout_cycle <= readout_cycle + 10'd1;
        if (readout_last) begin
          readout_active <= 1'b0;
        end
      end
    end
  end

  // Read data, registered at the macro pins
  logic        word_gclk;
  logic [63:0] word;

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_load),
    .test_mode (test_mode),
    .gclk      (word_gclk)
  );

  always_ff @(posedge word_gclk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= rsram_rdata;
    end
  end

  // Writes of the positive half
  logic       write_pending;
  logic [8:0] pending_addr;
  logic       write_request;
  logic       write_now;
  logic [8:0] write_addr;
  logic       data_gclk;

  assign write_request = pair_write || write_pending;
  assign write_now = write_request && !read_now && !local_hold;
  assign write_addr = write_pending ? pending_addr : {bank, position[8:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      pending_addr <= '0;
      bank_valid <= '0;
    end else begin
      write_pending <= write_request && read_now;
      if (pair_write) begin
        pending_addr <= {bank, position[8:1]};
      end
      if (start) begin
        bank_valid[!bank] <= 1'b0;
      end
      if (write_now && write_addr[7:0] == LAST_WORD) begin
        bank_valid[write_addr[8]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsram_men <= 1'b0;
      rsram_wen <= 1'b0;
      rsram_ren <= 1'b0;
      rsram_addr <= '0;
    end else begin
      rsram_men <= read_now || write_now;
      rsram_wen <= write_now;
      rsram_ren <= read_now;
      rsram_addr <= read_now ? read_addr : write_addr;
    end
  end

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (pair_write),
    .test_mode (test_mode),
    .gclk      (data_gclk)
  );

  always_ff @(posedge data_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rsram_wdata <= '0;
    end else begin
      rsram_wdata <= {in_data, pair_data};
    end
  end

  // Negative half, straight through
  logic        pass_valid;
  logic        pass_first;
  logic        pass_gclk;
  logic [31:0] pass_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_first <= 1'b0;
    end else begin
      pass_valid <= negative;
      pass_first <= position == NEGATIVE_START;
    end
  end

  clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (negative),
    .test_mode (test_mode),
    .gclk      (pass_gclk)
  );

  always_ff @(posedge pass_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pass_data <= '0;
    end else begin
      pass_data <= in_data;
    end
  end

  // Output registers
  logic out_valid_next;
  logic out_gclk;

  assign out_valid_next = (pass_valid && !local_hold) || readout_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_out_valid <= 1'b0;
      grid_out_first <= 1'b0;
      grid_out_last <= 1'b0;
    end else begin
      grid_out_valid <= out_valid_next;
      grid_out_first <= pass_valid && pass_first && !local_hold && !readout_load;
      grid_out_last <= readout_load && readout_last;
    end
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_valid_next),
    .test_mode (test_mode),
    .gclk      (out_gclk)
  );

  always_ff @(posedge out_gclk or negedge rst_n) begin
    if (!rst_n) begin
      grid_out_data <= '0;
    end else if (readout_load) begin
      grid_out_data <= readout_cycle[1] ? word[31:0] : word[63:32];
    end else begin
      grid_out_data <= pass_data;
    end
  end

  // Schedule checks
  // Checked at the falling edge, by which a reset applied from a random
  // start has reached rst_n, so the state is never judged before it.
  // verilator lint_off SYNCASYNCNET
  always @(negedge clk) begin
    if (rst_n) begin
      assert (!(pass_valid && readout_load));
      assert (!(readout_start && readout_active));
      assert (!(pair_write && write_pending));
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
