// Smoke test of the top with behavioural lanes: a mix of records through
// dispatch, merge, write manager and completion queue, then the counters
module tlsrx_top_smoke;

  import tlsrx_pkg::*;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;

  // Rising edges of ctrl_clk on every other clk rising edge
  always #500 clk = ~clk;

  initial begin
    #500;
    forever begin
      ctrl_clk = 1'b1;
      #1000;
      ctrl_clk = 1'b0;
      #1000;
    end
  end

  logic [255:0] rx_tdata;
  logic [31:0]  rx_tkeep;
  logic         rx_tlast;
  logic         rx_tvalid = 1'b0;
  logic         rx_tready;

  logic [11:0]  axil_awaddr;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [11:0]  axil_araddr;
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
  logic         wr_awready = 1'b0;
  logic [511:0] wr_wdata;
  logic [63:0]  wr_wstrb;
  logic         wr_wlast;
  logic         wr_wvalid;
  logic         wr_wready = 1'b0;
  logic [1:0]   wr_bresp = 2'b00;
  logic         wr_bvalid = 1'b0;
  logic         wr_bready;

  logic [63:0]  cpl_data;
  logic         cpl_valid;
  logic         cpl_ready = 1'b0;

  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  tlsrx_top dut (.*);

  int errors = 0;

  // Expected completions and memory
  typedef struct {
    logic [31:0] flow;
    int          length;
    int          verdict;
    bit          lane_zero;
  } completion_t;

  completion_t expected[$];
  byte unsigned memory[longint];
  byte unsigned expected_memory[longint];
  int records_sent = 0;
  longint error_address = -1;

  // Every bench process drives and samples on the falling edge, where the
  // top's outputs are settled for the next rising edge
  task automatic send_beat(input logic [255:0] data, input logic [31:0] keep, input logic last);
    bit taken;
    rx_tdata = data;
    rx_tkeep = keep;
    rx_tlast = last;
    rx_tvalid = 1'b1;
    do begin
      taken = rx_tready;
      @(negedge clk);
    end while (!taken);
    rx_tvalid = 1'b0;
    if ($urandom_range(3) == 0) @(negedge clk);
  endtask

  task automatic send_record(input int length, input bit sync, input logic [63:0] address, input int aad_length, input bit tag_good, input logic [31:0] flow);
    logic [255:0] beat;
    byte unsigned payload[];
    int beats;
    completion_t c;
    payload = new[length];
    foreach (payload[i]) payload[i] = 8'($urandom);
    if (sync && length >= 16) payload[length - 16] = tag_good ? 8'hA5 : 8'h00;
    c.flow = flow;
    c.lane_zero = 1'b0;
    if (aad_length > 13 || address[5:0] != 0) begin
      c.verdict = VERDICT_BAD_DESCRIPTOR;
      c.length = 0;
      c.lane_zero = 1'b1;
    end else if (sync && length < 16) begin
      c.verdict = VERDICT_TAG_ERROR;
      c.length = 0;
      c.lane_zero = 1'b1;
    end else if (!sync && length == 0) begin
      c.verdict = VERDICT_UNSYNCED;
      c.length = 0;
      c.lane_zero = 1'b1;
    end else if (!sync) begin
      c.verdict = VERDICT_UNSYNCED;
      c.length = length;
      for (int i = 0; i < length; i++) expected_memory[longint'(address) + i] = payload[i];
    end else if (!tag_good) begin
      c.verdict = VERDICT_TAG_ERROR;
      c.length = 0;
    end else begin
      c.verdict = VERDICT_PASS;
      c.length = length - 16;
      for (int i = 0; i < length - 16; i++) expected_memory[longint'(address) + i] = payload[i] ^ 8'h5A;
    end
    if (c.length > 0 && address == error_address) c.verdict = VERDICT_WRITE_ERROR;
    expected.push_back(c);
    send_beat({8{32'h0B0B0000 + flow}}, '1, 1'b0);
    beat = '0;
    beat[95:0] = {3{flow}};
    beat[203:200] = 4'(aad_length);
    beat[223:208] = 16'(length);
    beat[255:224] = flow;
    send_beat(beat, '1, 1'b0);
    beat = '0;
    beat[63:0] = address;
    beat[71:64] = flow[7:0];
    beat[73] = sync;
    beats = (length + 31) / 32;
    send_beat(beat, '1, beats == 0);
    for (int b = 0; b < beats; b++) begin
      int bytes;
      beat = '0;
      bytes = (length - 32 * b < 32) ? length - 32 * b : 32;
      for (int i = 0; i < bytes; i++) beat[8*i +: 8] = payload[32 * b + i];
      send_beat(beat, (bytes == 32) ? 32'hFFFF_FFFF : ((32'd1 << bytes) - 1), b == beats - 1);
    end

    records_sent++;
  endtask

  // Write subordinate: AW and W taken independently, B after a delay
  logic [63:0]  aw_queue[$];
  logic [511:0] w_data_queue[$];
  logic [63:0]  w_strb_queue[$];
  logic [1:0]   b_queue[$];
  int           outstanding = 0;
  int           max_outstanding = 0;

  bit b_offered = 1'b0;
  bit hold_responses = 1'b0;
  bit hold_completions = 1'b0;

  always @(negedge clk) begin
    if (b_offered) begin
      wr_bvalid = 1'b0;
      outstanding--;
    end
    // A response is offered only for a write whose AW and W went in at an
    // earlier edge
    if (!wr_bvalid && !hold_responses && b_queue.size() > 0 && $urandom_range(3) != 0) begin
      wr_bresp = b_queue.pop_front();
      wr_bvalid = 1'b1;
    end
    wr_awready = $urandom_range(3) != 0;
    wr_wready = $urandom_range(3) != 0;
    if (wr_awvalid && wr_awready) begin
      aw_queue.push_back(wr_awaddr);
      if (wr_awlen != 0 || wr_awsize != 6 || wr_awburst != 1 || !wr_wlast) begin
        $error("bad AW fields");
        errors++;
      end
      outstanding++;
      if (outstanding > max_outstanding) max_outstanding = outstanding;
      if (outstanding > 32) begin
        $error("more than 32 writes outstanding");
        errors++;
      end
    end
    if (wr_wvalid && wr_wready) begin
      w_data_queue.push_back(wr_wdata);
      w_strb_queue.push_back(wr_wstrb);
    end
    while (aw_queue.size() > 0 && w_data_queue.size() > 0) begin
      logic [63:0] address;
      logic [511:0] data;
      logic [63:0] strb;
      address = aw_queue.pop_front();
      data = w_data_queue.pop_front();
      strb = w_strb_queue.pop_front();
      for (int i = 0; i < 64; i++) begin
        if (strb[i]) memory[longint'(address) + i] = data[8*i +: 8];
      end
      b_queue.push_back((error_address >= 0 && address[63:6] == error_address[63:6]) ? 2'b10 : 2'b00);
    end
    b_offered = wr_bvalid && wr_bready;
  end

  // Completion checker
  int completions = 0;

  always @(negedge clk) begin
    cpl_ready = !hold_completions && $urandom_range(4) != 0;
    if (cpl_valid && cpl_ready) begin
      completion_t c;
      if (expected.size() == 0) begin
        $error("completion with none expected");
        errors++;
      end else begin
        c = expected.pop_front();
        if (cpl_data[31:0] != c.flow || int'(cpl_data[47:32]) != c.length || int'(cpl_data[50:48]) != c.verdict || cpl_data[63:56] != 8'(completions) || (c.lane_zero && cpl_data[54:52] != 0)) begin
          $error("completion %0d: got flow %h length %0d verdict %0d sequence %0d, expected flow %h length %0d verdict %0d",
                 completions, cpl_data[31:0], cpl_data[47:32], cpl_data[50:48], cpl_data[63:56], c.flow, c.length, c.verdict);
          errors++;
        end
      end
      completions++;
    end
  end

  // Register access
  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    bit taken;
    @(negedge ctrl_clk);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    do begin
      taken = axil_arready;
      @(negedge ctrl_clk);
    end while (!taken);
    axil_arvalid = 1'b0;
    while (!axil_rvalid) @(negedge ctrl_clk);
    data = axil_rdata;
    @(negedge ctrl_clk);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    bit aw_taken;
    bit w_taken;
    @(negedge ctrl_clk);
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    do begin
      aw_taken = axil_awvalid && axil_awready;
      w_taken = axil_wvalid && axil_wready;
      @(negedge ctrl_clk);
      if (aw_taken) axil_awvalid = 1'b0;
      if (w_taken) axil_wvalid = 1'b0;
    end while (axil_awvalid || axil_wvalid);
    while (!axil_bvalid) @(negedge ctrl_clk);
    @(negedge ctrl_clk);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    axil_read(address, data);
    if (data !== value) begin
      $error("%s reads %h, expected %h", name, data, value);
      errors++;
    end
  endtask

  // Internal checks: no two lines in one bus slot, no overwrite in the landing buffer
  always @(negedge clk) begin
    if (dut.gen_column[1].u_drain.line_valid_in && |dut.gen_column[1].u_drain.take) begin
      $error("two lines in one slot at column 1");
      errors++;
    end
    if (dut.gen_column[2].u_drain.line_valid_in && |dut.gen_column[2].u_drain.take) begin
      $error("two lines in one slot at column 2");
      errors++;
    end
    if (dut.gen_column[3].u_drain.line_valid_in && |dut.gen_column[3].u_drain.take) begin
      $error("two lines in one slot at column 3");
      errors++;
    end
    if (dut.u_write_manager.line_valid && dut.u_write_manager.buffer_valid[dut.u_write_manager.write_pointer]) begin
      $error("line lands on a full buffer entry");
      errors++;
    end
  end

  int max_entries = 0;

  always @(negedge clk) begin
    if (int'(dut.u_receive.entries_used) > max_entries) max_entries = int'(dut.u_receive.entries_used);
  end

  // Watchdog
  initial begin
    repeat (400000) @(posedge clk);
    $display("smoke: watchdog, %0d records sent, %0d completions, rx_tready %b, dispatch state %0d, queue %0d, entries %0d",
             records_sent, completions, rx_tready, dut.u_dispatch.state, dut.u_receive.queue_count, dut.u_receive.entries_used);
    $display("smoke: head %0d allocated %b result %b counted %b lines %0d record verdict %0d, outstanding %0d, b queue %0d",
             dut.u_completion_queue.head, dut.u_completion_queue.allocated[dut.u_completion_queue.head],
             dut.u_completion_queue.result_in[dut.u_completion_queue.head], dut.u_completion_queue.head_counted,
             dut.u_completion_queue.head_lines, dut.u_completion_queue.head_record_verdict, outstanding, b_queue.size());
    $display("FAIL");
    $finish;
  end

  initial begin
    logic [31:0] data;
    int passes;
    int tag_errors;
    int unsynced;
    int write_errors;
    int bad_descriptors;

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (40) @(negedge clk);

    check_register(12'h000, 32'h544C5352, "ID");
    check_register(12'h004, 32'h00000003, "CONTROL");

    error_address = 64'h0000_0000_0009_0000;

    // Hold B responses, then completions, for longer than each depth
    fork
      begin
        repeat (1000) @(negedge clk);
        hold_responses = 1'b1;
        repeat (1500) @(negedge clk);
        hold_responses = 1'b0;
        repeat (500) @(negedge clk);
        hold_completions = 1'b1;
        repeat (2500) @(negedge clk);
        hold_completions = 1'b0;
      end
    join_none

    for (int r = 0; r < 300; r++) begin
      int kind;
      int length;
      logic [63:0] address;
      address = 64'h0000_0000_0001_0000 + 64'(r) * 64'h1000;
      kind = $urandom_range(9);
      length = $urandom_range(1, 700);
      case (kind)
        0: send_record(length, 1'b0, address, 0, 1'b1, 32'(r));
        1: send_record(length, 1'b1, address, 0, 1'b0, 32'(r));
        2: send_record(length, 1'b1, address + 8, 4, 1'b1, 32'(r));
        3: send_record($urandom_range(0, 15), 1'b1, address, 3, 1'b1, 32'(r));
        4: send_record(0, 1'b0, address, 0, 1'b1, 32'(r));
        5: send_record(length, 1'b1, address, 14, 1'b1, 32'(r));
        default: send_record(length + 16, 1'b1, address, 13, 1'b1, 32'(r));
      endcase
    end
    send_record(300, 1'b1, error_address, 0, 1'b1, 32'hE0E0E0E0);
    send_record(16, 1'b1, 64'h40, 0, 1'b1, 32'hF0F0F0F0);

    fork
      begin
        wait (completions == records_sent);
      end
      begin
        repeat (200000) @(negedge clk);
        $error("timeout with %0d of %0d completions", completions, records_sent);
        errors++;
      end
    join_any
    disable fork;
    repeat (50) @(negedge clk);

    foreach (expected_memory[a]) begin
      if (!memory.exists(a) || memory[a] != expected_memory[a]) begin
        if (errors < 20) $error("memory at %h differs", a);
        errors++;
      end
    end

    // With CONTROL.enable low the port takes no beat of a new record
    axil_write(12'h004, 32'h0000_0002);
    repeat (8) @(negedge clk);
    fork
      begin
        send_record(100, 1'b1, 64'h0000_0000_0100_0000, 0, 1'b1, 32'hD0D0D0D0);
      end
      begin
        repeat (300) @(negedge clk);
        if (dut.u_receive.queue_count != 0 || rx_tready) begin
          $error("beats taken while CONTROL.enable is 0");
          errors++;
        end
        axil_write(12'h004, 32'h0000_0003);
      end
    join
    wait (completions == records_sent);
    repeat (50) @(negedge clk);

    axil_read(12'h010, data);
    if (data != 32'(records_sent)) begin
      $error("RECORDS reads %0d, expected %0d", data, records_sent);
      errors++;
    end
    check_register(12'h028, 32'd0, "FRAMING_ERRORS");
    check_register(12'h008, 32'd0, "STATUS");
    axil_write(12'h00C, 32'd1);
    repeat (4) @(negedge clk);
    check_register(12'h010, 32'd0, "RECORDS after clear");

    $display("smoke: %0d records, %0d completions, %0d bytes checked, most writes outstanding %0d, most entries in use %0d, %0d errors",
             records_sent, completions, expected_memory.size(), max_outstanding, max_entries, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
