# CLOCK AND CROSSING REPORT
# Insertion and skew by domain, and slack and skew at each crossing, on the
# routed netlist with the layout's parasitics, one corner a session. The
# target fails if either corner misses a target or cannot run.
CLOCK_REPORT_NETLIST = $(PNR_RESULTS)/6_final.v
CLOCK_REPORT_SDC     = $(PNR_ROOT)/constraints/func.sdc
CLOCK_REPORT_SPEF    = $(PNR_RESULTS)/6_final.spef
CLOCK_REPORT_BAD     = $(PNR_ROOT)/tests/cases/crossing_skew
CLOCK_REPORT_BAD_OUT = $(PNR_ROOT)/build/clock_report_bad
clock_report_run = NETLIST=$(1) TOP=$(2) SDC=$(3) SPEF=$(4) CORNER=$(5) REPORT=$(6) \
  sta -no_init -exit $(PNR_ROOT)/scripts/clock_report.tcl

.PHONY: clock_report clock_report_bad

clock_report: finish
	@status=0; for corner in SS FF; do \
	  $(call clock_report_run,$(CLOCK_REPORT_NETLIST),sunward_mru,$(CLOCK_REPORT_SDC),$(CLOCK_REPORT_SPEF),$$corner,$(PNR_REPORTS)/clock_report_$$corner.txt) \
	    > $(PNR_LOGS)/clock_report_$$corner.log 2>&1 || status=1; \
	  grep -h "^CLOCK REPORT" $(PNR_LOGS)/clock_report_$$corner.log || \
	    { echo "clock_report: no verdict at $$corner, see $(PNR_LOGS)/clock_report_$$corner.log"; status=1; }; \
	  cat $(PNR_REPORTS)/clock_report_$$corner.txt 2>/dev/null; \
	done; exit $$status

# The bad case clocks its div2 registers 228 ps late: the target passes only
# if the report fails on that skew.
clock_report_bad:
	@mkdir -p $(CLOCK_REPORT_BAD_OUT)
	@if $(call clock_report_run,$(CLOCK_REPORT_BAD)/netlist.v,crossing_skew,$(CLOCK_REPORT_BAD)/constraints.sdc,,SS,$(CLOCK_REPORT_BAD_OUT)/report.txt) \
	    > $(CLOCK_REPORT_BAD_OUT)/run.log 2>&1; then \
	  echo "clock_report passed the bad case"; exit 1; \
	elif grep -q "^CLOCK REPORT FAIL .*clk_core to clk_div2 skew" $(CLOCK_REPORT_BAD_OUT)/run.log; then \
	  echo "clock_report failed the bad case on its skew, as it must"; \
	else \
	  echo "clock_report failed the bad case for another reason"; tail -3 $(CLOCK_REPORT_BAD_OUT)/run.log; exit 1; \
	fi
