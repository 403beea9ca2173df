// Atomic store and issue
module crf_atomic_issue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            store_write,
  input  logic [5:0]      store_index,
  input  logic [6:0]      store_entry,
  input  logic [127:0]    store_data,
  input  logic [7:0]      queue_valid,
  input  logic [7:0]      queue_single,
  input  logic [7:0][5:0] queue_head,
  output logic            pop,
  output logic [2:0]      pop_queue,
  input  logic [3:0]      port_ready,
  output logic            issue_valid,
  output logic [1:0]      issue_port,
  output logic [15:0]     issue_tag,
  output logic [127:0]    issue_data,
  input  logic            issue_grant,
  output logic            granted,
  output logic [5:0]      granted_index
);

  logic [63:0][6:0] entry;
  logic [7:0]       queue_open;
  logic [3:0]       port_waiting;
  logic [3:0]       port_preferred;
  logic [3:0]       port_candidate;
  logic [1:0]       last_port;
  logic [3:0]       prefer_released;
  logic             select_valid;
  logic [1:0]       select_port;
  logic             select_released;
  logic             pick_valid;
  logic [2:0]       pick_queue;
  logic             pick_load;
  logic [5:0]       select_index;
  logic             issue_load;
  logic             stage_valid;
  logic             stage_clock;
  logic             issue_clock;
  logic [5:0]       stage_index;
  logic [1:0]       stage_port;
  logic [63:0]      data_low;
  logic [63:0]      data_high;

  // Keep the slice entry of every index
  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic       entry_clock;
    logic [6:0] entry_row;

    crf_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_write && store_index == 6'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_row <= store_entry;
    end

    assign entry[i] = entry_row;
  end

  // Leave out a picked queue that its pop may empty
  always_comb begin
    queue_open = queue_valid;
    if (pick_valid && queue_single[pick_queue]) begin
      queue_open[pick_queue] = 1'b0;
    end
  end

  // Prefer ports with a credit
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_waiting[p] = queue_open[p] || queue_open[p + 4];
    end
    port_preferred = port_waiting & port_ready;
    port_candidate = (port_preferred != '0) ? port_preferred : port_waiting;
  end

  // Pick the next port after the last one served
  always_comb begin
    select_valid = port_candidate != '0;
    select_port  = last_port;
    for (int k = 4; k >= 1; k--) begin
      if (port_candidate[2'(last_port + 2'(k))]) begin
        select_port = 2'(last_port + 2'(k));
      end
    end
  end

  // Alternate between new and released atomics of the port
  always_comb begin
    if (queue_open[{1'b0, select_port}] && queue_open[{1'b1, select_port}]) begin
      select_released = prefer_released[select_port];
    end else begin
      select_released = !queue_open[{1'b0, select_port}];
    end
  end

  // Register the pick, so that the pop in the next cycle only follows one link
  assign pick_load = !pick_valid || pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid      <= 1'b0;
      last_port       <= '0;
      prefer_released <= '0;
    end else if (pick_load) begin
      pick_valid <= select_valid;
      if (select_valid) begin
        last_port                    <= select_port;
        prefer_released[select_port] <= !select_released;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_queue <= {select_released, select_port};
    end
  end

  // Pop and read the store when the stage will be free at the edge
  assign issue_load   = !issue_valid || issue_grant;
  assign pop          = pick_valid && (!stage_valid || issue_load);
  assign pop_queue    = pick_queue;
  assign select_index = queue_head[pick_queue];

  // Store macros, low and high halves
  crf_ram_64x64 u_store_low (
    .clk           (clk),
    .read_enable   (pop),
    .read_address  (select_index),
    .read_data     (data_low),
    .write_enable  (store_write),
    .write_address (store_index),
    .write_data    (store_data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  crf_ram_64x64 u_store_high (
    .clk           (clk),
    .read_enable   (pop),
    .read_address  (select_index),
    .read_data     (data_high),
    .write_enable  (store_write),
    .write_address (store_index),
    .write_data    (store_data[127:64]),
    .write_mask    ({64{1'b1}})
  );

  // Track the row held at the macro outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (pop) begin
      stage_valid <= 1'b1;
    end else if (issue_load) begin
      stage_valid <= 1'b0;
    end
  end

  crf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_index <= select_index;
    stage_port  <= pick_queue[1:0];
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (issue_load) begin
      issue_valid <= stage_valid;
    end
  end

  crf_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load && stage_valid),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_port <= stage_port;
    issue_tag  <= {1'b1, stage_index, stage_index[5:4], entry[stage_index]};
    issue_data <= {data_high, data_low};
  end

  assign granted       = issue_valid && issue_grant;
  assign granted_index = issue_tag[14:9];

endmodule
