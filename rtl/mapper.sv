module mapper (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               adv,
  input  logic               scan_en,
  input  logic               epoch_load,
  input  logic               synced,
  input  logic               head_valid,
  input  logic [3:0]         head_word,
  input  logic               bank,
  input  logic               table_we,
  input  logic [7:0]         table_addr,
  input  logic [2:0]         table_wdata,
  output logic [2:0]         table_rdata,
  output logic               pop_req,
  output logic signed [11:0] a_i,
  output logic signed [11:0] a_q,
  output logic signed [11:0] b_i,
  output logic signed [11:0] b_q,
  output logic               mark,
  output logic               mark_set
);

  function automatic logic signed [11:0] cosine(input logic [2:0] phase);
    case (phase)
      3'd0: return 12'sd1024;
      3'd1, 3'd7: return 12'sd724;
      3'd3, 3'd5: return -12'sd724;
      3'd4: return -12'sd1024;
      default: return 12'sd0;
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

  // k and s run on the free clock with adv as the enable, so that epoch_load
  // can restart them at an edge where the gated clock is stopped
  logic [2:0] k;
  logic [2:0] s;
  logic       epoch_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k <= '0;
      s <= '0;
      epoch_step <= 1'b0;
    end else begin
      epoch_step <= epoch_load;
      if (epoch_load) begin
        k <= '0;
        s <= '0;
      end else if (adv) begin
        k <= (k == 3'd5) ? 3'd0 : k + 3'd1;
        s <= s + 3'd2;
      end
    end
  end

  assign pop_req = adv & (k == 3'd0);

  // the epoch step is a forced advance, so R1 takes the mark at this edge
  assign mark_set = epoch_step;

  // R1 chip and phase of the step
  logic [3:0]      chip;
  logic [3:0]      r1_chip;
  logic [7:0][1:0] r1_chip_low;
  logic [7:0][2:1] r1_phase;
  logic            r1_valid;
  logic            r1_mark;

  assign chip = head_valid ? head_word : r1_chip;

  // the table select: r1_chip[3:2] and the bank pick one of eight slices of
  // the table, and each slice reads its pair with its own copy of chip[1:0]
  // and the phase, so that every copy drives the muxes of one slice. keep
  // stops synthesis from merging the copies, and r1_chip with them
  (* keep *)
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_chip <= '0;
      r1_chip_low <= '0;
      r1_phase <= '0;
    end else begin
      r1_chip <= chip;
      r1_chip_low <= {8{chip[1:0]}};
      r1_phase <= {8{s[2:1]}};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r1_mark <= 1'b0;
    end else begin
      r1_valid <= synced;
      r1_mark <= epoch_step;
    end
  end

  // R2 table reads
  logic [2:0] first_phase;
  logic [2:0] second_phase;
  logic [2:0] r2_first;
  logic [2:0] r2_second;
  logic       r2_valid;
  logic       r2_mark;

  phase_table table_flops (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(table_we),
    .address(table_addr),
    .write_data(table_wdata),
    .read_data(table_rdata),
    .slice({bank, r1_chip[3:2]}),
    .chip_in_slice(r1_chip_low),
    .phase_in_slice(r1_phase),
    .first_phase(first_phase),
    .second_phase(second_phase)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_first <= '0;
      r2_second <= '0;
      r2_valid <= 1'b0;
      r2_mark <= 1'b0;
    end else begin
      r2_first <= first_phase;
      r2_second <= second_phase;
      r2_valid <= r1_valid;
      r2_mark <= r1_mark;
    end
  end

  // R3 phase to I/Q
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_i <= '0;
      a_q <= '0;
      b_i <= '0;
      b_q <= '0;
      mark <= 1'b0;
    end else begin
      a_i <= r2_valid ? cosine(r2_first) : 12'sd0;
      a_q <= r2_valid ? cosine(r2_first - 3'd2) : 12'sd0;
      b_i <= r2_valid ? cosine(r2_second) : 12'sd0;
      b_q <= r2_valid ? cosine(r2_second - 3'd2) : 12'sd0;
      mark <= r2_mark;
    end
  end

endmodule
