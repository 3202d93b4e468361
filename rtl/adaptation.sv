module adaptation #(
  parameter int DPD_TAPS = 3
) (
  input  logic                    clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                    rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                    scan_en,
  input  logic                    adv,
  input  logic                    epoch_load,
  input  logic [13:0]             x_i,
  input  logic [13:0]             x_q,
  input  logic [11:0]             zr_i,
  input  logic [11:0]             zr_q,
  input  logic [15:0]             capture_delay,
  input  logic [7:0]              loop_delay,
  input  logic [4:0]              lms_shift,
  input  logic [31:0]             g_obs,
  input  logic                    capture_arm,
  input  logic                    lms_start,
  input  logic                    mem_req,
  input  logic                    mem_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]             mem_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]             mem_wdata,
  input  logic [3:0]              mem_wstrb,
  output logic                    mem_ack,
  output logic                    mem_err,
  output logic [31:0]             mem_rdata,
  output logic [DPD_TAPS-1:0]     gain_csb0,
  output logic [DPD_TAPS-1:0]     gain_web0,
  output logic [9*DPD_TAPS-1:0]   gain_addr0,
  output logic [32*DPD_TAPS-1:0]  gain_din0,
  input  logic [32*DPD_TAPS-1:0]  gain_dout0,
  output logic                    capture_busy,
  output logic                    lms_busy,
  output logic                    capture_done,
  output logic                    lms_done
);

  logic                      tx_write;
  logic [9:0]                tx_address;
  logic [31:0]               tx_word;
  logic                      obs_write;
  logic [9:0]                obs_address;
  logic [31:0]               obs_word;

  logic                      sample_read;
  logic [9:0]                sample_address;
  logic [DPD_TAPS-1:0]       lms_read;
  logic [8:0]                lms_read_address;
  logic [DPD_TAPS-1:0]       lms_write;
  logic [8:0]                lms_write_address;
  logic [31:0]               lms_write_data;

  logic [4:0]                block;
  logic [1:0]                table_number;
  logic                      gain_hit;
  logic                      tx_hit;
  logic                      obs_hit;
  logic                      capture_hit;
  logic                      refused;
  logic                      granted;
  logic [2:0]                target;

  logic [DPD_TAPS-1:0]       gain_axi;
  logic [DPD_TAPS-1:0]       gain_access;
  logic [DPD_TAPS-1:0]       gain_store;
  logic [DPD_TAPS-1:0]       gain_idle;

  logic [3:0]                capture_store;
  logic [3:0]                capture_fetch;
  logic [3:0]                capture_axi;
  logic [3:0]                capture_access;
  logic [3:0]                capture_write;
  logic [3:0][8:0]           capture_next_address;
  logic [3:0][31:0]          capture_next_word;
  logic [3:0]                capture_idle;
  logic [3:0]                capture_csb0;
  logic [3:0]                capture_web0;
  logic [3:0][8:0]           capture_addr0;
  logic [3:0][31:0]          capture_din0;
  logic [3:0][31:0]          capture_dout0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][31:0]          capture_dout1;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0]                pending;
  logic [1:0]                pending_refused;
  logic [1:0]                pending_read;
  logic [1:0][2:0]           pending_target;
  logic                      read_valid;
  logic [3:0]                capture_select;
  logic [DPD_TAPS-1:0]       gain_select;
  logic [3:0][31:0]          capture_rdata;
  logic [DPD_TAPS-1:0][31:0] gain_rdata;

  // capture and lms
  capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .arm(capture_arm && !lms_busy),
    .adv(adv),
    .epoch_load(epoch_load),
    .x_i(x_i),
    .x_q(x_q),
    .zr_i(zr_i),
    .zr_q(zr_q),
    .capture_delay(capture_delay),
    .loop_delay(loop_delay),
    .busy(capture_busy),
    .done(capture_done),
    .tx_write(tx_write),
    .tx_address(tx_address),
    .tx_word(tx_word),
    .obs_write(obs_write),
    .obs_address(obs_address),
    .obs_word(obs_word)
  );

  lms_engine #(
    .DPD_TAPS(DPD_TAPS)
  ) u_lms_engine (
    .clk(clk),
    .rst_n(rst_n),
    .start(lms_start && !capture_busy && !capture_arm),
    .lms_shift(lms_shift),
    .g_obs(g_obs),
    .busy(lms_busy),
    .done(lms_done),
    .sample_read(sample_read),
    .sample_address(sample_address),
    .tx_dout(capture_dout0[1:0]),
    .obs_dout(capture_dout0[3:2]),
    .gain_read(lms_read),
    .gain_read_address(lms_read_address),
    .gain_write(lms_write),
    .gain_write_address(lms_write_address),
    .gain_write_data(lms_write_data),
    .gain_dout(gain_dout0)
  );

  // memory map
  assign block = mem_addr[15:11];
  assign table_number = block[1:0] - 2'd2;
  assign gain_hit = block >= 5'd2 && block < 5'(DPD_TAPS + 2);
  assign tx_hit = mem_addr[15:12] == 4'h4;
  assign obs_hit = mem_addr[15:12] == 4'h5;
  assign capture_hit = tx_hit || obs_hit;

  assign refused = !(gain_hit || capture_hit)
                   || (mem_write && mem_wstrb != 4'hf)
                   || (gain_hit && lms_busy)
                   || (capture_hit && (capture_busy || lms_busy));
  assign granted = mem_req && !refused;
  assign target = capture_hit ? {1'b1, obs_hit, mem_addr[11]} : {1'b0, table_number};

  // gain port 0
  always_comb begin
    for (int k = 0; k < DPD_TAPS; k++) begin
      gain_axi[k] = granted && !capture_hit && target[1:0] == 2'(k);
      gain_access[k] = lms_read[k] || lms_write[k] || gain_axi[k];
      gain_store[k] = lms_write[k] || (gain_axi[k] && mem_write);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DPD_TAPS; k++) begin
      gain_idle[k] <= !rst_n || !gain_access[k];
      gain_web0[k] <= !gain_store[k];
      if (lms_write[k]) begin
        gain_addr0[9*k +: 9] <= lms_write_address;
        gain_din0[32*k +: 32] <= lms_write_data;
      end else begin
        gain_addr0[9*k +: 9] <= lms_read[k] ? lms_read_address : mem_addr[10:2];
        gain_din0[32*k +: 32] <= mem_wdata;
      end
    end
  end

  // keep every macro deselected while the scan chains shift, so that
  // shifting never writes a word
  assign gain_csb0 = gain_idle | {DPD_TAPS{scan_en}};

  // capture port 0, in the order tx0, tx1, obs0, obs1
  assign capture_store = {obs_write && obs_address[9], obs_write && !obs_address[9],
                          tx_write && tx_address[9], tx_write && !tx_address[9]};
  assign capture_fetch = {2{sample_read && sample_address[9], sample_read && !sample_address[9]}};

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      capture_axi[h] = granted && capture_hit && target[1:0] == 2'(h);
      capture_access[h] = capture_store[h] || capture_fetch[h] || capture_axi[h];
      capture_write[h] = capture_store[h] || (capture_axi[h] && mem_write);
      if (capture_store[h]) begin
        capture_next_address[h] = (h < 2) ? tx_address[8:0] : obs_address[8:0];
        capture_next_word[h] = (h < 2) ? tx_word : obs_word;
      end else begin
        capture_next_address[h] = capture_fetch[h] ? sample_address[8:0] : mem_addr[10:2];
        capture_next_word[h] = mem_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_idle <= ~capture_access | {4{!rst_n}};
    capture_web0 <= ~capture_write;
    capture_addr0 <= capture_next_address;
    capture_din0 <= capture_next_word;
  end

  assign capture_csb0 = capture_idle | {4{scan_en}};

  sram_512x32 u_cap_tx0 (
    .clk(clk),
    .csb0(capture_csb0[0]),
    .web0(capture_web0[0]),
    .wmask0(4'hf),
    .addr0(capture_addr0[0]),
    .din0(capture_din0[0]),
    .dout0(capture_dout0[0]),
    .csb1(1'b1),
    .addr1(9'd0),
    .dout1(capture_dout1[0])
  );

  sram_512x32 u_cap_tx1 (
    .clk(clk),
    .csb0(capture_csb0[1]),
    .web0(capture_web0[1]),
    .wmask0(4'hf),
    .addr0(capture_addr0[1]),
    .din0(capture_din0[1]),
    .dout0(capture_dout0[1]),
    .csb1(1'b1),
    .addr1(9'd0),
    .dout1(capture_dout1[1])
  );

  sram_512x32 u_cap_obs0 (
    .clk(clk),
    .csb0(capture_csb0[2]),
    .web0(capture_web0[2]),
    .wmask0(4'hf),
    .addr0(capture_addr0[2]),
    .din0(capture_din0[2]),
    .dout0(capture_dout0[2]),
    .csb1(1'b1),
    .addr1(9'd0),
    .dout1(capture_dout1[2])
  );

  sram_512x32 u_cap_obs1 (
    .clk(clk),
    .csb0(capture_csb0[3]),
    .web0(capture_web0[3]),
    .wmask0(4'hf),
    .addr0(capture_addr0[3]),
    .din0(capture_din0[3]),
    .dout0(capture_dout0[3]),
    .csb1(1'b1),
    .addr1(9'd0),
    .dout1(capture_dout1[3])
  );

  // responses
  // each memory's read data has a register of its own, which takes the read in
  // the half cycle after the SRAM's falling edge, and the OR of all seven to
  // mem_rdata has a full cycle. Only the target's register loads a word.
  assign read_valid = pending[1] && pending_read[1] && !pending_refused[1];

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      capture_select[h] = read_valid && pending_target[1][2] && pending_target[1][1:0] == 2'(h);
    end
    for (int k = 0; k < DPD_TAPS; k++) begin
      gain_select[k] = read_valid && !pending_target[1][2] && pending_target[1][1:0] == 2'(k);
    end
  end

  // no reset, so that these 224 flip-flops stay off the core reset net: the
  // selects come from reset registers, so the registers load zero at every
  // edge of a reset and at the first edges after it, and mem_rdata is read
  // only with mem_ack, which a request after the reset must precede
  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      capture_rdata[h] <= capture_select[h] ? capture_dout0[h] : '0;
    end
    for (int k = 0; k < DPD_TAPS; k++) begin
      gain_rdata[k] <= gain_select[k] ? gain_dout0[32*k +: 32] : '0;
    end
  end

  always_comb begin
    mem_rdata = '0;
    for (int h = 0; h < 4; h++) begin
      mem_rdata = mem_rdata | capture_rdata[h];
    end
    for (int k = 0; k < DPD_TAPS; k++) begin
      mem_rdata = mem_rdata | gain_rdata[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_refused <= '0;
      pending_read <= '0;
      pending_target <= '0;
      mem_ack <= 1'b0;
      mem_err <= 1'b0;
    end else begin
      pending <= {pending[0], mem_req};
      pending_refused <= {pending_refused[0], refused};
      pending_read <= {pending_read[0], !mem_write};
      pending_target <= {pending_target[0], target};
      mem_ack <= pending[1];
      mem_err <= pending[1] && pending_refused[1];
    end
  end

endmodule
