// FP32 add lane

module are_fadd (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Classify operands
  logic       zero_a;
  logic       zero_b;
  logic       special_a;
  logic       special_b;
  logic       nan_a;
  logic       nan_b;

  assign zero_a = a[30:23] == 8'h00;
  assign zero_b = b[30:23] == 8'h00;
  assign special_a = a[30:23] == 8'hFF;
  assign special_b = b[30:23] == 8'hFF;
  assign nan_a = special_a && a[22:0] != 23'd0;
  assign nan_b = special_b && b[22:0] != 23'd0;

  // Order by magnitude
  logic       swap;
  logic [7:0] difference_ab;
  logic [7:0] difference_ba;
  logic [7:0] difference;

  assign swap = a[30:0] < b[30:0];
  assign difference_ab = a[30:23] - b[30:23];
  assign difference_ba = b[30:23] - a[30:23];
  assign difference = swap ? difference_ba : difference_ab;

  // Select operands, flushing subnormals to zero
  logic [31:0] larger;
  logic [31:0] smaller;
  logic [23:0] mantissa_larger;
  logic [23:0] mantissa_smaller;

  assign larger = swap ? b : a;
  assign smaller = swap ? a : b;
  assign mantissa_larger = (swap ? zero_b : zero_a) ? 24'd0 : {1'b1, larger[22:0]};
  assign mantissa_smaller = (swap ? zero_a : zero_b) ? 24'd0 : {1'b1, smaller[22:0]};

  // Align the smaller operand
  // A shift of 27 or more leaves only the sticky bit, so differences of 32 and more shift by 31.
  logic [4:0]  shift;
  logic [54:0] shifted;
  logic [31:0] lost_mask;
  logic        sticky;
  logic [26:0] aligned;

  assign shift = difference[7:5] != 3'd0 ? 5'd31 : difference[4:0];
  assign shifted = {mantissa_smaller, 31'd0} >> shift;
  assign lost_mask = ~(32'hFFFFFFFF << shift);
  assign sticky = |({6'd0, mantissa_smaller, 2'b00} & lost_mask);
  assign aligned = {shifted[54:29], sticky};

  // Register the aligned operands
  logic [23:0] align_larger;
  logic [26:0] align_smaller;
  logic [7:0]  align_exponent;
  logic        align_sign;
  logic        align_subtract;
  logic        align_zero_sign;
  logic        align_nan;
  logic        align_infinite;

  always_ff @(posedge clk) begin
    align_larger <= mantissa_larger;
    align_smaller <= aligned;
    align_exponent <= larger[30:23];
    align_sign <= larger[31];
    align_subtract <= a[31] ^ b[31];
    align_zero_sign <= a[31] & b[31];
    align_nan <= nan_a || nan_b || (special_a && special_b && a[31] != b[31]);
    align_infinite <= special_a || special_b;
  end

  // Add or subtract magnitudes
  logic [27:0] addend;
  logic [27:0] total;

  assign addend = {1'b0, align_smaller} ^ {28{align_subtract}};
  assign total = {1'b0, align_larger, 3'b000} + addend + {27'd0, align_subtract};

  // Count leading zeros
  // Four ones below the sum keep the count at 28 or less, so the tree needs no empty case.
  logic [31:0]     padded;
  logic [15:0]     pair_found;
  logic [15:0]     pair_count;
  logic [7:0]      quad_found;
  logic [7:0][1:0] quad_count;
  logic [3:0]      octet_found;
  logic [3:0][2:0] octet_count;
  logic [1:0]      half_found;
  logic [1:0][3:0] half_count;
  logic [4:0]      leading;

  assign padded = {total, 4'b1111};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pair_found[i] = padded[2*i+1] | padded[2*i];
      pair_count[i] = !padded[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      quad_found[i] = pair_found[2*i+1] | pair_found[2*i];
      quad_count[i] = pair_found[2*i+1] ? {1'b0, pair_count[2*i+1]} : {1'b1, pair_count[2*i]};
    end
    for (int i = 0; i < 4; i++) begin
      octet_found[i] = quad_found[2*i+1] | quad_found[2*i];
      octet_count[i] = quad_found[2*i+1] ? {1'b0, quad_count[2*i+1]} : {1'b1, quad_count[2*i]};
    end
    for (int i = 0; i < 2; i++) begin
      half_found[i] = octet_found[2*i+1] | octet_found[2*i];
      half_count[i] = octet_found[2*i+1] ? {1'b0, octet_count[2*i+1]} : {1'b1, octet_count[2*i]};
    end
    leading = half_found[1] ? {1'b0, half_count[1]} : {1'b1, half_count[0]};
  end

  // Register the sum
  logic [27:0] add_total;
  logic [4:0]  add_leading;
  logic        add_zero;
  logic [7:0]  add_exponent;
  logic        add_sign;
  logic        add_zero_sign;
  logic        add_nan;
  logic        add_infinite;

  always_ff @(posedge clk) begin
    add_total <= total;
    add_leading <= leading;
    add_zero <= total == 28'd0;
    add_exponent <= align_exponent;
    add_sign <= align_sign;
    add_zero_sign <= align_zero_sign;
    add_nan <= align_nan;
    add_infinite <= align_infinite;
  end

  // Normalize and round
  logic [27:0] normalized;
  logic        guard;
  logic        round_up;
  logic [24:0] rounded;

  assign normalized = add_total << add_leading;
  assign guard = normalized[3];
  assign round_up = guard && (normalized[2:0] != 3'd0 || normalized[4]);
  assign rounded = {1'b0, normalized[27:4]} + {24'd0, round_up};

  // Compute the exponent
  // The exponent is signed and two bits wider, so underflow and overflow show in its top bits.
  logic [9:0] exponent;
  logic [9:0] exponent_carry;
  logic [9:0] exponent_final;
  logic       underflow;
  logic       overflow;

  assign exponent = {2'b00, add_exponent} + 10'd1 - {5'd0, add_leading};
  assign exponent_carry = {2'b00, add_exponent} + 10'd2 - {5'd0, add_leading};
  assign exponent_final = rounded[24] ? exponent_carry : exponent;
  assign underflow = exponent[9] || exponent == 10'd0;
  assign overflow = !exponent_final[9] && exponent_final[8:0] >= 9'd255;

  // Select result
  // A zero sum is -0 only when both operands are negative, since opposite signs cancel to +0.
  always_comb begin
    if (add_nan) begin
      sum = 32'h7FC00000;
    end else if (add_infinite || overflow) begin
      sum = {add_sign, 8'hFF, 23'd0};
    end else if (add_zero) begin
      sum = {add_zero_sign, 31'd0};
    end else if (underflow) begin
      sum = {add_sign, 31'd0};
    end else begin
      sum = {add_sign, exponent_final[7:0], rounded[22:0]};
    end
  end

endmodule
