// Lane unit bench: plays the top's part against one tlsrx_lane
`timescale 1ns/1ps

module tlsrx_lane_tb;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_RECORDS = 1024;
  localparam int MAX_LINES = 32768;
  localparam int STAGING_LINES = 512;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ing_valid = 1'b0;
  logic         ing_first = 1'b0;
  logic         ing_last = 1'b0;
  logic [255:0] ing_data = '0;
  logic         crd_line;
  logic         crd_slot;
  logic         crd_block;
  logic         drn_valid;
  logic         drn_grant = 1'b0;
  logic [511:0] drn_data;
  logic [63:0]  drn_strb;
  logic [57:0]  drn_line_addr;
  logic         drn_inject;
  logic [7:0]   drn_steer;
  logic [5:0]   drn_tag;
  logic         res_valid;
  logic [5:0]   res_tag;
  logic [2:0]   res_verdict;
  logic         res_streamed;
  logic [15:0]  res_length;
  logic [10:0]  res_lines;
  logic         cfg_inject = 1'b1;
  logic [31:0]  scan_out;

  tlsrx_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_valid     (ing_valid),
    .ing_first     (ing_first),
    .ing_last      (ing_last),
    .ing_data      (ing_data),
    .crd_line      (crd_line),
    .crd_slot      (crd_slot),
    .crd_block     (crd_block),
    .drn_valid     (drn_valid),
    .drn_grant     (drn_grant),
    .drn_data      (drn_data),
    .drn_strb      (drn_strb),
    .drn_line_addr (drn_line_addr),
    .drn_inject    (drn_inject),
    .drn_steer     (drn_steer),
    .drn_tag       (drn_tag),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_verdict   (res_verdict),
    .res_streamed  (res_streamed),
    .res_length    (res_length),
    .res_lines     (res_lines),
    .cfg_inject    (cfg_inject),
    .scan_en       (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out)
  );

  always #0.4716 clk = !clk;

  // Case files
  logic [259:0] beats [MAX_BEATS];
  logic [63:0]  records [MAX_RECORDS];
  logic [651:0] lines [MAX_LINES];
  logic [39:0]  results [MAX_RECORDS];
  logic [31:0]  counts [4];

  string directory;
  string grant_mode;
  int    seed;
  int    idle_percent;
  int    check_rate;
  int    beat_total;
  int    record_total;
  int    line_total;
  int    block_total;
  int    errors;

  // Dispatcher model
  int  next_beat;
  int  next_record;
  int  free_lines;
  int  free_slots;
  logic [63:0] record_info;

  always @(posedge clk) begin
    if (!rst_n) begin
      ing_valid <= 1'b0;
    end else begin
      logic send;
      logic [259:0] beat;
      int lines_returned;
      lines_returned = int'(crd_line);
      free_slots = free_slots + int'(crd_slot);
      free_lines = free_lines + lines_returned;
      if (free_lines > STAGING_LINES) begin
        $display("ERROR: %0d free lines, more than the ring", free_lines);
        errors++;
      end
      send = 1'b0;
      if (next_beat < beat_total && $urandom_range(99) >= idle_percent) begin
        beat = beats[next_beat];
        if (beat[257]) begin
          record_info = records[next_record];
          if (free_slots > 0 && (!record_info[47] || free_lines >= int'(record_info[63:48]))) begin
            send = 1'b1;
            free_slots--;
            if (record_info[47]) begin
              free_lines -= int'(record_info[63:48]);
            end
            next_record++;
          end
        end else if (beat[258]) begin
          if (free_lines > 0) begin
            send = 1'b1;
            free_lines--;
          end
        end else begin
          send = 1'b1;
        end
      end
      ing_valid <= send;
      if (send) begin
        beat = beats[next_beat];
        ing_first <= beat[257];
        ing_last <= beat[256];
        ing_data <= beat[255:0];
        next_beat++;
      end
    end
  end

  // Drain grant
  always @(posedge clk) begin
    if (grant_mode == "random") begin
      drn_grant <= $urandom_range(1) == 1;
    end else begin
      drn_grant <= 1'b1;
    end
  end

  // Lines
  int taken_lines;

  always @(posedge clk) begin
    if (rst_n && drn_valid && drn_grant) begin
      logic [651:0] expected;
      logic [511:0] mask;
      expected = lines[taken_lines];
      for (int i = 0; i < 64; i++) begin
        mask[8*i +: 8] = {8{drn_strb[i]}};
      end
      if (taken_lines >= line_total) begin
        $display("ERROR: line %0d is beyond the %0d expected", taken_lines, line_total);
        errors++;
      end else if (drn_tag !== expected[648:643] || drn_steer !== ((expected[634] & cfg_inject) ? expected[642:635] : 8'd0)
                   || drn_inject !== (expected[634] & cfg_inject) || drn_line_addr !== expected[633:576]
                   || drn_strb !== expected[575:512] || (drn_data & mask) !== expected[511:0]) begin
        $display("ERROR: line %0d: got tag %0d steer %h inject %b address %h strobe %h", taken_lines,
                 drn_tag, drn_steer, drn_inject, drn_line_addr, drn_strb);
        $display("       expected tag %0d steer %h inject %b address %h strobe %h", expected[648:643],
                 (expected[634] & cfg_inject) ? expected[642:635] : 8'd0, expected[634] & cfg_inject,
                 expected[633:576], expected[575:512]);
        if ((drn_data & mask) !== expected[511:0]) begin
          $display("       data %h", drn_data & mask);
          $display("       want %h", expected[511:0]);
        end
        errors++;
      end
      taken_lines++;
    end
  end

  // Results
  int posted;
  int lines_before;

  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      logic [39:0] expected;
      logic [39:0] got;
      expected = results[posted];
      got = {1'b0, res_tag, res_verdict, res_streamed, res_length, res_lines};
      lines_before = lines_before + int'(expected[10:0]);
      if (posted >= record_total) begin
        $display("ERROR: result %0d is beyond the %0d expected", posted, record_total);
        errors++;
      end else if (got !== expected) begin
        $display("ERROR: result %0d: got tag %0d verdict %0d streamed %b length %0d lines %0d", posted,
                 res_tag, res_verdict, res_streamed, res_length, res_lines);
        $display("       expected tag %0d verdict %0d streamed %b length %0d lines %0d",
                 expected[36:31], expected[30:28], expected[27], expected[26:11], expected[10:0]);
        errors++;
      end else if (taken_lines != lines_before) begin
        $display("ERROR: result %0d posted after %0d lines, expected after %0d", posted, taken_lines, lines_before);
        errors++;
      end
      posted++;
    end
  end

  // AES blocks
  int  blocks_done;
  longint first_block_cycle;
  longint last_block_cycle;
  longint cycle;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && crd_block) begin
      if (blocks_done == 0) begin
        first_block_cycle = cycle;
      end
      last_block_cycle = cycle;
      blocks_done++;
    end
  end

  initial begin
    longint limit;
    int rounds;
    longint span;
    longint bound;

    if (!$value$plusargs("dir=%s", directory)) begin
      $display("BENCH FAIL: no +dir");
      $finish;
    end
    if (!$value$plusargs("grant=%s", grant_mode)) begin
      grant_mode = "always";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("idle=%d", idle_percent)) begin
      idle_percent = 0;
    end
    if (!$value$plusargs("rate=%d", check_rate)) begin
      check_rate = 0;
    end
    if ($test$plusargs("noinject")) begin
      cfg_inject = 1'b0;
    end
    void'($urandom(seed));

    $readmemh({directory, "/beats.hex"}, beats);
    $readmemh({directory, "/records.hex"}, records);
    $readmemh({directory, "/lines.hex"}, lines);
    $readmemh({directory, "/results.hex"}, results);
    $readmemh({directory, "/counts.hex"}, counts);
    beat_total = int'(counts[0]);
    record_total = int'(counts[1]);
    line_total = int'(counts[2]);
    block_total = int'(counts[3]);

    free_lines = STAGING_LINES;
    free_slots = 2;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    limit = 200000 + 40 * longint'(beat_total) + 16 * longint'(block_total);
    while (posted < record_total && cycle < limit) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    if (posted < record_total) begin
      $display("ERROR: timeout after %0d cycles, %0d of %0d results, %0d of %0d lines, %0d of %0d beats",
               cycle, posted, record_total, taken_lines, line_total, next_beat, beat_total);
      errors++;
    end
    if (taken_lines != line_total) begin
      $display("ERROR: %0d lines taken, %0d expected", taken_lines, line_total);
      errors++;
    end
    if (free_lines != STAGING_LINES || free_slots != 2) begin
      $display("ERROR: credits not all returned: %0d lines, %0d slots", free_lines, free_slots);
      errors++;
    end
    if (blocks_done != block_total) begin
      $display("ERROR: %0d AES blocks reported, %0d expected", blocks_done, block_total);
      errors++;
    end

    // With no bubble, the two AES slots return their blocks in pairs every
    // 2 Nr cycles, so the span of the block pulses is exactly known.
    if (check_rate != 0) begin
      rounds = int'(records[0][15:0]);
      span = last_block_cycle - first_block_cycle;
      bound = (block_total % 2 == 0) ? longint'(rounds) * (block_total - 2) + 1 : longint'(rounds) * (block_total - 1);
      $display("FIGURE cycles %0d", span);
      $display("AES blocks %0d over %0d cycles, %0d at no bubble", block_total, span, bound);
      if (span > bound) begin
        $display("ERROR: the AES unit was idle for %0d cycles", span - bound);
        errors++;
      end
    end

    $display("lines %0d, results %0d, blocks %0d, cycles %0d", taken_lines, posted, blocks_done, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
