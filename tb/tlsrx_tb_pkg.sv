// Testbench package with AES-GCM, records, scoreboard state and bus model settings
package tlsrx_tb_pkg;

  // Encodings from the interface document
  localparam logic [2:0] VERDICT_PASS = 3'd0;
  localparam logic [2:0] VERDICT_TAG_ERROR = 3'd1;
  localparam logic [2:0] VERDICT_UNSYNCED = 3'd2;
  localparam logic [2:0] VERDICT_WRITE_ERROR = 3'd3;
  localparam logic [2:0] VERDICT_BAD_DESCRIPTOR = 3'd4;
  localparam logic [3:0] AWCACHE_INJECT = 4'b1111;
  localparam logic [3:0] AWCACHE_NO_ALLOCATE = 4'b0111;
  localparam int CPL_ENTRIES = 64;
  localparam int MAX_OUTSTANDING_WRITES = 32;
  localparam int STAGING_LINES = 512;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h00C;
  localparam logic [11:0] REG_RECORDS = 12'h010;
  localparam logic [11:0] REG_TAG_ERRORS = 12'h014;
  localparam logic [11:0] REG_UNSYNCED = 12'h018;
  localparam logic [11:0] REG_WRITE_ERRORS = 12'h01C;
  localparam logic [11:0] REG_BAD_DESCRIPTORS = 12'h020;
  localparam logic [11:0] REG_STREAMED = 12'h024;
  localparam logic [11:0] REG_FRAMING_ERRORS = 12'h028;
  localparam logic [11:0] REG_HOLDOFF_CYCLES = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h544C5352;

  typedef byte unsigned bytes_t[];

  // Errors and the cycle count

  int error_count;
  bit verbose;
  longint unsigned cycle;
  longint unsigned ctrl_cycle;
  longint unsigned reset_release_cycle;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endfunction

  // Random numbers

  // Own generator, so that a run repeats from its seed whatever the simulator does to $urandom.
  longint unsigned random_state;

  function automatic void seed_random(longint unsigned seed);
    random_state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic longint unsigned random64();
    return {random32(), random32()};
  endfunction

  // AES forward cipher, FIPS 197

  byte unsigned sbox[256];

  function automatic byte unsigned xtime(byte unsigned value);
    return (value & 8'h80) ? 8'((value << 1) ^ 8'h1B) : 8'(value << 1);
  endfunction

  function automatic byte unsigned gf256_multiply(byte unsigned a, byte unsigned b);
    byte unsigned product = 0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= a;
      end
      a = xtime(a);
    end
    return product;
  endfunction

  function automatic void build_sbox();
    byte unsigned inverse[256];
    inverse[0] = 0;
    for (int a = 1; a < 256; a++) begin
      for (int b = 1; b < 256; b++) begin
        if (gf256_multiply(8'(a), 8'(b)) == 1) begin
          inverse[a] = 8'(b);
          break;
        end
      end
    end
    for (int a = 0; a < 256; a++) begin
      byte unsigned x = inverse[a];
      byte unsigned s = x;
      for (int shift = 1; shift < 5; shift++) begin
        s ^= 8'((x << shift) | (x >> (8 - shift)));
      end
      sbox[a] = s ^ 8'h63;
    end
  endfunction

  // GCM, NIST SP 800-38D

  // GHASH works on blocks as numbers with byte 0 at the top, as the standard writes them
  function automatic logic [127:0] byte_reverse(logic [127:0] value);
    logic [127:0] result;
    for (int i = 0; i < 16; i++) begin
      result[8 * (15 - i) +: 8] = value[8 * i +: 8];
    end
    return result;
  endfunction

  function automatic logic [127:0] gf128_multiply(logic [127:0] x, logic [127:0] y);
    logic [127:0] z = '0;
    logic [127:0] v = y;
    for (int i = 127; i >= 0; i--) begin
      if (x[i]) begin
        z ^= v;
      end
      v = v[0] ? ((v >> 1) ^ {8'hE1, 120'd0}) : (v >> 1);
    end
    return z;
  endfunction

  function automatic logic [127:0] counter_block(logic [95:0] iv, int unsigned counter);
    logic [127:0] block;
    block[95:0] = iv;
    block[127:96] = {counter[7:0], counter[15:8], counter[23:16], counter[31:24]};
    return block;
  endfunction

  class AesKey;
    byte unsigned round_key[15][16];
    int rounds;

    function new(logic [255:0] key, bit aes256);
      byte unsigned words[60][4];
      byte unsigned rcon = 1;
      int nk = aes256 ? 8 : 4;
      rounds = nk + 6;
      for (int i = 0; i < nk; i++) begin
        for (int j = 0; j < 4; j++) begin
          words[i][j] = key[32 * i + 8 * j +: 8];
        end
      end
      for (int i = nk; i < 4 * (rounds + 1); i++) begin
        byte unsigned temp[4];
        temp = words[i - 1];
        if (i % nk == 0) begin
          temp = '{sbox[words[i - 1][1]] ^ rcon, sbox[words[i - 1][2]], sbox[words[i - 1][3]],
                   sbox[words[i - 1][0]]};
          rcon = xtime(rcon);
        end else if (nk == 8 && i % nk == 4) begin
          for (int j = 0; j < 4; j++) begin
            temp[j] = sbox[temp[j]];
          end
        end
        for (int j = 0; j < 4; j++) begin
          words[i][j] = words[i - nk][j] ^ temp[j];
        end
      end
      for (int r = 0; r <= rounds; r++) begin
        for (int i = 0; i < 16; i++) begin
          round_key[r][i] = words[4 * r + i / 4][i % 4];
        end
      end
    endfunction

    // Block and result carry byte 0 in bits 7:0, as on the engine's buses
    function logic [127:0] encrypt(logic [127:0] block);
      byte unsigned state[16];
      byte unsigned shifted[16];
      logic [127:0] result;
      for (int i = 0; i < 16; i++) begin
        state[i] = block[8 * i +: 8] ^ round_key[0][i];
      end
      for (int r = 1; r <= rounds; r++) begin
        for (int i = 0; i < 16; i++) begin
          shifted[i] = sbox[state[(i + 4 * (i % 4)) % 16]];
        end
        if (r != rounds) begin
          for (int c = 0; c < 4; c++) begin
            byte unsigned a0 = shifted[4 * c];
            byte unsigned a1 = shifted[4 * c + 1];
            byte unsigned a2 = shifted[4 * c + 2];
            byte unsigned a3 = shifted[4 * c + 3];
            byte unsigned all = a0 ^ a1 ^ a2 ^ a3;
            state[4 * c] = a0 ^ all ^ xtime(a0 ^ a1);
            state[4 * c + 1] = a1 ^ all ^ xtime(a1 ^ a2);
            state[4 * c + 2] = a2 ^ all ^ xtime(a2 ^ a3);
            state[4 * c + 3] = a3 ^ all ^ xtime(a3 ^ a0);
          end
        end else begin
          state = shifted;
        end
        for (int i = 0; i < 16; i++) begin
          state[i] ^= round_key[r][i];
        end
      end
      for (int i = 0; i < 16; i++) begin
        result[8 * i +: 8] = state[i];
      end
      return result;
    endfunction

    // Tag of ciphertext[0 .. length-1] with the AAD in bus order
    function logic [127:0] tag(logic [95:0] iv, logic [103:0] aad, int aad_length,
                               const ref bytes_t ciphertext, int length);
      logic [127:0] h = byte_reverse(encrypt('0));
      logic [127:0] y = '0;
      logic [127:0] block;
      logic [127:0] length_block;
      if (aad_length > 0) begin
        block = '0;
        for (int i = 0; i < aad_length; i++) begin
          block[8 * i +: 8] = aad[8 * i +: 8];
        end
        y = gf128_multiply(y ^ byte_reverse(block), h);
      end
      for (int offset = 0; offset < length; offset += 16) begin
        block = '0;
        for (int i = 0; i < 16 && offset + i < length; i++) begin
          block[8 * i +: 8] = ciphertext[offset + i];
        end
        y = gf128_multiply(y ^ byte_reverse(block), h);
      end
      length_block = {64'(aad_length) * 8, 64'(length) * 8};
      y = gf128_multiply(y ^ length_block, h);
      return byte_reverse(y) ^ encrypt(counter_block(iv, 1));
    endfunction
  endclass

  // Records

  typedef enum int {
    FRAMING_NONE,
    FRAMING_EARLY_LAST,
    FRAMING_MISSING_LAST,
    FRAMING_LAST_KEEP,
    FRAMING_MIDDLE_KEEP
  } framing_fault_t;

  typedef enum int {
    DAMAGE_NONE,
    DAMAGE_CIPHERTEXT,
    DAMAGE_TAG,
    DAMAGE_AAD
  } damage_t;

  // Settings of the record maker
  int next_record_id;
  longint unsigned address_high;

  class TlsRecord;
    int id;
    logic [255:0] key;
    bit aes256;
    logic [95:0] iv;
    logic [103:0] aad;
    int aad_length;
    int length;
    logic [31:0] flow;
    logic [63:0] address;
    logic [7:0] steer;
    bit sync;
    bytes_t payload;
    bytes_t host_data;
    bit tag_good;
    framing_fault_t framing;
    int framing_beat;

    // Predictions, -1 where the bench leaves the engine free
    int expect_lane = -1;
    int expect_streamed = -1;
    bit inject_either;
    int error_lines[$];

    // Cycles the source waits after each whole line of payload
    int line_pause;

    // Observations
    int sequence_number;
    bit arrived;
    bit completed;
    int writes_seen;
    int responses_seen;
    bit response_error;
    logic [3:0] first_awcache;
    logic [8:0] first_awuser;
    longint unsigned first_beat_cycle;
    longint unsigned last_beat_cycle;
    longint unsigned last_write_cycle;
    longint unsigned line_end_cycles[$];
    longint unsigned write_cycles[$];
    longint unsigned completion_cycle;
    logic [63:0] completion;

    function int written_bytes();
      return sync ? length - 16 : length;
    endfunction

    function int write_count();
      return (written_bytes() + 63) / 64;
    endfunction

    function int staging_lines();
      return (written_bytes() / 16 + 3) / 4;
    endfunction

    function int words();
      return (written_bytes() + 15) / 16;
    endfunction

    function int beat_count();
      return 3 + (length + 31) / 32;
    endfunction

    function bit bad_descriptor();
      return aad_length > 13 || address[5:0] != 0;
    endfunction

    function bit writes_nothing_at_dispatch();
      return bad_descriptor() || (sync && length < 16) || (!sync && length == 0);
    endfunction

    function bit dispatched();
      return !writes_nothing_at_dispatch();
    endfunction

    function logic [255:0] beat_data(int beat);
      logic [255:0] data = '0;
      case (beat)
        0: data = key;
        1: begin
          data[95:0] = iv;
          data[199:96] = aad;
          data[203:200] = 4'(aad_length);
          data[223:208] = 16'(length);
          data[255:224] = flow;
        end
        2: begin
          data[63:0] = address;
          data[71:64] = steer;
          data[72] = aes256;
          data[73] = sync;
        end
        default: begin
          for (int i = 0; i < 32; i++) begin
            if (32 * (beat - 3) + i < length) begin
              data[8 * i +: 8] = payload[32 * (beat - 3) + i];
            end
          end
        end
      endcase
      return data;
    endfunction

    function logic [31:0] beat_keep(int beat);
      int tail = (length - 32 * (beat - 3));
      logic [31:0] keep = '1;
      if (beat == beat_count() - 1 && beat >= 3 && tail < 32) begin
        keep = (32'd1 << tail) - 1;
      end
      if (framing == FRAMING_LAST_KEEP && beat == beat_count() - 1) begin
        keep = keep ^ 32'h8000_0001;
      end
      if (framing == FRAMING_MIDDLE_KEEP && beat == framing_beat) begin
        keep[31] = 1'b0;
      end
      return keep;
    endfunction

    function bit beat_last(int beat);
      bit last = beat == beat_count() - 1;
      if (framing == FRAMING_EARLY_LAST && beat == framing_beat) begin
        last = 1'b1;
      end
      if (framing == FRAMING_MISSING_LAST && beat == beat_count() - 1) begin
        last = 1'b0;
      end
      return last;
    endfunction

    function bit framing_error();
      return framing != FRAMING_NONE;
    endfunction

    function int framing_error_beat();
      if (framing == FRAMING_EARLY_LAST || framing == FRAMING_MIDDLE_KEEP) begin
        return framing_beat;
      end
      return beat_count() - 1;
    endfunction

    // Verdict once the writes are known
    function logic [2:0] expected_verdict();
      if (bad_descriptor()) begin
        return VERDICT_BAD_DESCRIPTOR;
      end
      if (sync && length < 16) begin
        return VERDICT_TAG_ERROR;
      end
      if (response_error) begin
        return VERDICT_WRITE_ERROR;
      end
      if (!sync) begin
        return VERDICT_UNSYNCED;
      end
      return tag_good ? VERDICT_PASS : VERDICT_TAG_ERROR;
    endfunction

    // Random plaintext encrypted into a record, then damaged as asked
    function void build(int length, bit aes256, int aad_request, bit sync, damage_t damage);
      AesKey cipher;
      logic [127:0] keystream;
      logic [127:0] tag_value;
      int data_length;
      id = next_record_id++;
      this.aes256 = aes256;
      key = {random64(), random64(), random64(), random64()};
      iv = {random32(), random64()};
      aad_length = aad_request < 0 ? random_range(0, 13) : aad_request;
      aad = '0;
      for (int i = 0; i < 13 && i < aad_length; i++) begin
        aad[8 * i +: 8] = 8'(random32());
      end

      // The engine must ignore AAD bytes past the length, and we fill them with nonzero bytes to
      // check it. They come from the key and not from the generator, to avoid moving the random
      // sequence of every run.
      for (int i = aad_length; i < 13; i++) begin
        aad[8 * i +: 8] = key[8 * i +: 8] | 8'h01;
      end
      this.length = length;
      flow = random32();
      steer = 8'(random32());
      this.sync = sync;
      tag_good = 1;
      framing = FRAMING_NONE;

      // Each record owns a 64 KB window of host memory below a random high part
      address = {address_high[63:40], 24'(id), 16'h0};
      if (length < 32768) begin
        address[15:6] = 10'(random_range(0, (65536 - length) / 64 - 1));
      end

      payload = new[length];
      if (!sync || length < 16) begin
        for (int i = 0; i < length; i++) begin
          payload[i] = 8'(random32());
        end
        host_data = payload;
        return;
      end

      // Encrypt random plaintext, then damage the record as asked
      data_length = length - 16;
      cipher = new(key, aes256);
      host_data = new[data_length];
      for (int offset = 0; offset < data_length; offset += 16) begin
        keystream = cipher.encrypt(counter_block(iv, 32'(offset / 16 + 2)));
        for (int i = 0; i < 16 && offset + i < data_length; i++) begin
          host_data[offset + i] = 8'(random32());
          payload[offset + i] = host_data[offset + i] ^ keystream[8 * i +: 8];
        end
      end
      tag_value = cipher.tag(iv, aad, aad_length, payload, data_length);
      for (int i = 0; i < 16; i++) begin
        payload[data_length + i] = tag_value[8 * i +: 8];
      end
      if (damage == DAMAGE_AAD && aad_length == 0) begin
        damage = DAMAGE_TAG;
      end
      if (damage == DAMAGE_CIPHERTEXT && data_length == 0) begin
        damage = DAMAGE_TAG;
      end
      case (damage)
        DAMAGE_CIPHERTEXT: begin
          int position = random_range(0, data_length - 1);
          byte unsigned flip = 8'(1 << random_range(0, 7));
          payload[position] ^= flip;
          host_data[position] ^= flip;
        end
        DAMAGE_TAG: begin
          int position = data_length + random_range(0, 15);
          payload[position] ^= 8'(1 << random_range(0, 7));
        end
        DAMAGE_AAD: begin
          int position = 8 * random_range(0, aad_length - 1) + random_range(0, 7);
          aad[position] = !aad[position];
        end
        default: ;
      endcase
      tag_good = damage == DAMAGE_NONE;
    endfunction
  endclass

  function automatic TlsRecord make_record(int length, bit aes256 = 0, int aad_length = -1,
                                           bit sync = 1, damage_t damage = DAMAGE_NONE);
    TlsRecord record = new();
    record.build(length, aes256, aad_length, sync, damage);
    return record;
  endfunction

  // Register accesses for the AXI4-Lite manager
  class AxilRequest;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit done;
    bit ok;
    longint unsigned accepted;
  endclass

  AxilRequest axil_write_queue[$];
  AxilRequest axil_read_queue[$];

  // Scoreboard state shared by the bus models

  TlsRecord send_queue[$];
  TlsRecord arrived[$];
  TlsRecord line_owner[longint unsigned];
  int records_in_flight;
  int records_completed;
  int records_lost;
  bit inject;
  bit inject_either;
  int arrival_count;

  // Counters as the engine should hold them
  longint unsigned model_records;
  longint unsigned model_tag_errors;
  longint unsigned model_unsynced;
  longint unsigned model_write_errors;
  longint unsigned model_bad_descriptors;
  longint unsigned model_streamed;
  longint unsigned model_framing_errors;
  longint unsigned model_holdoff;
  longint unsigned holdoff_uncertain;
  bit counters_unknown;

  // Measurements
  longint unsigned holdoff_max;
  longint unsigned holdoff_run;
  longint unsigned bytes_written;

  // Bus model settings
  int source_gap_percent;
  int aw_ready_percent;
  int w_ready_percent;
  int b_delay_max;
  longint unsigned b_stall_until;
  int cpl_ready_percent;
  longint unsigned cpl_stall_until;
  int axil_delay_max;

  function automatic void reset_settings();
    source_gap_percent = 0;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_delay_max = 0;
    b_stall_until = 0;
    cpl_ready_percent = 100;
    cpl_stall_until = 0;
    axil_delay_max = 0;
  endfunction

  function automatic void clear_model_counters();
    model_records = 0;
    model_tag_errors = 0;
    model_unsynced = 0;
    model_write_errors = 0;
    model_bad_descriptors = 0;
    model_streamed = 0;
    model_framing_errors = 0;
    model_holdoff = 0;
    holdoff_uncertain = 0;
    counters_unknown = 0;
  endfunction

  function automatic void initialize(longint unsigned seed);
    build_sbox();
    seed_random(seed);
    error_count = 0;
    cycle = 0;
    ctrl_cycle = 0;
    reset_release_cycle = 0;
    next_record_id = 0;
    address_high = random64();
    send_queue.delete();
    arrived.delete();
    axil_write_queue.delete();
    axil_read_queue.delete();
    line_owner.delete();
    records_in_flight = 0;
    records_completed = 0;
    records_lost = 0;
    inject = 1;
    inject_either = 0;
    arrival_count = 0;
    holdoff_max = 0;
    holdoff_run = 0;
    bytes_written = 0;
    clear_model_counters();
    reset_settings();
  endfunction

  function automatic void send(TlsRecord record, bit first = 0);
    for (int line = 0; line < record.write_count(); line++) begin
      line_owner[record.address[63:6] + 58'(line)] = record;
    end
    if (first) begin
      send_queue.push_front(record);
    end else begin
      send_queue.push_back(record);
    end
    records_in_flight++;
  endfunction

  function automatic void forget(TlsRecord record);
    for (int line = 0; line < record.write_count(); line++) begin
      line_owner.delete(record.address[63:6] + 58'(line));
    end
  endfunction

  // Every record that has arrived and not completed is lost in a reset of rst_n
  function automatic void lose_records_in_flight();
    while (arrived.size() > 0) begin
      TlsRecord record = arrived.pop_front();
      forget(record);
      records_lost++;
      records_in_flight--;
    end
    arrival_count = 0;
  endfunction

endpackage
