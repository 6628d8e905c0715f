// Issue unit and bank port scheduler

module are_issue
  import are_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic [15:0][3:0]      cand_valid,
  input  logic [15:0][3:0][2:0] cand_beat,
  input  logic [15:0][3:0][2:0] cand_node,
  input  logic [15:0][3:0]      cand_final,
  input  logic [15:0][3:0][1:0] cand_read,
  input  logic [15:0]           flow_allowed,
  input  logic [31:0]           group_size,

  input  logic                  beat_valid,
  input  logic                  beat_accept,
  input  logic [3:0]            beat_flow,
  input  logic [2:0]            beat_rank,
  input  logic [2:0]            beat_beat,
  input  logic                  beat_side,
  input  logic                  beat_half,
  input  logic [255:0]          beat_data,

  output logic [1:0]            store_valid,
  output logic [1:0][3:0]       store_flow,
  output logic [1:0][2:0]       store_rank,
  output logic [1:0][2:0]       store_beat,

  output logic [15:0]           issue_grant,
  output logic [2:0]            issue_beat,
  output logic [2:0]            issue_node,
  output logic                  done_valid,
  output logic [3:0]            done_flow,
  output logic [2:0]            done_beat,
  output logic [2:0]            done_node,
  output logic                  landed_valid,
  output logic [3:0]            landed_flow,
  output logic [2:0]            landed_beat,
  output logic [2:0]            landed_node,
  output logic [15:0]           pipe_busy,
  output logic [15:0]           queue_busy,
  output logic [1:0][QUEUE_COUNT-1:0] queue_count,
  output logic [2:0][1:0]       result_ahead,

  output logic [1:0]            read_valid,
  output logic [1:0]            read_half,
  output logic [1:0][7:0]       read_word,
  output logic [1:0]            write_valid,
  output logic [1:0]            write_half,
  output logic [1:0][7:0]       write_word,
  output logic [1:0][255:0]     write_data,

  output logic [RESULT_STAGE+3:0] stage_valid,
  output logic [3:0]            forward_a,
  output logic [3:0]            forward_b,
  input  logic [255:0]          history_first,

  output logic                  final_valid,
  output logic [3:0]            final_flow,
  output logic [2:0]            final_beat,
  output logic [1:0]            final_group,
  input  logic                  credit_return
);

  localparam int LAT = RESULT_STAGE;
  localparam int AGES = LAT + 4;
  localparam int DEPTH = QUEUE_DEPTH;
  localparam int INDEX = $clog2(DEPTH);

  // Node tables
  function automatic logic [2:0] rank_west(input logic [2:0] node);
    case (node)
      3'd0:    rank_west = 3'd0;
      3'd1:    rank_west = 3'd3;
      3'd2:    rank_west = 3'd5;
      3'd3:    rank_west = 3'd6;
      3'd4:    rank_west = 3'd0;
      3'd5:    rank_west = 3'd6;
      default: rank_west = 3'd0;
    endcase
  endfunction

  function automatic logic [2:0] rank_east(input logic [2:0] node);
    case (node)
      3'd0:    rank_east = 3'd1;
      3'd1:    rank_east = 3'd2;
      3'd2:    rank_east = 3'd4;
      3'd3:    rank_east = 3'd7;
      3'd4:    rank_east = 3'd2;
      3'd5:    rank_east = 3'd4;
      default: rank_east = 3'd4;
    endcase
  endfunction

  function automatic logic [2:0] result_rank(input logic [2:0] node);
    case (node)
      3'd0:    result_rank = 3'd0;
      3'd1:    result_rank = 3'd2;
      3'd2:    result_rank = 3'd4;
      3'd3:    result_rank = 3'd6;
      3'd4:    result_rank = 3'd0;
      default: result_rank = 3'd4;
    endcase
  endfunction

  function automatic logic [2:0] producer_west(input logic [2:0] node);
    case (node)
      3'd4:    producer_west = 3'd0;
      3'd5:    producer_west = 3'd3;
      default: producer_west = 3'd4;
    endcase
  endfunction

  function automatic logic [2:0] producer_east(input logic [2:0] node);
    case (node)
      3'd4:    producer_east = 3'd1;
      3'd5:    producer_east = 3'd2;
      default: producer_east = 3'd5;
    endcase
  endfunction

  // Op pipeline, age 0 is the issue register
  logic [AGES-1:0]            pipe_valid;
  logic [AGES-1:0][3:0]       pipe_flow;
  logic [AGES-1:0][2:0]       pipe_beat;
  logic [AGES-1:0][2:0]       pipe_node;
  logic [AGES-1:0]            pipe_final;
  logic [AGES-1:0][1:0]       pipe_group;
  logic [AGES-1:0]            pipe_cancel;
  logic [1:0]                 issue_read;

  assign stage_valid = pipe_valid;
  assign issue_beat = pipe_beat[0];
  assign issue_node = pipe_node[0];
  assign done_valid = pipe_valid[LAT-5];
  assign done_flow = pipe_flow[LAT-5];
  assign done_beat = pipe_beat[LAT-5];
  assign done_node = pipe_node[LAT-5];
  assign landed_valid = pipe_valid[LAT-1];
  assign landed_flow = pipe_flow[LAT-1];
  assign landed_beat = pipe_beat[LAT-1];
  assign landed_node = pipe_node[LAT-1];
  assign final_valid = pipe_valid[LAT] && pipe_final[LAT];
  assign final_flow = pipe_flow[LAT];
  assign final_beat = pipe_beat[LAT];
  assign final_group = pipe_group[LAT];

  always_comb begin
    pipe_busy = '0;
    for (int a = 0; a < AGES; a++) begin
      if (pipe_valid[a]) pipe_busy[pipe_flow[a]] = 1'b1;
    end
  end

  // Result write at the next edge
  // The write is decided one edge ahead, with the cancellation that the op in the issue register makes, so that
  // the bank checks of the issue cycle start from registers.
  logic       result_write;
  logic       result_side;
  logic       result_half;
  logic [7:0] result_word;
  logic [2:0] next_slot;
  logic [3:0] forward_west;
  logic [3:0] forward_east;

  assign next_slot = result_rank(pipe_node[LAT-1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      result_write <= 1'b0;
    end else begin
      result_write <= pipe_valid[LAT-1] && !pipe_final[LAT-1] && !pipe_cancel[LAT-1] && !forward_west[1] && !forward_east[1];
    end
  end

  always_ff @(posedge clk) begin
    result_side <= ^next_slot;
    result_half <= pipe_flow[LAT-1][0] ^ pipe_beat[LAT-1][0];
    result_word <= {pipe_flow[LAT-1], next_slot[2:1], pipe_beat[LAT-1][2:1]};
  end

  // Result writes at the next three edges, cancellations ignored
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [2:0] slot;
      slot = result_rank(pipe_node[LAT-k]);
      for (int s = 0; s < 2; s++) begin
        result_ahead[k][s] = pipe_valid[LAT-k] && !pipe_final[LAT-k] && ^slot == 1'(s);
      end
    end
  end

  // Write queues, one a side
  logic [1:0][DEPTH-1:0][255:0] entry_data;
  logic [1:0][DEPTH-1:0][3:0]   entry_flow;
  logic [1:0][DEPTH-1:0][2:0]   entry_rank;
  logic [1:0][DEPTH-1:0][2:0]   entry_beat;
  logic [1:0][DEPTH-1:0]        entry_valid;
  logic [1:0][INDEX-1:0]        head;
  logic [1:0][INDEX-1:0]        tail;
  logic [1:0][INDEX-1:0]        head_next;
  logic [1:0][INDEX-1:0]        head_after;
  logic [1:0]                   head_half;
  logic [1:0][3:0]              head_flow;
  logic [1:0][2:0]              head_rank;
  logic [1:0][2:0]              head_beat;
  logic [1:0]                   result_on_side;
  logic [1:0]                   queue_first;
  logic [1:0]                   head_may_wait;
  logic [1:0]                   head_waits;
  logic [1:0]                   head_marked;
  logic [1:0][3:0]              held_flow;
  logic [1:0][1:0]              held;
  logic [1:0]                   half_after;
  logic [1:0][3:0]              flow_after;
  logic [1:0]                   queue_go;
  logic [1:0]                   beat_write;
  logic [1:0][1:0]              blocked;
  logic [1:0]                   bypass;
  logic [1:0]                   push;

  function automatic logic [INDEX-1:0] next_index(input logic [INDEX-1:0] index);
    next_index = index == INDEX'(DEPTH-1) ? '0 : index + 1'b1;
  endfunction

  // Queue head fields, and the half of the entry behind the head
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_flow[s] = '0;
      head_rank[s] = '0;
      head_beat[s] = '0;
      half_after[s] = 1'b0;
      flow_after[s] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (head_after[s] == INDEX'(e)) begin
          half_after[s] = entry_flow[s][e][0] ^ entry_beat[s][e][0];
          flow_after[s] = entry_flow[s][e];
        end
      end
      for (int e = 0; e < DEPTH; e++) begin
        if (head[s] == INDEX'(e)) begin
          head_flow[s] = entry_flow[s][e];
          head_rank[s] = entry_rank[s][e];
          head_beat[s] = entry_beat[s][e];
        end
      end
    end
  end

  // Bank writes of this edge
  // A queue head, else the beat in the ingress register, writes before any op read of its bank. A beat that the
  // tag check drops still holds its bank for the cycle, so that the check stays off the issue path.
  // A head with at most QUEUE_WAIT entries in its queue holds its bank only against ops of its own flow. An op of
  // another flow may read that bank first, and the head then writes at a later edge. Letting the head wait for
  // its own flow would delay the op that needs it. The tracker marks a head stored when it first may write, so a
  // head that waited keeps holding its bank against its own flow until it writes.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      result_on_side[s] = result_write && result_side == 1'(s);
      queue_first[s] = queue_count[s] != '0 && !result_on_side[s];
      head_may_wait[s] = queue_first[s] && queue_count[s] <= QUEUE_COUNT'(QUEUE_WAIT);
      beat_write[s] = beat_valid && beat_side == 1'(s) && queue_count[s] == '0 && !result_on_side[s];
      for (int h = 0; h < 2; h++) begin
        blocked[s][h] = result_on_side[s] ? result_half == 1'(h)
                      : queue_first[s] ? !head_may_wait[s] && head_half[s] == 1'(h)
                      : beat_write[s] && beat_half == 1'(h);
        held[s][h] = (head_may_wait[s] || head_marked[s]) && head_half[s] == 1'(h);
      end
    end
  end

  always_comb begin
    queue_busy = '0;
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (entry_valid[s][e]) queue_busy[entry_flow[s][e]] = 1'b1;
      end
    end
  end

  // Candidate eligibility
  logic [15:0][3:0] eligible;
  logic [15:0]      pick_valid;
  logic [15:0][2:0] pick_beat;
  logic [15:0][2:0] pick_node;
  logic [15:0]      pick_final;
  logic [15:0][1:0] pick_read;
  logic [2:0]       credits;
  logic             credit_free;
  logic             issue_hold;

  // The credit of a final op is taken from the count one edge after its issue, so the op in the issue register
  // holds one.
  assign credit_free = pipe_valid[0] && pipe_final[0] ? credits > 3'd1 : credits != 3'd0;

  // Issue register copies for the candidate compare
  // Each group of four flows compares its candidates with its own copy of the beat and node in the issue register,
  // to keep the fan-out of those registers off the issue path.
  logic [3:0][2:0] same_beat;
  logic [3:0][2:0] same_node;
  assign issue_hold = LANES == 4 && pipe_valid[0];

  always_comb begin
    for (int f = 0; f < 16; f++) begin
      for (int k = 0; k < 4; k++) begin
        logic half;
        logic same;
        logic clash;
        half = 1'(f) ^ cand_beat[f][k][0];
        same = issue_grant[f] && same_beat[f/4] == cand_beat[f][k] && same_node[f/4] == cand_node[f][k];
        clash = (cand_read[f][k][0] && (blocked[0][half] || (held[0][half] && held_flow[0] == 4'(f))))
                || (cand_read[f][k][1] && (blocked[1][half] || (held[1][half] && held_flow[1] == 4'(f))));
        eligible[f][k] = cand_valid[f][k] && flow_allowed[f] && !same && !clash && (credit_free || !cand_final[f][k]) && !issue_hold;
      end
      pick_valid[f] = |eligible[f];
      pick_beat[f] = cand_beat[f][3];
      pick_node[f] = cand_node[f][3];
      pick_final[f] = cand_final[f][3];
      pick_read[f] = cand_read[f][3];
      for (int k = 2; k >= 0; k--) begin
        if (eligible[f][k]) begin
          pick_beat[f] = cand_beat[f][k];
          pick_node[f] = cand_node[f][k];
          pick_final[f] = cand_final[f][k];
          pick_read[f] = cand_read[f][k];
        end
      end
    end
  end

  // Round robin over flows
  logic [3:0]  last_flow;
  logic [15:0] upper;
  logic [15:0] grant;
  logic [3:0]  grant_flow;
  logic        grant_valid;

  always_comb begin
    logic [15:0] request_upper;
    logic [15:0] grant_upper;
    logic [15:0] grant_all;
    for (int f = 0; f < 16; f++) begin
      upper[f] = 4'(f) > last_flow;
    end
    request_upper = pick_valid & upper;
    grant_upper = request_upper & ~(request_upper - 16'd1);
    grant_all = pick_valid & ~(pick_valid - 16'd1);
    grant = request_upper != 16'd0 ? grant_upper : grant_all;
    grant_valid = pick_valid != 16'd0;
    grant_flow = 4'd0;
    for (int f = 0; f < 16; f++) begin
      if (grant[f]) grant_flow = 4'(f);
    end
  end

  // Issue register and op pipeline
  logic       next_final;
  logic [2:0] next_beat;
  logic [2:0] next_node;
  logic [1:0] next_read;
  logic [1:0] next_group;

  always_comb begin
    next_final = 1'b0;
    next_beat = '0;
    next_node = '0;
    next_read = '0;
    next_group = '0;
    for (int f = 0; f < 16; f++) begin
      next_final = next_final | (grant[f] & pick_final[f]);
      next_beat = next_beat | ({3{grant[f]}} & pick_beat[f]);
      next_node = next_node | ({3{grant[f]}} & pick_node[f]);
      next_read = next_read | ({2{grant[f]}} & pick_read[f]);
      next_group = next_group | ({2{grant[f]}} & group_size[2*f +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_valid <= '0;
      issue_grant <= '0;
      last_flow <= 4'd15;
      credits <= 3'(EGRESS_CREDITS);
    end else begin
      pipe_valid <= {pipe_valid[AGES-2:0], grant_valid};
      issue_grant <= grant;
      if (grant_valid) last_flow <= grant_flow;
      credits <= credits - 3'(pipe_valid[0] && pipe_final[0]) + 3'(credit_return);
    end
  end

  always_ff @(posedge clk) begin
    pipe_flow[0] <= grant_flow;
    pipe_beat[0] <= next_beat;
    pipe_node[0] <= next_node;
    pipe_final[0] <= next_final;
    pipe_group[0] <= next_group;
    for (int q = 0; q < 4; q++) begin
      same_beat[q] <= next_beat;
      same_node[q] <= next_node;
    end
    pipe_cancel[0] <= 1'b0;
    issue_read <= next_read;
    for (int a = 1; a < AGES; a++) begin
      pipe_flow[a] <= pipe_flow[a-1];
      pipe_beat[a] <= pipe_beat[a-1];
      pipe_node[a] <= pipe_node[a-1];
      pipe_final[a] <= pipe_final[a-1];
      pipe_group[a] <= pipe_group[a-1];
      pipe_cancel[a] <= pipe_cancel[a-1];
    end
    // A producer whose consumer issues at most LAT-1 cycles later is cancelled before its write command.
    for (int k = 0; k < 2; k++) begin
      if (forward_west[k] || forward_east[k]) pipe_cancel[LAT-1+k] <= 1'b1;
    end
  end

  // Operand forwarding for the op in the issue register
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      forward_west[k] = pipe_valid[0] && pipe_node[0] >= 3'd4 && pipe_valid[LAT-2+k]
                        && pipe_flow[LAT-2+k] == pipe_flow[0] && pipe_beat[LAT-2+k] == pipe_beat[0]
                        && pipe_node[LAT-2+k] == producer_west(pipe_node[0]);
      forward_east[k] = pipe_valid[0] && pipe_node[0] >= 3'd4 && pipe_valid[LAT-2+k]
                        && pipe_flow[LAT-2+k] == pipe_flow[0] && pipe_beat[LAT-2+k] == pipe_beat[0]
                        && pipe_node[LAT-2+k] == producer_east(pipe_node[0]);
    end
  end

  logic [3:0] forward_a_early;
  logic [3:0] forward_b_early;

  always_ff @(posedge clk) begin
    forward_a_early <= forward_west;
    forward_b_early <= forward_east;
    forward_a <= forward_a_early;
    forward_b <= forward_b_early;
  end

  // Read commands
  logic [2:0] west_rank;
  logic [2:0] east_rank;

  assign read_valid[0] = pipe_valid[0] && forward_west == 4'd0;
  assign read_valid[1] = pipe_valid[0] && forward_east == 4'd0;
  assign read_half = {2{pipe_flow[0][0] ^ pipe_beat[0][0]}};
  assign west_rank = rank_west(pipe_node[0]);
  assign east_rank = rank_east(pipe_node[0]);
  assign read_word[0] = {pipe_flow[0], west_rank[2:1], pipe_beat[0][2:1]};
  assign read_word[1] = {pipe_flow[0], east_rank[2:1], pipe_beat[0][2:1]};

  // Queue head write, after the issued op's read
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_waits[s] = head_may_wait[s] && grant_valid && next_read[s] && (grant_flow[0] ^ next_beat[0]) == head_half[s];
      queue_go[s] = queue_first[s] && !head_waits[s];
    end
  end

  // Ingress write choice
  // A head is marked stored at every edge at which it may write, whether it writes or waits, because queue_go
  // comes too late in the cycle for the stored bits.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      bypass[s] = beat_accept && beat_side == 1'(s) && queue_count[s] == '0 && !result_on_side[s];
      push[s] = beat_accept && beat_side == 1'(s) && !bypass[s];
      store_valid[s] = queue_first[s] || bypass[s];
      store_flow[s] = queue_count[s] != '0 ? head_flow[s] : beat_flow;
      store_rank[s] = queue_count[s] != '0 ? head_rank[s] : beat_rank;
      store_beat[s] = queue_count[s] != '0 ? head_beat[s] : beat_beat;
      head_next[s] = queue_go[s] || bypass[s] ? next_index(head[s]) : head[s];
      head_after[s] = next_index(head[s]);
    end
  end

  // Queue pointers and the half of the next head
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      queue_count <= '0;
      entry_valid <= '0;
      head_half <= '0;
      held_flow <= '0;
      head_marked <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (push[s] || bypass[s]) tail[s] <= next_index(tail[s]);
        head[s] <= head_next[s];
        queue_count[s] <= queue_count[s] + QUEUE_COUNT'(push[s]) - QUEUE_COUNT'(queue_go[s]);
        for (int e = 0; e < DEPTH; e++) begin
          if (queue_go[s] && head[s] == INDEX'(e)) entry_valid[s][e] <= 1'b0;
          if (push[s] && tail[s] == INDEX'(e)) entry_valid[s][e] <= 1'b1;
        end
        if (queue_count[s] == QUEUE_COUNT'(queue_go[s])) begin
          head_half[s] <= beat_half;
          held_flow[s] <= beat_flow;
        end else if (queue_go[s]) begin
          head_half[s] <= half_after[s];
          held_flow[s] <= flow_after[s];
        end
        head_marked[s] <= head_waits[s] || (head_marked[s] && !queue_go[s]);
      end
    end
  end

  // Queue entries
  for (genvar s = 0; s < 2; s++) begin : g_side
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic         entry_clock;
      logic [255:0] data;
      logic [3:0]   flow;
      logic [2:0]   rank;
      logic [2:0]   beat;

      are_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (reset || ((push[s] || bypass[s]) && tail[s] == INDEX'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        data <= beat_data;
        flow <= beat_flow;
        rank <= beat_rank;
        beat <= beat_beat;
      end

      assign entry_data[s][e] = data;
      assign entry_flow[s][e] = flow;
      assign entry_rank[s][e] = rank;
      assign entry_beat[s][e] = beat;
    end
  end

  // Write commands
  logic [1:0]             write_result;
  logic [1:0][INDEX-1:0]  write_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        write_valid[s] <= result_on_side[s] || queue_go[s] || bypass[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      write_result[s] <= result_on_side[s];
      write_index[s] <= head[s];
      if (result_on_side[s]) begin
        write_half[s] <= result_half;
        write_word[s] <= result_word;
      end else if (queue_first[s]) begin
        write_half[s] <= head_half[s];
        write_word[s] <= {head_flow[s], head_rank[s][2:1], head_beat[s][2:1]};
      end else begin
        write_half[s] <= beat_half;
        write_word[s] <= {beat_flow, beat_rank[2:1], beat_beat[2:1]};
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      write_data[s] = write_result[s] ? history_first : '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (!write_result[s] && write_index[s] == INDEX'(e)) write_data[s] = entry_data[s][e];
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!reset && pipe_valid[0]) begin
      assert (issue_read[0] == (forward_west == 4'd0)) else $error("west read flag disagrees with forwarding");
      assert (issue_read[1] == (forward_east == 4'd0)) else $error("east read flag disagrees with forwarding");
    end
    if (!reset) begin
      for (int s = 0; s < 2; s++) begin
        assert (!(push[s] && queue_count[s] == QUEUE_COUNT'(DEPTH))) else $error("write queue overflow");
        assert (!(head_waits[s] && grant_flow == held_flow[s])) else $error("queue head waited for its own flow");
      end
      assert (!(grant_valid && next_final && !credit_free)) else $error("final op issued without credit");
      assert (credits != 3'd0 || !(pipe_valid[0] && pipe_final[0])) else $error("egress credit count below zero");
    end
  end

endmodule
