// Completion queue of 64 entries in arrival order.
// An entry is filled when the record's second beat passes the east column
// (its flow, and the verdict of a record that the dispatcher completed) and
// when the lane's result arrives. B responses are counted for each lane,
// not each entry. A lane's writes leave it in record order and come back in
// AW order, so one counter a lane follows the record whose responses are
// arriving, and a response for another entry of the lane marks the counted
// entry's writes as done. The head entry is posted once its result is in and
// its writes are done, or its lane's counter holds its entry with a count
// equal to the result's write count.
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
  input  logic [2:0]   response_lane,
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

  // Responses, registered after the tracker read. Results come straight
  // from the east column's result register.
  logic       response_held;
  logic [5:0] response_held_tag;
  logic [2:0] response_held_lane;
  logic       response_held_error;
  logic [33:0] result_packed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_held <= 1'b0;
    end else begin
      response_held <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_held_tag <= response_tag;
    response_held_lane <= response_lane;
    response_held_error <= response_error;
  end

  assign result_packed = {result_lines, result_lane, result_streamed, result_verdict, result_length};

  // Entry storage
  logic [5:0]   allocate_pointer;
  logic [5:0]   head;
  logic [7:0]   sequence_number;
  logic [34:0]  record_fields [ENTRIES];
  logic [33:0]  result_fields [ENTRIES];
  logic [ENTRIES-1:0] allocated;
  logic [ENTRIES-1:0] result_in;
  logic [ENTRIES-1:0] write_error;
  logic [ENTRIES-1:0] writes_done;
  logic         post;

  // B counters, one a lane
  logic [LANES-1:0] counting;
  logic [5:0]       counting_tag [LANES];
  logic [10:0]      counted [LANES];
  logic             response_same;
  logic             response_moves;
  logic [5:0]       finished_tag;

  assign response_same = counting[response_held_lane] && counting_tag[response_held_lane] == response_held_tag;
  assign response_moves = response_held && counting[response_held_lane] && !response_same;
  assign finished_tag = counting_tag[response_held_lane];

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic allocate_here;
    logic result_here;
    logic response_here;
    logic finished_here;

    assign allocate_here = record_valid && allocate_pointer == 6'(e);
    assign result_here = result_valid && result_tag == 6'(e);
    assign response_here = response_held && response_held_tag == 6'(e);
    assign finished_here = response_moves && finished_tag == 6'(e);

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
      .d       (result_packed),
      .q       (result_fields[e])
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        allocated[e] <= 1'b0;
        result_in[e] <= 1'b0;
        write_error[e] <= 1'b0;
        writes_done[e] <= 1'b0;
      end else if (post && head == 6'(e)) begin
        allocated[e] <= 1'b0;
        result_in[e] <= 1'b0;
        write_error[e] <= 1'b0;
        writes_done[e] <= 1'b0;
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
        if (finished_here) begin
          writes_done[e] <= 1'b1;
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
  logic        head_allocated;
  logic        head_result_in;
  logic        head_write_error;
  logic        head_writes_done;
  logic        by_dispatcher;
  logic        head_counted;
  logic        writes_complete;
  logic        head_ready;
  logic [2:0]  verdict;
  logic [63:0] word;

  // Head read as an AND-OR over the decoded head, which maps to about half
  // the cells of a binary mux tree in a library without a mux cell
  logic [ENTRIES-1:0] head_select;
  logic [34:0]        head_record;
  logic [33:0]        head_result;
  logic [3:0]         head_flags;

  always_comb begin
    head_record = '0;
    head_result = '0;
    head_flags = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_select[e] = head == 6'(e);
      head_record = head_record | ({35{head_select[e]}} & record_fields[e]);
      head_result = head_result | ({34{head_select[e]}} & result_fields[e]);
      head_flags = head_flags | ({4{head_select[e]}} & {allocated[e], result_in[e], write_error[e], writes_done[e]});
    end
  end

  assign {head_record_verdict, head_flow} = head_record;
  assign {head_lines, head_lane, head_streamed, head_result_verdict, head_length} = head_result;
  assign {head_allocated, head_result_in, head_write_error, head_writes_done} = head_flags;

  // The dispatcher never completes a record as pass, so a nonzero verdict
  // in the record fields marks one of its records
  assign by_dispatcher = head_record_verdict != VERDICT_PASS;
  assign head_counted = counting[head_lane] && counting_tag[head_lane] == head && counted[head_lane] == head_lines;
  assign writes_complete = head_writes_done || head_lines == 11'd0 || head_counted;
  assign head_ready = head_allocated && (by_dispatcher || (head_result_in && writes_complete));

  // A response for a new entry of the lane restarts its counter. A posted
  // entry leaves the counter, so that the entry can be taken again.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counting <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (response_held && response_held_lane == 3'(i)) begin
          counting[i] <= 1'b1;
        end else if (post && head_lane == 3'(i) && counting_tag[i] == head) begin
          counting[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (response_held && response_held_lane == 3'(i)) begin
        counting_tag[i] <= response_held_tag;
        counted[i] <= response_same ? counted[i] + 11'd1 : 11'd1;
      end
    end
  end

  always_comb begin
    if (by_dispatcher) begin
      verdict = head_record_verdict;
    end else if (head_write_error) begin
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

  // Readiness is registered to keep the head read off the post path. The
  // value seen in the cycle after a post belongs to the old head, but
  // cpl_valid is high then and holds the post back.
  logic head_ready_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_ready_held <= 1'b0;
    end else begin
      head_ready_held <= head_ready;
    end
  end

  assign post = head_ready_held & ~cpl_valid;

  // Every response belongs to a record in the queue, and none comes after
  // the record's last write. The checks wait for a first reset, because
  // registers that power up at one hold reset_n high until the reset pipe
  // has filled.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (!response_held || allocated[response_held_tag]);
      assert (!(head_allocated && head_result_in && counting[head_lane] && counting_tag[head_lane] == head && counted[head_lane] > head_lines));
    end
  end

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
