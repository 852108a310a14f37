// ----------------------------------------------------------------------------
// are_result_queue.sv  Result queue with output register
// ----------------------------------------------------------------------------

module are_result_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             take,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  // Pointers wrap, so DEPTH must be a power of two.
  localparam int POINTER = $clog2(DEPTH);

  // ==========================================================================
  // Control
  // ==========================================================================

  // An entry pushed into an empty queue leaves in the same cycle when the
  // output may move, so a result reaches the output register one cycle after
  // its push.
  logic [POINTER-1:0] head;
  logic [POINTER-1:0] tail;
  logic [POINTER:0]   count;
  logic               empty;
  logic               pop;
  logic               pass_through;
  logic               store;
  logic               release_entry;

  assign empty         = (count == '0);
  assign pop           = take & (~empty | push);
  assign pass_through  = pop & empty;
  assign store         = push & ~pass_through;
  assign release_entry = pop & ~empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head      <= '0;
      tail      <= '0;
      count     <= '0;
      out_valid <= 1'b0;
    end else begin
      head      <= head + POINTER'(release_entry);
      tail      <= tail + POINTER'(store);
      count     <= count + (POINTER+1)'(store) - (POINTER+1)'(release_entry);
      out_valid <= pop;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             clk_entry;
    logic [WIDTH-1:0] data;

    are_clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (store & (tail == POINTER'(i))),
      .scan_en   (scan_en),
      .clk_gated (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic clk_out;

  are_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .clk_gated (clk_out)
  );

  always_ff @(posedge clk_out) begin
    out_data <= pass_through ? push_data : entry[head];
  end

endmodule
