# RELEASE 2.0 BENCH
# The design file lists the locked bench's twelve runs, which is also the most
# that a design file may hold, so the run that eco/bench_2_0.patch adds to the
# derivative's copy is named here. At 256 entries the locked full-ring loss run
# gives lines i and i + 256 the same entry and the same region, and this run
# restores its test with regions that never repeat. An extra bench counts for
# coverage and mutants, and the bench check itself runs only the design
# file's runs.
[[extra_bench]]
top = "sunward_mru_tb"
files = ["build/d256/src/model/mru_ref_model.sv", "build/d256/src/tb/mru_remote_model.sv",
         "build/d256/src/tb/sunward_mru_tb.sv"]
plusargs = ["+test=full_ring_unaliased"]

# FAULTS
# Mark walkers that count a line from its allocation cycle read the entry a
# cycle before the line is written into it, and mark the region of the line
# that held it before. Because the bench check does not run the extra bench,
# the new run is its own test here, run by the simulator in the copy.
[[fault]]
name = "walker_stale_read"
patch = "tests/cases/walker_stale_read/rtl.patch"
command = "make --no-print-directory -C build/d256/src bench BENCH_RUNS=full_ring_unaliased"
says = "full_ring_unaliased FAIL"

# The locked loss_regions run also misses a region on that copy, in its log
# clear during a loss, where the ring has turned over with regions that differ.
[[fault]]
name = "walker_stale_read_locked"
patch = "tests/cases/walker_stale_read/rtl.patch"
fails = "bench:run/test=loss_regions"

# RELEASE 2.0.1 RUNS
# eco/bench_2_0_1.patch adds two runs to the copy, after release 2.0's patch.
# mark_queue_backlog answers control mutant 103 of release 2.0's draw, which no
# run reached at 256 entries: the locked loss run repeats regions at i and
# i + 256, so a region lost from a mark queue was marked again by its twin.
# occupancy_top holds the tracker at 256 lines and reads OCCUPANCY there.
[[extra_bench]]
top = "sunward_mru_tb"
files = ["build/d256/src/model/mru_ref_model.sv", "build/d256/src/tb/mru_remote_model.sv",
         "build/d256/src/tb/sunward_mru_tb.sv"]
plusargs = ["+test=mark_queue_backlog", "+test=occupancy_top"]

# Mutant 103 planted on each walker in turn.
[[fault]]
name = "mark_queue_overwrite_a"
patch = "tests/cases/mark_queue_overwrite_a/rtl.patch"
command = "make --no-print-directory -C build/d256/src bench BENCH_RUNS=mark_queue_backlog"
says = "mark_queue_backlog FAIL"

[[fault]]
name = "mark_queue_overwrite_b"
patch = "tests/cases/mark_queue_overwrite_b/rtl.patch"
command = "make --no-print-directory -C build/d256/src bench BENCH_RUNS=mark_queue_backlog"
says = "mark_queue_backlog FAIL"

# An OCCUPANCY field of 8 bits reads 0 with the tracker full.
[[fault]]
name = "occupancy_field_narrow"
patch = "tests/cases/occupancy_field_narrow/rtl.patch"
command = "make --no-print-directory -C build/d256/src bench BENCH_RUNS=occupancy_top"
says = "occupancy_top FAIL"

# RELEASE 2.1 RUNS
# eco/bench_2_1.patch adds flag_across_clear and mark_after_clear to the copy,
# after release 2.0.1's patch. In flag_across_clear a region written while the
# copy engine holds it across a LOG_CLEAR must be offered again after its done,
# in both orders of the lines and the clear. mark_after_clear answers the
# mutant that survived release 2.1's draw: a region written in a loss after its
# entry was released with a clear must be marked again and offered.
[[extra_bench]]
top = "sunward_mru_tb"
files = ["build/d256/src/model/mru_ref_model.sv", "build/d256/src/tb/mru_remote_model.sv",
         "build/d256/src/tb/sunward_mru_tb.sv"]
plusargs = ["+test=flag_across_clear", "+test=mark_after_clear"]

# The walker without the release 2.1 mend, as in releases 2.0.1 and 1.2: a
# flagged entry is released with no request to the log, and its region, whose
# bit the LOG_CLEAR swept, is never offered again.
[[fault]]
name = "flag_release_no_set"
patch = "tests/cases/flag_release_no_set/rtl.patch"
command = "make --no-print-directory -C build/d256/src bench BENCH_RUNS=flag_across_clear"
says = "flag_across_clear FAIL"

# The survivor planted in bank 2: a clear of the bank leaves its mark filter
# holding the region, and the next mark of that region is skipped as a repeat.
[[fault]]
name = "filter_kept_after_clear"
patch = "tests/cases/filter_kept_after_clear/rtl.patch"
command = "make --no-print-directory -C build/d256/src bench BENCH_RUNS=mark_after_clear"
says = "mark_after_clear FAIL"
