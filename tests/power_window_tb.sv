// Times of the latency run's lookup phase, for the low-load power window
module power_window_tb;

  emt_tb u_bench ();

  realtime lookups_from_ns = -1.0;
  realtime last_insert_ack_ns = -1.0;

  // the lanes stay off through the reset, the clear and the inserts
  always @(posedge u_bench.lkp0_valid or posedge u_bench.lkp1_valid) begin
    if (lookups_from_ns < 0.0) begin
      lookups_from_ns = $realtime;
    end
  end

  always @(posedge u_bench.reg_ack) begin
    if (lookups_from_ns < 0.0) begin
      last_insert_ack_ns = $realtime;
    end
  end

  final begin
    $display("WINDOW last_register_ack_ns %0.3f", last_insert_ack_ns);
    $display("WINDOW lookups_from_ns %0.3f", lookups_from_ns);
    $display("WINDOW run_end_ns %0.3f", $realtime);
  end

endmodule
