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

  input  logic [15:0]           issue_grant,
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
  input  logic                  release_stale,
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
  output logic [15:0]           flow_cleared,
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
  logic [15:0][1:0][3:0]      scan_after;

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
      release_hit[f] = release_valid && release_flow == 4'(f) && !release_stale && !flow_cleared[f];
      flow_busy[f] = slot_count[f] != 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= '0;
      flow_clearing <= '0;
      flow_cleared <= '0;
    end else begin
      enable_q <= flow_enable;
      flow_cleared <= clear_flow;
      for (int f = 0; f < 16; f++) begin
        if (clear_flow[f]) begin
          flow_clearing[f] <= 1'b0;
        end else if (enable_q[f] && !flow_enable[f]) begin
          flow_clearing[f] <= 1'b1;
        end
      end
    end
  end

  // Contribution counts
  // The count takes an accepted beat one edge later, to keep the tag check off the adders.
  logic [15:0] counted;

  always_ff @(posedge clk) begin
    if (reset) begin
      counted <= '0;
    end else begin
      for (int f = 0; f < 16; f++) begin
        counted[f] <= accept && check_flow == 4'(f);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= '0;
    end else begin
      for (int f = 0; f < 16; f++) begin
        if (clear_flow[f]) begin
          slot_count[f] <= '0;
        end else begin
          slot_count[f] <= slot_count[f]
                           + 7'(counted[f])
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
  logic [7:0]                 issue_beat_hit;
  logic [6:0]                 issue_node_hit;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      issue_beat_hit[i] = issue_beat == 3'(i);
    end
    for (int n = 0; n < 7; n++) begin
      issue_node_hit[n] = issue_node == 3'(n);
    end
  end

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
            end else if (issue_grant[f] && issue_beat_hit[b] && issue_node_hit[n]) begin
              node_state[f][b][n] <= ISSUED;
            end
          end
        end
      end
    end
  end

  // Scan start after the last beat released
  // Each parity keeps a mask of its beats at or after the start, so that the scan needs no rotation.
  function automatic logic [1:0][3:0] after_mask(input logic [2:0] start);
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 4; i++) begin
        after_mask[p][i] = 3'(2 * i + p) >= start;
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_after <= {16{after_mask(3'd0)}};
    end else begin
      for (int f = 0; f < 16; f++) begin
        if (clear_flow[f]) begin
          scan_after[f] <= after_mask(3'd0);
        end else if (release_hit[f]) begin
          scan_after[f] <= after_mask(release_beat + 3'd1);
        end
      end
    end
  end

  // Ready nodes and operand reads
  logic [15:0][7:0][6:0]      ready;
  logic [15:0][7:0][7:0][1:0] node_read;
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
          idle[n] = ns[n] == IDLE && !(issue_grant[f] && issue_beat_hit[b] && issue_node_hit[n]);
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
        node_read[f][b][7] = 2'b00;
      end
    end
  end

  // Candidate selection
  // Per flow and beat parity, the first ready node (earliest beat from the scan start, highest node) and the last
  // one (latest beat, lowest node). Candidate k: parity k[0], k[1] = 0 first, 1 last. Each beat finds its highest
  // and lowest node, their read flags and whether they are final before the beat is chosen.
  logic [15:0][3:0]      next_valid;
  logic [15:0][3:0][2:0] next_beat;
  logic [15:0][3:0][2:0] next_node;
  logic [15:0][3:0]      next_final;
  logic [15:0][3:0][1:0] next_read;

  always_comb begin
    for (int f = 0; f < 16; f++) begin
      logic [6:0] final_hit;
      final_hit = 7'b1 << final_node(group_size[2*f +: 2]);
      for (int p = 0; p < 2; p++) begin
        logic [3:0]      beat_any;
        logic [3:0]      beat_late;
        logic [3:0]      beat_early;
        logic [3:0][2:0] high_node;
        logic [3:0][2:0] low_node;
        logic [3:0][1:0] high_read;
        logic [3:0][1:0] low_read;
        logic [3:0]      high_final;
        logic [3:0]      low_final;
        logic [3:0]      several;
        logic [1:0]      first_index;
        logic [1:0]      last_index;

        // Highest and lowest ready node of each beat
        for (int i = 0; i < 4; i++) begin
          logic [6:0] beat_ready;
          beat_ready = ready[f][2*i+p];
          beat_any[i] = |beat_ready;
          high_node[i] = 3'd0;
          high_read[i] = node_read[f][2*i+p][0];
          for (int n = 0; n < 7; n++) begin
            if (beat_ready[n]) begin
              high_node[i] = 3'(n);
              high_read[i] = node_read[f][2*i+p][n];
            end
          end
          low_node[i] = 3'd6;
          low_read[i] = node_read[f][2*i+p][6];
          for (int n = 6; n >= 0; n--) begin
            if (beat_ready[n]) begin
              low_node[i] = 3'(n);
              low_read[i] = node_read[f][2*i+p][n];
            end
          end
          high_final[i] = |(beat_ready & final_hit);
          low_final[i] = beat_ready == final_hit;
          several[i] = |(beat_ready & (beat_ready - 7'd1));
        end
        beat_late = beat_any & scan_after[f][p];
        beat_early = beat_any & ~scan_after[f][p];

        // Find the first beat at or after the start, else from beat 0
        first_index = 2'd0;
        for (int i = 3; i >= 0; i--) begin
          if (beat_any[i]) first_index = 2'(i);
        end
        for (int i = 3; i >= 0; i--) begin
          if (beat_late[i]) first_index = 2'(i);
        end

        // Find the last beat before the start, else the last one after it
        last_index = 2'd0;
        for (int i = 0; i < 4; i++) begin
          if (beat_any[i]) last_index = 2'(i);
        end
        if (beat_early != 4'd0) begin
          for (int i = 0; i < 4; i++) begin
            if (beat_early[i]) last_index = 2'(i);
          end
        end

        next_valid[f][p] = |beat_any;
        next_beat[f][p] = {first_index, 1'(p)};
        next_node[f][p] = high_node[first_index];
        next_read[f][p] = high_read[first_index];
        next_final[f][p] = high_final[first_index];
        next_valid[f][2+p] = |beat_any && (first_index != last_index || several[first_index]);
        next_beat[f][2+p] = {last_index, 1'(p)};
        next_node[f][2+p] = low_node[last_index];
        next_read[f][2+p] = low_read[last_index];
        next_final[f][2+p] = low_final[last_index];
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
        cand_final[f][k] <= next_final[f][k];
        cand_read[f][k] <= next_read[f][k];
      end
    end
  end

endmodule
