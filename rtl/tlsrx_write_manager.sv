// AXI4 write manager at the east end of the line merge.
// Lines land in a three-entry buffer, which is also the east column's merge
// stage, and leave one at a time through the output register as one AW and
// one W beat. Each column holds one line
// credit, returned once its write's AW and W are both accepted, so at most
// four lines are between the lanes and the output and the buffer cannot
// overflow. A returned credit is held back while the tracker of outstanding
// writes could not take every line that the credits still out may bring.
module tlsrx_write_manager (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         scan_en,

  // Lines from the east column
  input  logic         line_valid,
  input  logic [511:0] line_data,
  input  logic [5:0]   line_last_byte,
  input  logic [57:0]  line_address,
  input  logic         line_inject,
  input  logic [7:0]   line_steer,
  input  logic [5:0]   line_tag,
  input  logic [2:0]   line_lane,

  output logic [3:0]   credit_return,

  // AXI4 write manager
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

  // Responses to the completion queue, in AW order
  output logic         response_valid,
  output logic [5:0]   response_tag,
  output logic [2:0]   response_lane,
  output logic         response_error
);

  import tlsrx_pkg::*;

  localparam int LINE_WIDTH = 594;
  localparam int BUFFER_DEPTH = 3;
  localparam int TRACKER_DEPTH = WRITE_TRACKER_DEPTH;

  // Fixed fields of a single 64-byte INCR beat
  logic [57:0] out_address;
  logic        out_inject;

  assign wr_awaddr = {out_address, 6'd0};
  assign wr_awlen = 8'd0;
  assign wr_awsize = 3'd6;
  assign wr_awburst = 2'd1;
  assign wr_awcache = {out_inject, 3'b111};
  assign wr_awprot = 3'd0;
  assign wr_wlast = 1'b1;

  // Landing buffer
  logic [LINE_WIDTH-1:0] line_packed;
  logic [LINE_WIDTH-1:0] buffer_line [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_valid;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic       load;

  assign line_packed = {line_lane, line_tag, line_steer, line_inject, line_address, line_last_byte, line_data};

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : gen_buffer
    tlsrx_top_gated_register #(
      .WIDTH (LINE_WIDTH)
    ) u_line (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (line_valid && write_pointer == 2'(i)),
      .d       (line_packed),
      .q       (buffer_line[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_valid <= '0;
    end else begin
      if (line_valid) begin
        write_pointer <= (write_pointer == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (load) begin
        read_pointer <= (read_pointer == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        if (line_valid && write_pointer == 2'(i)) begin
          buffer_valid[i] <= 1'b1;
        end else if (load && read_pointer == 2'(i)) begin
          buffer_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Output register
  logic [LINE_WIDTH-1:0] head_line;
  logic       head_valid;
  logic       out_full;
  logic       out_done;
  logic [5:0] out_tag;
  logic [2:0] out_lane;
  logic       head_inject;
  logic [7:0] head_steer;
  logic [5:0] head_last_byte;
  logic [63:0] head_strb;

  // Buffer read as an AND-OR over the decoded pointer, which takes fewer
  // cells than a mux tree in a library without a mux cell
  always_comb begin
    head_line = '0;
    head_valid = 1'b0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (read_pointer == 2'(i)) begin
        head_line = head_line | buffer_line[i];
        head_valid = head_valid | buffer_valid[i];
      end
    end
  end
  assign out_done = out_full & ~wr_awvalid & ~wr_wvalid;
  assign load = head_valid & (~out_full | out_done);
  assign head_last_byte = head_line[517:512];
  assign head_inject = head_line[576];
  assign head_steer = head_line[584:577];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      head_strb[i] = 6'(i) <= head_last_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n || !reset_n) begin
      wr_awvalid <= 1'b0;
      wr_wvalid <= 1'b0;
    end else if (load) begin
      wr_awvalid <= 1'b1;
      wr_wvalid <= 1'b1;
    end else begin
      wr_awvalid <= wr_awvalid & ~wr_awready;
      wr_wvalid <= wr_wvalid & ~wr_wready;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_full <= 1'b0;
    end else if (load) begin
      out_full <= 1'b1;
    end else if (out_done) begin
      out_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      wr_wdata <= head_line[511:0];
      wr_wstrb <= head_strb;
      out_address <= head_line[575:518];
      out_inject <= head_inject;
      wr_awuser <= {head_inject, head_inject ? head_steer : 8'd0};
      out_tag <= head_line[590:585];
      out_lane <= head_line[593:591];
    end
  end

  // Tracker of outstanding writes, pushed the cycle after AW is accepted
  logic [5:0] tracker_tag [TRACKER_DEPTH];
  logic [2:0] tracker_lane [TRACKER_DEPTH];
  logic [4:0] tracker_head;
  logic [4:0] tracker_tail;
  logic [5:0] tracker_count;
  logic       aw_accepted;
  logic       b_received;
  logic [1:0] b_response;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aw_accepted <= 1'b0;
      b_received <= 1'b0;
    end else begin
      aw_accepted <= wr_awvalid & wr_awready;
      b_received <= wr_bvalid & wr_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_response <= wr_bresp;
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      wr_bready <= 1'b0;
    end else begin
      wr_bready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tracker_head <= '0;
      tracker_tail <= '0;
      tracker_count <= '0;
    end else begin
      if (aw_accepted) begin
        tracker_tail <= tracker_tail + 5'd1;
      end
      if (b_received) begin
        tracker_head <= tracker_head + 5'd1;
      end
      tracker_count <= tracker_count + 6'(aw_accepted) - 6'(b_received);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      if (aw_accepted && tracker_tail == 5'(i)) begin
        tracker_tag[i] <= out_tag;
        tracker_lane[i] <= out_lane;
      end
    end
  end

  assign response_valid = b_received;
  assign response_tag = tracker_tag[tracker_head];
  assign response_lane = tracker_lane[tracker_head];
  assign response_error = b_response != 2'b00;

  // Credit return. A credit still out may bring one more line to the
  // tracker, so one is given back only while tracker and credits out leave
  // room for it.
  logic [3:0] owed;
  logic [2:0] owed_count;
  logic [1:0] release_pointer;
  logic [7:0] release_rotated;
  logic [3:0] release_order;
  logic [3:0] release_pick;
  logic       room;

  always_comb begin
    owed_count = '0;
    for (int i = 0; i < 4; i++) begin
      owed_count = owed_count + 3'(owed[i]);
    end
  end

  assign room = (7'(tracker_count) + 7'd4) < (7'(TRACKER_DEPTH) + 7'(owed_count));

  // Round-robin pick among owed columns, starting at release_pointer
  always_comb begin
    release_rotated = {owed, owed} >> release_pointer;
    release_order = release_rotated[3:0];
    release_pick = '0;
    for (int i = 3; i >= 0; i--) begin
      if (release_order[i]) begin
        release_pick = 4'b0001 << ((32'(release_pointer) + i) % 4);
      end
    end
    if (!room) begin
      release_pick = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed <= '0;
      release_pointer <= '0;
      credit_return <= '0;
    end else begin
      owed <= (owed & ~release_pick) | ({4{out_done}} & (4'b0001 << out_lane[1:0]));
      credit_return <= release_pick;
      for (int i = 0; i < 4; i++) begin
        if (release_pick[i]) begin
          release_pointer <= 2'(i + 1);
        end
      end
    end
  end

endmodule
