module complex_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  input  logic               conjugate,
  output logic signed [32:0] product_i,
  output logic signed [32:0] product_q
);

  // three real products instead of four, with k = b_i (a_i + a_q)
  //   a b       = (k - a_q (b_i + b_q)) + j (k - a_i (b_i - b_q))
  //   a conj(b) = (k - a_q (b_i - b_q)) + j (k - a_i (b_i + b_q))
  // every product and result fits in 33 bits

  logic signed [16:0] sum_b;
  logic signed [16:0] difference_b;

  logic signed [15:0] shared_b;
  logic signed [16:0] shared_a;
  logic signed [15:0] in_phase_a;
  logic signed [16:0] in_phase_b;
  logic signed [15:0] quadrature_a;
  logic signed [16:0] quadrature_b;

  logic signed [32:0] shared_term;
  logic signed [32:0] in_phase_term;
  logic signed [32:0] quadrature_term;

  assign sum_b = 17'(b_i) + 17'(b_q);
  assign difference_b = 17'(b_i) - 17'(b_q);

  // pre-adds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shared_b <= '0;
      shared_a <= '0;
      in_phase_a <= '0;
      in_phase_b <= '0;
      quadrature_a <= '0;
      quadrature_b <= '0;
    end else begin
      shared_b <= b_i;
      shared_a <= 17'(a_i) + 17'(a_q);
      in_phase_a <= a_i;
      in_phase_b <= conjugate ? sum_b : difference_b;
      quadrature_a <= a_q;
      quadrature_b <= conjugate ? difference_b : sum_b;
    end
  end

  // real products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shared_term <= '0;
      in_phase_term <= '0;
      quadrature_term <= '0;
    end else begin
      shared_term <= 33'(shared_b) * 33'(shared_a);
      in_phase_term <= 33'(in_phase_a) * 33'(in_phase_b);
      quadrature_term <= 33'(quadrature_a) * 33'(quadrature_b);
    end
  end

  // sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= shared_term - quadrature_term;
      product_q <= shared_term - in_phase_term;
    end
  end

endmodule
