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

# Two builds' GDS compared record by record, time stamps left out:
#   make gds-compare OTHER=/path/to/other/build
OTHER ?=
.PHONY: gds-compare gds-compare-case
gds-compare:
	@[ -n "$(OTHER)" ] || { echo "gds-compare: give OTHER=BUILD_FOLDER"; exit 1; }
	python3 scripts/gds_compare.py $(DIR)/layout/6_final.gds $(OTHER)/lrc_dir/layout/6_final.gds
	python3 scripts/gds_compare.py $(TOP)/layout/6_final.gds $(OTHER)/lrc_top/layout/6_final.gds

# The comparison must fail on two different layouts and on a cut file
gds-compare-case:
	@status=0; \
	if python3 scripts/gds_compare.py $(DIR)/layout/6_final.gds $(TOP)/layout/6_final.gds > build/gds_compare_case.log; then \
	    echo "gds-compare-case: FAIL, the two levels compared equal"; status=1; \
	else echo "gds-compare-case: ok, the two levels differ"; fi; \
	head -c 1000 $(DIR)/layout/6_final.gds > build/gds_compare_cut.gds; \
	python3 scripts/gds_compare.py build/gds_compare_cut.gds $(DIR)/layout/6_final.gds >> build/gds_compare_case.log; \
	if [ $$? -eq 2 ]; then echo "gds-compare-case: ok, a cut file is refused"; \
	else echo "gds-compare-case: FAIL, a cut file was not refused"; status=1; fi; \
	exit $$status
