# Sign-off of both levels from a clean checkout
#
# make signoff builds each level to GDS and its views, runs the sign-off command whole
# on the slice and then on the top (one at a time, since each takes most of the memory),
# and then the project's own checks and their self-tests. Every part runs whatever the
# others gave; the target fails if any part failed. Reports stay in build/signoff/NAME/
# and build/own/.

SIGNOFF_WHOLE_JOBS ?= 4

signoff-build: gds views-slice views-top bump-sources

signoff-slice: signoff-build
	$(SIGNOFF) run signoff/psb_slice.toml -j $(SIGNOFF_WHOLE_JOBS)

signoff-top: signoff-build
	$(SIGNOFF) run signoff/psb_top.toml -j $(SIGNOFF_WHOLE_JOBS)

signoff: signoff-build
	@failed=""; \
	for part in signoff-slice signoff-top own-checks own-selftest; do \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: every part ran, and none failed"

.PHONY: signoff signoff-build signoff-slice signoff-top
