CHECK_PYTHON = PYTHONDONTWRITEBYTECODE=1 python3
CHECKS_WORK ?= $(BUILD)/checks
export CHECKS_WORK
CHECKS = check-scan-shift check-reset check-clock-tree check-slvt check-utilization check-spares check-power-sources \
  check-compare-least
POWER_SOURCES ?= signoff/vfe.power.toml
# the databases that the clock-tree check reads, where they are not the build's cts and final
CLOCK_TREE_DATABASES ?=
# the planted fault of the utilization check: more cells than the floorplan was sized for
UTILIZATION_FAULT ?= --grow 0.2

.PHONY: checks checks-bad margins $(CHECKS) $(CHECKS:%=%-bad)

# every check runs, and the target fails if any did
checks:
	@failed=0; for target in $(CHECKS); do $(MAKE) --no-print-directory $$target || failed=1; done; exit $$failed

checks-bad:
	@failed=0; for target in $(CHECKS:%=%-bad); do $(MAKE) --no-print-directory $$target || failed=1; done; \
	  exit $$failed

check-scan-shift:
	$(CHECK_PYTHON) checks/scan_shift.py

check-reset:
	$(CHECK_PYTHON) checks/reset_four_state.py

check-clock-tree:
	$(CHECK_PYTHON) checks/clock_tree.py $(CLOCK_TREE_DATABASES)

check-slvt:
	$(CHECK_PYTHON) checks/slvt_share.py

check-utilization:
	$(CHECK_PYTHON) checks/utilization.py --target $(CORE_UTILIZATION)

check-spares:
	$(CHECK_PYTHON) checks/spare_cells.py

check-compare-least:
	$(CHECK_PYTHON) checks/compare_least.py --netlist $(BUILD)/synth/$(DESIGN).v --netlist $(BUILD)/final/$(DESIGN).v

# Each planted fault must fail its check for the reason planted, not for a missing input.
# $(call expect_failure,command), with the result line matching EXPECTED
expect_failure = @mkdir -p $(CHECKS_WORK); status=0; $(1) >$(CHECKS_WORK)/$@.txt 2>&1 || status=$$?; \
  cat $(CHECKS_WORK)/$@.txt; test $$status -ne 0 && grep -Eq '$(EXPECTED)' $(CHECKS_WORK)/$@.txt

check-scan-shift-bad: EXPECTED = ^CHECK scan_shift: FAIL .*no pattern through chain
check-scan-shift-bad:
	$(call expect_failure,$(CHECK_PYTHON) checks/scan_shift.py --break-chain)

check-reset-bad: EXPECTED = ^CHECK reset_four_state: FAIL synth: [1-9][0-9]* unknown
check-reset-bad:
	$(call expect_failure,$(CHECK_PYTHON) checks/reset_four_state.py --unreset)

check-clock-tree-bad: EXPECTED = ^CHECK clock_tree: FAIL insertion/skew
check-clock-tree-bad:
	$(call expect_failure,$(CHECK_PYTHON) checks/clock_tree.py --corners fast --modes func --plant-delay 200)

check-slvt-bad: EXPECTED = ^CHECK slvt_share: FAIL stage
check-slvt-bad:
	$(call expect_failure,$(CHECK_PYTHON) checks/slvt_share.py --swap 0.3)

check-utilization-bad: EXPECTED = ^CHECK utilization: FAIL floorplan starting
check-utilization-bad:
	$(call expect_failure,$(CHECK_PYTHON) checks/utilization.py --target $(CORE_UTILIZATION) --stages floorplan \
	  $(UTILIZATION_FAULT))

check-spares-bad: EXPECTED = ^CHECK spare_cells: FAIL stage .*cells over
check-spares-bad: check-spares-used-bad
	$(call expect_failure,$(CHECK_PYTHON) checks/spare_cells.py --drop-channel 2)

