// Step tracker

module are_tracker
  import are_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [15:0]           flow_enable,
  input  logic [31:0]           group_size,

  input  logic [3:0]            check_flow,
  input  logic [2:0]            check_rank,
  input  logic [2:0]            check_beat,
  output logic                  check_accepted,
  input  logic                  accept,

  input  logic [1:0]            store_valid,
  input  logic [1:0][3:0]       store_flow,
  input  logic [1:0][2:0]       store_rank,
  input  logic [1:0][2:0]       store_beat,

  input  logic                  issue_valid,
  input  logic [3:0]            issue_flow,
  input  logic [2:0]            issue_beat,
  input  logic [2:0]            issue_node,
  input  logic                  done_valid,
  input  logic [3:0]            done_flow,
  input  logic [2:0]            done_beat,
  input  logic [2:0]            done_node,
  input  logic                  landed_valid,
  input  logic [3:0]            landed_flow,
  input  logic [2:0]            landed_beat,
  input  logic [2:0]            landed_node,

  input  logic                  release_valid,
  input  logic [3:0]            release_flow,
  input  logic [2:0]            release_beat,
  input  logic                  release_epoch,
  input  logic [1:0]            release_group,

  input  logic [15:0]           pipe_busy,
  input  logic [15:0]           queue_busy,

  output logic [15:0][3:0]      cand_valid,
  output logic [15:0][3:0][2:0] cand_beat,
  output logic [15:0][3:0][2:0] cand_node,
  output logic [15:0][3:0]      cand_final,
  output logic [15:0][3:0][1:0] cand_read,

  output logic [15:0]           flow_active,
  output logic [15:0]           flow_allowed,
  output logic [15:0]           flow_clearing,
  output logic [15:0]           flow_busy,
  output logic [15:0]           flow_epoch,
  output logic [10:0]           occupancy_slots
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ISSUED = 2'd1;
  localparam logic [1:0] DONE = 2'd2;
  localparam logic [1:0] IN_BANK = 2'd3;

  logic [15:0][7:0][7:0]      accepted;
  logic [15:0][7:0][7:0]      stored;
  logic [15:0][7:0][6:0][1:0] node_state;
  logic [15:0]                enable_q;
  logic [15:0][6:0]           slot_count;
  logic [15:0]                clear_flow;
  logic [15:0]                release_hit;

  // Group size per flow
  function automatic logic [6:0] group_nodes(input logic [1:0] code);
    case (code)
      2'd0:    group_nodes = 7'b0000001;
      2'd1:    group_nodes = 7'b0010011;
      default: group_nodes = 7'b1111111;
    endcase
  endfunction

  function automatic logic [2:0] final_node(input logic [1:0] code);
    case (code)
      2'd0:    final_node = 3'd0;
      2'd1:    final_node = 3'd4;
      default: final_node = 3'd6;
    endcase
  endfunction

  function automatic logic [3:0] group_ranks(input logic [1:0] code);
    case (code)
      2'd0:    group_ranks = 4'd2;
      2'd1:    group_ranks = 4'd4;
      default: group_ranks = 4'd8;
    endcase
  endfunction

  // Flow state
  assign flow_active = flow_enable & ~flow_clearing;
  assign flow_allowed = enable_q & ~flow_clearing;
  assign check_accepted = accepted[check_flow][check_beat][check_rank];

  always_comb begin
    for (int f = 0; f < 16; f++) begin
      clear_flow[f] = flow_clearing[f] && !pipe_busy[f] && !queue_busy[f];
      release_hit[f] = release_valid && release_flow == 4'(f) && release_epoch == flow_epoch[f];
      flow_busy[f] = slot_count[f] != 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= '0;
      flow_clearing <= '0;
      flow_epoch <= '0;
    end else begin
      enable_q <= flow_enable;
      for (int f = 0; f < 16; f++) begin
        if (clear_flow[f]) begin
          flow_clearing[f] <= 1'b0;
          flow_epoch[f] <= !flow_epoch[f];
        end else if (enable_q[f] && !flow_enable[f]) begin
          flow_clearing[f] <= 1'b1;
        end
      end
    end
  end

  // Contribution counts
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= '0;
    end else begin
      for (int f = 0; f < 16; f++) begin
        if (clear_flow[f]) begin
          slot_count[f] <= '0;
        end else begin
          slot_count[f] <= slot_count[f]
                           + 7'(accept && check_flow == 4'(f))
                           - (release_hit[f] ? 7'(group_ranks(release_group)) : 7'd0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy_slots <= '0;
    end else begin
      occupancy_slots <= slot_total(slot_count);
    end
  end

  function automatic logic [10:0] slot_total(input logic [15:0][6:0] counts);
    slot_total = '0;
    for (int f = 0; f < 16; f++) begin
      slot_total = slot_total + 11'(counts[f]);
    end
  endfunction

  // Accepted and stored bits
  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= '0;
      stored <= '0;
    end else begin
      for (int f = 0; f < 16; f++) begin
        for (int b = 0; b < 8; b++) begin
          for (int r = 0; r < 8; r++) begin
            if (clear_flow[f] || (release_hit[f] && release_beat == 3'(b))) begin
              accepted[f][b][r] <= 1'b0;
              stored[f][b][r] <= 1'b0;
            end else begin
              if (accept && check_flow == 4'(f) && check_beat == 3'(b) && check_rank == 3'(r)) begin
                accepted[f][b][r] <= 1'b1;
              end
              for (int s = 0; s < 2; s++) begin
                if (store_valid[s] && !flow_clearing[f] && store_flow[s] == 4'(f)
                    && store_beat[s] == 3'(b) && store_rank[s] == 3'(r)) begin
                  stored[f][b][r] <= 1'b1;
                end
              end
            end
          end
        end
      end
    end
  end

  // Node states
  always_ff @(posedge clk) begin
    if (reset) begin
      node_state <= '0;
    end else begin
      for (int f = 0; f < 16; f++) begin
        for (int b = 0; b < 8; b++) begin
          for (int n = 0; n < 7; n++) begin
            if (clear_flow[f] || (release_hit[f] && release_beat == 3'(b))) begin
              node_state[f][b][n] <= IDLE;
            end else if (landed_valid && landed_flow == 4'(f) && landed_beat == 3'(b) && landed_node == 3'(n)) begin
              node_state[f][b][n] <= IN_BANK;
            end else if (done_valid && done_flow == 4'(f) && done_beat == 3'(b) && done_node == 3'(n)) begin
              node_state[f][b][n] <= DONE;
            end else if (issue_valid && issue_flow == 4'(f) && issue_beat == 3'(b) && issue_node == 3'(n)) begin
              node_state[f][b][n] <= ISSUED;
            end
          end
        end
      end
    end
  end

  // Ready nodes and operand reads
  logic [15:0][7:0][6:0]      ready;
  logic [15:0][7:0][6:0][1:0] node_read;

  always_comb begin
    for (int f = 0; f < 16; f++) begin
      for (int b = 0; b < 8; b++) begin
        logic [7:0]      st;
        logic [6:0][1:0] ns;
        logic [6:0]      idle;
        logic [6:0]      done;
        logic [6:0]      landed;
        logic [6:0]      inputs_ready;
        st = stored[f][b];
        ns = node_state[f][b];
        for (int n = 0; n < 7; n++) begin
          idle[n] = ns[n] == IDLE && !(issue_valid && issue_flow == 4'(f) && issue_beat == 3'(b) && issue_node == 3'(n));
          done[n] = ns[n][1];
          landed[n] = ns[n] == IN_BANK;
        end
        inputs_ready[0] = st[0] && st[1];
        inputs_ready[1] = st[2] && st[3];
        inputs_ready[2] = st[4] && st[5];
        inputs_ready[3] = st[6] && st[7];
        inputs_ready[4] = done[0] && done[1];
        inputs_ready[5] = done[3] && done[2];
        inputs_ready[6] = done[4] && done[5];
        ready[f][b] = inputs_ready & idle & group_nodes(group_size[2*f +: 2]);
        for (int n = 0; n < 4; n++) begin
          node_read[f][b][n] = 2'b11;
        end
        node_read[f][b][4] = {landed[1], landed[0]};
        node_read[f][b][5] = {landed[2], landed[3]};
        node_read[f][b][6] = {landed[5], landed[4]};
      end
    end
  end

  // Candidate selection
  // Per flow and beat parity, the first ready node (lowest beat, highest node) and the last one (highest beat,
  // lowest node). Candidate k: parity k[0], k[1] = 0 first, 1 last.
  logic [15:0][3:0]      next_valid;
  logic [15:0][3:0][2:0] next_beat;
  logic [15:0][3:0][2:0] next_node;

  always_comb begin
    for (int f = 0; f < 16; f++) begin
      for (int p = 0; p < 2; p++) begin
        logic [3:0] beat_any;
        logic [1:0] first_index;
        logic [1:0] last_index;
        logic [2:0] first_beat;
        logic [2:0] last_beat;
        logic [2:0] first_node;
        logic [2:0] last_node;
        logic [6:0] first_ready;
        logic [6:0] last_ready;
        for (int i = 0; i < 4; i++) begin
          beat_any[i] = |ready[f][2*i+p];
        end
        first_index = 2'd0;
        for (int i = 3; i >= 0; i--) begin
          if (beat_any[i]) first_index = 2'(i);
        end
        last_index = 2'd0;
        for (int i = 0; i < 4; i++) begin
          if (beat_any[i]) last_index = 2'(i);
        end
        first_beat = {first_index, 1'(p)};
        last_beat = {last_index, 1'(p)};
        first_ready = ready[f][first_beat];
        last_ready = ready[f][last_beat];
        first_node = 3'd0;
        for (int n = 0; n < 7; n++) begin
          if (first_ready[n]) first_node = 3'(n);
        end
        last_node = 3'd6;
        for (int n = 6; n >= 0; n--) begin
          if (last_ready[n]) last_node = 3'(n);
        end
        next_valid[f][p] = |beat_any;
        next_beat[f][p] = first_beat;
        next_node[f][p] = first_node;
        next_valid[f][2+p] = |beat_any && (first_index != last_index || first_node != last_node);
        next_beat[f][2+p] = last_beat;
        next_node[f][2+p] = last_node;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cand_valid <= '0;
    end else begin
      cand_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 16; f++) begin
      for (int k = 0; k < 4; k++) begin
        cand_beat[f][k] <= next_beat[f][k];
        cand_node[f][k] <= next_node[f][k];
        cand_final[f][k] <= next_node[f][k] == final_node(group_size[2*f +: 2]);
        cand_read[f][k] <= node_read[f][next_beat[f][k]][next_node[f][k]];
      end
    end
  end

endmodule
