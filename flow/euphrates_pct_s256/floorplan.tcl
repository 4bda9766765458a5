# euphrates_pct_s256 floorplan: the base die grown by the bank's height, eight banks in one row

source [file dirname [info script]]/../euphrates_pct/setup.tcl
source [file dirname [info script]]/../common/scan.tcl

read_verilog $::env(TOP_NETLIST)
link_design euphrates_pct_s256

set block [ord::get_db_block]

# Banks in bank order
set banks {}
foreach cell [get_cells -filter "ref_name == pct_bank_s256" *] {
    lappend banks [get_full_name $cell]
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
    error "floorplan: expected 8 pct_bank_s256 instances, found [llength $banks]: $banks"
}
set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]

# Die, strips, channels and margins
# The die keeps release 1.2's width of 899.748 um, its strips, margins and channels, and grows
# in height by the bank's growth only, so that the neighbors see the same edges. It was frozen
# at 899.748 x 224.640 um with the bank at 108.432 x 189.810 um (doc/plan.rst, "Outline
# freeze"), and a bank abstract of another size stops the floorplan.
set base_die_height 162.810
set die_width 899.748
set die_height 224.640
set frozen_bank {108.432 189.810}
if {abs($bank_width - [lindex $frozen_bank 0]) > 0.001 || abs($bank_height - [lindex $frozen_bank 1]) > 0.001} {
    error [format "floorplan: the bank abstract is %.3f x %.3f um, not the frozen %.3f x %.3f um" \
        $bank_width $bank_height {*}$frozen_bank]
}
set margin 2.16   ;# eight rows and forty sites between die edge and core, where the edge pins' wires turn
set halo 0.54     ;# two rows between a bank and the nearest top row, so no top rail touches the bank's edge shapes
set pin_band 2.16 ;# eight rows north and south of a bank, where the wires of its edge pins turn along the strip
set south 17.28   ;# 64 rows: about 255 wires cross its middle (lookup spine 85, four banks' lookup, response and credit wires at 38 each, scan) beside the egress queues, and the pin band
# With 45 and 60 rows, global routing left one or two gcell edges over their M2 tracks at the
# edge of a pin band in either strip, wherever the band was put, so each strip has four more.
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
# The north strip takes the rest of the height: 49 rows, for about 190 wires across its middle
# (ack spine 51, configuration and tick 56, four banks' ack_valid, ack_credit, stat_* and
# ready at 21 each), half of its M4 and M6 tracks, and the pin band.
set north [expr {$core_height - $south - $bank_height}]
# The channels take the rest of the width: 3.996 um, room for the scan wires to each bank's
# west edge and a column of rows, well under the 10 um limit.
set channel [expr {($core_width - 8 * $bank_width) / 7}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, banks %.3f x %.3f um, channels %.3f um, north strip %.3f um" \
    $die_width $die_height $core_width $core_height $bank_width $bank_height $channel $north]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
prepare_design

# Bank row
# Each bank takes acknowledgments on one edge and lookups on the other. The abstract's own
# pins say which edge is which, and a bank whose ack pins are on its south side is flipped.
set ack_y 0.0
set ack_pins 0
foreach mterm [$master getMTerms] {
    if {![string match ack_* [$mterm getName]]} continue
    set box [$mterm getBBox]
    set ack_y [expr {$ack_y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr ack_pins
}
set orientation [expr {$ack_y / max(1, $ack_pins) > $bank_height / 2 ? "R0" : "MX"}]

# Banks stand on the M5 and M4 track grids, on which their edge pins lie, rounded toward
# the core's origin so that the last bank stays inside the core.
set tech [ord::get_db_tech]
set x_pitch [ord::dbu_to_microns [[$tech findLayer M5] getPitch]]
set y_pitch [ord::dbu_to_microns [[$tech findLayer M4] getPitch]]
set bank_y [expr {$y_pitch * floor(($margin + $south) / $y_pitch)}]
foreach name $banks {
    set index [lsearch $banks $name]
    set x [expr {$x_pitch * floor(($margin + $index * ($bank_width + $channel)) / $x_pitch)}]
    place_macro -macro_name $name -location [list $x $bank_y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# Rows and taps
# The channels keep a column of rows between the halos. The stream-order logic takes inputs
# from both strips, and without these rows legalization moved it up to 65 um into either
# strip, so that some of its paths crossed the bank row three times.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $pin_band

# Placement blockages over the banks, their halos and the pin bands
# With only the halo north and south, global routing overflowed M2 by a track or two in the
# strips' rows next to the bank pins, where cells took the tracks that the pins' wires turn on.
foreach name $banks {
    set box [[$block findInst $name] getBBox]
    create_blockage -region [list \
        [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $pin_band}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $pin_band}]]
}

# Pins
# Every signal pin on the north and south edges stands where release 1.2 put it (doc/pin_order.csv),
# the north ones on the taller die's north edge. The west edge keeps its order: scan beside the
# south strip where it was, and the register port beside the north strip, moved north with it.
source [file dirname [info script]]/../common/pins.tcl
place_pins_from_order [file normalize [file dirname [info script]]/../../doc/pin_order.csv] \
    [expr {$base_die_height / 2}] [expr {$die_height - $base_die_height}]

# Scan flops
# Every flop but the reset synchronizers takes the scan path.
swap_scan_flops scan_en {u_core_reset.u_sync.* u_reg_reset.* u_reg_core_reset.*}

write_db $build/2_1_floorplan.odb
