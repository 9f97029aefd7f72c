# PARTITION OUTLINE
set db [ord::get_db]
set partition [$db findMaster link_partition]
if {$partition == "NULL"} {
  utl::error FLW 971 "No link_partition abstract is loaded"
}
set partition_width [expr {[$partition getWidth] / 1e3}]
set partition_height [expr {[$partition getHeight] / 1e3}]

# GRID
# Partition corners sit on a grid common to the sites and rows and to the M4
# and M5 tracks (0.432 um in x, 2.16 um in y), so that their M4 pins and M5
# supply pins land on the top's tracks.
set grid_x 0.432
set grid_y 2.16
set margin $::env(TOP_EDGE_MARGIN)
set channel $::env(TOP_CHANNEL)
set west [expr {round($margin / $grid_x) * $grid_x}]
set south [expr {round($margin / $grid_y) * $grid_y}]
set pitch [expr {ceil(($partition_height + $channel) / $grid_y) * $grid_y}]

# DIE AND TILE
# Four partitions stack along the west edge with equal margins south and
# north. The tile takes the north-east quarter, so the die is twice the
# partition column and its channel toward the tile.
set die_height [expr {2 * $south + 3 * $pitch + $partition_height}]
set tile_x [expr {ceil(($west + $partition_width + $channel) / 0.054) * 0.054}]
set tile_y [expr {$die_height / 2}]
set die_width [expr {2 * $tile_x}]
