export DESIGN_NAME = kanjira_lap
export DESIGN_NICKNAME = kanjira_lap
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/kanjira_lap.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# synthesis at the slow corner
# the first flavor named gives the flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# hierarchy
# every module keeps its boundary and instance path, so the floorplan finds the macros of each bank by name
# and equal registers of different lanes or banks are never merged across the strip
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
