`timescale 1ns/1ps

module scan_shift_tb;

  localparam DEPTH = 65536;

  reg clock = 1'b0;
  reg [8:0] scan_in = 9'h000;
  wire [8:0] scan_out;
  reg [8:0] pattern [0:DEPTH-1];
  reg [8*1024:1] pattern_file;
  integer cycles;
  integer cycle;

  tributary dut (
    .clk_core      (clock),
    .rst_core_n    (1'b1),
    .clk_cfg       (clock),
    .rst_cfg_n     (1'b1),
    .s_axi_awaddr  (16'h0000),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'h00000000),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'h0000),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .clk_chip      (clock),
    .rst_chip_n    (1'b1),
    .chip_data_a   (1'b0),
    .chip_pilot_a  (1'b0),
    .chip_data_b   (1'b0),
    .chip_pilot_b  (1'b0),
    .chip_epoch    (1'b0),
    .clk_obs       (clock),
    .rst_obs_n     (1'b1),
    .obs_i         (12'h000),
    .obs_q         (12'h000),
    .dac_i         (),
    .dac_q         (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // all four clocks at 25 MHz in phase
  always #20 clock = ~clock;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("error: +patterns=FILE and +cycles=N are required");
      $finish;
    end
    if (cycles > DEPTH) begin
      $display("error: %0d cycles exceed the pattern memory of %0d", cycles, DEPTH);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    // sample, then drive the next bit while the clock is low
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      $display("out %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      #40;
    end
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
