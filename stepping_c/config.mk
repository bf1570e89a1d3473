# stepping C: the settings that differ from stepping A's in flow/config.mk

# B's function, from the patched copy of the sources
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(BUILD)/src/design.json)

# outline: a 2:1 core on the 2.16 um grid under the 40,500 um2 die goal, die 280.80 x 142.56 um
FLOORPLAN_SCRIPT = flow/floorplan_c.py
CORE_WIDTH = 276.48
CORE_HEIGHT = 138.24
OUTLINE_SETTINGS = CORE_WIDTH CORE_HEIGHT
export CORE_WIDTH CORE_HEIGHT
# the starting utilization that this outline gives; the floorplan and utilization checks hold C to it
CORE_UTILIZATION = 0.55

# clock: a root buffer at the pin before global routing (flow/clock_root_c.tcl)
CLOCK_TREE_DATABASE = $(BUILD)/clock_root/$(DESIGN).odb
# the tree stage that the clock-tree check reports is the one that global routing starts from
CLOCK_TREE_DATABASES = --database cts=$(CLOCK_TREE_DATABASE) --database final=$(BUILD)/final/$(DESIGN).odb

SIGNOFF_CONFIG = signoff/vfe_c.toml
POWER_SOURCES = signoff/vfe_c.power.toml
# the planted fault of the utilization check: C's floorplan judged on stepping A's core
UTILIZATION_FAULT = --outline 302.4x151.2
