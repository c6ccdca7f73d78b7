# The layout's folders and the place target come from the place and route
# include, which must come first.
FLOORPLAN_BAD_CASE = $(PNR_ROOT)/tests/cases/floorplan_bad

.PHONY: check_floorplan check_floorplan_bad

check_floorplan: place
	python3 $(PNR_ROOT)/scripts/check_floorplan.py --config $(PNR_CONFIG) \
	  --floorplan $(PNR_RESULTS)/2_floorplan.def --placed $(PNR_RESULTS)/3_place.def \
	  --chains $(PNR_RESULTS)/scan_chains.txt

# The bad case breaks every rule once: the target passes only if the check fails.
check_floorplan_bad:
	@if python3 $(PNR_ROOT)/scripts/check_floorplan.py --config $(FLOORPLAN_BAD_CASE)/config.mk \
	    --floorplan $(FLOORPLAN_BAD_CASE)/placed.def --placed $(FLOORPLAN_BAD_CASE)/placed.def \
	    --chains $(FLOORPLAN_BAD_CASE)/scan_chains.txt; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  echo "check_floorplan failed the bad floorplan, as it must"; \
	fi

# RELEASE 2.0
# The derivative takes its outline, keep-out, macros, pins and supply grid
# from a floorplan of the 1.x line, so they are held to that floorplan and
# its utilization is reported rather than held to the 53% window. These
# targets run in the derivative's copy, with its variant and configuration.
FLOORPLAN_REFERENCE ?= $(PNR_WORK)/results/asap7/sunward_mru/base/2_floorplan.def
FLOORPLAN_D256_BAD   = $(PNR_ROOT)/build/checks/floorplan_d256_bad
FLOORPLAN_D256_CHECK = python3 $(PNR_ROOT)/scripts/check_floorplan.py --config $(PNR_CONFIG) \
  --reference $(FLOORPLAN_REFERENCE) --placed $(PNR_RESULTS)/3_place.def --chains $(PNR_RESULTS)/scan_chains.txt

.PHONY: check_floorplan_d256 check_floorplan_d256_bad

check_floorplan_d256: place
	$(FLOORPLAN_D256_CHECK) --floorplan $(PNR_RESULTS)/2_floorplan.def

# Each bad floorplan is the derivative's own with one item moved. The check
# must fail on each, with that item among its failures.
check_floorplan_d256_bad: place
	python3 $(PNR_ROOT)/scripts/floorplan_bad_case.py --floorplan $(PNR_RESULTS)/2_floorplan.def \
	  --out $(FLOORPLAN_D256_BAD) --pin clk_core --swap 'scan_out[4]' 'scan_out[5]' \
	  --macro 'u_egress_a.g_replay[0].u_replay.u_macro'
	@test -s $(FLOORPLAN_D256_BAD)/cases.txt && \
	while IFS='|' read -r case item; do \
	  if $(FLOORPLAN_D256_CHECK) --floorplan $(FLOORPLAN_D256_BAD)/$$case.def > $(FLOORPLAN_D256_BAD)/$$case.log; then \
	    echo "check_floorplan_d256 passed the bad floorplan $$case"; exit 1; \
	  fi; \
	  grep '^FAIL' $(FLOORPLAN_D256_BAD)/$$case.log | sed "s/^/$$case: /"; \
	  grep -qF "FAIL  $$item:" $(FLOORPLAN_D256_BAD)/$$case.log || { echo "$$case did not fail on $$item"; exit 1; }; \
	done < $(FLOORPLAN_D256_BAD)/cases.txt && \
	echo "check_floorplan_d256 failed every bad floorplan on its own item, as it must"
