# Flow settings

# Design
DESIGN = plane_compressor
FUNC_SDC = constraints/plane_compressor_func.sdc
SHIFT_SDC = constraints/plane_compressor_shift.sdc

# Machine
# The stages of make signoff run one at a time on a machine of 15 cores, so
# each takes 14 threads and leaves one to the shell and make. Detailed
# routing repeats its result only at a fixed thread count.
FLOW_THREADS = 14
export TMPDIR = /tmp

# Platform
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
PLACE_SITE = asap7sc7p5t

# Macros
MACRO_BUILD = build/macros
MACRO_NAME = fakeram_256x64
MACRO_LEF = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
MACRO_LIB = $(MACRO_BUILD)/$(MACRO_NAME).lib
MACRO_KIT_LIB = $(LIB_DIR)/$(MACRO_NAME).lib
USABLE_MACROS = $(MACRO_BUILD)/usable.txt
WITHDRAWN_MACROS = $(MACRO_BUILD)/withdrawn.txt

# Corners
# Every corner reads the same macro view, since the kit gives only a typical one.
asap7_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
SLOW_LIBS = $(call asap7_libs,LVT,SS) $(call asap7_libs,SLVT,SS)
TYPICAL_LIBS = $(call asap7_libs,LVT,TT) $(call asap7_libs,SLVT,TT)
FAST_LIBS = $(call asap7_libs,LVT,FF) $(call asap7_libs,SLVT,FF)
SLVT_MAX_PCT = 35

# Cells kept out of mapping and repair
# DFFHQx4 and the flops without a scan twin are barred, so every flop maps to
# DFFHQNx1, which the scan swap replaces by SDFHx1.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
	DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# Synthesis
SYNTH_BUILD = build/synth
SYNTH_NETLIST = $(SYNTH_BUILD)/$(DESIGN).v
SYNTH_LIBS = $(call asap7_libs,LVT,SS)
SYNTH_FLOP_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SYNTH_FLOP = DFFHQNx1_ASAP7_75t_L
SYNTH_ADDER_MAP = +/choices/han-carlson.v
ABC_DELAY_PS = 937.2
ABC_DRIVER_CELL = BUFx2_ASAP7_75t_L
ABC_LOAD_FF = 3.898
TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H
TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L
BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_L A Y

# Floorplan, power grid, scan and placement
FLOW_BUILD = build/flow

# Floorplan
# The core is fixed at RTL freeze: the frozen RTL's synthesized cells
# (8,474.4 um2) and the thirteen macros (9,129.1 um2) over 52% at 1.6:1, on
# the site and row grid. The die adds FLOORPLAN_MARGIN on every side.
FLOORPLAN_UTILIZATION = 52
FLOORPLAN_ASPECT = 1.6
FLOORPLAN_MARGIN = 1.08
FLOORPLAN_CORE_SIZE = 232.740 145.530
SOUTH_PIN_PATTERNS = setup_* wr_* clk rst_n
PIN_PITCH_TRACKS = 6

# Macros and taps
MACRO_HALO = 2.0
MACRO_PIN_CHANNEL = 6.0
LOGIC_BAND_DEPTH = 44.0
TAP_CELL_NAME = TAPCELL_ASAP7_75t_L

# Power grid
PDN_TOP_WIDTH = 1.6
PDN_TOP_SPACING = 1.0
PDN_TOP_PITCH = 21.6

# Placement
# The gate that holds setup_ready low while rst_n is low takes
# READY_GATE_CELL, and the reset's other loads hang on a RESET_ROOT_BUFFER.
READY_GATE = control.ready_gate
READY_GATE_CELL = AND2x4_ASAP7_75t_SL
RESET_ROOT_BUFFER = BUFx4f_ASAP7_75t_L
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7
ROUTING_ADJUSTMENT = 0.25
PLACE_DENSITY = 0.60
PLACE_PADDING = 0

# Scan
# Chains run through bands 24 rows deep, in alternate directions.
SCAN_CHAINS = 8
SCAN_BAND = 6.48
SCAN_BUFFER = BUFx2_ASAP7_75t_L

# Clock tree, routing and finishing
# Every stage reads the checkpoint before it from ROUTE_BUILD, so a copy of
# 3_place.odb in another folder can be taken through the stages alone.
ROUTE_BUILD = $(FLOW_BUILD)
ROUTE_THREADS = 14

# Clock tree
CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
CTS_BUFFERS = BUFx12f_ASAP7_75t_L
CTS_CLOCK_LAYERS = M5-M6
CTS_NDR_LAYERS = M5 M6

