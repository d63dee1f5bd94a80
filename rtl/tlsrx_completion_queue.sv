// Completion queue of 64 entries in arrival order.
// An entry is filled in three independent ways: its flow (and the verdict of
// a record that the dispatcher completed) when the record's second beat
// passes the east column, the lane's result, and one count for each B
// response. The head entry is posted once its result is in and its B count
// equals the result's write count. Entries are indexed by the completion
// entry that the dispatcher gave the record, which is also its arrival order.
module tlsrx_completion_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         scan_en,

  // Records as they pass the east column of the ingress broadcast
  input  logic         record_valid,
  input  logic [2:0]   record_verdict,
  input  logic [31:0]  record_flow,

  // Results from the east column of the result merge
  input  logic         result_valid,
  input  logic [5:0]   result_tag,
  input  logic [2:0]   result_verdict,
  input  logic         result_streamed,
  input  logic [15:0]  result_length,
  input  logic [2:0]   result_lane,
  input  logic [10:0]  result_lines,

  // B responses in AW order
  input  logic         response_valid,
  input  logic [5:0]   response_tag,
  input  logic         response_error,

  output logic [63:0]  cpl_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,

  // Accepted completions, to the counters and the dispatcher
  output logic         event_valid,
  output logic [2:0]   event_verdict,
  output logic         event_streamed
);

  import tlsrx_pkg::*;

  localparam int ENTRIES = CPL_ENTRIES;

  // Input registers
  logic        result_held;
  logic [5:0]  result_held_tag;
  logic [33:0] result_held_fields;
  logic        response_held;
  logic [5:0]  response_held_tag;
  logic        response_held_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_held <= 1'b0;
      response_held <= 1'b0;
    end else begin
      result_held <= result_valid;
      response_held <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_held_tag <= result_tag;
    result_held_fields <= {result_lines, result_lane, result_streamed, result_verdict, result_length};
    response_held_tag <= response_tag;
    response_held_error <= response_error;
  end

  // Entry storage
  logic [5:0]   allocate_pointer;
  logic [5:0]   head;
  logic [7:0]   sequence_number;
  logic [34:0]  record_fields [ENTRIES];
  logic [33:0]  result_fields [ENTRIES];
  logic [10:0]  response_count [ENTRIES];
  logic [ENTRIES-1:0] allocated;
  logic [ENTRIES-1:0] result_in;
  logic [ENTRIES-1:0] write_error;
  logic [10:0]  count_next;
  logic         post;

  // One increment port: B responses come at most one a cycle, and the
  // count read here was written at the previous edge, so back-to-back
  // responses for one entry need no bypass
  assign count_next = response_count[response_held_tag] + 11'd1;

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic allocate_here;
    logic result_here;
    logic response_here;

    assign allocate_here = record_valid && allocate_pointer == 6'(e);
    assign result_here = result_held && result_held_tag == 6'(e);
    assign response_here = response_held && response_held_tag == 6'(e);

    tlsrx_top_gated_register #(
      .WIDTH (35)
    ) u_record (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (allocate_here),
      .d       ({record_verdict, record_flow}),
      .q       (record_fields[e])
    );

    tlsrx_top_gated_register #(
      .WIDTH (34)
    ) u_result (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (result_here),
      .d       (result_held_fields),
      .q       (result_fields[e])
    );

    // The count restarts when the entry is taken. No response can be on
    // its way for an entry that is being taken.
    tlsrx_top_gated_register #(
      .WIDTH (11)
    ) u_count (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (allocate_here | response_here),
      .d       (allocate_here ? 11'd0 : count_next),
      .q       (response_count[e])
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        allocated[e] <= 1'b0;
        result_in[e] <= 1'b0;
        write_error[e] <= 1'b0;
      end else if (post && head == 6'(e)) begin
        allocated[e] <= 1'b0;
        result_in[e] <= 1'b0;
        write_error[e] <= 1'b0;
      end else begin
        if (allocate_here) begin
          allocated[e] <= 1'b1;
        end
        if (result_here) begin
          result_in[e] <= 1'b1;
        end
        if (response_here && response_held_error) begin
          write_error[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocate_pointer <= '0;
    end else if (record_valid) begin
      allocate_pointer <= allocate_pointer + 6'd1;
    end
  end

  // Head entry
  logic [31:0] head_flow;
  logic [2:0]  head_record_verdict;
  logic [15:0] head_length;
  logic [2:0]  head_result_verdict;
  logic        head_streamed;
  logic [2:0]  head_lane;
  logic [10:0] head_lines;
  logic        by_dispatcher;
  logic        writes_done;
  logic        head_ready;
  logic [2:0]  verdict;
  logic [63:0] word;

  assign {head_record_verdict, head_flow} = record_fields[head];
  assign {head_lines, head_lane, head_streamed, head_result_verdict, head_length} = result_fields[head];

  // The dispatcher never completes a record as pass, so a nonzero verdict
  // in the record fields marks one of its records
  assign by_dispatcher = head_record_verdict != VERDICT_PASS;
  assign writes_done = result_in[head] && response_count[head] == head_lines;
  assign head_ready = allocated[head] && (by_dispatcher || writes_done);

  always_comb begin
    if (by_dispatcher) begin
      verdict = head_record_verdict;
    end else if (write_error[head]) begin
      verdict = VERDICT_WRITE_ERROR;
    end else begin
      verdict = head_result_verdict;
    end
  end

  always_comb begin
    word = '0;
    word[31:0] = head_flow;
    word[50:48] = verdict;
    word[63:56] = sequence_number;
    if (!by_dispatcher) begin
      word[47:32] = head_length;
      word[51] = head_streamed;
      word[54:52] = head_lane;
    end
  end

  assign post = head_ready & ~cpl_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      sequence_number <= '0;
    end else if (post) begin
      head <= head + 6'd1;
      sequence_number <= sequence_number + 8'd1;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!port_reset_n || !reset_n) begin
      cpl_valid <= 1'b0;
    end else if (post) begin
      cpl_valid <= 1'b1;
    end else begin
      cpl_valid <= cpl_valid & ~cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_data <= '0;
    end else if (post) begin
      cpl_data <= word;
    end
  end

  // Accepted completions return their entry and count westward
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= cpl_valid & cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    event_verdict <= cpl_data[50:48];
    event_streamed <= cpl_data[51];
  end

endmodule
