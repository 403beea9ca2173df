// Atomic ready queues
module crf_atomic_ready (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            new_push,
  input  logic [1:0]      new_port,
  input  logic [5:0]      new_index,
  input  logic            released_push,
  input  logic [1:0]      released_port,
  input  logic [5:0]      released_index,
  input  logic            pop,
  input  logic [2:0]      pop_queue,
  output logic [7:0]      queue_valid,
  output logic [7:0]      queue_single,
  output logic [7:0][5:0] queue_head
);

  // Queues 0 to 3 hold new atomics of ports 0 to 3, queues 4 to 7 released ones.
  // Every index is in at most one queue, so the queues are linked lists through one array.
  logic [63:0][5:0] link;
  logic [7:0][5:0] queue_tail;
  logic [7:0]      push;
  logic [7:0][5:0] push_index;
  logic [7:0]      take;
  logic [5:0]      pop_head;
  logic [5:0]      pop_next;
  logic            new_append;
  logic [5:0]      new_tail;
  logic            released_append;
  logic [5:0]      released_tail;

  // Decode pushes and pops
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      push[q]           = new_push && new_port == 2'(q);
      push_index[q]     = new_index;
      push[q + 4]       = released_push && released_port == 2'(q);
      push_index[q + 4] = released_index;
    end
    for (int q = 0; q < 8; q++) begin
      take[q]         = pop && pop_queue == 3'(q);
      queue_single[q] = queue_head[q] == queue_tail[q];
    end
  end

  // Follow the link of the popped head through a one-hot row select, which loads each head bit less than a mux tree
  assign pop_head = queue_head[pop_queue];

  always_comb begin
    pop_next = '0;
    for (int r = 0; r < 64; r++) begin
      if (pop_head == 6'(r)) begin
        pop_next = pop_next | link[r];
      end
    end
  end

  // Update heads, tails and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        if (push[q]) begin
          queue_valid[q] <= 1'b1;
          queue_tail[q]  <= push_index[q];
        end else if (take[q] && queue_single[q]) begin
          queue_valid[q] <= 1'b0;
        end

        // A push into a queue that empties in the same cycle becomes its head
        if (push[q] && (!queue_valid[q] || (take[q] && queue_single[q]))) begin
          queue_head[q] <= push_index[q];
        end else if (take[q] && !queue_single[q]) begin
          queue_head[q] <= pop_next;
        end
      end
    end
  end

  // Append behind the old tails. The link of a tail is not read until the next push
  // overwrites it, so a new atomic is written there before its push is known.
  assign new_append      = queue_valid[{1'b0, new_port}];
  assign new_tail        = queue_tail[{1'b0, new_port}];
  assign released_append = released_push && queue_valid[{1'b1, released_port}];
  assign released_tail   = queue_tail[{1'b1, released_port}];

  for (genvar r = 0; r < 64; r++) begin : g_link
    logic       new_write;
    logic       released_write;
    logic       link_clock;
    logic [5:0] link_row;

    assign new_write      = new_append && new_tail == 6'(r);
    assign released_write = released_append && released_tail == 6'(r);

    crf_clock_gate u_gate (
      .clk         (clk),
      .enable      (new_write || released_write),
      .test_enable (scan_en),
      .gated_clk   (link_clock)
    );

    always_ff @(posedge link_clock) begin
      link_row <= new_write ? new_index : released_index;
    end

    assign link[r] = link_row;
  end

endmodule
