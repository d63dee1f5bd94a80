// Unit testbench of tlsrx_ghash against a bit-serial GHASH reference
module tlsrx_ghash_tb;

  parameter int DIGIT = 32;
  parameter int MESSAGES = 3000;

  localparam int CYCLES = 128 / DIGIT;
  localparam int MAX_ERRORS = 10;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         key_load;
  logic         key_slot;
  logic [127:0] key_value;
  logic         blk_valid;
  logic         blk_ready;
  logic         blk_first;
  logic         blk_slot;
  logic [127:0] blk_data;
  logic         blk_done;
  logic [127:0] hash;

  always #5 clk = ~clk;

  tlsrx_ghash #(
    .DIGIT (DIGIT)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .key_load  (key_load),
    .key_slot  (key_slot),
    .key_value (key_value),
    .blk_valid (blk_valid),
    .blk_ready (blk_ready),
    .blk_first (blk_first),
    .blk_slot  (blk_slot),
    .blk_data  (blk_data),
    .blk_done  (blk_done),
    .hash      (hash)
  );

  // Multiply in GF(2^128), bit by bit, as in NIST SP 800-38D, section 6.3,
  // algorithm 1. Operands and result are in port order (byte 0 in bits 7:0).
  function automatic logic [127:0] swap_bytes(input logic [127:0] value);
    logic [127:0] result;
    for (int i = 0; i < 16; i++) begin
      result[8 * (15 - i) +: 8] = value[8 * i +: 8];
    end
    return result;
  endfunction

  function automatic logic [127:0] gcm_multiply(input logic [127:0] x_port, input logic [127:0] y_port);
    logic [127:0] x;
    logic [127:0] v;
    logic [127:0] z;
    x = swap_bytes(x_port);
    v = swap_bytes(y_port);
    z = '0;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) begin
        z = z ^ v;
      end
      if (v[0]) begin
        v = (v >> 1) ^ {8'he1, 120'b0};
      end else begin
        v = v >> 1;
      end
    end
    return swap_bytes(z);
  endfunction

  // GCM strings are written with byte 0 first, so they are reversed onto the port
  function automatic logic [127:0] port(input logic [127:0] gcm_string);
    return swap_bytes(gcm_string);
  endfunction

  // Known answers
  // McGrew and Viega, "The Galois/Counter Mode of Operation", test cases 2 to
  // 4: H, the GHASH input blocks (AAD, ciphertext, lengths) and GHASH(H, A, C).
  logic [127:0] case2_key = 128'h66e94bd4ef8a2c3b884cfa59ca342b2e;
  logic [127:0] case2_blocks [2] = '{
    128'h0388dace60b6a392f328c2b971b2fe78,
    128'h00000000000000000000000000000080
  };
  logic [127:0] case2_ghash = 128'hf38cbb1ad69223dcc3457ae5b6b0f885;

  logic [127:0] case3_key = 128'hb83b533708bf535d0aa6e52980d53b78;
  logic [127:0] case3_blocks [5] = '{
    128'h42831ec2217774244b7221b784d0d49c,
    128'he3aa212f2c02a4e035c17e2329aca12e,
    128'h21d514b25466931c7d8f6a5aac84aa05,
    128'h1ba30b396a0aac973d58e091473f5985,
    128'h00000000000000000000000000000200
  };
  logic [127:0] case3_ghash = 128'h7f1b32b81b820d02614f8895ac1d4eac;

  logic [127:0] case4_blocks [7] = '{
    128'hfeedfacedeadbeeffeedfacedeadbeef,
    128'habaddad2000000000000000000000000,
    128'h42831ec2217774244b7221b784d0d49c,
    128'he3aa212f2c02a4e035c17e2329aca12e,
    128'h21d514b25466931c7d8f6a5aac84aa05,
    128'h1ba30b396a0aac973d58e09100000000,
    128'h00000000000000a000000000000001e0
  };
  logic [127:0] case4_ghash = 128'h698e57f70e6ecc7fd9463b7260a9ae5f;

  // Bench state
  int errors = 0;
  int checks = 0;
  int blocks_taken = 0;
  int dropped = 0;
  int resets = 0;
  int same_cycle_loads = 0;
  int loads_in_progress = 0;
  int rate_checks = 0;
  int cycle = 0;
  logic [127:0] known = '0;
  logic known_valid = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Reference and checks
  typedef struct {
    logic [127:0] value;
    logic [127:0] known;
    logic         known_valid;
    logic         slot;
    int           taken;
  } expected_t;

  expected_t expected [$];
  logic [127:0] reference_key [2];
  logic [127:0] reference_hash = '0;
  logic [127:0] last_hash;
  logic last_reset = 1'b0;
  logic take;
  int last_take = 0;
  logic held = 1'b0;

  assign take = blk_valid & blk_ready;

  always @(posedge clk) begin
    logic [127:0] key;
    expected_t entry;
    cycle++;

    if (!rst_n) begin
      dropped += expected.size();
      expected.delete();
      if (!last_reset) begin
        resets++;
      end
    end

    // Outputs idle in the cycle after a reset edge
    if (last_reset & (blk_ready !== 1'b0 || blk_done !== 1'b0)) begin
      fail("blk_ready or blk_done high after a reset edge");
    end
    last_reset <= ~rst_n;

    // Blocks taken
    if (rst_n & take) begin
      key = (key_load && key_slot == blk_slot) ? key_value : reference_key[blk_slot];
      reference_hash = gcm_multiply((blk_first ? '0 : reference_hash) ^ blk_data, key);
      entry.value = reference_hash;
      entry.known = known;
      entry.known_valid = known_valid;
      entry.slot = blk_slot;
      entry.taken = cycle;
      same_cycle_loads += int'(key_load && key_slot == blk_slot);
      if (known_valid && reference_hash !== known) begin
        fail($sformatf("reference %h disagrees with the known answer %h", reference_hash, known));
      end
      expected.push_back(entry);
      blocks_taken++;

      // Back-to-back rate while blk_valid is held
      if (held) begin
        rate_checks++;
        if (cycle - last_take != CYCLES) begin
          fail($sformatf("blocks taken %0d cycles apart with blk_valid held", cycle - last_take));
        end
      end
      last_take = cycle;
    end
    held <= rst_n & (take | (held & blk_valid));

    // Results
    if (rst_n & blk_done) begin
      if (expected.size() == 0) begin
        fail("blk_done with no block in progress");
      end else begin
        entry = expected.pop_front();
        checks++;
        if (hash !== entry.value) begin
          fail($sformatf("hash %h, expected %h", hash, entry.value));
        end
        if (entry.known_valid && hash !== entry.known) begin
          fail($sformatf("hash %h, known answer %h", hash, entry.known));
        end
        if (cycle - entry.taken != CYCLES + 1) begin
          fail($sformatf("blk_done %0d cycles after the take", cycle - entry.taken));
        end
      end
    end

    // The hash may change only as blk_done is raised
    if (rst_n & ~blk_done & ~last_reset & (hash !== last_hash)) begin
      fail("hash changed without blk_done");
    end
    last_hash <= hash;

    // Key slots
    foreach (expected[i]) begin
      if (key_load && key_slot == expected[i].slot && expected[i].taken < cycle) begin
        loads_in_progress++;
        break;
      end
    end
    if (key_load) begin
      reference_key[key_slot] = key_value;
    end
  end

  // Stimulus
  // Inputs change on the falling edge only, so the monitor and the DUT see
  // them settled at the rising edge.
  logic         pending = 1'b0;
  logic         pending_slot;
  logic [127:0] pending_value;
  int           pending_delay;
  int           stray_percent = 0;
  int           gap_percent = 0;

  task automatic tick;
    @(negedge clk);
    key_load = 1'b0;
    if (!rst_n) begin
      pending = 1'b0;
    end else if (pending && pending_delay == 0) begin
      key_load = 1'b1;
      key_slot = pending_slot;
      key_value = pending_value;
      pending = 1'b0;
    end else if (pending) begin
      pending_delay--;
    end else if ($urandom_range(99) < stray_percent) begin
      // Stray load into either slot, often the one being multiplied
      key_load = 1'b1;
      key_slot = 1'($urandom_range(1));
      key_value = {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  // A key load lands after the given number of cycles, or in the current
  // cycle when the delay is 0, so it can meet a block sent at the same time.
  task automatic queue_key(input logic slot, input logic [127:0] value, input int delay);
    if (delay == 0) begin
      key_load = 1'b1;
      key_slot = slot;
      key_value = value;
    end else begin
      pending = 1'b1;
      pending_slot = slot;
      pending_value = value;
      pending_delay = delay - 1;
    end
  endtask

  task automatic send(input logic [127:0] data, input logic first, input logic slot,
                      input logic check, input logic [127:0] answer);
    while ($urandom_range(99) < gap_percent) begin
      blk_valid = 1'b0;
      tick();
    end
    blk_valid = 1'b1;
    blk_data = data;
    blk_first = first;
    blk_slot = slot;
    known_valid = check;
    known = answer;
    while (!blk_ready) begin
      tick();
    end
    tick();
    blk_valid = 1'b0;
    known_valid = 1'b0;
  endtask

  task automatic wait_idle;
    blk_valid = 1'b0;
    while (expected.size() != 0) begin
      tick();
    end
    tick();
  endtask

  task automatic reset(input int length);
    rst_n = 1'b0;
    blk_valid = 1'b0;
    pending = 1'b0;
    repeat (length) tick();
    rst_n = 1'b1;
  endtask

  task automatic known_answers;
    // Case 2 in slot 0, then cases 3 and 4 back to back in slots 1 and 0.
    // The key of case 2 is loaded with its first block, the others while the
    // previous case is multiplied.
    queue_key(1'b0, port(case2_key), 0);
    send(port(case2_blocks[0]), 1'b1, 1'b0, 1'b0, '0);
    queue_key(1'b1, port(case3_key), CYCLES / 2);
    send(port(case2_blocks[1]), 1'b0, 1'b0, 1'b1, port(case2_ghash));
    for (int i = 0; i < 5; i++) begin
      if (i == 2) begin
        queue_key(1'b0, port(case3_key), 1);
      end
      send(port(case3_blocks[i]), i == 0, 1'b1, i == 4, port(case3_ghash));
    end
    for (int i = 0; i < 7; i++) begin
      send(port(case4_blocks[i]), i == 0, 1'b0, i == 6, port(case4_ghash));
    end
    wait_idle();
  endtask

  task automatic random_messages(input int count);
    logic slot;
    logic [127:0] next_key;
    int length;
    slot = 1'b0;
    next_key = {$urandom, $urandom, $urandom, $urandom};
    queue_key(slot, next_key, 0);
    tick();
    for (int message = 0; message < count; message++) begin
      // Phases: back to back with and without gaps, then with stray key loads
      gap_percent = (message / 250) % 2 == 0 ? 0 : 30;
      stray_percent = (message / 500) % 2 == 0 ? 0 : 3;
      length = $urandom_range(1, 17);

      // Key of the next message, into the other slot
      next_key = {$urandom, $urandom, $urandom, $urandom};
      queue_key(~slot, next_key, $urandom_range(length * CYCLES + 2));

      for (int i = 0; i < length; i++) begin
        send({$urandom, $urandom, $urandom, $urandom}, i == 0, slot, 1'b0, '0);

        // Reset in mid-traffic now and then, and start again from a new message
        if ($urandom_range(999) == 0) begin
          reset($urandom_range(1, 3));
          queue_key(~slot, next_key, 0);
          break;
        end
      end
      slot = ~slot;
    end
    wait_idle();
  endtask

  // Sequence
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst_n = 1'b0;
    blk_valid = 1'b0;
    blk_first = 1'b0;
    blk_slot = 1'b0;
    blk_data = '0;
    key_load = 1'b0;
    key_slot = 1'b0;
    key_value = '0;
    repeat (4) tick();
    rst_n = 1'b1;
    tick();

    known_answers();
    random_messages(MESSAGES);

    $display("tlsrx_ghash DIGIT=%0d: %0d blocks taken, %0d checked, %0d dropped by %0d resets, %0d cycles",
             DIGIT, blocks_taken, checks, dropped, resets, cycle);
    $display("%0d blocks back to back, key loads: %0d with a block of their slot, %0d into the slot of a block in progress",
             rate_checks, same_cycle_loads, loads_in_progress);
    if (errors == 0 && checks > 0 && checks + dropped == blocks_taken && resets > 1
        && rate_checks > 0 && same_cycle_loads > 0 && loads_in_progress > 0) begin
      $display("PASS tlsrx_ghash DIGIT=%0d", DIGIT);
    end else begin
      $display("FAIL tlsrx_ghash DIGIT=%0d: %0d errors", DIGIT, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(10 * 2000000);
    $display("FAIL tlsrx_ghash DIGIT=%0d: no progress", DIGIT);
    $finish;
  end

endmodule
