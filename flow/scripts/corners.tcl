# Liberty views at the slow and fast corners, LVT and SLVT, and the fakeram macros in both.
# Setup is repaired at the slow corner and hold at the fast one, in one session.
set asap7 $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [glob $asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*] 0]
    }
  }
  # The fakeram views are typical only; the SDC's derates widen them.
  foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
    read_liberty -corner $corner $asap7/lib/NLDM/$macro.lib
  }
}
