module phase_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write_enable,
  input  logic [7:0] address,
  input  logic [2:0] write_data,
  output logic [2:0] read_data,
  input  logic [6:0] pair_address,
  output logic [2:0] first_phase,
  output logic [2:0] second_phase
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
  assign first_phase = entry[{pair_address, 1'b0}];
  assign second_phase = entry[{pair_address, 1'b1}];

endmodule
