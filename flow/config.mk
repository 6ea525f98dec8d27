# Brenta-SMI flow settings

DESIGN       := brenta_smi
NUM_THREADS  ?= 4
ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD        ?= $(ROOT)/build/flow
PLATFORM_OUT ?= $(ROOT)/build/platform
KIT          ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Design sources
VERILOG_FILES ?= $(shell $(PYTHON) -c "import json; d = json.load(open('$(ROOT)/design.json')); print(' '.join('$(ROOT)/' + f for f in d['files']))")
SDC_FILES     ?= $(ROOT)/constraints/func.sdc
CLOCK_PERIOD_PS := 1176

# Platform
VT_LIST          := L SL
PADDING_SIGNALS  := 5
RESERVE_EVERY    := 5

# Synthesis
ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script

# Floorplan
UTILIZATION      := 0.52
ASPECT           := 1.3
KEEPOUT_FRACTION := 0.2
CORE_MARGIN      := 1.08
CHANNEL_WIDTH    := 8.0
ROW_GAP          := 2.0
TAP_DISTANCE     := 25

# Placement
PLACE_DENSITY    := 0.62
SETUP_MARGIN     := 0.0

# Clock tree and routing
CTS_CORNERS      := SS FF
DROUTE_END_ITER  ?= 64

export DESIGN NUM_THREADS ROOT BUILD PLATFORM_OUT KIT VERILOG_FILES SDC_FILES CLOCK_PERIOD_PS
export ABC_SCRIPT UTILIZATION ASPECT KEEPOUT_FRACTION CORE_MARGIN CHANNEL_WIDTH ROW_GAP TAP_DISTANCE
export PLACE_DENSITY SETUP_MARGIN DROUTE_END_ITER
