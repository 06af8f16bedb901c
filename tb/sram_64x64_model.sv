`timescale 1ns/1ps

// Delay-line SRAM macro for simulation, with the behaviour of the kit's functional model: while
// A_BIST_EN is high the BIST pins, clock included, stand in for the functional ones; a write
// stores the bits that the bit mask selects and, with A_REN, also puts the stored word out; a
// read puts the stored word out; A_DOUT holds between accesses and A_DLY does nothing.
//
// +sram_stuck=PATH:WORD:BIT:VALUE gives the macro inside the instance whose name ends in PATH
// (such as u_ant1.u_odd_sram) a cell stuck at VALUE. No other run sees a difference from the
// kit's model.
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam int WORDS = 64;

  logic [63:0] memory [WORDS];
  logic [63:0] read_word;

  // Stuck cell
  // The initial block declares nothing, so that %m names the instance and not a block inside it.
  logic stuck = 0;
  int stuck_word = 0;
  int stuck_bit = 0;
  logic stuck_value = 0;
  string setting;
  string fields [4];
  string instance_name;
  int field;
  int start;

  initial begin
    if ($value$plusargs("sram_stuck=%s", setting)) begin
      field = 0;
      start = 0;
      for (int i = 0; i <= setting.len(); i++) begin
        if (i == setting.len() || setting.getc(i) == ":") begin
          if (field < 4) fields[field] = setting.substr(start, i - 1);
          field++;
          start = i + 1;
        end
      end
      instance_name = $sformatf("%m");
      if (field == 4 && name_ends_in(instance_name, {fields[0], ".u_macro"})) begin
        stuck = 1;
        stuck_word = fields[1].atoi();
        stuck_bit = fields[2].atoi();
        stuck_value = fields[3].atoi() != 0;
        $display("SRAM model: %s has bit %0d of word %0d stuck at %0d", instance_name, stuck_bit,
                 stuck_word, stuck_value);
      end
    end
  end

  // The gate-level runs name a partition instance u_u_ant1 where RTL has u_ant1, so the tail may
  // also follow an underscore.
  function automatic logic name_ends_in(input string name, input string tail);
    if (tail.len() > name.len()) return 0;
    if (tail.len() < name.len() && !(name.getc(name.len() - tail.len() - 1) inside {".", "_"})) return 0;
    return name.substr(name.len() - tail.len(), name.len() - 1) == tail;
  endfunction

  // BIST multiplexer
  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [5:0]  address;
  logic [63:0] data;
  logic [63:0] mask;

  assign clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read    = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  // Access
  function automatic logic [63:0] stored(input int word, input logic [63:0] value);
    logic [63:0] result;
    result = value;
    if (stuck && word == stuck_word) result[stuck_bit] = stuck_value;
    return result;
  endfunction

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= stored(int'(address), (memory[address] & ~mask) | (data & mask));
      if (read) read_word <= (memory[address] & ~mask) | (data & mask);
    end else if (enable && read) begin
      read_word <= stored(int'(address), memory[address]);
    end
  end

  assign A_DOUT = read_word;

endmodule
