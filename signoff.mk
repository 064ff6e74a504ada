# Sign-off of both levels from a clean checkout
#
# make signoff builds the slice to GDS and its views, then runs the sign-off command
# whole on the slice while the top is built, then on the top, and then the project's
# own checks and their self-tests. The two sign-off runs never overlap, since each takes
# most of the memory. Every part runs whatever the others gave; the target fails if any
# part failed. Reports stay in build/signoff/NAME/ and build/own/.
#
# SIGNOFF_FLAGS passes options to both sign-off runs: a release run is
#   make signoff SIGNOFF_FLAGS=--release
# A release run compares its figures with runs/signoff.csv, so the figures are
# written there by a run of their own (--record) before it.

SIGNOFF_WHOLE_JOBS ?= 4
SIGNOFF_FLAGS ?=

signoff-build-slice: $(SLICE_BUILD)/final/psb_slice.gds views-slice

signoff-build-top: signoff-build-slice $(TOP_BUILD)/final/psb_top.gds views-top bump-sources

signoff-build: signoff-build-slice signoff-build-top

signoff-slice: signoff-build-slice
	$(SIGNOFF) run signoff/psb_slice.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-build-top
	$(SIGNOFF) run signoff/psb_top.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_FLAGS)

# The slice's run goes in the background from the sign-off command alone, so that no
# second make reads the stamps that the top's build writes.
signoff: signoff-build-slice
	@failed=""; \
	mkdir -p $(BUILD)/signoff; \
	echo "signoff: the slice's run started, log in $(BUILD)/signoff/psb_slice.log"; \
	$(SIGNOFF) run signoff/psb_slice.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/psb_slice.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory signoff-build-top || failed="$$failed signoff-build-top"; \
	wait $$slice || failed="$$failed signoff-slice"; \
	tail -40 $(BUILD)/signoff/psb_slice.log; \
	for part in signoff-top own-checks own-selftest; do \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: every part ran, and none failed"

.PHONY: signoff signoff-build signoff-build-slice signoff-build-top signoff-slice signoff-top
