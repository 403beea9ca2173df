// Reset pipeline
module crf_reset (
  input  logic clk,
  input  logic rst_n,
  output logic link_enable,
  output logic slice_rst_n,
  output logic fabric_rst_n
);

  // Each slice adds its own third stage, so every fabric register leaves reset at the same edge
  always_ff @(posedge clk) begin
    link_enable <= rst_n;
    slice_rst_n <= link_enable;
    fabric_rst_n <= slice_rst_n;
  end

endmodule
