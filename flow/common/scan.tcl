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
