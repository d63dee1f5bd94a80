// Dispatcher at the west end of the spine.
// Once the three descriptor beats of a record are in the receive queue, it
// checks the descriptor and picks a lane in two cycles. The record goes to
// the lane with the fewest queued AES blocks among those with a free slot
// and the record's line count free, or else to the lane with a free slot
// and the most free lines, where it streams. Its beats then go down the
// ingress broadcast, each 64-byte staging line against a line credit of the
// lane. Records that would write nothing get a completion entry but no lane.
module tlsrx_dispatch (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         control_enable,
  input  logic         control_inject,
  output logic         receive_enable,

  // Receive queue
  input  logic [2:0]   queue_count,
  input  logic [255:0] queue_head,
  input  logic         queue_head_last,
  input  logic [15:0]  queue_length,
  input  logic [3:0]   queue_aad_length,
  input  logic         queue_synced,
  input  logic [5:0]   queue_address_low,
  output logic         queue_pop,

  // Credits from the lanes
  input  logic [7:0]   line_credit,
  input  logic [7:0]   slot_credit,
  input  logic [7:0]   block_credit,

  // Ingress broadcast, into the west column
  output logic [7:0]   beat_lane,
  output logic         beat_first,
  output logic         beat_last,
  output logic [255:0] beat_data,
  output logic         beat_record,
  output logic [2:0]   beat_verdict,
  output logic         beat_inject,

  output logic [7:0]   status_lane_busy
);

  import tlsrx_pkg::*;

  localparam int QUEUED_BITS = 14;

  // Control, taken into the clk domain. The copies have no reset of their
  // own: they follow CONTROL in reset too, so from the first edge after a
  // reset of rst_n alone they hold the value that CONTROL kept.
  always_ff @(posedge clk) begin
    receive_enable <= control_enable;
    beat_inject <= control_inject;
  end

  // States
  typedef enum logic [2:0] {
    STATE_WAIT,
    STATE_CHOOSE,
    STATE_KEY,
    STATE_SECOND,
    STATE_THIRD,
    STATE_PAYLOAD
  } state_t;

  state_t state;

  // Lane credits
  logic [9:0]             free_lines [LANES];
  logic [1:0]             free_slots [LANES];
  logic [QUEUED_BITS-1:0] queued_blocks [LANES];
  logic [5:0]             next_entry;

  // Descriptor check, from the second and third beat. A record fits a lane
  // when 4 x free lines covers its whole words, so the check needs no adder
  // between the receive queue and the compare.
  logic [15:0] length;
  logic [3:0]  aad_length;
  logic        synced;
  logic [11:0] record_words;
  logic [10:0] record_lines;
  logic [12:0] record_blocks;
  logic [2:0]  early_verdict;
  logic [7:0]  fits;
  logic [7:0]  slot_free;

  assign length = queue_length;
  assign aad_length = queue_aad_length;
  assign synced = queue_synced;
  assign record_words = length[15:4] - 12'(synced);
  assign record_lines = 11'((13'(record_words) + 13'd3) >> 2);
  assign record_blocks = synced ? 13'(length[15:4]) + 13'(|length[3:0]) + 13'd1 : 13'd0;

  always_comb begin
    if (aad_length > 4'd13 || queue_address_low != 6'd0) begin
      early_verdict = VERDICT_BAD_DESCRIPTOR;
    end else if (synced && length < 16'd16) begin
      early_verdict = VERDICT_TAG_ERROR;
    end else if (!synced && length == 16'd0) begin
      early_verdict = VERDICT_UNSYNCED;
    end else begin
      early_verdict = VERDICT_PASS;
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      slot_free[i] = free_slots[i] != 2'd0;
      fits[i] = slot_free[i] && {free_lines[i], 1'b0, synced} >= length[15:4];
    end
  end

  logic [2:0]  checked_verdict;
  logic [10:0] checked_lines;
  logic [12:0] checked_blocks;
  logic [7:0]  checked_fits;
  logic [7:0]  checked_slots;
  logic        check;

  assign check = state == STATE_WAIT;

  always_ff @(posedge clk) begin
    if (check) begin
      checked_verdict <= early_verdict;
      checked_lines <= record_lines;
      checked_blocks <= record_blocks;
      checked_fits <= fits;
      checked_slots <= slot_free;
    end
  end

  // Lane choice, on the snapshot of the check cycle. Credits only grow
  // until the record is taken, so a lane that fitted still fits. A slot
  // that frees after the check must not send the record to stream, so the
  // record goes back to the check when no lane had a free slot then.
  logic [7:0] fewest_queued;
  logic [7:0] most_free;

  tlsrx_top_lane_pick #(
    .WIDTH   (QUEUED_BITS),
    .LARGEST (1'b0)
  ) u_fewest_queued (
    .clk       (clk),
    .load      (check),
    .value     (queued_blocks),
    .candidate (checked_fits),
    .pick      (fewest_queued)
  );

  tlsrx_top_lane_pick #(
    .WIDTH   (10),
    .LARGEST (1'b1)
  ) u_most_free (
    .clk       (clk),
    .load      (check),
    .value     (free_lines),
    .candidate (checked_slots),
    .pick      (most_free)
  );

  logic       record_to_lane;
  logic       choose;
  logic       take;
  logic [7:0] chosen_mask;
  logic [2:0] chosen_lane;
  logic       chosen_stream;

  assign record_to_lane = checked_verdict == VERDICT_PASS;
  assign chosen_stream = ~(|checked_fits);
  assign chosen_mask = chosen_stream ? most_free : fewest_queued;
  assign choose = (state == STATE_CHOOSE) && (!record_to_lane || (|checked_slots));

  always_comb begin
    chosen_lane = '0;
    for (int i = 0; i < LANES; i++) begin
      if (chosen_mask[i]) begin
        chosen_lane = chosen_lane | 3'(i);
      end
    end
  end

  // Record being sent. The choice is registered, and the credits are taken
  // in the next cycle together with the first beat, to keep the lane pick
  // and the counter update in separate cycles.
  logic [2:0]  lane;
  logic [7:0]  lane_mask;
  logic        stream;
  logic [5:0]  entry;
  logic [2:0]  verdict;
  logic [10:0] lines_left;
  logic        odd_beat;

  assign take = state == STATE_KEY;

  always_ff @(posedge clk) begin
    if (choose) begin
      lane <= chosen_lane;
      lane_mask <= record_to_lane ? chosen_mask : 8'd0;
      stream <= chosen_stream;
      entry <= next_entry;
      verdict <= checked_verdict;
    end
  end

  // A line credit is spent on the first beat of each 64-byte line while the
  // record still has staging lines. The tag and a partial last word stay in
  // the lane's record table, so the beats that carry them need no credit.
  logic need_line;
  logic line_sent;
  logic send;

  assign need_line = !odd_beat && lines_left != 11'd0 && lane_mask != 8'd0;
  assign send = (state == STATE_PAYLOAD) && queue_count != 3'd0 && (!need_line || free_lines[lane] != 10'd0);
  assign line_sent = send && need_line;

  always_ff @(posedge clk) begin
    if (choose) begin
      lines_left <= checked_lines;
      odd_beat <= 1'b0;
    end else if (send) begin
      odd_beat <= ~odd_beat;
      if (line_sent) begin
        lines_left <= lines_left - 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_WAIT;
    end else begin
      case (state)
        STATE_WAIT: begin
          if (queue_count >= 3'd3) begin
            state <= STATE_CHOOSE;
          end
        end
        STATE_CHOOSE: begin
          if (choose) begin
            state <= STATE_KEY;
          end else begin
            state <= STATE_WAIT;
          end
        end
        STATE_KEY: begin
          state <= STATE_SECOND;
        end
        STATE_SECOND: begin
          state <= STATE_THIRD;
        end
        STATE_THIRD: begin
          if (queue_head_last) begin
            state <= STATE_WAIT;
          end else begin
            state <= STATE_PAYLOAD;
          end
        end
        default: begin
          if (send && queue_head_last) begin
            state <= STATE_WAIT;
          end
        end
      endcase
    end
  end

  // Beats to the west column
  logic emit;

  assign emit = state == STATE_KEY || state == STATE_SECOND || state == STATE_THIRD || send;
  assign queue_pop = emit;

  always_comb begin
    beat_lane = emit ? lane_mask : 8'd0;
    beat_first = state == STATE_KEY;
    beat_last = queue_head_last;
    beat_record = state == STATE_SECOND;
    beat_verdict = verdict;
    beat_data = queue_head;
    if (state == STATE_THIRD) begin
      beat_data[255:224] = {25'd0, entry, stream};
    end
  end

  // Credit counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < LANES; i++) begin
        free_lines[i] <= 10'(STAGING_LINES);
        free_slots[i] <= 2'(RECORD_SLOTS);
        queued_blocks[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        free_lines[i] <= free_lines[i] + 10'(line_credit[i]) - 10'(line_sent && lane == 3'(i));
        free_slots[i] <= free_slots[i] + 2'(slot_credit[i]) - 2'(take && lane_mask[i]);
        queued_blocks[i] <= queued_blocks[i] + ((take && lane_mask[i]) ? QUEUED_BITS'(checked_blocks) : '0) - QUEUED_BITS'(block_credit[i]);
      end
    end
  end

  // Completion entries are counted at the receive port, which holds a new
  // record back while none is free, so every record here has one
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_entry <= '0;
    end else if (take) begin
      next_entry <= next_entry + 6'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      status_lane_busy[i] = free_slots[i] != 2'(RECORD_SLOTS);
    end
  end

endmodule
