# Synthesis onto spare cell types: gatesyn tools/synth_spares.tcl TOP OUT SOURCE SDC CELLS
# Maps a small block of ECO logic onto the given library cells alone, without port buffers,
# so that each gate of the netlist can take the place of one spare cell.

lassign $argv top out source sdc cells
file mkdir $out
set platform $::env(PLATFORM_DIR)

read_liberty [list $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                   $platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
                   $platform/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                   $platform/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz]
set_dont_use *
unset_dont_use $cells
set_port_buffer -none
set_thread_count 1

read_rtl -top $top $source
read_sdc $sdc
synthesize
write_netlist $out/$top.v
report_checks > $out/paths.rpt
report_cell_usage -flat > $out/cells.rpt
