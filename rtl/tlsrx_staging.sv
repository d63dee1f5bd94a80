// Staging: eight 256 x 128 banks holding the ring of 512 lines, with word w
// in bank w mod 8, row w / 8. Each cycle the banks are claimed in priority
// order (the cipher's read or write, ingress writes, then a whole-line drain
// read), and an ingress word whose bank the cipher holds waits in a one-word
// buffer. The claims are registered in the logic band, each bank takes its
// own address and data in its channel a cycle later, and each channel
// registers its read word before it returns, so read data comes back four
// cycles after the claim.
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
  localparam int CHANNELS = BANKS / 2;

  // Requests by bank
  logic [2:0]       cipher_bank;
  logic [2:0]       low_bank;
  logic [2:0]       high_bank;
  logic [BANKS-1:0] cipher_claim;
  logic [BANKS-1:0] low_claim;
  logic [BANKS-1:0] high_claim;
  logic [BANKS-1:0] ingress_claim;
  logic [BANKS-1:0] buffer_claim;
  logic [BANKS-1:0] drain_claim;
  logic [BANKS-1:0] drain_banks;
  logic [BANKS-1:0] busy;

  logic [2:0]   buffer_bank;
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
      ingress_claim[b] = (b % 2 == 0) ? low_claim[b] : high_claim[b];
      buffer_claim[b] = buffer_write & (buffer_bank == 3'(b));
      busy[b] = cipher_claim[b] | (write_low_valid & (low_bank == 3'(b))) | (write_high_valid & (high_bank == 3'(b))) | (buffer_valid & (buffer_bank == 3'(b)));
    end
  end

  // A channel has one read register, so a drain read waits for a cycle
  // without a cipher read.
  assign drain_banks = drain_line[0] ? 8'hF0 : 8'h0F;
  assign drain_grant = drain_valid & !(cipher_valid & !cipher_write) & !(|(busy & drain_banks));
  assign drain_claim = drain_grant ? drain_banks : '0;

  // Claims and ingress beat, registered in the logic band
  logic [BANKS-1:0] request_enable;
  logic [BANKS-1:0] request_write;
  logic [BANKS-1:0] select_cipher;
  logic [BANKS-1:0] select_ingress;
  logic [BANKS-1:0] select_buffer;
  logic [BANKS-1:0] select_drain;
  logic [255:0]     ingress_data;
  logic [7:0]       ingress_row;
  logic             ingress_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_enable <= '0;
      request_write <= '0;
    end else begin
      request_enable <= cipher_claim | ingress_claim | buffer_claim | drain_claim;
      request_write <= (cipher_write ? cipher_claim : '0) | ingress_claim | buffer_claim;
    end
  end

  always_ff @(posedge clk) begin
    select_cipher <= cipher_claim;
    select_ingress <= ingress_claim;
    select_buffer <= buffer_claim;
    select_drain <= drain_claim;
  end

  assign ingress_load = write_low_valid | write_high_valid;

  tlsrx_lane_gated_register #(
    .WIDTH (256)
  ) u_ingress (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ingress_load),
    .d       (write_data),
    .q       (ingress_data)
  );

  always_ff @(posedge clk) begin
    if (ingress_load) begin
      ingress_row <= write_row;
    end
  end

  // Write buffer. Its word and row are copied from the registered beat a
  // cycle after the block, so a buffered word that is written in the same
  // cycle as a new word is blocked still reaches its channel intact.
  logic         buffer_fill;
  logic         buffer_fill_high;
  logic [7:0]   buffer_row;
  logic [127:0] buffer_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_fill <= 1'b0;
    end else begin
      buffer_valid <= blocked_low | blocked_high | buffer_hold;
      buffer_fill <= blocked_low | blocked_high;
    end
  end

  always_ff @(posedge clk) begin
    buffer_fill_high <= blocked_high;
    if (blocked_low) begin
      buffer_bank <= low_bank;
    end else if (blocked_high) begin
      buffer_bank <= high_bank;
    end
    if (buffer_fill) begin
      buffer_row <= ingress_row;
    end
  end

  tlsrx_lane_gated_register #(
    .WIDTH (128)
  ) u_buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (buffer_fill),
    .d       (buffer_fill_high ? ingress_data[255:128] : ingress_data[127:0]),
    .q       (buffer_data)
  );

  // The cipher never claims banks in two cycles in a row, so a buffered word
  // is written in the cycle after its block, before the next beat for its
  // bank pair arrives.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(buffer_hold && (blocked_low || blocked_high)));
    end
  end

  // Bank registers in the channels. Every source is a register that holds
  // its value in the cycle after the claim, and the selects are one-hot, so
  // each input is an AND-OR of registered values.
  logic [BANKS-1:0]        bank_enable;
  logic [BANKS-1:0]        bank_write;
  logic [BANKS-1:0][127:0] read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [7:0]   row_q;
    logic [127:0] data_q;
    logic [127:0] ingress_word;
    logic [127:0] data_d;

    assign ingress_word = (b % 2 == 0) ? ingress_data[127:0] : ingress_data[255:128];
    assign data_d = ({128{select_cipher[b]}} & cipher_data)
                  | ({128{select_buffer[b]}} & buffer_data)
                  | ({128{select_ingress[b]}} & ingress_word);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable[b] <= 1'b0;
      end else begin
        bank_enable[b] <= request_enable[b];
      end
    end

    always_ff @(posedge clk) begin
      bank_write[b] <= request_write[b];
      row_q <= ({8{select_cipher[b]}} & cipher_word[10:3])
             | ({8{select_ingress[b]}} & ingress_row)
             | ({8{select_buffer[b]}} & buffer_row)
             | ({8{select_drain[b]}} & drain_line[8:1]);
    end

    tlsrx_lane_gated_register #(
      .WIDTH (128)
    ) u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (request_write[b]),
      .d       (data_d),
      .q       (data_q)
    );

    tlsrx_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (row_q),
      .write_data (data_q),
      .read_data  (read_data[b])
    );
  end

  // Read registers in the channels. At most one bank of a channel reads in
  // a cycle, and the macro output is used only in the cycle after the read.
  logic [CHANNELS-1:0][127:0] read_word;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic return_valid;
    logic return_high;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_valid <= 1'b0;
      end else begin
        return_valid <= (bank_enable[c] & !bank_write[c]) | (bank_enable[c + CHANNELS] & !bank_write[c + CHANNELS]);
      end
    end

    always_ff @(posedge clk) begin
      return_high <= bank_enable[c + CHANNELS] & !bank_write[c + CHANNELS];
    end

    tlsrx_lane_gated_register #(
      .WIDTH (128)
    ) u_read (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (return_valid),
      .d       (return_high ? read_data[c + CHANNELS] : read_data[c]),
      .q       (read_word[c])
    );
  end

  // Read return. The cipher's word stays at the head of its queue until the
  // write, so its word address picks the channel directly.
  assign cipher_read_data = read_word[cipher_word[1:0]];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_line
    assign drain_read_data[128*c +: 128] = read_word[c];
  end

endmodule
