// Power window of the workload

// A second top beside the bench. It counts ingress transfers at the core clock and marks the sustained part of the
// workload run: from the 2112th beat (33 allreduces in) to the 10752nd (8 allreduces before the last), the window
// over which the bench measures its throughput. The run ends at the window's end, so the simulator's activity,
// started at the window's first edge, covers the window alone.
module are_power_window;

  localparam longint FIRST_TRANSFER = 33 * 64;
  localparam longint LAST_TRANSFER = 168 * 64;

  longint transfers = 0;
  longint expected_from_ps = -1;
  longint from_ps = -1;

  initial begin
    void'($value$plusargs("power_from_ps=%d", expected_from_ps));
  end

  // Count beats taken by the ingress
  always @(posedge are_tb.bus.clk) begin
    if (are_tb.bus.rst_n === 1'b1 && are_tb.bus.in_valid === 1'b1 && are_tb.bus.in_ready === 1'b1) begin
      transfers++;
      if (transfers == FIRST_TRANSFER) begin
        from_ps = longint'($realtime * 1000.0 + 0.5);
        $display("power_window: from %0d ps at beat %0d", from_ps, transfers);
        if (expected_from_ps >= 0 && from_ps != expected_from_ps)
          $error("power_window: the window starts at %0d ps, the activity at %0d ps", from_ps, expected_from_ps);
        if (expected_from_ps < 0)
          $finish;
      end
      if (transfers == LAST_TRANSFER) begin
        $display("power_window: to %0d ps at beat %0d, %0d cycles", longint'($realtime * 1000.0 + 0.5), transfers,
                 LAST_TRANSFER - FIRST_TRANSFER);
        $finish;
      end
    end
  end

endmodule
