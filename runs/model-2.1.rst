Release 2.1 bench on the locked model that keeps a flagged region dirty, function checks
========================================================================================

This record covers the function checks of release 2.1's sources after the locked reference
model changed, at ``449b387``. The RTL, the constraints and the layout are those of release
2.1 (``914b9dd``); nothing was laid out, and the layout's sign-off was not run again.

What changed
------------

- ``model/mru_ref_model.sv`` is the locked model, copied unchanged. Its ``log_cleared``
  wipes only the resync entries that were surely released before the clear began. A region
  whose entry may still have been held then (an open copy, a done after the clear or up to
  8 cycles before it, or a line allocated before the done whose tag showed after the clear
  began) keeps its flag and its dirty record, and a flagged release counts as a mark. The
  model therefore requires the region to be streamed again when its done came after the
  clear began, and allows it when the release may have come just before the clear.
- ``eco/bench_2_1.patch``: ``flag_across_clear`` no longer calls ``model.touch_region``
  before the done. The previous model took every region in the table as clean after a log
  clear, and the call had marked the region dirty whatever the block did, so the model did
  not check the rule in that run.

Runs
----

All on the derivative's patched copy, in the simulator unless named.

- Before: ``flag_across_clear`` without the call, on the previous model::

      flag_across_clear FAIL 441 ms BENCH FAIL region 20547 streamed but never marked (cycle 7140)

- After: ``flag_across_clear`` and ``mark_after_clear`` pass in the simulator and in
  Verilator. The six regions of ``flag_across_clear`` are offered again 5,067 (lines after
  the clear) or 5,068 cycles (lines before it) after their done, as in release 2.1's record.
- The twelve locked runs and the five derivative runs (``full_ring_unaliased``,
  ``mark_queue_backlog``, ``occupancy_top``, ``flag_across_clear``, ``mark_after_clear``)
  pass in seeds 1 to 4.
- ``make function FUNCTION_JOBS=8`` (``signoff run signoff/sunward_mru_d256.toml --only
  lock,design,bench,coverage,mutants -j 8``), 431 s::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  design       14 of 14 items passed, 28 s
      PASS  bench        15 of 15 items passed, 151 s
      PASS  coverage     3 of 3 items passed, 254 s
      PASS  mutants      2 of 2 items passed, 428 s
          note: all: 96.7% by the design's own bench alone, which is what binds at a release
          note: control: 90.0% by the design's own bench alone, which is what binds at a release
          note: survivor 101 (control): rtl/mru_dirty_log.sv:231: u_dirty_log.walk_live[1]
                stuck at 0 as the condition of 'end else if (walk_live[path]) begin'

  The lock item reads 0 of 13 locked files missing or changed. Coverage is 99.775% of lines
  and 99.729% of branches. With the derivative's runs the mutants are 30 of 30 and 19 of 20
  control. Every mutant's verdict and killing run equal those of release 2.1's sign-off at
  ``5ee9cd6``.
- ``signoff run signoff/sunward_mru_d256.toml --only faults -j 4``: 8 of 8, 225 s.
- ``make bench_2_0_1_bad``: each of the six planted faults fails its run.
  ``flag_release_no_set`` fails ``flag_across_clear`` on the run's own bound: "region
  20547, flagged after the LOG_CLEAR at cycle 1760, was not offered again in 8000 cycles
  after its done at cycle 2074".
- A probe outside the tree, on the same fault's copy with the run's own bound turned into a
  message: the model alone then fails the run with "region 20547 was marked at cycle 2074
  and never streamed after it (cycle 30084)". The probe is not kept; it shows that the
  model now checks the rule on its own.

CI
--

``.ci/run`` passed on a clean clone of ``449b387`` with an empty HOME and only PATH, in
840 s, alone on the machine. Its function part (lock not applicable there, since the clone
has no lock beside it) read bench 15 of 15, coverage 99.8% and 99.7%, and mutants 96.7%
and 90.0% by the design's own bench alone; the derivative's runs, their six planted faults,
the proofs and their bad cases, ``pipeline_2_0`` and its bad case, and the layout to the
clock tree with its checks passed as before.

Open and unchecked
------------------

- Release 2.1 (``914b9dd``) holds the previous model and the call, and its own
  ``--release`` run compared the lock of that time. Its RTL passes the new model's runs
  above; it was not signed off again.
- Neither Murphi model covers the set request, as before.
- The items that release 2.1's record lists as open stay open.
