// AXI4-Lite manager on ctrl_clk, a peer on ctrl_rst_n
module tlsrx_tb_axil_manager (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  output logic [11:0] axil_awaddr,
  output logic        axil_awvalid,
  input  logic        axil_awready,
  output logic [31:0] axil_wdata,
  output logic [3:0]  axil_wstrb,
  output logic        axil_wvalid,
  input  logic        axil_wready,
  input  logic [1:0]  axil_bresp,
  input  logic        axil_bvalid,
  output logic        axil_bready,
  output logic [11:0] axil_araddr,
  output logic        axil_arvalid,
  input  logic        axil_arready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp,
  input  logic        axil_rvalid,
  output logic        axil_rready
);
  import tlsrx_tb_pkg::*;

  bit response_waiting;
  bit read_waiting;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;

  initial begin
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    response_waiting = 0;
    read_waiting = 0;
  end

  // Response checks
  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      response_waiting = 0;
      read_waiting = 0;
    end else begin
      if (response_waiting && (!axil_bvalid || axil_bresp !== held_bresp)) begin
        fail("AXI4-Lite write response withdrawn or changed while waiting");
      end
      if (read_waiting && (!axil_rvalid || axil_rdata !== held_rdata)) begin
        fail("AXI4-Lite read data withdrawn or changed while waiting");
      end
      response_waiting = axil_bvalid && !axil_bready;
      read_waiting = axil_rvalid && !axil_rready;
      held_bresp = axil_bresp;
      held_rdata = axil_rdata;
    end
  end

  // A request starts at a ctrl_clk edge that samples ctrl_rst_n high, so one queued during a
  // reset is offered in the first cycle after it.
  AxilRequest write_request;
  AxilRequest read_request;
  int address_delay;
  int data_delay;
  int write_response_delay;
  int read_response_delay;
  bit address_done;
  bit data_done;

  initial begin
    write_request = null;
    read_request = null;
  end

  // Write channel
  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
      axil_bready <= 1'b0;
      if (write_request != null) begin
        write_request.done = 1;
        write_request = null;
      end
    end else if (write_request != null) begin
      if ((!address_done || !data_done) && axil_bvalid) begin
        fail("AXI4-Lite write response before the write was accepted");
      end
      if (!address_done || !data_done) begin
        if (axil_awvalid && axil_awready) begin
          address_done = 1;
          axil_awvalid <= 1'b0;
        end
        if (axil_wvalid && axil_wready) begin
          data_done = 1;
          axil_wvalid <= 1'b0;
        end
        address_delay--;
        data_delay--;
        if (!address_done && address_delay <= 0) begin
          axil_awvalid <= 1'b1;
        end
        if (!data_done && data_delay <= 0) begin
          axil_wvalid <= 1'b1;
        end
        if (address_done && data_done) begin
          write_request.accepted = ctrl_cycle;
          axil_bready <= write_response_delay <= 0;
        end
      end else if (axil_bvalid && axil_bready) begin
        if (axil_bresp !== 2'b00) begin
          fail($sformatf("AXI4-Lite write to %03h answered %0d", write_request.address, axil_bresp));
        end
        axil_bready <= 1'b0;
        write_request.ok = 1;
        write_request.done = 1;
        write_request = null;
      end else begin
        write_response_delay--;
        axil_bready <= write_response_delay <= 0;
      end
    end else begin
      if (axil_bvalid) begin
        fail("AXI4-Lite write response with no write open");
      end
      if (axil_write_queue.size() > 0) begin
        write_request = axil_write_queue.pop_front();
        address_delay = random_range(0, axil_delay_max);
        data_delay = random_range(0, axil_delay_max);
        write_response_delay = random_range(0, axil_delay_max);
        address_done = 0;
        data_done = 0;
        axil_awaddr <= write_request.address;
        axil_wdata <= write_request.data;
        axil_wstrb <= write_request.strobe;
        axil_awvalid <= address_delay == 0;
        axil_wvalid <= data_delay == 0;
      end
    end
  end

  // Read channel
  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      axil_arvalid <= 1'b0;
      axil_rready <= 1'b0;
      if (read_request != null) begin
        read_request.done = 1;
        read_request = null;
      end
    end else if (read_request != null) begin
      if (axil_arvalid) begin
        if (axil_rvalid) begin
          fail("AXI4-Lite read data before the read was accepted");
        end
        if (axil_arready) begin
          read_request.accepted = ctrl_cycle;
          axil_arvalid <= 1'b0;
          axil_rready <= read_response_delay <= 0;
        end
      end else if (axil_rvalid && axil_rready) begin
        if (axil_rresp !== 2'b00) begin
          fail($sformatf("AXI4-Lite read of %03h answered %0d", read_request.address, axil_rresp));
        end
        axil_rready <= 1'b0;
        read_request.data = axil_rdata;
        read_request.ok = 1;
        read_request.done = 1;
        read_request = null;
      end else begin
        read_response_delay--;
        axil_rready <= read_response_delay <= 0;
      end
    end else begin
      if (axil_rvalid) begin
        fail("AXI4-Lite read data with no read open");
      end
      if (axil_read_queue.size() > 0) begin
        read_request = axil_read_queue.pop_front();
        read_response_delay = random_range(0, axil_delay_max);
        axil_araddr <= read_request.address;
        axil_arvalid <= 1'b1;
      end
    end
  end

endmodule
