# rtu_tile synthesis

# Design
export DESIGN_NAME = rtu_tile
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/rtu_tile.func.sdc
export SYNTH_HDL_FRONTEND = slang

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
