# RELEASE 2.0: THE FULL-DEPTH DERIVATIVE
# Release 1.2's patched copy with TRACKER_DEPTH 256, laid out afresh from
# synthesis in release 1.2's outline, keep-out, macro places, pins and supply
# grid. The copy is build/d256/src, with its own build folder build/d256/run;
# its layout is the flow variant d256 in the project's flow folder, with the
# derivative's own flow configuration. The scan flush's bad case names two
# chains of the layout, whose chains are stitched afresh.
D256_DIR      = build/d256
D256_SOURCE   = $(D256_DIR)/src
D256_RUN      = $(ROOT)/$(D256_DIR)/run
D256_PATCHES  = $(ECO12_PATCHES) eco/rtl_2_0_depth.patch eco/rtl_2_0_admission.patch eco/rtl_2_1_flag.patch \
                eco/bench_2_0.patch eco/bench_2_0_1.patch eco/bench_2_1.patch
D256_DESIGN   = $(D256_SOURCE).json
D256_VARIANT  = d256
D256_CONFIG   = signoff/sunward_mru_d256.toml
D256_COPY_MAKE = $(MAKE) --no-print-directory -C $(D256_SOURCE) PNR_WORK=$(PNR_WORK) PNR_VARIANT=$(D256_VARIANT) \
                 PNR_CONFIG_FILE=flow/config_d256.mk PNR_OUTLINE_TCL=flow/outline_given.tcl \
                 PNR_ECO_TCL=flow/eco_d256.tcl SCAN_FLUSH_CASE=scan_chain_swap_d256

.PHONY: d256_source

d256_source:
	@$(MAKE) --no-print-directory eco_source ECO_SOURCE=$(D256_SOURCE) ECO_RUN=$(D256_RUN) \
	  ECO_PATCHES="$(D256_PATCHES)"

.PHONY: layout_2_0 signoff_2_0 views_compare_2_0

# LAYOUT
# The derivative's floorplan is checked against release 1.0's, whose ports,
# pins, pin order, outline, macros and grid releases 1.1 and 1.2 kept.
D256_SIGNOFF  = $(D256_DIR)/run/signoff/full
D256_RESULTS  = $(PNR_WORK)/results/asap7/sunward_mru/$(D256_VARIANT)

layout_2_0: d256_source floorplan
	$(D256_COPY_MAKE) finish views picture picture_final check_floorplan_d256 check_floorplan_d256_bad

