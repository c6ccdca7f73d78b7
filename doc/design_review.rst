=========================
Sunward-MRU design review
=========================

The plan was reviewed against the requirements before design work. Concrete
cases were worked through it step by step, its budgets were recomputed, and
only faults that could be shown with a failing case were kept. The
specification carries each fix. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - ``clk_div2`` taken from a counter flop rises one simulation step after
       ``clk_core``, so the flit register samples ``rd_out`` after the write on
       the same edge has replaced it. At scan exit a divided root can rise with
       no ``clk_core`` edge.
     - high
     - The counter enables two clock gates on ``clk_core``, so the divided
       clocks are ``clk_core`` pulses (edges 1 2 5 and 1 2 9). A core register
       holding ``rd_out`` is the fallback.
     - ``+test=workload`` checking every flit on RTL and netlists, and the
       divider-phase simulation at the sync pulse and at scan exit
   * - DR-2
     - Path A retrains while B acknowledges everything, and the ring fills.
       A is then lost, 256 entries are freed at once, and new lines reuse them
       before the marker has reached them, so a region is never marked.
     - high
     - A lost path's mark pointer bounds the free rule. Marks that repeat the
       bank's last region skip the read-modify-write.
     - ``+test=loss_regions`` (retrain, then loss, backlog over two regions),
       and the pipeline model
   * - DR-3
     - Path B is lost while region 5 is being copied. B's missed writes find
       bit 5 already set, and the copy's completion clears it, so they are
       never resynced.
     - high
     - The walker keeps a table of eight streamed regions with a re-mark
       flag, clears only unflagged regions and runs only while both paths are
       live. Each word's read-modify-write is atomic.
     - ``+test=resync``, and the message model
   * - DR-4
     - A core reset with 40 regions marked zeroes the log. After the reset,
       acknowledges for the old numbering complete entries never issued, or,
       if rejected, leave a remote that discards the new numbering.
     - high
     - The log is swept to all ones and cleared by a register at bring-up.
       Both paths start down and ignore acknowledges until a path-up message,
       sent after the remote restarts at 0.
     - ``+test=resets`` (core reset in mid-traffic, stale acknowledges, access
       in the first cycle after), ``+test=path_up``
   * - DR-5
     - The 72.4 um keep-out leaves 65.8 um of height between it and each
       edge. Two rows of two
       log banks need 84 um, and a row of four needs 80.9 um of width.
     - high
     - Each row of four is centred on the keep-out and reaches 4 um past its
       sides. The path fields start 14 um east of it, sharing that channel,
       which leaves a 24 um east strip.
     - the floorplan check in CI
   * - DR-6
     - The last flit leaves in time only while ``ready`` is high. An adapter
       that stops accepting as its link drops holds ``valid`` past 12 cycles.
     - medium
     - On a path loss flit ``valid`` falls at the next div2 edge whether or not
       the flit was taken.
     - ``+test=path_loss``, measuring ``path_down_to_last_flit_cycles`` with
       ``ready`` low
   * - DR-7
     - With a depth of 192, sequence 65,535 maps to index 63 and sequence 0 to
       index 0, which still holds a line 64 lines old, every 123 us.
     - medium
     - Ring indices are counters modulo the depth of their own. The replay
       banks use G mod 256.
     - ``+test=wrap``
   * - DR-8
     - Each half needs an 84 um column and a 17 um flit band, 101 um against
       H/2 = 102 um, and 6% less cell area loses the stack.
     - medium
     - The flit bands are 12 um, and the height is at least 196 um (about
       6,300 um2 of cells). Below that area, path B's field moves one column
       pitch east of path A's.
     - the floorplan check in CI
   * - DR-9
     - The timer counts a divided clock from its source, about 130 ps after
       the pin with a flop divider. ``pa_flit_data`` needs data 883 ps after
       the pin edge, and the plan allowed 1,013 ps. The SDC would have added
       the delay only where it eased the check.
     - medium
     - Budgets count from the ``clk_core`` pin. The SDC adds the measured
       source delay to divided output maxima and subtracts it from divided
       input minima at each corner, and never loosens a budget. Hold padding
       is about 440 ps.
     - the sign-off timing checks (sdc, slack), and the per-crossing report
   * - DR-10
     - Sinks in the west corners are 387 um from the east root. An RVT BUFx12
       tree on M5 reaches 415 to 495 ps of insertion at SS against 350.
     - medium
     - The trunk runs on M7 with pre-placed LVT or SLVT buffers to a central
       spine, and a trial tree is built before the RTL freeze.
     - the trial clock tree report
   * - DR-11
     - Counted pin to pin, an entry lives 11 + 511 + 5 = 527 cycles, so 256
       entries give 97.2% of the rate, and a 96% limit hid the shortfall.
     - medium
     - The round trip counts from allocation to retirement (511 cycles). The
       remote model subtracts the internal latencies, and the limit is 99%
       scaled by depth/256.
     - ``+test=workload`` (``line_rate_pct`` and its goal),
       ``+test=short_rtt``

