# Scan insertion on the database

# Every DFFHQN becomes the SDFH of the same drive and threshold, under the same name, with
# SE on the enable net. Flops whose names match skip (synchronizers) stay as they are.
proc swap_scan_flops {enable_port {skip {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
        set name [$inst getName]
        set kept 0
        foreach pattern $skip {
            if {[string match $pattern $name]} { set kept 1 }
        }
        if {$kept} continue
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$term getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

# Chains of equal length, stitched by place. By default the flops are split by height into one
# band of rows per chain, south first, and each chain runs through strips of the given height,
# turning at the ends like a plough. With -columns 1 the bands are columns, west first, and each
# chain runs north through the west half of its column and back south through the east half, so
# that both of its ends lie at the south edge. -members stitches only the named flops, and no
# chain ends on a flop that matches -no_end. SDFH has only QN, so every link inverts, which a
# shift test allows for.
proc stitch_scan_chains {in_ports out_ports args} {
    set options [dict merge {-strip 10.0 -members {} -columns 0 -no_end {}} $args]
    set strip [dict get $options -strip]
    set block [ord::get_db_block]
    set flops {}
    set chosen [dict create]
    # The timer's names carry no escapes, the database's may.
    foreach name [dict get $options -members] { dict set chosen [string map {\\ ""} $name] 1 }
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[string match spare* [$inst getName]]} continue
        if {[dict size $chosen] && ![dict exists $chosen [string map {\\ ""} [$inst getName]]]} continue
        set box [$inst getBBox]
        lappend flops [list $inst [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                           [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set columns [dict get $options -columns]
    set flops [lsort -real -index [expr {$columns ? 1 : 2}] $flops]
    set chains [llength $in_ports]
    set length [expr {int(ceil([llength $flops] / double($chains)))}]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set share [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        if {$columns} {
            set half [expr {[llength $share] / 2}]
            set ordered [concat [plough [lrange $share 0 [expr {$half - 1}]] $strip 0] \
                             [plough [lrange $share $half end] $strip 1]]
        } else {
            set ordered [plough $share $strip 0]
        }

        # Chain end
        # A synchronizer's first stage at the end would drive the scan output beside its second
        # stage, so the last flop that is no synchronizer moves to the end.
        set last [expr {[llength $ordered] - 1}]
        while {$last >= 0 && [matches_any [lindex $ordered $last 0] [dict get $options -no_end]]} {
            incr last -1
        }
        if {$last >= 0 && $last < [llength $ordered] - 1} {
            set moved [lindex $ordered $last]
            set ordered [lreplace $ordered $last $last]
            lappend ordered $moved
        }

        set previous [[$block findBTerm [lindex $in_ports $chain]] getNet]
        foreach flop $ordered {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
                $output connect $previous
            }
        }
        set port [$block findBTerm [lindex $out_ports $chain]]
        set outside [$port getNet]
        # The RTL ties the scan outputs low; their drivers go, and the last flop drives the port.
        foreach term [$outside getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
                $term disconnect
                remove_dead_cell $driver
            }
        }
        $port disconnect
        $port connect $previous
        if {[llength [$outside getITerms]] == 0} { odb::dbNet_destroy $outside }
        lappend lengths [llength $ordered]
    }
    puts "scan: chains of [join $lengths {, }] flops stitched"
    return $lengths
}

proc matches_any {inst patterns} {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Flops in strips of the given height, south to north (or north to south), each strip taken
# the other way from the one before
proc plough {flops strip descending} {
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {int(floor([lindex $flop 2] / $strip))}] $flop
    }
    set order [lsort -integer [dict keys $rows]]
    if {$descending} { set order [lreverse $order] }
    set ordered {}
    set turn 0
    foreach row $order {
        set line [lsort -real -index 1 [dict get $rows $row]]
        if {$turn} { set line [lreverse $line] }
        lappend ordered {*}$line
        set turn [expr {!$turn}]
    }
    return $ordered
}

# A buffer or tie cell that drives nothing any more goes, and so does what fed it alone.
proc remove_dead_cell {inst} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$term isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return }
        }
    }
    set inputs {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$term isInputSignal]} { lappend inputs $net }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            remove_dead_cell [$driver getInst]
        }
    }
}

