# laypnr settings that OpenROAD's own commands don't cover. setup.tcl sources
# this file after the constraints in every layout stage.

# Until the core copy of hresetn leaves the fabric from a register, its path
# misses by over a nanosecond, and the repair would otherwise judge every end
# by it and give up on the rest.
set_opt_config -close_reachable 1
