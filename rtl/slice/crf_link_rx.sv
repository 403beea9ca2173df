// Cluster request receiver
module crf_link_rx #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         cl_req_valid,
  input  logic [127:0] cl_req_data,
  output logic         cl_req_credit,
  input  logic         cfg_quiesce,
  input  logic         wait_hold,
  input  logic         request_taken,
  output logic         request_valid,
  output logic [127:0] request_data,
  output logic         buffer_empty,
  output logic         evt_accept
);

  localparam int PW = $clog2(DEPTH);

  logic [DEPTH-1:0][127:0] buffer_data;
  logic [127:0]            buffer_head;
  logic [PW-1:0]           read_pointer;
  logic [PW-1:0]           write_pointer;
  logic [PW:0]             buffer_count;
  logic [3:0]              credits_owed;

  logic from_buffer;
  logic stage_load;
  logic stage_capture;
  logic buffer_push;
  logic buffer_pop;
  logic credit_return;

  // Steer the request
  assign from_buffer   = buffer_count != '0;
  assign stage_load    = !request_valid || request_taken;
  assign stage_capture = stage_load && (from_buffer || cl_req_valid);
  assign buffer_push   = cl_req_valid && !(stage_load && !from_buffer);
  assign buffer_pop    = stage_load && from_buffer;
  assign buffer_empty  = !from_buffer;

  // Read the oldest buffer entry
  crf_select #(
    .COUNT (DEPTH),
    .WIDTH (128)
  ) u_buffer_head (
    .index    (read_pointer),
    .data     (buffer_data),
    .selected (buffer_head)
  );

  // Capture register at the pins
  logic stage_clock;

  crf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_capture),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    request_data <= from_buffer ? buffer_head : cl_req_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else if (stage_load) begin
      request_valid <= from_buffer || cl_req_valid;
    end
  end

  // Input buffer entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_buffer
    logic         entry_clock;
    logic [127:0] entry_data;

    crf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (buffer_push && write_pointer == PW'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= cl_req_data;
    end

    assign buffer_data[i] = entry_data;
  end

  // Buffer pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      buffer_count  <= '0;
    end else begin
      if (buffer_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (buffer_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      buffer_count <= buffer_count + (PW+1)'(buffer_push) - (PW+1)'(buffer_pop);
    end
  end

  // Return one credit per request that leaves the buffer or bypasses it
  // A head that new requests have passed for too long holds the credits back as the quiesce bit does.
  assign credit_return = credits_owed != '0 && !(cfg_quiesce || wait_hold);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_owed  <= 4'(DEPTH);
      cl_req_credit <= 1'b0;
      evt_accept    <= 1'b0;
    end else begin
      credits_owed  <= credits_owed + 4'(stage_capture) - 4'(credit_return);
      cl_req_credit <= credit_return;
      evt_accept    <= cl_req_valid;
    end
  end

endmodule
