// Event timeline. We check the start, spacing and continuity of every event
// from the registered tower input, drop and count malformed ones, and run three
// timers: the ingest slot (cycles 1 to 263), growth and drain (264 to 549) and
// the record start. Cycle numbers are those of the event, where cycle 0 is the
// cycle in which the start word is on the pins, so the registered word k is
// seen here in cycle k + 1.
module topo_event_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // Registered tower input and configuration
  input  logic       in_valid,
  input  logic       in_sop,
  input  logic       cfg_enable,

  // Ingest
  output logic       word_valid,
  output logic [7:0] word_index,
  output logic       ingest_parity,
  output logic       ingest_busy,
  output logic       seed_clear,
  output logic       seed_load,

  // Growth, table and records
  output logic       grow_start,
  output logic       grow_parity,
  output logic       table_due,
  output logic       table_copy,
  output logic       record_start,

  // Status and counter events
  output logic       core_busy,
  output logic       cnt_event_accepted,
  output logic       cnt_event_dropped
);

  import nidd_pkg::*;

  localparam int AGE_FREE = EVENT_SPACING + 1;
  localparam int BUSY_CYCLES = BUSY_LAST_CYCLE - 1;
  localparam int RECORD_DELAY = RECORD_START_CYCLE - TABLE_COPY_CYCLE;

  logic        enable_q;
  logic [8:0]  age_q;
  logic        parity_next_q;

  logic        ingest_q;
  logic [7:0]  word_q;
  logic        slot_q;
  logic [8:0]  slot_cycle_q;
  logic        event_ok_q;
  logic        ingest_parity_q;

  logic        grow_q;
  logic [9:0]  grow_cycle_q;
  logic        grow_parity_q;
  logic [RECORD_DELAY-1:0] record_delay_q;

  logic [9:0]  busy_left_q;
  logic [1:0]  drop_pending_q;

  logic        start_seen;
  logic        spacing_ok;
  logic        accept;
  logic        refuse;
  logic        event_error;
  logic        word_ok;
  logic        last_word;
  logic        slot_end;
  logic        grow_end;
  logic [1:0]  drops_now;
  logic [2:0]  drops_total;

  // Start and word checks
  assign start_seen  = in_valid && in_sop && enable_q;
  assign spacing_ok  = (age_q == 9'(AGE_FREE));
  assign accept      = start_seen && spacing_ok && !ingest_q;
  assign refuse      = start_seen && !accept;
  assign event_error = ingest_q && (!in_valid || in_sop);
  assign word_ok     = ingest_q && in_valid && !in_sop;
  assign last_word   = word_ok && (word_q == 8'(WORDS - 1));

  assign word_valid    = accept || word_ok;
  assign word_index    = word_q;
  assign ingest_parity = accept ? parity_next_q : ingest_parity_q;
  assign ingest_busy   = accept || slot_q;
  assign seed_clear    = accept;

  // Enable as seen with the start word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      enable_q <= 1'b0;
    else
      enable_q <= cfg_enable;
  end

  // Spacing and parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_q         <= 9'(AGE_FREE);
      parity_next_q <= 1'b0;
    end else if (accept) begin
      age_q         <= 9'd2;
      parity_next_q <= !parity_next_q;
    end else if (age_q != 9'(AGE_FREE)) begin
      age_q <= age_q + 9'd1;
    end
  end

  // Words of the event being taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingest_q <= 1'b0;
      word_q   <= '0;
    end else if (accept) begin
      ingest_q <= 1'b1;
      word_q   <= 8'd1;
    end else if (event_error) begin
      ingest_q <= 1'b0;
      word_q   <= '0;
    end else if (word_ok) begin
      ingest_q <= !last_word;
      word_q   <= word_q + 8'd1;
    end
  end

  // Ingest slot, kept by dropped events too
  assign slot_end = slot_q && (slot_cycle_q == 9'(SEED_LOAD_CYCLE + 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q          <= 1'b0;
      slot_cycle_q    <= '0;
      event_ok_q      <= 1'b0;
      ingest_parity_q <= 1'b0;
    end else if (accept) begin
      slot_q          <= 1'b1;
      slot_cycle_q    <= 9'd2;
      event_ok_q      <= 1'b1;
      ingest_parity_q <= parity_next_q;
    end else begin
      if (slot_q)
        slot_cycle_q <= slot_cycle_q + 9'd1;
      if (slot_end)
        slot_q <= 1'b0;
      if (event_error)
        event_ok_q <= 1'b0;
    end
  end

  assign seed_load = slot_q && event_ok_q && (slot_cycle_q == 9'(SEED_LOAD_CYCLE));

  // Growth, drain and table copy
  assign grow_end = grow_q && (grow_cycle_q == 10'(TABLE_COPY_CYCLE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grow_q        <= 1'b0;
      grow_cycle_q  <= '0;
      grow_parity_q <= 1'b0;
    end else if (slot_end && event_ok_q) begin
      grow_q        <= 1'b1;
      grow_cycle_q  <= 10'(G);
      grow_parity_q <= ingest_parity_q;
    end else begin
      if (grow_q)
        grow_cycle_q <= grow_cycle_q + 10'd1;
      if (grow_end)
        grow_q <= 1'b0;
    end
  end

  assign grow_start  = grow_q && (grow_cycle_q == 10'(G));
  assign grow_parity = grow_parity_q;
  assign table_due   = grow_q && (grow_cycle_q == 10'(TABLE_FINAL_CYCLE + 1));
  assign table_copy  = grow_end;

  // Record start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      record_delay_q <= '0;
    else
      record_delay_q <= {record_delay_q[RECORD_DELAY-2:0], table_copy};
  end

  assign record_start = record_delay_q[RECORD_DELAY-1];

  // Busy from the start through the last record cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy_left_q <= '0;
    else if (accept)
      busy_left_q <= 10'(BUSY_CYCLES);
    else if (busy_left_q != '0)
      busy_left_q <= busy_left_q - 10'd1;
  end

  assign core_busy = accept || (busy_left_q != '0);

  // Counter events
  // A start word inside an event both drops that event and is refused, so two
  // drops can come in one cycle. The second is held and pulsed in the next.
  assign drops_now   = 2'(event_error) + 2'(refuse);
  assign drops_total = 3'(drop_pending_q) + 3'(drops_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drop_pending_q <= '0;
    else if (drops_total != '0)
      drop_pending_q <= 2'(drops_total - 3'd1);
  end

  assign cnt_event_dropped  = (drops_total != '0);
  assign cnt_event_accepted = last_word;

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (drops_total <= 3'd3)
        else $error("event_ctrl: drop pulses pile up");
      assert (!(accept && slot_q))
        else $error("event_ctrl: start accepted inside a running slot");
    end
  end

endmodule
