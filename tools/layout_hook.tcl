# laypnr settings that OpenROAD's own commands don't cover. setup.tcl sources
# this file after the constraints in every layout stage.

# The setup repair judges its progress by the worst end. One end far out of
# reach (the hresetn crossing before the RTL registered it) made it give up
# on every other end, so it is told to close all ends within reach.
set_opt_config -close_reachable 1

# Tree builder options of its own. -max_skew bounds the skew that it would
# otherwise spend on timing. -latency_as_skew turns a clock latency set on a
# sink pin into skew and then removes the latency; the SRAM clock pins are
# built ahead of the registers so.
set ::tree_options [list -max_skew $::clock_max_skew -latency_as_skew]

# The hold ECO pads only the ends under its margin, and moves no placed cell
# and no clock tree cell.
set ::hold_eco_options {-hold_missed_only -skip_cell_moves}
