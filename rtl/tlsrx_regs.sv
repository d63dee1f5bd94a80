// AXI4-Lite register file on ctrl_clk.
// One write (AW and W, in either order) and one read are taken at a time.
// The counters and status live on clk and are read here directly, since both
// clocks come from one source and the crossing is timed as synchronous.
module tlsrx_regs (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,

  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  output logic        control_enable,
  output logic        control_inject,
  output logic        counter_clear,

  input  logic [7:0]  status_lane_busy,
  input  logic [6:0]  status_entries,
  input  logic [31:0] count_records,
  input  logic [31:0] count_tag_errors,
  input  logic [31:0] count_unsynced,
  input  logic [31:0] count_write_errors,
  input  logic [31:0] count_bad_descriptors,
  input  logic [31:0] count_streamed,
  input  logic [31:0] count_framing_errors,
  input  logic [31:0] count_holdoff_cycles
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_COUNTER_CLEAR = 10'h003;
  localparam logic [9:0] WORD_RECORDS = 10'h004;
  localparam logic [9:0] WORD_TAG_ERRORS = 10'h005;
  localparam logic [9:0] WORD_UNSYNCED = 10'h006;
  localparam logic [9:0] WORD_WRITE_ERRORS = 10'h007;
  localparam logic [9:0] WORD_BAD_DESCRIPTORS = 10'h008;
  localparam logic [9:0] WORD_STREAMED = 10'h009;
  localparam logic [9:0] WORD_FRAMING_ERRORS = 10'h00A;
  localparam logic [9:0] WORD_HOLDOFF_CYCLES = 10'h00B;

  localparam logic [31:0] IDENTIFIER = 32'h544C5352;

  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        write_perform;

  logic        aw_held;
  logic        w_held;
  logic [9:0]  write_word;
  logic [1:0]  write_data;
  logic        write_byte0;

  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        rvalid_next;

  logic [31:0] read_value;

  assign aw_accept = axil_awvalid & axil_awready;
  assign w_accept = axil_wvalid & axil_wready;
  assign ar_accept = axil_arvalid & axil_arready;
  assign write_perform = aw_held & w_held;

  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;

  // Write channel state
  always_comb begin
    aw_held_next = aw_held | aw_accept;
    w_held_next = w_held | w_accept;
    bvalid_next = axil_bvalid & ~axil_bready;
    if (write_perform) begin
      aw_held_next = 1'b0;
      w_held_next = 1'b0;
      bvalid_next = 1'b1;
    end
  end

  // ctrl_rst_n is used at these flops without a pin register, so the port
  // accepts in the first cycle in which the reset is sampled high
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      axil_bvalid <= bvalid_next;
      axil_awready <= ~aw_held_next & ~bvalid_next;
      axil_wready <= ~w_held_next & ~bvalid_next;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (aw_accept) begin
      write_word <= axil_awaddr[11:2];
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (w_accept) begin
      write_data <= axil_wdata[1:0];
      write_byte0 <= axil_wstrb[0];
    end
  end

  // Control and counter clear
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      control_enable <= 1'b1;
      control_inject <= 1'b1;
    end else if (write_perform && write_word == WORD_CONTROL && write_byte0) begin
      control_enable <= write_data[0];
      control_inject <= write_data[1];
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= write_perform & (write_word == WORD_COUNTER_CLEAR) & write_data[0];
    end
  end

  // Read channel
  always_comb begin
    read_value = '0;
    case (axil_araddr[11:2])
      WORD_ID: read_value = IDENTIFIER;
      WORD_CONTROL: read_value = {30'd0, control_inject, control_enable};
      WORD_STATUS: read_value = {17'd0, status_entries, status_lane_busy};
      WORD_RECORDS: read_value = count_records;
      WORD_TAG_ERRORS: read_value = count_tag_errors;
      WORD_UNSYNCED: read_value = count_unsynced;
      WORD_WRITE_ERRORS: read_value = count_write_errors;
      WORD_BAD_DESCRIPTORS: read_value = count_bad_descriptors;
      WORD_STREAMED: read_value = count_streamed;
      WORD_FRAMING_ERRORS: read_value = count_framing_errors;
      WORD_HOLDOFF_CYCLES: read_value = count_holdoff_cycles;
      default: read_value = '0;
    endcase
  end

  assign rvalid_next = ar_accept | (axil_rvalid & ~axil_rready);

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      axil_rvalid <= 1'b0;
      axil_arready <= 1'b0;
    end else begin
      axil_rvalid <= rvalid_next;
      axil_arready <= ~rvalid_next;
    end
  end

  // Read data is taken at the accepting edge, so a counter reads its value
  // at that edge and a write accepted alongside is not yet visible
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      axil_rdata <= '0;
    end else if (ar_accept) begin
      axil_rdata <= read_value;
    end
  end

endmodule
