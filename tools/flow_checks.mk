# STAGE CHECKS
# The placed stage is held to its constraints, macros and supplies. The layout tool reports a
# constraint that matches nothing only as warning STA-0366 (object not found) or STA-0471 (an
# exception with an empty list), so the log is searched for both.
.PHONY: check-stage
check-stage: $(RESULTS_DIR)/3_place.odb flow/check_stage.tcl
	LOAD_STAGE=3_place $(PNR_RUN) -log $(LOG_DIR)/check_stage.log flow/check_stage.tcl
	@if grep -E 'STA-0366|STA-0471|STA-0(3|4)[0-9][0-9].*not found' $(LOG_DIR)/check_stage.log; then \
	  echo "stage check failed: a constraint matches nothing"; exit 1; fi
