# Block the SoC's M7 tracks (index mod 3 == 2 from the die's west edge)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$layer getWidth] / 2}]
set pitch [expr {round($::env(M7_TRACK_PITCH) * $dbu)}]
set offset [expr {round($::env(M7_TRACK_OFFSET) * $dbu)}]

set reserved 0
for {set track 2} {$offset + $track * $pitch + $half_width <= [$die xMax]} {incr track 3} {
  set centre [expr {$offset + $track * $pitch}]
  odb::dbObstruction_create $block $layer [expr {$centre - $half_width}] [$die yMin] \
    [expr {$centre + $half_width}] [$die yMax]
  incr reserved
}
utl::info FLW 921 "reserve_m7.tcl: $reserved M7 tracks kept free for the SoC"
