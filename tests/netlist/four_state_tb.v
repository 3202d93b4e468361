`timescale 1ns/1ps

module four_state_tb;

  localparam RESET_CYCLES = 40;
  localparam CHECK_CYCLES = 400;
  localparam SIGNALS = 10;

  reg clk_core = 1'b0;
  reg clk_cfg = 1'b0;
  reg clk_chip = 1'b0;
  reg clk_obs = 1'b0;
  reg reset_n = 1'b0;

  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_arready;
  wire s_axi_bvalid;
  wire s_axi_rvalid;
  wire [1:0] s_axi_bresp;
  wire [1:0] s_axi_rresp;
  wire [31:0] s_axi_rdata;
  wire [13:0] dac_i;
  wire [13:0] dac_q;
  wire [8:0] scan_out;

  tributary dut (
    .clk_core      (clk_core),
    .rst_core_n    (reset_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (reset_n),
    .s_axi_awaddr  (16'h0000),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h00000000),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'h0000),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .clk_chip      (clk_chip),
    .rst_chip_n    (reset_n),
    .chip_data_a   (1'b0),
    .chip_pilot_a  (1'b0),
    .chip_data_b   (1'b0),
    .chip_pilot_b  (1'b0),
    .chip_epoch    (1'b0),
    .clk_obs       (clk_obs),
    .rst_obs_n     (reset_n),
    .obs_i         (12'h000),
    .obs_q         (12'h000),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (9'h000),
    .scan_out      (scan_out)
  );

  // clk_core and clk_cfg
  // clk_cfg toggles on every rising edge of clk_core, so it rises with every other one
  initial forever begin
    #6.109;
    clk_core = 1'b1;
    clk_cfg = ~clk_cfg;
    #6.109;
    clk_core = 1'b0;
  end

  // asynchronous clocks
  initial begin
    #31.4;
    forever #48.876 clk_chip = ~clk_chip;
  end

  initial begin
    #2.5;
    forever #6.109 clk_obs = ~clk_obs;
  end

  // unknown bits per signal
  integer bad_cycles [0:SIGNALS-1];
  real first_time [0:SIGNALS-1];
  reg [31:0] first_value [0:SIGNALS-1];
  real release_time;

  task sample(input integer index, input [31:0] value);
    if (^value === 1'bx) begin
      if (bad_cycles[index] == 0) begin
        first_time[index] = $realtime - release_time;
        first_value[index] = value;
      end
      bad_cycles[index] = bad_cycles[index] + 1;
    end
  endtask

  task report(input integer index, input [8*16:1] name, input integer width);
    $display("signal %0s width %0d unknown_cycles %0d first %0.3f value %b",
             name, width, bad_cycles[index], first_time[index], first_value[index]);
  endtask

  integer i;
  integer cycle;

  initial begin
    for (i = 0; i < SIGNALS; i = i + 1) begin
      bad_cycles[i] = 0;
      first_time[i] = 0.0;
      first_value[i] = 0;
    end

    // reset in func mode
    repeat (RESET_CYCLES) @(posedge clk_core);
    #3.0;
    reset_n = 1'b1;
    release_time = $realtime;
    $display("reset released at %0.3f ns after %0d clk_core cycles", release_time, RESET_CYCLES);

    // outputs sampled mid-cycle
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk_core);
      sample(0, s_axi_awready);
      sample(1, s_axi_wready);
      sample(2, s_axi_arready);
      sample(3, s_axi_bvalid);
      sample(4, s_axi_rvalid);
      sample(5, s_axi_bresp);
      sample(6, s_axi_rresp);
      sample(7, dac_i);
      sample(8, dac_q);
      sample(9, scan_out);
    end

    report(0, "s_axi_awready", 1);
    report(1, "s_axi_wready", 1);
    report(2, "s_axi_arready", 1);
    report(3, "s_axi_bvalid", 1);
    report(4, "s_axi_rvalid", 1);
    report(5, "s_axi_bresp", 2);
    report(6, "s_axi_rresp", 2);
    report(7, "dac_i", 14);
    report(8, "dac_q", 14);
    report(9, "scan_out", 9);
    $display("checked %0d clk_core cycles", CHECK_CYCLES);
    $finish;
  end

endmodule
