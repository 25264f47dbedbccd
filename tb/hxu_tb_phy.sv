// ============================================================================
// hxu_tb_phy.sv: one link direction with credits and faults
// ============================================================================
module hxu_tb_phy #(
  parameter string NAME = "phy",
  parameter int DEPTH = 16,
  parameter int SINK_DEPTH = 16
) (
  input  logic         clk,
  input  int           edge_count,

  input  logic         source_reset,
  input  logic         sink_reset,
  input  logic         source_rx_credit,
  input  logic         check_source,

  input  logic         in_valid,
  input  logic [63:0]  in_data,
  output logic         credit,

  output logic         out_valid,
  output logic [63:0]  out_data,
  input  logic         sink_credit,
  input  logic         hold_delivery,

  input  int           latency,
  input  int           turnaround,
  input  logic         hold,
  input  int           allowance,
  input  int           credit_gap,
  output int           hold_grants,
  output int           source_credits,
  input  int           fault_kind,
  input  logic [7:0]   fault_kinds,
  input  int           fault_seq,
  input  int           fault_beat,
  input  int           fault_request,
  output int           fault_done,
  input  logic         blackout,

  output logic         flit_valid,
  output logic [255:0] flit,
  output int           flit_first_edge,
  output int           beat_position,
  output int           out_position,
  output int           delivered_edge,
  output int           queued,
  output int           errors
);

  import hxu_tb_pkg::*;

  localparam int FAULT_CORRUPT = 1;
  localparam int FAULT_DROP = 2;
  localparam int FAULT_DROP_BEAT = 3;

  logic [63:0] queue_data [DEPTH];
  int          queue_time [DEPTH];
  int          head;
  int          occupancy;
  int          granted;
  int          sink_credits;
  int          credit_due [$];
  logic        armed;
  logic [63:0] beats [4];
  int          position;
  int          delivered;
  int          first_edge;
  logic        dropping;
  logic        corrupting;
  logic        losing_beat;
  int          gap_count;
  int          this_edge;

  initial begin
    head = 0;
    occupancy = 0;
    granted = 0;
    sink_credits = 0;
    armed = 1'b0;
    position = 0;
    delivered = 0;
    first_edge = 0;
    dropping = 1'b0;
    corrupting = 1'b0;
    losing_beat = 1'b0;
    gap_count = 0;
    credit = 1'b0;
    out_valid = 1'b0;
    out_data = '0;
    flit_valid = 1'b0;
    flit = '0;
    flit_first_edge = 0;
    beat_position = 0;
    out_position = 0;
    delivered_edge = 0;
    queued = 0;
    fault_done = 0;
    errors = 0;
    hold_grants = 0;
    source_credits = 0;
  end

  function automatic logic fault_match(input logic [63:0] beat);
    if (fault_kind == 0 || fault_done >= fault_request) return 1'b0;
    if (!fault_kinds[beat[2:0]]) return 1'b0;
    if (fault_seq >= 0 && int'(beat[9:3]) != fault_seq) return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    this_edge = edge_count + 1;
    flit_valid <= 1'b0;
    credit <= 1'b0;
    out_valid <= 1'b0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // A reset end drains what it has sent and loses what was on its way to it,
    // so a flit cut by a reset of its source still reaches the far end.
    if (source_reset) begin
      granted = 0;
      armed = 1'b0;
      position = 0;
      dropping = 1'b0;
      corrupting = 1'b0;
      losing_beat = 1'b0;
      gap_count = 0;
    end
    if (sink_reset) begin
      occupancy = 0;
      delivered = 0;
      sink_credits = 0;
      credit_due.delete();
    end

    // A blackout loses every beat still queued and every beat that arrives,
    // and the sink keeps the credits that it has granted.
    if (blackout) begin
      occupancy = 0;
    end

    // ------------------------------------------------------------------------
    // Beat from the source
    // ------------------------------------------------------------------------
    if (!source_reset && in_valid) begin
      if (granted == 0) begin
        if (check_source) begin
          $error("%s: beat sent without a credit at edge %0d", NAME, this_edge);
          errors <= errors + 1;
        end
      end else begin
        granted--;
      end
      beats[position] = in_data;
      if (position == 0) begin
        first_edge = this_edge;
        dropping = 1'b0;
        corrupting = 1'b0;
        losing_beat = 1'b0;
        if (fault_match(in_data)) begin
          dropping = (fault_kind == FAULT_DROP);
          corrupting = (fault_kind == FAULT_CORRUPT);
          losing_beat = (fault_kind == FAULT_DROP_BEAT);
          fault_done <= fault_done + 1;
        end
      end
      // A lost beat takes no buffer entry and no receive credit, so the
      // source's credit comes back and the sink's stays with the PHY.
      if (!dropping && !(losing_beat && position == fault_beat) && !sink_reset && !blackout) begin
        if (occupancy >= DEPTH) begin
          $error("%s: buffer overflow at edge %0d", NAME, this_edge);
          errors <= errors + 1;
        end else begin
          queue_data[(head + occupancy) % DEPTH] = (corrupting && position == 1) ?
                                                  in_data ^ 64'h0000_0100_0000_0000 : in_data;
          queue_time[(head + occupancy) % DEPTH] = this_edge + latency;
          occupancy++;
        end
      end
      if (position == 3) begin
        flit_valid <= 1'b1;
        flit <= {in_data, beats[2], beats[1], beats[0]};
        flit_first_edge <= first_edge;
        if (check_source) begin
          if (!crc_good({in_data, beats[2], beats[1], beats[0]})) begin
            $error("%s: flit with a bad CRC from the unit at edge %0d", NAME, this_edge);
            errors <= errors + 1;
          end else if (flit_format_error({in_data, beats[2], beats[1], beats[0]}) != "") begin
            $error("%s: %s at edge %0d", NAME,
                   flit_format_error({in_data, beats[2], beats[1], beats[0]}), this_edge);
            errors <= errors + 1;
          end
        end
      end
      position = (position + 1) % 4;
    end
    beat_position <= position;

    // ------------------------------------------------------------------------
    // Sink credits and delivery
    // ------------------------------------------------------------------------
    // A credit sampled at edge X can carry a beat that the sink samples at
    // edge X + turnaround.
    if (!sink_reset && sink_credit) begin
      credit_due.push_back(this_edge + turnaround - 1);
      if (sink_credits + credit_due.size() > SINK_DEPTH) begin
        $error("%s: more than %0d receive credits at edge %0d", NAME, SINK_DEPTH, this_edge);
        errors <= errors + 1;
      end
    end
    while (credit_due.size() > 0 && credit_due[0] <= this_edge) begin
      void'(credit_due.pop_front());
      sink_credits++;
    end
    if (!hold_delivery && occupancy > 0 && sink_credits > 0 && queue_time[head] <= this_edge) begin
      out_valid <= 1'b1;
      out_data <= queue_data[head];
      head = (head + 1) % DEPTH;
      occupancy--;
      sink_credits--;
      delivered_edge <= this_edge + 1;
      delivered = (delivered + 1) % 4;
    end
    out_position <= delivered;
    queued <= occupancy;

    // ------------------------------------------------------------------------
    // Credits to the source
    // ------------------------------------------------------------------------
    // Credits are granted only after the source has shown its own first receive
    // credit. While held, only the allowance is granted, and with a gap at
    // most one credit every credit_gap cycles.
    if (!source_reset && source_rx_credit) begin
      armed = 1'b1;
    end
    if (gap_count > 0) begin
      gap_count--;
    end
    if (!source_reset && armed && (!hold || hold_grants < allowance) && gap_count == 0 &&
        (occupancy + granted < DEPTH)) begin
      credit <= 1'b1;
      granted++;
      gap_count = credit_gap;
      if (hold) hold_grants <= hold_grants + 1;
    end
    source_credits <= granted;
  end

endmodule
