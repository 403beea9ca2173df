// Coprocessor model
module crf_coprocessor #(
  parameter int NUMBER = 0,
  parameter int FABRIC_CREDITS = 8,
  parameter int SETTINGS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  int           reset_cycle,
  input  int           reset_low,
  input  logic         req_valid,
  input  logic [15:0]  req_tag,
  input  logic [127:0] req_data,
  output logic         req_credit,
  output logic         rsp_valid,
  output logic [15:0]  rsp_tag,
  output logic [63:0]  rsp_data,
  input  logic         rsp_credit,
  input  longint       settings [SETTINGS]
);

  localparam int ERROR_LIMIT = 10;

  int errors;

  // Settings, indices into the array that the bench writes
  localparam int DEPTH = 0;
  localparam int FIRST_CREDIT = 1;
  localparam int DRAIN_MIN = 2;
  localparam int DRAIN_MAX = 3;
  localparam int LATENCY_MIN = 4;
  localparam int LATENCY_MAX = 5;
  localparam int ORDER_MODE = 6;
  localparam int WITHHOLD_GROUPS = 7;
  localparam int WITHHOLD_UNTIL = 8;
  localparam int SLOW_SLICE = 9;
  localparam int SLOW_LATENCY = 10;
  localparam int CHECK_CREDIT_BURST = 11;

  // Request buffer and answers in progress
  longint       buffer_free [$];
  logic [15:0]  answer_tag [$];
  logic [63:0]  answer_data [$];
  longint       answer_due [$];
  logic [2:0]   answer_group [$];
  bit           answer_injected [$];

  int           owed;
  int           fabric_credits;
  int           credits;
  longint       received_total;
  longint       answered_total;
  int           injected_total;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH ERROR cycle %0d coprocessor %0d: %s", cycle, NUMBER, message);
    end
  endfunction

  initial begin
    errors = 0;
    owed = 0;
    fabric_credits = 0;
    credits = 0;
    received_total = 0;
    answered_total = 0;
    injected_total = 0;
  end

  // Response data that the scoreboard traces to one request
  function automatic logic [63:0] answer_word(input logic [127:0] data, input logic [15:0] tag);
    return {data[127:96] ^ data[31:0], data[95:80] ^ tag, data[47:32] ^ 16'(NUMBER * 16'h1111) ^ 16'hA55A};
  endfunction

  // Queue a response that answers no request in flight
  function automatic void inject(input logic [15:0] tag, input logic [63:0] data, input longint at);
    answer_tag.push_back(tag);
    answer_data.push_back(data);
    answer_due.push_back(at);
    answer_group.push_back(3'd0);
    answer_injected.push_back(1'b1);
    injected_total++;
  endfunction

  // Pick the answer to send in cycle at
  function automatic int choose(input longint at);
    int best;
    int seen;
    best = -1;
    seen = 0;
    foreach (answer_due[i]) begin
      bit held;
      held = settings[WITHHOLD_GROUPS][answer_group[i]] && !answer_injected[i] &&
             at < settings[WITHHOLD_UNTIL];
      if (answer_due[i] <= at && !held) begin
        if (settings[ORDER_MODE] == 0) begin
          if (best < 0 || answer_due[i] < answer_due[best]) begin
            best = i;
          end
        end else begin
          seen++;
          if ($urandom_range(seen - 1) == 0) begin
            best = i;
          end
        end
      end
    end
    return best;
  endfunction

  always @(posedge clk) begin
    bit quiet;
    int available;
    int pick;

    // Hold the fabric quiet from the first edge that samples rst_n low through cycle 3 after reset
    quiet = reset_low >= 1 || (reset_cycle >= 1 && reset_cycle <= 3);
    if (quiet && (req_valid !== 1'b0 || rsp_credit !== 1'b0)) begin
      if (reset_low > 0) begin
        fail($sformatf("fabric drove request valid %b and response credit %b in cycle %0d of reset",
                       req_valid, rsp_credit, reset_low));
      end else begin
        fail($sformatf("fabric drove request valid %b and response credit %b in cycle %0d after reset",
                       req_valid, rsp_credit, reset_cycle));
      end
    end
    if (!rst_n) begin
      req_credit <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_tag <= 16'($urandom);
      rsp_data <= {2{$urandom}};
      buffer_free.delete();
      answer_tag.delete();
      answer_data.delete();
      answer_due.delete();
      answer_group.delete();
      answer_injected.delete();
      owed = settings[DEPTH];
      fabric_credits = 0;
      credits = 0;
    end else if (reset_cycle >= 1) begin
      if ($isunknown(req_valid) || $isunknown(rsp_credit)) begin
        fail("unknown value on the request valid or response credit output");
      end

      // Count the fabric's response credits
      if (reset_cycle == 4 && rsp_credit !== 1'b1) begin
        fail("no response credit in cycle 4 after reset");
      end
      if (settings[CHECK_CREDIT_BURST] != 0 && reset_cycle > 4 && reset_cycle <= 3 + FABRIC_CREDITS &&
          rsp_credit !== 1'b1) begin
        fail($sformatf("response credit missing in cycle %0d, the first 8 come one per cycle from cycle 4",
                       reset_cycle));
      end
      available = credits;
      if (reset_cycle >= 4 && rsp_credit === 1'b1) begin
        available++;
      end
      if (available > FABRIC_CREDITS) begin
        fail($sformatf("fabric returned more response credits than its %0d buffer entries", FABRIC_CREDITS));
      end

      // Take a request; one in cycles 1 to 3 is reported above and dropped
      if (reset_cycle >= 4 && req_valid === 1'b1) begin
        int latency;
        if ($isunknown(req_tag) || $isunknown(req_data)) begin
          fail("unknown bits in a request");
        end
        if (fabric_credits <= 0) begin
          fail("fabric sent a request without a request credit");
        end else begin
          fabric_credits--;
        end
        received_total++;
        buffer_free.push_back(cycle + longint'($urandom_range(int'(settings[DRAIN_MAX]), int'(settings[DRAIN_MIN]))));
        latency = $urandom_range(int'(settings[LATENCY_MAX]), int'(settings[LATENCY_MIN]));
        if (int'(req_tag[8:7]) == settings[SLOW_SLICE]) begin
          latency = int'(settings[SLOW_LATENCY]);
        end
        answer_tag.push_back(req_tag);
        answer_data.push_back(answer_word(req_data, req_tag));
        answer_due.push_back(cycle + latency);
        answer_group.push_back(req_data[71:69]);
        answer_injected.push_back(1'b0);
      end
      if (req_credit) begin
        fabric_credits++;
      end

      // Free buffer entries in order and return their credits
      if (buffer_free.size() > 0 && buffer_free[0] <= cycle) begin
        void'(buffer_free.pop_front());
        owed++;
      end
      if (owed > 0 && reset_cycle + 1 >= settings[FIRST_CREDIT]) begin
        req_credit <= 1'b1;
        owed--;
      end else begin
        req_credit <= 1'b0;
      end

      // Answer in the next cycle
      pick = available > 0 ? choose(cycle + 1) : -1;
      if (pick >= 0) begin
        rsp_valid <= 1'b1;
        rsp_tag <= answer_tag[pick];
        rsp_data <= answer_data[pick];
        answer_tag.delete(pick);
        answer_data.delete(pick);
        answer_due.delete(pick);
        answer_group.delete(pick);
        answer_injected.delete(pick);
        credits = available - 1;
        answered_total++;
      end else begin
        rsp_valid <= 1'b0;
        rsp_tag <= 16'($urandom);
        rsp_data <= {2{$urandom}};
        credits = available;
      end
    end
  end

  function automatic void final_check();
    if (credits != FABRIC_CREDITS) begin
      fail($sformatf("holds %0d response credits at the end, the fabric owes %0d", credits, FABRIC_CREDITS - credits));
    end
    if (answer_tag.size() > 0) begin
      fail($sformatf("%0d answers were never sent", answer_tag.size()));
    end
  endfunction

endmodule
