# Flow settings for pbx

# Design
DESIGN          ?= pbx
MAP_ENTRIES     ?= 512
BUILD_DIR       ?= build/$(DESIGN)
THREADS         ?= 12

# Platform
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR         ?= $(PLATFORM_DIR)/lib/NLDM
TECH_LEF        ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_FLAVORS      ?= L R SL
MACRO_MASTERS   ?= fakeregfile_128x64 fakeregfile_64x64

# Synthesis
SYNTH_PERIOD_PS ?= 850
FLOP_VT         ?= L
ABC_VT_FLAVORS  ?= L R
DONT_USE_CELLS  ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
SLVT_SHARE_MAX  ?= 25

# Floorplan
# Outline frozen at RTL freeze, sized for CORE_UTIL on the routed design of the
# first RTL. The floorplan stops when its routed estimate leaves UTIL_BAND.
DIE_WIDTH_UM    ?= 207.36
DIE_HEIGHT_UM   ?= 129.60
CORE_UTIL       ?= 54
UTIL_BAND       ?= 46 56
ASPECT_RATIO    ?= 1.6
GROWTH_PCT      ?= 17
CORE_MARGIN_UM  ?= 2.16
MACRO_HALO_UM   ?= 1.08
PIN_CHANNEL_UM  ?= 5.4
PAIR_GAP_UM     ?= 4.32
INGEST_BAND_PCT ?= 17
MERGE_BAND_PCT  ?= 15
RING_BAND_MIN_UM ?= 10.8
RING_PIN_PITCH_UM ?= 0.192
OCC_OFFSET_UM   ?= 4.32
TAP_DISTANCE_UM ?= 25
TOP_ROUTING     ?= M7

# Placement
PLACE_DENSITY   ?= 0.62
SETUP_MARGIN_PS ?= 10
HOLD_MARGIN_PS  ?= 10

# Spare cells: columns of groups across the core, and the groups beside the controllers
SPARE_COLUMNS   ?= 8
SPARE_CONTROLLER_OFFSET_UM ?= 10.8

# Scan enable tree
SCAN_ENABLE_LEAF_LOADS  ?= 24
SCAN_ENABLE_BRANCH_LOADS ?= 16
SCAN_ENABLE_TRUNK_LOADS ?= 6
SCAN_ENABLE_LEAF_BUFFER ?= BUFx4_ASAP7_75t_R
SCAN_ENABLE_BRANCH_BUFFER ?= BUFx8_ASAP7_75t_R
SCAN_ENABLE_TRUNK_BUFFER ?= BUFx12_ASAP7_75t_R
SCAN_ENABLE_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_R

# Clock tree
CTS_BUFFERS     ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
CTS_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_SL
CLOCK_PORT_BUFFER ?= BUFx12_ASAP7_75t_SL
CTS_WIRE_LAYER  ?= M5
MACRO_CLOCK_NEAR_UM ?= 25
LEAF_FEED_MAX_UM ?= 40
LEAF_FEED_FANOUT ?= 30
CTS_CLUSTER_SIZE ?= 24
CTS_CLUSTER_DIAMETER_UM ?= 100

# Scan
CORE_CHAINS     ?= 8
RING_CHAINS     ?= 4

# Routing
GRT_ADJUSTMENT  ?= 0.25
SLEW_MARGIN_PCT ?= 20
FILL_CELLS      ?= $(foreach vt,$(VT_FLAVORS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                   DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
CLOCK_PIN_SLEW_PS ?= 60
CLOCK_LEAF_SPAN_UM ?= 40
LAST_SLEW_MARGIN_PCT ?= 5
# Clock ECO: a macro clock pin within this margin of the CORE and RING insertion
# budget (INSERTION_MAX_PS) gets a feed of its own, from the first buffer, and
# the second as its macro buffer
ECO_CLOCK_MARGIN_PS ?= 10
CLOCK_MACRO_FEED_BUFFER ?= BUFx12_ASAP7_75t_SL
CLOCK_MACRO_LATE_BUFFER ?= BUFx12f_ASAP7_75t_SL
FINAL_FROM      ?= eco_clock
GDS_ALLOW_EMPTY ?= fakeregfile.*
