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
  input  logic                       first_fresh,
  input  logic                       second_valid,
  input  logic [$clog2(ENTRIES)-1:0] second_head,
  input  logic                       atomic_valid,
  input  logic [$clog2(ENTRIES)-1:0] atomic_head,
  output logic                       first_pop,
  output logic                       second_pop,
  output logic                       atomic_pop,

  // Request credits to the cluster held back for a waiting head
  output logic                       wait_hold,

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

  // Pick the queue in S3
  // Each queue holds one credit class, so the choice needs no lookup of the head's opcode.
  logic          request_ready;
  logic          atomic_ready;
  logic          second_go;
  logic          atomic_go;
  logic          held_go;
  logic          atomic_turn;
  logic          issue_pop;
  logic [IW-1:0] issue_entry;

  assign request_ready = request_credits != '0;
  assign atomic_ready  = atomic_credits != '0;
  assign second_go     = second_valid && request_ready;
  assign atomic_go     = atomic_valid && atomic_ready;

  assign first_pop  = first_valid && request_ready && (first_fresh || !held_go);
  assign atomic_pop = !first_pop && atomic_go && (!second_go || atomic_turn);
  assign second_pop = !first_pop && second_go && (!atomic_go || !atomic_turn);
  assign issue_pop  = first_pop || second_pop || atomic_pop;

  assign issue_entry = first_pop ? first_head : (atomic_pop ? atomic_head : second_head);

  // Count the cycles that the first queue takes from a head with its credit
  // At 256 the count holds request credits to the cluster until its queue pops. While it holds, the head also
  // passes a first-queue backlog, since only a head that entered an empty first queue keeps its five-cycle bound.
  logic [8:0] second_wait;
  logic [8:0] atomic_wait;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_wait <= '0;
      atomic_wait <= '0;
    end else begin
      if (second_pop) begin
        second_wait <= '0;
      end else if (first_pop && second_valid && !second_wait[8]) begin
        second_wait <= second_wait + 9'd1;
      end
      if (atomic_pop) begin
        atomic_wait <= '0;
      end else if (first_pop && atomic_go && !atomic_wait[8]) begin
        atomic_wait <= atomic_wait + 9'd1;
      end
    end
  end

  assign held_go   = (second_wait[8] && second_go) || (atomic_wait[8] && atomic_go);
  assign wait_hold = second_wait[8] || atomic_wait[8];

  // Alternate the second and the atomic queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      atomic_turn <= 1'b0;
    end else if (second_pop) begin
      atomic_turn <= 1'b1;
    end else if (atomic_pop) begin
      atomic_turn <= 1'b0;
    end
  end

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
      request_credits <= (first_pop || second_pop) ? request_credits_kept - 4'd1 : request_credits_kept;
      atomic_credits  <= atomic_pop ? atomic_credits_kept - 4'd1 : atomic_credits_kept;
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
