module fifo_read_link (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] write_ptr,
  input  logic       overflow_toggle,
  input  logic       write_active,
  output logic       reader_ready,
  output logic [7:0] write_ptr_seen,
  output logic       link_up,
  output logic       link_lost,
  output logic       dropped
);

  logic writer_idle;
  logic writer_active_seen;
  logic toggle_seen;
  logic toggle_last;
  logic linked;

  // pointer, toggle and activity of the writer
  synchronizer #(.WIDTH(10), .STAGES(3)) pointer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({write_active, overflow_toggle, write_ptr}),
    .q({writer_active_seen, toggle_seen, write_ptr_seen})
  );

  // writer reset or clear, seen one stage ahead of the pointer
  synchronizer #(.WIDTH(1), .STAGES(2)) idle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(~write_active),
    .q(writer_idle)
  );

  // the link comes up on the pointer stage, so the first pointer it uses is the cleared one
  assign link_up   = reader_ready && !writer_idle && writer_active_seen;
  assign link_lost = linked && !link_up;
  assign dropped   = link_up && (toggle_seen != toggle_last);

  // ready only once the writer was seen cleared, so a short reset here is never missed there
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_ready <= 1'b0;
      toggle_last  <= 1'b0;
      linked       <= 1'b0;
    end else begin
      reader_ready <= reader_ready || writer_idle;
      toggle_last  <= toggle_seen;
      linked       <= link_up;
    end
  end

endmodule
