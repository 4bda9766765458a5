# pct_bank respin: the ECO logic wired into spare cells
#
# The respin's logic (eco/pct_bank_respin_logic.sv, mapped onto the spare types) is read as a
# gate netlist. Each gate takes the nearest free spare of its own master, near the base pins
# that it joins, and the sticky bit's flop takes a spare scan flop. Outputs take over the nets
# of the base's tie cells, so the base loads keep their nets. No cell moves or changes master.
# Sourced by respin.tcl; returns the nets whose pins changed. With BANK_RESPIN_TRIAL set in the
# environment it only writes the mapping and changes nothing.

set block [ord::get_db_block]

# Base nets behind the logic's ports: a net kept by name, the inverted output of a base
# register, the net of a tie cell that the output takes over, or the spare's own tie (keep)
set respin_ports {
    spare_low               keep
    tie_rule_set            {tie u_min_tree.u_tie_rule.u_tie}
    lookup_n                {qn lane_lkp[3]$_DFF_P_}
    chosen_ecn[0]           {net chosen_ecn[0]}
    chosen_ecn[1]           {net chosen_ecn[1]}
    chosen_ecn[2]           {net chosen_ecn[2]}
    chosen_ecn[3]           {net chosen_ecn[3]}
    chosen_ecn[4]           {net chosen_ecn[4]}
    chosen_ecn[5]           {net chosen_ecn[5]}
    chosen_ecn[6]           {net chosen_ecn[6]}
    chosen_ecn[7]           {net chosen_ecn[7]}
    chosen_ecn[8]           {net chosen_ecn[8]}
    chosen_ecn[9]           {net chosen_ecn[9]}
    read_valid_n            {qn u_status.valid$_DFF_P_}
    reset_n_n               {qn rst_n_q$_DFF_P_}
    saturated               {flop QN}
    saturated_next_n        {flop D}
}
# The new flop's output is bit 15 of the status word: through a spare buffer, it takes over
# this tie cell's net.
set respin_flop_output_tie u_status.u_reserved.u_tie
# The new flop goes near this register, whose output feeds its logic
set respin_flop_anchor {u_status.valid$_DFF_P_}

proc respin_fail {message} {
    error "respin: $message"
}

proc respin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc respin_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { respin_fail "no instance $name" }
    return $inst
}

proc respin_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { respin_fail "[$inst getName] has no pin $pin" }
    return $iterm
}

# Gates of the mapped logic: name -> {master {pin net ...}}
proc respin_read_gates {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set gates [dict create]
    foreach {all master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
        set connections {}
        foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*([^)]*?)\s*\)} $pins] {
            lappend connections $pin [string map {"\\" "" " " ""} $net]
        }
        dict set gates $name [list $master $connections]
    }
    if {![dict size $gates]} { respin_fail "no gate in $path" }
    return $gates
}

# Spares by master: master -> list of instances, and the spare flops
proc respin_spares {} {
    set spares [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} continue
        dict lappend spares [[$inst getMaster] getName] $inst
    }
    return $spares
}

# A spare is free while its output drives nothing and every input is still on its cluster's
# tie net. A spare used as a constant keeps its input on the tie, so its output tells.
proc respin_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} { return 0 }
        } elseif {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_tie_* [$net getName]]} { return 0 }
        }
    }
    return 1
}

set gates [respin_read_gates $::env(BANK_RESPIN_LOGIC)]
set spares [respin_spares]

