DESIGN_NAME = pcl_slice
CONTEXTS ?= 14
NUM_CORES ?= 8
PYTHON_EXE ?= python3

# PLATFORM
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
             $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib \
             $(LIB_DIR)/fakeram_256x128.lib
RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# Liberty for one flavour at one corner: cell_libs VT CORNER
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

SLOW_LIBS = $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS) $(MACRO_LIBS)
FAST_LIBS = $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) $(MACRO_LIBS)

# The first flavour gives flops, ties and clock buffers. SLVT joins at repair.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# SYNTHESIS
SYNTH_LIBS = $(call cell_libs,LVT,SS)
SYNTH_DFF_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
ABC_CLOCK_PS = 943
ABC_DRIVER_CELL = BUFx2_ASAP7_75t_L
ABC_LOAD_FF = 3.9
TIEHI_CELL = TIEHIx1_ASAP7_75t_L H
TIELO_CELL = TIELOx1_ASAP7_75t_L L
BUFFER_CELL = BUFx2_ASAP7_75t_L A Y

# THREADS
# A stage repeats exactly only at a fixed thread count, so the stages from placement on run at these counts, whatever
# NUM_CORES is. Detailed routing and the ECO rounds' applying sessions at 12 threads need about 35 GB, and leave room
# only for small jobs beside them.
PLACE_THREADS = 4
TREE_THREADS = 8
GLOBAL_ROUTE_THREADS = 8
ROUTE_THREADS = 12
ECO_CHOOSE_THREADS = 6
ECO_THREADS = 12
FINAL_THREADS = 8

# SCAN
SCAN_FLOP_PATTERN = DFFHQN*
SCAN_CHAINS = 8
W_SCAN_CHAINS = 0 1
ACLK_SCAN_CHAIN = 7
SCAN_BAND_UM = 4
SCAN_ENABLE_FANOUT = 24
SCAN_ENABLE_BUFFER = BUFx6f_ASAP7_75t_L

# PLACEMENT
# M8 and M9 carry power only, and the top keeps a third of M7 in bands.
MAX_ROUTING_LAYER = M7
# At 0.62, near the cells' share of the free area, the placer's last spreading pushed logic into the macro channels
# and placements of nearly equal netlists took 0.62 to 1.31 million um of wire. At 0.70 the band below the macros
# holds the logic.
PLACE_DENSITY = 0.70
PLACE_PAD = 1
FLOW_SDC = constraints/pcl_slice_flow.sdc

# ROUTING
# The final stage fills and extracts the routed design after the ECO rounds. FINAL_INPUT = 5_5_eco_slew.odb leaves the
# closing round out, 5_4_eco.odb the slew round too, and 5_3_detail_route.odb all three.
FINAL_INPUT ?= 5_6_eco_close.odb

# ECO SLEW ROUND
# Nets whose extracted slew comes within the margin of the cells' 320 ps limit are split into groups of loads. At a
# margin of 10% on final-eco-d70a the round also split a data net at 288.7 ps in u_sched, where setup has 3.7 ps left,
# so the margin only covers the small changes that rerouting brings to untouched nets.
ECO_SLEW_LIMIT_PS = 320
ECO_SLEW_MARGIN_PCT = 3
ECO_SLEW_FANOUT = 12
ECO_SLEW_SPAN_UM = 40
ECO_SLEW_BUFFER = BUFx6f_ASAP7_75t_L

# ECO CLOSING ROUND
# Vt swaps on the routed design are priced exactly by its extraction. The margin covers the change that fill and the
# final extraction bring.
ECO_CLOSE_MARGIN_PS = 10

# TIMING
SIGNOFF_MODES = func func_woff shift
SLVT_MAX_PCT = 35
UNIT_MARGIN_PS = 100

export DESIGN_NAME CONTEXTS NUM_CORES PYTHON_EXE PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS RC_TCL MAX_ROUTING_LAYER
export SLOW_LIBS FAST_LIBS DONT_USE_CELLS SYNTH_LIBS SYNTH_DFF_LIB ABC_CLOCK_PS ABC_DRIVER_CELL ABC_LOAD_FF
export TIEHI_CELL TIELO_CELL BUFFER_CELL SCAN_FLOP_PATTERN SCAN_CHAINS W_SCAN_CHAINS ACLK_SCAN_CHAIN SCAN_BAND_UM
export SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFER
export ECO_SLEW_LIMIT_PS ECO_SLEW_MARGIN_PCT ECO_SLEW_FANOUT ECO_SLEW_SPAN_UM ECO_SLEW_BUFFER ECO_CLOSE_MARGIN_PS
export FINAL_INPUT PLACE_DENSITY PLACE_PAD FLOW_SDC SIGNOFF_MODES SLVT_MAX_PCT UNIT_MARGIN_PS
