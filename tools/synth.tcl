# Synthesis at the slow corner: gatesyn tools/synth.tcl TOP OUT SDC SOURCES [BLACKBOXES] [NAME=VALUE..]
# MEMORIES, when set, names the memory macros whose Liberty is read.

lassign $argv top out sdc sources blackboxes parameters
file mkdir $out
set platform $::env(PLATFORM_DIR)

# Libraries, the macros last
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                   SEQ_${vt}_SS_nldm_220123.lib} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
set memories {fakeram7_64x256 fakeram7_64x28 fakeram_256x64}
if {[info exists ::env(MEMORIES)]} {
    set memories $::env(MEMORIES)
}
foreach memory $memories {
    lappend libraries $platform/lib/NLDM/$memory.lib
}
read_liberty $libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells left to later steps or barred
# The smallest cells crowd the pins, scan flops come in after the floorplan, clock gates are
# instantiated only, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Registers stay as written, with their own polarity, so that the layout and the RTL pair by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SLVT leaks about ten times as much as LVT, and at most 28% of the cells may be SLVT
set_layout_estimate -figures {leak_price 0.12}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set files {}
set handle [open $sources]
foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $handle
# A body that a module file includes is found beside any of the sources
set options [list -top $top]
foreach folder [lsort -unique [lmap file $files {file dirname $file}]] {
    lappend options -include $folder
}
foreach box $blackboxes { lappend options -blackbox $box }
foreach parameter $parameters { lappend options -parameter $parameter }
read_rtl {*}$options {*}$files

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
write_netlist $out/$top.v

# Reports
report_results > $out/results.rpt
report_checks -path_count 5 > $out/worst_paths.rpt
report_cell_usage -flat > $out/cells.rpt

# Threshold mix, counted on the written netlist
set counts [dict create L 0 R 0 SL 0]
set handle [open $out/$top.v]
foreach {all vt} [regexp -all -inline {_ASAP7_75t_(L|R|SL)\s} [read $handle]] {
    dict incr counts $vt
}
close $handle
set total 0
dict for {vt count} $counts { incr total $count }
set report [open $out/vt_mix.rpt w]
dict for {vt count} $counts {
    puts $report [format "%-4s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max(1, $total)}]]
}
close $report
