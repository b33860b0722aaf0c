# expect: HB4xp67_ASAP7_75t_L
# One buffer becomes the delay cell HB4xp67, which the platform's pattern bars, as a hold repair with freed delay
# cells leaves it.
read_db $::env(CASE_IN)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match BUFx*_ASAP7_75t_L [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster HB4xp67_ASAP7_75t_L]
    set swapped 1
    break
  }
}
if {!$swapped} { error "no buffer to swap" }
write_db $::env(CASE_OUT)
