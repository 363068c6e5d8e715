# Deliberate fault for the CI checks: ten cells lose their VDD connection.
source flow/load.tcl
load_design $::env(INPUT)
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  [$inst findITerm VDD] disconnect
  if {[incr count] == 10} {
    break
  }
}
write_db $out/fault.odb
