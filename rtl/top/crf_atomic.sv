// Atomic address-order unit
module crf_atomic (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         take_valid,
  input  logic [1:0]   take_slice,
  input  logic [6:0]   take_entry,
  input  logic [1:0]   take_port,
  input  logic [127:0] take_data,
  output logic         take_ready,
  output logic [3:0]   share_one,
  output logic [3:0]   share_many,
  output logic         issue_valid,
  output logic [1:0]   issue_port,
  output logic [15:0]  issue_tag,
  output logic [127:0] issue_data,
  input  logic         issue_grant,
  input  logic [3:0]   port_ready,
  input  logic         release_valid,
  input  logic [5:0]   release_index,
  output logic         release_ready,
  output logic         idle,
  output logic         evt_take,
  output logic         evt_wait,
  output logic         evt_error
);

  // Intake buffer
  logic         head_valid;
  logic [1:0]   head_slice;
  logic [6:0]   head_entry;
  logic [1:0]   head_port;
  logic [127:0] head_data;
  logic         spare_valid;
  logic [1:0]   spare_slice;
  logic [6:0]   spare_entry;
  logic [1:0]   spare_port;
  logic [127:0] spare_data;
  logic         head_ready;
  logic         head_advance;
  logic         head_free;
  logic         head_clock;
  logic         spare_clock;

  // Index pool
  logic [63:0]       index_free;
  logic [63:0]       in_flight;
  logic [3:0][4:0]   share_count;
  logic              taken_valid;
  logic [1:0]        taken_slice;
  logic [3:0][3:0]   share_offset;
  logic [3:0]        head_offset;
  logic [5:0]        head_index;
  logic              claimed_valid;
  logic [5:0]        claimed_index;
  logic [63:0]       index_open;

  // Release stage
  logic              returned_valid;
  logic [5:0]        returned_index;
  logic              release_act;
  logic              release_bad;

  // Ready queues and issue
  logic              new_push;
  logic [1:0]        new_port;
  logic [5:0]        new_index;
  logic              released_push;
  logic [1:0]        released_port;
  logic [5:0]        released_index;
  logic              pop;
  logic [2:0]        pop_queue;
  logic [7:0]        queue_valid;
  logic [7:0]        queue_single;
  logic [7:0][5:0]   queue_head;
  logic              granted;
  logic [5:0]        granted_index;
  logic              order_wait;

  // Capture takes into the head, or into the spare register behind a stalled head
  assign head_advance = head_valid && head_ready;
  assign head_free    = !head_valid || head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_free) begin
      head_valid  <= spare_valid || take_valid;
      spare_valid <= spare_valid && take_valid;
    end else begin
      spare_valid <= spare_valid || take_valid;
    end
  end

  crf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (spare_valid) begin
      head_slice <= spare_slice;
      head_entry <= spare_entry;
      head_port  <= spare_port;
      head_data  <= spare_data;
    end else begin
      head_slice <= take_slice;
      head_entry <= take_entry;
      head_port  <= take_port;
      head_data  <= take_data;
    end
  end

  crf_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (take_valid && (spare_valid || !head_free)),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_slice <= take_slice;
    spare_entry <= take_entry;
    spare_port  <= take_port;
    spare_data  <= take_data;
  end

  // Offer a take only if the buffer can hold it while the head stays stalled.
  // A take in the current cycle is assumed, so take_valid stays off this path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_ready <= 1'b0;
    end else begin
      take_ready <= !spare_valid && (!head_valid || head_advance);
    end
  end

  // Take the lowest free index of the head's share.
  // The index claimed at the last edge is still marked free, so it is masked here.
  always_comb begin
    index_open = index_free;
    if (claimed_valid) begin
      index_open[claimed_index] = 1'b0;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      share_offset[s] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (index_open[16 * s + i]) begin
          share_offset[s] = 4'(i);
        end
      end
    end
  end

  assign head_offset = share_offset[head_slice];
  assign head_index  = {head_slice, head_offset};

  // Track free and in-flight indices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed_valid <= 1'b0;
    end else begin
      claimed_valid <= head_advance;
    end
  end

  always_ff @(posedge clk) begin
    claimed_index <= head_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_free <= '1;
      in_flight  <= '0;
    end else begin
      if (claimed_valid) begin
        index_free[claimed_index] <= 1'b0;
      end
      if (release_act) begin
        index_free[returned_index] <= 1'b1;
        in_flight[returned_index]  <= 1'b0;
      end
      if (granted) begin
        in_flight[granted_index] <= 1'b1;
      end
    end
  end

  // Count each share's indices that no take has claimed yet, takes of this cycle included.
  // The allocator matches a take one cycle ahead, so it needs the count as it will stand
  // after the takes of the current cycle. It gets that from the flags of this count and the
  // one take that it grants in the current cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= take_valid;
    end
  end

  always_ff @(posedge clk) begin
    taken_slice <= take_slice;
  end

  logic [3:0][4:0] share_count_next;

  for (genvar s = 0; s < 4; s++) begin : g_share
    assign share_count_next[s] = share_count[s]
                                 - 5'(take_valid && take_slice == 2'(s))
                                 + 5'(release_act && returned_index[5:4] == 2'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        share_count[s] <= 5'd16;
        share_one[s]   <= 1'b0;
        share_many[s]  <= 1'b0;
      end else begin
        share_count[s] <= share_count_next[s];
        share_one[s]   <= share_count_next[s] == 5'd1;
        share_many[s]  <= share_count_next[s] > 5'd1;
      end
    end
  end

  // Register releases, then act on them in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_ready  <= 1'b0;
      returned_valid <= 1'b0;
    end else begin
      release_ready  <= 1'b1;
      returned_valid <= release_valid && release_ready;
    end
  end

  always_ff @(posedge clk) begin
    returned_index <= release_index;
  end

  assign release_act = returned_valid && in_flight[returned_index];
  assign release_bad = returned_valid && !in_flight[returned_index];

  // Address order
  crf_atomic_order u_order (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .intake_valid   (head_valid),
    .intake_address (head_data[63:32]),
    .intake_index   (head_index),
    .intake_port    (head_port),
    .intake_ready   (head_ready),
    .release_valid  (release_act),
    .release_index  (returned_index),
    .new_push       (new_push),
    .new_port       (new_port),
    .new_index      (new_index),
    .released_push  (released_push),
    .released_port  (released_port),
    .released_index (released_index),
    .wait_event     (order_wait)
  );

  // Ready queues
  crf_atomic_ready u_ready (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .new_push       (new_push),
    .new_port       (new_port),
    .new_index      (new_index),
    .released_push  (released_push),
    .released_port  (released_port),
    .released_index (released_index),
    .pop            (pop),
    .pop_queue      (pop_queue),
    .queue_valid    (queue_valid),
    .queue_single   (queue_single),
    .queue_head     (queue_head)
  );

  // Store and issue.
  // A waiting head writes its row in every cycle. Every row that it can pick is free,
  // so only the row written at the advance is kept, and the late advance stays off the macro pins.
  crf_atomic_issue u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .store_write   (head_valid),
    .store_index   (head_index),
    .store_entry   (head_entry),
    .store_data    (head_data),
    .queue_valid   (queue_valid),
    .queue_single  (queue_single),
    .queue_head    (queue_head),
    .pop           (pop),
    .pop_queue     (pop_queue),
    .port_ready    (port_ready),
    .issue_valid   (issue_valid),
    .issue_port    (issue_port),
    .issue_tag     (issue_tag),
    .issue_data    (issue_data),
    .issue_grant   (issue_grant),
    .granted       (granted),
    .granted_index (granted_index)
  );

  // Events and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle      <= 1'b1;
      evt_take  <= 1'b0;
      evt_wait  <= 1'b0;
      evt_error <= 1'b0;
    end else begin
      idle      <= index_free == '1 && !claimed_valid && !head_valid && !spare_valid && !taken_valid;
      evt_take  <= take_valid;
      evt_wait  <= order_wait;
      evt_error <= release_bad;
    end
  end

endmodule
