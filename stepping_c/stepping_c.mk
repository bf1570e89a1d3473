ifeq ($(STEPPING),c)
# clock root and trim
.PHONY: clock_root
clock_root: $(BUILD)/clock_root/$(DESIGN).odb
$(BUILD)/stamps/clock_root: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/cts/$(DESIGN).odb $(SDC) flow/clock_root_c.tcl flow/clock_trim.tcl $(BACKEND_SCRIPTS),\
	  $(CTS_SETTINGS) CLOCK_TRIM_PS)
$(BUILD)/clock_root/$(DESIGN).odb: $(BUILD)/stamps/clock_root | libs
	@mkdir -p $(@D); rm -f $(@D)/time.txt
	$(TREE_BUILT) INPUT=$(BUILD)/cts/$(DESIGN).odb OUTPUT=$(@D)/rooted.odb $(MEASURE) $(OPENROAD) \
	  -log $(@D)/clock_root.log flow/clock_root_c.tcl
	$(TREE_BUILT) INPUT=$(@D)/rooted.odb SPEF=$(@D)/rooted_slow.spef OUTPUT=$@ $(MEASURE) $(OPENROAD) \
	  -log $(@D)/clock_trim.log flow/clock_trim.tcl || { rm -f $@; exit 1; }
endif

ifneq ($(STEPPING),c)
C_BUILD = $(BUILD)/c
C_SOURCE = $(C_BUILD)/src
C_RTL_PATCH = stepping_c/rtl.patch
# the parent exports its own CHECKS_WORK, so C's is passed on, as B's is
C_MAKE = $(MAKE) --no-print-directory STEPPING=c BUILD=$(C_BUILD) CHECKS_WORK=$(C_BUILD)/checks

C_STAGES = synth floorplan pins pdn global_place spares resize place cts clock_root global_route detail_route eco eco2 final \
  gds image views checks checks-bad check-views check-views-bad ci-place check-floorplan check-floorplan-bad power-sources
.PHONY: c-source $(C_STAGES:%=c-%) c-signoff c-release

# sources with the patches of B, then the RTL patch of C
c-source: $(C_SOURCE)/design.json
$(BUILD)/stamps/c-source: FORCE
	$(call stamp,$(B_SOURCE_INPUTS) $(C_RTL_PATCH),)
$(C_SOURCE)/design.json: $(BUILD)/stamps/c-source
	@mkdir -p $(C_BUILD)
	eco/apply.sh $(C_SOURCE) >$(C_BUILD)/apply.log 2>&1 || { cat $(C_BUILD)/apply.log; rm -f $@; exit 1; }
	if [ -s $(C_RTL_PATCH) ]; then patch -d $(C_SOURCE) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch \
	  --reject-file=- <$(C_RTL_PATCH) || { rm -f $@; exit 1; }; fi

# stages and checks with the settings of C
$(C_STAGES:%=c-%): c-source
	$(C_MAKE) $(@:c-%=%)

# the checks need little memory and can run beside the sign-off command
C_SIGNOFF = $(SERIAL) signoff run -j $(THREADS) -D build=$(BUILD)
c-signoff: c-gds
	@status=0; $(C_SIGNOFF) signoff/vfe_c.toml >$(C_BUILD)/signoff.log 2>&1 & signoff=$$!; \
	  $(MAKE) --no-print-directory c-checks || status=1; wait $$signoff || status=1; \
	  tail -n 3 $(C_BUILD)/signoff.log; exit $$status

# release, with checks and views alongside, and the views against the sign-off run at the end
c-release: c-gds
	@status=0; { $(C_SIGNOFF) signoff/vfe_c.toml >$(C_BUILD)/signoff.log 2>&1 && \
	  $(C_SIGNOFF) --release --out $(C_BUILD)/signoff/vfe_c_release signoff/vfe_c.toml \
	    >$(C_BUILD)/signoff_release.log 2>&1; } & signoff=$$!; \
	  for target in c-checks c-checks-bad c-views; do $(MAKE) --no-print-directory $$target || status=1; done; \
	  wait $$signoff || status=1; \
	  for target in c-check-views c-check-views-bad; do $(MAKE) --no-print-directory $$target || status=1; done; \
	  tail -n 3 $(C_BUILD)/signoff.log $(C_BUILD)/signoff_release.log; \
	  if [ $$status = 0 ]; then echo 'RELEASE PASS'; else echo 'RELEASE FAIL'; fi; exit $$status
endif
