// Least-recently-served arbiter
module crf_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  localparam int PAIRS = WIDTH * (WIDTH - 1) / 2;

  // One bit for each pair i < j, set when i goes before j
  logic [PAIRS-1:0]            ahead;
  logic [WIDTH-1:0][WIDTH-1:0] blocking;

  for (genvar i = 0; i < WIDTH; i++) begin : g_input
    for (genvar j = 0; j < WIDTH; j++) begin : g_other
      if (j < i) begin : g_lower
        localparam int PAIR = i * (i - 1) / 2 + j;

        assign blocking[i][j] = request[j] & ahead[PAIR];
      end else if (j > i) begin : g_higher
        localparam int PAIR = j * (j - 1) / 2 + i;

        assign blocking[i][j] = request[j] & ~ahead[PAIR];
      end else begin : g_self
        assign blocking[i][j] = 1'b0;
      end
    end

    // Grant a request that no request ahead of it blocks
    assign grant[i] = request[i] & ~|blocking[i];
  end

  // Send the winner behind every other input
  for (genvar j = 1; j < WIDTH; j++) begin : g_pair_high
    for (genvar i = 0; i < j; i++) begin : g_pair_low
      localparam int PAIR = j * (j - 1) / 2 + i;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ahead[PAIR] <= 1'b1;
        end else if (advance && (grant[i] || grant[j])) begin
          ahead[PAIR] <= grant[j];
        end
      end
    end
  end

endmodule
