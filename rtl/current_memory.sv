// ============================================================================
// current_memory.sv : current-step and next-step input current SRAMs
// ============================================================================

module current_memory (
  input  logic         clk,
  input  logic         check_enable,
  input  logic         rst_n,
  output logic         clear_done,
  input  logic         swap,

  // Phase reads of the current-step memory, cleared a cycle later
  input  logic         phase_read_enable,
  input  logic [7:0]   phase_read_address,
  output logic [127:0] phase_read_data,

  // Row accumulator on the next-step memory
  input  logic         accumulate_read_enable,
  input  logic         accumulate_write_enable,
  input  logic [7:0]   accumulate_address,
  input  logic [127:0] accumulate_write_data,

  // Memory window on the next-step memory
  input  logic         window_read_enable,
  input  logic         window_write_enable,
  input  logic [7:0]   window_address,
  input  logic [127:0] window_write_data,

  output logic [127:0] next_read_data
);

  logic         next_memory;
  logic [7:0]   clear_address;
  logic         erase_enable;
  logic [7:0]   erase_address;
  logic [127:0] bank_data [2];

  // ==========================================================================
  // Swap and post-reset clear
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_memory <= 1'b0;
    end else if (swap) begin
      next_memory <= !next_memory;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done    <= 1'b0;
      clear_address <= '0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 8'd1;
      clear_done    <= (clear_address == 8'hFF);
    end
  end

  // Clearing write one cycle after each phase read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      erase_enable <= 1'b0;
    end else begin
      erase_enable <= phase_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    erase_address <= phase_read_address;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [1:0]   read_enable;
  logic [1:0]   write_enable;
  logic [7:0]   read_address  [2];
  logic [7:0]   write_address [2];
  logic [127:0] write_data    [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_request
    logic is_next;

    assign is_next = (next_memory == 1'(bank));

    assign read_enable[bank] = is_next ? (accumulate_read_enable || window_read_enable)
                                       : phase_read_enable;

    assign write_enable[bank] = !clear_done
                             || (is_next ? (accumulate_write_enable || window_write_enable)
                                         : erase_enable);

    always_comb begin
      if (!is_next) begin
        read_address[bank] = phase_read_address;
      end else if (window_read_enable) begin
        read_address[bank] = window_address;
      end else begin
        read_address[bank] = accumulate_address;
      end
    end

    always_comb begin
      if (!clear_done) begin
        write_address[bank] = clear_address;
        write_data[bank]    = '0;
      end else if (!is_next) begin
        write_address[bank] = erase_address;
        write_data[bank]    = '0;
      end else if (window_write_enable) begin
        write_address[bank] = window_address;
        write_data[bank]    = window_write_data;
      end else begin
        write_address[bank] = accumulate_address;
        write_data[bank]    = accumulate_write_data;
      end
    end
  end

  sram_256x128 u_current0 (
    .clk           (clk),
    .check_enable  (check_enable),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_data     (bank_data[0])
  );

  sram_256x128 u_current1 (
    .clk           (clk),
    .check_enable  (check_enable),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_data     (bank_data[1])
  );

  // Each memory is read by one side only between swaps
  assign phase_read_data = bank_data[!next_memory];
  assign next_read_data  = bank_data[next_memory];

endmodule
