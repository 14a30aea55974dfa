# Elver-DRE top synthesis

export PLATFORM = asap7
export DESIGN_NAME = elver_dre
export DESIGN_NICKNAME = elver_dre

REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Sources, package first
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(REPO_DIR)/rtl/common/elv_pkg.sv \
  $(filter-out %/elv_pkg.sv,$(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv))) \
  $(sort $(wildcard $(REPO_DIR)/rtl/top/*.sv))
export SDC_FILE = $(REPO_DIR)/constraints/elver_dre.func.sdc

# Map at the slow corner, since that is where the core clock binds
export CORNER = WC

# LVT comes first, so flops and clock buffers are LVT, and ABC may pick SLVT on critical paths
export ASAP7_USE_VT = LVT RVT SLVT

# ABC times against the core clock, the fastest of the level
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Leave adders to ABC, because the kit's full and half adders are slow at SS
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Keep the large units as modules, so that their cells can be found by name after synthesis
export SYNTH_HIERARCHICAL = 1

# Descriptor macro with the kit's views, and the lane as a black box with its clock-tree-stage views,
# so that the top synthesizes while the lane routes
LANE_DIR := $(REPO_DIR)/build/vault_lane
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(LANE_DIR)/early/vault_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(LANE_DIR)/early/vault_lane_SS.lib

# The fake SRAMs ship no layout
export GDS_ALLOW_EMPTY = fake.*
