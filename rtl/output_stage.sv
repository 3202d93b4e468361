module output_stage (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [13:0] y_i,
  input  logic signed [13:0] y_q,
  input  logic               y_mark,
  input  logic               mute_req,
  input  logic               offset_binary,
  output logic signed [13:0] dac_i,
  output logic signed [13:0] dac_q,
  output logic               format
);

  logic mute;
  logic mute_next;
  logic format_next;

  assign mute_next = mute_req || (mute && !y_mark);
  assign format_next = y_mark ? offset_binary : format;

  // mute resets to 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mute <= 1'b1;
      dac_i <= '0;
      dac_q <= '0;
      format <= 1'b0;
    end else begin
      mute <= mute_next;
      format <= format_next;
      dac_i <= (mute_next ? '0 : y_i) ^ {format_next, 13'b0};
      dac_q <= (mute_next ? '0 : y_q) ^ {format_next, 13'b0};
    end
  end

endmodule
