module power_window;

  string window;
  string dump_path;
  real window_ns = 16000.0;
  real start_ns;
  bit opened = 0;
  bit broken = 0;
  int transfers = 0;

  // the dump runs on to the end of the bench run, and its reader stops at the printed end time
  task automatic open_window();
    start_ns = $realtime;
    $display("POWER_WINDOW %s start_ns %0.3f end_ns %0.3f", window, start_ns, start_ns + window_ns);
    $dumpfile(dump_path);
    $dumpvars(0, bluestem_pcc_tb.dut);
    opened = 1;
  endtask

  initial begin
    if (!$value$plusargs("power_window=%s", window)) window = "";
    if (!$value$plusargs("power_dump=%s", dump_path)) dump_path = "power.vcd";
    void'($value$plusargs("power_window_ns=%f", window_ns));

    // idle: from 1 us after the root gate closes behind the first run
    if (window == "idle") begin
      wait (bluestem_pcc_tb.dut.running === 1'b1);
      wait (bluestem_pcc_tb.dut.gate_enable === 1'b0);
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
      if (window == "idle" && bluestem_pcc_tb.dut.gate_enable !== 1'b0) broken = 1;
      if (window == "load" && bluestem_pcc_tb.dut.running !== 1'b1) broken = 1;
      if (broken) $display("POWER_WINDOW broken at %0.3f ns", $realtime);
    end
  end

  final begin
    if (window != "" && !opened) $display("POWER_WINDOW never opened");
    if (opened && $realtime < start_ns + window_ns) $display("POWER_WINDOW cut short at %0.3f ns", $realtime);
  end

endmodule

bind bluestem_pcc_tb power_window power_window ();
