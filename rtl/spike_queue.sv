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
  logic        output_free;
  logic        bypass;
  logic        queue_push;
  logic        queue_pop;
  logic        load;
  logic [11:0] load_entry;
  logic [19:0] load_step;
  logic        sent;

  // ==========================================================================
  // Queue
  // ==========================================================================

  assign output_free = !spike_valid || spike_ready;
  assign bypass      = push_valid && (queue_count == '0) && output_free;
  assign queue_push  = push_valid && !bypass;
  assign queue_pop   = (queue_count != '0) && output_free;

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
  // Output register
  // ==========================================================================

  // An empty queue is bypassed so that a spike leaves one cycle after its
  // write-back.
  assign load       = bypass || queue_pop;
  assign load_entry = queue_pop ? entries[read_pointer] : {push_end_of_step, push_payload};
  assign sent       = spike_valid && spike_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spike_valid <= 1'b0;
      load_step   <= '0;
    end else begin
      if (load) begin
        spike_valid <= 1'b1;
      end else if (spike_ready) begin
        spike_valid <= 1'b0;
      end
      if (load && load_entry[11]) begin
        load_step <= load_step + 20'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      spike_data <= {load_entry[11], load_step, load_entry[10:0]};
    end
  end

  // ==========================================================================
  // Spike count
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spikes_sent <= '0;
    end else if (sent && !spike_data[31]) begin
      spikes_sent <= spikes_sent + 32'd1;
    end
  end

endmodule
