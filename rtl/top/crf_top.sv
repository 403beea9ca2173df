// Fabric top level
module crf_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cl0_req_valid,
  input  logic [127:0] cl0_req_data,
  output logic         cl0_req_credit,
  output logic         cl0_rsp_valid,
  output logic [2:0]   cl0_rsp_group,
  output logic [63:0]  cl0_rsp_data,
  input  logic         cl0_rsp_credit,
  input  logic         cl1_req_valid,
  input  logic [127:0] cl1_req_data,
  output logic         cl1_req_credit,
  output logic         cl1_rsp_valid,
  output logic [2:0]   cl1_rsp_group,
  output logic [63:0]  cl1_rsp_data,
  input  logic         cl1_rsp_credit,
  input  logic         cl2_req_valid,
  input  logic [127:0] cl2_req_data,
  output logic         cl2_req_credit,
  output logic         cl2_rsp_valid,
  output logic [2:0]   cl2_rsp_group,
  output logic [63:0]  cl2_rsp_data,
  input  logic         cl2_rsp_credit,
  input  logic         cl3_req_valid,
  input  logic [127:0] cl3_req_data,
  output logic         cl3_req_credit,
  output logic         cl3_rsp_valid,
  output logic [2:0]   cl3_rsp_group,
  output logic [63:0]  cl3_rsp_data,
  input  logic         cl3_rsp_credit,
  output logic         cp0_req_valid,
  output logic [15:0]  cp0_req_tag,
  output logic [127:0] cp0_req_data,
  input  logic         cp0_req_credit,
  input  logic         cp0_rsp_valid,
  input  logic [15:0]  cp0_rsp_tag,
  input  logic [63:0]  cp0_rsp_data,
  output logic         cp0_rsp_credit,
  output logic         cp1_req_valid,
  output logic [15:0]  cp1_req_tag,
  output logic [127:0] cp1_req_data,
  input  logic         cp1_req_credit,
  input  logic         cp1_rsp_valid,
  input  logic [15:0]  cp1_rsp_tag,
  input  logic [63:0]  cp1_rsp_data,
  output logic         cp1_rsp_credit,
  output logic         cp2_req_valid,
  output logic [15:0]  cp2_req_tag,
  output logic [127:0] cp2_req_data,
  input  logic         cp2_req_credit,
  input  logic         cp2_rsp_valid,
  input  logic [15:0]  cp2_rsp_tag,
  input  logic [63:0]  cp2_rsp_data,
  output logic         cp2_rsp_credit,
  output logic         cp3_req_valid,
  output logic [15:0]  cp3_req_tag,
  output logic [127:0] cp3_req_data,
  input  logic         cp3_req_credit,
  input  logic         cp3_rsp_valid,
  input  logic [15:0]  cp3_rsp_tag,
  input  logic [63:0]  cp3_rsp_data,
  output logic         cp3_rsp_credit,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic [215:0] scan_in,
  output logic [215:0] scan_out
);

  // Reset pipeline
  logic link_enable;
  logic slice_rst_n;
  logic fabric_rst_n;

  crf_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .link_enable  (link_enable),
    .slice_rst_n  (slice_rst_n),
    .fabric_rst_n (fabric_rst_n)
  );

  // Slices
  logic [3:0]        tl_req_valid;
  logic [3:0][6:0]   tl_req_id;
  logic [3:0][127:0] tl_req_data;
  logic [3:0]        tl_req_credit;
  logic [3:0]        tl_atomic_credit;
  logic [3:0]        tl_rsp_valid;
  logic [3:0][6:0]   tl_rsp_id;
  logic [3:0][63:0]  tl_rsp_data;
  logic [3:0]        cluster_req_credit;
  logic [3:0]        cluster_rsp_valid;
  logic [3:0]        quiesce;
  logic [3:0]        slice_quiesce;
  logic [3:0]        credit_hold;
  logic [3:0]        evt_accept;
  logic [3:0]        evt_retire;
  logic [3:0]        evt_park;
  logic [3:0]        evt_stall;
  logic [3:0]        evt_rsp_error;
  logic [3:0]        evt_idle;

  crf_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .cl_req_valid     (cl0_req_valid),
    .cl_req_data      (cl0_req_data),
    .cl_req_credit    (cluster_req_credit[0]),
    .cl_rsp_valid     (cluster_rsp_valid[0]),
    .cl_rsp_group     (cl0_rsp_group),
    .cl_rsp_data      (cl0_rsp_data),
    .cl_rsp_credit    (cl0_rsp_credit),
    .tl_req_valid     (tl_req_valid[0]),
    .tl_req_id        (tl_req_id[0]),
    .tl_req_data      (tl_req_data[0]),
    .tl_req_credit    (tl_req_credit[0]),
    .tl_atomic_credit (tl_atomic_credit[0]),
    .tl_rsp_valid     (tl_rsp_valid[0]),
    .tl_rsp_id        (tl_rsp_id[0]),
    .tl_rsp_data      (tl_rsp_data[0]),
    .cfg_quiesce      (slice_quiesce[0]),
    .evt_accept       (evt_accept[0]),
    .evt_retire       (evt_retire[0]),
    .evt_park         (evt_park[0]),
    .evt_stall        (evt_stall[0]),
    .evt_rsp_error    (evt_rsp_error[0]),
    .evt_idle         (evt_idle[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[39:0]),
    .scan_out         (scan_out[39:0])
  );

  crf_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .cl_req_valid     (cl1_req_valid),
    .cl_req_data      (cl1_req_data),
    .cl_req_credit    (cluster_req_credit[1]),
    .cl_rsp_valid     (cluster_rsp_valid[1]),
    .cl_rsp_group     (cl1_rsp_group),
    .cl_rsp_data      (cl1_rsp_data),
    .cl_rsp_credit    (cl1_rsp_credit),
    .tl_req_valid     (tl_req_valid[1]),
    .tl_req_id        (tl_req_id[1]),
    .tl_req_data      (tl_req_data[1]),
    .tl_req_credit    (tl_req_credit[1]),
    .tl_atomic_credit (tl_atomic_credit[1]),
    .tl_rsp_valid     (tl_rsp_valid[1]),
    .tl_rsp_id        (tl_rsp_id[1]),
    .tl_rsp_data      (tl_rsp_data[1]),
    .cfg_quiesce      (slice_quiesce[1]),
    .evt_accept       (evt_accept[1]),
    .evt_retire       (evt_retire[1]),
    .evt_park         (evt_park[1]),
    .evt_stall        (evt_stall[1]),
    .evt_rsp_error    (evt_rsp_error[1]),
    .evt_idle         (evt_idle[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[79:40]),
    .scan_out         (scan_out[79:40])
  );

  crf_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .cl_req_valid     (cl2_req_valid),
    .cl_req_data      (cl2_req_data),
    .cl_req_credit    (cluster_req_credit[2]),
    .cl_rsp_valid     (cluster_rsp_valid[2]),
    .cl_rsp_group     (cl2_rsp_group),
    .cl_rsp_data      (cl2_rsp_data),
    .cl_rsp_credit    (cl2_rsp_credit),
    .tl_req_valid     (tl_req_valid[2]),
    .tl_req_id        (tl_req_id[2]),
    .tl_req_data      (tl_req_data[2]),
    .tl_req_credit    (tl_req_credit[2]),
    .tl_atomic_credit (tl_atomic_credit[2]),
    .tl_rsp_valid     (tl_rsp_valid[2]),
    .tl_rsp_id        (tl_rsp_id[2]),
    .tl_rsp_data      (tl_rsp_data[2]),
    .cfg_quiesce      (slice_quiesce[2]),
    .evt_accept       (evt_accept[2]),
    .evt_retire       (evt_retire[2]),
    .evt_park         (evt_park[2]),
    .evt_stall        (evt_stall[2]),
    .evt_rsp_error    (evt_rsp_error[2]),
    .evt_idle         (evt_idle[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[119:80]),
    .scan_out         (scan_out[119:80])
  );

  crf_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .cl_req_valid     (cl3_req_valid),
    .cl_req_data      (cl3_req_data),
    .cl_req_credit    (cluster_req_credit[3]),
    .cl_rsp_valid     (cluster_rsp_valid[3]),
    .cl_rsp_group     (cl3_rsp_group),
    .cl_rsp_data      (cl3_rsp_data),
    .cl_rsp_credit    (cl3_rsp_credit),
    .tl_req_valid     (tl_req_valid[3]),
    .tl_req_id        (tl_req_id[3]),
    .tl_req_data      (tl_req_data[3]),
    .tl_req_credit    (tl_req_credit[3]),
    .tl_atomic_credit (tl_atomic_credit[3]),
    .tl_rsp_valid     (tl_rsp_valid[3]),
    .tl_rsp_id        (tl_rsp_id[3]),
    .tl_rsp_data      (tl_rsp_data[3]),
    .cfg_quiesce      (slice_quiesce[3]),
    .evt_accept       (evt_accept[3]),
    .evt_retire       (evt_retire[3]),
    .evt_park         (evt_park[3]),
    .evt_stall        (evt_stall[3]),
    .evt_rsp_error    (evt_rsp_error[3]),
    .evt_idle         (evt_idle[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[159:120]),
    .scan_out         (scan_out[159:120])
  );

  // Hold the cluster links quiet from the first cycle of a reset. The slices see
  // the reset three cycles later, and the clusters are in reset already.
  assign cl0_req_credit = cluster_req_credit[0] & link_enable;
  assign cl1_req_credit = cluster_req_credit[1] & link_enable;
  assign cl2_req_credit = cluster_req_credit[2] & link_enable;
  assign cl3_req_credit = cluster_req_credit[3] & link_enable;
  assign cl0_rsp_valid = cluster_rsp_valid[0] & link_enable;
  assign cl1_rsp_valid = cluster_rsp_valid[1] & link_enable;
  assign cl2_rsp_valid = cluster_rsp_valid[2] & link_enable;
  assign cl3_rsp_valid = cluster_rsp_valid[3] & link_enable;

  // Stop a slice's request credits for the register bit or for the allocator's hold
  assign slice_quiesce = quiesce | credit_hold;

  // Tie the top's own chains until they are stitched
  assign scan_out[215:160] = '0;

  // Request input stages
  logic [31:0]       port_map;
  logic [3:0]        prompt_due;
  logic [3:0]        fresh_arrival;
  logic [3:0][3:0]   fresh_next;
  logic [3:0][3:0]   waiting_next;
  logic [3:0]        atomic_pending_next;
  logic [3:0][3:0]   grant_port;
  logic [3:0]        grant_fresh;
  logic [3:0]        grant_atomic;
  logic [3:0][15:0]  source_tag;
  logic [3:0][1:0]   source_port;
  logic [3:0][127:0] source_data;

  crf_xbar_in #(
    .SLICE (2'd0)
  ) u_xbar_in0 (
    .clk                 (clk),
    .rst_n               (fabric_rst_n),
    .scan_en             (scan_en),
    .tl_req_valid        (tl_req_valid[0]),
    .tl_req_id           (tl_req_id[0]),
    .tl_req_data         (tl_req_data[0]),
    .tl_req_credit       (tl_req_credit[0]),
    .tl_atomic_credit    (tl_atomic_credit[0]),
    .cl_req_valid        (cl0_req_valid),
    .cl_req_atomic       (cl0_req_data[79]),
    .credit_hold         (credit_hold[0]),
    .port_map            (port_map),
    .prompt_due          (prompt_due[0]),
    .fresh_arrival       (fresh_arrival[0]),
    .fresh_next         (fresh_next[0]),
    .waiting_next        (waiting_next[0]),
    .atomic_pending_next (atomic_pending_next[0]),
    .grant_port          (grant_port[0]),
    .grant_fresh        (grant_fresh[0]),
    .grant_atomic        (grant_atomic[0]),
    .out_tag             (source_tag[0]),
    .out_port            (source_port[0]),
    .out_data            (source_data[0])
  );

  crf_xbar_in #(
    .SLICE (2'd1)
  ) u_xbar_in1 (
    .clk                 (clk),
    .rst_n               (fabric_rst_n),
    .scan_en             (scan_en),
    .tl_req_valid        (tl_req_valid[1]),
    .tl_req_id           (tl_req_id[1]),
    .tl_req_data         (tl_req_data[1]),
    .tl_req_credit       (tl_req_credit[1]),
    .tl_atomic_credit    (tl_atomic_credit[1]),
    .cl_req_valid        (cl1_req_valid),
    .cl_req_atomic       (cl1_req_data[79]),
    .credit_hold         (credit_hold[1]),
    .port_map            (port_map),
    .prompt_due          (prompt_due[1]),
    .fresh_arrival       (fresh_arrival[1]),
    .fresh_next         (fresh_next[1]),
    .waiting_next        (waiting_next[1]),
    .atomic_pending_next (atomic_pending_next[1]),
    .grant_port          (grant_port[1]),
    .grant_fresh        (grant_fresh[1]),
    .grant_atomic        (grant_atomic[1]),
    .out_tag             (source_tag[1]),
    .out_port            (source_port[1]),
    .out_data            (source_data[1])
  );

  crf_xbar_in #(
    .SLICE (2'd2)
  ) u_xbar_in2 (
    .clk                 (clk),
    .rst_n               (fabric_rst_n),
    .scan_en             (scan_en),
    .tl_req_valid        (tl_req_valid[2]),
    .tl_req_id           (tl_req_id[2]),
    .tl_req_data         (tl_req_data[2]),
    .tl_req_credit       (tl_req_credit[2]),
    .tl_atomic_credit    (tl_atomic_credit[2]),
    .cl_req_valid        (cl2_req_valid),
    .cl_req_atomic       (cl2_req_data[79]),
    .credit_hold         (credit_hold[2]),
    .port_map            (port_map),
    .prompt_due          (prompt_due[2]),
    .fresh_arrival       (fresh_arrival[2]),
    .fresh_next         (fresh_next[2]),
    .waiting_next        (waiting_next[2]),
    .atomic_pending_next (atomic_pending_next[2]),
    .grant_port          (grant_port[2]),
    .grant_fresh        (grant_fresh[2]),
    .grant_atomic        (grant_atomic[2]),
    .out_tag             (source_tag[2]),
    .out_port            (source_port[2]),
    .out_data            (source_data[2])
  );

  crf_xbar_in #(
    .SLICE (2'd3)
  ) u_xbar_in3 (
    .clk                 (clk),
    .rst_n               (fabric_rst_n),
    .scan_en             (scan_en),
    .tl_req_valid        (tl_req_valid[3]),
    .tl_req_id           (tl_req_id[3]),
    .tl_req_data         (tl_req_data[3]),
    .tl_req_credit       (tl_req_credit[3]),
    .tl_atomic_credit    (tl_atomic_credit[3]),
    .cl_req_valid        (cl3_req_valid),
    .cl_req_atomic       (cl3_req_data[79]),
    .credit_hold         (credit_hold[3]),
    .port_map            (port_map),
    .prompt_due          (prompt_due[3]),
    .fresh_arrival       (fresh_arrival[3]),
    .fresh_next         (fresh_next[3]),
    .waiting_next        (waiting_next[3]),
    .atomic_pending_next (atomic_pending_next[3]),
    .grant_port          (grant_port[3]),
    .grant_fresh        (grant_fresh[3]),
    .grant_atomic        (grant_atomic[3]),
    .out_tag             (source_tag[3]),
    .out_port            (source_port[3]),
    .out_data            (source_data[3])
  );

  // Request allocator
  logic              take_valid;
  logic [1:0]        take_slice;
  logic [6:0]        take_entry;
  logic [1:0]        take_port;
  logic [127:0]      take_data;
  logic              take_ready;
  logic [3:0]        share_one;
  logic [3:0]        share_many;
  logic              issue_valid;
  logic [1:0]        issue_port;
  logic [15:0]       issue_tag;
  logic [127:0]      issue_data;
  logic              issue_grant;
  logic [3:0]        port_ready;
  logic [3:0]        port_credit;
  logic [3:0][4:0]   port_select;

  crf_xbar_alloc u_xbar_alloc (
    .clk                 (clk),
    .rst_n               (fabric_rst_n),
    .prompt_due          (prompt_due),
    .fresh_arrival       (fresh_arrival),
    .fresh_next         (fresh_next),
    .waiting_next        (waiting_next),
    .atomic_pending_next (atomic_pending_next),
    .grant_port          (grant_port),
    .grant_fresh        (grant_fresh),
    .grant_atomic        (grant_atomic),
    .credit_hold         (credit_hold),
    .source_tag          (source_tag),
    .source_port         (source_port),
    .source_data         (source_data),
    .take_ready          (take_ready),
    .share_one           (share_one),
    .share_many          (share_many),
    .take_valid          (take_valid),
    .take_slice          (take_slice),
    .take_entry          (take_entry),
    .take_port           (take_port),
    .take_data           (take_data),
    .issue_valid         (issue_valid),
    .issue_port          (issue_port),
    .issue_grant         (issue_grant),
    .port_ready          (port_ready),
    .port_credit         (port_credit),
    .port_select         (port_select)
  );

  // Request port stages
  logic [4:0][15:0]  request_tag;
  logic [4:0][127:0] request_data;
  logic [3:0]        issue_event;

  assign request_tag = {issue_tag, source_tag};
  assign request_data = {issue_data, source_data};

  crf_xbar_out u_xbar_out0 (
    .clk           (clk),
    .rst_n         (fabric_rst_n),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .select        (port_select[0]),
    .source_tag    (request_tag),
    .source_data   (request_data),
    .cp_req_valid  (cp0_req_valid),
    .cp_req_tag    (cp0_req_tag),
    .cp_req_data   (cp0_req_data),
    .cp_req_credit (cp0_req_credit),
    .credit_return (port_credit[0])
  );

  crf_xbar_out u_xbar_out1 (
    .clk           (clk),
    .rst_n         (fabric_rst_n),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .select        (port_select[1]),
    .source_tag    (request_tag),
    .source_data   (request_data),
    .cp_req_valid  (cp1_req_valid),
    .cp_req_tag    (cp1_req_tag),
    .cp_req_data   (cp1_req_data),
    .cp_req_credit (cp1_req_credit),
    .credit_return (port_credit[1])
  );

  crf_xbar_out u_xbar_out2 (
    .clk           (clk),
    .rst_n         (fabric_rst_n),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .select        (port_select[2]),
    .source_tag    (request_tag),
    .source_data   (request_data),
    .cp_req_valid  (cp2_req_valid),
    .cp_req_tag    (cp2_req_tag),
    .cp_req_data   (cp2_req_data),
    .cp_req_credit (cp2_req_credit),
    .credit_return (port_credit[2])
  );

  crf_xbar_out u_xbar_out3 (
    .clk           (clk),
    .rst_n         (fabric_rst_n),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .select        (port_select[3]),
    .source_tag    (request_tag),
    .source_data   (request_data),
    .cp_req_valid  (cp3_req_valid),
    .cp_req_tag    (cp3_req_tag),
    .cp_req_data   (cp3_req_data),
    .cp_req_credit (cp3_req_credit),
    .credit_return (port_credit[3])
  );

  assign issue_event = {cp3_req_valid, cp2_req_valid, cp1_req_valid, cp0_req_valid};

  // Atomic address-order unit
  logic              release_valid;
  logic [5:0]        release_index;
  logic              release_ready;
  logic              atomic_idle;
  logic              atomic_take;
  logic              atomic_wait;
  logic              atomic_error;

  crf_atomic u_atomic (
    .clk           (clk),
    .rst_n         (fabric_rst_n),
    .scan_en       (scan_en),
    .take_valid    (take_valid),
    .take_slice    (take_slice),
    .take_entry    (take_entry),
    .take_port     (take_port),
    .take_data     (take_data),
    .take_ready    (take_ready),
    .share_one     (share_one),
    .share_many    (share_many),
    .issue_valid   (issue_valid),
    .issue_port    (issue_port),
    .issue_tag     (issue_tag),
    .issue_data    (issue_data),
    .issue_grant   (issue_grant),
    .port_ready    (port_ready),
    .release_valid (release_valid),
    .release_index (release_index),
    .release_ready (release_ready),
    .idle          (atomic_idle),
    .evt_take      (atomic_take),
    .evt_wait      (atomic_wait),
    .evt_error     (atomic_error)
  );

  // Response port stages
  logic [3:0][3:0]   slice_pending;
  logic [3:0][3:0]   grant_slice;
  logic [3:0][6:0]   response_id;
  logic [3:0][63:0]  response_data;
  logic [3:0]        port_release_valid;
  logic [3:0][5:0]   port_release_index;
  logic [3:0]        release_accept;

  crf_rsp_in u_rsp_in0 (
    .clk            (clk),
    .rst_n          (fabric_rst_n),
    .port_rst_n     (rst_n),
    .scan_en        (scan_en),
    .cp_rsp_valid   (cp0_rsp_valid),
    .cp_rsp_tag     (cp0_rsp_tag),
    .cp_rsp_data    (cp0_rsp_data),
    .cp_rsp_credit  (cp0_rsp_credit),
    .slice_pending  (slice_pending[0]),
    .grant_slice    (grant_slice[0]),
    .out_id         (response_id[0]),
    .out_data       (response_data[0]),
    .release_valid  (port_release_valid[0]),
    .release_index  (port_release_index[0]),
    .release_accept (release_accept[0])
  );

  crf_rsp_in u_rsp_in1 (
    .clk            (clk),
    .rst_n          (fabric_rst_n),
    .port_rst_n     (rst_n),
    .scan_en        (scan_en),
    .cp_rsp_valid   (cp1_rsp_valid),
    .cp_rsp_tag     (cp1_rsp_tag),
    .cp_rsp_data    (cp1_rsp_data),
    .cp_rsp_credit  (cp1_rsp_credit),
    .slice_pending  (slice_pending[1]),
    .grant_slice    (grant_slice[1]),
    .out_id         (response_id[1]),
    .out_data       (response_data[1]),
    .release_valid  (port_release_valid[1]),
    .release_index  (port_release_index[1]),
    .release_accept (release_accept[1])
  );

  crf_rsp_in u_rsp_in2 (
    .clk            (clk),
    .rst_n          (fabric_rst_n),
    .port_rst_n     (rst_n),
    .scan_en        (scan_en),
    .cp_rsp_valid   (cp2_rsp_valid),
    .cp_rsp_tag     (cp2_rsp_tag),
    .cp_rsp_data    (cp2_rsp_data),
    .cp_rsp_credit  (cp2_rsp_credit),
    .slice_pending  (slice_pending[2]),
    .grant_slice    (grant_slice[2]),
    .out_id         (response_id[2]),
    .out_data       (response_data[2]),
    .release_valid  (port_release_valid[2]),
    .release_index  (port_release_index[2]),
    .release_accept (release_accept[2])
  );

  crf_rsp_in u_rsp_in3 (
    .clk            (clk),
    .rst_n          (fabric_rst_n),
    .port_rst_n     (rst_n),
    .scan_en        (scan_en),
    .cp_rsp_valid   (cp3_rsp_valid),
    .cp_rsp_tag     (cp3_rsp_tag),
    .cp_rsp_data    (cp3_rsp_data),
    .cp_rsp_credit  (cp3_rsp_credit),
    .slice_pending  (slice_pending[3]),
    .grant_slice    (grant_slice[3]),
    .out_id         (response_id[3]),
    .out_data       (response_data[3]),
    .release_valid  (port_release_valid[3]),
    .release_index  (port_release_index[3]),
    .release_accept (release_accept[3])
  );

  // Response allocator
  crf_rsp_alloc u_rsp_alloc (
    .clk                (clk),
    .rst_n              (fabric_rst_n),
    .scan_en            (scan_en),
    .slice_pending      (slice_pending),
    .grant_slice        (grant_slice),
    .port_id            (response_id),
    .port_data          (response_data),
    .tl_rsp_valid       (tl_rsp_valid),
    .tl_rsp_id          (tl_rsp_id),
    .tl_rsp_data        (tl_rsp_data),
    .port_release_valid (port_release_valid),
    .port_release_index (port_release_index),
    .release_accept     (release_accept),
    .release_valid      (release_valid),
    .release_index      (release_index),
    .release_ready      (release_ready)
  );

  // Register slave, reset straight from the port
  crf_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fabric_rst_n    (fabric_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .slice_accept    (evt_accept),
    .slice_retire    (evt_retire),
    .slice_park      (evt_park),
    .slice_stall     (evt_stall),
    .slice_rsp_error (evt_rsp_error),
    .slice_idle      (evt_idle),
    .port_issue      (issue_event),
    .atomic_take     (atomic_take),
    .atomic_wait     (atomic_wait),
    .atomic_error    (atomic_error),
    .atomic_idle     (atomic_idle),
    .quiesce         (quiesce),
    .port_map        (port_map)
  );

endmodule
