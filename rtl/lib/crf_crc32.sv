// CRC-32 of a byte string
module crf_crc32 #(
  parameter int DATA_BITS = 48
) (
  input  logic [DATA_BITS-1:0] data,
  output logic [31:0]          crc
);

  localparam logic [31:0] POLYNOMIAL_REFLECTED = 32'hEDB88320;

  // Run the bitwise algorithm on constants, least significant data bit first
  function automatic logic [31:0] shift_in(logic [31:0] state, logic [DATA_BITS-1:0] bits);
    for (int i = 0; i < DATA_BITS; i++) begin
      if (state[0] ^ bits[i]) begin
        state = (state >> 1) ^ POLYNOMIAL_REFLECTED;
      end else begin
        state = state >> 1;
      end
    end
    return state;
  endfunction

  // Find the data bits that feed each CRC bit
  function automatic logic [32*DATA_BITS-1:0] crc_masks();
    logic [31:0] column;
    crc_masks = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      column = shift_in(32'h0, DATA_BITS'(1) << i);
      for (int j = 0; j < 32; j++) begin
        crc_masks[j*DATA_BITS+i] = column[j];
      end
    end
  endfunction

  localparam logic [32*DATA_BITS-1:0] MASKS  = crc_masks();
  localparam logic [31:0]             OFFSET = ~shift_in(32'hFFFFFFFF, '0);

  // Each CRC bit is the parity of its data bits, which maps to a balanced XOR tree
  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign crc[j] = ^(data & MASKS[j*DATA_BITS +: DATA_BITS]) ^ OFFSET[j];
  end

endmodule
