# Spare cells for metal-only changes

# One cluster on each point of a square grid over the core, moved off the memories and their
# halos, one at each given place, and more wherever a stretch of row is still farther than
# reach from every cluster. Every input is tied low by the cluster's own tie cell, so an
# ECO cuts the tie above M1 and wires the cell in. Gates are dont_touch so that repair leaves
# them; the flop is not, since a dont_touch flop stops the tree builder. A cluster holds the
# same number of each gate, less or more for the masters given in weights.
proc add_spare_clusters {pitch reach masters extra_points share {weights {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set x0 [ord::dbu_to_microns [$core xMin]]
    set y0 [ord::dbu_to_microns [$core yMin]]
    set x1 [ord::dbu_to_microns [$core xMax]]
    set y1 [ord::dbu_to_microns [$core yMax]]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[ord::dbu_to_microns [$box xMin]] - 3}] [expr {[ord::dbu_to_microns [$box yMin]] - 3}] \
                                [expr {[ord::dbu_to_microns [$box xMax]] + 3}] [expr {[ord::dbu_to_microns [$box yMax]] + 3}]]
    }

    # Cluster places
    set points {}
    for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
        for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
            set point [off_keepouts $x $y $keepouts $x0 $y0 $x1 $y1]
            if {$point ne "" && hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < $pitch / 2} {
                lappend points $point
            }
        }
    }
    foreach point $extra_points {
        lappend points [off_keepouts {*}$point $keepouts $x0 $y0 $x1 $y1]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] % ([$box dy] * 8) >= [$box dy]} continue
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        for {set x [expr {[ord::dbu_to_microns [$box xMin]] + 1.0}]} {$x < [ord::dbu_to_microns [$box xMax]]} {set x [expr {$x + 3.0}]} {
            set nearest inf
            foreach point $points {
                set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
            }
            if {$nearest > $reach} { lappend points [list $x $y] }
        }
    }

    # Copies of each gate, so that the clusters hold the given share of the cell area
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
            set cells [expr {$cells + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    set gates 0.0
    set flop 0.0
    foreach name $masters {
        set master [$db findMaster $name]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[string match SDF* $name]} { set flop [expr {$flop + $area}] } else { set gates [expr {$gates + $area}] }
    }
    set tie [$db findMaster TIELOx1_ASAP7_75t_L]
    set copies [expr {max(1, int(ceil(($share * $cells / [llength $points] - $flop) / $gates)))}]

    set added 0.0
    set index 0
    foreach point $points {
        lassign $point x y
        set low [odb::dbNet_create $block spare_tie_$index]
        set cell [odb::dbInst_create $block $tie spare_${index}_tie]
        [$cell findITerm L] connect $low
        set placed [list $cell]
        foreach name $masters {
            set master [$db findMaster $name]
            set count [expr {[string match SDF* $name] ? 1 : max(1, $copies + ([dict exists $weights $name] ? [dict get $weights $name] : 0))}]
            for {set copy 0} {$copy < $count} {incr copy} {
                set cell [odb::dbInst_create $block $master spare_${index}_[string tolower [lindex [split $name _] 0]]_$copy]
                foreach term [$cell getITerms] {
                    if {[$term isInputSignal]} { $term connect $low }
                }
                if {![string match SDF* $name]} { $cell setDoNotTouch 1 }
                lappend placed $cell
                set added [expr {$added + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
            }
        }
        $low setDoNotTouch 1

        # Stack the cluster's cells in rows around the point; legalization settles them.
        set row 0
        set offset 0.0
        foreach cell $placed {
            set width [ord::dbu_to_microns [[$cell getMaster] getWidth]]
            if {$offset + $width > 4.0} {
                set offset 0.0
                incr row
            }
            $cell setLocation [ord::microns_to_dbu [expr {$x - 2.0 + $offset}]] [ord::microns_to_dbu [expr {$y + 0.27 * $row}]]
            $cell setPlacementStatus PLACED
            set offset [expr {$offset + $width}]
        }
        incr index
    }
    puts [format "spares: %d clusters of %d copies (%s), %.1f um2, %.2f%% of %.0f um2" \
        $index $copies $weights $added [expr {100.0 * $added / $cells}] $cells]
    return $points
}

# The nearest point outside every keep-out box and inside the core
proc off_keepouts {x y keepouts x0 y0 x1 y1 {depth 0}} {
    if {$depth > 4} { return "" }
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x <= $bx0 || $x >= $bx1 || $y <= $by0 || $y >= $by1} continue
        set moves {}
        foreach {dx dy} [list [expr {$bx0 - $x}] 0 [expr {$bx1 - $x}] 0 0 [expr {$by0 - $y}] 0 [expr {$by1 - $y}]] {
            set nx [expr {$x + $dx}]
            set ny [expr {$y + $dy}]
            if {$nx > $x0 + 2 && $nx < $x1 - 2 && $ny > $y0 + 1 && $ny < $y1 - 1} {
                lappend moves [list [expr {hypot($dx, $dy)}] $nx $ny]
            }
        }
        if {![llength $moves]} { return "" }
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        return [off_keepouts $x $y $keepouts $x0 $y0 $x1 $y1 [incr depth]]
    }
    return [list $x $y]
}