One minor correction came with it. The macros have 1,992 inputs, not 2,800.

A second review of the plan, once the formats and path states were fixed, gave
five more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 38 36 20

   * - case
     - failing case
     - fix
     - covered by
   * - R1, write during copy
     - A write to region r is mirrored while r is being copied and reaches the
       replica before the copy writes the same line with older data. The done
       then clears bit r.
     - A retire or a mark in r while r is in the table flags the entry. The
       done records HEAD, and the entry is released once every line allocated
       before it has retired. Only an unflagged region is cleared.
     - ``+test=resync``, and the message model
   * - R2, path rejoin numbering
     - A path that comes back would send global numbers, which the restarted
       remote discards, so the path never makes progress.
     - Each path sends S = G - BASE_p, with BASE_p set to HEAD when it goes
       live and S stored with the line. Acknowledges are converted back.
     - ``+test=path_up``
   * - R3, late ack after retrain
     - An acknowledge sent before a retrain arrives after the issue pointer was
       rewound. ACK_p passes ISSUE_p, and the reissue reads lines whose slots
       may already hold newer lines.
     - ISSUE_p takes ACK_p in the same cycle, and a read in flight below the
       new ACK_p is cancelled.
     - ``+test=retrain``
   * - R4, path-down lost in a div4 reset
     - A PATH_DOWN accepted at a div4 edge is cleared by a div4 reset before
       the core takes it. The path stays live in the core, and its lines are
       never marked.
     - Sideband ``ready`` is low in a div4 or core reset. The core takes a
       message one core cycle after the div4 edge, before the synchronized
       reset can act.
     - ``+test=resets``
   * - R5, asynchronous reset assertion
     - The synchronizer's output falls at any time, so the synchronous resets
       behind it see an untimed edge, and flops of one domain can enter reset
       a cycle apart.
     - Two more flops of the domain follow the synchronizer, so assertion is
       synchronous and every flop enters and leaves reset on the same edge.
     - ``+test=resets``

