// Scan shift bench

`timescale 1ns/1ps

module are_scan_tb;

  localparam int CHAINS = 17;
  localparam int MAX_CYCLES = 65536;
  localparam realtime SHIFT_PERIOD = 10.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic [3:0]   in_flow = '0;
  logic [2:0]   in_rank = '0;
  logic [2:0]   in_beat = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [255:0] out_data;
  logic [3:0]   out_flow;
  logic [2:0]   out_beat;
  logic [7:0]   out_mask;
  logic         hsel = 1'b0;
  logic [7:0]   haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = '0;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = '0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         scan_en = 1'b1;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  are dut (.*);

  // Shift both clocks in phase
  always #(SHIFT_PERIOD / 2) clk = !clk;
  always #(SHIFT_PERIOD / 2) hclk = !hclk;

  // Each word holds the scan inputs, the expected outputs and the mask of outputs to compare
  logic [3 * CHAINS - 1:0] vectors [MAX_CYCLES];
  int cycles;
  string vector_file;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift: FAIL +vectors and +cycles are required");
      $error("missing plusargs");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $error("too many cycles");
      $finish;
    end
    $readmemh(vector_file, vectors, 0, cycles - 1);
    $display("scan_shift: shifting %0d cycles through %0d chains", cycles, CHAINS);
    foreach (compared[chain]) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Compare after each shift edge, then drive the next bit
    for (int n = 0; n < cycles; n++) begin
      logic [CHAINS - 1:0] stimulus;
      logic [CHAINS - 1:0] expected;
      logic [CHAINS - 1:0] mask;
      {stimulus, expected, mask} = vectors[n];
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (mask[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== expected[chain]) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = n;
          end
        end
      end
      scan_in = stimulus;
      if (n % 500 == 0)
        $display("scan_shift: cycle %0d", n);
      @(posedge clk);
      @(negedge clk);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d compared %0d mismatches %0d first %0d", chain, compared[chain],
               mismatches[chain], first_mismatch[chain]);
    end
    $display("scan_shift: bench done");
    $finish;
  end

endmodule
