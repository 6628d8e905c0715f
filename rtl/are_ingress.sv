// Ingress register and tag check

module are_ingress
  import are_pkg::*;
(
  input  logic            clk,
  input  logic            reset,

  input  logic            in_valid,
  output logic            in_ready,
  input  logic [255:0]    in_data,
  input  logic [3:0]      in_flow,
  input  logic [2:0]      in_rank,
  input  logic [2:0]      in_beat,

  input  logic [15:0]     flow_active,
  input  logic [31:0]     group_size,
  input  logic            accepted,
  input  logic [1:0][QUEUE_COUNT-1:0] queue_count,
  input  logic [2:0][1:0] result_ahead,

  output logic            beat_valid,
  output logic            beat_accept,
  output logic [3:0]      beat_flow,
  output logic [2:0]      beat_rank,
  output logic [2:0]      beat_beat,
  output logic            beat_side,
  output logic            beat_half,
  output logic [255:0]    beat_data,

  output logic            drop_disabled,
  output logic            drop_rank,
  output logic            drop_duplicate
);

  logic       enabled;
  logic [1:0] group;
  logic       outside;
  logic       room;
  logic       ready_held;
  logic       ready_pin;

  // Capture at the pins
  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_flow <= in_flow;
    beat_rank <= in_rank;
    beat_beat <= in_beat;
    beat_side <= ^in_rank;
    beat_half <= in_flow[0] ^ in_beat[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid && ready_held;
    end
  end

  // Tag check
  assign enabled = flow_active[beat_flow];
  assign group = group_size[2*beat_flow +: 2];
  assign outside = group == 2'd0 ? beat_rank[2:1] != 2'd0 : group == 2'd1 ? beat_rank[2] : 1'b0;
  assign beat_accept = beat_valid && enabled && !outside && !accepted;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_disabled <= 1'b0;
      drop_rank <= 1'b0;
      drop_duplicate <= 1'b0;
    end else begin
      drop_disabled <= beat_valid && !enabled;
      drop_rank <= beat_valid && enabled && outside;
      drop_duplicate <= beat_valid && enabled && !outside && accepted;
    end
  end

  // Ready while both queues can take every beat still in flight
  // A side's queue head, else a beat arriving at an empty queue, writes at every edge that no result write takes,
  // so the worst case over the next three edges is known from the result writes already issued. A head with at
  // most QUEUE_WAIT entries in its queue may wait for an op of another flow, so the walk counts no departure
  // from such a level. An entry written at the edge that frees it would lose the data being written out, so
  // arrivals count before departures.
  always_comb begin
    room = 1'b1;
    for (int s = 0; s < 2; s++) begin
      logic [3:0] level;
      level = 4'(queue_count[s]);
      for (int k = 0; k < 3; k++) begin
        logic arrive;
        logic leave;
        arrive = k == 0 ? beat_valid && beat_side == 1'(s) : k == 1 ? ready_held : 1'b1;
        leave = (level > 4'(QUEUE_WAIT) || (level == 4'd0 && arrive)) && !result_ahead[k][s];
        if (level + 4'(arrive) > 4'(QUEUE_DEPTH)) room = 1'b0;
        level = level + 4'(arrive) - 4'(leave);
      end
    end
  end

  // Drive the pin from a register of its own
  // The core reads a copy, so that the pin register carries no other load.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_pin <= 1'b0;
      ready_held <= 1'b0;
    end else begin
      ready_pin <= room;
      ready_held <= room;
    end
  end

  // Close the port with the core reset
  // The register takes the reset one edge after it rises, the edge at which the ingress register is already reset.
  // Gating the pin with the synchronized reset closes the port at that edge, and a tap of the synchronizer's first
  // stage, which would keep the pin on a register, is not a synchronizer structure.
  assign in_ready = ready_pin && !reset;

endmodule
