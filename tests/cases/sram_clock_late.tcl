# Planted case for the clock-tree stage's SRAM clock check: the tree builder
# is asked to put the SRAM clock pins 60 ps further ahead of the registers'
# mean than the top end of the block's window, and the stage must stop at
# the slow corner. The layout's own settings hook, if any, is read first.
if {[info exists ::env(CASE_LAYOUT_HOOK)] && $::env(CASE_LAYOUT_HOOK) ne ""} { source $::env(CASE_LAYOUT_HOOK) }
set ::sram_clock_latency [expr {[lindex $::sram_clock_window 1] + 60}]
puts "SRAM CLOCK CASE asks for $::sram_clock_latency ps ahead, window $::sram_clock_window ps"
