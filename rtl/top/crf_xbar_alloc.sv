// Crossbar request allocator
module crf_xbar_alloc #(
  parameter int PASS_LIMIT = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        prompt_due,
  input  logic [3:0]        fresh_arrival,
  input  logic [3:0][3:0]   fresh_next,
  input  logic [3:0][3:0]   waiting_next,
  input  logic [3:0]        atomic_pending_next,
  output logic [3:0][3:0]   grant_port,
  output logic [3:0]        grant_fresh,
  output logic [3:0]        grant_atomic,
  output logic [3:0]        credit_hold,
  input  logic [3:0][15:0]  source_tag,
  input  logic [3:0][1:0]   source_port,
  input  logic [3:0][127:0] source_data,
  input  logic              take_ready,
  input  logic [3:0]        share_one,
  input  logic [3:0]        share_many,
  output logic              take_valid,
  output logic [1:0]        take_slice,
  output logic [6:0]        take_entry,
  output logic [1:0]        take_port,
  output logic [127:0]      take_data,
  input  logic              issue_valid,
  input  logic [1:0]        issue_port,
  output logic              issue_grant,
  output logic [3:0]        port_ready,
  input  logic [3:0]        port_credit,
  output logic [3:0][4:0]   port_select
);

  // Sources 0 to 3 are the input stages and source 4 the atomic unit's issue.
  // The match for a cycle is found one cycle ahead from the next state of the queues and
  // credits, and registered, so that the crossbar selects come straight from flops.
  localparam int ISSUE = 4;
  localparam int ATOMIC_LIMIT = 2 * PASS_LIMIT;
  localparam int STARVE_LIMIT = 4 * PASS_LIMIT;
  localparam int PW = $clog2(PASS_LIMIT + 1);
  localparam int SW = $clog2(STARVE_LIMIT + 1);

  logic [3:0][4:0] match;
  logic [3:0][4:0] match_next;
  logic [3:0]      match_fresh;
  logic [3:0]      match_fresh_next;
  logic [3:0]      match_take;
  logic [3:0]      match_take_next;
  logic [3:0]      served_take;

  // Drop the waiting grant of a stage whose atomic is taken instead. The atomic pick thus
  // stays off the port arbiters. Such a grant can only be of a port that no other source
  // asked for, because a stage asks for a waiting port beside its offer only while it is
  // last at every waiting port with a credit, and asks for none beside a lone offer.
  logic [3:0][4:0] match_kept;

  for (genvar d = 0; d < 4; d++) begin : g_match_kept
    assign match_kept[d] = match_next[d] & ~{1'b0, match_take_next};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= '0;
      match_fresh <= '0;
      match_take <= '0;
    end else begin
      match <= match_kept;
      match_fresh <= match_fresh_next;
      match_take <= match_take_next;
    end
  end

  // Confirm a take against the atomic unit's readiness in this cycle
  // An issue needs no check, because the atomic unit holds it until it is granted.
  assign served_take = match_take & {4{take_ready}};

  // Grants to the input stages, the port stages and the atomic unit
  for (genvar s = 0; s < 4; s++) begin : g_grant
    for (genvar d = 0; d < 4; d++) begin : g_port
      assign grant_port[s][d] = match[d][s];
    end
  end

  assign grant_fresh = match_fresh;
  assign grant_atomic = served_take;
  assign port_select = match;
  assign issue_grant = match[0][ISSUE] | match[1][ISSUE] | match[2][ISSUE] | match[3][ISSUE];

  // Hand the taken atomic to the atomic unit
  logic [3:0][1:0]   take_slice_part;
  logic [3:0][6:0]   take_entry_part;
  logic [3:0][1:0]   take_port_part;
  logic [3:0][127:0] take_data_part;

  for (genvar s = 0; s < 4; s++) begin : g_take
    assign take_slice_part[s] = {2{served_take[s]}} & 2'(s);
    assign take_entry_part[s] = {7{served_take[s]}} & source_tag[s][6:0];
    assign take_port_part[s] = {2{served_take[s]}} & source_port[s];
    assign take_data_part[s] = {128{served_take[s]}} & source_data[s];
  end

  assign take_valid = |served_take;
  assign take_slice = take_slice_part[0] | take_slice_part[1] | take_slice_part[2] | take_slice_part[3];
  assign take_entry = take_entry_part[0] | take_entry_part[1] | take_entry_part[2] | take_entry_part[3];
  assign take_port = take_port_part[0] | take_port_part[1] | take_port_part[2] | take_port_part[3];
  assign take_data = take_data_part[0] | take_data_part[1] | take_data_part[2] | take_data_part[3];

  // A slice's share keeps a free index for the next cycle when more than one is free
  // now, or one that the take of this cycle does not claim
  logic [3:0] share_free_next;

  assign share_free_next = share_many | (share_one & ~served_take);

  // Coprocessor request credits, up to 31 per port. Whether a port keeps a credit
  // in the next cycle is decided from flags of the count, to keep the loop short.
  logic [3:0][4:0] port_count;
  logic [3:0][4:0] port_count_next;
  logic [3:0]      port_count_one;
  logic [3:0]      port_count_more;
  logic [3:0]      port_served;
  logic [3:0]      port_has_credit_next;

  for (genvar d = 0; d < 4; d++) begin : g_credit
    assign port_served[d] = |match[d];
    assign port_count_next[d] = port_count[d] + 5'(port_credit[d]) - 5'(port_served[d]);
    assign port_has_credit_next[d] = port_credit[d] | port_count_more[d] | (port_count_one[d] & ~port_served[d]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_count[d] <= '0;
        port_count_one[d] <= 1'b0;
        port_count_more[d] <= 1'b0;
        port_ready[d] <= 1'b0;
      end else begin
        port_count[d] <= port_count_next[d];
        port_count_one[d] <= port_count_next[d] == 5'd1;
        port_count_more[d] <= port_count_next[d] > 5'd1;
        port_ready[d] <= port_has_credit_next[d];
      end
    end
  end

  // Port requests of the next cycle
  // A fresh arrival asks for its port alone. Otherwise the stage picks one of its waiting
  // ports, least recently served first, and its pick moves on only when it is granted.
  logic [3:0][3:0] fresh_request;
  logic [3:0]      fresh_pick;
  logic [3:0][3:0] waiting_request;
  logic [3:0][3:0] waiting_pick;
  logic [3:0][5:0] stage_ahead;
  logic [3:0]      atomic_win;
  logic [3:0]      offer_alone;
  logic [3:0][4:0] source_request;

  for (genvar s = 0; s < 4; s++) begin : g_stage
    logic [3:0][3:0] blocking;

    for (genvar d = 0; d < 4; d++) begin : g_port
      assign fresh_request[s][d] = fresh_next[s][d] & port_has_credit_next[d];
      assign waiting_request[s][d] = waiting_next[s][d] & port_has_credit_next[d];
    end

    assign fresh_pick[s] = |fresh_request[s];

    for (genvar i = 0; i < 4; i++) begin : g_input
      for (genvar j = 0; j < 4; j++) begin : g_other
        if (j < i) begin : g_lower
          assign blocking[i][j] = waiting_request[s][j] & stage_ahead[s][i * (i - 1) / 2 + j];
        end else if (j > i) begin : g_higher
          assign blocking[i][j] = waiting_request[s][j] & ~stage_ahead[s][j * (j - 1) / 2 + i];
        end else begin : g_self
          assign blocking[i][j] = 1'b0;
        end
      end

      assign waiting_pick[s][i] = waiting_request[s][i] & ~|blocking[i];
    end

    for (genvar d = 0; d < 4; d++) begin : g_request
      assign source_request[d][s] = fresh_request[s][d] | (waiting_pick[s][d] & ~fresh_pick[s] & ~offer_alone[s]);
    end
  end

  // Of the atomic unit's issues only one that waits now is known a cycle ahead
  for (genvar d = 0; d < 4; d++) begin : g_issue
    assign source_request[d][ISSUE] = issue_valid & ~issue_grant & (issue_port == 2'(d)) & port_has_credit_next[d];
  end

  // Port arbiters, least recently served
  // Each order is brought up to date from the registered match at the start of the cycle,
  // which keeps the update off the request path.
  logic [3:0][9:0] port_ahead;
  logic [3:0][9:0] port_ahead_held;

  for (genvar d = 0; d < 4; d++) begin : g_port_arbiter
    logic [4:0][4:0] blocking;

    // Send the last winner behind every other source
    for (genvar j = 1; j < 5; j++) begin : g_pair_high
      for (genvar i = 0; i < j; i++) begin : g_pair_low
        localparam int PAIR = j * (j - 1) / 2 + i;

        assign port_ahead[d][PAIR] = (match[d][i] | match[d][j]) ? match[d][j] : port_ahead_held[d][PAIR];
      end
    end

    for (genvar i = 0; i < 5; i++) begin : g_input
      for (genvar j = 0; j < 5; j++) begin : g_other
        if (j < i) begin : g_lower
          assign blocking[i][j] = source_request[d][j] & port_ahead[d][i * (i - 1) / 2 + j];
        end else if (j > i) begin : g_higher
          assign blocking[i][j] = source_request[d][j] & ~port_ahead[d][j * (j - 1) / 2 + i];
        end else begin : g_self
          assign blocking[i][j] = 1'b0;
        end
      end

      assign match_next[d][i] = source_request[d][i] & ~|blocking[i];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_ahead_held[d] <= '1;
      end else begin
        port_ahead_held[d] <= port_ahead[d];
      end
    end
  end

  // Move a stage's pick among its waiting ports when the port granted it
  logic [3:0][5:0] stage_ahead_held;

  for (genvar s = 0; s < 4; s++) begin : g_stage_order
    logic [3:0] waiting_sent;

    for (genvar d = 0; d < 4; d++) begin : g_port
      assign waiting_sent[d] = match[d][s] & ~match_fresh[s];
    end

    for (genvar j = 1; j < 4; j++) begin : g_pair_high
      for (genvar i = 0; i < j; i++) begin : g_pair_low
        localparam int PAIR = j * (j - 1) / 2 + i;

        assign stage_ahead[s][PAIR] = (waiting_sent[i] | waiting_sent[j]) ? waiting_sent[j] : stage_ahead_held[s][PAIR];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_ahead_held[s] <= '1;
      end else begin
        stage_ahead_held[s] <= stage_ahead[s];
      end
    end
  end

  // A stage is last at a port when it has been served there since every other source
  logic [3:0][3:0] port_last;

  for (genvar s = 0; s < 4; s++) begin : g_port_last
    for (genvar d = 0; d < 4; d++) begin : g_port
      logic [4:0] passed;

      for (genvar j = 0; j < 5; j++) begin : g_other
        if (j < s) begin : g_lower
          assign passed[j] = port_ahead[d][s * (s - 1) / 2 + j];
        end else if (j > s) begin : g_higher
          assign passed[j] = ~port_ahead[d][j * (j - 1) / 2 + s];
        end else begin : g_self
          assign passed[j] = 1'b1;
        end
      end

      assign port_last[s][d] = &passed;
    end
  end

  // Take only what the atomic unit is sure to accept
  // Its take_ready is registered from the state of its intake, and a stalled head stops
  // only a take that follows a take of the cycle before. An offer is therefore made only
  // while the unit is ready and took nothing in the cycle before (took), and its take goes
  // through in the next cycle even behind a take of this cycle, so no take is refused.
  logic took;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      took <= 1'b0;
    end else begin
      took <= |served_take;
    end
  end

  // Atomic turns
  // A stage offers its atomic only in a cycle in which no prompt arrival can come and no
  // arrival of its own goes first, once it has sent a waiting request on each waiting port
  // with a credit since its last take, and while it is last at each such port, so that no
  // source that it has passed there wins the port meanwhile. A take that passes a waiting
  // port counts as a pass there, and no take goes while a port count stands at the limit.
  // An atomic passed for the atomic limit holds its cluster's credits and needs no turn, and
  // one passed for the starve limit ignores the ports.
  logic [3:0][3:0] turn;
  logic [3:0][3:0] turn_held;
  logic [3:0] ports_blocked;
  logic [3:0] starved;
  logic [3:0] starved_long;
  logic [3:0] atomic_eligible;
  logic [3:0] atomic_offer;

  for (genvar s = 0; s < 4; s++) begin : g_atomic_offer
    logic last_everywhere;
    logic turn_open;
    logic ports_open;

    for (genvar d = 0; d < 4; d++) begin : g_turn
      assign turn[s][d] = ~served_take[s] & (turn_held[s][d] | (match[d][s] & ~match_fresh[s]));
    end

    assign last_everywhere = &(~waiting_request[s] | port_last[s]);
    assign turn_open = &(~waiting_request[s] | turn[s]) | starved[s];
    assign ports_open = (last_everywhere & ~ports_blocked[s]) | starved_long[s];
    assign atomic_eligible[s] = atomic_pending_next[s] & share_free_next[s] & take_ready & ~took;
    assign atomic_offer[s] = atomic_eligible[s] & ~prompt_due[s] & ~fresh_arrival[s] & turn_open & ports_open;

    // A starved atomic may not be last at its ports, so its stage then asks for no waiting port
    assign offer_alone[s] = atomic_eligible[s] & ~prompt_due[s] & ~fresh_arrival[s] & starved_long[s];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_held <= '1;
    end else begin
      turn_held <= turn;
    end
  end

  // Atomic unit arbiter, least recently served
  // Its order moves on a served take only, so a take that the atomic unit refuses keeps
  // the stage's place.
  logic [5:0] atomic_ahead;
  logic [5:0] atomic_ahead_held;
  logic [3:0][3:0] atomic_blocking;

  for (genvar j = 1; j < 4; j++) begin : g_atomic_pair_high
    for (genvar i = 0; i < j; i++) begin : g_atomic_pair_low
      localparam int PAIR = j * (j - 1) / 2 + i;

      assign atomic_ahead[PAIR] = (served_take[i] | served_take[j]) ? served_take[j] : atomic_ahead_held[PAIR];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_atomic_input
    for (genvar j = 0; j < 4; j++) begin : g_other
      if (j < i) begin : g_lower
        assign atomic_blocking[i][j] = atomic_offer[j] & atomic_ahead[i * (i - 1) / 2 + j];
      end else if (j > i) begin : g_higher
        assign atomic_blocking[i][j] = atomic_offer[j] & ~atomic_ahead[j * (j - 1) / 2 + i];
      end else begin : g_self
        assign atomic_blocking[i][j] = 1'b0;
      end
    end

    assign atomic_win[i] = atomic_offer[i] & ~|atomic_blocking[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atomic_ahead_held <= '1;
    end else begin
      atomic_ahead_held <= atomic_ahead;
    end
  end

  // Arrivals first, takes from the atomic arbiter
  // The offers leave out a stage whose own arrival may go first, from a flag taken ahead of
  // the port lookup. An arrival whose port has no credit thus holds the offer off as well,
  // and that cycle counts toward the atomic's limits.
  assign match_fresh_next = fresh_pick;
  assign match_take_next = atomic_win;

  // Count the cycles in which a fresh arrival or a take passes the waiting head of a port that
  // has a credit, until the stage sends a waiting request there, and the cycles in which an
  // eligible atomic is not taken. The passes are registered first and counted a cycle later, to keep the count
  // off the match path.
  logic [3:0][3:0] port_pass;
  logic [3:0]      atomic_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_pass <= '0;
      atomic_pass <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        port_pass[s] <= {4{fresh_pick[s] | atomic_win[s]}} & waiting_request[s];
        atomic_pass[s] <= atomic_eligible[s] & ~match_take_next[s];
      end
    end
  end

  // Hold a stage's request credits to its cluster while a count stands at its limit
  // The hold stops the prompt arrivals of the cluster after its remaining credits, so the
  // passed request then goes in a cycle without one. No waiting request and no atomic ever
  // takes the cycle of a prompt arrival, so the Latency rule holds without the atomic excuse.
  for (genvar s = 0; s < 4; s++) begin : g_pass_count
    logic [3:0][PW-1:0] port_passes;
    logic [3:0][PW-1:0] port_passes_next;
    logic [3:0]         port_full_next;
    logic [SW-1:0]      atomic_passes;
    logic [SW-1:0]      atomic_passes_next;

    for (genvar d = 0; d < 4; d++) begin : g_port
      always_comb begin
        port_passes_next[d] = port_passes[d];
        if (match[d][s] && !match_fresh[s]) begin
          port_passes_next[d] = '0;
        end else if (port_pass[s][d] && port_passes[d] != PW'(PASS_LIMIT)) begin
          port_passes_next[d] = port_passes[d] + PW'(1);
        end
      end

      assign port_full_next[d] = port_passes_next[d] == PW'(PASS_LIMIT);
    end

    always_comb begin
      atomic_passes_next = atomic_passes;
      if (served_take[s]) begin
        atomic_passes_next = '0;
      end else if (atomic_pass[s] && atomic_passes != SW'(STARVE_LIMIT)) begin
        atomic_passes_next = atomic_passes + SW'(1);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_passes <= '0;
        atomic_passes <= '0;
        credit_hold[s] <= 1'b0;
        ports_blocked[s] <= 1'b0;
        starved[s] <= 1'b0;
        starved_long[s] <= 1'b0;
      end else begin
        port_passes <= port_passes_next;
        atomic_passes <= atomic_passes_next;
        credit_hold[s] <= (|port_full_next) | (atomic_passes_next >= SW'(ATOMIC_LIMIT));
        ports_blocked[s] <= |port_full_next;
        starved[s] <= atomic_passes_next >= SW'(ATOMIC_LIMIT);
        starved_long[s] <= atomic_passes_next == SW'(STARVE_LIMIT);
      end
    end
  end

endmodule
