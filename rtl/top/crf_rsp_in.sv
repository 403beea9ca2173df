// Crossbar response port stage
module crf_rsp_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        cp_rsp_valid,
  input  logic [15:0] cp_rsp_tag,
  input  logic [63:0] cp_rsp_data,
  output logic        cp_rsp_credit,
  output logic [3:0]  slice_pending,
  input  logic [3:0]  grant_slice,
  output logic [6:0]  out_id,
  output logic [63:0] out_data,
  output logic        release_valid,
  output logic [5:0]  release_index,
  input  logic        release_accept
);

  localparam int DEPTH = 8;
  localparam int RELEASE = 4;

  // Capture the response at the pins. A response in the cycle in which the port
  // reset falls is dropped here, because the pipelined reset comes three cycles later.
  logic        capture_valid;
  logic        capture_clock;
  logic [15:0] capture_tag;
  logic [63:0] capture_data;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= cp_rsp_valid;
    end
  end

  crf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (cp_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_tag <= cp_rsp_tag;
    capture_data <= cp_rsp_data;
  end

  // Response buffer control, queues 0 to 3 by slice and queue 4 for atomic releases.
  // An entry stays busy until its response and its release have both gone, so the
  // credits also bound the release events.
  logic [RELEASE:0][DEPTH-1:0] member;
  logic [RELEASE:0][DEPTH-1:0] member_next;
  logic [RELEASE:0][DEPTH-1:0] head;
  logic [RELEASE:0]            queued;
  logic [DEPTH-1:0]            busy;
  logic [DEPTH-1:0]            busy_next;
  logic [DEPTH-1:0]            free_entry;
  logic [DEPTH-1:0]            write_entry;
  logic [DEPTH-1:0]            read_entry;
  logic [DEPTH-1:0]            release_entry;
  logic [3:0]                  capture_slice;
  logic                        capture_atomic;
  logic [3:0]                  capture_first;
  logic                        capture_release_first;
  logic                        capture_read;
  logic                        capture_release;
  logic                        capture_done;

  // Mark entries that hold a response or a release
  always_comb begin
    busy = '0;
    for (int q = 0; q <= RELEASE; q++) begin
      busy = busy | member[q];
    end
  end

  // Write the captured response into the lowest free entry. The credits leave at
  // most seven entries busy while a response is captured, so one is always free.
  assign free_entry = ~busy & (busy + DEPTH'(1));
  assign write_entry = capture_valid ? free_entry : '0;

  // Offer the captured response directly when its queue is empty, so a response
  // reaches its slice two cycles after the pins whether or not it waits in the buffer
  for (genvar s = 0; s < 4; s++) begin : g_capture
    assign capture_slice[s] = capture_valid && capture_tag[8:7] == 2'(s);
  end

  assign capture_atomic = capture_valid && capture_tag[15];
  assign capture_first = capture_slice & ~queued[3:0];
  assign capture_release_first = capture_atomic && !queued[RELEASE];
  assign slice_pending = queued[3:0] | capture_slice;

  // Read the head of the granted slice queue and of the release queue
  always_comb begin
    read_entry = '0;
    for (int s = 0; s < 4; s++) begin
      read_entry = read_entry | ({DEPTH{grant_slice[s]}} & head[s]);
    end
  end

  assign release_entry = release_accept ? head[RELEASE] : '0;
  assign capture_read = |(grant_slice & capture_first);
  assign capture_release = release_accept && capture_release_first;
  assign capture_done = capture_read && (!capture_atomic || capture_release);

  // Update queue membership, leaving out what the captured response has already done
  for (genvar s = 0; s < 4; s++) begin : g_member
    assign member_next[s] = (member[s] & ~read_entry) | ({DEPTH{capture_slice[s] && !capture_read}} & write_entry);
  end

  assign member_next[RELEASE] = (member[RELEASE] & ~release_entry) | ({DEPTH{capture_atomic && !capture_release}} & write_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      member <= '0;
    end else begin
      member <= member_next;
    end
  end

  crf_age_order #(
    .DEPTH  (DEPTH),
    .QUEUES (RELEASE + 1)
  ) u_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_entry (write_entry),
    .member_next (member_next),
    .head        (head)
  );

  // Keep the queue flags in flops, so the allocator starts from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      for (int q = 0; q <= RELEASE; q++) begin
        queued[q] <= |member_next[q];
      end
    end
  end

  // Response buffer data
  logic [DEPTH-1:0][6:0]  entry_id;
  logic [DEPTH-1:0][5:0]  entry_index;
  logic [DEPTH-1:0][63:0] entry_data;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clock;
    logic [6:0]  id;
    logic [5:0]  index;
    logic [63:0] data;

    crf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      id <= capture_tag[6:0];
      index <= capture_tag[14:9];
      data <= capture_data;
    end

    assign entry_id[e] = id;
    assign entry_index[e] = index;
    assign entry_data[e] = data;
  end

  // Drive the granted response toward the slices
  always_comb begin
    out_id = {7{capture_read}} & capture_tag[6:0];
    out_data = {64{capture_read}} & capture_data;
    release_index = {6{capture_release_first}} & capture_tag[14:9];
    for (int e = 0; e < DEPTH; e++) begin
      out_id = out_id | ({7{read_entry[e]}} & entry_id[e]);
      out_data = out_data | ({64{read_entry[e]}} & entry_data[e]);
      release_index = release_index | ({6{head[RELEASE][e]}} & entry_index[e]);
    end
  end

  assign release_valid = queued[RELEASE] || capture_atomic;

  // Count the entries that free this cycle, at most two, and register the count
  // to keep the credit adder off the allocator path. A captured response that
  // went out at once never marks its entry busy, so it is counted separately.
  logic [1:0] freed;
  logic [1:0] freed_count;

  always_comb begin
    busy_next = '0;
    for (int q = 0; q <= RELEASE; q++) begin
      busy_next = busy_next | member_next[q];
    end
    freed_count = 2'(capture_done);
    for (int e = 0; e < DEPTH; e++) begin
      freed_count = freed_count + 2'(busy[e] && !busy_next[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= '0;
    end else begin
      freed <= freed_count;
    end
  end

  // Return response credits, the whole buffer after reset, then one per freed entry
  logic [3:0] owed;
  logic [3:0] owed_total;

  assign owed_total = owed + 4'(freed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 4'(DEPTH);
    end else begin
      owed <= owed_total - 4'(|owed_total);
    end
  end

  // Clear the credit from the port's own reset too, because the pipelined reset
  // reaches this logic three cycles after the coprocessor is already in reset
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      cp_rsp_credit <= 1'b0;
    end else begin
      cp_rsp_credit <= |owed_total;
    end
  end

endmodule
