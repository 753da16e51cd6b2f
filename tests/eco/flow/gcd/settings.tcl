# Settings of the kit's example design gcd for the routed-ECO loop test (tests/eco/run.sh)
set design gcd
set build_dir build/gcd
source flow/common/stage.tcl
set flavors {R}
set min_routing_layer M2
set max_routing_layer M7
