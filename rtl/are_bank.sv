// Slot memory bank

module are_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         read,
  input  logic [7:0]   read_word,
  input  logic         write,
  input  logic [7:0]   write_word,
  input  logic [255:0] write_data,
  output logic         read_pending,
  output logic [255:0] read_data
);

  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [255:0] write_data_q;
  logic         data_clock;

  // Bank-side command registers
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= read || write;
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= write ? write_word : read_word;
  end

  assign read_pending = enable_q && !write_q;

  // Write data register
  are_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write || reset),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_data_q <= write_data;
  end

  // Two macros, low and high half of the word
  for (genvar m = 0; m < 2; m++) begin : g_macro
    are_sram u_sram (
      .clk        (clk),
      .enable     (enable_q),
      .write      (write_q),
      .address    (address_q),
      .write_data (write_data_q[128*m +: 128]),
      .read_data  (read_data[128*m +: 128])
    );
  end

endmodule
