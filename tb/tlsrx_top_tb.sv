// Self-checking testbench of tlsrx_top
module tlsrx_top_tb;
  import tlsrx_tb_pkg::*;

  localparam int SCAN_WIDTH = tlsrx_pkg::SCAN_CHAINS;

  logic clk;
  logic ctrl_clk;
  logic rst_n;
  logic ctrl_rst_n;

  logic [255:0] rx_tdata;
  logic [31:0] rx_tkeep;
  logic rx_tlast;
  logic rx_tvalid;
  logic rx_tready;

  logic [63:0] wr_awaddr;
  logic [7:0] wr_awlen;
  logic [2:0] wr_awsize;
  logic [1:0] wr_awburst;
  logic [3:0] wr_awcache;
  logic [2:0] wr_awprot;
  logic [8:0] wr_awuser;
  logic wr_awvalid;
  logic wr_awready;
  logic [511:0] wr_wdata;
  logic [63:0] wr_wstrb;
  logic wr_wlast;
  logic wr_wvalid;
  logic wr_wready;
  logic [1:0] wr_bresp;
  logic wr_bvalid;
  logic wr_bready;

  logic [63:0] cpl_data;
  logic cpl_valid;
  logic cpl_ready;

  logic [11:0] axil_awaddr;
  logic axil_awvalid;
  logic axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_wvalid;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready;
  logic [11:0] axil_araddr;
  logic axil_arvalid;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready;

  logic scan_en;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;

  // Design and bus models

  tlsrx_top dut (
    .clk         (clk),
    .ctrl_clk    (ctrl_clk),
    .rst_n       (rst_n),
    .ctrl_rst_n  (ctrl_rst_n),
    .rx_tdata    (rx_tdata),
    .rx_tkeep    (rx_tkeep),
    .rx_tlast    (rx_tlast),
    .rx_tvalid   (rx_tvalid),
    .rx_tready   (rx_tready),
    .wr_awaddr   (wr_awaddr),
    .wr_awlen    (wr_awlen),
    .wr_awsize   (wr_awsize),
    .wr_awburst  (wr_awburst),
    .wr_awcache  (wr_awcache),
    .wr_awprot   (wr_awprot),
    .wr_awuser   (wr_awuser),
    .wr_awvalid  (wr_awvalid),
    .wr_awready  (wr_awready),
    .wr_wdata    (wr_wdata),
    .wr_wstrb    (wr_wstrb),
    .wr_wlast    (wr_wlast),
    .wr_wvalid   (wr_wvalid),
    .wr_wready   (wr_wready),
    .wr_bresp    (wr_bresp),
    .wr_bvalid   (wr_bvalid),
    .wr_bready   (wr_bready),
    .cpl_data    (cpl_data),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .axil_awaddr (axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata  (axil_wdata),
    .axil_wstrb  (axil_wstrb),
    .axil_wvalid (axil_wvalid),
    .axil_wready (axil_wready),
    .axil_bresp  (axil_bresp),
    .axil_bvalid (axil_bvalid),
    .axil_bready (axil_bready),
    .axil_araddr (axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata  (axil_rdata),
    .axil_rresp  (axil_rresp),
    .axil_rvalid (axil_rvalid),
    .axil_rready (axil_rready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  tlsrx_tb_source source (
    .clk      (clk),
    .rst_n    (rst_n),
    .rx_tdata (rx_tdata),
    .rx_tkeep (rx_tkeep),
    .rx_tlast (rx_tlast),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready)
  );

  tlsrx_tb_write_memory memory (
    .clk       (clk),
    .rst_n     (rst_n),
    .wr_awaddr (wr_awaddr),
    .wr_awlen  (wr_awlen),
    .wr_awsize (wr_awsize),
    .wr_awburst(wr_awburst),
    .wr_awcache(wr_awcache),
    .wr_awprot (wr_awprot),
    .wr_awuser (wr_awuser),
    .wr_awvalid(wr_awvalid),
    .wr_awready(wr_awready),
    .wr_wdata  (wr_wdata),
    .wr_wstrb  (wr_wstrb),
    .wr_wlast  (wr_wlast),
    .wr_wvalid (wr_wvalid),
    .wr_wready (wr_wready),
    .wr_bresp  (wr_bresp),
    .wr_bvalid (wr_bvalid),
    .wr_bready (wr_bready)
  );

  tlsrx_tb_completion_sink sink (
    .clk      (clk),
    .rst_n    (rst_n),
    .cpl_data (cpl_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready)
  );

  tlsrx_tb_axil_manager axil (
    .ctrl_clk    (ctrl_clk),
    .ctrl_rst_n  (ctrl_rst_n),
    .axil_awaddr (axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata  (axil_wdata),
    .axil_wstrb  (axil_wstrb),
    .axil_wvalid (axil_wvalid),
    .axil_wready (axil_wready),
    .axil_bresp  (axil_bresp),
    .axil_bvalid (axil_bvalid),
    .axil_bready (axil_bready),
    .axil_araddr (axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata  (axil_rdata),
    .axil_rresp  (axil_rresp),
    .axil_rvalid (axil_rvalid),
    .axil_rready (axil_rready)
  );

  // Clocks

  real period_ns;
  string test_name;
  int unsigned seed;

  initial begin
    clk = 1'b0;
    ctrl_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9433;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      cycle++;
      if (ctrl_clk) begin
        ctrl_cycle++;
      end
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // CONTROL as the engine should hold it
  logic [31:0] control;

  function automatic void set_inject(bit value, bit during_traffic);
    if (during_traffic && value != inject) begin
      foreach (arrived[i]) begin
        arrived[i].inject_either = 1;
      end
      foreach (send_queue[i]) begin
        send_queue[i].inject_either = 1;
      end
    end
    inject = value;
  endfunction

  function automatic void control_reset();
    control = 32'h3;
    set_inject(1, 1);
  endfunction

  // Reset rules at the ports

  logic [1:0] reset_history;
  logic [1:0] ctrl_reset_history;
  bit reset_seen;
  bit bready_reported;
  bit bready_rise_pending;
  bit ctrl_reset_seen;
  longint unsigned ready_deadline;

  initial begin
    reset_history = 2'b11;
    ctrl_reset_history = 2'b11;
    reset_seen = 0;
    bready_reported = 0;
    bready_rise_pending = 0;
    ctrl_reset_seen = 0;
    ready_deadline = 0;
  end

  always @(posedge clk) begin

    // The engine and its peers drop everything in flight at the first edge of a reset
    if (!rst_n && reset_history[0]) begin
      lose_records_in_flight();
      clear_model_counters();
      holdoff_run = 0;
    end

    if (reset_seen && !reset_history[0] && !reset_history[1]) begin
      if (rx_tready || wr_awvalid || wr_wvalid || wr_bready || cpl_valid) begin
        fail($sformatf("outputs not idle in reset: tready %b awvalid %b wvalid %b bready %b cpl_valid %b",
                       rx_tready, wr_awvalid, wr_wvalid, wr_bready, cpl_valid));
      end
    end
    // wr_bready may still be low at the edge after rst_n is first sampled high, never later
    if (reset_seen && reset_history == 2'b11 && wr_bready !== 1'b1 && !bready_reported) begin
      fail($sformatf("wr_bready low %0d cycles after the first edge with rst_n high",
                     cycle - reset_release_cycle));
      bready_reported = 1;
    end
    if (!rst_n) begin
      bready_reported = 0;
      bready_rise_pending = 1;
    end else if (bready_rise_pending && wr_bready === 1'b1) begin
      if (verbose) begin
        $display("wr_bready high %0d cycles after the first edge with rst_n high", cycle - reset_release_cycle);
      end
      bready_rise_pending = 0;
    end

    // First edge out of reset
    if (rst_n && !reset_history[0]) begin
      ready_deadline = cycle + 32;
      reset_release_cycle = cycle;
    end
    // The 32 cycles count only while CONTROL.enable is 1
    if (ready_deadline != 0) begin
      if (rx_tready) begin
        ready_deadline = 0;
      end else if (!control[0]) begin
        ready_deadline++;
      end else if (cycle >= ready_deadline) begin
        fail("rx_tready not high within 32 cycles of the end of reset with CONTROL.enable 1");
        ready_deadline = 0;
      end
    end

    if (!rst_n) begin
      reset_seen = 1;
    end
    reset_history = {reset_history[0], rst_n};
  end

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n && ctrl_reset_history[0]) begin
      control_reset();
    end
    if (ctrl_reset_seen && !ctrl_reset_history[0] && !ctrl_reset_history[1]) begin
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid) begin
        fail("AXI4-Lite outputs not idle in reset");
      end
    end
    if (ctrl_rst_n && !ctrl_reset_history[0]) begin
      ctrl_release_cycle = ctrl_cycle;
    end
    if (!ctrl_rst_n) begin
      ctrl_reset_seen = 1;
    end
    ctrl_reset_history = {ctrl_reset_history[0], ctrl_rst_n};
  end

  // Watchdog

  longint unsigned cycle_limit;
  longint unsigned last_progress;
  int last_completed;

  always @(posedge clk) begin
    if (records_completed != last_completed || records_in_flight == 0) begin
      last_completed = records_completed;
      last_progress = cycle;
    end
    if (cycle > last_progress + 200000) begin
      fail($sformatf("no completion for 200000 cycles with %0d records in flight", records_in_flight));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("run not finished after %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // Helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int settle = 64);
    while (send_queue.size() > 0 || records_in_flight > 0) begin
      @(posedge clk);
    end
    wait_cycles(settle);
  endtask

  function automatic AxilRequest queue_write(logic [11:0] address, logic [31:0] data,
                                             logic [3:0] strobe = 4'hF);
    AxilRequest request = new();
    request.write = 1;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    axil_write_queue.push_back(request);
    return request;
  endfunction

  function automatic AxilRequest queue_read(logic [11:0] address);
    AxilRequest request = new();
    request.address = address;
    axil_read_queue.push_back(request);
    return request;
  endfunction

  task automatic wait_request(AxilRequest request);
    while (!request.done) begin
      @(posedge ctrl_clk);
    end
    if (!request.ok) begin
      fail($sformatf("register access to %03h did not complete", request.address));
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    AxilRequest request = queue_write(address, data, strobe);
    wait_request(request);
    if (request.ok && address == REG_CONTROL) begin
      for (int i = 0; i < 4; i++) begin
        if (strobe[i]) begin
          control[8 * i +: 8] = data[8 * i +: 8];
        end
      end
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    AxilRequest request = queue_read(address);
    wait_request(request);
    data = request.data;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
    end
  endtask

  task automatic set_control(logic [31:0] value, bit during_traffic = 0);
    write_register(REG_CONTROL, value);
    set_inject(value[1], during_traffic);
  endtask

  task automatic check_counters();
    logic [11:0] addresses[7] = '{REG_RECORDS, REG_TAG_ERRORS, REG_UNSYNCED, REG_WRITE_ERRORS,
                                  REG_BAD_DESCRIPTORS, REG_STREAMED, REG_FRAMING_ERRORS};
    longint unsigned expected[7] = '{model_records, model_tag_errors, model_unsynced,
                                     model_write_errors, model_bad_descriptors, model_streamed,
                                     model_framing_errors};
    string names[7] = '{"RECORDS", "TAG_ERRORS", "UNSYNCED", "WRITE_ERRORS", "BAD_DESCRIPTORS",
                        "STREAMED", "FRAMING_ERRORS"};
    logic [31:0] value;
    if (counters_unknown) begin
      return;
    end
    for (int i = 0; i < 7; i++) begin
      read_register(addresses[i], value);
      if (value !== 32'(expected[i])) begin
        fail($sformatf("%s reads %0d, expected %0d", names[i], value, expected[i]));
      end
    end
    read_register(REG_HOLDOFF_CYCLES, value);
    if (value > 32'(model_holdoff) || value + 32'(holdoff_uncertain) < 32'(model_holdoff)) begin
      fail($sformatf("HOLDOFF_CYCLES reads %0d, expected %0d (%0d uncertain after reset)", value,
                     model_holdoff, holdoff_uncertain));
    end
  endtask

  task automatic check_idle_status();
    expect_register(REG_STATUS, 32'h0, "STATUS when idle");
  endtask

  function automatic TlsRecord random_record(int min_length, int max_length, int bad_percent = 0);
    damage_t damage = DAMAGE_NONE;
    if (chance(bad_percent)) begin
      damage = damage_t'(random_range(1, 3));
    end
    return make_record(random_range(min_length, max_length), chance(50), -1, 1, damage);
  endfunction

  function automatic void send_staged(TlsRecord record);
    record.expect_streamed = 0;
    send(record);
  endfunction

  // Reset drivers

  // The resets are driven from clocked blocks, so the engine sees them exactly as the bus models do
  int reset_length_request;
  int reset_phase_request;
  int reset_cycles_left;
  int ctrl_reset_cycles_left;
  longint unsigned ctrl_release_cycle;

  always @(posedge clk) begin
    if (reset_length_request > 0 && int'(ctrl_clk) == reset_phase_request) begin
      reset_cycles_left = reset_length_request;
      reset_length_request = 0;
    end
    if (reset_cycles_left > 0) begin
      rst_n <= 1'b0;
      reset_cycles_left--;
    end else begin
      rst_n <= 1'b1;
    end
  end

  always @(posedge ctrl_clk) begin
    if (ctrl_reset_cycles_left > 0) begin
      ctrl_rst_n <= 1'b0;
      ctrl_reset_cycles_left--;
    end else begin
      ctrl_rst_n <= 1'b1;
    end
  end

  // Phase 0 puts the first edge with rst_n low on a ctrl_clk edge, phase 1 between them. A short
  // record queued during the reset is offered in the first cycle after it.
  task automatic pulse_reset(int length, int phase);
    TlsRecord probe = make_record(16 + 100, 0);
    probe.expect_streamed = 0;
    reset_phase_request = phase;
    reset_length_request = length;
    while (reset_length_request > 0) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    send(probe, 1);
    while (reset_cycles_left > 0) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    if (verbose) begin
      $display("record offered after rst_n taken %0d cycles after the first edge with rst_n high",
               probe.first_beat_cycle - reset_release_cycle);
    end
    if (!probe.arrived || probe.first_beat_cycle > reset_release_cycle + 32) begin
      fail("a record offered in the first cycle after rst_n was not taken within 32 cycles");
    end
  endtask

  task automatic pulse_ctrl_reset(int length);
    ctrl_reset_cycles_left = length;
    while (ctrl_reset_cycles_left > 0) begin
      @(posedge ctrl_clk);
    end
    repeat (2) @(posedge ctrl_clk);
  endtask

  task automatic start_up();
    scan_en = 1'b0;
    scan_in = '0;
    control = 32'h3;
    repeat (60) @(posedge clk);
  endtask

  task automatic finish_run();
    if (error_count == 0 && records_in_flight == 0) begin
      $display("BENCH PASS");
    end else begin
      if (records_in_flight != 0) begin
        $display("BENCH FAIL: %0d records still in flight", records_in_flight);
      end
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish(0);
  endtask

  // Run basic, mixed key sizes, lengths and AAD with every tag good

  task automatic run_basic();
    TlsRecord record;
    source_gap_percent = 10;
    aw_ready_percent = 70;
    w_ready_percent = 75;
    b_delay_max = 24;
    cpl_ready_percent = 70;
    axil_delay_max = 2;

    // An idle engine gives the first record to lane 0
    record = make_record(16 + 200, 1, 13);
    record.expect_lane = 0;
    send_staged(record);
    wait_idle();

    for (int i = 0; i < 90; i++) begin
      int length = chance(75) ? random_range(16, 600) : random_range(600, 4096);
      send_staged(make_record(length, chance(50)));
    end
    wait_idle();
    check_idle_status();
  endtask

  // Run tag_errors, good and damaged records mixed

  task automatic run_tag_errors();
    source_gap_percent = 5;
    aw_ready_percent = 80;
    w_ready_percent = 80;
    b_delay_max = 16;
    cpl_ready_percent = 80;
    for (int i = 0; i < 100; i++) begin
      int length = chance(10) ? 16 : random_range(17, 2000);
      send_staged(random_record(length, length, 40));
    end
    wait_idle();
    check_counters();
    check_idle_status();
  endtask

  // Run stream, records that exceed free staging among staged ones

  task automatic run_stream();
    int filler_lines[6] = '{200, 180, 170, 160, 130, 150};
    TlsRecord record;
    aw_ready_percent = 90;
    w_ready_percent = 90;
    b_delay_max = 8;
    cpl_ready_percent = 90;
    for (int i = 0; i < 8; i++) begin
      send_staged(random_record(100, 1000));
    end
    wait_idle();

    // Over 512 lines, so they stream wherever they go
    record = make_record(33000, 0);
    record.expect_streamed = 1;
    record.expect_lane = 0;
    send(record);
    record = make_record(33000, 0, -1, 1, DAMAGE_CIPHERTEXT);
    record.expect_streamed = 1;
    record.expect_lane = 1;
    send(record);

    // Lanes 2 to 7 get records of different sizes, then a record of 390 lines fits none and
    // streams in lane 6, which has the most free lines
    foreach (filler_lines[lane]) begin
      record = make_record(filler_lines[lane] * 64 + 16, 0);
      record.expect_lane = lane + 2;
      send_staged(record);
    end
    record = make_record(390 * 64 + 16, 0);
    record.expect_streamed = 1;
    record.expect_lane = 6;
    send(record);

    for (int i = 0; i < 6; i++) begin
      send(random_record(100, 2000, 30));
    end
    wait_idle();
    check_idle_status();
  endtask

  // Run unsynced, undecrypted records with their tag bytes

  localparam int LINE_PAUSE = 60;

  // Each whole line is written before the pause after it ends
  function automatic void check_line_timing(TlsRecord record);
    if (verbose) begin
      $display("record %0d lines end at %p, written at %p", record.id, record.line_end_cycles,
               record.write_cycles);
    end
    for (int i = 0; i < record.write_count() - 1 && i < record.line_end_cycles.size(); i++) begin
      longint unsigned deadline = record.line_end_cycles[i] + 64'(record.line_pause);
      if (i >= record.write_cycles.size() || record.write_cycles[i] > deadline) begin
        fail($sformatf("record %0d line %0d landed at cycle %0d and was not written within %0d cycles",
                       record.id, i, record.line_end_cycles[i], record.line_pause));
      end
    end
  endfunction

  task automatic run_unsynced();
    TlsRecord paced[$];
    int lengths[] = '{0, 1, 2, 15, 16, 17, 31, 32, 33, 48, 63, 64, 65, 100, 1024, 1040, 4000};
    TlsRecord record;
    source_gap_percent = 5;
    aw_ready_percent = 80;
    w_ready_percent = 80;
    b_delay_max = 12;
    cpl_ready_percent = 80;
    foreach (lengths[i]) begin
      record = make_record(lengths[i], chance(50), -1, 0);
      if (lengths[i] > 0) begin
        record.expect_streamed = 1;
      end
      send(record);
      send_staged(random_record(16, 700, 20));
    end
    for (int i = 0; i < 20; i++) begin
      record = make_record(random_range(1, 3000), chance(50), -1, 0);
      record.expect_streamed = 1;
      send(record);
    end
    wait_idle();

    // Slow ingress, so that lines are offered as they land and not before
    source_gap_percent = 85;
    for (int i = 0; i < 12; i++) begin
      record = make_record(random_range(1, 700), 0, -1, 0);
      record.expect_streamed = 1;
      send(record);
    end
    wait_idle();

    // Paced unsynced records in every lane. A long AES-256 record keeps queued work in each lane
    // below, so the next unsynced record goes one lane further up.
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_delay_max = 4;
    cpl_ready_percent = 100;
    source_gap_percent = 20;
    for (int lane = 0; lane < 8; lane++) begin
      record = make_record(3 * 64 + random_range(1, 63), 0, -1, 0);
      record.expect_lane = lane;
      record.expect_streamed = 1;
      record.line_pause = LINE_PAUSE;
      send(record);
      paced.push_back(record);
      if (lane < 7) begin
        record = make_record(80 * 64 + 16, 1);
        record.expect_lane = lane;
        send_staged(record);
      end
    end
    wait_idle();
    foreach (paced[i]) begin
      check_line_timing(paced[i]);
    end
    aw_ready_percent = 80;
    w_ready_percent = 80;
    b_delay_max = 12;
    cpl_ready_percent = 80;

    // Completions held while unsynced records fill every lane
    source_gap_percent = 0;
    cpl_stall_until = cycle + 1500;
    for (int i = 0; i < 48; i++) begin
      record = make_record(16 * random_range(1, 40) + random_range(0, 15), 0, -1, 0);
      record.expect_streamed = 1;
      send(record);
    end
    wait_idle();
    check_counters();

    // One-beat records back to back, which take RECORDS, UNSYNCED and STREAMED past 2048
    for (int i = int'(model_streamed); i < 2100; i++) begin
      record = make_record(random_range(1, 32), 0, -1, 0);
      record.expect_streamed = 1;
      send(record);
    end
    wait_idle();
    check_counters();
  endtask

  // Run write_errors, error responses on the first, a middle and the last line

  task automatic run_write_errors();
    TlsRecord record;
    int targets[3];
    b_delay_max = 8;
    aw_ready_percent = 80;
    w_ready_percent = 80;

    // Staged records of ten lines
    targets = '{0, 4, 9};
    foreach (targets[i]) begin
      record = make_record(16 + 600, chance(50));
      record.error_lines.push_back(targets[i]);
      send_staged(record);
      send_staged(random_record(16, 800));
    end
    record = make_record(16 + 600, 1);
    record.error_lines = '{0, 9};
    send_staged(record);
    record = make_record(1000, 0, -1, 0);
    record.expect_streamed = 1;
    record.error_lines.push_back(15);
    send(record);
    wait_idle();

    // Streamed records of 516 lines in every lane. None fits, and the lane before is full when
    // the next one is chosen, so they go to lanes 0 to 7 in turn. Lanes 0 and 1 use AES-256
    // because they start first.
    for (int lane = 0; lane < 8; lane++) begin
      int error_line[8] = '{0, 258, 515, -1, 77, 300, -1, 1};
      record = make_record(33000, lane < 2, -1, 1, lane == 1 ? DAMAGE_TAG : DAMAGE_NONE);
      record.expect_streamed = 1;
      record.expect_lane = lane;
      if (error_line[lane] >= 0) begin
        record.error_lines.push_back(error_line[lane]);
      end
      send(record);
    end
    send_staged(random_record(16, 800));
    wait_idle();

    // Errors on the first lines of long unsynced and staged records, answered at once, so that
    // they come back before the lane's result
    b_delay_max = 0;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    for (int i = 0; i < 6; i++) begin
      record = make_record(random_range(1000, 3000), chance(50), -1, i % 2);
      record.expect_streamed = i % 2 == 0;
      record.error_lines.push_back(random_range(0, 2));
      send(record);
    end
    wait_idle();

    // An error on one write of 70 records in a row, so that every completion entry gets one
    aw_ready_percent = 90;
    w_ready_percent = 90;
    b_delay_max = 30;
    cpl_ready_percent = 70;
    for (int i = 0; i < 70; i++) begin
      if (chance(50)) begin
        record = make_record(random_range(1, 190), 0, -1, 0);
        record.expect_streamed = 1;
      end else begin
        record = make_record(16 + random_range(1, 190), chance(50));
        record.expect_streamed = 0;
      end
      record.error_lines.push_back(random_range(0, record.write_count() - 1));
      send(record);
    end
    wait_idle();

    // Errors on random lines of busy traffic, with responses and completions late
    aw_ready_percent = 60;
    w_ready_percent = 60;
    b_delay_max = 40;
    cpl_ready_percent = 50;
    for (int i = 0; i < 60; i++) begin
      record = random_record(16, 1500, 20);
      if (chance(50)) begin
        record = make_record(random_range(1, 1500), chance(50), -1, 0);
        record.expect_streamed = 1;
      end else begin
        record.expect_streamed = 0;
      end
      if (record.write_count() > 0 && chance(30)) begin
        record.error_lines.push_back(random_range(0, record.write_count() - 1));
      end
      send(record);
    end
    wait_idle();
    check_counters();
  endtask

  // Run backpressure, completions and write responses held far past their depths

  task automatic run_backpressure();
    logic [31:0] value;
    longint unsigned deadline;
    b_delay_max = 4;

    // Completions held, so 64 records wait and the stream is held off
    cpl_stall_until = 64'hFFFF_FFFF_FFFF_FFFF;
    for (int i = 0; i < 100; i++) begin
      send_staged(random_record(32, 300, 10));
    end
    deadline = cycle + 20000;
    while (arrived.size() < CPL_ENTRIES && cycle < deadline) begin
      @(posedge clk);
    end
    wait_cycles(3000);
    if (arrived.size() != CPL_ENTRIES) begin
      fail($sformatf("%0d records taken with completions held, expected %0d", arrived.size(),
                     CPL_ENTRIES));
    end
    expect_register(REG_STATUS, 32'(CPL_ENTRIES) << 8, "STATUS with the completion queue full");
    cpl_stall_until = cycle;
    wait_idle();

    // Write responses held, with at most 32 writes outstanding
    b_stall_until = cycle + 6000;
    for (int i = 0; i < 30; i++) begin
      send_staged(random_record(16 + 512, 16 + 1024, 10));
    end
    wait_cycles(4000);
    if (memory.address_count - memory.response_count != MAX_OUTSTANDING_WRITES) begin
      fail($sformatf("%0d writes outstanding with responses held, expected the tracker full at %0d",
                     memory.address_count - memory.response_count, MAX_OUTSTANDING_WRITES));
    end
    wait_idle();

    // Both at once, in long random stalls
    for (int i = 0; i < 60; i++) begin
      send_staged(random_record(16, 1500, 10));
    end
    for (int i = 0; i < 6; i++) begin
      cpl_stall_until = cycle + 64'(random_range(500, 3000));
      b_stall_until = cycle + 64'(random_range(500, 3000));
      wait_cycles(3000);
    end
    wait_idle();
    check_counters();
  endtask

  // Run resets, each alone and both together, at minimum length and both clk phases

  task automatic send_traffic(int count, int max_length = 1500);
    for (int i = 0; i < count; i++) begin
      send_staged(random_record(16, max_length, 15));
    end
  endtask

  // The access is queued during the reset, so it is offered in the first cycle after it
  task automatic ctrl_reset_then_access(AxilRequest request, int length);
    ctrl_reset_cycles_left = length;
    @(posedge ctrl_clk);
    @(posedge ctrl_clk);
    if (request.write) begin
      axil_write_queue.push_back(request);
    end else begin
      axil_read_queue.push_back(request);
    end
    while (ctrl_reset_cycles_left > 0) begin
      @(posedge ctrl_clk);
    end
    wait_request(request);
    if (request.accepted != ctrl_release_cycle + 1) begin
      fail($sformatf("access to %03h offered in the first cycle after ctrl_rst_n accepted %0d cycles later",
                     request.address, request.accepted - ctrl_release_cycle));
    end
  endtask

  task automatic run_resets();
    logic [31:0] value;
    AxilRequest request;
    AxilRequest other;
    longint unsigned released;
    longint unsigned enabled;
    aw_ready_percent = 85;
    w_ready_percent = 85;
    b_delay_max = 6;
    cpl_ready_percent = 85;

    // rst_n alone in mid-traffic, where CONTROL keeps its value and counters read 0
    set_control(32'h1);
    for (int phase = 0; phase < 2; phase++) begin
      for (int extra = 0; extra < 2; extra++) begin
        send_traffic(24);
        wait_cycles(random_range(200, 1500));
        fork
          pulse_reset(16 + extra, phase);
          begin
            wait_cycles(7);
            request = queue_read(REG_RECORDS);
            wait_request(request);
            if (request.data !== 32'd0) begin
              fail($sformatf("RECORDS reads %0d with the clk domain in reset", request.data));
            end
          end
        join
        wait_idle();
        expect_register(REG_CONTROL, 32'h1, "CONTROL after rst_n alone");
        check_counters();
      end
    end

    // rst_n alone with CONTROL.enable 0, with a record offered from the first cycle after it
    for (int phase = 0; phase < 2; phase++) begin
      TlsRecord probe;
      bit reported;
      probe = make_record(16 + 100, 0);
      probe.expect_streamed = 0;
      reported = 0;
      set_control(32'h2);
      wait_idle();
      released = reset_release_cycle;
      reset_phase_request = phase;
      reset_length_request = 16;
      while (reset_length_request > 0) begin
        @(posedge clk);
      end
      repeat (2) @(posedge clk);
      send(probe, 1);
      while (reset_release_cycle == released) begin
        @(posedge clk);
      end
      repeat (400) begin
        @(posedge clk);
        if (!reported && (!rx_tvalid || rx_tready)) begin
          fail($sformatf("rx_tvalid %b rx_tready %b with CONTROL.enable 0, %0d cycles after rst_n alone rose",
                         rx_tvalid, rx_tready, cycle - reset_release_cycle));
          reported = 1;
        end
      end
      if (probe.arrived || arrival_count != 0) begin
        fail($sformatf("record taken with CONTROL.enable 0, first beat %0d cycles after rst_n alone rose",
                       probe.first_beat_cycle - reset_release_cycle));
      end
      expect_register(REG_CONTROL, 32'h2, "CONTROL after rst_n alone with enable 0");
      enabled = cycle;
      set_control(32'h3);
      wait_idle();
      if (verbose) begin
        $display("held record taken %0d cycles after the write of CONTROL.enable 1, %0d hold-off cycles",
                 longint'(probe.first_beat_cycle - enabled), model_holdoff);
      end
      check_counters();
    end

    // rst_n while register accesses cross between the clocks
    for (int phase = 0; phase < 2; phase++) begin
      send_traffic(20);
      wait_cycles(random_range(100, 600));
      fork
        pulse_reset(16, phase);
        begin
          request = queue_write(REG_CONTROL, 32'h3, 4'h3);
          other = queue_read(REG_HOLDOFF_CYCLES);
          wait_request(request);
          wait_request(other);
        end
      join
      wait_idle();
      expect_register(REG_CONTROL, 32'h3, "CONTROL after rst_n during a write");
      check_counters();
    end

    // ctrl_rst_n alone in mid-traffic and during a write, which returns CONTROL to 3
    for (int round = 0; round < 3; round++) begin
      set_control(32'h1);
      send_traffic(24);
      wait_cycles(random_range(200, 1200));
      request = queue_write(REG_CONTROL, 32'h1);
      set_inject(1, 1);
      other = new();
      other.address = round == 1 ? REG_RECORDS : REG_CONTROL;
      ctrl_reset_then_access(other, 4);
      if (round != 1 && other.data !== 32'h3) begin
        fail($sformatf("CONTROL reads %08h after ctrl_rst_n, expected 3", other.data));
      end
      control = 32'h3;
      wait_idle();
      check_counters();
    end

    // A write in the first cycle after ctrl_rst_n
    request = new();
    request.write = 1;
    request.address = REG_CONTROL;
    request.data = 32'h3;
    request.strobe = 4'hF;
    ctrl_reset_then_access(request, 4);

    // ctrl_rst_n during a counter clear leaves the clear open, so we clear again
    send_traffic(20);
    request = queue_write(REG_COUNTER_CLEAR, 32'h1);
    pulse_ctrl_reset(4);
    wait_idle();
    write_register(REG_COUNTER_CLEAR, 32'h1);
    clear_model_counters();
    check_counters();

    // Both resets together, released together and apart, at both phases
    for (int round = 0; round < 4; round++) begin
      send_traffic(24);
      wait_cycles(random_range(200, 1500));
      @(posedge ctrl_clk);
      fork
        pulse_reset(16 + round, 0);
        pulse_ctrl_reset(4 + 2 * round);
      join
      wait_idle();
      expect_register(REG_CONTROL, 32'h3, "CONTROL after both resets");
      check_counters();
    end

    // Resets from a random state with long records, stalls and a full queue
    for (int round = 0; round < 2; round++) begin
      cpl_stall_until = cycle + 64'(random_range(0, 3000));
      b_stall_until = cycle + 64'(random_range(0, 3000));
      send_traffic(40, 6000);
      wait_cycles(random_range(500, 4000));
      pulse_reset(16, round);
      cpl_stall_until = 0;
      b_stall_until = 0;
      wait_idle();
      check_counters();
    end
    send_traffic(20);
    wait_idle();
  endtask

  // Run registers

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] old_value;
    AxilRequest request;
    AxilRequest other;
    int started;
    TlsRecord record;
    logic [11:0] unmapped[] = '{12'h030, 12'h034, 12'h100, 12'h7FC, 12'hFFC};

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'h3, "CONTROL");
    check_idle_status();
    expect_register(REG_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
    check_counters();
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'h0, "unmapped register");
    end

    // Read-only and unmapped registers ignore writes
    write_register(REG_ID, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_RECORDS, 32'h1234);
    write_register(REG_HOLDOFF_CYCLES, 32'h55);
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFC);
      expect_register(unmapped[i], 32'h0, "unmapped register after a write");
    end
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_CONTROL, 32'h3, "CONTROL after writes elsewhere");
    check_idle_status();
    check_counters();

    // Byte strobes on CONTROL
    write_register(REG_CONTROL, 32'h0, 4'h0);
    expect_register(REG_CONTROL, 32'h3, "CONTROL after a write with no strobe");
    write_register(REG_CONTROL, 32'h0, 4'hE);
    expect_register(REG_CONTROL, 32'h3, "CONTROL after a write to its upper bytes");
    write_register(REG_CONTROL, 32'h1, 4'h1);
    expect_register(REG_CONTROL, 32'h1, "CONTROL after a write of inject 0");
    write_register(REG_CONTROL, 32'h3, 4'h1);
    expect_register(REG_CONTROL, 32'h3, "CONTROL");

    // Staged records written with no-allocate while injection is off
    set_control(32'h1);
    for (int i = 0; i < 8; i++) begin
      send_staged(random_record(16, 1200, 25));
    end
    wait_idle();
    set_control(32'h3);
    for (int i = 0; i < 4; i++) begin
      send_staged(random_record(16, 1200));
    end
    wait_idle();

    // Counters against the model with every verdict and framing errors
    axil_delay_max = 3;
    for (int i = 0; i < 30; i++) begin
      case (random_range(0, 5))
        0: record = make_record(random_range(1, 900), chance(50), -1, 0);
        1: record = make_record(random_range(16, 900), 0, 14 + random_range(0, 1));
        2: begin
          record = make_record(random_range(100, 900), 0);
          record.address[5:0] = 6'(random_range(1, 63));
        end
        3: begin
          record = make_record(random_range(100, 900), chance(50));
          record.error_lines.push_back(0);
        end
        4: begin
          record = make_record(random_range(100, 900), chance(50));
          record.framing = framing_fault_t'(random_range(1, 4));
          record.framing_beat = random_range(1, record.beat_count() - 2);
        end
        default: record = random_record(16, 900, 50);
      endcase
      if (record.dispatched()) begin
        record.expect_streamed = record.sync ? 0 : 1;
      end
      send(record);
    end
    wait_idle();
    check_counters();
    axil_delay_max = 0;

    // With enable at 0 the record being taken finishes, then the stream is held off
    for (int i = 0; i < 30; i++) begin
      send_staged(random_record(16, 2000));
    end
    wait_cycles(random_range(50, 400));
    write_register(REG_CONTROL, 32'h2);
    wait_cycles(16);
    started = arrival_count;
    wait_cycles(3000);
    if (arrival_count != started) begin
      fail($sformatf("%0d records started with CONTROL.enable 0", arrival_count - started));
    end
    if (source.current != null && source.current.arrived) begin
      fail("the record being taken did not finish after CONTROL.enable went to 0");
    end
    if (!rx_tvalid || rx_tready) begin
      fail("receive stream not held off with CONTROL.enable 0");
    end
    while (arrived.size() > 0) begin
      @(posedge clk);
    end

    // Hold-off counts every clk cycle, two for each ctrl_clk cycle
    request = queue_read(REG_HOLDOFF_CYCLES);
    wait_request(request);
    other = queue_read(REG_HOLDOFF_CYCLES);
    wait_request(other);
    if (other.data - request.data != 32'(2 * (other.accepted - request.accepted))) begin
      fail($sformatf("HOLDOFF_CYCLES went from %0d to %0d in %0d ctrl_clk cycles", request.data,
                     other.data, other.accepted - request.accepted));
    end
    old_value = other.data;

    // A clear acts at once, and a read in the same cycle gets the old value
    request = queue_write(REG_COUNTER_CLEAR, 32'h1);
    other = queue_read(REG_HOLDOFF_CYCLES);
    wait_request(request);
    wait_request(other);
    if (other.accepted <= request.accepted && other.data < old_value) begin
      fail($sformatf("HOLDOFF_CYCLES read with the clear in one cycle gave %0d, not the old value",
                     other.data));
    end
    other = queue_read(REG_HOLDOFF_CYCLES);
    wait_request(other);
    if (other.data > 32'(2 * (other.accepted - request.accepted)) + 2
        || other.data + 6 < 32'(2 * (other.accepted - request.accepted))) begin
      fail($sformatf("HOLDOFF_CYCLES reads %0d %0d ctrl_clk cycles after a clear", other.data,
                     other.accepted - request.accepted));
    end
    expect_register(REG_RECORDS, 32'h0, "RECORDS after a clear");
    counters_unknown = 1;
    write_register(REG_CONTROL, 32'h3);
    wait_idle();
    write_register(REG_COUNTER_CLEAR, 32'h1);
    clear_model_counters();
    check_counters();

    // CONTROL read and written in the same cycle
    for (int i = 0; i < 6; i++) begin
      logic [31:0] new_value = i % 2 == 0 ? 32'h1 : 32'h3;
      old_value = control;
      axil_delay_max = i < 2 ? 0 : 2;
      request = queue_write(REG_CONTROL, new_value);
      other = queue_read(REG_CONTROL);
      wait_request(request);
      wait_request(other);
      control = new_value;
      if (other.data !== (other.accepted <= request.accepted ? old_value : new_value)) begin
        fail($sformatf("CONTROL read %0s the write gave %08h", other.accepted <= request.accepted
                       ? "with" : "after", other.data));
      end
    end
    set_control(32'h3);
    axil_delay_max = 0;

    // STATUS while lane 0 holds a record, then while its completion waits
    cpl_stall_until = 64'hFFFF_FFFF_FFFF_FFFF;
    record = make_record(16 + 4096, 1);
    record.expect_lane = 0;
    send_staged(record);
    wait_cycles(1000);
    expect_register(REG_STATUS, 32'h0000_0101, "STATUS with lane 0 decrypting");
    while (record.responses_seen < record.write_count()) begin
      @(posedge clk);
    end
    wait_cycles(200);
    expect_register(REG_STATUS, 32'h0000_0100, "STATUS with a completion waiting");
    cpl_stall_until = cycle;
    wait_idle();
    check_idle_status();
    check_counters();
  endtask

  // Run max_records, back-to-back maximum records of TLS 1.2 and TLS 1.3

  task automatic run_max_records();
    for (int version = 0; version < 2; version++) begin
      for (int i = 0; i < 9; i++) begin
        send_staged(make_record(16384 + version + 16, i == 4));
      end
    end
    wait_idle();
    check_counters();
  endtask

  // Run mixed_holdoff, 16 KB records among 256-byte records

  task automatic run_mixed_holdoff();
    for (int group = 0; group < 2; group++) begin
      send_staged(make_record(16384 + 16, 0));
      for (int i = 0; i < 100; i++) begin
        send_staged(make_record(256 + 16, chance(50)));
      end
    end
    wait_idle();
    check_counters();
    $display("FIGURE holdoff_cycles %0d", model_holdoff);
    $display("FIGURE holdoff_max_cycles %0d", holdoff_max);
  endtask

  // Run corner_cases

  task automatic run_corner_cases();
    TlsRecord record;
    TlsRecord first;
    TlsRecord second;
    TlsRecord long_record;
    int word_counts[8] = '{1, 2, 3, 4, 7, 8, 16, 17};
    int rest[2][8];
    int span;

    // A lone record of n words keeps its lane's two AES slots for 2 Nr ceil((n + 2) / 2) cycles.
    // We time each from its first beat to its last write, so that AES-256 and AES-128 differ by
    // exactly the AES time and the rest (ingress, tag check, drain) stays the same.
    for (int i = 0; i < 8; i++) begin
      for (int aes256 = 0; aes256 < 2; aes256++) begin
        int words = word_counts[i];
        int rounds = aes256 ? 14 : 10;
        record = make_record(16 * words + 16, aes256);
        record.expect_lane = 0;
        send_staged(record);
        wait_idle(32);
        span = int'(record.last_write_cycle - record.first_beat_cycle);
        rest[aes256][i] = span - 2 * rounds * ((words + 3) / 2);
        $display("record of %0d words, AES-%0d: %0d cycles from first beat to last write", words,
                 aes256 ? 256 : 128, span);
      end
      if (rest[1][i] != rest[0][i] || rest[0][i] < 0 || rest[0][i] > 80 + 12 * ((word_counts[i] + 3) / 4)) begin
        fail($sformatf("a record of %0d words takes %0d cycles (AES-128) and %0d (AES-256) beyond its AES time",
                       word_counts[i], rest[0][i], rest[1][i]));
      end
    end

    // Records of 5 and 7 words back to back in one lane share its slots for 16 rounds of AES-128
    for (int lane = 0; lane < 7; lane++) begin
      record = make_record(16 * 120 + 16, 1);
      record.expect_lane = lane;
      send_staged(record);
    end
    first = make_record(16 * 5 + 16, 0);
    first.expect_lane = 7;
    send_staged(first);
    second = make_record(16 * 7 + 16, 0);
    second.expect_lane = 7;
    send_staged(second);
    wait_idle(32);
    span = int'(second.last_write_cycle - first.first_beat_cycle) - 16 * 10;
    $display("records of 5 and 7 words in one lane: %0d cycles beyond 16 rounds of AES-128, a lone one %0d",
             span, rest[0][4]);
    if (span > rest[0][4] + 6) begin
      fail($sformatf("the second record took %0d cycles beyond the AES time, a lone one %0d", span,
                     rest[0][4]));
    end

    // Payloads of 0 to 16 bytes, synced and unsynced, and a tag over the AAD alone
    for (int length = 0; length <= 16; length++) begin
      record = make_record(length, chance(50), -1, 1);
      send_staged(record);
      record = make_record(length, chance(50), -1, 0);
      record.expect_streamed = length > 0;
      send(record);
    end
    send_staged(make_record(16, 1, 13, 1, DAMAGE_TAG));
    send_staged(make_record(16, 0, 7, 1, DAMAGE_AAD));
    send_staged(make_record(16, 0, 0));
    wait_idle();

    // Bad descriptors between good records
    for (int i = 0; i < 6; i++) begin
      record = make_record(random_range(16, 500), chance(50), i < 3 ? 14 + i % 2 : -1);
      if (i >= 3) begin
        int offsets[3] = '{1, 8, 32};
        record.address[5:0] = 6'(offsets[i - 3]);
      end
      send(record);
      send_staged(random_record(16, 500));
    end
    wait_idle();

    // Dispatcher completions one at a time, so that every completion entry waits empty at the
    // head right after one
    for (int i = 0; i < 66; i++) begin
      case (i % 3)
        0: record = make_record(random_range(16, 200), 0, 14);
        1: record = make_record(random_range(0, 15), chance(50));
        default: record = make_record(0, 0, -1, 0);
      endcase
      send(record);
      wait_idle(4);
    end

    // Ring order, with long record A in lane 0, short unsynced B behind it and C needing B's line
    long_record = make_record(100 * 64 + 16, 0);
    long_record.expect_lane = 0;
    send_staged(long_record);
    for (int i = 0; i < 14; i++) begin
      record = make_record(40 * 64 + 16, 1);
      record.expect_lane = i < 7 ? i + 1 : -1;
      send_staged(record);
    end
    record = make_record(40, 0, -1, 0);
    record.expect_lane = 0;
    record.expect_streamed = 1;
    send(record);
    record = make_record(412 * 64, 0, -1, 0);
    record.expect_streamed = 1;
    send(record);
    wait_idle();

    // With every record slot taken, the next records wait for one and are staged
    for (int i = 0; i < 16; i++) begin
      record = make_record(60 * 64 + 16, 1);
      record.expect_lane = i % 8;
      send_staged(record);
    end
    for (int i = 0; i < 4; i++) begin
      send_staged(make_record(16 + 64, 0));
    end
    wait_idle();

    // Framing errors are counted, and the length still frames the record
    for (int fault = 1; fault <= 4; fault++) begin
      record = make_record(random_range(100, 600), chance(50));
      record.framing = framing_fault_t'(fault);
      record.framing_beat = random_range(1, record.beat_count() - 2);
      send_staged(record);
      send_staged(random_record(16, 300));
    end
    wait_idle();

    // Every AAD length, with nonzero bytes past it
    for (int aad_length = 0; aad_length <= 13; aad_length++) begin
      send_staged(make_record(16 + random_range(1, 100), chance(50), aad_length));
    end
    wait_idle();
    check_counters();
  endtask

  // Run workload, eight lanes busy with 16 KB AES-128 records

  task automatic run_workload();
    TlsRecord records[$];
    TlsRecord record;
    real gbps;
    for (int i = 0; i < 40; i++) begin
      record = make_record(16384 + 16, 0);
      records.push_back(record);
      send_staged(record);
    end
    wait_idle();

    // Each lane's period from the last write of its first record on, summed over the lanes
    gbps = 0.0;
    for (int lane = 0; lane < 8; lane++) begin
      TlsRecord lane_records[$];
      foreach (records[i]) begin
        if (records[i].completion[54:52] == 3'(lane)) begin
          lane_records.push_back(records[i]);
        end
      end
      if (lane_records.size() < 3) begin
        fail($sformatf("lane %0d handled %0d records of the workload", lane, lane_records.size()));
      end else begin
        real period = real'(lane_records[lane_records.size() - 1].last_write_cycle
                            - lane_records[0].last_write_cycle) / real'(lane_records.size() - 1);
        $display("lane %0d: %0d records, %0.1f cycles each", lane, lane_records.size(), period);
        gbps += 16384.0 * 8.0 / (period * period_ns);
      end
    end
    $display("FIGURE aes128_gbps %0.2f", gbps);
    check_counters();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    initialize(64'(seed) ^ 64'(test_name.len()) << 32);
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    reset_length_request = 0;
    reset_phase_request = 0;
    reset_cycles_left = 20;
    ctrl_reset_cycles_left = 10;
    ctrl_release_cycle = 0;
    cycle_limit = 400000;
    last_progress = 0;
    last_completed = 0;
    reset_release_cycle = 0;
    holdoff_uncertain = 0;
    verbose = $test$plusargs("verbose");
    $display("run %s, seed %0d", test_name, seed);
    start_up();
    case (test_name)
      "basic": run_basic();
      "tag_errors": run_tag_errors();
      "stream": run_stream();
      "unsynced": run_unsynced();
      "write_errors": run_write_errors();
      "backpressure": run_backpressure();
      "resets": run_resets();
      "registers": run_registers();
      "max_records": run_max_records();
      "mixed_holdoff": run_mixed_holdoff();
      "corner_cases": run_corner_cases();
      "workload": run_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    check_counters();
    finish_run();
  end

endmodule
