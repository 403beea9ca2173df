// Entry pool and per-entry state
module crf_entry_pool #(
  parameter int ENTRIES = 128
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  // Free entry for S1
  input  logic                       s1_advance,
  output logic                       entry_available,
  output logic [$clog2(ENTRIES)-1:0] s1_entry,

  // S2 decision
  input  logic                       s2_valid,
  input  logic [$clog2(ENTRIES)-1:0] s2_entry,
  input  logic [2:0]                 s2_group,
  input  logic                       s2_atomic,
  input  logic [8:0]                 s2_location,
  input  logic                       s2_released,
  input  logic                       s2_slot_free,
  input  logic [3:0]                 s2_slot,
  input  logic                       s2_wins,
  input  logic [ENTRIES-1:0]         s2_tail_select,

  // Late reorder slot
  input  logic                       grant,
  input  logic [$clog2(ENTRIES)-1:0] grant_entry,
  input  logic [3:0]                 grant_slot,
  output logic                       slotted_valid,
  output logic [$clog2(ENTRIES)-1:0] slotted_entry,
  output logic                       slotted_push,
  output logic                       slotted_atomic,

  // Request sent on the top link
  input  logic                       sent_valid,
  input  logic [$clog2(ENTRIES)-1:0] sent_entry,

  // R1 lookup
  input  logic [$clog2(ENTRIES)-1:0] r1_entry,
  output logic [8:0]                 r1_location,
  output logic [2:0]                 r1_group,
  output logic [3:0]                 r1_slot,

  // R2
  input  logic                       r2_valid,
  input  logic [$clog2(ENTRIES)-1:0] r2_entry,
  output logic                       r2_active,
  output logic                       r2_last,
  output logic                       release_push,
  output logic [$clog2(ENTRIES)-1:0] release_entry,
  output logic                       release_atomic,

  output logic                       all_free
);

  localparam int IW = $clog2(ENTRIES);

  logic [ENTRIES-1:0]          free;
  logic [ENTRIES-1:0]          in_flight;
  logic [ENTRIES-1:0]          released;
  logic [ENTRIES-1:0]          successor_slot;
  logic [ENTRIES-1:0]          successor_atomic;
  logic [ENTRIES-1:0]          atomic;
  logic [ENTRIES-1:0]          next_valid;
  logic [ENTRIES-1:0][IW-1:0]  next;
  logic [ENTRIES-1:0][15:0]    lookup;

  // Take the lowest free entry
  logic [ENTRIES-1:0] free_first;

  crf_find_first #(
    .COUNT (ENTRIES)
  ) u_free_entry (
    .bits  (free),
    .found (entry_available),
    .index (s1_entry),
    .first (free_first)
  );

  assign all_free = &free;

  // Read the entry in R1
  crf_select #(
    .COUNT (ENTRIES),
    .WIDTH (16)
  ) u_r1_lookup (
    .index    (r1_entry),
    .data     (lookup),
    .selected ({r1_location, r1_group, r1_slot})
  );

  // Read the successor in R2, in the cycle in which R2 acts
  // Each entry also keeps whether its successor holds a reorder slot and whether it is an atomic, so R2
  // needs no second lookup to choose the successor's queue.
  logic [ENTRIES-1:0][IW+3:0] r2_state;
  logic                       r2_in_flight;
  logic                       successor_valid;
  logic                       successor_has_slot;
  logic [IW-1:0]              successor;
  logic                       successor_release;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_r2_state
    assign r2_state[i] = {in_flight[i], next_valid[i], successor_slot[i], successor_atomic[i], next[i]};
  end

  crf_select #(
    .COUNT (ENTRIES),
    .WIDTH (IW + 4)
  ) u_r2_state (
    .index    (r2_entry),
    .data     (r2_state),
    .selected ({r2_in_flight, successor_valid, successor_has_slot, release_atomic, successor})
  );

  assign r2_active         = r2_valid && r2_in_flight;
  assign r2_last           = r2_active && !successor_valid;
  assign successor_release = r2_active && successor_valid;
  assign release_push      = successor_release && successor_has_slot;
  assign release_entry     = successor;

  // Push a granted waiter in the next cycle if it is released by then
  // R2 pushes instead when it releases the waiter after the grant, since the successor slot bit is set by then.
  logic slotted_released;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slotted_valid <= 1'b0;
    end else begin
      slotted_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      slotted_entry <= grant_entry;
    end
  end

  logic [ENTRIES-1:0][1:0] slotted_state;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_slotted_state
    assign slotted_state[i] = {released[i], atomic[i]};
  end

  crf_select #(
    .COUNT (ENTRIES),
    .WIDTH (2)
  ) u_slotted_state (
    .index    (slotted_entry),
    .data     (slotted_state),
    .selected ({slotted_released, slotted_atomic})
  );

  assign slotted_push = slotted_valid && slotted_released;

  // Free and in-flight bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free      <= '1;
      in_flight <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (s1_advance && free_first[i]) begin
          free[i] <= 1'b0;
        end else if (r2_active && r2_entry == IW'(i)) begin
          free[i] <= 1'b1;
        end
        if (sent_valid && sent_entry == IW'(i)) begin
          in_flight[i] <= 1'b1;
        end else if (r2_active && r2_entry == IW'(i)) begin
          in_flight[i] <= 1'b0;
        end
      end
    end
  end

  // Per-entry state, written first by S2
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic          owned;
    logic          granted;
    logic          appended;
    logic          decision_clock;
    logic          slot_clock;
    logic          next_clock;
    logic [8:0]    location;
    logic [2:0]    group;
    logic [3:0]    slot;
    logic          atomic_held;
    logic [IW-1:0] next_entry;
    logic          next_atomic;
    logic          next_held;
    logic          successor_slot_held;
    logic          release_held;

    assign owned    = s2_valid && s2_entry == IW'(i);
    assign granted  = grant && grant_entry == IW'(i);
    assign appended = s2_tail_select[i];

    // Place and group
    // S2 writes its own entry also while it stalls, since nothing else reads that entry before S2 moves on
    crf_clock_gate u_decision_gate (
      .clk         (clk),
      .enable      (owned),
      .test_enable (scan_en),
      .gated_clk   (decision_clock)
    );

    always_ff @(posedge decision_clock) begin
      location    <= s2_location;
      group       <= s2_group;
      atomic_held <= s2_atomic;
    end

    // Reorder slot, from S2 or from a late grant
    crf_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (owned || granted),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot <= granted ? grant_slot : s2_slot;
    end

    // Chain successor
    // The pointer is written on every hit, also when R2 frees the tail in the same cycle, because a freed
    // entry's pointer is never read. Only the valid bit waits for the append decision.
    crf_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (appended),
      .test_enable (scan_en),
      .gated_clk   (next_clock)
    );

    always_ff @(posedge next_clock) begin
      next_entry  <= s2_entry;
      next_atomic <= s2_atomic;
    end

    // Follow the successor's slot, which a grant can give after the append
    always_ff @(posedge clk) begin
      if (appended) begin
        successor_slot_held <= s2_slot_free;
      end else if (grant && next_entry == grant_entry) begin
        successor_slot_held <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (owned) begin
        next_held    <= 1'b0;
        release_held <= s2_released;
      end else begin
        if (appended && !s2_wins) begin
          next_held <= 1'b1;
        end
        if (successor_release && successor == IW'(i)) begin
          release_held <= 1'b1;
        end
      end
    end

    assign successor_slot[i]   = successor_slot_held;
    assign successor_atomic[i] = next_atomic;
    assign atomic[i]           = atomic_held;
    assign next_valid[i]       = next_held;
    assign released[i]         = release_held;
    assign next[i]             = next_entry;
    assign lookup[i]           = {location, group, slot};
  end

endmodule
