module lms_engine #(
  parameter int DPD_TAPS = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic [4:0]              lms_shift,
  input  logic [31:0]             g_obs,
  output logic                    busy,
  output logic                    done,
  output logic                    sample_read,
  output logic [9:0]              sample_address,
  input  logic [1:0][31:0]        tx_dout,
  input  logic [1:0][31:0]        obs_dout,
  output logic [DPD_TAPS-1:0]     gain_read,
  output logic [8:0]              gain_read_address,
  output logic [DPD_TAPS-1:0]     gain_write,
  output logic [8:0]              gain_write_address,
  output logic [31:0]             gain_write_data,
  input  logic [32*DPD_TAPS-1:0]  gain_dout
);

  localparam int SAMPLES = 1024;

  // a table is read and written three cycles apart, so with four or more
  // cycles per slot every write lands before the next read of that table and
  // no bypass register is needed
  localparam int SLOT_CYCLES = (DPD_TAPS > 3) ? DPD_TAPS + 1 : 4;

  // the error word loads at a slot boundary and holds through the updates of
  // the next slot
  localparam logic [2:0]  ERROR_PHASE = 3'(SLOT_CYCLES - 4);
  localparam logic [2:0]  FETCH_PHASE = 3'(SLOT_CYCLES - 3);
  localparam logic [2:0]  LAST_PHASE = 3'(SLOT_CYCLES - 1);
  localparam logic [10:0] FIRST_UPDATE_SLOT = 11'(DPD_TAPS + 1);
  localparam logic [10:0] LAST_UPDATE_SLOT = 11'(SAMPLES + 1);
  localparam logic [10:0] LAST_SLOT = 11'(SAMPLES + 2);

  function automatic logic [15:0] saturate_16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end
    if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] error_part(input logic signed [15:0] sample,
                                             input logic signed [32:0] product);
    logic signed [19:0] difference;
    difference = 20'(sample) - 20'(product >>> 14) - 20'(product[13]);
    return saturate_16(difference);
  endfunction

  // the step registers hold 2u >>> s clamped to 18 bits, beyond which the gain
  // saturates anyway, and the rounding bit is added later as the carry of the
  // gain adder to keep a wide add out of the shift stage
  function automatic logic signed [17:0] doubled_step(input logic signed [32:0] product,
                                                      input logic [7:0] coarse,
                                                      input logic [3:0] fine,
                                                      input logic [15:0] mask);
    logic [48:0] extended;
    logic [20:0] partial;
    logic [17:0] shifted;
    logic        overflow;
    extended = {{15{product[32]}}, product, 1'b0};

    // shift by fours, then by ones
    partial = '0;
    for (int j = 0; j < 8; j++) begin
      partial = partial | ({21{coarse[j]}} & extended[4*j +: 21]);
    end
    shifted = '0;
    for (int j = 0; j < 4; j++) begin
      shifted = shifted | ({18{fine[j]}} & partial[j +: 18]);
    end

    // the result fits when product bits 31 down to 16 + s all match the sign
    overflow = |(mask & (product[31:16] ^ {16{product[32]}}));
    if (overflow) begin
      return product[32] ? -18'sd131072 : 18'sd131071;
    end
    return shifted;
  endfunction

  function automatic logic [15:0] updated_gain(input logic signed [15:0] gain,
                                               input logic signed [17:0] step,
                                               input logic carry);
    logic signed [19:0] sum;
    sum = (20'(gain) <<< 1) + 20'(step) + 20'(carry);
    return saturate_16(sum >>> 1);
  endfunction

  logic [10:0]               slot;
  logic [2:0]                phase;
  logic [2:0]                tap;
  logic                      boundary;
  logic                      fetching;
  logic                      error_step;
  logic                      update_step;

  logic [15:0]               g_i;
  logic [15:0]               g_q;
  logic [7:0]                shift_coarse;
  logic [3:0]                shift_fine;
  logic [15:0]               overflow_mask;
  logic [15:0]               new_overflow_mask;
  logic [2:0]                overflow_low;
  logic [15:4]               overflow_high;
  logic                      rounding;

  logic [31:0]               tx_data;
  logic [1:0][31:0]          obs_words;
  logic                      obs_bank;
  logic [31:0]               obs_data;
  logic signed [15:0]        sample_i;
  logic signed [15:0]        sample_q;
  logic signed [15:0]        square_input;
  logic [30:0]               square;
  logic [30:0]               first_square;
  logic [14:0]               power;
  logic [8:0]                index;
  logic [DPD_TAPS-1:0][31:0] x_history;
  logic [DPD_TAPS-1:0][8:0]  index_history;
  logic [31:0]               history_word;
  logic [8:0]                history_entry;

  logic [31:0]               operand_a;
  logic [31:0]               operand_b;
  logic signed [32:0]        product_i;
  logic signed [32:0]        product_q;
  logic [2:0]                error_stage;
  logic [3:0]                update_stage;
  logic [3:0][2:0]           tap_stage;
  logic [3:0][8:0]           entry_stage;

  logic [31:0]               error_word;
  logic signed [17:0]        step_i;
  logic signed [17:0]        step_q;
  logic [31:0]               gain_word;
  logic [31:0]               gain_data;

  // slots, sample m fetched in slot m, error in m + 1, updates in m + 2
  assign boundary = busy && phase == LAST_PHASE;
  assign fetching = busy && slot < 11'(SAMPLES);
  assign tap = (phase >= FETCH_PHASE) ? phase - FETCH_PHASE : phase + 3'd3;
  assign error_step = busy && phase == ERROR_PHASE;
  assign update_step = busy && phase != ERROR_PHASE && tap < 3'(DPD_TAPS)
                       && slot >= FIRST_UPDATE_SLOT && slot <= LAST_UPDATE_SLOT;

  // bit k of the overflow mask is set for shifts of at most k; bit 3 is the
  // same flag as shift_coarse[0] (a shift of at most 3), so it is not stored
  // twice: synthesis would merge two such flip-flops into one, and the
  // register-by-register comparison of the netlist with the RTL would then
  // find one of them missing
  assign new_overflow_mask = 16'hffff << lms_shift;
  assign overflow_mask = {overflow_high, shift_coarse[0], overflow_low};

  // the registers that reach an SRAM port register change only at an edge:
  // a clear between two edges, unordered against the deselect, could hand the
  // port a half-cleared access. Control takes a synchronous reset, and the
  // write payload none
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot <= '0;
      phase <= '0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      slot <= '0;
      phase <= '0;
    end else if (boundary) begin
      phase <= '0;
      slot <= slot + 11'd1;
      if (slot == LAST_SLOT) begin
        busy <= 1'b0;
      end
    end else if (busy) begin
      phase <= phase + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      g_i <= '0;
      g_q <= '0;
      shift_coarse <= '0;
      shift_fine <= '0;
      overflow_low <= '0;
      overflow_high <= '0;
    end else begin
      done <= boundary && slot == LAST_SLOT;
      if (start && !busy) begin
        g_i <= g_obs[15:0];
        g_q <= g_obs[31:16];
        // the shift is held as one-hot selects so that no flip-flop fans out
        // to the whole shifter
        shift_coarse <= 8'd1 << lms_shift[4:2];
        shift_fine <= 4'd1 << lms_shift[1:0];
        overflow_low <= new_overflow_mask[2:0];
        overflow_high <= new_overflow_mask[15:4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      rounding <= lms_shift != 5'd0;
    end
  end

  // capture reads
  assign sample_read = fetching && phase == FETCH_PHASE;
  assign sample_address = slot[9:0];

  assign sample_i = tx_data[15:0];
  assign sample_q = tx_data[31:16];

  // one squarer serves both rails, I in phase 0 and Q from phase 1 on
  assign square_input = (phase == 3'd0) ? sample_i : sample_q;
  assign power = 15'(({1'b0, first_square} + {1'b0, square}) >> 17);
  assign index = (power[14:9] != 6'd0) ? 9'd511 : power[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= '0;
      obs_words <= '0;
      obs_bank <= 1'b0;
      square <= '0;
      first_square <= '0;
      x_history <= '0;
      index_history <= '0;
    end else begin
      if (boundary && fetching) begin
        tx_data <= tx_dout[slot[9]];
        obs_bank <= slot[9];
      end
      // each bank's register is written from its own SRAM only, so that no
      // path runs from the other bank's SRAM to it
      if (boundary && fetching && !slot[9]) begin
        obs_words[0] <= obs_dout[0];
      end
      if (boundary && fetching && slot[9]) begin
        obs_words[1] <= obs_dout[1];
      end
      square <= 31'(32'(square_input) * 32'(square_input));
      if (phase == 3'd1) begin
        first_square <= square;
      end
      if (boundary) begin
        x_history <= {x_history[DPD_TAPS-2:0], tx_data};
        index_history <= {index_history[DPD_TAPS-2:0], index};
      end
    end
  end

  // operand select
  always_comb begin
    history_word = '0;
    history_entry = '0;
    for (int k = 0; k < DPD_TAPS; k++) begin
      if (tap == 3'(k)) begin
        history_word = x_history[k];
        history_entry = index_history[k];
      end
    end
  end

  // each observation SRAM's word has a register of its own, which placement
  // holds beside the macro, and the word is selected after the registers: the
  // read from the falling edge then ends beside the macro, and the selected
  // word crosses the die in the full cycle before the multiplier's pre-add
  assign obs_data = obs_words[obs_bank];

  assign operand_a = error_step ? {g_q, g_i} : error_word;
  assign operand_b = error_step ? obs_data : history_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_stage <= '0;
    end else begin
      error_stage <= {error_stage[1:0], error_step};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_stage <= '0;
    end else begin
      update_stage <= {update_stage[2:0], update_step};
    end
  end

  always_ff @(posedge clk) begin
    tap_stage <= {tap_stage[2:0], tap};
    entry_stage <= {entry_stage[2:0], history_entry};
  end

  complex_multiplier u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .a_i(operand_a[15:0]),
    .a_q(operand_a[31:16]),
    .b_i(operand_b[15:0]),
    .b_q(operand_b[31:16]),
    .conjugate(!error_step),
    .product_i(product_i),
    .product_q(product_q)
  );

  // error and step
  always_comb begin
    gain_word = '0;
    for (int k = 0; k < DPD_TAPS; k++) begin
      if (tap_stage[2] == 3'(k)) begin
        gain_word = gain_dout[32*k +: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_word <= '0;
    end else if (error_stage[2]) begin
      error_word <= {error_part(sample_q, product_q), error_part(sample_i, product_i)};
    end
  end

  always_ff @(posedge clk) begin
    if (update_stage[2]) begin
      step_i <= doubled_step(product_i, shift_coarse, shift_fine, overflow_mask);
      step_q <= doubled_step(product_q, shift_coarse, shift_fine, overflow_mask);
      gain_data <= gain_word;
    end
  end

  // gain port requests
  always_comb begin
    for (int k = 0; k < DPD_TAPS; k++) begin
      gain_read[k] = update_stage[0] && tap_stage[0] == 3'(k);
      gain_write[k] = update_stage[3] && tap_stage[3] == 3'(k);
    end
  end

  assign gain_read_address = entry_stage[0];
  assign gain_write_address = entry_stage[3];
  assign gain_write_data = {updated_gain(gain_data[31:16], step_q, rounding),
                            updated_gain(gain_data[15:0], step_i, rounding)};

endmodule
