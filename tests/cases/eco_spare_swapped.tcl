# swaps one spare gate for another of its width, which the spare check must refuse
set spare [[ord::get_db_block] findInst spare_00_nand2_4]
if {$spare eq "NULL"} {
  error "eco change: no spare_00_nand2_4"
}
$spare setDoNotTouch 0
$spare swapMaster [[ord::get_db] findMaster NOR2x1_ASAP7_75t_R]
