// Growth FIFO
//
// A 256-entry queue that behaves as an ideal queue of registers: up to three pushes and one pop a cycle,
// and a tower pushed in one cycle can be the head in the next. The oldest entries sit in a four-entry front
// register queue. Pushes go straight to the front while nothing older waits in the macro, otherwise
// through a write buffer into the macro. A macro read reserves its front entry when it is issued. Reads
// only start once the front queue has filled, so a reserved entry has at least two entries ahead of it
// and its data, two cycles later, always lands before it reaches the head.
module topo_growth_fifo
  import nidd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             flush,
  input  logic [2:0]       push_valid,
  input  logic [2:0][10:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [10:0]      head_data,

  input  bist_req_t        bist,
  output logic             bist_fail
);

  localparam int FRONT = 4;
  localparam int BUFFER = 12;
  localparam int BUFFER_BITS = $clog2(BUFFER);

  // Front queue: occupied entries, filled once their data is present
  logic [FRONT-1:0]       front_used;
  logic [FRONT-1:0]       front_filled;
  logic [FRONT-1:0][10:0] front_data;

  // Write buffer
  logic [BUFFER-1:0][10:0] buffer_data;
  logic [BUFFER_BITS-1:0]  buffer_head;
  logic [BUFFER_BITS-1:0]  buffer_tail;
  logic [BUFFER_BITS:0]    buffer_count;

  // Macro contents and reads in flight
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored_count;
  logic        read_wait;
  logic        read_arrive;
  logic [15:0] read_data;

  // Pushes in order
  logic [1:0]       push_number;
  logic [2:0][10:0] push_ordered;

  assign push_number = 2'(push_valid[0]) + 2'(push_valid[1]) + 2'(push_valid[2]);

  always_comb begin
    logic [1:0] position;
    position     = '0;
    push_ordered = push_data;
    for (int p = 0; p < 3; p++) begin
      if (push_valid[p]) begin
        push_ordered[position] = push_data[p];
        position               = position + 1'b1;
      end
    end
  end

  // Routing decisions
  logic [2:0] front_level;
  logic [2:0] front_room;
  logic       buffer_busy;
  logic       buffer_direct;
  logic       buffer_write;
  logic       read_issue;
  logic [1:0] push_direct;
  logic [1:0] push_buffered;

  assign front_level   = 3'(front_used[0]) + 3'(front_used[1]) + 3'(front_used[2]) + 3'(front_used[3])
                         - 3'(pop);
  assign front_room    = 3'(FRONT) - front_level;
  assign buffer_busy   = buffer_count != '0;
  assign buffer_direct = buffer_busy && stored_count == '0 && front_room != '0;
  assign buffer_write  = buffer_busy && !buffer_direct;
  assign read_issue    = stored_count != '0 && front_room != '0;

  always_comb begin
    push_direct = '0;
    if (!buffer_busy && stored_count == '0) begin
      if (front_room >= 3'(push_number))
        push_direct = push_number;
      else
        push_direct = 2'(front_room);
    end
    push_buffered = push_number - push_direct;
  end

  // Front queue next state
  logic [FRONT-1:0]       front_used_next;
  logic [FRONT-1:0]       front_filled_next;
  logic [FRONT-1:0][10:0] front_data_next;

  always_comb begin
    logic       arrived;
    logic [1:0] append;

    // Shift out the popped head
    front_used_next   = front_used;
    front_filled_next = front_filled;
    front_data_next   = front_data;
    if (pop) begin
      front_used_next   = {1'b0, front_used[FRONT-1:1]};
      front_filled_next = {1'b0, front_filled[FRONT-1:1]};
      for (int i = 0; i < FRONT - 1; i++) begin
        front_data_next[i] = front_data[i+1];
      end
    end

    // Macro data fills the oldest reserved entry
    arrived = 1'b0;
    for (int i = 0; i < FRONT; i++) begin
      if (read_arrive && !arrived && front_used_next[i] && !front_filled_next[i]) begin
        front_filled_next[i] = 1'b1;
        front_data_next[i]   = read_data[10:0];
        arrived              = 1'b1;
      end
    end

    // Appends behind every occupied entry
    append = front_level[1:0];
    if (read_issue) begin
      front_used_next[append]   = 1'b1;
      front_filled_next[append] = 1'b0;
    end
    if (buffer_direct) begin
      front_used_next[append]   = 1'b1;
      front_filled_next[append] = 1'b1;
      front_data_next[append]   = buffer_data[buffer_head];
    end
    for (int p = 0; p < 3; p++) begin
      if (p < int'(push_direct)) begin
        front_used_next[append]   = 1'b1;
        front_filled_next[append] = 1'b1;
        front_data_next[append]   = push_ordered[p];
        append                    = append + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_used   <= '0;
      front_filled <= '0;
    end else if (flush) begin
      front_used   <= '0;
      front_filled <= '0;
    end else begin
      front_used   <= front_used_next;
      front_filled <= front_filled_next;
    end
  end

  always_ff @(posedge clk) begin
    front_data <= front_data_next;
  end

  assign head_valid = front_filled[0];
  assign head_data  = front_data[0];

  // Write buffer
  logic [BUFFER_BITS:0] buffer_count_next;

  function automatic logic [BUFFER_BITS-1:0] buffer_step(input logic [BUFFER_BITS-1:0] index,
                                                          input logic [1:0] steps);
    logic [BUFFER_BITS:0] sum;
    sum = (BUFFER_BITS + 1)'(index) + (BUFFER_BITS + 1)'(steps);
    return (sum >= (BUFFER_BITS + 1)'(BUFFER)) ? BUFFER_BITS'(sum - (BUFFER_BITS + 1)'(BUFFER)) : BUFFER_BITS'(sum);
  endfunction

  assign buffer_count_next = buffer_count + (BUFFER_BITS + 1)'(push_buffered) - (BUFFER_BITS + 1)'(buffer_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head  <= '0;
      buffer_tail  <= '0;
      buffer_count <= '0;
    end else if (flush) begin
      buffer_head  <= '0;
      buffer_tail  <= '0;
      buffer_count <= '0;
    end else begin
      buffer_head  <= buffer_step(buffer_head, 2'(buffer_busy));
      buffer_tail  <= buffer_step(buffer_tail, push_buffered);
      buffer_count <= buffer_count_next;
    end
  end

  for (genvar i = 0; i < BUFFER; i++) begin : g_buffer_entry
    logic entry_clk;
    logic entry_first;
    logic entry_second;

    logic entry_third;

    assign entry_first  = push_buffered != '0 && buffer_tail == i;
    assign entry_second = push_buffered >= 2'd2 && buffer_step(buffer_tail, 2'd1) == i;
    assign entry_third  = push_buffered == 2'd3 && buffer_step(buffer_tail, 2'd2) == i;

    topo_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_first || entry_second || entry_third),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [10:0] entry;

    // The buffered pushes are the last ones of the cycle.
    always_ff @(posedge entry_clk) begin
      if (entry_first)
        entry <= push_ordered[push_direct];
      else if (entry_second)
        entry <= push_ordered[push_direct + 2'd1];
      else
        entry <= push_ordered[2];
    end

    assign buffer_data[i] = entry;
  end

  // Macro: port A writes, port B reads
  logic [15:0] port_a_unused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored_count  <= '0;
      read_wait     <= 1'b0;
      read_arrive   <= 1'b0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored_count  <= '0;
      read_wait     <= 1'b0;
      read_arrive   <= 1'b0;
    end else begin
      if (buffer_write)
        write_pointer <= write_pointer + 1'b1;
      if (read_issue)
        read_pointer <= read_pointer + 1'b1;
      stored_count <= stored_count + 9'(buffer_write) - 9'(read_issue);
      read_wait    <= read_issue;
      read_arrive  <= read_wait;
    end
  end

  topo_sram_2p_256x16 u_sram (
    .clk       (clk),
    .a_en      (buffer_write),
    .a_write   (1'b1),
    .a_addr    (write_pointer),
    .a_wdata   ({5'd0, buffer_data[buffer_head]}),
    .a_rdata   (port_a_unused),
    .b_en      (read_issue),
    .b_write   (1'b0),
    .b_addr    (read_pointer),
    .b_wdata   (16'd0),
    .b_rdata   (read_data),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  // Checks
  logic [9:0] total;

  assign total = 10'(front_used[0]) + 10'(front_used[1]) + 10'(front_used[2]) + 10'(front_used[3])
                 + 10'(buffer_count) + 10'(stored_count);

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(total != '0 && !head_valid))
        else $error("growth FIFO holds entries but shows no head");
      assert (!(pop && !head_valid))
        else $error("growth FIFO popped while empty");
      assert (!(buffer_count_next > (BUFFER_BITS + 1)'(BUFFER)))
        else $error("growth FIFO write buffer overflow");
      assert (!(total + 10'(push_number) > 10'(FIFO_DEPTH) + 10'(pop)))
        else $error("growth FIFO beyond its depth");
    end
  end

endmodule
