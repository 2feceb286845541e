# LIMITS
set utilisation_range {texel_bank {48.0 52.0}}
set slvt_max          25.0
set hold_area_max     10.0
set move_max_um       1.0
set added_max         3.0

set failures 0
proc judge {name value limit ok} {
    global failures
    if {$ok} {
        puts [format "PASS %-16s %s (%s)" $name $value $limit]
    } else {
        puts [format "FAIL %-16s %s (%s)" $name $value $limit]
        incr failures
    }
}

proc um {value} { return [ord::dbu_to_microns $value] }

# Fill and decap cells are left out of every count. Taps count towards area only.
proc cell_class {master} {
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
        return fill
    }
    if {[$master isBlock]} { return macro }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} { return tap }
    return cell
}

# INPUTS
foreach name {SIZE_DB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "$name must name a database"
    }
}
set revision [expr {[info exists ::env(SIZE_REVISION)] ? $::env(SIZE_REVISION) : "A0"}]
if {$revision ni {A0 B0}} {
    error "SIZE_REVISION must be A0 or B0, not $revision"
}
set hold_pattern [expr {[info exists ::env(SIZE_HOLD_PATTERN)] ? $::env(SIZE_HOLD_PATTERN) : "hold*"}]

read_db $::env(SIZE_DB)
set block [ord::get_db_block]
set design [$block getName]
puts "size check: $design, [file tail $::env(SIZE_DB)], revision $revision"

# AREA AND CELL COUNTS
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
set holds 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    switch $class {
        macro { set macro_area [expr {$macro_area + $area}] }
        tap   { set tap_area [expr {$tap_area + $area}] }
        cell {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[string match *_SL [$master getName]]} { incr slvt }
            if {[string match $hold_pattern [$inst getName]]} {
                incr holds
                set hold_area [expr {$hold_area + $area}]
            }
        }
    }
}
if {$cells == 0} {
    error "no standard cells in $design"
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# UTILISATION
# Standard cells with taps, without fill, plus macros, over the core area.
set utilisation [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set figure [format "%.1f%% of %.0f um2 (cells %.0f, taps %.0f, macros %.0f um2)" \
    $utilisation $core_area $cell_area $tap_area $macro_area]
if {[dict exists $utilisation_range $design]} {
    lassign [dict get $utilisation_range $design] low high
    judge utilisation $figure "$low to $high%" [expr {$utilisation >= $low && $utilisation <= $high}]
} else {
    puts [format "     %-16s %s (no target at this level)" utilisation $figure]
}

# SLVT SHARE
set slvt_share [expr {100.0 * $slvt / $cells}]
judge slvt_share [format "%.1f%%, %d of %d cells" $slvt_share $slvt $cells] "at most $slvt_max%" \
    [expr {$slvt_share <= $slvt_max}]

# HOLD BUFFERS
# Cells that hold repair inserted are found by their instance names. The limit binds from B0 on.
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%.1f%% of cell area, %d cells named %s, %.1f um2" $hold_share $holds $hold_pattern $hold_area]
if {$revision eq "B0"} {
    judge hold_area $figure "under $hold_area_max%" [expr {$hold_share < $hold_area_max}]
} else {
    puts [format "     %-16s %s (limit of %s%% from B0 on)" hold_area $figure $hold_area_max]
}

# ECO AGAINST ITS START
# Instances are matched by name. A moved cell is measured at its origin, and a removed one counts
# as a failure because the ECO may only add, resize and swap.
if {[info exists ::env(SIZE_START_DB)] && $::env(SIZE_START_DB) ne ""} {
    if {![file exists $::env(SIZE_START_DB)]} {
        error "SIZE_START_DB names no file: $::env(SIZE_START_DB)"
    }
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $::env(SIZE_START_DB)
    set start_block [[$start_db getChip] getBlock]
    if {[$start_block getName] ne $design} {
        error "start database holds [$start_block getName], not $design"
    }

    set start_places {}
    foreach inst [$start_block getInsts] {
        if {[cell_class [$inst getMaster]] in {fill tap}} continue
        dict set start_places [$inst getName] [$inst getLocation]
    }
    set start_count [dict size $start_places]

    set added 0
    set found 0
    set largest 0.0
    set largest_name none
    foreach inst [$block getInsts] {
        if {[cell_class [$inst getMaster]] in {fill tap}} continue
        set name [$inst getName]
        if {![dict exists $start_places $name]} {
            incr added
            continue
        }
        incr found
        lassign [dict get $start_places $name] start_x start_y
        lassign [$inst getLocation] x y
        set move [expr {hypot([um [expr {$x - $start_x}]], [um [expr {$y - $start_y}]])}]
        if {$move > $largest} {
            set largest $move
            set largest_name $name
        }
    }
    set removed [expr {$start_count - $found}]
    set added_share [expr {100.0 * $added / $start_count}]

    puts "eco start: [file tail $::env(SIZE_START_DB)], $start_count instances without taps and fill"
    judge largest_move [format "%.3f um (%s)" $largest [string map {\\ ""} $largest_name]] "at most $move_max_um um" \
        [expr {$largest <= $move_max_um}]
    judge added [format "%.2f%%, %d instances" $added_share $added] "at most $added_max%" \
        [expr {$added_share <= $added_max}]
    judge removed "$removed instances" "none" [expr {$removed == 0}]
}

if {$failures} {
    puts "size check: $failures limits missed"
    exit 1
}
puts "size check: every limit met"
