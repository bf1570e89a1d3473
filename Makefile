BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

include flow/config.mk

# stepping C runs the same stages in its own build folder, with its own settings and sources
ifeq ($(STEPPING),c)
include stepping_c/config.mk
endif

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = constraints/vfe_func.sdc

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON = openroad -python -no_splash -threads $(THREADS) -exit
MEASURE = /usr/bin/time -f '%e s %M kB' -a -o $(@D)/time.txt
# detailed routing, ECO rounds and sign-off runs each peak near 30 GB, so no two of them run at once
SERIAL_LOCK ?= /tmp/vfe-routing.lock
SERIAL = flock $(SERIAL_LOCK)
# SWIG reports every odb rectangle that Python frees
UNLEAK = sed '/swig\/python detected a memory leak/d'

export BUILD FLOW_HOME DESIGN HARRIS_SIZE CLOCK_PERIOD_PS THREADS SDC RTL_FILES
export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS TRACKS_TCL RC_TCL SLOW_LIBS FAST_LIBS TYPICAL_LIBS
export SYNTH_LIBS DFF_LIB ICG_LIB DONT_USE_CELLS ABC_SCRIPT LCU_MAP ABC_DRIVER_CELL ABC_LOAD_FF
export TIEHI_CELL TIELO_CELL BUFFER_CELL
export CORE_UTILIZATION CORE_ASPECT DIE_MARGIN MACRO_HALO MOUTH_DEPTH SITE TAP_CELL TAP_DISTANCE SCAN_FLOP
export PIN_LAYER_SIDE PIN_LAYER_BOTTOM PDN_PIN_LAYER
export PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SPARE_PITCH SPARE_SHARE SETUP_MARGIN_PS PORT_BUFFER

# A stage is redone when the hash of its inputs and settings changes, not their dates.
# $(call stamp,files,setting names)
stamp = @mkdir -p $(@D); { sha256sum $(1); echo '$(foreach name,$(2),$(name)=$($(name)))'; } \
  | sha256sum >$@.next; cmp -s $@.next $@ || mv $@.next $@; rm -f $@.next

FLOORPLAN_SCRIPT ?= flow/floorplan.py

SYNTH_SETTINGS = DESIGN HARRIS_SIZE CLOCK_PERIOD_PS SYNTH_LIBS DFF_LIB ICG_LIB DONT_USE_CELLS ABC_SCRIPT \
  LCU_MAP ABC_DRIVER_CELL ABC_LOAD_FF TIEHI_CELL TIELO_CELL BUFFER_CELL MACRO_LIBS
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT DIE_MARGIN MACRO_HALO MOUTH_DEPTH SITE TAP_CELL TAP_DISTANCE \
  SCAN_FLOP MACRO_LEFS CELL_LEFS $(OUTLINE_SETTINGS)
PINS_SETTINGS = PIN_LAYER_SIDE PIN_LAYER_BOTTOM
PDN_SETTINGS = PDN_PIN_LAYER MACRO_HALO
PLACE_SETTINGS = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_MARGIN_PS SLOW_LIBS THREADS
SPARES_SETTINGS = SCAN_FLOP SCAN_CHAINS SPARE_PITCH SPARE_SHARE PORT_BUFFER MACRO_HALO

.PHONY: all ci power-sources synth floorplan pins pdn global_place spares resize place detail_place ci-place check-floorplan \
  check-floorplan-bad check-unconstrained-bad libs clean FORCE
all: place

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
pins: $(BUILD)/pins/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
global_place: $(BUILD)/global_place/$(DESIGN).odb
spares: $(BUILD)/spares/$(DESIGN).odb
resize: $(BUILD)/resize/$(DESIGN).odb
detail_place place: $(BUILD)/detail_place/$(DESIGN).odb

