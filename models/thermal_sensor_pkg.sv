`timescale 1ns / 1ps

package thermal_sensor_pkg;

  // untrimmed conversion result, set by the testbench
  int temperature_code = 1600;

endpackage
