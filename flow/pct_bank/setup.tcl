# pct_bank session setup

set platform $::env(PLATFORM_DIR)
set build $::env(BANK_BUILD)
# The derivative's memories come from make (MEMORIES).
set memories [expr {[info exists ::env(MEMORIES)] ? $::env(MEMORIES) : {fakeram7_64x256 fakeram7_64x28 fakeram_256x64}}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}

# The layout steps run at SS. A timing view is written in a session of its own corner.
set corner [expr {[info exists ::env(BANK_CORNER)] ? $::env(BANK_CORNER) : "SS"}]
foreach vt {LVT RVT SLVT} {
    foreach library [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                         OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                         SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
    }
}
foreach memory $memories {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# M5 straps: a VDD and VSS pair every 10 rows, drawn by pdn.tcl and kept clear by the pins
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.7
set m5_strap_offset 0.3

# Cells that repair may not pick
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Constraints, wire values and layers, once the design is loaded
proc prepare_design {} {
    set ::env(SIGNOFF_MODE) flow
    read_sdc $::env(BANK_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::dont_use
    if {[ord::db_has_core_rows]} {
        set_routing_layers -signal M2-M6 -clock M4-M6
    }
}

# Unclocked registers, unconstrained endpoints, ports without delays and loops stop the flow.
# Spare flops have their clock tied low and are left out.
proc check_constraints {} {
    with_output_to_variable text {
        check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
            -unconstrained_endpoints -loops -generated_clocks
    }
    set faults {}
    set heading ""
    foreach line [split $text \n] {
        if {[string match Warning:* $line]} {
            set heading $line
        } elseif {[string trim $line] ne "" && ![string match spare_* [string trim $line]]} {
            lappend faults "$heading [string trim $line]"
        }
    }
    if {[llength $faults]} {
        error "constraints: [llength $faults] faults, such as [lindex $faults 0]"
    }
}

# Slow and fast scenes, from the clock tree on
# Hold is repaired at FF and setup at SS, so the fast libraries join the slow ones that the
# setup reads, and each scene names its own set. The memories have one view for both.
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
        if {$scene ne $::corner} {
            foreach file $files { read_liberty $file }
        }
        foreach memory $::memories { lappend files $::platform/lib/NLDM/$memory.lib }
        define_scene $scene -liberty $files
    }
}
