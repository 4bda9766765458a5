# euphrates_pct metal-only change on the routed database

source [file dirname [info script]]/setup.tcl
read_db $build/5_route.odb
prepare_design

# The top has no change of its own in the respin. This step stops until one is defined, so
# that an ECO run never passes on an unchanged database.
error "eco: no top-level change is defined"
