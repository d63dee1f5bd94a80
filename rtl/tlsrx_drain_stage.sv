// One lane column of the eastward line merge and result merge.
// A line enters the bus at this column only in a slot that no column to the
// west has granted, which slot_taken tracks one cycle ahead of the data, so
// the bus never stalls. Strobes travel as the index of the line's last byte,
// since they are always a prefix. The east column leaves its line
// unregistered, because the write manager's landing buffer takes it. The column holds one line credit from the write
// manager and alternates its grant between the north and south lane. Results
// are merged in fixed slots. This column inserts when the phase counter
// equals 2 x COLUMN mod 4, a slot that no result from the west can occupy.
module tlsrx_drain_stage #(
  parameter int COLUMN = 0,
  parameter bit REGISTERED = 1'b1
) (
  input  logic                  clk,
  input  logic                  reset_n,

  // Lines from the west
  input  logic                  line_valid_in,
  input  logic [511:0]          line_data_in,
  input  logic [5:0]            line_last_byte_in,
  input  logic [57:0]           line_address_in,
  input  logic                  line_inject_in,
  input  logic [7:0]            line_steer_in,
  input  logic [5:0]            line_tag_in,
  input  logic [2:0]            line_lane_in,
  input  logic                  slot_taken_in,

  // Lines to the east
  output logic                  line_valid_out,
  output logic [511:0]          line_data_out,
  output logic [5:0]            line_last_byte_out,
  output logic [57:0]           line_address_out,
  output logic                  line_inject_out,
  output logic [7:0]            line_steer_out,
  output logic [5:0]            line_tag_out,
  output logic [2:0]            line_lane_out,
  output logic                  slot_taken_out,

  // This column's lanes, index 0 north and 1 south
  input  logic [1:0]            drn_valid,
  output logic [1:0]            drn_grant,
  input  logic [1:0][511:0]     drn_data,
  input  logic [1:0][63:0]      drn_strb,
  input  logic [1:0][57:0]      drn_line_addr,
  input  logic [1:0]            drn_inject,
  input  logic [1:0][7:0]       drn_steer,
  input  logic [1:0][5:0]       drn_tag,
  input  logic [1:0]            res_valid,
  input  logic [1:0][5:0]       res_tag,
  input  logic [1:0][2:0]       res_verdict,
  input  logic [1:0]            res_streamed,
  input  logic [1:0][15:0]      res_length,
  input  logic [1:0][10:0]      res_lines,

  // Line credits returned by the write manager, one bit a column
  input  logic [3:0]            credit_return_in,
  output logic [3:0]            credit_return_out,

  // Results from the west
  input  logic                  result_valid_in,
  input  logic [5:0]            result_tag_in,
  input  logic [2:0]            result_verdict_in,
  input  logic                  result_streamed_in,
  input  logic [15:0]           result_length_in,
  input  logic [2:0]            result_lane_in,
  input  logic [10:0]           result_lines_in,

  // Results to the east
  output logic                  result_valid_out,
  output logic [5:0]            result_tag_out,
  output logic [2:0]            result_verdict_out,
  output logic                  result_streamed_out,
  output logic [15:0]           result_length_out,
  output logic [2:0]            result_lane_out,
  output logic [10:0]           result_lines_out
);

  localparam logic [1:0] OWN_PHASE = 2'((2 * COLUMN) % 4);
  localparam logic [2:0] NORTH_LANE = 3'(COLUMN);
  localparam logic [2:0] SOUTH_LANE = 3'(COLUMN + 4);
  localparam logic [3:0] WEST_MASK = 4'((1 << COLUMN) - 1);

  // Line grants
  logic       credit_held;
  logic       credit_ready;
  logic       can_grant;
  logic       prefer_south;
  logic       pick_south;
  logic [1:0] grant_next;
  logic       granted;
  logic [1:0] take;
  logic       missed;

  assign credit_ready = credit_held | credit_return_in[COLUMN];
  assign can_grant = credit_ready & ~slot_taken_in;
  assign pick_south = (drn_valid[0] & drn_valid[1]) ? prefer_south : drn_valid[1];
  assign grant_next[0] = can_grant & drn_valid[0] & ~pick_south;
  assign grant_next[1] = can_grant & drn_valid[1] & pick_south;
  assign granted = |grant_next;
  assign take = drn_grant & drn_valid;

  // A lane that drops its offer in the granted cycle gives the credit back
  assign missed = (|drn_grant) & ~(|take);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_held <= 1'b1;
      prefer_south <= 1'b0;
      drn_grant <= '0;
      slot_taken_out <= 1'b0;
    end else begin
      credit_held <= (credit_ready & ~granted) | missed;
      drn_grant <= grant_next;
      slot_taken_out <= slot_taken_in | granted;
      if (granted) begin
        prefer_south <= grant_next[0];
      end
    end
  end

  // Last byte of the taken line's strobe prefix
  logic [63:0] take_strb;
  logic [64:0] strb_extended;
  logic [5:0]  take_last_byte;

  assign take_strb = ({64{take[0]}} & drn_strb[0]) | ({64{take[1]}} & drn_strb[1]);
  assign strb_extended = {1'b0, take_strb};

  always_comb begin
    take_last_byte = '0;
    for (int k = 0; k < 6; k++) begin
      for (int m = 1; m < 64; m += 2) begin
        if ((m << k) < 64) begin
          take_last_byte[k] = take_last_byte[k] | (strb_extended[m << k] & ~strb_extended[(m + 1) << k]);
        end
      end
    end
  end

  // Line merge. Every field is zero when no line is present, so the merge
  // is an OR of the bus and the taken lane. A reset flushes the stages to
  // zero, because no lane is granted during it.
  logic         merge_valid;
  logic [511:0] merge_data;
  logic [5:0]   merge_last_byte;
  logic [57:0]  merge_address;
  logic         merge_inject;
  logic [7:0]   merge_steer;
  logic [5:0]   merge_tag;
  logic [2:0]   merge_lane;

  assign merge_valid = line_valid_in | take[0] | take[1];
  assign merge_data = line_data_in | ({512{take[0]}} & drn_data[0]) | ({512{take[1]}} & drn_data[1]);
  assign merge_last_byte = line_last_byte_in | take_last_byte;
  assign merge_address = line_address_in | ({58{take[0]}} & drn_line_addr[0]) | ({58{take[1]}} & drn_line_addr[1]);
  assign merge_inject = line_inject_in | (take[0] & drn_inject[0]) | (take[1] & drn_inject[1]);
  assign merge_steer = line_steer_in | ({8{take[0]}} & drn_steer[0]) | ({8{take[1]}} & drn_steer[1]);
  assign merge_tag = line_tag_in | ({6{take[0]}} & drn_tag[0]) | ({6{take[1]}} & drn_tag[1]);
  assign merge_lane = line_lane_in | ({3{take[0]}} & NORTH_LANE) | ({3{take[1]}} & SOUTH_LANE);

  if (REGISTERED) begin : gen_line_register
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        line_valid_out <= 1'b0;
      end else begin
        line_valid_out <= merge_valid;
      end
    end

    always_ff @(posedge clk) begin
      line_data_out <= merge_data;
      line_last_byte_out <= merge_last_byte;
      line_address_out <= merge_address;
      line_inject_out <= merge_inject;
      line_steer_out <= merge_steer;
      line_tag_out <= merge_tag;
      line_lane_out <= merge_lane;
    end
  end else begin : gen_line_through
    assign line_valid_out = merge_valid;
    assign line_data_out = merge_data;
    assign line_last_byte_out = merge_last_byte;
    assign line_address_out = merge_address;
    assign line_inject_out = merge_inject;
    assign line_steer_out = merge_steer;
    assign line_tag_out = merge_tag;
    assign line_lane_out = merge_lane;
  end

  // Credit return, westward
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return_out <= '0;
    end else begin
      credit_return_out <= credit_return_in & WEST_MASK;
    end
  end

  // Result queues, two deep for each lane
  logic [1:0]       first_valid;
  logic [1:0]       second_valid;
  logic [1:0][36:0] first_result;
  logic [1:0][36:0] second_result;
  logic [1:0][36:0] lane_result;
  logic [1:0]       pop;

  logic [1:0] phase;
  logic       own_slot;
  logic       prefer_result_south;
  logic       send;
  logic       send_south;

  assign own_slot = phase == OWN_PHASE;
  assign send = own_slot & (|first_valid);
  assign send_south = (first_valid[0] & first_valid[1]) ? prefer_result_south : first_valid[1];
  assign pop[0] = send & ~send_south;
  assign pop[1] = send & send_south;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= '0;
      prefer_result_south <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (send) begin
        prefer_result_south <= ~send_south;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_result_queue
    logic shifted_valid;

    assign lane_result[i] = {res_tag[i], res_verdict[i], res_streamed[i], res_length[i], res_lines[i]};
    assign shifted_valid = pop[i] ? second_valid[i] : first_valid[i];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        first_valid[i] <= 1'b0;
        second_valid[i] <= 1'b0;
      end else begin
        first_valid[i] <= shifted_valid | res_valid[i];
        second_valid[i] <= (second_valid[i] & ~pop[i]) | (res_valid[i] & shifted_valid);
      end
    end

    always_ff @(posedge clk) begin
      if (res_valid[i] && !shifted_valid) begin
        first_result[i] <= lane_result[i];
      end else if (pop[i]) begin
        first_result[i] <= second_result[i];
      end
    end

    always_ff @(posedge clk) begin
      if (res_valid[i] && shifted_valid) begin
        second_result[i] <= lane_result[i];
      end
    end
  end

  // Result register. Nothing from the west can be in this column's slot.
  logic [36:0] send_result;

  assign send_result = send_south ? first_result[1] : first_result[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid_out <= 1'b0;
    end else begin
      result_valid_out <= result_valid_in | send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      {result_tag_out, result_verdict_out, result_streamed_out, result_length_out, result_lines_out} <= send_result;
      result_lane_out <= send_south ? SOUTH_LANE : NORTH_LANE;
    end else begin
      {result_tag_out, result_verdict_out, result_streamed_out, result_length_out, result_lines_out} <= {result_tag_in, result_verdict_in, result_streamed_in, result_length_in, result_lines_in};
      result_lane_out <= result_lane_in;
    end
  end

endmodule
