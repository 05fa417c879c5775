// ============================================================================
// row_fifo.sv : 512-beat row FIFO over two SRAMs
// ============================================================================

module row_fifo (
  input  logic        clk,
  input  logic        check_enable,
  input  logic        rst_n,

  // Write side, one beat per cycle
  input  logic        write_valid,
  input  logic [63:0] write_data,

  // Read side
  input  logic        read_request,
  output logic        read_grant,
  output logic [63:0] read_data
);

  // Entries alternate between the two macros: entry i sits in u_row(i mod 2)
  // at word (i div 2).
  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic        not_empty;
  logic        conflict;
  logic        read_bank_q;
  logic [63:0] bank_data [2];
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;

  // ==========================================================================
  // Pointers and arbitration
  // ==========================================================================

  // A write always proceeds. A read that needs the macro being written waits
  // one cycle, after which the writer has moved to the other macro.
  assign not_empty  = (write_pointer != read_pointer);
  assign conflict   = write_valid && (write_pointer[0] == read_pointer[0]);
  assign read_grant = read_request && not_empty && !conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (read_grant) begin
        read_pointer <= read_pointer + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_bank_q <= read_pointer[0];
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  assign bank_write[0] = write_valid && !write_pointer[0];
  assign bank_write[1] = write_valid && write_pointer[0];
  assign bank_read[0]  = read_grant && !read_pointer[0];
  assign bank_read[1]  = read_grant && read_pointer[0];

  sram_256x64 u_row0 (
    .clk           (clk),
    .check_enable  (check_enable),
    .read_enable   (bank_read[0]),
    .read_address  (read_pointer[8:1]),
    .write_enable  (bank_write[0]),
    .write_address (write_pointer[8:1]),
    .write_data    (write_data),
    .read_data     (bank_data[0])
  );

  sram_256x64 u_row1 (
    .clk           (clk),
    .check_enable  (check_enable),
    .read_enable   (bank_read[1]),
    .read_address  (read_pointer[8:1]),
    .write_enable  (bank_write[1]),
    .write_address (write_pointer[8:1]),
    .write_data    (write_data),
    .read_data     (bank_data[1])
  );

  assign read_data = bank_data[read_bank_q];

endmodule
