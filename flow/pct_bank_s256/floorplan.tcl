# pct_bank_s256 floorplan

source [file dirname [info script]]/../pct_bank/setup.tcl
source [file dirname [info script]]/../common/scan.tcl

read_verilog $::env(BANK_NETLIST)
link_design pct_bank_s256
prepare_design

set block [ord::get_db_block]
set db [ord::get_db]
proc area_of {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Memories
# Row memories stand in two columns against the west and east edges, ways 0 and 1 on the west
# and 2 and 3 on the east, every pin facing the middle. The lower ones are flipped, so that the
# read data of all four ends at mid-height. The tag memories, 8.36 um wide, stand back to back
# in pairs down the middle above the flowlet memory, which is as wide as a pair: each tag faces
# the channel where its ways are merged and selected, its read data at mid-height too.
proc memories_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    lsort -dictionary $found
}
set data [memories_of fakeram7_256x256]
set tags [memories_of fakeram7_256x32]
set flowlet [memories_of fakeram_256x64]
if {[llength $data] != 4 || [llength $tags] != 4 || [llength $flowlet] != 1} {
    error "floorplan: expected 4 data, 4 tag and 1 flowlet memories, found $data / $tags / $flowlet"
}
set halo 2.0
set gap [expr {2 * $halo}]
set data_width 33.25
set data_height 84.0
set tag_width 8.36
set tag_height 42.0
set flowlet_width 16.72
set flowlet_height 42.0
set south 8.1
set upper_y [expr {$south + $data_height + $gap}]
set lower_tag_y [expr {$south + $flowlet_height + $gap}]
set upper_tag_y [expr {$lower_tag_y + $tag_height + $gap}]

# Outline
# The outline was frozen at 108.432 x 189.810 um (703 rows) once both derivative levels routed at
# 54% (doc/plan.rst, "Outline freeze"), so that a netlist change moves no memory and no pin. The
# width is the base bank's, so the top keeps its row of banks and every x of its pins. The
# height that the netlist needs at 54% is still worked out here, and the floorplan stops if it
# exceeds the frozen one: the netlist's area grows by the scan flops' extra width, by 14.5% for
# the tree, timing repair and the hold buffers at the memory inputs and 2.5% for spares, and by
# one tap for every 25 um of row, and that must be 54% of the core left beside the memories and
# their halos. The base allows 10% for the tree and repair; the first routed derivative grew
# its logic by 17% in all, because its wires are longer, and read 55.7% on the height that 10%
# gave.
set width 108.432
set frozen_rows 703
set cells 0.0
set scan 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cells [expr {$cells + [area_of $master]}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set scan [expr {$scan + [area_of [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]] - [area_of $master]}]
    }
}
set columns [expr {2 * ($data_width + $halo) * (2 * $data_height + 2 * $gap)}]
set spine [expr {3 * ($flowlet_width + $gap) * ($tag_height + $gap)}]
set memories [expr {$columns + $spine}]
set tap [area_of [$db findMaster TAPCELL_ASAP7_75t_R]]
set rows [expr {int(ceil(($upper_y + $data_height + $halo) / 0.27 - 1e-6))}]
while 1 {
    set height [expr {$rows * 0.27}]
    set taps [expr {$rows * (ceil($width / 25.0) + 3) * $tap}]
    set needed [expr {($cells * 1.17 + $scan + $taps) / 0.54}]
    if {$width * $height - $memories >= $needed} break
    incr rows
}
puts [format "outline: the netlist needs %d rows at 54%% (cells %.0f um2, scan %.0f um2, taps %.0f um2, memories with halos %.0f um2, core %.0f um2); frozen at %d" \
    $rows $cells $scan $taps $memories $needed $frozen_rows]
if {$rows > $frozen_rows} {
    error "floorplan: the netlist needs $rows rows at 54% utilization, more than the frozen $frozen_rows"
}
set height [expr {$frozen_rows * 0.27}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

foreach {way side} {0 west 1 west 2 east 3 east} {
    set lower [expr {$way % 2 == 0}]
    set data_y [expr {$lower ? $south : $upper_y}]
    set tag_y [expr {$lower ? $lower_tag_y : $upper_tag_y}]
    if {$side eq "west"} {
        place_macro -macro_name [lindex $data $way] -location [list 0 $data_y] -orientation [expr {$lower ? "R180" : "MY"}]
        set tag_x [expr {($width - $flowlet_width) / 2}]
        place_macro -macro_name [lindex $tags $way] -location [list $tag_x $tag_y] -orientation [expr {$lower ? "MX" : "R0"}]
    } else {
        place_macro -macro_name [lindex $data $way] -location [list [expr {$width - $data_width}] $data_y] \
            -orientation [expr {$lower ? "MX" : "R0"}]
        set tag_x [expr {$width / 2}]
        place_macro -macro_name [lindex $tags $way] -location [list $tag_x $tag_y] -orientation [expr {$lower ? "R180" : "MY"}]
    }
}
place_macro -macro_name $flowlet -location [list [expr {($width - $flowlet_width) / 2}] $south] -orientation R0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Rows, halos and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# Pins
# Every signal pin keeps its x from the base bank's pin order, so that the top keeps the base's
# places. The north pins move up with the north edge. Each bit of the 29-bit tag and set buses
# keeps its place too: the set's two new bits take those of the base tag's two lowest.
source [file dirname [info script]]/../common/pins.tcl
set base_height 127.98
set renames {}
foreach bus {ack lkp} {
    dict set renames ${bus}_tag\[0\] ${bus}_set\[6\]
    dict set renames ${bus}_tag\[1\] ${bus}_set\[7\]
    for {set bit 2} {$bit < 23} {incr bit} {
        dict set renames ${bus}_tag\[$bit\] ${bus}_tag\[[expr {$bit - 2}]\]
    }
}
place_pins_from_order [file normalize [file dirname [info script]]/../../doc/pct_bank_pin_order.csv] \
    [expr {$base_height / 2}] [expr {$height - $base_height}] $renames

# North and south pins are on M5, like the straps, and must keep 0.1 um clear of every strap
# pair, because pins placed against a strap end were shorted to it after routing.
set strap_pair [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set strap_start [expr {$m5_strap_offset - $m5_strap_width / 2}]
set clear 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[[$shape getTechLayer] getName] ne "M5"} continue
    set x [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
    set into [expr {fmod($x - $strap_start + 0.1, $m5_strap_pitch)}]
    if {$into < $strap_pair + 0.2} {
        error [format "floorplan: pin %s at x = %.3f um is within 0.1 um of an M5 strap pair" [$bterm getName] $x]
    }
    incr clear
}
puts "floorplan: $clear M5 pins clear of the strap pairs"

# Scan flops
swap_scan_flops scan_en

write_db $build/2_1_floorplan.odb
