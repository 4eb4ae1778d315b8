# Floorplan and scan check

FLOORPLAN_BAD_CASE := tests/cases/floorplan_bad_keepout.def

.PHONY: check_floorplan check_floorplan_bad

# Hold the placed design to the floorplan and scan targets
check_floorplan: place_export
	CHECK_DEF=$(BUILD)/place.def $(call layout,flow/check_floorplan.tcl,$(LOGS)/check_floorplan.log)
	@grep "check_floorplan:" $(LOGS)/check_floorplan.log

# Show the check failing on a bad floorplan
check_floorplan_bad:
	@if CHECK_DEF=$(FLOORPLAN_BAD_CASE) $(call layout,flow/check_floorplan.tcl,$(LOGS)/check_floorplan_bad.log) > /dev/null 2>&1; then \
	  echo "check_floorplan_bad: the check passed $(FLOORPLAN_BAD_CASE)"; \
	  false; \
	else \
	  grep "FAIL" $(LOGS)/check_floorplan_bad.log; \
	  echo "check_floorplan_bad: the check failed on $(FLOORPLAN_BAD_CASE), as it must"; \
	fi
