# design
export DESIGN := hornet_hex
export BUILD ?= build/flow
export THREADS := 6
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# libraries
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export BANK_MACRO := RM_IHPSG13_2P_256x32_c2_bm_bist
export STACK_MACRO := RM_IHPSG13_1P_64x64_c2_bm_bist
export MACRO_LEFS := $(SRAM_DIR)/lef/$(BANK_MACRO).lef $(SRAM_DIR)/lef/$(STACK_MACRO).lef
export SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(STACK_MACRO)_slow_1p08V_125C.lib
# the SRAM kit characterizes its fast corner at -55 C, the cells at -40 C
export FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(BANK_MACRO)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(STACK_MACRO)_fast_1p32V_m55C.lib
export TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/$(BANK_MACRO)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(STACK_MACRO)_typ_1p20V_25C.lib
export RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# synthesis
export SYNTH_DELAY := 7200
export SYNTH_ABC_SCRIPT := strash dch map,-B,0.9 topo stime,-c buffer,-c upsize,-c dnsize,-c
export NETLIST ?= $(BUILD)/1_synth.v
export SDC_FILE ?= constraints/hornet_hex.sdc
export SDC_MODE := func
export PERIOD := 7.5
export ECO_PERIOD := 7.2

# floorplan
export SITE := CoreSite
export CORE_UTILIZATION := 52
export CORE_ASPECT := 1.5
export CORE_WIDTH := 2353.92
export CORE_HEIGHT := 1568.70
# the die is 3:2 through its margins alone, whole sites in x and whole
# rows in y: die 2376.00 x 1583.82 um, aspect 1.5002, 3,763,156 um2
export CORE_MARGIN_X := 11.04
export CORE_MARGIN_Y := 7.56
export TRACK_PITCH_X := 0.48
export TRACK_PITCH_Y := 0.42

# macros
export BANK_CHANNEL := 80
export CENTRE_CHANNEL := 200
export COLUMN_GAP := 140
export EAST_STRIP := 100
export STACK_CHANNEL := 80
export STACK_WEST_GAP := 40
export MACRO_HALO := 4
export MACRO_ROW_HALO := 1

# pins
export PIN_LAYER_VERTICAL := Metal2
# the committed pin order view, whose places every build's pins take
export PIN_PLACES := views/hornet_hex.pins
export PIN_LAYER_HORIZONTAL := Metal3
export SIGNAL_TOP_LAYER := Metal5

# scan
export SCAN_ENABLE_PORT := scan_en
export SCAN_MAX_LENGTH := 512

# power grid
export RAIL_WIDTH := 0.44
export MACRO_STRAP_WIDTH := 1.6
export BANK_STRAP_PITCH := 30
export STACK_STRAP_PITCH := 15
export TOP_STRAP_WIDTH := 2.2
export TOP_STRAP_PITCH := 151.2
export TOP_STRAP_OFFSET := 37.8

# placement
export PLACE_DENSITY := 0.60
export PLACE_TIMING_DRIVEN := 1
export PLACE_ROUTABILITY_DRIVEN := 1
# the merger's registers and those that rast_ready reaches are placed at
# the east end of the centre channel, beside the rast_ pins, over an area
# that they fill to this density, leaving room for their logic
export MERGE_AREA_DENSITY := 0.3
# registers that are the only loads of a macro output, held at its pin
export CHANNEL_CAPTURE_MAX := 4
# each SRAM input on a shared net gets a buffer of its own beside the pin,
# so that hold delay for the macro goes on that branch alone
export BRANCH_BUFFER := sg13g2_buf_2
export TIE_SEPARATION := 5
export SETUP_MARGIN := 0.3
# hold repair leaves 0.1 ns at every corner, so that the 7.2 ns ECO can
# upsize cells on short paths (about two cell steps at the fast corner)
# without a hold miss; r16's 0.03 ns left +0.016 ns at sign-off
export HOLD_MARGIN := 0.1
# hold delay at the SRAM inputs in the routed and ECO rounds
# (flow/macro_hold.tcl): the setup slack that it leaves at the pin in the
# ECO (the routed rounds keep REPAIR_HOLD_SETUP_MARGIN), its rounds, and the
# slow corner's delay over the fast corner's for the kit's delay cells
# (Liberty, about 2.2)
export MACRO_HOLD_SETUP_MARGIN := 0.2
export MACRO_HOLD_ROUNDS := 6
export MACRO_HOLD_FAST_RATIO := 2.2

# clock tree
export CTS_ROOT_BUFFER := sg13g2_buf_16
export CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE := 8
export CTS_CLUSTER_DIAMETER := 60
export CTS_BUF_DISTANCE := 100
# the leaf buffer given to each register that the tree builder leaves on a
# trunk net (flow/cts.tcl)
export CTS_STRAY_BUFFER := sg13g2_buf_4
# a clock buffer within this distance (um) of a macro's lower or upper edge
# may be moved to the other edge (flow/clock_sides.tcl); the tree builder
# leaves them 6 to 12 um from the bank macros
export CLOCK_SIDE_DISTANCE := 20

