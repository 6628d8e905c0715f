// Register file and counters

module are_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        access,
  input  logic        access_write,
  input  logic [5:0]  access_word,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic [15:0] flow_enable,
  output logic [31:0] group_size,
  input  logic [15:0] flow_clearing,
  input  logic [15:0] flow_busy,
  input  logic        drop_disabled,
  input  logic        drop_rank,
  input  logic        drop_duplicate,
  input  logic        result_sent,
  input  logic [10:0] occupancy_slots,
  input  logic [4:0]  occupancy_queue,
  input  logic [2:0]  occupancy_fifo
);

  // Name the register words
  localparam logic [5:0] FLOW_ENABLE    = 6'h00;
  localparam logic [5:0] GROUP_SIZE     = 6'h01;
  localparam logic [5:0] FLOW_CLEARING  = 6'h02;
  localparam logic [5:0] FLOW_BUSY      = 6'h03;
  localparam logic [5:0] DROP_DISABLED  = 6'h04;
  localparam logic [5:0] DROP_RANK      = 6'h05;
  localparam logic [5:0] DROP_DUPLICATE = 6'h06;
  localparam logic [5:0] OCCUPANCY      = 6'h07;
  localparam logic [5:0] RESULTS        = 6'h08;

  logic [15:0] count_disabled;
  logic [15:0] count_rank;
  logic [15:0] count_duplicate;
  logic [31:0] count_results;

  // Decode writes
  logic write;
  logic write_enable;
  logic write_group;
  logic clear_disabled;
  logic clear_rank;
  logic clear_duplicate;
  logic clear_results;

  assign write = access && access_write;
  assign write_enable = write && access_word == FLOW_ENABLE;
  assign write_group = write && access_word == GROUP_SIZE;
  assign clear_disabled = write && access_word == DROP_DISABLED;
  assign clear_rank = write && access_word == DROP_RANK;
  assign clear_duplicate = write && access_word == DROP_DUPLICATE;
  assign clear_results = write && access_word == RESULTS;

  // Hold the flow enables
  always_ff @(posedge clk) begin
    if (reset) begin
      flow_enable <= 16'h0000;
    end else if (write_enable) begin
      flow_enable <= access_wdata[15:0];
    end
  end

  // Write the group sizes
  // A field changes only while its flow is disabled and not clearing, as both stood before the write.
  always_ff @(posedge clk) begin
    if (reset) begin
      group_size <= 32'hAAAAAAAA;
    end else if (write_group) begin
      for (int f = 0; f < 16; f++) begin
        if (!flow_enable[f] && !flow_clearing[f]) begin
          group_size[2*f +: 2] <= access_wdata[2*f +: 2];
        end
      end
    end
  end

  // Count dropped beats
  // A write clears a counter and an event in the same cycle counts after it, so the counter becomes 1.
  always_ff @(posedge clk) begin
    if (reset) begin
      count_disabled <= 16'd0;
    end else if (clear_disabled) begin
      count_disabled <= {15'd0, drop_disabled};
    end else if (drop_disabled && count_disabled != 16'hFFFF) begin
      count_disabled <= count_disabled + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_rank <= 16'd0;
    end else if (clear_rank) begin
      count_rank <= {15'd0, drop_rank};
    end else if (drop_rank && count_rank != 16'hFFFF) begin
      count_rank <= count_rank + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_duplicate <= 16'd0;
    end else if (clear_duplicate) begin
      count_duplicate <= {15'd0, drop_duplicate};
    end else if (drop_duplicate && count_duplicate != 16'hFFFF) begin
      count_duplicate <= count_duplicate + 16'd1;
    end
  end

  // Count result beats
  always_ff @(posedge clk) begin
    if (reset) begin
      count_results <= 32'd0;
    end else if (clear_results) begin
      count_results <= {31'd0, result_sent};
    end else if (result_sent) begin
      count_results <= count_results + 32'd1;
    end
  end

  // Load the read data
  // The read data has no reset, so a core reset cannot change it while the fabric is still to sample it.
  always_ff @(posedge clk) begin
    if (access && !access_write) begin
      case (access_word)
        FLOW_ENABLE:    access_rdata <= {16'd0, flow_enable};
        GROUP_SIZE:     access_rdata <= group_size;
        FLOW_CLEARING:  access_rdata <= {16'd0, flow_clearing};
        FLOW_BUSY:      access_rdata <= {16'd0, flow_busy};
        DROP_DISABLED:  access_rdata <= {16'd0, count_disabled};
        DROP_RANK:      access_rdata <= {16'd0, count_rank};
        DROP_DUPLICATE: access_rdata <= {16'd0, count_duplicate};
        OCCUPANCY:      access_rdata <= {5'd0, occupancy_fifo, 3'd0, occupancy_queue, 5'd0, occupancy_slots};
        RESULTS:        access_rdata <= count_results;
        default:        access_rdata <= 32'd0;
      endcase
    end
  end

endmodule
