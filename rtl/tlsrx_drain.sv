// Drain: offers each record's lines to the top in ring order and posts the
// record's result. A record that fits waits for its verdict, then drains
// every line or purges them all; a streamed record offers a line once its
// words are decrypted, and an unsynced one once they have landed. A line is
// read from four banks at once and comes back from the channels' read
// registers four cycles later into the port registers, with the partial
// last word taken from the slot's tail.
module tlsrx_drain (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // record state
  input  logic [1:0]          slot_described,
  input  logic [1:0]          slot_checked,
  input  logic [1:0]          slot_pass,
  input  logic [1:0]          slot_sync,
  input  logic [1:0]          slot_stream,
  input  logic [1:0][15:0]    slot_length,
  input  logic [1:0][8:0]     slot_start_line,
  input  logic [1:0][57:0]    slot_address,
  input  logic [1:0][7:0]     slot_steer,
  input  logic [1:0][5:0]     slot_entry,
  input  logic [1:0][127:0]   slot_tail_low,
  input  logic [1:0]          slot_landed,
  input  logic                ingress_slot,
  input  logic [12:0]         landed_words,
  input  logic [1:0][12:0]    decrypted_words,
  input  logic                cfg_inject,
  output logic [1:0]          record_release,

  // staging reads
  output logic                drain_valid,
  output logic [8:0]          drain_line,
  input  logic                drain_grant,
  input  logic [511:0]        drain_read_data,

  // lane ports
  output logic                crd_line,
  output logic                crd_slot,
  output logic                drn_valid,
  input  logic                drn_grant,
  output logic [511:0]        drn_data,
  output logic [63:0]         drn_strb,
  output logic [57:0]         drn_line_addr,
  output logic                drn_inject,
  output logic [7:0]          drn_steer,
  output logic [5:0]          drn_tag,
  output logic                res_valid,
  output logic [5:0]          res_tag,
  output logic [2:0]          res_verdict,
  output logic                res_streamed,
  output logic [15:0]         res_length,
  output logic [10:0]         res_lines
);

  localparam logic [3:0] DRAIN_IDLE = 4'd0;
  localparam logic [3:0] DRAIN_VERDICT = 4'd1;
  localparam logic [3:0] DRAIN_PURGE = 4'd2;
  localparam logic [3:0] DRAIN_LINE = 4'd3;
  localparam logic [3:0] DRAIN_FETCH = 4'd4;
  localparam logic [3:0] DRAIN_ACCESS = 4'd5;
  localparam logic [3:0] DRAIN_RETURN = 4'd6;
  localparam logic [3:0] DRAIN_LOAD = 4'd7;
  localparam logic [3:0] DRAIN_OFFER = 4'd8;
  localparam logic [3:0] DRAIN_POST = 4'd9;

  logic [3:0]  state;
  logic        slot;
  logic [10:0] lines_left;
  logic [10:0] staging_left;
  logic [8:0]  ring_line;
  logic [57:0] line_address;
  logic [12:0] words_needed;
  logic [12:0] record_words;
  logic        taken;

  // Record in the drain slot
  logic [15:0] length;
  logic        fit;
  logic        streamed;
  logic        unsynced;
  logic [12:0] words;
  logic [10:0] write_lines;
  logic [10:0] ring_lines;
  logic        purge;

  assign length = slot_length[slot];
  assign unsynced = !slot_sync[slot];
  assign streamed = slot_sync[slot] & slot_stream[slot];
  assign fit = slot_sync[slot] & !slot_stream[slot];
  assign words = {1'b0, length[15:4]} + {12'd0, |length[3:0]};
  assign write_lines = {1'b0, length[15:6]} + {10'd0, |length[5:0]};
  assign ring_lines = {1'b0, length[15:6]} + {10'd0, |length[5:4]};
  assign purge = fit & !slot_pass[slot];

  // Line readiness
  logic line_ready;

  always_comb begin
    if (fit) begin
      line_ready = 1'b1;
    end else if (streamed) begin
      line_ready = slot_checked[slot] | (decrypted_words[slot] >= words_needed);
    end else begin
      line_ready = slot_landed[slot] | ((ingress_slot == slot) & (landed_words >= words_needed));
    end
  end

  assign drain_valid = (state == DRAIN_LINE) & (lines_left != '0) & line_ready & (staging_left != '0);
  assign drain_line = ring_line;

  // Sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DRAIN_IDLE;
      slot <= 1'b0;
    end else begin
      case (state)
        DRAIN_IDLE: begin
          if (slot_described[slot]) begin
            state <= fit ? DRAIN_VERDICT : DRAIN_LINE;
          end
        end
        DRAIN_VERDICT: begin
          if (slot_checked[slot]) begin
            if (!slot_pass[slot]) begin
              state <= (staging_left != '0) ? DRAIN_PURGE : DRAIN_POST;
            end else begin
              state <= DRAIN_LINE;
            end
          end
        end
        DRAIN_PURGE: begin
          if (staging_left == 11'd1) begin
            state <= DRAIN_POST;
          end
        end
        DRAIN_LINE: begin
          if (lines_left == '0) begin
            if (slot_checked[slot]) begin
              state <= DRAIN_POST;
            end
          end else if (line_ready && ((staging_left == '0) || drain_grant)) begin
            state <= DRAIN_FETCH;
          end
        end
        DRAIN_FETCH: begin
          state <= DRAIN_ACCESS;
        end
        DRAIN_ACCESS: begin
          state <= DRAIN_RETURN;
        end
        DRAIN_RETURN: begin
          state <= DRAIN_LOAD;
        end
        DRAIN_LOAD: begin
          state <= DRAIN_OFFER;
        end
        DRAIN_OFFER: begin
          if (taken) begin
            state <= DRAIN_LINE;
          end
        end
        DRAIN_POST: begin
          state <= DRAIN_IDLE;
          slot <= !slot;
        end
        default: begin
          state <= DRAIN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN_IDLE) begin
      lines_left <= write_lines;
      staging_left <= ring_lines;
      ring_line <= slot_start_line[slot];
      line_address <= slot_address[slot];
      record_words <= words;
      words_needed <= (words > 13'd4) ? 13'd4 : words;
    end else if ((state == DRAIN_PURGE) || ((state == DRAIN_OFFER) && taken)) begin
      lines_left <= lines_left - {10'd0, state == DRAIN_OFFER};
      staging_left <= (staging_left != '0) ? (staging_left - 11'd1) : '0;
      ring_line <= ring_line + 9'd1;
      line_address <= line_address + 58'd1;
      words_needed <= ((record_words - words_needed) > 13'd4) ? (words_needed + 13'd4) : record_words;
    end
  end

  // Line assembly
  logic        last_line;
  logic        partial_here;
  logic [1:0]  partial_position;
  logic [63:0] last_strobe;

  assign last_line = lines_left == 11'd1;
  assign partial_here = last_line & (length[3:0] != '0);
  assign partial_position = length[5:4];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      last_strobe[i] = (length[5:0] == '0) | (length[5:0] > 6'(i));
    end
  end

  // Port registers. The grant clears drn_valid in the next cycle, so it is
  // the one lane input that reaches logic before its edge register.
  logic load;

  assign load = state == DRAIN_LOAD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      drn_valid <= load | (drn_valid & !drn_grant);
      taken <= drn_valid & drn_grant;
    end
  end

  logic [511:0] line_data;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (partial_here && (partial_position == 2'(j))) begin
        line_data[128*j +: 128] = slot_tail_low[slot];
      end else begin
        line_data[128*j +: 128] = drain_read_data[128*j +: 128];
      end
    end
  end

  tlsrx_lane_gated_register #(
    .WIDTH (649)
  ) u_line (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load),
    .d       ({line_data,
                last_line ? last_strobe : 64'hFFFF_FFFF_FFFF_FFFF,
                line_address,
                fit & cfg_inject,
                (fit & cfg_inject) ? slot_steer[slot] : 8'd0,
                slot_entry[slot]}),
    .q       ({drn_data, drn_strb, drn_line_addr, drn_inject, drn_steer, drn_tag})
  );

  // Credits and result
  logic post;

  assign post = state == DRAIN_POST;
  assign record_release = {post & slot, post & !slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_line <= 1'b0;
      crd_slot <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      crd_line <= (state == DRAIN_PURGE) | ((state == DRAIN_OFFER) & taken & (staging_left != '0));
      crd_slot <= post;
      res_valid <= post;
    end
  end

  always_ff @(posedge clk) begin
    if (post) begin
      res_tag <= slot_entry[slot];
      res_streamed <= !fit;
      res_length <= purge ? '0 : length;
      res_lines <= purge ? '0 : write_lines;
      if (unsynced) begin
        res_verdict <= tlsrx_pkg::VERDICT_UNSYNCED;
      end else if (slot_pass[slot]) begin
        res_verdict <= tlsrx_pkg::VERDICT_PASS;
      end else begin
        res_verdict <= tlsrx_pkg::VERDICT_TAG_ERROR;
      end
    end
  end

endmodule
