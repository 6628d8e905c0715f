// ARE testbench reference and scoreboard

package are_tb_pkg;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam int LANES = are_pkg::LANES;

  localparam logic [7:0] REG_FLOW_ENABLE = 8'h00;
  localparam logic [7:0] REG_GROUP_SIZE = 8'h04;
  localparam logic [7:0] REG_FLOW_CLEARING = 8'h08;
  localparam logic [7:0] REG_FLOW_BUSY = 8'h0C;
  localparam logic [7:0] REG_DROP_DISABLED = 8'h10;
  localparam logic [7:0] REG_DROP_RANK = 8'h14;
  localparam logic [7:0] REG_DROP_DUPLICATE = 8'h18;
  localparam logic [7:0] REG_OCCUPANCY = 8'h1C;
  localparam logic [7:0] REG_RESULTS = 8'h20;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int ALLREDUCE_LIMIT = 64;
  localparam int LATENCY_LIMIT = 24;
  localparam int EGRESS_CREDITS = 5;
  localparam logic [31:0] GROUP_SIZE_RESET = 32'hAAAA_AAAA;

  localparam int OUT_HIGH = 0;
  localparam int OUT_RANDOM = 1;
  localparam int OUT_STRETCH = 2;
  localparam int OUT_MANUAL = 3;
  localparam int OUT_PACED = 4;

  localparam int GEN_NONE = 0;
  localparam int GEN_JOBS = 1;
  localparam int GEN_RANDOM = 2;

  localparam int DATA_NORMAL = 0;
  localparam int DATA_SPECIAL = 1;

  typedef logic [7:0][255:0] beat_set_t;

  typedef struct {
    logic [3:0]   flow;
    logic [2:0]   rank;
    logic [2:0]   beat;
    logic [255:0] data;
    int           gap;
  } beat_t;

  typedef struct {
    logic [3:0] flow;
    logic [2:0] rank;
    logic [2:0] beat;
  } tag_t;

  typedef struct {
    logic [3:0] flow;
    logic [2:0] beat;
    logic [7:0] remaining;
    logic [7:0] sent;
  } round_t;

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [31:0] rdata;
    bit          error;
  } access_t;

  // FP32 reference
  class fp32_reference;

    // Sum two binary32 values: RNE, flush to zero with sign, one quiet NaN
    static function logic [31:0] add(input logic [31:0] a, input logic [31:0] b);
      logic        sign_a;
      logic        sign_b;
      logic [7:0]  exp_a;
      logic [7:0]  exp_b;
      logic [22:0] frac_a;
      logic [22:0] frac_b;
      logic        sign_big;
      logic        sign_small;
      int          exp_big;
      int          exp_small;
      logic [63:0] wide_big;
      logic [63:0] wide_small;
      logic [63:0] shifted;
      logic [63:0] total;
      logic [63:0] rest;
      logic [63:0] half;
      logic [24:0] mantissa;
      int          distance;
      int          lead;
      int          shift;
      int          exponent;

      sign_a = a[31];
      sign_b = b[31];
      exp_a = a[30:23];
      exp_b = b[30:23];
      frac_a = a[22:0];
      frac_b = b[22:0];

      // Take NaN and infinity first
      if ((exp_a == 8'hFF && frac_a != 0) || (exp_b == 8'hFF && frac_b != 0))
        return QUIET_NAN;
      if (exp_a == 8'hFF && exp_b == 8'hFF)
        return (a == b) ? a : QUIET_NAN;
      if (exp_a == 8'hFF)
        return a;
      if (exp_b == 8'hFF)
        return b;

      // Treat subnormal inputs as zeros of their sign
      if (exp_a == 0 && exp_b == 0)
        return (sign_a && sign_b) ? 32'h8000_0000 : 32'h0000_0000;
      if (exp_a == 0)
        return b;
      if (exp_b == 0)
        return a;

      // Order the operands by magnitude
      if (a[30:0] >= b[30:0]) begin
        sign_big = sign_a;
        sign_small = sign_b;
        exp_big = int'(exp_a);
        exp_small = int'(exp_b);
        wide_big = {40'd0, 1'b1, frac_a} << 36;
        shifted = {40'd0, 1'b1, frac_b} << 36;
      end else begin
        sign_big = sign_b;
        sign_small = sign_a;
        exp_big = int'(exp_b);
        exp_small = int'(exp_a);
        wide_big = {40'd0, 1'b1, frac_b} << 36;
        shifted = {40'd0, 1'b1, frac_a} << 36;
      end

      // Align the smaller operand, folding lost bits into a sticky bit
      distance = exp_big - exp_small;
      if (distance >= 62) begin
        wide_small = 64'd1;
      end else begin
        wide_small = shifted >> distance;
        if ((shifted & ((64'd1 << distance) - 64'd1)) != 0)
          wide_small[0] = 1'b1;
      end

      // Add or subtract the magnitudes
      if (sign_big == sign_small)
        total = wide_big + wide_small;
      else
        total = wide_big - wide_small;
      if (total == 0)
        return 32'h0000_0000;

      // Normalize and round to nearest even
      lead = 63;
      while (!total[lead])
        lead--;
      exponent = exp_big + lead - 59;
      if (lead > 23) begin
        shift = lead - 23;
        mantissa = 25'(total >> shift);
        rest = total & ((64'd1 << shift) - 64'd1);
        half = 64'd1 << (shift - 1);
        if (rest > half || (rest == half && mantissa[0]))
          mantissa = mantissa + 25'd1;
        if (mantissa[24]) begin
          mantissa = mantissa >> 1;
          exponent++;
        end
      end else begin
        mantissa = 25'(total << (23 - lead));
      end

      // Flush tiny results and saturate large ones to infinity
      if (exponent <= 0)
        return {sign_big, 31'd0};
      if (exponent >= 255)
        return {sign_big, 8'hFF, 23'd0};
      return {sign_big, exponent[7:0], mantissa[22:0]};
    endfunction

    // Add two beats element by element
    static function logic [255:0] add_beats(input logic [255:0] a, input logic [255:0] b);
      logic [255:0] sum;
      for (int e = 0; e < 8; e++)
        sum[32*e +: 32] = add(a[32*e +: 32], b[32*e +: 32]);
      return sum;
    endfunction

    // Reduce one beat in the fixed pairing order
    static function logic [255:0] reduce_beat(input beat_set_t contributions, input int group_size);
      beat_set_t partial;
      partial = contributions;
      for (int distance = 1; distance < group_size; distance = distance * 2)
        for (int low = 0; low < group_size; low = low + 2 * distance)
          partial[low] = add_beats(partial[low], partial[low + distance]);
      return partial[0];
    endfunction

    // Decode a GROUP_SIZE field
    static function int group_of_code(input logic [1:0] code);
      case (code)
        2'd0: return 2;
        2'd1: return 4;
        default: return 8;
      endcase
    endfunction

  endclass

  // One allreduce that a generator still has to send
  class allreduce_job;
    logic [3:0] flow;
    tag_t       order[$];
  endclass

  // Scoreboard, ingress queue and traffic generators
  class are_tb_model;

    // Ingress beats
    beat_t  ingress_queue[$];
    bit     offer_in_reset;
    int     gap_left;
    longint ingress_transfers;
    longint ingress_stall_cycles;
    longint last_ingress_edge;

    // Egress control
    int     out_policy;
    bit     out_ready_manual;
    int     out_stretch_left;
    bit     out_stretch_high;
    int     out_pace_period;
    int     out_pace_count;
    longint result_transfers;
    longint last_result_edge;

    // Expected state of the engine
    logic [7:0]   sb_accepted [16][8];
    logic [255:0] sb_data [16][8][8];
    bit           sb_pending [16][8];
    logic [255:0] sb_expected [16][8];
    logic [7:0]   sb_expected_mask [16][8];
    longint       sb_complete_edge [16][8];
    int           sb_latency [16][8];
    bit           sb_queued [16][8][8];
    bit           sb_stale [16][8];
    logic [255:0] sb_stale_expected [16][8];
    logic [7:0]   sb_stale_mask [16][8];
    int           flow_result_count [16];
    int           flow_accepted_count [16];
    longint       allreduce_edges[$];
    longint       allreduce_start_edges[$];
    longint       result_edges[$];
    longint       result_ingress[$];
    longint       result_waits[$];
    longint       ingress_mark_edges[$];
    longint       ingress_mark_waits[$];
    bit           model_enable [16];
    int           model_group [16];
    logic [31:0]  model_codes;
    logic [15:0]  model_enables;
    longint       count_disabled;
    longint       count_rank;
    longint       count_duplicate;
    longint       count_results;
    int           either_flow;
    longint       count_either;
    longint       either_edges[$];
    int           fairness_limit;
    int           fairness_worst;
    int           results_since [16];
    bit           order_check;
    int           order_skip;
    int           order_last;
    int           order_due [16];
    int           order_checked;
    int           latency_worst;
    int           latency_last;
    bit           latency_seen;
    longint       first_result_edge;

    // Generator state
    int           generator;
    int           data_kind;
    allreduce_job jobs[$];
    int           job_limit;
    int           jobs_started;
    int           job_parallel;
    int           job_flows[$];
    int           job_flow_index;
    int           job_order_kind;
    bit           generator_waiting;
    longint       generator_wait_cycles;
    round_t       open_rounds[$];
    int           random_flows[$];
    int           random_rounds_limit;
    int           random_rounds_started;
    int           random_open_limit;
    int           random_beat_limit;
    int           random_gap_percent;
    int           random_gap_max;
    int           random_error_percent;

    // Failures
    int     errors;
    longint edge_now;

    // Print the verdict ahead of $error, which ends the run in some simulators.
    function void fail(input string message);
      errors++;
      $display("BENCH FAIL: %0.1f ns, edge %0d: %s", $realtime, edge_now, message);
      $error("%s", message);
    endfunction

    function void check(input bit condition, input string message);
      if (!condition)
        fail(message);
    endfunction

    // Start from an idle bench
    function new();
      ingress_queue.delete();
      offer_in_reset = 1'b0;
      gap_left = 0;
      ingress_transfers = 0;
      ingress_stall_cycles = 0;
      last_ingress_edge = -1;
      out_policy = OUT_HIGH;
      out_ready_manual = 1'b0;
      out_stretch_left = 0;
      out_stretch_high = 1'b0;
      out_pace_period = 8;
      out_pace_count = 0;
      result_transfers = 0;
      last_result_edge = -2;
      allreduce_edges.delete();
      allreduce_start_edges.delete();
      result_edges.delete();
      result_ingress.delete();
      result_waits.delete();
      latency_worst = 0;
      latency_last = 0;
      latency_seen = 1'b0;
      first_result_edge = -1;
      either_flow = -1;
      count_either = 0;
      fairness_limit = 0;
      order_check = 1'b0;
      fairness_worst = 0;
      generator = GEN_NONE;
      data_kind = DATA_NORMAL;
      jobs.delete();
      job_limit = 0;
      jobs_started = 0;
      job_parallel = 1;
      job_flows.delete();
      job_flow_index = 0;
      job_order_kind = 0;
      generator_waiting = 1'b0;
      generator_wait_cycles = 0;
      open_rounds.delete();
      random_flows.delete();
      random_rounds_limit = 0;
      random_rounds_started = 0;
      random_open_limit = 1;
      random_beat_limit = 1;
      random_gap_percent = 0;
      random_gap_max = 1;
      random_error_percent = 0;
      errors = 0;
      edge_now = 0;
      model_reset();
    endfunction

    // Random FP32 values
    function logic [31:0] random_normal();
      return {1'($urandom), 8'($urandom_range(150, 100)), 23'($urandom)};
    endfunction

    function logic [31:0] random_special();
      logic [31:0] value;
      case ($urandom_range(13, 0))
        0: value = 32'h7FC0_0000;
        1: value = {1'($urandom), 8'hFF, 23'($urandom_range(32'h7F_FFFF, 1))};
        2: value = 32'h7F80_0000;
        3: value = 32'hFF80_0000;
        4: value = {1'($urandom), 8'h00, 23'($urandom)};
        5: value = 32'h0000_0000;
        6: value = 32'h8000_0000;
        7: value = {1'($urandom), 8'($urandom_range(254, 250)), 23'($urandom)};
        8: value = {1'($urandom), 8'($urandom_range(2, 1)), 23'($urandom)};
        9: value = {1'b0, 8'd127, 23'd0};
        10: value = {1'b1, 8'd127, 23'd0};
        11: value = {1'($urandom), 8'd103, 23'($urandom_range(1, 0))};
        default: value = random_normal();
      endcase
      return value;
    endfunction

    function logic [255:0] random_beat_data();
      logic [255:0] data;
      for (int e = 0; e < 8; e++)
        data[32*e +: 32] = (data_kind == DATA_SPECIAL) ? random_special() : random_normal();
      return data;
    endfunction

    // Scoreboard: clear everything that the core holds
    function void scoreboard_clear();
      for (int f = 0; f < 16; f++) begin
        for (int b = 0; b < 8; b++) begin
          sb_accepted[f][b] = '0;
          sb_pending[f][b] = 1'b0;
          sb_expected[f][b] = '0;
          sb_expected_mask[f][b] = '0;
          sb_complete_edge[f][b] = 0;
          sb_latency[f][b] = -1;
          sb_stale[f][b] = 1'b0;
          sb_stale_expected[f][b] = '0;
          sb_stale_mask[f][b] = '0;
          for (int r = 0; r < 8; r++) begin
            sb_data[f][b][r] = '0;
            sb_queued[f][b][r] = 1'b0;
          end
        end
        flow_result_count[f] = 0;
        flow_accepted_count[f] = 0;
        model_enable[f] = 1'b0;
        model_group[f] = 8;
      end
      count_disabled = 0;
      count_rank = 0;
      count_duplicate = 0;
      count_results = 0;
    endfunction

    function int pending_count();
      int total;
      total = 0;
      for (int f = 0; f < 16; f++)
        for (int b = 0; b < 8; b++)
          total += sb_pending[f][b] + sb_stale[f][b];
      return total;
    endfunction

    function bit result_due(input int flow, input int beat);
      return sb_pending[flow][beat] || sb_stale[flow][beat];
    endfunction

    // A flow cleared while the result of (flow, beat) waited at egress loses the round's bits, but the result still
    // leaves. Keep it apart, so that a new round of the same beat can start beside it.
    function void retire_round(input int flow, input int beat);
      sb_stale[flow][beat] = 1'b1;
      sb_stale_expected[flow][beat] = sb_expected[flow][beat];
      sb_stale_mask[flow][beat] = sb_expected_mask[flow][beat];
      sb_pending[flow][beat] = 1'b0;
      sb_accepted[flow][beat] = '0;
    endfunction

    function int held_slots();
      int total;
      total = 0;
      for (int f = 0; f < 16; f++)
        for (int b = 0; b < 8; b++)
          total += $countones(sb_accepted[f][b]);
      return total;
    endfunction

    function logic [15:0] busy_flows();
      logic [15:0] busy;
      for (int f = 0; f < 16; f++)
        busy[f] = (sb_accepted[f][0] | sb_accepted[f][1] | sb_accepted[f][2] | sb_accepted[f][3] |
                   sb_accepted[f][4] | sb_accepted[f][5] | sb_accepted[f][6] | sb_accepted[f][7]) != 0;
      return busy;
    endfunction

    // Scoreboard: one beat taken by the ingress at edge
    function void scoreboard_ingress(input beat_t item, input longint at_edge);
      int f;
      int b;
      int r;
      beat_set_t contributions;
      f = item.flow;
      b = item.beat;
      r = item.rank;
      sb_queued[f][b][r] = 1'b0;
      ingress_transfers++;
      last_ingress_edge = at_edge;
      if (ingress_transfers % 64 == 0) begin
        ingress_mark_edges.push_back(at_edge);
        ingress_mark_waits.push_back(generator_wait_cycles);
      end
      if (f == either_flow) begin
        either_edges.push_back(at_edge);
        count_either++;
      end else if (!model_enable[f]) begin
        count_disabled++;
      end else if (r >= model_group[f]) begin
        count_rank++;
      end else if (sb_accepted[f][b][r]) begin
        count_duplicate++;
      end else begin
        sb_accepted[f][b][r] = 1'b1;
        sb_data[f][b][r] = item.data;
        if (flow_accepted_count[f] % (8 * model_group[f]) == 0)
          allreduce_start_edges.push_back(at_edge);
        flow_accepted_count[f]++;
        if ($countones(sb_accepted[f][b]) == model_group[f]) begin
          for (int k = 0; k < 8; k++)
            contributions[k] = sb_data[f][b][k];
          sb_pending[f][b] = 1'b1;
          sb_expected[f][b] = fp32_reference::reduce_beat(contributions, model_group[f]);
          sb_expected_mask[f][b] = 8'((1 << model_group[f]) - 1);
          sb_complete_edge[f][b] = at_edge;
        end
      end
    endfunction

    // Scoreboard: one result beat leaving at edge
    function void scoreboard_result(input logic [3:0] out_flow, input logic [2:0] out_beat, input logic [7:0] out_mask,
                                    input logic [255:0] out_data, input longint at_edge);
      int f;
      int b;
      int latency;
      f = out_flow;
      b = out_beat;
      result_transfers++;
      last_result_edge = at_edge;
      if ($isunknown({out_flow, out_beat})) begin
        fail($sformatf("result beat with unknown tags %h %h", out_flow, out_beat));
        return;
      end

      // Take the result of a cleared round first, since it waited at egress ahead of any new round
      if (sb_stale[f][b]) begin
        for (int e = 0; e < 8; e++)
          if (out_data[32*e +: 32] !== sb_stale_expected[f][b][32*e +: 32])
            fail($sformatf("result of cleared round, flow %0d beat %0d element %0d: expected %h, got %h", f, b, e,
                           sb_stale_expected[f][b][32*e +: 32], out_data[32*e +: 32]));
        if (out_mask !== sb_stale_mask[f][b])
          fail($sformatf("result of cleared round, flow %0d beat %0d: mask expected %h, got %h", f, b,
                         sb_stale_mask[f][b], out_mask));
        sb_stale[f][b] = 1'b0;
        count_results++;
        return;
      end
      if (!sb_pending[f][b]) begin
        fail($sformatf("result flow %0d beat %0d was not expected (data %h)", f, b, out_data));
        return;
      end
      for (int e = 0; e < 8; e++)
        if (out_data[32*e +: 32] !== sb_expected[f][b][32*e +: 32])
          fail($sformatf("result flow %0d beat %0d element %0d: expected %h, got %h", f, b, e,
                         sb_expected[f][b][32*e +: 32], out_data[32*e +: 32]));
      if (out_mask !== sb_expected_mask[f][b])
        fail($sformatf("result flow %0d beat %0d: mask expected %h, got %h", f, b, sb_expected_mask[f][b], out_mask));
      latency = int'(at_edge - sb_complete_edge[f][b]);
      sb_latency[f][b] = latency;
      latency_last = latency;
      latency_seen = 1'b1;
      if (first_result_edge < 0)
        first_result_edge = at_edge;
      if (latency > latency_worst)
        latency_worst = latency;
      sb_pending[f][b] = 1'b0;
      sb_accepted[f][b] = '0;
      count_results++;
      if (fairness_limit > 0)
        check_fairness(f);
      if (order_check)
        check_order(f);
      flow_result_count[f]++;
      if (flow_result_count[f] % 8 == 0)
        allreduce_edges.push_back(at_edge);
      result_edges.push_back(at_edge);
      result_ingress.push_back(ingress_transfers);
      result_waits.push_back(generator_wait_cycles);
    endfunction

    function bit flow_due(input int flow);
      for (int b = 0; b < 8; b++)
        if (sb_pending[flow][b])
          return 1'b1;
      return 1'b0;
    endfunction

    // Count the results of other flows that each flow with a result due sees
    function void check_fairness(input int flow);
      for (int g = 0; g < 16; g++) begin
        if (g == flow) begin
          results_since[g] = 0;
        end else if (flow_due(g)) begin
          results_since[g]++;
          if (results_since[g] > fairness_worst)
            fairness_worst = results_since[g];
          if (results_since[g] == fairness_limit + 1)
            fail($sformatf("flow %0d has waited %0d results of other flows, limit %0d", g, results_since[g],
                           fairness_limit));
        end
      end
    endfunction

    // Each result must come from the first flow after the flow of the one before, in ascending order and wrapping,
    // that still has a result due. The first order_skip results are taken as issued before the flows waited
    // together, and only set the flow to start from.
    function void check_order(input int flow);
      int expected;
      expected = -1;
      for (int k = 1; k <= 16 && expected < 0; k++)
        if (order_due[(order_last + k) % 16] > 0)
          expected = (order_last + k) % 16;
      if (order_skip > 0)
        order_skip--;
      else begin
        check(flow == expected, $sformatf("result of flow %0d after one of flow %0d, expected flow %0d in round robin",
                                          flow, order_last, expected));
        order_checked++;
      end
      check(order_due[flow] > 0, $sformatf("result of flow %0d, which had none due in the order check", flow));
      order_due[flow]--;
      order_last = flow;
    endfunction

    // Ingress queue
    function void push_beat(input int flow, input int rank, input int beat, input logic [255:0] data,
                                      input int gap);
      beat_t item;
      item.flow = 4'(flow);
      item.rank = 3'(rank);
      item.beat = 3'(beat);
      item.data = data;
      item.gap = gap;
      ingress_queue.push_back(item);
      sb_queued[flow][beat][rank] = 1'b1;
    endfunction

    function void push_random(input int flow, input int rank, input int beat, input int gap);
      push_beat(flow, rank, beat, random_beat_data(), gap);
    endfunction

    function bit eligible(input int flow, input int rank, input int beat);
      return !sb_accepted[flow][beat][rank] && !sb_queued[flow][beat][rank];
    endfunction

    function void flush_ingress();
      ingress_queue.delete();
      gap_left = 0;
      for (int f = 0; f < 16; f++)
        for (int b = 0; b < 8; b++)
          for (int r = 0; r < 8; r++)
            sb_queued[f][b][r] = 1'b0;
    endfunction

    // Generator: allreduce jobs in a fixed or interleaved order
    function void start_job(input int flow);
      allreduce_job job;
      int next_beat [8];
      int rank;
      job = new();
      job.flow = 4'(flow);
      case (job_order_kind)
        0: begin
          for (int b = 0; b < 8; b++)
            for (int r = 0; r < 8; r++)
              job.order.push_back('{flow: 4'(flow), rank: 3'(r), beat: 3'(b)});
        end
        1: begin
          for (int r = 0; r < 8; r++)
            for (int b = 0; b < 8; b++)
              job.order.push_back('{flow: 4'(flow), rank: 3'(r), beat: 3'(b)});
        end
        default: begin
          for (int r = 0; r < 8; r++)
            next_beat[r] = 0;
          for (int n = 0; n < 64; n++) begin
            do
              rank = $urandom_range(7, 0);
            while (next_beat[rank] == 8);
            job.order.push_back('{flow: 4'(flow), rank: 3'(rank), beat: 3'(next_beat[rank])});
            next_beat[rank]++;
          end
        end
      endcase
      jobs.push_back(job);
      jobs_started++;
    endfunction

    function bit flow_has_job(input int flow);
      foreach (jobs[j])
        if (jobs[j].flow == flow)
          return 1'b1;
      return 1'b0;
    endfunction

    function void generate_from_jobs();
      int start;
      int flow;
      tag_t next;
      generator_waiting = 1'b0;

      // Start jobs up to the parallel limit
      for (int tries = 0; tries < job_flows.size() && jobs.size() < job_parallel && jobs_started < job_limit; tries++) begin
        flow = job_flows[job_flow_index % job_flows.size()];
        job_flow_index++;
        if (!flow_has_job(flow))
          start_job(flow);
      end
      if (jobs.size() == 0)
        return;

      // Take the next eligible beat, the oldest job first
      start = 0;
      for (int j = start; j < jobs.size(); j++) begin
        next = jobs[j].order[0];
        if (eligible(next.flow, next.rank, next.beat)) begin
          push_random(next.flow, next.rank, next.beat, 0);
          void'(jobs[j].order.pop_front());
          if (jobs[j].order.size() == 0)
            jobs.delete(j);
          return;
        end
      end
      generator_waiting = 1'b1;
    endfunction

    // Generator: random rounds over several flows
    function bit round_open(input int flow, input int beat);
      foreach (open_rounds[k])
        if (open_rounds[k].flow == flow && open_rounds[k].beat == beat)
          return 1'b1;
      return 1'b0;
    endfunction

    function int pick_rank(input logic [7:0] ranks);
      int choice;
      choice = $urandom_range($countones(ranks) - 1, 0);
      for (int r = 0; r < 8; r++)
        if (ranks[r]) begin
          if (choice == 0)
            return r;
          choice--;
        end
      return 0;
    endfunction

    function void inject_error_beat();
      int kind;
      int flow;
      int k;
      int gap;
      gap = 0;
      kind = $urandom_range(3, 0);

      // Send to a disabled flow
      if (kind == 0) begin
        for (int tries = 0; tries < 16; tries++) begin
          flow = $urandom_range(15, 0);
          if (!model_enable[flow]) begin
            push_random(flow, $urandom_range(7, 0), $urandom_range(7, 0), gap);
            return;
          end
        end
      end

      // Send a rank outside the group
      if (kind == 1) begin
        foreach (random_flows[j]) begin
          flow = random_flows[$urandom_range(random_flows.size() - 1, 0)];
          if (model_enable[flow] && model_group[flow] < 8) begin
            push_random(flow, $urandom_range(7, model_group[flow]), $urandom_range(7, 0), gap);
            return;
          end
        end
      end

      // Repeat a contribution that was already taken
      if (open_rounds.size() > 0) begin
        k = $urandom_range(open_rounds.size() - 1, 0);
        if (open_rounds[k].sent != 0) begin
          push_random(open_rounds[k].flow, pick_rank(open_rounds[k].sent), open_rounds[k].beat, gap);
          return;
        end
      end

      // Send the next round early, while the result is still due
      for (int f = 0; f < 16; f++)
        for (int b = 0; b < 8; b++)
          if (sb_pending[f][b] && !round_open(f, b)) begin
            push_random(f, $urandom_range(model_group[f] - 1, 0), b, gap);
            return;
          end
    endfunction

    function void generate_random();
      int k;
      int rank;
      int flow;
      int beat;
      int gap;
      generator_waiting = 1'b0;

      // Open a new round now and then
      if (random_rounds_started < random_rounds_limit && open_rounds.size() < random_open_limit) begin
        flow = random_flows[$urandom_range(random_flows.size() - 1, 0)];
        beat = $urandom_range(random_beat_limit - 1, 0);
        if (model_enable[flow] && sb_accepted[flow][beat] == 0 && !sb_pending[flow][beat] && !round_open(flow, beat)) begin
          open_rounds.push_back('{flow: 4'(flow), beat: 3'(beat), remaining: 8'((1 << model_group[flow]) - 1), sent: 8'd0});
          random_rounds_started++;
        end
      end
      if (open_rounds.size() == 0) begin
        generator_waiting = random_rounds_started < random_rounds_limit;
        return;
      end

      // Choose the gap before the next beat
      gap = 0;
      if ($urandom_range(99, 0) < random_gap_percent)
        gap = $urandom_range(random_gap_max, 1);

      // Insert a beat that must be dropped
      if ($urandom_range(99, 0) < random_error_percent) begin
        inject_error_beat();
        if (ingress_queue.size() != 0) begin
          ingress_queue[ingress_queue.size() - 1].gap = gap;
          return;
        end
      end

      // Send one missing contribution of an open round
      k = $urandom_range(open_rounds.size() - 1, 0);
      rank = pick_rank(open_rounds[k].remaining);
      push_random(open_rounds[k].flow, rank, open_rounds[k].beat, gap);
      open_rounds[k].remaining[rank] = 1'b0;
      open_rounds[k].sent[rank] = 1'b1;
      if (open_rounds[k].remaining == 0)
        open_rounds.delete(k);
    endfunction

    function bit generator_busy();
      if (generator == GEN_JOBS)
        return jobs.size() != 0 || jobs_started < job_limit;
      if (generator == GEN_RANDOM)
        return open_rounds.size() != 0 || random_rounds_started < random_rounds_limit;
      return 1'b0;
    endfunction

    // Egress ready
    function bit next_out_ready();
      case (out_policy)
        OUT_HIGH: return 1'b1;
        OUT_RANDOM: return $urandom_range(99, 0) < 60;
        OUT_STRETCH: begin
          if (out_stretch_left == 0) begin
            out_stretch_high = !out_stretch_high;
            out_stretch_left = out_stretch_high ? $urandom_range(300, 20) : $urandom_range(500, 100);
          end
          out_stretch_left--;
          return out_stretch_high && ($urandom_range(99, 0) < 90);
        end
        OUT_PACED: begin
          out_pace_count = (out_pace_count + 1) % out_pace_period;
          return out_pace_count == 0;
        end
        default: return out_ready_manual;
      endcase
    endfunction

    function void apply_codes(input logic [31:0] codes);
      for (int f = 0; f < 16; f++)
        if (!model_enables[f]) begin
          model_codes[2*f +: 2] = codes[2*f +: 2];
          model_group[f] = fp32_reference::group_of_code(codes[2*f +: 2]);
        end
    endfunction

    function logic [31:0] codes_from_groups(input int groups [16]);
      logic [31:0] codes;
      for (int f = 0; f < 16; f++)
        codes[2*f +: 2] = (groups[f] == 2) ? 2'd0 : (groups[f] == 4) ? 2'd1 : 2'd2;
      return codes;
    endfunction

    function void model_reset();
      scoreboard_clear();
      model_codes = GROUP_SIZE_RESET;
      model_enables = '0;
    endfunction

    // Register checks against the model
    function logic [31:0] saturated(input longint count);
      return (count > 65535) ? 32'd65535 : 32'(count);
    endfunction

    // Generator control
    function void stop_generator();
      generator = GEN_NONE;
      jobs.delete();
      open_rounds.delete();
      generator_waiting = 1'b0;
    endfunction

    function void start_random(input int flows[$], input int rounds, input int open_limit, input int beat_limit,
                                         input int gap_percent, input int gap_max, input int error_percent);
      random_flows = flows;
      random_rounds_limit = rounds;
      random_rounds_started = 0;
      random_open_limit = open_limit;
      random_beat_limit = beat_limit;
      random_gap_percent = gap_percent;
      random_gap_max = gap_max;
      random_error_percent = error_percent;
      open_rounds.delete();
      generator = GEN_RANDOM;
    endfunction

    function void start_jobs(input int flows[$], input int count, input int parallel, input int order_kind);
      job_flows = flows;
      job_flow_index = 0;
      job_limit = count;
      jobs_started = 0;
      job_parallel = parallel;
      job_order_kind = order_kind;
      jobs.delete();
      generator = GEN_JOBS;
    endfunction

    // Send any missing contributions so that no round is left open
    function void complete_open_rounds();
      for (int f = 0; f < 16; f++)
        for (int b = 0; b < 8; b++)
          if (model_enable[f] && sb_accepted[f][b] != 0 && !sb_pending[f][b])
            for (int r = 0; r < model_group[f]; r++)
              if (eligible(f, r, b))
                push_random(f, r, b, 0);
    endfunction

  endclass

  // Bench environment: drivers, checks and the runs
  class are_tb_env;

    // Run bookkeeping
    string  test_name;
    longint edge_count;
    longint watchdog_limit;
    real    clk_period_ns;
    bit     nominal_clocks;

    // Result beat waiting for out_ready
    bit           out_held;
    logic [255:0] held_data;
    logic [3:0]   held_flow;
    logic [2:0]   held_beat;
    logic [7:0]   held_mask;

    // Reset state seen by the checks
    bit core_checked;
    int core_reset_edges;

    are_tb_model model;
    virtual are_tb_if vif;

    // Check failures
    function void fail(input string message);
      model.fail(message);
    endfunction

    function void check(input bit condition, input string message);
      model.check(condition, message);
    endfunction

    // Reference self-check against the model's vectors
    logic [95:0] fadd_vectors [0:4095];

    task check_reference();
      int mismatches;
      logic [31:0] sum;
      mismatches = 0;
      for (int i = 0; i < 4096; i++) begin
        sum = fp32_reference::add(fadd_vectors[i][95:64], fadd_vectors[i][63:32]);
        if ($isunknown(fadd_vectors[i]) || sum !== fadd_vectors[i][31:0]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("reference add, vector %0d: %h + %h gives %h, file says %h",
                           i, fadd_vectors[i][95:64], fadd_vectors[i][63:32], sum, fadd_vectors[i][31:0]));
        end
      end
      if (mismatches != 0)
        fail($sformatf("reference add differs from the vector file on %0d of 4096 lines", mismatches));
      else
        $display("reference add agrees with all 4096 vectors");
    endtask

    // Core cycle: sample at the falling edge, decide what the next rising edge transfers
    task core_cycles();
      longint next_edge;
      bit     taking_in;
      bit     taking_out;
      forever begin
        @(negedge vif.clk);
        next_edge = edge_count + 1;

        // Track the core reset
        if (!vif.rst_n) begin
          if (core_reset_edges >= 3) begin
            check(vif.in_ready === 1'b0, "in_ready is not low during the core reset");
            check(vif.out_valid === 1'b0, "out_valid is not low during the core reset");
            check(vif.out_flow === 4'd0 && vif.out_beat === 3'd0 && vif.out_mask === 8'd0,
                  $sformatf("during the core reset out_flow %h, out_beat %h, out_mask %h, expected 0", vif.out_flow,
                            vif.out_beat, vif.out_mask));
            core_checked = 1'b1;
          end
        end

        // Check the egress handshake rules
        if (core_checked && vif.rst_n) begin
          check(!$isunknown({vif.in_ready, vif.out_valid}), "in_ready or out_valid is unknown after reset");
          if (out_held) begin
            check(vif.out_valid === 1'b1, "out_valid fell before the result beat was taken");
            check(vif.out_data === held_data && vif.out_flow === held_flow && vif.out_beat === held_beat && vif.out_mask === held_mask,
                  "result beat changed while out_valid waited for out_ready");
          end
          if (vif.out_valid === 1'b1 && !$isunknown({vif.out_flow, vif.out_beat}) && !model.result_due(vif.out_flow, vif.out_beat))
            fail($sformatf("out_valid for flow %0d beat %0d with no result due", vif.out_flow, vif.out_beat));
        end

        // Drive out_ready
        vif.out_ready = model.next_out_ready();
        taking_out = core_checked && vif.out_valid === 1'b1 && vif.out_ready === 1'b1;

        // Feed the generator
        if (vif.rst_n && model.ingress_queue.size() == 0) begin
          if (model.generator == GEN_JOBS)
            model.generate_from_jobs();
          else if (model.generator == GEN_RANDOM)
            model.generate_random();
        end
        if (model.generator_waiting && model.ingress_queue.size() == 0)
          model.generator_wait_cycles++;

        // Present the next ingress beat
        taking_in = 1'b0;
        vif.in_valid = 1'b0;
        if ((vif.rst_n || model.offer_in_reset) && model.ingress_queue.size() != 0) begin
          if (model.gap_left < model.ingress_queue[0].gap) begin
            model.gap_left++;
          end else begin
            vif.in_valid = 1'b1;
            vif.in_flow = model.ingress_queue[0].flow;
            vif.in_rank = model.ingress_queue[0].rank;
            vif.in_beat = model.ingress_queue[0].beat;
            vif.in_data = model.ingress_queue[0].data;
            taking_in = core_checked && vif.in_ready === 1'b1;
            if (!taking_in)
              model.ingress_stall_cycles++;
          end
        end

        // Take ingress before egress, so that a beat in the release edge is checked against the old bits
        if (taking_in) begin
          model.scoreboard_ingress(model.ingress_queue[0], next_edge);
          void'(model.ingress_queue.pop_front());
          model.gap_left = 0;
        end
        if (taking_out)
          model.scoreboard_result(vif.out_flow, vif.out_beat, vif.out_mask, vif.out_data, next_edge);

        // Remember a result beat that must wait
        out_held = core_checked && vif.rst_n && vif.out_valid === 1'b1 && !taking_out;
        held_data = vif.out_data;
        held_flow = vif.out_flow;
        held_beat = vif.out_beat;
        held_mask = vif.out_mask;
        vif.cycle_mark = !vif.cycle_mark;
      end
    endtask

    // Count clk edges, edges in reset, and stop a run that hangs
    task core_edges();
      forever begin
        @(posedge vif.clk);
        edge_count++;
        model.edge_now = edge_count;
        if (!vif.rst_n)
          core_reset_edges++;
        else
          core_reset_edges = 0;
        if (edge_count > watchdog_limit) begin
          fail($sformatf("watchdog: run %s passed %0d clk cycles", test_name, watchdog_limit));
          finish_run();
        end
      end
    endtask

    // Changes of rst_n for the reset monitor
    int      reset_changes;
    realtime reset_change_time;
    logic    reset_level;
    int      resets_checked;

    task reset_watch();
      forever begin
        @(vif.rst_n);
        reset_changes++;
        reset_change_time = $realtime;
        reset_level = vif.rst_n;
      end
    endtask

    // Core ports across a core reset. Edges are counted from the change of rst_n. After a fall in_ready and out_valid
    // must be sampled 0 from edge 3 until the reset ends, and after the rise in_ready is sampled 0 at edges 1 to 3
    // and 1 at edge 4, with out_valid 0 until then. A change within 50 ps of an edge may be resolved one edge
    // earlier or later, so such a reset gets one edge of slack each way. The reset held from time zero is judged
    // from its edge 3 too, since the synchronizer has taken rst_n by then whatever its start state.
    task reset_monitor();
      int      seen_changes;
      realtime change_time;
      realtime last_edge_time;
      realtime edge_time;
      bit      low;
      bit      slack;
      bit      acted;
      bit      rising;
      bit      reported;
      int      number;
      int      first_zero;
      logic    ready;
      logic    valid;
      seen_changes = 0;
      change_time = 0.0;
      last_edge_time = 0.0;
      low = 1'b1;
      slack = 1'b0;
      acted = 1'b0;
      rising = 1'b0;
      reported = 1'b0;
      number = 0;
      ready = 1'bx;
      valid = 1'bx;
      forever begin
        @(posedge vif.clk);
        edge_time = $realtime;

        // Start counting at a change of rst_n since the last edge
        if (reset_changes != seen_changes) begin
          seen_changes = reset_changes;
          change_time = reset_change_time;
          slack = (edge_time - change_time < 0.05) || (change_time - last_edge_time < 0.05);
          reported = 1'b0;
          number = 0;
          if (reset_level !== 1'b1) begin
            low = 1'b1;
            acted = 1'b0;
            rising = 1'b0;
          end else begin
            low = 1'b0;
            rising = acted;
          end
        end
        last_edge_time = edge_time;
        number++;

        // Check the ports from edge 3 of the reset
        if (low) begin
          first_zero = slack ? 4 : 3;
          if (number >= first_zero) begin
            acted = 1'b1;
            assert (ready === 1'b0 && valid === 1'b0)
            else if (!reported) begin
              reported = 1'b1;
              fail($sformatf("core reset: in_ready %b and out_valid %b sampled at edge %0d after rst_n fell, %s %0d",
                             ready, valid, number, "expected 0 from edge", first_zero));
            end
          end
        end

        // Check that in_ready rises at edge 4 after the reset
        if (!low && rising) begin
          if (ready === 1'b1) begin
            rising = 1'b0;
            resets_checked++;
            assert (number == 4 || (slack && (number == 3 || number == 5)))
            else fail($sformatf("core reset: in_ready first sampled 1 at edge %0d after rst_n rose, expected edge 4%s",
                                number, slack ? " with one edge of slack" : ""));
          end else begin
            assert (ready === 1'b0 && valid === 1'b0)
            else if (!reported) begin
              reported = 1'b1;
              fail($sformatf("core reset: in_ready %b and out_valid %b sampled at edge %0d after rst_n rose, %s",
                             ready, valid, number, "before in_ready rose"));
            end
            if (number >= (slack ? 5 : 4)) begin
              rising = 1'b0;
              resets_checked++;
              fail($sformatf("core reset: in_ready still 0 at edge %0d after rst_n rose, expected 1 from edge 4", number));
            end
          end
        end

        // Sample the ports for the next edge
        @(negedge vif.clk);
        ready = vif.in_ready;
        valid = vif.out_valid;
      end
    endtask

    // AHB-Lite master
    bit     ahb_checked;
    bit     ahb_aborted;
    longint ahb_wait_states;
    logic   last_hresp;
    logic   last_hreadyout;

    // Check the two-cycle ERROR response
    task ahb_monitor();
      bit fabric_in_reset;
      fabric_in_reset = 1'b0;
      forever begin
        @(negedge vif.hclk);

        // Check the slave's outputs from the first edge of a fabric reset
        if (!vif.hresetn && fabric_in_reset)
          check(vif.hreadyout === 1'b1 && vif.hresp === 1'b0 && vif.hrdata === 32'h0,
                $sformatf("during the fabric reset hreadyout %b, hresp %b, hrdata %h", vif.hreadyout, vif.hresp,
                          vif.hrdata));
        fabric_in_reset = !vif.hresetn;
        if (ahb_checked && vif.hresetn) begin
          check(!$isunknown({vif.hreadyout, vif.hresp}), "hreadyout or hresp is unknown");
          if (vif.hresp === 1'b1 && vif.hreadyout === 1'b1)
            check(last_hresp === 1'b1 && last_hreadyout === 1'b0, "ERROR response without its first cycle");
          if (last_hresp === 1'b1 && last_hreadyout === 1'b0)
            check(vif.hresp === 1'b1 && vif.hreadyout === 1'b1, "ERROR response without its second cycle");
        end
        last_hresp = vif.hresp;
        last_hreadyout = vif.hreadyout;
      end
    endtask

    function void ahb_idle();
      vif.hsel = 1'b0;
      vif.htrans = 2'b00;
      vif.hwrite = 1'b0;
      vif.haddr = '0;
      vif.hsize = 3'b010;
      vif.hburst = 3'b000;
      vif.hprot = 4'b0011;
    endfunction

    access_t ahb_batch[$];
    bit      ahb_busy;

    // Run the posted accesses back to back, one address phase behind the other
    task ahb_master();
      int next;
      int current;
      int completed;
      int waited;
      int access_waits;
      bit reset_seen;
      ahb_busy = 1'b0;
      forever begin
        @(negedge vif.hclk);
        if (ahb_busy) begin
          next = 0;
          current = -1;
          completed = 0;
          waited = 0;
          access_waits = 0;
          reset_seen = !vif.rst_n;
          ahb_aborted = 1'b0;
          while (completed < ahb_batch.size() && !ahb_aborted) begin

            // Drive the data phase and the next address phase
            if (current >= 0 && ahb_batch[current].write)
              vif.hwdata = ahb_batch[current].wdata;
            if (next < ahb_batch.size()) begin
              vif.hsel = 1'b1;
              vif.htrans = 2'b10;
              vif.haddr = ahb_batch[next].address;
              vif.hwrite = ahb_batch[next].write;
              vif.hsize = ahb_batch[next].size;
              vif.hburst = 3'b000;
              vif.hprot = 4'b0011;
            end else begin
              ahb_idle();
            end

            // Complete phases at the coming edge
            if (vif.hreadyout === 1'b1) begin
              if (current >= 0) begin
                ahb_batch[current].rdata = vif.hrdata;
                ahb_batch[current].error = vif.hresp;
                completed++;

                // Hold an OKAY transfer to the stated 4 or 5 wait states
                if (nominal_clocks && !reset_seen && !vif.hresp)
                  check(access_waits == 4 || access_waits == 5,
                        $sformatf("transfer at %h took %0d wait states", ahb_batch[current].address, access_waits));
              end
              if (next < ahb_batch.size()) begin
                current = next;
                next++;
              end else begin
                current = -1;
              end
              access_waits = 0;
            end else if (current >= 0) begin
              ahb_wait_states++;
              access_waits++;
            end

            // Give up on a fabric reset or a hung slave
            if (completed < ahb_batch.size()) begin
              @(negedge vif.hclk);
              waited++;
              reset_seen |= !vif.rst_n;
              if (!vif.hresetn) begin
                ahb_aborted = 1'b1;
              end else if (waited > 400) begin
                fail("AHB access took over 400 hclk cycles");
                ahb_aborted = 1'b1;
              end
            end
          end
          ahb_idle();
          ahb_busy = 1'b0;
        end
      end
    endtask

    // Post accesses to the master and wait for them
    task ahb_run(inout access_t accesses[$]);
      ahb_batch = accesses;
      ahb_busy = 1'b1;
      wait (ahb_busy == 1'b0);
      accesses = ahb_batch;
    endtask

    task ahb_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
      access_t accesses[$];
      accesses.push_back('{write: write, address: address, wdata: wdata, size: 3'b010, rdata: '0, error: 1'b0});
      ahb_run(accesses);
      rdata = accesses[0].rdata;
      error = accesses[0].error;
    endtask

    task reg_write(input logic [7:0] address, input logic [31:0] value);
      logic [31:0] unused;
      bit error;
      ahb_access(1'b1, address, value, unused, error);
      check(!error && !ahb_aborted, $sformatf("write of %h to register %h did not complete with OKAY", value, address));
    endtask

    task reg_read(input logic [7:0] address, output logic [31:0] value);
      bit error;
      ahb_access(1'b0, address, '0, value, error);
      check(!error && !ahb_aborted, $sformatf("read of register %h did not complete with OKAY", address));
    endtask

    task expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
      logic [31:0] value;
      reg_read(address, value);
      check(value === expected, $sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    endtask

    // Flow configuration
    function void forget_flows(input logic [15:0] flows);
      for (int f = 0; f < 16; f++)
        if (flows[f])
          for (int b = 0; b < 8; b++)
            model.sb_accepted[f][b] = '0;
    endfunction

    task wait_cleared(input logic [15:0] flows);
      logic [31:0] value;
      int reads;
      reads = 0;
      do begin
        reg_read(REG_FLOW_CLEARING, value);
        reads++;
      end while ((value[15:0] & flows) != 0 && reads < 8);
      check((value[15:0] & flows) == 0, $sformatf("FLOW_CLEARING still %h after %0d reads", value, reads));
      forget_flows(flows);
    endtask

    task set_codes(input logic [31:0] codes);
      reg_write(REG_GROUP_SIZE, codes);
      model.apply_codes(codes);
    endtask

    // A flow that is disabled is read back in two FLOW_CLEARING reads right behind the write. Each transfer takes
    // at least 5 hclk cycles, so the core performs the second read over 41 clk cycles after the write, by which
    // time the clearing must have ended.
    task set_enables(input logic [15:0] enables);
      logic [15:0] falling;
      access_t accesses[$];
      falling = model.model_enables & ~enables;
      for (int f = 0; f < 16; f++)
        if (falling[f])
          model.model_enable[f] = 1'b0;
      accesses.push_back('{write: 1'b1, address: REG_FLOW_ENABLE, wdata: {16'd0, enables}, size: 3'b010, rdata: '0,
                           error: 1'b0});
      if (falling != 0)
        repeat (2)
          accesses.push_back('{write: 1'b0, address: REG_FLOW_CLEARING, wdata: 32'h0, size: 3'b010, rdata: '0,
                               error: 1'b0});
      ahb_run(accesses);
      foreach (accesses[k])
        check(!accesses[k].error && !ahb_aborted, $sformatf("FLOW_ENABLE write of %h, access %0d: no OKAY", enables, k));
      model.model_enables = enables;
      for (int f = 0; f < 16; f++)
        model.model_enable[f] = enables[f];
      if (falling == 0)
        return;

      // Hold the clearing to its limit
      if (nominal_clocks) begin
        check((accesses[2].rdata[15:0] & falling) == 0,
              $sformatf("FLOW_CLEARING reads %h over 41 cycles after flows %h were disabled", accesses[2].rdata, falling));
        forget_flows(falling);
      end else begin
        wait_cleared(falling);
      end
    endtask

    task configure(input logic [31:0] codes, input logic [15:0] enables);
      if (model.model_enables != 0)
        set_enables(16'd0);
      set_codes(codes);
      set_enables(enables);
    endtask

    // Waiting
    task wait_cycles(input int cycles);
      repeat (cycles) @(vif.cycle_mark);
    endtask

    task wait_quiet(input int limit);
      int waited;
      waited = 0;
      while ((model.ingress_queue.size() != 0 || model.generator_busy() || model.pending_count() != 0) && waited < limit) begin
        @(vif.cycle_mark);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d beats queued, %0d results due",
                       limit, model.ingress_queue.size(), model.pending_count()));
        for (int f = 0; f < 16; f++)
          for (int b = 0; b < 8; b++)
            if (model.sb_pending[f][b])
              $display("  result due: flow %0d beat %0d since edge %0d", f, b, model.sb_complete_edge[f][b]);
      end
      wait_cycles(40);
    endtask

    task wait_core_ready();
      int waited;
      waited = 0;
      while (vif.in_ready !== 1'b1 && waited < 200) begin
        @(vif.cycle_mark);
        waited++;
      end
      check(vif.in_ready === 1'b1, "in_ready did not rise within 200 cycles of the core reset");
      repeat (4) @(negedge vif.hclk);
    endtask

    task check_counters(input string where);
      expect_read(REG_DROP_DISABLED, model.saturated(model.count_disabled), {where, ", DROP_DISABLED"});
      expect_read(REG_DROP_RANK, model.saturated(model.count_rank), {where, ", DROP_RANK"});
      expect_read(REG_DROP_DUPLICATE, model.saturated(model.count_duplicate), {where, ", DROP_DUPLICATE"});
      expect_read(REG_RESULTS, 32'(model.count_results), {where, ", RESULTS"});
      $display("%s: drops disabled %0d, rank %0d, duplicate %0d, results %0d", where, model.count_disabled, model.count_rank,
               model.count_duplicate, model.count_results);
    endtask

    task check_occupancy(input string where);
      logic [31:0] value;
      expect_read(REG_FLOW_BUSY, {16'd0, model.busy_flows()}, {where, ", FLOW_BUSY"});
      reg_read(REG_OCCUPANCY, value);
      check(value[10:0] == 11'(model.held_slots()),
            $sformatf("%s: OCCUPANCY holds %0d contributions, expected %0d", where, value[10:0], model.held_slots()));
      check(value[20:16] == 0, $sformatf("%s: OCCUPANCY shows %0d queued writes when idle", where, value[20:16]));
      check(value[26:24] <= model.pending_count(),
            $sformatf("%s: OCCUPANCY shows %0d results with %0d due", where, value[26:24], model.pending_count()));
      check(value[15:11] == 0 && value[23:21] == 0 && value[31:27] == 0,
            $sformatf("%s: OCCUPANCY unused bits set: %h", where, value));
    endtask

    task clear_counters();
      reg_write(REG_DROP_DISABLED, 32'hFFFF_FFFF);
      reg_write(REG_DROP_RANK, 32'h0000_0001);
      reg_write(REG_DROP_DUPLICATE, 32'h8000_0000);
      reg_write(REG_RESULTS, 32'h0000_0000);
      model.count_disabled = 0;
      model.count_rank = 0;
      model.count_duplicate = 0;
      model.count_results = 0;
    endtask

    task drain(input int limit);
      model.out_policy = OUT_HIGH;
      wait_quiet(limit);
      model.complete_open_rounds();
      wait_quiet(limit);
    endtask

    // Resets
    task core_reset_pulse(input int cycles);
      model.stop_generator();
      model.flush_ingress();
      vif.rst_n = 1'b0;
      repeat (cycles) @(posedge vif.clk);
      @(vif.cycle_mark);
      vif.rst_n = 1'b1;
      model.model_reset();
    endtask

    // Drive hresetn half a nanosecond after the rising edge, so that it never meets the master's falling-edge step.
    task fabric_reset_pulse();
      @(posedge vif.hclk);
      #0.5;
      vif.hresetn = 1'b0;
      repeat (FABRIC_RESET_CYCLES) @(posedge vif.hclk);
      #0.5;
      vif.hresetn = 1'b1;
    endtask

    task align_hclk();
      @(vif.cycle_mark);
      vif.hclk_align = 1'b1;
      wait (vif.hclk_align == 1'b0);
    endtask


    // Cycles per allreduce in steady state. Open allreduces are counted in contributions held, the beats taken
    // less 8 for every result beat. The window runs from one result to a later one with as many contributions
    // held, in the second half of the results and before the last allreduce starts, so over it the ingress
    // and completion rates agree. A window shorter than a quarter of the results means that the backlog has not
    // settled.
    function bit steady_rate(output real ingress, output real completion, output int first, output int last,
                             output longint held, output longint held_peak, output longint waits);
      longint level [$];
      int first_seen [longint];
      longint span;
      first = -1;
      last = -1;
      foreach (model.result_edges[k])
        level.push_back(model.result_ingress[k] - 8 * (k + 1));
      for (int k = model.result_edges.size() / 2; k < model.result_edges.size(); k++) begin
        if (model.result_edges[k] >= model.allreduce_start_edges[model.allreduce_start_edges.size() - 1])
          break;
        if (!first_seen.exists(level[k]))
          first_seen[level[k]] = k;
        else if (first < 0 || k - first_seen[level[k]] > last - first) begin
          first = first_seen[level[k]];
          last = k;
        end
      end
      if (first < 0 || last - first < model.result_edges.size() / 4)
        return 1'b0;

      // Rates over the window
      span = model.result_edges[last] - model.result_edges[first];
      ingress = real'(span) * 64.0 / real'(model.result_ingress[last] - model.result_ingress[first]);
      completion = real'(span) * 8.0 / real'(last - first);
      held = level[first];
      held_peak = held;
      for (int k = first; k <= last; k++)
        if (level[k] > held_peak)
          held_peak = level[k];
      waits = model.result_waits[last] - model.result_waits[first];
      return 1'b1;
    endfunction

    // Cycles per 64 ingress beats over a window of marks, all cycles and those in which the bench had a beat
    function void ingress_rate(input int first, input int last, output real rate, output real busy_rate,
                               output longint waits);
      longint cycles;
      cycles = model.ingress_mark_edges[last] - model.ingress_mark_edges[first];
      waits = model.ingress_mark_waits[last] - model.ingress_mark_waits[first];
      rate = real'(cycles) / real'(last - first);
      busy_rate = real'(cycles - waits) / real'(last - first);
    endfunction

    // Sustained allreduces of 8 ranks and 8 beats over 16 flows, one beat offered a cycle and out_ready high
    task workload_phase(input string name, input int count, input int parallel, input int order_kind,
                        input string order, input string figure);
      int flows[$];
      real ingress;
      real completion;
      real cycles;
      int first;
      int last;
      longint held;
      longint held_peak;
      longint waits;
      for (int f = 0; f < 16; f++)
        flows.push_back(f);
      configure(GROUP_SIZE_RESET, 16'hFFFF);
      model.out_policy = OUT_HIGH;
      model.allreduce_edges.delete();
      model.allreduce_start_edges.delete();
      model.result_edges.delete();
      model.result_ingress.delete();
      model.result_waits.delete();
      model.latency_worst = 0;
      model.ingress_stall_cycles = 0;
      $display("workload: %0d allreduces of 8 ranks and 8 beats over 16 flows, %s", count, order);
      model.start_jobs(flows, count, parallel, order_kind);
      wait_quiet(200 * count);

      // Measure in steady state
      if (model.allreduce_edges.size() != count) begin
        fail($sformatf("%s completed %0d of %0d allreduces", name, model.allreduce_edges.size(), count));
      end else if (!steady_rate(ingress, completion, first, last, held, held_peak, waits)) begin
        fail($sformatf("%s: the backlog did not settle, no window of a quarter of the results starts and ends with as many contributions held",
                       name));
      end else begin
        cycles = (ingress > completion) ? ingress : completion;
        $display("workload: steady window from edge %0d to %0d, %0d result beats, %0d contributions held at both ends, at most %0d",
                 model.result_edges[first], model.result_edges[last], last - first, held, held_peak);
        $display("workload: ingress %0.2f and completions %0.2f cycles per allreduce, %0d cycles without a beat to offer",
                 ingress, completion, waits);
        $display("workload: %0d cycles with in_ready low, worst latency of a beat %0d cycles",
                 model.ingress_stall_cycles, model.latency_worst);
        $display("FIGURE %s %0.2f", figure, cycles);
        if (LANES == 8)
          check(cycles <= real'(ALLREDUCE_LIMIT),
                $sformatf("%s takes %0.2f cycles per allreduce, limit %0d", name, cycles, ALLREDUCE_LIMIT));
      end
      check_counters(name);
      check_occupancy(name);
    endtask

    // Run: the sustained order, ports in turn, each sending its messages flow after flow
    task test_workload();
      workload_phase("workload", 176, 1, 0, "the ports in turn", "cycles_per_allreduce");
    endtask

    // Run: two messages open at a time, flows in turn, ranks at random
    task test_workload_random();
      workload_phase("workload_random", 640, 2, 2, "two messages open, ranks at random",
                     "cycles_per_allreduce_random");
    endtask

    // Run: one flow back to back
    task single_phase(input int order_kind, input string name);
      int flows[$];
      int first;
      int last;
      longint waits;
      real rate;
      real busy_rate;
      flows.push_back(5);
      model.ingress_mark_edges.delete();
      model.ingress_mark_waits.delete();
      model.latency_worst = 0;
      model.ingress_stall_cycles = 0;
      $display("single: 24 allreduces on flow 5, %s order", name);
      model.start_jobs(flows, 24, 1, order_kind);
      wait_quiet(6000);
      first = 4;
      last = model.ingress_mark_edges.size() - 1;
      if (last - first < 16) begin
        fail($sformatf("single %s took only %0d allreduces", name, model.ingress_mark_edges.size()));
        return;
      end
      ingress_rate(first, last, rate, busy_rate, waits);
      $display("single %s: %0.2f cycles per allreduce, %0.2f without the %0d cycles in which no beat was allowed yet",
               name, rate, busy_rate, waits);
      $display("single %s: worst latency of a beat %0d cycles, %0d cycles with in_ready low", name,
               model.latency_worst, model.ingress_stall_cycles);

      // Rank-major order must wait for results by the sender's rule, so only its busy cycles are held to the limit.
      if (LANES != 8)
        $display("single %s: no limit at %0d lanes", name, LANES);
      else if (order_kind == 0)
        check(rate <= real'(ALLREDUCE_LIMIT),
              $sformatf("single %s takes %0.2f cycles per allreduce, limit %0d; it waited %0d cycles for late results",
                        name, rate, ALLREDUCE_LIMIT, waits));
      else
        check(busy_rate <= real'(ALLREDUCE_LIMIT),
              $sformatf("single %s takes %0.2f cycles per allreduce, limit %0d", name, busy_rate, ALLREDUCE_LIMIT));
    endtask

    task test_single();
      configure(GROUP_SIZE_RESET, 16'h0020);
      model.out_policy = OUT_HIGH;
      single_phase(0, "beat-major");
      single_phase(1, "rank-major");
      check_counters("single");
      check_occupancy("single");
    endtask

    // Run: latency of one 8-rank, 1-beat flow
    task latency_trial(input int flow, input int beat, input int order[$], input int early, input bit gapped,
                                 input string name);
      int gap;
      model.latency_seen = 1'b0;
      for (int i = 0; i < 8; i++) begin
        gap = 0;
        if (i == early && early != 0)
          gap = 60;
        else if (gapped && i != 0)
          gap = $urandom_range(4, 1);
        model.push_random(flow, order[i], beat, gap);
      end
      wait_quiet(400);
      check(model.latency_seen, $sformatf("latency %s: no result", name));
      $display("latency %s%s, flow %0d beat %0d: %0d cycles", name, gapped ? " gapped" : "", flow, beat, model.latency_last);
      if (LANES == 8)
        check(model.latency_last <= LATENCY_LIMIT,
              $sformatf("latency %s: %0d cycles, limit %0d", name, model.latency_last, LATENCY_LIMIT));
    endtask

    task latency_message(input int flow, input int order_kind, input string name, output int latency);
      longint first_result;
      for (int outer = 0; outer < 8; outer++)
        for (int inner = 0; inner < 8; inner++)
          if (order_kind == 0)
            model.push_random(flow, inner, outer, 0);
          else
            model.push_random(flow, outer, inner, 0);
      model.latency_worst = 0;
      model.first_result_edge = -1;
      wait_quiet(600);

      // Time the message from its last contribution to its first result, as the limit is stated
      first_result = model.first_result_edge;
      latency = int'(first_result - model.last_ingress_edge);
      $display("latency %s 8-beat message, flow %0d: %0d cycles from its last contribution to its first result",
               name, flow, latency);
      $display("latency %s 8-beat message, flow %0d: worst beat %0d cycles from its own last contribution",
               name, flow, model.latency_worst);
      if (LANES == 8)
        check(latency <= LATENCY_LIMIT,
              $sformatf("latency %s message: %0d cycles, limit %0d", name, latency, LATENCY_LIMIT));
    endtask

    // Arrival orders of the latency run, with the beats sent long before the rest
    function void listed_order(input int k, output int order[$], output int early, output string name);
      case (k)
        0: begin order = '{0, 1, 2, 3, 4, 5, 6, 7}; early = 0; name = "ranks 0..7"; end
        1: begin order = '{0, 2, 4, 6, 1, 3, 5, 7}; early = 0; name = "ranks 0 2 4 6 1 3 5 7"; end
        2: begin order = '{1, 3, 5, 7, 0, 2, 4, 6}; early = 4; name = "partners 1 3 5 7 long before"; end
        3: begin order = '{0, 1, 2, 3, 4, 5, 6, 7}; early = 7; name = "ranks 0..6 long before 7"; end
        4: begin order = '{0, 1, 2, 3, 4, 5, 7, 6}; early = 0; name = "ranks 0 1 2 3 4 5 7 6"; end
        default: begin order = '{7, 6, 5, 4, 3, 2, 1, 0}; early = 0; name = "ranks 7..0"; end
      endcase
    endfunction

    task test_latency();
      int latency;
      int order[$];
      int early;
      string name;
      int worst;
      int flows [2];
      int beats [2];
      int trial;
      flows = '{9, 6};
      beats = '{0, 5};
      configure(GROUP_SIZE_RESET, 16'h0240);
      model.out_policy = OUT_HIGH;
      worst = 0;
      trial = 0;

      // Listed orders, back to back and gapped
      for (int k = 0; k < 6; k++)
        for (int gapped = 0; gapped < 2; gapped++) begin
          listed_order(k, order, early, name);
          latency_trial(flows[trial % 2], beats[(trial / 2) % 2], order, early, gapped[0], name);
          if (model.latency_last > worst)
            worst = model.latency_last;
          trial++;
        end

      // Random orders
      for (int k = 0; k < 6; k++) begin
        order = '{0, 1, 2, 3, 4, 5, 6, 7};
        order.shuffle();
        latency_trial(flows[trial % 2], beats[(trial / 2) % 2], order, 0, k[0],
                      $sformatf("ranks %0d %0d %0d %0d %0d %0d %0d %0d", order[0], order[1], order[2], order[3],
                                order[4], order[5], order[6], order[7]));
        if (model.latency_last > worst)
          worst = model.latency_last;
        trial++;
      end

      // Whole messages in beat-major and rank-major order
      latency_message(9, 0, "beat-major", latency);
      if (latency > worst)
        worst = latency;
      latency_message(6, 1, "rank-major", latency);
      if (latency > worst)
        worst = latency;
      $display("FIGURE latency_cycles %0d", worst);
      check_counters("latency");
    endtask

    // Run: group sizes 2, 4 and 8 with long egress stalls
    task test_mixed();
      int groups [16];
      int flows[$];
      int even_flows[$];
      for (int f = 0; f < 16; f++) begin
        groups[f] = (f % 3 == 0) ? 2 : (f % 3 == 1) ? 4 : 8;
        flows.push_back(f);
        if (f % 2 == 0)
          even_flows.push_back(f);
      end
      configure(model.codes_from_groups(groups), 16'hFFFF);

      // Random rounds with long out_ready stretches
      $display("mixed: 360 random rounds over 16 flows, out_ready low for long stretches");
      model.out_policy = OUT_STRETCH;
      model.out_stretch_left = 0;
      model.out_stretch_high = 1'b1;
      model.start_random(flows, 360, 12, 8, 30, 6, 0);
      while (model.generator_busy())
        wait_cycles(100);
      drain(6000);
      check_counters("mixed, random rounds");
      check_occupancy("mixed, random rounds");

      // Load one side of the banks with out_ready low
      $display("mixed: even flows, beat 0 only, out_ready low for 400 cycles");
      model.out_policy = OUT_MANUAL;
      model.out_ready_manual = 1'b0;
      model.start_random(even_flows, 64, 8, 1, 0, 1, 0);
      wait_cycles(400);
      model.out_policy = OUT_RANDOM;
      while (model.generator_busy())
        wait_cycles(50);
      drain(4000);
      check_counters("mixed, one side");
      check_occupancy("mixed, one side");
      round_robin_phase();
    endtask

    // Every beat of 16 two-rank flows complete before the egress opens, so every node is final and issues as a
    // credit returns. Round robin then lets a flow with a result due see at most 15 results of other flows between
    // its own, and 20 at the start, while the 5 results issued during the fill leave first.
    task round_robin_phase();
      $display("mixed: 16 two-rank flows with 8 complete beats each, out_ready high one cycle in 8");
      configure(32'h0000_0000, 16'hFFFF);
      model.out_policy = OUT_MANUAL;
      model.out_ready_manual = 1'b0;
      for (int b = 0; b < 8; b++)
        for (int f = 0; f < 16; f++) begin
          model.push_random(f, 0, b, 0);
          model.push_random(f, 1, b, 0);
        end
      while (model.ingress_queue.size() != 0)
        @(vif.cycle_mark);
      wait_cycles(40);

      // Open the egress one cycle in 8 and count the results between a flow's own
      for (int f = 0; f < 16; f++)
        model.results_since[f] = 0;
      model.fairness_worst = 0;
      model.fairness_limit = EGRESS_CREDITS + 15;
      model.out_pace_period = 8;
      model.out_pace_count = 0;
      model.out_policy = OUT_PACED;
      wait_quiet(4000);
      model.fairness_limit = 0;
      $display("mixed: a flow with a result due saw at most %0d results of other flows before its next one, limit %0d",
               model.fairness_worst, EGRESS_CREDITS + 15);
      check_counters("mixed, round robin");
      check_occupancy("mixed, round robin");
    endtask

    // Run: dropped beats
    task test_errors();
      int groups [16];
      int flows[$];
      longint duplicates_before;
      for (int f = 0; f < 16; f++)
        groups[f] = (f % 3 == 0) ? 2 : (f % 3 == 1) ? 4 : 8;
      for (int f = 0; f < 8; f++)
        flows.push_back(f);
      configure(model.codes_from_groups(groups), 16'h00FF);

      // Random traffic with dropped beats mixed in
      $display("errors: 200 random rounds on flows 0..7 with 15%% bad beats");
      model.out_policy = OUT_RANDOM;
      model.start_random(flows, 200, 8, 8, 10, 3, 15);
      while (model.generator_busy())
        wait_cycles(100);
      drain(4000);
      check_counters("errors, random");

      // Back-to-back duplicates under bank contention
      $display("errors: back-to-back duplicates while flows 2 and 4 share banks");
      duplicates_before = model.count_duplicate;
      for (int r = 0; r < 8; r++) begin
        model.push_random(2, r, 0, 0);
        model.push_random(4, r, 0, 0);
        model.push_random(4, r, 0, 0);
      end
      for (int r = 0; r < 8; r++) begin
        model.push_random(2, r, 2, 0);
        model.push_random(2, r, 2, 0);
        model.push_random(4, r, 2, 0);
      end
      wait_quiet(1000);
      check(model.count_duplicate - duplicates_before == 12, "errors: the back-to-back duplicates were not all dropped");

      // Early next-round beats while the result is still due
      $display("errors: next-round beats before the result has left");
      model.out_policy = OUT_MANUAL;
      model.out_ready_manual = 1'b0;
      for (int r = 0; r < 8; r++)
        model.push_random(5, r, 3, 0);
      for (int r = 0; r < 8; r++)
        model.push_random(7, r, 1, 0);
      for (int r = 0; r < 8; r++) begin
        model.push_random(5, r, 3, 0);
        model.push_random(7, r, 1, 0);
      end
      wait_cycles(120);
      model.out_policy = OUT_HIGH;
      wait_quiet(1000);

      // Disabled flow with a rank outside its group
      model.push_random(12, 7, 0, 0);
      model.push_random(9, 3, 4, 0);
      model.push_random(0, 2, 0, 0);
      model.push_random(1, 6, 5, 0);
      wait_quiet(200);
      check_counters("errors, directed");
      check_occupancy("errors, directed");
      check(model.count_disabled > 0 && model.count_rank > 0 && model.count_duplicate > 0, "errors: a drop cause was never exercised");

      // Repeats while a result waits at egress
      clear_counters();
      test_dupwindow();
    endtask

    // Run: registers and the AHB-Lite slave
    task ahb_raw_cycle(input logic select, input logic [1:0] transfer, input logic write,
                                 input logic [7:0] address, input logic [31:0] data);
      @(posedge vif.hclk);
      #0.5;
      vif.hsel = select;
      vif.htrans = transfer;
      vif.hwrite = write;
      vif.haddr = address;
      vif.hsize = 3'b010;
      @(posedge vif.hclk);
      #0.5;
      ahb_idle();
      vif.hwdata = data;
      repeat (12) @(posedge vif.hclk);
    endtask

    task counter_rule_trial(input bit write, input int offset, output logic [31:0] value, output bit error);
      access_t accesses[$];
      accesses.push_back('{write: write, address: REG_DROP_DISABLED, wdata: 32'h0, size: 3'b010, rdata: '0, error: 1'b0});
      align_hclk();
      fork
        ahb_run(accesses);
        begin
          repeat (offset) @(vif.cycle_mark);
          model.push_random(15, 0, 0, 0);
        end
      join
      wait_quiet(100);
      error = accesses[0].error;
      value = accesses[0].rdata;
      if (write)
        reg_read(REG_DROP_DISABLED, value);
    endtask

    task test_counter_rule();
      logic [31:0] value;
      bit error;
      int read_switch;
      int write_switch;
      longint baseline;
      read_switch = -1;
      write_switch = -1;

      // Sweep a dropped beat across a read of DROP_DISABLED
      for (int offset = 0; offset < 64 && read_switch < 0; offset++) begin
        baseline = model.count_disabled;
        counter_rule_trial(1'b0, offset, value, error);
        check(!error, "counter read: ERROR response");
        check(value == baseline || value == baseline + 1,
              $sformatf("counter read at offset %0d: %0d, expected %0d or %0d", offset, value, baseline, baseline + 1));
        if (value == baseline && read_switch < 0)
          read_switch = offset;
      end

      // Sweep it across a write that clears the counter
      for (int offset = 0; offset < 64 && write_switch < 0; offset++) begin
        counter_rule_trial(1'b1, offset, value, error);
        check(!error, "counter write: ERROR response");
        check(value <= 1, $sformatf("counter write at offset %0d leaves %0d, expected 0 or 1", offset, value));
        if (value == 1 && write_switch < 0)
          write_switch = offset;
        model.count_disabled = value;
      end
      $display("ahb: a dropped beat misses the read from offset %0d and survives the clearing write from offset %0d",
               read_switch, write_switch);
      check(read_switch > 0 && write_switch > 0, "counter sweep found no switch point");
      check(write_switch == read_switch,
            "a count event in the cycle of a counter write was lost (write and read switch at different offsets)");
    endtask

    task test_ahb();
      logic [31:0] value;
      logic [31:0] rdata;
      bit error;
      access_t accesses[$];
      logic [7:0] unmapped [6];
      unmapped = '{8'h24, 8'h28, 8'h3C, 8'h40, 8'h80, 8'hFC};

      // Reset values
      $display("ahb: reset values");
      expect_read(REG_FLOW_ENABLE, 32'h0, "reset value");
      expect_read(REG_GROUP_SIZE, GROUP_SIZE_RESET, "reset value");
      expect_read(REG_FLOW_CLEARING, 32'h0, "reset value");
      expect_read(REG_FLOW_BUSY, 32'h0, "reset value");
      expect_read(REG_DROP_DISABLED, 32'h0, "reset value");
      expect_read(REG_DROP_RANK, 32'h0, "reset value");
      expect_read(REG_DROP_DUPLICATE, 32'h0, "reset value");
      expect_read(REG_OCCUPANCY, 32'h0, "reset value");
      expect_read(REG_RESULTS, 32'h0, "reset value");
      foreach (unmapped[k])
        expect_read(unmapped[k], 32'h0, "unmapped address");
      check(ahb_wait_states > 0, "no AHB access had a wait state");

      // Read and write
      $display("ahb: read and write");
      set_codes(32'h1B1B_E4E4);
      expect_read(REG_GROUP_SIZE, 32'h1B1B_E4E4, "GROUP_SIZE read back");
      set_codes(32'hE4E4_1B1B);
      expect_read(REG_GROUP_SIZE, 32'hE4E4_1B1B, "GROUP_SIZE read back");
      set_enables(16'h5A5A);
      reg_write(REG_FLOW_ENABLE, 32'hFFFF_5A5A);
      expect_read(REG_FLOW_ENABLE, 32'h0000_5A5A, "FLOW_ENABLE read back");
      set_enables(16'h0000);
      expect_read(REG_FLOW_ENABLE, 32'h0, "FLOW_ENABLE read back");
      set_codes(GROUP_SIZE_RESET);

      // Read-only registers and unmapped addresses
      $display("ahb: read-only registers and unmapped addresses");
      reg_write(REG_FLOW_CLEARING, 32'hFFFF_FFFF);
      reg_write(REG_FLOW_BUSY, 32'hFFFF_FFFF);
      reg_write(REG_OCCUPANCY, 32'hFFFF_FFFF);
      expect_read(REG_FLOW_CLEARING, 32'h0, "read-only FLOW_CLEARING");
      expect_read(REG_FLOW_BUSY, 32'h0, "read-only FLOW_BUSY");
      expect_read(REG_OCCUPANCY, 32'h0, "read-only OCCUPANCY");
      foreach (unmapped[k]) begin
        reg_write(unmapped[k], 32'hFFFF_FFFF);
        expect_read(unmapped[k], 32'h0, "unmapped address after a write");
      end
      expect_read(REG_FLOW_ENABLE, 32'h0, "FLOW_ENABLE after unmapped writes");
      expect_read(REG_GROUP_SIZE, GROUP_SIZE_RESET, "GROUP_SIZE after unmapped writes");

      // Write-clear counters
      $display("ahb: counters and their clearing writes");
      configure(32'hAAAA_AAA4, 16'h0003);
      for (int k = 0; k < 5; k++)
        model.push_random(9, k, 0, 0);
      for (int k = 0; k < 3; k++)
        model.push_random(0, 5 + k, 1, 0);
      model.push_random(0, 0, 2, 0);
      model.push_random(0, 1, 2, 0);
      model.push_random(0, 1, 2, 0);
      model.push_random(0, 0, 2, 0);
      wait_quiet(300);
      check_counters("ahb, before clearing");
      clear_counters();
      check_counters("ahb, after clearing");

      // Pipelined accesses with wait states
      $display("ahb: back-to-back accesses");
      accesses.push_back('{write: 1'b1, address: REG_DROP_RANK, wdata: 32'h0, size: 3'b010, rdata: '0, error: 1'b0});
      accesses.push_back('{write: 1'b0, address: REG_FLOW_ENABLE, wdata: 32'h0, size: 3'b010, rdata: '0, error: 1'b0});
      accesses.push_back('{write: 1'b1, address: REG_FLOW_ENABLE, wdata: 32'h7, size: 3'b010, rdata: '0, error: 1'b0});
      accesses.push_back('{write: 1'b0, address: REG_FLOW_ENABLE, wdata: 32'h0, size: 3'b010, rdata: '0, error: 1'b0});
      accesses.push_back('{write: 1'b0, address: REG_GROUP_SIZE, wdata: 32'h0, size: 3'b000, rdata: '0, error: 1'b0});
      accesses.push_back('{write: 1'b0, address: 8'h07, wdata: 32'h0, size: 3'b001, rdata: '0, error: 1'b0});
      ahb_run(accesses);
      foreach (accesses[k])
        check(!accesses[k].error, $sformatf("back-to-back access %0d: ERROR response", k));
      check(accesses[1].rdata === 32'h3, $sformatf("back-to-back read of FLOW_ENABLE gave %h, expected 3", accesses[1].rdata));
      check(accesses[3].rdata === 32'h7, $sformatf("read after write of FLOW_ENABLE gave %h, expected 7", accesses[3].rdata));
      check(accesses[4].rdata === 32'hAAAA_AAA4, $sformatf("byte-size read of GROUP_SIZE gave %h", accesses[4].rdata));
      check(accesses[5].rdata === 32'hAAAA_AAA4, $sformatf("read of GROUP_SIZE at 0x07 gave %h", accesses[5].rdata));
      model.model_enables = 16'h0007;
      model.model_enable[2] = 1'b1;

      // Transfers that must not act
      $display("ahb: idle transfers and unselected writes");
      ahb_raw_cycle(1'b1, 2'b00, 1'b1, REG_FLOW_ENABLE, 32'h0000_FFFF);
      ahb_raw_cycle(1'b0, 2'b10, 1'b1, REG_FLOW_ENABLE, 32'h0000_FFFF);
      ahb_raw_cycle(1'b1, 2'b01, 1'b1, REG_FLOW_ENABLE, 32'h0000_FFFF);
      expect_read(REG_FLOW_ENABLE, 32'h7, "FLOW_ENABLE after IDLE, BUSY and unselected transfers");

      // Sizes other than word act as word accesses
      accesses.delete();
      accesses.push_back('{write: 1'b1, address: REG_DROP_DUPLICATE, wdata: 32'h0, size: 3'b000, rdata: '0, error: 1'b0});
      ahb_run(accesses);
      check(!accesses[0].error, "byte write: ERROR response");

      // Group size of an enabled flow stays
      $display("ahb: group size writes to enabled flows");
      set_enables(16'h000F);
      reg_write(REG_GROUP_SIZE, 32'hAAAA_AA00 | 32'h0000_0055);
      expect_read(REG_GROUP_SIZE, 32'hAAAA_AAA4, "GROUP_SIZE write to enabled flows");
      for (int r = 0; r < 8; r++)
        model.push_random(3, r, 6, 0);
      for (int r = 0; r < 2; r++)
        model.push_random(0, r, 6, 0);
      wait_quiet(300);
      set_enables(16'h0000);
      set_codes(32'hAAAA_AA55);
      expect_read(REG_GROUP_SIZE, 32'hAAAA_AA55, "GROUP_SIZE write to disabled flows");
      set_enables(16'h000F);
      for (int r = 0; r < 4; r++)
        model.push_random(3, r, 6, 0);
      wait_quiet(300);
      check_counters("ahb, group sizes");

      // Count event in the cycle of a counter write
      $display("ahb: counter write against a count event");
      set_enables(16'h000F);
      test_counter_rule();

      // ERROR while the core is in reset
      $display("ahb: accesses while the core is in reset");
      model.stop_generator();
      vif.rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES) @(posedge vif.clk);
      repeat (4) @(negedge vif.hclk);
      ahb_access(1'b0, REG_GROUP_SIZE, 32'h0, rdata, error);
      check(error, "read while the core is in reset did not get ERROR");
      ahb_access(1'b1, REG_GROUP_SIZE, 32'h5555_5555, rdata, error);
      check(error, "write while the core is in reset did not get ERROR");
      @(vif.cycle_mark);
      vif.rst_n = 1'b1;
      model.model_reset();
      wait_core_ready();
      expect_read(REG_GROUP_SIZE, GROUP_SIZE_RESET, "GROUP_SIZE after a write during the core reset");

      // Access in the first cycle after hresetn rises
      $display("ahb: access in the first cycle after hresetn rises");
      fabric_reset_pulse();
      accesses.delete();
      accesses.push_back('{write: 1'b1, address: REG_GROUP_SIZE, wdata: 32'h5555_5555, size: 3'b010, rdata: '0, error: 1'b0});
      ahb_run(accesses);
      check(!accesses[0].error, "write in the first cycle after hresetn: ERROR response");
      model.apply_codes(32'h5555_5555);
      fabric_reset_pulse();
      accesses.delete();
      accesses.push_back('{write: 1'b0, address: REG_GROUP_SIZE, wdata: 32'h0, size: 3'b010, rdata: '0, error: 1'b0});
      ahb_run(accesses);
      check(!accesses[0].error && accesses[0].rdata === 32'h5555_5555,
            $sformatf("read in the first cycle after hresetn gave %h, error %0d", accesses[0].rdata, accesses[0].error));
      check_counters("ahb, end");
    endtask

    // Run: resets
    task traffic_check(input string where, input int rounds);
      int groups [16];
      int flows[$];
      for (int f = 0; f < 16; f++) begin
        groups[f] = (f % 3 == 0) ? 8 : (f % 3 == 1) ? 2 : 4;
        flows.push_back(f);
      end
      configure(model.codes_from_groups(groups), 16'hFFFF);
      model.out_policy = OUT_RANDOM;
      model.start_random(flows, rounds, 10, 8, 20, 3, 5);
      while (model.generator_busy())
        wait_cycles(50);
      drain(3000);
      check_counters(where);
      check_occupancy(where);
    endtask

    task start_background(input int error_percent);
      int groups [16];
      int flows[$];
      for (int f = 0; f < 16; f++) begin
        groups[f] = (f % 3 == 0) ? 8 : (f % 3 == 1) ? 2 : 4;
        flows.push_back(f);
      end
      configure(model.codes_from_groups(groups), 16'hFFFF);
      model.out_policy = OUT_RANDOM;
      model.start_random(flows, 100000, 12, 8, 5, 2, error_percent);
    endtask

    task reset_trial(input bit write, input bit fabric, input int offset);
      access_t accesses[$];
      logic [31:0] baseline;
      logic [31:0] after;
      logic [31:0] written;
      string where;
      written = 32'h1B1B_1B1B;
      where = $sformatf("%s reset at %0d %s into a %s", fabric ? "fabric" : "core", offset, fabric ? "hclk" : "clk",
                        write ? "write" : "read");

      // Give GROUP_SIZE a value that the reset does not give
      if (!write)
        set_codes(32'h5A5A_5A5A);
      baseline = model.model_codes;
      accesses.push_back('{write: write, address: REG_GROUP_SIZE, wdata: written, size: 3'b010, rdata: '0, error: 1'b0});
      align_hclk();
      fork
        ahb_run(accesses);
        begin
          if (fabric) begin
            repeat (offset) @(posedge vif.hclk);
            fabric_reset_pulse();
          end else begin
            repeat (offset) @(vif.cycle_mark);
            core_reset_pulse(CORE_RESET_CYCLES);
          end
        end
      join

      // Judge the interrupted access
      if (fabric) begin
        accesses.delete();
        accesses.push_back('{write: 1'b0, address: REG_GROUP_SIZE, wdata: 32'h0, size: 3'b010, rdata: '0, error: 1'b0});
        ahb_run(accesses);
        after = accesses[0].rdata;
        check(!accesses[0].error, {where, ": the read in the first cycle after hresetn got ERROR"});
        check(after === baseline || (write && after === written),
              $sformatf("%s: GROUP_SIZE reads %h after the reset, expected %h%s", where, after, baseline,
                        write ? " or the written value" : ""));
      end else begin
        if (!write && !accesses[0].error)
          check(accesses[0].rdata === baseline || accesses[0].rdata === GROUP_SIZE_RESET,
                $sformatf("%s: read returned %h with OKAY, expected %h or the reset value", where, accesses[0].rdata, baseline));
        wait_core_ready();
        reg_read(REG_GROUP_SIZE, after);
        check(after === GROUP_SIZE_RESET || (write && !accesses[0].error && after === written),
              $sformatf("%s: GROUP_SIZE reads %h after the reset, the access ended with %s", where, after,
                        accesses[0].error ? "ERROR" : "OKAY"));
      end
      model.model_codes = after;
      for (int f = 0; f < 16; f++)
        model.model_group[f] = fp32_reference::group_of_code(after[2*f +: 2]);
      set_codes(GROUP_SIZE_RESET);
    endtask

    // Core reset in mid-traffic with in_valid high in every cycle, also through the reset, and results waiting at
    // egress. From edge 3 after rst_n falls no beat may be taken and no result may leave. The beats still queued are
    // offered from the first cycle after rst_n rises and the first is taken at edge 4, to be dropped because the
    // reset disabled every flow. Trial 0 holds out_ready high across the reset, trial 1 random and trial 2 low up to
    // edge 2 and high from then on.
    task reset_with_beats_offered(input int trial);
      int flows[$];
      int waited;
      int queued;
      longint fall_edge;
      longint rise_edge;
      longint beats_before;
      for (int f = 0; f < 16; f++)
        flows.push_back(f);
      $display("resets: core reset with a beat offered in every cycle and results waiting, trial %0d", trial);

      // Traffic without gaps, then results held at egress
      start_background(0);
      model.start_random(flows, 100000, 12, 8, 0, 1, 0);
      wait_cycles(200 + 23 * trial);
      model.out_policy = OUT_MANUAL;
      model.out_ready_manual = 1'b0;
      waited = 0;
      while (model.pending_count() < EGRESS_CREDITS + 2 && waited < 400) begin
        @(vif.cycle_mark);
        waited++;
      end
      wait_cycles(20);
      check(vif.out_valid === 1'b1, "resets: no result waits at egress before the core reset");

      // Queue whole rounds of free beats to keep in_valid high through the reset
      model.stop_generator();
      queued = 0;
      for (int f = 0; f < 16 && queued < 24; f++)
        for (int b = 0; b < 8 && queued < 24; b++)
          if (model.model_enable[f] && model.sb_accepted[f][b] == 0 && !model.sb_pending[f][b] &&
              model.eligible(f, 0, b))
            for (int r = 0; r < model.model_group[f]; r++) begin
              model.push_random(f, r, b, 0);
              queued++;
            end
      model.offer_in_reset = 1'b1;
      case (trial)
        0: model.out_policy = OUT_HIGH;
        1: model.out_policy = OUT_RANDOM;
        default: model.out_ready_manual = 1'b0;
      endcase
      wait_cycles(1);

      // Drop rst_n half a cycle from the edges
      fall_edge = edge_count;
      vif.rst_n = 1'b0;
      if (trial == 2) begin
        wait_cycles(1);
        model.out_ready_manual = 1'b1;
      end
      repeat (CORE_RESET_CYCLES) @(posedge vif.clk);
      @(vif.cycle_mark);
      check(model.last_ingress_edge <= fall_edge + 2,
            $sformatf("resets: a beat was taken at edge %0d after rst_n fell", model.last_ingress_edge - fall_edge));
      check(model.last_result_edge <= fall_edge + 2,
            $sformatf("resets: a result left at edge %0d after rst_n fell", model.last_result_edge - fall_edge));
      check(model.ingress_queue.size() != 0, "resets: no beat was left to offer after the core reset");

      // Release the reset, and expect the queued beats from edge 4
      rise_edge = edge_count;
      beats_before = model.ingress_transfers;
      vif.rst_n = 1'b1;
      model.model_reset();
      model.out_policy = OUT_HIGH;
      waited = 0;
      while (model.ingress_transfers == beats_before && waited < 20) begin
        @(vif.cycle_mark);
        waited++;
      end
      check(model.ingress_transfers == beats_before + 1 && model.last_ingress_edge - rise_edge == 4,
            $sformatf("resets: the first beat after rst_n rose was taken at edge %0d, expected 4",
                      model.last_ingress_edge - rise_edge));
      wait_quiet(400);
      model.offer_in_reset = 1'b0;
      wait_core_ready();
      check(model.count_disabled == model.ingress_transfers - beats_before,
            "resets: a beat offered after the core reset was not dropped as disabled");
      check_counters("resets, after a reset with beats offered");
      check_occupancy("resets, after a reset with beats offered");
    endtask

    task reset_sweeps();
      access_t accesses[$];
      int length;
      int hclk_length;

      // Measure one aligned access in clk cycles
      configure(GROUP_SIZE_RESET, 16'h0000);
      accesses.push_back('{write: 1'b0, address: REG_GROUP_SIZE, wdata: 32'h0, size: 3'b010, rdata: '0, error: 1'b0});
      align_hclk();
      length = 0;
      fork
        ahb_run(accesses);
        while (vif.hclk_align == 1'b0 && length < 1000) begin
          @(vif.cycle_mark);
          length++;
        end
      join_any
      hclk_length = (length * 941) / 4000 + 2;
      wait_cycles(20);
      $display("resets: an aligned read takes %0d clk cycles; sweeping resets over %0d clk and %0d hclk cycles",
               length, length + 3, hclk_length + 1);

      // Sweep each reset over a read and a write
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset <= length + 3; offset++)
          reset_trial(write[0], 1'b0, offset);
        for (int offset = 0; offset <= hclk_length; offset++)
          reset_trial(write[0], 1'b1, offset);
      end
    endtask

    task test_resets();
      logic [31:0] value;
      bit error;
      int queued;

      // Core reset alone in mid-traffic, then a beat in the first cycle after it
      $display("resets: core reset alone in mid-traffic");
      start_background(5);
      wait_cycles(400);
      core_reset_pulse(CORE_RESET_CYCLES);
      model.push_random(0, 0, 0, 0);
      wait_core_ready();
      wait_cycles(20);
      check(model.count_disabled == 1, "the beat offered in the first cycle after rst_n rose was not taken");
      check_counters("resets, beat after the core reset");
      traffic_check("resets, after the core reset", 120);

      // Fabric reset alone during traffic and a read
      $display("resets: fabric reset alone during traffic and a read");
      start_background(5);
      wait_cycles(200);
      fork
        ahb_access(1'b0, REG_FLOW_ENABLE, 32'h0, value, error);
        begin
          repeat (2) @(posedge vif.hclk);
          fabric_reset_pulse();
        end
      join
      check(ahb_aborted, "the read did not meet the fabric reset");
      wait_cycles(200);
      expect_read(REG_FLOW_ENABLE, 32'h0000_FFFF, "FLOW_ENABLE after the fabric reset");
      model.stop_generator();
      drain(4000);
      check_counters("resets, after the fabric reset");
      check_occupancy("resets, after the fabric reset");

      // Both resets together at their minimum lengths
      $display("resets: both resets together");
      start_background(5);
      wait_cycles(300);
      fork
        core_reset_pulse(CORE_RESET_CYCLES);
        begin
          fabric_reset_pulse();
        end
      join
      wait_core_ready();
      check_counters("resets, after both resets");
      traffic_check("resets, after both resets", 120);

      // Core reset with the egress full and writes queued
      for (int k = 0; k < 3; k++) begin
        $display("resets: core reset with out_ready low, attempt %0d", k);
        start_background(0);
        model.out_policy = OUT_MANUAL;
        model.out_ready_manual = 1'b0;
        wait_cycles(150 + 37 * k);
        queued = 0;
        while (model.pending_count() < 5 && queued < 2000) begin
          @(vif.cycle_mark);
          queued++;
        end
        core_reset_pulse(CORE_RESET_CYCLES);
        model.out_policy = OUT_HIGH;
        wait_core_ready();
        wait_cycles(100);
        check_occupancy("resets, after a reset with the egress full");
        check_counters("resets, after a reset with the egress full");
      end

      // Core reset with a beat offered in every cycle
      for (int k = 0; k < 3; k++)
        reset_with_beats_offered(k);

      // Resets in each cycle of a register access
      reset_sweeps();

      // Normal operation after all of them
      traffic_check("resets, at the end", 150);
    endtask

    // Two operands of opposite sign whose sum has its leading one at bit 26 - shift of the 28-bit magnitude sum,
    // from kind 0 (shift 24) to kind 22 (shift 2) with equal exponents, and kinds 23 to 25 (shifts 25 to 23) with
    // exponents one apart
    function void cancelling_pair(input int kind, output logic [31:0] first, output logic [31:0] second);
      logic sign;
      int exponent;
      int larger;
      int smaller;
      int difference;
      int offset;
      sign = 1'($urandom);
      exponent = $urandom_range(200, 60);
      if (kind < 23) begin
        difference = (1 << kind) | ($urandom & ((1 << kind) - 1));
        larger = $urandom_range((1 << 24) - 1, (1 << 23) + difference);
        smaller = larger - difference;
        first = {sign, 8'(exponent), 23'(larger)};
        second = {~sign, 8'(exponent), 23'(smaller)};
      end else begin
        difference = (1 << (kind - 23)) | ($urandom & ((1 << (kind - 23)) - 1));
        offset = $urandom_range((difference - 1) >> 1, 0);
        larger = (1 << 23) + offset;
        smaller = (1 << 24) + 2 * offset - difference;
        first = {sign, 8'(exponent), 23'(larger)};
        second = {~sign, 8'(exponent - 1), 23'(smaller)};
      end
      if ($urandom_range(1, 0) == 1) begin
        larger = int'(first);
        first = second;
        second = 32'(larger);
      end
    endfunction

    // Run: special FP32 values through the engine
    task test_fpspecial();
      logic [255:0] first;
      logic [255:0] second;
      logic [31:0] table_values [8][8];
      logic [31:0] pair_first;
      logic [31:0] pair_second;
      logic [255:0] data;
      int flow;
      int beat;
      int flows[$];
      configure(32'hAAAA_5500, 16'h0FFF);
      model.out_policy = OUT_HIGH;

      // Pairs from the vector file through 2-rank flows
      $display("fpspecial: 512 beats of vector pairs through 2-rank flows");
      for (int i = 0; i < 512; i++) begin
        flow = (i % 32) / 8;
        beat = i % 8;
        while (!model.eligible(flow, 0, beat) || !model.eligible(flow, 1, beat) || model.sb_pending[flow][beat])
          @(vif.cycle_mark);
        for (int e = 0; e < 8; e++) begin
          first[32*e +: 32] = fadd_vectors[8*i + e][95:64];
          second[32*e +: 32] = fadd_vectors[8*i + e][63:32];
        end
        model.push_beat(flow, 0, beat, first, 0);
        model.push_beat(flow, 1, beat, second, 0);
      end
      wait_quiet(3000);

      // Special values through 4- and 8-rank flows
      $display("fpspecial: 240 rounds of special values through 4- and 8-rank flows");
      for (int f = 4; f < 12; f++)
        flows.push_back(f);
      model.data_kind = DATA_SPECIAL;
      model.start_random(flows, 240, 8, 8, 10, 2, 0);
      while (model.generator_busy())
        wait_cycles(50);
      drain(3000);
      model.data_kind = DATA_NORMAL;

      // Directed cases, one an element
      $display("fpspecial: cancellation, signed zeros, overflow, opposite infinities, ties, tiny values, NaN");
      for (int r = 0; r < 8; r++) begin
        table_values[r][0] = (r % 2 == 0) ? model.random_normal() : {~table_values[r - 1][0][31], table_values[r - 1][0][30:0]};
        table_values[r][1] = 32'h8000_0000;
        table_values[r][2] = 32'h7F7F_FFFF;
        table_values[r][3] = (r == 0) ? 32'h7F80_0000 : (r == 4) ? 32'hFF80_0000 : 32'h3F80_0000;
        table_values[r][4] = (r == 0) ? 32'h3F80_0000 : (r == 1) ? 32'h3380_0000 : (r == 2) ? 32'h4000_0000 :
                             (r == 3) ? 32'h3480_0000 : 32'h0000_0000;
        table_values[r][5] = (r % 2 == 0) ? 32'h0040_0001 : 32'h8000_0003;
        table_values[r][6] = (r == 0) ? 32'h0080_0000 : (r == 1) ? 32'h8080_0001 : (r % 2 == 0) ? 32'h8000_0000 : 32'h0000_0000;
        table_values[r][7] = (r == 7) ? 32'h7FA0_0000 : 32'hC2C8_0000;
      end
      for (int r = 0; r < 8; r++) begin
        for (int e = 0; e < 8; e++)
          data[32*e +: 32] = table_values[r][e];
        model.push_beat(8, r, 0, data, 0);
        if (r < 4)
          model.push_beat(4, r, 1, data, 0);
        if (r < 2)
          model.push_beat(0, r, 2, data, 0);
      end
      wait_quiet(500);

      // Cancellation sweep over every element
      $display("fpspecial: cancellation leaving every normalizing shift from 2 to 25 in every element");
      for (int i = 0; i < 52; i++) begin
        flow = i % 4;
        beat = (i / 4) % 8;
        while (!model.eligible(flow, 0, beat) || !model.eligible(flow, 1, beat) || model.sb_pending[flow][beat])
          @(vif.cycle_mark);
        for (int e = 0; e < 8; e++) begin
          cancelling_pair((i + e) % 26, pair_first, pair_second);
          first[32*e +: 32] = pair_first;
          second[32*e +: 32] = pair_second;
        end
        model.push_beat(flow, 0, beat, first, 0);
        model.push_beat(flow, 1, beat, second, 0);
      end
      wait_quiet(1000);

      // Largest values in every rank overflow to infinity
      for (int r = 0; r < 8; r++)
        model.push_beat(9, r, 3, {8{(r < 4) ? 32'h7F7F_FFFF : 32'h7F00_0000}}, 0);
      for (int r = 0; r < 8; r++)
        model.push_beat(10, r, 4, {8{(r % 2 == 0) ? 32'hFF7F_FFFF : 32'h0000_0001}}, 0);
      wait_quiet(500);
      check_counters("fpspecial");
    endtask

    // Run: disabling a flow in mid-round
    task disable_flow_three();
      set_enables(model.model_enables & ~16'h0008);
    endtask

    task test_disable();
      int background[$];
      logic [31:0] value;
      int groups [16];
      for (int f = 0; f < 16; f++)
        groups[f] = (f % 3 == 0) ? 8 : (f % 3 == 1) ? 2 : 4;
      groups[3] = 8;
      background = '{0, 1, 2, 8, 9, 10};
      configure(model.codes_from_groups(groups), 16'h070F);
      model.out_policy = OUT_HIGH;
      model.start_random(background, 100000, 6, 8, 30, 3, 0);

      // Partial round, then disable and change G from 8 to 4
      $display("disable: flow 3 with G=8, ranks 0..3 of beat 0, then disabled and set to G=4");
      for (int r = 0; r < 4; r++)
        model.push_random(3, r, 0, 0);
      wait_cycles(60);
      disable_flow_three();
      expect_read(REG_FLOW_ENABLE, 32'h0000_0707, "FLOW_ENABLE after disabling flow 3");
      reg_read(REG_FLOW_BUSY, value);
      check(value[3] == 1'b0, "flow 3 is still busy after clearing");
      groups[3] = 4;
      set_codes(model.codes_from_groups(groups));
      set_enables(16'h070F);
      for (int r = 0; r < 4; r++)
        model.push_random(3, r, 0, 0);
      wait_cycles(100);
      check(!model.sb_pending[3][0] && model.sb_accepted[3][0] == 0, "flow 3 beat 0 did not complete with G=4");

      // Partial rounds with G unchanged
      $display("disable: flow 3 with G=4, partial beats 2 and 5, disabled and enabled again");
      model.push_random(3, 0, 2, 0);
      model.push_random(3, 1, 2, 0);
      model.push_random(3, 0, 5, 0);
      model.push_random(3, 2, 5, 0);
      model.push_random(3, 1, 5, 0);
      wait_cycles(40);
      disable_flow_three();
      set_enables(16'h070F);
      for (int r = 0; r < 4; r++) begin
        model.push_random(3, r, 2, 0);
        model.push_random(3, r, 5, 0);
      end
      wait_cycles(120);
      check(!model.sb_pending[3][2] && !model.sb_pending[3][5], "flow 3 beats 2 and 5 did not complete after enabling again");

      // Disable right behind a burst of contributions
      $display("disable: flow 3 disabled right behind a burst of its beats");
      for (int r = 0; r < 3; r++)
        for (int b = 0; b < 8; b++)
          if (b != 0)
            model.push_random(3, r, b, 0);
      while (model.ingress_queue.size() != 0)
        @(vif.cycle_mark);
      model.stop_generator();
      disable_flow_three();
      set_enables(16'h070F);
      for (int b = 0; b < 8; b++)
        for (int r = 0; r < 4; r++)
          model.push_random(3, r, b, 0);
      wait_quiet(1000);
      drain(3000);
      check_counters("disable");
      check_occupancy("disable");
      disable_beside_traffic();
      disable_during_repeats();
      held_result_clearings();
      clearing_edge_sweeps();
    endtask

    // Disable each flow with a partial round while the flow beside it runs at full rate
    task disable_beside_traffic();
      int neighbour[$];
      $display("disable: each flow disabled with a partial round while the flow beside it runs at full rate");
      configure(32'hAAAA_AAAA, 16'hFFFF);
      model.out_policy = OUT_HIGH;
      for (int flow = 0; flow < 16; flow++) begin
        neighbour = '{flow ^ 1};
        for (int r = 0; r < 4; r++)
          model.push_random(flow, 2 * r + flow % 2, flow % 8, 0);
        model.start_jobs(neighbour, 3, 1, flow % 3);
        wait_cycles(30);
        set_enables(16'hFFFF & ~(16'd1 << flow));
        set_enables(16'hFFFF);
        while (model.generator_busy())
          wait_cycles(20);
        wait_quiet(2000);
      end

      // Each flow disabled as the flow beside it starts a burst of back-to-back nodes
      $display("disable: each flow disabled as the flow beside it issues nodes back to back");
      for (int side = 0; side < 2; side++)
        for (int flow = 0; flow < 16; flow++)
          disable_at_burst(flow, side);
      check_counters("disable, beside traffic");
      check_occupancy("disable, beside traffic");
    endtask

    // The ranks of one side (p = r[2] ^ r[1] ^ r[0]) of every beat of the neighbour are stored first. The other
    // side's ranks then complete a step-0 pair with every beat, and beats of alternate h leave a bank free, so the
    // neighbour's nodes issue back to back while the flow clears.
    task disable_at_burst(input int flow, input int side);
      int neighbour;
      neighbour = flow ^ 1;
      for (int r = 0; r < 8; r++)
        if (^r[2:0] == side[0])
          for (int b = 0; b < 8; b++)
            model.push_random(neighbour, r, b, 0);
      while (model.ingress_queue.size() != 0)
        @(vif.cycle_mark);
      wait_cycles(20);
      for (int r = 0; r < 8; r++)
        if (^r[2:0] != side[0])
          for (int b = 0; b < 8; b++)
            model.push_random(neighbour, r, b, 0);
      // Write the disable 2 to 9 cycles into the burst, so that it meets the neighbour's nodes at different ages
      wait_cycles(2 + flow % 8);
      set_enables(16'hFFFF & ~(16'd1 << flow));
      set_enables(16'hFFFF);
      wait_quiet(1000);
    endtask

    // A beat of a disabled or clearing flow counts in DROP_DISABLED alone, even while its accepted bit is still set.
    // Repeats of accepted beats stream across the disabling write, so each must count exactly once, as a duplicate
    // before the write and as disabled after it.
    task disable_during_repeats();
      logic [31:0] disabled;
      logic [31:0] duplicate;
      longint repeats;
      $display("disable: repeats of flow 3's accepted beats stream in while it is disabled");
      for (int r = 0; r < 4; r++)
        model.push_random(3, r, 6, 0);
      wait_quiet(200);
      model.either_flow = 3;
      model.count_either = 0;
      for (int k = 0; k < 160; k++)
        model.push_random(3, k % 4, 6, 0);
      wait_cycles(20);
      disable_flow_three();
      wait_quiet(400);
      model.either_flow = -1;
      repeats = model.count_either;

      // Split the repeats between the two counters
      reg_read(REG_DROP_DISABLED, disabled);
      reg_read(REG_DROP_DUPLICATE, duplicate);
      check(longint'(disabled) - model.count_disabled + longint'(duplicate) - model.count_duplicate == repeats,
            $sformatf("%0d repeats across the disable counted %0d as disabled and %0d as duplicates", repeats,
                      longint'(disabled) - model.count_disabled, longint'(duplicate) - model.count_duplicate));
      check(longint'(disabled) > model.count_disabled && longint'(duplicate) > model.count_duplicate,
            "the repeats did not stream across the disabling write");
      $display("disable: %0d repeats, %0d before the disable and %0d after it", repeats,
               longint'(duplicate) - model.count_duplicate, longint'(disabled) - model.count_disabled);
      model.count_disabled = disabled;
      model.count_duplicate = duplicate;
      set_enables(16'hFFFF);
      check_counters("disable, repeats");
      check_occupancy("disable, repeats");
    endtask

    // Disable flow 2, poll FLOW_CLEARING until it falls, and enable the flow again
    task clear_flow_two();
      model.model_enables = 16'h0000;
      model.model_enable[2] = 1'b0;
      reg_write(REG_FLOW_ENABLE, 32'h0000_0000);
      wait_cleared(16'h0004);
      reg_write(REG_FLOW_ENABLE, 32'h0000_0004);
      model.model_enables = 16'h0004;
      model.model_enable[2] = 1'b1;
    endtask

    // Write the enables 0, 1, 0, 1 of flow 2 in one burst of back-to-back transfers, each about 21 clk cycles after
    // the one before. With polls, two FLOW_CLEARING reads follow each 0 write in the burst, so the 1 write lands
    // over 60 cycles after it, and the second read, over 41 cycles after it, must read 0.
    task clear_flow_two_burst(input bit polls);
      access_t accesses[$];
      for (int k = 0; k < 2; k++) begin
        accesses.push_back('{write: 1'b1, address: REG_FLOW_ENABLE, wdata: 32'h0, size: 3'b010, rdata: '0, error: 1'b0});
        if (polls)
          repeat (2)
            accesses.push_back('{write: 1'b0, address: REG_FLOW_CLEARING, wdata: 32'h0, size: 3'b010, rdata: '0,
                                 error: 1'b0});
        accesses.push_back('{write: 1'b1, address: REG_FLOW_ENABLE, wdata: 32'h4, size: 3'b010, rdata: '0, error: 1'b0});
      end
      model.model_enable[2] = 1'b0;
      ahb_run(accesses);
      foreach (accesses[k])
        check(!accesses[k].error && !ahb_aborted, $sformatf("enable burst, access %0d: no OKAY", k));
      if (polls) begin
        check(accesses[2].rdata[2] == 1'b0, $sformatf("FLOW_CLEARING reads %h in the burst after the first disable",
                                                      accesses[2].rdata));
        check(accesses[6].rdata[2] == 1'b0, $sformatf("FLOW_CLEARING reads %h in the burst after the second disable",
                                                      accesses[6].rdata));
      end

      // The last 1 write may still meet the second clearing without polls, and then takes effect when it ends
      wait_cleared(16'h0004);
      model.model_enables = 16'h0004;
      model.model_enable[2] = 1'b1;
    endtask

    // A round's result waits at egress while its flow is cleared one or more times. A first contribution of the next
    // round of the same beat is then taken, and the old result leaves. Its release must be ignored, so the new
    // contribution stays counted and the new round completes. Burst 1 writes the enables back to back, and burst 2
    // does so with FLOW_CLEARING reads between them.
    task held_result_trial(input int group, input int clearings, input int burst);
      logic [31:0] value;
      logic [31:0] codes;
      int waited;
      int errors_before;
      string where;
      errors_before = model.errors;
      case (burst)
        0: where = $sformatf("disable: G=%0d, result held while flow 2 is cleared %s", group,
                             (clearings == 1) ? "once" : (clearings == 2) ? "twice" : $sformatf("%0d times", clearings));
        1: where = $sformatf("disable: G=%0d, result held over enables 0 1 0 1 back to back", group);
        default: where = $sformatf("disable: G=%0d, result held over enables 0 1 0 1 with FLOW_CLEARING reads between",
                                   group);
      endcase
      $display("%s", where);

      // Flow 2 alone, out_ready low
      model.out_policy = OUT_MANUAL;
      model.out_ready_manual = 1'b0;
      codes = GROUP_SIZE_RESET;
      codes[5:4] = (group == 2) ? 2'd0 : (group == 4) ? 2'd1 : 2'd2;
      configure(codes, 16'h0004);

      // Complete beat 1 and hold its result at egress
      for (int r = 0; r < group; r++)
        model.push_random(2, r, 1, 0);
      waited = 0;
      while (vif.out_valid !== 1'b1 && waited < 200) begin
        @(vif.cycle_mark);
        waited++;
      end
      check(vif.out_valid === 1'b1 && vif.out_flow === 4'd2 && vif.out_beat === 3'd1,
            {where, ": the old result does not wait on out_*"});

      // Clear the flow under the waiting result
      if (burst == 0)
        repeat (clearings)
          clear_flow_two();
      else
        clear_flow_two_burst(burst == 2);
      model.retire_round(2, 1);
      check(vif.out_valid === 1'b1 && vif.out_flow === 4'd2 && vif.out_beat === 3'd1,
            {where, ": the old result left out_* during the clearings"});

      // First contribution of the new round
      model.push_random(2, 0, 1, 0);
      waited = 0;
      while (model.ingress_queue.size() != 0 && waited < 50) begin
        @(vif.cycle_mark);
        waited++;
      end
      wait_cycles(4);
      expect_read(REG_FLOW_BUSY, 32'h0000_0004, {where, ", new contribution, old result waiting"});
      reg_read(REG_OCCUPANCY, value);
      check(value[10:0] == 11'd1, $sformatf("%s: OCCUPANCY holds %0d contributions with the old result waiting, expected 1",
                                            where, value[10:0]));

      // Let the old result leave
      model.out_ready_manual = 1'b1;
      waited = 0;
      while (model.sb_stale[2][1] && waited < 50) begin
        @(vif.cycle_mark);
        waited++;
      end
      check(!model.sb_stale[2][1], {where, ": the old result did not leave with out_ready high"});
      wait_cycles(4);
      expect_read(REG_FLOW_BUSY, 32'h0000_0004, {where, ", after the old result left"});
      reg_read(REG_OCCUPANCY, value);
      check(value[10:0] == 11'd1, $sformatf("%s: OCCUPANCY holds %0d contributions after the old result left, expected 1",
                                            where, value[10:0]));
      expect_read(REG_RESULTS, 32'(model.count_results), {where, ", RESULTS after the old result left"});

      // Complete the new round
      for (int r = 1; r < group; r++)
        model.push_random(2, r, 1, 0);
      wait_results(300, {where, ", new round"});
      check_counters(where);
      check_occupancy(where);

      // Clear the flow and forget it after a failure, so that the next trial starts clean
      if (model.errors != errors_before) begin
        set_enables(16'h0000);
        wait_cycles(50);
        for (int b = 0; b < 8; b++) begin
          model.sb_pending[2][b] = 1'b0;
          model.sb_stale[2][b] = 1'b0;
        end
      end
    endtask

    task held_result_clearings();
      int groups [3];
      groups = '{2, 4, 8};
      foreach (groups[k]) begin
        for (int clearings = 1; clearings <= 3; clearings++)
          held_result_trial(groups[k], clearings, 0);
        held_result_trial(groups[k], 2, 1);
        held_result_trial(groups[k], 2, 2);
      end
      model.out_policy = OUT_HIGH;
    endtask

    // Reference edge R of the clearing-edge sweep: the first clk edge after the hclk edge that takes the address
    // phase of the FLOW_ENABLE write, at which the write's data phase starts
    longint sweep_reference;

    task find_write_reference();
      do begin
        @(negedge vif.hclk);
        #0.1;
      end while (!(vif.hsel === 1'b1 && vif.htrans[1] === 1'b1 && vif.hwrite === 1'b1 &&
                   vif.haddr[7:2] == REG_FLOW_ENABLE[7:2] && vif.hreadyout === 1'b1));
      @(posedge vif.hclk);
      sweep_reference = edge_count + 1;
    endtask

    // Let out_ready be sampled high first at edge R + offset
    task raise_out_ready_at(input int offset);
      longint upcoming;
      find_write_reference();
      upcoming = (vif.clk === 1'b1) ? sweep_reference : sweep_reference + 1;
      check(upcoming <= sweep_reference + offset, $sformatf("clearing edge: offset %0d is too early to reach", offset));
      while (upcoming < sweep_reference + offset) begin
        @(vif.cycle_mark);
        upcoming++;
      end
      model.out_ready_manual = 1'b1;
    endtask

    // Disable one flow with hclk at a fixed phase to clk, and read FLOW_CLEARING right behind the write
    task disable_aligned(input int flow, input int offset, output logic [31:0] clearing);
      access_t accesses[$];
      accesses.push_back('{write: 1'b1, address: REG_FLOW_ENABLE, wdata: {16'd0, model.model_enables & ~16'(1 << flow)},
                           size: 3'b010, rdata: '0, error: 1'b0});
      accesses.push_back('{write: 1'b0, address: REG_FLOW_CLEARING, wdata: 32'h0, size: 3'b010, rdata: '0, error: 1'b0});
      model.model_enable[flow] = 1'b0;
      model.model_enables[flow] = 1'b0;
      align_hclk();
      fork
        if (offset > 0)
          raise_out_ready_at(offset);
        else
          find_write_reference();
        ahb_run(accesses);
      join
      foreach (accesses[k])
        check(!accesses[k].error && !ahb_aborted, $sformatf("disabling flow %0d, access %0d: no OKAY", flow, k));
      clearing = accesses[1].rdata;
    endtask

    // Poll FLOW_CLEARING until the flow's bit reads 0, then enable the flow again
    task enable_after_clearing(input int flow, input logic [31:0] clearing, input string where);
      int reads;
      reads = 1;
      while (clearing[flow] && reads < 8) begin
        reg_read(REG_FLOW_CLEARING, clearing);
        reads++;
      end
      check(!clearing[flow], $sformatf("%s: FLOW_CLEARING still %h after %0d reads", where, clearing, reads));
      forget_flows(16'(1 << flow));
      reg_write(REG_FLOW_ENABLE, {16'd0, model.model_enables | 16'(1 << flow)});
      model.model_enables[flow] = 1'b1;
      model.model_enable[flow] = 1'b1;
    endtask

    // Find the edge that ends the access cycle of the disabling write, counted from R. Beats of flow 5 with a rank
    // outside its group stream across the write, so that those taken before that edge count in DROP_RANK and the
    // rest in DROP_DISABLED.
    task clearing_edge_access(output int access);
      logic [31:0] clearing;
      logic [31:0] rank_drops;
      logic [31:0] disabled_drops;
      int          sent;
      int          waited;
      sent = 40;
      model.either_flow = 5;
      model.count_either = 0;
      model.either_edges.delete();
      for (int k = 0; k < sent; k++)
        model.push_random(5, 7, k % 8, 0);
      disable_aligned(5, 0, clearing);
      waited = 0;
      while (model.ingress_queue.size() != 0 && waited < 100) begin
        @(vif.cycle_mark);
        waited++;
      end
      wait_cycles(4);
      model.either_flow = -1;
      enable_after_clearing(5, clearing, "disable: clearing edge, access");

      // Split the beats between the two counters
      reg_read(REG_DROP_RANK, rank_drops);
      reg_read(REG_DROP_DISABLED, disabled_drops);
      rank_drops -= 32'(model.count_rank);
      disabled_drops -= 32'(model.count_disabled);
      model.count_rank += rank_drops;
      model.count_disabled += disabled_drops;
      access = 0;
      if (rank_drops + disabled_drops != sent || rank_drops == 0 || rank_drops >= sent || model.count_either != sent) begin
        fail($sformatf("disable: clearing edge, %0d beats across the write counted %0d in DROP_RANK and %0d in %s", sent,
                       rank_drops, disabled_drops, "DROP_DISABLED, expected both"));
        return;
      end
      check(model.either_edges[rank_drops] == model.either_edges[rank_drops - 1] + 1,
            "disable: clearing edge, the beats around the write's access were not taken back to back");
      access = int'(model.either_edges[rank_drops] - sweep_reference);
    endtask

    // A result of flow 5 waits at egress while the flow is disabled, and out_ready rises at the offset. With behind
    // set, a result of flow 12 holds the out_* register and flow 5's result is the FIFO head, so that flow 12's
    // result leaves at the offset and flow 5's moves into the out_* register at the same edge and leaves at the next.
    // The flow is enabled again once FLOW_CLEARING reads 0, and the new round's first contribution follows at once.
    task clearing_edge_trial(input int group, input bit behind, input int offset, input string sweep, output bit failed);
      localparam int FLOW = 5;
      localparam int BEAT = 3;
      localparam int OTHER = 12;
      localparam int OTHER_BEAT = 7;
      logic [31:0] clearing;
      access_t     accesses[$];
      int          waited;
      int          errors_before;
      string       where;
      errors_before = model.errors;
      where = $sformatf("%s, offset %0d", sweep, offset);
      model.out_ready_manual = 1'b0;

      // Hold the results at egress. Flow 12's pair uses the banks of the other h, so that flow 5's writes never hold
      // its node and its result is the first.
      if (behind)
        for (int r = 0; r < 2; r++)
          model.push_random(OTHER, r, OTHER_BEAT, 0);
      for (int r = 0; r < group; r++)
        model.push_random(FLOW, r, BEAT, 0);
      waited = 0;
      if (behind) begin
        while (model.ingress_queue.size() != 0 && waited < 50) begin
          @(vif.cycle_mark);
          waited++;
        end
        wait_cycles((group == 8) ? 24 : 16);
      end else begin
        while (vif.out_valid !== 1'b1 && waited < 200) begin
          @(vif.cycle_mark);
          waited++;
        end
      end
      check(vif.out_valid === 1'b1 && vif.out_flow === 4'(behind ? OTHER : FLOW),
            $sformatf("%s: out_* holds no result of flow %0d", where, behind ? OTHER : FLOW));

      // Disable the flow with out_ready rising at the offset, and enable it again
      disable_aligned(FLOW, offset, clearing);
      if (model.sb_pending[FLOW][BEAT])
        model.retire_round(FLOW, BEAT);
      enable_after_clearing(FLOW, clearing, where);

      // First contribution of the new round
      model.push_random(FLOW, 0, BEAT, 0);
      waited = 0;
      while (model.ingress_queue.size() != 0 && waited < 50) begin
        @(vif.cycle_mark);
        waited++;
      end
      check(!model.result_due(FLOW, BEAT) && !model.result_due(OTHER, OTHER_BEAT),
            {where, ": an old result had not left when the new round started"});
      check(model.last_result_edge == sweep_reference + offset + behind,
            $sformatf("%s: flow 5's old result left at edge R+%0d, expected R+%0d", where,
                      model.last_result_edge - sweep_reference, offset + behind));

      // Count the new contribution
      accesses.push_back('{write: 1'b0, address: REG_FLOW_BUSY, wdata: 32'h0, size: 3'b010, rdata: '0, error: 1'b0});
      accesses.push_back('{write: 1'b0, address: REG_OCCUPANCY, wdata: 32'h0, size: 3'b010, rdata: '0, error: 1'b0});
      accesses.push_back('{write: 1'b0, address: REG_RESULTS, wdata: 32'h0, size: 3'b010, rdata: '0, error: 1'b0});
      ahb_run(accesses);
      foreach (accesses[k])
        check(!accesses[k].error && !ahb_aborted, $sformatf("%s: counter reads, access %0d: no OKAY", where, k));
      check(accesses[0].rdata == {16'd0, model.busy_flows()},
            $sformatf("%s: FLOW_BUSY reads %h with the new round's first contribution, expected %h", where,
                      accesses[0].rdata, model.busy_flows()));
      check(accesses[1].rdata[10:0] == 11'(model.held_slots()),
            $sformatf("%s: OCCUPANCY holds %0d contributions with the new round's first, expected %0d", where,
                      accesses[1].rdata[10:0], model.held_slots()));
      check(accesses[2].rdata == 32'(model.count_results),
            $sformatf("%s: RESULTS reads %0d, expected %0d", where, accesses[2].rdata, model.count_results));

      // Complete the new round
      for (int r = 1; r < group; r++)
        model.push_random(FLOW, r, BEAT, 0);
      wait_results(300, {where, ", new round"});

      // Clear the flow and forget it after a failure, so that the next trial starts clean
      failed = model.errors != errors_before;
      if (failed) begin
        set_enables(model.model_enables & ~16'(1 << FLOW));
        wait_cycles(50);
        for (int b = 0; b < 8; b++) begin
          model.sb_pending[FLOW][b] = 1'b0;
          model.sb_stale[FLOW][b] = 1'b0;
        end
        set_enables(model.model_enables | 16'(1 << FLOW));
      end
    endtask

    // Flow 5 holds its group size, and flow 12 is a 2-rank flow
    task configure_sweep(input int group, input logic [15:0] enables);
      logic [31:0] codes;
      codes = GROUP_SIZE_RESET;
      codes[11:10] = (group == 2) ? 2'd0 : (group == 4) ? 2'd1 : 2'd2;
      codes[25:24] = 2'd0;
      configure(codes, enables);
    endtask

    // The offsets must run from before the edge at which the enable falls to one edge past the latest end of
    // clearing, 32 edges after it.
    task clearing_edge_sweep(input int group, input bit behind, input int access);
      localparam int FIRST = 1;
      localparam int LAST = 40;
      string sweep;
      string failures;
      bit    failed;
      if (behind)
        sweep = $sformatf("disable: clearing edge, G=%0d, result in the FIFO behind one of flow 12", group);
      else
        sweep = $sformatf("disable: clearing edge, G=%0d, result in the out_* register", group);
      $display("%s, out_ready first high at edges R+%0d to R+%0d", sweep, FIRST, LAST);
      check(FIRST < access && LAST > access + 32,
            $sformatf("%s: the offsets do not reach from before the enable falls to the latest end of clearing", sweep));
      configure_sweep(group, behind ? 16'h1020 : 16'h0020);
      model.out_policy = OUT_MANUAL;
      failures = "";
      for (int offset = FIRST; offset <= LAST; offset++) begin
        clearing_edge_trial(group, behind, offset, sweep, failed);
        if (failed)
          failures = {failures, $sformatf(" %0d", offset)};
      end
      model.out_policy = OUT_HIGH;
      if (failures != "")
        $display("%s: failing offsets%s", sweep, failures);
      check_counters(sweep);
      check_occupancy(sweep);
    endtask

    // Sweep out_ready across the end of clearing under a result held at egress
    task clearing_edge_sweeps();
      int access;
      configure_sweep(2, 16'h0020);
      clearing_edge_access(access);
      $display("disable: clearing edge, the disabling write's access cycle ends at edge R+%0d", access);
      clearing_edge_sweep(2, 1'b0, access);
      clearing_edge_sweep(8, 1'b0, access);
      clearing_edge_sweep(2, 1'b1, access);
      clearing_edge_sweep(8, 1'b1, access);
    endtask

    // Run: duplicate while the result waits at egress
    task test_dupwindow();
      int waited;
      configure(32'hAAAA_8AAA, 16'h0040);
      model.out_policy = OUT_MANUAL;
      model.out_ready_manual = 1'b0;

      // Result held at egress, then a repeat of rank 0
      $display("dupwindow: flow 6 with G=2, result held at egress, rank 0 repeats beat 0");
      model.push_random(6, 0, 0, 0);
      model.push_random(6, 1, 0, 0);
      waited = 0;
      while (vif.out_valid !== 1'b1 && waited < 200) begin
        @(vif.cycle_mark);
        waited++;
      end
      check(vif.out_valid === 1'b1, "dupwindow: no result appeared");
      model.push_random(6, 0, 0, 3);
      wait_cycles(30);
      check_counters("dupwindow, result held");

      // Repeat in the edge that takes the result
      $display("dupwindow: rank 1 repeats beat 0 in the edge that takes the result");
      check(vif.in_ready === 1'b1, "dupwindow: in_ready is low while the engine is idle");
      model.push_random(6, 1, 0, 0);
      model.out_ready_manual = 1'b1;
      @(vif.cycle_mark);
      check(model.last_ingress_edge == model.last_result_edge, "dupwindow: the repeat and the result did not meet in one edge");

      // Next round right after
      model.push_random(6, 0, 0, 0);
      model.push_random(6, 1, 0, 0);
      model.out_policy = OUT_HIGH;
      wait_quiet(200);
      check(model.count_duplicate == 2, "dupwindow: expected exactly two duplicates");

      // Same window on an 8-rank flow
      $display("dupwindow: flow 7 with G=8");
      set_enables(16'h00C0);
      model.out_policy = OUT_MANUAL;
      model.out_ready_manual = 1'b0;
      for (int r = 0; r < 8; r++)
        model.push_random(7, r, 3, 0);
      wait_cycles(60);
      model.push_random(7, 5, 3, 0);
      wait_cycles(20);
      model.push_random(7, 2, 3, 0);
      model.out_ready_manual = 1'b1;
      wait_cycles(10);
      for (int r = 0; r < 8; r++)
        model.push_random(7, r, 3, 0);
      model.out_policy = OUT_HIGH;
      wait_quiet(300);
      check_counters("dupwindow");
      check_occupancy("dupwindow");
    endtask

    // Wait until every queued beat is taken and every result due has left
    task wait_results(input int limit, input string where);
      int waited;
      waited = 0;
      while ((model.ingress_queue.size() != 0 || model.pending_count() != 0) && waited < limit) begin
        @(vif.cycle_mark);
        waited++;
      end
      check(waited < limit, $sformatf("%s: %0d results still due after %0d cycles", where, model.pending_count(), limit));
      wait_cycles(2);
    endtask

    task push_pair(input int flow, input int beat, input int gap);
      model.push_random(flow, 0, beat, gap);
      model.push_random(flow, 1, beat, 0);
    endtask

    task expect_latency(input int flow, input int beat, input int expected, input string what);
      check(model.sb_latency[flow][beat] == expected,
            $sformatf("%s: result of flow %0d beat %0d taken %0d edges after its last contribution, expected %0d", what,
                      flow, beat, model.sb_latency[flow][beat], expected));
    endtask

    // A 2-rank pair with no other node ready issues three edges after its last contribution is taken, the cycle
    // after its ready flag is registered, and its result is taken eight edges later (nine at 4 lanes). Each trial
    // sends a pair on flow last, so that it is the last grant, and 3 cycles later a pair on flow, in every
    // combination.
    task lone_pairs();
      int lone;
      int last;
      int flow;
      int last_beat;
      int beat;
      lone = (LANES == 8) ? 11 : 12;
      $display("issueorder: a lone 2-rank pair on each flow after a grant to each flow");
      for (int k = 0; k < 256; k++) begin
        last = k / 16;
        flow = k % 16;
        last_beat = k % 8;
        beat = last_beat ^ 3;
        push_pair(last, last_beat, 0);
        push_pair(flow, beat, 3);
        wait_results(100, "lone pairs");
        expect_latency(last, last_beat, lone, "lone pair");
        expect_latency(flow, beat, lone, "lone pair after a grant to another flow");
      end
      $display("issueorder: 512 lone pairs checked, each result %0d edges after its last contribution", lone);
    endtask

    // Two pairs of one flow back to back, on beats of the same bank pair or of the other. The second pair must issue
    // as soon as it is ready, in the cycle after the first at 8 lanes, although the first pair's node can still be
    // among the flow's registered candidates. On the same banks the first pair waits one cycle for the second
    // pair's last write. A lone pair on the beat before sets the flow's scan start to the first beat, so that the
    // second is the flow's last candidate of its parity.
    task paired_beats();
      int lone;
      int other;
      int first_latency;
      int second_latency;
      lone = (LANES == 8) ? 11 : 12;
      $display("issueorder: two pairs of one flow back to back, on every flow and beat");
      for (int flow = 0; flow < 16; flow++)
        for (int beat = 0; beat < 8; beat++)
          for (int kind = 0; kind < 3; kind++) begin
            other = beat ^ (4 >> kind);
            if (LANES == 8) begin
              first_latency = (kind == 2) ? 11 : 12;
              second_latency = 11;
            end else begin
              first_latency = (kind == 2) ? 12 : 13;
              second_latency = (kind == 2) ? 12 : 13;
            end
            push_pair(flow, (beat + 7) % 8, 0);
            wait_results(100, "paired beats");
            expect_latency(flow, (beat + 7) % 8, lone, "lone pair");
            push_pair(flow, beat, 0);
            push_pair(flow, other, 0);
            wait_results(100, "paired beats");
            expect_latency(flow, beat, first_latency, "first of two pairs");
            expect_latency(flow, other, second_latency, "second of two pairs");
          end
      $display("issueorder: 384 double pairs checked, the second of each issued as soon as it was ready");
    endtask

    // Arm the order check for the results to come
    function void expect_round_robin(input int due [16], input int skip, input int last);
      model.order_due = due;
      model.order_skip = skip;
      model.order_last = last;
      model.order_checked = 0;
      model.order_check = 1'b1;
    endfunction

    // Beats arriving back to back on banks 0 and 2 hold every node that reads them, so the final pairs of all 16
    // flows wait together until the burst ends. This is the first traffic after reset, so flow 0 goes first.
    task burst_order();
      int due [16];
      int flows[$];
      $display("issueorder: final pairs of 16 flows held by a burst on banks 0 and 2, the first grants after reset");
      for (int f = 0; f < 16; f++) begin
        flows.push_back(f);
        due[f] = 2;
      end
      expect_round_robin(due, 0, 15);
      for (int round = 0; round < 2; round++) begin
        flows.shuffle();
        foreach (flows[k])
          push_pair(flows[k], flows[k] % 2 + 2 * round, 0);
      end
      wait_results(600, "burst order");
      model.order_check = 1'b0;
      check(model.order_checked == 32, $sformatf("burst order: %0d of 32 results checked", model.order_checked));
      check(model.ingress_stall_cycles == 0, "burst order: in_ready fell during the burst");
    endtask

    // With out_ready low the first five final nodes take every egress credit, and the results of the rest wait in
    // the flows. When out_ready rises each returning credit issues one node, so after the five, results must leave
    // in round robin from the flow after that of the fifth.
    task credit_order();
      int due [16];
      int pairs[$];
      int count;
      int flows;
      $display("issueorder: final pairs of many flows waiting for egress credits, 8 rounds");
      for (int round = 0; round < 8; round++) begin
        pairs.delete();
        flows = 0;
        for (int f = 0; f < 16; f++) begin
          due[f] = 0;
          if (round == 0 || $urandom_range(3, 0) != 0)
            due[f] = (round == 0) ? 8 : $urandom_range(8, 1);
          for (int b = 0; b < due[f]; b++)
            pairs.push_back(8 * f + b);
          flows += due[f] != 0;
        end
        pairs.shuffle();
        model.out_policy = OUT_MANUAL;
        model.out_ready_manual = 1'b0;
        foreach (pairs[k])
          push_pair(pairs[k] / 8, pairs[k] % 8, 0);
        while (model.ingress_queue.size() != 0)
          @(vif.cycle_mark);
        wait_cycles(20);
        count = pairs.size();
        expect_round_robin(due, EGRESS_CREDITS, 0);
        model.out_policy = OUT_HIGH;
        wait_results(40 * count, "credit order");
        model.order_check = 1'b0;
        check(model.order_checked == count - EGRESS_CREDITS,
              $sformatf("credit order: %0d of %0d results checked", model.order_checked, count - EGRESS_CREDITS));
        $display("issueorder: round %0d, %0d results of %0d flows, all after the first %0d in round robin", round,
                 count, flows, EGRESS_CREDITS);
      end
    endtask

    // Run: issue target and order among flows
    task test_issueorder();
      configure(32'h0000_0000, 16'hFFFF);
      model.out_policy = OUT_HIGH;
      model.ingress_stall_cycles = 0;
      burst_order();
      lone_pairs();
      paired_beats();
      credit_order();
      check_counters("issueorder");
      check_occupancy("issueorder");
    endtask

    // Run: random mix of everything above
    task test_random();
      int groups [16];
      int flows[$];
      logic [15:0] enables;
      for (int phase = 0; phase < 6; phase++) begin
        flows.delete();
        for (int f = 0; f < 16; f++) begin
          groups[f] = 2 << $urandom_range(2, 0);
          if ($urandom_range(3, 0) != 0)
            flows.push_back(f);
        end
        if (flows.size() == 0)
          flows.push_back(0);
        enables = '0;
        foreach (flows[k])
          enables[flows[k]] = 1'b1;
        $display("random: phase %0d, flows %h", phase, enables);
        configure(model.codes_from_groups(groups), enables);
        model.out_policy = $urandom_range(2, 0);
        model.out_stretch_left = 0;
        model.data_kind = $urandom_range(3, 0) == 0 ? DATA_SPECIAL : DATA_NORMAL;
        model.start_random(flows, $urandom_range(120, 60), $urandom_range(12, 2), $urandom_range(8, 1), $urandom_range(40, 0),
                     $urandom_range(8, 1), $urandom_range(10, 0));
        while (model.generator_busy())
          wait_cycles(50);
        if ($urandom_range(3, 0) == 0) begin
          $display("random: core reset");
          core_reset_pulse(CORE_RESET_CYCLES);
          wait_core_ready();
        end else begin
          drain(4000);
        end
        check_counters("random");
        check_occupancy("random");
      end
    endtask

    // Bench start and end
    function void init_bench();
      model = new();
      edge_count = 0;
      watchdog_limit = 200000;
      out_held = 1'b0;
      held_data = '0;
      held_flow = '0;
      held_beat = '0;
      held_mask = '0;
      core_checked = 1'b0;
      core_reset_edges = 0;
      reset_changes = 0;
      reset_change_time = 0.0;
      reset_level = 1'b0;
      resets_checked = 0;
      ahb_checked = 1'b0;
      ahb_aborted = 1'b0;
      ahb_wait_states = 0;
      last_hresp = 1'b0;
      last_hreadyout = 1'b1;

      // Inputs idle, both resets asserted
      vif.rst_n = 1'b0;
      vif.hresetn = 1'b0;
      vif.in_valid = 1'b0;
      vif.in_data = '0;
      vif.in_flow = '0;
      vif.in_rank = '0;
      vif.in_beat = '0;
      vif.out_ready = 1'b0;
      vif.hwdata = '0;
      vif.scan_en = 1'b0;
      vif.scan_in = '0;
      ahb_idle();
    endfunction

    task finish_run();
      $display("core reset monitor: %0d resets checked at the ports", resets_checked);
      check(resets_checked > 0, "the core reset monitor checked no reset");
      if (model.errors == 0) begin
        $display("run %s ends at edge %0d, %0d beats in, %0d results out", test_name, edge_count, model.ingress_transfers,
                 model.result_transfers);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: run %s, %0d errors", test_name, model.errors);
      end
      $finish;
    endtask

    // Run the selected test
    task run();
      int seed;
      init_bench();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
      clk_period_ns = 0.941;
      void'($value$plusargs("period_ns=%f", clk_period_ns));
      nominal_clocks = clk_period_ns > 0.93 && clk_period_ns < 0.95;
      $display("run %s, LANES %0d, clk period %0.3f ns", test_name, LANES, clk_period_ns);
      check_reference();
      fork
        core_cycles();
        core_edges();
        reset_watch();
        reset_monitor();
        ahb_monitor();
        ahb_master();
      join_none

      // Hold both resets for their minimum lengths
      fork
        begin
          repeat (CORE_RESET_CYCLES) @(posedge vif.clk);
          @(vif.cycle_mark);
          vif.rst_n = 1'b1;
        end
        begin
          repeat (FABRIC_RESET_CYCLES) @(posedge vif.hclk);
          @(negedge vif.hclk);
          vif.hresetn = 1'b1;
        end
      join
      ahb_checked = 1'b1;
      model.model_reset();
      wait_core_ready();

      case (test_name)
        "workload": test_workload();
        "workload_random": test_workload_random();
        "single": test_single();
        "latency": test_latency();
        "mixed": test_mixed();
        "errors": test_errors();
        "ahb": test_ahb();
        "resets": test_resets();
        "fpspecial": test_fpspecial();
        "disable": test_disable();
        "dupwindow": test_dupwindow();
        "issueorder": test_issueorder();
        "random": test_random();
        default: fail($sformatf("unknown run %s", test_name));
      endcase
      finish_run();
    endtask

    function new(virtual are_tb_if bus);
      vif = bus;
    endfunction

  endclass

endpackage
