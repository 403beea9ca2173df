// Engine cluster model
module crf_cluster #(
  parameter int NUMBER = 0,
  parameter int FABRIC_CREDITS = 8,
  parameter int SETTINGS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  int           reset_cycle,
  input  int           reset_low,
  output logic         req_valid,
  output logic [127:0] req_data,
  input  logic         req_credit,
  input  logic         rsp_valid,
  input  logic [2:0]   rsp_group,
  input  logic [63:0]  rsp_data,
  output logic         rsp_credit,
  input  longint       settings [SETTINGS]
);

  localparam int ERROR_LIMIT = 10;
  localparam int HISTORY = 1024;
  localparam logic [31:0] HOT_ADDRESS = 32'h0000BEEF;

  int errors;

  // Settings, indices into the array that the bench writes
  localparam int RSP_DEPTH = 0;
  localparam int RSP_FIRST_CREDIT = 1;
  localparam int RSP_STALL_PERCENT = 2;
  localparam int RSP_HOLD = 3;
  localparam int CHECK_CREDIT_BURST = 4;
  localparam int GENERATE_ON = 5;
  localparam int GENERATE_START = 6;
  localparam int GENERATE_STOP = 7;
  localparam int GENERATE_LIMIT = 8;
  localparam int IDLE_PERCENT = 9;
  localparam int PORT_MODE = 10;
  localparam int FIXED_PORT = 11;
  localparam int GROUP_MODE = 12;
  localparam int FIXED_GROUP = 13;
  localparam int ATOMIC_PERCENT = 14;
  localparam int ADDRESS_MODE = 15;
  localparam int ADDRESS_COUNT = 16;
  localparam int HOT_PERCENT = 17;
  localparam int HOT_COUNT = 18;
  localparam int RECENT_PERCENT = 19;
  localparam int RECENT_SPAN = 20;
  localparam int NEAR_INTERVAL = 21;
  localparam int NEAR_DISTANCE = 22;
  localparam int FAR_INTERVAL = 23;
  localparam int FAR_DISTANCE = 24;
  localparam int PORT_MAP = 25;
  localparam int ATOMIC_INTERVAL = 26;
  localparam int ATOMIC_PHASE = 27;
  localparam int ATOMIC_PORT = 28;
  localparam int IDLE_INTERVAL = 29;
  localparam int IDLE_PHASE = 30;

  // Requests that the bench queues, each with the first cycle in which it may go
  logic [127:0] script_data [$];
  longint       script_time [$];

  // State
  int           credits;
  int           fabric_credits;
  int           buffered;
  int           owed;
  int           serial;
  int           generated;
  logic [47:0]  history [HISTORY];
  longint       sent_total;
  longint       received_total;
  longint       credit_total;
  longint       starved_total;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH ERROR cycle %0d cluster %0d: %s", cycle, NUMBER, message);
    end
  endfunction

  initial begin
    errors = 0;
    serial = 0;
    generated = 0;
    sent_total = 0;
    received_total = 0;
    credit_total = 0;
    starved_total = 0;
    credits = 0;
    fabric_credits = 0;
    buffered = 0;
    owed = 0;
  end

  // Keys and request words
  function automatic logic [47:0] fresh_key(input int index);
    logic [47:0] seed;
    seed = {14'h0, NUMBER[1:0], index[31:0]};
    return seed * 48'h5DEECE66D + 48'h00B0B0CAFE01;
  endfunction

  function automatic logic [47:0] hot_key(input int index);
    return 48'hC0FFEE000000 + 48'(index) * 48'h000100010001;
  endfunction

  function automatic logic [3:0] opcode_for_port(input int port);
    int start;
    start = $urandom_range(15);
    for (int i = 0; i < 16; i++) begin
      logic [3:0] code;
      code = 4'(start + i);
      if (int'(settings[PORT_MAP][2 * code +: 2]) == port) begin
        return code;
      end
    end
    return 4'(port);
  endfunction

  function automatic logic [127:0] request_word(input logic [47:0] key, input logic [7:0] opcode,
                                               input logic [2:0] group, input logic [31:0] address);
    logic [31:0] tag;
    tag = {NUMBER[1:0], 1'b0, serial[28:0]};
    serial++;
    return {key, opcode, group, 5'($urandom_range(31)), address, tag};
  endfunction

  // Generated traffic
  function automatic bit generate_request(input longint at, output logic [127:0] word);
    logic [47:0] key;
    logic [7:0] opcode;
    logic [2:0] group;
    logic [31:0] address;
    int port;
    bit atomic;
    int draw;
    if (settings[GENERATE_ON] == 0 || at < settings[GENERATE_START] || at >= settings[GENERATE_STOP]) begin
      return 0;
    end
    if (settings[GENERATE_LIMIT] >= 0 && generated >= settings[GENERATE_LIMIT]) begin
      return 0;
    end
    if (settings[IDLE_PERCENT] > 0 && $urandom_range(99) < settings[IDLE_PERCENT]) begin
      return 0;
    end
    if (settings[IDLE_INTERVAL] > 0 && at % settings[IDLE_INTERVAL] == settings[IDLE_PHASE]) begin
      return 0;
    end

    // Port and group
    case (settings[PORT_MODE])
      0: port = int'((NUMBER + at) % 4);
      1: port = settings[FIXED_PORT];
      2: port = $urandom_range(3);
      default: port = 1 + int'((NUMBER + at) % 3);
    endcase
    case (settings[GROUP_MODE])
      0: group = 3'(generated % 8);
      1: group = 3'($urandom_range(7));
      2: group = 3'(settings[FIXED_GROUP]);
      default: group = 3'(settings[FIXED_GROUP] + 1 + generated % 7);
    endcase
    atomic = settings[ATOMIC_PERCENT] > 0 && $urandom_range(99) < settings[ATOMIC_PERCENT];
    if (settings[ATOMIC_INTERVAL] > 0) begin
      atomic = at % settings[ATOMIC_INTERVAL] == settings[ATOMIC_PHASE];
    end
    if (atomic && settings[ATOMIC_PORT] >= 0) begin
      port = settings[ATOMIC_PORT];
    end
    opcode = {atomic, 3'($urandom_range(7)), opcode_for_port(port)};

    // Key
    key = fresh_key(generated);
    draw = $urandom_range(99);
    if (settings[NEAR_INTERVAL] > 0 && generated >= settings[NEAR_DISTANCE] &&
        generated % settings[NEAR_INTERVAL] == settings[NEAR_INTERVAL] - 1) begin
      key = history[(generated - settings[NEAR_DISTANCE]) % HISTORY];
    end else if (settings[FAR_INTERVAL] > 0 && generated >= settings[FAR_DISTANCE] &&
                 generated % settings[FAR_INTERVAL] == settings[FAR_INTERVAL] / 2) begin
      key = history[(generated - settings[FAR_DISTANCE]) % HISTORY];
    end else if (draw < settings[HOT_PERCENT]) begin
      key = hot_key($urandom_range(int'(settings[HOT_COUNT]) - 1));
    end else if (draw < settings[HOT_PERCENT] + settings[RECENT_PERCENT] && generated >= settings[RECENT_SPAN]) begin
      key = history[(generated - $urandom_range(int'(settings[RECENT_SPAN]), 1)) % HISTORY];
    end
    history[generated % HISTORY] = key;

    // Address
    case (settings[ADDRESS_MODE])
      0: address = 32'h10000000 + 32'($urandom_range(int'(settings[ADDRESS_COUNT]) - 1)) * 32'h40;
      1: address = HOT_ADDRESS;
      default: address = $urandom;
    endcase
    if (!atomic && settings[ADDRESS_MODE] != 1) begin
      address = $urandom;
    end
    generated++;
    word = request_word(key, opcode, group, address);
    return 1;
  endfunction

  // Link behaviour, one edge at a time
  always @(posedge clk) begin
    bit quiet;
    int available;
    logic [127:0] word;
    bit have;

    // Hold the fabric quiet from the first edge that samples rst_n low through cycle 3 after reset
    quiet = reset_low >= 1 || (reset_cycle >= 1 && reset_cycle <= 3);
    if (quiet && (req_credit !== 1'b0 || rsp_valid !== 1'b0)) begin
      if (reset_low > 0) begin
        fail($sformatf("fabric drove request credit %b and response valid %b in cycle %0d of reset",
                       req_credit, rsp_valid, reset_low));
      end else begin
        fail($sformatf("fabric drove request credit %b and response valid %b in cycle %0d after reset",
                       req_credit, rsp_valid, reset_cycle));
      end
    end
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_data <= {4{$urandom}};
      rsp_credit <= 1'b0;
      credits = 0;
      fabric_credits = 0;
      buffered = 0;
      owed = settings[RSP_DEPTH];
      script_data.delete();
      script_time.delete();
    end else if (reset_cycle >= 1) begin
      if ($isunknown(req_credit) || $isunknown(rsp_valid)) begin
        fail("unknown value on the credit or response valid output");
      end

      // Count the fabric's request credits
      if (reset_cycle == 4 && req_credit !== 1'b1) begin
        fail("no request credit in cycle 4 after reset");
      end
      if (settings[CHECK_CREDIT_BURST] != 0 && reset_cycle > 4 && reset_cycle <= 3 + FABRIC_CREDITS &&
          req_credit !== 1'b1) begin
        fail($sformatf("request credit missing in cycle %0d, the first 8 come one per cycle from cycle 4",
                       reset_cycle));
      end
      available = credits;
      if (reset_cycle >= 4 && req_credit === 1'b1) begin
        available++;
        credit_total++;
      end
      if (available > FABRIC_CREDITS) begin
        fail($sformatf("fabric returned more request credits than its %0d buffer entries", FABRIC_CREDITS));
      end

      // Take a response; one in cycles 1 to 3 is reported above and dropped
      if (reset_cycle >= 4 && rsp_valid === 1'b1) begin
        if ($isunknown(rsp_group) || $isunknown(rsp_data)) begin
          fail("unknown bits in a response");
        end
        if (fabric_credits <= 0) begin
          fail("fabric sent a response without a response credit");
        end else begin
          fabric_credits--;
        end
        buffered++;
        received_total++;
      end
      if (rsp_credit) begin
        fabric_credits++;
      end

      // Consume a response and return its credit
      if (buffered > 0 && settings[RSP_HOLD] == 0 &&
          (settings[RSP_STALL_PERCENT] == 0 || $urandom_range(99) >= settings[RSP_STALL_PERCENT])) begin
        buffered--;
        owed++;
      end
      if (owed > 0 && reset_cycle + 1 >= settings[RSP_FIRST_CREDIT]) begin
        rsp_credit <= 1'b1;
        owed--;
      end else begin
        rsp_credit <= 1'b0;
      end

      // Send a request in the next cycle, and count the cycles in which steady traffic waits for a credit
      if (available == 0 && settings[GENERATE_ON] != 0 && cycle + 1 >= settings[GENERATE_START] &&
          cycle + 1 < settings[GENERATE_STOP] && settings[IDLE_PERCENT] == 0 &&
          (settings[GENERATE_LIMIT] < 0 || generated < settings[GENERATE_LIMIT]) &&
          (settings[IDLE_INTERVAL] == 0 || (cycle + 1) % settings[IDLE_INTERVAL] != settings[IDLE_PHASE])) begin
        starved_total++;
      end
      have = 0;
      if (available > 0) begin
        if (script_data.size() > 0 && script_time[0] <= cycle + 1) begin
          word = script_data.pop_front();
          void'(script_time.pop_front());
          have = 1;
        end else begin
          have = generate_request(cycle + 1, word);
        end
      end
      if (have) begin
        req_valid <= 1'b1;
        req_data <= word;
        credits = available - 1;
        sent_total++;
      end else begin
        req_valid <= 1'b0;
        req_data <= {4{$urandom}};
        credits = available;
      end
    end
  end

  // Credits held at the end of a run
  function automatic void final_check(input bit expect_all);
    if (expect_all && credits != FABRIC_CREDITS) begin
      fail($sformatf("holds %0d request credits at the end, the fabric owes %0d", credits, FABRIC_CREDITS - credits));
    end
  endfunction

endmodule