# global route
export ROUTE_LAYERS := Metal2-Metal5
# clock nets on the two upper layers (the platform's Metal4 and Metal5 have
# 0.63 and 0.68 ohm/um against Metal2's 2.5): in run r26 global routing took
# one clock net round a bank macro partly on Metal2, and its estimate put
# the registers of six leaf buffers 1.5 ns late (flow/timing_report.tcl,
# check_clock_arrivals)
export CLOCK_ROUTE_LAYERS := Metal4-Metal5
# the largest rise of a clock pin's arrival from the tree stage's estimate to
# global routing's that the stage accepts before its repairs. On the tree
# stage of the first build with the layers above (commit 20ebd1a), the
# 7,729 clock pins rose by 0.06 ns at the median, 0.50 ns at the 99th
# percentile and 0.63 ns at most; with clock nets on Metal2 to Metal5 the
# same database read 0.71, 1.59 and 1.81 ns. The limit passes the first
# spread and stops a single net as late as r26's (1.5 ns)
export CLOCK_ARRIVAL_LIMIT := 1.0
# port-path registers of clk whose arrival at global routing lies more than
# PORT_CLOCK_TARGET (ns) from the mean trade clock pins with a register off
# the port paths within PORT_CLOCK_DISTANCE (um; then twice and three times
# it) (flow/port_clocks.tcl). The sign-off's limit is 0.5 ns; r28's tree at
# global routing put one of 404 port-path registers at +0.520 ns, and the
# next at +0.2 ns or less. The excluded ports are the clocks, the resets and
# the scan enables, which reach every flop
export PORT_CLOCK_TARGET := 0.25
export PORT_CLOCK_DISTANCE := 40
export PORT_CLOCK_EXCLUDE := clk ring_clk rst_n ring_rst_n scan_en scan_mode
export ROUTE_ADJUSTMENT := Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1
export ANTENNA_CELL := sg13g2_antennanp
export ANTENNA_ITERATIONS := 0

# detailed route
# the router alone scales past the thread count of the other stages
export ROUTE_THREADS := 12
# the routed repair and ECO rounds' router, pinned as r20b ran them
export REPAIR_ROUTE_THREADS := 8
export DETAIL_ROUTE_END_ITERATION :=
export ANTENNA_ROUTE_ROUNDS := 3

# repair on the routed database: a round judges the nets that it changes
# with wire-load estimates until they are routed again (EST-0027), so its
# slew, capacitance and setup targets keep a margin for their real wires
export REPAIR_SLEW_MARGIN := 20
export REPAIR_CAP_MARGIN := 20
export REPAIR_SETUP_MARGIN := 0.1
# buffers that the routed rounds' slew and capacitance repair may not use,
# since it sizes its repeaters by straight-line estimates
export REPAIR_DESIGN_DONT_USE := sg13g2_buf_1 sg13g2_buf_2
# routed hold repair: setup slack that it leaves, and the delay cells that
# it may not use
export REPAIR_HOLD_SETUP_MARGIN := 0.2
# the largest pin span (um, half perimeter) of a net that the routed round's
# hold repair may buffer (flow/repair.tcl): in r27 an sg13g2_buf_1 judged
# without its wire took 0.19 pF of a long net. 200 um of the platform's
# wire is about 0.04 pF at the slow corner, which the weakest plain buffer
# drives well inside the 1 ns slew limit
export REPAIR_HOLD_MAX_SPAN := 200
export HOLD_DELAY_CELLS := sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# no repeaters for wire length in the routed rounds
export REPAIR_MAX_WIRE_LENGTH := 100000
# routes in the routed and ECO rounds (flow/routes.tcl): a rerouted net
# whose new route is ROUTE_DETOUR_LENGTH um and ROUTE_DETOUR_RATIO times
# longer than its last keeps its last route's guides (r23's round took two
# nets of 463 and 749 um round the block's east edge, to 2,362 and
# 2,738 um). A load that still misses its slew limit after the round's
# sizing, at the end of ROUTE_REPEATER_LENGTH um of route or more, gets
# ROUTE_REPEATER at the route's middle (r23: 2,530 um to _70275_/A2,
# 1.58 ns of slew with an sg13g2_buf_8 driving it)
export ROUTE_DETOUR_LENGTH := 300
export ROUTE_DETOUR_RATIO := 1.5
export ROUTE_REPEATER_LENGTH := 400
export ROUTE_REPEATER := sg13g2_buf_8
export REPAIR_ROUTE_END_ITERATION := 20
# setup repair after global routing, with global-route parasitics
export GRT_SETUP_MARGIN := 0.1
export FILL_CELLS := sg13g2_fill_2 sg13g2_fill_1

# final and views
export RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export RC_SCALE_SLOW := 1.11
export RC_SCALE_TYP := 1.0
export RC_SCALE_FAST := 0.89
# extracted (nominal) over estimated wire capacitance, run r15, 624 nets
export WIRE_CAP_CORRELATION := 1.2
export KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
export LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
export GDS_FILES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(SRAM_DIR)/gds/$(BANK_MACRO).gds $(SRAM_DIR)/gds/$(STACK_MACRO).gds
export TM2_PITCH := 200

# timing ECO at ECO_PERIOD on the routed base revision: the rounds may add
# or move ECO_CHANGE_PERCENT of the base's instances in all
export ECO_ROUNDS := 3
export ECO_CHANGE_PERCENT := 2
export ECO_SETUP_MARGIN := 0.05
export ECO_HOLD_MARGIN := 0.0
# registers that capture a macro output straight and miss setup become the
# scan flop with the shortest setup time (flow/capture_flops.tcl)
export ECO_CAPTURE_FLOP := sg13g2_sdfbbp_1
export ECO_CAPTURE_FLOP_FROM := sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
