`timescale 1ns / 1ps

// every reset held for 1 us from the start, longer than 8 cycles of the slowest clock
module fourstate_power_on (
  output logic rst_n
);

  initial begin
    rst_n = 1'b0;
    #1000;
    rst_n = 1'b1;
  end

endmodule
