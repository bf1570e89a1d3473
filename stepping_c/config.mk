# patched copy of the sources
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(BUILD)/src/design.json)

# 2:1 core on the 2.16 um grid, die 280.80 x 142.56 um under the 40,500 um2 goal
FLOORPLAN_SCRIPT = flow/floorplan_c.py
CORE_WIDTH = 276.48
CORE_HEIGHT = 138.24
OUTLINE_SETTINGS = CORE_WIDTH CORE_HEIGHT
export CORE_WIDTH CORE_HEIGHT
# starting utilization of this outline
CORE_UTILIZATION = 0.55

# clock root stage
CLOCK_TREE_DATABASE = $(BUILD)/clock_root/$(DESIGN).odb
# the clock-tree check reads the database that global routing starts from
CLOCK_TREE_DATABASES = --database cts=$(CLOCK_TREE_DATABASE) --database final=$(BUILD)/final/$(DESIGN).odb

# ECO rounds that route every signal net again from the guides
ECO_SCRIPTS = flow/eco_c.tcl flow/eco_round_c.tcl flow/eco_route.tcl
ECO2_SCRIPTS = flow/eco2_c.tcl flow/eco_round_c.tcl flow/eco_route.tcl
# The second round routes every net again too, and is the last: its margins cover what that
# route moves. The full reroute of the first round moved hold by up to 10.2 ps (from the round's
# 10 ps margin to -0.2 ps at u_window.window[208]).
ECO2_SETUP_MARGIN_PS = 10
ECO2_HOLD_MARGIN_PS = 10

SIGNOFF_CONFIG = signoff/vfe_c.toml
POWER_SOURCES = signoff/vfe_c.power.toml
# planted fault on the core of stepping A
UTILIZATION_FAULT = --outline 302.4x151.2
