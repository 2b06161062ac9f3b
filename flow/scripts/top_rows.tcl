# Rows of the middle channels

# The north and south ports stand over the channels between columns 3
# and 4. Their buffers, legalized into those channels' rows, drew some
# 390 nets into 4.6 um, which global routing could not pass. Remove the
# rows there, with their end caps, so that the buffers stand in the edge
# bands and the strip, and the ports cross the tiles on M7 as planned.
set block [ord::get_db_block]
set channels {}
foreach row {t b} {
    set left [[$block findInst u_tile_${row}3] getBBox]
    set right [[$block findInst u_tile_${row}4] getBBox]
    lappend channels [list [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
}
proc inside {box channel} {
    lassign $channel x1 y1 x2 y2
    return [expr {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2}]
}

set removed_cells 0
foreach inst [$block getInsts] {
    foreach channel $channels {
        if {[inside [$inst getBBox] $channel]} {
            odb::dbInst_destroy $inst
            incr removed_cells
            break
        }
    }
}
set removed_rows 0
foreach row [$block getRows] {
    foreach channel $channels {
        if {[inside [$row getBBox] $channel]} {
            odb::dbRow_destroy $row
            incr removed_rows
            break
        }
    }
}
puts "middle channels: $removed_rows rows and $removed_cells end caps removed"
