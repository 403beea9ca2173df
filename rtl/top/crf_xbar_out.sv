// Crossbar request port stage
module crf_xbar_out (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,
  input  logic [4:0]        select,
  input  logic [4:0][15:0]  source_tag,
  input  logic [4:0][127:0] source_data,
  output logic              cp_req_valid,
  output logic [15:0]       cp_req_tag,
  output logic [127:0]      cp_req_data,
  input  logic              cp_req_credit,
  output logic              credit_return
);

  // Select the granted source
  logic [15:0]  tag;
  logic [127:0] data;
  logic         send;

  always_comb begin
    tag = '0;
    data = '0;
    for (int s = 0; s < 5; s++) begin
      tag = tag | ({16{select[s]}} & source_tag[s]);
      data = data | ({128{select[s]}} & source_data[s]);
    end
  end

  assign send = |select;

  // Output register at the pins
  logic request_clock;

  crf_clock_gate u_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    cp_req_tag <= tag;
    cp_req_data <= data;
  end

  // Clear the valid from the port's own reset too, because the pipelined reset
  // reaches this logic three cycles after the neighbours are already in reset
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      cp_req_valid <= 1'b0;
    end else begin
      cp_req_valid <= send;
    end
  end

  // Capture the coprocessor credit at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= cp_req_credit;
    end
  end

endmodule
