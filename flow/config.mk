# ==========================================================================
# config.mk  Flow settings for the zoom spectrometer
# ==========================================================================

ZSP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = zsp
export DESIGN_NICKNAME = zsp
export PLATFORM        = ihp-sg13g2

# Every stage times the slow corner at max RC and the fast one at min RC.
export LAYER_PARASITICS_FILE = $(ZSP_ROOT)/flow/scripts/layer_rc.tcl

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

# The package comes first, then every other file under rtl/.
ZSP_RTL ?= $(ZSP_ROOT)/rtl/zsp_pkg.sv \
           $(filter-out %/zsp_pkg.sv,$(sort $(wildcard $(ZSP_ROOT)/rtl/*.sv)))

export VERILOG_FILES   = $(ZSP_RTL)
export SDC_FILE        = $(ZSP_ROOT)/constraints/zsp_flow.sdc
export ZSP_CONSTRAINTS = $(ZSP_ROOT)/constraints

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_2P_1024x32_c2_bm_bist \
              RM_IHPSG13_1P_2048x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

# Timing repair sees the slow and the fast corner at once.
export CORNERS = slow fast

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# The slang front end reads the package imports in the module headers,
# which the built-in one refuses. The block is synthesized flat, as it is
# signed off. The area script maps faster logic on this kit than the speed
# script, and the buffers that ABC adds are taken out at the floorplan,
# where placement-aware repair replaces them.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS     = 1

# Own script, for the clock gates that the stock one does not infer
export SYNTH_SCRIPT           = $(ZSP_ROOT)/flow/scripts/synth.tcl
export ZSP_GATE_MIN_FLOPS     = 4

# The quarter-wave sine tables of the NCO and the FFT are read as constant
# arrays of 512 x 15 bits and map to logic. No array that stores data is
# larger than 720 bits.
export SYNTH_MEMORY_MAX_BITS  = 8192

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL    = $(ZSP_ROOT)/flow/scripts/outline.tcl
export POST_FLOORPLAN_TCL   = $(ZSP_ROOT)/flow/scripts/scan.tcl
export MACRO_PLACEMENT_TCL  = $(ZSP_ROOT)/flow/scripts/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(ZSP_ROOT)/flow/scripts/keepout.tcl
export POST_TAPCELL_TCL     = $(ZSP_ROOT)/flow/scripts/clock_root.tcl
export PDN_TCL              = $(ZSP_ROOT)/flow/scripts/pdn.tcl
export MAKE_TRACKS          = $(ZSP_ROOT)/flow/scripts/tracks.tcl
export FASTROUTE_TCL        = $(ZSP_ROOT)/flow/scripts/fastroute.tcl

# Target utilization of the core, macros included.
export ZSP_UTILIZATION = 0.52

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL   = $(ZSP_ROOT)/flow/scripts/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ZSP_ROOT)/flow/scripts/skip_io.tcl
export POST_GLOBAL_PLACE_TCL  = $(ZSP_ROOT)/flow/scripts/post_gpl.tcl
export POST_DETAIL_PLACE_TCL  = $(ZSP_ROOT)/flow/scripts/connect.tcl
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The scan clock mux selects the clock ahead of the port budgets' reference
# pins, and the stock metrics report then never ends.
export SKIP_REPORT_METRICS = 1

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The tree builder builds only the trunks from the root gates to the leaf
# gates, whose own buffer level is built before it. Clusters of 8 keep
# every trunk net within the kit's fanout limit, and repeaters every 400 um
# halve the trunk's stages against the 150 um of the first trees. The
# builder balances the trunks to each leaf gate's latency below it, and
# adds no dummy loads, which took 1.63 mW in release 1.4. The tree takes no
# non-default rule, since repair after the tree stops on one (ODB-0445).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 \
                  -sink_clustering_max_diameter 60 -distance_between_buffers 400 \
                  -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
                  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
export PRE_CTS_TCL            = $(ZSP_ROOT)/flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(ZSP_ROOT)/flow/scripts/post_cts.tcl
export SETUP_SLACK_MARGIN     = 0.10
export HOLD_SLACK_MARGIN      = 0.10

# Repair leaves room below the Liberty limits, since the SRAM data pins
# (0.595 ns and 64 fF at the slow corner) came out over them after routing.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The layer settings are read again ahead of global route, so that the
# clock layers hold whatever the database kept. Branch latencies are
# matched at the root gates once the global routes give their wires, and
# the decap cells are placed after the last repair, so that the router
# sees them.
export PRE_GLOBAL_ROUTE_TCL  = $(ZSP_ROOT)/flow/scripts/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(ZSP_ROOT)/flow/scripts/post_grt.tcl

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# --------------------------------------------------------------------------
# Finishing
# --------------------------------------------------------------------------

# Decap cells are placed before detailed routing (decap.tcl), since decap
# put in after routing broke M1.b in the sign-off deck. Fill takes the rest.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