The changes made after those reviews (per-path numbering and going live, the
sideband ready, the reset flops after each synchronizer, the resync flag on
writes, the rewind on a passing acknowledge and the pipelining of the log and
walker at the RTL freeze) were reviewed the same way, against the
specification and the RTL. Each case then became a bench run on the frozen
RTL, and the RTL was changed only where that run failed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - CR-1
     - A core reset whose last cycle ends on a div4 edge sets the drop flag
       once more, so the PATH_UP taken at the next div4 edge is dropped and
       the path stays down.
     - high
     - Fixed. A div4 edge that ends a core cycle in reset empties the message
       register, and only the first cycle of a reset sets the drop flag.
     - ``+test=reset_message``, its reset sweep (failed on the frozen RTL)
   * - CR-2
     - Path A live, B down, full-rate writes. B's PATH_UP stalls allocation
       while a line is admitted, and its flit reaches A's pins 23 cycles after
       its first beat.
     - high
     - Fixed. The UP_WAIT stall stops beat 0 only, and the path goes live once
       the ingress holds no beat. ``ingress_to_flit_cycles`` is 8.
     - ``+test=path_up``, its last sweep (failed on the frozen RTL with 23)
   * - CR-3
     - A loss walker's mark granted in the cycle after LOG_CLEAR is applied
       lands before the sweep and is wiped by it.
     - medium
     - Mark and clear grants also wait in the cycle of the LOG_CLEAR
       command. At the ports the frozen RTL already met the interface, since
       such a mark belongs to a loss taken at least six cycles before the
       write was accepted, and the interface names the edge that requests a
       mark. The pipeline model showed the mark reported to the resync walker
       and then swept, so the grants were changed.
     - ``+test=loss_regions``, its clear sweep (20 offsets); the pipeline
       model and its bad case ``model_mark_in_clear_command``
   * - CR-4
     - The sideband ready is decided a div4 cycle ahead, so a core reset that
       begins one or two cycles before a div4 edge meets an open port, which
       takes a message while the core is in reset.
     - medium
     - Fixed. The core reset asserts only on a div4 edge (2 to 6 cycles after
       the pin), the edge on which the port closes at the latest. Lowering
       ``ready`` within the div4 cycle would miss the 1,690 ps output budget.
     - ``+test=reset_message``, its reset sweep (failed on the frozen RTL in
       two offsets of eight)
   * - CR-5
     - Marks and retires in a region that waits at the offer set no flag in
       the RTL, while the specification said they did.
     - low
     - The specification now follows the RTL. The copy reads the region after
       the engine takes it, and a line still outstanding then flags the entry
       when it retires.
     - ``+test=resync`` (writes into a region held at the offer)

The sweeps for CR-1 and CR-4, for CR-2 and for CR-3 were first run as runs of
their own (``reset_sideband``, ``path_up_rate`` and ``clear_marks``). They now
run inside the runs named above, because the sign-off bench takes at most
twelve runs. With the frozen RTL and seed 1, ``reset_message`` still fails in
its sweep (path A does not come up after one of its core resets), ``path_up``
still fails with 23 cycles, and ``loss_regions`` passes.

After release 1.0 was signed off, its resync walker was reviewed once more
against the requirements, the specification's walker and log sections, the
interface's region stream and collision rules, and the RTL of the walker and
log. The done, release, clear, mark and insert cases were worked through by
reading. Both cases below are functional faults of release 1.0. One
functional ECO on the released layout fixes them in release 1.1, and the
release 1.0 RTL stays as it was signed off. Each covering check was seen to
fail on the release 1.0 RTL with seed 1, in the simulator and in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - RS-1
     - The first done for region r sets hold point H1, and a write W to r is
       allocated after H1. A second done for r is on the port in the cycle
       before the entry's release cycle. The pass decision sees that done a
       cycle late, so the entry is released, the log takes the clear and the
       done is dropped with no error and no new wait. W then retires with no
       entry to flag, so r is clean while a replica may hold copy data older
       than W.
     - high
     - Release 1.1. The pass flop of each entry also compares its region
       with the done on the port, so a done in the cycle before the release
       cycle holds the release back and restarts the wait. A done in the
       release cycle or later is refused with RGN_DONE. The port comparison
       feeds only the pass flops, so the path from the port to the log's
       clear request is unchanged.
     - ``+test=resync``, the second-done sweep, which fails on any delay that
       loses the done (release 1.0 loses delay 5), and every table entry at
       the last delay taken and the first refused
   * - RS-2
     - Region r is streamed as entry E1, written during its copy, done and
       released without a clear. The scan inserts r again as E2 while the
       engine holds ready low. A late second done of the first copy matches
       E2, because the done match had no term for the offer, so E2 is
       released and r is cleared while it is still offered. The engine then
       copies r, and a write outstanding at the take retires with no entry
       to flag.
     - high
     - Release 1.1. Dones match only entries whose region the engine has
       taken, as marks and retires already do. The term comes from flops, so
       timing is unchanged.
     - ``+test=resync``, a stale done while the region waits at the offer,
       also run alone as ``+test=stale_done`` (release 1.0 releases the
       entry, so STATUS shows seven of eight, and leaves ERROR.RGN_DONE
       clear); the message model and its bad case ``model_done_at_offer``

