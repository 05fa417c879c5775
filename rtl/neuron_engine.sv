// ============================================================================
// neuron_engine.sv : neuron update engine top level
// ============================================================================

module neuron_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  // Synaptic rows and tick
  input  logic        row_valid,
  output logic        row_ready,
  input  logic [63:0] row_data,
  input  logic        row_last,
  input  logic        step_tick,

  // Spikes
  output logic        spike_valid,
  input  logic        spike_ready,
  output logic [31:0] spike_data,

  // AXI4-Lite register block on axi_clk
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        axi_phase,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_core_n;
  logic axi_rst_sync_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  // The register block reset is also taken on clk, for the divider and for
  // the core side of the command channel.
  reset_sync u_axi_reset_core (
    .clk         (clk),
    .async_rst_n (axi_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (axi_rst_core_n)
  );

  reset_sync u_axi_reset (
    .clk         (axi_clk),
    .async_rst_n (axi_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (axi_rst_sync_n)
  );

  clock_divider u_clock_divider (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_core_n (axi_rst_core_n),
    .scan_en        (scan_en),
    .axi_clk        (axi_clk),
    .axi_phase      (axi_phase)
  );

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Rows
  logic         beat_valid;
  logic [63:0]  beat_data;
  logic         beat_read;
  logic [10:0]  beat_total;
  logic [8:0]   beats_owed;
  logic         fifo_empty;
  logic [63:0]  fifo_read_data;
  logic [10:0]  beats_done;
  logic         rows_idle;
  logic         row_error;
  logic [15:0]  row_errors;
  logic         accumulate_request;
  logic         accumulate_read;
  logic         accumulate_write;
  logic [7:0]   accumulate_address;
  logic [127:0] accumulate_data;

  // Sequencer
  logic         clear_done;
  logic         tick_pending;
  logic [10:0]  boundary;
  logic         phase_start;
  logic         tiles_idle;
  logic         read_enable;
  logic [9:0]   read_index;
  logic [19:0]  step;
  logic         overrun;
  logic [15:0]  overruns;

  // Memories
  logic [127:0] state_read_data;
  logic [127:0] phase_current_data;
  logic [127:0] next_current_data;

  // Dispatch
  logic         first_valid;
  logic [2:0]   first_tile;
  logic [35:0]  first_beat;
  logic         second_valid;
  logic [2:0]   second_tile;
  logic [63:0]  second_beat;
  logic [7:0]   first_select;
  logic [7:0]   second_select;

  // Results
  logic         merged_valid;
  logic [35:0]  merged_first;
  logic [31:0]  merged_second;
  logic         result_valid;
  logic [35:0]  result_first;
  logic [31:0]  result_second;
  logic         writeback_enable;
  logic [9:0]   writeback_index;
  logic [127:0] writeback_data;
  logic         collect;
  logic         push_valid;
  logic         push_end_of_step;
  logic [10:0]  push_payload;
  logic [6:0]   queue_count;
  logic [31:0]  spikes_sent;

  // Host
  logic         command_request;
  logic [1:0]   command_code;
  logic [1:0]   command_flags;
  logic         command_ack;
  logic         command_error;
  logic [127:0] window_read_data;
  logic [35:0][31:0] staging;
  logic [35:0][31:0] applied;
  logic [63:0]  seed;
  logic         window_target;
  logic [9:0]   window_index;
  logic [127:0] window_data;
  logic         core_idle;
  logic         window_accept;
  logic         window_busy;
  logic         window_state_read;
  logic         window_state_write;
  logic         window_current_read;
  logic         window_current_write;
  logic         command_held;
  logic         apply;
  logic         reseed;
  logic         clear_overrun;
  logic         clear_row_error;
  logic         load_busy;
  logic         load_running;
  logic [31:0]  status;

  // Parameter bus
  logic [7:0]   param_valid;
  logic [6:0]   param_addr;
  logic [31:0]  param_data;

  // Tiles
  logic [7:0]        tile_rst_n;
  logic [1:0]        core_rst_delay;
  logic              result_rst_n;
  logic [7:0]        tile_in_valid;
  logic [63:0]       tile_in_data [8];
  logic [7:0]        tile_param_valid;
  logic [6:0]        tile_param_addr;
  logic [31:0]       tile_param_data;
  logic [7:0]        tile_out_valid;
  logic [7:0][63:0]  tile_out_data;
  logic [1:0]        tile_scan_out [8];
  logic [7:0]        spine_first_select;
  logic [7:0]        spine_second_select;
  logic [35:0]       spine_first_beat;
  logic [63:0]       spine_second_beat;

  // ==========================================================================
  // Row path
  // ==========================================================================

  row_port u_row_port (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clear_done      (clear_done),
    .row_valid       (row_valid),
    .row_ready       (row_ready),
    .row_data        (row_data),
    .row_last        (row_last),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_read       (beat_read),
    .beat_total      (beat_total),
    .beats_owed      (beats_owed),
    .fifo_empty      (fifo_empty),
    .clear_row_error (clear_row_error),
    .row_error       (row_error),
    .row_errors      (row_errors)
  );

  row_fifo u_row_fifo (
    .clk          (clk),
    .check_enable (rst_n),
    .rst_n        (core_rst_n),
    .write_valid  (beat_valid),
    .write_data   (beat_data),
    .read_request (accumulate_request),
    .read_grant   (beat_read),
    .read_data    (fifo_read_data)
  );

  row_accumulator u_row_accumulator (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .run_enable           (clear_done && !window_busy && !window_accept),
    .tick_pending         (tick_pending),
    .boundary             (boundary),
    .beats_done           (beats_done),
    .fifo_read_request    (accumulate_request),
    .fifo_read_grant      (beat_read),
    .fifo_read_data       (fifo_read_data),
    .current_read_enable  (accumulate_read),
    .current_write_enable (accumulate_write),
    .current_address      (accumulate_address),
    .current_write_data   (accumulate_data),
    .current_read_data    (next_current_data)
  );

  // Every accepted beat has been accumulated
  assign rows_idle = fifo_empty && (beats_done == beat_total);

  // ==========================================================================
  // Sequencer and memories
  // ==========================================================================

  step_sequencer u_step_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .clear_done       (clear_done),
    .step_tick        (step_tick),
    .beat_total       (beat_total),
    .beats_owed       (beats_owed),
    .beats_done       (beats_done),
    .tick_pending     (tick_pending),
    .boundary         (boundary),
    .load_busy        (load_busy),
    .command_held     (command_held),
    .window_busy      (window_busy),
    .window_accept    (window_accept),
    .queue_count      (queue_count),
    .collect          (collect),
    .end_of_step_push (push_end_of_step),
    .phase_start      (phase_start),
    .read_enable      (read_enable),
    .read_index       (read_index),
    .tiles_idle       (tiles_idle),
    .step             (step),
    .clear_overrun    (clear_overrun),
    .overrun          (overrun),
    .overruns         (overruns)
  );

  state_memory u_state_memory (
    .clk                 (clk),
    .check_enable        (rst_n),
    .phase_read_enable   (read_enable),
    .phase_read_index    (read_index),
    .writeback_enable    (writeback_enable),
    .writeback_index     (writeback_index),
    .writeback_data      (writeback_data),
    .window_read_enable  (window_state_read),
    .window_write_enable (window_state_write),
    .window_index        (window_index),
    .window_write_data   (window_data),
    .read_data           (state_read_data)
  );

  current_memory u_current_memory (
    .clk                     (clk),
    .check_enable            (rst_n),
    .rst_n                   (core_rst_n),
    .clear_done              (clear_done),
    .swap                    (phase_start),
    .phase_read_enable       (read_enable && (read_index[1:0] == 2'd0)),
    .phase_read_address      (read_index[9:2]),
    .phase_read_data         (phase_current_data),
    .accumulate_read_enable  (accumulate_read),
    .accumulate_write_enable (accumulate_write),
    .accumulate_address      (accumulate_address),
    .accumulate_write_data   (accumulate_data),
    .window_read_enable      (window_current_read),
    .window_write_enable     (window_current_write),
    .window_address          (window_index[7:0]),
    .window_write_data       (window_data),
    .next_read_data          (next_current_data)
  );

  // ==========================================================================
  // Dispatch and dispatch spine
  // ==========================================================================

  dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_index   (read_index),
    .state_data   (state_read_data),
    .current_data (phase_current_data),
    .first_valid  (first_valid),
    .first_tile   (first_tile),
    .first_beat   (first_beat),
    .second_valid (second_valid),
    .second_tile  (second_tile),
    .second_beat  (second_beat)
  );

  assign first_select  = first_valid ? 8'(1) << first_tile : 8'd0;
  assign second_select = second_valid ? 8'(1) << second_tile : 8'd0;

  spine_register #(
    .FLAG_WIDTH (24),
    .DATA_WIDTH (139)
  ) u_dispatch_spine (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .flag_in  ({param_valid, second_select, first_select}),
    .data_in  ({param_addr, param_data, second_beat, first_beat}),
    .flag_out ({tile_param_valid, spine_second_select, spine_first_select}),
    .data_out ({tile_param_addr, tile_param_data, spine_second_beat, spine_first_beat})
  );

  // Beat 0 of one record and beat 1 of the record before it reach two
  // different tiles in the same cycle
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile_input
    assign tile_in_valid[tile] = spine_first_select[tile] || spine_second_select[tile];
    assign tile_in_data[tile]  = ({28'd0, spine_first_beat} & {64{spine_first_select[tile]}})
                               | (spine_second_beat & {64{spine_second_select[tile]}});
  end

  // Core reset, one register next to each tile
  always_ff @(posedge clk) begin
    tile_rst_n <= {8{core_rst_n}};
  end

  // A tile takes its reset two cycles after the top, through the register
  // above and its own pin register, and can still send a result meanwhile.
  // The result path therefore stays in reset two cycles longer.
  always_ff @(posedge clk) begin
    core_rst_delay <= {core_rst_delay[0], core_rst_n};
  end

  assign result_rst_n = core_rst_n && core_rst_delay[0] && core_rst_delay[1];

  // ==========================================================================
  // Tiles
  // ==========================================================================

  neuron_tile u_tile0 (
    .clk           (clk),
    .rst_n         (tile_rst_n[0]),
    .rec_in_valid  (tile_in_valid[0]),
    .rec_in_data   (tile_in_data[0]),
    .param_valid   (tile_param_valid[0]),
    .param_addr    (tile_param_addr),
    .param_data    (tile_param_data),
    .rec_out_valid (tile_out_valid[0]),
    .rec_out_data  (tile_out_data[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (tile_scan_out[0])
  );

  neuron_tile u_tile1 (
    .clk           (clk),
    .rst_n         (tile_rst_n[1]),
    .rec_in_valid  (tile_in_valid[1]),
    .rec_in_data   (tile_in_data[1]),
    .param_valid   (tile_param_valid[1]),
    .param_addr    (tile_param_addr),
    .param_data    (tile_param_data),
    .rec_out_valid (tile_out_valid[1]),
    .rec_out_data  (tile_out_data[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (tile_scan_out[1])
  );

  neuron_tile u_tile2 (
    .clk           (clk),
    .rst_n         (tile_rst_n[2]),
    .rec_in_valid  (tile_in_valid[2]),
    .rec_in_data   (tile_in_data[2]),
    .param_valid   (tile_param_valid[2]),
    .param_addr    (tile_param_addr),
    .param_data    (tile_param_data),
    .rec_out_valid (tile_out_valid[2]),
    .rec_out_data  (tile_out_data[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (tile_scan_out[2])
  );

  neuron_tile u_tile3 (
    .clk           (clk),
    .rst_n         (tile_rst_n[3]),
    .rec_in_valid  (tile_in_valid[3]),
    .rec_in_data   (tile_in_data[3]),
    .param_valid   (tile_param_valid[3]),
    .param_addr    (tile_param_addr),
    .param_data    (tile_param_data),
    .rec_out_valid (tile_out_valid[3]),
    .rec_out_data  (tile_out_data[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (tile_scan_out[3])
  );

  neuron_tile u_tile4 (
    .clk           (clk),
    .rst_n         (tile_rst_n[4]),
    .rec_in_valid  (tile_in_valid[4]),
    .rec_in_data   (tile_in_data[4]),
    .param_valid   (tile_param_valid[4]),
    .param_addr    (tile_param_addr),
    .param_data    (tile_param_data),
    .rec_out_valid (tile_out_valid[4]),
    .rec_out_data  (tile_out_data[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[9:8]),
    .scan_out      (tile_scan_out[4])
  );

  neuron_tile u_tile5 (
    .clk           (clk),
    .rst_n         (tile_rst_n[5]),
    .rec_in_valid  (tile_in_valid[5]),
    .rec_in_data   (tile_in_data[5]),
    .param_valid   (tile_param_valid[5]),
    .param_addr    (tile_param_addr),
    .param_data    (tile_param_data),
    .rec_out_valid (tile_out_valid[5]),
    .rec_out_data  (tile_out_data[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:10]),
    .scan_out      (tile_scan_out[5])
  );

  neuron_tile u_tile6 (
    .clk           (clk),
    .rst_n         (tile_rst_n[6]),
    .rec_in_valid  (tile_in_valid[6]),
    .rec_in_data   (tile_in_data[6]),
    .param_valid   (tile_param_valid[6]),
    .param_addr    (tile_param_addr),
    .param_data    (tile_param_data),
    .rec_out_valid (tile_out_valid[6]),
    .rec_out_data  (tile_out_data[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[13:12]),
    .scan_out      (tile_scan_out[6])
  );

  neuron_tile u_tile7 (
    .clk           (clk),
    .rst_n         (tile_rst_n[7]),
    .rec_in_valid  (tile_in_valid[7]),
    .rec_in_data   (tile_in_data[7]),
    .param_valid   (tile_param_valid[7]),
    .param_addr    (tile_param_addr),
    .param_data    (tile_param_data),
    .rec_out_valid (tile_out_valid[7]),
    .rec_out_data  (tile_out_data[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:14]),
    .scan_out      (tile_scan_out[7])
  );

  // ==========================================================================
  // Result spine and collection
  // ==========================================================================

  result_merge u_result_merge (
    .clk          (clk),
    .rst_n        (result_rst_n),
    .tile_valid   (tile_out_valid),
    .tile_data    (tile_out_data),
    .first_valid  (merged_valid),
    .first_beat   (merged_first),
    .second_beat  (merged_second)
  );

  spine_register #(
    .FLAG_WIDTH (1),
    .DATA_WIDTH (68)
  ) u_result_spine (
    .clk      (clk),
    .rst_n    (result_rst_n),
    .flag_in  (merged_valid),
    .data_in  ({merged_second, merged_first}),
    .flag_out (result_valid),
    .data_out ({result_second, result_first})
  );

  collection u_collection (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .first_valid      (result_valid),
    .first_beat       (result_first),
    .second_beat      (result_second),
    .writeback_enable (writeback_enable),
    .writeback_index  (writeback_index),
    .writeback_data   (writeback_data),
    .collect          (collect),
    .push_valid       (push_valid),
    .push_end_of_step (push_end_of_step),
    .push_payload     (push_payload)
  );

  spike_queue u_spike_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .push_valid       (push_valid),
    .push_end_of_step (push_end_of_step),
    .push_payload     (push_payload),
    .queue_count      (queue_count),
    .spike_valid      (spike_valid),
    .spike_ready      (spike_ready),
    .spike_data       (spike_data),
    .spikes_sent      (spikes_sent)
  );

  // ==========================================================================
  // Parameter loads
  // ==========================================================================

  param_loader u_param_loader (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .apply        (apply),
    .reseed       (reseed),
    .staging      (staging),
    .seed         (seed),
    .applied      (applied),
    .tiles_idle   (tiles_idle),
    .load_busy    (load_busy),
    .load_running (load_running),
    .param_valid  (param_valid),
    .param_addr   (param_addr),
    .param_data   (param_data)
  );

  // ==========================================================================
  // Host access
  // ==========================================================================

  assign core_idle = clear_done && tiles_idle && !load_busy && rows_idle;

  command_bridge u_command_bridge (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .axi_rst_n         (axi_rst_core_n),
    .command_request   (command_request),
    .command_code      (command_code),
    .command_flags     (command_flags),
    .window_target     (window_target),
    .command_ack       (command_ack),
    .command_error     (command_error),
    .window_read_data  (window_read_data),
    .core_idle         (core_idle),
    .load_running      (load_running),
    .command_held      (command_held),
    .apply             (apply),
    .reseed            (reseed),
    .clear_overrun     (clear_overrun),
    .clear_row_error   (clear_row_error),
    .window_accept     (window_accept),
    .window_busy       (window_busy),
    .state_read        (window_state_read),
    .state_write       (window_state_write),
    .current_read      (window_current_read),
    .current_write     (window_current_write),
    .state_read_data   (state_read_data),
    .current_read_data (next_current_data),
    .scan_en           (scan_en)
  );

  assign status = {22'd0,
                   row_error,
                   overrun,
                   3'd0,
                   !core_rst_n || !clear_done,
                   load_busy,
                   tick_pending,
                   !tiles_idle,
                   core_rst_n && core_idle};

  axi_regs u_axi_regs (
    .axi_clk          (axi_clk),
    .rst_n            (axi_rst_sync_n),
    .scan_en          (scan_en),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .command_request  (command_request),
    .command_code     (command_code),
    .command_flags    (command_flags),
    .command_ack      (command_ack),
    .command_error    (command_error),
    .window_read_data (window_read_data),
    .staging          (staging),
    .seed             (seed),
    .window_target    (window_target),
    .window_index     (window_index),
    .window_data      (window_data),
    .applied          (applied),
    .status           (status),
    .step             (step),
    .overruns         (overruns),
    .row_errors       (row_errors),
    .spikes           (spikes_sent)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Each scan_in pair feeds a tile's two chains. The chains are stitched
  // after synthesis: chain i runs from scan_in[i] through tile i/2's chain
  // i%2, then through a part of the top's own scan flops, to scan_out[i].
  // Until then scan_out is held low and the tiles' scan outputs are unread.
  assign scan_out = '0;

endmodule
