# ARE routing demand by window

source $::env(FLOW_DIR)/load.tcl
read_db $::env(CONGESTION_DB)

proc window_value {values key default} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return $default
}

# Cut the die into windows about 10 um wide and a tenth of its height high
set block [ord::get_db_block]
set die [$block getDieArea]
set columns [expr {max(1, round([$die dx] / 10000.0))}]
set rows 10
set window_x [expr {double([$die dx]) / $columns}]
set window_y [expr {double([$die dy]) / $rows}]

# Count each signal layer's tracks in a window, less the share kept back for detailed routing
set tech [[ord::get_db] getTech]
set adjustment 0.0
foreach {layers value} $::env(ROUTE_ADJUSTMENTS) {
    set adjustment $value
}
set layers {}
for {set level 2} {$level <= 7} {incr level} {
    set layer [$tech findLayer M$level]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set across [expr {$horizontal ? $window_y : $window_x}]
    dict set layers M$level [list $horizontal [expr {$across / [$layer getPitch] * (1 - $adjustment)}]]
}

# Take away the tracks that the macros block on the layers below M5
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x0 [expr {[$die xMin] + $column * $window_x}]
            set y0 [expr {[$die yMin] + $row * $window_y}]
            set dx [expr {min($x0 + $window_x, [$box xMax]) - max($x0, [$box xMin])}]
            set dy [expr {min($y0 + $window_y, [$box yMax]) - max($y0, [$box yMin])}]
            if {$dx > 0 && $dy > 0} {
                set share [expr {$dx * $dy / ($window_x * $window_y)}]
                dict set blocked "$column $row" [expr {[window_value $blocked "$column $row" 0.0] + $share}]
            }
        }
    }
}

# Add up each guide's length along its layer in every window that it crosses
# A guide covers every gcell that its route touches, pin and via gcells too, so the share reads above the router's
# own usage and compares layouts rather than giving overflow.
set demand {}
set guides 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        if {![dict exists $layers $name]} {
            continue
        }
        incr guides
        set horizontal [lindex [dict get $layers $name] 0]
        set box [$guide getBox]
        set first_column [expr {max(0, int(([$box xMin] - [$die xMin]) / $window_x))}]
        set last_column [expr {min($columns - 1, int(([$box xMax] - 1 - [$die xMin]) / $window_x))}]
        set first_row [expr {max(0, int(([$box yMin] - [$die yMin]) / $window_y))}]
        set last_row [expr {min($rows - 1, int(([$box yMax] - 1 - [$die yMin]) / $window_y))}]
        for {set column $first_column} {$column <= $last_column} {incr column} {
            for {set row $first_row} {$row <= $last_row} {incr row} {
                set x0 [expr {[$die xMin] + $column * $window_x}]
                set y0 [expr {[$die yMin] + $row * $window_y}]
                set dx [expr {min($x0 + $window_x, [$box xMax]) - max($x0, [$box xMin])}]
                set dy [expr {min($y0 + $window_y, [$box yMax]) - max($y0, [$box yMin])}]
                # A guide is one track wide and counts by the share of the window's length that it runs
                set share [expr {$horizontal ? $dx / $window_x * $dy / ([$box dy])
                                             : $dy / $window_y * $dx / ([$box dx])}]
                dict set demand "$column $row $name" [expr {[window_value $demand "$column $row $name" 0.0] + $share}]
            }
        }
    }
}
puts "congestion: $guides guides in $columns x $rows windows of [format %.1f [expr {$window_x / 1000.0}]] x [format %.1f [expr {$window_y / 1000.0}]] um"

# Rate each window by its fullest direction, and list the worst
set rated {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set used {0 0.0 1 0.0}
        set tracks {0 0.0 1 0.0}
        set covered [window_value $blocked "$column $row" 0.0]
        dict for {name entry} $layers {
            lassign $entry horizontal capacity
            if {[string index $name 1] < 5} {
                set capacity [expr {$capacity * max(0.0, 1.0 - $covered)}]
            }
            dict set used $horizontal [expr {[dict get $used $horizontal] + [window_value $demand "$column $row $name" 0.0]}]
            dict set tracks $horizontal [expr {[dict get $tracks $horizontal] + $capacity}]
        }
        set h [expr {[dict get $used 1] / max(1.0, [dict get $tracks 1])}]
        set v [expr {[dict get $used 0] / max(1.0, [dict get $tracks 0])}]
        lappend rated [list [expr {max($h, $v)}] $column $row $h $v]
    }
}
set report [open $::env(CONGESTION_REPORT) w]
puts $report "window_x_um window_y_um horizontal_use vertical_use"
foreach entry [lsort -real -decreasing -index 0 $rated] {
    lassign $entry worst column row h v
    set x [expr {([$die xMin] + ($column + 0.5) * $window_x) / 1000.0}]
    set y [expr {([$die yMin] + ($row + 0.5) * $window_y) / 1000.0}]
    puts $report [format "%.1f %.1f %.3f %.3f" $x $y $h $v]
}
close $report
foreach entry [lrange [lsort -real -decreasing -index 0 $rated] 0 4] {
    lassign $entry worst column row h v
    set x [expr {([$die xMin] + ($column + 0.5) * $window_x) / 1000.0}]
    set y [expr {([$die yMin] + ($row + 0.5) * $window_y) / 1000.0}]
    puts [format "congestion: window at (%.1f, %.1f) um, horizontal %.0f%%, vertical %.0f%% of the tracks left to routing" \
        $x $y [expr {100 * $h}] [expr {100 * $v}]]
}
