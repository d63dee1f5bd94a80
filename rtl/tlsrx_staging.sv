// Staging: eight 256 x 128 banks holding a ring of 512 lines of ciphertext
// and plaintext. Ring word w sits in bank w mod 8, row w / 8, so a line is
// four words in banks 0 to 3 or 4 to 7 and an ingress beat is a bank pair.
// Each cycle the banks are claimed in priority order: the cipher's read or
// write, then ingress writes, then a whole-line drain read. An ingress word
// whose bank the cipher holds waits in a one-word buffer and is written in
// a later cycle, ahead of new drain reads. Cipher reads and drain reads
// share the half-line select on the macro outputs, so a drain read is not
// started in a cycle with a cipher read.
module tlsrx_staging (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // cipher read-modify-write
  input  logic          cipher_valid,
  input  logic          cipher_write,
  input  logic [10:0]   cipher_word,
  input  logic [127:0]  cipher_data,
  output logic [127:0]  cipher_read_data,

  // ingress writes
  input  logic          write_low_valid,
  input  logic          write_high_valid,
  input  logic [1:0]    write_pair,
  input  logic [7:0]    write_row,
  input  logic [255:0]  write_data,
  output logic          blocked_low,
  output logic          blocked_high,
  output logic          buffer_valid,
  output logic          buffer_hold,

  // drain reads
  input  logic          drain_valid,
  input  logic [8:0]    drain_line,
  output logic          drain_grant,
  output logic [511:0]  drain_read_data
);

  localparam int BANKS = tlsrx_pkg::BANKS;

  // Requests by bank
  logic [2:0]       cipher_bank;
  logic [2:0]       low_bank;
  logic [2:0]       high_bank;
  logic [BANKS-1:0] cipher_claim;
  logic [BANKS-1:0] low_claim;
  logic [BANKS-1:0] high_claim;
  logic [BANKS-1:0] buffer_claim;
  logic [BANKS-1:0] drain_claim;
  logic [BANKS-1:0] drain_banks;
  logic [BANKS-1:0] busy;

  logic [2:0]   buffer_bank;
  logic [7:0]   buffer_row;
  logic [127:0] buffer_data;
  logic         buffer_write;

  assign cipher_bank = cipher_word[2:0];
  assign low_bank = {write_pair, 1'b0};
  assign high_bank = {write_pair, 1'b1};

  assign blocked_low = write_low_valid & cipher_valid & (cipher_bank == low_bank);
  assign blocked_high = write_high_valid & cipher_valid & (cipher_bank == high_bank);
  assign buffer_write = buffer_valid & !(cipher_valid & (cipher_bank == buffer_bank));
  assign buffer_hold = buffer_valid & !buffer_write;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      cipher_claim[b] = cipher_valid & (cipher_bank == 3'(b));
      low_claim[b] = write_low_valid & !blocked_low & (low_bank == 3'(b));
      high_claim[b] = write_high_valid & !blocked_high & (high_bank == 3'(b));
      buffer_claim[b] = buffer_write & (buffer_bank == 3'(b));
      busy[b] = cipher_claim[b] | (write_low_valid & (low_bank == 3'(b))) | (write_high_valid & (high_bank == 3'(b))) | (buffer_valid & (buffer_bank == 3'(b)));
    end
  end

  assign drain_banks = drain_line[0] ? 8'hF0 : 8'h0F;
  assign drain_grant = drain_valid & !(cipher_valid & !cipher_write) & !(|(busy & drain_banks));
  assign drain_claim = drain_grant ? drain_banks : '0;

  // Write buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= blocked_low | blocked_high | buffer_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (blocked_low) begin
      buffer_bank <= low_bank;
      buffer_row <= write_row;
      buffer_data <= write_data[127:0];
    end else if (blocked_high) begin
      buffer_bank <= high_bank;
      buffer_row <= write_row;
      buffer_data <= write_data[255:128];
    end
  end

  // The cipher holds a bank for at most two cycles in a row, so a buffered
  // word is always written before the next beat for its bank pair arrives.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(buffer_hold && (blocked_low || blocked_high)));
    end
  end

  // Bank registers and banks; the write data register loads only for a
  // write, so it sits behind a clock gate instead of a hold mux
  logic [BANKS-1:0][127:0] read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic         enable_q;
    logic         write_q;
    logic [7:0]   row_q;
    logic [127:0] data_q;
    logic         ingress_claim;
    logic         data_load;
    logic [127:0] data_d;

    assign ingress_claim = (b % 2 == 0) ? low_claim[b] : high_claim[b];
    assign data_load = (cipher_claim[b] & cipher_write) | ingress_claim | buffer_claim[b];

    // One write source at most is claimed for a bank, so the select is an
    // AND-OR of the three sources rather than a priority chain.
    assign data_d = ({128{cipher_claim[b]}} & cipher_data)
                  | ({128{buffer_claim[b]}} & buffer_data)
                  | ({128{ingress_claim}} & ((b % 2 == 0) ? write_data[127:0] : write_data[255:128]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= cipher_claim[b] | ingress_claim | buffer_claim[b] | drain_claim[b];
      end
    end

    always_ff @(posedge clk) begin
      if (cipher_claim[b]) begin
        write_q <= cipher_write;
        row_q <= cipher_word[10:3];
      end else if (ingress_claim) begin
        write_q <= 1'b1;
        row_q <= write_row;
      end else if (buffer_claim[b]) begin
        write_q <= 1'b1;
        row_q <= buffer_row;
      end else begin
        write_q <= 1'b0;
        row_q <= drain_line[8:1];
      end
    end

    tlsrx_lane_gated_register #(
      .WIDTH (128)
    ) u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (data_load),
      .d       (data_d),
      .q       (data_q)
    );

    tlsrx_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (enable_q),
      .write      (write_q),
      .address    (row_q),
      .write_data (data_q),
      .read_data  (read_data[b])
    );
  end

  // Read return: the selects follow the read by two cycles, so the macro
  // outputs pass the half-line select, and for the cipher a word select, on
  // their way to a register in the drain or the decrypt unit. The selects
  // are kept one-hot to make each an AND-OR.
  logic       cipher_read;
  logic       half_1;
  logic [1:0] half_2;
  logic [1:0] word_1;
  logic [3:0] word_2;

  assign cipher_read = cipher_valid & !cipher_write;

  always_ff @(posedge clk) begin
    half_1 <= cipher_read ? cipher_bank[2] : drain_line[0];
    half_2 <= {half_1, !half_1};
    word_1 <= cipher_bank[1:0];
    word_2 <= 4'b0001 << word_1;
  end

  always_comb begin
    cipher_read_data = '0;
    for (int j = 0; j < 4; j++) begin
      drain_read_data[128*j +: 128] = ({128{half_2[1]}} & read_data[4+j]) | ({128{half_2[0]}} & read_data[j]);
      cipher_read_data = cipher_read_data | ({128{word_2[j]}} & drain_read_data[128*j +: 128]);
    end
  end

endmodule
