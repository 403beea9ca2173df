// Buffer entry age order
module crf_age_order #(
  parameter int DEPTH = 8,
  parameter int QUEUES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [DEPTH-1:0]             write_entry,
  input  logic [QUEUES-1:0][DEPTH-1:0] member_next,
  output logic [QUEUES-1:0][DEPTH-1:0] head
);

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // One bit for each pair f < e, set when f was written before e
  logic [PAIRS-1:0]             written_before;
  logic [PAIRS-1:0]             written_before_next;
  logic [DEPTH-1:0][DEPTH-1:0]  older_next;
  logic [QUEUES-1:0][DEPTH-1:0] head_next;

  for (genvar e = 0; e < DEPTH; e++) begin : g_row
    for (genvar f = 0; f < DEPTH; f++) begin : g_column
      if (f < e) begin : g_pair
        localparam int PAIR = e * (e - 1) / 2 + f;

        // Record each write as the youngest entry
        assign written_before_next[PAIR] = write_entry[e] | (written_before[PAIR] & ~write_entry[f]);

        always_ff @(posedge clk) begin
          written_before[PAIR] <= written_before_next[PAIR];
        end

        assign older_next[e][f] = written_before_next[PAIR];
      end else if (f > e) begin : g_mirror
        localparam int PAIR = f * (f - 1) / 2 + e;

        assign older_next[e][f] = ~written_before_next[PAIR];
      end else begin : g_self
        assign older_next[e][f] = 1'b0;
      end
    end
  end

  // Register the oldest member of each queue, so a read select is two gates deep
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      assign head_next[q][e] = member_next[q][e] & ~|(member_next[q] & older_next[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= head_next;
    end
  end

endmodule
