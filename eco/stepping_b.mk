B_BUILD = $(BUILD)/b
B_SOURCE = $(B_BUILD)/src
B_FINAL = $(B_BUILD)/final
A_FINAL = $(BUILD)/final
B_SIGNOFF_CONFIG ?= signoff/vfe_b.toml
PYTHON_EXE ?= python3

.PHONY: b-source b-synth b-cones b-eco b-gds xor m1-changes check-xor-bad check-spares-b check-spares-used-b-bad checks-b signoff-b \
  check-views-b
b-source: $(B_SOURCE)/design.json
b-synth: $(B_BUILD)/synth/$(DESIGN).v
b-cones: $(B_BUILD)/cones/cones.json
b-eco: $(B_FINAL)/$(DESIGN).odb
b-gds: $(B_FINAL)/$(DESIGN).gds
xor: $(B_BUILD)/xor/report.txt

# sources of stepping B, a patched copy of stepping A's
B_SOURCE_INPUTS = eco/apply.sh $(wildcard eco/*.patch) design.json flow/config.mk \
  $(sort $(shell find rtl model tb tests doc tools constraints -type f -not -name '*.pyc'))
$(BUILD)/stamps/b-source: FORCE
	$(call stamp,$(B_SOURCE_INPUTS),)
$(B_SOURCE)/design.json: $(BUILD)/stamps/b-source
	@mkdir -p $(B_BUILD)
	eco/apply.sh $(B_SOURCE) >$(B_BUILD)/apply.log 2>&1 || { cat $(B_BUILD)/apply.log; rm -f $@; exit 1; }

# synthesis of B with A's script and the copy's own list of files, which is B's files.synth
$(BUILD)/stamps/b-synth: $(B_SOURCE)/design.json FORCE
	$(call stamp,$(BUILD)/stamps/b-source flow/synth.tcl,$(SYNTH_SETTINGS))
$(B_BUILD)/synth/$(DESIGN).v: $(BUILD)/stamps/b-synth | libs
	@mkdir -p $(@D); rm -f $(@D)/time.txt
	RESULTS=$(@D) RTL_FILES="$$(python3 -c 'import json, sys; \
	  print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(B_SOURCE)/design.json)" \
	  $(MEASURE) yosys -q -l $(@D)/synth.log -c flow/synth.tcl

# the changed cones, as B's gates over nets of A's final netlist
$(BUILD)/stamps/b-cones: $(B_BUILD)/synth/$(DESIGN).v $(A_FINAL)/$(DESIGN).odb FORCE
	$(call stamp,$(B_BUILD)/synth/$(DESIGN).v $(A_FINAL)/$(DESIGN).v eco/changed_cones.py,SLOW_LIBS)
$(B_BUILD)/cones/cones.json: $(BUILD)/stamps/b-cones | libs
	@mkdir -p $(@D)
	python3 eco/changed_cones.py --old $(A_FINAL)/$(DESIGN).v --new $(B_BUILD)/synth/$(DESIGN).v \
	  --liberty $(SLOW_LIBS) --hold scan_en=0 --ignore '^port scan_out' --json $@ | tee $(@D)/cones.txt

# spares rewired on A's final database, then only the changed nets routed, with every other net
# held as special wiring in a scratch session from the DEF
$(BUILD)/stamps/b-eco: $(B_BUILD)/cones/cones.json FORCE
	$(call stamp,$(B_BUILD)/cones/cones.json $(A_FINAL)/$(DESIGN).odb eco/stepping_b.py,\
	  SLOW_LIBS TECH_LEF CELL_LEFS MACRO_LEFS MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYER_ADJUSTMENTS THREADS)
$(B_BUILD)/eco/$(DESIGN).odb: $(BUILD)/stamps/b-eco | libs
	@mkdir -p $(@D); rm -f $(@D)/time.txt
	$(MEASURE) $(OPENROAD_PYTHON) eco/stepping_b.py patch $(@D) --database $(A_FINAL)/$(DESIGN).odb \
	  --cones $(B_BUILD)/cones/cones.json 2>&1 | $(UNLEAK) | tee $(@D)/patch.log
	python3 eco/changed_cones.py --old $(@D)/patched.v --new $(B_BUILD)/synth/$(DESIGN).v --liberty $(SLOW_LIBS) \
	  --hold scan_en=0 --ignore '^port scan_out' $$(sed 's/^/--rename /' $(@D)/renames.txt) --expect-same \
	  | tee $(@D)/verify.txt
	$(SERIAL) $(MEASURE) $(OPENROAD_PYTHON) eco/stepping_b.py route $(@D) 2>&1 | $(UNLEAK) | tee $(@D)/route.log
	$(MEASURE) $(OPENROAD_PYTHON) eco/stepping_b.py splice $(@D) --output $@ 2>&1 | $(UNLEAK) | tee $(@D)/splice.log

# fill, database, DEF, netlist and parasitics as for A, then every held net compared with A's DEF
$(BUILD)/stamps/b-final: $(B_BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,$(B_BUILD)/eco/$(DESIGN).odb $(SDC) flow/finish.tcl $(BACKEND_SCRIPTS),$(FINAL_SETTINGS))
$(B_FINAL)/$(DESIGN).odb: $(BUILD)/stamps/b-final | libs
	@mkdir -p $(@D); rm -f $(@D)/time.txt $(@D)/$(DESIGN).gds
	$(TREE_BUILT) INPUT=$(B_BUILD)/eco/$(DESIGN).odb OUTPUT=$@ $(MEASURE) $(OPENROAD) -log $(@D)/finish.log \
	  flow/finish.tcl || { rm -f $@; exit 1; }
	$(OPENROAD_PYTHON) eco/stepping_b.py held $(B_BUILD)/eco --before $(A_FINAL)/$(DESIGN).def \
	  --after $(@D)/$(DESIGN).def 2>&1 | $(UNLEAK) | tee $(@D)/held.txt || { rm -f $@; exit 1; }

# the GDS from the DEF, with the KLayout technology written beside it
$(BUILD)/stamps/b-gds: $(B_FINAL)/$(DESIGN).odb FORCE
	$(call stamp,$(B_FINAL)/$(DESIGN).def,KLAYOUT_TECH GDS_FILES TECH_LEF CELL_LEFS MACRO_LEFS)
$(B_FINAL)/$(DESIGN).gds: $(BUILD)/stamps/b-gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(@D)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(@D)
	$(MEASURE) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(@D)/$(DESIGN).def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(@D)/$(DESIGN).part.gds -rd tech_file=$(@D)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py >$(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	mv $(@D)/$(DESIGN).part.gds $@

# A and B layer by layer, with nothing changed at or below M1
$(BUILD)/stamps/xor: $(A_FINAL)/$(DESIGN).gds $(B_FINAL)/$(DESIGN).gds FORCE
	$(call stamp,$(A_FINAL)/$(DESIGN).gds $(B_FINAL)/$(DESIGN).gds tools/gds_xor.py,)
$(B_BUILD)/xor/report.txt: $(BUILD)/stamps/xor
	@mkdir -p $(@D)
	$(MEASURE) $(PYTHON_EXE) tools/gds_xor.py $(A_FINAL)/$(DESIGN).gds $(B_FINAL)/$(DESIGN).gds --report $(@D)/xor.txt
	mv $(@D)/xor.txt $@

# a reading for the record: the M1-level routing (VIA12 cuts, M1 wires) of each net that B rewires,
# against A's; the XOR above judges the M1 mask
m1-changes: $(B_FINAL)/$(DESIGN).odb
	python3 tools/m1_changes.py --before $(A_FINAL)/$(DESIGN).def --after $(B_FINAL)/$(DESIGN).def \
	  --nets $(B_BUILD)/eco/changed_nets.txt >$(B_BUILD)/eco/m1_changes.txt
	tail -1 $(B_BUILD)/eco/m1_changes.txt

# the XOR must fail on B with one cell moved by a site
check-xor-bad: EXPECTED = ^XOR FAIL .*M1
check-xor-bad: $(A_FINAL)/$(DESIGN).gds $(B_FINAL)/$(DESIGN).gds
	@mkdir -p $(B_BUILD)/xor
	$(PYTHON_EXE) tools/gds_xor.py --move-one $(B_FINAL)/$(DESIGN).gds $(B_BUILD)/xor/moved.gds
	$(call expect_failure,$(PYTHON_EXE) tools/gds_xor.py $(A_FINAL)/$(DESIGN).gds $(B_BUILD)/xor/moved.gds \
	  --report $(B_BUILD)/xor/moved.txt)

# the spares that B leaves, counted on its final database
check-spares-b: $(B_FINAL)/$(DESIGN).odb
	CHECKS_WORK=$(B_BUILD)/checks $(CHECK_PYTHON) checks/spare_cells.py --database $<

check-spares-used-b-bad: EXPECTED = ^CHECK spare_cells: FAIL .*cells over
check-spares-used-b-bad: $(B_FINAL)/$(DESIGN).odb
	$(call expect_failure,CHECKS_WORK=$(B_BUILD)/checks $(CHECK_PYTHON) checks/spare_cells.py --database $< \
	  --use-spare 'spare_[6-8]_*')

# A's own checks on B, whose stages up to the final database are A's
checks-b: $(B_FINAL)/$(DESIGN).odb
	for stage in lib floorplan detail_place cts; do ln -sfn ../$$stage $(B_BUILD)/$$stage; done
	$(MAKE) --no-print-directory checks BUILD=$(B_BUILD) CHECKS_WORK=$(B_BUILD)/checks

# the sign-off command on B, then B's own checks
signoff-b: $(B_FINAL)/$(DESIGN).gds
	@status=0; $(SERIAL) signoff run -j $(THREADS) -D build=$(BUILD) $(B_SIGNOFF_CONFIG) || status=1; \
	  for target in xor check-xor-bad m1-changes checks-b check-spares-used-b-bad; do \
	    $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# B's views against B's sign-off run
B_VIEWS_SIGNOFF ?= build/signoff/$(basename $(notdir $(B_SIGNOFF_CONFIG)))
check-views-b:
	$(MAKE) --no-print-directory check-views BUILD=$(B_BUILD) CHECKS_WORK=$(B_BUILD)/checks \
	  VIEWS_SIGNOFF=$(B_VIEWS_SIGNOFF)

# B's hand-off views, as A's
.PHONY: b-views $(B_BUILD)/views
b-views: $(B_BUILD)/views
$(eval $(call views,$(B_FINAL),$(B_BUILD)/views))
