// Atomic address-order table
module crf_atomic_order (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        intake_valid,
  input  logic [31:0] intake_address,
  input  logic [5:0]  intake_index,
  input  logic [1:0]  intake_port,
  output logic        intake_ready,
  input  logic        release_valid,
  input  logic [5:0]  release_index,
  output logic        new_push,
  output logic [1:0]  new_port,
  output logic [5:0]  new_index,
  output logic        released_push,
  output logic [1:0]  released_port,
  output logic [5:0]  released_index,
  output logic        wait_event
);

  // A place is {1'b0, set, way} in the table or {1'b1, 3'b0, entry} in the overflow table.
  // The live bit of a table place is live[place[6:0]].
  localparam int PLACE_BITS = 8;

  // Intake stage
  logic [31:0]      intake_hash;
  logic [5:0]       intake_set;
  logic             intake_advance;
  logic             intake_follows;
  logic             intake_bypass;
  logic [15:0]      intake_overflow_match;

  // Check stage
  logic             check_valid;
  logic [31:0]      check_hash;
  logic [5:0]       check_index;
  logic [1:0]       check_port;
  logic             check_follows;
  logic             check_bypass;
  logic [15:0]      check_overflow_match;
  logic [63:0]      table_data;
  logic [63:0]      row;
  logic [1:0]       table_match;
  logic [1:0]       bypass_match;
  logic [1:0][5:0]  way_tail;
  logic [1:0]       set_live;
  logic [1:0]       way_hit;
  logic [15:0]      overflow_hit_entries;
  logic             overflow_hit;
  logic [3:0]       overflow_hit_entry;
  logic             overflow_has_free;
  logic [3:0]       overflow_free_entry;
  logic             hit;
  logic [5:0]       tail;
  logic [PLACE_BITS-1:0] hit_place;
  logic [PLACE_BITS-1:0] place;
  logic             tail_released;
  logic             stall;
  logic             decide;
  logic             append;
  logic             table_write;
  logic [31:0]      table_word;
  logic [63:0]      row_after;

  // State of the last decided atomic
  logic                  last_valid;
  logic [5:0]            last_index;
  logic [PLACE_BITS-1:0] last_place;
  logic [63:0]           bypass_row;
  logic                  link_valid;
  logic [5:0]            link_tail;
  logic [1:0]            last_port;

  // Table state in flops
  logic [127:0]          live;
  logic [15:0]           overflow_valid;
  logic [15:0][31:0]     overflow_hash;
  logic [15:0][5:0]      overflow_tail;

  // Per-index state
  logic [63:0][5:0]            next;
  logic [63:0][1:0]            next_port;
  logic [63:0]                 next_valid;
  logic [63:0][PLACE_BITS-1:0] index_place;

  // Release
  logic                  link_pending;
  logic                  successor_valid;
  logic [5:0]            successor;
  logic [PLACE_BITS-1:0] release_place;
  logic                  release_clear;

  // Hash the address
  crf_crc32 #(
    .DATA_BITS (32)
  ) u_hash (
    .data (intake_address),
    .crc  (intake_hash)
  );

  assign intake_set     = intake_hash[5:0];
  assign intake_ready   = !check_valid || !stall;
  assign intake_advance = intake_valid && intake_ready;

  // Compare with the atomic that decides in this cycle and with the overflow table.
  // An atomic that follows one of the same hash takes it as its tail, because
  // that atomic's table or overflow write is still in flight.
  assign intake_follows = check_valid && check_hash == intake_hash;
  assign intake_bypass  = check_valid && check_hash[5:0] == intake_set;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      intake_overflow_match[k] = overflow_valid[k] && overflow_hash[k] == intake_hash;
    end
  end

  // Check stage registers
  logic check_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else if (intake_ready) begin
      check_valid <= intake_valid;
    end
  end

  crf_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (intake_advance),
    .test_enable (scan_en),
    .gated_clk   (check_clock)
  );

  always_ff @(posedge check_clock) begin
    check_hash           <= intake_hash;
    check_index          <= intake_index;
    check_port           <= intake_port;
    check_follows        <= intake_follows;
    check_bypass         <= intake_bypass;
    check_overflow_match <= intake_overflow_match;
  end

  // Table macro, way 0 in the low half and way 1 in the high half.
  // A stalled check stage reads nothing, so the macro keeps its row at the outputs.
  crf_ram_64x64 u_table (
    .clk           (clk),
    .read_enable   (intake_advance),
    .read_address  (intake_set),
    .read_data     (table_data),
    .write_enable  (table_write),
    .write_address (check_hash[5:0]),
    .write_data    ({table_word, table_word}),
    .write_mask    (place[0] ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}})
  );

  // Take the row written in flight from the bypass register, because the macro scrambles that read.
  // Both rows are compared and the select follows the compares, so it drives few loads.
  always_comb begin
    set_live = live[2 * check_hash[5:0] +: 2];
    for (int w = 0; w < 2; w++) begin
      table_match[w]  = table_data[32 * w + 6 +: 26] == check_hash[31:6];
      bypass_match[w] = bypass_row[32 * w + 6 +: 26] == check_hash[31:6];
      way_tail[w]     = check_bypass ? bypass_row[32 * w +: 6] : table_data[32 * w +: 6];
      way_hit[w]      = set_live[w] && (check_bypass ? bypass_match[w] : table_match[w]);
    end
  end

  // Qualify overflow matches with the current valid bits
  assign overflow_hit_entries = check_overflow_match & overflow_valid;
  assign overflow_hit         = overflow_hit_entries != '0;

  always_comb begin
    overflow_hit_entry = '0;
    for (int k = 0; k < 16; k++) begin
      if (overflow_hit_entries[k]) begin
        overflow_hit_entry = 4'(k);
      end
    end
  end

  // Find the lowest free overflow entry
  assign overflow_has_free = overflow_valid != '1;

  always_comb begin
    overflow_free_entry = '0;
    for (int k = 15; k >= 0; k--) begin
      if (!overflow_valid[k]) begin
        overflow_free_entry = 4'(k);
      end
    end
  end

  // Find the chain tail
  always_comb begin
    if (check_follows) begin
      hit       = 1'b1;
      tail      = last_index;
      hit_place = last_place;
    end else if (way_hit[0]) begin
      hit       = 1'b1;
      tail      = way_tail[0];
      hit_place = {1'b0, check_hash[5:0], 1'b0};
    end else if (way_hit[1]) begin
      hit       = 1'b1;
      tail      = way_tail[1];
      hit_place = {1'b0, check_hash[5:0], 1'b1};
    end else if (overflow_hit) begin
      hit       = 1'b1;
      tail      = overflow_tail[overflow_hit_entry];
      hit_place = {4'b1000, overflow_hit_entry};
    end else begin
      hit       = 1'b0;
      tail      = last_index;
      hit_place = last_place;
    end
  end

  // Decide. A hit on a tail that is released in this cycle wins: the atomic is
  // ready at once and becomes the tail, and the release leaves the place live.
  assign tail_released = release_valid && release_index == tail;
  assign stall         = !hit && set_live == 2'b11 && !overflow_has_free;
  assign decide        = check_valid && !stall;
  assign append        = decide && hit && !tail_released;

  always_comb begin
    if (hit) begin
      place = hit_place;
    end else if (!set_live[0]) begin
      place = {1'b0, check_hash[5:0], 1'b0};
    end else if (!set_live[1]) begin
      place = {1'b0, check_hash[5:0], 1'b1};
    end else begin
      place = {4'b1000, overflow_free_entry};
    end
  end

  // Write the new tail into its way
  assign table_write = decide && !place[7];
  assign table_word  = {check_hash[31:6], check_index};
  assign row         = check_bypass ? bypass_row : table_data;

  always_comb begin
    row_after = row;
    if (!place[7]) begin
      row_after[32 * place[0] +: 32] = table_word;
    end
  end

  // Keep the decided row and place for the atomic that follows
  logic last_clock;
  logic link_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      last_valid <= decide;
      link_valid <= append;
    end
  end

  crf_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (decide),
    .test_enable (scan_en),
    .gated_clk   (last_clock)
  );

  always_ff @(posedge last_clock) begin
    last_index <= check_index;
    last_port  <= check_port;
    last_place <= place;
    bypass_row <= row_after;
  end

  crf_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (append),
    .test_enable (scan_en),
    .gated_clk   (link_clock)
  );

  always_ff @(posedge link_clock) begin
    link_tail <= tail;
  end

  // Push ready atomics
  assign new_push   = decide && !append;
  assign new_port   = check_port;
  assign new_index  = check_index;
  assign wait_event = append;

  // Read the successor in the cycle of the release, so an append of the previous cycle is seen.
  // That append is still in the link register, so it is bypassed.
  assign link_pending    = link_valid && link_tail == release_index;
  assign successor_valid = next_valid[release_index] || link_pending;
  assign successor       = link_pending ? last_index : next[release_index];
  assign released_port   = link_pending ? last_port : next_port[release_index];
  assign release_place   = index_place[release_index];
  assign release_clear   = release_valid && !successor_valid && !(check_valid && hit && tail_released);

  assign released_push  = release_valid && successor_valid;
  assign released_index = successor;

  // Update live bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      if (decide && !hit && !place[7]) begin
        live[place[6:0]] <= 1'b1;
      end
      if (release_clear && !release_place[7]) begin
        live[release_place[6:0]] <= 1'b0;
      end
    end
  end

  // Update overflow entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_valid <= '0;
    end else begin
      if (decide && !hit && place[7]) begin
        overflow_valid[place[3:0]] <= 1'b1;
      end
      if (release_clear && release_place[7]) begin
        overflow_valid[release_place[3:0]] <= 1'b0;
      end
    end
  end

  // Write the hash into the lowest free overflow entry in every cycle with an
  // atomic in the check stage. The entry stays invalid unless the atomic takes it,
  // so its hash is never compared, and the gate enable stays off the decide path.
  // The free entry number reads 0 when the table is full, so the valid bit is checked too.
  for (genvar k = 0; k < 16; k++) begin : g_overflow
    logic        hash_clock;
    logic        tail_clock;
    logic [31:0] hash_row;
    logic [5:0]  tail_row;

    crf_clock_gate u_hash_gate (
      .clk         (clk),
      .enable      (check_valid && !overflow_valid[k] && overflow_free_entry == 4'(k)),
      .test_enable (scan_en),
      .gated_clk   (hash_clock)
    );

    always_ff @(posedge hash_clock) begin
      hash_row <= check_hash;
    end

    crf_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (decide && place[7] && place[3:0] == 4'(k)),
      .test_enable (scan_en),
      .gated_clk   (tail_clock)
    );

    always_ff @(posedge tail_clock) begin
      tail_row <= check_index;
    end

    assign overflow_hash[k] = hash_row;
    assign overflow_tail[k] = tail_row;
  end

  // Link the chain one cycle after the append, and unlink a released index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= '0;
    end else begin
      if (link_valid) begin
        next_valid[link_tail] <= 1'b1;
      end
      if (release_valid) begin
        next_valid[release_index] <= 1'b0;
      end
    end
  end

  // Keep the successor's port beside its index, so a release needs one lookup.
  // Record each index's place a cycle late, because nothing reads it before the index is issued.
  for (genvar i = 0; i < 64; i++) begin : g_index
    logic                  next_clock;
    logic                  place_clock;
    logic [5:0]            next_row;
    logic [1:0]            next_port_row;
    logic [PLACE_BITS-1:0] place_row;

    crf_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (link_valid && link_tail == 6'(i)),
      .test_enable (scan_en),
      .gated_clk   (next_clock)
    );

    always_ff @(posedge next_clock) begin
      next_row      <= last_index;
      next_port_row <= last_port;
    end

    crf_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (last_valid && last_index == 6'(i)),
      .test_enable (scan_en),
      .gated_clk   (place_clock)
    );

    always_ff @(posedge place_clock) begin
      place_row <= last_place;
    end

    assign next[i]        = next_row;
    assign next_port[i]   = next_port_row;
    assign index_place[i] = place_row;
  end

endmodule
