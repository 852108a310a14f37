// ----------------------------------------------------------------------------
// are_trk_first_set.sv  Lowest set bit of 32, two-level tree
// ----------------------------------------------------------------------------

module are_trk_first_set (
  input  logic [31:0] bits,
  output logic        any,
  output logic [4:0]  index
);

  // lowest bit within each group of four
  logic [7:0] group_any;
  logic [1:0] group_index [8];

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic [3:0] nibble;

    assign nibble       = bits[4*g +: 4];
    assign group_any[g] = |nibble;

    always_comb begin
      if (nibble[0]) begin
        group_index[g] = 2'd0;
      end else if (nibble[1]) begin
        group_index[g] = 2'd1;
      end else if (nibble[2]) begin
        group_index[g] = 2'd2;
      end else begin
        group_index[g] = 2'd3;
      end
    end
  end

  // lowest group
  logic [2:0] group;

  always_comb begin
    group = 3'd7;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
  end

  assign any   = |group_any;
  assign index = {group, group_index[group]};

endmodule
