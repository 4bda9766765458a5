# Signal pins from a committed pin order

# Release 1.1 drew every signal pin at the least width and area of its layer, and the
# abstracts that the top and the neighbors read hold these shapes, so every pin keeps them.
# Width and height in um.
set pin_sizes {M4 {0.084 0.024} M5 {0.024 0.084}}

# Every signal port is placed at the centre and on the layer that its row of the file gives.
# The file must name every signal port once and nothing else, so that a port added to or
# renamed in the netlist stops the floorplan rather than taking a place of the tool's choice.
# A taller outline of the same width gives rise, the growth in um: every pin above rise_above
# then moves north by it, so the north edge and the pins beside the north strip keep their
# places against it. A pin on the west or east edge moves by the rise rounded down to its
# layer's pitch, so that it stays on a track. renames maps a name of the file to the port
# that takes its place.
proc place_pins_from_order {path {rise_above ""} {rise 0} {renames {}}} {
    set block [ord::get_db_block]
    if {![file readable $path]} {
        error "pins: cannot read the pin order $path"
    }

    # Rows
    set file [open $path]
    set header {}
    set rows {}
    while {[gets $file line] >= 0} {
        if {$line eq "" || [string match "#*" $line]} continue
        if {$header eq ""} {
            set header [split $line ,]
            continue
        }
        lappend rows [split $line ,]
    }
    close $file
    if {$header ne {pin direction layer side order x_um y_um}} {
        error "pins: $path has the columns '[join $header ,]', not pin,direction,layer,side,order,x_um,y_um"
    }

    # Rows against the netlist's ports
    set faults {}
    set listed {}
    foreach row $rows {
        if {[dict exists $renames [lindex $row 0]]} {
            set row [lreplace $row 0 0 [dict get $renames [lindex $row 0]]]
        }
        lassign $row name direction layer side order x y
        if {[llength $row] != 7} {
            lappend faults "row '[join $row ,]' has [llength $row] fields"
            continue
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend faults "$name names no port"
        } elseif {[string tolower [$bterm getIoType]] ne $direction} {
            lappend faults "$name is an [string tolower [$bterm getIoType]] port, listed as $direction"
        }
        if {[dict exists $listed $name]} {
            lappend faults "$name is listed twice"
        }
        if {![dict exists $::pin_sizes $layer]} {
            lappend faults "$name is on $layer, which has no pin size"
        }
        if {![string is double -strict $x] || ![string is double -strict $y]} {
            lappend faults "$name has no position"
        }
        if {$rise_above ne "" && [string is double -strict $y] && $y > $rise_above} {
            set step $rise
            if {$side in {west east} && [dict exists $::pin_sizes $layer]} {
                set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
                set step [expr {$pitch * floor($rise / $pitch + 1e-6)}]
            }
            set row [lreplace $row 6 6 [format %.3f [expr {$y + $step}]]]
        }
        dict set listed $name $row
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $listed [$bterm getName]]} {
            lappend faults "port [$bterm getName] is not in the file"
        }
    }
    if {[llength $faults]} {
        foreach fault $faults {
            puts "pins: $fault"
        }
        error "pins: [llength $faults] faults in $path, first: [lindex $faults 0]"
    }

    # Placement
    dict for {name row} $listed {
        lassign $row name direction layer side order x y
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [dict get $::pin_sizes $layer]
    }

    # Every shape must have its row's centre and its layer's size, since the tool may move a pin
    # onto a track or lengthen it.
    set moved {}
    dict for {name row} $listed {
        lassign $row name direction layer side order x y
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set shape [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
                       [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
        set wanted [list $x $y {*}[dict get $::pin_sizes $layer]]
        foreach have $shape want $wanted {
            if {abs($have - $want) > 0.0005} {
                lappend moved [format "%s is %.3f %.3f, %.3f x %.3f um, not %s %s, %s x %s um" $name {*}$shape {*}$wanted]
                break
            }
        }
    }
    if {[llength $moved]} {
        error "pins: [llength $moved] pins are not where $path puts them, first: [lindex $moved 0]"
    }
    puts "pins: [dict size $listed] signal pins placed from $path"
}
