`timescale 1ns/1ps

/* verilator lint_off DECLFILENAME */
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 9;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;
  parameter DELAY = 3;
  parameter T_HOLD = 1;

  // kept so that the wrapper's VERBOSE override also elaborates against this model, which prints nothing
  /* verilator lint_off UNUSEDPARAM */
  parameter VERBOSE = 0;
  /* verilator lint_on UNUSEDPARAM */

  localparam BYTE_WIDTH = DATA_WIDTH / NUM_WMASKS;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input clk0;
  input csb0;
  input web0;
  input [NUM_WMASKS-1:0] wmask0;
  input [ADDR_WIDTH-1:0] addr0;
  input [DATA_WIDTH-1:0] din0;
  output reg [DATA_WIDTH-1:0] dout0;
  input clk1;
  input csb1;
  input [ADDR_WIDTH-1:0] addr1;
  output reg [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  reg csb0_reg;
  reg web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;

  wire write0 = !csb0_reg && !web0_reg;
  wire read0 = !csb0_reg && web0_reg;
  wire collision = write0 && !csb1_reg && addr0_reg == addr1_reg;

  function [DATA_WIDTH-1:0] merge;
    input [DATA_WIDTH-1:0] stored;
    input [DATA_WIDTH-1:0] written;
    input [NUM_WMASKS-1:0] mask;
    integer b;
    begin
      merge = stored;
      for (b = 0; b < NUM_WMASKS; b = b + 1)
        if (mask[b])
          merge[b*BYTE_WIDTH +: BYTE_WIDTH] = written[b*BYTE_WIDTH +: BYTE_WIDTH];
    end
  endfunction

  // input registers
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    dout0 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    dout1 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  // port 0 write and read
  always @(negedge clk0) begin
    if (write0)
      mem[addr0_reg] <= merge(mem[addr0_reg], din0_reg, wmask0_reg);
    if (read0)
      dout0 <= #(DELAY) mem[addr0_reg];
  end

  // port 1 read
  // A read of the word that port 0 writes at the same edge returns the
  // complement of the new word, because the macro leaves it undefined and a
  // two-state simulator would otherwise hide a missing bypass. The merge gives
  // the same word whether or not the write has already run.
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      if (collision)
        dout1 <= #(DELAY) ~merge(mem[addr1_reg], din0_reg, wmask0_reg);
      else
        dout1 <= #(DELAY) mem[addr1_reg];
    end
  end

endmodule
