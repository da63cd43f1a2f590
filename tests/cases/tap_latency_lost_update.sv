`timescale 1ns / 1ps

// drops one tap update strobe of replica pair 0 after its 100th update, so that
// the update of that decision never completes and the tap write bound is broken
module tap_latency_lost_update;

  int updates = 0;

  initial begin
    while (updates < 100) begin
      @(negedge bluestem_pcc_tb.clk_core);
      if (bluestem_pcc_tb.dut.replica.g_pair[0].u_pair.update_capture === 1'b1) updates++;
    end
    do @(negedge bluestem_pcc_tb.clk_core);
    while (bluestem_pcc_tb.dut.replica.g_pair[0].u_pair.update_capture !== 1'b1);
    force bluestem_pcc_tb.dut.replica.g_pair[0].u_pair.update_capture = 1'b0;
    @(negedge bluestem_pcc_tb.clk_core);
    release bluestem_pcc_tb.dut.replica.g_pair[0].u_pair.update_capture;
    $display("tap update strobe of pair 0 dropped at %0t", $realtime);
  end

endmodule

bind bluestem_pcc_tb tap_latency_lost_update tap_latency_lost_update ();
