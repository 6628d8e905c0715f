// ARE top-level testbench

module are_tb;

  import are_tb_pkg::*;

  are_tb_if bus ();

  are dut (
    .clk       (bus.clk),
    .rst_n     (bus.rst_n),
    .hclk      (bus.hclk),
    .hresetn   (bus.hresetn),
    .in_valid  (bus.in_valid),
    .in_ready  (bus.in_ready),
    .in_data   (bus.in_data),
    .in_flow   (bus.in_flow),
    .in_rank   (bus.in_rank),
    .in_beat   (bus.in_beat),
    .out_valid (bus.out_valid),
    .out_ready (bus.out_ready),
    .out_data  (bus.out_data),
    .out_flow  (bus.out_flow),
    .out_beat  (bus.out_beat),
    .out_mask  (bus.out_mask),
    .hsel      (bus.hsel),
    .haddr     (bus.haddr),
    .htrans    (bus.htrans),
    .hwrite    (bus.hwrite),
    .hsize     (bus.hsize),
    .hburst    (bus.hburst),
    .hprot     (bus.hprot),
    .hwdata    (bus.hwdata),
    .hready    (bus.hready),
    .hreadyout (bus.hreadyout),
    .hrdata    (bus.hrdata),
    .hresp     (bus.hresp),
    .scan_en   (bus.scan_en),
    .scan_in   (bus.scan_in),
    .scan_out  (bus.scan_out)
  );

  real clk_period_ns;
  real clk_high_ns;

  // Core clock from the period that the run gives
  initial begin
    clk_period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(clk_period_ns - clk_high_ns);
      bus.clk = 1'b1;
      #(clk_high_ns);
      bus.clk = 1'b0;
    end
  end

  // Let a test restart hclk at a fixed phase to clk, so that a sweep over a handshake repeats exactly.
  initial begin
    #1.3;
    forever begin
      bus.hclk = 1'b1;
      #2.0;
      bus.hclk = 1'b0;
      #2.0;
      if (bus.hclk_align) begin
        @(posedge bus.clk);
        #(bus.hclk_align_ns);
        bus.hclk_align = 1'b0;
      end
    end
  end

  logic [95:0] fadd_vectors [0:4095];
  are_tb_env   environment;

  // Load the model's vectors and start the run
  initial begin
    for (int i = 0; i < 4096; i++)
      fadd_vectors[i] = 'x;
    $readmemh("tests/cases/fadd_vectors.hex", fadd_vectors);
    environment = new(bus);
    environment.fadd_vectors = fadd_vectors;
    environment.run();
  end

endmodule