# Tree balance
# A tree buffer whose sinks' centre lies more than CLOCK_RELOCATE_DISTANCE um
# from it moves there before the tree is timed.
CLOCK_RELOCATE_DISTANCE = 25

# Arrivals are balanced at CLOCK_CORNER. A gated group more than
# CLOCK_GROUP_TOLERANCE ps early on the ungated registers of its clock gets
# buffers ahead of its gate, over at most CLOCK_BALANCE_ROUNDS rounds.
CLOCK_CORNER = fast
CLOCK_GROUP_TOLERANCE = 5
CLOCK_BALANCE_ROUNDS = 4

# Macro clocks
# Macro clock pins within MACRO_CLOCK_GROUP um of each other share a buffer,
# fed by a chain of buffers from the clk pin whose length brings it
# MACRO_CLOCK_LEAD ps ahead of the mean register arrival at CLOCK_CORNER,
# within MACRO_CLOCK_TOLERANCE ps, over at most MACRO_CLOCK_TRIES rounds.
# MACRO_CLOCK_STEP_GUESS is the delay of one chain buffer, in ps, before it
# is measured.
MACRO_CLOCK_PIN = clk
MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
MACRO_CLOCK_GROUP = 10
MACRO_CLOCK_LEAD = 50
MACRO_CLOCK_TOLERANCE = 10
MACRO_CLOCK_TRIES = 8
MACRO_CLOCK_STEP_GUESS = 15

# Timing repair
SETUP_MARGIN = 0
HOLD_MARGIN = 5
REPAIR_TNS_PERCENT = 100
REPAIR_MAX_PASSES = 10
SLVT_CELLS = *_ASAP7_75t_SL
# The ECOs' hold repair may also use these delay cells, which DONT_USE_CELLS
# bars everywhere else
HOLD_CELLS = HB*xp67_ASAP7_75t_L
# The routed ECO repairs hold with ECO_HOLD_MARGIN. Route-3-eco2's extraction read
# hold 16.3 ps worse at FF than its estimate, but a 15 ps margin changed
# 6,440 cells in the first ECO (1,545 at 5 ps) and 5,925 in the second, whose
# route then freed 13,078 nets and began with 45,472 markers, a whole route's
# work (runs/Routing).

# Setup skew in the ECO
# A clock gate or ungated leaf whose registers miss setup gets buffers of
# ECO_SKEW_STEP ps (slow corner, estimated) ahead of it, and a leaf of port
# registers stays within ECO_SKEW_PORT_LIMIT ps of the mean arrival.
ECO_SKEW_STEP = 16
ECO_SKEW_PORT_LIMIT = 30
# A leaf of port registers more than ECO_TRIM_EARLY ps early of the mean at
# the slow corner gets a buffer ahead of it.
ECO_TRIM_EARLY = 20
# The ECO sizes up the drivers of pins over the slew limit on the extraction
# for at most ECO_SLEW_ROUNDS rounds.
ECO_SLEW_ROUNDS = 3
# Both ECOs treat register clock pins over ECO_CLOCK_SLEW ps at the slow
# corner (flow/clock_slew.tcl), for at most ECO_CLOCK_ROUNDS rounds: a move
# to a leaf buffer of the pin's net within ECO_CLOCK_REACH um, an
# ECO_CLOCK_BUFFER of its own for a pin farther than that from its driver or
# whose driver has no larger size, else a larger driver. The clocks check's
# 60 ps at typical is about 63 ps at the slow corner (clean-3: 64.4 ps at
# typical, 68.0 at slow), and the second ECO's route took one pin from 59.9
# to 68.0 ps at the slow corner: 54 ps leaves about 9 ps for the route.
# That pin lay 75 um from its leaf driver, which two sizes up had not helped;
# the leaf nets' other loads lie within about 20 um of their drivers, and the
# beat registers over 54 ps on place-split-1's 6_final within 56 um.
ECO_CLOCK_SLEW = 54
ECO_CLOCK_ROUNDS = 4
ECO_CLOCK_REACH = 60
ECO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# It buffers scan_en at the port and adds links until hold from scan_en in
# shift has ECO_SCAN_ENABLE_MARGIN ps at both corners, with at most
# ECO_SCAN_ENABLE_LINKS links: the first drives the old loads, the rest delay.
ECO_SCAN_ENABLE_MARGIN = 25
ECO_SCAN_ENABLE_LINKS = 40
ECO_SCAN_ENABLE_DRIVER = BUFx6f_ASAP7_75t_L
ECO_SCAN_ENABLE_LINK = BUFx2_ASAP7_75t_L

