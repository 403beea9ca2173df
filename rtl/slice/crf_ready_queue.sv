// Ready queues and group wait lists
module crf_ready_queue #(
  parameter int ENTRIES = 128,
  parameter int GROUPS  = 8
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  // New request from S2
  input  logic                       new_ready,
  input  logic                       new_wait,
  input  logic                       new_atomic,
  input  logic [$clog2(GROUPS)-1:0]  new_group,
  input  logic [$clog2(ENTRIES)-1:0] new_entry,

  // Released dependent from R2
  input  logic                       release_push,
  input  logic                       release_atomic,
  input  logic [$clog2(ENTRIES)-1:0] release_entry,

  // Late reorder slot, decided a cycle ahead
  input  logic                       decide,
  input  logic [$clog2(GROUPS)-1:0]  decide_group,
  input  logic                       grant_pop,
  input  logic [$clog2(GROUPS)-1:0]  grant_group,
  output logic [$clog2(ENTRIES)-1:0] grant_entry,
  output logic [GROUPS-1:0]          wait_valid,

  // Waiter that got its slot in the previous cycle
  input  logic                       slotted_valid,
  input  logic [$clog2(ENTRIES)-1:0] slotted_entry,
  input  logic                       slotted_push,
  input  logic                       slotted_atomic,

  // Issue
  output logic                       first_valid,
  output logic [$clog2(ENTRIES)-1:0] first_head,
  output logic                       first_fresh,
  output logic                       second_valid,
  output logic [$clog2(ENTRIES)-1:0] second_head,
  output logic                       atomic_valid,
  output logic [$clog2(ENTRIES)-1:0] atomic_head,
  input  logic                       first_pop,
  input  logic                       second_pop,
  input  logic                       atomic_pop
);

  localparam int IW = $clog2(ENTRIES);
  localparam int GW = $clog2(GROUPS);

  // Every entry sits on at most one list, so all lists share one link array
  logic [ENTRIES-1:0][IW-1:0] link;

  logic [IW-1:0] first_tail;
  logic [IW-1:0] second_tail;
  logic [IW-1:0] atomic_tail;
  logic [IW-1:0] wait_head [GROUPS];
  logic [IW-1:0] wait_tail [GROUPS];

  // Hold the head of the chosen wait list, which stays in place until the grant takes it
  always_ff @(posedge clk) begin
    if (decide) begin
      grant_entry <= wait_head[decide_group];
    end
  end

  // Follow the links of the popped heads
  logic [IW-1:0] issue_head;
  logic [IW-1:0] issue_next;
  logic [IW-1:0] grant_next;

  assign issue_head = first_pop ? first_head : (atomic_pop ? atomic_head : second_head);

  crf_select #(
    .COUNT (ENTRIES),
    .WIDTH (IW)
  ) u_issue_next (
    .index    (issue_head),
    .data     (link),
    .selected (issue_next)
  );

  crf_select #(
    .COUNT (ENTRIES),
    .WIDTH (IW)
  ) u_grant_next (
    .index    (grant_entry),
    .data     (link),
    .selected (grant_next)
  );

  // Sort the pushes by credit class
  logic new_first;
  logic new_atomic_push;
  logic release_second;
  logic release_atomic_push;
  logic slotted_second;
  logic slotted_atomic_push;

  assign new_first           = new_ready && !new_atomic;
  assign new_atomic_push     = new_ready && new_atomic;
  assign release_second      = release_push && !release_atomic;
  assign release_atomic_push = release_push && release_atomic;
  assign slotted_second      = slotted_push && !slotted_atomic;
  assign slotted_atomic_push = slotted_push && slotted_atomic;

  // First queue, new ordinary requests
  logic first_single;
  logic first_empties;

  assign first_single  = first_head == first_tail;
  assign first_empties = !first_valid || (first_pop && first_single);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
    end else if (new_first) begin
      first_valid <= 1'b1;
    end else if (first_pop && first_single) begin
      first_valid <= 1'b0;
    end
  end

  // Mark a head that entered an empty queue, the only kind that the five-cycle bound covers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_fresh <= 1'b0;
    end else begin
      first_fresh <= new_first && first_empties;
    end
  end

  always_ff @(posedge clk) begin
    if (new_first) begin
      first_tail <= new_entry;
    end
    if (first_empties) begin
      first_head <= new_entry;
    end else if (first_pop) begin
      first_head <= issue_next;
    end
  end

  // Second queue, ordinary requests, a late slot first, then a released dependent
  logic          second_single;
  logic          second_push;
  logic [IW-1:0] second_first;
  logic [IW-1:0] second_last;

  assign second_single = second_head == second_tail;
  assign second_push   = release_second || slotted_second;
  assign second_first  = slotted_second ? slotted_entry : release_entry;
  assign second_last   = release_second ? release_entry : slotted_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_valid <= 1'b0;
    end else if (second_push) begin
      second_valid <= 1'b1;
    end else if (second_pop && second_single) begin
      second_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (second_push) begin
      second_tail <= second_last;
    end
    if (!second_valid || (second_pop && second_single)) begin
      second_head <= second_first;
    end else if (second_pop) begin
      second_head <= issue_next;
    end
  end

  // Hold a new atomic for one cycle before its push
  // The atomic queue then takes all of its push decisions from registers and from R2, which keeps the late S2
  // decision off the link data of every entry. Atomics have no latency bound at the pins.
  logic          staged_valid;
  logic [IW-1:0] staged_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= new_atomic_push;
    end
  end

  always_ff @(posedge clk) begin
    if (new_atomic) begin
      staged_entry <= new_entry;
    end
  end

  // Atomic queue, a late slot first, then a staged atomic, then a released dependent
  // A released dependent is always pushed last, so its index is only ever data and never decoded.
  logic          atomic_single;
  logic          atomic_push;
  logic [IW-1:0] atomic_first;
  logic [IW-1:0] atomic_last;

  assign atomic_single = atomic_head == atomic_tail;
  assign atomic_push   = slotted_atomic_push || staged_valid || release_atomic_push;
  assign atomic_first  = slotted_atomic_push ? slotted_entry : (staged_valid ? staged_entry : release_entry);
  assign atomic_last   = release_atomic_push ? release_entry : (staged_valid ? staged_entry : slotted_entry);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      atomic_valid <= 1'b0;
    end else if (atomic_push) begin
      atomic_valid <= 1'b1;
    end else if (atomic_pop && atomic_single) begin
      atomic_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (atomic_push) begin
      atomic_tail <= atomic_last;
    end
    if (!atomic_valid || (atomic_pop && atomic_single)) begin
      atomic_head <= atomic_first;
    end else if (atomic_pop) begin
      atomic_head <= issue_next;
    end
  end

  // Group wait lists
  logic [GROUPS-1:0] wait_push;
  logic [GROUPS-1:0] wait_pop;

  for (genvar g = 0; g < GROUPS; g++) begin : g_wait
    logic single;

    assign wait_push[g] = new_wait && new_group == GW'(g);
    assign wait_pop[g]  = grant_pop && grant_group == GW'(g);
    assign single       = wait_head[g] == wait_tail[g];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        wait_valid[g] <= 1'b0;
      end else if (wait_push[g]) begin
        wait_valid[g] <= 1'b1;
      end else if (wait_pop[g] && single) begin
        wait_valid[g] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (wait_push[g]) begin
        wait_tail[g] <= new_entry;
      end
      if (!wait_valid[g] || (wait_pop[g] && single)) begin
        wait_head[g] <= new_entry;
      end else if (wait_pop[g]) begin
        wait_head[g] <= grant_next;
      end
    end
  end

  // Link writes
  // The link of a tail is written in every cycle, because nothing reads it until the next push
  // overwrites it. The write enables then come from registers alone and the late push decisions
  // reach only the data. A waiter that got its slot and a staged atomic are on no list, so their links
  // take whatever may follow them into their queue in the same cycle.
  logic [IW-1:0] new_group_tail;
  logic          new_group_valid;
  logic [IW-1:0] slotted_next;

  assign new_group_tail  = wait_tail[new_group];
  assign new_group_valid = wait_valid[new_group];
  assign slotted_next    = (slotted_atomic && staged_valid) ? staged_entry : release_entry;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_link
    logic          new_hit;
    logic          second_hit;
    logic          atomic_hit;
    logic          slotted_hit;
    logic          staged_hit;
    logic          link_clock;
    logic [IW-1:0] link_entry;

    assign new_hit     = (first_valid && first_tail == IW'(i)) || (new_group_valid && new_group_tail == IW'(i));
    assign second_hit  = second_valid && second_tail == IW'(i);
    assign atomic_hit  = atomic_valid && atomic_tail == IW'(i);
    assign slotted_hit = slotted_valid && slotted_entry == IW'(i);
    assign staged_hit  = staged_valid && staged_entry == IW'(i);

    crf_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (new_hit || second_hit || atomic_hit || slotted_hit || staged_hit),
      .test_enable (scan_en),
      .gated_clk   (link_clock)
    );

    always_ff @(posedge link_clock) begin
      link_entry <= (slotted_next & {IW{slotted_hit}})
                  | (release_entry & {IW{staged_hit}})
                  | (second_first & {IW{second_hit}})
                  | (atomic_first & {IW{atomic_hit}})
                  | (new_entry & {IW{new_hit}});
    end

    assign link[i] = link_entry;
  end

endmodule
