module output_stage (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [13:0] y_i,
  input  logic signed [13:0] y_q,
  input  logic               y_mark,
  input  logic               mark_set,
  input  logic               mute_req,
  input  logic               offset_binary,
  output logic signed [13:0] dac_i,
  output logic signed [13:0] dac_q,
  output logic               format
);

  logic       mute;
  logic       mute_next;
  logic       format_next;
  logic [2:0] marks_in_flight;
  logic [2:0] marks_in_flight_next;
  logic [2:0] stale_marks;
  logic       fresh_mark;

  // a mark set before the last fault belongs to samples from before it, so
  // the marks in the pipeline at a fault are counted off before one may
  // clear the mute. marks come at most once per chip, so fewer than eight
  // are in flight
  assign marks_in_flight_next = marks_in_flight + 3'(mark_set) - 3'(y_mark);
  assign fresh_mark = y_mark && stale_marks == '0;

  assign mute_next = mute_req || (mute && !fresh_mark);
  assign format_next = y_mark ? offset_binary : format;

  // mute resets to 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mute <= 1'b1;
      marks_in_flight <= '0;
      stale_marks <= '0;
      dac_i <= '0;
      dac_q <= '0;
      format <= 1'b0;
    end else begin
      mute <= mute_next;
      marks_in_flight <= marks_in_flight_next;
      if (mute_req) begin
        stale_marks <= marks_in_flight_next;
      end else if (y_mark && stale_marks != '0) begin
        stale_marks <= stale_marks - 3'd1;
      end
      format <= format_next;
      dac_i <= (mute_next ? '0 : y_i) ^ {format_next, 13'b0};
      dac_q <= (mute_next ? '0 : y_q) ^ {format_next, 13'b0};
    end
  end

endmodule
