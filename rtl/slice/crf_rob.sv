// Reorder buffers and retirement
module crf_rob (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Slot for a new request in S2
  input  logic        take,
  input  logic [2:0]  take_group,
  output logic [3:0]  take_slot,
  output logic [7:0]  group_room,

  // Late slot for the head of a wait list, decided a cycle ahead
  input  logic [7:0]  wait_valid,
  output logic        decide,
  output logic [2:0]  decide_group,
  output logic        grant,
  output logic [2:0]  grant_group,
  output logic [3:0]  grant_slot,

  // Response data from R2
  input  logic        done_write,
  input  logic [2:0]  done_group,
  input  logic [3:0]  done_slot,
  input  logic [63:0] done_data,

  // Cluster response link
  output logic        cl_rsp_valid,
  output logic [2:0]  cl_rsp_group,
  output logic [63:0] cl_rsp_data,
  input  logic        cl_rsp_credit,

  output logic        evt_retire,
  output logic        empty
);

  logic [3:0]   head [8];
  logic [3:0]   tail [8];
  logic [4:0]   count [8];

  // Slot numbers
  assign take_slot  = tail[take_group];
  assign grant_slot = tail[grant_group];

  // Grant a freed slot to a waiting request
  // One retirement per cycle leaves at most one group with both room and waiters, so a fixed priority is fair.
  // The grant takes effect in the next cycle, and its group is left out of that cycle's decision because
  // its room and wait list change at the same edge.
  logic [7:0] grant_request;

  assign grant_request = group_room & wait_valid & ~({7'd0, grant} << grant_group);

  always_comb begin
    decide       = 1'b0;
    decide_group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (grant_request[g]) begin
        decide       = 1'b1;
        decide_group = 3'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant <= 1'b0;
    end else begin
      grant <= decide;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      grant_group <= decide_group;
    end
  end

  // Response credits from the cluster
  logic       credit_in;
  logic [4:0] credits;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= cl_rsp_credit;
    end
  end

  // Retire one group whose head slot is done, round robin from the group after the last one
  logic [7:0] head_done;
  logic [7:0] retire_request;
  logic [7:0] retire_after;
  logic [7:0] retire_pick;
  logic       retire;
  logic [2:0] retire_group;
  logic [3:0] retire_slot;
  logic [2:0] retire_last;

  assign retire_request = head_done & {8{credits != '0}};
  assign retire_after   = retire_request & ~((8'd2 << retire_last) - 8'd1);
  assign retire         = retire_request != '0;

  always_comb begin
    retire_pick = '0;
    for (int g = 7; g >= 0; g--) begin
      if (retire_after != '0 ? retire_after[g] : retire_request[g]) begin
        retire_pick    = '0;
        retire_pick[g] = 1'b1;
      end
    end
  end

  always_comb begin
    retire_group = '0;
    retire_slot  = '0;
    for (int g = 0; g < 8; g++) begin
      retire_group |= 3'(g) & {3{retire_pick[g]}};
      retire_slot  |= head[g] & {4{retire_pick[g]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_last <= '0;
      credits     <= '0;
    end else begin
      if (retire) begin
        retire_last <= retire_group;
      end
      credits <= credits + 5'(credit_in) - 5'(retire);
    end
  end

  // Slot pointers and done bits of each group
  // Room is kept in a flop beside the count, so the grant and S2 start from a register. The late
  // take of S2 only selects between precomputed counts.
  for (genvar g = 0; g < 8; g++) begin : g_group
    logic        taken;
    logic [4:0]  count_next;
    logic [15:0] slot_done;

    assign taken        = (take && take_group == 3'(g)) || (grant && grant_group == 3'(g));
    assign count_next   = taken ? (retire_pick[g] ? count[g] : count[g] + 5'd1)
                                : (retire_pick[g] ? count[g] - 5'd1 : count[g]);
    assign head_done[g] = slot_done[head[g]];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head[g]       <= '0;
        tail[g]       <= '0;
        count[g]      <= '0;
        group_room[g] <= 1'b1;
      end else begin
        if (taken) begin
          tail[g] <= tail[g] + 1'b1;
        end
        if (retire_pick[g]) begin
          head[g] <= head[g] + 1'b1;
        end
        count[g]      <= count_next;
        group_room[g] <= (count[g] == 5'd16) ? retire_pick[g] : !(count[g] == 5'd15 && taken && !retire_pick[g]);
      end
    end

    for (genvar s = 0; s < 16; s++) begin : g_slot
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          slot_done[s] <= 1'b0;
        end else if (done_write && done_group == 3'(g) && done_slot == 4'(s)) begin
          slot_done[s] <= 1'b1;
        end else if (retire_pick[g] && head[g] == 4'(s)) begin
          slot_done[s] <= 1'b0;
        end
      end
    end
  end

  // Reorder data, row = group * 16 + slot
  logic [63:0] read_data;

  crf_ram_128x64 u_data (
    .clk           (clk),
    .read_enable   (retire),
    .read_address  ({retire_group, retire_slot}),
    .read_data     (read_data),
    .write_enable  (done_write),
    .write_address ({done_group, done_slot}),
    .write_data    (done_data),
    .write_mask    ({64{1'b1}})
  );

  // Output register, loaded the cycle after the read
  logic       read_valid;
  logic [2:0] read_group;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid   <= 1'b0;
      cl_rsp_valid <= 1'b0;
      evt_retire   <= 1'b0;
    end else begin
      read_valid   <= retire;
      cl_rsp_valid <= read_valid;
      evt_retire   <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      read_group <= retire_group;
    end
  end

  logic output_clock;

  crf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    cl_rsp_group <= read_group;
    cl_rsp_data  <= read_data;
  end

  // Empty when no slot is held and nothing is on its way out
  logic [7:0] group_empty;

  for (genvar g = 0; g < 8; g++) begin : g_empty
    assign group_empty[g] = count[g] == '0;
  end

  assign empty = &group_empty && !read_valid && !cl_rsp_valid;

endmodule
