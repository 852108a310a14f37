// ----------------------------------------------------------------------------
// are_cdc_core.sv  Core side of the APB bridge, configuration registers
// ----------------------------------------------------------------------------

module are_cdc_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bridge_req,
  input  logic [1:0]  bridge_op,
  input  logic [1:0]  bridge_cmd_kind,
  input  logic [4:0]  bridge_index,
  input  logic [31:0] bridge_data,
  input  logic [31:0] shadow_child_mask,
  input  logic [23:0] shadow_timeout,
  input  logic [2:0]  shadow_replay_limit,
  input  logic [3:0]  shadow_epoch,

  output logic        core_ack,
  output logic        core_busy,
  output logic        core_link_up,
  output logic [31:0] core_rdata,

  output logic        cfg_valid,
  output logic [31:0] cfg_child_mask,
  output logic [23:0] cfg_timeout,
  output logic [2:0]  cfg_replay_limit,
  output logic [3:0]  cfg_epoch,

  output logic        cmd_valid,
  output logic [1:0]  cmd_kind,
  output logic [4:0]  cmd_addr,
  output logic [31:0] cmd_mask,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata
);

  localparam logic [1:0] OP_RELOAD  = 2'd0;
  localparam logic [1:0] OP_WRITE   = 2'd1;
  localparam logic [1:0] OP_READ    = 2'd2;
  localparam logic [1:0] OP_TRACKER = 2'd3;

  localparam logic [1:0] FIELD_CHILD_MASK   = 2'd0;
  localparam logic [1:0] FIELD_TIMEOUT      = 2'd1;
  localparam logic [1:0] FIELD_REPLAY_LIMIT = 2'd2;
  localparam logic [1:0] FIELD_EPOCH        = 2'd3;

  // ---------------------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------------------

  logic request;

  are_sync u_sync_request (
    .clk      (clk),
    .data_in  (bridge_req),
    .data_out (request)
  );

  // After a core reset a request that was already up is ignored until it has
  // been seen low, because the APB side drops it once it sees core_link_up low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_link_up <= 1'b0;
    end else if (!request) begin
      core_link_up <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Request control
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    C_IDLE,
    C_COMMAND,
    C_ACK
  } core_state_t;

  core_state_t state;
  logic        act;
  logic        act_reload;
  logic        act_write;
  logic        act_read;
  logic        act_tracker;

  assign act         = state == C_IDLE && core_link_up && request;
  assign act_reload  = act && bridge_op == OP_RELOAD;
  assign act_write   = act && bridge_op == OP_WRITE;
  assign act_read    = act && bridge_op == OP_READ;
  assign act_tracker = act && bridge_op == OP_TRACKER;

  // core_busy and core_ack are single flops because the APB side samples them
  // asynchronously. core_ack rises a cycle after core_rdata and cfg_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= C_IDLE;
      core_busy <= 1'b0;
      core_ack  <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= act_tracker;
      case (state)
        C_IDLE: begin
          if (act_tracker) begin
            state     <= C_COMMAND;
            core_busy <= 1'b1;
          end else if (act) begin
            state     <= C_ACK;
            core_busy <= 1'b1;
          end
        end
        C_COMMAND: begin
          if (cmd_done) begin
            state <= C_ACK;
          end
        end
        default: begin
          if (!core_ack) begin
            core_ack <= 1'b1;
          end else if (!request) begin
            state     <= C_IDLE;
            core_busy <= 1'b0;
            core_ack  <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Tracker command
  // ---------------------------------------------------------------------------

  logic clk_command;

  are_clock_gate u_gate_command (
    .clk       (clk),
    .enable    (act_tracker),
    .scan_en   (scan_en),
    .clk_gated (clk_command)
  );

  always_ff @(posedge clk_command) begin
    cmd_kind <= bridge_cmd_kind;
    cmd_addr <= bridge_index;
    cmd_mask <= bridge_data;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic        load_rdata;
  logic        clk_rdata;
  logic [31:0] config_rdata;

  assign load_rdata = act_read || (state == C_COMMAND && cmd_done);

  always_comb begin
    case (bridge_index[1:0])
      FIELD_CHILD_MASK:   config_rdata = cfg_child_mask;
      FIELD_TIMEOUT:      config_rdata = {8'd0, cfg_timeout};
      FIELD_REPLAY_LIMIT: config_rdata = {29'd0, cfg_replay_limit};
      default:            config_rdata = {28'd0, cfg_epoch};
    endcase
  end

  are_clock_gate u_gate_rdata (
    .clk       (clk),
    .enable    (load_rdata),
    .scan_en   (scan_en),
    .clk_gated (clk_rdata)
  );

  always_ff @(posedge clk_rdata) begin
    core_rdata <= act_read ? config_rdata : cmd_rdata;
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic load_child_mask;
  logic load_timeout;
  logic load_replay_limit;
  logic load_epoch;
  logic clk_child_mask;
  logic clk_timeout;
  logic clk_replay_limit;
  logic clk_epoch;

  assign load_child_mask   = act_reload || (act_write && bridge_index[1:0] == FIELD_CHILD_MASK);
  assign load_timeout      = act_reload || (act_write && bridge_index[1:0] == FIELD_TIMEOUT);
  assign load_replay_limit = act_reload || (act_write && bridge_index[1:0] == FIELD_REPLAY_LIMIT);
  assign load_epoch        = act_reload || (act_write && bridge_index[1:0] == FIELD_EPOCH);

  are_clock_gate u_gate_child_mask (
    .clk       (clk),
    .enable    (load_child_mask),
    .scan_en   (scan_en),
    .clk_gated (clk_child_mask)
  );

  are_clock_gate u_gate_timeout (
    .clk       (clk),
    .enable    (load_timeout),
    .scan_en   (scan_en),
    .clk_gated (clk_timeout)
  );

  are_clock_gate u_gate_replay_limit (
    .clk       (clk),
    .enable    (load_replay_limit),
    .scan_en   (scan_en),
    .clk_gated (clk_replay_limit)
  );

  are_clock_gate u_gate_epoch (
    .clk       (clk),
    .enable    (load_epoch),
    .scan_en   (scan_en),
    .clk_gated (clk_epoch)
  );

  always_ff @(posedge clk_child_mask) begin
    cfg_child_mask <= act_reload ? shadow_child_mask : bridge_data;
  end

  always_ff @(posedge clk_timeout) begin
    cfg_timeout <= act_reload ? shadow_timeout : bridge_data[23:0];
  end

  always_ff @(posedge clk_replay_limit) begin
    cfg_replay_limit <= act_reload ? shadow_replay_limit : bridge_data[2:0];
  end

  always_ff @(posedge clk_epoch) begin
    cfg_epoch <= act_reload ? shadow_epoch : bridge_data[3:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else if (act_reload) begin
      cfg_valid <= 1'b1;
    end
  end

endmodule
