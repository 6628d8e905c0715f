// Allreduce engine top

module are
  import are_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [3:0]   in_flow,
  input  logic [2:0]   in_rank,
  input  logic [2:0]   in_beat,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [3:0]   out_flow,
  output logic [2:0]   out_beat,
  output logic [7:0]   out_mask,

  input  logic         hsel,
  input  logic [7:0]   haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int LAT = RESULT_STAGE;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // Control units
  logic        core_reset;
  logic        address_valid;
  logic [5:0]  address_word;
  logic        address_write;
  logic        request;
  logic [31:0] request_wdata;
  logic        request_idle;
  logic        response;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        core_ready;
  logic        access;
  logic        access_write;
  logic [5:0]  access_word;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic [15:0] flow_enable;
  logic [31:0] group_size;
  logic [15:0] flow_clearing;
  logic [15:0] flow_busy;
  logic        drop_disabled;
  logic        drop_rank;
  logic        drop_duplicate;
  logic        release_valid;
  logic [10:0] occupancy_slots;
  logic [1:0][QUEUE_COUNT-1:0] queue_count;
  logic [2:0][1:0] result_ahead;
  logic [2:0]  fifo_count;

  are_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (core_reset)
  );

  are_ahb u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .address_valid  (address_valid),
    .address_word   (address_word),
    .address_write  (address_write),
    .request        (request),
    .request_wdata  (request_wdata),
    .idle           (request_idle),
    .response       (response),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .core_ready     (core_ready)
  );

  are_cdc u_cdc (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .address_valid  (address_valid),
    .address_word   (address_word),
    .address_write  (address_write),
    .request        (request),
    .request_wdata  (request_wdata),
    .idle           (request_idle),
    .response       (response),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .core_ready     (core_ready),
    .clk            (clk),
    .reset          (core_reset),
    .access         (access),
    .access_write   (access_write),
    .access_word    (access_word),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  are_regs u_regs (
    .clk             (clk),
    .reset           (core_reset),
    .access          (access),
    .access_write    (access_write),
    .access_word     (access_word),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .flow_enable     (flow_enable),
    .group_size      (group_size),
    .flow_clearing   (flow_clearing),
    .flow_busy       (flow_busy),
    .drop_disabled   (drop_disabled),
    .drop_rank       (drop_rank),
    .drop_duplicate  (drop_duplicate),
    .result_sent     (release_valid),
    .occupancy_slots (occupancy_slots),
    .occupancy_queue (5'(queue_count[0]) + 5'(queue_count[1])),
    .occupancy_fifo  (fifo_count)
  );

  // Ingress
  logic         beat_valid;
  logic         beat_accept;
  logic [3:0]   beat_flow;
  logic [2:0]   beat_rank;
  logic [2:0]   beat_beat;
  logic         beat_side;
  logic         beat_half;
  logic [255:0] beat_data;
  logic         check_accepted;
  logic [15:0]  flow_active;

  are_ingress u_ingress (
    .clk            (clk),
    .reset          (core_reset),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_flow        (in_flow),
    .in_rank        (in_rank),
    .in_beat        (in_beat),
    .flow_active    (flow_active),
    .group_size     (group_size),
    .accepted       (check_accepted),
    .queue_count    (queue_count),
    .result_ahead   (result_ahead),
    .beat_valid     (beat_valid),
    .beat_accept    (beat_accept),
    .beat_flow      (beat_flow),
    .beat_rank      (beat_rank),
    .beat_beat      (beat_beat),
    .beat_side      (beat_side),
    .beat_half      (beat_half),
    .beat_data      (beat_data),
    .drop_disabled  (drop_disabled),
    .drop_rank      (drop_rank),
    .drop_duplicate (drop_duplicate)
  );

  // Tracker
  logic [15:0][3:0]      cand_valid;
  logic [15:0][3:0][2:0] cand_beat;
  logic [15:0][3:0][2:0] cand_node;
  logic [15:0][3:0]      cand_final;
  logic [15:0][3:0][1:0] cand_read;
  logic [15:0]      flow_allowed;
  logic [15:0]      flow_cleared;
  logic [1:0]       store_valid;
  logic [1:0][3:0]  store_flow;
  logic [1:0][2:0]  store_rank;
  logic [1:0][2:0]  store_beat;
  logic [15:0]      issue_grant;
  logic [2:0]       issue_beat;
  logic [2:0]       issue_node;
  logic             done_valid;
  logic [3:0]       done_flow;
  logic [2:0]       done_beat;
  logic [2:0]       done_node;
  logic             landed_valid;
  logic [3:0]       landed_flow;
  logic [2:0]       landed_beat;
  logic [2:0]       landed_node;
  logic [15:0]      pipe_busy;
  logic [15:0]      queue_busy;
  logic [3:0]       release_flow;
  logic [2:0]       release_beat;
  logic             release_stale;
  logic [1:0]       release_group;

  are_tracker u_tracker (
    .clk             (clk),
    .reset           (core_reset),
    .flow_enable     (flow_enable),
    .group_size      (group_size),
    .check_flow      (beat_flow),
    .check_rank      (beat_rank),
    .check_beat      (beat_beat),
    .check_accepted  (check_accepted),
    .accept          (beat_accept),
    .store_valid     (store_valid),
    .store_flow      (store_flow),
    .store_rank      (store_rank),
    .store_beat      (store_beat),
    .issue_grant     (issue_grant),
    .issue_beat      (issue_beat),
    .issue_node      (issue_node),
    .done_valid      (done_valid),
    .done_flow       (done_flow),
    .done_beat       (done_beat),
    .done_node       (done_node),
    .landed_valid    (landed_valid),
    .landed_flow     (landed_flow),
    .landed_beat     (landed_beat),
    .landed_node     (landed_node),
    .release_valid   (release_valid),
    .release_flow    (release_flow),
    .release_beat    (release_beat),
    .release_stale   (release_stale),
    .release_group   (release_group),
    .pipe_busy       (pipe_busy),
    .queue_busy      (queue_busy),
    .cand_valid     (cand_valid),
    .cand_beat      (cand_beat),
    .cand_node      (cand_node),
    .cand_final     (cand_final),
    .cand_read      (cand_read),
    .flow_active     (flow_active),
    .flow_allowed    (flow_allowed),
    .flow_clearing   (flow_clearing),
    .flow_busy       (flow_busy),
    .flow_cleared    (flow_cleared),
    .occupancy_slots (occupancy_slots)
  );

  // Issue
  logic [1:0]        read_valid;
  logic [1:0]        read_half;
  logic [1:0][7:0]   read_word;
  logic [1:0]        write_valid;
  logic [1:0]        write_half;
  logic [1:0][7:0]   write_word;
  logic [1:0][255:0] write_data;
  logic [LAT+3:0]    stage_valid;
  logic [3:0]        forward_a;
  logic [3:0]        forward_b;
  logic [255:0]      history_first;
  logic [255:0]      result;
  logic              final_valid;
  logic [3:0]        final_flow;
  logic [2:0]        final_beat;
  logic [1:0]        final_group;

  are_issue u_issue (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .cand_valid     (cand_valid),
    .cand_beat      (cand_beat),
    .cand_node      (cand_node),
    .cand_final     (cand_final),
    .cand_read      (cand_read),
    .flow_allowed  (flow_allowed),
    .group_size    (group_size),
    .beat_valid    (beat_valid),
    .beat_accept   (beat_accept),
    .beat_flow     (beat_flow),
    .beat_rank     (beat_rank),
    .beat_beat     (beat_beat),
    .beat_side     (beat_side),
    .beat_half     (beat_half),
    .beat_data     (beat_data),
    .store_valid   (store_valid),
    .store_flow    (store_flow),
    .store_rank    (store_rank),
    .store_beat    (store_beat),
    .issue_grant   (issue_grant),
    .issue_beat    (issue_beat),
    .issue_node    (issue_node),
    .done_valid    (done_valid),
    .done_flow     (done_flow),
    .done_beat     (done_beat),
    .done_node     (done_node),
    .landed_valid  (landed_valid),
    .landed_flow   (landed_flow),
    .landed_beat   (landed_beat),
    .landed_node   (landed_node),
    .pipe_busy     (pipe_busy),
    .queue_busy    (queue_busy),
    .queue_count   (queue_count),
    .result_ahead  (result_ahead),
    .read_valid    (read_valid),
    .read_half     (read_half),
    .read_word     (read_word),
    .write_valid   (write_valid),
    .write_half    (write_half),
    .write_word    (write_word),
    .write_data    (write_data),
    .stage_valid   (stage_valid),
    .forward_a     (forward_a),
    .forward_b     (forward_b),
    .history_first (history_first),
    .final_valid   (final_valid),
    .final_flow    (final_flow),
    .final_beat    (final_beat),
    .final_group   (final_group),
    .credit_return (release_valid)
  );

  // Sides and banks, bank index {side, half}
  logic [1:0][255:0]      read_bus;
  logic [3:0]             bank_read;
  logic [3:0][7:0]        bank_read_word;
  logic [3:0]             bank_write;
  logic [3:0][7:0]        bank_write_word;
  logic [3:0][255:0]      bank_write_data;
  logic [3:0]             bank_read_pending;
  logic [3:0][255:0]      bank_read_data;

  are_side u_side_west (
    .clk               (clk),
    .reset             (core_reset),
    .read_valid        (read_valid[0]),
    .read_half         (read_half[0]),
    .read_word         (read_word[0]),
    .write_valid       (write_valid[0]),
    .write_half        (write_half[0]),
    .write_word        (write_word[0]),
    .write_data        (write_data[0]),
    .read_bus          (read_bus[0]),
    .bank_read         (bank_read[1:0]),
    .bank_read_word    (bank_read_word[1:0]),
    .bank_write        (bank_write[1:0]),
    .bank_write_word   (bank_write_word[1:0]),
    .bank_write_data   (bank_write_data[1:0]),
    .bank_read_pending (bank_read_pending[1]),
    .bank_read_data    (bank_read_data[1:0])
  );

  are_side u_side_east (
    .clk               (clk),
    .reset             (core_reset),
    .read_valid        (read_valid[1]),
    .read_half         (read_half[1]),
    .read_word         (read_word[1]),
    .write_valid       (write_valid[1]),
    .write_half        (write_half[1]),
    .write_word        (write_word[1]),
    .write_data        (write_data[1]),
    .read_bus          (read_bus[1]),
    .bank_read         (bank_read[3:2]),
    .bank_read_word    (bank_read_word[3:2]),
    .bank_write        (bank_write[3:2]),
    .bank_write_word   (bank_write_word[3:2]),
    .bank_write_data   (bank_write_data[3:2]),
    .bank_read_pending (bank_read_pending[3]),
    .bank_read_data    (bank_read_data[3:2])
  );

  are_bank u_bank0 (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .read         (bank_read[0]),
    .read_word    (bank_read_word[0]),
    .write        (bank_write[0]),
    .write_word   (bank_write_word[0]),
    .write_data   (bank_write_data[0]),
    .read_pending (bank_read_pending[0]),
    .read_data    (bank_read_data[0])
  );

  are_bank u_bank1 (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .read         (bank_read[1]),
    .read_word    (bank_read_word[1]),
    .write        (bank_write[1]),
    .write_word   (bank_write_word[1]),
    .write_data   (bank_write_data[1]),
    .read_pending (bank_read_pending[1]),
    .read_data    (bank_read_data[1])
  );

  are_bank u_bank2 (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .read         (bank_read[2]),
    .read_word    (bank_read_word[2]),
    .write        (bank_write[2]),
    .write_word   (bank_write_word[2]),
    .write_data   (bank_write_data[2]),
    .read_pending (bank_read_pending[2]),
    .read_data    (bank_read_data[2])
  );

  are_bank u_bank3 (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .read         (bank_read[3]),
    .read_word    (bank_read_word[3]),
    .write        (bank_write[3]),
    .write_word   (bank_write_word[3]),
    .write_data   (bank_write_data[3]),
    .read_pending (bank_read_pending[3]),
    .read_data    (bank_read_data[3])
  );

  // Adder array
  are_adder u_adder (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .read_west     (read_bus[0]),
    .read_east     (read_bus[1]),
    .stage_valid   (stage_valid),
    .forward_a     (forward_a),
    .forward_b     (forward_b),
    .result        (result),
    .history_first (history_first)
  );

  // Egress
  are_egress u_egress (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .final_valid   (final_valid),
    .final_flow    (final_flow),
    .final_beat    (final_beat),
    .final_group   (final_group),
    .flow_cleared  (flow_cleared),
    .final_data    (result),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_flow      (out_flow),
    .out_beat      (out_beat),
    .out_mask      (out_mask),
    .release_valid (release_valid),
    .release_flow  (release_flow),
    .release_beat  (release_beat),
    .release_stale (release_stale),
    .release_group (release_group),
    .fifo_count    (fifo_count)
  );

endmodule
