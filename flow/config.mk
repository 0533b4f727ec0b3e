# Fluke-RX synthesis settings for OpenROAD-flow-scripts
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = fluke_rx
export DESIGN_NICKNAME = fluke_rx

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/fluke_rx_func.sdc

# Pads and memories that nothing reads yet are kept
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_keep.tcl

# Memories and pads
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                             $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds) \
                        $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds

# Synthesis maps against the slow corner, where the core clock must close
export LIB_FILES = $(SLOW_LIB_FILES)

# ABC would otherwise use input pads as buffers
export DONT_USE_CELLS = sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA \
                        sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA \
                        sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA \
                        sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss

# Synthesis
# The area script maps for delay with buffering, which beats the speed script on
# this kit at 8.5 ns. Its buffers are removed again at the floorplan.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8474
export SYNTH_HIERARCHICAL = 0
export DONT_BUFFER_PORTS = 1

export NUM_CORES = 8
