module obs_crossing (
  input  logic        clk_obs,
  input  logic        obs_rst_n,
  input  logic [11:0] obs_i,
  input  logic [11:0] obs_q,
  input  logic        clk,
  input  logic        rst_n,
  output logic [11:0] zr_i,
  output logic [11:0] zr_q,
  output logic        running,
  output logic        underflow,
  output logic        overflow,
  output logic        restart,
  output logic [3:0]  fill
);

  logic [7:0]       write_ptr;
  logic             overflow_toggle;
  logic             write_active;
  logic [7:0][23:0] words;
  logic             reader_ready;
  logic [7:0]       write_ptr_seen;
  logic             link_up;
  logic             link_lost;
  logic             dropped;

  logic [7:0] read_ptr;

  function automatic logic [7:0] advance(input logic [7:0] ptr);
    return {ptr[6:0], ~ptr[7]};
  endfunction

  function automatic logic [3:0] distance(input logic [7:0] bits);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count = count + {3'b000, bits[i]};
    end
    return count;
  endfunction

  // the read pointer returns through two stages; with three the writer sees
  // 7 of 8 words and one slip of clk_obs across a clk_core edge overflows
  fifo_write_side #(.WIDTH(24), .READ_STAGES(2)) writer (
    .clk(clk_obs),
    .rst_n(obs_rst_n),
    .word_in({obs_q, obs_i}),
    .read_ptr(read_ptr),
    .reader_ready(reader_ready),
    .write_ptr(write_ptr),
    .overflow_toggle(overflow_toggle),
    .write_active(write_active),
    .words(words)
  );

  // read side, clk_core
  fifo_read_link link (
    .clk(clk),
    .rst_n(rst_n),
    .write_ptr(write_ptr),
    .overflow_toggle(overflow_toggle),
    .write_active(write_active),
    .reader_ready(reader_ready),
    .write_ptr_seen(write_ptr_seen),
    .link_up(link_up),
    .link_lost(link_lost),
    .dropped(dropped)
  );

  // head word
  logic [7:0]  read_slot;
  logic [23:0] head_entry;
  logic [3:0]  fill_seen;
  logic        empty;
  logic        pop;

  assign read_slot = read_ptr ^ advance(read_ptr);

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < 8; i++) begin
      head_entry = head_entry | (words[i] & {24{read_slot[i]}});
    end
  end

  assign fill_seen = distance(write_ptr_seen ^ read_ptr);
  assign empty     = read_ptr == write_ptr_seen;

  // the first pop is taken at the edge that ends the cycle in which the fill
  // reaches 2, because one more cycle of waiting leaves the writer seeing 7 words
  assign pop = link_up && !empty && (running || fill_seen >= 4'd2);

  // no reset, since zr is the capture SRAM's write data
  always_ff @(posedge clk) begin
    {zr_q, zr_i} <= pop ? head_entry : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      running   <= 1'b0;
      underflow <= 1'b0;
      overflow  <= 1'b0;
      restart   <= 1'b0;
      fill      <= '0;
    end else begin
      running   <= pop;
      underflow <= link_up && running && empty;
      overflow  <= dropped;
      restart   <= link_lost;
      fill      <= link_up ? fill_seen : 4'd0;

      if (!link_up) begin
        read_ptr <= '0;
      end else if (pop) begin
        read_ptr <= advance(read_ptr);
      end
    end
  end

endmodule
