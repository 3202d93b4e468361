module tributary #(
  parameter int DPD_TAPS = 3
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        clk_chip,
  input  logic        rst_chip_n,
  input  logic        chip_data_a,
  input  logic        chip_pilot_a,
  input  logic        chip_data_b,
  input  logic        chip_pilot_b,
  input  logic        chip_epoch,

  input  logic        clk_obs,
  input  logic        rst_obs_n,
  input  logic [11:0] obs_i,
  input  logic [11:0] obs_q,

  output logic [13:0] dac_i,
  output logic [13:0] dac_q,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic chip_rst_n;
  logic obs_rst_n;
  logic cfg_rst_synced;
  logic cfg_rst_n;

  reset_sync core_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync chip_reset_sync (
    .clk(clk_chip),
    .rst_in_n(rst_chip_n),
    .scan_mode(scan_mode),
    .rst_out_n(chip_rst_n)
  );

  reset_sync obs_reset_sync (
    .clk(clk_obs),
    .rst_in_n(rst_obs_n),
    .scan_mode(scan_mode),
    .rst_out_n(obs_rst_n)
  );

  // rst_cfg_n is synchronized on assertion as well as release, because the
  // AXI slave uses it as a synchronous reset
  synchronizer #(
    .WIDTH(1),
    .STAGES(2)
  ) cfg_reset_sync (
    .clk(clk_cfg),
    .rst_n(1'b1),
    .d(rst_cfg_n),
    .q(cfg_rst_synced)
  );

  assign cfg_rst_n = cfg_rst_synced || scan_mode;

  // crossing and datapath signals
  logic                      adv;
  logic [4:0]                epoch_load;
  logic                      synced;
  logic                      pop_req;
  logic                      head_valid;
  logic [3:0]                head_word;
  logic                      chip_mute_req;
  logic                      chip_underflow;
  logic                      chip_overflow;
  logic                      chip_restart;
  logic [3:0]                chip_fill;

  logic [11:0]               zr_i;
  logic [11:0]               zr_q;
  logic                      obs_running;
  logic                      obs_underflow;
  logic                      obs_overflow;
  logic                      obs_restart;
  logic [3:0]                obs_fill;

  logic [11:0]               pair_a_i;
  logic [11:0]               pair_a_q;
  logic [11:0]               pair_b_i;
  logic [11:0]               pair_b_q;
  logic                      pair_mark;
  logic                      mark_set;
  logic [13:0]               hb_i;
  logic [13:0]               hb_q;
  logic                      hb_mark;
  logic [13:0]               x_i;
  logic [13:0]               x_q;
  logic                      x_mark;
  logic [13:0]               y_i;
  logic [13:0]               y_q;
  logic                      y_mark;

  logic [DPD_TAPS-1:0]       gain_csb0;
  logic [DPD_TAPS-1:0]       gain_web0;
  logic [9*DPD_TAPS-1:0]     gain_addr0;
  logic [32*DPD_TAPS-1:0]    gain_din0;
  logic [32*DPD_TAPS-1:0]    gain_dout0;

  // settings and accesses
  logic                      dpd_enable;
  logic                      bank;
  logic                      offset_binary;
  logic                      format;
  logic [31:0]               ratio;
  logic [31:0]               start_phase;
  logic [15:0]               capture_delay;
  logic [7:0]                loop_delay;
  logic [4:0]                lms_shift;
  logic [31:0]               g_obs;
  logic                      capture_arm;
  logic                      lms_start;
  logic                      capture_busy;
  logic                      lms_busy;
  logic                      capture_done;
  logic                      lms_done;

  logic                      table_we;
  logic [7:0]                table_addr;
  logic [2:0]                table_wdata;
  logic [2:0]                table_rdata;

  logic                      mem_req;
  logic                      mem_write;
  logic [15:0]               mem_addr;
  logic [31:0]               mem_wdata;
  logic [3:0]                mem_wstrb;
  logic                      mem_ack;
  logic                      mem_err;
  logic [31:0]               mem_rdata;

  logic                      access_req;
  logic [1:0]                access_write;
  logic [15:2]               access_addr;
  logic [31:0]               access_wdata;
  logic [3:0]                access_wstrb;
  logic                      access_ack;
  logic                      access_busy;
  logic                      access_error;
  logic [31:0]               access_rdata;

  // crossings
  chip_crossing chip_crossing (
    .clk_chip(clk_chip),
    .chip_rst_n(chip_rst_n),
    .chip_data_a(chip_data_a),
    .chip_pilot_a(chip_pilot_a),
    .chip_data_b(chip_data_b),
    .chip_pilot_b(chip_pilot_b),
    .chip_epoch(chip_epoch),
    .clk(clk_core),
    .rst_n(core_rst_n),
    .pop_req(pop_req),
    .head_valid(head_valid),
    .head_word(head_word),
    .synced(synced),
    .epoch_load(epoch_load),
    .mute_req(chip_mute_req),
    .underflow(chip_underflow),
    .overflow(chip_overflow),
    .restart(chip_restart),
    .fill(chip_fill)
  );

  obs_crossing obs_crossing (
    .clk_obs(clk_obs),
    .obs_rst_n(obs_rst_n),
    .obs_i(obs_i),
    .obs_q(obs_q),
    .clk(clk_core),
    .rst_n(core_rst_n),
    .zr_i(zr_i),
    .zr_q(zr_q),
    .running(obs_running),
    .underflow(obs_underflow),
    .overflow(obs_overflow),
    .restart(obs_restart),
    .fill(obs_fill)
  );

  // control
  axi_slave axi_slave (
    .clk(clk_cfg),
    .rst_n(cfg_rst_n),
    .core_rst_n(core_rst_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .access_req(access_req),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_wstrb(access_wstrb),
    .access_ack(access_ack),
    .access_busy(access_busy),
    .access_error(access_error),
    .access_rdata(access_rdata)
  );

  core_registers core_registers (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .access_req(access_req),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_wstrb(access_wstrb),
    .access_ack(access_ack),
    .access_busy(access_busy),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .epoch_load(epoch_load[3]),
    .dpd_enable(dpd_enable),
    .bank(bank),
    .offset_binary(offset_binary),
    .ratio(ratio),
    .start_phase(start_phase),
    .capture_delay(capture_delay),
    .loop_delay(loop_delay),
    .lms_shift(lms_shift),
    .g_obs(g_obs),
    .capture_arm(capture_arm),
    .lms_start(lms_start),
    .table_we(table_we),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata),
    .mem_req(mem_req),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_wstrb(mem_wstrb),
    .mem_ack(mem_ack),
    .mem_err(mem_err),
    .mem_rdata(mem_rdata),
    .chip_underflow(chip_underflow),
    .chip_overflow(chip_overflow),
    .chip_restart(chip_restart),
    .synced(synced),
    .chip_fill(chip_fill),
    .obs_underflow(obs_underflow),
    .obs_overflow(obs_overflow),
    .obs_restart(obs_restart),
    .obs_running(obs_running),
    .obs_fill(obs_fill),
    .capture_busy(capture_busy),
    .lms_busy(lms_busy),
    .capture_done(capture_done),
    .lms_done(lms_done),
    .format(format)
  );

  // datapath
  mapper mapper (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .adv(adv),
    .scan_en(scan_en),
    .epoch_load(epoch_load[2]),
    .synced(synced),
    .head_valid(head_valid),
    .head_word(head_word),
    .bank(bank),
    .table_we(table_we),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata),
    .pop_req(pop_req),
    .a_i(pair_a_i),
    .a_q(pair_a_q),
    .b_i(pair_b_i),
    .b_q(pair_b_q),
    .mark(pair_mark),
    .mark_set(mark_set)
  );

  halfband halfband (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .adv(adv),
    .scan_en(scan_en),
    .a_i(pair_a_i),
    .a_q(pair_a_q),
    .b_i(pair_b_i),
    .b_q(pair_b_q),
    .mark_in(pair_mark),
    .y_i(hb_i),
    .y_q(hb_q),
    .mark_out(hb_mark)
  );

  farrow farrow (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .epoch_load(epoch_load[1:0]),
    .ratio(ratio),
    .start_phase(start_phase),
    .hb_i(hb_i),
    .hb_q(hb_q),
    .hb_mark(hb_mark),
    .adv(adv),
    .x_i(x_i),
    .x_q(x_q),
    .x_mark(x_mark)
  );

  predistorter #(
    .DPD_TAPS(DPD_TAPS)
  ) predistorter (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .x_i(x_i),
    .x_q(x_q),
    .x_mark(x_mark),
    .dpd_enable(dpd_enable),
    .gain_csb0(gain_csb0),
    .gain_web0(gain_web0),
    .gain_addr0(gain_addr0),
    .gain_din0(gain_din0),
    .gain_dout0(gain_dout0),
    .y_i(y_i),
    .y_q(y_q),
    .y_mark(y_mark)
  );

  adaptation #(
    .DPD_TAPS(DPD_TAPS)
  ) adaptation (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .adv(adv),
    .epoch_load(epoch_load[4]),
    .x_i(x_i),
    .x_q(x_q),
    .zr_i(zr_i),
    .zr_q(zr_q),
    .capture_delay(capture_delay),
    .loop_delay(loop_delay),
    .lms_shift(lms_shift),
    .g_obs(g_obs),
    .capture_arm(capture_arm),
    .lms_start(lms_start),
    .mem_req(mem_req),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_wstrb(mem_wstrb),
    .mem_ack(mem_ack),
    .mem_err(mem_err),
    .mem_rdata(mem_rdata),
    .gain_csb0(gain_csb0),
    .gain_web0(gain_web0),
    .gain_addr0(gain_addr0),
    .gain_din0(gain_din0),
    .gain_dout0(gain_dout0),
    .capture_busy(capture_busy),
    .lms_busy(lms_busy),
    .capture_done(capture_done),
    .lms_done(lms_done)
  );

  // dac register
  output_stage output_stage (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .y_i(y_i),
    .y_q(y_q),
    .y_mark(y_mark),
    .mark_set(mark_set),
    .mute_req(chip_mute_req),
    .offset_binary(offset_binary),
    .dac_i(dac_i),
    .dac_q(dac_q),
    .format(format)
  );

endmodule
