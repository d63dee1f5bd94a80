// Completion consumer and checker, a peer on rst_n
module tlsrx_tb_completion_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] cpl_data,
  input  logic        cpl_valid,
  output logic        cpl_ready
);
  import tlsrx_tb_pkg::*;

  bit waiting;
  logic [63:0] held_data;

  initial begin
    cpl_ready = 1'b0;
    waiting = 0;
  end

  function automatic void check_completion(logic [63:0] word);
    TlsRecord record;
    logic [2:0] verdict;
    bit streamed;
    int expected_writes;
    int expected_bytes;

    if (arrived.size() == 0) begin
      fail($sformatf("completion %016h with no record waiting", word));
      return;
    end
    record = arrived.pop_front();
    record.completion = word;
    record.completion_cycle = cycle;
    record.completed = 1;
    verdict = record.expected_verdict();
    streamed = word[51];
    if (verbose) begin
      $display("completion %016h record %0d length %0d sync %0d lane %0d verdict %0d streamed %0d writes %0d arrived %0d",
               word, record.id, record.length, record.sync, word[54:52], word[50:48], word[51],
               record.writes_seen, record.first_beat_cycle);
    end

    // Writes the record had to make, given the path the engine says it took
    if (!record.dispatched()) begin
      expected_writes = 0;
    end else if (!record.sync) begin
      expected_writes = record.write_count();
    end else if (record.tag_good || streamed || record.writes_seen > 0) begin
      expected_writes = record.write_count();
    end else begin
      expected_writes = 0;
    end
    expected_bytes = expected_writes > 0 ? record.written_bytes() : 0;

    if (word[31:0] !== record.flow) begin
      fail($sformatf("record %0d completion flow %08h, expected %08h", record.id, word[31:0],
                     record.flow));
    end
    if (word[63:56] !== 8'(record.sequence_number)) begin
      fail($sformatf("record %0d completion sequence %0d, expected %0d", record.id, word[63:56],
                     record.sequence_number % 256));
    end
    if (word[50:48] !== verdict) begin
      fail($sformatf("record %0d verdict %0d, expected %0d", record.id, word[50:48], verdict));
    end
    if (word[47:32] !== 16'(expected_bytes)) begin
      fail($sformatf("record %0d bytes written %0d, expected %0d", record.id, word[47:32],
                     expected_bytes));
    end
    if (word[55] !== 1'b0) begin
      fail($sformatf("record %0d completion reserved bit set", record.id));
    end
    if (record.writes_seen != expected_writes || record.responses_seen != expected_writes) begin
      fail($sformatf("record %0d completed after %0d writes and %0d responses, expected %0d",
                     record.id, record.writes_seen, record.responses_seen, expected_writes));
    end

    // Path and hint
    if (!record.dispatched()) begin
      if (word[54:51] !== 4'd0) begin
        fail($sformatf("record %0d completed by the dispatcher with lane %0d streamed %0d", record.id,
                       word[54:52], word[51]));
      end
    end else begin
      // The bit gives the path, streaming or unsynced, which the hint shows while injection is on
      bit no_allocate = expected_writes > 0 && record.first_awcache === AWCACHE_NO_ALLOCATE;
      bit path_known = inject && !record.inject_either;
      if (!record.sync && !streamed) begin
        fail($sformatf("record %0d is unsynced but has no streamed bit", record.id));
      end
      if (record.sync && record.expect_streamed >= 0 && streamed != record.expect_streamed) begin
        fail($sformatf("record %0d %0s, expected it %0s", record.id, streamed ? "streamed" : "was staged",
                       record.expect_streamed == 1 ? "to stream" : "to be staged"));
      end
      if (record.sync && expected_writes > 0 && path_known && streamed != no_allocate) begin
        fail($sformatf("record %0d streamed bit %0d, but its writes %0s no-allocate", record.id,
                       streamed, no_allocate ? "were" : "were not"));
      end
      if (record.sync && expected_writes == 0 && record.write_count() > 0 && streamed) begin
        fail($sformatf("record %0d was purged but has the streamed bit", record.id));
      end
      if (record.expect_lane >= 0 && word[54:52] !== 3'(record.expect_lane)) begin
        fail($sformatf("record %0d went to lane %0d, expected lane %0d", record.id, word[54:52],
                       record.expect_lane));
      end
    end

    // Counters
    model_records++;
    model_tag_errors += word[50:48] == VERDICT_TAG_ERROR;
    model_unsynced += word[50:48] == VERDICT_UNSYNCED;
    model_write_errors += word[50:48] == VERDICT_WRITE_ERROR;
    model_bad_descriptors += word[50:48] == VERDICT_BAD_DESCRIPTOR;
    model_streamed += word[51];

    forget(record);
    records_in_flight--;
    records_completed++;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      waiting = 0;
      cpl_ready <= chance(50);
    end else begin
      if (waiting && (!cpl_valid || cpl_data !== held_data)) begin
        fail("completion withdrawn or changed while waiting");
      end
      waiting = cpl_valid && !cpl_ready;
      held_data = cpl_data;
      if (cpl_valid && cpl_ready) begin
        check_completion(cpl_data);
      end
      cpl_ready <= cycle >= cpl_stall_until && chance(cpl_ready_percent);
    end
  end

endmodule