# liberty, unpacked once
LIB_FILES = $(sort $(SYNTH_LIBS) $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) $(DFF_LIB) $(ICG_LIB))
libs: $(filter $(BUILD)/lib/%,$(LIB_FILES))
$(BUILD)/lib/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(LIB_DIR)/$*.lib.gz ]; then gunzip -c $(LIB_DIR)/$*.lib.gz >$@; else cp $(LIB_DIR)/$*.lib $@; fi

# synthesis
$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl,$(SYNTH_SETTINGS))
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/stamps/synth | libs
	@mkdir -p $(@D); rm -f $(@D)/time.txt
	RESULTS=$(@D) $(MEASURE) yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	awk '/^=== /{name=$$2; sub(/^[^$$]*\$$$(DESIGN)\./,"",name); split(name,part,"."); unit=part[1]} \
	  / cells$$/ && unit != "design" {count[unit]+=$$1; total+=$$1} \
	  END{for (unit in count) printf "%s\t%d\n", unit, count[unit]; printf "total\t%d\n", total}' \
	  $(@D)/units.txt | sort -k2 -n -r >$(@D)/units.tsv

# floorplan: outline, macros, rows, taps, scan flops
$(BUILD)/stamps/floorplan: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,$(BUILD)/synth/$(DESIGN).v $(FLOORPLAN_SCRIPT) flow/scan.py flow/database.py,$(FLOORPLAN_SETTINGS))
$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/stamps/floorplan | libs
	@mkdir -p $(@D); rm -f $(@D)/time.txt
	$(MEASURE) $(OPENROAD_PYTHON) $(FLOORPLAN_SCRIPT) $(BUILD)/synth/$(DESIGN).v $(@D)/outline.odb \
	  2>&1 | $(UNLEAK) | tee $(@D)/floorplan.log
	$(MEASURE) $(OPENROAD_PYTHON) flow/scan.py replace $(@D)/outline.odb $@ 2>&1 | $(UNLEAK) | tee $(@D)/scan.log

$(BUILD)/stamps/pins: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/floorplan/$(DESIGN).odb flow/pins.py flow/database.py,$(PINS_SETTINGS))
$(BUILD)/pins/$(DESIGN).odb: $(BUILD)/stamps/pins
	@mkdir -p $(@D); rm -f $(@D)/time.txt
	$(MEASURE) $(OPENROAD_PYTHON) flow/pins.py $(BUILD)/floorplan/$(DESIGN).odb $@ 2>&1 | $(UNLEAK) | tee $(@D)/pins.log

$(BUILD)/stamps/pdn: $(BUILD)/pins/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/pins/$(DESIGN).odb flow/pdn.tcl,$(PDN_SETTINGS))
$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/stamps/pdn
	@mkdir -p $(@D); rm -f $(@D)/time.txt
	INPUT=$(BUILD)/pins/$(DESIGN).odb OUTPUT=$@ $(MEASURE) $(OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl

$(BUILD)/stamps/global_place: $(BUILD)/pdn/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/pdn/$(DESIGN).odb $(SDC) flow/load.tcl flow/global_place.tcl,$(PLACE_SETTINGS))
$(BUILD)/global_place/$(DESIGN).odb: $(BUILD)/stamps/global_place | libs
	@mkdir -p $(@D); rm -f $(@D)/time.txt
	INPUT=$(BUILD)/pdn/$(DESIGN).odb OUTPUT=$@ $(MEASURE) $(OPENROAD) -log $(@D)/global_place.log flow/global_place.tcl

# spare cells, then the scan chains by location
$(BUILD)/stamps/spares: $(BUILD)/global_place/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/global_place/$(DESIGN).odb flow/spares.py flow/scan.py flow/database.py,$(SPARES_SETTINGS))
$(BUILD)/spares/$(DESIGN).odb: $(BUILD)/stamps/spares
	@mkdir -p $(@D); rm -f $(@D)/time.txt
	$(MEASURE) $(OPENROAD_PYTHON) flow/spares.py $(BUILD)/global_place/$(DESIGN).odb $(@D)/unstitched.odb \
	  2>&1 | $(UNLEAK) | tee $(@D)/spares.log
	$(MEASURE) $(OPENROAD_PYTHON) flow/scan.py stitch $(@D)/unstitched.odb $@ 2>&1 | $(UNLEAK) | tee $(@D)/scan.log

