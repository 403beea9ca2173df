// Crossbar request input stage
module crf_xbar_in #(
  parameter logic [1:0] SLICE = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tl_req_valid,
  input  logic [6:0]   tl_req_id,
  input  logic [127:0] tl_req_data,
  output logic         tl_req_credit,
  output logic         tl_atomic_credit,
  input  logic         cl_req_valid,
  input  logic         cl_req_atomic,
  input  logic [31:0]  port_map,
  input  logic         credit_hold,
  output logic         prompt_due,
  output logic         fresh_arrival,
  output logic [3:0]   fresh_next,
  output logic [3:0]   waiting_next,
  output logic         atomic_pending_next,
  input  logic [3:0]   grant_port,
  input  logic         grant_fresh,
  input  logic         grant_atomic,
  output logic [15:0]  out_tag,
  output logic [1:0]   out_port,
  output logic [127:0] out_data
);

  localparam int DEPTH = 8;
  localparam int ATOMIC_DEPTH = 2;

  // Request classification
  logic       atomic_write;
  logic       ordinary_write;
  logic       fresh_write;
  logic [1:0] port;

  assign atomic_write = tl_req_valid & tl_req_data[79];
  assign ordinary_write = tl_req_valid & ~tl_req_data[79];

  // Mark the cycles in which an ordinary request that the cluster sent five cycles earlier can arrive
  // The slice sends a request whose way is clear exactly five cycles after the cluster, so
  // only an arrival in such a cycle can be bound to n + 7. A released request may arrive in
  // a marked cycle too, which is harmless, because the mark only gives priority.
  logic [4:0] sent_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_delay <= '0;
    end else begin
      sent_delay <= {sent_delay[3:0], cl_req_valid & ~cl_req_atomic};
    end
  end

  assign prompt_due = sent_delay[4];

  // Let an arrival go ahead of the waiting requests, except an unmarked one while the
  // cluster's credits are held for a waiting request
  assign fresh_write = ordinary_write & (prompt_due | ~credit_hold);

  // Flag an arrival that may go first to the allocator, two gates from flops and ahead of the port lookup
  assign fresh_arrival = fresh_write;

  // Keep a copy of the port map
  // The copy is a cycle behind PORT_MAP, which is safe because PORT_MAP changes only
  // while every slice is quiesced and idle. Keep stops synthesis from merging the four
  // stages' copies back into one bank.
  logic [31:0] port_map_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    port_map_copy <= port_map;
  end

  // Look up the port of the opcode
  assign port = port_map_copy[2 * tl_req_data[75:72] +: 2];

  // Request buffer control
  logic [3:0][DEPTH-1:0] member;
  logic [3:0][DEPTH-1:0] member_next;
  logic [3:0][DEPTH-1:0] head;
  logic [DEPTH-1:0]      busy;
  logic [DEPTH-1:0]      free_entry;
  logic [DEPTH-1:0]      write_entry;
  logic [DEPTH-1:0]      read_entry;

  assign busy = member[0] | member[1] | member[2] | member[3];

  // Write the lowest free entry
  assign free_entry = ~busy & (busy + DEPTH'(1));
  assign write_entry = ordinary_write ? free_entry : '0;

  // Remember the entry that the last arrival took
  logic [DEPTH-1:0] fresh_entry;

  always_ff @(posedge clk) begin
    fresh_entry <= write_entry;
  end

  // Read the arrival of the last cycle on a fresh grant, else the head of the granted port queue
  // A fresh arrival passes the older requests of its own port, so that its n + 7 does not
  // depend on them. The choice is made from flops ahead of the grant.
  always_comb begin
    read_entry = '0;
    for (int p = 0; p < 4; p++) begin
      read_entry = read_entry | ({DEPTH{grant_port[p]}} & (grant_fresh ? fresh_entry : head[p]));
    end
  end

  // Update queue membership
  for (genvar p = 0; p < 4; p++) begin : g_member
    assign member_next[p] = (member[p] & ~read_entry) | ({DEPTH{port == 2'(p)}} & write_entry);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      member <= '0;
    end else begin
      member <= member_next;
    end
  end

  crf_age_order #(
    .DEPTH  (DEPTH),
    .QUEUES (4)
  ) u_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_entry (write_entry),
    .member_next (member_next),
    .head        (head)
  );

  // Tell the allocator which queues hold a request in the next cycle.
  // Flags of empty and single-entry queues are kept in flops, so the waiting flags are two
  // gates from the registered grant. An arrival that is not fresh joins them a cycle later,
  // which keeps the port lookup off the waiting requests' path through the allocator.
  logic [3:0] queue_busy;
  logic [3:0] queue_single;

  for (genvar p = 0; p < 4; p++) begin : g_pending
    logic [DEPTH*DEPTH-1:0] both;

    assign fresh_next[p] = fresh_write & (port == 2'(p));
    assign waiting_next[p] = queue_busy[p] & ~(grant_port[p] & queue_single[p]);

    // Find two members at once from pairs, which is flatter than a count
    for (genvar e = 0; e < DEPTH; e++) begin : g_first
      for (genvar f = 0; f < DEPTH; f++) begin : g_second
        if (f > e) begin : g_pair
          assign both[e * DEPTH + f] = member_next[p][e] & member_next[p][f];
        end else begin : g_none
          assign both[e * DEPTH + f] = 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_busy[p] <= 1'b0;
        queue_single[p] <= 1'b0;
      end else begin
        queue_busy[p] <= |member_next[p];
        queue_single[p] <= ~|both;
      end
    end
  end

  // Request buffer data
  logic [DEPTH-1:0][127:0] entry_data;
  logic [DEPTH-1:0][6:0]   entry_id;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clock;
    logic [127:0] data;
    logic [6:0]   id;

    crf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= tl_req_data;
      id <= tl_req_id;
    end

    assign entry_data[e] = data;
    assign entry_id[e] = id;
  end

  // Atomic queue control
  logic [ATOMIC_DEPTH-1:0] atomic_valid;
  logic [ATOMIC_DEPTH-1:0] atomic_valid_next;
  logic                    atomic_write_slot;
  logic                    atomic_read_slot;
  logic [ATOMIC_DEPTH-1:0] atomic_write_entry;
  logic [ATOMIC_DEPTH-1:0] atomic_read_entry;
  logic                    atomic_read;

  assign atomic_read = grant_atomic & (|atomic_valid);
  assign atomic_valid_next = (atomic_valid | atomic_write_entry) & ~atomic_read_entry;
  assign atomic_pending_next = atomic_write | (|atomic_valid & ~(grant_atomic & ~&atomic_valid));

  for (genvar a = 0; a < ATOMIC_DEPTH; a++) begin : g_atomic_select
    assign atomic_write_entry[a] = atomic_write & (atomic_write_slot == 1'(a));
    assign atomic_read_entry[a] = atomic_read & (atomic_read_slot == 1'(a));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atomic_valid <= '0;
      atomic_write_slot <= 1'b0;
      atomic_read_slot <= 1'b0;
    end else begin
      atomic_valid <= atomic_valid_next;
      if (atomic_write) begin
        atomic_write_slot <= ~atomic_write_slot;
      end
      if (atomic_read) begin
        atomic_read_slot <= ~atomic_read_slot;
      end
    end
  end

  // Atomic queue data
  logic [ATOMIC_DEPTH-1:0][127:0] atomic_data;
  logic [ATOMIC_DEPTH-1:0][6:0]   atomic_id;
  logic [ATOMIC_DEPTH-1:0][1:0]   atomic_port;

  for (genvar a = 0; a < ATOMIC_DEPTH; a++) begin : g_atomic_entry
    logic         entry_clock;
    logic [127:0] data;
    logic [6:0]   id;
    logic [1:0]   entry_port;

    crf_clock_gate u_gate (
      .clk         (clk),
      .enable      (atomic_write_entry[a]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= tl_req_data;
      id <= tl_req_id;
      entry_port <= port;
    end

    assign atomic_data[a] = data;
    assign atomic_id[a] = id;
    assign atomic_port[a] = entry_port;
  end

  // Drive the granted entry toward the ports and the atomic unit
  logic [6:0] out_id;

  always_comb begin
    out_data = '0;
    out_id = '0;
    out_port = '0;
    for (int e = 0; e < DEPTH; e++) begin
      out_data = out_data | ({128{read_entry[e]}} & entry_data[e]);
      out_id = out_id | ({7{read_entry[e]}} & entry_id[e]);
    end
    for (int a = 0; a < ATOMIC_DEPTH; a++) begin
      out_data = out_data | ({128{atomic_read_entry[a]}} & atomic_data[a]);
      out_id = out_id | ({7{atomic_read_entry[a]}} & atomic_id[a]);
      out_port = out_port | ({2{atomic_read_entry[a]}} & atomic_port[a]);
    end
  end

  assign out_tag = {1'b0, 6'b0, SLICE, out_id};

  // Return request credits, the whole buffer after reset, then one per freed entry
  logic [3:0] request_owed;
  logic [3:0] request_total;

  assign request_total = request_owed + 4'(|read_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_owed <= 4'(DEPTH);
      tl_req_credit <= 1'b0;
    end else begin
      tl_req_credit <= |request_total;
      request_owed <= request_total - 4'(|request_total);
    end
  end

  // Return atomic credits the same way
  logic [1:0] atomic_owed;
  logic [1:0] atomic_total;

  assign atomic_total = atomic_owed + 2'(atomic_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atomic_owed <= 2'(ATOMIC_DEPTH);
      tl_atomic_credit <= 1'b0;
    end else begin
      tl_atomic_credit <= |atomic_total;
      atomic_owed <= atomic_total - 2'(|atomic_total);
    end
  end

endmodule
