// ----------------------------------------------------------------------------
// are_reset_x_tb.sv  Four-state check of control signals after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module are_reset_x_tb;

  localparam real CORE_HALF = 0.588;
  localparam real APB_HALF  = 5.0;

  // Both resets are held for 20 APB cycles. Checks start once each reset has
  // passed its synchronizer and the registered reset tree, and go on for the
  // rest of the reset and 3,000 core cycles after it.
  localparam int RESET_NS     = 200;
  localparam int SETTLE_NS    = 80;
  localparam int AFTER_CYCLES = 3000;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic         ctb_valid = 1'b0;
  logic [47:0]  ctb_hdr = '0;
  logic [511:0] ctb_data = '0;
  logic         ctb_ready;
  logic         cmsg_valid;
  logic [31:0]  cmsg_data;
  logic         cmsg_ready = 1'b1;
  logic         res_valid;
  logic [47:0]  res_hdr;
  logic [511:0] res_data;
  logic         res_ready = 1'b1;
  logic         ack_valid = 1'b0;
  logic [31:0]  ack_data = '0;
  logic         ack_ready;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b0;
  logic [24:0]  scan_in = '0;
  logic [24:0]  scan_out;

  are_top dut (.*);

  always #(CORE_HALF) clk = ~clk;
  always #(APB_HALF) pclk = ~pclk;

  // ---------------------------------------------------------------------------
  // Watched signals
  // ---------------------------------------------------------------------------

  localparam int WATCHED = 29;

  logic [WATCHED-1:0] watched;
  string              names [WATCHED];

  // top outputs
  assign watched[0]  = ctb_ready;
  assign watched[1]  = cmsg_valid;
  assign watched[2]  = res_valid;
  assign watched[3]  = ack_ready;
  assign watched[4]  = pready;
  assign watched[5]  = pslverr;

  // between the top and the partitions
  assign watched[6]  = dut.in_valid;
  assign watched[7]  = dut.dec_accum;
  assign watched[8]  = dut.dec_first;
  assign watched[9]  = dut.dec_emit;
  assign watched[10] = dut.res_take;
  assign watched[11] = dut.lane_valid[0];
  assign watched[12] = dut.lane_valid[1];
  assign watched[13] = dut.lane_valid[2];
  assign watched[14] = dut.lane_valid[3];
  assign watched[15] = dut.hdr_valid;
  assign watched[16] = dut.nores;
  assign watched[17] = dut.pb_valid;
  assign watched[18] = dut.pb_done;
  assign watched[19] = dut.msg_valid;
  assign watched[20] = dut.msg_credit_free;
  assign watched[21] = dut.msg_resend_free;
  assign watched[22] = dut.hold_complete;
  assign watched[23] = dut.hold_open;
  assign watched[24] = dut.tracker_ack_valid;
  assign watched[25] = dut.cfg_valid;
  assign watched[26] = dut.cmd_valid;
  assign watched[27] = dut.cmd_done;

  // APB handshake into the core
  assign watched[28] = dut.bridge_req;

  initial begin
    names = '{"ctb_ready", "cmsg_valid", "res_valid", "ack_ready", "pready", "pslverr",
              "in_valid", "dec_accum", "dec_first", "dec_emit", "res_take",
              "lane_valid[0]", "lane_valid[1]", "lane_valid[2]", "lane_valid[3]",
              "hdr_valid", "nores", "pb_valid", "pb_done", "msg_valid",
              "msg_credit_free", "msg_resend_free", "hold_complete", "hold_open",
              "tracker_ack_valid", "cfg_valid", "cmd_valid", "cmd_done", "bridge_req"};
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  bit                 checking = 1'b0;
  int                 samples = 0;
  int                 unknown [WATCHED];
  realtime            first [WATCHED];

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < WATCHED; i++) begin
        if ($isunknown(watched[i])) begin
          if (unknown[i] == 0) begin
            first[i] = $realtime;
          end
          unknown[i]++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB read, so that pready and pslverr move
  // ---------------------------------------------------------------------------

  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    psel  <= 1'b1;
    paddr <= address;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (pready !== 1'b1);
    psel    <= 1'b0;
    penable <= 1'b0;
    $display("APB read 0x%03h: prdata %h, pslverr %b at %0t", address, prdata, pslverr, $realtime);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int failed;
    bit answered;

    $timeformat(-9, 1, " ns", 10);
    answered = 1'b0;
    for (int i = 0; i < WATCHED; i++) begin
      unknown[i] = 0;
    end

    #(SETTLE_NS);
    checking = 1'b1;
    #(RESET_NS - SETTLE_NS);
    rst_n   = 1'b1;
    presetn = 1'b1;

    repeat (AFTER_CYCLES / 2) @(posedge clk);
    fork
      begin
        apb_read(12'h00C);
        answered = 1'b1;
      end
      begin
        repeat (2000) @(posedge pclk);
        $display("APB read did not complete");
      end
    join_any
    disable fork;
    repeat (AFTER_CYCLES / 2) @(posedge clk);

    failed = 0;
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown[i] != 0) begin
        $display("X on %-18s in %0d of %0d samples, first at %0t", names[i], unknown[i], samples, first[i]);
        failed++;
      end
    end
    if (!answered) begin
      failed++;
    end
    if (samples == 0) begin
      $display("no sample was checked");
      failed++;
    end
    if (failed != 0) begin
      $display("RESET_X FAIL: %0d failures over %0d signals", failed, WATCHED);
      $fatal(1);
    end
    $display("RESET_X PASS: %0d signals known in %0d samples from %0d ns", WATCHED, samples, SETTLE_NS);
    $finish;
  end

endmodule
