# laypnr settings that OpenROAD's own commands don't cover. setup.tcl sources
# this file after the constraints in every layout stage.

# The setup repair judges its progress by the worst end. One end far out of
# reach (the hresetn crossing before the RTL registered it) made it give up
# on every other end, so it is told to close all ends within reach.
set_opt_config -close_reachable 1

# The tree builder builds a clock latency set on a sink pin as skew only
# when asked, and then removes the latency. The SRAM clock pins are built
# ahead of the registers so.
set ::tree_skew_options {-latency_as_skew}
