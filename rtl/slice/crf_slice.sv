// Slice partition
module crf_slice #(
  parameter int ENTRIES = 96
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cl_req_valid,
  input  logic [127:0] cl_req_data,
  output logic         cl_req_credit,

  output logic         cl_rsp_valid,
  output logic [2:0]   cl_rsp_group,
  output logic [63:0]  cl_rsp_data,
  input  logic         cl_rsp_credit,

  output logic         tl_req_valid,
  output logic [6:0]   tl_req_id,
  output logic [127:0] tl_req_data,
  input  logic         tl_req_credit,
  input  logic         tl_atomic_credit,

  input  logic         tl_rsp_valid,
  input  logic [6:0]   tl_rsp_id,
  input  logic [63:0]  tl_rsp_data,

  input  logic         cfg_quiesce,
  output logic         evt_accept,
  output logic         evt_retire,
  output logic         evt_park,
  output logic         evt_stall,
  output logic         evt_rsp_error,
  output logic         evt_idle,

  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam int IW = $clog2(ENTRIES);
  localparam int LW = 9;

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // Third reset stage
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // S1 request from the capture register or the input buffer
  logic         s1_valid;
  logic [127:0] s1_data;
  logic         s1_advance;
  logic         buffer_empty;
  logic         wait_hold;

  crf_link_rx u_link_rx (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .cl_req_valid  (cl_req_valid),
    .cl_req_data   (cl_req_data),
    .cl_req_credit (cl_req_credit),
    .cfg_quiesce   (cfg_quiesce),
    .wait_hold     (wait_hold),
    .request_taken (s1_advance),
    .request_valid (s1_valid),
    .request_data  (s1_data),
    .buffer_empty  (buffer_empty),
    .evt_accept    (evt_accept)
  );

  // S1 moves on with a free entry unless S2 holds
  logic          entry_available;
  logic [IW-1:0] s1_entry;
  logic          s2_stall;

  assign s1_advance = s1_valid && entry_available && !s2_stall;

  // S2 stage registers
  logic          s2_valid;
  logic [IW-1:0] s2_entry;
  logic [2:0]    s2_group;
  logic          s2_atomic;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else if (!s2_stall) begin
      s2_valid <= s1_advance;
    end
  end

  logic s2_clock;

  crf_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_advance),
    .test_enable (scan_en),
    .gated_clk   (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_entry  <= s1_entry;
    s2_group  <= s1_data[71:69];
    s2_atomic <= s1_data[79];
  end

  // Response capture, R1 lookup and R2 registers
  logic          r1_valid;
  logic [IW-1:0] r1_entry;
  logic [63:0]   r1_data;
  logic [LW-1:0] r1_location;
  logic [2:0]    r1_group;
  logic [3:0]    r1_slot;

  logic          r2_valid;
  logic [IW-1:0] r2_entry;
  logic [63:0]   r2_data;
  logic [LW-1:0] r2_location;
  logic [2:0]    r2_group;
  logic [3:0]    r2_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      r1_valid <= tl_rsp_valid;
      r2_valid <= r1_valid;
    end
  end

  logic r1_clock;
  logic r2_clock;

  crf_clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (tl_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (r1_clock)
  );

  crf_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (r1_valid),
    .test_enable (scan_en),
    .gated_clk   (r2_clock)
  );

  always_ff @(posedge r1_clock) begin
    r1_entry <= IW'(tl_rsp_id);
    r1_data  <= tl_rsp_data;
  end

  always_ff @(posedge r2_clock) begin
    r2_entry    <= r1_entry;
    r2_data     <= r1_data;
    r2_location <= r1_location;
    r2_group    <= r1_group;
    r2_slot     <= r1_slot;
  end

  // Key-order table
  logic               s2_hit;
  logic               s2_wins;
  logic [ENTRIES-1:0] s2_tail_select;
  logic [LW-1:0]      s2_location;
  logic               r2_active;
  logic               r2_last;

  crf_order_table #(
    .ENTRIES (ENTRIES)
  ) u_order_table (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .s1_valid       (s1_valid),
    .s1_key         (s1_data[127:80]),
    .s1_advance     (s1_advance),
    .s2_valid       (s2_valid),
    .s2_entry       (s2_entry),
    .s2_stall       (s2_stall),
    .s2_hit         (s2_hit),
    .s2_wins        (s2_wins),
    .s2_tail_select (s2_tail_select),
    .s2_location    (s2_location),
    .r2_active      (r2_active),
    .r2_entry       (r2_entry),
    .r2_last        (r2_last),
    .r2_location    (r2_location)
  );

  // S2 outcome
  logic       s2_commit;
  logic       s2_released;
  logic       s2_slot_free;
  logic       s2_take;
  logic [3:0] s2_slot_number;
  logic [7:0] group_room;
  logic [7:0] wait_valid;
  logic       new_ready;
  logic       new_wait;

  assign s2_commit    = s2_valid && !s2_stall;
  assign s2_released  = !s2_hit || s2_wins;
  assign s2_slot_free = group_room[s2_group] && !wait_valid[s2_group];
  assign s2_take      = s2_commit && s2_slot_free;
  assign new_ready    = s2_take && s2_released;
  assign new_wait     = s2_commit && !s2_take;

  // Entry pool
  // The pool takes the slot decision without the stall, because S2 rewrites its own entry when it moves on
  logic          decide;
  logic [2:0]    decide_group;
  logic          grant;
  logic [2:0]    grant_group;
  logic [3:0]    grant_slot;
  logic [IW-1:0] grant_entry;
  logic          slotted_valid;
  logic [IW-1:0] slotted_entry;
  logic          slotted_push;
  logic          slotted_atomic;
  logic          release_push;
  logic [IW-1:0] release_entry;
  logic          release_atomic;
  logic          sent_valid;
  logic [IW-1:0] sent_entry;
  logic          all_free;

  crf_entry_pool #(
    .ENTRIES (ENTRIES)
  ) u_entry_pool (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .s1_advance      (s1_advance),
    .entry_available (entry_available),
    .s1_entry        (s1_entry),
    .s2_valid        (s2_valid),
    .s2_entry        (s2_entry),
    .s2_group        (s2_group),
    .s2_atomic       (s2_atomic),
    .s2_location     (s2_location),
    .s2_released     (s2_released),
    .s2_slot_free    (s2_slot_free),
    .s2_slot         (s2_slot_number),
    .s2_wins         (s2_wins),
    .s2_tail_select  (s2_tail_select),
    .grant           (grant),
    .grant_entry     (grant_entry),
    .grant_slot      (grant_slot),
    .slotted_valid   (slotted_valid),
    .slotted_entry   (slotted_entry),
    .slotted_push    (slotted_push),
    .slotted_atomic  (slotted_atomic),
    .sent_valid      (sent_valid),
    .sent_entry      (sent_entry),
    .r1_entry        (r1_entry),
    .r1_location     (r1_location),
    .r1_group        (r1_group),
    .r1_slot         (r1_slot),
    .r2_valid        (r2_valid),
    .r2_entry        (r2_entry),
    .r2_active       (r2_active),
    .r2_last         (r2_last),
    .release_push    (release_push),
    .release_entry   (release_entry),
    .release_atomic  (release_atomic),
    .all_free        (all_free)
  );

  // Ready queues and wait lists
  logic          first_valid;
  logic [IW-1:0] first_head;
  logic          first_fresh;
  logic          second_valid;
  logic [IW-1:0] second_head;
  logic          atomic_valid;
  logic [IW-1:0] atomic_head;
  logic          first_pop;
  logic          second_pop;
  logic          atomic_pop;

  crf_ready_queue #(
    .ENTRIES (ENTRIES),
    .GROUPS  (8)
  ) u_ready_queue (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .new_ready      (new_ready),
    .new_wait       (new_wait),
    .new_atomic     (s2_atomic),
    .new_group      (s2_group),
    .new_entry      (s2_entry),
    .release_push   (release_push),
    .release_atomic (release_atomic),
    .release_entry  (release_entry),
    .decide         (decide),
    .decide_group   (decide_group),
    .grant_pop      (grant),
    .grant_group    (grant_group),
    .grant_entry    (grant_entry),
    .slotted_valid  (slotted_valid),
    .slotted_entry  (slotted_entry),
    .slotted_push   (slotted_push),
    .slotted_atomic (slotted_atomic),
    .wait_valid     (wait_valid),
    .first_valid    (first_valid),
    .first_head     (first_head),
    .first_fresh    (first_fresh),
    .second_valid   (second_valid),
    .second_head    (second_head),
    .atomic_valid   (atomic_valid),
    .atomic_head    (atomic_head),
    .first_pop      (first_pop),
    .second_pop     (second_pop),
    .atomic_pop     (atomic_pop)
  );

  // Request store and top link
  crf_issue #(
    .ENTRIES (ENTRIES)
  ) u_issue (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .store_write      (s1_valid && entry_available),
    .store_row        (s1_entry),
    .store_data       (s1_data),
    .first_valid      (first_valid),
    .first_head       (first_head),
    .first_fresh      (first_fresh),
    .second_valid     (second_valid),
    .second_head      (second_head),
    .atomic_valid     (atomic_valid),
    .atomic_head      (atomic_head),
    .first_pop        (first_pop),
    .second_pop       (second_pop),
    .atomic_pop       (atomic_pop),
    .wait_hold        (wait_hold),
    .sent_valid       (sent_valid),
    .sent_entry       (sent_entry),
    .tl_req_valid     (tl_req_valid),
    .tl_req_id        (tl_req_id),
    .tl_req_data      (tl_req_data),
    .tl_req_credit    (tl_req_credit),
    .tl_atomic_credit (tl_atomic_credit)
  );

  // Reorder buffers
  logic rob_empty;

  crf_rob u_rob (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .take          (s2_take),
    .take_group    (s2_group),
    .take_slot     (s2_slot_number),
    .group_room    (group_room),
    .wait_valid    (wait_valid),
    .decide        (decide),
    .decide_group  (decide_group),
    .grant         (grant),
    .grant_group   (grant_group),
    .grant_slot    (grant_slot),
    .done_write    (r2_active),
    .done_group    (r2_group),
    .done_slot     (r2_slot),
    .done_data     (r2_data),
    .cl_rsp_valid  (cl_rsp_valid),
    .cl_rsp_group  (cl_rsp_group),
    .cl_rsp_data   (cl_rsp_data),
    .cl_rsp_credit (cl_rsp_credit),
    .evt_retire    (evt_retire),
    .empty         (rob_empty)
  );

  // Events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evt_park      <= 1'b0;
      evt_stall     <= 1'b0;
      evt_rsp_error <= 1'b0;
      evt_idle      <= 1'b1;
    end else begin
      evt_park      <= s2_commit && s2_hit && !s2_wins;
      evt_stall     <= s1_valid && !s1_advance;
      evt_rsp_error <= r2_valid && !r2_active;
      evt_idle      <= all_free && !s1_valid && buffer_empty && rob_empty;
    end
  end

endmodule
