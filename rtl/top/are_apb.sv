// ----------------------------------------------------------------------------
// are_apb.sv  APB slave, configuration shadows and bridge requests
// ----------------------------------------------------------------------------

module are_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        bridge_req,
  output logic [1:0]  bridge_op,
  output logic [1:0]  bridge_cmd_kind,
  output logic [4:0]  bridge_index,
  output logic [31:0] bridge_data,
  output logic [31:0] shadow_child_mask,
  output logic [23:0] shadow_timeout,
  output logic [2:0]  shadow_replay_limit,
  output logic [3:0]  shadow_epoch,

  input  logic        core_ack,
  input  logic        core_busy,
  input  logic        core_link_up,
  input  logic        core_cfg_valid,
  input  logic [31:0] core_rdata
);

  localparam logic [1:0] OP_RELOAD  = 2'd0;
  localparam logic [1:0] OP_WRITE   = 2'd1;
  localparam logic [1:0] OP_READ    = 2'd2;
  localparam logic [1:0] OP_TRACKER = 2'd3;

  localparam logic [1:0] CMD_READ           = 2'd0;
  localparam logic [1:0] CMD_CLEAR_FAILED   = 2'd1;
  localparam logic [1:0] CMD_CLEAR_COUNTERS = 2'd2;

  localparam logic [1:0] FIELD_CHILD_MASK   = 2'd0;
  localparam logic [1:0] FIELD_TIMEOUT      = 2'd1;
  localparam logic [1:0] FIELD_REPLAY_LIMIT = 2'd2;
  localparam logic [1:0] FIELD_EPOCH        = 2'd3;

  // ---------------------------------------------------------------------------
  // Core status
  // ---------------------------------------------------------------------------

  logic ack;
  logic busy;
  logic link_up;
  logic cfg_valid;

  are_sync #(
    .WIDTH (4)
  ) u_sync_status (
    .clk      (pclk),
    .data_in  ({core_ack, core_busy, core_link_up, core_cfg_valid}),
    .data_out ({ack, busy, link_up, cfg_valid})
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  // The decode works on the pins in the setup phase, so that an access which
  // never reaches the core can be answered in its first access cycle.
  logic       word_in_map;
  logic [4:0] word;
  logic       is_ctrl;
  logic       is_config;
  logic       is_failed;
  logic       is_tracker_read;
  logic [1:0] config_field;
  logic [4:0] tracker_index;
  logic       refused;

  assign word_in_map = paddr[11:7] == 5'd0;
  assign word        = paddr[6:2];

  always_comb begin
    is_ctrl         = 1'b0;
    is_config       = 1'b0;
    is_failed       = 1'b0;
    is_tracker_read = 1'b0;
    config_field    = FIELD_CHILD_MASK;
    tracker_index   = word;
    if (word_in_map) begin
      case (word)
        5'h00: is_ctrl = 1'b1;
        5'h01: begin
          is_config    = 1'b1;
          config_field = FIELD_CHILD_MASK;
        end
        5'h02: begin
          is_config    = 1'b1;
          config_field = FIELD_TIMEOUT;
        end
        5'h03: begin
          is_config    = 1'b1;
          config_field = FIELD_REPLAY_LIMIT;
        end
        5'h04: begin
          is_config    = 1'b1;
          config_field = FIELD_EPOCH;
        end
        5'h08, 5'h09: begin
          is_tracker_read = 1'b1;
          tracker_index   = {3'd0, word[1:0]};
        end
        5'h0A: begin
          is_failed       = 1'b1;
          is_tracker_read = 1'b1;
          tracker_index   = {3'd0, word[1:0]};
        end
        5'h10, 5'h11, 5'h12, 5'h13, 5'h14, 5'h15,
        5'h16, 5'h17, 5'h18, 5'h19, 5'h1A, 5'h1B: is_tracker_read = 1'b1;
        default: ;
      endcase
    end
  end

  // REPLAY_LIMIT takes 1 to 7 only
  assign refused = pwrite && is_config && config_field == FIELD_REPLAY_LIMIT
                && (pwdata[31:3] != 29'd0 || pwdata[2:0] == 3'd0);

  // ---------------------------------------------------------------------------
  // Access classes
  // ---------------------------------------------------------------------------

  logic       core_access;
  logic [1:0] access_op;
  logic [1:0] access_cmd_kind;
  logic [4:0] access_index;

  always_comb begin
    core_access     = 1'b0;
    access_op       = OP_TRACKER;
    access_cmd_kind = CMD_READ;
    access_index    = tracker_index;
    if (is_config) begin
      core_access  = !refused;
      access_op    = pwrite ? OP_WRITE : OP_READ;
      access_index = {3'd0, config_field};
    end else if (pwrite) begin
      if (is_failed) begin
        core_access     = 1'b1;
        access_cmd_kind = CMD_CLEAR_FAILED;
      end else if (is_ctrl && pwdata[1]) begin
        core_access     = 1'b1;
        access_cmd_kind = CMD_CLEAR_COUNTERS;
      end
    end else begin
      core_access = is_tracker_read;
    end
  end

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [31:0] pwdata_q;
  logic        core_access_q;
  logic        refused_q;
  logic [1:0]  access_op_q;
  logic [1:0]  access_cmd_kind_q;
  logic [4:0]  access_index_q;
  logic        clk_pins;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q    <= psel;
      penable_q <= penable;
    end
  end

  are_clock_gate u_gate_pins (
    .clk       (pclk),
    .enable    (psel),
    .scan_en   (scan_en),
    .clk_gated (clk_pins)
  );

  always_ff @(posedge clk_pins) begin
    pwrite_q          <= pwrite;
    pwdata_q          <= pwdata;
    core_access_q     <= core_access;
    refused_q         <= refused;
    access_op_q       <= access_op;
    access_cmd_kind_q <= access_cmd_kind;
    access_index_q    <= access_index;
  end

  // ---------------------------------------------------------------------------
  // Access and handshake control
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    H_IDLE,
    H_REQUEST,
    H_RELEASE
  } handshake_t;

  handshake_t handshake;
  logic       served;
  logic       answered;
  logic       pending;
  logic       job_access;

  logic       setup;
  logic       answer;
  logic       answer_error;
  logic       new_access;
  logic       respond;
  logic       respond_error;
  logic       respond_core;
  logic       accept;
  logic       start_reload;
  logic       start_access;
  logic       finish;
  logic       abort;

  // An access that the core does not take is answered from the setup phase on
  // the pins, so pready is up in its first access cycle. While link_up is low
  // it takes the registered path below instead, which looks at link_up two
  // cycles later, so an access just after a core reset is not refused.
  assign setup        = psel & ~penable;
  assign answer       = setup & link_up & ~core_access;
  assign answer_error = refused;

  // The registered access phase is seen a cycle late and stays visible for two
  // cycles after pready. served blocks it until penable falls, and answered
  // blocks it for an access that was answered from its setup phase. An access
  // whose setup phase fell in the APB reset is still taken here.
  assign new_access = psel_q & penable_q & ~served & ~answered & ~pending;

  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_core  = 1'b0;
    accept        = 1'b0;
    start_reload  = 1'b0;
    start_access  = 1'b0;
    finish        = 1'b0;
    abort         = 1'b0;

    // new access: refused, served here, or left pending for the core
    if (new_access) begin
      if (!link_up || refused_q) begin
        respond       = 1'b1;
        respond_error = 1'b1;
      end else if (!core_access_q) begin
        respond = 1'b1;
      end else begin
        accept = 1'b1;
      end
    end

    // A reload after a core reset goes ahead of a pending access.
    case (handshake)
      H_IDLE: begin
        if (link_up && !busy && !ack) begin
          if (!cfg_valid) begin
            start_reload = 1'b1;
          end else if (pending) begin
            start_access = 1'b1;
          end
        end else if (pending && !link_up) begin
          respond       = 1'b1;
          respond_error = 1'b1;
        end
      end
      H_REQUEST: begin
        if (ack) begin
          finish       = 1'b1;
          respond      = job_access;
          respond_core = job_access;
        end else if (!link_up) begin
          abort         = 1'b1;
          respond       = job_access;
          respond_error = job_access;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      handshake  <= H_IDLE;
      bridge_req <= 1'b0;
      job_access <= 1'b0;
      pending    <= 1'b0;
      served     <= 1'b0;
      answered   <= 1'b0;
    end else begin
      case (handshake)
        H_IDLE: begin
          if (start_reload || start_access) begin
            handshake  <= H_REQUEST;
            bridge_req <= 1'b1;
            job_access <= start_access;
          end
        end
        H_REQUEST: begin
          if (finish || abort) begin
            handshake  <= H_RELEASE;
            bridge_req <= 1'b0;
          end
        end
        default: begin
          if (!ack && !busy) begin
            handshake <= H_IDLE;
          end
        end
      endcase

      if (accept) begin
        pending <= 1'b1;
      end else if (respond) begin
        pending <= 1'b0;
      end

      if (respond) begin
        served <= 1'b1;
      end else if (!penable_q) begin
        served <= 1'b0;
      end

      if (answer) begin
        answered <= 1'b1;
      end else if (psel_q && penable_q) begin
        answered <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request held for the core
  // ---------------------------------------------------------------------------

  // These registers stay still while bridge_req is high, and the core samples
  // them only after its synchronized copy of bridge_req has risen.
  logic clk_request;

  are_clock_gate u_gate_request (
    .clk       (pclk),
    .enable    (start_reload | start_access),
    .scan_en   (scan_en),
    .clk_gated (clk_request)
  );

  always_ff @(posedge clk_request) begin
    if (start_reload) begin
      bridge_op <= OP_RELOAD;
    end else begin
      bridge_op       <= access_op_q;
      bridge_cmd_kind <= access_cmd_kind_q;
      bridge_index    <= access_index_q;
      bridge_data     <= pwdata_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration shadows
  // ---------------------------------------------------------------------------

  logic write_done;
  logic load_child_mask;
  logic load_timeout;
  logic load_replay_limit;
  logic load_epoch;
  logic clk_child_mask;
  logic clk_timeout;
  logic clk_replay_limit;
  logic clk_epoch;

  // A write reaches its shadow only once the core has taken it.
  assign write_done        = finish && job_access && bridge_op == OP_WRITE;
  assign load_child_mask   = !rst_n || (write_done && bridge_index[1:0] == FIELD_CHILD_MASK);
  assign load_timeout      = !rst_n || (write_done && bridge_index[1:0] == FIELD_TIMEOUT);
  assign load_replay_limit = !rst_n || (write_done && bridge_index[1:0] == FIELD_REPLAY_LIMIT);
  assign load_epoch        = !rst_n || start_reload || (write_done && bridge_index[1:0] == FIELD_EPOCH);

  are_clock_gate u_gate_child_mask (
    .clk       (pclk),
    .enable    (load_child_mask),
    .scan_en   (scan_en),
    .clk_gated (clk_child_mask)
  );

  are_clock_gate u_gate_timeout (
    .clk       (pclk),
    .enable    (load_timeout),
    .scan_en   (scan_en),
    .clk_gated (clk_timeout)
  );

  are_clock_gate u_gate_replay_limit (
    .clk       (pclk),
    .enable    (load_replay_limit),
    .scan_en   (scan_en),
    .clk_gated (clk_replay_limit)
  );

  are_clock_gate u_gate_epoch (
    .clk       (pclk),
    .enable    (load_epoch),
    .scan_en   (scan_en),
    .clk_gated (clk_epoch)
  );

  always_ff @(posedge clk_child_mask) begin
    if (!rst_n) begin
      shadow_child_mask <= 32'd0;
    end else begin
      shadow_child_mask <= bridge_data;
    end
  end

  always_ff @(posedge clk_timeout) begin
    if (!rst_n) begin
      shadow_timeout <= 24'h010000;
    end else begin
      shadow_timeout <= bridge_data[23:0];
    end
  end

  always_ff @(posedge clk_replay_limit) begin
    if (!rst_n) begin
      shadow_replay_limit <= 3'd3;
    end else begin
      shadow_replay_limit <= bridge_data[2:0];
    end
  end

  // EPOCH moves on by one when the core leaves reset, before the reload.
  always_ff @(posedge clk_epoch) begin
    if (!rst_n) begin
      shadow_epoch <= 4'd0;
    end else if (start_reload) begin
      shadow_epoch <= shadow_epoch + 4'd1;
    end else begin
      shadow_epoch <= bridge_data[3:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  logic clk_response;

  are_clock_gate u_gate_response (
    .clk       (pclk),
    .enable    (respond | answer | !rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_response)
  );

  // prdata has a reset, unlike other data registers, because it must read 0
  // while presetn is low. core_rdata has been still since the core raised ack.
  always_ff @(posedge clk_response) begin
    if (!rst_n) begin
      prdata <= 32'd0;
    end else begin
      prdata <= respond_core && !pwrite_q ? core_rdata : 32'd0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready  <= respond | answer;
      pslverr <= respond_error | (answer & answer_error);
    end
  end

endmodule
