# A copy of the scan-swapped database in which 3,000 gated flip-flops take the free-running clock
read_db $::env(RUN_DIR)/2_5_scan.odb
set block [ord::get_db_block]
set clock [$block findNet clk]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$moved >= 3000 || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [[$pin getNet] getName] eq "clk"} {
    continue
  }
  $pin disconnect
  $pin connect $clock
  incr moved
}
puts "moved $moved flip-flops onto clk"
write_db $::env(RUN_DIR)/2_5_scan_ungated.odb
