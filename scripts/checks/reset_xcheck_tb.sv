// Four-state reset check of tlsrx_top: control outputs must be 0 or 1 after reset
`timescale 1ps/1ps

module reset_xcheck_tb;

  import tlsrx_pkg::*;

  localparam int CLK_HALF = 472;
  localparam int RESET_CYCLES = 16;
  localparam int CTRL_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 64;
  localparam int READ_TIMEOUT = 64;

  logic         clk = 1'b0;
  logic         ctrl_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;

  logic [255:0] rx_tdata = '0;
  logic [31:0]  rx_tkeep = '0;
  logic         rx_tlast = 1'b0;
  logic         rx_tvalid = 1'b0;
  logic         rx_tready;

  logic [11:0]  axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [11:0]  axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;

  logic [63:0]  wr_awaddr;
  logic [7:0]   wr_awlen;
  logic [2:0]   wr_awsize;
  logic [1:0]   wr_awburst;
  logic [3:0]   wr_awcache;
  logic [2:0]   wr_awprot;
  logic [8:0]   wr_awuser;
  logic         wr_awvalid;
  logic         wr_awready = 1'b1;
  logic [511:0] wr_wdata;
  logic [63:0]  wr_wstrb;
  logic         wr_wlast;
  logic         wr_wvalid;
  logic         wr_wready = 1'b1;
  logic [1:0]   wr_bresp = '0;
  logic         wr_bvalid = 1'b0;
  logic         wr_bready;

  logic [63:0]  cpl_data;
  logic         cpl_valid;
  logic         cpl_ready = 1'b1;

  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  tlsrx_top dut (.*);

  // Clocks
  // ctrl_clk rises with every other clk edge, in the same time step, so
  // paths between the domains see no race in a zero-delay run.
  initial begin
    forever begin
      #CLK_HALF clk = 1'b1;
      ctrl_clk = 1'b1;
      #CLK_HALF clk = 1'b0;
      #CLK_HALF clk = 1'b1;
      #CLK_HALF clk = 1'b0;
      ctrl_clk = 1'b0;
    end
  end

  // Control outputs
  localparam int CONTROLS = 10;
  wire [CONTROLS-1:0] controls = {
    rx_tready, wr_awvalid, wr_wvalid, wr_bready, cpl_valid,
    axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid
  };
  string names [CONTROLS] = '{
    "rx_tready", "wr_awvalid", "wr_wvalid", "wr_bready", "cpl_valid",
    "axil_awready", "axil_wready", "axil_arready", "axil_bvalid", "axil_rvalid"
  };

  int  cycle = 0;
  int  errors = 0;
  bit  reported [CONTROLS];
  int  checked = 0;
  bit  checking = 1'b0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      checked <= checked + 1;
      for (int i = 0; i < CONTROLS; i++) begin
        if (controls[CONTROLS-1-i] !== 1'b0 && controls[CONTROLS-1-i] !== 1'b1) begin
          if (!reported[i]) begin
            $display("RESET_XCHECK: %s is %b from clk cycle %0d", names[i], controls[CONTROLS-1-i], cycle);
          end
          reported[i] = 1'b1;
          errors++;
        end
      end
    end
  end

  // Register read, driven at ctrl_clk falling edges
  task automatic read_register(input logic [11:0] address);
    int waited;
    @(negedge ctrl_clk);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge ctrl_clk);
      waited++;
    end while (axil_arready !== 1'b1 && waited < READ_TIMEOUT);
    @(negedge ctrl_clk);
    axil_arvalid = 1'b0;
    while (axil_rvalid !== 1'b1 && waited < READ_TIMEOUT) begin
      @(posedge ctrl_clk);
      waited++;
    end
    if (waited >= READ_TIMEOUT) begin
      $display("RESET_XCHECK: read of 0x%03h got no response in %0d ctrl_clk cycles", address, READ_TIMEOUT);
      errors++;
    end else if ($isunknown(axil_rdata) || $isunknown(axil_rresp)) begin
      $display("RESET_XCHECK: read of 0x%03h returned %h with response %b", address, axil_rdata, axil_rresp);
      errors++;
    end
    @(negedge ctrl_clk);
  endtask

  // Both resets at their minimum lengths, then idle, then reads
  initial begin
    repeat (CTRL_RESET_CYCLES) @(posedge ctrl_clk);
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    read_register(12'h000);
    read_register(12'h004);
    read_register(12'h010);
    repeat (8) @(posedge clk);
    checking = 1'b0;
    @(negedge clk);
    if (checked == 0) begin
      $display("RESET_XCHECK: no cycle was checked");
      errors++;
    end
    if (errors == 0) begin
      $display("RESET_XCHECK PASS: %0d control outputs known for %0d clk cycles after reset, three register reads", CONTROLS, checked);
    end else begin
      $display("RESET_XCHECK FAIL: %0d unknown samples or failed reads", errors);
    end
    $finish;
  end

endmodule
