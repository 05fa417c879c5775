// ============================================================================
// spike_queue.sv : 64-entry spike queue and spike port
// ============================================================================

module spike_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Words from collection
  input  logic        push_valid,
  input  logic        push_end_of_step,
  input  logic [10:0] push_payload,
  output logic [6:0]  queue_count,

  // East port
  output logic        spike_valid,
  input  logic        spike_ready,
  output logic [31:0] spike_data,

  output logic [31:0] spikes_sent
);

  localparam int DEPTH = 64;

  // An entry holds the end-of-step flag and the index or count. The step
  // number is added on the way out, because words leave in step order.
  logic [DEPTH-1:0][11:0] entries;
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic        take_ready;
  logic        bypass;
  logic        queue_push;
  logic        queue_pop;
  logic        take;
  logic [11:0] take_entry;
  logic [31:0] take_word;
  logic [19:0] step_number;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        output_open;
  logic        spike_sent_q;

  // ==========================================================================
  // Queue
  // ==========================================================================

  // The queue and the bypass see only the registered skid state, never
  // spike_ready, so the port's ready reaches nothing but the two output
  // registers beside the east pins.
  assign take_ready = !skid_valid;
  assign bypass     = push_valid && (queue_count == '0) && take_ready;
  assign queue_push = push_valid && !bypass;
  assign queue_pop  = (queue_count != '0) && take_ready;

  // Each entry loads once in 64 pushes, so each has its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clock;
    logic [11:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_push && (write_pointer == 6'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= {push_end_of_step, push_payload};
    end

    assign entries[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 6'd1;
      end
      queue_count <= queue_count + 7'(queue_push) - 7'(queue_pop);
    end
  end

  // ==========================================================================
  // Word and step number
  // ==========================================================================

  // An empty queue is bypassed so that a spike leaves one cycle after its
  // write-back.
  assign take       = bypass || queue_pop;
  assign take_entry = queue_pop ? entries[read_pointer] : {push_end_of_step, push_payload};
  assign take_word  = {take_entry[11], step_number, take_entry[10:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_number <= '0;
    end else if (take && take_entry[11]) begin
      step_number <= step_number + 20'd1;
    end
  end

  // ==========================================================================
  // Output and skid registers
  // ==========================================================================

  // A word taken while the output register is held goes to the skid
  // register, and the output refills from there first.
  assign output_open = !spike_valid || spike_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spike_valid <= 1'b0;
      skid_valid  <= 1'b0;
    end else if (output_open) begin
      spike_valid <= skid_valid || take;
      skid_valid  <= 1'b0;
    end else if (take) begin
      skid_valid  <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_open) begin
      spike_data <= skid_valid ? skid_data : take_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_open && take) begin
      skid_data <= take_word;
    end
  end

  // ==========================================================================
  // Spike count
  // ==========================================================================

  // Counted a cycle after the handshake, so that spike_ready stays local
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spike_sent_q <= 1'b0;
      spikes_sent  <= '0;
    end else begin
      spike_sent_q <= spike_valid && spike_ready && !spike_data[31];
      if (spike_sent_q) begin
        spikes_sent <= spikes_sent + 32'd1;
      end
    end
  end

endmodule
