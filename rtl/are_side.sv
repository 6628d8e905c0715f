// Side read and write multiplexers

module are_side (
  input  logic              clk,
  input  logic              reset,

  input  logic              read_valid,
  input  logic              read_half,
  input  logic [7:0]        read_word,
  input  logic              write_valid,
  input  logic              write_half,
  input  logic [7:0]        write_word,
  input  logic [255:0]      write_data,
  output logic [255:0]      read_bus,

  output logic [1:0]        bank_read,
  output logic [1:0][7:0]   bank_read_word,
  output logic [1:0]        bank_write,
  output logic [1:0][7:0]   bank_write_word,
  output logic [1:0][255:0] bank_write_data,
  input  logic              bank_read_pending,
  input  logic [1:0][255:0] bank_read_data
);

  logic select_q;

  // Steer the side's commands to one bank
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      bank_read[h] = read_valid && read_half == 1'(h);
      bank_read_word[h] = read_word;
      bank_write[h] = write_valid && write_half == 1'(h);
      bank_write_word[h] = write_word;
      bank_write_data[h] = write_data;
    end
  end

  // Select the bank read at the SRAM edge
  always_ff @(posedge clk) begin
    if (reset) begin
      select_q <= 1'b0;
    end else begin
      select_q <= bank_read_pending;
    end
  end

  assign read_bus = select_q ? bank_read_data[1] : bank_read_data[0];

endmodule
