# sort_network partition

export DESIGN_NAME = sort_network
export DESIGN_NICKNAME = sort_network
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Synthesis
# The network is small modules all through, so it is synthesized flat.
export SYNTH_HIERARCHICAL = 0
export LIB_FILES = $(STDCELL_SLOW_LIB)
export SLOW_LIB_FILES = $(STDCELL_SLOW_LIB)
export FAST_LIB_FILES = $(STDCELL_FAST_LIB)
export TYP_LIB_FILES = $(STDCELL_TYP_LIB)

# Floorplan
# Placement adds buffers, scan gates and ties to the synthesized cells: 193,194 um2 were placed against
# the floorplan's 185,844 um2 (3.96%) in release 1.0's build, and 3.99% in the trial at 51%
export CORE_UTILIZATION = 53
export PLACEMENT_AREA_GROWTH = 4.0
export UTILIZATION_BELOW = 0.2
export UTILIZATION_ABOVE = 0.2
export CORE_MARGIN = 4.8
export PIN_LAYER_WEST = Metal3
export PIN_LAYER_SOUTH = Metal4
# The clock pin holds the top's double-width trunk wire (0.4 um on Metal3) two tracks high
export CLOCK_PIN_SIZE = 1.44 0.84

# Scan
export SCAN_CHAINS = 4
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in[0] scan_in[1] scan_in[2] scan_in[3]
export SCAN_OUT = scan_out[0] scan_out[1] scan_out[2] scan_out[3]