# Signal wire estimate of placement, the tree stage and the ECOs, in kohm
# and fF per um of Steiner tree
# Run rc-correlation fitted them on route-3-eco's extraction: vias carry half
# of the extracted resistance, which the platform's values leave out. Global
# routing keeps the platform's layer values, on which it judges about 90 ps
# harsher than the routed extraction (route-3: -194.1 ps against -101.0 ps).
WIRE_RC_SIGNAL_RES = 4.82E-02
WIRE_RC_SIGNAL_CAP = 2.00E-01

# Buffer trees by location at detailed placement for data nets of more than
# SPLIT_FANOUT loads, about SPLIT_GROUP loads a buffer (flow/detail_place.tcl)
SPLIT_FANOUT = 48
SPLIT_GROUP = 24
SPLIT_BUFFER = BUFx4f_ASAP7_75t_L

# Routed ECO
# It splits each long wire that misses slew on the extraction with an
# ECO_REPEATER halfway to its far loads, repairs slew and capacitance to
# ECO_SLEW_MARGIN percent under the limits, setup with ECO_SETUP_MARGIN ps
# and hold in both modes with ECO_HOLD_MARGIN ps, on the final extraction
# and the fitted wire values below. On clean-4 the route of the first ECO's
# changed nets took func hold at FF from the repair's +5.0 ps to -0.7 ps,
# and that ECO did not repair shift hold (-11.5 ps after its route), which a
# second routed ECO then did. Its second ECO's setup estimate (-21.7 ps) was
# harsher than its route (-12.1 ps), so the setup margin covers paths that
# the route moves rather than a known offset.
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN = 12
ECO_REPEATER = BUFx6f_ASAP7_75t_L
ECO_SLEW_MARGIN = 20
# The lanes' beat registers launch earlier: their clock gate moves up to
# ECO_EARLY_LEVELS buffers up the chain that feeds it (flow/eco.tcl).
ECO_EARLY_GATE = capture.beat_gate.icg
ECO_EARLY_LEVELS = 4

# Threshold ECO
# Cells on paths with less than ECO_THRESHOLD_MARGIN ps of setup at SS on
# the routed ECO's extraction take their SLVT twins, for at most
# ECO_THRESHOLD_ROUNDS rounds (flow/eco_threshold.tcl).
ECO_THRESHOLD_MARGIN = 8
ECO_THRESHOLD_ROUNDS = 6
# A delay cell on such a path takes its twin only if the paths through it
# keep ECO_THRESHOLD_HOLD_MARGIN ps of hold.
ECO_THRESHOLD_HOLD_MARGIN = 3

# Hold ECO
# The routed ECO repairs hold to ECO_HOLD_MARGIN on the placement estimate,
# and its route can take a few endpoints below zero (clean-11: three scan
# hops at FF, -3.4 ps at worst). On the threshold ECO's extraction the hold
# ECO repairs hold in both modes to ECO_FIX_HOLD_MARGIN ps, with func setup
# kept at ECO_FIX_SETUP_MARGIN ps, and routes the few changed nets
# (flow/eco_hold.tcl).
ECO_FIX_HOLD_MARGIN = 6
ECO_FIX_SETUP_MARGIN = 5
# The hold ECO also puts an inverter at each of the ports rst_n and
# setup_ready, makes the gate between them a NOR2 of the inverted reset and
# the inverted offer, and inverts its output twice (flow/eco_hold.tcl).
READY_GATE_ECO_CELL = NOR2x1_ASAP7_75t_SL
READY_PORT_INVERTER = INVx2_ASAP7_75t_SL
READY_OFFER_INVERTER = INVx1_ASAP7_75t_SL

# ECO routing
# The router works in its incremental mode on the routed database: it routes
# the nets that the ECO unwired and repairs what their wires break, for
# ECO_ROUTE_END_ITERATION iterations an attempt. An attempt that leaves
# markers unwires the nets that they name for the next one, for at most
# ECO_ROUTE_ATTEMPTS attempts. ECO_ROUTE_CELL_MARGIN um around each changed
# cell is written with the ECO's placement for the records.
ECO_ROUTE_CELL_MARGIN = 0.1
ECO_ROUTE_END_ITERATION = 30
ECO_ROUTE_ATTEMPTS = 4

# Routing
GROUTE_ADJUSTMENT = $(ROUTING_ADJUSTMENT)
DROUTE_END_ITERATION = 64

# Fill and streaming
# The filler placer fills beside each threshold flavour with that flavour's
# cells, so both flavours are listed.
FILL_CELLS = $(foreach vt,L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
	DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
M8_RESISTANCE = 8.4e-3
M9_RESISTANCE = 8.9e-3
# Cut resistances in ohm, the platform's via values, for the extraction
VIA_RESISTANCES = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
