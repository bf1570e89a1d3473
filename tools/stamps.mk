# Compares the stage stamps of a build with those that this checkout would write, and builds
# nothing: under make -n only the stamp lines run ('+'), and every other recipe is only printed.
#
#   make -n -f tools/stamps.mk BUILD=build STAMPS="build/stamps/synth build/stamps/eco" stamps
#
# Each stamp that runs prints 'STAMP same' or 'STAMP CHANGED', the stamps of prerequisites too;
# the last line is 'STAMPS SAME' only if every stamp in STAMPS printed 'same', and the target
# fails otherwise. A stamp file missing from the build counts as changed. Under -n nothing is
# rebuilt, so a stamp after a changed one hashes the old outputs and its 'same' shows nothing:
# only a run in which every named stamp reads 'same' shows the build unchanged.
include Makefile

STAMPS_LOG = $(BUILD)/stamps.txt
stamp = +@{ sha256sum $(1); echo '$(foreach name,$(2),$(name)=$($(name)))'; } | sha256sum | cmp -s - $@ \
  && echo "STAMP same $@" | tee -a $(STAMPS_LOG) || echo "STAMP CHANGED $@" | tee -a $(STAMPS_LOG)

.PHONY: stamps stamps-clear
stamps-clear:
	+@rm -f $(STAMPS_LOG)
stamps: stamps-clear
	+@$(MAKE) -n --no-print-directory -f tools/stamps.mk $(STAMPS) | grep '^STAMP'; status=0; \
	  for name in $(STAMPS); do grep -qx "STAMP same $$name" $(STAMPS_LOG) || status=1; done; \
	  if [ $$status = 0 ]; then echo 'STAMPS SAME'; else echo 'STAMPS CHANGED'; fi; exit $$status
