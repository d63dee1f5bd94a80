// Receive stream source, a peer on rst_n
module tlsrx_tb_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic [255:0] rx_tdata,
  output logic [31:0]  rx_tkeep,
  output logic         rx_tlast,
  output logic         rx_tvalid,
  input  logic         rx_tready
);
  import tlsrx_tb_pkg::*;

  TlsRecord current;
  int beat;
  logic [255:0] held_data;
  logic [31:0] held_keep;
  logic held_last;
  int pause_left;

  initial begin
    rx_tvalid = 1'b0;
    rx_tdata = '0;
    rx_tkeep = '0;
    rx_tlast = 1'b0;
    current = null;
    beat = 0;
    pause_left = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rx_tvalid <= 1'b0;
      if (current != null && !current.arrived) begin
        send_queue.push_front(current);
      end
      current = null;
      beat = 0;
      pause_left = 0;
    end else begin

      // Stable payload while a beat waits
      if (rx_tvalid && !rx_tready) begin
        if (rx_tdata !== held_data || rx_tkeep !== held_keep || rx_tlast !== held_last) begin
          fail("receive beat changed while waiting");
        end
      end

      // Hold-off as the engine counts it. The engine's reset pipeline may hold its counter for a
      // few cycles after rst_n rises, so those cycles are counted as uncertain.
      if (rx_tvalid && !rx_tready) begin
        if (cycle < reset_release_cycle + 8) begin
          holdoff_uncertain++;
        end
        model_holdoff++;
        holdoff_run++;
        if (holdoff_run > holdoff_max) begin
          holdoff_max = holdoff_run;
        end
      end else begin
        holdoff_run = 0;
      end

      // Accepted beat
      if (rx_tvalid && rx_tready) begin
        if (beat == 0) begin
          if (arrived.size() >= CPL_ENTRIES) begin
            fail($sformatf("record %0d taken while %0d records wait for completion", current.id,
                           arrived.size()));
          end
          current.arrived = 1;
          current.sequence_number = arrival_count;
          current.first_beat_cycle = cycle;
          arrival_count++;
          arrived.push_back(current);
        end
        if (current.framing_error() && beat == current.framing_error_beat()) begin
          model_framing_errors++;
        end
        beat++;
        if (beat > 3 && (beat - 3) % 2 == 0) begin
          current.line_end_cycles.push_back(cycle);
          pause_left = current.line_pause;
        end
        if (beat == current.beat_count()) begin
          current.last_beat_cycle = cycle;
          current = null;
          beat = 0;
        end
      end

      // Next beat
      if (!rx_tvalid || rx_tready) begin
        if (current == null && send_queue.size() > 0) begin
          current = send_queue.pop_front();
          beat = 0;
        end
        if (pause_left > 0) begin
          pause_left--;
          rx_tvalid <= 1'b0;
        end else if (current != null && !chance(source_gap_percent)) begin
          held_data = current.beat_data(beat);
          held_keep = current.beat_keep(beat);
          held_last = current.beat_last(beat);
          rx_tdata <= held_data;
          rx_tkeep <= held_keep;
          rx_tlast <= held_last;
          rx_tvalid <= 1'b1;
        end else begin
          rx_tvalid <= 1'b0;
        end
      end
    end
  end

endmodule
