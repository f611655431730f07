# Flow settings

DESIGN_TOP = pucch_det
FLOW_THREADS = 8
BUILD = build/flow

# platform
# the machine installs the flow scripts and their platforms here
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_TAGS = L SL
CELL_LEFS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib
corner_libs = $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
SLOW_LIBS = $(call corner_libs,SS)
RC_SETTINGS = $(PLATFORM_DIR)/setRC.tcl
TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SITE = asap7sc7p5t
TAP_CELL = TAPCELL_ASAP7_75t_L

# constraints
FUNC_SDC = constraints/func.sdc
SDC_HELPER_DIR = /opt/signoff

# synthesis
# DFFHQx4 has no scan twin, and the scan flops and clock gates come from
# the scan swap and the RTL only.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR* DFFL* DHL* DLL*
SLVT_MAX_PCT = 35

# floorplan
CORE_UTILIZATION = 53
UTILIZATION_MAX = 62
CORE_ASPECT = 1.5
CORE_MARGIN = 2.16
CORE_WIDTH = 304.560
CORE_HEIGHT = 203.040
MACRO_HALO = 2.16
PAIR_CHANNEL = 12.0
TABLE_CHANNEL = 12.0
PIN_LAYER = M5
SOUTH_PIN_ORDER = flow/south_pins.txt
NORTH_PIN_ORDER = flow/north_pins.txt
NORTH_PIN_SPAN = 40.0
MIN_SIGNAL_LAYER = M2
MAX_SIGNAL_LAYER = M7
TAP_DISTANCE = 25

# power grid
M5_PITCH = 5.4
M5_OFFSET = 0.3
M6_PITCH = 5.4
M7_PITCH = 10.8
TOP_STRAP_PITCH = 40.0
TOP_STRAP_WIDTH = 1.6
# The M8 pairs start half a pitch up, so that the top pair crosses the
# table SRAMs. A quarter pitch left the north centre 31 um from any M8.
M8_OFFSET = 20.0
M9_OFFSET = 10.0

# placement
PLACE_DENSITY = 0.62
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASR* DFFL* DHL* DLL* SDFL*

# spare-cell islands
# A grid at most 30 um apart over the band and the north centre, and three
# islands on each channel of the SRAM row. Gated spare flops hang only behind
# unit gates that open in reset: those of sdft and grid_buf stay closed
# until their first job.
SPARE_TABLE = flow/spare_island.csv
SPARE_PITCH = 30
SPARE_ROW_WIDTH = 3.5
SPARE_CHANNEL_ISLANDS = 3
SPARE_GRID_MACRO = fakeram_256x128
SPARE_GATED_UNITS = u_rb_seq u_cs_xform u_cov_acc u_whiten u_mac_array u_chol u_glrt u_res_port u_grid_wr u_cfg_regs

# scan
CORE_CHAINS = 8
CFG_CHAINS = 1

# corners after placement
FAST_LIBS = $(call corner_libs,FF)
SHIFT_SDC = constraints/shift.sdc

# clock tree
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_MAX_SKEW = 40
CTS_MAX_SLEW = 60

# SRAM clock branches
# Each SRAM clock gate hangs on a buffer of its own, which is moved to the
# tree net within reach (um) and given the size that brings the macro pin
# behind the gate nearest its clock's mean register latency at both corners.
# The tolerance (ps) stops the stage well inside the 44.5 ps (5% of the
# period) that the clock report allows after routing. The gate delays the
# macro pin by about 83 ps at SS, so the tap lies higher in the tree than a
# register's. Within 80 um the grid SRAMs, at the ends of the north row,
# found no net closer than 19 ps to the mean; the nets that served lay 123
# to 182 um away. The cfg_clk tree has few nets within reach of the table
# SRAMs, which lay 16 ps early on one and 16 ps late on the next, so nine
# buffer sizes give the steps in between.
SRAM_CLOCK_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
SRAM_CLOCK_REACH = 200
SRAM_CLOCK_TOLERANCE = 12

# port register clocks
# A port register further than the tolerance (ps) from its clock's mean
# latency moves to the tree net within reach (um) that brings it nearest.
# The clock report allows 44.5 ps after routing, which moved such pins by
# up to 5 ps on run r19.
PORT_CLOCK_TOLERANCE = 30
PORT_CLOCK_REACH = 60

# repair margins (ps)
# On run r09 sign-off's extraction timed every setup endpoint near the limit
# 2.3 to 6.9 ps better than the flow's, so setup keeps a small margin. It
# timed fast-corner hold up to 7.9 ps worse on endpoints that the flow put
# under 30 ps (SRAM data pins, whose long clock branches the flow's
# extraction makes faster), so hold is repaired on the routed wires to
# 10 ps. The hold margin at the tree only sets how much the routed repair
# has left to do.
SETUP_MARGIN = 5
HOLD_MARGIN = 0
ECO_HOLD_MARGIN = 10
HOLD_CELLS = */HB*_ASAP7_75t_L

# routing
MIN_CLOCK_LAYER = M4
ROUTE_ADJUSTMENT = 0.25
ROUTE_ITERATIONS = 64
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# fill
FILL_CELLS = $(foreach vt,$(VT_TAGS),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))

# GDS, written by KLayout's Python. The platform has no layout for either
# SRAM, so both stay empty cells.
GDS_PYTHON = $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fake.*
