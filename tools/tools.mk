# Team tool commands

THREADS ?= 4
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Slow corner views, cells first
CELL_LIB := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS := \
	$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis: gatesyn with tools/synth.tcl, which takes name=value words and then the RTL files
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT) threads=$(THREADS)
SYNTH_VERSION = $(shell gatesyn --version 2>&1)

# Simulation of the bench: poppy, compiled and run in one call
SEED ?= 1
SIM_MODELS := \
	$(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM = poppy sim --threads $(THREADS) --build-threads $(THREADS) --top wae_tb --seed $(SEED) -notimingchecks $(foreach model,$(CHECK_MODELS),-v $(model))
SIM_VERSION = $(shell poppy --version 2>&1)

# Equivalence of a netlist with the RTL: tools/equiv.sh NETLIST STAGES WORK_DIR RTL_FILES
EQUIV = THREADS=$(THREADS) CELL_LIB=$(CELL_LIB) SRAM_LIBS="$(SRAM_LIBS)" LANES="$(LANES)" bash tools/equiv.sh
EQUIV_VERSION = $(shell eqcheck --version 2>&1; gatesyn --version 2>&1)

# Equivalence of a unit's RTL with an earlier RTL:
# tools/equiv_rtl.sh TOP WORK_DIR GOLDEN_DIR CANDIDATE_DIR FILES, LANES from the environment
EQUIV_RTL = env THREADS=$(THREADS) bash tools/equiv_rtl.sh

# Equivalence of one module's two RTL forms, through a netlist of the second:
# tools/equiv_module.sh TOP WORK_DIR GOLDEN_DIR CANDIDATE_DIR
EQUIV_MODULE = THREADS=$(THREADS) CELL_LIB=$(CELL_LIB) CELL_TECH_LEF=$(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef bash tools/equiv_module.sh

# Place and route: laypnr runs one flow script and exits; $(call PNR,LOG) names its log
PNR = laypnr -threads $(THREADS) -no_splash -exit -log $(1)
PNR_VERSION = $(shell laypnr --version 2>&1)

# laypnr's own sign-off aim, which each layout stage sources after its constraints
LAYOUT_AIM := tools/layout_aim.tcl

# Simulation of a testbench of one's own: $(call RTL_SIM,TOP) on the RTL, $(call GATE_SIM,TOP) on a
# netlist, files and plusargs after it. Both take the kit's cells with their primitives, and drop
# the timing checks, which zero delays would break.
CHECK_MODELS := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_MODELS)
RTL_SIM = poppy sim --threads $(THREADS) --build-threads $(THREADS) --top $(1) --seed $(SEED) -notimingchecks --timescale 1ns/1ps $(foreach model,$(CHECK_MODELS),-v $(model))
GATE_SIM = poppy sim --threads $(THREADS) --build-threads $(THREADS) --top $(1) --seed $(SEED) -nospecify --timescale 1ns/1ps $(foreach model,$(CHECK_MODELS),-v $(model))
