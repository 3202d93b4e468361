module core_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_req,
  // copies of one flag, 0 for the register write decode and 1 for the access handler
  input  logic [1:0]  access_write,
  input  logic [15:2] access_addr,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_wstrb,
  output logic        access_ack,
  output logic        access_busy,
  output logic        access_error,
  output logic [31:0] access_rdata,

  input  logic        epoch_load,
  output logic        dpd_enable,
  output logic        bank,
  output logic        offset_binary,
  output logic [31:0] ratio,
  output logic [31:0] start_phase,
  output logic [15:0] capture_delay,
  output logic [7:0]  loop_delay,
  output logic [4:0]  lms_shift,
  output logic [31:0] g_obs,
  output logic        capture_arm,
  output logic        lms_start,

  output logic        table_we,
  output logic [7:0]  table_addr,
  output logic [2:0]  table_wdata,
  input  logic [2:0]  table_rdata,

  output logic        mem_req,
  output logic        mem_write,
  output logic [15:0] mem_addr,
  output logic [31:0] mem_wdata,
  output logic [3:0]  mem_wstrb,
  input  logic        mem_ack,
  input  logic        mem_err,
  input  logic [31:0] mem_rdata,

  input  logic        chip_underflow,
  input  logic        chip_overflow,
  input  logic        chip_restart,
  input  logic        synced,
  input  logic [3:0]  chip_fill,
  input  logic        obs_underflow,
  input  logic        obs_overflow,
  input  logic        obs_restart,
  input  logic        obs_running,
  input  logic [3:0]  obs_fill,
  input  logic        capture_busy,
  input  logic        lms_busy,
  input  logic        capture_done,
  input  logic        lms_done,
  input  logic        format
);

  localparam logic [3:0] ID = 4'h0;
  localparam logic [3:0] CONTROL = 4'h1;
  localparam logic [3:0] STATUS = 4'h2;
  localparam logic [3:0] RATIO = 4'h3;
  localparam logic [3:0] START_PHASE = 4'h4;
  localparam logic [3:0] FILL = 4'h5;
  localparam logic [3:0] CAPTURE_DELAY = 4'h6;
  localparam logic [3:0] LOOP_DELAY = 4'h7;
  localparam logic [3:0] CAPTURE = 4'h8;
  localparam logic [3:0] LMS = 4'h9;
  localparam logic [3:0] G_OBS = 4'hA;

  localparam logic [31:0] IDENTIFIER = 32'h54524942;

  typedef enum logic [2:0] {
    IDLE,
    TABLE,
    TABLE_READ,
    MEMORY,
    ANSWER,
    RELEASE
  } phase_t;

  phase_t phase;

  logic [2:0] control;
  logic [7:0] sticky;

  // address decode
  logic [3:0] index;
  logic       take;
  logic       register_hit;
  logic       table_hit;
  logic       memory_hit;
  logic       register_write;

  assign index = access_addr[5:2];
  assign take = access_req && phase == IDLE;
  assign register_hit = access_addr[15:6] == '0 && index <= G_OBS;
  assign table_hit = access_addr[15:10] == 6'b000001;
  assign memory_hit = access_addr[15:12] >= 4'h1 && access_addr[15:12] <= 4'h5;
  assign register_write = take && register_hit && access_write[0];

  // capture and lms starts
  logic engine_busy;
  logic arm_request;
  logic start_request;
  logic refused;

  assign engine_busy = capture_busy || lms_busy;
  assign arm_request = register_write && index == CAPTURE && access_wstrb[0] && access_wdata[0];
  assign start_request = register_write && index == LMS && access_wstrb[1] && access_wdata[8];
  assign refused = (arm_request || start_request) && engine_busy;

  // status
  logic [7:0]  sticky_set;
  logic [7:0]  sticky_clear;
  logic [31:0] status_word;
  logic        status_write;

  assign sticky_set = {lms_done, capture_done, obs_restart, obs_overflow, obs_underflow,
                       chip_restart, chip_overflow, chip_underflow};
  assign status_word = {17'b0, format, sticky[7:6], lms_busy, capture_busy, obs_running, synced,
                        2'b0, sticky[5:0]};
  assign status_write = register_write && index == STATUS;
  assign sticky_clear[5:0] = access_wdata[5:0] & {6{status_write && access_wstrb[0]}};
  assign sticky_clear[7:6] = access_wdata[13:12] & {2{status_write && access_wstrb[1]}};

  // read mux
  logic [31:0] register_rdata;

  always_comb begin
    case (index)
      ID: register_rdata = IDENTIFIER;
      CONTROL: register_rdata = {29'b0, control};
      STATUS: register_rdata = status_word;
      RATIO: register_rdata = ratio;
      START_PHASE: register_rdata = start_phase;
      FILL: register_rdata = {20'b0, obs_fill, 4'b0, chip_fill};
      CAPTURE_DELAY: register_rdata = {16'b0, capture_delay};
      LOOP_DELAY: register_rdata = {24'b0, loop_delay};
      LMS: register_rdata = {27'b0, lms_shift};
      G_OBS: register_rdata = g_obs;
      default: register_rdata = '0;
    endcase
  end

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      ratio <= 32'hC0000000;
      start_phase <= '0;
      capture_delay <= '0;
      loop_delay <= '0;
      lms_shift <= 5'd14;
      g_obs <= 32'h00004000;
    end else if (register_write) begin
      case (index)
        CONTROL: begin
          if (access_wstrb[0]) begin
            control <= access_wdata[2:0];
          end
        end
        RATIO: begin
          for (int i = 0; i < 4; i++) begin
            if (access_wstrb[i]) begin
              ratio[8*i +: 8] <= access_wdata[8*i +: 8];
            end
          end
        end
        START_PHASE: begin
          for (int i = 0; i < 4; i++) begin
            if (access_wstrb[i]) begin
              start_phase[8*i +: 8] <= access_wdata[8*i +: 8];
            end
          end
        end
        CAPTURE_DELAY: begin
          for (int i = 0; i < 2; i++) begin
            if (access_wstrb[i]) begin
              capture_delay[8*i +: 8] <= access_wdata[8*i +: 8];
            end
          end
        end
        LOOP_DELAY: begin
          if (access_wstrb[0]) begin
            loop_delay <= access_wdata[7:0];
          end
        end
        LMS: begin
          if (access_wstrb[0] && !refused) begin
            lms_shift <= access_wdata[4:0];
          end
        end
        G_OBS: begin
          for (int i = 0; i < 4; i++) begin
            if (access_wstrb[i]) begin
              g_obs[8*i +: 8] <= access_wdata[8*i +: 8];
            end
          end
        end
        default: ;
      endcase
    end
  end

  // active copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dpd_enable <= 1'b0;
      bank <= 1'b0;
      offset_binary <= 1'b0;
    end else if (epoch_load) begin
      dpd_enable <= control[0];
      bank <= control[1];
      offset_binary <= control[2];
    end
  end

  // sticky status, set wins over clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // start pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_arm <= 1'b0;
      lms_start <= 1'b0;
    end else begin
      capture_arm <= arm_request && !engine_busy;
      lms_start <= start_request && !engine_busy;
    end
  end

  // access handler
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_data;
  logic        memory_request;

  always_comb begin
    answer = 1'b0;
    answer_error = 1'b0;
    answer_data = '0;
    case (phase)
      IDLE: begin
        if (access_req && register_hit) begin
          answer = 1'b1;
          answer_error = refused;
          answer_data = access_write[1] ? '0 : register_rdata;
        end else if (access_req && !table_hit && !memory_hit) begin
          answer = 1'b1;
          answer_error = 1'b1;
        end
      end
      TABLE_READ: begin
        answer = 1'b1;
        answer_data = {29'b0, table_rdata};
      end
      MEMORY: begin
        answer = mem_ack;
        answer_error = mem_err;
        answer_data = mem_err ? '0 : mem_rdata;
      end
      default: ;
    endcase
  end

  assign memory_request = phase == IDLE && access_req && !register_hit && !table_hit && memory_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      access_ack <= 1'b0;
      access_busy <= 1'b0;
      table_we <= 1'b0;
      table_addr <= '0;
      table_wdata <= '0;
    end else begin
      table_we <= 1'b0;
      if (answer) begin
        access_ack <= 1'b1;
      end

      case (phase)
        IDLE: begin
          if (access_req) begin
            access_busy <= 1'b1;
            if (register_hit) begin
              phase <= ANSWER;
            end else if (table_hit) begin
              phase <= TABLE;
              table_we <= access_write[1] && access_wstrb[0];
              table_addr <= access_addr[9:2];
              table_wdata <= access_wdata[2:0];
            end else if (memory_hit) begin
              phase <= MEMORY;
            end else begin
              phase <= ANSWER;
            end
          end
        end

        // table_addr is loaded in IDLE only, and the entry it selects is
        // taken in TABLE_READ, which only TABLE leads to: the address is held
        // for two cycles before access_rdata takes the read data, so the
        // timing constraints give the path from table_addr to access_rdata
        // two cycles (the read crosses the die through the 256-entry mux and
        // missed one cycle at ss by 0.04 to 0.09 ns). A write lands in the
        // entry at the end of TABLE; a write's answer carries no data
        TABLE: begin
          phase <= TABLE_READ;
        end

        TABLE_READ: begin
          phase <= ANSWER;
        end

        MEMORY: begin
          if (mem_ack) begin
            phase <= ANSWER;
          end
        end

        // the ack stays up for at least two cycles, because a request
        // withdrawn after a core reset can be answered with access_req already
        // low, and a one-cycle ack between two clk_cfg edges would be missed
        ANSWER: begin
          phase <= RELEASE;
        end

        RELEASE: begin
          if (!access_req) begin
            phase <= IDLE;
            access_ack <= 1'b0;
            access_busy <= 1'b0;
          end
        end

        default: begin
          phase <= IDLE;
          access_ack <= 1'b0;
          access_busy <= 1'b0;
        end
      endcase
    end
  end

  // clk_cfg samples the answer with the ack, and the SRAM port registers
  // sample the memory request, so these change only at an edge: the answer
  // and the request's payload have no reset, and mem_req a synchronous one
  always_ff @(posedge clk) begin
    if (answer) begin
      access_error <= answer_error;
      access_rdata <= answer_data;
    end
    if (memory_request) begin
      mem_write <= access_write[1];
      mem_addr <= {access_addr, 2'b00};
      mem_wdata <= access_wdata;
      mem_wstrb <= access_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req <= 1'b0;
    end else begin
      mem_req <= memory_request;
    end
  end

endmodule
