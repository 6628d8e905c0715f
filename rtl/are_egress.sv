// Egress FIFO and output registers

module are_egress
  import are_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         final_valid,
  input  logic [3:0]   final_flow,
  input  logic [2:0]   final_beat,
  input  logic [1:0]   final_group,
  input  logic [255:0] final_data,
  input  logic [15:0]  flow_cleared,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [3:0]   out_flow,
  output logic [2:0]   out_beat,
  output logic [7:0]   out_mask,

  output logic         release_valid,
  output logic [3:0]   release_flow,
  output logic [2:0]   release_beat,
  output logic         release_stale,
  output logic [1:0]   release_group,
  output logic [2:0]   fifo_count
);

  localparam int INDEX = $clog2(FIFO_DEPTH);

  logic [FIFO_DEPTH-1:0][255:0] entry_data;
  logic [FIFO_DEPTH-1:0][3:0]   entry_flow;
  logic [FIFO_DEPTH-1:0][2:0]   entry_beat;
  logic [FIFO_DEPTH-1:0][1:0]   entry_group;
  logic [FIFO_DEPTH-1:0]        entry_stale;
  logic [INDEX-1:0]             head;
  logic [INDEX-1:0]             tail;
  logic [1:0]                   out_group;
  logic                         out_stale;
  logic                         out_free;
  logic                         from_fifo;
  logic                         load;
  logic                         push;
  logic                         pop;
  logic                         out_clock;
  logic                         valid_held;

  function automatic logic [7:0] rank_mask(input logic [1:0] code);
    case (code)
      2'd0:    rank_mask = 8'h03;
      2'd1:    rank_mask = 8'h0F;
      default: rank_mask = 8'hFF;
    endcase
  endfunction

  // FIFO control
  assign out_free = !valid_held || out_ready;
  assign from_fifo = fifo_count != 3'd0;
  assign load = out_free && (from_fifo || final_valid);
  assign pop = out_free && from_fifo;
  assign push = final_valid && !(out_free && !from_fifo);

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      fifo_count <= '0;
    end else begin
      if (push) tail <= tail + 1'b1;
      if (pop) head <= head + 1'b1;
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic         entry_clock;
    logic [255:0] data;
    logic [3:0]   flow;
    logic [2:0]   beat;
    logic [1:0]   group;

    are_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (reset || (push && tail == INDEX'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= final_data;
      flow <= final_flow;
      beat <= final_beat;
      group <= final_group;
    end

    assign entry_data[e] = data;
    assign entry_flow[e] = flow;
    assign entry_beat[e] = beat;
    assign entry_group[e] = group;
  end

  // Stale marks
  // A result whose flow was cleared after its node issued must not release the flow's next round, however many
  // clearings it waits through. A result from the pipeline is never stale, because clearing waits until no op of
  // its flow is left there.
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_stale
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_stale[e] <= 1'b0;
      end else if (push && tail == INDEX'(e)) begin
        entry_stale[e] <= 1'b0;
      end else if (flow_cleared[entry_flow[e]]) begin
        entry_stale[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_stale <= 1'b0;
    end else if (load) begin
      out_stale <= from_fifo && (entry_stale[head] || flow_cleared[entry_flow[head]]);
    end else if (flow_cleared[out_flow]) begin
      out_stale <= 1'b1;
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_held <= 1'b0;
    end else if (out_free) begin
      valid_held <= from_fifo || final_valid;
    end
  end

  // Close the port with the core reset, as in_ready
  assign out_valid = valid_held && !reset;

  are_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load || reset),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= from_fifo ? entry_data[head] : final_data;
  end

  always_ff @(posedge out_clock) begin
    if (reset) begin
      out_flow <= '0;
      out_beat <= '0;
      out_mask <= '0;
      out_group <= '0;
    end else if (from_fifo) begin
      out_flow <= entry_flow[head];
      out_beat <= entry_beat[head];
      out_mask <= rank_mask(entry_group[head]);
      out_group <= entry_group[head];
    end else begin
      out_flow <= final_flow;
      out_beat <= final_beat;
      out_mask <= rank_mask(final_group);
      out_group <= final_group;
    end
  end

  // Release at the transfer
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= valid_held && out_ready;
    end
  end

  always_ff @(posedge clk) begin
    release_flow <= out_flow;
    release_beat <= out_beat;
    release_group <= out_group;
    release_stale <= out_stale || flow_cleared[out_flow];
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && fifo_count == 3'(FIFO_DEPTH))) else $error("result FIFO overflow");
    end
  end

endmodule
