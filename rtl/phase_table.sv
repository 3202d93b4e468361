module phase_table (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            write_enable,
  input  logic [7:0]      address,
  input  logic [2:0]      write_data,
  output logic [2:0]      read_data,
  // the pair address {bank, chip, phase} in two parts: the top three bits
  // {bank, chip[3:2]} pick one of eight slices of 16 pairs, and each slice
  // has its own copy of the low four bits {chip[1:0], phase}, so that no
  // select register drives more than one slice
  input  logic [2:0]      slice,
  input  logic [7:0][1:0] chip_in_slice,
  input  logic [7:0][2:1] phase_in_slice,
  output logic [2:0]      first_phase,
  output logic [2:0]      second_phase
);

  logic [255:0][2:0] entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else if (write_enable) begin
      entry[address] <= write_data;
    end
  end

  assign read_data = entry[address];

  // both phases of a step differ in the lowest index bit only
  logic [7:0][2:0] slice_first;
  logic [7:0][2:0] slice_second;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      slice_first[n] = entry[{3'(n), chip_in_slice[n], phase_in_slice[n], 1'b0}];
      slice_second[n] = entry[{3'(n), chip_in_slice[n], phase_in_slice[n], 1'b1}];
    end
  end

  assign first_phase = slice_first[slice];
  assign second_phase = slice_second[slice];

endmodule
