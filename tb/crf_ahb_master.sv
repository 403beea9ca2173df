// AHB-Lite master model
module crf_ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  int          reset_cycle,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  localparam int ERROR_LIMIT = 10;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Tasks drive the bus one picosecond after the edge, because a process that wakes on the edge may otherwise
  // change an input before the slave has sampled it
  localparam realtime HOLD = 1ps;

  int errors;
  int transfers;
  logic other_wait;

  // The bus has this slave and one other, whose wait states the master can play
  assign ahb_hready = other_wait ? 1'b0 : ahb_hreadyout;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH ERROR cycle %0d bus master: %s", cycle, message);
    end
  endfunction

  initial begin
    errors = 0;
    transfers = 0;
    other_wait = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
  end

  // Put the bus back to idle
  task automatic idle();
    ahb_hsel <= #(HOLD) 1'b0;
    ahb_htrans <= #(HOLD) IDLE;
    ahb_haddr <= #(HOLD) 12'($urandom);
    ahb_hwrite <= #(HOLD) 1'($urandom);
    ahb_hsize <= #(HOLD) 3'd2;
  endtask

  // One transfer: address phase in the next cycle, then its data phase
  task automatic run_transfer(input logic [11:0] address, input bit write, input logic [2:0] size,
                              input logic [31:0] wdata, input bit expect_error,
                              output logic [31:0] rdata, output bit error);
    int waits;
    bit first_error;
    ahb_hsel <= #(HOLD) 1'b1;
    ahb_htrans <= #(HOLD) NONSEQ;
    ahb_haddr <= #(HOLD) address;
    ahb_hwrite <= #(HOLD) write;
    ahb_hsize <= #(HOLD) size;
    do begin
      @(posedge clk);
    end while (!ahb_hready);

    // Data phase
    idle();
    ahb_hwdata <= #(HOLD) write ? wdata : $urandom;
    waits = 0;
    first_error = 0;
    forever begin
      @(posedge clk);
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
        fail($sformatf("unknown hreadyout or hresp in the data phase of %03h", address));
      end
      if (ahb_hready) begin
        break;
      end
      waits++;
      if (waits == 1 && ahb_hresp === 1'b1) begin
        first_error = 1;
      end
      if (waits > 1) begin
        fail($sformatf("transfer at %03h waited %0d cycles, the slave inserts no wait state", address, waits));
        break;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    transfers++;
    if (error && !(first_error && waits == 1)) begin
      fail($sformatf("ERROR response at %03h without the two-cycle form", address));
    end
    if (!error && waits != 0) begin
      fail($sformatf("OKAY response at %03h after a wait state", address));
    end
    if (error != expect_error) begin
      fail($sformatf("%s of %03h (size %0d) got %s, expected %s", write ? "write" : "read", address, size,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
    if (!write && !error && $isunknown(rdata)) begin
      fail($sformatf("read of %03h returned unknown bits", address));
    end
  endtask

  // Reads of several registers, each address phase in the data phase of the one before
  task automatic run_read_pipelined(input logic [11:0] addresses [$], output logic [31:0] values [$]);
    values.delete();
    for (int i = 0; i <= addresses.size(); i++) begin
      if (i < addresses.size()) begin
        ahb_hsel <= #(HOLD) 1'b1;
        ahb_htrans <= #(HOLD) NONSEQ;
        ahb_haddr <= #(HOLD) addresses[i];
        ahb_hwrite <= #(HOLD) 1'b0;
        ahb_hsize <= #(HOLD) 3'd2;
      end else begin
        idle();
      end
      @(posedge clk);
      if (!ahb_hready) begin
        fail("wait state in a pipelined read");
      end
      if (i > 0) begin
        values.push_back(ahb_hrdata);
        if (ahb_hresp) begin
          fail($sformatf("pipelined read of %03h got ERROR", addresses[i - 1]));
        end
      end
    end
    transfers += addresses.size();
  endtask

  // Transfers that the slave must answer with OKAY and leave alone
  task automatic run_ignored_transfer(input logic [1:0] kind, input bit select, input logic [11:0] address);
    ahb_hsel <= #(HOLD) select;
    ahb_htrans <= #(HOLD) kind;
    ahb_haddr <= #(HOLD) address;
    ahb_hwrite <= #(HOLD) 1'b1;
    ahb_hsize <= #(HOLD) 3'd2;
    @(posedge clk);
    idle();
    ahb_hwdata <= #(HOLD) $urandom;
    @(posedge clk);
    if (!ahb_hready || ahb_hresp) begin
      fail($sformatf("transfer type %0d with hsel %0d at %03h was not answered OKAY at once", kind, select, address));
    end
  endtask

  // A write to this slave whose address phase waits behind another slave's wait states
  task automatic run_write_behind_other(input logic [11:0] address, input logic [31:0] wdata, input int waits);
    logic [31:0] rdata;
    bit error;
    ahb_hsel <= #(HOLD) 1'b0;
    ahb_htrans <= #(HOLD) NONSEQ;
    ahb_haddr <= #(HOLD) 12'h800;
    ahb_hwrite <= #(HOLD) 1'b1;
    @(posedge clk);
    other_wait <= #(HOLD) 1'b1;
    ahb_hsel <= #(HOLD) 1'b1;
    ahb_htrans <= #(HOLD) NONSEQ;
    ahb_haddr <= #(HOLD) address;
    ahb_hwrite <= #(HOLD) 1'b1;
    ahb_hsize <= #(HOLD) 3'd2;
    ahb_hwdata <= #(HOLD) $urandom;
    repeat (waits) begin
      @(posedge clk);
      if (!ahb_hreadyout || ahb_hresp) begin
        fail("slave answered while another slave held the bus");
      end
    end
    other_wait <= #(HOLD) 1'b0;
    do begin
      @(posedge clk);
    end while (!ahb_hready);
    idle();
    ahb_hwdata <= #(HOLD) wdata;
    @(posedge clk);
    if (!ahb_hready || ahb_hresp) begin
      fail($sformatf("write at %03h behind another slave was not answered OKAY", address));
    end
    transfers++;
  endtask

  // Commands from the tests, served by one process so that the bus tasks are built once
  localparam int SINGLE = 0;
  localparam int PIPELINED = 1;
  localparam int IGNORED = 2;
  localparam int BEHIND_OTHER = 3;

  int           command_kind [$];
  logic [11:0]  command_address [$];
  bit           command_write [$];
  logic [2:0]   command_size [$];
  logic [31:0]  command_data [$];
  bit           command_error [$];
  int           command_count [$];
  logic [11:0]  batch_addresses [$];
  logic [31:0]  batch_values [$];
  logic [31:0]  result_data [int];
  int           posted;
  int           served;
  event         command_posted;

  initial begin
    posted = 0;
    served = 0;
    forever begin
      logic [11:0] addresses [$];
      logic [31:0] values [$];
      logic [31:0] rdata;
      bit error;
      int kind;
      if (command_kind.size() == 0) begin
        @(command_posted);
      end
      kind = command_kind.pop_front();
      case (kind)
        SINGLE: begin
          run_transfer(command_address[0], command_write[0], command_size[0], command_data[0], command_error[0],
                       rdata, error);
        end
        PIPELINED: begin
          addresses.delete();
          repeat (command_count[0]) begin
            addresses.push_back(batch_addresses.pop_front());
          end
          run_read_pipelined(addresses, values);
          foreach (values[i]) begin
            batch_values.push_back(values[i]);
          end
        end
        IGNORED: begin
          run_ignored_transfer(command_data[0][1:0], command_write[0], command_address[0]);
        end
        default: begin
          run_write_behind_other(command_address[0], command_data[0], command_count[0]);
        end
      endcase
      void'(command_address.pop_front());
      void'(command_write.pop_front());
      void'(command_size.pop_front());
      void'(command_data.pop_front());
      void'(command_error.pop_front());
      void'(command_count.pop_front());
      served++;
      result_data[served] = rdata;
    end
  end

  task automatic post(input int kind, input logic [11:0] address, input bit write, input logic [2:0] size,
                      input logic [31:0] data, input bit error, input int count, output logic [31:0] rdata);
    int ticket;
    command_kind.push_back(kind);
    command_address.push_back(address);
    command_write.push_back(write);
    command_size.push_back(size);
    command_data.push_back(data);
    command_error.push_back(error);
    command_count.push_back(count);
    posted++;
    ticket = posted;
    -> command_posted;
    wait (served >= ticket);
    rdata = result_data[ticket];
    result_data.delete(ticket);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata);
    post(SINGLE, address, 1'b0, 3'd2, 32'h0, 1'b0, 0, rdata);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    post(SINGLE, address, 1'b1, 3'd2, wdata, 1'b0, 0, rdata);
  endtask

  task automatic expect_error(input logic [11:0] address, input bit write, input logic [2:0] size);
    logic [31:0] rdata;
    post(SINGLE, address, write, size, $urandom, 1'b1, 0, rdata);
  endtask

  task automatic read_pipelined(input logic [11:0] addresses [$], output logic [31:0] values [$]);
    logic [31:0] rdata;
    foreach (addresses[i]) begin
      batch_addresses.push_back(addresses[i]);
    end
    post(PIPELINED, 12'h0, 1'b0, 3'd2, 32'h0, 1'b0, addresses.size(), rdata);
    values.delete();
    while (batch_values.size() > 0) begin
      values.push_back(batch_values.pop_front());
    end
  endtask

  task automatic ignored_transfer(input logic [1:0] kind, input bit select, input logic [11:0] address);
    logic [31:0] rdata;
    post(IGNORED, address, select, 3'd2, {30'h0, kind}, 1'b0, 0, rdata);
  endtask

  task automatic write_behind_other(input logic [11:0] address, input logic [31:0] wdata, input int waits);
    logic [31:0] rdata;
    post(BEHIND_OTHER, address, 1'b1, 3'd2, wdata, 1'b0, waits, rdata);
  endtask

endmodule
