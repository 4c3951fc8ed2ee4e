# Channels between the tracks of rdc_cluster, and each track's start utilization

set channel_limit 25.0
set target_utilization 0.52
set utilization_tolerance 0.01
set track_master rdc_track
set failures 0

proc open_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc microns {block value} {
    return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# Top database
if {[info exists ::env(CHANNEL_DB)]} {
    set top_path $::env(CHANNEL_DB)
} else {
    set top_path ""
    foreach stage {final 4_place 2_floorplan} {
        if {[file exists build/rdc_cluster/$stage.odb]} {
            set top_path build/rdc_cluster/$stage.odb
            break
        }
    }
}
if {$top_path eq "" || ![file exists $top_path]} {
    puts "channel_width: FAIL no database of rdc_cluster"
    puts "track_utilization: FAIL no database of rdc_cluster"
    exit 1
}
puts "database $top_path"
set top [open_block $top_path]

set tracks {}
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq $track_master} {
        lappend tracks $inst
    }
}
if {[llength $tracks] != 4} {
    puts "channel_width: FAIL found [llength $tracks] instances of $track_master, expected 4"
    puts "track_utilization: FAIL found [llength $tracks] instances of $track_master, expected 4"
    exit 1
}

# Neighbours
# A track's neighbour to the north is the nearest track above it that shares
# part of its x span, and likewise to the east with the y span.
set channels {}
foreach inst $tracks {
    set box [$inst getBBox]
    foreach {side low high start} {north xMin xMax yMin east yMin yMax xMin} {
        set nearest ""
        foreach other $tracks {
            if {$other eq $inst} {
                continue
            }
            set other_box [$other getBBox]
            set overlap [expr {min([$box $high], [$other_box $high]) - max([$box $low], [$other_box $low])}]
            if {$overlap <= 0 || [$other_box $start] <= [$box $start]} {
                continue
            }
            if {$nearest eq "" || [$other_box $start] < [[$nearest getBBox] $start]} {
                set nearest $other
            }
        }
        if {$nearest ne ""} {
            lappend channels [list $side $inst $nearest]
        }
    }
}
if {![llength $channels]} {
    puts "channel_width: FAIL no two tracks are neighbours"
    exit 1
}

# Gaps, and cells inside each channel
set widest 0.0
set channel_failures 0
foreach channel $channels {
    lassign $channel side near far
    set near_box [$near getBBox]
    set far_box [$far getBBox]
    if {$side eq "north"} {
        set region [list [expr {max([$near_box xMin], [$far_box xMin])}] [$near_box yMax] \
            [expr {min([$near_box xMax], [$far_box xMax])}] [$far_box yMin]]
        set gap [microns $top [expr {[$far_box yMin] - [$near_box yMax]}]]
    } else {
        set region [list [$near_box xMax] [expr {max([$near_box yMin], [$far_box yMin])}] \
            [$far_box xMin] [expr {min([$near_box yMax], [$far_box yMax])}]]
        set gap [microns $top [expr {[$far_box xMin] - [$near_box xMax]}]]
    }
    lassign $region left bottom right top_edge
    set cells 0
    foreach inst [$top getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top_edge} {
            incr cells
        }
    }
    set verdict PASS
    set note ""
    if {$gap > $channel_limit + 1e-6 || $gap < 0} {
        set verdict FAIL
    }
    if {$cells} {
        set verdict FAIL
        set note ", $cells cells inside"
    }
    if {$verdict eq "FAIL"} {
        incr channel_failures
    }
    set widest [expr {max($widest, $gap)}]
    puts [format "%s channel %s to %s: %.2f um (limit %.1f um)%s" $verdict \
        [$near getName] [$far getName] $gap $channel_limit $note]
}
if {$channel_failures} {
    incr failures
    puts [format "channel_width: FAIL %d of %d channels miss, widest %.2f um, limit %.1f um, %s" \
        $channel_failures [llength $channels] $widest $channel_limit $top_path]
} else {
    puts [format "channel_width: PASS %d channels, widest %.2f um, limit %.1f um, %s" \
        [llength $channels] $widest $channel_limit $top_path]
}

# Start utilization of each placed track
# The track's own check measures the floorplanned partition. Here every
# instance in the top must have that partition's outline, because a top built
# from an older abstract holds a partition whose start nobody measured.
set floorplan_path build/rdc_track/2_floorplan.odb
if {[info exists ::env(CHANNEL_TRACK_FLOORPLAN)]} {
    set floorplan_path $::env(CHANNEL_TRACK_FLOORPLAN)
}
if {![file exists $floorplan_path]} {
    puts "track_utilization: FAIL $floorplan_path is missing"
    exit 1
}
set floorplan [open_block $floorplan_path]
set cell_area 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
}
set row_area 0.0
foreach row [$floorplan getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
if {$row_area <= 0} {
    puts "track_utilization: FAIL $floorplan_path has no rows"
    exit 1
}
set utilization [expr {$cell_area / $row_area}]
set outline [list [microns $floorplan [[$floorplan getDieArea] dx]] [microns $floorplan [[$floorplan getDieArea] dy]]]

set utilization_failures 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tracks] {
    set master [$inst getMaster]
    set size [list [microns $top [$master getWidth]] [microns $top [$master getHeight]]]
    set verdict PASS
    set note ""
    if {abs([lindex $size 0] - [lindex $outline 0]) > 0.005 || abs([lindex $size 1] - [lindex $outline 1]) > 0.005} {
        set verdict FAIL
        set note [format ", outline %.2f x %.2f um against the floorplanned %.2f x %.2f um" {*}$size {*}$outline]
    }
    if {abs($utilization - $target_utilization) > $utilization_tolerance} {
        set verdict FAIL
    }
    if {$verdict eq "FAIL"} {
        incr utilization_failures
    }
    puts [format "%s %s start utilization %.1f%% (target %.0f%%)%s" $verdict [$inst getName] \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}] $note]
}
if {$utilization_failures} {
    incr failures
    puts [format "track_utilization: FAIL %d of 4 tracks, start %.1f%%, target %.0f%%, %s and %s" \
        $utilization_failures [expr {100 * $utilization}] [expr {100 * $target_utilization}] $floorplan_path $top_path]
} else {
    puts [format "track_utilization: PASS 4 tracks at %.1f%%, target %.0f%%, %s and %s" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}] $floorplan_path $top_path]
}

if {$failures} {
    exit 1
}
