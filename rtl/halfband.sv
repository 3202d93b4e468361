module halfband (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               adv,
  input  logic               scan_en,
  input  logic signed [11:0] a_i,
  input  logic signed [11:0] a_q,
  input  logic signed [11:0] b_i,
  input  logic signed [11:0] b_q,
  input  logic               mark_in,
  output logic signed [13:0] y_i,
  output logic signed [13:0] y_q,
  output logic               mark_out
);

  // h[2m] x in canonical signed digits, which keeps every product to six
  // terms or fewer
  function automatic logic signed [29:0] weighted(input logic signed [12:0] x, input int m);
    logic signed [29:0] w;
    w = 30'(x);
    case (m)
      0: return w + (w <<< 2) - (w <<< 5);
      1: return w - (w <<< 2) - (w <<< 5) + (w <<< 7);
      2: return -(w <<< 1) + (w <<< 3) + (w <<< 5) - (w <<< 8);
      3: return -(w <<< 2) - (w <<< 4) - (w <<< 6) + (w <<< 9);
      4: return w - (w <<< 2) + (w <<< 4) + (w <<< 8) - (w <<< 10);
      5: return -w - (w <<< 2) - (w <<< 5) + (w <<< 8) + (w <<< 10);
      6: return -(w <<< 2) - (w <<< 5) + (w <<< 7) - (w <<< 11);
      7: return (w <<< 1) - (w <<< 3) - (w <<< 6) - (w <<< 10) + (w <<< 12);
      8: return (w <<< 3) - (w <<< 9) - (w <<< 12);
      9: return (w <<< 1) - (w <<< 3) + (w <<< 5) + (w <<< 7) - (w <<< 10) + (w <<< 13);
      10: return -w + (w <<< 3) + (w <<< 5) - (w <<< 10) + (w <<< 12) - (w <<< 14);
      default: return w + (w <<< 2) + (w <<< 5) + (w <<< 9) + (w <<< 13) + (w <<< 15);
    endcase
  endfunction

  logic gated_clk;

  // the gate is open during reset, so gated registers are cleared even when
  // the reset starts without an edge
  clock_gate gate (
    .clk(clk),
    .enable(adv || !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  logic signed [11:0] older [2];
  logic signed [11:0] newer [2];
  logic signed [13:0] y [2];

  assign older[0] = a_i;
  assign older[1] = a_q;
  assign newer[0] = b_i;
  assign newer[1] = b_q;
  assign y_i = y[0];
  assign y_q = y[1];

  for (genvar r = 0; r < 2; r++) begin : rail

    // DL delay line
    // newer samples fill the even taps d[2n] and older ones the odd taps
    // d[2n+1]. odd taps past the centre have zero coefficients and are left out.
    logic signed [11:0] even_tap [24];
    logic signed [11:0] odd_tap [12];

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int n = 0; n < 24; n++) begin
          even_tap[n] <= '0;
        end
        for (int n = 0; n < 12; n++) begin
          odd_tap[n] <= '0;
        end
      end else begin
        even_tap[0] <= newer[r];
        for (int n = 1; n < 24; n++) begin
          even_tap[n] <= even_tap[n-1];
        end
        odd_tap[0] <= older[r];
        for (int n = 1; n < 12; n++) begin
          odd_tap[n] <= odd_tap[n-1];
        end
      end
    end

    // PA pre-adds
    logic signed [12:0] pre_sum [12];
    logic signed [11:0] pa_centre;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int m = 0; m < 12; m++) begin
          pre_sum[m] <= '0;
        end
        pa_centre <= '0;
      end else begin
        for (int m = 0; m < 12; m++) begin
          pre_sum[m] <= 13'(even_tap[m]) + 13'(even_tap[23-m]);
        end
        pa_centre <= odd_tap[11];
      end
    end

    // PR products
    logic signed [29:0] product [12];
    logic signed [11:0] pr_centre;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int m = 0; m < 12; m++) begin
          product[m] <= '0;
        end
        pr_centre <= '0;
      end else begin
        for (int m = 0; m < 12; m++) begin
          product[m] <= weighted(pre_sum[m], m);
        end
        pr_centre <= pa_centre;
      end
    end

    // SUM rounding and saturation
    logic signed [29:0] total;
    logic signed [14:0] rounded;

    always_comb begin
      total = (30'(pr_centre) <<< 16) + 30'sd16384;
      for (int m = 0; m < 12; m++) begin
        total = total + product[m];
      end
    end

    assign rounded = 15'(total >>> 15);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        y[r] <= '0;
      end else if (rounded > 15'sd8191) begin
        y[r] <= 14'sd8191;
      end else if (rounded < -15'sd8192) begin
        y[r] <= -14'sd8192;
      end else begin
        y[r] <= 14'(rounded);
      end
    end

  end

  // epoch mark with the newest pair
  logic dl_mark;
  logic pa_mark;
  logic pr_mark;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_mark <= 1'b0;
      pa_mark <= 1'b0;
      pr_mark <= 1'b0;
      mark_out <= 1'b0;
    end else begin
      dl_mark <= mark_in;
      pa_mark <= dl_mark;
      pr_mark <= pa_mark;
      mark_out <= pr_mark;
    end
  end

endmodule
