// Crossbar response allocator
module crf_rsp_alloc (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][3:0]  slice_pending,
  output logic [3:0][3:0]  grant_slice,
  input  logic [3:0][6:0]  port_id,
  input  logic [3:0][63:0] port_data,
  output logic [3:0]       tl_rsp_valid,
  output logic [3:0][6:0]  tl_rsp_id,
  output logic [3:0][63:0] tl_rsp_data,
  input  logic [3:0]       port_release_valid,
  input  logic [3:0][5:0]  port_release_index,
  output logic [3:0]       release_accept,
  output logic             release_valid,
  output logic [5:0]       release_index,
  input  logic             release_ready
);

  // Choice phase, one arbiter per port over the slices it holds responses for
  logic [3:0][3:0] port_choice;
  logic [3:0]      port_granted;
  logic [3:0][3:0] match;

  for (genvar p = 0; p < 4; p++) begin : g_port
    for (genvar s = 0; s < 4; s++) begin : g_slice
      assign grant_slice[p][s] = match[s][p];
    end

    assign port_granted[p] = |grant_slice[p];

    // Move a port's priority only when its choice was granted
    crf_arbiter #(
      .WIDTH (4)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (slice_pending[p]),
      .advance (port_granted[p]),
      .grant   (port_choice[p])
    );
  end

  // Grant phase, one arbiter per slice over the ports that chose it, indexed [slice][port]
  logic [3:0][3:0] slice_request;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar p = 0; p < 4; p++) begin : g_port
      assign slice_request[s][p] = port_choice[p][s];
    end

    crf_arbiter #(
      .WIDTH (4)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (slice_request[s]),
      .advance (|slice_request[s]),
      .grant   (match[s])
    );
  end

  // Output registers toward the slices
  for (genvar s = 0; s < 4; s++) begin : g_output
    logic        send;
    logic [6:0]  id;
    logic [63:0] data;
    logic        response_clock;
    logic [6:0]  id_out;
    logic [63:0] data_out;
    logic        valid_out;

    always_comb begin
      id = '0;
      data = '0;
      for (int p = 0; p < 4; p++) begin
        id = id | ({7{match[s][p]}} & port_id[p]);
        data = data | ({64{match[s][p]}} & port_data[p]);
      end
    end

    assign send = |match[s];

    crf_clock_gate u_gate (
      .clk         (clk),
      .enable      (send),
      .test_enable (scan_en),
      .gated_clk   (response_clock)
    );

    always_ff @(posedge response_clock) begin
      id_out <= id;
      data_out <= data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_out <= 1'b0;
      end else begin
        valid_out <= send;
      end
    end

    assign tl_rsp_valid[s] = valid_out;
    assign tl_rsp_id[s] = id_out;
    assign tl_rsp_data[s] = data_out;
  end

  // Pass at most one atomic release per cycle
  logic [3:0] release_grant;

  crf_arbiter #(
    .WIDTH (4)
  ) u_release_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (port_release_valid),
    .advance (release_valid & release_ready),
    .grant   (release_grant)
  );

  assign release_valid = |port_release_valid;
  assign release_accept = release_ready ? release_grant : '0;

  always_comb begin
    release_index = '0;
    for (int p = 0; p < 4; p++) begin
      release_index = release_index | ({6{release_grant[p]}} & port_release_index[p]);
    end
  end

endmodule
