# ------------------------------------------------------------------------------
# config.mk    Layout flow settings for orpharion_sga on ASAP7
# ------------------------------------------------------------------------------

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ==============================================================================
# Design
# ==============================================================================

export DESIGN_NAME     = orpharion_sga
export DESIGN_NICKNAME = orpharion_sga
export PLATFORM        = asap7

# Netlist from the project's own synthesis step
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/orpharion_sga.v
export SDC_FILE             = $(PROJECT_DIR)/constraints/orpharion_sga_func.sdc

# The layout reads the functional constraints with the scan enable free, so
# that the shift mode's paths get hold repair as well
export LAYOUT_SHIFT_PATHS = 1

# ==============================================================================
# Libraries and corners
# ==============================================================================

# LVT first: it gives the tap, tie and hold cells
export ASAP7_USE_VT = LVT SLVT RVT

MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
             $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Plain flops stay DFFHQN so that the scan swap finds a twin. The platform
# assigns this list itself, hence override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# M8 and M9 carry the straps and have no RC in the platform file
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# ==============================================================================
# Floorplan
# ==============================================================================

# Die of 1.6:1 whose notch (a third of the width, half the height) is cut
# away by floorplan.tcl at the north-east corner, or at the north-west one
# for the derivative (make OUTLINE=nw). The L holds 52% of cells, taps and
# macros.
export NOTCH_CORNER = $(or $(OUTLINE),ne)

DIE_WIDTH   = 304.074
DIE_HEIGHT  = 190.080

# Core 1.08 um (20 sites, 4 rows) inside the die on every side
export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 1.080 1.080 302.994 189.000

export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/revision.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export PRE_MACRO_PLACE_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_finish.tcl

# Rows stop 2.7 um short of the RAMs' pin edges, clear of the SRAM grid's M8
# straps (flow/pdn.tcl)
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2.7
export MACRO_ROWS_HALO_Y  = 1

# ==============================================================================
# Later stages
# ==============================================================================

# Each stage's settings lie in a file of their own, so that a change reruns
# the flow from that stage on
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
