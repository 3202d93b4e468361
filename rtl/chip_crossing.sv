module chip_crossing (
  input  logic       clk_chip,
  input  logic       chip_rst_n,
  input  logic       chip_data_a,
  input  logic       chip_pilot_a,
  input  logic       chip_data_b,
  input  logic       chip_pilot_b,
  input  logic       chip_epoch,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pop_req,
  output logic       head_valid,
  output logic [3:0] head_word,
  output logic       synced,
  output logic [4:0] epoch_load,
  output logic       mute_req,
  output logic       underflow,
  output logic       overflow,
  output logic       restart,
  output logic [3:0] fill
);

  logic [7:0]      write_ptr;
  logic            overflow_toggle;
  logic            write_active;
  logic [7:0][4:0] words;
  logic            reader_ready;
  logic [7:0]      write_ptr_seen;
  logic            link_up;
  logic            link_lost;
  logic            dropped;

  logic [7:0] read_ptr;
  logic [7:0] seen_ptr;
  logic [7:0] epoch_ptr;
  logic       epoch_take;
  logic       epoch_load_local;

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

  // johnson-coded FIFO as in "Design and Implementation of a GALS Adapter for
  // ANoC based Architectures", section "Johnson encoding for FIFO design"
  fifo_write_side #(.WIDTH(5)) writer (
    .clk(clk_chip),
    .rst_n(chip_rst_n),
    .word_in({chip_epoch, chip_pilot_b, chip_data_b, chip_pilot_a, chip_data_a}),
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

  // head selection
  logic [7:0] read_slot;
  logic [7:0] epoch_slot;
  logic [7:0] head_slot;
  logic [4:0] head_entry;
  logic       empty;
  logic       head_flagged;
  logic       regular_ready;

  assign read_slot  = read_ptr ^ advance(read_ptr);
  assign epoch_slot = epoch_ptr ^ advance(epoch_ptr);
  assign head_slot  = epoch_take ? epoch_slot : read_slot;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < 8; i++) begin
      head_entry = head_entry | (words[i] & {5{head_slot[i]}});
    end
  end

  // a flagged word is held back for its epoch pop in cycle E+2
  assign empty         = read_ptr == write_ptr_seen;
  assign head_flagged  = head_entry[4];
  assign regular_ready = !empty && !head_flagged;

  assign head_valid = link_up && (epoch_take || (synced && pop_req && regular_ready));
  assign head_word  = {head_entry[0], head_entry[1], head_entry[2], head_entry[3]};

  // retimed epoch, flagged word newly visible
  logic [7:0] new_slot;
  logic [7:0] epoch_flags;
  logic       epoch_seen;

  assign new_slot = seen_ptr ^ write_ptr_seen;

  for (genvar i = 0; i < 8; i++) begin : flag_bits
    assign epoch_flags[i] = words[i][4];
  end

  assign epoch_seen = link_up && ((new_slot & epoch_flags) != '0);

  // pops and faults
  logic regular_pop;
  logic discard_pop;
  logic underflow_next;
  logic fault;

  assign regular_pop    = synced && pop_req && regular_ready && !epoch_take;
  assign discard_pop    = !synced && (read_ptr != seen_ptr) && !head_flagged && !epoch_take;
  assign underflow_next = link_up && synced && pop_req && empty && !epoch_take;
  assign fault          = underflow_next || dropped || link_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr   <= '0;
      seen_ptr   <= '0;
      epoch_ptr  <= '0;
      epoch_take <= 1'b0;
      synced     <= 1'b0;
      underflow  <= 1'b0;
      overflow   <= 1'b0;
      restart    <= 1'b0;
      mute_req   <= 1'b0;
      fill       <= '0;
    end else begin
      underflow <= underflow_next;
      overflow  <= dropped;
      restart   <= link_lost;
      mute_req  <= fault;

      if (!link_up) begin
        read_ptr   <= '0;
        seen_ptr   <= '0;
        epoch_take <= 1'b0;
        synced     <= 1'b0;
        fill       <= '0;
      end else begin
        seen_ptr   <= write_ptr_seen;
        epoch_take <= epoch_load_local;
        fill       <= distance(write_ptr_seen ^ read_ptr);

        if (epoch_seen) begin
          epoch_ptr <= seen_ptr;
        end

        // the epoch pop drops whatever is still ahead of the flagged word
        if (epoch_take) begin
          read_ptr <= advance(epoch_ptr);
        end else if (regular_pop || discard_pop) begin
          read_ptr <= advance(read_ptr);
        end

        if (fault) begin
          synced <= 1'b0;
        end else if (epoch_load_local) begin
          synced <= 1'b1;
        end
      end
    end
  end

  // epoch load copies
  // the read side keeps one copy and every consuming unit gets its own, in
  // the order farrow (two), mapper, core_registers, adaptation, because
  // their loads are spread over the die. each copy is a register of its own,
  // so that synthesis cannot narrow them to one
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_load_local <= 1'b0;
    end else if (!link_up) begin
      epoch_load_local <= 1'b0;
    end else begin
      epoch_load_local <= epoch_seen;
    end
  end

  for (genvar n = 0; n < 5; n++) begin : epoch_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        epoch_load[n] <= 1'b0;
      end else if (!link_up) begin
        epoch_load[n] <= 1'b0;
      end else begin
        epoch_load[n] <= epoch_seen;
      end
    end
  end

endmodule
