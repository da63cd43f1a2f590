module power_window;

  string window;
  string dump_path;
  real window_ns = 16000.0;
  real start_ns;
  bit opened = 0;
  bit broken = 0;
  int transfers = 0;

  // the final netlist keeps the run controller's flip-flop outputs under their register names
`ifdef POWER_WINDOW_NETLIST
  wire running = bluestem_pcc_tb.dut.\run_ctrl.run_start || bluestem_pcc_tb.dut.\run_ctrl.run_active ;
  wire gate_enable = bluestem_pcc_tb.dut.\run_ctrl.gate_enable ;
`else
  wire running = bluestem_pcc_tb.dut.running;
  wire gate_enable = bluestem_pcc_tb.dut.gate_enable;
`endif

  task automatic open_window();
    start_ns = $realtime;
    $display("POWER_WINDOW %s start_ns %0.3f end_ns %0.3f", window, start_ns, start_ns + window_ns);
    opened = 1;
    $dumpfile(dump_path);
    $dumpvars(0, bluestem_pcc_tb.dut);
    #(window_ns);

    // The dump is closed through the model, because $dumpoff does nothing in Verilator 5.046 and
    // the rest of the run must stay out of the file. Changes at the end time itself are not written.
    $c("vlSymsp->_traceDumpClose();");
    $display("POWER_WINDOW dump closed at %0.3f ns", $realtime);
  endtask

  initial begin
    if (!$value$plusargs("power_window=%s", window)) window = "";
    if (!$value$plusargs("power_dump=%s", dump_path)) dump_path = "power.vcd";
    void'($value$plusargs("power_window_ns=%f", window_ns));

    // idle: from 1 us after the root gate closes behind the first run. A netlist simulated from
    // random initial values may show a run before the first reset, so the run is awaited after it.
    if (window == "idle") begin
      wait (bluestem_pcc_tb.rst_core_n === 1'b1);
      wait (running === 1'b1);
      wait (gate_enable === 1'b0);
      #1000.0;
      open_window();
    end

    // full load: from the 200th decision transferred in the first run
    if (window == "load") begin
      while (transfers < 200) begin
        @(posedge bluestem_pcc_tb.clk_core);
        if (bluestem_pcc_tb.dec_valid && bluestem_pcc_tb.dec_ready) transfers++;
      end
      open_window();
    end
  end

  // the state that defines the window must hold to its end
  always @(posedge bluestem_pcc_tb.clk_core) begin
    if (opened && $realtime <= start_ns + window_ns && !broken) begin
      if (window == "idle" && gate_enable !== 1'b0) broken = 1;
      if (window == "load" && running !== 1'b1) broken = 1;
      if (broken) $display("POWER_WINDOW broken at %0.3f ns", $realtime);
    end
  end

  final begin
    if (window != "" && !opened) $display("POWER_WINDOW never opened");
    if (opened && $realtime < start_ns + window_ns) $display("POWER_WINDOW cut short at %0.3f ns", $realtime);
  end

endmodule

bind bluestem_pcc_tb power_window power_window ();