# spares that an ECO took off their tie no longer count, here the three clusters of the third channel
check-spares-used-bad: EXPECTED = ^CHECK spare_cells: FAIL stage .*channel2 [0-9.]+ um \([0-9]+ of [0-9]+ cells over\)
check-spares-used-bad:
	$(call expect_failure,$(CHECK_PYTHON) checks/spare_cells.py --use-spare 'spare_[6-8]_*')

# the committed feed points must be the ones that the final grid gives
check-power-sources:
	@mkdir -p $(CHECKS_WORK)
	$(OPENROAD_PYTHON) flow/ir_sources.py $(BUILD)/final/$(DESIGN).odb $(CHECKS_WORK)/final.power.toml 2>&1 | $(UNLEAK)
	@if cmp -s $(CHECKS_WORK)/final.power.toml $(POWER_SOURCES); then echo "CHECK power_sources: PASS"; \
	  else echo "CHECK power_sources: FAIL $(POWER_SOURCES) differs from the final grid's feed points"; exit 1; fi

check-power-sources-bad: EXPECTED = ^CHECK power_sources: FAIL
check-power-sources-bad:
	@mkdir -p $(CHECKS_WORK)
	sed '0,/"M9", [0-9.]*,/s//"M9", 1.000,/' $(POWER_SOURCES) >$(CHECKS_WORK)/moved.power.toml
	$(call expect_failure,$(MAKE) --no-print-directory check-power-sources POWER_SOURCES=$(CHECKS_WORK)/moved.power.toml)

# The planted fault is the synthesis without the least module, in which ABC folds the term into
# the chain's next stage. Its script is cut from flow/synth.tcl when the target runs.
LEAST_BAD = $(CHECKS_WORK)/compare_least_bad
$(LEAST_BAD)/stamp: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl,$(SYNTH_SETTINGS))
$(LEAST_BAD)/$(DESIGN).v: $(LEAST_BAD)/stamp | libs
	sed '/^# bit 0 of each score comparator/,/^$$/d' flow/synth.tcl >$(@D)/synth.tcl
	! cmp -s flow/synth.tcl $(@D)/synth.tcl
	RESULTS=$(@D) yosys -q -l $(@D)/synth.log -c $(@D)/synth.tcl

check-compare-least-bad: EXPECTED = ^CHECK compare_least: FAIL .*bit 0 outside least_term in [1-9]
check-compare-least-bad: $(LEAST_BAD)/$(DESIGN).v
	$(call expect_failure,$(CHECK_PYTHON) checks/compare_least.py --netlist $<)

# The hand-off views against the sign-off command's timing of the same final database: scan_en
# held low in function mode, and each mode's port reference register as sign-off chose it. They
# need the views and that run, so they are not among the checks above.
VIEWS_SIGNOFF ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
.PHONY: check-views check-views-bad
check-views:
	$(CHECK_PYTHON) checks/views.py --views $(BUILD)/views --signoff $(VIEWS_SIGNOFF)

check-views-bad: EXPECTED = ^CHECK views: FAIL vfe_func.sdc holds scan_en at nothing, not 0; func port reference u_planted/CLK
check-views-bad:
	$(call expect_failure,$(CHECK_PYTHON) checks/views.py --views $(BUILD)/views --signoff $(VIEWS_SIGNOFF) --plant)

# stepping B margins on the routed layout, one corner a session, on the parasitics that the
# sign-off command keeps under build/signoff
MARGINS_PARASITICS ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/parasitics
margins: $(BUILD)/margins/slow.txt $(BUILD)/margins/fast.txt
$(BUILD)/margins/slow.txt: $(MARGINS_PARASITICS)/SS.spef
$(BUILD)/margins/fast.txt: $(MARGINS_PARASITICS)/FF.spef
$(BUILD)/margins/%.txt: $(BUILD)/final/$(DESIGN).odb checks/stepping_b_margins.tcl $(SDC) | libs
	@mkdir -p $(@D)
	CORNER=$* INPUT=$< SPEF=$(filter %.spef,$^) OUTPUT=$@ $(OPENROAD) -log $(@D)/$*.log checks/stepping_b_margins.tcl \
	  || { rm -f $@; exit 1; }
