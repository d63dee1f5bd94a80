// One lane column of the ingress broadcast (eastward) and of the credit
// return to the dispatcher (westward)
module tlsrx_ingress_stage #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         reset_n,

  // Beats from the west
  input  logic [7:0]   beat_lane_in,
  input  logic         beat_first_in,
  input  logic         beat_last_in,
  input  logic [255:0] beat_data_in,
  input  logic         beat_record_in,
  input  logic [2:0]   beat_verdict_in,
  input  logic         inject_in,

  // Beats to this column's lanes and to the east
  output logic [7:0]   beat_lane_out,
  output logic         beat_first_out,
  output logic         beat_last_out,
  output logic [255:0] beat_data_out,
  output logic         beat_record_out,
  output logic [2:0]   beat_verdict_out,
  output logic         inject_out,

  // Credits of this column's lanes (north, south)
  input  logic [1:0]   lane_line,
  input  logic [1:0]   lane_slot,
  input  logic [1:0]   lane_block,

  // Credits and completion events from the east
  input  logic [7:0]   line_credit_in,
  input  logic [7:0]   slot_credit_in,
  input  logic [7:0]   block_credit_in,
  input  logic         event_valid_in,
  input  logic [2:0]   event_verdict_in,
  input  logic         event_streamed_in,

  // Credits and completion events to the west
  output logic [7:0]   line_credit_out,
  output logic [7:0]   slot_credit_out,
  output logic [7:0]   block_credit_out,
  output logic         event_valid_out,
  output logic [2:0]   event_verdict_out,
  output logic         event_streamed_out
);

  localparam int NORTH = COLUMN;
  localparam int SOUTH = COLUMN + 4;

  // Lanes west of this column have had their beats already
  logic [7:0] lane_reach;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_reach[i] = (i % 4) >= COLUMN;
    end
  end

  // Eastward beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_lane_out <= '0;
      beat_record_out <= 1'b0;
    end else begin
      beat_lane_out <= beat_lane_in & lane_reach;
      beat_record_out <= beat_record_in;
    end
  end

  always_ff @(posedge clk) begin
    beat_first_out <= beat_first_in;
    beat_last_out <= beat_last_in;
    beat_data_out <= beat_data_in;
    beat_verdict_out <= beat_verdict_in;
  end

  // CONTROL.inject's copy follows the dispatcher's in reset too (no reset)
  always_ff @(posedge clk) begin
    inject_out <= inject_in;
  end

  // Westward credits, one pulse for each returned line, slot or block
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_credit_out <= '0;
      slot_credit_out <= '0;
      block_credit_out <= '0;
    end else begin
      line_credit_out <= line_credit_in;
      slot_credit_out <= slot_credit_in;
      block_credit_out <= block_credit_in;
      line_credit_out[NORTH] <= lane_line[0];
      line_credit_out[SOUTH] <= lane_line[1];
      slot_credit_out[NORTH] <= lane_slot[0];
      slot_credit_out[SOUTH] <= lane_slot[1];
      block_credit_out[NORTH] <= lane_block[0];
      block_credit_out[SOUTH] <= lane_block[1];
    end
  end

  // Westward completion events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid_out <= 1'b0;
    end else begin
      event_valid_out <= event_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    event_verdict_out <= event_verdict_in;
    event_streamed_out <= event_streamed_in;
  end

endmodule