$(BUILD)/stamps/resize: $(BUILD)/spares/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/spares/$(DESIGN).odb $(SDC) flow/load.tcl flow/resize.tcl,$(PLACE_SETTINGS))
$(BUILD)/resize/$(DESIGN).odb: $(BUILD)/stamps/resize | libs
	@mkdir -p $(@D); rm -f $(@D)/time.txt
	INPUT=$(BUILD)/spares/$(DESIGN).odb OUTPUT=$@ $(MEASURE) $(OPENROAD) -log $(@D)/resize.log flow/resize.tcl

$(BUILD)/stamps/detail_place: $(BUILD)/resize/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/resize/$(DESIGN).odb $(SDC) flow/load.tcl flow/detail_place.tcl flow/report.tcl,\
	  $(PLACE_SETTINGS))
$(BUILD)/detail_place/$(DESIGN).odb: $(BUILD)/stamps/detail_place | libs
	@mkdir -p $(@D); rm -f $(@D)/time.txt
	INPUT=$(BUILD)/resize/$(DESIGN).odb OUTPUT=$@ $(MEASURE) $(OPENROAD) -log $(@D)/detail_place.log \
	  flow/detail_place.tcl

# feed points for the sign-off IR-drop analysis, written from the power grid
power-sources: $(BUILD)/pdn/$(DESIGN).odb
	$(OPENROAD_PYTHON) flow/ir_sources.py $< $(POWER_SOURCES) 2>&1 | $(UNLEAK)

# CI: the flow through global placement, its checks and the floorplan targets
ci-place: $(BUILD)/spares/$(DESIGN).odb | libs
	INPUT=$< $(OPENROAD) -log $(BUILD)/spares/checks.log flow/checks.tcl
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(BUILD)/spares/checks.log
	$(OPENROAD_PYTHON) flow/check_floorplan.py $< 2>&1 | $(UNLEAK)

# the check above must fail on one unconstrained endpoint: keypoint tlast without its output delays
UNCONSTRAINED_BAD = $(BUILD)/spares/unconstrained_bad
check-unconstrained-bad: $(BUILD)/spares/$(DESIGN).odb | libs
	@mkdir -p $(UNCONSTRAINED_BAD)
	sed 's/ m_axis_kp_tlast}/}/' $(SDC) >$(UNCONSTRAINED_BAD)/vfe_func.sdc
	! cmp -s $(SDC) $(UNCONSTRAINED_BAD)/vfe_func.sdc
	! SDC=$(UNCONSTRAINED_BAD)/vfe_func.sdc REPORTS=$(UNCONSTRAINED_BAD) INPUT=$< $(OPENROAD) \
	  -log $(UNCONSTRAINED_BAD)/checks.log flow/checks.tcl
	grep -q '^FAIL unconstrained endpoints: 1$$' $(UNCONSTRAINED_BAD)/checks.log

check-floorplan: $(BUILD)/spares/$(DESIGN).odb
	$(OPENROAD_PYTHON) flow/check_floorplan.py $< 2>&1 | $(UNLEAK)

# the check must fail on a turned macro and misplaced pins
check-floorplan-bad: $(BUILD)/spares/$(DESIGN).odb
	! $(OPENROAD_PYTHON) flow/check_floorplan.py $< --mutate tests/cases/floorplan_bad.json 2>&1 | $(UNLEAK)

# the test command: every CI step, each run even after a failure, then the count
ci:
	BUILD=$(BUILD) tools/ci_steps.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pins $(BUILD)/pdn $(BUILD)/global_place $(BUILD)/spares \
	  $(BUILD)/resize $(BUILD)/detail_place $(BUILD)/stamps

FORCE:

include flow/backend.mk
include checks/checks.mk
include eco/stepping_b.mk
include stepping_c/stepping_c.mk
