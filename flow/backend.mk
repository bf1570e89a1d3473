# clock tree
CLOCK_WIRE_LAYER ?= M5
CLOCK_GATE_CELL ?= ICGx2_ASAP7_75t_SL
CTS_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_SL
CTS_BUFFERS ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_CLUSTER_SIZE ?= 20
CTS_CLUSTER_DIAMETER ?= 40
CLOCK_BALANCE_WINDOW_PS ?= 30
CLOCK_DELAY_BUFFER ?= BUFx2_ASAP7_75t_L
CLOCK_DELAY_STEP_PS ?= 25
SRAM_CLOCK_BUFFER ?= BUFx12f_ASAP7_75t_SL
SRAM_CLOCK_OFFSET_PS ?= 60
SRAM_CLOCK_REACH ?= 120
HOLD_MARGIN_PS ?= 15
SLEW_MARGIN_PERCENT ?= 10
PORT_HOLD_MARGIN_PS ?= 40

# global route
CLOCK_MIN_ROUTING_LAYER ?= M4
LAYER_ADJUSTMENTS ?= M2 0.45 M3 0.30 M4 0.25 M5 0.20 M6 0.15 M7 0.15

# ECO on the routed database
ECO_HOLD_MARGIN_PS ?= 10
ECO_SETUP_MARGIN_PS ?= 5
ECO2_HOLD_MARGIN_PS ?= 5
ECO2_SETUP_MARGIN_PS ?= 2
CLOCK_TRIM_PS ?= 330
# each round's script first, then the scripts that it reads
ECO_SCRIPTS ?= flow/eco.tcl flow/eco_route.tcl
ECO2_SCRIPTS ?= flow/eco2.tcl flow/eco_route.tcl

# finish
FILL_CELLS ?= $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES ?= $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY ?= fakeram.*
SIGNOFF_CONFIG ?= signoff/vfe.toml

export ECO_HOLD_MARGIN_PS ECO_SETUP_MARGIN_PS CLOCK_TRIM_PS ECO2_HOLD_MARGIN_PS ECO2_SETUP_MARGIN_PS
export CLOCK_WIRE_LAYER CLOCK_GATE_CELL CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
export CLOCK_BALANCE_WINDOW_PS CLOCK_DELAY_BUFFER CLOCK_DELAY_STEP_PS
export SRAM_CLOCK_BUFFER SRAM_CLOCK_REACH SRAM_CLOCK_OFFSET_PS HOLD_MARGIN_PS SLEW_MARGIN_PERCENT PORT_HOLD_MARGIN_PS LAYER_ADJUSTMENTS CLOCK_MIN_ROUTING_LAYER FILL_CELLS RCX_RULES GDS_ALLOW_EMPTY

CTS_SETTINGS = $(PLACE_SETTINGS) FAST_LIBS CLOCK_WIRE_LAYER CLOCK_GATE_CELL CTS_ROOT_BUFFER CTS_BUFFERS \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_BALANCE_WINDOW_PS CLOCK_DELAY_BUFFER CLOCK_DELAY_STEP_PS \
  SRAM_CLOCK_BUFFER SRAM_CLOCK_REACH SRAM_CLOCK_OFFSET_PS HOLD_MARGIN_PS SLEW_MARGIN_PERCENT
GLOBAL_ROUTE_SETTINGS = $(CTS_SETTINGS) LAYER_ADJUSTMENTS CLOCK_MIN_ROUTING_LAYER PORT_HOLD_MARGIN_PS
DETAIL_ROUTE_SETTINGS = $(GLOBAL_ROUTE_SETTINGS)
FINAL_SETTINGS = $(CTS_SETTINGS) FILL_CELLS RCX_RULES KLAYOUT_TECH GDS_FILES GDS_ALLOW_EMPTY CELL_LEFS MACRO_LEFS \
  TECH_LEF
