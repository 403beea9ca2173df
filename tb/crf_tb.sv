// Cabourg-CRF top-level testbench
module crf_tb;

  // In-flight entries of a slice as chosen for the design, and the sizes that follow from it
  localparam int ENTRIES = 96;
  localparam int GROUP_SLOTS = 16;
  localparam int OVERFLOW_ENTRIES = ENTRIES / 2 - 16;
  localparam int CREDITS = 8;
  localparam int FULL_RATE_LATENCY = ENTRIES - 11;
  localparam int ERROR_LIMIT = 20;

  // Pairs of keys with one CRC-32. The differences of the pairs span the keys that hash alike, so together they
  // reach every key bit.
  localparam logic [47:0] SAME_HASH_FIRST [16] = '{
    48'h97B73CEB3FFD, 48'h21638B529B4A, 48'hEA7B5EB561A4, 48'h795B9A9A80FD, 48'h94B2A02F34A6, 48'h9B0810C67FD9,
    48'hE8A8035EFA25, 48'h781FD6645FA9, 48'h8D0042650644, 48'h31163BFD1D33, 48'hB797FEE29476, 48'h8A7D78633074,
    48'h8CB4D6225675, 48'h65AA79F248B0, 48'hDC6BA399F82A, 48'h3B5F268ECC45};
  localparam logic [47:0] SAME_HASH_SECOND [16] = '{
    48'h97B6E79A39BC, 48'h2161E6C19189, 48'hEA7F85937422, 48'h7953F7A7ADB0, 48'h94A27A556E3C, 48'h9B287F43CCAC,
    48'hE8E8DC559CCF, 48'h789FB303943C, 48'h8C0088AA916E, 48'h331675133526, 48'hB397633EC45C, 48'h827D98AA9661,
    48'h9CB4CCC01C1E, 48'h45AA4C36DC66, 48'h9C6BC810D186, 48'hBB5FF19C9F1D};

  // Register offsets
  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] CONTROL_OFFSET = 12'h004;
  localparam logic [11:0] STATUS_OFFSET = 12'h008;
  localparam logic [11:0] ERROR_OFFSET = 12'h00C;
  localparam logic [11:0] PORT_MAP_OFFSET = 12'h010;
  localparam logic [11:0] ACCEPT_OFFSET = 12'h020;
  localparam logic [11:0] RETIRE_OFFSET = 12'h030;
  localparam logic [11:0] PARK_OFFSET = 12'h040;
  localparam logic [11:0] STALL_OFFSET = 12'h050;
  localparam logic [11:0] ISSUE_OFFSET = 12'h060;
  localparam logic [11:0] ATOMIC_COUNT_OFFSET = 12'h070;
  localparam logic [11:0] ATOMIC_WAIT_OFFSET = 12'h074;

  // Clock, reset and cycle count
  real    period_ns;
  int     high_ps;
  int     low_ps;
  logic   clk;
  logic   rst_n;
  longint cycle;
  int     reset_cycle;
  int     reset_low;

  // Pins
  logic [3:0]        cl_req_valid;
  logic [3:0][127:0] cl_req_data;
  logic [3:0]        cl_req_credit;
  logic [3:0]        cl_rsp_valid;
  logic [3:0][2:0]   cl_rsp_group;
  logic [3:0][63:0]  cl_rsp_data;
  logic [3:0]        cl_rsp_credit;
  logic [3:0]        cp_req_valid;
  logic [3:0][15:0]  cp_req_tag;
  logic [3:0][127:0] cp_req_data;
  logic [3:0]        cp_req_credit;
  logic [3:0]        cp_rsp_valid;
  logic [3:0][15:0]  cp_rsp_tag;
  logic [3:0][63:0]  cp_rsp_data;
  logic [3:0]        cp_rsp_credit;
  logic              ahb_hsel;
  logic [11:0]       ahb_haddr;
  logic [1:0]        ahb_htrans;
  logic              ahb_hwrite;
  logic [2:0]        ahb_hsize;
  logic [31:0]       ahb_hwdata;
  logic              ahb_hready;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic [31:0]       ahb_hrdata;
  logic              scan_en;
  logic [215:0]      scan_in;
  logic [215:0]      scan_out;

  // Settings of the neighbour models, indexed by the names in each model
  longint cluster_settings [4][32];
  longint coprocessor_settings [4][16];
  int     scripted [4];

  // Run state
  string  test;
  int     seed;
  int     bench_errors;
  int     injected;
  int     injected_atomic;
  longint watchdog_cycles;
  longint accepted_count [4];
  longint retired_count [4];
  longint retired_group_count [4][8];

  // Never written, so it starts as the simulator starts every register
  logic [31:0] start_state;

  crf_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cl0_req_valid    (cl_req_valid[0]),
    .cl0_req_data     (cl_req_data[0]),
    .cl0_req_credit   (cl_req_credit[0]),
    .cl0_rsp_valid    (cl_rsp_valid[0]),
    .cl0_rsp_group    (cl_rsp_group[0]),
    .cl0_rsp_data     (cl_rsp_data[0]),
    .cl0_rsp_credit   (cl_rsp_credit[0]),
    .cl1_req_valid    (cl_req_valid[1]),
    .cl1_req_data     (cl_req_data[1]),
    .cl1_req_credit   (cl_req_credit[1]),
    .cl1_rsp_valid    (cl_rsp_valid[1]),
    .cl1_rsp_group    (cl_rsp_group[1]),
    .cl1_rsp_data     (cl_rsp_data[1]),
    .cl1_rsp_credit   (cl_rsp_credit[1]),
    .cl2_req_valid    (cl_req_valid[2]),
    .cl2_req_data     (cl_req_data[2]),
    .cl2_req_credit   (cl_req_credit[2]),
    .cl2_rsp_valid    (cl_rsp_valid[2]),
    .cl2_rsp_group    (cl_rsp_group[2]),
    .cl2_rsp_data     (cl_rsp_data[2]),
    .cl2_rsp_credit   (cl_rsp_credit[2]),
    .cl3_req_valid    (cl_req_valid[3]),
    .cl3_req_data     (cl_req_data[3]),
    .cl3_req_credit   (cl_req_credit[3]),
    .cl3_rsp_valid    (cl_rsp_valid[3]),
    .cl3_rsp_group    (cl_rsp_group[3]),
    .cl3_rsp_data     (cl_rsp_data[3]),
    .cl3_rsp_credit   (cl_rsp_credit[3]),
    .cp0_req_valid    (cp_req_valid[0]),
    .cp0_req_tag      (cp_req_tag[0]),
    .cp0_req_data     (cp_req_data[0]),
    .cp0_req_credit   (cp_req_credit[0]),
    .cp0_rsp_valid    (cp_rsp_valid[0]),
    .cp0_rsp_tag      (cp_rsp_tag[0]),
    .cp0_rsp_data     (cp_rsp_data[0]),
    .cp0_rsp_credit   (cp_rsp_credit[0]),
    .cp1_req_valid    (cp_req_valid[1]),
    .cp1_req_tag      (cp_req_tag[1]),
    .cp1_req_data     (cp_req_data[1]),
    .cp1_req_credit   (cp_req_credit[1]),
    .cp1_rsp_valid    (cp_rsp_valid[1]),
    .cp1_rsp_tag      (cp_rsp_tag[1]),
    .cp1_rsp_data     (cp_rsp_data[1]),
    .cp1_rsp_credit   (cp_rsp_credit[1]),
    .cp2_req_valid    (cp_req_valid[2]),
    .cp2_req_tag      (cp_req_tag[2]),
    .cp2_req_data     (cp_req_data[2]),
    .cp2_req_credit   (cp_req_credit[2]),
    .cp2_rsp_valid    (cp_rsp_valid[2]),
    .cp2_rsp_tag      (cp_rsp_tag[2]),
    .cp2_rsp_data     (cp_rsp_data[2]),
    .cp2_rsp_credit   (cp_rsp_credit[2]),
    .cp3_req_valid    (cp_req_valid[3]),
    .cp3_req_tag      (cp_req_tag[3]),
    .cp3_req_data     (cp_req_data[3]),
    .cp3_req_credit   (cp_req_credit[3]),
    .cp3_rsp_valid    (cp_rsp_valid[3]),
    .cp3_rsp_tag      (cp_rsp_tag[3]),
    .cp3_rsp_data     (cp_rsp_data[3]),
    .cp3_rsp_credit   (cp_rsp_credit[3]),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Neighbours
  crf_cluster #(.NUMBER(0), .FABRIC_CREDITS(CREDITS)) cluster0 (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .reset_cycle (reset_cycle), .reset_low (reset_low),
    .req_valid (cl_req_valid[0]), .req_data (cl_req_data[0]), .req_credit (cl_req_credit[0]),
    .rsp_valid (cl_rsp_valid[0]), .rsp_group (cl_rsp_group[0]), .rsp_data (cl_rsp_data[0]),
    .rsp_credit (cl_rsp_credit[0]), .settings (cluster_settings[0])
  );

  crf_cluster #(.NUMBER(1), .FABRIC_CREDITS(CREDITS)) cluster1 (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .reset_cycle (reset_cycle), .reset_low (reset_low),
    .req_valid (cl_req_valid[1]), .req_data (cl_req_data[1]), .req_credit (cl_req_credit[1]),
    .rsp_valid (cl_rsp_valid[1]), .rsp_group (cl_rsp_group[1]), .rsp_data (cl_rsp_data[1]),
    .rsp_credit (cl_rsp_credit[1]), .settings (cluster_settings[1])
  );

  crf_cluster #(.NUMBER(2), .FABRIC_CREDITS(CREDITS)) cluster2 (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .reset_cycle (reset_cycle), .reset_low (reset_low),
    .req_valid (cl_req_valid[2]), .req_data (cl_req_data[2]), .req_credit (cl_req_credit[2]),
    .rsp_valid (cl_rsp_valid[2]), .rsp_group (cl_rsp_group[2]), .rsp_data (cl_rsp_data[2]),
    .rsp_credit (cl_rsp_credit[2]), .settings (cluster_settings[2])
  );

  crf_cluster #(.NUMBER(3), .FABRIC_CREDITS(CREDITS)) cluster3 (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .reset_cycle (reset_cycle), .reset_low (reset_low),
    .req_valid (cl_req_valid[3]), .req_data (cl_req_data[3]), .req_credit (cl_req_credit[3]),
    .rsp_valid (cl_rsp_valid[3]), .rsp_group (cl_rsp_group[3]), .rsp_data (cl_rsp_data[3]),
    .rsp_credit (cl_rsp_credit[3]), .settings (cluster_settings[3])
  );

  crf_coprocessor #(.NUMBER(0), .FABRIC_CREDITS(CREDITS)) coprocessor0 (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .reset_cycle (reset_cycle), .reset_low (reset_low),
    .req_valid (cp_req_valid[0]), .req_tag (cp_req_tag[0]), .req_data (cp_req_data[0]),
    .req_credit (cp_req_credit[0]), .rsp_valid (cp_rsp_valid[0]), .rsp_tag (cp_rsp_tag[0]),
    .rsp_data (cp_rsp_data[0]), .rsp_credit (cp_rsp_credit[0]), .settings (coprocessor_settings[0])
  );

  crf_coprocessor #(.NUMBER(1), .FABRIC_CREDITS(CREDITS)) coprocessor1 (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .reset_cycle (reset_cycle), .reset_low (reset_low),
    .req_valid (cp_req_valid[1]), .req_tag (cp_req_tag[1]), .req_data (cp_req_data[1]),
    .req_credit (cp_req_credit[1]), .rsp_valid (cp_rsp_valid[1]), .rsp_tag (cp_rsp_tag[1]),
    .rsp_data (cp_rsp_data[1]), .rsp_credit (cp_rsp_credit[1]), .settings (coprocessor_settings[1])
  );

  crf_coprocessor #(.NUMBER(2), .FABRIC_CREDITS(CREDITS)) coprocessor2 (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .reset_cycle (reset_cycle), .reset_low (reset_low),
    .req_valid (cp_req_valid[2]), .req_tag (cp_req_tag[2]), .req_data (cp_req_data[2]),
    .req_credit (cp_req_credit[2]), .rsp_valid (cp_rsp_valid[2]), .rsp_tag (cp_rsp_tag[2]),
    .rsp_data (cp_rsp_data[2]), .rsp_credit (cp_rsp_credit[2]), .settings (coprocessor_settings[2])
  );

  crf_coprocessor #(.NUMBER(3), .FABRIC_CREDITS(CREDITS)) coprocessor3 (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .reset_cycle (reset_cycle), .reset_low (reset_low),
    .req_valid (cp_req_valid[3]), .req_tag (cp_req_tag[3]), .req_data (cp_req_data[3]),
    .req_credit (cp_req_credit[3]), .rsp_valid (cp_rsp_valid[3]), .rsp_tag (cp_rsp_tag[3]),
    .rsp_data (cp_rsp_data[3]), .rsp_credit (cp_rsp_credit[3]), .settings (coprocessor_settings[3])
  );

  crf_ahb_master bus (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .reset_cycle (reset_cycle),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize), .ahb_hwdata (ahb_hwdata), .ahb_hready (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp), .ahb_hrdata (ahb_hrdata)
  );

  crf_reference #(.ENTRIES(ENTRIES), .GROUP_SLOTS(GROUP_SLOTS), .OVERFLOW_ENTRIES(OVERFLOW_ENTRIES)) reference (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .reset_cycle (reset_cycle),
    .cl_req_valid (cl_req_valid), .cl_req_data (cl_req_data),
    .cl_rsp_valid (cl_rsp_valid), .cl_rsp_group (cl_rsp_group), .cl_rsp_data (cl_rsp_data),
    .cp_req_valid (cp_req_valid), .cp_req_tag (cp_req_tag), .cp_req_data (cp_req_data),
    .cp_req_credit (cp_req_credit), .cp_rsp_valid (cp_rsp_valid), .cp_rsp_tag (cp_rsp_tag),
    .cp_rsp_data (cp_rsp_data),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize), .ahb_hwdata (ahb_hwdata), .ahb_hready (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp), .ahb_hrdata (ahb_hrdata)
  );

  // Clock from +period_ns, split into whole picoseconds
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    clk = 1'b0;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Cycle count, counted from the first edge that samples rst_n high
  initial begin
    cycle = 0;
    reset_cycle = 0;
    reset_low = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_cycle <= rst_n ? reset_cycle + 1 : 0;
    reset_low <= rst_n ? 0 : reset_low + 1;
  end

  // Transfers seen at the cluster links
  always @(posedge clk) begin
    if (rst_n && reset_cycle >= 4) begin
      for (int c = 0; c < 4; c++) begin
        if (cl_req_valid[c]) begin
          accepted_count[c]++;
        end
        if (cl_rsp_valid[c]) begin
          retired_count[c]++;
          retired_group_count[c][cl_rsp_group[c]]++;
        end
      end
    end
  end

  // Request credit pulses of each cluster link, kept while a test asks for them
  bit     record_credits;
  longint credit_cycles [4][$];

  always @(posedge clk) begin
    if (record_credits && rst_n) begin
      for (int c = 0; c < 4; c++) begin
        if (cl_req_credit[c] === 1'b1) begin
          credit_cycles[c].push_back(cycle);
        end
      end
    end
  end

  // Data phase of the last accepted word write to CONTROL, one cycle after its address phase
  longint control_data_cycle;

  always @(posedge clk) begin
    if (rst_n && ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_hready && ahb_hsize == 3'd2 &&
        ahb_haddr == CONTROL_OFFSET) begin
      control_data_cycle = cycle + 1;
    end
  end

  function automatic int credits_between(input int c, input longint first, input longint last);
    int count;
    count = 0;
    foreach (credit_cycles[c][i]) begin
      if (credit_cycles[c][i] >= first && credit_cycles[c][i] <= last) begin
        count++;
      end
    end
    return count;
  endfunction

  // Slice entry of each request on a coprocessor port, by the serial in its low operand bits
  int entry_of [logic [31:0]];

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (cp_req_valid[p]) begin
        entry_of[cp_req_data[p][31:0]] = int'(cp_req_tag[p][6:0]);
      end
    end
  end

  function automatic bit on_entry(input logic [31:0] serial, input int entry);
    return entry_of.exists(serial) && entry_of[serial] == entry;
  endfunction

  // Unknown bits on the outputs that carry no data
  always @(posedge clk) begin
    if (reset_cycle >= 1 || reset_low >= 1) begin
      if ($isunknown({cl_req_credit, cl_rsp_valid, cp_req_valid, cp_rsp_credit, ahb_hreadyout, ahb_hresp})) begin
        fail("unknown value on a valid, credit or bus response output");
      end
    end
  end

  // Stop on too many errors or a hang. The verdict is printed between edges, so that no model prints after it.
  always @(negedge clk) begin
    if (total_errors() > ERROR_LIMIT) begin
      $display("BENCH FAIL: more than %0d errors", ERROR_LIMIT);
      $finish;
    end
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      $display("BENCH ERROR cycle %0d: watchdog expired in test %s, %0d requests outstanding", cycle, test,
               reference.outstanding_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void fail(input string message);
    bench_errors++;
    if (bench_errors <= ERROR_LIMIT) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int total_errors();
    return bench_errors + reference.errors + bus.errors + cluster0.errors + cluster1.errors + cluster2.errors +
           cluster3.errors + coprocessor0.errors + coprocessor1.errors + coprocessor2.errors + coprocessor3.errors;
  endfunction

  // Model access by number
  function automatic void set_cluster(input int c, input int index, input longint value);
    cluster_settings[c][index] = value;
  endfunction

  function automatic void set_clusters(input int index, input longint value);
    for (int c = 0; c < 4; c++) begin
      cluster_settings[c][index] = value;
    end
  endfunction

  function automatic void set_coprocessor(input int p, input int index, input longint value);
    coprocessor_settings[p][index] = value;
  endfunction

  function automatic void set_coprocessors(input int index, input longint value);
    for (int p = 0; p < 4; p++) begin
      coprocessor_settings[p][index] = value;
    end
  endfunction

  // Queue a request to go in cycle at or later; returns its serial field, bit 29 set for scripted requests
  function automatic logic [31:0] send(input int c, input logic [47:0] key, input logic [7:0] opcode,
                                       input logic [2:0] group, input logic [31:0] address, input longint at);
    logic [127:0] word;
    word = {key, opcode, group, 5'($urandom_range(31)), address, 2'(c), 1'b1, 29'(scripted[c])};
    scripted[c]++;
    case (c)
      0: begin
        cluster0.script_data.push_back(word);
        cluster0.script_time.push_back(at);
      end
      1: begin
        cluster1.script_data.push_back(word);
        cluster1.script_time.push_back(at);
      end
      2: begin
        cluster2.script_data.push_back(word);
        cluster2.script_time.push_back(at);
      end
      default: begin
        cluster3.script_data.push_back(word);
        cluster3.script_time.push_back(at);
      end
    endcase
    return word[31:0];
  endfunction

  function automatic void inject(input int p, input logic [15:0] tag, input logic [63:0] data, input longint at);
    case (p)
      0: coprocessor0.inject(tag, data, at);
      1: coprocessor1.inject(tag, data, at);
      2: coprocessor2.inject(tag, data, at);
      default: coprocessor3.inject(tag, data, at);
    endcase
  endfunction

  function automatic longint credits_received(input int c);
    case (c)
      0: return cluster0.credit_total;
      1: return cluster1.credit_total;
      2: return cluster2.credit_total;
      default: return cluster3.credit_total;
    endcase
  endfunction

  function automatic int credits_held(input int c);
    case (c)
      0: return cluster0.credits;
      1: return cluster1.credits;
      2: return cluster2.credits;
      default: return cluster3.credits;
    endcase
  endfunction

  function automatic bit neighbours_idle();
    return cluster0.script_data.size() == 0 && cluster1.script_data.size() == 0 &&
           cluster2.script_data.size() == 0 && cluster3.script_data.size() == 0 &&
           coprocessor0.answer_tag.size() == 0 && coprocessor1.answer_tag.size() == 0 &&
           coprocessor2.answer_tag.size() == 0 && coprocessor3.answer_tag.size() == 0;
  endfunction

  // Keys whose hash falls in one key-table set
  function automatic void keys_in_set(input int set, input int count, input logic [47:0] base,
                                      output logic [47:0] keys [$]);
    logic [47:0] candidate;
    keys.delete();
    candidate = base;
    while (keys.size() < count) begin
      logic [31:0] hash;
      hash = reference.key_hash(candidate);
      if (int'(hash[6:0]) == set) begin
        keys.push_back(candidate);
      end
      candidate = candidate + 48'h000000010001;
    end
  endfunction

  // Opcode whose PORT_MAP entry is port p under the reset map
  function automatic logic [7:0] opcode_to(input int p, input bit atomic);
    return {atomic, 3'($urandom_range(7)), 2'($urandom_range(3)), 2'(p)};
  endfunction

  // Steps shared by the tests
  task automatic step(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Drive rst_n a picosecond after the edge, as the bus master drives its outputs
  task automatic apply_reset(input int low_cycles);
    @(posedge clk);
    rst_n <= #(1ps) 1'b0;
    repeat (low_cycles) @(posedge clk);
    rst_n <= #(1ps) 1'b1;
    @(posedge clk);
  endtask

  task automatic stop_traffic();
    set_clusters(cluster0.GENERATE_ON, 0);
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((reference.outstanding_count > 0 || !neighbours_idle()) && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain within %0d cycles, %0d requests outstanding", limit,
                     reference.outstanding_count));
    end
    step(30);
  endtask

  function automatic real rate(input longint count, input longint cycles);
    return real'(count) / (real'(cycles) * period_ns);
  endfunction

  function automatic longint all_accepted();
    return accepted_count[0] + accepted_count[1] + accepted_count[2] + accepted_count[3];
  endfunction

  function automatic longint all_retired();
    return retired_count[0] + retired_count[1] + retired_count[2] + retired_count[3];
  endfunction

  // Address of register i of the 27 in the map, in address order
  function automatic logic [11:0] register_address(input int i);
    return i < 5 ? 12'(4 * i) : i < 25 ? 12'h020 + 12'(4 * (i - 5)) : 12'h070 + 12'(4 * (i - 25));
  endfunction

  // Read every register so that the model checks it
  task automatic register_sweep();
    logic [31:0] value;
    logic [11:0] address;
    for (int i = 0; i < 27; i++) begin
      address = register_address(i);
      bus.read(address, value);
    end
  endtask

  task automatic finish_run();
    stop_traffic();
    drain(20000);
    register_sweep();
    step(4);
    cluster0.final_check(reference.control_value[0] == 1'b0);
    cluster1.final_check(reference.control_value[1] == 1'b0);
    cluster2.final_check(reference.control_value[2] == 1'b0);
    cluster3.final_check(reference.control_value[3] == 1'b0);
    coprocessor0.final_check();
    coprocessor1.final_check();
    coprocessor2.final_check();
    coprocessor3.final_check();
    reference.final_check(injected, injected_atomic);
    $display("requests: %0d accepted, %0d sent to coprocessors, %0d retired", reference.accepted_total,
             reference.issued_total, reference.retired_total);
    $display("checks: %0d released dependents, %0d register reads", reference.parked_seen,
             reference.register_reads_checked);
    reference.print_judged();
    $display("FIGURE cycles %0d", cycle);
    @(negedge clk);
    if (total_errors() > 0) begin
      $display("BENCH FAIL: %0d errors", total_errors());
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Default neighbours: deep buffers that never push back, no generated traffic
  function automatic void defaults();
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 32; i++) begin
        cluster_settings[c][i] = 0;
      end
      for (int i = 0; i < 16; i++) begin
        coprocessor_settings[c][i] = 0;
      end
    end
    set_clusters(cluster0.RSP_DEPTH, 16);
    set_clusters(cluster0.RSP_FIRST_CREDIT, 4);
    set_clusters(cluster0.CHECK_CREDIT_BURST, 1);
    set_clusters(cluster0.GENERATE_LIMIT, -1);
    set_clusters(cluster0.ADDRESS_COUNT, 4);
    set_clusters(cluster0.HOT_COUNT, 8);
    set_clusters(cluster0.RECENT_SPAN, 4);
    set_clusters(cluster0.NEAR_DISTANCE, 2);
    set_clusters(cluster0.FAR_DISTANCE, 300);
    set_clusters(cluster0.PORT_MAP, 32'hE4E4E4E4);
    set_clusters(cluster0.ATOMIC_PORT, -1);
    set_coprocessors(coprocessor0.DEPTH, 16);
    set_coprocessors(coprocessor0.FIRST_CREDIT, 4);
    set_coprocessors(coprocessor0.DRAIN_MIN, 1);
    set_coprocessors(coprocessor0.DRAIN_MAX, 1);
    set_coprocessors(coprocessor0.LATENCY_MIN, 40);
    set_coprocessors(coprocessor0.LATENCY_MAX, 40);
    set_coprocessors(coprocessor0.SLOW_SLICE, -1);
    set_coprocessors(coprocessor0.CHECK_CREDIT_BURST, 1);
  endfunction

  // Full-rate traffic on every cluster, each to a different port in every cycle
  task automatic full_rate_traffic(input longint start, input longint stop);
    set_clusters(cluster0.PORT_MODE, 0);
    set_clusters(cluster0.GROUP_MODE, 0);
    set_clusters(cluster0.IDLE_PERCENT, 0);
    set_clusters(cluster0.ATOMIC_PERCENT, 0);
    set_clusters(cluster0.GENERATE_START, start);
    set_clusters(cluster0.GENERATE_STOP, stop);
    set_clusters(cluster0.GENERATE_ON, 1);
  endtask

  task automatic measure(input longint from, input longint to, output real accepted_rate, output real retired_rate);
    longint accepted_start;
    longint retired_start;
    while (cycle < from) begin
      step(1);
    end
    accepted_start = all_accepted();
    retired_start = all_retired();
    while (cycle < to) begin
      step(1);
    end
    accepted_rate = rate(all_accepted() - accepted_start, to - from);
    retired_rate = rate(all_retired() - retired_start, to - from);
  endtask

  //--------------------------------------------------------------------------
  // Sustained workload
  task automatic test_workload();
    real accepted_rate;
    real retired_rate;
    longint start;
    $display("workload: one request per cycle on every cluster, coprocessor latency 40");
    defaults();
    apply_reset(8);
    start = cycle + 5;
    full_rate_traffic(start, start + 3600);
    set_clusters(cluster0.FAR_INTERVAL, 61);
    set_clusters(cluster0.FAR_DISTANCE, 400);
    set_clusters(cluster0.NEAR_INTERVAL, 1021);
    set_clusters(cluster0.NEAR_DISTANCE, 3);
    measure(start + 400, start + 3400, accepted_rate, retired_rate);
    $display("workload: measured cycles %0d to %0d", start + 400, start + 3400);
    $display("FIGURE requests_per_ns %0.4f", accepted_rate);
    $display("FIGURE retired_per_ns %0.4f", retired_rate);
    step(200);
  endtask

  //--------------------------------------------------------------------------
  // Random destinations, latencies, atomics and repeated keys
  task automatic test_random();
    real accepted_rate;
    real retired_rate;
    longint start;
    $display("random: seed %0d", seed);
    defaults();
    for (int i = 0; i < 4; i++) begin
      set_cluster(i, cluster0.RSP_DEPTH, $urandom_range(31, 1));
      set_cluster(i, cluster0.RSP_FIRST_CREDIT, $urandom_range(8, 4));
      set_cluster(i, cluster0.RSP_STALL_PERCENT, $urandom_range(40));
      set_coprocessor(i, coprocessor0.DEPTH, $urandom_range(31, 2));
      set_coprocessor(i, coprocessor0.FIRST_CREDIT, $urandom_range(8, 4));
      set_coprocessor(i, coprocessor0.DRAIN_MAX, $urandom_range(4, 1));
    end
    set_coprocessors(coprocessor0.LATENCY_MIN, 1);
    set_coprocessors(coprocessor0.LATENCY_MAX, 120);
    set_coprocessors(coprocessor0.ORDER_MODE, 1);
    apply_reset(6);
    start = cycle + 5;
    set_clusters(cluster0.PORT_MODE, 2);
    set_clusters(cluster0.GROUP_MODE, 1);
    set_clusters(cluster0.IDLE_PERCENT, 15);
    set_clusters(cluster0.ATOMIC_PERCENT, 8);
    set_clusters(cluster0.ADDRESS_MODE, 0);
    set_clusters(cluster0.ADDRESS_COUNT, 4);
    set_clusters(cluster0.HOT_PERCENT, 10);
    set_clusters(cluster0.HOT_COUNT, 6);
    set_clusters(cluster0.RECENT_PERCENT, 10);
    set_clusters(cluster0.RECENT_SPAN, 6);
    set_clusters(cluster0.GENERATE_START, start);
    set_clusters(cluster0.GENERATE_STOP, start + 2500);
    set_clusters(cluster0.GENERATE_ON, 1);
    measure(start, start + 2500, accepted_rate, retired_rate);
    $display("FIGURE random_requests_per_ns %0.4f", accepted_rate);
  endtask

  //--------------------------------------------------------------------------
  // Key-table sets with more live keys than ways
  task automatic test_key_table();
    logic [47:0] keys [$];
    logic [31:0] serials [4][$];
    logic [31:0] value;
    real accepted_rate;
    longint start;
    longint others;
    $display("key_table: five live keys in one set on every cluster");
    defaults();
    set_coprocessors(coprocessor0.LATENCY_MIN, 60);
    set_coprocessors(coprocessor0.LATENCY_MAX, 60);
    apply_reset(6);
    every_set_again();
    every_set_in_flight();
    way_one_tails();
    set_coprocessors(coprocessor0.LATENCY_MIN, 60);
    set_coprocessors(coprocessor0.LATENCY_MAX, 60);
    start = cycle + 6;
    for (int c = 0; c < 4; c++) begin
      keys_in_set(17 + 30 * c, 5, 48'h5E7000000000 + 48'(c) * 48'h1000000, keys);
      for (int i = 0; i < 5; i++) begin
        serials[c].push_back(send(c, keys[i], opcode_to(c, 0), 3'(i), $urandom, start + i));
      end
      for (int i = 0; i < 5; i++) begin
        void'(send(c, keys[i], opcode_to(c, 0), 3'(i + 3), $urandom, start + 5 + i));
      end
    end
    step(30);
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 5; i++) begin
        longint delay;
        delay = reference.issue_cycle_of(serials[c][i]) - reference.accept_cycle_of(serials[c][i]);
        if (delay != 7) begin
          fail($sformatf("key %0d of one set on cluster %0d took %0d cycles to its port, expected 7", i, c, delay));
        end
      end
    end
    drain(2000);

    // Fill one set of slice 0 beyond its ways and the overflow table, on port 0 while the others share ports 1 to 3
    $display("key_table: 72 live keys in one set of slice 0 while the other slices run at full rate");
    set_coprocessors(coprocessor0.LATENCY_MIN, 20);
    set_coprocessors(coprocessor0.LATENCY_MAX, 20);
    set_coprocessors(coprocessor0.SLOW_SLICE, 0);
    set_coprocessors(coprocessor0.SLOW_LATENCY, 150);
    keys_in_set(99, 72, 48'h0BE400000000, keys);
    start = cycle + 4;
    for (int i = 0; i < 72; i++) begin
      void'(send(0, keys[i], opcode_to(0, 0), 3'(i), $urandom, start + i));
    end
    for (int i = 0; i < 8; i++) begin
      void'(send(0, keys[i * 9], opcode_to(0, 0), 3'(i), $urandom, start + 72 + i));
    end
    for (int c = 1; c < 4; c++) begin
      set_cluster(c, cluster0.PORT_MODE, 3);
      set_cluster(c, cluster0.GROUP_MODE, 0);
      set_cluster(c, cluster0.GENERATE_START, start);
      set_cluster(c, cluster0.GENERATE_STOP, start + 400);
      set_cluster(c, cluster0.GENERATE_ON, 1);
    end
    while (cycle < start + 50) begin
      step(1);
    end
    others = accepted_count[1] + accepted_count[2] + accepted_count[3];
    step(340);
    accepted_rate = rate(accepted_count[1] + accepted_count[2] + accepted_count[3] - others, 340);
    $display("FIGURE other_slices_requests_per_ns %0.4f", accepted_rate);
    drain(3000);
    bus.read(STALL_OFFSET, value);
    $display("key_table: STALL_COUNT of slice 0 reads %0d", value);
    if (value == 0) begin
      fail("slice 0 held 72 live keys in one set but STALL_COUNT 0 reads 0");
    end
    if (accepted_rate < 0.999 * 3.0 / period_ns) begin
      fail($sformatf("slices 1 to 3 accepted %0.4f requests per ns while slice 0 stalled, expected full rate",
                     accepted_rate));
    end
    set_coprocessors(coprocessor0.SLOW_SLICE, -1);
    same_hash_pairs();
    one_bit_apart();
    freed_way();
    overflow_full();
  endtask

  // One key in every set right after reset, so that no set has used way 1 yet. Then one set takes way 1 while
  // every row still holds its old key, and each key comes again and must find its set free.
  task automatic every_set_again();
    logic [47:0] keys [$];
    logic [47:0] set_key [128];
    logic [31:0] again [128];
    longint start;
    $display("key_table: one key in each of the 128 sets of slice 0, then each key again once its chain has ended");
    set_coprocessors(coprocessor0.LATENCY_MIN, 20);
    set_coprocessors(coprocessor0.LATENCY_MAX, 20);
    for (int s = 0; s < 128; s++) begin
      keys_in_set(s, 1, 48'h5E75E7000000 + 48'(s) * 48'h1000, keys);
      set_key[s] = keys[0];
    end
    start = cycle + 4;
    for (int s = 0; s < 128; s++) begin
      void'(send(0, set_key[s], opcode_to(s % 4, 0), 3'(s), $urandom, start + s));
    end
    drain(2000);
    keys_in_set(3, 2, 48'h5E75E8000000, keys);
    void'(send(0, keys[0], opcode_to(0, 0), 3'd0, $urandom, cycle + 2));
    void'(send(0, keys[1], opcode_to(1, 0), 3'd1, $urandom, cycle + 3));
    drain(2000);
    start = cycle + 4;
    for (int s = 0; s < 128; s++) begin
      again[s] = send(0, set_key[(s * 37) % 128], opcode_to(s % 4, 0), 3'(s), $urandom, start + s);
    end
    drain(2000);
    for (int s = 0; s < 128; s++) begin
      longint delay;
      delay = reference.issue_cycle_of(again[s]) - reference.accept_cycle_of(again[s]);
      if (delay != 7) begin
        fail($sformatf("the key of set %0d took %0d cycles to its port after its chain ended, expected 7",
                       (s * 37) % 128, delay));
      end
    end
  endtask

  // One key in each set of every slice, and the same key again while its first request is in flight. The second
  // request must find the set's live way and wait, so every set must mark its own claims.
  task automatic every_set_in_flight();
    logic [47:0] keys [$];
    logic [47:0] set_key [4][128];
    longint start;
    $display("key_table: one key in each of the 128 sets of every slice, sent again while it is in flight");
    set_coprocessors(coprocessor0.LATENCY_MIN, 40);
    set_coprocessors(coprocessor0.LATENCY_MAX, 40);
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 128; s++) begin
        keys_in_set(s, 1, 48'h5E7F11000000 + 48'(c) * 48'h1000000 + 48'(s) * 48'h1000, keys);
        set_key[c][s] = keys[0];
      end
    end

    // Send 32 sets at a time, so that both requests of each set hold entries together
    for (int block = 0; block < 128; block += 32) begin
      start = cycle + 4;
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 32; i++) begin
          void'(send(c, set_key[c][block + i], opcode_to((i + c) % 4, 0), 3'(i), $urandom, start + i));
        end
        for (int i = 0; i < 32; i++) begin
          void'(send(c, set_key[c][block + i], opcode_to((i + c + 2) % 4, 0), 3'(i + 4), $urandom, start + 32 + i));
        end
      end
      drain(2000);
    end
  endtask

  // Thirty-two requests of cluster c in consecutive cycles from at, in groups first_group to first_group + 3
  function automatic void send_run(input int c, input logic [47:0] keys [32], input int first_group, input longint at,
                                   output logic [31:0] serials [32]);
    for (int j = 0; j < 32; j++) begin
      serials[j] = send(c, keys[j], opcode_to((j + c) % 4, 0), 3'(first_group + j % 4), $urandom, at + j);
    end
  endfunction

  // A tail in way 1 of its set on every entry of every slice, and its key again while the tail is in flight, so
  // that the repeat appends to a way 1 tail. Holders of withheld groups keep way 0 of each set live. The tails
  // take their entries in blocks of 32, and fillers of latency 70 keep the entries below the block busy or free
  // them in time.
  task automatic way_one_tails();
    logic [47:0] keys [$];
    logic [47:0] holder_key [32];
    logic [47:0] tail_key [32];
    logic [47:0] filler_key [32];
    logic [31:0] serials [32];
    logic [31:0] tails [4][32];
    logic [31:0] repeats [4][32];
    int misplaced;
    longint start;
    bit waiting;
    $display("key_table: a way 1 tail on every entry of every slice, and its key again while it is in flight");
    set_coprocessors(coprocessor0.LATENCY_MIN, 70);
    set_coprocessors(coprocessor0.LATENCY_MAX, 70);
    set_coprocessors(coprocessor0.WITHHOLD_GROUPS, 8'hF0);
    misplaced = 0;
    for (int block = 0; block < 3; block++) begin
      $display("key_table: way 1 tails on entries %0d to %0d of every slice", 32 * block, 32 * block + 31);
      set_coprocessors(coprocessor0.WITHHOLD_UNTIL, 64'h7FFFFFFFFFFFFFFF);
      start = cycle + 4;
      for (int c = 0; c < 4; c++) begin
        for (int j = 0; j < 32; j++) begin
          keys_in_set(4 * j + block, 2, 48'h7A11E0000000 + 48'(4 * c + block) * 48'h1000000 + 48'(j) * 48'h1000, keys);
          holder_key[j] = keys[0];
          tail_key[j] = keys[1];
          if (reference.key_hash(keys[0]) == reference.key_hash(keys[1])) begin
            fail($sformatf("keys %012h and %012h were chosen as two keys of one set but have one CRC-32", keys[0],
                           keys[1]));
          end
          keys_in_set(4 * j + (block + 2) % 4, 1, 48'h7A11F0000000 + 48'(4 * c + block) * 48'h1000000 +
                      48'(j) * 48'h1000, keys);
          filler_key[j] = keys[0];
        end

        // Block 0 waits for its fillers to free entries 0 to 31. Block 2 takes entries 64 to 95 before its fillers
        // answer, and its repeats take the fillers' entries.
        case (block)
          0: begin
            send_run(c, filler_key, 0, start, serials);
            send_run(c, holder_key, 4, start + 32, serials);
            send_run(c, tail_key, 4, start + 120, tails[c]);
            send_run(c, tail_key, 0, start + 152, repeats[c]);
          end
          1: begin
            send_run(c, holder_key, 4, start, serials);
            send_run(c, tail_key, 4, start + 32, tails[c]);
            send_run(c, tail_key, 0, start + 64, repeats[c]);
          end
          default: begin
            send_run(c, holder_key, 4, start, serials);
            send_run(c, filler_key, 0, start + 32, serials);
            send_run(c, tail_key, 4, start + 64, tails[c]);
            send_run(c, tail_key, 0, start + 120, repeats[c]);
          end
        endcase
      end

      // Answer the holders and tails once every repeat has passed S2
      waiting = 1'b1;
      while (waiting) begin
        step(1);
        waiting = 1'b0;
        for (int c = 0; c < 4; c++) begin
          longint accepted;
          accepted = reference.accept_cycle_of(repeats[c][31]);
          if (accepted < 0 || cycle < accepted + 10) begin
            waiting = 1'b1;
          end
        end
      end
      set_coprocessors(coprocessor0.WITHHOLD_UNTIL, cycle);
      drain(2000);
      for (int c = 0; c < 4; c++) begin
        for (int j = 0; j < 32; j++) begin
          misplaced += on_entry(tails[c][j], 32 * block + j) ? 0 : 1;
        end
      end
    end
    set_coprocessors(coprocessor0.WITHHOLD_GROUPS, 0);
    if (misplaced > 0) begin
      fail($sformatf("%0d way 1 tails were not on the slice entry of their block", misplaced));
    end
  endtask

  // Both ways and all overflow entries live on every slice, then six more keys of the set, each repeated at once
  task automatic overflow_full();
    logic [47:0] keys [$];
    logic [31:0] value;
    longint start;
    $display("key_table: 34 live keys in one set of every slice, then six more keys of the set and their repeats");
    set_coprocessors(coprocessor0.LATENCY_MIN, 150);
    set_coprocessors(coprocessor0.LATENCY_MAX, 150);
    for (int n = 0; n < 4; n++) begin
      bus.write(STALL_OFFSET + 12'(4 * n), 32'h0);
    end
    start = cycle + 4;
    for (int c = 0; c < 4; c++) begin
      keys_in_set(77 + 11 * c, 40, 48'h0F0F00000000 + 48'(c) * 48'h1000000, keys);
      for (int i = 0; i < 40; i++) begin
        void'(send(c, keys[i], opcode_to((i + c) % 4, 0), 3'(i), $urandom, start + i));
      end
      for (int i = 34; i < 40; i++) begin
        void'(send(c, keys[i], opcode_to((i + c + 1) % 4, 0), 3'(i + 1), $urandom, start + 40 + i));
      end
    end
    drain(3000);
    for (int n = 0; n < 4; n++) begin
      bus.read(STALL_OFFSET + 12'(4 * n), value);
      $display("key_table: STALL_COUNT of slice %0d reads %0d", n, value);
      if (value == 0) begin
        fail($sformatf("slice %0d held 40 live keys in one set but STALL_COUNT %0d reads 0", n, n));
      end
    end
  endtask

  // Keys with one CRC-32 are one key, whichever key bits differ
  task automatic same_hash_pairs();
    logic [31:0] first [4][16];
    logic [31:0] second [4][16];
    longint start;
    $display("key_table: 16 pairs of different keys with one CRC-32 on every cluster, each second key sent while %s",
             "the first is in flight");
    set_coprocessors(coprocessor0.LATENCY_MIN, 40);
    set_coprocessors(coprocessor0.LATENCY_MAX, 40);
    start = cycle + 4;
    for (int i = 0; i < 16; i++) begin
      if (reference.key_hash(SAME_HASH_FIRST[i]) != reference.key_hash(SAME_HASH_SECOND[i])) begin
        fail($sformatf("keys %012h and %012h were chosen for one CRC-32 but hash to %08h and %08h",
                       SAME_HASH_FIRST[i], SAME_HASH_SECOND[i], reference.key_hash(SAME_HASH_FIRST[i]),
                       reference.key_hash(SAME_HASH_SECOND[i])));
      end
      for (int c = 0; c < 4; c++) begin
        first[c][i] = send(c, SAME_HASH_FIRST[i], opcode_to((i + c) % 4, 0), 3'(i), $urandom, start + i);
      end
    end
    for (int i = 0; i < 16; i++) begin
      for (int c = 0; c < 4; c++) begin
        second[c][i] = send(c, SAME_HASH_SECOND[i], opcode_to((i + c + 1) % 4, 0), 3'(i + 1), $urandom,
                            start + 16 + i);
      end
    end
    drain(2000);
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 16; i++) begin
        if (reference.issue_cycle_of(second[c][i]) < reference.response_cycle_of(first[c][i]) + 3) begin
          fail($sformatf("key %012h went out on cluster %0d in cycle %0d, before the answer to key %012h %s",
                         SAME_HASH_SECOND[i], c, reference.issue_cycle_of(second[c][i]), SAME_HASH_FIRST[i],
                         "with the same CRC-32"));
        end
      end
    end
  endtask

  // Key differences whose CRC-32 differs in exactly one bit. The CRC of keys of one length is linear in the key
  // apart from a constant, so the difference is solved over GF(2) from the CRCs of the single key bits.
  function automatic void single_bit_differences(output logic [47:0] differences [32]);
    logic [31:0] pivot_value [32];
    logic [47:0] pivot_key [32];
    bit pivot_used [32];
    logic [31:0] base;
    base = reference.key_hash(48'h0);
    pivot_used = '{default: 0};
    for (int i = 0; i < 48; i++) begin
      logic [31:0] value;
      logic [47:0] key;
      value = reference.key_hash(48'h1 << i) ^ base;
      key = 48'h1 << i;
      for (int b = 31; b >= 0; b--) begin
        if (value[b] && pivot_used[b]) begin
          value = value ^ pivot_value[b];
          key = key ^ pivot_key[b];
        end else if (value[b]) begin
          pivot_used[b] = 1;
          pivot_value[b] = value;
          pivot_key[b] = key;
          break;
        end
      end
    end
    for (int target = 0; target < 32; target++) begin
      logic [31:0] value;
      logic [47:0] key;
      value = 32'h1 << target;
      key = '0;
      for (int b = 31; b >= 0; b--) begin
        if (value[b] && pivot_used[b]) begin
          value = value ^ pivot_value[b];
          key = key ^ pivot_key[b];
        end
      end
      differences[target] = key;
      if (value != 0) begin
        fail($sformatf("no key difference changes only bit %0d of the CRC-32", target));
      end
    end
  endfunction

  // Keys whose CRC-32 differ in one bit are two keys, whichever bit it is
  task automatic one_bit_apart();
    logic [47:0] differences [32];
    logic [47:0] keys [4][32];
    logic [31:0] second [4][32];
    longint start;
    $display("key_table: 32 pairs of keys on every cluster whose CRC-32 differ in one bit, %s",
             "each second key sent just behind the first");
    set_coprocessors(coprocessor0.DEPTH, 31);
    set_coprocessors(coprocessor0.LATENCY_MIN, 20);
    set_coprocessors(coprocessor0.LATENCY_MAX, 20);
    single_bit_differences(differences);
    start = cycle + 4;
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 32; b++) begin
        keys[c][b] = 48'hB17000000000 + 48'(c) * 48'h1000000 + 48'(b) * 48'h10101;
        if ((reference.key_hash(keys[c][b]) ^ reference.key_hash(keys[c][b] ^ differences[b])) != 32'h1 << b) begin
          fail($sformatf("keys %012h and %012h do not differ in CRC-32 bit %0d alone", keys[c][b],
                         keys[c][b] ^ differences[b], b));
        end
        void'(send(c, keys[c][b], opcode_to((b + c) % 4, 0), 3'(b), $urandom, start + 2 * b));
        second[c][b] = send(c, keys[c][b] ^ differences[b], opcode_to((b + c + 2) % 4, 0), 3'(b + 1), $urandom,
                            start + 2 * b + 1);
      end
    end
    drain(2000);
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 32; b++) begin
        longint delay;
        delay = reference.issue_cycle_of(second[c][b]) - reference.accept_cycle_of(second[c][b]);
        if (delay != 7) begin
          fail($sformatf("a key one CRC-32 bit (%0d) from a key in flight took %0d cycles to its port on %s", b,
                         delay, $sformatf("cluster %0d, expected 7", c)));
        end
      end
    end
  endtask

  // Way 0 of a set frees while way 1 and an overflow entry of the set stay live. Hits on both follow, then a new
  // key that must take way 0 at once, all in consecutive cycles so that each reads the row that the last one wrote.
  task automatic freed_way();
    logic [47:0] keys [$];
    logic [31:0] fresh [4];
    logic [31:0] again [4][4];
    longint start;
    $display("key_table: way 0 freed under a live way 1 and an overflow key, then hits and a new key in the set");
    set_coprocessor(0, coprocessor0.LATENCY_MIN, 10);
    set_coprocessor(0, coprocessor0.LATENCY_MAX, 10);
    for (int p = 1; p < 4; p++) begin
      set_coprocessor(p, coprocessor0.LATENCY_MIN, 150);
      set_coprocessor(p, coprocessor0.LATENCY_MAX, 150);
    end
    start = cycle + 4;
    for (int c = 0; c < 4; c++) begin
      longint base;
      base = start + 8 * c;
      keys_in_set(41 + 20 * c, 4, 48'h00F4EE000000 + 48'(c) * 48'h1000000, keys);
      void'(send(c, keys[0], opcode_to(0, 0), 3'd0, $urandom, base));
      void'(send(c, keys[1], opcode_to(1, 0), 3'd1, $urandom, base + 1));
      void'(send(c, keys[2], opcode_to(2, 0), 3'd2, $urandom, base + 2));
      void'(send(c, keys[1], opcode_to(3, 0), 3'd3, $urandom, base + 40));
      void'(send(c, keys[2], opcode_to(1, 0), 3'd4, $urandom, base + 41));
      fresh[c] = send(c, keys[3], opcode_to(0, 0), 3'd5, $urandom, base + 42);
      void'(send(c, keys[1], opcode_to(2, 0), 3'd6, $urandom, base + 43));
      void'(send(c, keys[2], opcode_to(3, 0), 3'd7, $urandom, base + 44));
      void'(send(c, keys[3], opcode_to(0, 0), 3'd0, $urandom, base + 45));
    end
    drain(2000);
    for (int c = 0; c < 4; c++) begin
      longint delay;
      delay = reference.issue_cycle_of(fresh[c]) - reference.accept_cycle_of(fresh[c]);
      if (delay != 7) begin
        fail($sformatf("a new key in a set with way 0 free took %0d cycles to its port on cluster %0d, expected 7",
                       delay, c));
      end
    end

    // Every chain of the set has ended, so each key must find the set empty
    $display("key_table: the same keys again after their chains ended");
    start = cycle + 4;
    for (int c = 0; c < 4; c++) begin
      keys_in_set(41 + 20 * c, 4, 48'h00F4EE000000 + 48'(c) * 48'h1000000, keys);
      for (int i = 0; i < 4; i++) begin
        again[c][i] = send(c, keys[i], opcode_to(c, 0), 3'(i), $urandom, start + 8 * c + i);
      end
    end
    drain(2000);
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 4; i++) begin
        longint delay;
        delay = reference.issue_cycle_of(again[c][i]) - reference.accept_cycle_of(again[c][i]);
        if (delay != 7) begin
          fail($sformatf("key %0d of the set on cluster %0d took %0d cycles to its port after its chain ended, %s", i,
                         c, delay, "expected 7"));
        end
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Entry life at the largest latency that keeps full rate, and just beyond it
  task automatic test_entry_life();
    real full_rate;
    real beyond_rate;
    real retired_rate;
    real expected;
    longint start;
    $display("entry_life: coprocessor latency %0d keeps full rate with %0d entries", FULL_RATE_LATENCY, ENTRIES);
    defaults();
    set_coprocessors(coprocessor0.DEPTH, 31);
    set_clusters(cluster0.RSP_DEPTH, 31);
    set_coprocessors(coprocessor0.LATENCY_MIN, FULL_RATE_LATENCY);
    set_coprocessors(coprocessor0.LATENCY_MAX, FULL_RATE_LATENCY);
    apply_reset(6);
    start = cycle + 5;
    full_rate_traffic(start, start + 800);
    measure(start + 200, start + 800, full_rate, retired_rate);
    $display("FIGURE largest_latency_requests_per_ns %0.4f", full_rate);
    stop_traffic();
    drain(3000);
    if (full_rate < 3.6) begin
      fail($sformatf("latency %0d gave %0.4f requests per ns, full rate is %0.4f", FULL_RATE_LATENCY, full_rate,
                     4.0 / period_ns));
    end

    $display("entry_life: coprocessor latency %0d, entry life %0d cycles", FULL_RATE_LATENCY + 10, ENTRIES + 10);
    set_coprocessors(coprocessor0.LATENCY_MIN, FULL_RATE_LATENCY + 10);
    set_coprocessors(coprocessor0.LATENCY_MAX, FULL_RATE_LATENCY + 10);
    // Measure six periods of the entry life once the first bursts have settled. The input buffer and the credits
    // in flight hold up to 11 requests of a cluster, which bounds the error of the count to 2%.
    start = cycle + 5;
    full_rate_traffic(start, start + 9 * (ENTRIES + 10));
    measure(start + 3 * (ENTRIES + 10), start + 9 * (ENTRIES + 10), beyond_rate, retired_rate);
    expected = 4.0 * real'(ENTRIES) / real'(ENTRIES + 10) / period_ns;
    $display("FIGURE beyond_latency_requests_per_ns %0.4f", beyond_rate);
    $display("entry_life: expected %0.4f requests per ns from %0d entries over %0d cycles", expected, ENTRIES,
             ENTRIES + 10);
    if (beyond_rate > expected * 1.02 || beyond_rate < expected * 0.98) begin
      fail($sformatf("latency %0d gave %0.4f requests per ns, expected %0.4f", FULL_RATE_LATENCY + 10, beyond_rate,
                     expected));
    end
  endtask

  //--------------------------------------------------------------------------
  // Repeat keys timed around their predecessor's response, and latency after releases
  task automatic release_sweep(input int c, input int latency);
    logic [47:0] key;
    logic [47:0] other_key;
    logic [31:0] first;
    logic [31:0] tail;
    longint issued;
    int gap;
    gap = 1 + c % 2;
    for (int offset = -8; offset <= 8; offset++) begin
      key = 48'hA11CE0000000 + 48'(c) * 48'h100000 + 48'(offset + 8) * 48'h101;
      other_key = key ^ 48'h00000F0F0000;

      // A on one key, and a pair on another key whose second request parks
      first = send(c, key, opcode_to(c, 0), 3'(offset + 8), $urandom, cycle + 1);
      void'(send(c, other_key, opcode_to(c, 0), 3'(offset + 9), $urandom, cycle + 2));
      tail = send(c, other_key, opcode_to(c, 0), 3'(offset + 10), $urandom, cycle + 3);

      // B reaches the slice at the given offset from the response of A
      issued = -1;
      while (issued < 0) begin
        step(1);
        issued = reference.issue_cycle_of(first);
      end
      void'(send(c, key, opcode_to(c, 0), 3'(offset + 11), $urandom, issued + latency + offset));

      // C and D on the second key around the response of its released tail
      issued = -1;
      while (issued < 0) begin
        step(1);
        issued = reference.issue_cycle_of(tail);
      end
      void'(send(c, other_key, opcode_to(c, 0), 3'(offset + 12), $urandom, issued + latency + offset));
      void'(send(c, other_key, opcode_to(c, 0), 3'(offset + 13), $urandom, issued + latency + offset + gap));
      step(4);
    end
  endtask

  task automatic test_release();
    longint start;
    $display("release: repeat keys timed to every offset from their predecessor's response");
    defaults();
    set_coprocessors(coprocessor0.DEPTH, 31);
    set_coprocessors(coprocessor0.LATENCY_MIN, 12);
    set_coprocessors(coprocessor0.LATENCY_MAX, 12);
    apply_reset(6);
    fork
      release_sweep(0, 12);
      release_sweep(1, 12);
      release_sweep(2, 12);
      release_sweep(3, 12);
    join
    drain(2000);
    $display("release: %0d dependents released during the sweep", reference.parked_seen);

    // Non-conflicting requests after releases at full rate, each cluster on its own port
    $display("release: latency of clear requests after released dependents at full rate");
    set_coprocessors(coprocessor0.LATENCY_MIN, 24);
    set_coprocessors(coprocessor0.LATENCY_MAX, 24);

    // Start from a reset, since a late request of the sweep ends the Latency rule's cover of its cluster
    apply_reset(6);
    start = cycle + 4;
    set_clusters(cluster0.GROUP_MODE, 0);
    set_clusters(cluster0.IDLE_PERCENT, 0);
    set_clusters(cluster0.NEAR_INTERVAL, 64);
    set_clusters(cluster0.NEAR_DISTANCE, 2);
    for (int c = 0; c < 4; c++) begin
      set_cluster(c, cluster0.PORT_MODE, 1);
      set_cluster(c, cluster0.FIXED_PORT, c);
    end
    set_clusters(cluster0.GENERATE_START, start);
    set_clusters(cluster0.GENERATE_STOP, start + 450);
    set_clusters(cluster0.GENERATE_ON, 1);
    step(460);
    stop_traffic();
    drain(2000);
    $display("release: %0d requests checked at n + 7, %0d of them after a released dependent",
             reference.latency_checks, reference.latency_checks_after_release);
    if (reference.latency_checks_after_release < 200) begin
      fail($sformatf("only %0d requests were checked at n + 7 after a release",
                     reference.latency_checks_after_release));
    end

    // Overflow keys, with both ways of their set held by two keys on a slow port 3
    $display("release: overflow keys repeated at every offset from their only request's response");
    set_coprocessor(3, coprocessor0.LATENCY_MIN, 1500);
    set_coprocessor(3, coprocessor0.LATENCY_MAX, 1500);
    for (int p = 0; p < 3; p++) begin
      set_coprocessor(p, coprocessor0.LATENCY_MIN, 12);
      set_coprocessor(p, coprocessor0.LATENCY_MAX, 12);
    end
    fork
      overflow_sweep(0, 12);
      overflow_sweep(1, 12);
      overflow_sweep(2, 12);
      overflow_sweep(3, 12);
    join
    drain(3000);
  endtask

  task automatic overflow_sweep(input int c, input int latency);
    logic [47:0] keys [$];
    logic [31:0] first;
    longint issued;
    int overflowed;
    overflowed = 0;
    keys_in_set(9 + 31 * c, 19, 48'h0F10E0000000 + 48'(c) * 48'h1000000, keys);
    void'(send(c, keys[0], opcode_to(3, 0), 3'd7, $urandom, cycle + 1));
    void'(send(c, keys[1], opcode_to(3, 0), 3'd7, $urandom, cycle + 2));
    step(4);
    for (int offset = -8; offset <= 8; offset++) begin
      logic [47:0] key;
      key = keys[offset + 10];

      // A takes an overflow entry, B arrives at the given offset from A's response, C just after B
      first = send(c, key, opcode_to(c % 3, 0), 3'((offset + 8) % 7), $urandom, cycle + 1);
      issued = -1;
      while (issued < 0) begin
        step(1);
        issued = reference.issue_cycle_of(first);
      end
      overflowed += int'(reference.overflowed(c, key));
      void'(send(c, key, opcode_to((c + 1) % 3, 0), 3'((offset + 9) % 7), $urandom, issued + latency + offset));
      void'(send(c, key, opcode_to((c + 2) % 3, 0), 3'((offset + 10) % 7), $urandom,
                 issued + latency + offset + 1 + c % 2));
      step(4);
    end
    $display("release: cluster %0d, %0d of 17 swept keys took an overflow entry", c, overflowed);
    if (overflowed != 17) begin
      fail($sformatf("only %0d of 17 keys of cluster %0d found both ways of their set live", overflowed, c));
    end
  endtask

  //--------------------------------------------------------------------------
  // One thread group held back while the other seven keep full rate. The held group's requests keep their entries,
  // so the latency and the hold are chosen to stay within ENTRIES.
  task automatic test_group();
    real accepted_rate;
    real retired_rate;
    longint start;
    longint others_start;
    longint others;
    real others_rate;
    $display("group: responses of group 3 withheld for 300 cycles at full rate");
    defaults();
    set_coprocessors(coprocessor0.LATENCY_MIN, 24);
    set_coprocessors(coprocessor0.LATENCY_MAX, 24);
    apply_reset(6);
    start = cycle + 5;
    set_coprocessors(coprocessor0.WITHHOLD_GROUPS, 8'h08);
    set_coprocessors(coprocessor0.WITHHOLD_UNTIL, start + 300);
    full_rate_traffic(start, start + 310);
    while (cycle < start + 40) begin
      step(1);
    end
    others_start = 0;
    for (int c = 0; c < 4; c++) begin
      for (int g = 0; g < 8; g++) begin
        others_start += g == 3 ? 0 : retired_group_count[c][g];
      end
    end
    measure(start + 40, start + 290, accepted_rate, retired_rate);
    others = 0;
    for (int c = 0; c < 4; c++) begin
      for (int g = 0; g < 8; g++) begin
        others += g == 3 ? 0 : retired_group_count[c][g];
      end
    end
    others_rate = rate(others - others_start, 250);
    $display("FIGURE group_withheld_requests_per_ns %0.4f", accepted_rate);
    $display("FIGURE other_groups_retired_per_ns %0.4f", others_rate);
    if (accepted_rate < 3.6) begin
      fail($sformatf("acceptance fell to %0.4f requests per ns while one group was withheld", accepted_rate));
    end
    if (others_rate < 0.99 * 3.5 / period_ns) begin
      fail($sformatf("the seven other groups retired %0.4f per ns, expected %0.4f", others_rate, 3.5 / period_ns));
    end
    stop_traffic();
    drain(2000);

    // Late reorder slots, granted while released dependents wait in the slice
    set_coprocessor(0, coprocessor0.LATENCY_MIN, 100);
    set_coprocessor(0, coprocessor0.LATENCY_MAX, 100);
    set_coprocessor(1, coprocessor0.LATENCY_MIN, 40);
    set_coprocessor(1, coprocessor0.LATENCY_MAX, 40);
    for (int p = 2; p < 4; p++) begin
      set_coprocessor(p, coprocessor0.LATENCY_MIN, 10);
      set_coprocessor(p, coprocessor0.LATENCY_MAX, 10);
    end
    for (int c = 0; c < 4; c++) begin
      late_slot_round(c, 60 + 10 * c);
    end
    set_coprocessor(0, coprocessor0.LATENCY_MIN, 300);
    set_coprocessor(0, coprocessor0.LATENCY_MAX, 300);
    for (int round = 1; round <= 3; round++) begin
      parked_late_slots(16 * round);
    end
    set_coprocessor(1, coprocessor0.LATENCY_MIN, 204);
    set_coprocessor(1, coprocessor0.LATENCY_MAX, 204);
    set_coprocessor(2, coprocessor0.LATENCY_MIN, 120);
    set_coprocessor(2, coprocessor0.LATENCY_MAX, 120);
    for (int c = 0; c < 4; c++) begin
      slots_beside_releases(c);
    end
    for (int block = 0; block < ENTRIES; block += 16) begin
      slots_beside_atomics(block);
    end
  endtask

  // Atomics of group 1 wait for late slots on slice entries block to block + 15 of every slice, and each one enters
  // the atomic queue in the cycle in which S2 stages a new atomic behind it. Sixteen holders of group 1 are placed
  // first, below the block or, for block 0, above it. Placeholders keep the block while the holders and withheld
  // requests of group 7 take the entries below, and free it for the waiting atomics.
  task automatic slots_beside_atomics(input int block);
    logic [31:0] holders [4][16];
    logic [31:0] placeholders [4][16];
    logic [31:0] waiters [4][16];
    logic [31:0] staged [4][16];
    logic [47:0] base_key;
    int fillers;
    int scheduled [4];
    int misplaced;
    bit pending;
    $display("group: atomics of group 1 on entries %0d to %0d of every slice take late slots beside staged atomics",
             block, block + 15);
    fillers = block < 16 ? 0 : block - 16;
    set_coprocessor(0, coprocessor0.LATENCY_MIN, 30);
    set_coprocessor(0, coprocessor0.LATENCY_MAX, 30);
    set_coprocessor(1, coprocessor0.LATENCY_MIN, fillers + 170);
    set_coprocessor(1, coprocessor0.LATENCY_MAX, fillers + 170);

    // Hold the answers to the atomics and to group 7 until the end, so that only the holders retire meanwhile
    for (int p = 2; p < 4; p++) begin
      set_coprocessor(p, coprocessor0.LATENCY_MIN, 10);
      set_coprocessor(p, coprocessor0.LATENCY_MAX, 10);
      set_coprocessor(p, coprocessor0.WITHHOLD_GROUPS, 8'h86);
    end
    set_coprocessors(coprocessor0.WITHHOLD_UNTIL, 64'h7FFFFFFFFFFFFFFF);

    // Holders, withheld requests and placeholders, in the order of their entries
    for (int c = 0; c < 4; c++) begin
      base_key = 48'h5107A0000000 + 48'(c) * 48'h01000000 + 48'(block) * 48'h10000;
      if (block == 0) begin
        for (int i = 0; i < 16; i++) begin
          placeholders[c][i] = send(c, base_key + 48'h100 + 48'(i), opcode_to(0, 0), 3'd0, $urandom, cycle + 2 + i);
        end
      end
      for (int i = 0; i < 16; i++) begin
        holders[c][i] = send(c, base_key + 48'(i), opcode_to(1, 0), 3'd1, $urandom, cycle + 2 + i);
      end
      for (int i = 0; i < fillers; i++) begin
        void'(send(c, base_key + 48'h200 + 48'(i), opcode_to(2 + i % 2, 0), 3'd7, $urandom, cycle + 2 + i));
      end
      if (block > 0) begin
        for (int i = 0; i < 16; i++) begin
          placeholders[c][i] = send(c, base_key + 48'h100 + 48'(i), opcode_to(0, 0), 3'd0, $urandom, cycle + 2 + i);
        end
      end
    end

    // Send the waiting atomics once the placeholders' entries are free
    pending = 1'b1;
    while (pending) begin
      step(1);
      pending = 1'b0;
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 16; i++) begin
          if (reference.response_cycle_of(placeholders[c][i]) < 0 || cycle < reference.response_cycle_of(
              placeholders[c][i]) + 5) begin
            pending = 1'b1;
          end
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      base_key = 48'h5107A0000000 + 48'(c) * 48'h01000000 + 48'(block) * 48'h10000;
      for (int i = 0; i < 16; i++) begin
        waiters[c][i] = send(c, base_key + 48'h300 + 48'(i), opcode_to(2 + i % 2, 1), 3'd1,
                             32'h51070000 + 32'(c * 4096 + block * 32 + i), cycle + 2 + i);
      end
      scheduled[c] = 0;
    end

    // Holder i's retirement grants its slot to waiter i, which enters the atomic queue 8 cycles after the holder's
    // answer. A new atomic sent 5 cycles after that answer is staged in the same cycle.
    pending = 1'b1;
    while (pending) begin
      step(1);
      pending = 1'b0;
      for (int c = 0; c < 4; c++) begin
        while (scheduled[c] < 16 && reference.response_cycle_of(holders[c][scheduled[c]]) >= 0) begin
          staged[c][scheduled[c]] = send(c, 48'h5107A8000000 + 48'(c) * 48'h01000000 + 48'(block) * 48'h10000 +
                                            48'(scheduled[c]), opcode_to(3 - scheduled[c] % 2, 1), 3'd2,
                                         32'h51078000 + 32'(c * 4096 + block * 32 + scheduled[c]),
                                         reference.response_cycle_of(holders[c][scheduled[c]]) + 5);
          scheduled[c]++;
        end
        if (scheduled[c] < 16) begin
          pending = 1'b1;
        end
      end
    end
    set_coprocessors(coprocessor0.WITHHOLD_UNTIL, cycle);
    drain(3000);
    set_coprocessors(coprocessor0.WITHHOLD_GROUPS, 0);
    misplaced = 0;
    for (int c = 0; c < 4; c++) begin
      foreach (waiters[c][i]) begin
        misplaced += on_entry(waiters[c][i], block + i) ? 0 : 1;
      end
    end
    if (misplaced > 0) begin
      fail($sformatf("%0d waiting atomics were not on entries %0d to %0d", misplaced, block, block + 15));
    end
  endtask

  // New keys on entries 80 to 95 receive late slots two cycles apart, while a released dependent enters the
  // second queue in every cycle, so that each late slot meets a release in one cycle.
  task automatic slots_beside_releases(input int c);
    logic [47:0] base_key;
    longint start;
    $display("group: cluster %0d, late slots on entries 80 to 95 in the cycles of releases", c);
    base_key = 48'h11E4C0000000 + 48'(c) * 48'h01000000;
    start = cycle + 4;
    for (int i = 0; i < 24; i++) begin
      void'(send(c, base_key + 48'(i), opcode_to(1, 0), 3'(i % 7 == 0 ? 0 : i % 7 + 1), $urandom, start + i));
    end
    for (int i = 0; i < 24; i++) begin
      void'(send(c, base_key + 48'(i), opcode_to(3, 0), 3'(i % 7 == 0 ? 0 : i % 7 + 1), $urandom, start + 24 + i));
    end
    for (int i = 0; i < 16; i++) begin
      void'(send(c, base_key + 48'h100 + 48'(i), opcode_to(0, 0), 3'(i % 7 == 0 ? 0 : i % 7 + 1), $urandom,
                 start + 48 + i));
    end
    for (int i = 0; i < 16; i++) begin
      void'(send(c, base_key + 48'h200 + 48'(i), opcode_to(2, 0), 3'd1, $urandom, start + 64 + 2 * i));
    end
    for (int i = 0; i < 16; i++) begin
      void'(send(c, base_key + 48'h300 + 48'(i), opcode_to(3, 0), 3'd1, $urandom, start + 96 + i));
    end
    drain(3000);
  endtask

  // Every cluster sends count keys to the slow port 0, fills group 1, and then repeats the keys in group 1 and
  // adds 16 new keys to it. The first 16 repeats take late slots while their keys are in flight. The new keys take
  // theirs last, while a stream of new requests keeps them queued behind each other. Each round moves both onto
  // higher slice entries.
  task automatic parked_late_slots(input int count);
    logic [31:0] first [4][$];
    logic [31:0] repeated [4][$];
    logic [47:0] base_key;
    longint start;
    int early;
    $display("group: %0d parked repeats and 16 new keys waiting for late slots in group 1 on every cluster", count);
    start = cycle + 4;
    for (int c = 0; c < 4; c++) begin
      base_key = 48'h5A7ED0000000 + 48'(c) * 48'h01000000 + 48'(count) * 48'h10000;
      first[c].delete();
      repeated[c].delete();
      for (int i = 0; i < count; i++) begin
        first[c].push_back(send(c, base_key + 48'(i), opcode_to(0, 0), 3'(i % 7 == 0 ? 0 : i % 7 + 1), $urandom,
                                start + i));
      end
      for (int i = 0; i < 16; i++) begin
        void'(send(c, base_key + 48'h100 + 48'(i), opcode_to(1, 0), 3'd1, $urandom, start + count + i));
      end
      for (int i = 0; i < count; i++) begin
        repeated[c].push_back(send(c, base_key + 48'(i), opcode_to(2, 0), 3'd1, $urandom, start + count + 16 + i));
      end
      for (int i = 0; i < 16; i++) begin
        void'(send(c, base_key + 48'h200 + 48'(i), opcode_to(3, 0), 3'd1, $urandom, start + 2 * count + 16 + i));
      end
      for (int i = 0; i < 250; i++) begin
        void'(send(c, base_key + 48'h400 + 48'(i), opcode_to(1 + 2 * (i % 2), 0), 3'(2 + i % 6), $urandom,
                   start + 4 * count + 250 + i));
      end
    end
    drain(4000);
    early = 0;
    for (int c = 0; c < 4; c++) begin
      foreach (repeated[c][i]) begin
        if (reference.issue_cycle_of(repeated[c][i]) < reference.response_cycle_of(first[c][i]) + 3) begin
          early++;
        end
      end
    end
    if (early > 0) begin
      fail($sformatf("%0d repeated keys that waited for late slots went out before their predecessors answered",
                     early));
    end
  endtask

  // Group 1 is filled, so that a repeat of a key in flight and four new keys wait for its slots. Released
  // dependents and a stream of new requests are in the slice when the slots come back.
  task automatic late_slot_round(input int c, input int stream);
    logic [31:0] blocker;
    logic [31:0] waiter;
    logic [47:0] base_key;
    longint base;
    $display("group: cluster %0d, late slots in group 1 with released dependents waiting", c);
    base = cycle + 2;
    base_key = 48'h1A7E50000000 + 48'(c) * 48'h01000000;
    blocker = send(c, base_key, opcode_to(0, 0), 3'd0, $urandom, base);
    for (int i = 0; i < 16; i++) begin
      void'(send(c, base_key + 48'h100 + 48'(i), opcode_to(1, 0), 3'd1, $urandom, base + 1 + i));
    end
    waiter = send(c, base_key, opcode_to(2, 0), 3'd1, $urandom, base + 17);
    for (int i = 0; i < 4; i++) begin
      void'(send(c, base_key + 48'h200 + 48'(i), opcode_to(2, 0), 3'd1, $urandom, base + 18 + i));
    end
    for (int i = 0; i < 6; i++) begin
      void'(send(c, base_key + 48'h300 + 48'(i), opcode_to(3, 0), 3'd2, $urandom, base + 22 + i));
    end
    for (int i = 0; i < 6; i++) begin
      void'(send(c, base_key + 48'h300 + 48'(i), opcode_to(3, 0), 3'd3, $urandom, base + 28 + i));
    end
    for (int i = 0; i < stream; i++) begin
      void'(send(c, base_key + 48'h400 + 48'(i), opcode_to(2 + i % 2, 0), 3'(4 + i % 4), $urandom, base + 34 + i));
    end
    drain(2000);
    if (reference.issue_cycle_of(waiter) < reference.response_cycle_of(blocker) + 3) begin
      fail($sformatf("a repeated key that waited for a late slot went out in cycle %0d, its predecessor %s",
                     reference.issue_cycle_of(waiter),
                     $sformatf("answered in cycle %0d", reference.response_cycle_of(blocker))));
    end
  endtask

  //--------------------------------------------------------------------------
  // A hot atomic address on cluster 0 beside steady traffic on the others. Every atomic goes to port 0 and the
  // ordinary requests of clusters 1 to 3 share ports 1 to 3, so that the clusters meet only at the atomic unit.
  // Clusters 1 to 3 send an atomic and skip a cycle in every 16: a slice takes one response per cycle, and the
  // skipped cycle leaves room for the longer round trip of its atomic.
  task automatic test_atomic();
    real accepted_rate;
    real retired_rate;
    longint start;
    longint others_start;
    longint starved_start;
    longint starved;
    logic [31:0] value;
    $display("atomic: 48 atomics to one address on cluster 0, steady traffic with atomics on clusters 1 to 3");
    defaults();
    set_coprocessors(coprocessor0.LATENCY_MIN, 8);
    set_coprocessors(coprocessor0.LATENCY_MAX, 8);
    apply_reset(6);
    start = cycle + 5;
    set_cluster(0, cluster0.PORT_MODE, 1);
    set_cluster(0, cluster0.FIXED_PORT, 0);
    set_cluster(0, cluster0.ATOMIC_PERCENT, 100);
    set_cluster(0, cluster0.ADDRESS_MODE, 1);
    set_cluster(0, cluster0.GENERATE_LIMIT, 48);
    for (int c = 1; c < 4; c++) begin
      set_cluster(c, cluster0.PORT_MODE, 3);
      set_cluster(c, cluster0.GROUP_MODE, 0);
      set_cluster(c, cluster0.ATOMIC_INTERVAL, 16);
      set_cluster(c, cluster0.ATOMIC_PHASE, 4 * c);
      set_cluster(c, cluster0.ATOMIC_PORT, 0);
      set_cluster(c, cluster0.ADDRESS_MODE, 2);
      set_cluster(c, cluster0.IDLE_INTERVAL, 16);
      set_cluster(c, cluster0.IDLE_PHASE, (4 * c + 8) % 16);
    end
    set_clusters(cluster0.GENERATE_START, start);
    set_clusters(cluster0.GENERATE_STOP, start + 600);
    set_clusters(cluster0.GENERATE_ON, 1);
    while (cycle < start + 50) begin
      step(1);
    end
    others_start = accepted_count[1] + accepted_count[2] + accepted_count[3];
    starved_start = cluster1.starved_total + cluster2.starved_total + cluster3.starved_total;
    fork
      begin
        step(150);
        bus.read(STATUS_OFFSET, value);
        $display("atomic: STATUS reads %08h with the hot address in flight", value);
        if (value[4] != 1'b0) begin
          fail("STATUS shows the atomic unit idle while atomics wait");
        end
      end
      measure(start + 50, start + 550, accepted_rate, retired_rate);
    join
    accepted_rate = rate(accepted_count[1] + accepted_count[2] + accepted_count[3] - others_start, 500);
    starved = cluster1.starved_total + cluster2.starved_total + cluster3.starved_total - starved_start;
    $display("FIGURE other_clusters_requests_per_ns %0.4f", accepted_rate);
    $display("atomic: clusters 1 to 3 waited %0d cycles for a request credit", starved);
    if (starved > 0) begin
      fail($sformatf("clusters 1 to 3 waited %0d cycles for request credits beside the hot address", starved));
    end
    stop_traffic();
    drain(4000);
    bus.read(ATOMIC_WAIT_OFFSET, value);
    $display("atomic: ATOMIC_WAIT reads %0d", value);
    if (value < 24) begin
      fail($sformatf("ATOMIC_WAIT reads %0d after 48 atomics to one address", value));
    end
    mixed_class_release();
    atomic_intake_release();
    atomic_successors();
  endtask

  //--------------------------------------------------------------------------
  // Ordinary and atomic requests on one key, the second arriving around the answer to the first
  task automatic mixed_class_release();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] value;
    logic [47:0] key;
    longint issued;
    $display("atomic: mixed_class_release, ordinary then atomic on one key and the reverse, %s",
             "the second arriving 8 cycles before to 4 cycles after the first's answer");
    set_coprocessors(coprocessor0.LATENCY_MIN, 12);
    set_coprocessors(coprocessor0.LATENCY_MAX, 12);
    drain(2000);
    for (int atomic_first = 0; atomic_first < 2; atomic_first++) begin
      for (int offset = -8; offset <= 4; offset++) begin
        key = 48'h3C1A55000000 + 48'(atomic_first) * 48'h1000000 + 48'(offset + 8) * 48'h10001;
        bus.write(ATOMIC_COUNT_OFFSET, 32'h0);

        // A is answered 12 cycles after it reaches its port, and B arrives offset cycles from that answer
        first = send(0, key, opcode_to(1, atomic_first), 3'd0, 32'h3C1A5500 + 32'(offset + 8), cycle + 1);
        issued = -1;
        while (issued < 0) begin
          step(1);
          issued = reference.issue_cycle_of(first);
        end
        second = send(0, key, opcode_to(2, !atomic_first), 3'd1, 32'h3C1A5580 + 32'(offset + 8),
                      issued + 12 - offset);
        drain(500);
        if (reference.issue_cycle_of(second) < reference.response_cycle_of(first) + 3) begin
          fail($sformatf("%s B reached its port in cycle %0d, A was answered in cycle %0d (offset %0d)",
                         atomic_first ? "ordinary" : "atomic", reference.issue_cycle_of(second),
                         reference.response_cycle_of(first), offset));
        end
        bus.read(ATOMIC_COUNT_OFFSET, value);
        if (value != 1) begin
          fail($sformatf("ATOMIC_COUNT reads %0d after one atomic and one ordinary request on one key (offset %0d)",
                         value, offset));
        end
      end
    end
  endtask

  // Atomics of two clusters to one address, the second arriving around the answer to the first
  task automatic atomic_intake_release();
    logic [31:0] serials [3];
    logic [31:0] address;
    longint issued;
    $display("atomic: atomic_intake_release, X of cluster 0 answered 4 cycles before to 3 cycles after %s",
             "Y of cluster 1 arrives, Z just behind Y, all to one address");
    set_coprocessors(coprocessor0.LATENCY_MIN, 12);
    set_coprocessors(coprocessor0.LATENCY_MAX, 12);
    for (int offset = -4; offset <= 3; offset++) begin
      address = 32'h1A7A0000 + 32'(offset + 4) * 32'h100;
      serials[0] = send(0, 48'h1A7A00000000 + 48'(offset + 4), opcode_to(1, 1), 3'd0, address, cycle + 1);
      issued = -1;
      while (issued < 0) begin
        step(1);
        issued = reference.issue_cycle_of(serials[0]);
      end
      serials[1] = send(1, 48'h1A7A01000000 + 48'(offset + 4), opcode_to(2, 1), 3'd0, address, issued + 12 - offset);
      serials[2] = send(1, 48'h1A7A02000000 + 48'(offset + 4), opcode_to(3, 1), 3'd1, address,
                        issued + 13 - offset);
      drain(500);
      for (int a = 0; a < 3; a++) begin
        for (int b = 0; b < 3; b++) begin
          if (a != b && reference.issue_cycle_of(serials[b]) >= reference.issue_cycle_of(serials[a]) &&
              reference.issue_cycle_of(serials[b]) < reference.response_cycle_of(serials[a])) begin
            fail($sformatf("atomics %s and %s to one address were at the coprocessors together (offset %0d)",
                           a == 0 ? "X" : a == 1 ? "Y" : "Z", b == 0 ? "X" : b == 1 ? "Y" : "Z", offset));
          end
        end
      end
    end
  endtask

  // Every slice entry in turn holds a request with an atomic successor on its key, and then a new atomic that S2
  // stages in the cycle in which R2 releases that successor. Withheld requests of group 7 hold the entries below,
  // so that the lowest free entry moves up by one in each round. The first two of them hold both ways of the set
  // of the first requests' keys, which from the third round on take an overflow entry, and no request follows the
  // successor into S2. A burst of atomics on every cluster follows, which uses up each slice's share of the atomic
  // unit and fills its atomic queue at the top.
  task automatic atomic_successors();
    logic [31:0] first [4];
    logic [31:0] successor [4];
    logic [31:0] staged [4];
    logic [31:0] burst [4][$];
    logic [47:0] keys [4][$];
    logic [47:0] filler_key;
    bit pending;
    bit done;
    int latency;
    int misplaced;
    $display("atomic: atomic_successors, an atomic successor and a staged atomic beside its release %s",
             "on every slice entry, then 24 atomics on every cluster");
    drain(2000);
    latency = 4;
    set_coprocessors(coprocessor0.LATENCY_MIN, latency);
    set_coprocessors(coprocessor0.LATENCY_MAX, latency);
    set_coprocessors(coprocessor0.WITHHOLD_GROUPS, 8'h80);
    set_coprocessors(coprocessor0.WITHHOLD_UNTIL, 64'h7FFFFFFFFFFFFFFF);
    for (int c = 0; c < 4; c++) begin
      keys_in_set(41 + 20 * c, ENTRIES, 48'hA7C500000000 + 48'(c) * 48'h01000000, keys[c]);
    end
    misplaced = 0;
    for (int round = 0; round < ENTRIES - 2; round++) begin
      if (round % 32 == 0) begin
        $display("atomic: atomic_successors, first requests on entry %0d of every slice", round);
      end
      for (int c = 0; c < 4; c++) begin
        first[c] = send(c, keys[c][round], opcode_to(c, 0), 3'd0, $urandom, cycle + 2);
        successor[c] = send(c, keys[c][round], opcode_to((c + 1) % 4, 1), 3'd1, 32'hA7C50000 + 32'(c * 256 + round),
                            cycle + 3);
        staged[c] = '1;
      end

      // Send the new atomic in the cycle after the first request's answer. S2 then stages it in the cycle in
      // which R2 pushes the successor into the atomic queue.
      pending = 1'b1;
      while (pending) begin
        step(1);
        pending = 1'b0;
        for (int c = 0; c < 4; c++) begin
          if (staged[c] == '1) begin
            if (reference.issue_cycle_of(first[c]) >= 0) begin
              staged[c] = send(c, 48'hA7C580000000 + 48'(c) * 48'h01000000 + 48'(round) * 48'h10001,
                               opcode_to((c + 2) % 4, 1), 3'd2, 32'hA7C58000 + 32'(c * 256 + round),
                               reference.issue_cycle_of(first[c]) + latency + 1);
            end else begin
              pending = 1'b1;
            end
          end
        end
      end

      // Hold the first request's entry once both atomics have retired
      done = 1'b0;
      while (!done) begin
        step(1);
        done = 1'b1;
        for (int c = 0; c < 4; c++) begin
          if (reference.retire_cycle_of(successor[c]) < 0 || reference.retire_cycle_of(staged[c]) < 0) begin
            done = 1'b0;
          end
        end
      end
      for (int c = 0; c < 4; c++) begin
        misplaced += on_entry(first[c], round) && on_entry(staged[c], round + 2) ? 0 : 1;
        filler_key = round < 2 ? keys[c][ENTRIES - 2 + round] : 48'hA7C5F0000000 + 48'(c) * 48'h01000000 +
                                                                 48'(round) * 48'h10001;
        void'(send(c, filler_key, opcode_to((c + 3) % 4, 0), 3'd7, $urandom, cycle + 1));
      end
    end
    if (misplaced > 0) begin
      fail($sformatf("%0d requests of atomic_successors were not on the slice entry of their round", misplaced));
    end
    set_coprocessors(coprocessor0.WITHHOLD_UNTIL, cycle);
    drain(2000);
    set_coprocessors(coprocessor0.WITHHOLD_GROUPS, 0);

    // Burst of atomics to different addresses, answered late enough that every share runs out
    set_coprocessors(coprocessor0.LATENCY_MIN, 60);
    set_coprocessors(coprocessor0.LATENCY_MAX, 60);
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 24; i++) begin
        burst[c].push_back(send(c, 48'hA7C5B0000000 + 48'(c) * 48'h01000000 + 48'(i) * 48'h10001,
                                opcode_to((c + i) % 4, 1), 3'(i), 32'hA7C5B000 + 32'(c * 256 + i), cycle + 2 + i));
      end
    end
    drain(3000);
    for (int c = 0; c < 4; c++) begin
      foreach (burst[c][i]) begin
        if (reference.retire_cycle_of(burst[c][i]) < 0) begin
          fail($sformatf("atomic %0d of the burst on cluster %0d never retired", i, c));
        end
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Waiting requests: a released dependent behind new keys, and atomics without an atomic credit
  localparam int WAIT_BOUND = 300;
  localparam int HOLD_AFTER = 256;

  // Ordinary requests of cluster c on the coprocessor ports in this cycle
  function automatic int ordinary_on_ports(input int c);
    int count;
    count = 0;
    for (int p = 0; p < 4; p++) begin
      if (cp_req_valid[p] && !cp_req_tag[p][15] && int'(cp_req_tag[p][8:7]) == c) begin
        count++;
      end
    end
    return count;
  endfunction

  // The wait count reaches 256 at the end of the S3 cycle of the 256th passing request. The hold shows on the
  // credit pin two cycles later, which is two cycles before that request reaches its port.
  function automatic void check_hold_count(input string head, input longint pause_start,
                                           input int passed_by_cycle [longint]);
    int passed;
    passed = passed_by_cycle.exists(pause_start + 2) ? passed_by_cycle[pause_start + 2] : -1;
    $display("waiting: %0d new requests had passed %s when the credit pause began", passed, head);
    if (passed < HOLD_AFTER) begin
      fail($sformatf("cl0_req_credit paused in cycle %0d, when %0d new requests had passed %s, %s", pause_start,
                     passed, head, $sformatf("fewer than the %0d that start the hold", HOLD_AFTER)));
    end
  endfunction

  task automatic released_dependent();
    logic [47:0] key;
    logic [31:0] first;
    logic [31:0] dependent;
    longint answered;
    longint released;
    longint issued;
    longint stop;
    longint deadline;
    longint starved_start;
    longint last_credit;
    longint pause_start;
    longint pause_end;
    int longest_gap;
    int checks_start;
    int run_after_pause;
    int passed;
    int passed_by_cycle [longint];
    bit reported;
    $display("waiting: A and B on one key in group 0 of cluster 0, new keys in groups 1 to 7 in every cycle");
    set_coprocessors(coprocessor0.LATENCY_MIN, 60);
    set_coprocessors(coprocessor0.LATENCY_MAX, 60);
    key = 48'h0DE9E4D00000;
    first = send(0, key, opcode_to(0, 0), 3'd0, $urandom, cycle + 2);
    dependent = send(0, key, opcode_to(1, 0), 3'd0, $urandom, cycle + 3);
    set_cluster(0, cluster0.PORT_MODE, 0);
    set_cluster(0, cluster0.GROUP_MODE, 3);
    set_cluster(0, cluster0.FIXED_GROUP, 0);
    set_cluster(0, cluster0.IDLE_PERCENT, 0);
    set_cluster(0, cluster0.ATOMIC_PERCENT, 0);
    set_cluster(0, cluster0.GENERATE_START, cycle + 4);
    set_cluster(0, cluster0.GENERATE_STOP, cycle + 4 + 800);
    set_cluster(0, cluster0.GENERATE_ON, 1);
    stop = cycle + 4 + 800;
    answered = -1;
    while (answered < 0) begin
      step(1);
      answered = reference.response_cycle_of(first);
    end

    // B is released in R2, four cycles after A's response, and from there needs S3, S4 and the two top stages
    released = answered + 4;
    deadline = released + WAIT_BOUND + 4;
    $display("waiting: A answered in cycle %0d, B must reach its port by cycle %0d", answered, deadline);
    starved_start = cluster0.starved_total;
    checks_start = reference.latency_checks;
    last_credit = cycle;
    longest_gap = 0;
    pause_start = -1;
    pause_end = -1;
    run_after_pause = 0;
    passed = 0;
    reported = 0;
    issued = -1;
    while (cycle < stop) begin
      step(1);
      issued = reference.issue_cycle_of(dependent);

      // Count the new requests that pass B. B heads the second queue from the cycle after R2, and a request
      // reaches its port four cycles after it leaves S3.
      if (cycle >= released + 5 && issued < 0) begin
        passed += ordinary_on_ports(0);
      end
      passed_by_cycle[cycle] = passed;
      if (cl_req_credit[0]) begin
        if (cycle - last_credit - 1 > longest_gap) begin
          longest_gap = int'(cycle - last_credit - 1);
        end
        if (cycle - last_credit > 2 && pause_start < 0) begin
          pause_start = last_credit + 1;
          pause_end = cycle;
          run_after_pause = 1;
          $display("waiting: cl0_req_credit paused in cycles %0d to %0d, %0d cycles after B's release",
                   pause_start, pause_end - 1, pause_start - released);
        end else if (pause_start >= 0 && cycle == last_credit + 1 && run_after_pause == cycle - pause_end) begin
          run_after_pause++;
        end
        last_credit = cycle;
      end
      if (cycle == answered + HOLD_AFTER && cluster0.starved_total != starved_start) begin
        fail($sformatf("cluster 0 waited %0d cycles for request credits before B had waited %0d passed cycles",
                       cluster0.starved_total - starved_start, HOLD_AFTER));
      end
      if (issued < 0 && cycle > deadline && !reported) begin
        reported = 1;
        fail($sformatf("released dependent B is still in the slice %0d cycles after A's response, %s",
                       cycle - answered, $sformatf("beyond the waiting bound of %0d cycles", WAIT_BOUND)));
      end
      if (issued >= 0 && cycle > issued + 20 && pause_start >= 0) begin
        break;
      end
    end
    if (issued >= 0) begin
      $display("waiting: B reached its port in cycle %0d, %0d cycles after A's response", issued, issued - answered);
    end
    $display("waiting: %0d new requests checked at n + 7 meanwhile, longest gap in cl0_req_credit %0d cycles",
             reference.latency_checks - checks_start, longest_gap);
    if (issued < 0) begin
      fail($sformatf("released dependent B never left while cluster 0 kept sending, %0d cycles after A's response",
                     cycle - answered));
    end
    if (pause_start < 0) begin
      fail("cl0_req_credit never paused while released dependent B waited behind new requests");
    end else begin
      if (pause_start < answered + HOLD_AFTER) begin
        fail($sformatf("cl0_req_credit paused in cycle %0d, before B had waited %0d passed cycles", pause_start,
                       HOLD_AFTER));
      end
      check_hold_count("B", pause_start, passed_by_cycle);
      if (issued >= 0 && (pause_end < issued - 8 || pause_end > issued + 4)) begin
        fail($sformatf("the credit pause ended in cycle %0d, B left for its port in cycle %0d", pause_end, issued));
      end
      if (run_after_pause < 8) begin
        fail($sformatf("only %0d credits came one per cycle after the pause, the slice owed 8", run_after_pause));
      end
    end
    if (reference.latency_checks - checks_start < 200) begin
      fail($sformatf("only %0d new requests were checked at n + 7 while B waited", reference.latency_checks -
                     checks_start));
    end
    stop_traffic();
    drain(2000);
    if (issued < 0) begin
      $display("waiting: B reached its port in cycle %0d, after cluster 0 stopped sending in cycle %0d",
               reference.issue_cycle_of(dependent), stop);
    end
  endtask

  // Atomics that wait for an atomic credit beside two bursts of ordinary requests. The Latency section says that
  // atomics waiting in the slice never delay a covered request, so the reference judges every burst request at
  // n + 7 with no cycle excused.
  task automatic blocked_atomics();
    logic [31:0] ordinary [$];
    longint start;
    int late;
    int verdicts [4];
    longint window [4];
    logic [31:0] taken [4];
    $display("waiting: 24 atomics to one address on cluster 0, then two bursts of 40 ordinary requests");
    set_coprocessors(coprocessor0.LATENCY_MIN, 30);
    set_coprocessors(coprocessor0.LATENCY_MAX, 30);
    start = cycle + 4;
    window = '{start + 55, start + 125, start + 295, start + 365};
    for (int i = 0; i < 24; i++) begin
      void'(send(0, 48'h0A70A7000000 + 48'(i) * 48'h10001, opcode_to(1, 1), 3'(i), 32'h00A70A70, start + i));
    end
    for (int i = 0; i < 40; i++) begin
      ordinary.push_back(send(0, 48'h0D1A7E000000 + 48'(i) * 48'h10001, opcode_to(2 + i % 2, 0), 3'(i), $urandom,
                              start + 60 + i));
    end
    for (int i = 0; i < 40; i++) begin
      ordinary.push_back(send(0, 48'h0D1A7F000000 + 48'(i) * 48'h10001, opcode_to(2 + i % 2, 0), 3'(i), $urandom,
                              start + 300 + i));
    end

    // Read ATOMIC_COUNT around each burst
    foreach (window[i]) begin
      while (cycle < window[i]) begin
        step(1);
      end
      bus.read(ATOMIC_COUNT_OFFSET, taken[i]);
    end
    $display("waiting: ATOMIC_COUNT rose by %0d in cycles %0d to %0d and by %0d in cycles %0d to %0d",
             taken[1] - taken[0], window[0], window[1], taken[3] - taken[2], window[2], window[3]);
    drain(4000);

    // Sort the requests by the verdict of the reference's latency check
    late = 0;
    verdicts = '{default: 0};
    foreach (ordinary[i]) begin
      verdicts[reference.latency_verdict_of(ordinary[i])]++;
      if (reference.issue_cycle_of(ordinary[i]) - reference.accept_cycle_of(ordinary[i]) != 7) begin
        late++;
      end
    end
    $display("waiting: %0d of %0d ordinary requests beside waiting atomics missed n + 7", late, ordinary.size());
    $display("waiting: reference verdicts %0d on time, %0d not covered, %0d missed",
             verdicts[reference.LATENCY_ON_TIME], verdicts[reference.LATENCY_UNCOVERED],
             verdicts[reference.LATENCY_MISSED]);
    if (verdicts[reference.LATENCY_OPEN] > 0) begin
      fail($sformatf("%0d ordinary requests beside waiting atomics were never judged at n + 7",
                     verdicts[reference.LATENCY_OPEN]));
    end
    if (verdicts[reference.LATENCY_ON_TIME] + verdicts[reference.LATENCY_MISSED] == 0) begin
      fail("no ordinary request beside waiting atomics was covered by the Latency rule");
    end
  endtask

  // An atomic at the head of its queue, with its atomic credit, while new ordinary requests go in every cycle
  task automatic passed_atomic();
    logic [31:0] atomic;
    longint accepted;
    longint issued;
    longint stop;
    longint last_credit;
    longint pause_start;
    int passed;
    int passed_by_cycle [longint];
    $display("waiting: one atomic on cluster 0, new keys in every cycle behind it");

    // Keep every port's credit, since a cycle without a request credit lets the atomic go
    set_coprocessors(coprocessor0.DEPTH, 31);
    set_coprocessors(coprocessor0.LATENCY_MIN, 20);
    set_coprocessors(coprocessor0.LATENCY_MAX, 20);
    atomic = send(0, 48'h0A7A17000000, opcode_to(1, 1), 3'd0, 32'h0A7A1700, cycle + 2);

    // Keep the new requests out of the atomic's group, whose slots would fill behind it and stall the slice
    set_cluster(0, cluster0.PORT_MODE, 0);
    set_cluster(0, cluster0.GROUP_MODE, 3);
    set_cluster(0, cluster0.FIXED_GROUP, 0);
    set_cluster(0, cluster0.IDLE_PERCENT, 0);
    set_cluster(0, cluster0.ATOMIC_PERCENT, 0);
    set_cluster(0, cluster0.GENERATE_START, cycle + 3);
    set_cluster(0, cluster0.GENERATE_STOP, cycle + 3 + 800);
    set_cluster(0, cluster0.GENERATE_ON, 1);
    stop = cycle + 3 + 800;
    accepted = -1;
    while (accepted < 0) begin
      step(1);
      accepted = reference.accept_cycle_of(atomic);
    end
    last_credit = cycle;
    pause_start = -1;
    passed = 0;
    issued = -1;
    while (cycle < stop && (issued < 0 || pause_start < 0 || cycle < issued + 20)) begin
      step(1);
      if (issued < 0) begin
        issued = reference.issue_cycle_of(atomic);
      end

      // Count the new requests that pass the atomic. A new atomic is staged for a cycle after S2 and heads its
      // queue in its cycle n + 4, and a request reaches its port four cycles after it leaves S3.
      if (cycle >= accepted + 8 && issued < 0) begin
        passed += ordinary_on_ports(0);
      end
      passed_by_cycle[cycle] = passed;
      if (cl_req_credit[0]) begin
        if (cycle - last_credit > 2 && pause_start < 0) begin
          pause_start = last_credit + 1;
          $display("waiting: cl0_req_credit paused in cycles %0d to %0d, %0d cycles after the atomic was accepted",
                   pause_start, cycle - 1, pause_start - accepted);
        end
        last_credit = cycle;
      end
    end

    // The atomic unit adds its own pipeline and the allocator to the 300 cycles in the slice
    if (issued < 0) begin
      fail($sformatf("the atomic never left while cluster 0 kept sending, %0d cycles after it was accepted",
                     cycle - accepted));
    end else begin
      $display("waiting: the atomic reached its port %0d cycles after it was accepted", issued - accepted);
      if (issued - accepted > WAIT_BOUND + 20) begin
        fail($sformatf("the atomic reached its port %0d cycles after it was accepted, beyond the waiting bound %s",
                       issued - accepted, $sformatf("of %0d cycles", WAIT_BOUND)));
      end
    end
    if (pause_start < 0) begin
      fail("cl0_req_credit never paused while the atomic waited behind new requests");
    end else begin
      if (pause_start < accepted + HOLD_AFTER) begin
        fail($sformatf("cl0_req_credit paused in cycle %0d, before the atomic had waited %0d passed cycles",
                       pause_start, HOLD_AFTER));
      end
      check_hold_count("the atomic", pause_start, passed_by_cycle);
    end
    stop_traffic();
    drain(2000);
  endtask

  // A released dependent and released atomics wait together behind a burst of new requests. Once the burst has
  // left, the two kinds take turns, so the dependent waits for one atomic at most.
  task automatic waiting_turns();
    logic [31:0] predecessor;
    logic [31:0] dependent;
    logic [31:0] burst [$];
    longint start;
    longint last_burst;
    longint issued;
    $display("waiting: a released dependent and three released atomics behind a burst of 60 new requests");
    set_coprocessors(coprocessor0.LATENCY_MIN, 20);
    set_coprocessors(coprocessor0.LATENCY_MAX, 20);
    start = cycle + 4;
    predecessor = send(0, 48'h07C4A0000000, opcode_to(2, 0), 3'd0, $urandom, start);
    for (int i = 1; i < 4; i++) begin
      void'(send(0, 48'h07C4A0000000 + 48'(i) * 48'h10001, opcode_to(2, 0), 3'(i), $urandom, start + i));
    end
    dependent = send(0, 48'h07C4A0000000, opcode_to(2, 0), 3'd4, $urandom, start + 4);
    for (int i = 1; i < 4; i++) begin
      void'(send(0, 48'h07C4A0000000 + 48'(i) * 48'h10001, opcode_to(1, 1), 3'(4 + i), 32'h07C4A000 + 32'(i),
                 start + 4 + i));
    end
    for (int i = 0; i < 60; i++) begin
      burst.push_back(send(0, 48'h0B0B57000000 + 48'(i) * 48'h10001, opcode_to(i % 2 == 0 ? 0 : 3, 0), 3'(i),
                           $urandom, start + 8 + i));
    end
    drain(2000);
    last_burst = -1;
    foreach (burst[i]) begin
      if (reference.issue_cycle_of(burst[i]) > last_burst) begin
        last_burst = reference.issue_cycle_of(burst[i]);
      end
    end
    issued = reference.issue_cycle_of(dependent);
    $display("waiting: the burst's last request reached its port in cycle %0d, the dependent in cycle %0d",
             last_burst, issued);
    if (reference.response_cycle_of(predecessor) >= last_burst - 20) begin
      fail("the dependent's predecessor was not answered well before the end of the burst");
    end
    if (issued > last_burst + 2) begin
      fail($sformatf("the released dependent reached its port %0d cycles after the burst, %s", issued - last_burst,
                     "more than one atomic went before it"));
    end
  endtask

  task automatic test_waiting();
    $display("waiting: waiting requests pass new requests for a bounded time and never hold them back");
    defaults();
    apply_reset(6);
    released_dependent();
    blocked_atomics();
    passed_atomic();
    waiting_turns();
  endtask

  //--------------------------------------------------------------------------
  // Four clusters at full rate on port 0. Without atomics, a request at the head of its queue at the top waits at
  // most for the other three clusters.
  task automatic test_arbitration();
    longint start;
    int since [5];
    int worst [5];
    int grants [5];
    defaults();
    set_coprocessors(coprocessor0.DEPTH, 31);
    set_coprocessors(coprocessor0.LATENCY_MIN, 20);
    set_coprocessors(coprocessor0.LATENCY_MAX, 20);
    apply_reset(6);
    for (int phase = 0; phase < 8; phase++) begin
      int p;
      bit atomics;
      int limit;
      p = phase % 4;
      atomics = phase >= 4;
      limit = atomics ? 4 : 3;
      start = cycle + 5;
      full_rate_traffic(start, start + 200);
      set_clusters(cluster0.PORT_MODE, 1);
      set_clusters(cluster0.FIXED_PORT, p);
      if (atomics) begin
        $display("arbitration: every cluster sends to port %0d in every cycle, one atomic in four %s", p,
                 "to random addresses");
        set_clusters(cluster0.ATOMIC_PERCENT, 25);
        set_clusters(cluster0.ADDRESS_MODE, 2);
      end else begin
        $display("arbitration: every cluster sends to port %0d in every cycle", p);
      end
      for (int source = 0; source < 5; source++) begin
        since[source] = 0;
        worst[source] = 0;
        grants[source] = 0;
      end
      while (cycle < start + 60) begin
        step(1);
      end
      while (cycle < start + 200) begin
        step(1);
        if (cp_req_valid[p]) begin
          for (int source = 0; source < 5; source++) begin
            if ((cp_req_tag[p][15] ? 4 : int'(cp_req_tag[p][8:7])) == source) begin
              grants[source]++;
              since[source] = 0;
            end else begin
              since[source]++;
              if (since[source] > worst[source]) begin
                worst[source] = since[source];
              end
            end
          end
        end
      end
      if (atomics) begin
        $display("arbitration: the atomic unit got %0d grants of port %0d", grants[4], p);
      end
      for (int c = 0; c < 4; c++) begin
        $display("arbitration: cluster %0d got %0d grants of port %0d, and waited for at most %0d others", c,
                 grants[c], p, worst[c]);
        if (worst[c] > limit) begin
          fail($sformatf("cluster %0d waited for %0d grants of port %0d to other sources in a row, at most %0d %s",
                         c, worst[c], p, limit, "are allowed"));
        end
      end
      stop_traffic();
      drain(3000);
    end
  endtask

  //--------------------------------------------------------------------------
  // Waits at the top. The reference judges the Latency rule and rule 5's counted wait of every covered request;
  // these tests set up the cases in which an input stage may hold a request back and report what was judged.

  // An atomic must reach its port within this many cycles of its acceptance when its cluster has no other atomic
  // outstanding, its address is free and its port is not shared: 5 slice stages, 300 cycles of Waiting requests,
  // 2 cycles to the input stage's start, 50 take cycles that may fall on every other cycle, and 20 cycles for the
  // atomic unit's own pipeline, which the interface does not give.
  localparam int ATOMIC_DEADLINE = 5 + 300 + 2 + 2 * 50 + 20;

  task automatic wait_sent(input logic [31:0] serials [$], input int limit);
    int waited;
    bit pending;
    waited = 0;
    pending = 1'b1;
    while (pending && waited < limit) begin
      step(1);
      waited++;
      pending = 1'b0;
      foreach (serials[i]) begin
        if (reference.issue_cycle_of(serials[i]) < 0) begin
          pending = 1'b1;
        end
      end
    end
  endtask

  // Judge an atomic by ATOMIC_DEADLINE, once it is sent or once its deadline has passed
  function automatic void check_atomic_wait(input string test_name, input logic [31:0] serial);
    longint accepted;
    longint issued;
    accepted = reference.accept_cycle_of(serial);
    issued = reference.issue_cycle_of(serial);
    if (accepted < 0) begin
      fail($sformatf("%s: atomic %08h was never accepted", test_name, serial));
    end else if (issued < 0) begin
      fail($sformatf("rule 5: atomic %08h of cluster %0d, accepted in cycle %0d, not sent by cycle %0d, %s", serial,
                     serial[31:30], accepted, cycle, $sformatf("bound %0d cycles", ATOMIC_DEADLINE)));
    end else if (issued - accepted > ATOMIC_DEADLINE) begin
      fail($sformatf("rule 5: atomic %08h of cluster %0d, accepted in cycle %0d, sent in cycle %0d, %0d cycles, %s",
                     serial, serial[31:30], accepted, issued, issued - accepted,
                     $sformatf("bound %0d cycles", ATOMIC_DEADLINE)));
    end else begin
      $display("%s: atomic %08h of cluster %0d went %0d cycles after its acceptance", test_name, serial,
               serial[31:30], issued - accepted);
    end
  endfunction

  // Sort requests by the reference's Latency verdict
  function automatic void count_verdicts(input logic [31:0] serials [$], output int verdicts [4]);
    verdicts = '{default: 0};
    foreach (serials[i]) begin
      verdicts[reference.latency_verdict_of(serials[i])]++;
    end
  endfunction

  // An input stage asks for the atomic unit and may lose it to another stage in the cycle in which a clear request
  // of its cluster is due at n + 7. Cluster 2 sends an atomic and, 1 to 7 cycles later, three clear requests for
  // port 0, which nothing else uses. One to three other clusters send atomics up to two cycles either side of it.
  // Each round starts with a reset, because a late request ends the Latency rule's cover of its cluster until the
  // next one.
  task automatic test_lost_atomic_pick();
    logic [31:0] clear [$];
    logic [31:0] round_serials [$];
    int verdicts [4];
    int totals [4];
    int heads_covered;
    int missed_rounds;
    int round;
    int others [3];
    longint base;
    $display("lost_atomic_pick: atomics of cluster 2 and of other clusters while clear requests of cluster 2 %s",
             "are due at n + 7");
    defaults();
    set_coprocessors(coprocessor0.DEPTH, 31);
    set_coprocessors(coprocessor0.LATENCY_MIN, 8);
    set_coprocessors(coprocessor0.LATENCY_MAX, 8);
    apply_reset(6);
    others = '{0, 1, 3};
    round = 0;
    totals = '{default: 0};
    heads_covered = 0;
    missed_rounds = 0;
    for (int rivals = 1; rivals <= 3; rivals++) begin
      $display("lost_atomic_pick: %0d other clusters with atomics", rivals);
      for (int lead = -2; lead <= 2; lead++) begin
        for (int offset = 1; offset <= 7; offset++) begin
          apply_reset(6);
          step(8);
          base = cycle + 6;
          round_serials.delete();
          clear.delete();
          round_serials.push_back(send(2, 48'h1A7200000000 + 48'(round) * 48'h10001, opcode_to(1 + round % 3, 1),
                                       3'd0, 32'hA7A00000 + 32'(round) * 32'h10 + 32'd2, base));
          for (int k = 0; k < rivals; k++) begin
            int c;
            c = others[k];
            round_serials.push_back(send(c, 48'h1A7000000000 + 48'(c) * 48'h1000000 + 48'(round) * 48'h10001,
                                         opcode_to(1 + (round + k + 1) % 3, 1), 3'd0,
                                         32'hA7A00000 + 32'(round) * 32'h10 + 32'(c), base + lead));
          end
          for (int i = 0; i < 3; i++) begin
            logic [31:0] serial;
            serial = send(2, 48'h1A72C0000000 + 48'(round) * 48'h10001 + 48'(i) * 48'h100, opcode_to(0, 0),
                          3'(1 + i), $urandom, base + offset + i);
            clear.push_back(serial);
            round_serials.push_back(serial);
          end
          wait_sent(round_serials, 500);
          step(12);

          // Take the round's verdicts before the next reset clears them
          count_verdicts(clear, verdicts);
          foreach (totals[v]) begin
            totals[v] += verdicts[v];
          end
          missed_rounds += int'(verdicts[reference.LATENCY_MISSED] > 0);
          heads_covered += int'(reference.latency_verdict_of(clear[0]) == reference.LATENCY_ON_TIME ||
                                reference.latency_verdict_of(clear[0]) == reference.LATENCY_MISSED);
          round++;
        end
      end
    end
    drain(2000);

    // The first clear request of every round must have been judged at n + 7, or the case did not arise
    $display("lost_atomic_pick: %0d rounds, clear requests %0d on time, %0d not covered, %0d missed, in %0d rounds",
             round, totals[reference.LATENCY_ON_TIME], totals[reference.LATENCY_UNCOVERED],
             totals[reference.LATENCY_MISSED], missed_rounds);
    if (heads_covered != round) begin
      fail($sformatf("lost_atomic_pick: only %0d of %0d first clear requests were covered by the Latency rule",
                     heads_covered, round));
    end
  endtask

  // Rounds of two_port_turns: a head request of cluster 0 for one port, then eight for the other, sent back to
  // back. Counts the rounds in which the head waited with a credit while the stage sent to the other port. Each
  // round starts with a reset, because a late head ends the Latency rule's cover of its cluster until the next one.
  task automatic two_port_rounds(input int first_round, input int rounds, inout int judged, inout int passed_rounds,
                                 inout int longest);
    logic [31:0] head;
    logic [31:0] round_serials [$];
    longint base;
    for (int round = first_round; round < first_round + rounds; round++) begin
      int first_port;
      int passed;
      apply_reset(6);
      step(40);
      first_port = round % 2;
      base = cycle + 2;
      round_serials.delete();
      head = send(0, 48'h2B0700000000 + 48'(round) * 48'h10001, opcode_to(first_port, 0), 3'(round), $urandom, base);
      round_serials.push_back(head);
      for (int i = 1; i <= 8; i++) begin
        round_serials.push_back(send(0, 48'h2B0780000000 + 48'(round) * 48'h10001 + 48'(i) * 48'h100,
                                     opcode_to(1 - first_port, 0), 3'(round + i), $urandom, base + i));
      end
      wait_sent(round_serials, 2000);
      passed = 0;
      for (int i = 1; i <= 8; i++) begin
        if (reference.issue_cycle_of(round_serials[i]) >= 0 &&
            reference.issue_cycle_of(round_serials[i]) < reference.issue_cycle_of(head)) begin
          passed++;
        end
      end
      if (reference.start_cycle_of(head) >= 0) begin
        judged++;
        if (reference.counted_cycles_of(head) > longest) begin
          longest = reference.counted_cycles_of(head);
        end
        if (passed > 0 && reference.counted_cycles_of(head) > 0) begin
          passed_rounds++;
        end
      end else begin
        fail($sformatf("two_port_turns: head request %08h of round %0d had no start cycle at n + 7", head, round));
      end
      step(3 + round % 5);
    end
  endtask

  // Cluster 0 holds requests for ports 0 and 1 while cluster 1 keeps port 0 and cluster 2 keeps port 1 busy. Each
  // head request must get its turn within rule 5's counted bound while its stage sends to the other port. The
  // second phase gives both ports four credits that come back slowly, so that the stage holds waiting requests for
  // both.
  task automatic test_two_port_turns();
    int judged;
    int passed_rounds;
    int longest;
    $display("two_port_turns: cluster 0 holds requests for ports 0 and 1, clusters 1 and 2 keep both ports busy");
    defaults();
    set_coprocessors(coprocessor0.DEPTH, 31);
    set_coprocessors(coprocessor0.LATENCY_MIN, 20);
    set_coprocessors(coprocessor0.LATENCY_MAX, 20);
    judged = 0;
    passed_rounds = 0;
    longest = 0;
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) begin
        $display("two_port_turns: ports 0 and 1 with four credits, each entry freed 6 cycles after its request");
        for (int p = 0; p < 2; p++) begin
          set_coprocessor(p, coprocessor0.DEPTH, 4);
          set_coprocessor(p, coprocessor0.DRAIN_MIN, 6);
          set_coprocessor(p, coprocessor0.DRAIN_MAX, 6);
        end
      end
      for (int c = 1; c < 3; c++) begin
        set_cluster(c, cluster0.PORT_MODE, 1);
        set_cluster(c, cluster0.FIXED_PORT, c - 1);
        set_cluster(c, cluster0.GROUP_MODE, 0);
        set_cluster(c, cluster0.GENERATE_START, cycle + 4);
        set_cluster(c, cluster0.GENERATE_STOP, cycle + 100000);
        set_cluster(c, cluster0.GENERATE_ON, 1);
      end
      two_port_rounds(24 * phase, 24, judged, passed_rounds, longest);
      stop_traffic();
      drain(3000);
    end
    $display("two_port_turns: %0d of 48 heads judged by rule 5, longest %0d counted cycles, %s", judged, longest,
             $sformatf("%0d heads waited with a credit while the stage sent to the other port", passed_rounds));
    if (passed_rounds == 0) begin
      fail("two_port_turns: no head waited with a credit while its stage sent to the other port");
    end
  endtask

  // Ordinary requests of cluster 0 on the other ports in this cycle
  function automatic int sends_beside(input int c, input int port);
    int count;
    count = 0;
    for (int p = 0; p < 4; p++) begin
      if (p != port && cp_req_valid[p] && !cp_req_tag[p][15] && int'(cp_req_tag[p][8:7]) == c) begin
        count++;
      end
    end
    return count;
  endfunction

  // One round of missed_then_passed: the head request of cluster 0 for port 0, then a stream of cluster 0 to ports 1
  // to 3 for 400 cycles. With lead set, a request for port 0 goes just before the head, so that the port's round
  // robin has just served the stage when the head is due. Returns whether the head missed n + 7.
  task automatic passed_head(input int round, input bit lead, output bit missed);
    logic [31:0] head;
    longint start;
    int passed;
    if (lead) begin
      void'(send(0, 48'h3C0C00000000 + 48'(round) * 48'h10001, opcode_to(0, 0), 3'd1, $urandom, cycle + 1));
    end
    head = send(0, 48'h3C0D00000000 + 48'(round) * 48'h10001, opcode_to(0, 0), 3'd0, $urandom, cycle + 2);
    set_cluster(0, cluster0.PORT_MODE, 3);
    set_cluster(0, cluster0.GROUP_MODE, 3);
    set_cluster(0, cluster0.FIXED_GROUP, 0);
    set_cluster(0, cluster0.IDLE_PERCENT, 0);
    set_cluster(0, cluster0.ATOMIC_PERCENT, 0);
    set_cluster(0, cluster0.GENERATE_START, cycle + 3);
    set_cluster(0, cluster0.GENERATE_STOP, cycle + 403);
    set_cluster(0, cluster0.GENERATE_ON, 1);
    passed = 0;
    start = -1;
    for (int waited = 0; waited < 600 && reference.issue_cycle_of(head) < 0; waited++) begin
      step(1);
      start = reference.start_cycle_of(head);
      if (start >= 0 && cycle >= start) begin
        passed += sends_beside(0, 0);
      end
    end
    set_cluster(0, cluster0.GENERATE_ON, 0);
    missed = reference.latency_verdict_of(head) != reference.LATENCY_ON_TIME;
    if (start < 0) begin
      fail($sformatf("missed_then_passed: head request %08h had no start cycle at n + 7", head));
    end else if (reference.issue_cycle_of(head) < 0) begin
      $display("missed_then_passed: round %0d, head %08h still waits after %0d counted cycles, passed by %0d", round,
               head, reference.counted_cycles_of(head), passed);
    end else begin
      $display("missed_then_passed: round %0d, head %08h sent at n + %0d after %0d counted cycles, passed by %0d",
               round, head, reference.issue_cycle_of(head) - reference.accept_cycle_of(head),
               reference.counted_cycles_of(head), passed);
    end

    // Let cluster 0 empty before the next head, which must find no earlier request of its cluster waiting
    for (int waited = 0; waited < 3000 && reference.unissued[0].size() > 0; waited++) begin
      step(1);
    end
    step(10);
  endtask

  // A request misses n + 7, first for want of a port credit and then because another cluster wins its port, and
  // its own stage then passes later requests for other ports in every cycle. Each round starts with a reset,
  // because a late head ends the Latency rule's cover of its cluster until the next one.
  task automatic test_missed_then_passed();
    int missed_rounds;
    bit missed;
    $display("missed_then_passed: port 0 without a credit at n + 7, then cluster 0 sends to ports 1 to 3 %s",
             "in every cycle");
    defaults();
    set_coprocessors(coprocessor0.DEPTH, 31);
    set_coprocessors(coprocessor0.LATENCY_MIN, 20);
    set_coprocessors(coprocessor0.LATENCY_MAX, 20);
    set_coprocessor(0, coprocessor0.DEPTH, 2);
    set_coprocessor(0, coprocessor0.DRAIN_MIN, 40);
    set_coprocessor(0, coprocessor0.DRAIN_MAX, 40);

    // Two requests of cluster 1 take both credits of port 0 just before the head is due
    missed_rounds = 0;
    for (int round = 0; round < 4; round++) begin
      apply_reset(6);
      step(20);
      void'(send(1, 48'h3C1B00000000 + 48'(round) * 48'h10001, opcode_to(0, 0), 3'd0, $urandom, cycle + 1));
      void'(send(1, 48'h3C1B80000000 + 48'(round) * 48'h10001, opcode_to(0, 0), 3'd1, $urandom, cycle + 2));
      step(2);
      passed_head(round, 1'b0, missed);
      missed_rounds += int'(missed);
    end
    if (missed_rounds == 0) begin
      fail("missed_then_passed: no head request missed n + 7 for want of a port credit");
    end

    // Clusters 1 to 3 keep port 0 busy in every cycle, so that one of them wins it in the heads' cycle n + 7
    $display("missed_then_passed: clusters 1 to 3 send to port 0 in every cycle");
    set_coprocessor(0, coprocessor0.DEPTH, 31);
    set_coprocessor(0, coprocessor0.DRAIN_MIN, 1);
    set_coprocessor(0, coprocessor0.DRAIN_MAX, 1);
    for (int c = 1; c < 4; c++) begin
      set_cluster(c, cluster0.PORT_MODE, 1);
      set_cluster(c, cluster0.FIXED_PORT, 0);
      set_cluster(c, cluster0.GROUP_MODE, 0);
      set_cluster(c, cluster0.GENERATE_START, cycle + 4);
      set_cluster(c, cluster0.GENERATE_STOP, cycle + 100000);
      set_cluster(c, cluster0.GENERATE_ON, 1);
    end
    missed_rounds = 0;
    for (int round = 4; round < 16; round++) begin
      apply_reset(6);
      step(40);
      passed_head(round, 1'b1, missed);
      missed_rounds += int'(missed);
      step(round % 4);
    end
    stop_traffic();
    drain(3000);
    $display("missed_then_passed: %0d of 12 heads missed n + 7 beside clusters 1 to 3", missed_rounds);
    if (missed_rounds == 0) begin
      fail("missed_then_passed: no head request missed n + 7 while other clusters used its port");
    end
  endtask

  // One round of arrival_ahead: request A of cluster 0 for port 1 and request R on A's key for port 0, which is
  // released by A's answer. Returns the longest pause of cl0_req_credit while R waited and the requests judged.
  task automatic released_round(input int round, input int burst_offset, output int pause, output int judged);
    logic [31:0] first;
    logic [31:0] released;
    logic [47:0] key;
    longint last_credit;
    int checks_start;
    key = 48'h6A7700000000 + 48'(round) * 48'h10001;
    checks_start = reference.latency_checks;
    first = send(0, key, opcode_to(1, 0), 3'd0, $urandom, cycle + 2);
    released = send(0, key, opcode_to(0, 0), 3'd0, $urandom, cycle + 3);
    while (reference.response_cycle_of(first) < 0) begin
      step(1);
    end

    // Four requests for port 0, one every other cycle, around R's arrival at the top, or a stream to ports 1 to 3
    // with a free cycle in 32
    if (burst_offset >= 0) begin
      for (int i = 0; i < 4; i++) begin
        void'(send(0, key + 48'h100 + 48'(i), opcode_to(0, 0), 3'(1 + i), $urandom, cycle + burst_offset + 2 * i));
      end
    end else begin
      set_cluster(0, cluster0.PORT_MODE, 3);
      set_cluster(0, cluster0.GROUP_MODE, 3);
      set_cluster(0, cluster0.FIXED_GROUP, 0);
      set_cluster(0, cluster0.IDLE_PERCENT, 0);
      set_cluster(0, cluster0.IDLE_INTERVAL, 32);
      set_cluster(0, cluster0.IDLE_PHASE, (cycle + 2) % 32);
      set_cluster(0, cluster0.ATOMIC_PERCENT, 0);
      set_cluster(0, cluster0.GENERATE_START, cycle + 1);
      set_cluster(0, cluster0.GENERATE_STOP, cycle + 600);
      set_cluster(0, cluster0.GENERATE_ON, 1);
    end
    last_credit = cycle;
    pause = 0;
    for (int waited = 0; waited < 600 && reference.issue_cycle_of(released) < 0; waited++) begin
      step(1);
      if (cl_req_credit[0]) begin
        if (cycle - last_credit - 1 > pause) begin
          pause = int'(cycle - last_credit - 1);
        end
        last_credit = cycle;
      end
    end
    set_cluster(0, cluster0.GENERATE_ON, 0);
    set_cluster(0, cluster0.IDLE_INTERVAL, 0);
    for (int waited = 0; waited < 3000 && reference.unissued[0].size() > 0; waited++) begin
      step(1);
    end
    step(10);
    judged = reference.latency_checks - checks_start;
    if (reference.issue_cycle_of(released) < 0) begin
      fail($sformatf("arrival_ahead: released request %08h was not sent in round %0d", released, round));
    end
  endtask

  // A released request of cluster 0 waits at the top for port 0 while clear requests of cluster 0 arrive, and every
  // arrival must make n + 7. First cluster 1 keeps port 0 busy, so that the released request sometimes loses it
  // and four requests for port 0 arrive behind it. Then port 0 has two credits that come back 40 cycles after use,
  // two requests of cluster 1 take them, and cluster 0 sends to ports 1 to 3 in every cycle, so that the stage
  // holds the cluster's credits and the last arrivals come after the cluster has stopped. The released request
  // found its key in flight, so it never ends the Latency rule's cover of the others.
  task automatic test_arrival_ahead();
    int pause;
    int judged;
    int total;
    int paused_rounds;
    $display("arrival_ahead: a released request waits at port 0 while cluster 1 keeps port 0 busy");
    defaults();
    set_coprocessors(coprocessor0.DEPTH, 31);
    set_coprocessors(coprocessor0.LATENCY_MIN, 20);
    set_coprocessors(coprocessor0.LATENCY_MAX, 20);
    set_cluster(1, cluster0.PORT_MODE, 1);
    set_cluster(1, cluster0.FIXED_PORT, 0);
    set_cluster(1, cluster0.GROUP_MODE, 0);
    set_cluster(1, cluster0.GENERATE_START, 0);
    set_cluster(1, cluster0.GENERATE_STOP, 64'h7FFFFFFFFFFFFFFF);
    set_cluster(1, cluster0.GENERATE_ON, 1);
    total = 0;
    for (int round = 0; round < 32; round++) begin
      apply_reset(6);
      step(20 + round % 4);
      released_round(round, 1 + round / 4, pause, judged);
      total += judged;
    end
    $display("arrival_ahead: %0d requests judged at n + 7 beside cluster 1", total);
    set_cluster(1, cluster0.GENERATE_ON, 0);

    $display("arrival_ahead: a released request waits for a port 0 credit while cluster 0 sends to ports 1 to 3");
    set_coprocessor(0, coprocessor0.DEPTH, 2);
    set_coprocessor(0, coprocessor0.DRAIN_MIN, 40);
    set_coprocessor(0, coprocessor0.DRAIN_MAX, 40);
    total = 0;
    paused_rounds = 0;
    for (int round = 32; round < 40; round++) begin
      apply_reset(6);
      step(20);
      void'(send(1, 48'h6A7B00000000 + 48'(round) * 48'h10001, opcode_to(0, 0), 3'd0, $urandom, cycle + 20));
      void'(send(1, 48'h6A7B80000000 + 48'(round) * 48'h10001, opcode_to(0, 0), 3'd1, $urandom, cycle + 21));
      released_round(round, -1, pause, judged);
      total += judged;
      paused_rounds += int'(pause > 2);
      $display("arrival_ahead: round %0d, longest credit pause %0d cycles while the released request waited", round,
               pause);
    end
    $display("arrival_ahead: %0d requests judged at n + 7, credits paused in %0d of 8 rounds", total,
             paused_rounds);
    if (paused_rounds == 0) begin
      fail("arrival_ahead: the stage never held the credits of cluster 0 while the released request waited");
    end
  endtask

  // Atomics of two clusters wait while cluster 0 streams ordinary requests to ports 1 to 3 in every cycle. Both
  // atomics go to port 0, which nothing else uses.
  task automatic test_streaming_atomics();
    logic [31:0] atomics [$];
    longint base;
    $display("streaming_atomics: cluster 0 streams to ports 1 to 3, atomics of cluster 0 and one other cluster wait");
    defaults();
    set_coprocessors(coprocessor0.DEPTH, 31);
    set_coprocessors(coprocessor0.LATENCY_MIN, 20);
    set_coprocessors(coprocessor0.LATENCY_MAX, 20);
    apply_reset(6);

    // Keep the stream out of group 0, whose slots would fill behind a waiting atomic and stall the slice
    set_cluster(0, cluster0.PORT_MODE, 3);
    set_cluster(0, cluster0.GROUP_MODE, 3);
    set_cluster(0, cluster0.FIXED_GROUP, 0);
    set_cluster(0, cluster0.IDLE_PERCENT, 0);
    set_cluster(0, cluster0.ATOMIC_PERCENT, 0);
    set_cluster(0, cluster0.GENERATE_START, cycle + 4);
    set_cluster(0, cluster0.GENERATE_STOP, cycle + 100000);
    set_cluster(0, cluster0.GENERATE_ON, 1);
    step(40);
    for (int round = 0; round < 6; round++) begin
      int other;
      other = 1 + round % 3;
      base = cycle + 2;
      atomics.delete();
      $display("streaming_atomics: round %0d, atomic of cluster %0d %s", round, round % 2 == 0 ? 0 : other,
               $sformatf("first, then one of cluster %0d", round % 2 == 0 ? other : 0));
      atomics.push_back(send(0, 48'h4D0A00000000 + 48'(round) * 48'h10001, opcode_to(0, 1), 3'd0,
                             32'h4D0A0000 + 32'(round), base + (round % 2 == 0 ? 0 : 3)));
      atomics.push_back(send(other, 48'h4D0B00000000 + 48'(round) * 48'h10001, opcode_to(0, 1), 3'd0,
                             32'h4D0B0000 + 32'(round), base + (round % 2 == 0 ? 3 : 0)));
      wait_sent(atomics, ATOMIC_DEADLINE + 20);
      foreach (atomics[i]) begin
        check_atomic_wait("streaming_atomics", atomics[i]);
      end
      step(20);
    end
    stop_traffic();
    drain(3000);
  endtask

  // An atomic of cluster 0 while its stage holds requests for ports 0 and 1, both kept busy by clusters 1 to 3.
  // The atomic goes to port 2, which nothing else uses.
  task automatic test_atomic_two_ports();
    logic [31:0] atomics [$];
    longint base;
    $display("atomic_two_ports: an atomic of cluster 0 while its stage waits at ports 0 and 1, both busy");
    defaults();
    set_coprocessors(coprocessor0.DEPTH, 31);
    set_coprocessors(coprocessor0.LATENCY_MIN, 20);
    set_coprocessors(coprocessor0.LATENCY_MAX, 20);
    apply_reset(6);
    for (int c = 1; c < 4; c++) begin
      set_cluster(c, cluster0.PORT_MODE, 1);
      set_cluster(c, cluster0.FIXED_PORT, c == 2 ? 1 : 0);
      set_cluster(c, cluster0.GROUP_MODE, 0);
      set_cluster(c, cluster0.GENERATE_START, cycle + 4);
      set_cluster(c, cluster0.GENERATE_STOP, cycle + 100000);
      set_cluster(c, cluster0.GENERATE_ON, 1);
    end
    step(40);

    // Ordinary requests alternate between ports 0 and 1 in groups 1 to 7, with an atomic in group 0 after every 200
    base = cycle + 2;
    for (int i = 0; i < 1200; i++) begin
      if (i % 200 == 50) begin
        atomics.push_back(send(0, 48'h5A7200000000 + 48'(i) * 48'h10001, opcode_to(2, 1), 3'd0,
                               32'h5A720000 + 32'(i), base + i));
      end
      void'(send(0, 48'h5A7300000000 + 48'(i) * 48'h10001, opcode_to(i % 2, 0), 3'(1 + i % 7), $urandom, base + i));
    end
    wait_sent(atomics, 6000);
    foreach (atomics[i]) begin
      check_atomic_wait("atomic_two_ports", atomics[i]);
    end
    stop_traffic();
    drain(6000);
  endtask

  // Waiters for reorder slots ahead of a new request of their group. Cluster 0 sends requests of group 0 to port 1,
  // which answers after 300 cycles, 16 requests of group 1 to port 3, and then requests of group 1 on the keys of
  // the first ones, which park and wait for slots because group 1 holds 16. Request B of group 1 with a fresh key
  // for port 0 follows while the 16 retire. Group 1 gets at most one late slot every second cycle and retires one
  // request per cycle, so B can find waiters although its group has room, and it then waits for a slot itself.
  task automatic test_slot_waiters();
    logic [31:0] holders [$];
    logic [31:0] probe;
    logic [47:0] base_key;
    longint base;
    longint first_retired;
    int round;
    int verdicts [4];
    int excused;
    int late_excused;
    int causes [8];
    $display("slot_waiters: a new request of group 1 behind parked requests that wait for its slots");
    defaults();
    set_coprocessors(coprocessor0.DEPTH, 31);
    set_coprocessor(1, coprocessor0.LATENCY_MIN, 300);
    set_coprocessor(1, coprocessor0.LATENCY_MAX, 300);
    apply_reset(6);
    verdicts = '{default: 0};
    causes = '{default: 0};
    late_excused = 0;
    round = 0;

    // Run one round for each count of waiters and each offset of B
    for (int waiting = 8; waiting <= 12; waiting += 2) begin
      for (int offset = 6; offset <= 30; offset++) begin
        base = cycle + 4;
        base_key = 48'h5107A0000000 + 48'(round) * 48'h10000;
        holders.delete();
        for (int i = 0; i < waiting; i++) begin
          void'(send(0, base_key + 48'(i), opcode_to(1, 0), 3'd0, $urandom, base + i));
        end
        for (int i = 0; i < 16; i++) begin
          holders.push_back(send(0, base_key + 48'h100 + 48'(i), opcode_to(3, 0), 3'd1, $urandom, base + waiting + i));
        end
        for (int i = 0; i < waiting; i++) begin
          void'(send(0, base_key + 48'(i), opcode_to(2, 0), 3'd1, $urandom, base + waiting + 16 + i));
        end
        probe = send(0, base_key + 48'h200, opcode_to(0, 0), 3'd1, $urandom, base + 2 * waiting + 50 + offset);
        drain(2000);

        // Sort B by the reference's verdict and the condition that excused it
        first_retired = -1;
        foreach (holders[i]) begin
          if (first_retired < 0 || reference.retire_cycle_of(holders[i]) < first_retired) begin
            first_retired = reference.retire_cycle_of(holders[i]);
          end
        end
        verdicts[reference.latency_verdict_of(probe)]++;
        excused = reference.latency_cause_of(probe);
        if (excused >= 0) begin
          causes[excused]++;
        end
        if (excused == reference.CONDITION_SLOT &&
            reference.issue_cycle_of(probe) > reference.accept_cycle_of(probe) + 7) begin
          late_excused++;
        end
        $display("slot_waiters: %0d waiters, B accepted %0d cycles after group 1 began to retire, sent at n + %0d, %s",
                 waiting, reference.accept_cycle_of(probe) - first_retired,
                 reference.issue_cycle_of(probe) - reference.accept_cycle_of(probe),
                 excused >= 0 ? {"excused, ", reference.condition_name(excused)} :
                 reference.latency_verdict_of(probe) == reference.LATENCY_ON_TIME ? "on time" : "missed");
        round++;
      end
    end
    $display("slot_waiters: %0d rounds, B on time in %0d, excused in %0d (%0d with a waiter of its group, %0d of %s",
             round, verdicts[reference.LATENCY_ON_TIME], verdicts[reference.LATENCY_UNCOVERED],
             causes[reference.CONDITION_SLOT], late_excused, "them late)");
    if (late_excused == 0) begin
      fail("slot_waiters: no late request was excused by an earlier waiter of its group alone");
    end
  endtask

  //--------------------------------------------------------------------------
  // Reset in mid-traffic, with the neighbours reset in the same cycles
  task automatic first_transfers(input int low_cycles);
    logic [31:0] value;
    logic [31:0] first [4];
    longint base;
    apply_reset(low_cycles);
    base = cycle;

    // A request in the cycle after the first credit, a stray response in the first cycle with a credit
    for (int c = 0; c < 4; c++) begin
      first[c] = send(c, 48'hF1257000000 + 48'(c), opcode_to(c, 0), 3'(c), $urandom, base + 5);
    end
    inject(0, {1'b0, 6'd0, 2'd1, 7'd5}, 64'h0BAD0BAD00000001, base + 5);
    inject(1, {1'b1, 6'd7, 2'd2, 7'd9}, 64'h0BAD0BAD00000002, base + 5);
    injected += 2;
    injected_atomic += 1;
    bus.read(low_cycles > 1 ? STATUS_OFFSET : PORT_MAP_OFFSET, value);
    bus.read(CONTROL_OFFSET, value);
    bus.read(ERROR_OFFSET, value);
    step(40);
    bus.read(ERROR_OFFSET, value);
    $display("reset: ERROR reads %02h after stray responses for slices 1 and 2", value);
    if (value != 32'h16) begin
      fail($sformatf("ERROR reads %08h, expected 00000016", value));
    end
    bus.write(ERROR_OFFSET, 32'h16);
    bus.read(ERROR_OFFSET, value);
    for (int c = 0; c < 4; c++) begin
      if (reference.accept_cycle_of(first[c]) != base + 5) begin
        fail($sformatf("the first request of cluster %0d went in cycle %0d, the first credit allows cycle 5", c,
                       reference.accept_cycle_of(first[c]) - base));
      end
    end
  endtask

  task automatic random_phase(input longint length);
    set_clusters(cluster0.PORT_MODE, 2);
    set_clusters(cluster0.GROUP_MODE, 1);
    set_clusters(cluster0.IDLE_PERCENT, 10);
    set_clusters(cluster0.ATOMIC_PERCENT, 8);
    set_clusters(cluster0.ADDRESS_COUNT, 3);
    set_clusters(cluster0.RECENT_PERCENT, 15);
    set_clusters(cluster0.HOT_PERCENT, 10);
    set_clusters(cluster0.GENERATE_START, cycle + 2);
    set_clusters(cluster0.GENERATE_STOP, cycle + 2 + length);
    set_clusters(cluster0.GENERATE_ON, 1);
    step(int'(length));
  endtask

  // Name of a register for the messages
  function automatic string register_name(input logic [11:0] address);
    int n;
    n = int'(address[3:2]);
    case (address[11:4])
      8'h02: return $sformatf("ACCEPT_COUNT %0d", n);
      8'h03: return $sformatf("RETIRE_COUNT %0d", n);
      8'h04: return $sformatf("PARK_COUNT %0d", n);
      8'h05: return $sformatf("STALL_COUNT %0d", n);
      8'h06: return $sformatf("ISSUE_COUNT %0d", n);
      default: begin
        case (address)
          ID_OFFSET: return "ID";
          CONTROL_OFFSET: return "CONTROL";
          STATUS_OFFSET: return "STATUS";
          ERROR_OFFSET: return "ERROR";
          PORT_MAP_OFFSET: return "PORT_MAP";
          ATOMIC_COUNT_OFFSET: return "ATOMIC_COUNT";
          ATOMIC_WAIT_OFFSET: return "ATOMIC_WAIT";
          default: return $sformatf("%03h", address);
        endcase
      end
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address)
      ID_OFFSET: return 32'h43524601;
      STATUS_OFFSET: return 32'h0000001F;
      PORT_MAP_OFFSET: return 32'hE4E4E4E4;
      default: return 32'h0;
    endcase
  endfunction

  // Read registers back to back from cycle 1 after reset and compare each with its reset value
  task automatic read_reset_values(input logic [11:0] addresses [$], output int wrong, output string seen);
    logic [31:0] values [$];
    bus.read_pipelined(addresses, values);
    wrong = 0;
    seen = "";
    foreach (values[i]) begin
      if (values[i] !== reset_value(addresses[i])) begin
        wrong++;
        seen = {seen, $sformatf(" %s=%0h", register_name(addresses[i]), values[i])};
      end
    end
  endtask

  // Power-up reset of exactly three edges, then every register from cycle 1. Registers start as the simulator's
  // start option says. Only a start at ones or at random gives the fabric events of its own before its reset takes
  // hold, so a run that starts at zero checks the reset values alone.
  task automatic power_up_reset();
    logic [11:0] addresses [$];
    int wrong;
    string seen;
    string start;
    start = start_state == 32'h0 ? "at zero" : start_state == 32'hFFFFFFFF ? "at ones" : "at random";
    $display("reset: power-up, rst_n low for three edges, registers started %s", start);
    for (int i = 0; i < 27; i++) begin
      addresses.push_back(register_address(i));
    end
    repeat (3) @(posedge clk);
    rst_n <= #(1ps) 1'b1;
    @(posedge clk);
    read_reset_values(addresses, wrong, seen);
    $display("reset: power-up, %0d of %0d reads from cycle 1 differ from the reset value%s", wrong, addresses.size(),
             seen);
    if (wrong > 0) begin
      fail($sformatf("%0d registers read other than their reset value from cycle 1 after power-up:%s", wrong, seen));
    end
  endtask

  // Neighbours of one round of traffic into a three-cycle reset
  function automatic void reset_round_neighbours();
    for (int i = 0; i < 4; i++) begin
      set_cluster(i, cluster0.HOT_COUNT, $urandom_range(30, 1));
      set_coprocessor(i, coprocessor0.DEPTH, $urandom_range(8, 1));
    end
  endfunction

  function automatic int answers_pending();
    return coprocessor0.answer_tag.size() + coprocessor1.answer_tag.size() + coprocessor2.answer_tag.size() +
           coprocessor3.answer_tag.size();
  endfunction

  // Move CONTROL, PORT_MAP and ERROR off their reset values while the fabric is idle, so that the next reset has
  // to restore them
  task automatic leave_reset_values(input int round, output logic [31:0] map, output logic [31:0] value);
    logic [15:0] tag;
    logic [4:0]  bits;
    int          c;
    bit          atomic;

    // Wait for the reset's request credits, because the clusters check that they come in cycles 4 to 11
    while (reset_cycle <= 3 + CREDITS) begin
      step(1);
    end

    // Change the port map with every slice quiesced
    map = $urandom;
    if (map == reset_value(PORT_MAP_OFFSET)) begin
      map = ~map;
    end
    bus.write(CONTROL_OFFSET, 32'hF);
    bus.write(PORT_MAP_OFFSET, map);
    bus.write(CONTROL_OFFSET, 32'h0);
    set_clusters(cluster0.PORT_MAP, map);

    // Send a stray response, so that ERROR holds its bits into the reset. No entry and no atomic index is in
    // flight now, so any tag is stray.
    c = $urandom_range(3);
    atomic = 1'($urandom_range(1));
    tag = {atomic, 6'($urandom_range(63)), 2'(c), 7'($urandom_range(127))};
    bits = {atomic, 4'(1 << c)};
    inject($urandom_range(3), tag, 64'h0BAD0BAD00000000 + 64'(round), cycle + 1);
    injected++;
    injected_atomic += atomic;
    step(24);
    bus.read(ERROR_OFFSET, value);
    if (value !== 32'(bits)) begin
      fail($sformatf("round %0d: ERROR reads %08h after a stray response with tag %04h, expected %08h", round, value,
                     tag, 32'(bits)));
    end
  endtask

  // Rounds of traffic into a reset of exactly three edges, each followed from cycle 1 by every register read twice
  task automatic three_cycle_rounds(input int rounds);
    logic [11:0] addresses [$];
    int wrong;
    int wrong_total;
    int wrong_rounds;
    string seen;
    $display("reset: %0d rounds of traffic into a three-cycle reset, every register read from cycle 1", rounds);
    wrong_total = 0;
    wrong_rounds = 0;

    // Drain the traffic of the five-cycle reset, then start empty with the first round's neighbours
    stop_traffic();
    drain(5000);
    set_clusters(cluster0.PORT_MAP, 32'hE4E4E4E4);
    set_clusters(cluster0.ATOMIC_PORT, -1);
    set_clusters(cluster0.RSP_DEPTH, 16);
    set_clusters(cluster0.RSP_STALL_PERCENT, 0);
    set_clusters(cluster0.PORT_MODE, 2);
    set_clusters(cluster0.GROUP_MODE, 1);
    set_clusters(cluster0.IDLE_PERCENT, 0);
    set_clusters(cluster0.ATOMIC_PERCENT, 20);
    set_clusters(cluster0.ADDRESS_MODE, 0);
    set_clusters(cluster0.ADDRESS_COUNT, 4);
    set_clusters(cluster0.HOT_PERCENT, 100);
    set_clusters(cluster0.RECENT_PERCENT, 0);
    set_coprocessors(coprocessor0.LATENCY_MIN, 1);
    set_coprocessors(coprocessor0.LATENCY_MAX, 60);
    set_coprocessors(coprocessor0.ORDER_MODE, 1);
    set_coprocessors(coprocessor0.DRAIN_MIN, 1);
    set_coprocessors(coprocessor0.DRAIN_MAX, 1);
    reset_round_neighbours();
    apply_reset(3);

    for (int round = 0; round < rounds; round++) begin
      int length;
      int waited;
      int outstanding;
      int answers;
      logic [31:0] map;
      logic [31:0] error;
      logic [31:0] control;
      leave_reset_values(round, map, error);
      length = $urandom_range(1500, 100);
      set_clusters(cluster0.GENERATE_START, cycle + 4);
      set_clusters(cluster0.GENERATE_STOP, cycle + 4 + length);
      set_clusters(cluster0.GENERATE_ON, 1);
      step(4 + length);
      stop_traffic();

      // Quiesce some slices, so that CONTROL too is off its reset value at the reset
      control = 32'($urandom_range(15, 1));
      bus.write(CONTROL_OFFSET, control);

      // Reset only with requests in flight and answers waiting at the coprocessors
      waited = 0;
      while ((reference.outstanding_count == 0 || answers_pending() == 0) && waited < 20) begin
        step(1);
        waited++;
      end
      outstanding = reference.outstanding_count;
      answers = answers_pending();
      if (outstanding == 0 || answers == 0) begin
        fail($sformatf("round %0d: %0d requests in flight and %0d answers pending, the reset needs both", round,
                       outstanding, answers));
      end

      // Start round r's reads at register r, so that the reads of cycles 1 to 3, while the fabric is still held in
      // reset, fall on a different register in each round
      addresses.delete();
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < 27; i++) begin
          addresses.push_back(register_address((round + i) % 27));
        end
      end

      // The depths of the next round's coprocessors take effect at this reset
      reset_round_neighbours();
      apply_reset(3);
      read_reset_values(addresses, wrong, seen);
      $display("reset: round %0d, PORT_MAP %08h, ERROR %02h, %0d cycles of traffic, CONTROL %0h, %s", round, map,
               error, length, control, $sformatf("%0d requests in flight, %0d answers pending, %0d of %0d %s %s%s",
               outstanding, answers, wrong, addresses.size(), "reads from", register_name(addresses[0]),
               " differ from the reset value", seen));
      if (wrong > 0) begin
        wrong_rounds++;
        fail($sformatf("round %0d: %0d reads other than the reset value from cycle 1 after a three-cycle reset:%s",
                       round, wrong, seen));
      end
      wrong_total += wrong;
    end
    set_clusters(cluster0.PORT_MAP, 32'hE4E4E4E4);
    $display("reset: %0d of %0d register reads differ from the reset value after three-cycle resets, in %0d of %0d %s",
             wrong_total, rounds * addresses.size(), wrong_rounds, rounds, "rounds");
  endtask

  task automatic test_reset();
    logic [31:0] value;
    $display("reset: power-up reset of three cycles, first transfers, resets of 3 and 5 cycles in mid-traffic, %s",
             "then rounds of three-cycle resets");
    defaults();
    set_coprocessors(coprocessor0.LATENCY_MIN, 5);
    set_coprocessors(coprocessor0.LATENCY_MAX, 90);
    set_coprocessors(coprocessor0.ORDER_MODE, 1);
    for (int i = 0; i < 4; i++) begin
      set_cluster(i, cluster0.RSP_DEPTH, 1 + 10 * i);
      set_cluster(i, cluster0.RSP_STALL_PERCENT, 20);
      set_coprocessor(i, coprocessor0.DEPTH, 31 - 9 * i);
      set_coprocessor(i, coprocessor0.DRAIN_MAX, 3);
    end
    power_up_reset();
    first_transfers(8);
    bus.write(PORT_MAP_OFFSET, 32'h1B1B1B1B);
    set_clusters(cluster0.PORT_MAP, 32'h1B1B1B1B);
    random_phase(300);
    bus.write(CONTROL_OFFSET, 32'h8);
    step(20);

    // Keep the clusters sending into the reset, so that transfers are on every link when rst_n falls
    set_clusters(cluster0.GENERATE_START, cycle);
    set_clusters(cluster0.GENERATE_STOP, cycle + 60);
    set_clusters(cluster0.GENERATE_ON, 1);
    step(30);
    $display("reset: shortest reset, three cycles, with %0d requests outstanding and the clusters sending",
             reference.outstanding_count);
    set_clusters(cluster0.PORT_MAP, 32'hE4E4E4E4);
    set_clusters(cluster0.ATOMIC_PORT, -1);
    first_transfers(3);
    random_phase(300);

    $display("reset: five-cycle reset with %0d requests outstanding", reference.outstanding_count);
    first_transfers(5);
    random_phase(200);

    three_cycle_rounds(12);
  endtask

  //--------------------------------------------------------------------------
  // Registers, bus responses and quiesce
  task automatic test_registers();
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic [31:0] value;
    logic [31:0] serial;
    longint base;
    $display("registers: reset values from cycle 1");
    defaults();
    apply_reset(6);
    bus.read(ID_OFFSET, value);
    addresses = {ID_OFFSET, CONTROL_OFFSET, STATUS_OFFSET, ERROR_OFFSET, PORT_MAP_OFFSET, 12'h020, 12'h024, 12'h028,
                 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054,
                 12'h058, 12'h05C, 12'h060, 12'h064, 12'h068, 12'h06C, 12'h070, 12'h074};
    bus.read_pipelined(addresses, values);
    if (values[0] != 32'h43524601 || values[2] != 32'h1F || values[4] != 32'hE4E4E4E4) begin
      fail($sformatf("reset values ID %08h STATUS %08h PORT_MAP %08h", values[0], values[2], values[4]));
    end

    $display("registers: read-write, read-only and bus errors");
    bus.write(CONTROL_OFFSET, 32'h5);
    bus.read(CONTROL_OFFSET, value);
    bus.write(CONTROL_OFFSET, 32'hA);
    bus.read(CONTROL_OFFSET, value);
    if (value != 32'hA) begin
      fail($sformatf("CONTROL reads %08h after writing 0000000A", value));
    end
    bus.write(ID_OFFSET, 32'hFFFFFFFF);
    bus.write(STATUS_OFFSET, 32'h0);
    bus.read(ID_OFFSET, value);
    bus.read(STATUS_OFFSET, value);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        bus.expect_error(CONTROL_OFFSET, 1'b1, 3'(size));
        bus.expect_error(PORT_MAP_OFFSET, 1'b0, 3'(size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      bus.expect_error(CONTROL_OFFSET + 12'(offset), 1'b1, 3'd2);
      bus.expect_error(ERROR_OFFSET + 12'(offset), 1'b0, 3'd2);
    end
    addresses = {12'h014, 12'h018, 12'h01C, 12'h078, 12'h07C, 12'h080, 12'h100, 12'h820, 12'hFFC};
    foreach (addresses[i]) begin
      bus.expect_error(addresses[i], 1'b0, 3'd2);
      bus.expect_error(addresses[i], 1'b1, 3'd2);
    end
    bus.read(CONTROL_OFFSET, value);
    if (value != 32'hA) begin
      fail($sformatf("CONTROL reads %08h after refused writes, expected 0000000A", value));
    end
    bus.ignored_transfer(2'b00, 1'b1, CONTROL_OFFSET);
    bus.ignored_transfer(2'b01, 1'b1, CONTROL_OFFSET);
    bus.ignored_transfer(2'b10, 1'b0, CONTROL_OFFSET);
    bus.ignored_transfer(2'b10, 1'b0, 12'h014);
    bus.write_behind_other(CONTROL_OFFSET, 32'h3, 3);
    bus.read(CONTROL_OFFSET, value);
    if (value != 32'h3) begin
      fail($sformatf("CONTROL reads %08h after a write behind wait states, expected 00000003", value));
    end

    // A new port map while every slice is quiesced and idle
    $display("registers: PORT_MAP 1B1B1B1B");
    bus.write(CONTROL_OFFSET, 32'hF);
    bus.write(PORT_MAP_OFFSET, 32'h1B1B1B1B);
    bus.read(PORT_MAP_OFFSET, value);
    bus.write(CONTROL_OFFSET, 32'h0);
    base = cycle + 4;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 16; i++) begin
        void'(send(c, 48'h9A9000000000 + 48'(c * 16 + i), {4'h0, 4'(i)}, 3'(i), $urandom, base + i));
      end
    end
    drain(1000);
    bus.write(CONTROL_OFFSET, 32'hF);
    bus.write(PORT_MAP_OFFSET, 32'hE4E4E4E4);
    bus.write(CONTROL_OFFSET, 32'h0);

    // Counters after known traffic, then cleared by writes
    $display("registers: counters");
    register_sweep();
    for (int n = 0; n < 4; n++) begin
      bus.write(ACCEPT_OFFSET + 12'(4 * n), 32'h12345678);
      bus.write(RETIRE_OFFSET + 12'(4 * n), 32'h0);
      bus.write(PARK_OFFSET + 12'(4 * n), 32'hFFFFFFFF);
      bus.write(STALL_OFFSET + 12'(4 * n), 32'h1);
      bus.write(ISSUE_OFFSET + 12'(4 * n), 32'h0);
    end
    bus.write(ATOMIC_COUNT_OFFSET, 32'h0);
    bus.write(ATOMIC_WAIT_OFFSET, 32'h0);
    register_sweep();

    // One certain park, one certain atomic wait
    set_coprocessors(coprocessor0.LATENCY_MIN, 60);
    set_coprocessors(coprocessor0.LATENCY_MAX, 60);
    base = cycle + 3;
    void'(send(2, 48'h0000FACE0001, opcode_to(1, 0), 3'd1, $urandom, base));
    void'(send(2, 48'h0000FACE0001, opcode_to(2, 0), 3'd1, $urandom, base + 1));
    void'(send(3, 48'h0000FACE0002, opcode_to(3, 1), 3'd2, 32'h00C0FFEE, base));
    void'(send(3, 48'h0000FACE0003, opcode_to(0, 1), 3'd2, 32'h00C0FFEE, base + 10));
    void'(send(3, 48'h0000FACE0004, opcode_to(1, 1), 3'd5, 32'h00C0FFEF, base + 11));
    step(30);
    bus.read(STATUS_OFFSET, value);
    bus.read(PARK_OFFSET + 12'd8, value);
    drain(1000);
    bus.read(PARK_OFFSET + 12'd8, value);
    if (value != 1) begin
      fail($sformatf("PARK_COUNT 2 reads %0d after one repeated key", value));
    end
    bus.read(ATOMIC_COUNT_OFFSET, value);
    if (value != 3) begin
      fail($sformatf("ATOMIC_COUNT reads %0d after three atomics", value));
    end
    bus.read(ATOMIC_WAIT_OFFSET, value);
    if (value != 1) begin
      fail($sformatf("ATOMIC_WAIT reads %0d after two atomics to one address", value));
    end

    // Sticky error bits
    $display("registers: ERROR set by a stray response, cleared by writing one");
    inject(2, {1'b0, 6'd0, 2'd3, 7'd100}, 64'h0BAD0BAD00000003, cycle + 2);
    injected++;
    step(30);
    bus.read(ERROR_OFFSET, value);
    bus.write(ERROR_OFFSET, 32'h7);
    bus.read(ERROR_OFFSET, value);
    if (value != 32'h8) begin
      fail($sformatf("ERROR reads %08h after writing 0 to bit 3, expected 00000008", value));
    end
    bus.write(ERROR_OFFSET, 32'h8);
    bus.read(ERROR_OFFSET, value);

    quiesce_each_slice();

    // STATUS with a request in flight
    stop_traffic();
    drain(2000);
    set_coprocessors(coprocessor0.LATENCY_MIN, 200);
    set_coprocessors(coprocessor0.LATENCY_MAX, 200);
    serial = send(0, 48'h00005747B051, opcode_to(0, 0), 3'd0, $urandom, cycle + 2);
    step(60);
    bus.read(STATUS_OFFSET, value);
    if (value[0] != 1'b0) begin
      fail($sformatf("STATUS reads %08h with a request of slice 0 at its coprocessor", value));
    end

    // STATUS while B enters the slice in the cycle that A's response leaves it, or earlier
    status_across_handover();
    status_every_group();
  endtask

  // Quiesce each slice in turn while every cluster sends at full rate, timing its credits from the CONTROL writes
  task automatic quiesce_each_slice();
    localparam int QUIESCED_CYCLES = 150;

    // Allow the other links a few cycles without a credit, although at a coprocessor latency of 10 they get one in
    // every cycle
    localparam int OTHER_LINK_LOSS = 4;

    logic [31:0] value;
    longint set_cycle;
    longint clear_cycle;
    int counts [4];
    int owed;
    int returned;
    int late;
    set_coprocessors(coprocessor0.LATENCY_MIN, 10);
    set_coprocessors(coprocessor0.LATENCY_MAX, 10);
    full_rate_traffic(cycle + 2, cycle + 100000);
    for (int c = 0; c < 4; c++) begin
      credit_cycles[c].delete();
    end
    record_credits = 1;
    for (int n = 0; n < 4; n++) begin
      $display("registers: quiesce slice %0d", n);
      step(20);
      bus.write(CONTROL_OFFSET, 32'(1 << n));
      set_cycle = control_data_cycle;

      // Count every link's credits over the quiesced cycles
      while (cycle <= set_cycle + 1 + QUIESCED_CYCLES) begin
        step(1);
      end
      for (int c = 0; c < 4; c++) begin
        counts[c] = credits_between(c, set_cycle + 2, set_cycle + 1 + QUIESCED_CYCLES);
      end
      $display("registers: CONTROL %01h written in cycle %0d, link credits in cycles %0d to %0d: %0d %0d %0d %0d",
               4'(1 << n), set_cycle, set_cycle + 2, set_cycle + 1 + QUIESCED_CYCLES, counts[0], counts[1], counts[2],
               counts[3]);
      for (int c = 0; c < 4; c++) begin
        if (c != n && counts[c] < QUIESCED_CYCLES - OTHER_LINK_LOSS) begin
          fail($sformatf("cl%0d_req_credit pulsed in %0d of %0d cycles while only slice %0d was quiesced", c,
                         counts[c], QUIESCED_CYCLES, n));
        end
      end

      // Let the quiesced slice empty
      set_cluster(n, cluster0.GENERATE_ON, 0);
      step(40);
      bus.read(STATUS_OFFSET, value);
      if (value[n] != 1'b1) begin
        fail($sformatf("STATUS reads %08h with slice %0d quiesced and empty", value, n));
      end

      // Clear the bit and take back the owed credits
      owed = CREDITS - credits_held(n);
      bus.write(CONTROL_OFFSET, 32'h0);
      clear_cycle = control_data_cycle;
      step(owed + 12);
      late = credits_between(n, set_cycle + 2, clear_cycle + 1);
      returned = credits_between(n, clear_cycle + 2, clear_cycle + 1 + owed);
      $display("registers: slice %0d returned %0d credits while quiesced, then %0d of %0d owed from cycle %0d", n,
               late, returned, owed, clear_cycle + 2);
      if (late != 0) begin
        fail($sformatf("cl%0d_req_credit pulsed %0d times in cycles %0d to %0d with CONTROL bit %0d set", n, late,
                       set_cycle + 2, clear_cycle + 1, n));
      end
      if (returned != owed || credits_between(n, clear_cycle + 2, cycle) != owed) begin
        fail($sformatf("slice %0d returned %0d credits in cycles %0d to %0d and %0d after the clear, it owed %0d", n,
                       returned, clear_cycle + 2, clear_cycle + 1 + owed, credits_between(n, clear_cycle + 2, cycle),
                       owed));
      end
      set_cluster(n, cluster0.GENERATE_ON, 1);
    end
    record_credits = 0;
    for (int c = 0; c < 4; c++) begin
      credit_cycles[c].delete();
    end
  endtask

  // A lone request of each thread group on every cluster, with STATUS read in every cycle until well after it
  // retires. Its slot is the last thing that the slice holds between R2 and retirement, and the reference model
  // checks every read.
  task automatic status_every_group();
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic [31:0] lone [4];
    int checked;
    $display("registers: STATUS read in every cycle over a lone request of each group on every cluster");
    drain(2000);
    set_coprocessors(coprocessor0.LATENCY_MIN, 20);
    set_coprocessors(coprocessor0.LATENCY_MAX, 20);
    checked = reference.register_reads_checked;
    for (int g = 0; g < 8; g++) begin
      for (int c = 0; c < 4; c++) begin
        lone[c] = send(c, 48'h00005747D000 + 48'(c * 8 + g), opcode_to(c, 0), 3'(g), $urandom, cycle + 2);
      end
      addresses.delete();
      repeat (60) begin
        addresses.push_back(STATUS_OFFSET);
      end
      bus.read_pipelined(addresses, values);
      drain(500);
      for (int c = 0; c < 4; c++) begin
        if (reference.retire_cycle_of(lone[c]) < 0) begin
          fail($sformatf("the lone request of group %0d on cluster %0d never retired", g, c));
        end
      end
    end
    $display("registers: %0d STATUS reads checked over the lone requests", reference.register_reads_checked - checked);
  endtask

  task automatic status_across_handover();
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic [31:0] first;
    logic [31:0] second;
    longint life;
    longint start;
    int busy_reads;
    $display("registers: STATUS read in every cycle while B arrives up to A's retirement");
    drain(2000);
    set_coprocessors(coprocessor0.LATENCY_MIN, 20);
    set_coprocessors(coprocessor0.LATENCY_MAX, 20);
    first = send(0, 48'h00005747C000, opcode_to(0, 0), 3'd0, $urandom, cycle + 2);
    while (reference.retire_cycle_of(first) < 0) begin
      step(1);
    end
    life = reference.retire_cycle_of(first) - reference.accept_cycle_of(first);
    $display("registers: a lone request of cluster 0 retired %0d cycles after it was accepted", life);
    for (int offset = 0; offset < 4; offset++) begin
      start = cycle + 4;
      first = send(0, 48'h00005747C100 + 48'(offset), opcode_to(0, 0), 3'd0, $urandom, start);
      second = send(0, 48'h00005747C200 + 48'(offset), opcode_to(1, 0), 3'd1, $urandom, start + life - offset);
      while (cycle < start + 20) begin
        step(1);
      end

      // A cluster request is in the slice from the cycle after it was accepted, and a response until the cycle in
      // which it is valid on the cluster link, so the slice is never empty from A's acceptance to B's retirement
      addresses.delete();
      repeat (life + 10 - offset) begin
        addresses.push_back(STATUS_OFFSET);
      end
      bus.read_pipelined(addresses, values);
      while (reference.retire_cycle_of(second) < 0) begin
        step(1);
      end
      drain(500);
      if (reference.accept_cycle_of(second) > reference.retire_cycle_of(first)) begin
        fail($sformatf("B was accepted in cycle %0d, after A retired in cycle %0d", reference.accept_cycle_of(second),
                       reference.retire_cycle_of(first)));
      end
      busy_reads = 0;
      foreach (values[i]) begin
        if (values[i][0] != 1'b0) begin
          busy_reads++;
        end
      end
      if (busy_reads > 0) begin
        fail($sformatf("STATUS bit 0 read 1 in %0d of %0d reads while A or B was in slice 0 (B %0d cycles %s)",
                       busy_reads, values.size(), reference.retire_cycle_of(first) - reference.accept_cycle_of(second),
                       "before A retired"));
      end
    end
  endtask

  //--------------------------------------------------------------------------
  initial begin
    bench_errors = 0;
    scripted = '{0, 0, 0, 0};
    defaults();
    injected = 0;
    injected_atomic = 0;
    watchdog_cycles = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int c = 0; c < 4; c++) begin
      accepted_count[c] = 0;
      retired_count[c] = 0;
      for (int g = 0; g < 8; g++) begin
        retired_group_count[c][g] = 0;
      end
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Check the hash against known CRC-32 values
    if (reference.key_hash(48'h060504030201) != 32'h81F67724 ||
        reference.address_hash(32'h12345678) != 32'hAF6D87D2) begin
      fail("CRC-32 of the bench does not match the Ethernet frame check sequence");
    end

    $display("test %s, clock period %0.3f ns", test, period_ns);
    case (test)
      "workload": begin
        watchdog_cycles = 12000;
        test_workload();
      end
      "random": begin
        watchdog_cycles = 12000;
        test_random();
      end
      "key_table": begin
        watchdog_cycles = 12000;
        test_key_table();
      end
      "entry_life": begin
        watchdog_cycles = 12000;
        test_entry_life();
      end
      "release": begin
        watchdog_cycles = 12000;
        test_release();
      end
      "group": begin
        watchdog_cycles = 20000;
        test_group();
      end
      "atomic": begin
        watchdog_cycles = 16000;
        test_atomic();
      end
      "reset": begin
        watchdog_cycles = 32000;
        test_reset();
      end
      "registers": begin
        watchdog_cycles = 12000;
        test_registers();
      end
      "waiting": begin
        watchdog_cycles = 12000;
        test_waiting();
      end
      "arbitration": begin
        watchdog_cycles = 12000;
        test_arbitration();
      end
      "lost_atomic_pick": begin
        watchdog_cycles = 20000;
        test_lost_atomic_pick();
      end
      "two_port_turns": begin
        watchdog_cycles = 20000;
        test_two_port_turns();
      end
      "missed_then_passed": begin
        watchdog_cycles = 20000;
        test_missed_then_passed();
      end
      "arrival_ahead": begin
        watchdog_cycles = 20000;
        test_arrival_ahead();
      end
      "streaming_atomics": begin
        watchdog_cycles = 20000;
        test_streaming_atomics();
      end
      "atomic_two_ports": begin
        watchdog_cycles = 30000;
        test_atomic_two_ports();
      end
      "slot_waiters": begin
        watchdog_cycles = 45000;
        test_slot_waiters();
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test);
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
