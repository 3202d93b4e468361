module farrow (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         epoch_load,
  input  logic [31:0]        ratio,
  input  logic [31:0]        start_phase,
  input  logic signed [13:0] hb_i,
  input  logic signed [13:0] hb_q,
  input  logic               hb_mark,
  output logic               adv,
  output logic signed [13:0] x_i,
  output logic signed [13:0] x_q,
  output logic               x_mark
);

  // phase accumulator
  logic [31:0] step;
  logic [31:0] acc;
  logic [15:0] mu;
  logic [15:0] mu_square;
  logic [32:0] next_acc;
  logic [31:0] next_phase;
  logic [15:0] high_square;
  logic [15:0] cross_term;
  logic [15:0] low_square;
  logic [31:0] square_sum;
  logic        window_loaded;

  assign next_acc = {1'b0, acc} + {1'b0, step};

  // the high half of the phase feeds the squares, so its reload select has a
  // copy of epoch_load to itself. the other copy takes the low half, the step
  // and the advance
  assign next_phase[31:16] = epoch_load[0] ? start_phase[31:16] : next_acc[31:16];
  assign next_phase[15:0] = epoch_load[1] ? start_phase[15:0] : next_acc[15:0];

  // the square of mu takes two stages, so its 8 x 8 products are taken from
  // the accumulator's next value and the square still lands beside mu
  assign square_sum = (32'(high_square) << 16) + (32'(cross_term) << 9) + 32'(low_square);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 32'hC000_0000;
      acc <= '0;
      mu <= '0;
      mu_square <= '0;
      high_square <= '0;
      cross_term <= '0;
      low_square <= '0;
      window_loaded <= 1'b0;
    end else begin
      mu <= acc[31:16];
      mu_square <= square_sum[31:16];
      high_square <= 16'(next_phase[31:24]) * 16'(next_phase[31:24]);
      cross_term <= 16'(next_phase[31:24]) * 16'(next_phase[23:16]);
      low_square <= 16'(next_phase[23:16]) * 16'(next_phase[23:16]);
      window_loaded <= adv;
      acc <= next_phase;
      if (epoch_load[1]) begin
        step <= ratio;
      end
    end
  end

  // adv reaches the capture SRAM's port registers, so it clears at an edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adv <= 1'b0;
    end else begin
      adv <= epoch_load[1] || next_acc[32];
    end
  end

  // window clock
  logic window_clk;

  // the gate is open during reset, so gated registers are cleared even when
  // the reset starts without an edge
  clock_gate gate (
    .clk(clk),
    .enable(adv || !rst_n),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  // mark pipeline
  // the window mark holds through idle cycles and is passed on only in the
  // cycle after the window load
  logic       window_mark;
  logic [4:1] stage_mark;

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_mark <= 1'b0;
    end else begin
      window_mark <= hb_mark;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_mark <= '0;
      x_mark <= 1'b0;
    end else begin
      stage_mark <= {stage_mark[3:1], window_mark & window_loaded};
      x_mark <= stage_mark[4];
    end
  end

  // fraction cube
  logic [15:0] mu_cube;

  assign mu_cube = 16'((32'(mu_square) * 32'(mu)) >> 16);

  // coefficient times unsigned byte
  function automatic logic signed [25:0] byte_product(logic signed [17:0] coefficient, logic [7:0] operand);
    byte_product = '0;
    for (int j = 0; j < 8; j++) begin
      byte_product += (26'(coefficient) & {26{operand[j]}}) <<< j;
    end
  endfunction

  logic signed [13:0] sample [2];
  logic signed [13:0] x [2];

  assign sample[0] = hb_i;
  assign sample[1] = hb_q;
  assign x_i = x[0];
  assign x_q = x[1];

  for (genvar r = 0; r < 2; r++) begin : rail

    // window, x0 oldest
    logic signed [13:0] x0;
    logic signed [13:0] x1;
    logic signed [13:0] x2;
    logic signed [13:0] x3;

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        x0 <= '0;
        x1 <= '0;
        x2 <= '0;
        x3 <= '0;
      end else begin
        x0 <= x1;
        x1 <= x2;
        x2 <= x3;
        x3 <= sample[r];
      end
    end

    // F1 coefficients
    logic signed [17:0] c3;
    logic signed [17:0] c2;
    logic signed [17:0] c1;
    logic signed [16:0] c0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        c3 <= '0;
        c2 <= '0;
        c1 <= '0;
        c0 <= '0;
      end else begin
        c3 <= 18'(x3) - 18'(x0) + 18'sd3 * (18'(x1) - 18'(x2));
        c2 <= 18'sd3 * (18'(x0) + 18'(x2)) - 18'sd6 * 18'(x1);
        c1 <= 18'sd6 * 18'(x2) - 18'sd2 * 18'(x0) - 18'sd3 * 18'(x1) - 18'(x3);
        c0 <= 17'sd6 * 17'(x1);
      end
    end

    // F1 powers
    // each rail registers its own copy of the powers because they gate every
    // partial product row and carry the highest fan-out. keep stops synthesis
    // from merging the copies.
    logic [15:0] fraction;
    logic [15:0] square;
    logic [15:0] cube;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fraction <= '0;
        square <= '0;
        cube <= '0;
      end else begin
        fraction <= mu;
        square <= mu_square;
        cube <= mu_cube;
      end
    end

    // F2 partial products
    // the powers are split into bytes and multiplied as and-gated rows, not
    // booth digits, because a booth sign bit would load a full row of xor
    // gates straight from the power flip-flop.
    logic signed [25:0] p1_high;
    logic signed [25:0] p1_low;
    logic signed [25:0] p2_high;
    logic signed [25:0] p2_low;
    logic signed [25:0] p3_high;
    logic signed [25:0] p3_low;
    logic signed [16:0] f2_c0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p1_high <= '0;
        p1_low <= '0;
        p2_high <= '0;
        p2_low <= '0;
        p3_high <= '0;
        p3_low <= '0;
        f2_c0 <= '0;
      end else begin
        p1_high <= byte_product(c1, fraction[15:8]);
        p1_low <= byte_product(c1, fraction[7:0]);
        p2_high <= byte_product(c2, square[15:8]);
        p2_low <= byte_product(c2, square[7:0]);
        p3_high <= byte_product(c3, cube[15:8]);
        p3_low <= byte_product(c3, cube[7:0]);
        f2_c0 <= c0;
      end
    end

    // F3 products
    logic signed [33:0] p1;
    logic signed [33:0] p2;
    logic signed [33:0] p3;
    logic signed [16:0] f3_c0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p1 <= '0;
        p2 <= '0;
        p3 <= '0;
        f3_c0 <= '0;
      end else begin
        p1 <= (34'(p1_high) <<< 8) + 34'(p1_low);
        p2 <= (34'(p2_high) <<< 8) + 34'(p2_low);
        p3 <= (34'(p3_high) <<< 8) + 34'(p3_low);
        f3_c0 <= f2_c0;
      end
    end

    // F4 sum and shift
    logic signed [35:0] total;
    logic signed [19:0] h;

    assign total = (36'(f3_c0) <<< 16) + 36'(p1) + 36'(p2) + 36'(p3);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        h <= '0;
      end else begin
        h <= 20'(total >>> 16);
      end
    end

    // F5 scaling, rounding and saturation
    // 10923 goes in as signed digits and 2^15 joins the same adder tree. the
    // limits are compared on h in parallel, because h * 10923 + 2^15 leaves
    // the 14-bit range exactly for h above 49147 or below -49153, so the sum
    // may wrap at 30 bits.
    logic signed [29:0] scaled;
    logic signed [13:0] rounded;

    assign scaled = (30'(h) <<< 13) + (30'(h) <<< 11) + (30'(h) <<< 9) + (30'(h) <<< 7)
                  + (30'(h) <<< 5) + (30'(h) <<< 4) - (30'(h) <<< 2) - 30'(h) + 30'sd32768;
    assign rounded = 14'(scaled >>> 16);

    // no reset, since x is the capture SRAM's write data
    always_ff @(posedge clk) begin
      if (h > 20'sd49147) begin
        x[r] <= 14'sd8191;
      end else if (h < -20'sd49153) begin
        x[r] <= -14'sd8192;
      end else begin
        x[r] <= rounded;
      end
    end

  end

endmodule
