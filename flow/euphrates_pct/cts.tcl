# euphrates_pct clock tree

source [file dirname [info script]]/setup.tcl
read_db $build/3_place.odb
prepare_design

# The trunk runs along the south strip to the eight bank clock pins and is balanced against
# the latency inside the banks, which only the routed bank's timing views give. Until the
# tree is written this step stops, so that no later stage runs on ideal clocks by mistake.
error "cts: the top-level clock tree is not implemented"
