# Naos-PPE synthesis settings for OpenROAD-flow-scripts

export DESIGN_NAME = naos_ppe
export DESIGN_NICKNAME = naos_ppe
export PLATFORM = ihp-sg13g2

# Sources
RTL_DIR ?= rtl
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(RTL_DIR)/naos_pkg.sv $(filter-out $(RTL_DIR)/naos_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = constraints/naos_ppe_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8695

# SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                         $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
# Liberty views come from the kit for all three: the platform's copies of the 1P views give
# DOUT a max_capacitance of 6.4e-14 pF, which stops the resizer (RSZ-0169).
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Map at the slow corner, which the core clock is closed at
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export CLOCKGATE_MIN_REGISTERS = 4
