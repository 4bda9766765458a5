# pct_bank floorplan

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl

read_verilog $::env(BANK_NETLIST)
link_design pct_bank
prepare_design

set block [ord::get_db_block]
set db [ord::get_db]
proc area_of {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Outline
# The outline was frozen with the RTL at 108.432 x 127.980 um (doc/plan.rst, "RTL freeze and
# die outline"), so that a netlist change moves no memory or pin. The width that the netlist
# needs is still worked out here, and the floorplan stops if it no longer fits.
# Utilization counts standard cells over the core less the memories and their halos, and it
# must reach no more than 54% with the clock tree, repair buffers, spares and taps in. The
# netlist's own area grows by the scan flops' extra width, and we hold back 10% for the tree,
# timing repair and the hold buffers at the memory inputs, 2.5% for spares and one tap for
# every 25 um of row.
set width 108.432
set height 127.980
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
set halo 2.0
set tap [area_of [$db findMaster TAPCELL_ASAP7_75t_R]]
set memories 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set wide [ord::dbu_to_microns [$master getWidth]]
    set tall [ord::dbu_to_microns [$master getHeight]]
    # Column memories stand against the core's edge and have a halo on three sides.
    set sides [expr {[$master getName] eq "fakeram_256x64" ? 2 : 1}]
    set memories [expr {$memories + ($wide + $sides * $halo) * ($tall + 2 * $halo)}]
}
set rows [expr {round($height / 0.27)}]
set taps [expr {$rows * (ceil($width / 25.0) + 3) * $tap}]
set needed [expr {($cells * 1.125 + $scan + $taps) / 0.54}]
set fit [expr {0.054 * ceil(($needed + $memories) / $height / 0.054)}]
puts [format "outline: %.3f x %.3f um, cells %.0f um2, scan %.0f um2, taps %.0f um2, memories with halos %.0f um2, width needed at 54%% %.3f um" \
    $width $height $cells $scan $taps $memories $fit]
if {$fit > $width} {
    error [format "floorplan: the netlist needs %.3f um of width at 54%% utilization, more than the frozen %.3f um" $fit $width]
}
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Memories
# The data memories stand in two columns against the west and east edges, with every pin
# facing the logic in the middle: ways 0 and 1 mirrored on the west, ways 2 and 3 on the east.
# Each tag memory sits against the same edge, next to its data memory at the column's middle,
# so the tag compare lies at mid-height between the two data memories it selects from. The flowlet memory
# stands at the south, where lookups enter, above a strip kept for the port registers.
proc memories_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    lsort -dictionary $found
}
set data [memories_of fakeram7_64x256]
set tags [memories_of fakeram7_64x28]
set flowlet [memories_of fakeram_256x64]
if {[llength $data] != 4 || [llength $tags] != 4 || [llength $flowlet] != 1} {
    error "floorplan: expected 4 data, 4 tag and 1 flowlet memories, found $data / $tags / $flowlet"
}
set data_width 33.25
set data_height 46.8
set tag_width 14.63
set tag_height 6.0
set south 8.1
set gap [expr {2 * $halo}]
set rows [list $south \
              [expr {$south + $data_height + $gap}] \
              [expr {$south + $data_height + $tag_height + 2 * $gap}] \
              [expr {$south + $data_height + 2 * $tag_height + 3 * $gap}]]
foreach {way side} {0 west 1 west 2 east 3 east} {
    set lower [expr {$way % 2 == 0}]
    set data_y [lindex $rows [expr {$lower ? 0 : 3}]]
    set tag_y [lindex $rows [expr {$lower ? 1 : 2}]]
    if {$side eq "west"} {
        place_macro -macro_name [lindex $data $way] -location [list 0 $data_y] -orientation MY
        place_macro -macro_name [lindex $tags $way] -location [list 0 $tag_y] -orientation MY
    } else {
        place_macro -macro_name [lindex $data $way] -location [list [expr {$width - $data_width}] $data_y] -orientation R0
        place_macro -macro_name [lindex $tags $way] -location [list [expr {$width - $tag_width}] $tag_y] -orientation R0
    }
}
place_macro -macro_name $flowlet -location [list [expr {($width - 16.72) / 2}] $south] -orientation R0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Rows, halos and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# Pins
# Every signal pin stands where release 1.1 put it, from the committed pin order, so that the
# top and its abstract see no change: acknowledgments, configuration, status and the tick on
# the north edge, lookups, responses, clock and reset on the south edge, both across the middle
# between the memory columns, and scan on the west edge below the first data memory.
source [file dirname [info script]]/../common/pins.tcl
place_pins_from_order [file normalize [file dirname [info script]]/../../doc/pct_bank_pin_order.csv]

# North and south pins are on M5, like the straps, and must keep 0.1 um clear of every strap
# pair, because pins placed against a strap end were shorted to it after routing. The grid's
# offset places the first strap's centre, so a pair starts half a strap earlier.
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
