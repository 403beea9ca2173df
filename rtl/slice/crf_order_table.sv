// Key-order table
module crf_order_table #(
  parameter int ENTRIES = 128
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  // S1
  input  logic                       s1_valid,
  input  logic [47:0]                s1_key,
  input  logic                       s1_advance,

  // S2
  input  logic                       s2_valid,
  input  logic [$clog2(ENTRIES)-1:0] s2_entry,
  output logic                       s2_stall,
  output logic                       s2_hit,
  output logic                       s2_wins,
  output logic [ENTRIES-1:0]         s2_tail_select,
  output logic [8:0]                 s2_location,

  // R2
  input  logic                       r2_active,
  input  logic [$clog2(ENTRIES)-1:0] r2_entry,
  input  logic                       r2_last,
  input  logic [8:0]                 r2_location
);

  localparam int IW       = $clog2(ENTRIES);
  localparam int OVERFLOW = ENTRIES / 2 - 16;
  localparam int OW       = $clog2(OVERFLOW);

  // Live bits of the two ways and the overflow table
  logic [127:0][1:0]           live;
  logic [OVERFLOW-1:0]         overflow_valid;
  logic [OVERFLOW-1:0][31:0]   overflow_hash;
  logic [OVERFLOW-1:0][IW-1:0] overflow_tail;

  // S2 registers
  logic [31:0]   s2_hash;
  logic          s2_overflow_match;
  logic [OW-1:0] s2_overflow_index;
  logic          bypass_valid;
  logic [63:0]   bypass_row;

  // S2 decision
  logic          overflow_hit;
  logic          overflow_full;
  logic          allocate_overflow;
  logic [OW-1:0] overflow_free_index;
  logic          write_way0;
  logic          write_way1;
  logic          table_write;
  logic [63:0]   written_row;
  logic          release_way;
  logic          release_overflow;

  // Hash the key in S1
  logic [31:0] s1_hash;

  crf_crc32 #(
    .DATA_BITS (48)
  ) u_hash (
    .data (s1_key),
    .crc  (s1_hash)
  );

  // Compare with the overflow table and with S2
  logic [OVERFLOW-1:0] s1_overflow_match;
  logic                s1_overflow_hit;
  logic [OW-1:0]       s1_overflow_index;
  logic                s1_same_key;
  logic                s1_same_set;
  logic                s2_overflow_taken;
  logic [OW-1:0]       s2_overflow_taken_index;

  for (genvar i = 0; i < OVERFLOW; i++) begin : g_overflow_compare
    assign s1_overflow_match[i] = overflow_valid[i] && overflow_hash[i] == s1_hash;
  end

  // Encode the match, which is one-hot because a key holds one place at most
  always_comb begin
    s1_overflow_index = '0;
    for (int i = 0; i < OVERFLOW; i++) begin
      s1_overflow_index |= OW'(i) & {OW{s1_overflow_match[i]}};
    end
  end

  assign s1_overflow_hit         = |s1_overflow_match;
  assign s1_same_key             = s2_valid && s2_hash == s1_hash;
  assign s1_same_set             = s2_valid && s2_hash[6:0] == s1_hash[6:0];
  assign s2_overflow_taken       = s2_valid && (overflow_hit || allocate_overflow);
  assign s2_overflow_taken_index = overflow_hit ? s2_overflow_index : overflow_free_index;

  // Drop a match on an entry that R2 frees at the same edge, so S2 sees the current valid bit
  logic s1_overflow_release;

  assign s1_overflow_release = release_overflow && r2_location[OW-1:0] == s1_overflow_index;

  logic s2_clock;

  crf_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_advance),
    .test_enable (scan_en),
    .gated_clk   (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_hash           <= s1_hash;
    s2_overflow_match <= (s1_overflow_hit && !s1_overflow_release) || (s1_same_key && s2_overflow_taken);
    s2_overflow_index <= (s1_same_key && s2_overflow_taken) ? s2_overflow_taken_index : s1_overflow_index;
  end

  // Hold the row that S2 writes for the next request, whose read of that row collides with the write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= s1_advance && s1_same_set && table_write;
    end
  end

  always_ff @(posedge clk) begin
    bypass_row <= written_row;
  end

  // Key table, 128 sets of two 32-bit ways (tag and chain tail)
  logic [63:0] table_data;

  crf_ram_128x64 u_table (
    .clk           (clk),
    .read_enable   (s1_valid || s2_valid),
    .read_address  (s2_stall ? s2_hash[6:0] : s1_hash[6:0]),
    .read_data     (table_data),
    .write_enable  (table_write),
    .write_address (s2_hash[6:0]),
    .write_data    ({2{s2_hash[31:7], 7'(s2_entry)}}),
    .write_mask    ({{32{write_way1}}, {32{write_way0}}})
  );

  // Read the live bits of the set in S1
  // The copy in S2 takes the changes of its own cycle, so S2 sees the current bits without a lookup.
  logic [1:0] s1_live;
  logic [1:0] live_row;
  logic [1:0] s1_claim;
  logic [1:0] s1_release;
  logic [1:0] s2_release;

  crf_select #(
    .COUNT (128),
    .WIDTH (2)
  ) u_live_row (
    .index    (s1_hash[6:0]),
    .data     (live),
    .selected (s1_live)
  );

  assign s1_claim   = {write_way1, write_way0} & {2{s1_same_set}};
  assign s1_release = {r2_location[0], !r2_location[0]} & {2{release_way && r2_location[7:1] == s1_hash[6:0]}};
  assign s2_release = {r2_location[0], !r2_location[0]} & {2{release_way && r2_location[7:1] == s2_hash[6:0]}};

  always_ff @(posedge clk) begin
    if (s1_advance) begin
      live_row <= (s1_live | s1_claim) & ~s1_release;
    end else begin
      live_row <= live_row & ~s2_release;
    end
  end

  // Compare both ways in S2
  logic [63:0]   row;
  logic          hit_way0;
  logic          hit_way1;
  logic [IW-1:0] tail_way0;
  logic [IW-1:0] tail_way1;

  assign row       = bypass_valid ? bypass_row : table_data;
  assign tail_way0 = row[IW-1:0];
  assign tail_way1 = row[32+IW-1:32];
  assign hit_way0  = live_row[0] && row[31:7] == s2_hash[31:7];
  assign hit_way1  = live_row[1] && row[63:39] == s2_hash[31:7];

  // Read the tail of the overflow entry
  logic [IW-1:0] overflow_entry_tail;

  crf_select #(
    .COUNT (OVERFLOW),
    .WIDTH (IW)
  ) u_overflow_entry (
    .index    (s2_overflow_index),
    .data     (overflow_tail),
    .selected (overflow_entry_tail)
  );

  assign overflow_hit = s2_overflow_match;

  // Find the chain tail and whether R2 frees it in this cycle
  // Each candidate tail is decoded before the hit is known, which keeps the decoder off the compare path.
  assign s2_hit  = hit_way0 || hit_way1 || overflow_hit;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_tail_select
    assign s2_tail_select[i] = s2_valid && ((hit_way0 && tail_way0 == IW'(i))
                                            || (hit_way1 && tail_way1 == IW'(i))
                                            || (overflow_hit && overflow_entry_tail == IW'(i)));
  end

  assign s2_wins = s2_valid && r2_active && ((hit_way0 && tail_way0 == r2_entry)
                                             || (hit_way1 && tail_way1 == r2_entry)
                                             || (overflow_hit && overflow_entry_tail == r2_entry));

  // Allocate on a miss, ways before the overflow table
  logic                overflow_free;
  logic [OVERFLOW-1:0] overflow_free_first;

  crf_find_first #(
    .COUNT (OVERFLOW)
  ) u_overflow_free (
    .bits  (~overflow_valid),
    .found (overflow_free),
    .index (overflow_free_index),
    .first (overflow_free_first)
  );

  assign overflow_full     = !overflow_free;
  assign write_way0        = hit_way0 || (!s2_hit && !live_row[0]);
  assign write_way1        = hit_way1 || (!s2_hit && live_row[0] && !live_row[1]);
  assign allocate_overflow = !s2_hit && live_row[0] && live_row[1] && !overflow_full;
  assign s2_stall          = s2_valid && !s2_hit && live_row[0] && live_row[1] && overflow_full;
  assign table_write       = s2_valid && (write_way0 || write_way1);

  assign written_row[63:32] = write_way1 ? {s2_hash[31:7], 7'(s2_entry)} : row[63:32];
  assign written_row[31:0]  = write_way0 ? {s2_hash[31:7], 7'(s2_entry)} : row[31:0];

  assign s2_location = (overflow_hit || allocate_overflow) ? {1'b1, 8'(s2_overflow_taken_index)}
                                                           : {1'b0, s2_hash[6:0], write_way1};

  // Release the place when R2 frees the last entry of a chain
  assign release_way      = r2_last && !s2_wins && !r2_location[8];
  assign release_overflow = r2_last && !s2_wins && r2_location[8];

  // Live bits
  for (genvar s = 0; s < 128; s++) begin : g_live
    logic [1:0] set_live;
    logic [1:0] set_claim;
    logic [1:0] set_release;

    assign set_claim   = {write_way1, write_way0} & {2{s2_valid && s2_hash[6:0] == 7'(s)}};
    assign set_release = {r2_location[0], !r2_location[0]} & {2{release_way && r2_location[7:1] == 7'(s)}};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        set_live <= '0;
      end else begin
        set_live <= set_claim | (set_live & ~set_release);
      end
    end

    assign live[s] = set_live;
  end

  // Overflow entries
  for (genvar i = 0; i < OVERFLOW; i++) begin : g_overflow
    logic          allocate;
    logic          append;
    logic          hash_clock;
    logic          tail_clock;
    logic [31:0]   entry_hash;
    logic [IW-1:0] entry_tail;

    assign allocate = s2_valid && allocate_overflow && overflow_free_first[i];
    assign append   = s2_valid && overflow_hit && s2_overflow_index == OW'(i);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        overflow_valid[i] <= 1'b0;
      end else if (allocate) begin
        overflow_valid[i] <= 1'b1;
      end else if (release_overflow && r2_location[OW-1:0] == OW'(i)) begin
        overflow_valid[i] <= 1'b0;
      end
    end

    crf_clock_gate u_hash_gate (
      .clk         (clk),
      .enable      (allocate),
      .test_enable (scan_en),
      .gated_clk   (hash_clock)
    );

    crf_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (allocate || append),
      .test_enable (scan_en),
      .gated_clk   (tail_clock)
    );

    always_ff @(posedge hash_clock) begin
      entry_hash <= s2_hash;
    end

    always_ff @(posedge tail_clock) begin
      entry_tail <= s2_entry;
    end

    assign overflow_hash[i] = entry_hash;
    assign overflow_tail[i] = entry_tail;
  end

endmodule
