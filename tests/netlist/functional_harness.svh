// Clocks, device, bus and TAP drivers for the functional-mode netlist benches

  localparam real SKEW_NS = 1.0;
  localparam int RESET_CYCLES = 8;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [31:0] BLOCK_ID = 32'h4E54_0001;
  localparam logic [31:0] JTAG_IDCODE = 32'h0000_0001;
  localparam int JTAG_IDLE = 0;
  localparam int JTAG_IR = 2;
  localparam int JTAG_DR = 3;

  // Clocks, out of step as in the top-level testbench
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #1.3;
    forever begin
      core_clk = 1'b1;
      #4.158;
      core_clk = 1'b0;
      #4.158;
    end
  end

  initial begin
    #3.7;
    forever begin
      hclk = 1'b1;
      #10.0;
      hclk = 1'b0;
      #10.0;
    end
  end

  initial begin
    #11.3;
    forever begin
      tck = 1'b1;
      #25.0;
      tck = 1'b0;
      #25.0;
    end
  end

  // Device in functional mode with quiet tower input
  logic        core_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        trst_n = 1'b1;
  wire         clu_valid;
  wire         clu_first;
  wire         clu_last;
  wire  [63:0] clu_data;
  wire         ahb_hsel;
  wire         ahb_hwrite;
  wire  [15:0] ahb_haddr;
  wire  [1:0]  ahb_htrans;
  wire  [2:0]  ahb_hsize;
  wire  [31:0] ahb_hwdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         jtag_tms;
  wire         jtag_tdi;
  wire         jtag_tdo;
  wire  [9:0]  scan_out;

  nidd_topo dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .twr_valid     (1'b0),
    .twr_sop       (1'b0),
    .twr_data      (64'h0),
    .clu_valid     (clu_valid),
    .clu_first     (clu_first),
    .clu_last      (clu_last),
    .clu_data      (clu_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hreadyout),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (10'h0),
    .scan_out      (scan_out)
  );

  tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  tb_jtag_driver u_jtag (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (jtag_tms),
    .tdi    (jtag_tdi),
    .tdo    (jtag_tdo)
  );

  // Reset sequences: asserted at any time, released just after a rising edge of its own clock
  task automatic core_reset();
    #0.4;
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(SKEW_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic bus_reset();
    #0.7;
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    #(SKEW_NS);
    hresetn = 1'b1;
  endtask

  task automatic tap_reset();
    #0.9;
    trst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge tck);
    #(SKEW_NS);
    trst_n = 1'b1;
  endtask

  int core_cycles = 0;

  always @(posedge core_clk)
    core_cycles++;
