# rtu synthesis

# Design
export DESIGN_NAME = rtu
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/rtu.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
# The tiles are hardened: their abstract, in TILE_ABSTRACT, stands in for the
# RTL. The lists are appended to, because the platform adds the other Vt
# flavours' LEFs to ADDITIONAL_LEFS.
export SYNTH_BLACKBOXES = rtu_tile
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(TILE_ABSTRACT)/rtu_tile.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(TILE_ABSTRACT)/rtu_tile_slow.lib

# Libraries
# LVT comes first, so flops, clock buffers and ties are LVT. RVT stays loaded
# for the port driver that the constraints name.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Mapping
# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass both cost
# delay at this size; ORFS's ABC run still maps every gate.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_REPEATABLE_BUILD = 1
