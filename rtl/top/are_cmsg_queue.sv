// ----------------------------------------------------------------------------
// are_cmsg_queue.sv  Eight-entry message queue
// ----------------------------------------------------------------------------

module are_cmsg_queue #(
  parameter int WIDTH = 19
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_word,
  input  logic             pop,
  output logic [WIDTH-1:0] head_word,
  output logic             empty
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [2:0]       write_ptr;
  logic [2:0]       read_ptr;
  logic [3:0]       count;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic clk_entry;

    are_clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (push && write_ptr == 3'(i)),
      .scan_en   (scan_en),
      .clk_gated (clk_entry)
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge clk_entry) begin
      word <= push_word;
    end

    assign entry[i] = word;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
      count     <= 4'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  assign head_word = entry[read_ptr];
  assign empty     = count == 4'd0;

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

  // The tracker sends no more than eight messages of a class ahead of its
  // free pulses, so the queue cannot overflow.
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(push && !pop && count == 4'(DEPTH)));
      assert (!(pop && empty));
    end
  end

endmodule
