# Hand-off views of evm_analyzer from the final database, one part per session
set asap7 $::env(FLOW_HOME)/platforms/asap7
set out $::env(HANDOFF_DIR)
set part $::env(HANDOFF_PART)
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

# Abstract, netlists and extracted parasitics
if {$part eq "views"} {
  write_abstract_lef -bloat_occupied_layers $out/evm_analyzer.lef

  # The logical netlist leaves out taps, fillers and decaps, which have no Liberty view.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/evm_analyzer.v
  write_verilog -include_pwr_gnd $out/evm_analyzer_physical.v

  # ASAP7 has one extraction rule set, so each corner's SPEF is written from the same extraction.
  set spef_corners $::env(EXTRACT_CORNERS)
  if {[llength $spef_corners]} {
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        incr routed
      }
    }
    if {$routed == 0} {
      error "[file tail $::env(FINAL_ODB)] has no routed net to extract"
    }
    source flow/scripts/cut_rc.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
    foreach corner $spef_corners {
      write_spef $out/evm_analyzer_$corner.spef
    }
  }
  exit
}

# Liberty views of one corner
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
suppress_message STA 1212

# The kit's ICG cells condition their clock arc on ENA and SE. With that condition the timer found
# no path into the registers behind a gate enabled from an input, such as the tone input's port
# registers, and run 31's models had no arc for 214 inputs. The session reads a run-time copy of
# the sequential Liberty without the condition.
set liberty_copies [file join [file dirname $out] handoff_liberty]
file mkdir $liberty_copies
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set lib [lindex [glob $asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*] 0]
    if {$group eq "SEQ"} {
      set text [exec zcat -f $lib]
      set conditions [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
      if {$conditions == 0} {
        error "[file tail $lib] has no ICG clock arc condition to take out"
      }
      set lib $liberty_copies/asap7sc7p5t_SEQ_${vt}_${process}.lib
      set copy [open $lib w]
      puts -nonewline $copy $text
      close $copy
    }
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
  read_liberty $asap7/lib/NLDM/$macro.lib
}
set spef $out/evm_analyzer_$corner.spef
set ::clock_tree_built 1

# Constraints of one mode as the timer reads them, with each port's reference register picked on the extracted tree
if {$part eq "sdc"} {
  set mode $::env(MODE)
  read_spef $spef
  read_sdc flow/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/evm_analyzer_$mode.sdc
  exit
}

# Timing model of one corner in functional mode
# write_timing_model counts the clock port's driving cell into every arc, so the model reads a copy of the
# functional SDC with the common constraints inlined and set_driving_cell left out.
set copy $::env(MODEL_SDC)
set source [open flow/constraints/func.sdc]
set text [read $source]
close $source
set source [open flow/constraints/common.sdc]
set common [join [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\M}] \n]
close $source
if {[string first "source flow/constraints/common.sdc" $text] < 0} {
  error "func.sdc no longer sources common.sdc, so the copy would keep its driving cells"
}
set sink [open $copy w]
puts $sink [string map [list "source flow/constraints/common.sdc" $common] $text]
close $sink

# The SPEF goes in before the SDC for its reference registers and again after it for the SDC's output loads.
read_spef $spef
read_sdc $copy
set_propagated_clock [all_clocks]
read_spef $spef
write_timing_model -library_name evm_analyzer_$corner -cell_name evm_analyzer $out/evm_analyzer_$corner.lib
