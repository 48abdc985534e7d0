# txeq settings

# Design
TOP_RTL := rtl/txeq_pkg.sv rtl/txeq.sv rtl/txeq_capture_control.sv rtl/txeq_capture_ram.sv rtl/txeq_clock_gate.sv \
  rtl/txeq_clock_gen.sv rtl/txeq_clock_mux.sv rtl/txeq_gearbox.sv rtl/txeq_input_stage.sv \
  rtl/txeq_lane.sv rtl/txeq_lane_booth.sv rtl/txeq_lane_mac.sv rtl/txeq_output_stage.sv \
  rtl/txeq_packet_port.sv rtl/txeq_reset_control.sv rtl/txeq_reset_sync.sv rtl/txeq_switch_strobe.sv \
  rtl/txeq_tap_ram.sv rtl/txeq_tap_store.sv
TOP_SDC := constraints/txeq.sdc
TOP_FUNC_SDC := constraints/txeq.func.sdc
TOP_SHIFT_SDC := constraints/txeq.shift.sdc
TOP_CLOCK_PERIOD_PS := 1000

# Macros
TOP_SRAMS := fakeram7_64x256 fakeram_256x128
TOP_SRAM_LEFS := $(foreach ram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
TOP_SRAM_LIBS := $(foreach ram,$(TOP_SRAMS),$(LIB_DIR)/$(ram).lib)

# Lane views of the routed lane (make lane-views), else those of its placement (make lane-abstract),
# else a stand-in LEF from the lane's power grid and no timing
# Without the Liberty views the lanes are black boxes, and paths into and out of them are not timed.
TOP_LANE_VIEWS := $(firstword $(foreach dir,build/txeq_lane/views build/txeq_lane/abstract,\
  $(if $(wildcard $(dir)/txeq_lane_SS.lib),$(dir))))
TOP_LANE_LEF := $(firstword $(wildcard $(TOP_LANE_VIEWS)/txeq_lane.lef) build/txeq/lane/txeq_lane.lef)
TOP_LANE_LIB_SS := $(wildcard $(TOP_LANE_VIEWS)/txeq_lane_SS.lib)
TOP_LANE_LIB_TT := $(wildcard $(TOP_LANE_VIEWS)/txeq_lane_TT.lib)
TOP_LANE_LIB_FF := $(wildcard $(TOP_LANE_VIEWS)/txeq_lane_FF.lib)
TOP_LANE_GDS := build/txeq_lane/final.gds

# Synthesis
# The wrappers hold kit cells and the synchronizers, which must keep their structure and names.
TOP_KEEP_MODULES := txeq_clock_gate txeq_clock_mux txeq_reset_sync
TOP_BLACKBOXES := txeq_lane
TOP_SYNTH_DONT_USE := $(PLATFORM_DONT_USE) SDF* DFFHQx4*

# Floorplan
# The row logic column is sized for wires rather than cells. Up to 1,400 bits of tap words, capture
# data and write data run north through it, and its cells fill about 11% of its rows.
TOP_NORTH_STRIP_UM := 30
TOP_LANE_CHANNEL_UM := 6
TOP_ROW_GAP_UM := 6
TOP_LOGIC_COLUMN_UM := 40
TOP_TAP_CHANNEL_UM := 6
TOP_MIN_ROW_UM := 14
# The capture SRAMs lie against the west edge and block M1 to M4, so the west pins are on M6.
TOP_PIN_LAYER_WEST := M6
TOP_PIN_LAYER_EAST := M4
TOP_PIN_LAYER_NORTH := M5

# Power grid
TOP_STRAP_PITCH_UM := 4.32
TOP_STRAP_WIDTH_UM := 0.12
TOP_STRAP_SPACING_UM := 0.072
# The M8 and M9 pitches are for each net. M8 straps are 0.544 um wide, so that the M6 pads of their via
# stacks are 0.48 um tall, under the 0.64 um limit and off the multiples of 64 nm that the deck forbids.
TOP_M8_PITCH_UM := 5.4
TOP_M8_WIDTH_UM := 0.544
TOP_M9_PITCH_UM := 10.8
TOP_M9_WIDTH_UM := 1.6

# Placement and repair
TOP_DONT_USE := $(PLATFORM_DONT_USE) DFFHQx4*
TOP_PLACE_DENSITY := 0.55
TOP_SCAN_FIRST_CHAIN := 32
TOP_SCAN_CHAINS := 8
TOP_SCAN_MAX_LENGTH := 700
TOP_SCAN_EXCLUDE := *u_sync_*
TOP_LOCKUP_CELL := DLLx1_ASAP7_75t_R
TOP_SETUP_MARGIN_PS := 0
TOP_SLVT_MAX_PCT := 28
TOP_REPAIR_VTS := RVT LVT SLVT

# Clock tree
# The root mux, the trunk, the gates and the trees below them are SLVT. In LVT the top's registers were
# 400 ps from the pin, the trunk taking 250 ps to the gates and the trees 150 ps below them. The pad
# buffers bring each tree towards the slowest one, never more than the overshoot above it.
# Each row's gates sit 10 um into the lane channel, near its middle between the west column's
# registers and the east strip's.
TOP_CLUSTER_OFFSET_UM := 10
TOP_MUX_CELL := AO22x2_ASAP7_75t_SL
# A register more than this from the middle of its branch's registers is moved to them.
TOP_STRAY_UM := 60
TOP_GATE_CELL := ICGx2_ASAP7_75t_SL
TOP_LANE_GATE_CELL := ICGx4_ASAP7_75t_SL
TOP_TRUNK_BUFFER := BUFx16f_ASAP7_75t_SL
TOP_BRANCH_BUFFER := BUFx16f_ASAP7_75t_SL
# Below each branch buffer, a leaf buffer drives each group of up to 32 registers within 40 um.
TOP_LEAF_BUFFER := BUFx12_ASAP7_75t_SL
TOP_CTS_CLUSTER_SIZE := 32
TOP_CTS_CLUSTER_DIAMETER_UM := 40
TOP_PAD_BUFFER := BUFx4_ASAP7_75t_SL
TOP_PAD_DELAY_PS := 22
TOP_PAD_OVERSHOOT_PS := 5
TOP_CTS_SETUP_MARGIN_PS := 10
TOP_HOLD_MARGIN_PS := 10

# Routing
# Signals and clocks route on M2 to M7, and M8 and M9 carry only the power mesh.
TOP_MIN_ROUTING_LAYER := M2
TOP_MIN_CLK_ROUTING_LAYER := M6
TOP_MAX_ROUTING_LAYER := M7
TOP_GRT_ADJUSTMENT := 0.25

# Power feed
# Each rail has bumps on its own 50 um grid, both rails in the same columns and their rows half a pitch
# apart, and a bump feeds the M9 straps under its 16 um pad.
TOP_BUMP_PITCH_UM := 50
TOP_BUMP_PAD_UM := 16
TOP_FEED_STEP_UM := 4
TOP_BUMP_LAYER := M9

# Fill, the platform's filler and decap cells in each flavour
TOP_FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
