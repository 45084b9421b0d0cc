# The channel blockages serve the global placer alone. They go once it is
# done, because a DEF reader refuses a blockage that is both soft and
# partial, and the checks read the layout as DEF.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 162 "$removed channel blockages removed after global placement"
