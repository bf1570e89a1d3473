DESIGN = vfe
HARRIS_SIZE = 3
CLOCK_PERIOD_PS = 909
THREADS = 8

# platform
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x256
MACRO_LEFS = $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
MACRO_LIBS = $(MACROS:%=$(LIB_DIR)/%.lib)
TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# cell libraries by flavour and corner, unpacked into the build folder
cell_libs = $(foreach group,AO_$(1)_$(2)_nldm_211120 INVBUF_$(1)_$(2)_nldm_220122 OA_$(1)_$(2)_nldm_211120 \
  SIMPLE_$(1)_$(2)_nldm_211120 SEQ_$(1)_$(2)_nldm_220123,$(BUILD)/lib/asap7sc7p5t_$(group).lib)
SLOW_LIBS = $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS) $(call cell_libs,RVT,SS) $(MACRO_LIBS)
FAST_LIBS = $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) $(call cell_libs,RVT,FF) $(MACRO_LIBS)
TYPICAL_LIBS = $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT) $(call cell_libs,RVT,TT) $(MACRO_LIBS)

# synthesis
SYNTH_LIBS = $(call cell_libs,LVT,SS)
DFF_LIB = $(BUILD)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
ICG_LIB = $(BUILD)/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_area.script
LCU_MAP = $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
ABC_DRIVER_CELL = BUFx2_ASAP7_75t_L
ABC_LOAD_FF = 3.898
TIEHI_CELL = TIEHIx1_ASAP7_75t_L H
TIELO_CELL = TIELOx1_ASAP7_75t_L L
BUFFER_CELL = BUFx2_ASAP7_75t_L A Y

# floorplan
CORE_UTILIZATION = 0.46
CORE_ASPECT = 2.0
DIE_MARGIN = 2.16
MACRO_HALO = 2.0
MOUTH_DEPTH = 10.0
SITE = asap7sc7p5t
TAP_CELL = TAPCELL_ASAP7_75t_L
TAP_DISTANCE = 25
SCAN_FLOP = SDFH

# pins
PIN_LAYER_SIDE = M4
PIN_LAYER_BOTTOM = M5

# power grid
PDN_PIN_LAYER = M9

# placement
PLACE_DENSITY = 0.60
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
SCAN_CHAINS = 16
SPARE_PITCH = 40
SPARE_SHARE = 0.025
SETUP_MARGIN_PS = 10
PORT_BUFFER = BUFx2_ASAP7_75t_L