# SIGN-OFF
# The project's own checks run on the routed layout with the sign-off's
# parasitics, whatever the verdict, and the hand-off views are checked
# against the run's figures.
signoff_2_0: layout_2_0
	status=0; \
	signoff run $(D256_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(D256_SIGNOFF) || status=1; \
	$(D256_COPY_MAKE) -o finish four_state layout_checks CHECK_STAGE=6_final \
	  CHECK_SPEF_SLOW=$(ROOT)/$(D256_SIGNOFF)/parasitics/SS.spef \
	  CHECK_SPEF_FAST=$(ROOT)/$(D256_SIGNOFF)/parasitics/FF.spef || status=1; \
	$(D256_COPY_MAKE) views_check views_check_bad VIEWS_RUN=full || status=1; \
	exit $$status

# VIEWS AGAINST RELEASE 1.2
# Run once for the release, after layout_1_2 and layout_2_0: the LEF must
# agree in outline and pins, the constraints must be the same files, and the
# boundary constraints, Liberty and scan chains differ as the layout does.
views_compare_2_0:
	diff -r -q $(ECO12_SOURCE)/constraints $(D256_SOURCE)/constraints && echo "constraints: the same files as release 1.2's"
	python3 eco/views_compare.py $(ECO12_RUN)/views $(D256_RUN)/views > $(D256_RUN)/views_compare.txt
	@grep -v '^  ' $(D256_RUN)/views_compare.txt

# RELEASE PICTURE
# The routed layout's picture, reduced for the README and the run record.
.PHONY: picture_2_0

PICTURE_2_0 ?= runs/release-2.1.png

picture_2_0:
	convert $(PNR_WORK)/reports/asap7/sunward_mru/$(D256_VARIANT)/final.png -resize 900x -colors 64 $(PICTURE_2_0)

# RELEASE 2.0.1 AND 2.1 RUNS
# The runs that eco/bench_2_0.patch, eco/bench_2_0_1.patch and
# eco/bench_2_1.patch add, in the simulator on the copy, and each planted
# fault in a copy of its own, where the run must fail with its message. The
# sign-off runs them too, as extra benches and as faults.
D256_NEW_RUNS   = full_ring_unaliased mark_queue_backlog occupancy_top flag_across_clear mark_after_clear
D256_FAULT_DIR  = $(D256_DIR)/faults
D256_FAULTS     = mark_queue_overwrite_a:mark_queue_backlog mark_queue_overwrite_b:mark_queue_backlog \
                  occupancy_field_narrow:occupancy_top walker_stale_read:full_ring_unaliased \
                  flag_release_no_set:flag_across_clear filter_kept_after_clear:mark_after_clear

.PHONY: bench_2_0_1 bench_2_0_1_bad bench_2_0_1_on_1_2

bench_2_0_1: d256_source
	@$(MAKE) --no-print-directory -C $(D256_SOURCE) bench BENCH_RUNS="$(D256_NEW_RUNS)"

bench_2_0_1_bad: d256_source
	@failed=0; \
	for fault in $(D256_FAULTS); do \
	  name=$${fault%%:*}; run=$${fault##*:}; copy=$(D256_FAULT_DIR)/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && \
	  tar -C $(D256_SOURCE) --exclude=./build -cf - . | tar -C $$copy -xf - && \
	  patch -s -p4 -d $$copy < tests/cases/$$name/rtl.patch && \
	  $(MAKE) --no-print-directory -C $$copy bench BENCH_RUNS=$$run > $$copy/bench.log 2>&1; \
	  if grep -q "^$$run FAIL" $$copy/bench.log; then \
	    echo "$$name: $$run fails, as it must: $$(grep -m1 -o 'BENCH FAIL.*' $$copy/bench.log)"; \
	  else \
	    echo "$$name: $$run did not fail"; tail -3 $$copy/bench.log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The same runs once on release 1.2's patched copy, with release 2.0's bench
# patch under them, for the record. Nothing judges the verdicts.
BENCH_1_2_COPY = $(ECO12_DIR)/bench_2_0_1

bench_2_0_1_on_1_2:
	@$(MAKE) --no-print-directory eco_source ECO_SOURCE=$(BENCH_1_2_COPY)/src ECO_RUN=$(ROOT)/$(BENCH_1_2_COPY)/run \
	  ECO_PATCHES="$(ECO12_PATCHES) eco/bench_2_0.patch eco/bench_2_0_1.patch"
	-@$(MAKE) --no-print-directory -C $(BENCH_1_2_COPY)/src bench BENCH_RUNS="$(D256_NEW_RUNS)"

# SAME LAYOUT AS RELEASE 2.0
# Release 2.0.1 changes no RTL, constraint or layout. Its synthesis netlist and
# routed DEF must equal release 2.0's byte for byte, and its GDS too apart from
# the write times in the stream's headers. RELEASE_2_0_BUILD is the build
# folder of release 2.0's clean run; without it the comparison fails.
RELEASE_2_0_BUILD ?=
D256_FILES = d256/run/synth/sunward_mru.v flow/results/asap7/sunward_mru/d256/6_final.def
D256_GDS   = flow/results/asap7/sunward_mru/d256/6_final.gds

.PHONY: compare_2_0

compare_2_0:
	@test -n "$(RELEASE_2_0_BUILD)" || { echo "compare_2_0: RELEASE_2_0_BUILD is not set"; exit 1; }
	@for file in $(D256_FILES); do \
	  sha256sum $(RELEASE_2_0_BUILD)/$$file build/$$file || exit 1; \
	  cmp $(RELEASE_2_0_BUILD)/$$file build/$$file && echo "identical: $$file" || exit 1; \
	done
	@python3 eco/gds_compare.py $(RELEASE_2_0_BUILD)/$(D256_GDS) build/$(D256_GDS)
	@python3 eco/gds_bad_case.py build/$(D256_GDS) $(D256_DIR)/moved.gds
	@if python3 eco/gds_compare.py $(RELEASE_2_0_BUILD)/$(D256_GDS) $(D256_DIR)/moved.gds > $(D256_DIR)/moved.txt; then \
	  echo "compare_2_0: a moved coordinate passed"; exit 1; \
	else \
	  tail -1 $(D256_DIR)/moved.txt; echo "compare_2_0: a moved coordinate fails, as it must"; \
	fi
	@rm -f $(D256_DIR)/moved.gds $(D256_DIR)/moved.txt
