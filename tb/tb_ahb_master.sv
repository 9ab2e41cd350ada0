// AHB-Lite master for the top-level testbench
`timescale 1ns/1ps
module tb_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // Inputs change this long after the clock edge, as they would behind a real
  // flop. Changing them on the edge races the flops that sit behind clock gates.
  localparam real SKEW_NS = 1.0;

  int wait_limit = 500;
  bit trace = 0;
  int protocol_errors = 0;
  int accesses = 0;
  bit error_first_seen = 0;
  logic [15:0] current_addr = '0;

  // Bus pins. Tasks write the next values and this process alone drives the pins,
  // because Verilator does not order logic behind a net written from a class method,
  // and the fault-injection sequences of the bench call these tasks from one.
  logic        hsel_next = 1'b0;
  logic [15:0] haddr_next = '0;
  logic [1:0]  htrans_next = TRANS_IDLE;
  logic        hwrite_next = 1'b0;
  logic [2:0]  hsize_next = 3'd2;
  logic [31:0] hwdata_next = '0;

  initial begin
    trace = $test$plusargs("ahb_trace");
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    forever begin
      @(hsel_next or haddr_next or htrans_next or hwrite_next or hsize_next or hwdata_next);
      hsel = hsel_next;
      haddr = haddr_next;
      htrans = htrans_next;
      hwrite = hwrite_next;
      hsize = hsize_next;
      hwdata = hwdata_next;
    end
  end

  function automatic void protocol_fail(input string message);
    protocol_errors++;
    if (protocol_errors <= 10)
      $display("BENCH FAIL: AHB at %0.1f ns, address 0x%04h: %s", $realtime, current_addr, message);
  endfunction

  // Bus back to idle at once, used when hresetn is asserted mid-access
  task automatic abort();
    hsel_next = 1'b0;
    htrans_next = TRANS_IDLE;
    hwrite_next = 1'b0;
    error_first_seen = 0;
  endtask

  // Address phase. Entered just after a rising edge when aligned is set, so the
  // transfer can be placed in the first cycle after a reset release. Returns just
  // after the edge that ends the address phase, with the write data driven.
  task automatic start(input bit aligned, input logic [15:0] addr, input bit write,
                       input logic [2:0] size, input logic [31:0] wdata, output bit hung);
    logic ready;
    int waits;
    waits = 0;
    hung = 0;
    if (!aligned)
      @(posedge hclk);
    #(SKEW_NS);
    current_addr = addr;
    hsel_next = 1'b1;
    haddr_next = addr;
    htrans_next = TRANS_NONSEQ;
    hwrite_next = write;
    hsize_next = size;
    forever begin
      @(negedge hclk);
      ready = hreadyout;
      @(posedge hclk);
      if (ready === 1'b1)
        break;
      waits++;
      if (waits > wait_limit) begin
        hung = 1;
        break;
      end
    end
    #(SKEW_NS);
    hsel_next = 1'b0;
    htrans_next = TRANS_IDLE;
    hwrite_next = 1'b0;
    hwdata_next = write ? wdata : 32'h0;
    error_first_seen = 0;
  endtask

  // One data-phase cycle, sampled in the middle of the cycle
  task automatic step(output bit done, output bit error, output logic [31:0] rdata);
    logic ready;
    logic resp;
    @(negedge hclk);
    ready = hreadyout;
    resp = hresp;
    rdata = hrdata;
    if (ready === 1'b1 && resp === 1'b1 && !error_first_seen)
      protocol_fail("ERROR response without its first (wait) cycle");
    if (ready === 1'b1 && resp === 1'b0 && error_first_seen)
      protocol_fail("first ERROR cycle followed by OKAY");
    if (ready !== 1'b1 && resp === 1'b1)
      error_first_seen = 1;
    if ($isunknown(ready) || $isunknown(resp))
      protocol_fail("hreadyout or hresp unknown in a data phase");
    @(posedge hclk);
    done = (ready === 1'b1);
    error = (resp === 1'b1);
  endtask

  task automatic finish(output logic [31:0] rdata, output bit error, output bit hung);
    bit done;
    int waits;
    waits = 0;
    hung = 0;
    forever begin
      step(done, error, rdata);
      if (done)
        break;
      waits++;
      if (waits > wait_limit) begin
        hung = 1;
        break;
      end
    end
  endtask

  // Access server. Verilator inlines a task at every call, so the bus sequence
  // runs in this one process and callers only queue a request. Writes whose
  // result nobody waits for are posted, and the server then places the next
  // address phase in the last data-phase cycle, as a pipelined master does.
  localparam int QUEUE_DEPTH = 16;

  bit          queue_aligned [QUEUE_DEPTH];
  logic [15:0] queue_addr [QUEUE_DEPTH];
  bit          queue_write [QUEUE_DEPTH];
  logic [2:0]  queue_size [QUEUE_DEPTH];
  logic [31:0] queue_wdata [QUEUE_DEPTH];
  bit          queue_posted [QUEUE_DEPTH];
  logic [31:0] result_rdata [QUEUE_DEPTH];
  bit          result_error [QUEUE_DEPTH];
  bit          result_hung [QUEUE_DEPTH];
  int          request_count = 0;
  int          done_count = 0;
  int          posted_failures = 0;

  function automatic void drive_address(input int id);
    int slot;
    slot = id % QUEUE_DEPTH;
    current_addr = queue_addr[slot];
    hsel_next = 1'b1;
    haddr_next = queue_addr[slot];
    htrans_next = TRANS_NONSEQ;
    hwrite_next = queue_write[slot];
    hsize_next = queue_size[slot];
  endfunction

  function automatic void drive_idle();
    hsel_next = 1'b0;
    htrans_next = TRANS_IDLE;
    hwrite_next = 1'b0;
  endfunction

  function automatic void complete(input int id, input logic [31:0] rdata, input bit error, input bit hung);
    int slot;
    slot = id % QUEUE_DEPTH;
    result_rdata[slot] = rdata;
    result_error[slot] = error;
    result_hung[slot] = hung;
    if (trace)
      $display("[%0.1f ns] AHB %s 0x%04h size %0d wdata 0x%08h: %s rdata 0x%08h", $realtime,
               queue_write[slot] ? "write" : "read ", queue_addr[slot], queue_size[slot], queue_wdata[slot],
               hung ? "HUNG " : error ? "ERROR" : "OKAY ", rdata);
    if (queue_posted[slot] && (error || hung)) begin
      posted_failures++;
      if (posted_failures <= 10)
        $display("BENCH FAIL: AHB at %0.1f ns: posted write of 0x%08h to 0x%04h %s", $realtime,
                 queue_wdata[slot], queue_addr[slot], hung ? "never completed" : "ended with ERROR");
    end
    accesses++;
    done_count = id + 1;
  endfunction

  initial begin
    int id;
    int next;
    int waits;
    bit pipelined;
    bit hung;
    bit cancel;
    logic ready;
    logic resp;
    logic [31:0] rdata;
    forever begin
      wait (request_count != done_count);
      id = done_count;
      if (!queue_aligned[id % QUEUE_DEPTH])
        @(posedge hclk);
      #(SKEW_NS);
      drive_address(id);

      // Address phase, extended while HREADY is low
      hung = 0;
      waits = 0;
      forever begin
        @(negedge hclk);
        ready = hreadyout;
        @(posedge hclk);
        if (ready === 1'b1)
          break;
        waits++;
        if (waits > wait_limit) begin
          hung = 1;
          break;
        end
      end
      if (hung) begin
        abort();
        complete(id, 32'h0, 1'b0, 1'b1);
        continue;
      end

      // Data phases, each with the next queued address phase beside it
      forever begin
        #(SKEW_NS);
        hwdata_next = queue_write[id % QUEUE_DEPTH] ? queue_wdata[id % QUEUE_DEPTH] : 32'h0;
        next = id + 1;
        pipelined = (next != request_count) && !queue_aligned[next % QUEUE_DEPTH];
        if (pipelined)
          drive_address(next);
        else
          drive_idle();
        error_first_seen = 0;
        cancel = 0;
        waits = 0;
        forever begin
          @(negedge hclk);
          ready = hreadyout;
          resp = hresp;
          rdata = hrdata;
          if (ready === 1'b1 && resp === 1'b1 && !error_first_seen)
            protocol_fail("ERROR response without its first (wait) cycle");
          if (ready === 1'b1 && resp === 1'b0 && error_first_seen)
            protocol_fail("first ERROR cycle followed by OKAY");
          if ($isunknown(ready) || $isunknown(resp))
            protocol_fail("hreadyout or hresp unknown in a data phase");
          if (ready !== 1'b1 && resp === 1'b1) begin
            error_first_seen = 1;
            cancel = pipelined;
          end
          @(posedge hclk);
          if (ready === 1'b1)
            break;
          // The second ERROR cycle takes the pipelined transfer back, and it is
          // issued again afterwards
          if (cancel) begin
            #(SKEW_NS);
            drive_idle();
            pipelined = 0;
            cancel = 0;
          end
          waits++;
          if (waits > wait_limit) begin
            hung = 1;
            break;
          end
        end
        complete(id, rdata, resp === 1'b1, hung);
        if (hung) begin
          abort();
          break;
        end
        if (!pipelined)
          break;
        id = next;
      end
    end
  end

  task automatic post(input bit aligned, input logic [15:0] addr, input bit write,
                      input logic [2:0] size, input logic [31:0] wdata, input bit posted, output int id);
    int slot;
    wait (request_count - done_count < QUEUE_DEPTH);
    id = request_count;
    slot = id % QUEUE_DEPTH;
    queue_aligned[slot] = aligned;
    queue_addr[slot] = addr;
    queue_write[slot] = write;
    queue_size[slot] = size;
    queue_wdata[slot] = wdata;
    queue_posted[slot] = posted;
    request_count = id + 1;
  endtask

  task automatic access(input bit aligned, input logic [15:0] addr, input bit write,
                        input logic [2:0] size, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit hung);
    int id;
    post(aligned, addr, write, size, wdata, 1'b0, id);
    wait (done_count > id);
    rdata = result_rdata[id % QUEUE_DEPTH];
    error = result_error[id % QUEUE_DEPTH];
    hung = result_hung[id % QUEUE_DEPTH];
  endtask

  task automatic posted_write(input logic [15:0] addr, input logic [31:0] wdata);
    int id;
    post(1'b0, addr, 1'b1, 3'd2, wdata, 1'b1, id);
  endtask

  task automatic drain();
    wait (request_count == done_count);
  endtask

endmodule
