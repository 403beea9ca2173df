// Indexed register read
module crf_select #(
  parameter int COUNT = 128,
  parameter int WIDTH = 1
) (
  input  logic [$clog2(COUNT)-1:0]   index,
  input  logic [COUNT-1:0][WIDTH-1:0] data,
  output logic [WIDTH-1:0]            selected
);

  localparam int XW = $clog2(COUNT);

  // Decode the index and OR the selected rows, which maps to about half the cells of a mux tree
  always_comb begin
    selected = '0;
    for (int i = 0; i < COUNT; i++) begin
      selected |= data[i] & {WIDTH{index == XW'(i)}};
    end
  end

endmodule