# Base connections of each port: the net, and the pins that anchor the gates on it
set port_net [dict create]
set port_anchor [dict create]
foreach {port source} $respin_ports {
    lassign $source kind name
    switch $kind {
        keep {
            set anchors {}
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} { respin_fail "no net $name for $port" }
            set anchors {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend anchors [respin_center $iterm] }
            }
            dict set port_net $port $net
        }
        qn {
            set iterm [respin_iterm [respin_inst $name] QN]
            set net [$iterm getNet]
            if {$net eq "NULL"} { respin_fail "$name has no QN net for $port" }
            set anchors [list [respin_center $iterm]]
            dict set port_net $port $net
        }
        tie {
            set iterm [respin_iterm [respin_inst $name] L]
            set net [$iterm getNet]
            if {$net eq "NULL"} { respin_fail "$name drives no net for $port" }
            set anchors {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} { lappend anchors [respin_center $load] }
            }
            foreach bterm [$net getBTerms] {
                foreach pin [$bterm getBPins] {
                    set box [$pin getBBox]
                    lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
            dict set port_net $port $net
        }
        flop {
            set anchors {}
        }
        default { respin_fail "unknown source $source for $port" }
    }
    dict set port_anchor $port $anchors
}

# Gate anchors
# Each gate's anchor is the mean of the base pins on its ports and of the anchors of the
# gates that share a net with it, settled over a few rounds, so that a gate between two
# places lands between them.
set internal [dict create]
dict for {name gate} $gates {
    foreach {pin net} [lindex $gate 1] {
        if {![dict exists $respin_ports $net]} { dict lappend internal $net $name }
    }
}
set anchor [dict create]
for {set round 0} {$round < 20} {incr round} {
    set next [dict create]
    dict for {name gate} $gates {
        set points {}
        foreach {pin net} [lindex $gate 1] {
            if {[dict exists $port_anchor $net]} {
                lappend points {*}[dict get $port_anchor $net]
            } elseif {[dict exists $internal $net]} {
                foreach other [dict get $internal $net] {
                    if {$other ne $name && [dict exists $anchor $other]} { lappend points [dict get $anchor $other] }
                }
            }
        }
        if {![llength $points]} continue
        set sx 0.0
        set sy 0.0
        foreach point $points {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        dict set next $name [list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]]
    }
    set anchor $next
}
if {[dict size $anchor] < [dict size $gates]} { respin_fail "gates with no base connection near them" }

# Spare choice
# Gates go in order of their distance to the nearest free spare of their master, the
# farthest first, so that no gate loses a near spare to one that has others close by.
# The nearest free spare of a list to a point. A cluster keeps its last free spare of each
# master while another cluster has one, so that every point of the bank stays within reach
# of a free spare of each kind after the change.
proc respin_nearest {inst_list point taken} {
    set left [dict create]
    foreach inst $inst_list {
        if {[dict exists $taken [$inst getName]] || ![respin_free $inst]} continue
        regexp {^spare_(\d+)_} [$inst getName] -> cluster
        dict incr left $cluster
    }
    foreach keep_last {1 0} {
        set best ""
        set best_distance inf
        foreach inst $inst_list {
            if {[dict exists $taken [$inst getName]] || ![respin_free $inst]} continue
            regexp {^spare_(\d+)_} [$inst getName] -> cluster
            if {$keep_last && [dict get $left $cluster] < 2} continue
            set box [$inst getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $point 0]) + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $point 1])}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best ne ""} break
    }
    list $best $best_distance
}
set taken [dict create]
set choice [dict create]
set waiting [dict keys $gates]
while {[llength $waiting]} {
    set worst ""
    set worst_distance -1
    foreach name $waiting {
        set master [lindex [dict get $gates $name] 0]
        if {![dict exists $spares $master]} { respin_fail "no spare of $master for $name" }
        lassign [respin_nearest [dict get $spares $master] [dict get $anchor $name] $taken] inst distance
        if {$inst eq ""} { respin_fail "no free spare of $master left for $name" }
        if {$distance > $worst_distance} {
            set worst $name
            set worst_distance $distance
            set worst_inst $inst
        }
    }
    dict set taken [$worst_inst getName] 1
    dict set choice $worst [list $worst_inst $worst_distance]
    set waiting [lsearch -all -inline -not -exact $waiting $worst]
}

