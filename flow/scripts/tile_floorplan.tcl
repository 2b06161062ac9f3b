# Tile floorplan

# swap the flops for scan flops
source $::env(PROJECT_FLOW)/scripts/scan_swap.tcl

# Size the core again, for the scan flops, for the buffer that placement
# puts on every port but the clock, and for the taps, so that the placed
# tile keeps the utilization of CORE_UTILIZATION. The platform puts an
# endcap at each end of a row and a tap every 25 um in alternate rows.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set ports [expr {[llength [$block getBTerms]] - 1}]
set area [expr {$area + $ports * [$buffer getWidth] * [$buffer getHeight] / $micron / $micron}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / $micron}]
set row_height [expr {[$site getHeight] / $micron}]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / $micron / $micron}]
set core_area [expr {$area * 100.0 / $::env(CORE_UTILIZATION)}]
for {set pass 0} {$pass < 2} {incr pass} {
    set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
    set rows [expr {int(round($core_area / $core_width / $row_height))}]
    set taps [expr {$rows * (2 + $core_width / 50.0)}]
    set core_area [expr {($area + $taps * $tap_area) * 100.0 / $::env(CORE_UTILIZATION)}]
}
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set rows [expr {int(round($core_area / $core_width / $row_height))}]
set sites [expr {int(round($core_width / $site_width))}]
puts [format "tile cells and port buffers %.1f um2, about %.0f taps, core of %d rows of %d sites" $area $taps $rows $sites]

# Keep the core on whole sites and rows, so that no row loses a site.
set left [expr {round($::env(CORE_MARGIN) / $site_width) * $site_width}]
set bottom [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
set right [expr {$left + $sites * $site_width}]
set top [expr {$bottom + $rows * $row_height}]
initialize_floorplan -die_area [list 0 0 [expr {$right + $left}] [expr {$top + $bottom}]] \
    -core_area [list $left $bottom $right $top] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# report the outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "tile die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}] \
    [expr {[$core dx] / $micron}] [expr {[$core dy] / $micron}]]
