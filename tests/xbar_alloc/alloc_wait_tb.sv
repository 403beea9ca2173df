// Crossbar request path bench
`timescale 1ns/1ps
module alloc_wait_tb;

  // Bounds of the interface, Waiting at the top
  localparam int WAIT_BOUND = 158;
  localparam int TAKE_BOUND = 50;
  localparam int ISSUE_BOUND = 4;
  localparam int MAX_REQUESTS = 1 << 20;

  // Kinds of pass that the model predicts
  localparam int NOTHING = 0;
  localparam int MARKED_ARRIVAL = 1;
  localparam int ARRIVAL = 2;
  localparam int WAITING = 3;
  localparam int FALLBACK = 4;
  localparam int ATOMIC = 5;
  localparam int LONE_ATOMIC = 6;
  localparam int LOST_PORT = 7;
  localparam int LOST_LONE = 8;
  localparam int LOST_ATOMIC = 9;
  localparam int HELD_ATOMIC = 10;
  localparam string KIND_NAMES [11] = '{"nothing", "marked arrival", "arrival", "waiting", "fallback", "atomic",
                                        "lone atomic", "lost port", "lost lone", "lost atomic", "held atomic"};
  localparam string CHECK_NAMES [3] = '{"pass order", "marked take", "credit hold"};

  // Traffic settings
  int unsigned seed = 1;
  int cycles = 100000;
  int send_percent [4] = '{90, 90, 90, 90};
  int atomic_percent [4] = '{10, 10, 10, 10};
  int park_percent = 10;
  int second_port_percent = 0;
  int home_port [4] = '{0, 0, 0, 0};
  int spread_percent = 50;
  int credit_depth_min = 2;
  int credit_depth_max = 31;
  int credit_delay_min = 2;
  int credit_delay_max = 30;
  int stall_percent = 30;
  int reset_interval = 0;
  int traffic_from = 0;
  int port_depth [4] = '{0, 0, 0, 0};
  int freeze_from [4] = '{-1, -1, -1, -1};
  int freeze_to [4] = '{-1, -1, -1, -1};
  string mode = "random";

  // Scripted actions of the directed scenarios, by cycle and cluster
  localparam int CLUSTER_MARK = 1;
  localparam int CLUSTER_CLEAR = 2;
  localparam int SLICE_RELEASED = 3;
  localparam int SLICE_ATOMIC = 4;
  int  script_kind [int];
  int  script_port [int];

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [3:0]        tl_req_valid = '0;
  logic [3:0][6:0]   tl_req_id = '0;
  logic [3:0][127:0] tl_req_data = '0;
  logic [3:0]        tl_req_credit;
  logic [3:0]        tl_atomic_credit;
  logic [3:0]        cl_req_valid = '0;
  logic [3:0]        cl_req_atomic = '0;
  logic [3:0]        prompt_due;
  logic [3:0]        fresh_arrival;
  logic [3:0][3:0]   fresh_next;
  logic [3:0][3:0]   waiting_next;
  logic [3:0]        atomic_pending_next;
  logic [3:0][3:0]   grant_port;
  logic [3:0]        grant_fresh;
  logic [3:0]        grant_atomic;
  logic [3:0]        credit_hold;
  logic [3:0][15:0]  source_tag;
  logic [3:0][1:0]   source_port;
  logic [3:0][127:0] source_data;
  logic              take_ready = 1'b0;
  logic [3:0]        share_one = '0;
  logic [3:0]        share_many = '0;
  logic              take_valid;
  logic [1:0]        take_slice;
  logic [6:0]        take_entry;
  logic [1:0]        take_port;
  logic [127:0]      take_data;
  logic              issue_valid = 1'b0;
  logic [1:0]        issue_port = '0;
  logic              issue_grant;
  logic [3:0]        port_ready;
  logic [3:0]        port_credit = '0;
  logic [3:0][4:0]   port_select;

  // Input stages, with the identity port map
  for (genvar s = 0; s < 4; s++) begin : g_stage
    crf_xbar_in #(
      .SLICE (2'(s))
    ) u_stage (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (1'b0),
      .tl_req_valid        (tl_req_valid[s]),
      .tl_req_id           (tl_req_id[s]),
      .tl_req_data         (tl_req_data[s]),
      .tl_req_credit       (tl_req_credit[s]),
      .tl_atomic_credit    (tl_atomic_credit[s]),
      .cl_req_valid        (cl_req_valid[s]),
      .cl_req_atomic       (cl_req_atomic[s]),
      .credit_hold         (credit_hold[s]),
      .port_map            (32'hE4E4E4E4),
      .prompt_due          (prompt_due[s]),
      .fresh_arrival       (fresh_arrival[s]),
      .fresh_next          (fresh_next[s]),
      .waiting_next        (waiting_next[s]),
      .atomic_pending_next (atomic_pending_next[s]),
      .grant_port          (grant_port[s]),
      .grant_fresh         (grant_fresh[s]),
      .grant_atomic        (grant_atomic[s]),
      .out_tag             (source_tag[s]),
      .out_port            (source_port[s]),
      .out_data            (source_data[s])
    );
  end

  crf_xbar_alloc dut (.*);

  always #1 clk = ~clk;

  // Request records, indexed by serial number
  int  request_cluster [MAX_REQUESTS];
  int  request_port [MAX_REQUESTS];
  bit  request_atomic [MAX_REQUESTS];
  int  request_arrival [MAX_REQUESTS];
  bit  request_marked [MAX_REQUESTS];
  int  request_sent [MAX_REQUESTS];
  int  request_counted [MAX_REQUESTS];
  int  request_before [MAX_REQUESTS];
  int  next_serial;
  int  epoch_serial;

  // Slice models: the pipeline of a request whose way is clear, the new-request backlog,
  // released requests and atomics that leave in free cycles, and the credit loops
  int  pipe [4][$];
  int  pipe_due [4][$];
  int  backlog [4][$];
  int  released [4][$];
  int  released_at [4][$];
  int  atomics [4][$];
  bit  atomic_turn [4];
  int  top_credits [4];
  int  atomic_credits [4];
  int  cluster_credits [4];
  int  credits_owed [4];
  bit  credit_pulse [4];

  // Requests at the input stages in arrival order, for the wait count
  int  at_stage [4][$];
  int  stage_atomics [4][$];

  // Coprocessor ports: credits as the pins show them
  int  credit_depth [4];
  int  credit_out [4];
  int  credit_return_at [4][$];
  longint pulse_total [4];
  longint pulse_history [4][8];
  longint send_total [4];
  bit  pin_credit [4];

  // Atomic unit model: an intake of a head and a spare, shares and an issue queue
  bit  head_valid;
  bit  spare_valid;
  bit  head_ready;
  bit  take_ready_next;
  int  intake [$];
  int  share_count [4];
  int  issue_queue [$];
  int  issue_ready_at [$];
  int  issue_serial;
  int  issue_waited;
  int  issue_since;
  int  share_return_at [$];
  int  share_return_slice [$];
  bit  took_before;
  bit  eligible_before [4];

  // Figures
  int  cycle;
  int  errors;
  int  worst_wait;
  int  worst_wait_head;
  int  worst_take;
  int  worst_issue;
  longint sends;
  longint takes;
  longint hold_cycles;
  longint marked_checks;
  longint fallbacks;
  int  atomic_wait [4];

  // Pass order model
  // The model keeps each stage's state as Waiting at the top defines it, predicts what every stage and the
  // atomic unit's issue must pass in the next cycle, and is then brought up to date from what they passed.
  // It reads only the ports of the stages and the allocator, so that it shares no state with the design.
  // Queues hold each stage's ordinary requests by port in arrival order. Orders list the least recently
  // served first: a stage's ports, a port's sources (the issue is source 4) and the stages at the atomic unit.
  bit  cluster_sent [4][8];
  int  arrival_serial [4];
  int  stage_queue [4][4][$];
  int  stage_order [4][$];
  int  source_order [4][$];
  int  take_order [$];
  int  port_passes [4][4];
  int  take_cycles [4];
  bit  served_since_take [4][4];
  bit  take_now;
  bit  take_earlier;
  bit  hold_flag [4];
  bit  blocked_flag [4];
  bit  starved_flag [4];
  bit  starved_long_flag [4];

  // Decision of the cycle before, and the passes that it predicts
  int  expect_serial [4];
  int  expect_port [4];
  bit  expect_take [4];
  int  expect_kind [4];
  int  expect_other [4];
  int  expect_asked [4];
  int  expect_issue_port;
  bit  decided_fresh [4];
  bit  decided_marked [4];
  bit  decided_eligible [4];
  bit  decided_waiting [4][4];
  int  decided_winner;
  int  epoch_cycle;

  // Figures of the model
  longint judged_cycles;
  longint judged_arrivals;
  longint judged_waiting;
  longint judged_takes;
  longint judged_lone;
  longint judged_fallbacks;
  longint marked_refusals;
  longint turn_refusals;
  longint arrival_refusals;
  longint hold_starts;

  int  errors_by_check [string];

  // Figures of the directed scenarios
  int  watched_serial;
  int  watched_sent_at;
  int  watched_held;
  int  window_takes;
  int  window_holds;
  int  dry_hold_cycles;
  int  hold_end;
  int  credit_back;
  int  arrival_held_off [4];

  // Report an error, counted under the check that its message names
  function automatic void error(input string text, input string check = "");
    string name;
    name = check;
    if (name == "") begin
      name = "bench";
      foreach (CHECK_NAMES[i]) begin
        if (text.substr(0, CHECK_NAMES[i].len() - 1) == CHECK_NAMES[i]) begin
          name = CHECK_NAMES[i];
        end
      end
    end
    errors++;
    errors_by_check[name] = errors_by_check.exists(name) ? errors_by_check[name] + 1 : 1;
    if (errors <= 10) begin
      $display("ALLOC ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Port P has a credit in pin cycle j when the pulses up to j - 3 outnumber the sends before j
  function automatic bit has_credit(input int p, input int j);
    return pulse_history[p][(j - 3) % 8] > send_total[p];
  endfunction

  function automatic int new_request(input int c, input int p, input bit atomic);
    int serial;
    serial = next_serial;
    next_serial++;
    request_cluster[serial] = c;
    request_port[serial] = p;
    request_atomic[serial] = atomic;
    request_arrival[serial] = -1;
    request_marked[serial] = 1'b0;
    request_sent[serial] = -1;
    request_counted[serial] = 0;
    request_before[serial] = 0;
    return serial;
  endfunction

  function automatic void plan(input int at, input int c, input int kind, input int p);
    script_kind[at * 4 + c] = kind;
    script_port[at * 4 + c] = p;
  endfunction

  function automatic int scripted(input int c, input int kind);
    if (script_kind.exists(cycle * 4 + c) && script_kind[cycle * 4 + c] == kind) begin
      return script_port[cycle * 4 + c];
    end
    return -1;
  endfunction

  function automatic int pick_port(input int c);
    if (mode == "streaming" && c == 0) begin
      return $urandom_range(3);
    end
    if (second_port_percent > 0 && $urandom_range(99) < second_port_percent) begin
      return (home_port[c] + 1 + $urandom_range(2)) % 4;
    end
    if ($urandom_range(99) < spread_percent) begin
      return $urandom_range(3);
    end
    return home_port[c];
  endfunction

  task automatic clear_models();
    for (int c = 0; c < 4; c++) begin
      pipe[c].delete();
      pipe_due[c].delete();
      backlog[c].delete();
      released[c].delete();
      released_at[c].delete();
      atomics[c].delete();
      at_stage[c].delete();
      stage_atomics[c].delete();
      atomic_turn[c] = 1'b0;
      top_credits[c] = 0;
      atomic_credits[c] = 0;
      cluster_credits[c] = 0;
      credits_owed[c] = 8;
      credit_pulse[c] = 1'b0;
      share_count[c] = 16;
      atomic_wait[c] = 0;
      eligible_before[c] = 1'b0;
    end
    for (int p = 0; p < 4; p++) begin
      credit_depth[p] = port_depth[p] > 0 ? port_depth[p] : $urandom_range(credit_depth_max, credit_depth_min);
      credit_out[p] = 0;
      credit_return_at[p].delete();
      pulse_total[p] = 0;
      send_total[p] = 0;
      pin_credit[p] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        pulse_history[p][i] = 0;
      end
    end
    head_valid = 1'b0;
    spare_valid = 1'b0;
    head_ready = 1'b0;
    take_ready_next = 1'b0;
    intake.delete();
    issue_queue.delete();
    issue_ready_at.delete();
    issue_serial = -1;
    issue_waited = 0;
    share_return_at.delete();
    share_return_slice.delete();
    took_before = 1'b0;
    epoch_serial = next_serial;
    epoch_cycle = cycle;
    clear_model();
  endtask

  // Start the pass order model from the reset state
  // After reset a stage serves its ports from port 0 up, a port its sources from stage 0 up with the issue
  // last, and the atomic unit the stages from stage 0 up. Every stage starts with its turn.
  task automatic clear_model();
    take_order.delete();
    for (int s = 0; s < 4; s++) begin
      take_order.push_back(s);
      stage_order[s].delete();
      source_order[s].delete();
      for (int p = 0; p < 4; p++) begin
        stage_queue[s][p].delete();
        stage_order[s].push_back(p);
        port_passes[s][p] = 0;
        served_since_take[s][p] = 1'b1;
        decided_waiting[s][p] = 1'b0;
      end
      for (int source = 0; source < 5; source++) begin
        source_order[s].push_back(source);
      end
      for (int i = 0; i < 8; i++) begin
        cluster_sent[s][i] = 1'b0;
      end
      arrival_serial[s] = -1;
      take_cycles[s] = 0;
      hold_flag[s] = 1'b0;
      blocked_flag[s] = 1'b0;
      starved_flag[s] = 1'b0;
      starved_long_flag[s] = 1'b0;
      expect_serial[s] = -1;
      expect_port[s] = -1;
      expect_take[s] = 1'b0;
      expect_kind[s] = NOTHING;
      expect_other[s] = -1;
      expect_asked[s] = -1;
      decided_fresh[s] = 1'b0;
      decided_marked[s] = 1'b0;
      decided_eligible[s] = 1'b0;
    end
    expect_issue_port = -1;
    decided_winner = -1;
    take_now = 1'b0;
    take_earlier = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("mode=%s", mode));
    void'($urandom(seed));
    next_serial = 0;
    errors = 0;
    worst_wait = 0;
    worst_wait_head = 0;
    worst_take = 0;
    worst_issue = 0;
    sends = 0;
    takes = 0;
    hold_cycles = 0;
    marked_checks = 0;
    fallbacks = 0;
    judged_cycles = 0;
    judged_arrivals = 0;
    judged_waiting = 0;
    judged_takes = 0;
    judged_lone = 0;
    judged_fallbacks = 0;
    marked_refusals = 0;
    turn_refusals = 0;
    arrival_refusals = 0;
    watched_serial = -1;
    watched_sent_at = -1;
    watched_held = -1;
    window_takes = 0;
    window_holds = 0;
    dry_hold_cycles = 0;
    hold_end = -1;
    credit_back = -1;
    for (int s = 0; s < 4; s++) begin
      arrival_held_off[s] = 0;
    end
    hold_starts = 0;

    // Settings of each scenario
    case (mode)
      "random": begin
      end
      "lost_pick": begin
        atomic_percent = '{30, 30, 30, 30};
        send_percent = '{100, 100, 100, 100};
        spread_percent = 100;
      end
      "two_port": begin
        second_port_percent = 20;
        spread_percent = 0;
        send_percent = '{100, 100, 100, 100};
        atomic_percent = '{5, 5, 5, 5};
      end
      "passed": begin
        home_port = '{1, 0, 0, 0};
        spread_percent = 0;
        send_percent = '{100, 100, 100, 100};
        atomic_percent = '{0, 0, 0, 0};
        park_percent = 30;
      end
      "credits_zero": begin
        credit_depth_min = 1;
        credit_depth_max = 2;
        credit_delay_min = 20;
        credit_delay_max = 200;
      end
      "reset": begin
        reset_interval = 3000;
      end
      "atomics": begin
        atomic_percent = '{100, 100, 0, 0};
        send_percent = '{100, 100, 0, 0};
        stall_percent = 10;
      end
      "streaming": begin
        send_percent = '{100, 5, 0, 0};
        atomic_percent = '{5, 100, 0, 0};
        park_percent = 0;
        stall_percent = 0;
      end

      // Stage 0's atomic arrives in a marked cycle and its slice then sends a released request in every
      // cycle for 120 cycles, while stage 1's atomic waits beside it (review case 1a)
      "lost_stream": begin
        cycles = 4000;
        send_percent = '{0, 0, 0, 0};
        stall_percent = 0;
        port_depth = '{31, 31, 31, 31};
        credit_delay_min = 2;
        credit_delay_max = 4;
        plan(40, 0, CLUSTER_MARK, 3);
        plan(45, 0, SLICE_ATOMIC, 1);
        for (int k = 0; k < 120; k++) begin
          plan(46 + k, 0, SLICE_RELEASED, 0);
        end
        plan(46, 1, SLICE_ATOMIC, 1);
        plan(90, 1, SLICE_RELEASED, 2);
      end

      // Stage 0 holds one request for port 0 while its cluster streams to port 1. Its marked arrivals pass
      // the request until the credit hold, then stage 2 takes port 0's only credit, which does not come
      // back until cycle 3000 (review case 3a)
      "dry_hold": begin
        cycles = 7000;
        send_percent = '{100, 0, 0, 0};
        atomic_percent = '{0, 0, 0, 0};
        park_percent = 0;
        home_port = '{1, 0, 0, 0};
        spread_percent = 0;
        traffic_from = 24;
        stall_percent = 0;
        port_depth = '{1, 31, 31, 31};
        credit_delay_min = 5;
        credit_delay_max = 5;
        freeze_from[0] = 45;
        freeze_to[0] = 3000;
        plan(25, 2, SLICE_RELEASED, 0);
        plan(28, 0, SLICE_RELEASED, 0);
        plan(44, 2, SLICE_RELEASED, 0);
      end

      // Stage 0 holds one request for port 0, which has no credit until cycle 2000, while its cluster
      // sends only atomics (review case 3b)
      "dry_atomics": begin
        cycles = 5000;
        send_percent = '{100, 0, 0, 0};
        atomic_percent = '{100, 0, 0, 0};
        home_port = '{1, 0, 0, 0};
        spread_percent = 0;
        traffic_from = 31;
        stall_percent = 10;
        port_depth = '{1, 31, 31, 31};
        credit_delay_min = 5;
        credit_delay_max = 5;
        freeze_from[0] = 15;
        freeze_to[0] = 2000;
        plan(12, 2, SLICE_RELEASED, 0);
        plan(30, 0, SLICE_RELEASED, 0);
      end

      // Eight released requests for port 0, which has no credit until cycle 400, fill stage 0's buffer,
      // and then its cluster sends a clear request for port 1 (review case 3c, a known limit)
      "full_buffer": begin
        cycles = 4000;
        send_percent = '{0, 0, 0, 0};
        stall_percent = 10;
        port_depth = '{1, 31, 31, 31};
        credit_delay_min = 5;
        credit_delay_max = 5;
        freeze_from[0] = 15;
        freeze_to[0] = 400;
        plan(12, 2, SLICE_RELEASED, 0);
        for (int k = 0; k < 8; k++) begin
          plan(30 + k, 0, SLICE_RELEASED, 0);
        end
        plan(50, 0, CLUSTER_CLEAR, 1);
      end
      default: begin
        $display("ALLOC FAIL: no mode %s", mode);
        $finish;
      end
    endcase
    $display("alloc_wait: mode %s, seed %0d, %0d cycles", mode, seed, cycles);

    clear_models();
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    cycle = 0;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Reset in mid-traffic for three cycles, then start every model afresh
      if (reset_interval > 0 && cycle > 0 && cycle % reset_interval == 0) begin
        rst_n = 1'b0;
        tl_req_valid = '0;
        cl_req_valid = '0;
        port_credit = '0;
        issue_valid = 1'b0;
        take_ready = 1'b0;
        repeat (3) @(negedge clk);
        if (port_select !== '0 || grant_atomic !== '0 || credit_hold !== '0 || take_valid !== 1'b0) begin
          error("outputs are not quiet in reset");
        end
        rst_n = 1'b1;
        clear_models();
        continue;
      end

      drive_cycle();
      #0;
      check_cycle();
      watch_cycle();
      predict_passes();
    end

    finish_checks();
    scenario_checks();
    $display("alloc_wait: %0d sends, %0d takes, %0d marked arrivals checked at n + 7, %0d hold cycles, %0d atomic offers that lost and fell back to a port",
             sends, takes, marked_checks, hold_cycles, fallbacks);
    $display("alloc_wait: worst wait %0d counted cycles (%0d with no send of its cluster on its port meanwhile), bound %0d",
             worst_wait, worst_wait_head, WAIT_BOUND);
    $display("alloc_wait: worst take wait %0d cycles, bound %0d; worst issue wait %0d grants, bound %0d",
             worst_take, TAKE_BOUND, worst_issue, ISSUE_BOUND);
    $display("alloc_wait: pass order judged in %0d cycles: %0d arrivals, %0d waiting requests (%0d beside another stage's take), %0d takes (%0d alone)",
             judged_cycles, judged_arrivals, judged_waiting, judged_fallbacks, judged_takes, judged_lone);
    $display("alloc_wait: %0d atomics held off by a marked cycle, %0d by their own arrival, %0d by their turn, %0d credit holds",
             marked_refusals, arrival_refusals, turn_refusals, hold_starts);
    if (judged_cycles == 0 || sends == 0) begin
      error("the pass order model judged nothing");
    end
    if (errors == 0) begin
      $display("ALLOC PASS");
    end else begin
      foreach (errors_by_check[name]) begin
        $display("alloc_wait: %0d errors of %s", errors_by_check[name], name);
      end
      $display("ALLOC FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Drive the inputs of this cycle from the state after the cycle before
  task automatic drive_cycle();
    // Coprocessor credits: pins now, and at the allocator one cycle later
    for (int p = 0; p < 4; p++) begin
      port_credit[p] = pin_credit[p];
      pin_credit[p] = 1'b0;
      if (credit_out[p] < credit_depth[p] && cycle - epoch_cycle < 40) begin
        pin_credit[p] = 1'b1;
      end else if (credit_return_at[p].size() > 0 && credit_return_at[p][0] <= cycle
                   && !(cycle >= freeze_from[p] && cycle < freeze_to[p])) begin
        void'(credit_return_at[p].pop_front());
        pin_credit[p] = 1'b1;
      end
      if (pin_credit[p]) begin
        credit_out[p]++;
        pulse_total[p]++;
      end
      pulse_history[p][cycle % 8] = pulse_total[p];
    end

    // Atomic unit: readiness and shares from the cycle before, as its flops give them
    take_ready = take_ready_next;
    head_ready = $urandom_range(99) >= stall_percent;
    for (int s = 0; s < 4; s++) begin
      share_one[s] = share_count[s] == 1;
      share_many[s] = share_count[s] > 1;
    end
    if (!issue_valid && issue_queue.size() > 0 && issue_ready_at[0] <= cycle) begin
      issue_serial = issue_queue.pop_front();
      void'(issue_ready_at.pop_front());
      issue_valid = 1'b1;
      issue_port = 2'(request_port[issue_serial]);
      issue_waited = 0;
      issue_since = cycle;
    end

    // Clusters and slices
    for (int c = 0; c < 4; c++) begin
      int sent;
      bit marked;
      int mark_port;
      int clear_port;
      int release_port;
      int atomic_port;
      sent = -1;
      marked = cluster_sent[c][(cycle + 3) % 8];
      arrival_serial[c] = -1;
      cl_req_valid[c] = 1'b0;
      cl_req_atomic[c] = 1'b0;
      tl_req_valid[c] = 1'b0;

      // The cluster sends with a credit, and the slice returns one credit per cycle unless held
      if (credit_pulse[c]) begin
        cluster_credits[c]++;
      end
      credit_pulse[c] = credits_owed[c] > 0 && !credit_hold[c];
      if (credit_pulse[c]) begin
        credits_owed[c]--;
      end
      cluster_sent[c][cycle % 8] = 1'b0;
      mark_port = scripted(c, CLUSTER_MARK);
      clear_port = scripted(c, CLUSTER_CLEAR);
      if ((mark_port >= 0 || clear_port >= 0) && cluster_credits[c] == 0) begin
        error($sformatf("script: cluster %0d has no credit for its planned request", c));
      end
      if (cluster_credits[c] > 0 && (mark_port >= 0 || clear_port >= 0
                                     || cycle >= traffic_from && $urandom_range(99) < send_percent[c])) begin
        int serial;
        bit atomic;
        atomic = mark_port < 0 && clear_port < 0 && $urandom_range(99) < atomic_percent[c];
        serial = new_request(c, mark_port >= 0 ? mark_port : clear_port >= 0 ? clear_port : pick_port(c), atomic);
        cluster_credits[c]--;
        credits_owed[c]++;
        cl_req_valid[c] = 1'b1;
        cl_req_atomic[c] = atomic;
        cluster_sent[c][cycle % 8] = !atomic;
        if (clear_port >= 0) begin
          watched_serial = serial;
        end
        if (atomic) begin
          atomics[c].push_back(serial);
        end else if (mark_port >= 0) begin
          released[c].push_back(serial);
          released_at[c].push_back(cycle + 300);
        end else if (clear_port < 0 && $urandom_range(99) < park_percent) begin
          released[c].push_back(serial);
          released_at[c].push_back(cycle + $urandom_range(60, 8));
        end else begin
          pipe[c].push_back(serial);
          pipe_due[c].push_back(cycle + 5);
        end
      end

      // Scripted sends of the slice go first, and a request due from the pipeline then joins the backlog
      release_port = scripted(c, SLICE_RELEASED);
      atomic_port = scripted(c, SLICE_ATOMIC);
      if (release_port >= 0 && top_credits[c] == 0 || atomic_port >= 0 && atomic_credits[c] == 0) begin
        error($sformatf("script: slice %0d has no top link credit for its planned request", c));
      end else if (release_port >= 0) begin
        sent = new_request(c, release_port, 1'b0);
        if (c == 0 && watched_serial < 0) begin
          watched_serial = sent;
        end
      end else if (atomic_port >= 0) begin
        sent = new_request(c, atomic_port, 1'b1);
      end

      // A request whose way is clear leaves five cycles after the cluster, unless the backlog or
      // a missing top link credit holds it; then it joins the backlog
      if (pipe_due[c].size() > 0 && pipe_due[c][0] == cycle) begin
        int serial;
        serial = pipe[c].pop_front();
        void'(pipe_due[c].pop_front());
        if (sent < 0 && backlog[c].size() == 0 && top_credits[c] > 0) begin
          sent = serial;
        end else begin
          backlog[c].push_back(serial);
        end
      end
      if (sent < 0 && backlog[c].size() > 0 && top_credits[c] > 0) begin
        sent = backlog[c].pop_front();
      end

      // Released requests and atomics take turns in free cycles
      if (sent < 0) begin
        bit released_go;
        bit atomic_go;
        released_go = released[c].size() > 0 && released_at[c][0] <= cycle && top_credits[c] > 0;
        atomic_go = atomics[c].size() > 0 && atomic_credits[c] > 0;
        if (atomic_go && (!released_go || atomic_turn[c])) begin
          sent = atomics[c].pop_front();
          atomic_turn[c] = 1'b0;
        end else if (released_go) begin
          sent = released[c].pop_front();
          void'(released_at[c].pop_front());
          atomic_turn[c] = 1'b1;
        end
      end

      if (sent >= 0) begin
        tl_req_valid[c] = 1'b1;
        tl_req_id[c] = 7'(sent);
        tl_req_data[c] = '0;
        tl_req_data[c][31:0] = 32'(sent);
        tl_req_data[c][79] = request_atomic[sent];
        tl_req_data[c][75:72] = 4'(request_port[sent]);
        request_arrival[sent] = cycle;
        if (request_atomic[sent]) begin
          atomic_credits[c]--;
          stage_atomics[c].push_back(sent);
        end else begin
          top_credits[c]--;
          request_marked[sent] = marked;
          arrival_serial[c] = sent;
          at_stage[c].push_back(sent);
        end
      end
    end
  endtask

  // Read the grants of this cycle and check them
  task automatic check_cycle();
    int sent_serial [4];
    int sent_source [4];
    bit eligible_now [4];
    bit atomic_unit_can;

    for (int c = 0; c < 4; c++) begin
      if (tl_req_credit[c]) begin
        top_credits[c]++;
      end
      if (tl_atomic_credit[c]) begin
        atomic_credits[c]++;
      end
      if (credit_hold[c]) begin
        hold_cycles++;
      end
    end

    // Port grants of this cycle are sent in the next pin cycle
    for (int p = 0; p < 4; p++) begin
      sent_serial[p] = -1;
      sent_source[p] = -1;
      for (int s = 0; s < 5; s++) begin
        if (port_select[p][s]) begin
          if (sent_source[p] >= 0) begin
            error($sformatf("port %0d granted to two sources", p));
          end
          sent_source[p] = s;
          sent_serial[p] = s < 4 ? int'(source_data[s][31:0]) : issue_serial;
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      int serial;
      serial = sent_serial[p];
      if (serial < 0) begin
        continue;
      end
      if (!has_credit(p, cycle + 1)) begin
        error($sformatf("port %0d sent a request without a credit", p));
      end
      if (serial < epoch_serial || serial >= next_serial) begin
        error($sformatf("port %0d sent request %0d, which is not in flight", p, serial));
        continue;
      end
      if (request_sent[serial] >= 0 || request_port[serial] != p) begin
        error($sformatf("request %0d sent twice or on port %0d instead of %0d", serial, p, request_port[serial]));
      end
      request_sent[serial] = cycle + 1;
      sends++;
      credit_return_at[p].push_back(cycle + 1 + $urandom_range(credit_delay_max, credit_delay_min));
    end

    // Marked arrivals of the cycle before are sent now unless their port has no credit or
    // another source wins it
    for (int c = 0; c < 4; c++) begin
      foreach (at_stage[c][i]) begin
        int serial;
        int p;
        serial = at_stage[c][i];
        p = request_port[serial];
        if (request_marked[serial] && request_arrival[serial] == cycle - 1) begin
          if (has_credit(p, cycle + 1) && (sent_source[p] < 0 || sent_source[p] == c)) begin
            marked_checks++;
            if (request_sent[serial] != cycle + 1) begin
              error($sformatf("marked request %0d of cluster %0d was not sent on port %0d at n + 7", serial, c, p));
            end
          end
        end
      end
    end

    // Count the waits of the requests at the stages in pin cycle cycle + 1
    for (int c = 0; c < 4; c++) begin
      int kept [$];
      foreach (at_stage[c][i]) begin
        int serial;
        int p;
        serial = at_stage[c][i];
        p = request_port[serial];
        if (request_sent[serial] >= 0) begin
          continue;
        end
        kept.push_back(serial);
        if (cycle + 1 < request_arrival[serial] + 2) begin
          continue;
        end
        if (sent_source[p] == c) begin
          request_before[serial]++;
        end
        if (has_credit(p, cycle + 1)) begin
          request_counted[serial]++;
          if (request_counted[serial] > worst_wait) begin
            worst_wait = request_counted[serial];
          end
          if (request_before[serial] == 0 && request_counted[serial] > worst_wait_head) begin
            worst_wait_head = request_counted[serial];
          end
          if (request_counted[serial] > WAIT_BOUND * (1 + request_before[serial])) begin
            error($sformatf("request %0d of cluster %0d waited %0d counted cycles for port %0d with %0d sends of its cluster there",
                            serial, c, request_counted[serial], p, request_before[serial]));
            request_before[serial] += 1000;
          end
        end
      end
      at_stage[c] = kept;
    end

    // Takes, checked against the atomic unit's readiness
    // The allocator's match_take is read to tell a take that the atomic unit refused from one that was never
    // matched, and atomic_offer, atomic_win and source_request only for the fallback figure.
    if (dut.match_take != '0 && !take_ready) begin
      error("the allocator matched a take that the atomic unit refuses");
    end
    for (int s = 0; s < 4; s++) begin
      if (dut.atomic_offer[s] && !dut.atomic_win[s] && (dut.source_request[0][s] || dut.source_request[1][s]
          || dut.source_request[2][s] || dut.source_request[3][s])) begin
        fallbacks++;
      end
    end
    if (take_valid) begin
      int serial;
      int s;
      serial = int'(take_data[31:0]);
      s = int'(take_slice);
      takes++;
      if (stage_atomics[s].size() == 0 || stage_atomics[s][0] != serial) begin
        error($sformatf("stage %0d's take %0d is not its oldest atomic", s, serial));
      end else begin
        void'(stage_atomics[s].pop_front());
      end
      if (share_count[s] == 0) begin
        error($sformatf("stage %0d took an atomic with no index of its share", s));
      end
      share_count[s]--;
      intake.push_back(serial);
    end

    judge_passes(sent_serial, sent_source);

    // Count the cycles in which the atomic unit could take a stage's oldest atomic but did not.
    // The match of the cycle before made this cycle's take, from the readiness of that cycle.
    for (int s = 0; s < 4; s++) begin
      if (eligible_before[s]) begin
        if (take_valid && int'(take_slice) == s) begin
          atomic_wait[s] = 0;
        end else begin
          atomic_wait[s]++;
          if (atomic_wait[s] > worst_take) begin
            worst_take = atomic_wait[s];
          end
          if (atomic_wait[s] > TAKE_BOUND) begin
            error($sformatf("stage %0d's oldest atomic waited %0d cycles in which the atomic unit could take it", s,
                            atomic_wait[s]));
            atomic_wait[s] = -1000;
          end
        end
      end else if (stage_atomics[s].size() == 0) begin
        atomic_wait[s] = 0;
      end
    end
    for (int s = 0; s < 4; s++) begin
      bit share_free;
      share_free = share_many[s] || (share_one[s] && !(take_valid && int'(take_slice) == s));
      eligible_now[s] = stage_atomics[s].size() > 0 && take_ready && !took_before && share_free;
      eligible_before[s] = eligible_now[s];
    end
    took_before = take_valid;

    // Atomic unit intake and issue, with its take readiness registered from this cycle's state
    take_ready_next = !spare_valid && (!head_valid || head_ready);
    if (head_valid && head_ready) begin
      int serial;
      serial = intake.pop_front();
      issue_queue.push_back(serial);
      issue_ready_at.push_back(cycle + 6);
      share_return_at.push_back(cycle + $urandom_range(80, 10));
      share_return_slice.push_back(request_cluster[serial]);
    end
    if (!head_valid || head_ready) begin
      head_valid = spare_valid || take_valid;
      spare_valid = spare_valid && take_valid;
    end else begin
      spare_valid = spare_valid || take_valid;
    end
    if (spare_valid && intake.size() < 2 || !spare_valid && head_valid && intake.size() < 1) begin
      error("atomic unit intake lost an atomic");
    end
    while (share_return_at.size() > 0 && share_return_at[0] <= cycle) begin
      share_count[share_return_slice[0]]++;
      void'(share_return_at.pop_front());
      void'(share_return_slice.pop_front());
    end
    if (issue_valid) begin
      int p;
      p = int'(issue_port);
      if (issue_grant) begin
        issue_valid = 1'b0;
        issue_serial = -1;
      end else if (cycle > issue_since && has_credit(p, cycle + 1) && sent_source[p] >= 0 && sent_source[p] < 4) begin
        issue_waited++;
        if (issue_waited > worst_issue) begin
          worst_issue = issue_waited;
        end
        if (issue_waited > ISSUE_BOUND) begin
          error($sformatf("an issued atomic waited for %0d grants of port %0d to input stages", issue_waited, p));
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (sent_serial[p] >= 0) begin
        send_total[p]++;
      end
    end
  endtask

  // Describe a pass for a message
  function automatic string describe(input int kind, input int serial, input int port, input int other);
    case (kind)
      MARKED_ARRIVAL: return $sformatf("its marked arrival %0d on port %0d", serial, port);
      ARRIVAL: return $sformatf("its arrival %0d on port %0d", serial, port);
      WAITING: return $sformatf("the oldest waiting request %0d of port %0d", serial, port);
      FALLBACK: return $sformatf("the oldest waiting request %0d of port %0d, beside stage %0d's take", serial, port, other);
      ATOMIC: return $sformatf("its oldest atomic %0d to the atomic unit", serial);
      LONE_ATOMIC: return $sformatf("its oldest atomic %0d alone, after 32 take cycles", serial);
      LOST_PORT: return $sformatf("nothing, since source %0d wins port %0d", other, port);
      LOST_LONE: return $sformatf("nothing, since its lone atomic loses to stage %0d", other);
      LOST_ATOMIC: return $sformatf("nothing, since its atomic loses to stage %0d and it has no waiting port to ask for", other);
      HELD_ATOMIC: begin
        case (other)
          0: return "nothing, since its atomic may not go in a marked cycle";
          1: return "nothing, since its atomic has no turn";
          2: return "nothing, since its atomic waits until it is last at its waiting ports";
          4: return "nothing, since its own arrival holds its atomic off";
          default: return "nothing, since its atomic waits for a port whose pass count is at 8";
        endcase
      end
      default: return "nothing";
    endcase
  endfunction

  function automatic string describe_seen(input int serial, input int port, input bit take);
    if (take) begin
      return $sformatf("atomic %0d to the atomic unit", serial);
    end
    if (port >= 0) begin
      return $sformatf("request %0d on port %0d", serial, port);
    end
    return "nothing";
  endfunction

  // Remove an item from an order and put it at its end, as the most recently served
  function automatic void serve_last(ref int order [$], input int item);
    foreach (order[i]) begin
      if (order[i] == item) begin
        order.delete(i);
        break;
      end
    end
    order.push_back(item);
  endfunction

  // Compare what each stage and the issue passed with the prediction, then bring the model up to date
  task automatic judge_passes(input int sent_serial [4], input int sent_source [4]);
    int  seen_serial [4];
    int  seen_port [4];
    bit  seen_take [4];
    bit  waiting_sent [4][4];
    int  seen_issue_port;
    int  decision;
    decision = cycle - 1;

    // Gather each stage's pass
    seen_issue_port = -1;
    for (int s = 0; s < 4; s++) begin
      seen_serial[s] = -1;
      seen_port[s] = -1;
      seen_take[s] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        waiting_sent[s][p] = 1'b0;
      end
    end
    for (int p = 0; p < 4; p++) begin
      int s;
      s = sent_source[p];
      if (s == 4) begin
        seen_issue_port = p;
      end else if (s >= 0) begin
        if (seen_port[s] >= 0) begin
          error($sformatf("pass order: stage %0d passed requests on ports %0d and %0d in one cycle", s, seen_port[s], p));
        end
        seen_serial[s] = sent_serial[p];
        seen_port[s] = p;
      end
    end
    if (take_valid) begin
      int s;
      s = int'(take_slice);
      if (seen_port[s] >= 0) begin
        error($sformatf("pass order: stage %0d passed an atomic and a request on port %0d in one cycle", s, seen_port[s]));
      end
      seen_take[s] = 1'b1;
      seen_serial[s] = int'(take_data[31:0]);
      seen_port[s] = -1;
      if (decided_marked[s]) begin
        error($sformatf("marked take: stage %0d's atomic %0d was taken in cycle %0d, in which a marked arrival can come",
                        s, seen_serial[s], decision));
      end
    end

    // Compare with the prediction
    for (int s = 0; s < 4; s++) begin
      if (seen_take[s] != expect_take[s] || seen_port[s] != expect_port[s] || seen_serial[s] != expect_serial[s]) begin
        error($sformatf("pass order: stage %0d in cycle %0d must pass %s, and passed %s", s, decision,
                        describe(expect_kind[s], expect_serial[s], expect_asked[s], expect_other[s]),
                        describe_seen(seen_serial[s], seen_port[s], seen_take[s])),
              {"pass order, ", KIND_NAMES[expect_kind[s]]});
      end
    end
    if (seen_issue_port != expect_issue_port) begin
      error($sformatf("pass order: the issue in cycle %0d must go on port %0d, and went on port %0d", decision,
                      expect_issue_port, seen_issue_port), "pass order, issue");
    end

    // Check the credit hold, which follows the counts of two cycles before
    for (int s = 0; s < 4; s++) begin
      bit port_full;
      port_full = 1'b0;
      for (int p = 0; p < 4; p++) begin
        port_full |= port_passes[s][p] == 8;
      end
      if (!hold_flag[s] && (port_full || take_cycles[s] >= 16)) begin
        hold_starts++;
      end
      hold_flag[s] = port_full || take_cycles[s] >= 16;
      blocked_flag[s] = port_full;
      starved_flag[s] = take_cycles[s] >= 16;
      starved_long_flag[s] = take_cycles[s] >= 32;
      if (credit_hold[s] !== hold_flag[s]) begin
        error($sformatf("credit hold: stage %0d holds its credits %0b, and its pass counts (%0d %0d %0d %0d by port, %0d take cycles) give %0b",
                        s, credit_hold[s], port_passes[s][0], port_passes[s][1], port_passes[s][2], port_passes[s][3],
                        take_cycles[s], hold_flag[s]));
      end
    end

    // Update queues and orders from what was passed
    for (int p = 0; p < 4; p++) begin
      int s;
      int serial;
      s = sent_source[p];
      serial = sent_serial[p];
      if (s < 0) begin
        continue;
      end
      serve_last(source_order[p], s);
      if (s == 4 || serial < epoch_serial || serial >= next_serial) begin
        continue;
      end
      foreach (stage_queue[s][p][i]) begin
        if (stage_queue[s][p][i] == serial) begin
          stage_queue[s][p].delete(i);
          break;
        end
      end
      if (request_arrival[serial] < decision) begin
        waiting_sent[s][p] = 1'b1;
        serve_last(stage_order[s], p);
        port_passes[s][p] = 0;
        served_since_take[s][p] = 1'b1;
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (seen_take[s]) begin
        serve_last(take_order, s);
        take_cycles[s] = 0;
        for (int p = 0; p < 4; p++) begin
          served_since_take[s][p] = 1'b0;
        end
      end
    end

    // Count the passes of the decision: an arrival asked for, or an atomic that won the atomic unit, goes
    // ahead of each waiting port with a credit, and an atomic that the unit could take but did not waits
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4; p++) begin
        if (!waiting_sent[s][p] && decided_waiting[s][p] && (decided_fresh[s] || decided_winner == s)
            && port_passes[s][p] < 8) begin
          port_passes[s][p]++;
        end
      end
      if (!seen_take[s] && decided_eligible[s] && take_cycles[s] < 32) begin
        take_cycles[s]++;
      end
    end

    // Queue the arrivals of this cycle
    for (int s = 0; s < 4; s++) begin
      if (arrival_serial[s] >= 0) begin
        stage_queue[s][request_port[arrival_serial[s]]].push_back(arrival_serial[s]);
      end
    end
    take_earlier = take_now;
    take_now = take_valid;
  endtask

  // Predict what every stage and the issue pass in the next cycle, from the state that this cycle leaves
  task automatic predict_passes();
    bit  credit [4];
    bit  marked [4];
    bit  waiting [4][4];
    int  oldest [4][4];
    bit  fresh [4];
    bit  offer [4];
    bit  alone [4];
    int  held [4];
    int  ask [4];
    int  port_winner [4];
    int  issue_ask;
    int  winner;
    int  take;

    for (int p = 0; p < 4; p++) begin
      credit[p] = has_credit(p, cycle + 2);
    end

    // Each stage's candidates in the order of Waiting at the top
    for (int s = 0; s < 4; s++) begin
      int  pick;
      bit  share_free;
      bit  eligible;
      bit  last_everywhere;
      bit  turn_open;
      bit  ports_open;
      bit  arriving;

      marked[s] = cluster_sent[s][(cycle + 3) % 8];
      last_everywhere = 1'b1;
      turn_open = 1'b1;
      for (int p = 0; p < 4; p++) begin
        oldest[s][p] = -1;
        foreach (stage_queue[s][p][i]) begin
          if (request_arrival[stage_queue[s][p][i]] < cycle) begin
            oldest[s][p] = stage_queue[s][p][i];
            break;
          end
        end
        waiting[s][p] = oldest[s][p] >= 0;
        if (waiting[s][p] && credit[p] && source_order[p][4] != s) begin
          last_everywhere = 1'b0;
        end
        if (waiting[s][p] && credit[p] && !served_since_take[s][p]) begin
          turn_open = 1'b0;
        end
      end

      // Rule 1, the arrival, which holds the atomic off also when its port has no credit
      arriving = arrival_serial[s] >= 0 && (marked[s] || !hold_flag[s]);
      fresh[s] = arriving && credit[request_port[arrival_serial[s]]];

      // Rule 3, the least recently served waiting port with a credit
      pick = -1;
      foreach (stage_order[s][i]) begin
        if (waiting[s][stage_order[s][i]] && credit[stage_order[s][i]]) begin
          pick = stage_order[s][i];
          break;
        end
      end

      // Rule 2, the oldest atomic
      share_free = share_many[s] || (share_one[s] && !(take_valid && int'(take_slice) == s));
      eligible = stage_atomics[s].size() > 0 && share_free && take_ready && !take_earlier;
      turn_open |= starved_flag[s];
      ports_open = (last_everywhere && !blocked_flag[s]) || starved_long_flag[s];
      offer[s] = eligible && !marked[s] && !arriving && turn_open && ports_open;
      held[s] = !eligible || offer[s] ? -1 : marked[s] ? 0 : arriving ? 4 : !turn_open ? 1 : !last_everywhere ? 2 : 3;
      alone[s] = eligible && !marked[s] && !arriving && starved_long_flag[s];
      ask[s] = fresh[s] ? request_port[arrival_serial[s]] : alone[s] ? -1 : pick;

      if (eligible && marked[s]) begin
        marked_refusals++;
      end
      if (eligible && !marked[s] && arriving) begin
        arrival_refusals++;
        arrival_held_off[s]++;
      end
      if (eligible && !marked[s] && !turn_open) begin
        turn_refusals++;
      end
      decided_fresh[s] = fresh[s];
      decided_marked[s] = marked[s];
      decided_eligible[s] = eligible;
      for (int p = 0; p < 4; p++) begin
        decided_waiting[s][p] = waiting[s][p] && credit[p];
      end
    end

    // The atomic unit's pick
    winner = -1;
    foreach (take_order[i]) begin
      if (offer[take_order[i]]) begin
        winner = take_order[i];
        break;
      end
    end
    take = winner;
    decided_winner = winner;

    // Port picks, least recently served first. A port picked by the stage whose atomic is taken stays idle.
    issue_ask = issue_valid && credit[int'(issue_port)] ? int'(issue_port) : -1;
    expect_issue_port = -1;
    for (int p = 0; p < 4; p++) begin
      port_winner[p] = -1;
      foreach (source_order[p][i]) begin
        int source;
        source = source_order[p][i];
        if (source < 4 ? ask[source] == p : issue_ask == p) begin
          port_winner[p] = source;
          break;
        end
      end
      if (port_winner[p] == 4) begin
        expect_issue_port = p;
      end
    end

    // Expected pass of each stage, and its kind for messages and figures
    for (int s = 0; s < 4; s++) begin
      expect_take[s] = 1'b0;
      expect_port[s] = -1;
      expect_serial[s] = -1;
      expect_other[s] = -1;
      expect_kind[s] = NOTHING;
      if (take == s) begin
        expect_take[s] = 1'b1;
        expect_serial[s] = stage_atomics[s][0];
        expect_kind[s] = alone[s] ? LONE_ATOMIC : ATOMIC;
        judged_takes++;
        if (alone[s]) begin
          judged_lone++;
        end
      end else if (ask[s] >= 0 && port_winner[ask[s]] == s) begin
        expect_port[s] = ask[s];
        if (fresh[s]) begin
          expect_serial[s] = arrival_serial[s];
          expect_kind[s] = marked[s] ? MARKED_ARRIVAL : ARRIVAL;
          judged_arrivals++;
        end else begin
          expect_serial[s] = oldest[s][ask[s]];
          expect_kind[s] = offer[s] && take >= 0 ? FALLBACK : WAITING;
          expect_other[s] = take;
          judged_waiting++;
          if (expect_kind[s] == FALLBACK) begin
            judged_fallbacks++;
          end
        end
      end else if (ask[s] >= 0) begin
        expect_kind[s] = LOST_PORT;
        expect_other[s] = port_winner[ask[s]];
      end else if (alone[s]) begin
        expect_kind[s] = LOST_LONE;
        expect_other[s] = winner;
      end else if (offer[s]) begin
        expect_kind[s] = LOST_ATOMIC;
        expect_other[s] = winner;
      end else if (held[s] >= 0) begin
        expect_kind[s] = HELD_ATOMIC;
        expect_other[s] = held[s];
      end
      expect_asked[s] = ask[s];
    end
    judged_cycles++;
  endtask

  // Figures of the directed scenarios in each cycle
  task automatic watch_cycle();
    case (mode)
      "dry_hold": begin
        if (credit_hold[0] && !has_credit(0, cycle + 1)) begin
          dry_hold_cycles++;
        end
        if (cycle >= freeze_to[0] && credit_back < 0 && pulse_history[0][cycle % 8] > pulse_history[0][(cycle + 7) % 8]) begin
          credit_back = cycle + 3;
        end
        if (credit_back >= 0 && hold_end < 0 && !credit_hold[0]) begin
          hold_end = cycle;
        end
      end
      "dry_atomics": begin
        if (cycle >= 100 && cycle < freeze_to[0]) begin
          window_holds += credit_hold[0];
          window_takes += take_valid && take_slice == 0;
        end
      end
      "full_buffer": begin
        if (cycle == 55) begin
          watched_held = at_stage[0].size();
        end
      end
      default: begin
      end
    endcase
  endtask

  // Each directed scenario checks that its case arose and how it ended
  task automatic scenario_checks();
    case (mode)
      "lost_stream": begin
        $display("alloc_wait: scenario: stage 0's atomic was held off by its own arrival in %0d cycles", arrival_held_off[0]);
        if (arrival_held_off[0] < 16) begin
          error("lost stream: stage 0's atomic was not held off by its arrivals in 16 cycles, so the case did not arise");
        end
      end
      "dry_hold": begin
        $display("alloc_wait: scenario: stage 0 held its credits for %0d cycles while port 0 had no credit; port 0 had a credit again in cycle %0d and the hold ended in cycle %0d",
                 dry_hold_cycles, credit_back, hold_end);
        if (dry_hold_cycles < 1000) begin
          error("dry hold: stage 0 did not hold its credits for 1000 cycles while port 0 had no credit, so the case did not arise");
        end
        if (credit_back < 0 || hold_end < credit_back || hold_end > credit_back + 20) begin
          error($sformatf("dry hold: the hold did not end within 20 cycles after port 0 had a credit again in cycle %0d", credit_back));
        end
      end
      "dry_atomics": begin
        $display("alloc_wait: scenario: in cycles 100 to %0d stage 0 made %0d takes and held its credits in %0d cycles, while request %0d waited for port 0 (sent in cycle %0d)",
                 freeze_to[0] - 1, window_takes, window_holds, watched_serial, watched_serial >= 0 ? request_sent[watched_serial] : -1);
        if (watched_serial < 0 || request_sent[watched_serial] >= 0 && request_sent[watched_serial] < freeze_to[0]) begin
          error("dry atomics: stage 0 held no request for port 0 through the dry cycles, so the case did not arise");
        end
        if (window_takes < 100) begin
          error($sformatf("dry atomics: stage 0 made only %0d takes while its waiting port had no credit", window_takes));
        end
        if (window_holds > 0) begin
          error($sformatf("dry atomics: stage 0 held its credits in %0d cycles, because a waiting port without a credit held its atomics off", window_holds));
        end
      end
      "full_buffer": begin
        if (watched_serial >= 0 && request_arrival[watched_serial] > 55 && watched_held == 8) begin
          $display("alloc_wait: scenario: known limit 3c: clear request %0d of cluster 0, sent by its cluster in cycle 50, reached its stage in cycle %0d instead of 55 (n + 5), since the stage's 8 entries held requests for port 0, which had no credit",
                   watched_serial, request_arrival[watched_serial]);
        end else begin
          error($sformatf("full buffer: the known limit 3c did not show: clear request %0d reached its stage in cycle %0d with %0d requests held there",
                          watched_serial, watched_serial >= 0 ? request_arrival[watched_serial] : -1, watched_held));
        end
      end
      default: begin
      end
    endcase
  endtask

  // Every ordinary request that reached its stage well before the end has been sent
  task automatic finish_checks();
    for (int serial = epoch_serial; serial < next_serial; serial++) begin
      if (mode != "credits_zero" && request_arrival[serial] >= 0 && request_arrival[serial] < cycles - 3000
          && !request_atomic[serial] && request_sent[serial] < 0) begin
        error($sformatf("request %0d of cluster %0d reached its stage in cycle %0d and was never sent", serial,
                        request_cluster[serial], request_arrival[serial]));
      end
    end
  endtask

endmodule
