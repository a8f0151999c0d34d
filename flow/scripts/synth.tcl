# ORFS synthesis with clock gates inferred from register enables
# ORFS has no hook between generic mapping and flop mapping, so we wrap dfflibmap here.
# The "yosys -import" in the ORFS preamble skips commands that already exist, which keeps this wrapper in place.
proc dfflibmap {args} {
  set cell $::env(CLOCK_GATE_CELL)
  yosys clockgate -pos $cell ENA:CLK:GCLK

  # Test enable of every inferred gate on the scan enable port
  yosys cd $::env(DESIGN_NAME)
  foreach gate [yosys tee -q -s result.string select -list t:$cell n:\$* %i] {
    set name [string range $gate [expr {[string first / $gate] + 1}] end]
    yosys connect -port $name SE $::env(SCAN_ENABLE_PORT)
  }
  yosys cd
  yosys tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$cell

  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
