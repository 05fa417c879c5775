// ============================================================================
// collection.sv : result collection, write-back and spike words
// ============================================================================

module collection (
  input  logic         clk,
  input  logic         rst_n,

  // Result spine, beat 1 one cycle behind beat 0
  input  logic         first_valid,
  input  logic [35:0]  first_beat,
  input  logic [31:0]  second_beat,

  // Write-back to the state memory
  output logic         writeback_enable,
  output logic [9:0]   writeback_index,
  output logic [127:0] writeback_data,

  // Spike queue
  output logic         collect,
  output logic         push_valid,
  output logic         push_end_of_step,
  output logic [10:0]  push_payload
);

  logic        result_valid;
  logic [31:0] result_value;
  logic [1:0]  result_set;
  logic        result_type;
  logic        result_spike;
  logic [9:0]  record_index;
  logic [10:0] step_spikes;
  logic        step_end;

  // ==========================================================================
  // Collection register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      result_value <= first_beat[31:0];
      result_set   <= first_beat[33:32];
      result_type  <= first_beat[34];
      result_spike <= first_beat[35];
    end
  end

  // Every tile has the same latency, so results return in issue order and
  // a count of results gives the record index.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_index <= '0;
    end else if (result_valid) begin
      record_index <= record_index + 10'd1;
    end
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================

  // Beat 1 is still in the result spine register in this cycle
  assign writeback_enable = result_valid;
  assign writeback_index  = record_index;
  assign writeback_data   = {61'd0, result_type, result_set, second_beat, result_value};
  assign collect          = result_valid;

  // ==========================================================================
  // Spike and end-of-step words
  // ==========================================================================

  // The end-of-step word follows a cycle after record 1023, which always
  // falls in the idle part of a round.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_end    <= 1'b0;
      step_spikes <= '0;
    end else begin
      step_end <= result_valid && (record_index == 10'd1023);
      if (step_end) begin
        step_spikes <= '0;
      end else if (result_valid && result_spike) begin
        step_spikes <= step_spikes + 11'd1;
      end
    end
  end

  assign push_valid       = (result_valid && result_spike) || step_end;
  assign push_end_of_step = step_end;
  assign push_payload     = step_end ? step_spikes : {1'b0, record_index};

endmodule
