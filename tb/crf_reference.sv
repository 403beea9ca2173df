// Fabric reference model and scoreboard
module crf_reference #(
  parameter int ENTRIES = 96,
  parameter int GROUP_SLOTS = 16,
  parameter int OVERFLOW_ENTRIES = ENTRIES / 2 - 16
) (
  input logic                clk,
  input logic                rst_n,
  input longint              cycle,
  input int                  reset_cycle,

  input logic [3:0]          cl_req_valid,
  input logic [3:0][127:0]   cl_req_data,
  input logic [3:0]          cl_rsp_valid,
  input logic [3:0][2:0]     cl_rsp_group,
  input logic [3:0][63:0]    cl_rsp_data,

  input logic [3:0]          cp_req_valid,
  input logic [3:0][15:0]    cp_req_tag,
  input logic [3:0][127:0]   cp_req_data,
  input logic [3:0]          cp_req_credit,
  input logic [3:0]          cp_rsp_valid,
  input logic [3:0][15:0]    cp_rsp_tag,
  input logic [3:0][63:0]    cp_rsp_data,

  input logic                ahb_hsel,
  input logic [11:0]         ahb_haddr,
  input logic [1:0]          ahb_htrans,
  input logic                ahb_hwrite,
  input logic [2:0]          ahb_hsize,
  input logic [31:0]         ahb_hwdata,
  input logic                ahb_hready,
  input logic                ahb_hreadyout,
  input logic                ahb_hresp,
  input logic [31:0]         ahb_hrdata
);

  localparam int CAPACITY = 1 << 16;
  localparam int ERROR_LIMIT = 20;

  // Latency verdicts
  localparam int LATENCY_OPEN = 0;
  localparam int LATENCY_ON_TIME = 1;
  localparam int LATENCY_UNCOVERED = 2;
  localparam int LATENCY_MISSED = 3;

  // Counted cycles that rule 5 allows a request, and again for each send of its cluster on its port
  localparam int WAIT_COUNTED = 158;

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
  localparam logic [31:0] ID_VALUE = 32'h43524601;
  localparam logic [31:0] PORT_MAP_RESET = 32'hE4E4E4E4;

  // Margins for events that a register sees after the pins
  localparam int EVENT_LAG = 20;
  localparam int ERROR_SETTLE = 20;

  int errors;

  // Transaction store
  logic [127:0] request_data [CAPACITY];
  logic [1:0]   request_cluster [CAPACITY];
  logic [2:0]   request_group [CAPACITY];
  logic [31:0]  request_hash [CAPACITY];
  logic [31:0]  request_address_hash [CAPACITY];
  bit           request_atomic [CAPACITY];
  int           request_port [CAPACITY];
  int           request_predecessor [CAPACITY];
  longint       accept_cycle [CAPACITY];
  longint       issue_cycle [CAPACITY];
  longint       response_cycle [CAPACITY];
  longint       retire_cycle [CAPACITY];
  int           issue_entry [CAPACITY];
  int           issue_atomic_index [CAPACITY];
  logic [63:0]  response_data [CAPACITY];
  int           group_use_at_accept [CAPACITY];
  bit           stall_risk_at_accept [CAPACITY];
  int           transactions;
  int           epoch_start;

  // Lookups
  int           last_of_key [logic [33:0]];
  int           id_of_serial [logic [31:0]];
  int           by_data [logic [127:0]][$];
  int           entry_owner [4][128];
  int           atomic_index_owner [64];
  int           atomic_at_port [logic [31:0]];
  longint       atomic_last_response [logic [31:0]];
  int           group_queue [4][8][$];
  bit           stale_request [logic [127:0]];
  bit           stale_response [logic [63:0]];
  int           unissued [4][$];

  // Key-table occupancy estimate of the register checks, per cluster
  int           live_references [4][logic [31:0]];
  bit           live_in_overflow [4][logic [31:0]];
  int           ways_used [4][128];
  int           overflow_used [4];
  int           inflight_count [4];
  bit           stall_possible [4];
  int           release_queue [$];
  longint       release_due [$];

  // Key table of each slice as the Latency rule reads it from the pins
  int           table_tail [4][logic [31:0]];
  bit           table_placed [4][logic [31:0]];
  bit           table_overflow [4][logic [31:0]];
  int           set_keys [4][128];
  int           set_placed [4][128];
  int           overflow_taken [4];
  int           arrivals [4][$];
  int           s2_queue [4][$];
  bit           s2_overflow [CAPACITY];
  bit           s2_on_time [CAPACITY];

  // Reorder slots and wait lists of each slice
  localparam int SLOT_NONE = 0;
  localparam int SLOT_WAITING = 1;
  localparam int SLOT_HELD = 2;
  int           slot_count [4][8];
  int           slot_waiters [4][8][$];
  bit           grant_valid [4];
  int           grant_group [4];
  int           retired_group [4];
  int           slot_state [CAPACITY];
  bit           slot_clear [CAPACITY];

  // Latency and rule 5 state
  int           accepted_in [4][16];
  longint       port_credit_total [4];
  longint       port_issue_total [4];
  longint       port_credit_history [4][16];
  longint       port_issue_history [4][16];
  longint       dependent_issue_last [4];
  int           latency_verdict [CAPACITY];
  int           latency_cause [CAPACITY];
  longint       start_cycle [CAPACITY];
  int           counted_cycles [CAPACITY];
  int           cluster_sends [CAPACITY];
  int           counted_waits [$];
  int           issued_now [4][$];

  // Requests judged by each rule
  int           latency_checks;
  int           latency_misses;
  int           latency_checks_after_release;
  localparam int CONDITION_KEY = 0;
  localparam int CONDITION_ENTRY = 1;
  localparam int CONDITION_GROUP = 2;
  localparam int CONDITION_TABLE = 3;
  localparam int CONDITION_SLOT = 4;
  localparam int CONDITION_UNSENT = 5;
  localparam int CONDITION_PENDING = 6;
  localparam int CONDITIONS = 7;
  int           condition_failures [CONDITIONS];
  int           condition_first [CONDITIONS];
  int           uncovered_port;
  int           waits_judged;
  int           waits_with_counted;
  int           waits_after_miss;
  int           waits_failed;
  int           longest_counted;
  int           rule1_judged;
  int           rule3_judged;
  int           rule4_judged;

  // Statistics
  int           outstanding_count;
  longint       accepted_total;
  longint       retired_total;
  longint       issued_total;
  int           parked_seen;
  int           bad_responses;
  int           bad_atomic_responses;

  // Register model
  logic [31:0]  control_value;
  logic [31:0]  port_map;
  logic [4:0]   error_must;
  logic [4:0]   error_may;
  logic [4:0]   error_pending_bits [$];
  longint       error_pending_due [$];
  longint       counter_clear [32];
  longint       accept_events [4][$];
  longint       retire_events [4][$];
  longint       issue_events [4][$];
  int           atomic_ids [$];
  int           cluster_ids [4][$];
  longint       last_activity [5];

  // Bus monitor state
  bit           data_phase;
  bit           data_write;
  logic [11:0]  data_address;
  logic [2:0]   data_size;
  longint       data_address_cycle;
  bit           data_error;
  bit           data_error_second;
  int           register_reads_checked;

  // CRC-32 of the Ethernet frame check sequence (reflected, 0x04C11DB7)
  function automatic logic [31:0] crc32_bytes(input logic [47:0] value, input int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {24'b0, value[8*i +: 8]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] key_hash(input logic [47:0] key);
    return crc32_bytes(key, 6);
  endfunction

  function automatic logic [31:0] address_hash(input logic [31:0] address);
    return crc32_bytes({16'b0, address}, 4);
  endfunction

  function automatic int port_of(input logic [7:0] opcode);
    return int'(port_map[2 * opcode[3:0] +: 2]);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH ERROR cycle %0d reference: %s", cycle, message);
    end
  endfunction

  function automatic string describe(input int id);
    return $sformatf("request %08h of cluster %0d (key hash %08h, group %0d, accepted in cycle %0d)",
                     request_data[id][31:0], request_cluster[id], request_hash[id], request_group[id],
                     accept_cycle[id]);
  endfunction

  // Clear every transfer in flight
  function automatic void reset_model();
    foreach (by_data[data]) begin
      stale_request[data] = 1;
    end
    for (int c = 0; c < 4; c++) begin
      for (int g = 0; g < 8; g++) begin
        foreach (group_queue[c][g][i]) begin
          if (response_cycle[group_queue[c][g][i]] >= 0) begin
            stale_response[response_data[group_queue[c][g][i]]] = 1;
          end
        end
      end
    end
    epoch_start = transactions;
    outstanding_count = 0;
    last_of_key.delete();
    by_data.delete();
    atomic_at_port.delete();
    atomic_last_response.delete();
    for (int c = 0; c < 4; c++) begin
      for (int e = 0; e < 128; e++) begin
        entry_owner[c][e] = -1;
        ways_used[c][e] = 0;
      end
      for (int g = 0; g < 8; g++) begin
        group_queue[c][g].delete();
      end
      for (int i = 0; i < 16; i++) begin
        accepted_in[c][i] = -1;
        port_credit_history[c][i] = 0;
        port_issue_history[c][i] = 0;
      end
      unissued[c].delete();
      table_tail[c].delete();
      table_placed[c].delete();
      table_overflow[c].delete();
      for (int s = 0; s < 128; s++) begin
        set_keys[c][s] = 0;
        set_placed[c][s] = 0;
      end
      overflow_taken[c] = 0;
      arrivals[c].delete();
      s2_queue[c].delete();
      for (int g = 0; g < 8; g++) begin
        slot_count[c][g] = 0;
        slot_waiters[c][g].delete();
      end
      grant_valid[c] = 0;
      grant_group[c] = 0;
      retired_group[c] = -1;
      live_references[c].delete();
      live_in_overflow[c].delete();
      overflow_used[c] = 0;
      inflight_count[c] = 0;
      stall_possible[c] = 0;
      port_credit_total[c] = 0;
      port_issue_total[c] = 0;
      dependent_issue_last[c] = -1;
      issued_now[c].delete();
      accept_events[c].delete();
      retire_events[c].delete();
      issue_events[c].delete();
      cluster_ids[c].delete();
    end
    for (int i = 0; i < 64; i++) begin
      atomic_index_owner[i] = -1;
    end
    release_queue.delete();
    release_due.delete();
    atomic_ids.delete();
    counted_waits.delete();
    control_value = 32'h0;
    port_map = PORT_MAP_RESET;
    error_must = 5'h0;
    error_may = 5'h0;
    error_pending_bits.delete();
    error_pending_due.delete();
    for (int i = 0; i < 32; i++) begin
      counter_clear[i] = -1000;
    end
    for (int i = 0; i < 5; i++) begin
      last_activity[i] = -1000;
    end
    data_phase = 0;
    data_error_second = 0;
  endfunction

  initial begin
    errors = 0;
    transactions = 0;
    accepted_total = 0;
    retired_total = 0;
    issued_total = 0;
    parked_seen = 0;
    bad_responses = 0;
    bad_atomic_responses = 0;
    latency_checks = 0;
    latency_misses = 0;
    latency_checks_after_release = 0;
    for (int i = 0; i < CONDITIONS; i++) begin
      condition_failures[i] = 0;
      condition_first[i] = 0;
    end
    uncovered_port = 0;
    waits_judged = 0;
    waits_with_counted = 0;
    waits_after_miss = 0;
    waits_failed = 0;
    longest_counted = 0;
    rule1_judged = 0;
    rule3_judged = 0;
    rule4_judged = 0;
    register_reads_checked = 0;
    reset_model();
  end

  // Key-table occupancy, allocated at acceptance and freed six cycles after the response
  function automatic void occupy_key(input int id);
    int c;
    logic [31:0] hash;
    c = request_cluster[id];
    hash = request_hash[id];
    inflight_count[c]++;
    if (live_references[c].exists(hash) && live_references[c][hash] > 0) begin
      live_references[c][hash]++;
    end else begin
      live_references[c][hash] = 1;
      if (ways_used[c][hash[6:0]] < 2) begin
        ways_used[c][hash[6:0]]++;
        live_in_overflow[c][hash] = 0;
      end else begin
        overflow_used[c]++;
        live_in_overflow[c][hash] = 1;
      end
    end
    if (inflight_count[c] >= ENTRIES - 4 || overflow_used[c] >= OVERFLOW_ENTRIES - 2) begin
      stall_possible[c] = 1;
    end
  endfunction

  function automatic void release_key(input int id);
    int c;
    logic [31:0] hash;
    c = request_cluster[id];
    hash = request_hash[id];
    inflight_count[c]--;
    live_references[c][hash]--;
    if (live_references[c][hash] == 0) begin
      if (live_in_overflow[c][hash]) begin
        overflow_used[c]--;
      end else begin
        ways_used[c][hash[6:0]]--;
      end
    end
  endfunction

  // Accept a request on a cluster link
  function automatic void accept(input int c, input logic [127:0] data);
    int id;
    logic [33:0] key_index;
    if (transactions >= CAPACITY) begin
      fail("transaction store is full");
      return;
    end
    id = transactions;
    transactions++;
    request_data[id] = data;
    request_cluster[id] = c[1:0];
    request_group[id] = data[71:69];
    request_hash[id] = key_hash(data[127:80]);
    request_atomic[id] = data[79];
    request_address_hash[id] = address_hash(data[63:32]);
    request_port[id] = port_of(data[79:72]);
    accept_cycle[id] = cycle;
    issue_cycle[id] = -1;
    response_cycle[id] = -1;
    retire_cycle[id] = -1;
    issue_entry[id] = -1;
    issue_atomic_index[id] = -1;
    latency_verdict[id] = LATENCY_OPEN;
    start_cycle[id] = -1;
    counted_cycles[id] = 0;
    cluster_sends[id] = 0;
    key_index = {c[1:0], request_hash[id]};
    request_predecessor[id] = last_of_key.exists(key_index) ? last_of_key[key_index] : -1;
    last_of_key[key_index] = id;
    group_use_at_accept[id] = group_queue[c][data[71:69]].size();
    stall_risk_at_accept[id] = stall_possible[c];
    s2_overflow[id] = 0;
    s2_on_time[id] = 0;
    slot_state[id] = SLOT_NONE;
    slot_clear[id] = 0;
    arrivals[c].push_back(id);
    occupy_key(id);
    stall_risk_at_accept[id] = stall_risk_at_accept[id] || stall_possible[c];
    by_data[data].push_back(id);
    id_of_serial[data[31:0]] = id;
    group_queue[c][data[71:69]].push_back(id);
    unissued[c].push_back(id);
    cluster_ids[c].push_back(id);
    accept_events[c].push_back(cycle);
    if (data[79]) begin
      atomic_ids.push_back(id);
    end
    accepted_in[c][cycle % 16] = id;
    last_activity[c] = cycle;
    if (data[79]) begin
      last_activity[4] = cycle;
    end
    accepted_total++;
    outstanding_count++;
  endfunction

  // Check a request sent on a coprocessor port
  function automatic void issue(input int p, input logic [15:0] tag, input logic [127:0] data);
    int id;
    int c;
    int found;
    int predecessor;
    c = int'(tag[8:7]);
    found = -1;
    if (by_data.exists(data)) begin
      foreach (by_data[data][i]) begin
        if (found < 0 && request_cluster[by_data[data][i]] == c[1:0] && issue_cycle[by_data[data][i]] < 0) begin
          found = i;
        end
      end
    end
    if (found < 0 && stale_request.exists(data)) begin
      fail($sformatf("port %0d sent a request that cluster %0d sent before the last reset (tag %04h, data %032h)",
                     p, c, tag, data));
      return;
    end
    if (found < 0) begin
      fail($sformatf("port %0d sent a request that cluster %0d never sent or sent twice (tag %04h, data %032h)",
                     p, c, tag, data));
      return;
    end
    id = by_data[data][found];
    by_data[data].delete(found);
    if (by_data[data].size() == 0) begin
      by_data.delete(data);
    end
    issue_cycle[id] = cycle;
    issue_entry[id] = int'(tag[6:0]);
    issued_total++;
    issued_now[c].push_back(id);
    issue_events[p].push_back(cycle);
    last_activity[c] = cycle;
    foreach (unissued[c][i]) begin
      if (unissued[c][i] == id) begin
        unissued[c].delete(i);
        break;
      end
    end

    // Port, tag and timing
    if (p != request_port[id]) begin
      fail($sformatf("%s went to port %0d, PORT_MAP gives port %0d", describe(id), p, request_port[id]));
    end
    if (tag[15] != request_atomic[id]) begin
      fail($sformatf("%s has tag atomic bit %0d", describe(id), tag[15]));
    end
    if (!request_atomic[id] && tag[14:9] != 6'd0) begin
      fail($sformatf("%s is not an atomic but has atomic index %0d", describe(id), tag[14:9]));
    end
    if (cycle < accept_cycle[id] + 7) begin
      fail($sformatf("%s reached port %0d in cycle %0d, before the 7-cycle pipeline allows", describe(id), p, cycle));
    end
    if (entry_owner[c][tag[6:0]] >= 0) begin
      fail($sformatf("%s uses slice entry %0d, which %s holds", describe(id), tag[6:0],
                     describe(entry_owner[c][tag[6:0]])));
    end
    entry_owner[c][tag[6:0]] = id;

    // Key order within the cluster (rule 1)
    predecessor = request_predecessor[id];
    if (predecessor >= epoch_start && predecessor >= 0) begin
      rule1_judged++;
      if (response_cycle[predecessor] < 0) begin
        fail($sformatf("rule 1: %s was sent while %s had no response", describe(id), describe(predecessor)));
      end else if (cycle < response_cycle[predecessor] + 3) begin
        fail($sformatf("rule 1: %s was sent in cycle %0d, less than 3 cycles after the response of %s in cycle %0d",
                       describe(id), cycle, describe(predecessor), response_cycle[predecessor]));
      end
      if (response_cycle[predecessor] < 0 || response_cycle[predecessor] > accept_cycle[id]) begin
        dependent_issue_last[c] = cycle;
        parked_seen++;
      end
    end

    // Atomic exclusion per address hash (rule 3)
    if (request_atomic[id]) begin
      rule3_judged++;
      issue_atomic_index[id] = int'(tag[14:9]);
      if (atomic_index_owner[tag[14:9]] >= 0) begin
        fail($sformatf("%s uses atomic index %0d, which %s holds", describe(id), tag[14:9],
                       describe(atomic_index_owner[tag[14:9]])));
      end
      atomic_index_owner[tag[14:9]] = id;
      if (atomic_at_port.exists(request_address_hash[id])) begin
        fail($sformatf("rule 3: atomic %s was sent while atomic %s to the same address hash %08h had no response",
                       describe(id), describe(atomic_at_port[request_address_hash[id]]), request_address_hash[id]));
      end else if (atomic_last_response.exists(request_address_hash[id]) &&
                   atomic_last_response[request_address_hash[id]] >= cycle) begin
        fail($sformatf("rule 3: atomic %s was sent in the cycle of the previous response to its address",
                       describe(id)));
      end
      atomic_at_port[request_address_hash[id]] = id;
      last_activity[4] = cycle;
    end
  endfunction

  // Check a response accepted on a coprocessor port
  function automatic void respond(input int p, input logic [15:0] tag, input logic [63:0] data);
    int c;
    int id;
    bit bad_atomic;
    logic [4:0] bits;
    c = int'(tag[8:7]);
    id = entry_owner[c][tag[6:0]];
    bits = 5'h0;
    bad_atomic = tag[15] && atomic_index_owner[tag[14:9]] < 0;
    if (bad_atomic) begin
      bits[4] = 1'b1;
      bad_atomic_responses++;
    end
    if (id < 0) begin
      bits[c] = 1'b1;
      bad_responses++;
    end else if (tag[15] != request_atomic[id] || (tag[15] && issue_atomic_index[id] != int'(tag[14:9]))) begin
      fail($sformatf("port %0d answered %s with tag %04h, not its own", p, describe(id), tag));
    end
    if (bits != 5'h0) begin
      error_may |= bits;
      error_pending_bits.push_back(bits);
      error_pending_due.push_back(cycle + ERROR_SETTLE);
      last_activity[c] = cycle;
      return;
    end
    entry_owner[c][tag[6:0]] = -1;
    response_cycle[id] = cycle;
    response_data[id] = data;
    last_activity[c] = cycle;
    if (request_atomic[id]) begin
      atomic_index_owner[tag[14:9]] = -1;
      if (atomic_at_port.exists(request_address_hash[id]) && atomic_at_port[request_address_hash[id]] == id) begin
        atomic_at_port.delete(request_address_hash[id]);
      end
      atomic_last_response[request_address_hash[id]] = cycle;
      last_activity[4] = cycle;
    end
    release_queue.push_back(id);
    release_due.push_back(cycle + 6);
  endfunction

  // Check a response retired on a cluster link (rule 4)
  function automatic void retire(input int c, input logic [2:0] group, input logic [63:0] data);
    int id;
    logic [31:0] hash;
    retired_group[c] = int'(group);
    retired_total++;
    retire_events[c].push_back(cycle);
    last_activity[c] = cycle;
    if (stale_response.exists(data) &&
        (group_queue[c][group].size() == 0 || data !== response_data[group_queue[c][group][0]])) begin
      fail($sformatf("cluster %0d got a response in group %0d from before the last reset (data %016h)", c, group,
                     data));
    end
    if (group_queue[c][group].size() == 0) begin
      fail($sformatf("cluster %0d got a response in group %0d, which has no request outstanding", c, group));
      return;
    end
    id = group_queue[c][group].pop_front();
    rule4_judged++;
    outstanding_count--;
    retire_cycle[id] = cycle;

    // Free the key of a chain whose last request retires
    hash = request_hash[id];
    if (table_tail[c].exists(hash) && table_tail[c][hash] == id) begin
      set_keys[c][hash[6:0]]--;
      set_placed[c][hash[6:0]] -= int'(table_placed[c][hash]);
      overflow_taken[c] -= int'(table_overflow[c][hash]);
      table_tail[c].delete(hash);
      table_placed[c].delete(hash);
      table_overflow[c].delete(hash);
    end
    if (slot_state[id] != SLOT_HELD) begin
      fail($sformatf("reorder slot model: %s retired in group %0d while the model held it %s", describe(id), group,
                     slot_state[id] == SLOT_WAITING ? "on the wait list" : "before its S2"));
    end
    if (response_cycle[id] < 0) begin
      fail($sformatf("rule 4: cluster %0d got a response in group %0d before the coprocessor answered %s (data %016h)",
                     c, group, describe(id), data));
    end else if (cycle < response_cycle[id] + 7) begin
      fail($sformatf("%s retired in cycle %0d, less than 7 cycles after its response in cycle %0d",
                     describe(id), cycle, response_cycle[id]));
    end else if (data !== response_data[id]) begin
      fail($sformatf("rule 4: %s retired with data %016h, the coprocessor answered %016h",
                     describe(id), data, response_data[id]));
    end
  endfunction

  // Key condition of the Latency rule. The key is free when the last earlier request of the cluster with the same
  // key hash retired on the cluster link by cycle n + 5. A response that queues behind others to the same slice at
  // the top is processed later than its cycle at the coprocessor port shows, so that cycle cannot be used.
  function automatic bit key_free(input int id);
    int predecessor;
    predecessor = request_predecessor[id];
    if (predecessor < epoch_start || predecessor < 0) begin
      return 1;
    end
    return retire_cycle[predecessor] >= 0 && retire_cycle[predecessor] <= accept_cycle[id] + 5;
  endfunction

  // Free entry of condition 3. S1 in cycle n + 1 takes an entry freed by cycle n, and an entry is freed at least
  // three cycles before its response retires, so a request that retired by cycle n + 3 has left its entry.
  function automatic bit entry_free(input int id);
    int c;
    int held;
    longint n;
    c = request_cluster[id];
    n = accept_cycle[id];
    held = 0;
    foreach (cluster_ids[c][i]) begin
      int other;
      other = cluster_ids[c][i];
      if (accept_cycle[other] < n && (retire_cycle[other] < 0 || retire_cycle[other] > n + 3)) begin
        held++;
      end
    end
    return held < ENTRIES;
  endfunction

  // Key table and reorder slots of a slice, stepped after the retirements of each cycle. The request of cycle n is
  // in S2 in cycle n + 2 when S1 does not stall, and it is taken here two cycles later, once the pins have shown
  // every retirement that frees a place or a slot before that S2.
  function automatic void step_slice(input int c);
    int arrived;
    arrived = -1;
    if (arrivals[c].size() > 0 && accept_cycle[arrivals[c][0]] <= cycle - 4) begin
      arrived = arrivals[c].pop_front();
      arrive_key(arrived);
    end
    if (s2_queue[c].size() > 0 && table_room(s2_queue[c][0])) begin
      place_key(s2_queue[c].pop_front());
    end
    step_slots(c, arrived);
  endfunction

  // The key table frees a place in R2 at least three cycles before the chain's last request retires, and S2 sees
  // a place that R2 freed in an earlier cycle, so a key whose last request retired by cycle n + 4 is out of the
  // table in S2 of the request of cycle n. S2 takes one request per cycle in order, so a request that finds no
  // room holds back every later one of its cluster, atomics included, until it is placed. Every request counts as
  // an arrival of its key, because R2 can free its predecessor's place before its S2 while the pins still show the
  // key in flight. The key takes an overflow entry when two other keys of its set are in flight, and keeps it while
  // the key stays in flight.
  function automatic void arrive_key(input int id);
    int c;
    logic [31:0] hash;
    c = request_cluster[id];
    hash = request_hash[id];
    s2_overflow[id] = set_keys[c][hash[6:0]] - int'(table_tail[c].exists(hash)) >= 2;
    if (!table_tail[c].exists(hash)) begin
      table_placed[c][hash] = 0;
      table_overflow[c][hash] = 0;
      set_keys[c][hash[6:0]]++;
    end
    table_tail[c][hash] = id;
    s2_queue[c].push_back(id);
  endfunction

  // Room for the key: a free way of its set or a free overflow entry, counting only the keys placed ahead of it
  function automatic bit table_room(input int id);
    int c;
    logic [31:0] hash;
    int ways;
    int overflow;
    c = request_cluster[id];
    hash = request_hash[id];
    ways = set_placed[c][hash[6:0]] - int'(table_placed[c][hash]);
    overflow = overflow_taken[c] - int'(table_placed[c][hash] && table_overflow[c][hash]);
    return ways < 2 || overflow < OVERFLOW_ENTRIES;
  endfunction

  function automatic void place_key(input int id);
    int c;
    logic [31:0] hash;
    c = request_cluster[id];
    hash = request_hash[id];
    if (!table_placed[c][hash]) begin
      table_placed[c][hash] = 1;
      set_placed[c][hash[6:0]]++;
    end
    if (s2_overflow[id] && !table_overflow[c][hash]) begin
      table_overflow[c][hash] = 1;
      overflow_taken[c]++;
    end
    s2_on_time[id] = accept_cycle[id] == cycle - 4;
  endfunction

  // Reorder slots, stepped for the cycle two cycles back, in which the request of four cycles back is in S2.
  // Retirement frees a slot two cycles before the response is valid on the cluster link. S2 takes a slot only when
  // its group has room and no waiter, and otherwise the request joins its group's wait list. A decision in the
  // cycle after a slot frees grants it to the head of one wait list, the lowest group first, and the grant takes
  // effect one cycle later. A group whose grant takes effect is left out of that cycle's decision. A request that
  // waits in S1 for an entry reaches S2 later than this, and it fails condition 3 for its free entry.
  function automatic void step_slots(input int c, input int s2_request);
    bit room [8];
    bit waiting [8];
    int decided;
    for (int g = 0; g < 8; g++) begin
      room[g] = slot_count[c][g] < GROUP_SLOTS;
      waiting[g] = slot_waiters[c][g].size() > 0;
    end

    // Take a slot in S2 or join the wait list
    if (s2_request >= 0) begin
      int g;
      g = int'(request_group[s2_request]);
      slot_clear[s2_request] = !waiting[g];
      if (room[g] && !waiting[g]) begin
        slot_count[c][g]++;
        slot_state[s2_request] = SLOT_HELD;
      end else begin
        slot_waiters[c][g].push_back(s2_request);
        slot_state[s2_request] = SLOT_WAITING;
      end
    end

    // Decide the next late slot
    decided = -1;
    for (int g = 0; g < 8; g++) begin
      if (decided < 0 && room[g] && waiting[g] && !(grant_valid[c] && grant_group[c] == g)) begin
        decided = g;
      end
    end

    // Give the decided slot of the previous cycle
    if (grant_valid[c]) begin
      if (slot_waiters[c][grant_group[c]].size() == 0) begin
        fail($sformatf("reorder slot model: cluster %0d granted a slot to group %0d, whose wait list is empty", c,
                       grant_group[c]));
      end else begin
        int granted;
        granted = slot_waiters[c][grant_group[c]].pop_front();
        slot_state[granted] = SLOT_HELD;
        slot_count[c][grant_group[c]]++;
      end
    end

    // Free the slot that retirement reads
    if (retired_group[c] >= 0) begin
      slot_count[c][retired_group[c]]--;
      if (slot_count[c][retired_group[c]] < 0) begin
        fail($sformatf("reorder slot model: cluster %0d retired in group %0d, which held no slot", c,
                       retired_group[c]));
        slot_count[c][retired_group[c]] = 0;
      end
    end
    grant_valid[c] = decided >= 0;
    grant_group[c] = decided;
  endfunction

  // An earlier ordinary request of the cluster that did not find its key in flight is still unsent in cycle n + 6.
  // Checked in cycle n + 7, so a request sent in this cycle still counts as unsent.
  function automatic bit earlier_unsent(input int id);
    int c;
    c = request_cluster[id];
    foreach (unissued[c][i]) begin
      int other;
      other = unissued[c][i];
      if (accept_cycle[other] < accept_cycle[id] && !request_atomic[other] && !parked_at_accept(other)) begin
        return 1;
      end
    end
    foreach (issued_now[c][i]) begin
      int other;
      other = issued_now[c][i];
      if (accept_cycle[other] < accept_cycle[id] && !request_atomic[other] && !parked_at_accept(other)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Ordinary requests of the cluster accepted before cycle n that are still unsent at the end of cycle n + 1, leaving
  // out a request whose predecessor on its key had no response accepted by then. Every one of them can hold one of
  // the slice's 8 top link credits.
  function automatic int pending_at_top(input int id);
    int c;
    int count;
    longint n;
    c = request_cluster[id];
    n = accept_cycle[id];
    count = 0;
    foreach (cluster_ids[c][i]) begin
      int other;
      int predecessor;
      other = cluster_ids[c][i];
      if (accept_cycle[other] >= n || request_atomic[other]) begin
        continue;
      end
      if (issue_cycle[other] >= 0 && issue_cycle[other] <= n + 1) begin
        continue;
      end
      predecessor = request_predecessor[other];
      if (predecessor >= epoch_start && predecessor >= 0 &&
          (response_cycle[predecessor] < 0 || response_cycle[predecessor] > n + 1)) begin
        continue;
      end
      count++;
    end
    return count;
  endfunction

  // The port of a request was won in this cycle by another cluster or by the atomic unit. The atomic unit's sends
  // carry tag bit 15.
  function automatic bit port_taken(input int id);
    int p;
    p = request_port[id];
    return cp_req_valid[p] && (cp_req_tag[p][15] || int'(cp_req_tag[p][8:7]) != int'(request_cluster[id]));
  endfunction

  // Latency rule, judged in cycle n + 7 of the request that the cluster sent seven cycles ago. No cycle is excused
  // for an atomic of the cluster, because Waiting at the top states that no atomic takes the cycle of a marked
  // arrival.
  function automatic void check_latency(input int c);
    int id;
    id = accepted_in[c][(cycle - 7) % 16];
    if (id < epoch_start || id < 0 || accept_cycle[id] != cycle - 7) begin
      return;
    end
    judge_latency(id);
  endfunction

  function automatic void judge_latency(input int id);
    int c;
    bit failed [CONDITIONS];
    c = request_cluster[id];
    latency_verdict[id] = LATENCY_UNCOVERED;
    latency_cause[id] = -1;
    if (request_atomic[id]) begin
      return;
    end
    // Conditions 2 to 5, each counted when it fails and the first failing one named as the cause
    failed[CONDITION_KEY] = !key_free(id);
    failed[CONDITION_ENTRY] = !entry_free(id);
    failed[CONDITION_GROUP] = group_use_at_accept[id] >= GROUP_SLOTS - 2;
    failed[CONDITION_TABLE] = !s2_on_time[id];
    failed[CONDITION_SLOT] = !slot_clear[id];
    failed[CONDITION_UNSENT] = earlier_unsent(id);
    failed[CONDITION_PENDING] = pending_at_top(id) >= 8;
    for (int i = 0; i < CONDITIONS; i++) begin
      condition_failures[i] += int'(failed[i]);
    end
    for (int i = 0; i < CONDITIONS; i++) begin
      if (failed[i]) begin
        condition_first[i]++;
        latency_cause[id] = i;
        return;
      end
    end

    // The request arrives marked, so its start cycle is n + 7 whether or not its port lets it go
    start_cycle[id] = cycle;
    counted_waits.push_back(id);
    if (issue_cycle[id] == cycle) begin
      latency_verdict[id] = LATENCY_ON_TIME;
      latency_checks++;
      if (dependent_issue_last[c] >= 0 && accept_cycle[id] > dependent_issue_last[c]) begin
        latency_checks_after_release++;
      end
      return;
    end
    if (!port_has_credit(request_port[id]) || port_taken(id)) begin
      uncovered_port++;
      return;
    end
    latency_verdict[id] = LATENCY_MISSED;
    latency_misses++;
    fail($sformatf("Latency: %s was not on port %0d in cycle %0d (n + 7), which had a credit and no request of %s",
                   describe(id), request_port[id], cycle, "another source"));
  endfunction

  // Rule 5, counted from the start cycle: every cycle in which the port has a credit and the request is not sent
  // counts. Each send of the request's cluster on its port from the start cycle on adds WAIT_COUNTED to the bound.
  // The interface does not say whether an atomic of the cluster, which the atomic unit sends, is such a send; it
  // carries the cluster in its tag and is counted.
  function automatic void count_waits();
    int waiting [$];
    waiting = counted_waits;
    counted_waits.delete();
    foreach (waiting[i]) begin
      int id;
      int p;
      id = waiting[i];
      p = request_port[id];
      if (issue_cycle[id] >= 0) begin
        judge_wait(id, 1'b1);
        continue;
      end
      if (port_has_credit(p)) begin
        counted_cycles[id]++;
      end
      if (cp_req_valid[p] && int'(cp_req_tag[p][8:7]) == int'(request_cluster[id])) begin
        cluster_sends[id]++;
      end
      counted_waits.push_back(id);
    end
  endfunction

  function automatic void judge_wait(input int id, input bit sent);
    int bound;
    bound = WAIT_COUNTED * (1 + cluster_sends[id]);
    waits_judged++;
    if (counted_cycles[id] > 0) begin
      waits_with_counted++;
    end
    if (latency_verdict[id] != LATENCY_ON_TIME) begin
      waits_after_miss++;
    end
    if (counted_cycles[id] > longest_counted) begin
      longest_counted = counted_cycles[id];
    end
    if (counted_cycles[id] > bound) begin
      waits_failed++;
      fail($sformatf("rule 5: %s, start cycle %0d, %s after %0d counted cycles, bound %0d with %0d sends of its %s",
                     describe(id), start_cycle[id], sent ? $sformatf("sent in cycle %0d", issue_cycle[id]) :
                     "not sent by the end of the run", counted_cycles[id], bound, cluster_sends[id],
                     $sformatf("cluster on port %0d", request_port[id])));
    end
  endfunction

  // Port P has a credit in cycle j when the pulses of the cycles up to j - 3 outnumber the requests sent on P before
  // cycle j (Waiting at the top)
  function automatic bit port_has_credit(input int p);
    return port_credit_history[p][(cycle - 3) % 16] - port_issue_history[p][(cycle - 1) % 16] >= 1;
  endfunction

  // The request's predecessor on its key had not answered when it arrived, so it certainly parked in S2
  function automatic bit parked_at_accept(input int id);
    int predecessor;
    predecessor = request_predecessor[id];
    if (predecessor < epoch_start || predecessor < 0) begin
      return 0;
    end
    return response_cycle[predecessor] < 0 || response_cycle[predecessor] >= accept_cycle[id];
  endfunction

  // Register prediction
  function automatic bit mapped(input logic [11:0] address);
    if (address == ID_OFFSET || address == CONTROL_OFFSET || address == STATUS_OFFSET ||
        address == ERROR_OFFSET || address == PORT_MAP_OFFSET ||
        address == ATOMIC_COUNT_OFFSET || address == ATOMIC_WAIT_OFFSET) begin
      return 1;
    end
    if (address >= 12'h020 && address <= 12'h06C && address[1:0] == 2'b00) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic bit transfer_error(input logic [11:0] address, input logic [2:0] size);
    return size != 3'd2 || address[1:0] != 2'b00 || !mapped(address);
  endfunction

  function automatic int counter_slot(input logic [11:0] address);
    return int'(address[6:2]);
  endfunction

  // Events of one kind (0 accepted, 1 retired, 2 sent to port n) after one cycle and up to another
  function automatic longint count_between(input int kind, input int n, input longint after, input longint last);
    longint total;
    total = 0;
    case (kind)
      0: begin
        foreach (accept_events[n][i]) begin
          total += longint'(accept_events[n][i] > after && accept_events[n][i] <= last);
        end
      end
      1: begin
        foreach (retire_events[n][i]) begin
          total += longint'(retire_events[n][i] > after && retire_events[n][i] <= last);
        end
      end
      default: begin
        foreach (issue_events[n][i]) begin
          total += longint'(issue_events[n][i] > after && issue_events[n][i] <= last);
        end
      end
    endcase
    return total;
  endfunction

  // Parks that are certain and parks that are possible
  function automatic bit park_possible(input int id);
    int predecessor;
    predecessor = request_predecessor[id];
    if (predecessor < epoch_start || predecessor < 0) begin
      return 0;
    end
    return response_cycle[predecessor] < 0 || response_cycle[predecessor] >= accept_cycle[id] - 8;
  endfunction

  function automatic bit park_certain(input int id);
    int predecessor;
    predecessor = request_predecessor[id];
    if (predecessor < epoch_start || predecessor < 0 || stall_risk_at_accept[id]) begin
      return 0;
    end
    return response_cycle[predecessor] < 0 || response_cycle[predecessor] > accept_cycle[id] + 12;
  endfunction

  function automatic bit atomic_wait_possible(input int id);
    foreach (atomic_ids[i]) begin
      int other;
      longint other_end;
      longint own_end;
      other = atomic_ids[i];
      if (other == id || request_address_hash[other] != request_address_hash[id]) begin
        continue;
      end
      other_end = response_cycle[other] < 0 ? cycle + 1000 : response_cycle[other] + 10;
      own_end = issue_cycle[id] < 0 ? cycle + 1000 : issue_cycle[id];
      if (accept_cycle[other] <= own_end && other_end >= accept_cycle[id]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit atomic_wait_certain(input int id);
    int c;
    c = request_cluster[id];
    foreach (cluster_ids[c][i]) begin
      int other;
      other = cluster_ids[c][i];
      if (other != id && accept_cycle[other] < accept_cycle[id] &&
          (issue_cycle[other] < 0 || issue_cycle[other] > accept_cycle[id])) begin
        return 0;
      end
    end
    foreach (atomic_ids[i]) begin
      int other;
      other = atomic_ids[i];
      if (other != id && request_address_hash[other] == request_address_hash[id] &&
          issue_cycle[other] >= 0 && issue_cycle[other] <= accept_cycle[id] &&
          (response_cycle[other] < 0 || response_cycle[other] > accept_cycle[id] + 30)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Range of a counter at the end of an address phase
  function automatic void counter_range(input logic [11:0] address, input longint at,
                                        output longint low, output longint high);
    int slot;
    int n;
    longint cleared;
    slot = counter_slot(address);
    n = int'(address[3:2]);
    cleared = counter_clear[slot];
    low = 0;
    high = 0;
    if (address >= ACCEPT_OFFSET && address < RETIRE_OFFSET) begin
      low = count_between(0, n, cleared + EVENT_LAG, at - EVENT_LAG);
      high = count_between(0, n, cleared - 2, at + 2);
    end else if (address >= RETIRE_OFFSET && address < PARK_OFFSET) begin
      low = count_between(1, n, cleared + EVENT_LAG, at - EVENT_LAG);
      high = count_between(1, n, cleared - EVENT_LAG, at + 2);
    end else if (address >= ISSUE_OFFSET && address < ATOMIC_COUNT_OFFSET) begin
      low = count_between(2, n, cleared + EVENT_LAG, at - EVENT_LAG);
      high = count_between(2, n, cleared - EVENT_LAG, at + 2);
    end else if (address >= PARK_OFFSET && address < STALL_OFFSET) begin
      foreach (cluster_ids[n][i]) begin
        int id;
        id = cluster_ids[n][i];
        if (park_certain(id) && accept_cycle[id] > cleared + EVENT_LAG && accept_cycle[id] <= at - EVENT_LAG) begin
          low++;
        end
        if (park_possible(id) && accept_cycle[id] > cleared - EVENT_LAG && accept_cycle[id] <= at) begin
          high++;
        end
      end
    end else if (address >= STALL_OFFSET && address < ISSUE_OFFSET) begin
      low = 0;
      high = stall_possible[n] ? at - cleared + EVENT_LAG : 0;
    end else if (address == ATOMIC_COUNT_OFFSET) begin
      foreach (atomic_ids[i]) begin
        int id;
        id = atomic_ids[i];
        if (issue_cycle[id] >= 0 && issue_cycle[id] <= at - 2 && accept_cycle[id] > cleared + EVENT_LAG) begin
          low++;
        end
        if (accept_cycle[id] <= at && accept_cycle[id] > cleared - EVENT_LAG) begin
          high++;
        end
      end
    end else if (address == ATOMIC_WAIT_OFFSET) begin
      foreach (atomic_ids[i]) begin
        int id;
        id = atomic_ids[i];
        if (accept_cycle[id] > cleared + EVENT_LAG && accept_cycle[id] <= at - 40 && atomic_wait_certain(id)) begin
          low++;
        end
        if (accept_cycle[id] > cleared - EVENT_LAG && accept_cycle[id] <= at && atomic_wait_possible(id)) begin
          high++;
        end
      end
    end
  endfunction

  // Idle bits that are certain (known) and their values
  function automatic void status_prediction(input longint at, output logic [4:0] known, output logic [4:0] value);
    known = 5'h0;
    value = 5'h0;
    for (int c = 0; c < 4; c++) begin
      bit outstanding;
      bit busy;
      outstanding = 0;
      busy = 0;
      // A request reads as held from the third cycle after it was valid on the cluster link until the cycle
      // in which its response is valid there
      for (int g = 0; g < 8; g++) begin
        if (group_queue[c][g].size() > 0) begin
          outstanding = 1;
          if (accept_cycle[group_queue[c][g][0]] + 3 <= at) begin
            busy = 1;
          end
        end
      end
      if (retire_events[c].size() > 0 && retire_events[c][$] >= at) begin
        busy = 1;
      end
      for (int e = 0; e < 128; e++) begin
        int id;
        id = entry_owner[c][e];
        if (id >= 0 && issue_cycle[id] <= at - 10) begin
          busy = 1;
        end
      end
      if (busy) begin
        known[c] = 1'b1;
        value[c] = 1'b0;
      end else if (!outstanding && at - last_activity[c] > 20) begin
        known[c] = 1'b1;
        value[c] = 1'b1;
      end
    end
    begin
      bit atomic_busy;
      bit atomic_outstanding;
      atomic_busy = 0;
      atomic_outstanding = 0;
      foreach (atomic_ids[i]) begin
        int id;
        id = atomic_ids[i];
        if (response_cycle[id] < 0) begin
          atomic_outstanding = 1;
          if (issue_cycle[id] >= 0 && issue_cycle[id] <= at - 10) begin
            atomic_busy = 1;
          end
        end
      end
      if (atomic_busy) begin
        known[4] = 1'b1;
      end else if (!atomic_outstanding && at - last_activity[4] > 20) begin
        known[4] = 1'b1;
        value[4] = 1'b1;
      end
    end
  endfunction

  // Check read data against the model
  function automatic void check_read(input logic [11:0] address, input logic [31:0] value, input longint at);
    longint low;
    longint high;
    logic [4:0] known;
    logic [4:0] expected;
    register_reads_checked++;
    case (address)
      ID_OFFSET: begin
        if (value !== ID_VALUE) begin
          fail($sformatf("ID read %08h, expected %08h", value, ID_VALUE));
        end
      end
      CONTROL_OFFSET: begin
        if (value !== control_value) begin
          fail($sformatf("CONTROL read %08h, expected %08h", value, control_value));
        end
      end
      STATUS_OFFSET: begin
        status_prediction(at, known, expected);
        if (value[31:5] !== 27'h0 || ((value[4:0] ^ expected) & known) != 5'h0) begin
          fail($sformatf("STATUS read %08h, expected %05b in the bits %05b", value, expected, known));
        end
      end
      ERROR_OFFSET: begin
        if (value[31:5] !== 27'h0 || (value[4:0] & ~error_may) != 5'h0 || (value[4:0] & error_must) != error_must) begin
          fail($sformatf("ERROR read %08h, expected at least %02h and at most %02h", value, error_must, error_may));
        end
      end
      PORT_MAP_OFFSET: begin
        if (value !== port_map) begin
          fail($sformatf("PORT_MAP read %08h, expected %08h", value, port_map));
        end
      end
      default: begin
        counter_range(address, at, low, high);
        if (longint'(value) < low || longint'(value) > high) begin
          fail($sformatf("counter at %03h read %0d, expected %0d to %0d", address, value, low, high));
        end
      end
    endcase
  endfunction

  // Apply a write at the end of its data phase
  function automatic void apply_write(input logic [11:0] address, input logic [31:0] value);
    case (address)
      CONTROL_OFFSET: control_value = {28'h0, value[3:0]};
      ERROR_OFFSET: begin
        error_must &= ~value[4:0];
        error_may &= ~value[4:0];
        foreach (error_pending_bits[i]) begin
          error_may |= error_pending_bits[i];
        end
      end
      PORT_MAP_OFFSET: port_map = value;
      ID_OFFSET, STATUS_OFFSET: begin
      end
      default: counter_clear[counter_slot(address)] = cycle;
    endcase
  endfunction

  // Bus monitor
  task automatic monitor_bus();
    if (data_phase) begin
      if (data_error && !data_error_second) begin
        if (ahb_hready || ahb_hreadyout || !ahb_hresp) begin
          fail($sformatf("transfer at %03h (size %0d) needs ERROR: first cycle has hreadyout %0d hresp %0d",
                         data_address, data_size, ahb_hreadyout, ahb_hresp));
          data_phase = 0;
        end else begin
          data_error_second = 1;
        end
        return;
      end
      if (data_error) begin
        if (!ahb_hreadyout || !ahb_hresp) begin
          fail($sformatf("transfer at %03h: second ERROR cycle has hreadyout %0d hresp %0d",
                         data_address, ahb_hreadyout, ahb_hresp));
        end
      end else if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("transfer at %03h (%s) needs OKAY with no wait state, got hreadyout %0d hresp %0d",
                       data_address, data_write ? "write" : "read", ahb_hreadyout, ahb_hresp));
      end else if (data_write) begin
        apply_write(data_address, ahb_hwdata);
      end else begin
        if ($isunknown(ahb_hrdata)) begin
          fail($sformatf("read of %03h returned unknown bits", data_address));
        end else begin
          check_read(data_address, ahb_hrdata, data_address_cycle);
        end
      end
      data_phase = 0;
      data_error_second = 0;
    end else if (!ahb_hreadyout || ahb_hresp) begin
      fail($sformatf("slave not in a data phase shows hreadyout %0d hresp %0d", ahb_hreadyout, ahb_hresp));
    end

    // Take a new address phase
    if (ahb_hready && ahb_hsel && ahb_htrans[1]) begin
      data_phase = 1;
      data_write = ahb_hwrite;
      data_address = ahb_haddr;
      data_size = ahb_hsize;
      data_address_cycle = cycle;
      data_error = transfer_error(ahb_haddr, ahb_hsize);
      data_error_second = 0;
    end
  endtask

  // Pin monitor
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_model();
    end else if (reset_cycle >= 1) begin
      monitor_bus();
      if (reset_cycle >= 4) begin
        for (int c = 0; c < 4; c++) begin
          issued_now[c].delete();
          if (cl_req_valid[c]) begin
            accept(c, cl_req_data[c]);
          end
        end
        for (int p = 0; p < 4; p++) begin
          if (cp_req_valid[p]) begin
            issue(p, cp_req_tag[p], cp_req_data[p]);
            port_issue_total[p]++;
          end
          if (cp_req_credit[p]) begin
            port_credit_total[p]++;
          end
          port_credit_history[p][cycle % 16] = port_credit_total[p];
          port_issue_history[p][cycle % 16] = port_issue_total[p];
        end
        for (int p = 0; p < 4; p++) begin
          if (cp_rsp_valid[p]) begin
            respond(p, cp_rsp_tag[p], cp_rsp_data[p]);
          end
        end
        for (int c = 0; c < 4; c++) begin
          retired_group[c] = -1;
          if (cl_rsp_valid[c]) begin
            retire(c, cl_rsp_group[c], cl_rsp_data[c]);
          end
        end
        for (int c = 0; c < 4; c++) begin
          step_slice(c);
          check_latency(c);
        end
        count_waits();
      end

      // Entries leave the occupancy estimate after their response is processed
      while (release_due.size() > 0 && release_due[0] <= cycle) begin
        release_key(release_queue.pop_front());
        void'(release_due.pop_front());
      end
      while (error_pending_due.size() > 0 && error_pending_due[0] <= cycle) begin
        error_must |= error_pending_bits.pop_front() & error_may;
        void'(error_pending_due.pop_front());
      end
    end
  end

  // Queries of the bench
  function automatic longint issue_cycle_of(input logic [31:0] serial);
    if (!id_of_serial.exists(serial) || id_of_serial[serial] < epoch_start) begin
      return -1;
    end
    return issue_cycle[id_of_serial[serial]];
  endfunction

  function automatic longint response_cycle_of(input logic [31:0] serial);
    if (!id_of_serial.exists(serial) || id_of_serial[serial] < epoch_start) begin
      return -1;
    end
    return response_cycle[id_of_serial[serial]];
  endfunction

  function automatic longint retire_cycle_of(input logic [31:0] serial);
    if (!id_of_serial.exists(serial) || id_of_serial[serial] < epoch_start) begin
      return -1;
    end
    return retire_cycle[id_of_serial[serial]];
  endfunction

  function automatic bit overflowed(input int c, input logic [47:0] key);
    logic [31:0] hash;
    hash = key_hash(key);
    return live_in_overflow[c].exists(hash) && live_in_overflow[c][hash] &&
           live_references[c].exists(hash) && live_references[c][hash] > 0;
  endfunction

  function automatic string condition_name(input int condition);
    case (condition)
      CONDITION_KEY: return "key in flight";
      CONDITION_ENTRY: return "no free entry";
      CONDITION_GROUP: return "14 requests of its group";
      CONDITION_TABLE: return "no room in the key table";
      CONDITION_SLOT: return "waiter of its group";
      CONDITION_UNSENT: return "earlier request unsent in n + 6";
      CONDITION_PENDING: return "8 requests pending at the top";
      default: return "none";
    endcase
  endfunction

  // First Latency condition that a request failed, or -1
  function automatic int latency_cause_of(input logic [31:0] serial);
    if (!id_of_serial.exists(serial) || id_of_serial[serial] < epoch_start || latency_verdict[id_of_serial[serial]] ==
        LATENCY_OPEN) begin
      return -1;
    end
    return latency_cause[id_of_serial[serial]];
  endfunction

  function automatic int latency_verdict_of(input logic [31:0] serial);
    if (!id_of_serial.exists(serial) || id_of_serial[serial] < epoch_start) begin
      return LATENCY_OPEN;
    end
    return latency_verdict[id_of_serial[serial]];
  endfunction

  function automatic longint start_cycle_of(input logic [31:0] serial);
    if (!id_of_serial.exists(serial) || id_of_serial[serial] < epoch_start) begin
      return -1;
    end
    return start_cycle[id_of_serial[serial]];
  endfunction

  function automatic int counted_cycles_of(input logic [31:0] serial);
    if (!id_of_serial.exists(serial) || id_of_serial[serial] < epoch_start) begin
      return -1;
    end
    return counted_cycles[id_of_serial[serial]];
  endfunction

  function automatic longint accept_cycle_of(input logic [31:0] serial);
    if (!id_of_serial.exists(serial) || id_of_serial[serial] < epoch_start) begin
      return -1;
    end
    return accept_cycle[id_of_serial[serial]];
  endfunction

  // Requests that each rule judged, so that a run that judged nothing shows
  function automatic void print_judged();
    $display("judged: Latency %0d requests at n + 7 (%0d missed), rule 5 %0d counted waits (%0d with counted %s",
             latency_checks + latency_misses, latency_misses, waits_judged, waits_with_counted,
             $sformatf("cycles, %0d after a missed n + 7, longest %0d counted cycles, %0d over the bound)",
                       waits_after_miss, longest_counted, waits_failed));
    $display("judged: rule 1 %0d requests behind their key, rule 3 %0d atomics, rule 4 %0d responses",
             rule1_judged, rule3_judged, rule4_judged);
    $display("not covered: Latency %0d ordinary requests, %0d of them at port %s", uncovered_port +
             condition_first.sum(), uncovered_port, "without a credit or taken by another source");
    $display("not covered: first failing key %0d entry %0d group %0d table %0d slot %0d unsent %0d pending %0d",
             condition_first[CONDITION_KEY], condition_first[CONDITION_ENTRY], condition_first[CONDITION_GROUP],
             condition_first[CONDITION_TABLE], condition_first[CONDITION_SLOT], condition_first[CONDITION_UNSENT],
             condition_first[CONDITION_PENDING]);
    $display("not covered: failing key %0d entry %0d group %0d table %0d slot %0d unsent %0d pending %0d",
             condition_failures[CONDITION_KEY], condition_failures[CONDITION_ENTRY],
             condition_failures[CONDITION_GROUP], condition_failures[CONDITION_TABLE],
             condition_failures[CONDITION_SLOT], condition_failures[CONDITION_UNSENT],
             condition_failures[CONDITION_PENDING]);
  endfunction

  // End-of-run checks
  function automatic void final_check(input int injected, input int injected_atomic);
    for (int c = 0; c < 4; c++) begin
      for (int g = 0; g < 8; g++) begin
        if (group_queue[c][g].size() > 0) begin
          int first;
          first = group_queue[c][g][0];
          fail($sformatf("rule 4: %0d requests of group %0d never retired, the first %s sent in %0d, answered in %0d",
                         group_queue[c][g].size(), g, describe(first), issue_cycle[first], response_cycle[first]));
        end
      end
      if (unissued[c].size() > 0) begin
        fail($sformatf("%0d requests of cluster %0d never reached a coprocessor", unissued[c].size(), c));
      end
    end
    foreach (counted_waits[i]) begin
      judge_wait(counted_waits[i], 1'b0);
    end
    counted_waits.delete();
    if (bad_responses != injected) begin
      fail($sformatf("%0d responses named a slice entry not in flight, the test injected %0d", bad_responses,
                     injected));
    end
    if (bad_atomic_responses != injected_atomic) begin
      fail($sformatf("%0d responses named an atomic index not in flight, the test injected %0d",
                     bad_atomic_responses, injected_atomic));
    end
  endfunction

endmodule
