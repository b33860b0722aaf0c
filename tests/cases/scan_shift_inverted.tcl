# expect: flush chain 3
# An inverter between scan_in[3] and the first scan flop of chain 3, so every bit leaves the chain inverted. The walk
# from the port passes the input buffer and the hold repair's delay cells.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[3]}] getNet]
set first ""
while {$first eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { set first $iterm }
    if {[regexp {^(BUF|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} { set next [[[$iterm getInst] findITerm Y] getNet] }
  }
  if {$first eq "" && $next eq ""} { error "scan_in\[3\] reaches no scan flop" }
  if {$first eq ""} { set net $next }
}
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] scan_case_inverter]
lassign [[$first getInst] getLocation] x y
$inverter setLocation $x $y
$inverter setPlacementStatus PLACED
[$inverter findITerm A] connect $net
$first disconnect
set inverted [odb::dbNet_create $block scan_case_inverted]
[$inverter findITerm Y] connect $inverted
$first connect $inverted
write_db $::env(CASE_DB)
