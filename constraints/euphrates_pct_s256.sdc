# euphrates_pct_s256 constraints, in ps and fF

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

# Core clock
set core_period 1000
create_clock -name clk -period [dict get [list func $core_period shift 10000 flow $core_period] $mode] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period [dict get {func 5000 shift 10000 flow 5000} $mode] [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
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

# Port budgets against the mean clock arrival
# Scan ports get a fifth of their clock's period in every mode, as do all ports while shifting.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]
set budget [dict get {
    func  {ack 500 lkp 450 rsp 560 reg_in 2000 reg_out 2400 scan 200 reg_scan 1000}
    shift {ack 2000 lkp 2000 rsp 2000 reg_in 2000 reg_out 2000 scan 2000 reg_scan 2000}
} [expr {$mode eq "shift" ? "shift" : "func"}]]

# Acknowledgments, north edge
set_input_delay {*}$core -max [dict get $budget ack] [get_ports {ack_valid ack_data*}]
set_input_delay {*}$core -min 0 [get_ports {ack_valid ack_data*}]
set_output_delay {*}$core -max [dict get $budget ack] [get_ports ack_ready]
set_output_delay {*}$core -min 0 [get_ports ack_ready]

# Lookups, south edge
set_input_delay {*}$core -max [dict get $budget lkp] [get_ports {lkp_valid lkp_data*}]
set_input_delay {*}$core -min 0 [get_ports {lkp_valid lkp_data*}]
set_output_delay {*}$core -max [dict get $budget lkp] [get_ports lkp_ready]
set_output_delay {*}$core -min 0 [get_ports lkp_ready]

# Responses, south edge
set_output_delay {*}$core -max [dict get $budget rsp] [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$core -min 0 [get_ports {rsp_valid rsp_data*}]
set_input_delay {*}$core -max [dict get $budget rsp] [get_ports rsp_ready]
set_input_delay {*}$core -min 0 [get_ports rsp_ready]

# Register port, west edge
set inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_port -max [dict get $budget reg_in] $inputs
set_input_delay {*}$register_port -min 0 $inputs
set outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_port -max [dict get $budget reg_out] $outputs
set_output_delay {*}$register_port -min 0 $outputs

# Scan chains, west edge
# Bits 0 to 17 are the banks' and the top's clk chains, bit 18 the reg_clk chain.
set inputs {}
set outputs {}
for {set bit 0} {$bit < 18} {incr bit} {
    lappend inputs "scan_in\[$bit\]"
    lappend outputs "scan_out\[$bit\]"
}
set_input_delay {*}$core -max [dict get $budget scan] [get_ports $inputs]
set_input_delay {*}$core -min 0 [get_ports $inputs]
set_output_delay {*}$core -max [dict get $budget scan] [get_ports $outputs]
set_output_delay {*}$core -min 0 [get_ports $outputs]
set_input_delay {*}$register_port -max [dict get $budget reg_scan] [get_ports {scan_in[18]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$register_port -max [dict get $budget reg_scan] [get_ports {scan_out[18]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[18]}]
# scan_en moves only with the clocks at the tester's pace, so the flow times its tree from
# the clock edge. Its paths get a second cycle there, because each bank's own scan_en tree
# takes most of one, and a shift cycle is ten times as long.
if {$mode eq "flow"} {
    set_input_delay {*}$core 0 [get_ports scan_en]
    set_multicycle_path 2 -setup -from [get_ports scan_en]
    set_multicycle_path 1 -hold -from [get_ports scan_en]
}

# Reserved status bit
# In the base revision bit 15 of each bank's status word is a tie cell's 0, so the banks'
# models have no arc for it and it never changes. The respin drives it from a register, and
# its sign-off configuration and views set RESPIN to 1. The constant comes after the port
# budgets, so that both revisions take them against the same mean clock arrival, which
# counts the status registers behind the bit.
set respin [expr {[info exists ::env(RESPIN)] ? $::env(RESPIN) : 0}]
if {!$respin} {
    set_case_analysis 0 [get_pins {u_bank_*/stat_word[15]}]
}

# Resets
# Both resets are asynchronous to their clocks and enter two-flop synchronizers, so the raw
# port gets a bound of one period of its own clock in place of a budget, and no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register port handshake
# reg_clk and clk are asynchronous. The request and acknowledge each cross through a two-flop
# synchronizer, and address, data and read data are held stable while the other side samples
# them, so every path between the clocks is bounded by one core period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