BACKEND_SCRIPTS = flow/corners.tcl flow/clock_report.tcl flow/timing_report.tcl flow/report.tcl flow/route_report.tcl

# stages after CTS read the SDC once the tree is built.
TREE_BUILT = CLOCK_TREE_BUILT=1

.PHONY: cts global_route detail_route route eco eco2 final gds image views $(BUILD)/views signoff release clean-backend
cts: $(BUILD)/cts/$(DESIGN).odb
global_route: $(BUILD)/global_route/$(DESIGN).odb
detail_route route: $(BUILD)/detail_route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
eco2: $(BUILD)/eco2/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).odb
gds: $(BUILD)/final/$(DESIGN).gds

# clock tree, then repair at both corners
$(BUILD)/stamps/cts: $(BUILD)/detail_place/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/detail_place/$(DESIGN).odb $(SDC) flow/cts.tcl $(BACKEND_SCRIPTS),$(CTS_SETTINGS))
$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/stamps/cts | libs
	@mkdir -p $(@D); rm -f $(@D)/time.txt
	INPUT=$(BUILD)/detail_place/$(DESIGN).odb OUTPUT=$@ $(MEASURE) $(OPENROAD) -log $(@D)/cts.log flow/cts.tcl \
	  || { rm -f $@; exit 1; }

# the database that global routing starts from; stepping C adds a stage of its own after the tree
CLOCK_TREE_DATABASE ?= $(BUILD)/cts/$(DESIGN).odb

# global routing fails the stage while overflow remains, so detailed routing never starts on it.
$(BUILD)/stamps/global_route: $(CLOCK_TREE_DATABASE) FORCE
	$(call stamp,$(CLOCK_TREE_DATABASE) $(SDC) flow/global_route.tcl $(BACKEND_SCRIPTS),$(GLOBAL_ROUTE_SETTINGS))
$(BUILD)/global_route/$(DESIGN).odb: $(BUILD)/stamps/global_route | libs
	@mkdir -p $(@D); rm -f $(@D)/time.txt
	$(TREE_BUILT) INPUT=$(CLOCK_TREE_DATABASE) OUTPUT=$@ $(MEASURE) $(OPENROAD) -log $(@D)/global_route.log \
	  flow/global_route.tcl || { rm -f $@; exit 1; }

$(BUILD)/stamps/detail_route: $(BUILD)/global_route/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/global_route/$(DESIGN).odb flow/detail_route.tcl $(BACKEND_SCRIPTS),$(DETAIL_ROUTE_SETTINGS))
$(BUILD)/detail_route/$(DESIGN).odb: $(BUILD)/stamps/detail_route | libs
	@mkdir -p $(@D); rm -f $(@D)/time.txt
	$(TREE_BUILT) INPUT=$(BUILD)/global_route/$(DESIGN).odb OUTPUT=$@ $(SERIAL) $(MEASURE) $(OPENROAD) \
	  -log $(@D)/detail_route.log flow/detail_route.tcl || { rm -f $@; exit 1; }

# the last timing misses, repaired on extracted wires and routed again
$(BUILD)/stamps/eco: $(BUILD)/detail_route/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/detail_route/$(DESIGN).odb $(SDC) flow/extract.tcl flow/clock_trim.tcl $(ECO_SCRIPTS) \
	  $(BACKEND_SCRIPTS),\
	  $(DETAIL_ROUTE_SETTINGS) ECO_HOLD_MARGIN_PS ECO_SETUP_MARGIN_PS CLOCK_TRIM_PS RCX_RULES)
