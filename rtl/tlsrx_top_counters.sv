// Event counters of the register file, counted on clk
module tlsrx_top_counters (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        completion_valid,
  input  logic [2:0]  completion_verdict,
  input  logic        completion_streamed,
  input  logic        framing_error,
  input  logic        holdoff,
  output logic [31:0] count_records,
  output logic [31:0] count_tag_errors,
  output logic [31:0] count_unsynced,
  output logic [31:0] count_write_errors,
  output logic [31:0] count_bad_descriptors,
  output logic [31:0] count_streamed,
  output logic [31:0] count_framing_errors,
  output logic [31:0] count_holdoff_cycles
);

  import tlsrx_pkg::*;

  logic [7:0]  increment;
  logic [31:0] count [8];

  assign increment[0] = completion_valid;
  assign increment[1] = completion_valid & (completion_verdict == VERDICT_TAG_ERROR);
  assign increment[2] = completion_valid & (completion_verdict == VERDICT_UNSYNCED);
  assign increment[3] = completion_valid & (completion_verdict == VERDICT_WRITE_ERROR);
  assign increment[4] = completion_valid & (completion_verdict == VERDICT_BAD_DESCRIPTOR);
  assign increment[5] = completion_valid & completion_streamed;
  assign increment[6] = framing_error;
  assign increment[7] = holdoff;

  // A clear wins over an increment in the same cycle
  for (genvar i = 0; i < 8; i++) begin : gen_counter
    always_ff @(posedge clk) begin
      if (!reset_n || clear) begin
        count[i] <= '0;
      end else if (increment[i]) begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  assign count_records = count[0];
  assign count_tag_errors = count[1];
  assign count_unsynced = count[2];
  assign count_write_errors = count[3];
  assign count_bad_descriptors = count[4];
  assign count_streamed = count[5];
  assign count_framing_errors = count[6];
  assign count_holdoff_cycles = count[7];

endmodule
