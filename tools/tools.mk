# Synthesis, layout and equivalence commands. Everything that names a tool
# stands here, so that the Makefile and the flow stay tool-neutral.

SYNTH = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
REFERENCE = gatesyn ref --top $(TOP) --threads $(THREADS) --remove-port scan_out $(addprefix -D ,$(RTL_DEFINES)) \
	--lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	--lib $(PLATFORM_DIR)/lib/NLDM/$(BANK_MACRO).lib --lib $(PLATFORM_DIR)/lib/NLDM/$(LINE_MACRO).lib
EQUIVALENCE = eqcheck --config
EQUIVALENCE_JOB = tools/eqcheck_job.sh
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
export LAYOUT_HOOK := tools/layout_hook.tcl

# Versions that a rebuilt release is held to, one line a tool.
TOOL_VERSIONS = { gatesyn --version | awk '{print "synthesis", $$2, $$3}'; laypnr --version | awk '{print "layout", $$2, $$3}'; }
# Proof of a netlist against the RTL of a folder or a commit.
BASE_EQUIVALENCE = sh tools/base_equivalence.sh
# Spares that the router found no pin access for, from its log.
SHUT_SPARES = sh tools/shut_spares.sh

# The core period in ps that synthesis aimed at, from its estimate report.
SYNTH_PERIOD = awk '/^Module .*: period / { sub(/,.*/, ""); print int($$NF) }'
