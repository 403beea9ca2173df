// Register slave
module crf_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fabric_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic [3:0]  slice_accept,
  input  logic [3:0]  slice_retire,
  input  logic [3:0]  slice_park,
  input  logic [3:0]  slice_stall,
  input  logic [3:0]  slice_rsp_error,
  input  logic [3:0]  slice_idle,
  input  logic [3:0]  port_issue,
  input  logic        atomic_take,
  input  logic        atomic_wait,
  input  logic        atomic_error,
  input  logic        atomic_idle,
  output logic [3:0]  quiesce,
  output logic [31:0] port_map
);

  localparam logic [31:0] ID_VALUE = 32'h4352_4601;
  localparam logic [31:0] PORT_MAP_RESET = 32'hE4E4_E4E4;

  // Word addresses
  localparam logic [4:0] ID_WORD = 5'd0;
  localparam logic [4:0] CONTROL_WORD = 5'd1;
  localparam logic [4:0] STATUS_WORD = 5'd2;
  localparam logic [4:0] ERROR_WORD = 5'd3;
  localparam logic [4:0] PORT_MAP_WORD = 5'd4;
  localparam logic [4:0] FIRST_COUNT_WORD = 5'd8;
  localparam int COUNTERS = 22;

  // Address phase decode
  logic [9:0] word;
  logic       mapped;
  logic       transfer;
  logic       bad;

  assign word = ahb_haddr[11:2];
  assign mapped = (word[9:5] == '0)
                  && (word[4:0] <= PORT_MAP_WORD
                      || (word[4:0] >= FIRST_COUNT_WORD && word[4:0] < FIRST_COUNT_WORD + 5'(COUNTERS)));
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign bad = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0) || !mapped;

  // Data phase state
  logic       write_pending;
  logic [4:0] write_word;
  logic       error_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      error_first <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (error_first) begin
      write_pending <= 1'b0;
      error_first <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b1;
    end else begin
      write_pending <= transfer & ~bad & ahb_hwrite;
      error_first <= transfer & bad;
      ahb_hreadyout <= ~(transfer & bad);
      ahb_hresp <= transfer & bad;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      write_word <= word[4:0];
    end
  end

  // Write strobes of the data phase
  logic                control_write;
  logic                error_write;
  logic                port_map_write;
  logic [COUNTERS-1:0] count_write;

  assign control_write = write_pending && write_word == CONTROL_WORD;
  assign error_write = write_pending && write_word == ERROR_WORD;
  assign port_map_write = write_pending && write_word == PORT_MAP_WORD;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_count_write
    assign count_write[k] = write_pending && write_word == FIRST_COUNT_WORD + 5'(k);
  end

  // Capture events near the slave, and none while the reset pipeline holds the
  // fabric. The fabric enters and leaves reset three edges after the slave, so
  // until fabric_rst_n falls its events come from its state before the reset.
  logic [COUNTERS-1:0] count_event;
  logic [4:0]          error_event;
  logic [4:0]          idle;

  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_rst_n) begin
      count_event <= '0;
      error_event <= '0;
    end else begin
      count_event <= {atomic_wait, atomic_take, port_issue, slice_stall, slice_park, slice_retire, slice_accept};
      error_event <= {atomic_error, slice_rsp_error};
    end
  end

  // Report the fabric idle while its reset pipeline still holds it
  assign idle = {atomic_idle, slice_idle} | {5{~fabric_rst_n}};

  // Next register values
  logic [3:0]                control_next;
  logic [4:0]                error_kept;
  logic [4:0]                error_next;
  logic [31:0]               port_map_next;
  logic [3:0]                control;
  logic [4:0]                status;
  logic [4:0]                error;
  logic [COUNTERS-1:0][31:0] count;

  assign control_next = control_write ? ahb_hwdata[3:0] : control;
  assign error_kept = error & ~(error_write ? ahb_hwdata[4:0] : 5'd0);
  assign error_next = error_kept | error_event;
  assign port_map_next = port_map_write ? ahb_hwdata : port_map;

  // Control, status, error and port map registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= '0;
      status <= 5'h1F;
      error <= '0;
      port_map <= PORT_MAP_RESET;
    end else begin
      control <= control_next;
      status <= idle;
      error <= error_next;
      port_map <= port_map_next;
    end
  end

  assign quiesce = control;

  // Event counters, each behind its own clock gate, so a counter only sees cycles
  // with an event, a clearing write or reset. The gate opens during reset too, or
  // the synchronous reset would never reach the counter.
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        count_clock;
    logic [31:0] value;
    logic [31:0] incremented;

    crf_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_event[k] | count_write[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clock)
    );

    // Flip each bit whose lower bits are all ones, as a flat carry
    always_comb begin
      for (int i = 0; i < 32; i++) begin
        incremented[i] = value[i] ^ (&(value | ~((32'd1 << i) - 32'd1)));
      end
    end

    always_ff @(posedge count_clock) begin
      if (!rst_n) begin
        value <= '0;
      end else if (count_write[k]) begin
        value <= '0;
      end else begin
        value <= incremented;
      end
    end

    assign count[k] = value;
  end

  // Read data, as the write of the transfer before leaves the register. An event
  // in the last cycle of the address phase shows in the next read.
  // Index the words rather than test them in turn, because the tests in turn gave
  // a chain of 18 cells from the address inputs that missed setup at SS (r28).
  logic [31:0][31:0] readable;
  logic [31:0]       read_value;

  always_comb begin
    readable = '0;
    readable[ID_WORD] = ID_VALUE;
    readable[CONTROL_WORD] = {28'd0, control_next};
    readable[STATUS_WORD] = {27'd0, status};
    readable[ERROR_WORD] = {27'd0, error_kept};
    readable[PORT_MAP_WORD] = port_map_next;
    for (int k = 0; k < COUNTERS; k++) begin
      readable[FIRST_COUNT_WORD + 5'(k)] = count_write[k] ? '0 : count[k];
    end
  end

  assign read_value = readable[word[4:0]];

  // Load read data in every cycle, so the bus never sees an unknown value
  always_ff @(posedge clk) begin
    if (transfer && !bad && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= '0;
    end
  end

endmodule
