// Unit testbench of tlsrx_aes_core
module tlsrx_aes_core_tb;

  localparam int VECTORS = 2000;
  localparam int MIXED_END = 1000;
  localparam int AES128_END = 1200;
  localparam int AES256_END = 1400;
  localparam int RESET_START = VECTORS - 40;
  localparam int RESET_END = VECTORS - 20;
  localparam int RATE_WINDOW = 280;
  localparam longint TIMEOUT = 100000;

  logic         clk;
  logic         rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [255:0] req_key;
  logic         req_key256;
  logic [127:0] req_block;
  logic [15:0]  req_tag;
  logic         res_valid;
  logic [127:0] res_block;
  logic [15:0]  res_tag;

  tlsrx_aes_core dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Vectors from make_vectors.py: key size, key, block, ciphertext
  logic [515:0] vectors [VECTORS];

  // Blocks in flight, at most one a slot
  typedef struct {
    logic [15:0]  tag;
    logic [127:0] expected;
    longint       taken;
    int           rounds;
  } flight_t;

  flight_t      flight [$];
  longint       cycle;
  int           errors;
  int           results;
  int           taken_count;
  int           dropped;
  logic [127:0] offered_expected;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // A block taken in cycle t sits in the split registers in cycles t + 2,
  // t + 4 and so on, and frees its slot in the last of them, t + 2 Nr.
  function automatic logic ready_model();
    foreach (flight[i]) begin
      longint age = cycle - flight[i].taken;
      if (age % 2 == 0 && age >= 2 && age <= 2 * flight[i].rounds - 2) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_result();
    int found = -1;
    foreach (flight[i]) begin
      if (flight[i].taken + 2 * flight[i].rounds + 1 == cycle) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("result with tag %h not due", res_tag));
      return;
    end
    if (res_tag !== flight[found].tag) begin
      fail($sformatf("tag %h, expected %h", res_tag, flight[found].tag));
    end
    if (res_block !== flight[found].expected) begin
      fail($sformatf("tag %h block %h, expected %h", res_tag, res_block, flight[found].expected));
    end
    flight.delete(found);
    results++;
  endtask

  task automatic check_cycle();
    flight_t entry;
    cycle++;
    if (cycle > TIMEOUT) begin
      $display("FAIL: timeout after %0d cycles, %0d errors", cycle, errors);
      $finish;
    end
    if (!rst_n) begin
      if (req_ready !== 1'b0) begin
        fail("req_ready high in reset");
      end
      dropped += flight.size();
      flight.delete();
      return;
    end

    if (req_ready !== ready_model()) begin
      fail($sformatf("req_ready %b, expected %b", req_ready, ready_model()));
    end

    if (res_valid === 1'b1) begin
      check_result();
    end else if (res_valid !== 1'b0) begin
      fail("res_valid unknown");
    end

    foreach (flight[i]) begin
      if (flight[i].taken + 2 * flight[i].rounds + 1 <= cycle) begin
        fail($sformatf("missing result for tag %h", flight[i].tag));
        flight.delete(i);
        break;
      end
    end

    if (req_valid && req_ready) begin
      entry.tag = req_tag;
      entry.expected = offered_expected;
      entry.taken = cycle;
      entry.rounds = req_key256 ? 14 : 10;
      flight.push_back(entry);
      taken_count++;
    end
  endtask

  // Monitor, samples before the flops update
  always @(posedge clk) begin
    check_cycle();
  end

  // Driver, changes inputs on the falling edge
  task automatic drive(input logic key256, input logic [255:0] key, input logic [127:0] block,
                       input logic [127:0] expected, input logic [15:0] tag);
    req_valid = 1'b1;
    req_key256 = key256;
    req_key = key;
    req_block = block;
    req_tag = tag;
    offered_expected = expected;
    do begin
      @(posedge clk);
    end while (!req_ready);
    @(negedge clk);
    req_valid = 1'b0;
    req_key = {8{$urandom}};
    req_block = {4{$urandom}};
    req_tag = 16'($urandom);
  endtask

  task automatic drive_vector(input int index);
    drive(vectors[index][512], vectors[index][511:256], vectors[index][255:128], vectors[index][127:0],
          16'(index * 40503));
  endtask

  task automatic drain();
    while (flight.size() != 0) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
  endtask

  task automatic stream(input int first, input int last);
    for (int i = first; i < last; i++) begin
      drive_vector(i);
    end
  endtask

  task automatic measure_rate(input int rounds);
    int start;
    repeat (4 * rounds) @(posedge clk);
    start = results;
    repeat (RATE_WINDOW) @(posedge clk);
    if (results - start != RATE_WINDOW / rounds) begin
      fail($sformatf("%0d rounds: %0d blocks in %0d cycles, expected %0d", rounds, results - start, RATE_WINDOW,
                     RATE_WINDOW / rounds));
    end else begin
      $display("Sustained rate with %0d rounds: %0d blocks in %0d cycles", rounds, results - start, RATE_WINDOW);
    end
  endtask

  // FIPS 197 strings are written most significant byte first, the buses carry byte 0 in bits 7:0
  function automatic logic [127:0] bytes16(input logic [127:0] text);
    return {<<8{text}};
  endfunction

  function automatic logic [255:0] bytes32(input logic [255:0] text);
    return {<<8{text}};
  endfunction

  string path;

  initial begin
    rst_n = 1'b0;
    req_valid = 1'b0;
    req_key256 = 1'b0;
    req_key = '0;
    req_block = '0;
    req_tag = '0;
    cycle = 0;
    errors = 0;
    results = 0;
    taken_count = 0;
    dropped = 0;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL: no +vectors=FILE");
      $finish;
    end
    $readmemh(path, vectors);
    if (^vectors[VECTORS - 1] === 1'bx) begin
      $display("FAIL: vector file %s incomplete", path);
      $finish;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // FIPS 197, Appendix C.1 (AES-128), Appendix C.3 (AES-256) and Appendix B, one block at a time
    drive(1'b0, {128'd0, bytes16(128'h000102030405060708090a0b0c0d0e0f)},
          bytes16(128'h00112233445566778899aabbccddeeff),
          bytes16(128'h69c4e0d86a7b0430d8cdb78070b4c55a), 16'h0c01);
    drain();
    drive(1'b1, bytes32(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f),
          bytes16(128'h00112233445566778899aabbccddeeff),
          bytes16(128'h8ea2b7ca516745bfeafc49904b496089), 16'h0c03);
    drain();
    drive(1'b0, {{4{32'hffffffff}}, bytes16(128'h2b7e151628aed2a6abf7158809cf4f3c)},
          bytes16(128'h3243f6a8885a308d313198a2e0370734),
          bytes16(128'h3925841d02dc09fbdc118597196a0b32), 16'h0b00);
    drain();
    if (results != 3 || errors != 0) begin
      fail("known-answer vectors");
    end

    // Back-to-back, mixed key sizes
    stream(0, MIXED_END);
    drain();

    // Sustained rate with both slots busy on one key size
    fork
      stream(MIXED_END, AES128_END);
      measure_rate(10);
    join
    drain();
    fork
      stream(AES128_END, AES256_END);
      measure_rate(14);
    join
    drain();

    // Mixed key sizes with random gaps
    for (int i = AES256_END; i < RESET_START; i++) begin
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 12) : 0) @(negedge clk);
      drive_vector(i);
    end
    drain();

    // Reset in mid-traffic drops the blocks in flight, then a request in the first cycle after it
    fork
      stream(RESET_START, RESET_END);
      begin
        repeat (57) @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end
    join_any
    disable fork;
    if (dropped == 0) begin
      fail("reset hit no block in flight");
    end
    stream(RESET_END, VECTORS);
    drain();

    if (errors == 0 && results == taken_count - dropped && results > RESET_START) begin
      $display("PASS: %0d results checked in %0d cycles", results, cycle);
    end else begin
      $display("FAIL: %0d errors, %0d results of %0d taken, %0d dropped by reset", errors, results, taken_count,
               dropped);
    end
    $finish;
  end

endmodule
