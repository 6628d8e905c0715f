// ARE testbench signals

interface are_tb_if;

  // Design ports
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

  // Falling clk edges that the bench has finished with
  bit cycle_mark = 1'b0;

  // Clock phase control
  bit  hclk_align = 1'b0;
  real hclk_align_ns = 0.3;

  // The engine is the only slave on its bus segment, so HREADY is its own HREADYOUT.
  assign hready = hreadyout;

endinterface
