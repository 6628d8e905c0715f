// Adder array

module are_adder
  import are_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic [255:0]                read_west,
  input  logic [255:0]                read_east,
  input  logic [RESULT_STAGE+3:0]     stage_valid,
  input  logic [3:0]                  forward_a,
  input  logic [3:0]                  forward_b,
  output logic [255:0]                result,
  output logic [255:0]                history_first
);

  localparam int LAT = RESULT_STAGE;

  logic [2:0][255:0] history;
  logic [255:0]      operand_a;
  logic [255:0]      operand_b;
  logic [255:0]      select_a;
  logic [255:0]      select_b;
  logic              operand_clock;
  logic              lane_clock;
  logic              result_clock;
  logic [2:0]        history_clock;

  assign history_first = history[0];

  // Operand select
  always_comb begin
    select_a = forward_a == 4'd0 ? read_west : '0;
    select_b = forward_b == 4'd0 ? read_east : '0;
    select_a = select_a | ({256{forward_a[0]}} & result);
    select_b = select_b | ({256{forward_b[0]}} & result);
    for (int k = 1; k < 4; k++) begin
      select_a = select_a | ({256{forward_a[k]}} & history[k-1]);
      select_b = select_b | ({256{forward_b[k]}} & history[k-1]);
    end
  end

  are_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (stage_valid[2] || reset),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_a <= select_a;
    operand_b <= select_b;
  end

  // Lanes
  logic [LANES-1:0][31:0] lane_a;
  logic [LANES-1:0][31:0] lane_b;
  logic [LANES-1:0][31:0] lane_sum;

  are_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      ((|stage_valid[LAT-2:3]) || reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    if (LANES == 8) begin : g_full
      assign lane_a[i] = operand_a[32*i +: 32];
      assign lane_b[i] = operand_b[32*i +: 32];
    end else begin : g_half
      // At four lanes the upper elements enter one cycle after the lower ones.
      assign lane_a[i] = stage_valid[4] ? operand_a[32*(i+LANES) +: 32] : operand_a[32*i +: 32];
      assign lane_b[i] = stage_valid[4] ? operand_b[32*(i+LANES) +: 32] : operand_b[32*i +: 32];
    end

    are_fadd u_fadd (
      .clk (lane_clock),
      .a   (lane_a[i]),
      .b   (lane_b[i]),
      .sum (lane_sum[i])
    );
  end

  // Result register
  are_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage_valid[LAT-1] || reset),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  if (LANES == 8) begin : g_result_full
    always_ff @(posedge result_clock) begin
      result <= lane_sum;
    end
  end else begin : g_result_half
    logic [LANES*32-1:0] lower_sum;
    logic                lower_clock;

    are_clock_gate u_lower_gate (
      .clk         (clk),
      .enable      (stage_valid[LAT-2] || reset),
      .test_enable (scan_en),
      .gated_clk   (lower_clock)
    );

    always_ff @(posedge lower_clock) begin
      lower_sum <= lane_sum;
    end

    always_ff @(posedge result_clock) begin
      result <= {lane_sum, lower_sum};
    end
  end

  // Result history
  for (genvar k = 0; k < 3; k++) begin : g_history
    logic [255:0] value;

    are_clock_gate u_history_gate (
      .clk         (clk),
      .enable      (stage_valid[LAT+k] || reset),
      .test_enable (scan_en),
      .gated_clk   (history_clock[k])
    );

    if (k == 0) begin : g_first
      always_ff @(posedge history_clock[k]) begin
        value <= result;
      end
    end else begin : g_later
      always_ff @(posedge history_clock[k]) begin
        value <= history[k-1];
      end
    end

    assign history[k] = value;
  end

endmodule
