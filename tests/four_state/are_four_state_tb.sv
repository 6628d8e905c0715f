// Four-state reset bench

`timescale 1ns/1ps

module are_four_state_tb;

  localparam realtime CORE_PERIOD = 0.941;
  localparam realtime FABRIC_PERIOD = 4.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int SYNCHRONIZER_EDGES = 3;
  localparam int FABRIC_RESET_EDGES = 1;
  localparam logic [7:0] REG_FLOW_ENABLE = 8'h00;
  localparam logic [7:0] REG_GROUP_SIZE = 8'h04;
  localparam logic [7:0] REG_RESULTS = 8'h20;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         hclk = 1'b0;
  logic         hresetn;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic [3:0]   in_flow;
  logic [2:0]   in_rank;
  logic [2:0]   in_beat;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic [3:0]   out_flow;
  logic [2:0]   out_beat;
  logic [7:0]   out_mask;
  logic         hsel;
  logic [7:0]   haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  are dut (.*);

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(FABRIC_PERIOD / 2) hclk = !hclk;

  // Arm each domain's check once its reset has acted
  int core_low_edges = 0;
  int fabric_low_edges = 0;
  bit core_armed = 1'b0;
  bit fabric_armed = 1'b0;
  int core_samples = 0;
  int fabric_samples = 0;
  int failures = 0;

  task automatic report_unknown(input string name, input logic value);
    failures++;
    if (failures <= 20)
      $display("four_state: FAIL %s is %b at %0.3f ns", name, value, $realtime);
  endtask

  // Sample the core outputs at every core edge
  always @(posedge clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(in_ready))
        report_unknown("in_ready", in_ready);
      if ($isunknown(out_valid))
        report_unknown("out_valid", out_valid);
    end
    core_low_edges = (rst_n === 1'b0) ? core_low_edges + 1 : 0;
    if (core_low_edges >= SYNCHRONIZER_EDGES && !core_armed) begin
      core_armed = 1'b1;
      $display("four_state: core outputs checked from %0.3f ns", $realtime);
    end
  end

  // Sample the fabric outputs at every fabric edge
  always @(posedge hclk) begin
    if (fabric_armed) begin
      fabric_samples++;
      if ($isunknown(hreadyout))
        report_unknown("hreadyout", hreadyout);
      if ($isunknown(hresp))
        report_unknown("hresp", hresp);
    end
    fabric_low_edges = (hresetn === 1'b0) ? fabric_low_edges + 1 : 0;
    if (fabric_low_edges >= FABRIC_RESET_EDGES && !fabric_armed) begin
      fabric_armed = 1'b1;
      $display("four_state: fabric outputs checked from %0.3f ns", $realtime);
    end
  end

  // Drive one AHB-Lite word access and wait for its response
  task automatic ahb_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited = 0;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    while (hreadyout !== 1'b1 && waited < 200) begin
      @(negedge hclk);
      waited++;
    end

    // Drive the data phase until the slave ends it
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : 'x;
    while (hreadyout !== 1'b1 && waited < 200) begin
      @(negedge hclk);
      waited++;
    end
    rdata = hrdata;
    error = hresp;
    @(negedge hclk);
    hwdata = 'x;
    if (waited >= 200) begin
      failures++;
      $display("four_state: FAIL AHB access to %h took over 200 fabric cycles, at %0.3f ns", address, $realtime);
    end
    $display("four_state: %s of register %h gave %h, response %b", write ? "write" : "read", address,
             write ? wdata : rdata, error);
  endtask

  // Offer one beat and wait for it to be taken
  task automatic send_beat(input logic [3:0] flow, input logic [2:0] rank, input logic [31:0] element);
    @(negedge clk);
    in_valid = 1'b1;
    in_flow = flow;
    in_rank = rank;
    in_beat = 3'd0;
    in_data = {8{element}};
    do @(posedge clk); while (in_ready !== 1'b1);
    @(negedge clk);
    in_valid = 1'b0;
    in_flow = 'x;
    in_rank = 'x;
    in_beat = 'x;
    in_data = 'x;
  endtask

  task automatic core_reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic wait_in_ready();
    int waited = 0;
    while (in_ready !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (in_ready !== 1'b1) begin
      failures++;
      $display("four_state: FAIL in_ready did not rise within 200 core cycles of reset, at %0.3f ns", $realtime);
    end
  endtask

  logic [31:0] rdata;
  logic        error;
  int          waited;

  initial begin
    $display("four_state: start from unknown state");

    // Hold every input unknown but the clocks, resets, handshakes and scan enable
    rst_n = 1'b0;
    hresetn = 1'b0;
    in_valid = 1'b0;
    out_ready = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
    hready = 1'b1;
    scan_en = 1'b0;
    {in_data, in_flow, in_rank, in_beat} = 'x;
    {haddr, hwrite, hsize, hburst, hprot, hwdata} = 'x;
    scan_in = 'x;

    // Release both resets after their minimum lengths
    $display("four_state: both resets at their minimum lengths");
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    wait_in_ready();

    // Configure flow 0 as two ranks and run one allreduce
    $display("four_state: one two-rank allreduce");
    ahb_access(1'b1, REG_GROUP_SIZE, 32'hAAAA_AAA8, rdata, error);
    ahb_access(1'b1, REG_FLOW_ENABLE, 32'h0000_0001, rdata, error);
    send_beat(4'd0, 3'd0, 32'h3F80_0000);
    send_beat(4'd0, 3'd1, 32'h4000_0000);
    waited = 0;
    while (out_valid !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (out_valid !== 1'b1) begin
      failures++;
      $display("four_state: FAIL no result within 200 core cycles, at %0.3f ns", $realtime);
    end

    // Reset the core alone with a beat in flight
    $display("four_state: core reset alone in traffic");
    fork
      send_beat(4'd0, 3'd0, 32'h3F80_0000);
      core_reset_pulse();
    join
    wait_in_ready();
    repeat (4) @(negedge hclk);
    ahb_access(1'b0, REG_RESULTS, 'x, rdata, error);

    // Reset the fabric alone, then access it
    $display("four_state: fabric reset alone");
    fabric_reset_pulse();
    ahb_access(1'b0, REG_FLOW_ENABLE, 'x, rdata, error);
    repeat (20) @(negedge clk);

    // Report
    $display("four_state: %0d core and %0d fabric samples checked", core_samples, fabric_samples);
    if (core_samples == 0 || fabric_samples == 0) begin
      failures++;
      $display("four_state: FAIL a domain was never sampled");
    end
    if (failures != 0) begin
      $display("four_state: FAIL with %0d unknown samples", failures);
      $error("four-state check failed");
    end else begin
      $display("four_state: PASS");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20us;
    $display("four_state: FAIL watchdog at %0.3f ns", $realtime);
    $error("four-state run hung");
    $finish;
  end

endmodule