$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/stamps/eco | libs
	@mkdir -p $(@D); rm -f $(@D)/time.txt
	$(TREE_BUILT) INPUT=$(BUILD)/detail_route/$(DESIGN).odb OUTPUT=$(@D)/measured.spef $(MEASURE) $(OPENROAD) \
	  -log $(@D)/extract.log flow/extract.tcl
	$(TREE_BUILT) INPUT=$(BUILD)/detail_route/$(DESIGN).odb SPEF=$(@D)/measured.spef OUTPUT=$(@D)/trimmed.odb \
	  $(MEASURE) $(OPENROAD) -log $(@D)/clock_trim.log flow/clock_trim.tcl
	$(TREE_BUILT) INPUT=$(@D)/trimmed.odb OUTPUT=$(@D)/routed.spef $(MEASURE) $(OPENROAD) \
	  -log $(@D)/extract_trimmed.log flow/extract.tcl
	$(TREE_BUILT) INPUT=$(@D)/trimmed.odb OUTPUT=$@ $(SERIAL) $(MEASURE) $(OPENROAD) \
	  -log $(@D)/eco.log $(firstword $(ECO_SCRIPTS)) || { rm -f $@; exit 1; }

# a second round on the first round's routed wires, for what that round's rerouting moved
$(BUILD)/stamps/eco2: $(BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/eco/$(DESIGN).odb $(SDC) flow/extract.tcl $(ECO2_SCRIPTS) $(BACKEND_SCRIPTS),\
	  $(DETAIL_ROUTE_SETTINGS) ECO2_HOLD_MARGIN_PS ECO2_SETUP_MARGIN_PS RCX_RULES)
$(BUILD)/eco2/$(DESIGN).odb: $(BUILD)/stamps/eco2 | libs
	@mkdir -p $(@D); rm -f $(@D)/time.txt
	$(TREE_BUILT) INPUT=$(BUILD)/eco/$(DESIGN).odb OUTPUT=$(@D)/routed.spef $(MEASURE) $(OPENROAD) \
	  -log $(@D)/extract.log flow/extract.tcl
	$(TREE_BUILT) INPUT=$(BUILD)/eco/$(DESIGN).odb OUTPUT=$@ $(SERIAL) $(MEASURE) $(OPENROAD) \
	  -log $(@D)/eco2.log $(firstword $(ECO2_SCRIPTS)) || { rm -f $@; exit 1; }

