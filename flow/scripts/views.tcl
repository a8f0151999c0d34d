# Liberty views at the slow corner, LVT and SLVT, and the fakeram macros
set asap7 $::env(FLOW_HOME)/platforms/asap7
# The kit's SIMPLE libraries put timing groups on output pins, which STA reports on every read.
suppress_message STA 1212
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*] 0]
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
  read_liberty $asap7/lib/NLDM/$macro.lib
}
