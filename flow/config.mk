# MER analyzer on IHP SG13G2

export DESIGN_NAME = mer_analyzer
export PLATFORM    = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR     := $(PROJECT_ROOT)/flow

# Threads for every stage, pinned so that runs repeat
export NUM_CORES = 12

# ---------------------------------------------------------------------------
# Sources and constraints

# The RTL owners keep the file list, one path a line from the repository root.
RTL_FILE_LIST ?= $(PROJECT_ROOT)/rtl/files_ihp.f
ifeq ($(wildcard $(RTL_FILE_LIST)),)
  $(error RTL file list $(RTL_FILE_LIST) not found)
endif
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' $(RTL_FILE_LIST)))

# SystemVerilog goes through the slang front end built into Yosys
export SYNTH_HDL_FRONTEND = slang

# ORFS unsets SDC_FILE before the post-CTS hook, so the hook reads FLOW_SDC
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# ---------------------------------------------------------------------------
# Corners and macros

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# The kit characterises its SRAMs fast at -55 C, against -40 C for the cells
SRAM_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
SRAM_TYP_LIBS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Repair setup at the slow corner and hold at the fast one, as sign-off times them
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIBS)

# Map logic against the slow corner, where setup binds
export LIB_FILES      = $(SLOW_LIB_FILES)
# Slang blackboxes every cell of these libraries, so the SRAM models stay out of synthesis
export ADDITIONAL_LIBS = $(SRAM_SLOW_LIBS)

# ---------------------------------------------------------------------------
# Synthesis

# The speed script gave slower logic on this kit than the area script, which maps for delay
export ABC_AREA = 1
# ABC took over 35 minutes on the flat netlist of the multiplier-heavy lane and did not finish;
# module by module it takes about 10. Modules under 1,000 gate equivalents are still flattened.
export SYNTH_HIERARCHICAL = 1
# Map multipliers to Booth form and adder chains to trees, for area and for speed. Cells at global
# placement: 1.034 mm2 without the options (38af000, starting utilization 54.7%, over the band),
# 0.977 mm2 with both (ab634fd, 53.8%). Worst setup and TNS at the slow corner after repair_design
# on the global placement: -14.43 and -5,694 ns on R27's netlist (ab75cd6, without), -12.13 and
# -4,152 ns with -booth alone and -9.82 and -3,832 ns with both (ab634fd).
export SYNTH_ARGS = -booth -arith_tree
export SYNTH_MINIMUM_KEEP_SIZE = 1000
# flow.sdc sources the functional SDC, so the platform cannot scrape the period from it
export ABC_CLOCK_PERIOD_IN_PS = 9766

# ---------------------------------------------------------------------------
# Floorplan

# Outline as die and core polygons, set by the hook from its own figures
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
# Tracks on the cells' grid: 0.48 um in x and 0.42 um in y on Metal1 to Metal5
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
# Signal layers Metal2 to Metal5, with a light adjustment, which the placer also reads
export FASTROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ABC leaves about one buffer a logic cell; the resizer rebuffers from placement
export REMOVE_ABC_BUFFERS = 1

# Swap flops for scan flops here, since scan_replace crashes once the grid exists
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)/pins.tcl

# SRAMs, halos and channel blockages by hand; the macro placer then finds every SRAM locked
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl

# The kit has no taps; this step cuts the rows round the SRAMs
export TAPCELL_TCL  = $(FLOW_DIR)/rows.tcl
export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# ---------------------------------------------------------------------------
# Placement and later stages, in a file of their own so that a change there
# reruns only the stages that read it

include $(FLOW_DIR)/backend.mk