# The flop: the free spare scan flop nearest the point halfway between its anchor register,
# beside the status word's pins, and the gate that drives its input
set flops {}
dict for {master list} $spares {
    if {[string match SDF* $master]} { lappend flops {*}$list }
}
set flop_point [respin_center [respin_iterm [respin_inst $respin_flop_anchor] QN]]
dict for {name gate} $gates {
    foreach {pin net} [lindex $gate 1] {
        if {[dict exists $respin_ports $net] && [dict get $respin_ports $net] eq {flop D}} {
            lassign [dict get $choice $name] inst
            set box [$inst getBBox]
            set flop_point [list [expr {([lindex $flop_point 0] + ([$box xMin] + [$box xMax]) / 2) / 2}] \
                                 [expr {([lindex $flop_point 1] + ([$box yMin] + [$box yMax]) / 2) / 2}]]
        }
    }
}
lassign [respin_nearest $flops $flop_point $taken] flop flop_distance
if {$flop eq ""} { respin_fail "no free spare scan flop" }

# Its neighbour: the nearest base scan flop on the free clock whose output feeds the next scan
# input directly. The new flop takes the neighbour's clock leaf and scan enable and enters the
# chain after it. A leaf behind a clock gate would pass no edge to set or clear the bit on an
# idle bank.
set box [$flop getBBox]
set flop_center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
set neighbour ""
set neighbour_distance inf
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set qn [[$inst findITerm QN] getNet]
    if {$qn eq "NULL"} continue
    if {![on_free_clock [[$inst findITerm CLK] getNet]]} continue
    set feeds 0
    foreach iterm [$qn getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set feeds 1 }
    }
    if {!$feeds} continue
    set point [respin_center [$inst findITerm QN]]
    set distance [expr {abs([lindex $point 0] - [lindex $flop_center 0]) + abs([lindex $point 1] - [lindex $flop_center 1])}]
    if {$distance < $neighbour_distance} {
        set neighbour $inst
        set neighbour_distance $distance
    }
}
if {$neighbour eq ""} { respin_fail "no scan flop to join" }

