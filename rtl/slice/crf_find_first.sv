// Lowest set bit
module crf_find_first #(
  parameter int COUNT = 128
) (
  input  logic [COUNT-1:0]         bits,
  output logic                     found,
  output logic [$clog2(COUNT)-1:0] index,
  output logic [COUNT-1:0]         first
);

  localparam int XW     = $clog2(COUNT);
  localparam int GROUPS = (COUNT + 7) / 8;
  localparam int GW     = $clog2(GROUPS);

  logic [8*GROUPS-1:0]    padded;
  logic [8*GROUPS-1:0]    padded_first;
  logic [GROUPS-1:0]      group_any;
  logic [GROUPS-1:0]      group_first;
  logic [GROUPS-1:0][2:0] group_index;

  assign padded = (8 * GROUPS)'(bits);

  // Search each group of eight
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [7:0] part;
    logic [7:0] part_first;

    assign part         = padded[8*g +: 8];
    assign group_any[g] = |part;

    for (genvar i = 0; i < 8; i++) begin : g_bit
      if (i == 0) begin : g_lowest
        assign part_first[i] = part[i];
      end else begin : g_higher
        assign part_first[i] = part[i] && !(|part[i-1:0]);
      end
    end

    always_comb begin
      group_index[g] = '0;
      for (int i = 0; i < 8; i++) begin
        group_index[g] |= 3'(i) & {3{part_first[i]}};
      end
    end

    assign padded_first[8*g +: 8] = part_first & {8{group_first[g]}};
  end

  // Pick the lowest group with a set bit
  for (genvar g = 0; g < GROUPS; g++) begin : g_first
    if (g == 0) begin : g_lowest
      assign group_first[g] = group_any[g];
    end else begin : g_higher
      assign group_first[g] = group_any[g] && !(|group_any[g-1:0]);
    end
  end

  assign found = |group_any;
  assign first = padded_first[COUNT-1:0];

  always_comb begin
    index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      index |= XW'({GW'(g), group_index[g]}) & {XW{group_first[g]}};
    end
  end

endmodule
