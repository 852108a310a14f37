// ----------------------------------------------------------------------------
// are_cmsg.sv  Credit and resend request output, in turn
// ----------------------------------------------------------------------------

module are_cmsg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_enable,

  input  logic        msg_valid,
  input  logic [31:0] msg_data,
  output logic        msg_credit_free,
  output logic        msg_resend_free,

  output logic        cmsg_valid,
  output logic [31:0] cmsg_data,
  input  logic        cmsg_ready
);

  localparam logic [1:0] KIND_CREDIT = 2'd1;
  localparam logic [1:0] KIND_RESEND = 2'd2;

  // A credit stores epoch, sequence and slot, and a resend request also
  // stores beat mask and child. Both keep the message's bit order [29:2].
  logic        msg_resend;
  logic [18:0] credit_in;
  logic [27:0] resend_in;

  assign msg_resend = msg_data[1];
  assign credit_in  = {msg_data[29:26], msg_data[16:2]};
  assign resend_in  = msg_data[29:2];

  // ---------------------------------------------------------------------------
  // Queues
  // ---------------------------------------------------------------------------

  logic        out_free;
  logic        credit_empty;
  logic        resend_empty;
  logic [18:0] credit_head;
  logic [27:0] resend_head;
  logic        credit_pop;
  logic        resend_pop;
  logic        bypass;
  logic        credit_push;
  logic        resend_push;
  logic        out_load;

  // With both queues holding entries, a credit and a resend request leave in
  // turn. At a short TIMEOUT the FREE expiries can keep the credit queue from
  // ever running empty, and a resend queue served only then would stall the
  // tracker's expiry service.
  logic resend_turn;
  logic take_resend;

  assign take_resend = ~resend_empty & (credit_empty | resend_turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_turn <= 1'b0;
    end else if (out_load) begin
      resend_turn <= ~(resend_pop | (bypass & msg_resend));
    end
  end

  // cmsg_ready comes straight from the pin into the output register's hold
  assign out_free     = ~cmsg_valid | cmsg_ready;
  assign credit_pop   = out_free & ~credit_empty & ~take_resend;
  assign resend_pop   = out_free & take_resend;
  assign bypass       = out_free & credit_empty & resend_empty & msg_valid;
  assign credit_push  = msg_valid & ~msg_resend & ~bypass;
  assign resend_push  = msg_valid & msg_resend & ~bypass;

  are_cmsg_queue #(
    .WIDTH (19)
  ) u_credit_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (credit_push),
    .push_word (credit_in),
    .pop       (credit_pop),
    .head_word (credit_head),
    .empty     (credit_empty)
  );

  are_cmsg_queue #(
    .WIDTH (28)
  ) u_resend_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (resend_push),
    .push_word (resend_in),
    .pop       (resend_pop),
    .head_word (resend_head),
    .empty     (resend_empty)
  );

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic        clk_out;
  logic        out_resend;
  logic [27:0] out_fields;

  assign out_load = credit_pop | resend_pop | bypass;

  are_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .clk_gated (clk_out)
  );

  always_ff @(posedge clk_out) begin
    if (credit_pop) begin
      out_resend <= 1'b0;
      out_fields <= {credit_head[18:15], 9'd0, credit_head[14:0]};
    end else if (resend_pop) begin
      out_resend <= 1'b1;
      out_fields <= resend_head;
    end else if (msg_resend) begin
      out_resend <= 1'b1;
      out_fields <= resend_in;
    end else begin
      out_resend <= 1'b0;
      out_fields <= {credit_in[18:15], 9'd0, credit_in[14:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmsg_valid      <= 1'b0;
      msg_credit_free <= 1'b0;
      msg_resend_free <= 1'b0;
    end else begin
      cmsg_valid      <= port_enable & (~out_free | out_load);
      msg_credit_free <= credit_pop | (bypass & ~msg_resend);
      msg_resend_free <= resend_pop | (bypass & msg_resend);
    end
  end

  assign cmsg_data = {2'd0, out_fields, out_resend ? KIND_RESEND : KIND_CREDIT};

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Checks start after two cycles of reset. Every flop may start from any
  // value, and a single low cycle of rst_n can come from its own register.
  logic reset_low;
  logic reset_seen;

  initial begin
    reset_low  = 1'b0;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    reset_low <= !rst_n;
    if (reset_low && !rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n && msg_valid) begin
      assert (msg_data[1:0] == KIND_CREDIT || msg_data[1:0] == KIND_RESEND);
      assert (msg_data[31:30] == 2'd0);
      assert (msg_resend || msg_data[25:17] == 9'd0);
    end
  end

endmodule