After release 1.1, the change that removes the ingress skid register and the
sequencer's full flag was reviewed against the requirements, the plan, the
released RTL of the ingress, sequencer, completion and reset logic, the
ingress proof, release 1.1's ECO script and configuration, and the scan
stitch scripts. The functional argument held: in functional mode from a
reset neither register can act. The cases below concern the ECO and its
checks, and RR-5 is older than the change. Release 1.2 takes all five.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - RR-1
     - The 339 removed flops are scan flops. The kit's scan flop has only an
       inverting output, so a chain that loses an odd number of flops
       inverts everything after the gap, and the equivalence checks do not
       judge the scan ports.
     - high
     - Release 1.2. The patch closes each chain round its removed flops,
       with the order otherwise kept (117 links), the chain list is
       regenerated from release 1.1's, and the integration notes say that
       release 1.1's chain list and patterns do not apply.
     - the scan flush on all 16 chains of the release 1.2 netlist, with its
       bad case; the hand-off views' check against the chain list
   * - RR-2
     - The frozen clock tree and placement count removed sinks and cells,
       leaf buffers whose sinks were all skid flops are left driving
       nothing, and the router rebuilds clock nets beside the changed ones.
     - high
     - Release 1.2. The patch removes the 20 leaf buffers left without
       sinks, the exceptions are generated from the ECO's report, and every
       clock net that lost no sink is held as special wiring while the
       router works, so only the 32 clock nets that lost sinks are routed
       again.
     - the frozen check with its exceptions; the clock tree report at SS and
       FF on the release 1.2 layout
   * - RR-3
     - The mesh write data, enable and header registers (336 inputs) lose
       their mux levels and repair buffers, so hold at FF becomes thin.
     - medium
     - Release 1.2. Hold is repaired with new cells only, to 35 ps in the
       ECO and to 25 ps after routing in the flow's timing, with no start
       cell moved.
     - ``make touched_paths`` with the release 1.2 groups, which fails below
       8.1 ps at FF; the sign-off slack
   * - RR-4
     - The ingress proof starts from one reset and never sees a mid-run
       reset or the state after scan shift.
     - medium
     - Release 1.2. The side-by-side proof starts from a reset out of an
       arbitrary state and allows core resets in any cycle. The plan states
       that all three resets must follow scan shift before traffic.
     - ``make recovery_proof`` and its bad case
   * - RR-5
     - ``mesh_wr_ready`` is loaded at edge E, at which the core reset takes
       effect, from the cycle before, so it can be high from E to E+1, and a
       beat accepted at E+1 is dropped with the input register's reset.
     - medium
     - Release 1.2. The ready register takes ``!rst_core_next``, so it is
       low from E.
     - the bench's core reset window for the write port from E+1, and eight
       trials at the end of ``+test=reset_message`` that drop the reset pin
       in every div4 phase with each beat due at E+1; release 1.1 fails
       ``resets`` and ``reset_message`` (``mesh write ready during a core
       reset``)

