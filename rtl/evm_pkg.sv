// Constants shared by the units of evm_analyzer
package evm_pkg;

  // Cycles from a lane's start to its out_valid, from doc/lane_schedule.rst
  localparam int LANE_OUT = 61;

  // Cycles from accept_valid to beam_valid in the combiner
  localparam int COMBINER_LATENCY = 25;

endpackage
