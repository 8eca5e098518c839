# ORFS synthesis of chip_eq

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
VIEWS_DIR := $(PROJECT_DIR)/build/flow/views
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export DESIGN_NAME = chip_eq
export PLATFORM = sky130hd

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/chip_eq_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 13020

# SRAM views, run-time copies made by flow/macro_views.sh
export ADDITIONAL_LEFS = $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis
# Modules keep their hierarchy so that the floorplan can find the scheduler's cells by name.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
