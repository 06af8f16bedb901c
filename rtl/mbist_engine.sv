// Memory BIST: March C- over the even, odd and reorder SRAMs at once, through their BIST ports.
// A start puts the partition into hold until the next core reset. We wait for the units to stop
// their own accesses, switch A_BIST_EN with idle cycles on both sides, and sweep the 512 addresses
// of the reorder SRAM. The 64x64 SRAMs take part while the address is below 64.
module mbist_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        mbist_start,
  output logic        hold,
  output logic        mbist_done,
  output logic [2:0]  mbist_fail,
  output logic        bist_en,

  output logic        even_bist_men,
  output logic        even_bist_wen,
  output logic        even_bist_ren,
  output logic [5:0]  even_bist_addr,
  output logic [63:0] even_bist_wdata,
  input  logic [63:0] even_rdata,

  output logic        odd_bist_men,
  output logic        odd_bist_wen,
  output logic        odd_bist_ren,
  output logic [5:0]  odd_bist_addr,
  output logic [63:0] odd_bist_wdata,
  input  logic [63:0] odd_rdata,

  output logic        reorder_bist_men,
  output logic        reorder_bist_wen,
  output logic        reorder_bist_ren,
  output logic [8:0]  reorder_bist_addr,
  output logic [63:0] reorder_bist_wdata,
  input  logic [63:0] reorder_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    ENABLE,
    MARCH,
    DRAIN,
    DISABLE,
    DONE
  } state_t;

  // Idle cycles around the A_BIST_EN changes
  // The units stop their own accesses within two cycles of hold, so A_BIST_EN rises four cycles after it.
  localparam logic [2:0] ENTER_WAIT = 3'd3;
  localparam logic [2:0] ENABLE_WAIT = 3'd1;
  localparam logic [2:0] DRAIN_WAIT = 3'd3;
  localparam logic [2:0] DISABLE_WAIT = 3'd1;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       start;
  state_t     state;
  logic [2:0] wait_count;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;

  // Current operation of the march
  logic       descending;
  logic       single_op;
  logic       op_read;
  logic       op_value;
  logic       address_last;
  logic       small_active;

  assign descending = element == 3'd3 || element == 3'd4;
  assign single_op = element == 3'd0 || element == LAST_ELEMENT;
  assign op_read = element != 3'd0 && !second_op;
  assign op_value = op_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign address_last = descending ? address == 9'd0 : address == 9'd511;
  assign small_active = address[8:6] == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= mbist_start;
    end
  end

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      hold <= 1'b0;
      bist_en <= 1'b0;
      mbist_done <= 1'b0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else begin
      if (state != IDLE && state != DONE) begin
        wait_count <= wait_count + 3'd1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            hold <= 1'b1;
            state <= ENTER;
            wait_count <= '0;
          end
        end
        ENTER: begin
          if (wait_count == ENTER_WAIT) begin
            bist_en <= 1'b1;
            state <= ENABLE;
            wait_count <= '0;
          end
        end
        ENABLE: begin
          if (wait_count == ENABLE_WAIT) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (!single_op && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!address_last) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element == LAST_ELEMENT) begin
              state <= DRAIN;
              wait_count <= '0;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end
          end
        end
        DRAIN: begin
          if (wait_count == DRAIN_WAIT) begin
            bist_en <= 1'b0;
            state <= DISABLE;
            wait_count <= '0;
          end
        end
        DISABLE: begin
          if (wait_count == DISABLE_WAIT) begin
            mbist_done <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  // BIST port registers, one set for each SRAM
  logic marching;
  logic even_value;
  logic odd_value;
  logic reorder_value;

  assign marching = state == MARCH;
  assign even_bist_wdata = {64{even_value}};
  assign odd_bist_wdata = {64{odd_value}};
  assign reorder_bist_wdata = {64{reorder_value}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_bist_men <= 1'b0;
      even_bist_wen <= 1'b0;
      even_bist_ren <= 1'b0;
      even_bist_addr <= '0;
      even_value <= 1'b0;
      odd_bist_men <= 1'b0;
      odd_bist_wen <= 1'b0;
      odd_bist_ren <= 1'b0;
      odd_bist_addr <= '0;
      odd_value <= 1'b0;
      reorder_bist_men <= 1'b0;
      reorder_bist_wen <= 1'b0;
      reorder_bist_ren <= 1'b0;
      reorder_bist_addr <= '0;
      reorder_value <= 1'b0;
    end else begin
      even_bist_men <= marching && small_active;
      even_bist_wen <= marching && small_active && !op_read;
      even_bist_ren <= marching && small_active && op_read;
      even_bist_addr <= address[5:0];
      even_value <= op_value;
      odd_bist_men <= marching && small_active;
      odd_bist_wen <= marching && small_active && !op_read;
      odd_bist_ren <= marching && small_active && op_read;
      odd_bist_addr <= address[5:0];
      odd_value <= op_value;
      reorder_bist_men <= marching;
      reorder_bist_wen <= marching && !op_read;
      reorder_bist_ren <= marching && op_read;
      reorder_bist_addr <= address;
      reorder_value <= op_value;
    end
  end

  // Read check: command, access, compare
  logic       command_expect;
  logic [2:0] access_read;
  logic       access_expect;
  logic [2:0] check_read;
  logic       check_expect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_expect <= 1'b0;
      access_read <= '0;
      access_expect <= 1'b0;
      check_read <= '0;
      check_expect <= 1'b0;
    end else begin
      command_expect <= op_value;
      access_read <= {reorder_bist_ren, odd_bist_ren, even_bist_ren};
      access_expect <= command_expect;
      check_read <= access_read;
      check_expect <= access_expect;
    end
  end

  // Read data, registered at the macro pins
  logic [63:0] rdata [3];
  logic [2:0]  mismatch;

  assign rdata[0] = even_rdata;
  assign rdata[1] = odd_rdata;
  assign rdata[2] = reorder_rdata;

  for (genvar s = 0; s < 3; s++) begin : g_check
    logic        word_gclk;
    logic [63:0] word;

    clock_gate u_word_gate (
      .clk       (clk),
      .enable    (access_read[s]),
      .test_mode (test_mode),
      .gclk      (word_gclk)
    );

    always_ff @(posedge word_gclk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= rdata[s];
      end
    end

    assign mismatch[s] = check_expect ? !(&word) : |word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= '0;
    end else begin
      mbist_fail <= mbist_fail | (check_read & mismatch);
    end
  end

  // No access of either kind next to an A_BIST_EN change
  // Checked at the falling edge, by which a reset applied from a random
  // start has reached rst_n, so the state is never judged before it.
  // verilator lint_off SYNCASYNCNET
  always @(negedge clk) begin
    if (rst_n) begin
      assert (!(bist_en != $past(bist_en)) || !(even_bist_men || odd_bist_men || reorder_bist_men));
      assert (!bist_en || hold);
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