# The flop reaches its output pin through a spare buffer, as every output of the bank has one,
# taken half way between the flop and the pin.
set status_net [[respin_iterm [respin_inst $respin_flop_output_tie] L] getNet]
set pin_point ""
foreach bterm [$status_net getBTerms] {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set pin_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {$pin_point eq ""} { respin_fail "[$status_net getName] reaches no port" }
set buffer_point [list [expr {([lindex $flop_center 0] + [lindex $pin_point 0]) / 2}] \
                       [expr {([lindex $flop_center 1] + [lindex $pin_point 1]) / 2}]]
set buffers {}
dict for {master list} $spares {
    if {[string match BUF* $master]} { lappend buffers {*}$list }
}
lassign [respin_nearest $buffers $buffer_point $taken] buffer buffer_distance
if {$buffer eq ""} { respin_fail "no free spare buffer for [$status_net getName]" }

# Mapping report
set report [open $::env(BANK_RESPIN_MAP) w]
puts $report "# Respin gate mapping on [file tail $::env(BANK_RESPIN_BASE)], written by flow/pct_bank/respin_edits.tcl"
puts $report "# gate, master, spare, spare x um, spare y um, distance to the gate's anchor um (Manhattan)"
set total 0.0
set farthest 0.0
foreach name [lsort -dictionary [dict keys $choice]] {
    lassign [dict get $choice $name] inst distance
    set box [$inst getBBox]
    set distance [ord::dbu_to_microns $distance]
    set total [expr {$total + $distance}]
    set farthest [expr {max($farthest, $distance)}]
    puts $report [format "%s, %s, %s, %.2f, %.2f, %.2f" $name [lindex [dict get $gates $name] 0] [$inst getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $distance]
}
set box [$flop getBBox]
puts $report [format "saturated, %s, %s, %.2f, %.2f, %.2f" [[$flop getMaster] getName] [$flop getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns $flop_distance]]
set box [$buffer getBBox]
puts $report [format "status_buffer, %s, %s, %.2f, %.2f, %.2f" [[$buffer getMaster] getName] [$buffer getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns $buffer_distance]]
close $report
puts [format "respin: %d gates and 1 flop on spares, mean distance %.1f um, farthest %.1f um, flop %.1f um from its point between %s and its input gate, %.1f um from its scan neighbour %s" \
    [dict size $choice] [expr {$total / [dict size $choice]}] $farthest [ord::dbu_to_microns $flop_distance] $respin_flop_anchor \
    [ord::dbu_to_microns $neighbour_distance] [$neighbour getName]]
if {[info exists ::env(BANK_RESPIN_TRIAL)]} { return {} }

# Edits
set touched [dict create]
proc respin_touch {net} {
    upvar touched touched
    dict set touched [$net getName] $net
}
# A dont_touch net (a respin provision or a spare tie) keeps its mark; it is lifted only
# for the edit.
proc respin_connect {iterm net} {
    upvar touched touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        respin_touch $old
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    respin_touch $net
}

# Tie cells give up their nets to the outputs that take them over.
foreach {port source} $respin_ports {
    if {[lindex $source 0] ne "tie"} continue
    set iterm [respin_iterm [respin_inst [lindex $source 1]] L]
    respin_touch [$iterm getNet]
    $iterm disconnect
}

# The flop joins the neighbour's clock leaf and scan enable, and enters the chain after it:
# the neighbour's QN fed the next scan input, which now takes the new flop's QN.
set flop_net [dict create]
set output_tie [respin_iterm [respin_inst $respin_flop_output_tie] L]
respin_touch $status_net
$output_tie disconnect
set qn_net [odb::dbNet_create $block respin_saturated]
set d_net [odb::dbNet_create $block respin_saturated_next_n]
dict set flop_net QN $qn_net
dict set flop_net D $d_net
$flop setDoNotTouch 0
set neighbour_qn [[respin_iterm $neighbour QN] getNet]
set next_scan ""
foreach iterm [$neighbour_qn getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set next_scan $iterm }
}
if {$next_scan eq ""} { respin_fail "[$neighbour getName] drives no scan input" }
respin_connect [respin_iterm $flop CLK] [[respin_iterm $neighbour CLK] getNet]
respin_connect [respin_iterm $flop SE] [[respin_iterm $neighbour SE] getNet]
respin_connect [respin_iterm $flop SI] $neighbour_qn
respin_connect [respin_iterm $flop D] $d_net
respin_connect [respin_iterm $flop QN] $qn_net
respin_connect $next_scan $qn_net
$buffer setDoNotTouch 0
respin_connect [respin_iterm $buffer A] $qn_net
respin_connect [respin_iterm $buffer Y] $status_net
puts "respin: [$flop getName] on clock net [[[respin_iterm $flop CLK] getNet] getName], scan after [$neighbour getName], before [[$next_scan getInst] getName]"

# Gates
set gate_nets [dict create]
dict for {name entry} $choice {
    set inst [lindex $entry 0]
    $inst setDoNotTouch 0
    foreach {pin net} [lindex [dict get $gates $name] 1] {
        if {[dict exists $respin_ports $net]} {
            lassign [dict get $respin_ports $net] kind what
            if {$kind eq "keep"} continue
            set target [expr {$kind eq "flop" ? [dict get $flop_net $what] : [dict get $port_net $net]}]
        } else {
            if {![dict exists $gate_nets $net]} {
                dict set gate_nets $net [odb::dbNet_create $block respin_[string trim $net _]]
            }
            set target [dict get $gate_nets $net]
        }
        respin_connect [respin_iterm $inst $pin] $target
    }
}

# Every tie net now has its new driver, and nothing is left floating.
foreach {port source} $respin_ports {
    if {[lindex $source 0] ne "tie"} continue
    set net [dict get $port_net $port]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    if {$drivers != 1} { respin_fail "[$net getName] has $drivers drivers after the edits" }
}

dict values $touched
