// Request store and top-link issue
module crf_issue #(
  parameter int ENTRIES = 128
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  // Store write in S1
  input  logic                       store_write,
  input  logic [$clog2(ENTRIES)-1:0] store_row,
  input  logic [127:0]               store_data,

  // Ready queue heads in S3
  input  logic                       first_valid,
  input  logic [$clog2(ENTRIES)-1:0] first_head,
  input  logic                       second_valid,
  input  logic [$clog2(ENTRIES)-1:0] second_head,
  output logic                       issue_pop,

  // Request that leaves in the next cycle
  output logic                       sent_valid,
  output logic [$clog2(ENTRIES)-1:0] sent_entry,

  // Top link
  output logic                       tl_req_valid,
  output logic [6:0]                 tl_req_id,
  output logic [127:0]               tl_req_data,
  input  logic                       tl_req_credit,
  input  logic                       tl_atomic_credit
);

  localparam int IW = $clog2(ENTRIES);

  // Keep opcode bit 7 of every row in flops, so S3 knows the credit class before the read
  logic [ENTRIES-1:0] atomic_row;

  always_ff @(posedge clk) begin
    if (store_write) begin
      atomic_row[store_row] <= store_data[79];
    end
  end

  // Credit counters
  logic       request_credit_in;
  logic       atomic_credit_in;
  logic [3:0] request_credits;
  logic [3:0] atomic_credits;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_credit_in <= 1'b0;
      atomic_credit_in  <= 1'b0;
    end else begin
      request_credit_in <= tl_req_credit;
      atomic_credit_in  <= tl_atomic_credit;
    end
  end

  // Pick the head in S3
  logic          issue_any;
  logic [IW-1:0] issue_entry;
  logic          issue_atomic;
  logic          issue_allowed;

  assign issue_any     = first_valid || second_valid;
  assign issue_entry   = first_valid ? first_head : second_head;
  assign issue_allowed = issue_atomic ? atomic_credits != '0 : request_credits != '0;
  assign issue_pop     = issue_any && issue_allowed;

  crf_select #(
    .COUNT (ENTRIES),
    .WIDTH (1)
  ) u_issue_atomic (
    .index    (issue_entry),
    .data     (atomic_row),
    .selected (issue_atomic)
  );

  // Count credits, with the late issue decision selecting between precomputed values
  logic [3:0] request_credits_kept;
  logic [3:0] atomic_credits_kept;

  assign request_credits_kept = request_credits + 4'(request_credit_in);
  assign atomic_credits_kept  = atomic_credits + 4'(atomic_credit_in);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_credits <= '0;
      atomic_credits  <= '0;
    end else begin
      request_credits <= (issue_pop && !issue_atomic) ? request_credits_kept - 4'd1 : request_credits_kept;
      atomic_credits  <= (issue_pop && issue_atomic) ? atomic_credits_kept - 4'd1 : atomic_credits_kept;
    end
  end

  // Request store, low and high halves
  logic [63:0] store_low;
  logic [63:0] store_high;

  crf_ram_128x64 u_store_low (
    .clk           (clk),
    .read_enable   (issue_pop),
    .read_address  (7'(issue_entry)),
    .read_data     (store_low),
    .write_enable  (store_write),
    .write_address (7'(store_row)),
    .write_data    (store_data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  crf_ram_128x64 u_store_high (
    .clk           (clk),
    .read_enable   (issue_pop),
    .read_address  (7'(issue_entry)),
    .read_data     (store_high),
    .write_enable  (store_write),
    .write_address (7'(store_row)),
    .write_data    (store_data[127:64]),
    .write_mask    ({64{1'b1}})
  );

  // S4 and the output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent_valid   <= 1'b0;
      tl_req_valid <= 1'b0;
    end else begin
      sent_valid   <= issue_pop;
      tl_req_valid <= sent_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_pop) begin
      sent_entry <= issue_entry;
    end
  end

  logic output_clock;

  crf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (sent_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    tl_req_id   <= 7'(sent_entry);
    tl_req_data <= {store_high, store_low};
  end

endmodule
