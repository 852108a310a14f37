// ----------------------------------------------------------------------------
// are_trk_header_queue.sv  Result header queue, in step with the lanes
// ----------------------------------------------------------------------------

module are_trk_header_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // slot [4:0], beat [6:5], sequence [16:7], replay [17], count [20:18],
  // epoch [24:21]
  input  logic        push,
  input  logic [24:0] push_header,

  input  logic        res_take,
  output logic        hdr_valid,
  output logic [47:0] hdr_data
);

  // The queue repeats the lanes' result queue cycle for cycle: the same
  // depth, the same registered take, and a push into an empty queue that
  // goes straight to the output register when take is high.
  localparam int DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic       take_q;
  logic [2:0] head;
  logic [2:0] tail;
  logic [3:0] count;
  logic       empty;
  logic       pop;
  logic       pass_through;
  logic       store;
  logic       release_entry;

  assign empty         = count == 4'd0;
  assign pop           = take_q & (~empty | push);
  assign pass_through  = pop & empty;
  assign store         = push & ~pass_through;
  assign release_entry = pop & ~empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take_q    <= 1'b0;
      head      <= 3'd0;
      tail      <= 3'd0;
      count     <= 4'd0;
      hdr_valid <= 1'b0;
    end else begin
      take_q    <= res_take;
      head      <= head + 3'(release_entry);
      tail      <= tail + 3'(store);
      count     <= count + 4'(store) - 4'(release_entry);
      hdr_valid <= pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [24:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        clk_entry;
    logic [24:0] header;

    are_clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (store & (tail == 3'(i))),
      .scan_en   (scan_en),
      .clk_gated (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      header <= push_header;
    end

    assign entry[i] = header;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic        clk_out;
  logic [24:0] out_header;

  are_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .clk_gated (clk_out)
  );

  always_ff @(posedge clk_out) begin
    out_header <= pass_through ? push_header : entry[head];
  end

  // child [11:7] and bits [47:30] of res_hdr are always zero
  assign hdr_data = {18'd0, out_header[24:7], 5'd0, out_header[6:0]};

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Checks start after three edges of reset. Every flop may start from any
  // value, and the first two low edges of the local reset can come from the
  // top's reset register and this one alone, before the partitions that
  // drive the tracker have been reset.
  logic [1:0] reset_low;
  logic       reset_seen;

  initial begin
    reset_low  = 2'b00;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    reset_low <= {reset_low[0], ~reset_n};
    if (reset_low == 2'b11 && !reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && reset_n) begin
      assert (!(store && !release_entry && count == 4'(DEPTH)));
    end
  end

endmodule
