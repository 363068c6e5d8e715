# The candidate input is mirrored to the east of the keep-out, away from its west pins and the
# distributor, so that every net between them passes the keep-out.
read_db $::env(INPUT)
set block [ord::get_db_block]
set width [[$block getDieArea] dx]
foreach inst [$block getInsts] {
  if {[string match u_candidate_input* [$inst getName]] && ![$inst isFixed]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$width - $x - [[$inst getMaster] getWidth]}] $y
  }
}
write_db $::env(CASE_OUTPUT)