# fill, final database, DEF and netlist, then the GDS from the DEF
# the KLayout technology names its LEFs relative to the DEF's folder, so it is written there.
$(BUILD)/stamps/final: $(BUILD)/eco2/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/eco2/$(DESIGN).odb $(SDC) flow/finish.tcl $(BACKEND_SCRIPTS),$(FINAL_SETTINGS))
$(BUILD)/final/$(DESIGN).odb: $(BUILD)/stamps/final | libs
	@mkdir -p $(@D); rm -f $(@D)/time.txt $(@D)/$(DESIGN).gds
	$(TREE_BUILT) INPUT=$(BUILD)/eco2/$(DESIGN).odb OUTPUT=$@ $(MEASURE) $(OPENROAD) -log $(@D)/finish.log \
	  flow/finish.tcl || { rm -f $@; exit 1; }
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(@D)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(@D)
	$(MEASURE) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(@D)/$(DESIGN).def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(@D)/$(DESIGN).part.gds -rd tech_file=$(@D)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py >$(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	mv $(@D)/$(DESIGN).part.gds $@

# pictures of the cells by unit and of the clock tree, drawn from the final database
image: $(BUILD)/final/$(DESIGN).png $(BUILD)/final/$(DESIGN)_clock.png
$(BUILD)/final/$(DESIGN).png: $(BUILD)/final/$(DESIGN).odb flow/layout_image.py flow/database.py
	$(OPENROAD_PYTHON) flow/layout_image.py $< $@ 2>&1 | $(UNLEAK)
$(BUILD)/final/$(DESIGN)_clock.png: $(BUILD)/final/$(DESIGN).odb flow/clock_image.py flow/layout_image.py \
  flow/database.py
	$(OPENROAD_PYTHON) flow/clock_image.py $< $@ 2>&1 | $(UNLEAK)

# hand-off views of a final database, the Liberty and SPEF of each corner written in a session of its
# own, and the SDC of each mode
# $(call views,final folder,views folder)
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
# function mode holds scan_en low, as sign-off times it; the Liberty views are of function mode
VIEW_ENV_func = SCAN_ENABLE=0
define views
$(2): $(foreach corner,$(VIEW_CORNERS),$(2)/$(DESIGN)_$(corner).lib $(2)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(2)/$(DESIGN)_$(mode).sdc) $(2)/$(DESIGN).lef $(2)/$(DESIGN).gds $(2)/$(DESIGN).v
$(2)/$(DESIGN)_%.lib $(2)/$(DESIGN)_%.spef: $(1)/$(DESIGN).odb flow/views.tcl $(SDC) | libs
	@mkdir -p $$(@D)
	grep -v set_driving_cell $(SDC) >$$(@D)/views_$$*.sdc
	$(TREE_BUILT) $(VIEW_ENV_func) CORNER=$$* INPUT=$$< OUTPUT=$$(@D)/$(DESIGN)_$$*.lib VIEW_SDC=$$(@D)/views_$$*.sdc \
	  $$(MEASURE) $(OPENROAD) -log $$(@D)/views_$$*.log flow/views.tcl
$(2)/$(DESIGN)_%.sdc: $(1)/$(DESIGN).odb $(2)/$(DESIGN)_slow.spef flow/views.tcl constraints/vfe_%.sdc | libs
	@mkdir -p $$(@D)
	grep -v set_driving_cell constraints/vfe_$$*.sdc >$$(@D)/views_$$*.sdc
	$(TREE_BUILT) $$(VIEW_ENV_$$*) CORNER=slow INPUT=$$< OUTPUT=$$@ VIEW_SDC=$$(@D)/views_$$*.sdc \
	  SPEF=$$(@D)/$(DESIGN)_slow.spef $$(MEASURE) $(OPENROAD) -log $$(@D)/views_$$*.log flow/views.tcl
$(2)/$(DESIGN).lef: $(2)/$(DESIGN)_slow.lib
$(2)/$(DESIGN).gds $(2)/$(DESIGN).v: $(2)/%: $(1)/% $(1)/$(DESIGN).gds
	@mkdir -p $$(@D)
	cp $$< $$@
endef
views: $(BUILD)/views
$(eval $(call views,$(BUILD)/final,$(BUILD)/views))

# from a clean checkout to the GDS, then sign-off and the project's own checks, for stepping A
# and then for stepping B, which is built from A's final database
signoff: $(BUILD)/final/$(DESIGN).gds
	@status=0; $(SERIAL) signoff run -j $(THREADS) $(SIGNOFF_CONFIG) || status=1; \
	  $(MAKE) checks || status=1; $(MAKE) signoff-b || status=1; exit $$status

# release: the sign-off above, then both steppings under the release bars on that same build, each
# in a folder of its own, then both steppings' hand-off views and their check; every step runs even after a failure
release:
	@status=0; $(MAKE) --no-print-directory signoff || status=1; \
	  $(SERIAL) signoff run --release -j $(THREADS) --out $(BUILD)/signoff/vfe_release $(SIGNOFF_CONFIG) || status=1; \
	  $(SERIAL) signoff run --release -j $(THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/vfe_b_release \
	    $(B_SIGNOFF_CONFIG) || status=1; \
	  $(MAKE) --no-print-directory views b-views || status=1; \
	  $(MAKE) --no-print-directory check-views check-views-bad check-views-b || status=1; \
	  if [ $$status = 0 ]; then echo 'RELEASE PASS'; else echo 'RELEASE FAIL'; fi; exit $$status

clean-backend:
	rm -rf $(BUILD)/cts $(BUILD)/global_route $(BUILD)/detail_route $(BUILD)/eco $(BUILD)/eco2 $(BUILD)/final $(BUILD)/views \
	  $(BUILD)/stamps/cts $(BUILD)/stamps/global_route $(BUILD)/stamps/detail_route $(BUILD)/stamps/final
