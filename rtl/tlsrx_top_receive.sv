// Receive port with a four-beat queue in front of the dispatcher.
// Beats are written straight from the pins into the queue entries, and
// rx_tready is a register that is high while one more beat fits. A tracker
// follows the length field of the accepted beats, so each entry carries
// whether it ends its record. The port stops exactly at a record boundary
// when CONTROL.enable is 0 or when all 64 completion entries are in use,
// counting a record's entry from its first accepted beat.
module tlsrx_top_receive (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         scan_en,
  input  logic         enable,

  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,

  output logic [2:0]   queue_count,
  output logic [255:0] queue_head,
  output logic         queue_head_last,
  output logic [15:0]  queue_length,
  output logic [3:0]   queue_aad_length,
  output logic         queue_synced,
  output logic [5:0]   queue_address_low,
  input  logic         queue_pop,

  input  logic         entry_return,
  output logic [6:0]   entries_used,

  output logic         framing_error,
  output logic         holdoff
);

  import tlsrx_pkg::*;

  localparam int DEPTH = 4;

  logic accept;

  assign accept = rx_tvalid & rx_tready;

  // Record tracker on accepted beats
  localparam logic [1:0] ROLE_KEY = 2'd0;
  localparam logic [1:0] ROLE_SECOND = 2'd1;
  localparam logic [1:0] ROLE_THIRD = 2'd2;
  localparam logic [1:0] ROLE_PAYLOAD = 2'd3;

  logic [1:0]  role;
  logic [1:0]  role_next;
  logic [11:0] payload_left;
  logic [15:0] record_length;
  logic [11:0] payload_beats;
  logic        beat_ends_record;

  assign payload_beats = 12'((17'(record_length) + 17'd31) >> 5);
  assign beat_ends_record = (role == ROLE_THIRD && payload_beats == 12'd0) || (role == ROLE_PAYLOAD && payload_left == 12'd0);

  always_comb begin
    role_next = role;
    if (accept) begin
      case (role)
        ROLE_KEY: role_next = ROLE_SECOND;
        ROLE_SECOND: role_next = ROLE_THIRD;
        ROLE_THIRD: role_next = beat_ends_record ? ROLE_KEY : ROLE_PAYLOAD;
        default: role_next = beat_ends_record ? ROLE_KEY : ROLE_PAYLOAD;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      role <= ROLE_KEY;
      payload_left <= '0;
    end else begin
      role <= role_next;
      if (accept && role == ROLE_THIRD) begin
        payload_left <= payload_beats - 12'd1;
      end else if (accept && role == ROLE_PAYLOAD) begin
        payload_left <= payload_left - 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && role == ROLE_SECOND) begin
      record_length <= rx_tdata[223:208];
    end
  end

  // Queue entries, written from the pins
  logic [256:0]     entry [DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count_next;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    tlsrx_top_gated_register #(
      .WIDTH (257)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (accept && write_pointer == 2'(i)),
      .d       ({beat_ends_record, rx_tdata}),
      .q       (entry[i])
    );
  end

  assign count_next = queue_count + 3'(accept) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(accept);
      read_pointer <= read_pointer + 2'(queue_pop);
      queue_count <= count_next;
    end
  end

  // Head read as an AND-OR over the decoded pointer, which takes fewer
  // cells than a mux tree in a library without a mux cell
  logic [256:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == 2'(i)) begin
        head_entry = head_entry | entry[i];
      end
    end
  end

  assign queue_head = head_entry[255:0];
  assign queue_head_last = head_entry[256];
  // Descriptor fields of the second and third beat
  logic [1:0] second_pointer;
  logic [1:0] third_pointer;

  assign second_pointer = read_pointer + 2'd1;
  assign third_pointer = read_pointer + 2'd2;
  assign queue_length = entry[second_pointer][223:208];
  assign queue_aad_length = entry[second_pointer][203:200];
  assign queue_synced = entry[third_pointer][73];
  assign queue_address_low = entry[third_pointer][5:0];

  // Completion entries, taken with a record's first beat and returned on
  // the completion handshake
  logic [6:0] entries_next;

  assign entries_next = entries_used + 7'(accept && role == ROLE_KEY) - 7'(entry_return);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entries_used <= '0;
    end else begin
      entries_used <= entries_next;
    end
  end

  // Ready while one more beat fits. At a record boundary the port also
  // waits for a free completion entry and for CONTROL.enable.
  logic boundary_hold;

  assign boundary_hold = (role_next == ROLE_KEY) && (!enable || entries_next == 7'(CPL_ENTRIES));

  always_ff @(posedge clk) begin
    if (!port_reset_n || !reset_n) begin
      rx_tready <= 1'b0;
    end else begin
      rx_tready <= (count_next < 3'(DEPTH)) && !boundary_hold;
    end
  end

  // Framing check on the accepted beat, one cycle later
  logic        check;
  logic        expected_last;
  logic [4:0]  expected_bytes;
  logic [31:0] expected_keep;
  logic        received_last;
  logic [31:0] received_keep;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check <= 1'b0;
      holdoff <= 1'b0;
    end else begin
      check <= accept;
      holdoff <= rx_tvalid & ~rx_tready;
    end
  end

  always_ff @(posedge clk) begin
    expected_last <= beat_ends_record;
    expected_bytes <= record_length[4:0];
    received_last <= rx_tlast;
    received_keep <= rx_tkeep;
  end

  assign expected_keep = (expected_last && expected_bytes != 5'd0) ? ((32'd1 << expected_bytes) - 32'd1) : 32'hFFFF_FFFF;
  assign framing_error = check & ((received_last != expected_last) | (received_keep != expected_keep));

endmodule
