module fifo_write_side #(
  parameter int WIDTH       = 5,
  parameter int READ_STAGES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [WIDTH-1:0]      word_in,
  input  logic [7:0]            read_ptr,
  input  logic                  reader_ready,
  output logic [7:0]            write_ptr,
  output logic                  overflow_toggle,
  output logic                  write_active,
  output logic [7:0][WIDTH-1:0] words
);

  logic [WIDTH-1:0] sampled;
  logic [7:0]       read_ptr_seen;
  logic             reader_hold;
  logic [7:0]       write_next;
  logic             full;
  logic             push;
  logic             drop;

  // reader state
  synchronizer #(.WIDTH(8), .STAGES(READ_STAGES)) read_ptr_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(read_ptr),
    .q(read_ptr_seen)
  );

  // inverted so that this side leaves its own reset assuming a ready reader
  synchronizer #(.WIDTH(1), .STAGES(2)) hold_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(~reader_ready),
    .q(reader_hold)
  );

  // johnson pointer
  assign write_next = {write_ptr[6:0], ~write_ptr[7]};
  assign full       = read_ptr_seen == ~write_ptr;
  assign push       = write_active && !reader_hold && !full;
  assign drop       = write_active && !reader_hold && full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled         <= '0;
      write_active    <= 1'b0;
      write_ptr       <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      sampled      <= word_in;
      write_active <= !reader_hold;
      if (reader_hold) begin
        write_ptr <= '0;
      end else if (push) begin
        write_ptr <= write_next;
      end
      if (drop) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  // storage, one word per pointer bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (push && (write_ptr[i] != write_next[i])) begin
          words[i] <= sampled;
        end
      end
    end
  end

endmodule
