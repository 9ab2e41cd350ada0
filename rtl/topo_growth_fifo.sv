// Growth FIFO
//
// A 256-entry queue that behaves as an ideal queue of registers: up to three pushes and one pop a cycle,
// and a tower pushed in one cycle can be the head in the next. Every push enters a ring of registers,
// whose oldest entry moves on once a cycle, into a four-entry front queue while nothing older waits in
// the macro and otherwise into the macro. Macro reads refill the front queue and reserve their entry when
// issued. While the front queue is empty, the queue is the ring alone and its oldest entry is the head.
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

  // The ring holds at most two entries more than the engine's backlog count, which stays at 10 or
  // below, so twelve entries are enough. They are kept as four rows of three lanes, so that each lane
  // takes at most one push a cycle.
  localparam int FRONT = 4;
  localparam int RING_LANES = 3;
  localparam int ROWS = 4;
  localparam int RING = RING_LANES * ROWS;

  // Front queue: occupied entries, filled once their data is present
  logic [FRONT-1:0]       front_used;
  logic [FRONT-1:0]       front_filled;
  logic [FRONT-1:0][10:0] front_data;

  // Ring position of the oldest entry and of the next free one
  logic [1:0] ring_head_row;
  logic [1:0] ring_head_lane;
  logic [1:0] ring_tail_row;
  logic [1:0] ring_tail_lane;
  logic [3:0] ring_count;
  logic [10:0] ring_head_data;

  // Macro contents and reads in flight
  // The macro never holds more than 252 entries, because the front queue is full while it holds any,
  // so its level is the pointer difference.
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        stored;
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
  logic       front_empty;
  logic       ring_busy;
  logic       pop_front;
  logic       pop_ring;
  logic [2:0] front_level;
  logic       front_room;
  logic       ring_to_front;
  logic       buffer_write;
  logic       read_issue;

  assign front_empty   = !front_used[0];
  assign ring_busy     = ring_count != '0;
  assign pop_front     = pop && !front_empty;
  assign pop_ring      = pop && front_empty;
  assign front_level   = 3'(front_used[0]) + 3'(front_used[1]) + 3'(front_used[2]) + 3'(front_used[3])
                         - 3'(pop_front);
  assign front_room    = front_level != 3'(FRONT);
  assign stored        = write_pointer != read_pointer;
  assign ring_to_front = ring_busy && !pop_ring && !stored && front_room;
  assign buffer_write  = ring_busy && !pop_ring && !ring_to_front;
  assign read_issue    = stored && front_room;

  assign head_valid = front_empty ? ring_busy : front_filled[0];
  assign head_data  = front_empty ? ring_head_data : front_data[0];

  // Front queue next state
  logic [FRONT-1:0]       front_used_next;
  logic [FRONT-1:0]       front_filled_next;
  logic [FRONT-1:0][10:0] front_data_next;
  logic [FRONT-1:0]       front_load;

  always_comb begin
    logic       arrived;
    logic [1:0] append;

    // Shift out the popped head
    front_used_next   = front_used;
    front_filled_next = front_filled;
    front_data_next   = front_data;
    front_load        = '0;
    if (pop_front) begin
      front_used_next   = {1'b0, front_used[FRONT-1:1]};
      front_filled_next = {1'b0, front_filled[FRONT-1:1]};
      for (int i = 0; i < FRONT - 1; i++) begin
        front_data_next[i] = front_data[i+1];
      end
      front_load = {FRONT{1'b1}};
    end

    // Macro data fills the oldest reserved entry
    arrived = 1'b0;
    for (int i = 0; i < FRONT; i++) begin
      if (read_arrive && !arrived && front_used_next[i] && !front_filled_next[i]) begin
        front_filled_next[i] = 1'b1;
        front_data_next[i]   = read_data[10:0];
        front_load[i]        = 1'b1;
        arrived              = 1'b1;
      end
    end

    // A read or the ring's oldest entry goes behind every occupied entry
    append = front_level[1:0];
    if (read_issue) begin
      front_used_next[append]   = 1'b1;
      front_filled_next[append] = 1'b0;
    end
    if (ring_to_front) begin
      front_used_next[append]   = 1'b1;
      front_filled_next[append] = 1'b1;
      front_data_next[append]   = ring_head_data;
      front_load[append]        = 1'b1;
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

  for (genvar i = 0; i < FRONT; i++) begin : g_front_entry
    logic entry_clk;

    topo_clock_gate u_gate (
      .clk       (clk),
      .enable    (front_load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      front_data[i] <= front_data_next[i];
    end
  end

  // Ring pointers
  logic [2:0] tail_lane_sum;
  logic [3:0] ring_count_next;

  assign tail_lane_sum   = 3'(ring_tail_lane) + 3'(push_number);
  assign ring_count_next = ring_count + 4'(push_number) - 4'(ring_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_head_row  <= '0;
      ring_head_lane <= '0;
      ring_tail_row  <= '0;
      ring_tail_lane <= '0;
      ring_count     <= '0;
    end else if (flush) begin
      ring_head_row  <= '0;
      ring_head_lane <= '0;
      ring_tail_row  <= '0;
      ring_tail_lane <= '0;
      ring_count     <= '0;
    end else begin
      if (ring_busy) begin
        if (ring_head_lane == 2'(RING_LANES - 1)) begin
          ring_head_lane <= '0;
          ring_head_row  <= ring_head_row + 1'b1;
        end else begin
          ring_head_lane <= ring_head_lane + 1'b1;
        end
      end
      if (tail_lane_sum >= 3'(RING_LANES)) begin
        ring_tail_lane <= 2'(tail_lane_sum - 3'(RING_LANES));
        ring_tail_row  <= ring_tail_row + 1'b1;
      end else begin
        ring_tail_lane <= 2'(tail_lane_sum);
      end
      ring_count <= ring_count_next;
    end
  end

  // Ring entries
  // Push d of a cycle goes to lane (tail lane + d) mod 3, one row further on if that wraps.
  logic [RING_LANES-1:0][10:0]           lane_data;
  logic [ROWS-1:0][RING_LANES-1:0][10:0] ring_data;

  always_comb begin
    for (int m = 0; m < RING_LANES; m++) begin
      lane_data[m] = push_ordered[0];
      for (int d = 1; d < RING_LANES; d++) begin
        if (ring_tail_lane == 2'((m + RING_LANES - d) % RING_LANES))
          lane_data[m] = push_ordered[d];
      end
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar m = 0; m < RING_LANES; m++) begin : g_lane
      logic       entry_clk;
      logic       entry_write;
      logic       wrapped;
      logic [2:0] offset;
      logic [1:0] row;

      assign wrapped     = 2'(m) < ring_tail_lane;
      assign offset      = (wrapped ? 3'(m + RING_LANES) : 3'(m)) - 3'(ring_tail_lane);
      assign row         = wrapped ? ring_tail_row + 1'b1 : ring_tail_row;
      assign entry_write = offset < 3'(push_number) && row == 2'(r);

      topo_clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_write),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        ring_data[r][m] <= lane_data[m];
      end
    end
  end

  assign ring_head_data = ring_data[ring_head_row][ring_head_lane];

  // Macro: port A writes, port B reads
  logic [15:0] port_a_unused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_wait     <= 1'b0;
      read_arrive   <= 1'b0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_wait     <= 1'b0;
      read_arrive   <= 1'b0;
    end else begin
      if (buffer_write)
        write_pointer <= write_pointer + 1'b1;
      if (read_issue)
        read_pointer <= read_pointer + 1'b1;
      read_wait   <= read_issue;
      read_arrive <= read_wait;
    end
  end

  topo_sram_2p_256x16 u_sram (
    .clk       (clk),
    .a_en      (buffer_write),
    .a_write   (1'b1),
    .a_addr    (write_pointer),
    .a_wdata   ({5'd0, ring_head_data}),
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
  logic [7:0] stored_count;
  logic [9:0] total;

  assign stored_count = write_pointer - read_pointer;
  assign total        = 10'(front_used[0]) + 10'(front_used[1]) + 10'(front_used[2]) + 10'(front_used[3])
                        + 10'(ring_count) + 10'(stored_count);

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(total != '0 && !head_valid))
        else $error("growth FIFO holds entries but shows no head");
      assert (!(pop && !head_valid))
        else $error("growth FIFO popped while empty");
      assert (!(ring_count_next > 4'(RING)))
        else $error("growth FIFO write buffer overflow");
      assert (!(total + 10'(push_number) > 10'(FIFO_DEPTH) + 10'(pop)))
        else $error("growth FIFO beyond its depth");
      assert (!(front_empty && (stored || read_wait || read_arrive)))
        else $error("growth FIFO front queue empty while the macro holds entries");
      assert (!(stored && front_used != '1))
        else $error("growth FIFO macro holds entries while the front queue has room");
    end
  end

endmodule
