# LIBRARIES OF ONE LEVEL AT ONE CORNER
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
source $::env(LAYOUT_DIR)/scripts/read_corner.tcl
if {$level eq "link_partition"} {
  read_liberty $library_dir/fakeregfile_64x64.lib
} else {
  read_liberty $library_dir/fakeregfile_128x64.lib
  read_liberty $::env(HANDOFF_PARTITION_DIR)/link_partition_$corner.lib
}
