# euphrates_pct hand-off views of one corner, or the constraints of one mode

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_OUT)

read_db $::env(VIEWS_TOP_ODB)
set block [ord::get_db_block]
set top [$block getName]
set bank [[[$block findInst u_bank_0] getMaster] getName]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Libraries of this corner only
# With a second corner loaded, a fast model takes the slow corner's clock-to-output.
foreach vt {LVT RVT SLVT} {
    foreach library [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                         OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                         SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
    }
}
read_liberty $::env(VIEWS_BANK_LIB)

# Without the bank's model the banks are black boxes, and the top's model comes out short of
# every arc through them without an error.
if {[llength [get_lib_cells -quiet */$bank]] == 0} {
    error "views: $::env(VIEWS_BANK_LIB) has no $bank"
}

set ::clock_tree_built 1

# Constraints of one mode
# The port budgets are taken against the mean clock arrival, which the constraints find on
# the extracted layout, so the parasitics are read first and the reference pins come out
# resolved in the written file.
if {[info exists ::env(VIEWS_MODE)]} {
    read_spef $views/${top}_$corner.spef
    set ::SIGNOFF_MODE $::env(VIEWS_MODE)
    read_sdc $::env(VIEWS_SDC)
    write_sdc $views/${top}_$::SIGNOFF_MODE.sdc
    exit
}

# Parasitics
# ASAP7 has one set of extraction rules, so every corner's file holds the same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# Timing model
# The model is written in the flow's mode (functional clocks, scan_en free), as the bank's
# are, so it carries the scan arcs too. Its constraints carry no driving cell, which the model
# would add to every arc.
set ::env(SIGNOFF_MODE) flow
read_sdc $::env(VIEWS_SDC)
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

# Abstract
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
