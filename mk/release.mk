# Every level from the committed files to GDS, the hand-off views, the
# whole sign-off of both levels and the project's own checks
#   make signoff
# The partition's views come from its routed layout only once that exists,
# so the partition is routed in a make call of its own first. The two
# sign-off runs go one after the other, since each needs about 36 GB.

.PHONY: signoff signoff-layouts signoff-checks

signoff:
	$(MAKE) gds-dir
	$(MAKE) abstract-dir
	$(MAKE) signoff-layouts
	$(MAKE) signoff-dir
	$(MAKE) signoff-top
	$(MAKE) signoff-checks

# The hand-off takes the scan chains that the shift checks trace, so those
# run first.
signoff-layouts: gds-top top-views scan-shift-dir scan-shift-top handoff picture-dir picture-top

# The project's own checks on the final layouts; every one runs, and the
# target fails if any of them failed
OWN_CHECKS := equiv-dir check-slvt check-gating check-floorplan scan-shift-dir scan-shift-top measure-dir measure-top \
	measure-wires flat-timing power-ratio
signoff-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "signoff-checks: $$check"; \
	    $(MAKE) $$check > build/logs_$$check.log 2>&1 || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: failed:$$failed (logs in build/logs_*.log)"; exit 1; fi; \
	echo "signoff-checks: every check passed"
