// AXI4 write subordinate and host memory checker, a peer on rst_n
module tlsrx_tb_write_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  wr_awaddr,
  input  logic [7:0]   wr_awlen,
  input  logic [2:0]   wr_awsize,
  input  logic [1:0]   wr_awburst,
  input  logic [3:0]   wr_awcache,
  input  logic [2:0]   wr_awprot,
  input  logic [8:0]   wr_awuser,
  input  logic         wr_awvalid,
  output logic         wr_awready,
  input  logic [511:0] wr_wdata,
  input  logic [63:0]  wr_wstrb,
  input  logic         wr_wlast,
  input  logic         wr_wvalid,
  output logic         wr_wready,
  output logic [1:0]   wr_bresp,
  output logic         wr_bvalid,
  input  logic         wr_bready
);
  import tlsrx_tb_pkg::*;

  typedef struct {
    logic [63:0] address;
    logic [3:0] cache;
    logic [8:0] user;
  } address_beat_t;

  typedef struct {
    TlsRecord record;
    logic [1:0] response;
    longint unsigned due;
  } response_t;

  address_beat_t address_queue[$];
  logic [511:0] data_queue[$];
  logic [63:0] strobe_queue[$];
  response_t response_queue[$];
  longint unsigned address_count;
  longint unsigned data_count;
  longint unsigned response_count;
  bit address_waiting;
  bit data_waiting;
  bit response_waiting;
  logic [63:0] held_address;
  logic [3:0] held_cache;
  logic [8:0] held_user;
  logic [511:0] held_data;
  logic [63:0] held_strobe;
  int error_code;

  initial begin
    wr_awready = 1'b0;
    wr_wready = 1'b0;
    wr_bvalid = 1'b0;
    wr_bresp = 2'b00;
    address_count = 0;
    data_count = 0;
    response_count = 0;
    address_waiting = 0;
    data_waiting = 0;
    response_waiting = 0;
    error_code = 0;
  end

  function automatic void check_write(address_beat_t beat, logic [511:0] data, logic [63:0] strobe);
    TlsRecord record;
    longint unsigned line_address = beat.address[63:6];
    longint index;
    logic [63:0] expected_strobe;
    response_t response;

    if (!line_owner.exists(line_address)) begin
      fail($sformatf("write to %016h, which no record in flight owns", beat.address));
      return;
    end
    record = line_owner[line_address];
    index = longint'(line_address) - longint'(record.address[63:6]);
    if (!record.arrived) begin
      fail($sformatf("record %0d written before it arrived", record.id));
    end
    if (index != record.writes_seen) begin
      fail($sformatf("record %0d wrote line %0d, expected line %0d next", record.id, index,
                     record.writes_seen));
    end

    // Data and strobes
    for (int i = 0; i < 64; i++) begin
      expected_strobe[i] = 64 * index + i < record.host_data.size();
    end
    if (strobe !== expected_strobe) begin
      fail($sformatf("record %0d line %0d strobe %016h, expected %016h", record.id, index, strobe,
                     expected_strobe));
    end
    for (int i = 0; i < 64; i++) begin
      if (expected_strobe[i] && data[8 * i +: 8] !== record.host_data[64 * index + i]) begin
        fail($sformatf("record %0d line %0d byte %0d is %02h, expected %02h", record.id, index, i,
                       data[8 * i +: 8], record.host_data[64 * index + i]));
        break;
      end
    end
    bytes_written += longint'($countones(strobe));

    // Hints, one of the two the interface allows for the whole record. A record in flight while
    // CONTROL.inject changes may switch between them.
    if (record.writes_seen == 0) begin
      record.first_awcache = beat.cache;
      record.first_awuser = beat.user;
    end else if ((beat.cache !== record.first_awcache || beat.user !== record.first_awuser)
                 && !record.inject_either) begin
      fail($sformatf("record %0d changed its hint on line %0d", record.id, index));
    end
    if (beat.cache === AWCACHE_INJECT) begin
      if (beat.user !== {1'b1, record.steer}) begin
        fail($sformatf("record %0d injected with awuser %03h, expected %03h", record.id, beat.user,
                       {1'b1, record.steer}));
      end
      if ((!record.sync || !record.tag_good || record.expect_streamed == 1) && record.writes_seen == 0) begin
        fail($sformatf("record %0d injected, but it is unsynced, failed or streamed", record.id));
      end
      if (!inject && !record.inject_either && record.writes_seen == 0) begin
        fail($sformatf("record %0d injected while CONTROL.inject is 0", record.id));
      end
    end else if (beat.cache === AWCACHE_NO_ALLOCATE) begin
      if (beat.user !== 9'd0) begin
        fail($sformatf("record %0d no-allocate write with awuser %03h", record.id, beat.user));
      end
      if (record.sync && record.expect_streamed == 0 && inject && !record.inject_either
          && record.writes_seen == 0) begin
        fail($sformatf("record %0d was to be staged and injected, but wrote no-allocate",
                       record.id));
      end
    end else begin
      fail($sformatf("record %0d write with awcache %04b", record.id, beat.cache));
    end
    record.writes_seen++;
    record.last_write_cycle = cycle;
    record.write_cycles.push_back(cycle);

    // Response, with an error where the test asks for one
    response.record = record;
    response.response = 2'b00;
    foreach (record.error_lines[i]) begin
      if (record.error_lines[i] == index) begin
        response.response = error_code[0] ? 2'b11 : 2'b10;
        error_code++;
      end
    end
    response.due = cycle + 64'(random_range(0, b_delay_max));
    response_queue.push_back(response);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      address_queue.delete();
      data_queue.delete();
      strobe_queue.delete();
      response_queue.delete();
      address_count = 0;
      data_count = 0;
      response_count = 0;
      address_waiting = 0;
      data_waiting = 0;
      response_waiting = 0;
      wr_bvalid <= 1'b0;
      wr_awready <= chance(50);
      wr_wready <= chance(50);
    end else begin

      // Stable address and data while they wait
      if (address_waiting && (!wr_awvalid || wr_awaddr !== held_address || wr_awcache !== held_cache
          || wr_awuser !== held_user)) begin
        fail("write address withdrawn or changed while waiting");
      end
      if (data_waiting && (!wr_wvalid || wr_wdata !== held_data || wr_wstrb !== held_strobe)) begin
        fail("write data withdrawn or changed while waiting");
      end
      address_waiting = wr_awvalid && !wr_awready;
      data_waiting = wr_wvalid && !wr_wready;
      held_address = wr_awaddr;
      held_cache = wr_awcache;
      held_user = wr_awuser;
      held_data = wr_wdata;
      held_strobe = wr_wstrb;

      // One write at a time on each channel
      if (wr_awvalid && data_count < address_count) begin
        fail("a new write address offered before the last write's data was accepted");
      end
      if (wr_wvalid && address_count < data_count) begin
        fail("new write data offered before the last write's address was accepted");
      end

      // Address beat
      if (wr_awvalid && wr_awready) begin
        address_beat_t beat;
        if (wr_awlen !== 8'd0 || wr_awsize !== 3'd6 || wr_awburst !== 2'd1 || wr_awprot !== 3'd0) begin
          fail($sformatf("write burst fields len %0d size %0d burst %0d prot %0d", wr_awlen, wr_awsize,
                         wr_awburst, wr_awprot));
        end
        if (wr_awaddr[5:0] !== 6'd0) begin
          fail($sformatf("write address %016h not on a line", wr_awaddr));
        end
        beat.address = wr_awaddr;
        beat.cache = wr_awcache;
        beat.user = wr_awuser;
        address_queue.push_back(beat);
        address_count++;
        if (address_count - response_count > MAX_OUTSTANDING_WRITES) begin
          fail($sformatf("%0d writes outstanding", address_count - response_count));
        end
      end

      // Data beat
      if (wr_wvalid && wr_wready) begin
        if (wr_wlast !== 1'b1) begin
          fail("write data without wlast");
        end
        data_queue.push_back(wr_wdata);
        strobe_queue.push_back(wr_wstrb);
        data_count++;
      end

      if (address_queue.size() > 0 && data_queue.size() > 0) begin
        check_write(address_queue.pop_front(), data_queue.pop_front(), strobe_queue.pop_front());
      end

      // Responses in order
      if (response_waiting && !wr_bvalid) begin
        fail("internal: response lost");
      end
      if (wr_bvalid && wr_bready) begin
        response_t response;
        response = response_queue.pop_front();
        response.record.responses_seen++;
        if (response.response != 2'b00) begin
          response.record.response_error = 1;
        end
        response_count++;
        response_waiting = 0;
      end
      if (!response_waiting) begin
        if (response_queue.size() > 0 && response_queue[0].due <= cycle && cycle >= b_stall_until) begin
          wr_bvalid <= 1'b1;
          wr_bresp <= response_queue[0].response;
          response_waiting = 1;
        end else begin
          wr_bvalid <= 1'b0;
        end
      end

      wr_awready <= chance(aw_ready_percent);
      wr_wready <= chance(w_ready_percent);
    end
  end

endmodule
