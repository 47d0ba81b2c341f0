# The 1.2 GHz speed grade: core_clk at 833 ps, read ahead of the eight-bank
# block's constraints of each mode. Every other constraint and the external
# port budgets in picoseconds are the eight-bank block's.
set ::core_period 833
