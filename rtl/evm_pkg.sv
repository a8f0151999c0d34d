// Constants shared by the units of evm_analyzer
package evm_pkg;

  // Cycles from a lane's start to its out_valid, from doc/lane_schedule.rst
  localparam int LANE_OUT = 59;

endpackage
