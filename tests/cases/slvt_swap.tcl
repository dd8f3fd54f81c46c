# ============================================================================
# slvt_swap.tcl    Slice with every RVT cell turned into SLVT
# ============================================================================

# openroad -exit tests/cases/slvt_swap.tcl writes
# build/crowfoot_slice/cases/slvt_swap.odb, on which check_vt_share.tcl must
# fail the slice. SOURCE_DB and CASE_DB name other databases.

set source [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "build/crowfoot_slice/3_place.odb"}]
set target [expr {[info exists ::env(CASE_DB)]   ? $::env(CASE_DB)   : "build/crowfoot_slice/cases/slvt_swap.odb"}]

set db [odb::dbDatabase_create]
odb::read_db $db $source
set block [[$db getChip] getBlock]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
}
puts "slvt_swap: $swapped cells swapped to SLVT"

file mkdir [file dirname $target]
odb::write_db $db $target
