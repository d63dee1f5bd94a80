// TLS receive engine with eight lanes along a spine that carries the
// ingress broadcast and credits, the line and result merge, the write
// manager, the completion queue and the register file
module tlsrx_top (
  input  logic         clk,
  input  logic         ctrl_clk,
  input  logic         rst_n,
  input  logic         ctrl_rst_n,

  // Receive stream
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,

  // Registers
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

  // Write manager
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

  // Completions
  output logic [63:0]  cpl_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,

  // Scan
  input  logic                                   scan_en,
  input  logic [tlsrx_pkg::SCAN_CHAINS-1:0]      scan_in,
  output logic [tlsrx_pkg::SCAN_CHAINS-1:0]      scan_out
);

  import tlsrx_pkg::*;

  // Resets
  logic       port_reset_n;
  logic       west_reset_n;
  logic [3:0] column_reset_n;
  logic       east_reset_n;
  logic [7:0] lane_reset_n;

  tlsrx_reset_pipe u_reset_pipe (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_reset_n   (port_reset_n),
    .west_reset_n   (west_reset_n),
    .column_reset_n (column_reset_n),
    .east_reset_n   (east_reset_n),
    .lane_reset_n   (lane_reset_n)
  );

  // Registers
  logic        control_enable;
  logic        control_inject;
  logic        counter_clear;
  logic [7:0]  status_lane_busy;
  logic [6:0]  status_entries;
  logic [31:0] count_records;
  logic [31:0] count_tag_errors;
  logic [31:0] count_unsynced;
  logic [31:0] count_write_errors;
  logic [31:0] count_bad_descriptors;
  logic [31:0] count_streamed;
  logic [31:0] count_framing_errors;
  logic [31:0] count_holdoff_cycles;

  tlsrx_regs u_regs (
    .ctrl_clk              (ctrl_clk),
    .ctrl_rst_n            (ctrl_rst_n),
    .axil_awaddr           (axil_awaddr),
    .axil_awvalid          (axil_awvalid),
    .axil_awready          (axil_awready),
    .axil_wdata            (axil_wdata),
    .axil_wstrb            (axil_wstrb),
    .axil_wvalid           (axil_wvalid),
    .axil_wready           (axil_wready),
    .axil_bresp            (axil_bresp),
    .axil_bvalid           (axil_bvalid),
    .axil_bready           (axil_bready),
    .axil_araddr           (axil_araddr),
    .axil_arvalid          (axil_arvalid),
    .axil_arready          (axil_arready),
    .axil_rdata            (axil_rdata),
    .axil_rresp            (axil_rresp),
    .axil_rvalid           (axil_rvalid),
    .axil_rready           (axil_rready),
    .control_enable        (control_enable),
    .control_inject        (control_inject),
    .counter_clear         (counter_clear),
    .status_lane_busy      (status_lane_busy),
    .status_entries        (status_entries),
    .count_records         (count_records),
    .count_tag_errors      (count_tag_errors),
    .count_unsynced        (count_unsynced),
    .count_write_errors    (count_write_errors),
    .count_bad_descriptors (count_bad_descriptors),
    .count_streamed        (count_streamed),
    .count_framing_errors  (count_framing_errors),
    .count_holdoff_cycles  (count_holdoff_cycles)
  );

  // Westward returns, index c from column c and 4 from the east end
  logic [4:0][7:0]   line_credit;
  logic [4:0][7:0]   slot_credit;
  logic [4:0][7:0]   block_credit;
  logic [4:0]        event_valid;
  logic [4:0][2:0]   event_verdict;
  logic [4:0]        event_streamed;

  // Receive port and dispatcher
  logic         receive_enable;
  logic [2:0]   queue_count;
  logic [255:0] queue_head;
  logic         queue_head_last;
  logic [15:0]  queue_length;
  logic [3:0]   queue_aad_length;
  logic         queue_synced;
  logic [5:0]   queue_address_low;
  logic         queue_pop;
  logic         framing_error;
  logic         holdoff;

  tlsrx_top_receive u_receive (
    .clk             (clk),
    .reset_n         (west_reset_n),
    .port_reset_n    (port_reset_n),
    .scan_en         (scan_en),
    .enable          (receive_enable),
    .rx_tdata        (rx_tdata),
    .rx_tkeep        (rx_tkeep),
    .rx_tlast        (rx_tlast),
    .rx_tvalid       (rx_tvalid),
    .rx_tready       (rx_tready),
    .queue_count     (queue_count),
    .queue_head      (queue_head),
    .queue_head_last (queue_head_last),
    .queue_length      (queue_length),
    .queue_aad_length  (queue_aad_length),
    .queue_synced      (queue_synced),
    .queue_address_low (queue_address_low),
    .queue_pop       (queue_pop),
    .entry_return    (event_valid[0]),
    .entries_used    (status_entries),
    .framing_error   (framing_error),
    .holdoff         (holdoff)
  );

  // Ingress broadcast, index 0 from the dispatcher and c + 1 from column c
  logic [4:0][7:0]   beat_lane;
  logic [4:0]        beat_first;
  logic [4:0]        beat_last;
  logic [4:0][255:0] beat_data;
  logic [4:0]        beat_record;
  logic [4:0][2:0]   beat_verdict;
  logic [4:0]        column_inject;

  tlsrx_dispatch u_dispatch (
    .clk              (clk),
    .reset_n          (west_reset_n),
    .control_enable   (control_enable),
    .control_inject   (control_inject),
    .receive_enable   (receive_enable),
    .queue_count      (queue_count),
    .queue_head       (queue_head),
    .queue_head_last  (queue_head_last),
    .queue_length      (queue_length),
    .queue_aad_length  (queue_aad_length),
    .queue_synced      (queue_synced),
    .queue_address_low (queue_address_low),
    .queue_pop        (queue_pop),
    .line_credit      (line_credit[0]),
    .slot_credit      (slot_credit[0]),
    .block_credit     (block_credit[0]),
    .beat_lane        (beat_lane[0]),
    .beat_first       (beat_first[0]),
    .beat_last        (beat_last[0]),
    .beat_data        (beat_data[0]),
    .beat_record      (beat_record[0]),
    .beat_verdict     (beat_verdict[0]),
    .beat_inject      (column_inject[0]),
    .status_lane_busy (status_lane_busy)
  );

  tlsrx_top_counters u_counters (
    .clk                   (clk),
    .reset_n               (west_reset_n),
    .clear                 (counter_clear),
    .completion_valid      (event_valid[0]),
    .completion_verdict    (event_verdict[0]),
    .completion_streamed   (event_streamed[0]),
    .framing_error         (framing_error),
    .holdoff               (holdoff),
    .count_records         (count_records),
    .count_tag_errors      (count_tag_errors),
    .count_unsynced        (count_unsynced),
    .count_write_errors    (count_write_errors),
    .count_bad_descriptors (count_bad_descriptors),
    .count_streamed        (count_streamed),
    .count_framing_errors  (count_framing_errors),
    .count_holdoff_cycles  (count_holdoff_cycles)
  );

  // Line and result merge, index 0 at the west end and c + 1 from column c
  logic [4:0]        line_valid;
  logic [4:0][511:0] line_data;
  logic [4:0][5:0]   line_last_byte;
  logic [4:0][57:0]  line_address;
  logic [4:0]        line_inject;
  logic [4:0][7:0]   line_steer;
  logic [4:0][5:0]   line_tag;
  logic [4:0][2:0]   line_lane;
  logic [4:0]        slot_taken;

  logic [4:0]        result_valid;
  logic [4:0][5:0]   result_tag;
  logic [4:0][2:0]   result_verdict;
  logic [4:0]        result_streamed;
  logic [4:0][15:0]  result_length;
  logic [4:0][2:0]   result_lane;
  logic [4:0][10:0]  result_lines;

  // Line credits, index c from column c and 4 from the write manager
  logic [4:0][3:0]   credit_return;

  assign line_valid[0] = 1'b0;
  assign line_data[0] = '0;
  assign line_last_byte[0] = '0;
  assign line_address[0] = '0;
  assign line_inject[0] = 1'b0;
  assign line_steer[0] = '0;
  assign line_tag[0] = '0;
  assign line_lane[0] = '0;
  assign slot_taken[0] = 1'b0;

  assign result_valid[0] = 1'b0;
  assign result_tag[0] = '0;
  assign result_verdict[0] = '0;
  assign result_streamed[0] = 1'b0;
  assign result_length[0] = '0;
  assign result_lane[0] = '0;
  assign result_lines[0] = '0;

  assign line_credit[4] = '0;
  assign slot_credit[4] = '0;
  assign block_credit[4] = '0;

  // Lane signals by column and side (0 north, 1 south)
  logic [3:0][1:0]        lane_crd_line;
  logic [3:0][1:0]        lane_crd_slot;
  logic [3:0][1:0]        lane_crd_block;
  logic [3:0][1:0]        lane_drn_valid;
  logic [3:0][1:0]        lane_drn_grant;
  logic [3:0][1:0][511:0] lane_drn_data;
  logic [3:0][1:0][63:0]  lane_drn_strb;
  logic [3:0][1:0][57:0]  lane_drn_line_addr;
  logic [3:0][1:0]        lane_drn_inject;
  logic [3:0][1:0][7:0]   lane_drn_steer;
  logic [3:0][1:0][5:0]   lane_drn_tag;
  logic [3:0][1:0]        lane_res_valid;
  logic [3:0][1:0][5:0]   lane_res_tag;
  logic [3:0][1:0][2:0]   lane_res_verdict;
  logic [3:0][1:0]        lane_res_streamed;
  logic [3:0][1:0][15:0]  lane_res_length;
  logic [3:0][1:0][10:0]  lane_res_lines;

  for (genvar c = 0; c < 4; c++) begin : gen_column
    tlsrx_ingress_stage #(
      .COLUMN (c)
    ) u_ingress (
      .clk                (clk),
      .reset_n            (column_reset_n[c]),
      .beat_lane_in       (beat_lane[c]),
      .beat_first_in      (beat_first[c]),
      .beat_last_in       (beat_last[c]),
      .beat_data_in       (beat_data[c]),
      .beat_record_in     (beat_record[c]),
      .beat_verdict_in    (beat_verdict[c]),
      .inject_in          (column_inject[c]),
      .beat_lane_out      (beat_lane[c+1]),
      .beat_first_out     (beat_first[c+1]),
      .beat_last_out      (beat_last[c+1]),
      .beat_data_out      (beat_data[c+1]),
      .beat_record_out    (beat_record[c+1]),
      .beat_verdict_out   (beat_verdict[c+1]),
      .inject_out         (column_inject[c+1]),
      .lane_line          (lane_crd_line[c]),
      .lane_slot          (lane_crd_slot[c]),
      .lane_block         (lane_crd_block[c]),
      .line_credit_in     (line_credit[c+1]),
      .slot_credit_in     (slot_credit[c+1]),
      .block_credit_in    (block_credit[c+1]),
      .event_valid_in     (event_valid[c+1]),
      .event_verdict_in   (event_verdict[c+1]),
      .event_streamed_in  (event_streamed[c+1]),
      .line_credit_out    (line_credit[c]),
      .slot_credit_out    (slot_credit[c]),
      .block_credit_out   (block_credit[c]),
      .event_valid_out    (event_valid[c]),
      .event_verdict_out  (event_verdict[c]),
      .event_streamed_out (event_streamed[c])
    );

    tlsrx_drain_stage #(
      .COLUMN     (c),
      .REGISTERED (c < 3)
    ) u_drain (
      .clk                 (clk),
      .reset_n             (column_reset_n[c]),
      .line_valid_in       (line_valid[c]),
      .line_data_in        (line_data[c]),
      .line_last_byte_in   (line_last_byte[c]),
      .line_address_in     (line_address[c]),
      .line_inject_in      (line_inject[c]),
      .line_steer_in       (line_steer[c]),
      .line_tag_in         (line_tag[c]),
      .line_lane_in        (line_lane[c]),
      .slot_taken_in       (slot_taken[c]),
      .line_valid_out      (line_valid[c+1]),
      .line_data_out       (line_data[c+1]),
      .line_last_byte_out  (line_last_byte[c+1]),
      .line_address_out    (line_address[c+1]),
      .line_inject_out     (line_inject[c+1]),
      .line_steer_out      (line_steer[c+1]),
      .line_tag_out        (line_tag[c+1]),
      .line_lane_out       (line_lane[c+1]),
      .slot_taken_out      (slot_taken[c+1]),
      .drn_valid           (lane_drn_valid[c]),
      .drn_grant           (lane_drn_grant[c]),
      .drn_data            (lane_drn_data[c]),
      .drn_strb            (lane_drn_strb[c]),
      .drn_line_addr       (lane_drn_line_addr[c]),
      .drn_inject          (lane_drn_inject[c]),
      .drn_steer           (lane_drn_steer[c]),
      .drn_tag             (lane_drn_tag[c]),
      .res_valid           (lane_res_valid[c]),
      .res_tag             (lane_res_tag[c]),
      .res_verdict         (lane_res_verdict[c]),
      .res_streamed        (lane_res_streamed[c]),
      .res_length          (lane_res_length[c]),
      .res_lines           (lane_res_lines[c]),
      .credit_return_in    (credit_return[c+1]),
      .credit_return_out   (credit_return[c]),
      .result_valid_in     (result_valid[c]),
      .result_tag_in       (result_tag[c]),
      .result_verdict_in   (result_verdict[c]),
      .result_streamed_in  (result_streamed[c]),
      .result_length_in    (result_length[c]),
      .result_lane_in      (result_lane[c]),
      .result_lines_in     (result_lines[c]),
      .result_valid_out    (result_valid[c+1]),
      .result_tag_out      (result_tag[c+1]),
      .result_verdict_out  (result_verdict[c+1]),
      .result_streamed_out (result_streamed[c+1]),
      .result_length_out   (result_length[c+1]),
      .result_lane_out     (result_lane[c+1]),
      .result_lines_out    (result_lines[c+1])
    );
  end

  // Scan stages at the edge pins
  // Every lane chain gets one flop next to its scan_in pin and one next to
  // its scan_out pin, so the port paths stay short and the wire along the
  // spine gets a whole cycle. The kit's scan flops keep a setup check on
  // their scan input in functional mode. The stages lengthen each chain by
  // two and carry nothing while scan_en is low.
  localparam int LANE_CHAINS = LANES * LANE_SCAN_CHAINS;

  logic [LANE_CHAINS-1:0] scan_in_stage;
  logic [LANE_CHAINS-1:0] lane_scan_out;
  logic [LANE_CHAINS-1:0] scan_out_stage;

  always_ff @(posedge clk) begin
    scan_in_stage <= scan_in[LANE_CHAINS-1:0];
    scan_out_stage <= lane_scan_out;
  end

  // Lane i sits in column i mod 4, in the north row for i < 4
  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    localparam int C = i % 4;
    localparam int S = i / 4;

    tlsrx_lane u_lane (
      .clk           (clk),
      .rst_n         (lane_reset_n[i]),
      .ing_valid     (beat_lane[C+1][i]),
      .ing_first     (beat_first[C+1]),
      .ing_last      (beat_last[C+1]),
      .ing_data      (beat_data[C+1]),
      .crd_line      (lane_crd_line[C][S]),
      .crd_slot      (lane_crd_slot[C][S]),
      .crd_block     (lane_crd_block[C][S]),
      .drn_valid     (lane_drn_valid[C][S]),
      .drn_grant     (lane_drn_grant[C][S]),
      .drn_data      (lane_drn_data[C][S]),
      .drn_strb      (lane_drn_strb[C][S]),
      .drn_line_addr (lane_drn_line_addr[C][S]),
      .drn_inject    (lane_drn_inject[C][S]),
      .drn_steer     (lane_drn_steer[C][S]),
      .drn_tag       (lane_drn_tag[C][S]),
      .res_valid     (lane_res_valid[C][S]),
      .res_tag       (lane_res_tag[C][S]),
      .res_verdict   (lane_res_verdict[C][S]),
      .res_streamed  (lane_res_streamed[C][S]),
      .res_length    (lane_res_length[C][S]),
      .res_lines     (lane_res_lines[C][S]),
      .cfg_inject    (column_inject[C+1]),
      .scan_en       (scan_en),
      .scan_in       (scan_in_stage[LANE_SCAN_CHAINS*i +: LANE_SCAN_CHAINS]),
      .scan_out      (lane_scan_out[LANE_SCAN_CHAINS*i +: LANE_SCAN_CHAINS])
    );
  end

  // The top's own chains are stitched after synthesis
  assign scan_out = {(SCAN_CHAINS - LANE_CHAINS)'(0), scan_out_stage};

  // Write manager and completion queue
  logic       response_valid;
  logic [5:0] response_tag;
  logic [2:0] response_lane;
  logic       response_error;

  tlsrx_write_manager u_write_manager (
    .clk            (clk),
    .reset_n        (east_reset_n),
    .port_reset_n   (port_reset_n),
    .scan_en        (scan_en),
    .line_valid     (line_valid[4]),
    .line_data      (line_data[4]),
    .line_last_byte (line_last_byte[4]),
    .line_address   (line_address[4]),
    .line_inject    (line_inject[4]),
    .line_steer     (line_steer[4]),
    .line_tag       (line_tag[4]),
    .line_lane      (line_lane[4]),
    .credit_return  (credit_return[4]),
    .wr_awaddr      (wr_awaddr),
    .wr_awlen       (wr_awlen),
    .wr_awsize      (wr_awsize),
    .wr_awburst     (wr_awburst),
    .wr_awcache     (wr_awcache),
    .wr_awprot      (wr_awprot),
    .wr_awuser      (wr_awuser),
    .wr_awvalid     (wr_awvalid),
    .wr_awready     (wr_awready),
    .wr_wdata       (wr_wdata),
    .wr_wstrb       (wr_wstrb),
    .wr_wlast       (wr_wlast),
    .wr_wvalid      (wr_wvalid),
    .wr_wready      (wr_wready),
    .wr_bresp       (wr_bresp),
    .wr_bvalid      (wr_bvalid),
    .wr_bready      (wr_bready),
    .response_valid (response_valid),
    .response_tag   (response_tag),
    .response_lane  (response_lane),
    .response_error (response_error)
  );

  tlsrx_completion_queue u_completion_queue (
    .clk              (clk),
    .reset_n          (east_reset_n),
    .port_reset_n     (port_reset_n),
    .scan_en          (scan_en),
    .record_valid     (beat_record[4]),
    .record_verdict   (beat_verdict[4]),
    .record_flow      (beat_data[4][255:224]),
    .result_valid     (result_valid[4]),
    .result_tag       (result_tag[4]),
    .result_verdict   (result_verdict[4]),
    .result_streamed  (result_streamed[4]),
    .result_length    (result_length[4]),
    .result_lane      (result_lane[4]),
    .result_lines     (result_lines[4]),
    .response_valid   (response_valid),
    .response_tag     (response_tag),
    .response_lane    (response_lane),
    .response_error   (response_error),
    .cpl_data         (cpl_data),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .event_valid      (event_valid[4]),
    .event_verdict    (event_verdict[4]),
    .event_streamed   (event_streamed[4])
  );

endmodule
