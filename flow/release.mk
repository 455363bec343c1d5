# the whole sign-off from a clean checkout; the hand-off views stand in flow/handoff.mk

# sign-off of a level in its default folder build/signoff/NAME, where the top's levels check finds the
# slice's run; OPEN (every miss listed as pending) leaves the exit status 0, FAIL stops
.PHONY: signoff signoff-slice signoff-top
signoff-slice: gds-slice eq-slice-final route-report-slice
	signoff run signoff/gsr_slice.toml -j $(SIGNOFF_JOBS)

signoff-top: signoff-slice gds-top views-slice check-power-top
	signoff run signoff/gsr_top.toml -j $(SIGNOFF_JOBS)

# the release run: both sign-off runs, then the project's own checks and simulations, all of them even where
# one fails, so that the run records every verdict; the exit status is 1 if any failed. Both runs write their
# figures to runs/signoff.csv, which the release's record then commits. A failed flat timing is followed by what
# its check found missing, and its old check is removed first so that a session that stops is not taken for a pass.
# The temperature alert ECO follows on the release's routed top: its layout and GDS, its own sign-off run, and the
# same checks and simulations on the changed top. If the ECO does not build, the steps that need its layout are
# listed as not run. The sign-off command stands on a line of its own, without $(MAKE), because make -n runs every
# line that holds $(MAKE)
SIGNOFF_FAILED := build/signoff/failed.txt
signoff:
	mkdir -p build/signoff
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) gds-slice eq-slice-final route-report-slice
	signoff run signoff/gsr_slice.toml -j $(SIGNOFF_JOBS) --record || echo "gsr_slice sign-off" >> $(SIGNOFF_FAILED)
	$(MAKE) gds-top views-slice check-power-top
	signoff run signoff/gsr_top.toml -j $(SIGNOFF_JOBS) --record || echo "gsr_top sign-off" >> $(SIGNOFF_FAILED)
	rm -f $(FLAT_CHECK)
	for target in own-checks flat-timing scan-sim reset-x-sim bench-four-state; do \
	  $(MAKE) -k $$target || { echo "$$target" >> $(SIGNOFF_FAILED); [ $$target != flat-timing ] || \
	    { grep -h "^MISS\|^FAULT" $(FLAT_CHECK) 2>/dev/null || echo "flat timing stopped before its check"; } | \
	    sed 's/^/  /' >> $(SIGNOFF_FAILED); }; \
	done
	$(MAKE) signoff-eco || true
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "every sign-off run, own check and simulation passed"

# the ECO's part of the release run, which adds its misses to the same list and, run alone, fails on any in it
.PHONY: signoff-eco
signoff-eco:
	mkdir -p build/signoff
	rm -f $(ECO_FLAT)/check.txt
	$(MAKE) eco-layout eco-gds || echo "eco-layout" >> $(SIGNOFF_FAILED)
	if ! grep -qx eco-layout $(SIGNOFF_FAILED) 2>/dev/null; then \
	  signoff run signoff/gsr_top_eco.toml -j $(SIGNOFF_JOBS) --record || echo "gsr_top-eco sign-off" >> $(SIGNOFF_FAILED); fi
	if ! grep -qx eco-layout $(SIGNOFF_FAILED) 2>/dev/null; then \
	  for target in eco-own-checks eco-flat-timing eco-scan-sim eco-reset-x-sim; do \
	    $(MAKE) -k $$target || { echo "$$target" >> $(SIGNOFF_FAILED); [ $$target != eco-flat-timing ] || \
	      { grep -h "^MISS\|^FAULT" $(ECO_FLAT)/check.txt 2>/dev/null || echo "flat timing stopped before its check"; } | \
	      sed 's/^/  /' >> $(SIGNOFF_FAILED); }; \
	  done; fi
	@if grep -qx eco-layout $(SIGNOFF_FAILED) 2>/dev/null; then \
	  echo "  so the ECO's sign-off, own checks, flat timing and simulations did not run" >> $(SIGNOFF_FAILED); fi
	$(MAKE) -k eco-bench || echo "eco-bench" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi
