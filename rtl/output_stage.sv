module output_stage (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [13:0] y_i,
  input  logic signed [13:0] y_q,
  input  logic               y_mark,
  input  logic               mute_req,
  output logic signed [13:0] dac_i,
  output logic signed [13:0] dac_q
);

  logic mute;
  logic mute_next;

  assign mute_next = mute_req || (mute && !y_mark);

  // mute resets to 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mute <= 1'b1;
      dac_i <= '0;
      dac_q <= '0;
    end else begin
      mute <= mute_next;
      dac_i <= mute_next ? '0 : y_i;
      dac_q <= mute_next ? '0 : y_q;
    end
  end

endmodule