# Chains stitched again once the tree is built, leaf by leaf. The leaves are taken in a loop
# that starts and ends beside the scan ports: out along one half of the layout and back along
# the other (axis y: south half west to east, then north half east to west; axis x: west half
# south to north, then east half north to south). Each leaf's flops follow in plough order from
# the end nearest the link before. The leaves are dealt to the chains in loop order, each to
# the shortest chain so far, and one leaf is split at the end to balance the lengths, so that
# every chain runs out and back and nearly every link joins two flops of one leaf. Buffers
# that served only the old links go, and no chain ends on a flop that matches no_end.
proc restitch_scan_chains_by_leaf {in_ports out_ports members no_end axis} {
    set block [ord::get_db_block]
    set chosen [dict create]
    foreach name $members { dict set chosen [string map {\\ ""} $name] 1 }

    # Chain ends
    # Port buffers stand between each scan port and its chain, so the net of the first scan
    # input and the pin that takes the last flop's output are found by walking through them.
    set starts {}
    set ends {}
    foreach port $in_ports {
        set net [[$block findBTerm $port] getNet]
        while 1 {
            set next ""
            foreach term [$net getITerms] {
                if {[[$term getMTerm] getName] eq "SI"} { set next done; break }
                if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
                    set next [[[$term getInst] findITerm Y] getNet]
                }
            }
            if {$next eq "done" || $next eq ""} break
            set net $next
        }
        lappend starts $net
    }
    foreach port $out_ports {
        set sink ""
        set net [[$block findBTerm $port] getNet]
        # A buffer whose output also feeds logic belongs to the flop before it, not to the port.
        while 1 {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} { error "scan: $port has no driver" }
            set inst [$driver getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} break
            if {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] != 1} break
            set sink [$inst findITerm A]
            set net [$sink getNet]
        }
        if {$sink eq ""} { error "scan: $port has no buffer in front of it" }
        lappend ends $sink
    }

    # Flops of the chains, with their leaves
    set leaves [dict create]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![dict exists $chosen [string map {\\ ""} [$inst getName]]]} continue
        set leaf [[$inst findITerm CLK] getNet]
        set box [$inst getBBox]
        dict lappend leaves [$leaf getName] [list $inst [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        incr count
    }

    # Loop of leaves, by the mean place of each leaf's flops
    set die [$block getDieArea]
    set along [expr {$axis eq "y" ? 1 : 2}]
    set across [expr {$axis eq "y" ? 2 : 1}]
    set half [ord::dbu_to_microns [expr {$axis eq "y" ? ([$die yMin] + [$die yMax]) / 2 : ([$die xMin] + [$die xMax]) / 2}]]
    set out {}
    set back {}
    dict for {name flops} $leaves {
        set sum_along 0.0
        set sum_across 0.0
        foreach flop $flops {
            set sum_along [expr {$sum_along + [lindex $flop $along]}]
            set sum_across [expr {$sum_across + [lindex $flop $across]}]
        }
        set place [list $name [expr {$sum_along / [llength $flops]}]]
        if {$sum_across / [llength $flops] < $half} { lappend out $place } else { lappend back $place }
    }
    set order {}
    foreach place [concat [lsort -real -index 1 $out] [lsort -real -decreasing -index 1 $back]] {
        lappend order [lindex $place 0]
    }

    # Leaves dealt to the chains
    set chains [llength $in_ports]
    set pieces {}
    for {set chain 0} {$chain < $chains} {incr chain} { lappend pieces {} }
    set lengths [lrepeat $chains 0]
    set position 0
    foreach name $order {
        set shortest 0
        for {set chain 1} {$chain < $chains} {incr chain} {
            if {[lindex $lengths $chain] < [lindex $lengths $shortest]} { set shortest $chain }
        }
        lset pieces $shortest [concat [lindex $pieces $shortest] [list [list $position [dict get $leaves $name]]]]
        lset lengths $shortest [expr {[lindex $lengths $shortest] + [llength [dict get $leaves $name]]}]
        incr position
    }

    # Balance: the longest chain's last leaf gives flops to the shortest chain until the two
    # differ by one at most.
    while {$chains > 1} {
        set longest 0
        set shortest 0
        for {set chain 1} {$chain < $chains} {incr chain} {
            if {[lindex $lengths $chain] > [lindex $lengths $longest]} { set longest $chain }
            if {[lindex $lengths $chain] < [lindex $lengths $shortest]} { set shortest $chain }
        }
        set excess [expr {([lindex $lengths $longest] - [lindex $lengths $shortest]) / 2}]
        if {$excess < 1} break
        set given [lindex $pieces $longest end]
        lassign $given position flops
        set moved [expr {min($excess, [llength $flops] - 1)}]
        if {$moved < 1} { error "scan: the chains cannot be balanced" }
        lset pieces $longest end [list $position [lrange $flops 0 end-$moved]]
        set taken [lsort -integer -index 0 [concat [lindex $pieces $shortest] \
            [list [list $position [lrange $flops end-[expr {$moved - 1}] end]]]]]
        lset pieces $shortest $taken
        lset lengths $longest [expr {[lindex $lengths $longest] - $moved}]
        lset lengths $shortest [expr {[lindex $lengths $shortest] + $moved}]
    }

    # Old links
    foreach flop [concat {*}[dict values $leaves]] {
        set pin [[lindex $flop 0] findITerm SI]
        set net [$pin getNet]
        $pin disconnect
        if {$net ne "NULL" && [lsearch -exact $starts $net] < 0} { remove_link_buffers $net }
    }
    foreach sink $ends {
        $sink disconnect
    }

    # New links
    set links_across 0
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set part {}
        set last_x -1.0
        set last_y -1.0
        foreach piece [lindex $pieces $chain] {
            set line [plough [lindex $piece 1] 2.0 0]
            if {$last_x >= 0} {
                set head [lindex $line 0]
                set tail [lindex $line end]
                if {abs([lindex $tail 1] - $last_x) + abs([lindex $tail 2] - $last_y) <
                    abs([lindex $head 1] - $last_x) + abs([lindex $head 2] - $last_y)} {
                    set line [lreverse $line]
                }
            }
            lappend part {*}$line
            set last_x [lindex $part end 1]
            set last_y [lindex $part end 2]
        }

        # Chain end
        set last [expr {[llength $part] - 1}]
        while {$last >= 0 && [matches_any [lindex $part $last 0] $no_end]} { incr last -1 }
        if {$last >= 0 && $last < [llength $part] - 1} {
            set moved [lindex $part $last]
            set part [lreplace $part $last $last]
            lappend part $moved
        }

        set previous [lindex $starts $chain]
        set previous_leaf ""
        foreach flop $part {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set leaf [[$inst findITerm CLK] getNet]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr links_across }
            set previous_leaf $leaf
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
                $output connect $previous
            }
        }
        [lindex $ends $chain] connect $previous
        lappend lengths [llength $part]
    }
    puts "scan: chains of [join $lengths {, }] flops stitched again over [dict size $leaves] leaves,\
        $links_across links between leaves"
    return $lengths
}

# Buffers left driving nothing, back to the first cell that drives something else
proc remove_link_buffers {net} {
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$input eq "NULL"} return
        set net $input
    }
}
