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
