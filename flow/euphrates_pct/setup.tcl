# euphrates_pct session: libraries, the bank's abstract and constraints at the slow corner

set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)

foreach vt {LVT RVT SLVT} {
    foreach library [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                         OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                         SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
    }
}
read_liberty $::env(BANK_LIB)

# Cells that repair may not pick
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Constraints, wire values and layers, once the design is loaded
# M1 carries the cells' pins and rails, so signals start on M2. The top's
# highest signal layer is M7, and M8 and M9 are left to the power grid.
proc prepare_design {} {
    set ::env(SIGNOFF_MODE) flow
    read_sdc $::env(TOP_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::dont_use
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# Slow and fast scenes, from the clock tree on
# Hold is repaired at FF and setup at SS. Each scene names its own cell libraries and the
# bank's model of the same corner.
proc define_corner_scenes {} {
    foreach scene {SS FF} {
        set files {}
        foreach vt {LVT RVT SLVT} {
            foreach library [list AO_${vt}_${scene}_nldm_211120.lib.gz INVBUF_${vt}_${scene}_nldm_220122.lib.gz \
                                 OA_${vt}_${scene}_nldm_211120.lib.gz SIMPLE_${vt}_${scene}_nldm_211120.lib.gz \
                                 SEQ_${vt}_${scene}_nldm_220123.lib] {
                lappend files $::platform/lib/NLDM/asap7sc7p5t_$library
            }
        }
        if {$scene eq "SS"} {
            lappend files $::env(BANK_LIB)
        } else {
            foreach file $files { read_liberty $file }
            read_liberty $::env(BANK_FAST_LIB)
            lappend files $::env(BANK_FAST_LIB)
        }
        define_scene $scene -liberty $files
    }
}
