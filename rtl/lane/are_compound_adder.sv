// ----------------------------------------------------------------------------
// are_compound_adder.sv  Parallel-prefix adder giving sum and sum + 1
// ----------------------------------------------------------------------------

module are_compound_adder #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  output logic [WIDTH:0]   sum,
  output logic [WIDTH:0]   sum_plus_one
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] group_p [LEVELS+1];
  logic [WIDTH-1:0] group_g [LEVELS+1];
  logic [WIDTH:0]   carry;
  logic [WIDTH:0]   carry_plus_one;

  assign propagate    = x ^ y;
  assign generate_bit = x & y;

  // Kogge-Stone prefix, group terms of bits i..0
  assign group_p[0] = propagate;
  assign group_g[0] = generate_bit;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    assign group_g[level] = group_g[level-1] | (group_p[level-1] & (group_g[level-1] << SPAN));
    assign group_p[level] = group_p[level-1] & ((group_p[level-1] << SPAN) | WIDTH'((1 << SPAN) - 1));
  end

  // carries for carry-in 0 and carry-in 1
  assign carry[0]                = 1'b0;
  assign carry_plus_one[0]       = 1'b1;
  assign carry[WIDTH:1]          = group_g[LEVELS];
  assign carry_plus_one[WIDTH:1] = group_g[LEVELS] | group_p[LEVELS];

  assign sum          = {carry[WIDTH], propagate ^ carry[WIDTH-1:0]};
  assign sum_plus_one = {carry_plus_one[WIDTH], propagate ^ carry_plus_one[WIDTH-1:0]};

endmodule
