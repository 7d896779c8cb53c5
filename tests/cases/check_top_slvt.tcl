# expect: slvt_share SLVT
# Every standard cell that has an SLVT twin swapped to it, the spare cells aside, which are held
# by dont_touch.
read_db $::env(CASE_ODB)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {![regsub {_(R|L)$} $name _SL twin]} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL"} {
    $inst swapMaster $master
  }
}
write_db $::env(CASE_OUT)
