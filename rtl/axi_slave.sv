module axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        access_req,
  output logic [1:0]  access_write,
  output logic [15:2] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        access_ack,
  input  logic        access_busy,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WITHDRAW,
    ABORT
  } state_t;

  state_t state;

  logic        aw_held;
  logic [15:2] aw_addr;
  logic        w_held;
  logic        ar_held;
  logic [15:2] ar_addr;
  logic        write_issued;
  logic        read_issued;
  logic        write_access;
  logic        address_select;

  logic        ack_seen;
  logic        busy_seen;
  logic        core_running;

  logic        b_valid;
  logic        b_error;
  logic        r_valid;
  logic        r_error;

  // core reset state
  synchronizer #(
    .WIDTH(1),
    .STAGES(2)
  ) core_state_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_running)
  );

  // channel handshakes
  logic aw_accept;
  logic w_accept;
  logic ar_accept;
  logic b_accept;
  logic r_accept;

  assign s_axi_awready = rst_n && !aw_held;
  assign s_axi_wready = rst_n && !w_held;
  assign s_axi_arready = rst_n && !ar_held;
  assign s_axi_bvalid = rst_n && b_valid;
  assign s_axi_rvalid = rst_n && r_valid;
  assign s_axi_bresp = {b_error, 1'b0};
  assign s_axi_rresp = {r_error, 1'b0};

  assign aw_accept = s_axi_awvalid && s_axi_awready;
  assign w_accept = s_axi_wvalid && s_axi_wready;
  assign ar_accept = s_axi_arvalid && s_axi_arready;
  assign b_accept = s_axi_bvalid && s_axi_bready;
  assign r_accept = s_axi_rvalid && s_axi_rready;

  // access selection
  logic write_pending;
  logic read_pending;
  logic start;
  logic respond;
  logic refuse;

  assign write_pending = aw_held && w_held && !write_issued;
  assign read_pending = ar_held && !read_issued;
  assign start = state == IDLE && !ack_seen && !busy_seen && (write_pending || read_pending);
  assign respond = state != IDLE && ack_seen;
  assign refuse = state == ABORT && !ack_seen && !busy_seen;

  assign access_addr = address_select ? aw_addr : ar_addr;

  // synchronous reset, because clk_core samples these registers and an
  // asynchronous clear between two of its edges could hand it a half-cleared
  // request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      aw_held <= 1'b0;
      aw_addr <= '0;
      w_held <= 1'b0;
      access_wdata <= '0;
      access_wstrb <= '0;
      ar_held <= 1'b0;
      ar_addr <= '0;
      write_issued <= 1'b0;
      read_issued <= 1'b0;
      access_req <= 1'b0;
      ack_seen <= 1'b0;
      busy_seen <= 1'b0;
      b_valid <= 1'b0;
      b_error <= 1'b0;
      r_valid <= 1'b0;
      r_error <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      ack_seen <= access_ack;
      busy_seen <= access_busy;

      // write channels
      if (aw_accept) begin
        aw_held <= 1'b1;
        aw_addr <= s_axi_awaddr[15:2];
      end
      if (w_accept) begin
        w_held <= 1'b1;
        access_wdata <= s_axi_wdata;
        access_wstrb <= s_axi_wstrb;
      end
      if (b_accept) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        write_issued <= 1'b0;
        b_valid <= 1'b0;
      end

      // read channels
      if (ar_accept) begin
        ar_held <= 1'b1;
        ar_addr <= s_axi_araddr[15:2];
      end
      if (r_accept) begin
        ar_held <= 1'b0;
        read_issued <= 1'b0;
        r_valid <= 1'b0;
      end

      // hand over to clk_core
      if (start) begin
        state <= REQUEST;
        access_req <= 1'b1;
        if (write_pending) begin
          write_issued <= 1'b1;
        end else begin
          read_issued <= 1'b1;
        end
      end

      // the answer is sampled on every edge until the ack is seen, so it
      // always comes from the same edge as the ack that releases it
      if (state != IDLE && !ack_seen) begin
        if (write_access) begin
          b_error <= access_error;
        end else begin
          r_error <= access_error;
          s_axi_rdata <= access_rdata;
        end
      end

      // a request that meets a core reset is withdrawn first, and refused
      // only when busy_seen, sampled after the core last saw it high, shows
      // that the core never took it
      if (state == REQUEST && !ack_seen && !core_running) begin
        state <= WITHDRAW;
        access_req <= 1'b0;
      end
      if (state == WITHDRAW && !ack_seen) begin
        state <= ABORT;
      end

      // response
      if (respond || refuse) begin
        state <= IDLE;
        access_req <= 1'b0;
        if (write_access) begin
          b_valid <= 1'b1;
        end else begin
          r_valid <= 1'b1;
        end
      end
      if (refuse) begin
        if (write_access) begin
          b_error <= 1'b1;
        end else begin
          r_error <= 1'b1;
          s_axi_rdata <= '0;
        end
      end
    end
  end

  // write flag and its copies
  // write_access steers the answer and address_select picks access_addr,
  // whose multiplexers are placed beside the decode in core_registers.
  // core_registers has two more copies, bit 0 for the register write decode
  // and bit 1 for the access handler. each is a kept register of its own,
  // because synthesis merges equal flip-flops and narrows a vector whose bits
  // load one value
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_access <= 1'b0;
      address_select <= 1'b0;
    end else if (start) begin
      write_access <= write_pending;
      address_select <= write_pending;
    end
  end

  for (genvar n = 0; n < 2; n++) begin : write_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        access_write[n] <= 1'b0;
      end else if (start) begin
        access_write[n] <= write_pending;
      end
    end
  end

endmodule
