# BLOCKS
# One RTL and one flow build every hard macro. BLOCK chooses the eight-bank
# block (occ, the default), the four-bank derivative (occ4), which takes
# its bank count from a design define, the eight-bank block's 1.2 GHz
# speed grade (occ_1200), whose period file sets core_clk to 833 ps for
# synthesis and layout alike, or the eight-bank block in the smaller compact
# slot (occ_compact).
BLOCK ?= occ

ifeq ($(BLOCK),occ)
BANKS := 8
BLOCK_CELL := rhodolite_occ
BLOCK_BUILD := build
BLOCK_DESIGN := design.json
RTL_DEFINES :=
BANK_MACRO := fakeram_256x128
else ifeq ($(BLOCK),occ4)
BANKS := 4
BLOCK_CELL := rhodolite_occ4
BLOCK_BUILD := build/occ4
BLOCK_DESIGN := designs/occ4.json
RTL_DEFINES := OCC_BANKS=4
BANK_MACRO := fakeram7_256x256
else ifeq ($(BLOCK),occ_1200)
BANKS := 8
BLOCK_CELL := rhodolite_occ_1200
BLOCK_BUILD := build/occ_1200
BLOCK_DESIGN := designs/occ_1200.json
RTL_DEFINES := OCC_CORE_MHZ=1200
BANK_MACRO := fakeram_256x128
else ifeq ($(BLOCK),occ_compact)
BANKS := 8
BLOCK_CELL := rhodolite_occ_compact
BLOCK_BUILD := build/occ_compact
BLOCK_DESIGN := designs/occ_compact.json
RTL_DEFINES :=
BANK_MACRO := fakeram_256x128
else
$(error BLOCK is occ, occ4, occ_1200 or occ_compact, not $(BLOCK))
endif

LINE_MACRO := fakeram_256x64
BLOCK_MACROS := $(BANK_MACRO) $(LINE_MACRO)
BANK_MODEL := tb/$(BANK_MACRO).sv
LINE_MODEL := tb/$(LINE_MACRO).sv
TB_DEFINES := OCC_TB_BANKS=$(BANKS)
BLOCK_SIGNOFF := signoff/$(BLOCK).toml
# The target core clock's period, 1 / 1.125 GHz or, for the speed grade,
# 1 / 1.2 GHz, for the frame benches. The constraints round it to 888 ps,
# or to 833 ps in the speed grade's period file, which synthesis and every
# layout stage read ahead of each mode's constraints.
ifeq ($(BLOCK),occ_1200)
CORE_PERIOD_NS := 0.833333333
PERIOD_SDC := constraints/occ_1200.sdc
else
CORE_PERIOD_NS := 0.888888889
PERIOD_SDC :=
endif

export CORE_PERIOD_NS PERIOD_SDC BLOCK BANKS BLOCK_CELL BLOCK_BUILD RTL_DEFINES BANK_MACRO LINE_MACRO
