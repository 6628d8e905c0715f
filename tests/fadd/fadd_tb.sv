// FP32 lane testbench

module fadd_tb;

  localparam int CAPACITY = 1 << 20;

  logic        clk = 1'b0;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;

  logic [95:0] vectors [0:CAPACITY-1];
  string       path;
  int          count;
  int          issued;
  int          checked;
  int          errors;

  are_fadd dut (
    .clk (clk),
    .a   (a),
    .b   (b),
    .sum (sum)
  );

  always #1 clk = !clk;

  // Load vectors
  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FADD FAIL: no +vectors=FILE");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "FADD FAIL: no +count=N");
    end
    if (count < 1 || count > CAPACITY) begin
      $fatal(1, "FADD FAIL: count %0d outside 1 to %0d", count, CAPACITY);
    end
    $readmemh(path, vectors, 0, count - 1);
    $display("fadd: %0d vectors from %s", count, path);

    // Check each sum two falling edges after its operands, then drive the next pair
    // Operands change on the falling edge, so no simulator can race them against the rising one.
    issued = 0;
    checked = 0;
    errors = 0;
    a = 32'd0;
    b = 32'd0;
    while (checked < count) begin
      @(negedge clk);
      if (issued >= 2) begin
        if (sum !== vectors[checked][31:0]) begin
          errors++;
          if (errors <= 20) begin
            $display("fadd: mismatch %0d: %08h + %08h gave %08h, expected %08h",
                     checked, vectors[checked][95:64], vectors[checked][63:32], sum, vectors[checked][31:0]);
          end
        end
        checked++;
        if (checked % 100000 == 0) begin
          $display("fadd: %0d checked, %0d mismatches", checked, errors);
        end
      end
      if (issued < count) begin
        a = vectors[issued][95:64];
        b = vectors[issued][63:32];
      end
      issued++;
    end
    if (errors != 0) begin
      $fatal(1, "FADD FAIL: %0d mismatches in %0d vectors", errors, checked);
    end
    $display("FADD PASS: %0d vectors", checked);
    $finish;
  end

endmodule
