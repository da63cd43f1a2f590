`timescale 1ns / 1ps

// power-on stimulus with no reset at all, so the registers start unknown
module fourstate_power_on (
  output logic rst_n
);

  initial rst_n = 1'b1;

endmodule
