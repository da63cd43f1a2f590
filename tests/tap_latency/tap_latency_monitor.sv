// counts clk_core cycles from each decision taken with ADAPT_EN to the end of that decision's
// tap update in one replica pair, pairing them oldest first as the RTL assertion does.
// dec_load is registered beside the decision, so it is high in cycle 1 and the decision
// itself loaded one edge earlier.
module tap_latency_monitor (
  input logic clk,
  input logic rst_n,
  input logic dec_load,
  input logic cfg_adapt_en,
  input logic update_done,
  input logic write_taps
);

  longint cycle = 0;
  longint open_decisions[$];
  int decisions = 0;
  int updates = 0;
  int writes = 0;
  int longest = -1;
  int unmatched = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      open_decisions.delete();
    end else begin
      if (update_done) begin
        if (open_decisions.size() > 0) begin
          automatic int latency = int'(cycle - open_decisions.pop_front()) + 1;
          if (latency > longest) longest = latency;
          updates++;
          if (write_taps) writes++;
        end else begin
          unmatched++;
        end
      end
      if (dec_load && cfg_adapt_en) begin
        open_decisions.push_back(cycle);
        decisions++;
      end
    end
  end

  final begin
    $display("TAP_LATENCY %m decisions %0d updates %0d writes %0d longest %0d open %0d unmatched %0d",
             decisions, updates, writes, longest, open_decisions.size(), unmatched);
  end

endmodule

bind pcc_replica_pair tap_latency_monitor tap_latency (
  .clk(clk),
  .rst_n(rst_n),
  .dec_load(dec_load),
  .cfg_adapt_en(cfg_adapt_en),
  .update_done(update_done),
  .write_taps(write_taps)
);