After release 1.2, the full-depth derivative (release 1.2's RTL with
``TRACKER_DEPTH`` 256, laid out afresh in the same outline and pins) was
reviewed against the requirements, the plan, the locked limits, the release
1.2 RTL of every unit that depends on the depth with its patches applied, the
bench's depth checks, the proofs, the floorplan scripts and check, and the run
records. The ring arithmetic, the full ring, the budgets and the floorplan
were worked through by reading, and nothing was run. These were found sound
at 256: the ring counters, which wrap at 255, the mark walker's start
correction (``DEPTH_WRAP`` is 0, exact modulo 256), the tracker's group and
copy splits, the admission test, the merge's signed distances, the 9-bit
occupancy register with the bench's occupancy checks, and the proofs' generic
depth. Release 2.0 takes the four cases of the table. Its last row was found
afterwards by the bench's workload run at 256, not by the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - FD-1
     - The 1.x core less the keep-out is 54,554 um2. Depth 256 adds about
       1,080 um2 of cells, so release 1.2's outline starts at 54.5 to 55.0%
       and the 1.x floorplan check (53.0 +/- 0.5%) fails. An outline solved
       at 53% needs about 63,000 um2, past the locked die area of
       61,420 um2, and moves every pin and the keep-out.
     - high
     - Release 2.0 keeps release 1.2's outline, keep-out and pins as given,
       because the keep-out is the base die's TSV field and the chiplet
       floorplan fixes the pins. Its utilization is its own, 54.77% at the
       floorplan. The derivative's floorplan check holds the die, core, rows,
       keep-out, macros, pins, pin order and supply grid to release 1.0's
       floorplan and reports the utilization. The 1.x check keeps its 53%
       window.
     - the derivative's floorplan check and its bad case (a pin moved, two
       pins swapped, the keep-out shifted, a macro moved, a strap moved and
       the die grown, each failing on its own item); the frozen check on
       ports, pins, pin order and outline against release 1.0's floorplan
   * - FD-2
     - Power is taken on the workload, which at 256 runs at the full line
       rate instead of 78% of it. Every toggle that follows the lines rises
       by about 28%, so the plan's estimate of about 8 mW more, mostly flop
       clock load, was low by about half.
     - low
     - Estimated again before the layout from release 1.2's instance power
       table, scaled by the rate (1.2862) on every toggle that follows the
       lines and by the register count (1.1211) on the clock tree: 219.35 mW,
       21.8 mW more, 16.6 mW of it in the macros. The first trial gave
       204.82 mW at a 98.40% rate, with the macros' internal power at
       57.399 mW as in release 1.2, because their typical-only Liberty power
       does not follow the accesses. The macro share of the estimate is an
       error of the estimate model.
     - the estimate in the specification (219.35 mW) against the sign-off's
       power, 203.9 mW
   * - FD-3
     - The plan said rows 201 to 255 of every bank are unused in the 1.x
       line. The replay and header banks are addressed by G mod 256, so
       every row is used in rotation at any depth, and at 256 the newest
       write lands in the row of the line just retired.
     - low
     - The claim is struck, and the specification never carried it. Safety
       rests on the interface's rule that line G + 256 is allocated only
       after G has retired. A line is allocated with at most 255 entries in
       use, so G has retired.
     - ``+test=full_ring_unaliased``, ``+test=loss_regions``,
       ``+test=retrain`` and ``+test=wrap`` at depth 256
   * - FD-4
     - ``mark_full_ring`` in ``+test=loss_regions`` builds DEPTH + 40
       regions as ``region_at(bank, i % 256, (3 * i) % 64)``. At 256, lines
       i and i + 256 share the ring index and the region, so a walker that
       reads the stale entry still marks the right region.
     - low
     - ``eco/bench_2_0.patch``, which only adds lines, adds
       ``+test=full_ring_unaliased``. For each path in turn it fills the ring
       with acknowledges held, loses the path and sends 808 lines, each with
       a region of its own. The occupancy must fall to at most DEPTH / 8 (9
       measured), and the regions streamed must be exactly those sent.
     - ``+test=full_ring_unaliased``, seeds 1 to 8 in the simulator and 1 to
       6 in Verilator; the planted fault ``walker_stale_read`` fails it
       ("region 35337 was marked at cycle 1260 and never streamed after it")
       and ``+test=loss_regions``, both in the sign-off's faults check
   * - rate at 256
     - With the 1.x admission the workload run at 256 measures
       ``line_rate_pct`` 98.40 against the locked 99. Each line lives 509
       cycles at 201 and at 256 alike, so the full rate needs 254.5 lines in
       the tracker, and admission at HEAD - RETIRE <= DEPTH - 4, sampled two
       cycles ahead, holds 250.57 on average. The plan's 99.3 to 99.5% scaled
       the 1.x occupancy and left out the fixed room of four lines.
     - high
     - ``eco/rtl_2_0_admission.patch`` takes the occupancy against FETCH,
       the completion's read pointer, with room for three lines. Room for two
       against RETIRE overflows the tracker (a counterexample at step 518),
       and room for three against RETIRE gives 98.80%.
     - ``+test=workload`` (``line_rate_pct`` 100.00 at 256, unscaled) and
       the locked limit on it; the occupancy proof at 256 (k-induction closes at
       step 4, room for two lines fails at step 517)
