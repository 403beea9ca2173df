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

  // Primary grant, one arbiter per slice over every port that holds a
  // response for it, indexed [slice][port]
  logic [3:0][3:0] slice_request;
  logic [3:0][3:0] primary_grant;
  logic [3:0][3:0] primary_match;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar p = 0; p < 4; p++) begin : g_port
      assign slice_request[s][p] = slice_pending[p][s];
    end

    // Move a slice's priority only when its grant was accepted, which keeps the
    // slices' priorities apart under steady load
    crf_arbiter #(
      .WIDTH (4)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (slice_request[s]),
      .advance (|primary_match[s]),
      .grant   (primary_grant[s])
    );
  end

  // Primary accept, one arbiter per port over the slices that granted it
  logic [3:0][3:0] primary_offer;
  logic [3:0][3:0] primary_accept;

  for (genvar p = 0; p < 4; p++) begin : g_port
    for (genvar s = 0; s < 4; s++) begin : g_slice
      assign primary_offer[p][s] = primary_grant[s][p];
      assign primary_match[s][p] = primary_accept[p][s];
    end

    crf_arbiter #(
      .WIDTH (4)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (primary_offer[p]),
      .advance (|primary_offer[p]),
      .grant   (primary_accept[p])
    );
  end

  // Match the ports and slices that the primary phase left open, lowest index
  // first. One phase alone leaves about a quarter of the slices idle when every
  // port holds responses for several slices, and the buffers then fill. This
  // phase moves no priority, so the primary phase alone keeps the match fair.
  logic [3:0]      port_open;
  logic [3:0]      slice_open;
  logic [3:0][3:0] secondary_grant;
  logic [3:0][3:0] secondary_accept;
  logic [3:0][3:0] match;

  for (genvar i = 0; i < 4; i++) begin : g_open
    assign port_open[i] = ~|primary_accept[i];
    assign slice_open[i] = ~|primary_match[i];
  end

  always_comb begin
    secondary_grant = '0;
    for (int s = 0; s < 4; s++) begin
      for (int p = 3; p >= 0; p--) begin
        if (slice_open[s] && port_open[p] && slice_request[s][p]) begin
          secondary_grant[s] = 4'b1 << p;
        end
      end
    end
  end

  always_comb begin
    secondary_accept = '0;
    for (int p = 0; p < 4; p++) begin
      for (int s = 3; s >= 0; s--) begin
        if (secondary_grant[s][p]) begin
          secondary_accept[p] = 4'b1 << s;
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_match
    assign grant_slice[p] = primary_accept[p] | secondary_accept[p];

    for (genvar s = 0; s < 4; s++) begin : g_slice
      assign match[s][p] = grant_slice[p][s];
    end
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
