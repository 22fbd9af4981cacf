# agc_chain synthesis settings

# Corners
# Synthesis maps against the slow corner, and every later stage times and
# repairs the slow and fast corners together.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
CHAIN_RTL ?= $(PROJECT_ROOT)/rtl/agc_chain_pkg.sv \
             $(filter-out %/agc_chain_pkg.sv %/agc_top.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(CHAIN_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/agc_chain.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8680
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
