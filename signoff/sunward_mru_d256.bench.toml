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
