module capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arm,
  input  logic        adv,
  input  logic        epoch_load,
  input  logic [13:0] x_i,
  input  logic [13:0] x_q,
  input  logic [11:0] zr_i,
  input  logic [11:0] zr_q,
  input  logic [15:0] capture_delay,
  input  logic [7:0]  loop_delay,
  output logic        busy,
  output logic        done,
  output logic        tx_write,
  output logic [9:0]  tx_address,
  output logic [31:0] tx_word,
  output logic        obs_write,
  output logic [9:0]  obs_address,
  output logic [31:0] obs_word
);

  logic        armed;
  logic        waiting;
  logic        recording;
  logic [15:0] delay_count;
  logic        delay_zero;
  logic [7:0]  obs_delay;
  logic [10:0] position;
  logic [10:0] obs_position;
  logic        starting;
  logic        active;
  logic        last;

  // delay_zero is delay_count == 0, registered from the next count, because the
  // compare otherwise shares the decrement's borrow chain and starts the capture late
  assign starting = waiting && delay_zero && adv;
  assign active = starting || recording;

  // sample streams
  assign tx_write = active && !position[10];
  assign tx_address = position[9:0];
  assign tx_word = {{2{x_q[13]}}, x_q, {2{x_i[13]}}, x_i};

  // before the loop delay has passed the offset is negative and has bit 10
  // set, so that one bit bounds the observation window on both sides. It is
  // counted beside position, not subtracted from it, to keep the subtractor
  // out of the SRAM write path
  assign obs_write = active && !obs_position[10];
  assign obs_address = obs_position[9:0];
  assign obs_word = {{2{zr_q[11]}}, zr_q, 2'b00, {2{zr_i[11]}}, zr_i, 2'b00};

  assign last = obs_write && obs_address == 10'd1023;

  // sequencer
  // synchronous reset, because the SRAM port registers sample this state and
  // must see it change only at an edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      armed <= 1'b0;
      waiting <= 1'b0;
      recording <= 1'b0;
      delay_count <= '0;
      delay_zero <= 1'b1;
      obs_delay <= '0;
      position <= '0;
      obs_position <= '0;
    end else begin
      done <= 1'b0;

      if (arm && !busy) begin
        busy <= 1'b1;
        armed <= 1'b1;
        delay_count <= capture_delay;
        delay_zero <= capture_delay == 16'd0;
        obs_delay <= loop_delay;
        obs_position <= -{3'd0, loop_delay};
      end

      if (armed && epoch_load) begin
        armed <= 1'b0;
        waiting <= 1'b1;
      end

      if (waiting && !delay_zero) begin
        delay_count <= delay_count - 16'd1;
        delay_zero <= delay_count == 16'd1;
      end

      if (starting) begin
        waiting <= 1'b0;
        recording <= 1'b1;
      end

      if (active) begin
        position <= position + 11'd1;
        obs_position <= obs_position + 11'd1;
      end

      if (last) begin
        busy <= 1'b0;
        done <= 1'b1;
        recording <= 1'b0;
        position <= '0;
        obs_position <= -{3'd0, obs_delay};
      end
    end
  end

endmodule
