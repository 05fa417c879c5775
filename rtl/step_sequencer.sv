// ============================================================================
// step_sequencer.sv : tick handling, phase start and round issue
// ============================================================================

module step_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_done,

  // West port
  input  logic        step_tick,

  // Rows
  input  logic [10:0] beat_total,
  input  logic [8:0]  beats_owed,
  input  logic [10:0] beats_done,
  output logic        tick_pending,
  output logic [10:0] boundary,

  // Other users of the memories and tiles
  input  logic        load_busy,
  input  logic        command_held,
  input  logic        window_busy,
  input  logic        window_accept,

  // Spike queue room
  input  logic [6:0]  queue_count,
  input  logic        collect,
  input  logic        end_of_step_push,

  // Issue to the state and current memories
  output logic        phase_start,
  output logic        read_enable,
  output logic [9:0]  read_index,

  // Status
  output logic        tiles_idle,
  output logic [19:0] step,
  input  logic        clear_overrun,
  output logic        overrun,
  output logic [15:0] overruns
);

  localparam int QUEUE_DEPTH  = 64;
  localparam int ROUND_ISSUES = 16;
  localparam int ROUND_CYCLES = 20;

  logic        phase_active;
  logic        tick_q;
  logic        tick_now;
  logic        tick_ready;
  logic        rows_ready;
  logic        grid_running;
  logic        on_grid;
  logic [4:0]  slot;
  logic [5:0]  round;
  logic        round_go;
  logic        issue_valid;
  logic [9:0]  issue_index;
  logic [5:0]  in_flight;
  logic [1:0]  steps_owed;
  logic [7:0]  reserved;
  logic        room;
  logic        room_first;
  logic        round_end;
  logic        last_slot;
  logic        overrun_now;

  // ==========================================================================
  // Tick
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_q <= 1'b0;
    end else begin
      tick_q <= step_tick;
    end
  end

  // Ticks before the post-reset clear has finished are dropped
  assign tick_now = tick_q && clear_done;

  // A row whose header came with the tick or before it belongs to this step.
  // With a tick already pending, the boundary was fixed when it arrived.
  assign rows_ready = tick_pending ? (beats_done == boundary)
                                   : ((beats_done == beat_total) && (beats_owed == '0));

  assign tick_ready = tick_pending || tick_now;

  // ==========================================================================
  // Phase start
  // ==========================================================================

  // The round grid of the last phase keeps running until its results are
  // back, so a following phase can start on it with no gap. Reads then stay
  // on the same cycles modulo 4 and never meet a write-back.
  assign grid_running = phase_active || (in_flight != '0);
  assign last_slot    = (slot == 5'(ROUND_CYCLES - 1));
  assign on_grid      = grid_running && last_slot;
  assign tiles_idle   = !grid_running;

  assign reserved   = 8'(queue_count) + 8'(in_flight) + 8'(steps_owed) + 8'(ROUND_ISSUES);
  assign room       = (reserved <= 8'(QUEUE_DEPTH));
  assign room_first = (reserved + 8'd1 <= 8'(QUEUE_DEPTH));

  assign phase_start = clear_done
                    && tick_ready
                    && rows_ready
                    && !load_busy
                    && !command_held
                    && !window_busy
                    && !window_accept
                    && !phase_active
                    && ((in_flight == '0) || on_grid);

  assign overrun_now = tick_now && tick_pending && !phase_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_pending <= 1'b0;
    end else if (phase_start) begin
      tick_pending <= tick_pending && tick_now;
    end else if (tick_now) begin
      tick_pending <= 1'b1;
    end
  end

  // A tick taken in the cycle of a start is the next pending tick
  always_ff @(posedge clk) begin
    if (tick_now && (!tick_pending || phase_start)) begin
      boundary <= beat_total + 11'(beats_owed);
    end
  end

  // ==========================================================================
  // Rounds
  // ==========================================================================

  assign round_end = round_go && (slot == 5'(ROUND_ISSUES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_active <= 1'b0;
      slot         <= '0;
      round        <= '0;
      round_go     <= 1'b0;
      issue_valid  <= 1'b0;
    end else if (phase_start) begin
      phase_active <= 1'b1;
      slot         <= '0;
      round        <= '0;
      round_go     <= room_first;
      issue_valid  <= room_first;
    end else begin
      if (grid_running) begin
        slot <= last_slot ? '0 : slot + 5'd1;
      end

      // Each round is issued whole or skipped whole
      if (phase_active && last_slot) begin
        round_go <= room;
      end

      issue_valid <= phase_active
                  && (last_slot ? room : (round_go && (slot < 5'(ROUND_ISSUES - 1))));

      if (round_end) begin
        round <= round + 6'd1;
        if (round == 6'd63) begin
          phase_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_start) begin
      issue_index <= '0;
    end else if (issue_valid) begin
      issue_index <= issue_index + 10'd1;
    end
  end

  // ==========================================================================
  // Read stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= issue_index;
  end

  // ==========================================================================
  // Records and steps in flight
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 6'(issue_valid) - 6'(collect);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_owed <= '0;
    end else begin
      steps_owed <= steps_owed + 2'(phase_start) - 2'(end_of_step_push);
    end
  end

  // ==========================================================================
  // Step and overrun counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step     <= '0;
      overruns <= '0;
      overrun  <= 1'b0;
    end else begin
      if (phase_start) begin
        step <= step + 20'd1;
      end
      if (overrun_now && (overruns != 16'hFFFF)) begin
        overruns <= overruns + 16'd1;
      end
      if (overrun_now) begin
        overrun <= 1'b1;
      end else if (clear_overrun) begin
        overrun <= 1'b0;
      end
    end
  end

endmodule
