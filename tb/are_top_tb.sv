// ----------------------------------------------------------------------------
// are_top_tb.sv  Top testbench, driven by case scripts
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module are_top_tb;

  // ==========================================================================
  // Script format
  // ==========================================================================

  localparam int SCRIPT_DEPTH = 32768;
  localparam int WORD_BITS    = 680;

  localparam logic [7:0] OP_END           = 8'h00;
  localparam logic [7:0] OP_SEND          = 8'h01;
  localparam logic [7:0] OP_IDLE          = 8'h02;
  localparam logic [7:0] OP_ACK           = 8'h03;
  localparam logic [7:0] OP_EXPECT_RESULT = 8'h04;
  localparam logic [7:0] OP_EXPECT_CMSG   = 8'h05;
  localparam logic [7:0] OP_WAIT          = 8'h06;
  localparam logic [7:0] OP_SYNC          = 8'h07;
  localparam logic [7:0] OP_APB_WRITE     = 8'h08;
  localparam logic [7:0] OP_APB_READ      = 8'h09;
  localparam logic [7:0] OP_APB_POLL      = 8'h0A;
  localparam logic [7:0] OP_RES_READY     = 8'h0B;
  localparam logic [7:0] OP_CMSG_READY    = 8'h0C;
  localparam logic [7:0] OP_CORE_RESET    = 8'h0D;
  localparam logic [7:0] OP_APB_RESET     = 8'h0E;
  localparam logic [7:0] OP_WATCHDOG      = 8'h0F;
  localparam logic [7:0] OP_MARK          = 8'h10;
  localparam logic [7:0] OP_LAST          = 8'h10;

  localparam int F_MEASURE       = 0;
  localparam int F_WINDOW_START  = 1;
  localparam int F_WINDOW_END    = 2;
  localparam int F_TO_ACK        = 3;
  localparam int F_OPTIONAL      = 4;
  localparam int F_PSLVERR       = 5;
  localparam int F_ANY_PSLVERR   = 6;
  localparam int F_NOWAIT        = 7;
  localparam int F_ONCE          = 8;
  localparam int F_HOLD_ACCESS   = 9;
  localparam int F_RANDOM        = 10;
  localparam int F_BACK_TO_BACK  = 11;
  localparam int F_OUTCOME       = 12;
  localparam int F_IN_TURN       = 13;
  localparam int F_HELD_OUTPUTS  = 14;

  // Limits of the bench
  localparam longint RESET_ENTRY_CYCLES  = 6;
  localparam longint RESET_EXIT_CYCLES   = 2;
  localparam longint CORE_QUIET_EDGE     = 4;
  localparam int     FIRST_APB_RESET     = 8;
  localparam longint FIRST_CORE_GAP      = 20;
  localparam int     APB_LIMIT_CYCLES    = 200;
  localparam int     APB_ACCESS_CYCLES   = 16;
  localparam longint APB_SETTLED_CYCLES  = 40;
  localparam int     CORE_RESET_MIN      = 8;
  localparam real    CORE_RESET_MIN_NS   = 40.0;
  localparam int     APB_RESET_MIN       = 4;
  localparam int     APB_HOLD_RESET_MIN  = 8;
  localparam int     RESULT_LATENCY_MAX  = 15;
  localparam int     CREDIT_LATENCY_MAX  = 6;
  localparam real    INGRESS_GBPS_MIN    = 435.0;
  localparam int     ERRORS_PRINTED      = 50;
  localparam longint COUNTER_SETTLE      = 64;
  localparam longint NEVER               = 64'h0100_0000_0000_0000;

  localparam logic [31:0] COUNTER_BASE   = 32'h054;

  // Line states
  localparam byte LINE_IDLE    = 0;
  localparam byte LINE_OPEN    = 1;
  localparam byte LINE_MATCHED = 2;
  localparam byte LINE_REMOVED = 3;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_period_ns  = 1.176;
  real pclk_period_ns = 10.0;

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  // The clk period comes from +period_ns, so its delay is not a constant
  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // APB clock starts out of phase with clk
  initial begin
    #3.1;
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end
  /* verilator lint_on ZERODLY */

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n   = 1'b0;
  logic         presetn = 1'b0;

  logic         ctb_valid = 1'b0;
  logic [47:0]  ctb_hdr   = '0;
  logic [511:0] ctb_data  = '0;
  logic         ctb_ready;

  logic         cmsg_valid;
  logic [31:0]  cmsg_data;
  logic         cmsg_ready = 1'b1;

  logic         res_valid;
  logic [47:0]  res_hdr;
  logic [511:0] res_data;
  logic         res_ready = 1'b1;

  logic         ack_valid = 1'b0;
  logic [31:0]  ack_data  = '0;
  logic         ack_ready;

  logic         psel    = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite  = 1'b0;
  logic [11:0]  paddr   = '0;
  logic [31:0]  pwdata  = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  logic         scan_en = 1'b0;
  logic [24:0]  scan_in = '0;
  logic [24:0]  scan_out;

  are_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .ctb_valid  (ctb_valid),
    .ctb_hdr    (ctb_hdr),
    .ctb_data   (ctb_data),
    .ctb_ready  (ctb_ready),
    .cmsg_valid (cmsg_valid),
    .cmsg_data  (cmsg_data),
    .cmsg_ready (cmsg_ready),
    .res_valid  (res_valid),
    .res_hdr    (res_hdr),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .ack_valid  (ack_valid),
    .ack_data   (ack_data),
    .ack_ready  (ack_ready),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Script
  // ==========================================================================

  logic [WORD_BITS-1:0] script [0:SCRIPT_DEPTH-1];

  string case_path;
  string test_name;
  int    script_lines;
  bit    script_ok;

  function automatic logic [7:0]   op_of    (int i); return script[i][7:0];      endfunction
  function automatic logic [15:0]  flags_of (int i); return script[i][23:8];     endfunction
  function automatic logic [15:0]  tag_of   (int i); return script[i][39:24];    endfunction
  function automatic logic [15:0]  gate_of  (int i); return script[i][55:40];    endfunction
  function automatic logic [31:0]  arg0_of  (int i); return script[i][87:56];    endfunction
  function automatic logic [31:0]  arg1_of  (int i); return script[i][119:88];   endfunction
  function automatic logic [47:0]  hdr_of   (int i); return script[i][167:120];  endfunction
  function automatic logic [511:0] data_of  (int i); return script[i][679:168];  endfunction

  function automatic bit flag(int i, int bit_index);
    logic [15:0] flags = flags_of(i);
    return flags[bit_index];
  endfunction

  // Unloaded words stay all ones, which no command can be
  initial begin
    bit has_end;

    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script[i] = '1;

    if (!$value$plusargs("case=%s", case_path)) begin
      if (!$value$plusargs("test=%s", test_name))
        test_name = "none";
      case_path = {"tests/cases/", test_name, ".hex"};
    end
    $readmemh(case_path, script);

    script_lines = 0;
    while (script_lines < SCRIPT_DEPTH && script[script_lines] != '1)
      script_lines++;

    script_ok = script_lines > 0;
    has_end   = 0;
    for (int i = 0; i < script_lines; i++) begin
      if (op_of(i) > OP_LAST) begin
        $display("BENCH ERROR: %s line %0d: unknown opcode %h", case_path, i, op_of(i));
        script_ok = 0;
      end
      if (op_of(i) == OP_END)
        has_end = 1;
    end
    if (!has_end)
      script_ok = 0;
    if (script_ok)
      $display("case %s: %0d commands", case_path, script_lines);
    else
      $display("case %s: %0d commands, not usable", case_path, script_lines);
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  longint cycle    = 0;
  longint pcycle   = 0;
  int     errors   = 0;
  bit     finished = 0;
  bit     verbose  = 0;

  initial verbose = $test$plusargs("verbose");

  bit  tag_set [0:65535];
  byte line_state [0:SCRIPT_DEPTH-1];
  bit  line_waived [0:SCRIPT_DEPTH-1];

  function automatic bit gate_open(int i);
    logic [15:0] gate = gate_of(i);
    return gate == 0 || tag_set[gate];
  endfunction

  function automatic void set_tag(int i);
    logic [15:0] tag = tag_of(i);
    if (tag != 0)
      tag_set[tag] = 1;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_PRINTED)
      $display("BENCH ERROR at %0.3f ns, cycle %0d, pclk cycle %0d: %s", $realtime, cycle, pcycle, message);
    else if (errors == ERRORS_PRINTED + 1)
      $display("BENCH ERROR: further errors are counted, not printed");
  endfunction

  function automatic string result_text(logic [47:0] hdr);
    return $sformatf("slot %0d beat %0d seq %0d epoch %0d replay %0d count %0d (res_hdr %h)",
                     hdr[4:0], hdr[6:5], hdr[21:12], hdr[29:26], hdr[22], hdr[25:23], hdr);
  endfunction

  function automatic string message_text(logic [31:0] message);
    return $sformatf("kind %0d slot %0d seq %0d child %0d beats %b epoch %0d (cmsg_data %h)",
                     message[1:0], message[6:2], message[16:7], message[21:17], message[25:22],
                     message[29:26], message);
  endfunction

  // Port queues of script indices
  int ctb_queue [$];
  int ack_queue [$];
  int ctb_current   = -1;
  int ack_current   = -1;
  int ctb_idle_left = 0;
  int ack_idle_left = 0;

  // Values for the next cycle, applied on the falling edge
  logic         rst_n_next      = 1'b0;
  logic         ctb_valid_next  = 1'b0;
  logic [47:0]  ctb_hdr_next    = '0;
  logic [511:0] ctb_data_next   = '0;
  logic         ack_valid_next  = 1'b0;
  logic [31:0]  ack_data_next   = '0;
  logic         res_ready_next  = 1'b1;
  logic         cmsg_ready_next = 1'b1;

  // Core reset
  longint core_fall   = 0;
  longint core_rise   = NEVER;
  int     core_left   = 0;
  bit     started     = 0;
  longint start_count = 0;
  longint waive_at    = NEVER;

  // ==========================================================================
  // Scoreboards
  // ==========================================================================

  // Expectations with one header form a FIFO in file order
  int result_head [bit [47:0]];
  int result_tail [bit [47:0]];
  int result_line [bit [63:0]];
  int message_head [bit [31:0]];
  int message_tail [bit [31:0]];
  int message_line [bit [47:0]];

  int results_required  = 0;
  int messages_required = 0;

  bit [31:0] credit_last       [0:31];
  bit        credit_last_valid [0:31];

  longint send_edge [bit [20:0]];
  longint ack_edge  [0:31];

  // Result order: first results by the file order of their lines, which is the
  // order in which their completing beats are transferred, and the beats of
  // one replay 0 to 3
  int          first_result_line = -1;
  logic [47:0] replay_last       [0:31];
  bit          replay_last_valid [0:31];

  // Results expected when a core reset starts, and those still unmet when it
  // has taken hold
  longint results_before_reset = 0;
  int     results_waived       = 0;

  function automatic void open_result(int i);
    bit [47:0] hdr  = hdr_of(i);
    int        tail = result_tail.exists(hdr) ? result_tail[hdr] : 0;
    result_line[{hdr, 16'(tail)}] = i;
    result_tail[hdr] = tail + 1;
    if (!result_head.exists(hdr))
      result_head[hdr] = 0;
    line_state[i] = LINE_OPEN;
    if (!flag(i, F_OPTIONAL))
      results_required++;
  endfunction

  function automatic void open_message(int i);
    bit [31:0] message = arg0_of(i);
    int        tail    = message_tail.exists(message) ? message_tail[message] : 0;
    message_line[{message, 16'(tail)}] = i;
    message_tail[message] = tail + 1;
    if (!message_head.exists(message))
      message_head[message] = 0;
    line_state[i] = LINE_OPEN;
    if (!flag(i, F_OPTIONAL))
      messages_required++;
  endfunction

  function automatic bit required(int i);
    return !flag(i, F_OPTIONAL) && !line_waived[i];
  endfunction

  function automatic int take_result(bit [47:0] hdr);
    if (!result_head.exists(hdr))
      return -1;
    while (result_head[hdr] < result_tail[hdr]) begin
      int i = result_line[{hdr, 16'(result_head[hdr])}];
      result_head[hdr] = result_head[hdr] + 1;
      if (line_state[i] == LINE_OPEN) begin
        line_state[i] = LINE_MATCHED;
        if (required(i))
          results_required--;
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int take_message(bit [31:0] message);
    if (!message_head.exists(message))
      return -1;
    while (message_head[message] < message_tail[message]) begin
      int i = message_line[{message, 16'(message_head[message])}];
      message_head[message] = message_head[message] + 1;
      if (line_state[i] == LINE_OPEN) begin
        line_state[i] = LINE_MATCHED;
        if (required(i))
          messages_required--;
        return i;
      end
    end
    return -1;
  endfunction

  // Expectations still open when a core reset starts may go unmet
  function automatic void waive_open_lines();
    results_waived = 0;
    for (int i = 0; i < script_lines; i++) begin
      if (line_state[i] == LINE_OPEN && !line_waived[i]) begin
        if (!flag(i, F_OPTIONAL)) begin
          if (op_of(i) == OP_EXPECT_RESULT) begin
            results_required--;
            results_waived++;
          end else
            messages_required--;
        end
        line_waived[i] = 1;
      end
    end
  endfunction

  // Waived results that have not left by now are lost, and one that leaves
  // later has no line left to match and fails the run.
  function automatic void remove_waived_lines();
    int lost = 0;
    for (int i = 0; i < script_lines; i++) begin
      if (line_state[i] == LINE_OPEN && line_waived[i]) begin
        line_state[i] = LINE_REMOVED;
        if (op_of(i) == OP_EXPECT_RESULT && !flag(i, F_OPTIONAL))
          lost++;
      end
    end
    $display("core reset at cycle %0d: %0d results transferred before it, %0d more expected, %0d of them transferred as it took hold, %0d never",
             core_fall, results_before_reset, results_waived, results_waived - lost, lost);
  endfunction

  function automatic void list_missing();
    int shown = 0;
    for (int i = 0; i < script_lines; i++) begin
      if (line_state[i] == LINE_OPEN && required(i)) begin
        if (shown < 20) begin
          if (op_of(i) == OP_EXPECT_RESULT)
            fail($sformatf("missing result (line %0d): %s", i, result_text(hdr_of(i))));
          else
            fail($sformatf("missing message (line %0d): %s", i, message_text(arg0_of(i))));
        end
        shown++;
      end
    end
    if (shown > 20)
      $display("%0d more expectations are missing", shown - 20);
  endfunction

  // ==========================================================================
  // Statistics and figures
  // ==========================================================================

  longint beats_accepted    = 0;
  longint acks_accepted     = 0;
  longint results_seen      = 0;
  longint replays_seen      = 0;
  longint messages_seen     = 0;
  longint credits_seen      = 0;
  longint credit_repeats    = 0;
  longint resends_seen      = 0;
  longint apb_accesses      = 0;
  longint ingress_stalls    = 0;

  longint window_start_cycle = -1;
  longint window_start_beats = 0;
  longint window_end_cycle   = -1;
  longint window_end_beats   = 0;
  longint window_idle        = 0;
  realtime window_start_time = 0;
  realtime window_end_time   = 0;

  // Port counts held against the engine's counters at the end (RESULTS,
  // REPLAYS, RESENDS, CREDITS, ACKS), cleared when a core reset starts
  localparam int COUNTED = 5;

  longint      counted       [0:COUNTED-1] = '{0, 0, 0, 0, 0};
  longint      counted_low   [0:COUNTED-1];
  logic [31:0] counter_value [0:COUNTED-1];
  bit          counters_comparable = 1;

  function automatic void count_transfer(int index);
    if (rst_n)
      counted[index]++;
  endfunction

  int result_latency_max   = -1;
  int result_latency_pairs = 0;
  int credit_latency_max   = -1;
  int credit_latency_pairs = 0;

  // ==========================================================================
  // Ready patterns (0 res_ready, 1 cmsg_ready)
  // ==========================================================================

  typedef enum int {READY_HIGH, READY_PERIODIC, READY_ONCE, READY_LOW, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode  [0:1] = '{READY_HIGH, READY_HIGH};
  int          ready_low   [0:1];
  int          ready_high  [0:1];
  int          ready_phase [0:1];
  bit [31:0]   ready_lfsr  [0:1];

  function automatic void set_ready_pattern(int port, int i);
    int low  = arg0_of(i);
    int high = arg1_of(i);
    ready_low[port]   = low;
    ready_high[port]  = high;
    ready_phase[port] = 0;
    if (flag(i, F_RANDOM)) begin
      ready_mode[port] = READY_RANDOM;
      ready_lfsr[port] = (arg1_of(i) == 0) ? 32'h1 : arg1_of(i);
    end else if (low == 0)
      ready_mode[port] = READY_HIGH;
    else if (flag(i, F_ONCE))
      ready_mode[port] = READY_ONCE;
    else if (high == 0)
      ready_mode[port] = READY_LOW;
    else
      ready_mode[port] = READY_PERIODIC;
  endfunction

  function automatic logic next_ready(int port);
    logic value = 1'b1;
    case (ready_mode[port])
      READY_HIGH:
        value = 1'b1;
      READY_LOW:
        value = 1'b0;
      READY_ONCE: begin
        value = 1'b0;
        ready_phase[port]++;
        if (ready_phase[port] >= ready_low[port])
          ready_mode[port] = READY_HIGH;
      end
      READY_PERIODIC: begin
        value = ready_phase[port] >= ready_low[port];
        ready_phase[port]++;
        if (ready_phase[port] >= ready_low[port] + ready_high[port])
          ready_phase[port] = 0;
      end
      READY_RANDOM: begin
        bit [31:0] x = ready_lfsr[port];
        x ^= x << 13;
        x ^= x >> 17;
        x ^= x << 5;
        ready_lfsr[port] = x;
        value = int'(x[15:0]) >= ready_low[port];
      end
    endcase
    return value;
  endfunction

  // ==========================================================================
  // APB requests to the pclk process
  // ==========================================================================

  // Requests are numbered from 1 in the order given
  int          apb_request_count     = 0;
  int          apb_done_count        = 0;
  int          apb_waiting_for       = 0;
  logic        apb_request_write [int];
  logic [11:0] apb_request_addr  [int];
  logic [31:0] apb_request_wdata [int];
  bit          apb_request_joined[int];
  logic [31:0] apb_done_rdata    [int];
  logic        apb_done_error    [int];
  logic [31:0] apb_result_rdata      = '0;
  logic        apb_result_error      = 1'b0;
  int          line_request[SCRIPT_DEPTH];

  // Accesses that the script does not wait for, checked as they complete
  int          apb_detached [$];
  bit          detached_write_ok    = 0;
  int          detached_carried_out = 0;
  int          detached_refused     = 0;

  int          preset_request_count  = 0;
  int          preset_start_count    = 0;
  int          preset_done_count     = 0;
  int          preset_request_cycles = 0;
  bit          preset_request_hold   = 0;
  bit          first_apb_reset_done  = 0;

  function automatic int request_apb(logic write, logic [31:0] addr, logic [31:0] wdata, bit joined = 0);
    int n = apb_request_count + 1;
    apb_request_write[n]  = write;
    apb_request_addr[n]   = addr[11:0];
    apb_request_wdata[n]  = wdata;
    apb_request_joined[n] = joined;
    apb_request_count     = n;
    apb_waiting_for       = n;
    return n;
  endfunction

  function automatic bit apb_result_ready();
    if (apb_done_count < apb_waiting_for)
      return 0;
    apb_result_rdata = apb_done_rdata[apb_waiting_for];
    apb_result_error = apb_done_error[apb_waiting_for];
    return 1;
  endfunction

  // A write or read starts the back-to-back lines after it as well, so that the
  // master has them in hand when its own transfer completes.
  function automatic void request_script_apb(int i);
    if (line_request[i] != 0) begin
      apb_waiting_for = line_request[i];
      return;
    end
    if (flag(i, F_BACK_TO_BACK))
      fail($sformatf("line %0d: back-to-back transfer without a write or read just before it, or with a gate", i));
    line_request[i] = request_apb(op_of(i) == OP_APB_WRITE, arg0_of(i), op_of(i) == OP_APB_WRITE ? arg1_of(i) : '0);
    for (int j = i + 1; j < script_lines; j++) begin
      if (!(op_of(j) inside {OP_APB_WRITE, OP_APB_READ}) || !flag(j, F_BACK_TO_BACK) || gate_of(j) != 0)
        break;
      line_request[j] = request_apb(op_of(j) == OP_APB_WRITE, arg0_of(j), op_of(j) == OP_APB_WRITE ? arg1_of(j) : '0, 1);
    end
    apb_waiting_for = line_request[i];
  endfunction

  // ==========================================================================
  // Core side: observe, run the script, drive
  // ==========================================================================

  typedef enum int {
    WAIT_NONE, WAIT_GATE, WAIT_CYCLES, WAIT_SYNC, WAIT_APB, WAIT_POLL,
    WAIT_CORE_RESET, WAIT_APB_RESET, WAIT_DRAIN, WAIT_QUIET, WAIT_COUNTERS
  } wait_t;

  int     pc           = 0;
  wait_t  waiting      = WAIT_NONE;
  longint wait_until   = 0;
  int     polls_left   = 0;
  int     counter_step = 0;
  longint watchdog     = 200000;

  bit          res_pending = 0;
  longint      res_first   = 0;
  bit          res_held    = 0;
  logic [47:0] res_hdr_held;
  logic [511:0] res_data_held;

  bit          cmsg_pending = 0;
  longint      cmsg_first   = 0;
  bit          cmsg_held    = 0;
  logic [31:0] cmsg_data_held;

  // rst_n falls between edges core_fall and core_fall + 1, so the fourth edge
  // after it is core_fall + 4. What that edge drives is sampled one edge later.
  function automatic bit core_in_reset_window();
    return cycle > core_fall + CORE_QUIET_EDGE && cycle <= core_rise + RESET_EXIT_CYCLES;
  endfunction

  function automatic void check_core_reset();
    if (!core_in_reset_window())
      return;
    if (ctb_ready)
      fail("ctb_ready high while the core is in reset");
    if (ack_ready)
      fail("ack_ready high while the core is in reset");
    if (res_valid)
      fail("res_valid high while the core is in reset");
    if (cmsg_valid)
      fail("cmsg_valid high while the core is in reset");
  endfunction

  // Once the configuration has loaded, ack_ready stays high until the next core reset
  bit ack_ready_up = 0;

  function automatic void check_ack_ready();
    if (!rst_n || cycle <= core_rise + RESET_EXIT_CYCLES)
      return;
    if (ack_ready)
      ack_ready_up = 1;
    else if (ack_ready_up)
      fail("ack_ready low outside a core reset after the configuration was loaded");
  endfunction

  function automatic void observe_ctb();
    if (!(ctb_valid && ctb_ready))
      return;

    if (ctb_current < 0) begin
      fail("ctb handshake without a beat from the script");
      return;
    end
    beats_accepted++;
    if (verbose)
      $display("cycle %0d: beat accepted, line %0d, ctb_hdr %h", cycle, ctb_current, ctb_hdr);
    set_tag(ctb_current);
    if (flag(ctb_current, F_MEASURE)) begin
      logic [47:0] hdr = hdr_of(ctb_current);
      send_edge[{hdr[4:0], hdr[6:5], hdr[21:12], hdr[25:22]}] = cycle;
    end
    if (flag(ctb_current, F_WINDOW_START)) begin
      window_start_cycle = cycle;
      window_start_beats = beats_accepted;
      window_start_time  = $realtime;
    end
    if (flag(ctb_current, F_WINDOW_END)) begin
      window_end_cycle = cycle;
      window_end_beats = beats_accepted;
      window_end_time  = $realtime;
    end
    ctb_current = -1;
  endfunction

  function automatic void observe_ack();
    if (!(ack_valid && ack_ready))
      return;

    if (ack_current < 0) begin
      fail("ack handshake without an ack from the script");
      return;
    end
    acks_accepted++;
    count_transfer(4);
    if (verbose)
      $display("cycle %0d: ack accepted, line %0d, ack_data %h", cycle, ack_current, ack_data);
    set_tag(ack_current);
    if (flag(ack_current, F_MEASURE))
      ack_edge[ack_data[4:0]] = cycle;
    ack_current = -1;
  endfunction

  function automatic void check_result_order(int i);
    bit [4:0] slot = res_hdr[4:0];
    if (!res_hdr[22]) begin
      if (i < first_result_line)
        fail($sformatf("result (line %0d) left after one whose beat was transferred later (line %0d): %s",
                       i, first_result_line, result_text(res_hdr)));
      else
        first_result_line = i;
    end else begin
      if (res_hdr[6:5] != 2'd0 &&
          !(replay_last_valid[slot] && replay_last[slot][6:5] == res_hdr[6:5] - 2'd1 &&
            replay_last[slot][25:12] == res_hdr[25:12]))
        fail($sformatf("replayed beat out of order: %s", result_text(res_hdr)));
      replay_last[slot]       = res_hdr;
      replay_last_valid[slot] = 1;
    end
  endfunction

  // Credits and resend requests that wait together leave in turn, so a marked
  // request may follow only one credit once cmsg_ready has risen, the one that
  // was held at the pins.
  longint credits_since_ready_low = 0;

  function automatic void check_in_turn(int i);
    if (cmsg_data[1:0] == 2'd2 && credits_since_ready_low > 1)
      fail($sformatf("resend request (line %0d) left after %0d credits since cmsg_ready was last low, at most 1 may go ahead: %s",
                     i, credits_since_ready_low, message_text(cmsg_data)));
  endfunction

  function automatic void observe_results();
    if (res_held && rst_n) begin
      if (!res_valid)
        fail($sformatf("res_valid dropped before res_ready: %s", result_text(res_hdr_held)));
      else if (res_hdr != res_hdr_held || res_data != res_data_held)
        fail($sformatf("result changed before res_ready: %s", result_text(res_hdr_held)));
    end

    if (!res_valid)
      res_pending = 0;
    else if (!res_pending) begin
      res_pending = 1;
      res_first   = cycle;
    end

    if (res_valid && res_ready) begin
      int i = take_result(res_hdr);
      if (verbose)
        $display("cycle %0d: result, line %0d, %s", cycle, i, result_text(res_hdr));
      results_seen++;
      if (res_hdr[22]) begin
        replays_seen++;
        count_transfer(1);
      end else
        count_transfer(0);
      if (i < 0)
        fail($sformatf("unexpected result: %s", result_text(res_hdr)));
      else begin
        logic [511:0] expected = data_of(i);
        set_tag(i);
        check_result_order(i);
        if (res_data != expected) begin
          int differing = 0;
          int first     = -1;
          for (int e = 0; e < 32; e++) begin
            if (res_data[16*e +: 16] != expected[16*e +: 16]) begin
              differing++;
              if (first < 0)
                first = e;
            end
          end
          fail($sformatf("result data differs (line %0d) in %0d elements, first element %0d %h, expected %h: %s",
                         i, differing, first, res_data[16*first +: 16], expected[16*first +: 16],
                         result_text(res_hdr)));
        end
        if (flag(i, F_MEASURE)) begin
          bit [20:0] key = {res_hdr[4:0], res_hdr[6:5], res_hdr[21:12], res_hdr[29:26]};
          if (!send_edge.exists(key))
            fail($sformatf("measured result without a measured beat: %s", result_text(res_hdr)));
          else begin
            int latency = int'(res_first - send_edge[key]);
            result_latency_pairs++;
            if (latency > result_latency_max)
              result_latency_max = latency;
            if (latency > RESULT_LATENCY_MAX)
              fail($sformatf("result latency %0d cycles: %s", latency, result_text(res_hdr)));
          end
        end
      end
      res_pending = 0;
    end

    res_held      = res_valid && !res_ready && rst_n;
    res_hdr_held  = res_hdr;
    res_data_held = res_data;
  endfunction

  function automatic void observe_messages();
    if (cmsg_held && rst_n) begin
      if (!cmsg_valid)
        fail($sformatf("cmsg_valid dropped before cmsg_ready: %s", message_text(cmsg_data_held)));
      else if (cmsg_data != cmsg_data_held)
        fail($sformatf("message changed before cmsg_ready: %s", message_text(cmsg_data_held)));
    end

    if (!cmsg_valid)
      cmsg_pending = 0;
    else if (!cmsg_pending) begin
      cmsg_pending = 1;
      cmsg_first   = cycle;
    end

    if (!cmsg_ready)
      credits_since_ready_low = 0;

    if (cmsg_valid && cmsg_ready) begin
      int        i     = take_message(cmsg_data);
      bit        credit = cmsg_data[1:0] == 2'd1;
      bit [4:0]  slot  = cmsg_data[6:2];
      if (verbose)
        $display("cycle %0d: message, line %0d, %s", cycle, i, message_text(cmsg_data));
      messages_seen++;
      if (credit) begin
        credits_seen++;
        credits_since_ready_low++;
        count_transfer(3);
      end else if (cmsg_data[1:0] == 2'd2) begin
        resends_seen++;
        count_transfer(2);
      end

      if (i >= 0) begin
        set_tag(i);
        if (flag(i, F_IN_TURN))
          check_in_turn(i);
        if (flag(i, F_MEASURE)) begin
          if (!credit || ack_edge[slot] < 0)
            fail($sformatf("measured message without a measured ack: %s", message_text(cmsg_data)));
          else begin
            int latency = int'(cmsg_first - ack_edge[slot]);
            credit_latency_pairs++;
            if (latency > credit_latency_max)
              credit_latency_max = latency;
            if (latency > CREDIT_LATENCY_MAX)
              fail($sformatf("credit latency %0d cycles: %s", latency, message_text(cmsg_data)));
            ack_edge[slot] = -1;
          end
        end
      end else if (credit && credit_last_valid[slot] && credit_last[slot] == cmsg_data)
        credit_repeats++;
      else
        fail($sformatf("unexpected message: %s", message_text(cmsg_data)));

      if (credit) begin
        credit_last[slot]       = cmsg_data;
        credit_last_valid[slot] = 1;
      end
      cmsg_pending = 0;
    end

    cmsg_held      = cmsg_valid && !cmsg_ready && rst_n;
    cmsg_data_held = cmsg_data;
  endfunction

  // Core reset: drop waiting traffic and waive open expectations
  // The specification asks for 8 clk and 4 pclk cycles at least
  function automatic void start_core_reset(int cycles);
    int shortest = $rtoi(CORE_RESET_MIN_NS / clk_period_ns + 0.999);
    if (shortest < CORE_RESET_MIN)
      shortest = CORE_RESET_MIN;
    if (cycles < shortest)
      fail($sformatf("CORE_RESET of %0d cycles is shorter than the %0d that rst_n needs", cycles, shortest));
    if (verbose)
      $display("cycle %0d: rst_n falls", cycle);
    rst_n_next  = 1'b0;
    core_fall   = cycle;
    core_rise   = NEVER;
    core_left   = (cycles < 1) ? 1 : cycles;
    results_before_reset = counted[0] + counted[1];
    for (int c = 0; c < COUNTED; c++)
      counted[c] = 0;
    ctb_queue.delete();
    ack_queue.delete();
    ctb_current   = -1;
    ack_current   = -1;
    ctb_idle_left = 0;
    ack_idle_left = 0;
    waive_open_lines();
    ack_ready_up = 0;
    waive_at = cycle + CORE_QUIET_EDGE;
    for (int s = 0; s < 32; s++) begin
      credit_last_valid[s] = 0;
      replay_last_valid[s] = 0;
      ack_edge[s]          = -1;
    end
  endfunction

  function automatic void step_core_reset();
    if (core_left > 0) begin
      core_left--;
      if (core_left == 0) begin
        if (verbose)
          $display("cycle %0d: rst_n rises", cycle);
        rst_n_next = 1'b1;
        core_rise  = cycle;
      end
    end
    if (cycle >= waive_at) begin
      remove_waived_lines();
      waive_at = NEVER;
    end
  endfunction

  // The engine counts a transfer a few cycles from its pins, so each counter
  // must lie between the port counts before the reads and after them
  function automatic void check_counters();
    string names [0:COUNTED-1] = '{"RESULTS", "REPLAYS", "RESENDS", "CREDITS", "ACKS"};
    bit    stalled;
    for (int c = 0; c < COUNTED; c++) begin
      stalled = (c <= 1 && ready_mode[0] != READY_HIGH) || ((c == 2 || c == 3) && ready_mode[1] != READY_HIGH);
      if (stalled)
        $display("%s not compared: its port is held back at the end", names[c]);
      else if (longint'(counter_value[c]) < counted_low[c] || longint'(counter_value[c]) > counted[c])
        fail($sformatf("%s reads %0d, the pins saw %0d to %0d since the last core reset",
                       names[c], counter_value[c], counted_low[c], counted[c]));
    end
  endfunction

  function automatic bit queues_empty();
    return ctb_queue.size() == 0 && ctb_current < 0 && ctb_idle_left == 0 &&
           ack_queue.size() == 0 && ack_current < 0 && ack_idle_left == 0;
  endfunction

  function automatic bit sync_met(logic [31:0] conditions);
    if (conditions[0] && !(ctb_queue.size() == 0 && ctb_current < 0 && ctb_idle_left == 0))
      return 0;
    if (conditions[1] && !(ack_queue.size() == 0 && ack_current < 0 && ack_idle_left == 0))
      return 0;
    if (conditions[2] && results_required != 0)
      return 0;
    if (conditions[3] && messages_required != 0)
      return 0;
    return 1;
  endfunction

  function automatic void check_apb_result(int i);
    bit any_error = flag(i, F_ANY_PSLVERR);
    bit error     = flag(i, F_PSLVERR);
    string what   = $sformatf("APB %s 0x%03h (line %0d)",
                              op_of(i) == OP_APB_WRITE ? "write" : "read", arg0_of(i), i);
    if (!any_error && apb_result_error != error)
      fail($sformatf("%s: pslverr %0d, expected %0d", what, apb_result_error, error));
    if (op_of(i) == OP_APB_READ && !(any_error && apb_result_error)) begin
      logic [47:0]  hdr      = hdr_of(i);
      logic [31:0]  mask     = hdr[31:0];
      logic [511:0] data     = data_of(i);
      logic [31:0]  expected = arg1_of(i);
      if (flag(i, F_OUTCOME) && !detached_write_ok)
        expected = data[31:0];
      if ((apb_result_rdata & mask) != (expected & mask))
        fail($sformatf("%s: prdata %h, expected %h under mask %h", what, apb_result_rdata, expected, mask));
    end
  endfunction

  // A detached write that was refused must have left no trace, which the
  // OUTCOME read after it checks.
  function automatic void check_detached();
    while (apb_detached.size() > 0 && apb_done_count >= line_request[apb_detached[0]]) begin
      int i = apb_detached.pop_front();
      apb_result_rdata = apb_done_rdata[line_request[i]];
      apb_result_error = apb_done_error[line_request[i]];
      apb_accesses++;
      check_apb_result(i);
      if (op_of(i) == OP_APB_WRITE) begin
        detached_write_ok = !apb_result_error;
        if (apb_result_error)
          detached_refused++;
        else
          detached_carried_out++;
      end
      if (verbose)
        $display("cycle %0d: detached APB line %0d done, pslverr %0d", cycle, i, apb_result_error);
      set_tag(i);
    end
  endfunction

  // Start a command; returns 1 when it is complete
  function automatic bit start_command(int i);
    case (op_of(i))
      OP_SEND: begin
        ctb_queue.push_back(i);
        return 1;
      end
      OP_IDLE: begin
        if (flag(i, F_TO_ACK))
          ack_queue.push_back(i);
        else
          ctb_queue.push_back(i);
        return 1;
      end
      OP_ACK: begin
        ack_queue.push_back(i);
        return 1;
      end
      OP_EXPECT_RESULT: begin
        open_result(i);
        return 1;
      end
      OP_EXPECT_CMSG: begin
        open_message(i);
        return 1;
      end
      OP_WAIT: begin
        waiting    = WAIT_CYCLES;
        wait_until = cycle + longint'(arg0_of(i));
        return cycle >= wait_until;
      end
      OP_SYNC: begin
        waiting    = WAIT_SYNC;
        wait_until = cycle + ((arg1_of(i) == 0) ? 20000 : longint'(arg1_of(i)));
        return 0;
      end
      OP_APB_WRITE: begin
        if (arg0_of(i)[11:2] == 10'd0 && arg1_of(i)[1])
          counters_comparable = 0;
        request_script_apb(i);
        if (flag(i, F_NOWAIT)) begin
          apb_detached.push_back(i);
          return 1;
        end
        waiting = WAIT_APB;
        return 0;
      end
      OP_APB_READ: begin
        request_script_apb(i);
        if (flag(i, F_NOWAIT)) begin
          apb_detached.push_back(i);
          return 1;
        end
        waiting = WAIT_APB;
        return 0;
      end
      OP_APB_POLL: begin
        logic [47:0] hdr = hdr_of(i);
        polls_left = (hdr[47:32] == 0) ? 1000 : int'(hdr[47:32]);
        void'(request_apb(1'b0, arg0_of(i), '0));
        waiting = WAIT_POLL;
        return 0;
      end
      OP_RES_READY: begin
        set_ready_pattern(0, i);
        return 1;
      end
      OP_CMSG_READY: begin
        set_ready_pattern(1, i);
        return 1;
      end
      OP_CORE_RESET: begin
        if (flag(i, F_HELD_OUTPUTS) && !(res_valid && !res_ready && cmsg_valid && !cmsg_ready))
          fail($sformatf("line %0d: rst_n falls without a result and a message held at the pins (res_valid %0d, res_ready %0d, cmsg_valid %0d, cmsg_ready %0d)",
                         i, res_valid, res_ready, cmsg_valid, cmsg_ready));
        start_core_reset(arg0_of(i));
        if (flag(i, F_NOWAIT))
          return 1;
        waiting = WAIT_CORE_RESET;
        return 0;
      end
      OP_APB_RESET: begin
        preset_request_cycles = (arg0_of(i) < 1) ? 1 : arg0_of(i);
        if (arg0_of(i) < APB_RESET_MIN || (flag(i, F_HOLD_ACCESS) && arg0_of(i) < APB_HOLD_RESET_MIN))
          fail($sformatf("APB_RESET of %0d cycles is too short (line %0d)", arg0_of(i), i));
        preset_request_hold   = flag(i, F_HOLD_ACCESS);
        preset_request_count++;
        if (flag(i, F_NOWAIT))
          return 1;
        waiting = WAIT_APB_RESET;
        return 0;
      end
      OP_WATCHDOG: begin
        watchdog = longint'(arg0_of(i));
        return 1;
      end
      OP_MARK: begin
        $display("mark %0d at cycle %0d, %0.3f ns", arg0_of(i), cycle, $realtime);
        return 1;
      end
      OP_END: begin
        waiting    = WAIT_DRAIN;
        wait_until = cycle + ((arg0_of(i) == 0) ? 5000 : longint'(arg0_of(i)));
        return 0;
      end
      default: begin
        fail($sformatf("line %0d: unknown opcode %h", i, op_of(i)));
        return 1;
      end
    endcase
  endfunction

  // Decide whether the current wait is over; returns 1 when the command is complete
  function automatic bit wait_over(int i);
    case (waiting)
      WAIT_GATE:
        return 0;
      WAIT_CYCLES:
        return cycle >= wait_until;
      WAIT_SYNC: begin
        if (sync_met(arg0_of(i)))
          return 1;
        if (cycle >= wait_until) begin
          fail($sformatf("SYNC %h at line %0d not met in time", arg0_of(i), i));
          list_missing();
          return 1;
        end
        return 0;
      end
      WAIT_APB: begin
        if (!apb_result_ready())
          return 0;
        apb_accesses++;
        check_apb_result(i);
        return 1;
      end
      WAIT_POLL: begin
        logic [31:0] mask;
        logic [47:0] hdr;
        if (!apb_result_ready())
          return 0;
        apb_accesses++;
        hdr  = hdr_of(i);
        mask = hdr[31:0];
        if ((apb_result_rdata & mask) == (arg1_of(i) & mask) && !apb_result_error)
          return 1;
        polls_left--;
        if (polls_left <= 0) begin
          fail($sformatf("APB poll of 0x%03h (line %0d): last %h, pslverr %0d, expected %h under mask %h",
                         arg0_of(i), i, apb_result_rdata, apb_result_error, arg1_of(i), mask));
          return 1;
        end
        void'(request_apb(1'b0, arg0_of(i), '0));
        return 0;
      end
      WAIT_CORE_RESET:
        return rst_n_next == 1'b1;
      WAIT_APB_RESET:
        return preset_done_count == preset_request_count;
      WAIT_DRAIN: begin
        if (queues_empty() && apb_detached.size() == 0 && results_required == 0 && messages_required == 0) begin
          waiting    = WAIT_QUIET;
          wait_until = cycle + ((arg1_of(i) == 0) ? 64 : longint'(arg1_of(i)));
          counted_low = counted;
          return 0;
        end
        if (cycle >= wait_until) begin
          if (!queues_empty())
            fail($sformatf("END: %0d beats and %0d acks still waiting to be sent",
                           ctb_queue.size() + (ctb_current >= 0), ack_queue.size() + (ack_current >= 0)));
          if (apb_detached.size() != 0)
            fail($sformatf("END: %0d detached APB accesses not completed", apb_detached.size()));
          list_missing();
          waiting    = WAIT_QUIET;
          wait_until = cycle + ((arg1_of(i) == 0) ? 64 : longint'(arg1_of(i)));
          counted_low = counted;
        end
        return 0;
      end
      WAIT_QUIET: begin
        if (cycle < wait_until)
          return 0;
        if (!counters_comparable || !rst_n_next) begin
          $display("counters not compared with the ports: cleared by software or in reset at the end");
          finish_run();
          return 0;
        end
        counter_step = 0;
        void'(request_apb(1'b0, COUNTER_BASE, '0));
        waiting = WAIT_COUNTERS;
        return 0;
      end
      WAIT_COUNTERS: begin
        if (counter_step < COUNTED) begin
          if (!apb_result_ready())
            return 0;
          apb_accesses++;
          if (apb_result_error)
            fail($sformatf("counter read of 0x%03h ended with pslverr", COUNTER_BASE + 4 * counter_step));
          counter_value[counter_step] = apb_result_rdata;
          counter_step++;
          if (counter_step < COUNTED)
            void'(request_apb(1'b0, COUNTER_BASE + 4 * counter_step, '0));
          else
            wait_until = cycle + COUNTER_SETTLE;
          return 0;
        end
        if (cycle < wait_until)
          return 0;
        check_counters();
        finish_run();
        return 0;
      end
      default:
        return 1;
    endcase
  endfunction

  function automatic void run_script();
    int steps = 0;
    while (!finished && steps < 100000) begin
      steps++;
      if (pc >= script_lines) begin
        fail("script ran past its last command");
        finish_run();
        return;
      end

      if (waiting == WAIT_NONE) begin
        bit queued = op_of(pc) == OP_SEND || op_of(pc) == OP_ACK || op_of(pc) == OP_IDLE;
        if (!queued && !gate_open(pc)) begin
          waiting = WAIT_GATE;
          return;
        end
        if (!start_command(pc))
          return;
      end else if (waiting == WAIT_GATE) begin
        if (!gate_open(pc))
          return;
        waiting = WAIT_NONE;
        continue;
      end else if (!wait_over(pc))
        return;

      // Queued, expectation and detached APB lines set their tags later
      if (!(op_of(pc) inside {OP_SEND, OP_ACK, OP_IDLE, OP_EXPECT_RESULT, OP_EXPECT_CMSG}) &&
          !(op_of(pc) inside {OP_APB_WRITE, OP_APB_READ} && flag(pc, F_NOWAIT)))
        set_tag(pc);
      waiting = WAIT_NONE;
      pc++;
    end
  endfunction

  function automatic void drive_ctb();
    if (ctb_current < 0) begin
      if (ctb_idle_left > 0)
        ctb_idle_left--;
      else begin
        while (ctb_queue.size() > 0 && gate_open(ctb_queue[0])) begin
          int i = ctb_queue.pop_front();
          if (op_of(i) == OP_IDLE) begin
            set_tag(i);
            if (arg0_of(i) != 0) begin
              ctb_idle_left = arg0_of(i) - 1;
              break;
            end
          end else begin
            ctb_current = i;
            break;
          end
        end
      end
    end

    ctb_valid_next = ctb_current >= 0;
    if (ctb_current >= 0) begin
      ctb_hdr_next  = hdr_of(ctb_current);
      ctb_data_next = data_of(ctb_current);
    end
  endfunction

  function automatic void drive_ack();
    if (ack_current < 0) begin
      if (ack_idle_left > 0)
        ack_idle_left--;
      else begin
        while (ack_queue.size() > 0 && gate_open(ack_queue[0])) begin
          int i = ack_queue.pop_front();
          if (op_of(i) == OP_IDLE) begin
            set_tag(i);
            if (arg0_of(i) != 0) begin
              ack_idle_left = arg0_of(i) - 1;
              break;
            end
          end else begin
            ack_current = i;
            break;
          end
        end
      end
    end

    ack_valid_next = ack_current >= 0;
    if (ack_current >= 0)
      ack_data_next = arg0_of(ack_current);
  endfunction

  function automatic void count_window();
    if (window_start_cycle >= 0 && window_end_cycle < 0) begin
      if (!ctb_valid)
        window_idle++;
      else if (!ctb_ready)
        ingress_stalls++;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Outputs mean nothing before the first reset has acted
    if (!finished) begin
      if (cycle >= RESET_ENTRY_CYCLES) begin
        check_core_reset();
        check_ack_ready();
        count_window();
        observe_ctb();
        observe_ack();
        observe_results();
        observe_messages();
      end
      step_core_reset();

      if (!started) begin
        if (!script_ok) begin
          fail($sformatf("case file %s is missing, empty or has no END", case_path));
          finish_run();
        end else if (first_apb_reset_done) begin
          start_count++;
          if (start_count == FIRST_CORE_GAP) begin
            rst_n_next = 1'b1;
            core_rise  = cycle;
            started    = 1;
          end
        end
      end

      if (started) begin
        check_detached();
        run_script();
      end

      drive_ctb();
      drive_ack();
      res_ready_next  = next_ready(0);
      cmsg_ready_next = next_ready(1);

      if (cycle >= watchdog && !finished) begin
        fail($sformatf("watchdog: %0d cycles, script at line %0d", watchdog, pc));
        list_missing();
        finish_run();
      end
    end
  end

  // Inputs change between edges, away from every clock edge of the design
  always @(negedge clk) begin
    rst_n      <= rst_n_next;
    ctb_valid  <= ctb_valid_next;
    ctb_hdr    <= ctb_hdr_next;
    ctb_data   <= ctb_data_next;
    ack_valid  <= ack_valid_next;
    ack_data   <= ack_data_next;
    res_ready  <= res_ready_next;
    cmsg_ready <= cmsg_ready_next;
  end

  // Cleared here as well, because gate-level runs fill uninitialised variables
  initial begin
    for (int t = 0; t < 65536; t++)
      tag_set[t] = 0;
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      line_state[i]   = LINE_IDLE;
      line_waived[i]  = 0;
      line_request[i] = 0;
    end
    for (int s = 0; s < 32; s++) begin
      ack_edge[s]          = -1;
      credit_last_valid[s] = 0;
      replay_last_valid[s] = 0;
    end
  end

  // ==========================================================================
  // APB side: reset and master
  // ==========================================================================

  typedef enum int {APB_IDLE, APB_SETUP, APB_ACCESS} apb_state_t;

  // Undefined offsets, writes to read-only registers and refused REPLAY_LIMIT
  // values never reach the core, so they complete in their first access cycle.
  // paddr[1:0] takes no part in the decode.
  function automatic bit apb_immediate(logic write, logic [11:0] addr, logic [31:0] wdata);
    logic [11:0] word      = {addr[11:2], 2'b00};
    bit          read_only = word == 12'h020 || word == 12'h024 || (word >= 12'h040 && word <= 12'h06C);
    bit          defined   = word <= 12'h010 || word == 12'h028 || read_only;
    if (!defined)
      return 1;
    if (write && read_only)
      return 1;
    return write && word == 12'h00C && (wdata == 0 || wdata >= 8);
  endfunction

  apb_state_t  apb_state       = APB_IDLE;
  int          apb_wait        = 0;
  longint      apb_fall        = 0;
  longint      apb_rise        = NEVER;
  int          preset_left     = FIRST_APB_RESET;
  longint      preset_elapsed  = 0;
  bit          preset_hold     = 0;

  longint      core_up_pcycles = 0;
  bit          apb_settled     = 0;

  logic        presetn_next = 1'b0;
  logic        psel_next    = 1'b0;
  logic        penable_next = 1'b0;
  logic        pwrite_next  = 1'b0;
  logic [11:0] paddr_next   = '0;
  logic [31:0] pwdata_next  = '0;
  int          apb_current  = 0;

  // Setup phase of the next request
  function automatic void begin_transfer();
    apb_current  = apb_current + 1;
    psel_next    = 1'b1;
    penable_next = 1'b0;
    pwrite_next  = apb_request_write[apb_current];
    paddr_next   = apb_request_addr[apb_current];
    pwdata_next  = apb_request_wdata[apb_current];
    apb_wait     = 0;
    apb_settled  = core_up_pcycles >= APB_SETTLED_CYCLES;
    apb_state    = APB_SETUP;
  endfunction

  always @(posedge pclk) begin
    pcycle++;

    if (!finished) begin
      if (pcycle >= apb_fall + RESET_ENTRY_CYCLES && pcycle <= apb_rise + RESET_EXIT_CYCLES && pready)
        fail("pready high while APB is in reset");
      if (pcycle >= apb_fall + RESET_ENTRY_CYCLES && pcycle <= apb_rise && (pslverr || prdata != '0))
        fail($sformatf("pslverr %0d, prdata %h while presetn is low", pslverr, prdata));

      // The master ends a transfer at its first pready, so a second one for the
      // same transfer shows up here in the next setup or idle cycle. Before the
      // reset has taken effect, pready may still hold its power-up value.
      if (pready && !(psel && penable) && !(pcycle >= apb_fall && pcycle < apb_fall + RESET_ENTRY_CYCLES))
        fail($sformatf("pready high outside an access phase (psel %0d, penable %0d, paddr 0x%03h)",
                       psel, penable, paddr));

      // Access times are specified only once the core has settled after its reset
      core_up_pcycles = rst_n ? core_up_pcycles + 1 : 0;
      if (!rst_n)
        apb_settled = 0;

      // Reset in progress
      if (preset_left > 0) begin
        preset_left--;
        preset_elapsed++;
        if (preset_hold && preset_elapsed >= RESET_ENTRY_CYCLES) begin
          psel_next    = 1'b1;
          penable_next = preset_elapsed > RESET_ENTRY_CYCLES;
          pwrite_next  = 1'b1;
          paddr_next   = 12'h004;
          pwdata_next  = 32'hffff_ffff;
        end
        if (preset_left == 0) begin
          if (verbose)
            $display("pclk cycle %0d: presetn rises", pcycle);
          presetn_next         = 1'b1;
          psel_next            = 1'b0;
          penable_next         = 1'b0;
          apb_rise             = pcycle;
          preset_done_count    = preset_start_count;
          first_apb_reset_done = 1;
        end
      end else if (preset_start_count != preset_request_count && apb_state == APB_IDLE) begin
        preset_start_count = preset_request_count;
        preset_left        = preset_request_cycles;
        preset_hold        = preset_request_hold;
        preset_elapsed     = 0;
        presetn_next       = 1'b0;
        if (verbose)
          $display("pclk cycle %0d: presetn falls", pcycle);
        apb_fall           = pcycle;
        apb_rise           = NEVER;
      end

      // Access, started in the cycle in which a reset ends at the earliest
      if (preset_left == 0 && preset_start_count == preset_request_count) begin
        case (apb_state)
          APB_IDLE:
            if (apb_current < apb_request_count)
              begin_transfer();
          APB_SETUP: begin
            penable_next = 1'b1;
            apb_state    = APB_ACCESS;
          end
          APB_ACCESS: begin
            apb_wait++;
            if (pready || apb_wait > APB_LIMIT_CYCLES) begin
              if (!pready)
                fail($sformatf("APB access to 0x%03h not completed in %0d cycles", paddr, APB_LIMIT_CYCLES));
              else if (apb_settled && apb_immediate(pwrite, paddr, pwdata) && apb_wait != 1)
                fail($sformatf("APB %s of 0x%03h took %0d access cycles, expected 1",
                               pwrite ? "write" : "read", paddr, apb_wait));
              else if (apb_settled && apb_wait > APB_ACCESS_CYCLES)
                fail($sformatf("APB %s of 0x%03h took %0d access cycles, more than %0d",
                               pwrite ? "write" : "read", paddr, apb_wait, APB_ACCESS_CYCLES));
              if (pready && (pwrite || pslverr) && prdata != '0)
                fail($sformatf("prdata %h at the end of an APB %s of 0x%03h with pslverr %0d",
                               prdata, pwrite ? "write" : "read", paddr, pslverr));
              if (verbose)
                $display("pclk cycle %0d: APB %s 0x%03h data %h pslverr %0d after %0d cycles", pcycle,
                         pwrite ? "write" : "read", paddr, pwrite ? pwdata : prdata, pslverr, apb_wait);
              apb_done_rdata[apb_current] = prdata;
              apb_done_error[apb_current] = pslverr || !pready;
              apb_done_count              = apb_current;
              psel_next                   = 1'b0;
              penable_next                = 1'b0;
              apb_state                   = APB_IDLE;

              // psel stays high into the setup phase of a back-to-back request
              if (apb_current < apb_request_count && apb_request_joined[apb_current + 1])
                begin_transfer();
            end
          end
        endcase
      end
    end
  end

  always @(negedge pclk) begin
    presetn <= presetn_next;
    psel    <= psel_next;
    penable <= penable_next;
    pwrite  <= pwrite_next;
    paddr   <= paddr_next;
    pwdata  <= pwdata_next;
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  function automatic void finish_run();
    int optional_open = 0;

    finished = 1;
    for (int i = 0; i < script_lines; i++)
      if (line_state[i] == LINE_OPEN && !required(i))
        optional_open++;

    $display("beats %0d, acks %0d, results %0d (replays %0d), messages %0d (credits %0d, repeated %0d, resend requests %0d), APB accesses %0d",
             beats_accepted, acks_accepted, results_seen, replays_seen, messages_seen, credits_seen,
             credit_repeats, resends_seen, apb_accesses);
    $display("optional expectations unmet: %0d", optional_open);
    if (detached_carried_out + detached_refused > 0)
      $display("detached APB writes: %0d carried out, %0d refused", detached_carried_out, detached_refused);

    if (window_start_cycle >= 0 || window_end_cycle >= 0) begin
      if (window_start_cycle < 0 || window_end_cycle <= window_start_cycle)
        fail("throughput window not closed in order");
      else begin
        real rate = real'(window_end_beats - window_start_beats) / real'(window_end_cycle - window_start_cycle);
        $display("window: %0d beats in %0d cycles, %0d cycles without a beat from the bench, %0d cycles with ctb_ready low",
                 window_end_beats - window_start_beats, window_end_cycle - window_start_cycle,
                 window_idle, ingress_stalls);
        $display("FIGURE ingress_window_start_ns %0.1f", window_start_time);
        $display("FIGURE ingress_window_end_ns %0.1f", window_end_time);
        $display("FIGURE ingress_gbps %0.1f", rate * 512.0 / clk_period_ns);
        if (rate * 512.0 / clk_period_ns < INGRESS_GBPS_MIN)
          fail($sformatf("ingress rate %0.1f Gb/s, below %0.1f", rate * 512.0 / clk_period_ns, INGRESS_GBPS_MIN));
      end
    end
    if (result_latency_pairs > 0)
      $display("FIGURE result_latency_cycles %0d", result_latency_max);
    if (credit_latency_pairs > 0)
      $display("FIGURE credit_latency_cycles %0d", credit_latency_max);
    $display("FIGURE cycles %0d", cycle);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

endmodule
