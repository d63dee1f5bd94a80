// Bad case for the reset check: cpl_valid depends on a phase flop that rst_n never clears
module tlsrx_top (
  input  logic         clk,
  input  logic         ctrl_clk,
  input  logic         rst_n,
  input  logic         ctrl_rst_n,
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [63:0]  wr_awaddr,
  output logic [7:0]   wr_awlen,
  output logic [2:0]   wr_awsize,
  output logic [1:0]   wr_awburst,
  output logic [3:0]   wr_awcache,
  output logic [2:0]   wr_awprot,
  output logic [8:0]   wr_awuser,
  output logic         wr_awvalid,
  input  logic         wr_awready,
  output logic [511:0] wr_wdata,
  output logic [63:0]  wr_wstrb,
  output logic         wr_wlast,
  output logic         wr_wvalid,
  input  logic         wr_wready,
  input  logic [1:0]   wr_bresp,
  input  logic         wr_bvalid,
  output logic         wr_bready,
  output logic [63:0]  cpl_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  input  logic                               scan_en,
  input  logic [tlsrx_pkg::SCAN_CHAINS-1:0]  scan_in,
  output logic [tlsrx_pkg::SCAN_CHAINS-1:0]  scan_out
);

  // Completion phase without reset
  logic completion_phase;

  always_ff @(posedge clk) begin
    completion_phase <= !completion_phase;
  end

  assign cpl_valid = rst_n && completion_phase && cpl_ready;

  // Register port that answers reads
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      axil_rvalid <= 1'b0;
    end else if (axil_arvalid && axil_arready) begin
      axil_rvalid <= 1'b1;
    end else if (axil_rready) begin
      axil_rvalid <= 1'b0;
    end
  end

  assign axil_arready = ctrl_rst_n && !axil_rvalid;
  assign axil_rdata = 32'h544C5352;
  assign axil_rresp = 2'b00;
  assign axil_awready = 1'b0;
  assign axil_wready = 1'b0;
  assign axil_bvalid = 1'b0;
  assign axil_bresp = 2'b00;
  assign rx_tready = rst_n;
  assign wr_awvalid = 1'b0;
  assign wr_wvalid = 1'b0;
  assign wr_bready = rst_n;
  assign {wr_awaddr, wr_awlen, wr_awsize, wr_awburst, wr_awcache, wr_awprot, wr_awuser} = '0;
  assign {wr_wdata, wr_wstrb, wr_wlast} = '0;
  assign cpl_data = '0;
  assign scan_out = scan_in;

endmodule
