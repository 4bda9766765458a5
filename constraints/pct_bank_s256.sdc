# pct_bank_s256 constraints, in ps and fF

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

# Core clock
set period [dict get {func 1000 shift 10000 flow 1000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Minimum tree and path choice
# The respin's tie rule puts a priority compare into the tree's nodes by a metal-only change,
# with spare gates and their wires. Every path into or out of the tree's registers therefore
# keeps 200 ps of the cycle free at the slow corner in the base. This only tightens the
# clock's own check. The respin, whose sign-off configuration and ECO set RESPIN to 1, has
# spent that reserve on the change and is timed against the whole cycle, as every other path.
set respin [expr {[info exists ::env(RESPIN)] ? $::env(RESPIN) : 0}]
if {!$respin} {
    set_max_delay [expr {$period - 200}] -to [get_cells u_min_tree.*]
    set_max_delay [expr {$period - 200}] -from [get_cells u_min_tree.*]
}

# Mode
# The layout flow runs as "flow": functional clocks with scan_en free, so that scan_en
# gets a buffer tree and the shift paths get hold repair.
if {$mode ne "flow"} {
    # scan_en is held low in functional operation and high while shifting, so each
    # mode times only its own path through the scan flops.
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they get twice the derate.
foreach memory {fakeram7_256x256 fakeram7_256x32 fakeram_256x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}

# Boundary budget
# A request leaves the top's dispatch register and crosses up to 440 um of spine to the
# bank's input register in one cycle, and responses come back the same way. Of the 970 ps
# left after uncertainty the top gets 700 ps, which hold its hop and the skew between the
# two clock trees together (the longest routed hop spends about 655 ps and leaves 45 ps for
# skew), and the bank 270 ps for its input buffer, any hold buffer and its pin register
# (doc/plan.rst, "Budgets at 1.000 ns").
# Shift mode gives every port a fifth of the 10 ns period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [dict get {func 700 shift 2000 flow 700} $mode]

# Reset from the top's reset pipeline
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Each interface is taken by its prefix and direction, so that a port added to it, such as
# lkp_first, gets its budget.

# Acknowledgments, north edge
set inputs [get_ports -filter "direction == input" ack_*]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports -filter "direction == output" ack_*]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Lookups, south edge
set inputs [get_ports -filter "direction == input" lkp_*]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports -filter "direction == output" lkp_*]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Responses, south edge
set outputs [get_ports -filter "direction == output" rsp_*]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
set inputs [get_ports -filter "direction == input" rsp_*]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# Configuration, tick and status, north edge
set inputs [get_ports -filter "direction == input" {cfg_* tick* stat_*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports -filter "direction == output" {stat_* ready}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan chains
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# scan_en moves only with the clocks at the tester's pace, so the flow times its tree from
# the clock edge and leaves the spine's share to functional paths.
if {$mode eq "flow"} {
    set_input_delay {*}$outside 0 [get_ports scan_en]
}
