// Nidd-TOPO top level: port registers, units and their wiring
module nidd_topo (
  // Clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        tck,
  input  logic        trst_n,

  // Tower input
  input  logic        twr_valid,
  input  logic        twr_sop,
  input  logic [63:0] twr_data,

  // Cluster output
  output logic        clu_valid,
  output logic        clu_first,
  output logic        clu_last,
  output logic [63:0] clu_data,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // JTAG
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  import nidd_pkg::*;

  // ---------------------------------------------------------------
  // Tower input registers
  // ---------------------------------------------------------------

  logic        twr_valid_q;
  logic        twr_sop_q;
  logic [63:0] twr_data_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      twr_valid_q <= 1'b0;
      twr_sop_q   <= 1'b0;
    end else begin
      twr_valid_q <= twr_valid;
      twr_sop_q   <= twr_sop;
    end
  end

  always_ff @(posedge core_clk) begin
    twr_data_q <= twr_data;
  end

  // ---------------------------------------------------------------
  // Event control
  // ---------------------------------------------------------------

  logic        cfg_enable;
  logic [15:0] cfg_seed_thr;
  logic [15:0] cfg_grow_thr;

  logic        word_valid;
  logic [7:0]  word_index;
  logic        ingest_parity;
  logic        ingest_busy;
  logic        seed_clear;
  logic        seed_load;
  logic        grow_start;
  logic        grow_parity;
  logic        table_due;
  logic        table_copy;
  logic        record_start;
  logic        core_busy;
  logic        cnt_event_accepted;
  logic        cnt_event_dropped;

  topo_event_ctrl u_event_ctrl (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .in_valid           (twr_valid_q),
    .in_sop             (twr_sop_q),
    .cfg_enable         (cfg_enable),
    .word_valid         (word_valid),
    .word_index         (word_index),
    .ingest_parity      (ingest_parity),
    .ingest_busy        (ingest_busy),
    .seed_clear         (seed_clear),
    .seed_load          (seed_load),
    .grow_start         (grow_start),
    .grow_parity        (grow_parity),
    .table_due          (table_due),
    .table_copy         (table_copy),
    .record_start       (record_start),
    .core_busy          (core_busy),
    .cnt_event_accepted (cnt_event_accepted),
    .cnt_event_dropped  (cnt_event_dropped)
  );

  // ---------------------------------------------------------------
  // Table port routing
  // ---------------------------------------------------------------

  logic        tbl_req;
  logic        tbl_write;
  logic        tbl_noise;
  logic [9:0]  tbl_index;
  logic [63:0] tbl_wdata;
  logic        tbl_ack;
  logic [63:0] tbl_rdata;

  logic        noise_tbl_ack;
  logic [63:0] noise_tbl_rdata;
  logic        adjacency_tbl_ack;
  logic [63:0] adjacency_tbl_rdata;

  assign tbl_ack   = noise_tbl_ack || adjacency_tbl_ack;
  assign tbl_rdata = noise_tbl_ack ? noise_tbl_rdata : adjacency_tbl_rdata;

  // ---------------------------------------------------------------
  // Ingest and seed queue
  // ---------------------------------------------------------------

  bist_req_t         bist;
  logic [15:0]       bist_fail;
  logic              noise_bist_fail;
  logic [14:0]       growth_bist_fail;

  logic [BANKS-1:0]       ing_valid;
  logic [BANKS-1:0][7:0]  ing_addr;
  logic [BANKS-1:0][31:0] ing_data;
  logic [LANES-1:0]       offer_valid;
  logic [LANES-1:0][15:0] offer_sig;
  logic [LANES-1:0][9:0]  offer_tower;
  logic [5:0]             seed_count;
  logic [0:RANKS-1][9:0]  seed_tower;

  topo_ingest u_ingest (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .word_valid   (word_valid),
    .word_index   (word_index),
    .parity       (ingest_parity),
    .word_data    (twr_data_q),
    .busy         (ingest_busy),
    .cfg_seed_thr (cfg_seed_thr),
    .cfg_grow_thr (cfg_grow_thr),
    .ing_valid    (ing_valid),
    .ing_addr     (ing_addr),
    .ing_data     (ing_data),
    .offer_valid  (offer_valid),
    .offer_sig    (offer_sig),
    .offer_tower  (offer_tower),
    .tbl_req      (tbl_req && tbl_noise),
    .tbl_write    (tbl_write),
    .tbl_index    (tbl_index[7:0]),
    .tbl_wdata    (tbl_wdata),
    .tbl_ack      (noise_tbl_ack),
    .tbl_rdata    (noise_tbl_rdata),
    .bist         (bist),
    .bist_fail    (noise_bist_fail)
  );

  topo_seed_queue u_seed_queue (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .clear       (seed_clear),
    .offer_valid (offer_valid),
    .offer_sig   (offer_sig),
    .offer_tower (offer_tower),
    .seed_count  (seed_count),
    .seed_tower  (seed_tower)
  );

  // ---------------------------------------------------------------
  // Growth core
  // ---------------------------------------------------------------

  logic [ENGINES-1:0]       send_valid;
  logic [ENGINES-1:0][4:0]  send_rank;
  logic [ENGINES-1:0][25:0] send_energy;
  logic [ENGINES-1:0][30:0] send_eta;
  logic [ENGINES-1:0][30:0] send_dphi;
  logic [ENGINES-1:0][10:0] send_count;
  logic [ENGINES-1:0]       send_truncated;
  logic [ENGINES-1:0]       send_seed_lost;
  logic                     send_parity;
  logic [1:0]               corr_valid;
  logic [1:0][4:0]          corr_rank;
  logic [1:0][15:0]         corr_energy;
  logic [1:0][9:0]          corr_tower;
  logic                     corr_parity;
  logic                     expanded_valid;
  logic [10:0]              expanded_count;
  logic                     unissued_valid;
  logic [5:0]               unissued_count;

  topo_growth u_growth (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .grow_start     (grow_start),
    .grow_parity    (grow_parity),
    .ing_valid      (ing_valid),
    .ing_addr       (ing_addr),
    .ing_data       (ing_data),
    .seed_load      (seed_load),
    .seed_count     (seed_count),
    .seed_tower     (seed_tower),
    .send_valid     (send_valid),
    .send_rank      (send_rank),
    .send_energy    (send_energy),
    .send_eta       (send_eta),
    .send_dphi      (send_dphi),
    .send_count     (send_count),
    .send_truncated (send_truncated),
    .send_seed_lost (send_seed_lost),
    .send_parity    (send_parity),
    .corr_valid     (corr_valid),
    .corr_rank      (corr_rank),
    .corr_energy    (corr_energy),
    .corr_tower     (corr_tower),
    .corr_parity    (corr_parity),
    .expanded_valid (expanded_valid),
    .expanded_count (expanded_count),
    .unissued_valid (unissued_valid),
    .unissued_count (unissued_count),
    .tbl_req        (tbl_req && !tbl_noise),
    .tbl_write      (tbl_write),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (adjacency_tbl_ack),
    .tbl_rdata      (adjacency_tbl_rdata),
    .bist           (bist),
    .bist_fail      (growth_bist_fail)
  );

  // ---------------------------------------------------------------
  // Cluster table and records
  // ---------------------------------------------------------------

  logic [RANKS-1:0] record_mask;
  logic [4:0]       read_rank;
  cluster_sums_t    read_sums;
  logic [9:0]       read_seed;

  topo_cluster_table u_cluster_table (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .load           (seed_load),
    .seed_count     (seed_count),
    .seed_tower     (seed_tower),
    .send_valid     (send_valid),
    .send_rank      (send_rank),
    .send_energy    (send_energy),
    .send_eta       (send_eta),
    .send_dphi      (send_dphi),
    .send_count     (send_count),
    .send_truncated (send_truncated),
    .send_seed_lost (send_seed_lost),
    .send_parity    (send_parity),
    .corr_valid     (corr_valid),
    .corr_rank      (corr_rank),
    .corr_energy    (corr_energy),
    .corr_tower     (corr_tower),
    .corr_parity    (corr_parity),
    .event_parity   (grow_parity),
    .table_due      (table_due),
    .copy           (table_copy),
    .record_mask    (record_mask),
    .read_rank      (read_rank),
    .read_sums      (read_sums),
    .read_seed      (read_seed)
  );

  logic        record_valid;
  logic        record_first;
  logic        record_last;
  logic [63:0] record_data;
  logic        cnt_record;
  logic        cnt_truncated;

  topo_record u_record (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .start         (record_start),
    .record_mask   (record_mask),
    .read_rank     (read_rank),
    .read_sums     (read_sums),
    .read_seed     (read_seed),
    .record_valid  (record_valid),
    .record_first  (record_first),
    .record_last   (record_last),
    .record_data   (record_data),
    .cnt_record    (cnt_record),
    .cnt_truncated (cnt_truncated)
  );

  // Cluster output registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clu_valid <= 1'b0;
      clu_first <= 1'b0;
      clu_last  <= 1'b0;
      clu_data  <= '0;
    end else begin
      clu_valid <= record_valid;
      clu_first <= record_first;
      clu_last  <= record_last;
      clu_data  <= record_data;
    end
  end

  // ---------------------------------------------------------------
  // Host access
  // ---------------------------------------------------------------

  logic        host_req;
  logic [13:0] host_addr;
  logic        host_write;
  logic [31:0] host_wdata;
  logic [31:0] host_stage;
  logic        host_ack;
  logic        host_error;
  logic        host_busy;
  logic [63:0] host_rdata;
  logic        host_reset_pending;
  logic        host_reset_answer;

  // The front end registers its own inputs and outputs, as the bus protocol
  // needs the address phase and the answer on the same edges as the pins.
  topo_ahb_slave u_ahb_slave (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .hrdata     (ahb_hrdata),
    .host_req   (host_req),
    .host_addr  (host_addr),
    .host_write (host_write),
    .host_wdata (host_wdata),
    .host_stage (host_stage),
    .host_ack   (host_ack),
    .host_error (host_error),
    .host_busy  (host_busy),
    .host_rdata (host_rdata),
    .host_reset_pending (host_reset_pending),
    .host_reset_answer  (host_reset_answer)
  );

  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail_any;
  logic        bist_start;
  logic        bist_idle;

  topo_regs u_regs (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .host_req           (host_req),
    .host_addr          (host_addr),
    .host_write         (host_write),
    .host_wdata         (host_wdata),
    .host_stage         (host_stage),
    .host_ack           (host_ack),
    .host_error         (host_error),
    .host_busy          (host_busy),
    .host_rdata         (host_rdata),
    .host_reset_pending (host_reset_pending),
    .host_reset_answer  (host_reset_answer),
    .cfg_enable         (cfg_enable),
    .cfg_seed_thr       (cfg_seed_thr),
    .cfg_grow_thr       (cfg_grow_thr),
    .core_busy          (core_busy),
    .cnt_event_accepted (cnt_event_accepted),
    .cnt_event_dropped  (cnt_event_dropped),
    .cnt_record         (cnt_record),
    .cnt_truncated      (cnt_truncated),
    .expanded_valid     (expanded_valid),
    .expanded_count     (expanded_count),
    .unissued_valid     (unissued_valid),
    .unissued_count     (unissued_count),
    .tbl_req            (tbl_req),
    .tbl_write          (tbl_write),
    .tbl_noise          (tbl_noise),
    .tbl_index          (tbl_index),
    .tbl_wdata          (tbl_wdata),
    .tbl_ack            (tbl_ack),
    .tbl_rdata          (tbl_rdata),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail_any      (bist_fail_any),
    .bist_start         (bist_start),
    .bist_idle          (bist_idle)
  );

  // ---------------------------------------------------------------
  // TAP and memory BIST
  // ---------------------------------------------------------------

  logic        cmd_req;
  logic        cmd_start;
  logic        cmd_abort;
  logic        cmd_ack;
  logic        status_req;
  logic [18:0] status_word;
  logic        status_ack;

  topo_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .scan_en        (scan_en),
    .tms            (jtag_tms),
    .tdi            (jtag_tdi),
    .tdo            (jtag_tdo),
    .cmd_req        (cmd_req),
    .cmd_start      (cmd_start),
    .cmd_abort      (cmd_abort),
    .cmd_ack        (cmd_ack),
    .status_req     (status_req),
    .status_word    (status_word),
    .status_ack     (status_ack)
  );

  topo_mbist u_mbist (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tap_rst_n       (trst_n),
    .cmd_req         (cmd_req),
    .cmd_start       (cmd_start),
    .cmd_abort       (cmd_abort),
    .cmd_ack         (cmd_ack),
    .status_req      (status_req),
    .status_word     (status_word),
    .status_ack      (status_ack),
    .status_refused  (),
    .status_done     (bist_done),
    .status_busy     (bist_busy),
    .status_fail     (),
    .status_fail_any (bist_fail_any),
    .run_start       (bist_start),
    .block_idle      (bist_idle),
    .bist            (bist),
    .bist_fail       (bist_fail)
  );

  // Fail bits: banks 0 to 7, growth FIFOs from 8, adjacency 13 and 14, noise 15
  assign bist_fail = {noise_bist_fail, growth_bist_fail};

  // ---------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------

  // Chains are stitched in the layout flow.
  assign scan_out = '0;

endmodule
