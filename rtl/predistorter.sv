module predistorter #(
  parameter int DPD_TAPS = 3
) (
  input  logic                      clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                      rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic signed [13:0]        x_i,
  input  logic signed [13:0]        x_q,
  input  logic                      x_mark,
  input  logic                      dpd_enable,
  input  logic [DPD_TAPS-1:0]       gain_csb0,
  input  logic [DPD_TAPS-1:0]       gain_web0,
  input  logic [9*DPD_TAPS-1:0]     gain_addr0,
  input  logic [32*DPD_TAPS-1:0]    gain_din0,
  output logic [32*DPD_TAPS-1:0]    gain_dout0,
  output logic signed [13:0]        y_i,
  output logic signed [13:0]        y_q,
  output logic                      y_mark
);

  localparam int LINE_LENGTH = DPD_TAPS + 2;
  localparam int SUM_WIDTH = 31 + $clog2(DPD_TAPS);
  localparam int ROUNDED_WIDTH = SUM_WIDTH - 14;

  // sample and mark delay lines
  logic [LINE_LENGTH-1:0][13:0] line_i;
  logic [LINE_LENGTH-1:0][13:0] line_q;
  logic [8:0] mark_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_i <= '0;
      line_q <= '0;
      mark_line <= '0;
    end else begin
      line_i <= {line_i[LINE_LENGTH-2:0], x_i};
      line_q <= {line_q[LINE_LENGTH-2:0], x_q};
      mark_line <= {mark_line[7:0], x_mark};
    end
  end

  assign y_mark = mark_line[8];

  // D1 squares as sum and carry pairs
  // the carries are resolved in D2 with the power sum, to leave room in D1
  // for the route from the x register
  logic [1:0][29:0] square_i;
  logic [1:0][29:0] square_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i <= '0;
      square_q <= '0;
    end else begin
      square_i <= carry_save_product({{2{x_i[13]}}, x_i}, booth_digits(x_i));
      square_q <= carry_save_product({{2{x_q[13]}}, x_q}, booth_digits(x_q));
    end
  end

  // D2 power index
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] power;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0] index;

  assign power = 28'(square_i[0]) + 28'(square_i[1]) + 28'(square_q[0]) + 28'(square_q[1]);
  assign index = |power[27:26] ? 9'd511 : power[25:17];

  // SRAM address and select registers
  // these drive SRAM inputs, so they have no asynchronous reset. the select
  // turns off at the first edge of a reset, which lets a latched read finish
  logic [DPD_TAPS-1:0][8:0] address;
  logic [DPD_TAPS-1:0] gain_csb1;

  always_ff @(posedge clk) begin
    address[0] <= index;
    for (int k = 1; k < DPD_TAPS; k++)
      address[k] <= address[k-1];
  end

  // each tap has its own copy of the select, because the three SRAMs are
  // placed far apart. every copy is a register of its own, because synthesis
  // narrows a kept vector whose bits load the same value
  for (genvar k = 0; k < DPD_TAPS; k++) begin : select
    (* keep *)
    always_ff @(posedge clk) begin
      gain_csb1[k] <= !rst_n;
    end
  end

  // taps
  logic [DPD_TAPS-1:0][30:0] tap_i;
  logic [DPD_TAPS-1:0][30:0] tap_q;

  for (genvar k = 0; k < DPD_TAPS; k++) begin : tap
    localparam logic [31:0] FORCED_GAIN = k == 0 ? 32'h0000_4000 : 32'h0000_0000;

    logic [8:0] write_address;
    logic [31:0] write_data;
    logic [31:0] read_data;
    logic collision;

    assign write_address = gain_addr0[9*k +: 9];
    assign write_data = gain_din0[32*k +: 32];
    assign collision = !gain_csb0[k] && !gain_web0[k] && !gain_csb1[k] && write_address == address[k];

    sram_512x32 gain (
      .clk(clk),
      .csb0(gain_csb0[k]),
      .web0(gain_web0[k]),
      .wmask0(4'hF),
      .addr0(write_address),
      .din0(write_data),
      .dout0(gain_dout0[32*k +: 32]),
      .csb1(gain_csb1[k]),
      .addr1(address[k]),
      .dout1(read_data)
    );

    // D3 read source
    // decided from the registers that the SRAM latches, so that only a 2:1
    // mux sits between the late read data and D4
    logic take_read;
    logic [31:0] held_gain;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        take_read <= 1'b0;
        held_gain <= '0;
      end else begin
        take_read <= dpd_enable && !gain_csb1[k] && !collision;
        if (!dpd_enable)
          held_gain <= FORCED_GAIN;
        else if (collision)
          held_gain <= write_data;
        else
          held_gain <= '0;
      end
    end

    // D4 gain register
    logic [31:0] gain_word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        gain_word <= '0;
      else
        gain_word <= take_read ? read_data : held_gain;
    end

    // D4 booth digits
    // every product has its own copy of the digits, so that a select drives
    // the rows of one multiplier only. keep stops synthesis from merging the
    // copies of one sample back into a single flip-flop
    logic [20:0] digits_ii;
    logic [20:0] digits_qq;
    logic [20:0] digits_iq;
    logic [20:0] digits_qi;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        digits_ii <= '0;
        digits_qq <= '0;
        digits_iq <= '0;
        digits_qi <= '0;
      end else begin
        digits_ii <= booth_digits(line_i[2+k]);
        digits_qq <= booth_digits(line_q[2+k]);
        digits_iq <= booth_digits(line_q[2+k]);
        digits_qi <= booth_digits(line_i[2+k]);
      end
    end

    // D5 carry-save products
    logic [15:0] gain_i;
    logic [15:0] gain_q;
    logic [1:0][29:0] partial_ii;
    logic [1:0][29:0] partial_qq;
    logic [1:0][29:0] partial_iq;
    logic [1:0][29:0] partial_qi;

    assign gain_i = gain_word[15:0];
    assign gain_q = gain_word[31:16];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        partial_ii <= '0;
        partial_qq <= '0;
        partial_iq <= '0;
        partial_qi <= '0;
      end else begin
        partial_ii <= carry_save_product(gain_i, digits_ii);
        partial_qq <= carry_save_product(gain_q, digits_qq);
        partial_iq <= carry_save_product(gain_i, digits_iq);
        partial_qi <= carry_save_product(gain_q, digits_qi);
      end
    end

    // D6 real products
    logic signed [29:0] product_ii;
    logic signed [29:0] product_qq;
    logic signed [29:0] product_iq;
    logic signed [29:0] product_qi;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_ii <= '0;
        product_qq <= '0;
        product_iq <= '0;
        product_qi <= '0;
      end else begin
        product_ii <= partial_ii[0] + partial_ii[1];
        product_qq <= partial_qq[0] + partial_qq[1];
        product_iq <= partial_iq[0] + partial_iq[1];
        product_qi <= partial_qi[0] + partial_qi[1];
      end
    end

    // D7 complex sum
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_i[k] <= '0;
        tap_q[k] <= '0;
      end else begin
        tap_i[k] <= 31'(product_ii) - 31'(product_qq);
        tap_q[k] <= 31'(product_iq) + 31'(product_qi);
      end
    end
  end

  // D8 sum of taps
  logic signed [SUM_WIDTH-1:0] tap_sum_i;
  logic signed [SUM_WIDTH-1:0] tap_sum_q;
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;

  always_comb begin
    tap_sum_i = '0;
    tap_sum_q = '0;
    for (int k = 0; k < DPD_TAPS; k++) begin
      tap_sum_i += SUM_WIDTH'(signed'(tap_i[k]));
      tap_sum_q += SUM_WIDTH'(signed'(tap_q[k]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= tap_sum_i;
      sum_q <= tap_sum_q;
    end
  end

  // D9 rounding and saturation
  localparam logic signed [13:0] Y_MAX = 14'sh1FFF;
  localparam logic signed [13:0] Y_MIN = 14'sh2000;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SUM_WIDTH-1:0] biased_i;
  logic signed [SUM_WIDTH-1:0] biased_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign biased_i = sum_i + SUM_WIDTH'(8192);
  assign biased_q = sum_q + SUM_WIDTH'(8192);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_i <= '0;
      y_q <= '0;
    end else begin
      y_i <= saturate(biased_i[SUM_WIDTH-1:14]);
      y_q <= saturate(biased_q[SUM_WIDTH-1:14]);
    end
  end

  // radix-4 booth digits of a sample, three bits each as {negative, double, single}
  function automatic logic [20:0] booth_digits(input logic [13:0] sample);
    logic [14:0] bits;
    logic [2:0] group;
    bits = {sample, 1'b0};
    for (int j = 0; j < 7; j++) begin
      group = bits[2*j +: 3];
      booth_digits[3*j+2] = group[2];
      booth_digits[3*j+1] = group[2] ? group[1:0] == 2'b00 : group[1:0] == 2'b11;
      booth_digits[3*j] = group[1] ^ group[0];
    end
  endfunction

  function automatic logic [1:0][29:0] full_adders(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    full_adders[0] = a ^ b ^ c;
    full_adders[1] = {(a[28:0] & b[28:0]) | (a[28:0] & c[28:0]) | (b[28:0] & c[28:0]), 1'b0};
  endfunction

  // gain times sample as a sum and carry pair, modulo 2^30
  function automatic logic [1:0][29:0] carry_save_product(input logic [15:0] gain, input logic [20:0] digits);
    logic [29:0] row [8];
    logic [2:0] digit;
    logic [16:0] multiple;
    logic [1:0][29:0] level_a;
    logic [1:0][29:0] level_b;
    logic [1:0][29:0] level_c;
    logic [1:0][29:0] level_d;
    logic [1:0][29:0] level_e;

    // one row per digit, negated by inversion and a one in row 7
    row[7] = '0;
    for (int j = 0; j < 7; j++) begin
      digit = digits[3*j +: 3];
      multiple = ({17{digit[0]}} & {gain[15], gain}) | ({17{digit[1]}} & {gain, 1'b0});
      multiple = multiple ^ {17{digit[2]}};
      row[j] = 30'(signed'(multiple)) << (2 * j);
      row[7][2*j] = digit[2];
    end

    // eight rows to two
    level_a = full_adders(row[0], row[1], row[2]);
    level_b = full_adders(row[3], row[4], row[5]);
    level_c = full_adders(level_a[0], level_a[1], level_b[0]);
    level_d = full_adders(level_b[1], row[6], row[7]);
    level_e = full_adders(level_c[0], level_c[1], level_d[0]);
    carry_save_product = full_adders(level_e[0], level_e[1], level_d[1]);
  endfunction

  function automatic logic signed [13:0] saturate(input logic signed [ROUNDED_WIDTH-1:0] value);
    if (value > ROUNDED_WIDTH'(Y_MAX))
      return Y_MAX;
    else if (value < ROUNDED_WIDTH'(Y_MIN))
      return Y_MIN;
    else
      return 14'(value);
  endfunction

endmodule
