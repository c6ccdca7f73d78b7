=========================
Sunward-MRU specification
=========================

Sunward-MRU mirrors every write of one chiplet memory port onto two
independent die-to-die paths. Lines arrive from the mesh on the west edge, are
numbered by a sequencer and are copied into a replay store at each path. Path A
leaves on the south edge and path B on the north edge. A completion merge
returns each write to the mesh once every live path has acknowledged it. When a
path is lost, its outstanding lines are recorded in a dirty-region log, and a
resync walker later hands those regions to the chip's copy engine.

The block is one flat level, ``sunward_mru``, in ASAP7. It is signed off at the
SS corner (0.63 V, 100 C) with a 939.8 ps core clock, which is 1.064 GHz rounded
down to 0.1 ps. Ports, formats and registers are given in Sunward-MRU ports and
registers, and the design review in Sunward-MRU design review.


Function and data flow
======================

- The ingress takes 256-bit beats from the mesh and pairs two beats into one
  64-byte line.
- The sequencer gives the line a 16-bit global sequence number G, writes its
  write tag and region number into the tracker, and passes it through two
  registered distribution stages to both egress units.
- Each egress writes the line into its replay store and reads it into a 640-bit
  flit register on ``clk_div2``. The line stays in the store until that path's
  cumulative acknowledge covers it, and a retrain reissues from the acknowledge
  pointer.
- The completion merge retires lines in sequence order and returns each write
  tag on ``mesh_cpl``.
- The sideband receivers turn 32-bit path-state messages into path events.
- When a path is lost, its mark walker marks the region of each outstanding line
  in the dirty log. While both paths are live, the resync walker streams dirty
  regions on ``mesh_rgn`` and clears each one when its copy completes, unless
  the region was written during the copy.
- Configuration and status registers are reached over AXI4-Lite on
  ``clk_div2``.

One line is one flit, and the block sustains one line every two core cycles to
both paths.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup uncertainty
     - domain
   * - ``clk_core``
     - pin ``clk_core``
     - 939.8 ps
     - 28.2 ps
     - ingress, sequencer, tracker, completion, replay stores, dirty log,
       resync, registers
   * - ``clk_div2``
     - divider, 2:1
     - 1,879.6 ps
     - 56.4 ps
     - flit and acknowledge ports, AXI4-Lite port
   * - ``clk_div4``
     - divider, 4:1
     - 3,759.2 ps
     - 112.8 ps
     - sideband receivers
   * - ``scan_clk``
     - pin ``scan_clk``
     - 10 ns
     - 300 ps
     - all scan flops in shift mode

Hold uncertainty is 8 ps on all clocks. There are two modes and no virtual
clocks. In ``func`` the input ``scan_en`` is 0. In ``shift`` it is 1, the three
domain roots select ``scan_clk`` and the scan flops shift.

The divider sits beside the ``clk_core`` pin on the east edge. A 2-bit phase
counter (PHASE) runs on the raw ``clk_core``. It is in no scan chain and no
domain reset touches it. The input ``clk_div_sync`` is registered once on
``clk_core``, and while that register holds 1 the next edge sets PHASE to 0.
Otherwise PHASE increments on each edge.

Two clock gates (``mru_clock_gate``, an ICG whose latch is transparent while
``clk_core`` is low) pass single ``clk_core`` pulses. The div2 gate passes the
edge that ends a cycle with PHASE[0] = 1, and the div4 gate passes the edge that
ends a cycle with PHASE = 3. The divided clocks are therefore ``clk_core``
pulses, high only while ``clk_core`` is high. They are generated clocks on the
gate outputs with edges 1 2 5 and 1 2 9, and they rise in the same simulation
step as ``clk_core`` (DR-1).

If the last edge that samples ``clk_div_sync`` high is edge s, PHASE is 0 after
edge s+1, ``clk_div2`` first rises at edge s+3, and both divided clocks rise
together at edge s+5 and every fourth edge after it. The neighbours' dividers
take the same pulse and rise on the same edges.

Each domain root is a clock mux (``mru_clock_mux``, an AO22 with an inverter on
the select, because the kit has no mux cell) selected by ``scan_en``. The tester
holds ``clk_core`` and ``scan_clk`` low while ``scan_en`` changes, and no root
then sees a false edge. Because PHASE keeps counting on ``clk_core`` through
shift, the divided clocks still rise on the neighbours' edges after shift exit.

Each crossing between the core and a divided domain is timed at one core
period, as the generated clocks give it, with no multicycle path. This holds in
particular for the SRAM read into the flit register and for the path-state
capture from the sideband.


Units and pipeline
==================

One module is one file, with the instance names below. ``TRACKER_DEPTH`` in
``mru_pkg`` sets the tracker and ring size (128 to 256 entries).

The requirements estimate the block at about 49,000 instances. The first
synthesis put a depth of 201 nearest that figure (48,974 cells, synth-01), so
``TRACKER_DEPTH`` is 201 and the line rate scales to 201/256 at best (see
Release 2.0 full-depth derivative, section Rate). The RTL as
frozen gives 54,313 cells, 14,340 of them registers, and 20 macros at that
depth (synthesis of release-1.0; the sign-off counts 54,293). The review fixes and the
pipelining for the routed paths added the difference: registered copies of
the unit resets, the log bank inputs taken from flops a cycle ahead, and the
extra stages in the tracker, resync walker and mark walker. The depth stays,
since the count is an estimate, and the design is neither padded nor cut to meet it.
Release 2.0 sets the depth to 256 (see Release 2.0 full-depth derivative).

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - clock
     - job
   * - ``mru_clock_reset``
     - ``u_clock_reset``
     - ``clk_core``, ``scan_clk``
     - divider, sync pulse, root muxes, reset synchronizers
   * - ``mru_ingress``
     - ``u_ingress``
     - core
     - mesh write port, beat pairing (and a skid buffer up to release 1.1)
   * - ``mru_sequencer``
     - ``u_sequencer``
     - core
     - sequence numbers, allocation, back-pressure, distribution to both paths
   * - ``mru_tracker``
     - ``u_tracker``
     - core
     - write tag and region of each of ``TRACKER_DEPTH`` entries
   * - ``mru_completion``
     - ``u_completion``
     - core
     - merge of the paths' pointers, ``mesh_cpl`` stream
   * - ``mru_egress``
     - ``u_egress_a``, ``u_egress_b``
     - core, div2
     - path state, replay store, slots, issue pointer, flit register,
       acknowledge capture
   * - ``mru_sideband_rx``
     - ``u_sideband_a``, ``u_sideband_b``
     - div4, core
     - sideband port, capture of messages into the core
   * - ``mru_dirty_log``
     - ``u_dirty_log``
     - core
     - eight log banks, marks, clears, sweeps, both mark walkers
   * - ``mru_resync``
     - ``u_resync``
     - core
     - log scan, region table, ``mesh_rgn`` streams
   * - ``mru_csr``
     - ``u_csr``
     - div2 port, core registers
     - AXI4-Lite slave and registers

The kit's cells sit behind wrappers: ``mru_sram_256x128``,
``mru_sram_256x64``, ``mru_clock_gate`` (test enable on ``scan_en``),
``mru_clock_mux`` and ``mru_reset_sync``.

Pointers
--------

All pointers are 16-bit global sequence numbers and wrap at 65,536.

.. list-table::
   :header-rows: 1

   * - pointer
     - held in
     - value
   * - HEAD
     - sequencer
     - G of the next line to be allocated
   * - RETIRE
     - completion
     - G of the next line to be retired
   * - FETCH
     - completion
     - G of the next line whose tracker entry the merge reads. RETIRE follows
       it one cycle later.
   * - ACK_p
     - egress p
     - next G that path p has not acknowledged
   * - ISSUE_p
     - egress p
     - next G to be read for path p
   * - WRITTEN_p
     - egress p
     - one past the last G written into path p's banks
   * - SENT_p
     - egress p
     - one past the highest G loaded into p's flit register since p went live
   * - BASE_p
     - egress p
     - the G that path p sends as number 0
   * - MARK_p
     - dirty log
     - next G whose region path p's mark walker marks

Occupancy HEAD - RETIRE never exceeds ``TRACKER_DEPTH``. For a live path,
RETIRE ≤ ACK_p ≤ ISSUE_p ≤ WRITTEN_p ≤ HEAD and ACK_p ≤ SENT_p ≤ WRITTEN_p. For a
path that is not live, RETIRE ≤ MARK_p ≤ HEAD. These orders are taken modulo
2^16, which is sound because all pointers lie within ``TRACKER_DEPTH`` of RETIRE.

Ring indices
------------

The tracker is a ring of ``TRACKER_DEPTH`` entries, addressed by ring indices
(8 bits). HEAD and RETIRE each carry a ring index that is a counter modulo
``TRACKER_DEPTH`` of its own, not bits of G, because 65,536 is not a multiple
of all allowed depths (DR-7). Any other pointer's index is RETIRE's index plus
its distance from RETIRE, modulo ``TRACKER_DEPTH``. The replay and header banks
are addressed by G mod 256, which is safe because 65,536 is a multiple of 256.

Per-path sequence numbers
-------------------------

Each path numbers its flits from 0 when it goes live, because the link
layer restarts the remote's sequence at 0 before it sends a path-up message
(R2). Path p sends S = G - BASE_p (mod 2^16). S is computed when the line is
written and is stored in that path's header bank, and a reissued flit carries
the same number. Acknowledges arrive in per-path numbers and are converted back as
G_ack = BASE_p + ``ack_seq``.

Latency
-------

Edges are ``clk_core`` edges, counted from the one that accepts beat 0.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - beat 0 into the input register
   * - 1
     - beat 1 into the input register
   * - 2
     - line assembled, G, ring index and region assigned, tracker written
   * - 3, 4
     - two distribution stages, from the west strip to the macro fields
   * - 5
     - write of all six banks of each path (or edge 6, one slot later)
   * - 6
     - read of all six banks
   * - 7
     - flit register loads the line at a div2 edge, flit at the pins

Slot schedule
-------------

Writes and reads of the replay and header banks alternate, locked to the div2
phase. Each bank sees one write and one read per line at the full rate. The
kit's SRAM output holds a read for one cycle only. A bank therefore reads at the
edge that opens a read slot, and the flit register captures ``rd_out`` at the
div2 edge that closes it. The core phase signals ``div2_edge_next`` (PHASE[0])
and ``div4_edge_next`` (PHASE = 3) mark the cycles that end on a divided edge.

.. list-table::
   :header-rows: 1

   * - PHASE in the cycle
     - ``div2_edge_next``
     - ``div4_edge_next``
     - slot
     - edge that closes the cycle
   * - 0
     - 0
     - 0
     - write slot, banks written at its opening edge
     - core
   * - 1
     - 1
     - 0
     - read slot, banks read at its opening edge
     - core, div2
   * - 2
     - 0
     - 0
     - write slot
     - core
   * - 3
     - 1
     - 1
     - read slot
     - core, div2, div4

In a write slot all six banks of a path take the line at G mod 256 (four replay
banks of 128 data bits, two header banks of 64 bits with header, byte enables
and S), and WRITTEN_p becomes G + 1. A read slot reads all six banks at
ISSUE_p mod 256 when p is LIVE, no div2 reset is in force and ISSUE_p ≠
WRITTEN_p. The read lands when, at the closing div2 edge, the flit register is
empty or its flit is taken on that edge, and the line has not been cancelled
(R3). ISSUE_p then advances by one, and SENT_p with it when the line is new. A
read that does not
land is repeated later, because the line is still in the replay store.

Should simulation show a race at the SRAM output, the fallback is a core
register that holds ``rd_out`` until the div2 edge. It costs up to two cycles of
latency, which the specification's 11 still covers.


Protocol
========

Path states
-----------

Each path has one of four states, held in the core logic of its egress. LIVE and
RETRAIN count as live for the completion merge and for the resync walker. A
core reset puts both paths in DOWN. Events are the sideband messages (see
Sunward-MRU ports and registers, section Sideband) and the UP_WAIT condition.

.. list-table::
   :header-rows: 1

   * - state
     - event
     - action
     - next state
   * - DOWN
     - PATH_UP
     - request an admission stall (``up_request_p``)
     - UP_WAIT
   * - UP_WAIT
     - 16 cycles in UP_WAIT, stall in force, ingress and distribution stages
       empty and MARK_p = HEAD
     - ACK_p, ISSUE_p, SENT_p and BASE_p take HEAD
     - LIVE
   * - UP_WAIT
     - PATH_DOWN
     - remove the stall request
     - DOWN
   * - LIVE
     - RETRAIN_START
     - ISSUE_p takes ACK_p, reads stop
     - RETRAIN
   * - RETRAIN
     - RETRAIN_START
     - ISSUE_p takes ACK_p again
     - RETRAIN
   * - RETRAIN
     - RETRAIN_DONE
     - reads resume from ISSUE_p
     - LIVE
   * - LIVE
     - RETRAIN_DONE
     - ISSUE_p takes ACK_p, reads go on
     - LIVE
   * - LIVE, RETRAIN
     - PATH_DOWN
     - flit valid falls at the next div2 edge, acknowledges are ignored,
       MARK_p takes ACK_p
     - DOWN
   * - any other pair
     -
     - none
     - unchanged

RETRAIN_START and RETRAIN_DONE are ignored in UP_WAIT. A retrain that starts
while the path waits to go live ends with a RETRAIN_DONE in LIVE, and the
rewind on that message resends any flit that the retraining link dropped. The
stall stops beat 0 at the ingress only. A line whose beat 0 was taken before it
is allocated at once, so a path coming up never delays a line already
admitted, and the path goes live once no beat is left in the ingress and the
distribution stages are empty. The 16 cycles in UP_WAIT cover the two cycles
that the stall takes to reach ``mesh_wr_ready``.

A path that goes live therefore starts at the head of the ring. Lines below
HEAD are not sent on it, because its mark walker has already marked their
regions, and the resync walker copies them.

Acknowledges
------------

An acknowledge carries the per-path number of the newest line that the remote
received in order. It is cumulative and inclusive. It is taken only while the
path is LIVE or RETRAIN, and only if it moves ACK_p forward within what was
sent::

    0 < (G_ack + 1 - ACK_p) mod 2^16 <= (SENT_p - ACK_p) mod 2^16

ACK_p then becomes G_ack + 1. The remote answers every flit with its
cumulative acknowledge, a discarded repeat too, so a repeat of the current
acknowledge (G_ack + 1 = ACK_p) is ignored without an error. Any other
acknowledge that fails the rule in LIVE or RETRAIN is ignored and sets the
path's ACK_RANGE error bit. In DOWN and UP_WAIT
acknowledges are ignored and set no error bit, because stale acknowledges from
before a reset or a loss are expected there. Because SENT_p counts from the
moment the path went live, and the link layer sends PATH_UP only after every
acknowledge of the old numbering has arrived, no acknowledge from before that
moment can move the new ring (DR-4).

Retrain
-------

A retrain is go-back-N, because the remote accepts only its next expected
number and discards any other. RETRAIN_START sets ISSUE_p to ACK_p and stops reads.
A flit already in the flit register stays there until it is taken, because the
valid/ready rule holds, and the remote discards it. RETRAIN_DONE resumes reads
from ISSUE_p. Acknowledges are taken during a retrain by the rule above, since
SENT_p still covers the lines sent before it.

Whenever ACK_p passes ISSUE_p (a late acknowledge after a retrain), ISSUE_p
takes ACK_p in the same cycle, and a read in flight for a line below the new
ACK_p is cancelled and does not load the flit register (R3).

Path loss
---------

The flit port drops ``valid`` at the first div2 edge after the core path state
becomes DOWN, whether or not ``ready`` was high. A lost adapter may never raise
``ready`` again, and the line is marked dirty anyway (DR-6). A flit taken on
that edge counts as delivered. This is the one exception to the valid/ready
rule. From then on the path's acknowledges are ignored and it leaves the
completion merge.

Marking and the free rule
-------------------------

The completion merge keeps copies of ACK_p and of the path state that are
registered at the egress and again beside the merge. Per path,

- FREED_p is the copy of ACK_p while p is live, and MARK_p otherwise,
- LIMIT is the FREED_p nearer to RETIRE,
- RETIRE advances by one per cycle while RETIRE ≠ LIMIT and the three-entry
  completion buffer has room.

Each retire puts the entry's tag on ``mesh_cpl_tag`` and reports {G, region} to
the resync walker. An entry is therefore freed only when every live path has
acknowledged it and every lost path's mark walker has passed it, so no entry is
reused before its region is marked (DR-2). With both paths lost, each line
completes once its region is marked.

When p becomes DOWN as seen beside the merge, MARK_p takes the same copy of
ACK_p in the same cycle, so FREED_p does not move. The mark walker then reads
the tracker at MARK_p, requests a mark of that entry's region and advances.
While p is down it keeps following HEAD and marks new lines as they arrive. The walker is caught up when MARK_p = HEAD.

Flow control is the admission stall alone. Beat 0 of a new line is refused
while any of these holds:

- HEAD - RETIRE exceeds ``TRACKER_DEPTH`` - 4, which leaves room for the
  lines already between the ingress and allocation,
- a log sweep runs,
- either path waits in UP_WAIT.

Release 2.0 takes the occupancy as HEAD - FETCH instead and leaves room for
three lines (see Release 2.0 full-depth derivative, section Rate). Beat 1
always follows its beat 0, and a line that has been admitted is
allocated in the cycle the sequencer sees it. From release 1.2 the ingress
has no skid register and the sequencer no full flag. Releases 1.0 and 1.1
carry both, and neither can act (see Surviving mutants).

Dirty log and filter
--------------------

The log holds 2^17 bits in 2,048 words of 64 bits. Region r is in word
w = r[16:6], bit r[5:0], bank w[2:0] and bank address w[10:3]. Each of the
eight banks performs one read or one write per cycle. A mark is a
read-modify-write that sets one bit, and a clear is one that resets one bit.
The resync walker's release request is a clear, or a set of the same form for
a flagged entry. Each word's read-modify-write is atomic, with forwarding
between back-to-back operations on one word.

Each bank remembers the last region it marked, and a mark of that region skips
the read-modify-write, so the backlog walk runs at one entry per cycle. A clear
or a sweep that reaches the bank empties that filter, because otherwise a region
cleared in between would not be marked again. A set from the resync walker
clears no bit and leaves the filter as it is. Every mark request, filtered or
not, is reported to the resync walker.

A core reset sweeps the log to all ones, and the LOG_CLEAR command sweeps it to
zeros. A sweep writes all eight banks in parallel and takes 256 cycles. The
writes of a LOG_CLEAR sweep start in the cycle after the busy flag rises, once
no read-modify-write is in flight, so the flag is up for at least 257 cycles. A
LOG_CLEAR during a sweep restarts it from word 0 with zeros. Marks, clears and
sets requested during a sweep are held and applied after it.

Resync walker
-------------

The walker runs while both paths are live and ``CTRL.RESYNC_EN`` is 1. It reads
the log words in ascending order, wrapping at the end, and offers each set bit
whose region is not in its table on ``mesh_rgn_number``. The table has eight
entries, which also bounds the completions that ``mesh_rgn_done`` can bring.
While the table is full, no region is offered.

.. list-table::
   :header-rows: 1

   * - field
     - set when
     - meaning
   * - region
     - the region is first offered
     - the streamed region
   * - flag
     - a mark report for the region, or a retire of a line in the region, after
       the copy engine has taken the region
     - the region was written during its copy
   * - done
     - ``mesh_rgn_done`` brings the region after the copy engine has taken it
     - the copy engine has finished
   * - hold_G
     - with done, taking HEAD
     - lines allocated before the done

An entry is made when its region is first offered. A mark or a retire that
comes while the offer waits for ``ready`` does not set the flag, because the
copy reads the region only after the engine takes it. A line that retires
before then is already in the region that the copy reads, and one still
outstanding at the take flags the entry when it retires, which also covers the
lines of a mark. The entry is
released once done is set and RETIRE has reached hold_G, that is once all
lines allocated before the done have retired.

Each release of an entry sends the log a request for its region. An unflagged
entry clears the region's bit. A flagged entry sets it, so the region is
streamed again on a later pass (R1, DR-3), also when a LOG_CLEAR swept the bit
to 0 while the engine held the region. The set is a read-modify-write of the
same form as a clear. It waits for the log as a clear does and holds off the
scan and both mark walkers in the same way, but it leaves the bank's mark
filter as it is. The log refuses a clear of the region that its mark report
names in the same cycle, and in the next cycle, once that report has set the
entry's flag, the request is a set. This is release 2.1's rule (see Release
2.1).

The release is decided a cycle ahead, so that the request and its region come
from flops. In the first cycle in which RETIRE has reached hold_G, the entry's
pass flop is set, and in the next cycle, the release cycle, the request is
made. The entry is freed in the cycle in which the log takes it. A done for
the entry that is on ``mesh_rgn_done`` in the cycle in which the pass flop
would be set holds it clear, because the registered done reaches the table
only in the release cycle (RS-1). That comparison of the port with the table
feeds the pass flops and nothing else, so the path from the port to the log's
request is not lengthened.

The walker reads the log one word at a time. The log registers the request
and reads the bank in the first cycle that no read-modify-write needs it, and
the word reaches the walker five or more cycles after the request. The walker
keeps up to two words in flight and drops the words that follow one with set
bits, so a pass over a clean log takes about 2.5 cycles a word. A clear or a
set waits while a scan read is between its request and the bank output,
because the walker masks the word with its table as the word arrives.

A done counts only for an entry whose region the copy engine has taken, as
marks and retires do. A done for a region that is not in the table, or whose
entry still waits at the offer, is ignored and sets the RGN_DONE error bit
(RS-2). A second done for an entry that is already done records hold_G again
and restarts its wait if it is on the port before the release cycle, and it
finds no entry and sets RGN_DONE from the release cycle on. Release 1.0 lost
a second done in the cycle before the release cycle, and let an entry at the
offer take a done. The interface gives the outcome at each delay in both
releases. When the walker stops because a path leaves the live states or
``RESYNC_EN`` falls, a region already offered stays valid until it is taken,
and dones and releases go on as before.


Memories
========

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - size (um)
     - contents
   * - replay bank
     - ``fakeram_256x128``
     - 4 per path
     - 16.72 x 84
     - 128 data bits of a line at G mod 256
   * - header bank
     - ``fakeram_256x64``
     - 2 per path
     - 16.72 x 42
     - header, byte enables and S of a line at G mod 256
   * - log bank
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42
     - 256 words of the dirty log

A 256x128 macro covers 16.72 x 84 = 1,404.48 um2 and a 256x64 macro
16.72 x 42 = 702.24 um2. The twenty macros cover

    8 x 1,404.48 + 12 x 702.24 = 11,235.84 + 8,426.88 = 19,662.72 um2.

Their signal pins are all on one long edge on M4, so a macro is placed R0, MY,
MX or R180 and not turned by 90 degrees. Their supply pins are M4 stripes
across the macro. The macros have
8 x 138 + 12 x 74 = 1,992 inputs.

The kit's simulation model ORs a write into the old word and drives X on
``rd_out`` in a cycle without an access, and the flit register captures
``rd_out`` only at the end of a read slot. The macros have a single Liberty view, which is typical
only. It costs a 10% derate at SS and FF, and figures that rest on it are
estimates. Hold at the SRAM inputs is 50 ps.


Resets
======

Each of ``rst_core_n``, ``rst_div2_n`` and ``rst_div4_n`` enters a two-flop
synchronizer of kit flops with an asynchronous reset (``mru_reset_sync``),
followed by two flops of the same domain without one. Only the output of the
last flop is the functional reset, which is active high and synchronous to its
domain. Assertion is therefore synchronous too, and all flops of a domain
enter and leave reset on the same edge (R5). Assertion takes effect 2 to 3
cycles of the domain's clock after the pin falls, and release 4 to 5 cycles
after it rises. The core reset is the exception on assertion. Its last flop
asserts only in a core cycle that ends on a div4 edge, so the core enters reset
at the first div4 edge 2 or more core cycles after the pin falls (2 to 6
cycles). The sideband ready is low from the first div4 edge at or after the
first core edge that sees the pin low, which is the edge on which the core
enters reset or the div4 edge before it. The tracker, the completion merge,
the dirty log and the
resync walker each load their own reset register from the flop before the
last, so they enter and leave reset on the same edge as the rest of the
domain. In shift mode the functional resets are held inactive. All
other flops have a synchronous reset, because no ASAP7 scan flop has an
asynchronous one.

Scan shift leaves every scan flop in an arbitrary state. All three resets must
follow shift exit before any traffic, because a core reset leaves the
AXI4-Lite slave and the other div2 and div4 flops in their shifted state. The
block's behaviour is specified only from the first cycle after the last of
them ends. The sync pulse need not be repeated.

No port accepts a transfer while the logic behind it is in reset. Sunward-MRU
ports and registers, section Resets, lists each port.

Core reset alone
----------------

- All protocol state is discarded. The tracker, which knew which regions were
  outstanding, is cleared, and the pointers, the resync table and the
  registers return to their reset values.
- Both paths are DOWN and ignore acknowledges. Each comes up only on a PATH_UP
  message, which the link layer sends after restarting the remote's sequence at
  0, so a stale acknowledge cannot reach the new ring (DR-4).
- When the reset ends, the log is swept to all ones in 256 cycles, because the
  dirty record is lost. ``mesh_wr_ready`` stays low until the sweep ends.
  Software clears the log with LOG_CLEAR once the replicas are known to agree.
- A sideband message accepted before the reset, at the div4 edge on which the
  core enters reset at the latest, is lost with the path state. After the
  release the sideband ready rises at the first div4 edge, or at the second
  when the release falls between two div4 edges, and the message register is
  emptied only by div4 edges that end a core cycle in reset, and by the first
  div4 edge after a reset shorter than a div4 cycle.

Div2 reset alone
----------------

- Both flit ports and the AXI4-Lite port are idle, and acknowledges are
  dropped.
- While the reset is in force both paths behave as in RETRAIN. Each issue
  pointer is held at its acknowledge pointer and no read is made. When the
  reset ends, each path continues in the state it had and a live path reissues
  from ACK_p. A flit lost from the flit register is among the reissued lines.
- Path state, pointers and configuration registers are core state and survive.
  A register write accepted before the reset takes effect, but its response is
  lost.

Div4 reset alone
----------------

- ``pa_sb_ready`` and ``pb_sb_ready`` are low. No message is accepted, and
  the sender keeps any message it offers.
- A message accepted before the reset reaches the core path state (R4). The
  capture into the core takes one core cycle after the div4 edge that accepted
  it, and the synchronized reset cannot act before the next div4 edge.
- The core keeps its path state.


Floorplan
=========

The outline is a rectangle of width to height 1.4:1. Utilization is the
standard-cell and macro area over the core area less the keep-out, taken at the
floorplan with scan flops and taps, and it starts at 53%. The keep-out is a
square of 9% of the outline, centred at (W/3, H/2), over the base die's power
TSV field. It is a hard placement blockage and a routing obstruction on M1 to
M7, power straps included.

Outline
-------

The outline depends on the cell area of the first synthesis. It is derived here
with the plan's estimate of 8,400 um2 of cells (about 15,400 flops and 33,000
other instances) and take the core as the whole outline. The floorplan script
applies the same rules to the real area, and the run record gives the final
numbers.

- The macros and cells cover 19,662.72 + 8,400 = 28,062.7 um2.
- At 53% the core outside the keep-out is 28,062.7 / 0.53 = 52,948 um2.
- The keep-out takes 9%, so the outline is 52,948 / 0.91 = 58,185 um2, with
  H = sqrt(58,185 / 1.4) = 203.9 um and W = 285.4 um.
- The keep-out side is 0.3 sqrt(W H) = 72.4 um. Centred at (95.1, 101.9), it
  spans x = 58.9 to 131.3 and y = 65.7 to 138.1.

Placement
---------

.. code-block:: text

    y=H +-------------------------------------------------------------+
        |            | log B, 4 banks |  B flit band (north pins)      |   |
        |  mesh      |----------------|  path B macro field (6)        | E |
        |  ingress   |    keep-out    |--------------------------------| clk
        |  tracker   |   72 x 72 um   |  path A macro field (6)        | axi
        |  completion|----------------|                                |   |
        |  resync    | log A, 4 banks |  A flit band (south pins)      |   |
    y=0 +-------------------------------------------------------------+
        x=0         W/3                                              x=W

- The west strip, beside the mesh pins, holds the ingress, sequencer, tracker,
  completion merge and resync walker. The mesh pins sit around the midline.
  The ingress registers are fenced in a 10.8 um band along the west edge, over
  the span of the mesh write pins, because the placer otherwise pulls them
  towards the tracker, up to 135 um from the pins, and the 375 ps input budget
  then falls short by up to 114 ps (route-02).
- Four log banks stand in a row under the keep-out and four in a row over it,
  beside the walker. A row is two back-to-back pairs with a 14 um channel
  between them, 4 x 16.72 + 14 = 80.9 um wide. Two rows of two would need
  84 um of height against the 65.7 um between the keep-out and each edge. Each
  row is therefore centred on the keep-out and reaches 4.25 um past each of its
  sides, from x = 54.7 to 135.6 (DR-5). The distribution buses run past these rows on M5 to M7.
- The path A field lies east of the log rows in the south half. Its four replay
  columns and one column of the two stacked header banks stand in back-to-back
  pairs, so that their pins face channels of at least 14 um, because shorter
  rows beside a macro get no taps. The first channel is shared with the last log
  bank. The field is 5 x 16.72 + 2 x 14 = 111.6 um wide, from x = 149.6 to
  261.2.
- A flit band of 12 um between each field and its edge holds the flit register,
  the acknowledge and sideband capture and the adapter pins.
- The path B field is the mirror image of path A's in the north half.
- The east strip, 285.4 - 261.2 = 24.2 um wide, holds the divider and clock
  root at the ``clk_core`` pin on the midline, the AXI4-Lite port and
  registers, and the reset and scan pins.

Minimum height
--------------

The stacked fields need two replay columns (168 um), two flit bands (24 um)
and a 2 um halo on the inner edge of each field, so H must be at least 196 um.
At 1.4:1 and 53% that outline (274.4 x 196 um) holds
0.53 x 0.91 x 53,782 - 19,662.7 = 6,277 um2 of cells, about 6,300 um2 at the
floorplan. The estimate leaves 7.9 um of height in hand. If the first synthesis
gives less cell area, the outline still follows 53%, and path B's field moves
east of path A's by one column pitch, so that the two fields overlap in height
without touching (DR-8). The floorplan check in CI holds the macros to these
rules.

The completion merge reads both acknowledge pointers every core cycle, but they
come from opposite edges around the keep-out. Each pointer is registered at its
egress and again beside the merge, which adds two cycles to completion and
nothing to any limit.


Clock tree
==========

Insertion from the ``clk_core`` pin is at most 350 ps to core sinks and 420 ps
to divided sinks. Skew is at most 80 ps within each domain, SRAM clock pins
included, and between launch and capture clocks at every crossing register, so
the divided trees are balanced against the core tree at the registers that
cross.

The west corners lie 285 + 102 = 387 um (Manhattan) from the root on the east
midline. With RVT BUFx12 buffers on M5 (19.3 ohm/um) the trunk alone would
cost 230 to 310 ps, and insertion would reach 415 to 495 ps at SS (DR-10). The
first plan therefore ran a trunk on M7 with pre-placed buffers to a spine at
the die centre. The layouts showed that SLVT buffers meet insertion without
it, so the tree is built as follows and no M7 trunk is laid.

- The tree builder makes every tree from SLVT buffers (BUFx4 to BUFx16f), with
  clock wires estimated as M5 at 19.3 ohm/um rather than the platform's
  51 ohm/um. Clock nets are routed on M4 to M7, the upper levels with the
  builder's double-spacing rule.
- A BUFx16f beside the core root mux drives the first level of the core
  tree. Without it the AO22 of the mux drove the trunk wires with 194 ps of
  slew (route-01).
- The two divided trees start at the clock gates and root muxes beside the
  core root. Their insertion lands within the core tree's spread, and the
  crossing report measures at most 32 ps of skew at the crossing registers
  (route-03, SS). In shift the divided roots take ``scan_clk`` without the
  gates, so their ``scan_clk`` branch gets delay buffers as long as the gate
  path.
- Each SRAM clock pin hangs on a buffer of its own, fed from two or three
  levels up the core tree and aimed 20 ps ahead of the registers that drive
  its address. The lead gives its 50 ps input hold room without delay cells on
  each of its inputs. The routed lead comes out larger than the aim (15 to
  44 ps on route-04), so the ECO on the routed layout puts a delay buffer at
  each SRAM pin that leads the latest core register by more than 65 ps. Its
  size is the one whose timed arrival comes nearest 40 ps ahead of that
  register, since one fixed BUFx2 added 70 to 115 ps at an SRAM pin.
- The ``clk_div_sync`` port register gets delay buffers up to the core mean,
  since its port budget counts from the mean arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - run
     - core insertion (ps)
     - core skew with SRAMs (ps)
     - div2 insertion (ps)
     - div4 insertion (ps)
     - SLVT cells
   * - route-03
     - 287.4
     - 87.1
     - 255.0
     - 259.4
     - 4.5%
   * - route-04
     - 261.2
     - 80.0
     - 225.4
     - 226.8
     - 4.0%
   * - release-1.0
     - 260.5
     - 57.9
     - 237.3
     - 226.2
     - 4.2%

Insertion and skew are the project's clock tree report at SS with the
sign-off's parasitics, taken midway between early and late arrival. Route-04
had the 20 ps aim but not yet the ECO's SRAM delays; release-1.0 has both.

The early clock is taken from every path into a macro pin, and the first routed layout
saw up to 115 ps of it. The enable, write enable and address of each log bank
are therefore decided a cycle ahead and registered beside the bank. A
read-modify-write reads in the cycle after its grant, modifies the word in a
register stage and writes it in the third cycle, so the write data also comes
from a flop and hold padding on a bank input sits on no setup path. An
operation waits a cycle when its bank is still to be written by the operation
two ahead, unless it modifies the same word as the operation one ahead, whose
result it then takes from the write register.


Power grid
==========

The block takes its supply on M9 from a regular array of feed points, 30 um
apart per rail and 15 um apart over the macro fields, which the chip's bumps
or bonds over the block provide. The
grid carries it down to the M1 and M2 rails and to the macros' M4 supply
stripes. Straps on M1 to M7 stop at the keep-out edge, and M8 and M9 cross it.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch per rail (um)
     - vias to the layer below
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
     - V1 along the whole rail
   * - M5
     - straps, and over each macro a finer set that meets its M4 stripes
     - 0.12
     - 5.4, 2.7 over a macro
     - V2 to V4 stack of 3, 2 and 2 cuts on each rail, 2 V4 cuts on each M4 stripe
   * - M6
     - straps
     - 0.288
     - 5.4
     - 2 cuts
   * - M7
     - straps that join M6 to M8
     - 0.544
     - 15
     - 4 x 7 cuts
   * - M8
     - mesh
     - 1.9
     - 7.5
     - 24 x 7 cuts
   * - M9
     - mesh and supply pins
     - 1.9
     - 7.5
     - 16 x 17 cuts

The drop limit at TT is 2% of 0.7 V, 14 mV per rail. The specification's
figure for the macros is 7 mW for each 256x128 and 4 mW for each 256x64 macro,
104 mW in all. The sign-off adds these to the macros' own Liberty power (about
3 mW each), so it counts 165 mW in the macros and 198 mW in the block
(route-03 and route-04). That stricter figure is kept for the grid. The
densest loads are the log bank pairs (7.0 mW on 702 um2, 10 W/mm2) and the
replay columns (10.1 mW on 1,404 um2, 7.2 W/mm2); the logic takes about
0.9 W/mm2 and the block 3.2 W/mm2 on average. A feed point serves 900 um2,
so it carries 4.2 mA on average and 12.9 mA over a log bank pair.

The 14 mV at the worst point of either rail is budgeted as below, and the widths
and pitches follow from it.

.. list-table::
   :header-rows: 1

   * - level
     - budget (mV)
     - route-03
     - route-04
   * - feed points and the M8 and M9 mesh
     - 5.5
     - 20.0
     - 2.6 to 5.2
   * - V7 and M7
     - 1.0
     - 2.2 to 3.9
     - 0.5 to 0.9
   * - V6 and M6
     - 2.5
     - 1.2 to 2.4
     - 1.2 to 2.4
   * - V5 and M5, with the macros' M5 straps
     - 1.0
     - 0.6 to 0.7
     - 0.6 to 0.7
   * - V2 to V4 stacks and the macros' M4 stripes
     - 1.5
     - 1.0 to 1.3
     - 1.0 to 1.3
   * - M1 and M2 rails
     - 2.5
     - 2.1
     - 2.1
   * - worst drop, VDD and VSS
     - 14.0
     - 26.3 and 19.1
     - 7.7 and 11.6

The shares come from the drop at the worst VDD point (a log bank pin) and
the worst VSS point (a cell in the log row channel at the keep-out edge),
with the grid made ideal from the top down one level at a time
(``scripts/ir_layers.tcl``, on the sign-off's instance power). The route-04
shares are that analysis on route-03's cells with route-04's grid; its worst
drops are the sign-off's own.

- M8 and M9 carry no signals, so the mesh takes the widest strap under the
  rules' 2 um limit at half the M7 pitch. Per rail this is a sheet of
  0.401 x 7.5 / 1.9 = 1.6 ohm/sq on each layer, against 3.8 ohm/sq with the
  first grid's 1.6 um straps at 15 um, which held 20 mV of the 26 mV at a log
  bank. A feed point over a log bank pair then loses about 5 mV in spreading.
- M8 at 7.5 um also halves the run of each M7 strap between two M8 crossings,
  so M7 keeps its first width and pitch, and the signal tracks on M5 to M7 are
  those of the first grid. Global route on route-04 used 26.7% of M7 and
  40% of M6, as before.
- The feed array was first kept at 30 um. On route-05, whose RTL placed a
  clock leaf buffer cluster in a replay column channel, VSS reached 2.00%
  there: 6.8 mV in the feed points and the top mesh and 5.3 mV in the rails.
  The array is therefore 15 um apart within 15 um of a macro, as the first
  plan allowed, which gives 1.11% on VDD and 1.25% on VSS on that layout,
  and 1.22% and 1.23% (8.55 and 8.58 mV) on release-1.0.
- ``scripts/power_sources.py`` writes the feed points from the final DEF: on
  every second M9 strap of each rail, 15 um apart, near the macros, and on
  every fourth strap, 30 um apart, elsewhere (207 points per rail).

In a hierarchy the drops of the levels add, so the chip's own grid and bumps
must stay within what the chip's budget leaves after this block's 2%.

SLVT cells stay at or below 25% of all cells.


Scan
====

There are 16 scan chains, and each stays inside one domain. No chain then
crosses between trees, and no lockup latches are needed. With about 15,400 flops the plan has
13 core chains, two div2 chains and one div4 chain, about 1,070 flops in the
longest. The scan script sets the split from the real flop counts. Mux-D scan
flops replace the plain flops after the floorplan, and chains are stitched by
location after global placement. The phase counter, the sync register and the
four reset flops of each domain are not scanned.


Performance
===========

Throughput
----------

The 480 ns round trip is counted as the tracker sees it, from the allocation of an
entry to its retirement, which is 480 / 0.9398 = 511 core cycles (DR-11). An
entry held for 511 cycles at one line every two cycles needs 255.5 entries, so
256 entries sustain the full rate, and a smaller depth scales the rate by
depth/256 at most.

The bench's remote model subtracts the specification's ingress-to-flit limit
of 11 cycles and an acknowledge-to-retire allowance of 5 cycles (DR-11). It
presents the cumulative acknowledge for a flit at the last div2 edge within
511 - 11 - 5 = 495 core cycles of the div2 edge at which the flit was taken,
494 cycles later. An entry then lives its allocation-to-flit time (5 cycles, 6
with a slot wait), those 494 cycles and its acknowledge-to-retire time. That
time counts from the div2 edge that samples the acknowledge to the edge at which
the line's tag appears on ``mesh_cpl_tag``, and it is held to at most 10 cycles,
so the entry lives at most 510 cycles and 256 entries keep the full rate. With a
short round trip the datapath alone must sustain the full rate.

Ingress to flit
---------------

The flit reaches both path pins at edge 7 of the latency table, or at edge 8
when the write waits one slot. The latency is counted from the edge that accepts beat 0 to
the div2 edge at which the line's flit is valid at both paths' pins, with
``ready`` high. That leaves three cycles against the specification's 11.

Path down to last flit
----------------------

A message alone at the sideband pins is accepted at the next div4 edge (cycle 0).
The core takes it from the div4 register in the following core cycle, and the
path state changes by cycle 2 at the latest. Reads stop at once, and flit
``valid`` falls at the first div2 edge that sees the new state, by cycle 4. A
message that reaches the pins just after a div4 edge waits up to four core
cycles for the edge that accepts it, and the neighbour's 1,690 ps budget leaves
(3,759.2 - 1,690) / 939.8 = 2.2 cycles of that wait. The count runs from the first
core edge at which the message is valid at the sideband pins to the div2 edge at
which that path's flit ``valid`` falls, with flit ``ready`` held low. That is
at most 7 cycles for a message alone. The receiver keeps its ``ready`` low in
the div4 cycle after each message that it accepts, so a message offered in
that cycle is accepted a div4 cycle late, after up to seven cycles, and the
count reaches 11 cycles at worst, against the specification's 12 (DR-6).


Port budgets
============

A port budget is the external delay, the same for inputs and outputs, with a
minimum of 0. Sunward-MRU ports and registers, section Ports, gives each port's
budget and reference. Each port has a BUFx2_ASAP7_75t_R driver and a 4 fF
load.

- Core ports (mesh, completion, region stream, ``clk_div_sync``) count from the
  mean clock arrival at their registers.
- Divided-clock budgets count from an ideal divided edge at the ``clk_core``
  pin, so insertion delay counts against them (DR-9).
- The timer refers a divided port's external delay to the divided clock's edge
  at the clock gate output, not at the pin. The functional constraints
  therefore add the late arrival of ``clk_core`` at the gate output to each
  divided output maximum and subtract it from each divided input minimum, at
  each corner, so every divided port is held to its budget from the pin. In
  these checks the timer places the gate's edge at its early arrival, so the
  correction is stricter than the budget by the spread between the late and
  early arrival, and a budget is never loosened.
- The correction is measured in every session that reads the constraints with
  the clock tree built (``::clock_tree_built`` set): the sign-off, the flow's
  repair on the built tree and after each extraction, the hand-off views and
  the project's own layout checks. The constraints propagate the clocks
  themselves before they take the arrival, and stop with an error if none
  reaches the gate. With ideal clocks, before the tree is built, the
  correction is 0. Sunward-MRU integration notes, section Hand-off views,
  give its value on the routed layout.
- ``make port_budget_report``, one of the layout checks, runs at SS and FF on
  the routed layout. It reads every divided port delay as the timer holds it
  and fails unless each input minimum is minus the gate's late arrival and
  each output maximum is the budget plus it, to 0.5 ps. Its bad case
  (``tests/cases/port_budget_no_correction``), the port delays without the
  correction, fails.
- A divided input then needs about 440 ps of hold padding at SS (420 ps of
  insertion, 8 ps of hold uncertainty and the flop's hold time), about five
  HB4xp67 each. That concerns the flit readies, the acknowledges, the sideband
  inputs and the AXI4-Lite inputs, about 160 bits.
- No divided clock leaves the block. Each neighbour takes the same phase from
  the shared sync pulse.

As an example, ``pa_flit_data`` must reach its pin within
1,879.6 - 940 - 56.4 = 883.2 ps of the launching edge at the ``clk_core`` pin.


Protocol model
==============

The replay, acknowledge, retrain, loss and resync protocol is checked with two
Murphi models, ``model/murphi/messages.m`` and ``model/murphi/pipeline.m``.
The pipeline model is checked twice, with the admission of the 1.x line and
with that of release 2.0. The constant ``RELEASE`` selects the admission and
the sizes that go with it, and ``make model`` writes the release 2.0 copy
(``RELEASE`` 2) into ``build/model/run``. ``make model`` translates each model
with Rumur for two threads, compiles the verifier with ``gcc -O2 -mcx16`` and
runs it with a limit of fifteen minutes. A model passes only when the checker
reports "No error found", and ``make model`` fails if any model fails. A field
that holds no value in a state (a freed tracker entry, the pointers of a path
that is down, an empty resync entry, a stage or register that holds no line)
is undefined. States that differ only in dead values are then stored once, and
a read of such a field is an error.

Both models follow the RTL of commit 3f06022, the RTL freeze, with the
fixed behaviour of three cases of the review of the changed architecture:

- CR-2. The UP_WAIT stall acts at beat-0 admission only, a line already
  admitted is allocated, and the emptiness test for going live counts the
  ingress.
- CR-3. Mark and clear grants are held in the cycle of the LOG_CLEAR command as
  well as while the sweep is busy.
- CR-5. Marks and retires in a region held at the offer set its flag.

The message model also follows release 1.1 for dones (RS-2). A region
enters the table as it is offered, the copy engine takes it from the offer
and copies it, and a done counts only for the entry of a region that the
engine has taken. Once per round the engine may repeat a done for any region
that it is not copying, which covers a second done and a done for a region
that waits at the offer. A repeated done before the release restarts the
wait, and one after it finds no entry. The model has no cycle timing, so the
done one cycle before the release that release 1.0 lost (RS-1) is the bench's
alone. The release 2.0 run of the pipeline model follows the admission of
release 2.0 (``eco/rtl_2_0_admission.patch``), described under "Release 2.0
admission" below.

.. list-table::
   :header-rows: 1

   * - model
     - sizes
     - states
     - rules fired
     - time
   * - messages
     - 2 paths, 2 lines in the ring, 8 sequence numbers, 2 regions, 1 resync
       entry, 2 faults and 1 repeated done per round
     - 14,205,540
     - 79,962,170
     - 200 s
   * - pipeline, 1.x admission
     - 2 lines in the ring, 1 line written, 8 sequence numbers, 2 regions in
       one log word, 1 resync entry, 2 faults, 1 LOG_CLEAR
     - 3,989,173
     - 7,212,905
     - 209 s
   * - pipeline, release 2.0 admission
     - 3 lines in the ring, 4 lines written, 12 sequence numbers, 2 regions in
       one log word, 1 resync entry, no fault, no LOG_CLEAR
     - 3,055,125
     - 4,842,792
     - 165 s

The figures are from one ``make model`` at commit ``45d1404`` with Rumur
v2025.02.02 on two threads, beside a layout run (776 s in all, with the six
bad cases). The 1.x run gives the same
states and rules as before the release 2.0 setting was added, so the setting
leaves that model unchanged. Before the offer, the copy and the repeated done
of the message model were modelled apart, it took 6,662,521 states and 88 s.
Two lines in the ring let a backlog meet a new line in the message model, and
two regions let a mark meet the copy of another region. One log word puts both
mark walkers, the scan and the resync clear on one bank. Two faults let a
retrain meet a loss and let both paths be lost, and one resync entry is enough
for a mark to meet its region's copy. The sequence size is four times the
depth, so a signed difference keeps its sign over twice the ring.

Before the models, ``make model`` runs six bad cases from ``tests/cases``.
Each patches one model and must make the checker report the error that the case
names.

.. list-table::
   :header-rows: 1

   * - case
     - change
     - error
   * - ``model_retrain_in_up_wait``
     - RETRAIN_DONE in LIVE leaves ISSUE_p where it is
     - deadlock
   * - ``model_ack_not_repeated``
     - the remote acknowledges only lines that it takes
     - deadlock
   * - ``model_free_before_mark``
     - a lost path no longer holds entries for its mark walker (DR-2)
     - pointers in order (RETIRE passes MARK_A)
   * - ``model_mark_in_clear_command``
     - marks are granted in the cycle of the LOG_CLEAR command, as in the RTL
       at the freeze (CR-3)
     - no mark lost
   * - ``model_done_at_offer``
     - a done counts for an entry whose region waits at the offer, as in
       release 1.0 (RS-2)
     - replicas agree or region dirty
   * - ``model_admission_room_two``
     - release 2.0's admission with room for two lines
     - admitted line meets a full tracker

Message model
-------------

The message model takes the reaction of one unit to one event as one step, in
any order. It holds the sequencer and tracker ring, both path state machines
with ACK_p, ISSUE_p, BASE_p and MARK_p, the completion merge and its free rule,
the dirty log as one bit per region, the resync table, and per path a go-back-N
remote with a replica of every region. The link layer may retrain a path, lose
it and bring it back, and the div2 domain may be reset. A retrain, a loss or a
div2 reset is one fault. The start state is the one after a core reset, with
both paths down and the log all ones.

- Ownership. The pointers stay in order, no freed line reaches a remote, and no
  line is freed before the remote of every live path has it.
- Order. Each remote takes lines in sequence order, numbered from BASE_p.
- Data. When the ring is empty, every region outside the resync table is dirty
  in the log or holds its newest data in both replicas.
- Messages. A sideband message that the path state does not expect is an error.
- Deadlock. Writes and faults may stop in any state. The block must then reach
  the idle state, with both paths live, the ring and the log empty and both
  replicas current, and from there the environment starts a new round. After
  traffic ends every rule moves one of a finite set of counters one way, so
  every run ends. A state that has no successor and is not idle is reported as
  a deadlock, and the check therefore covers progress too.

Pipeline model
--------------

The pipeline model steps one core cycle at a time through the four phases of
the slot schedule. Every register below is loaded from the values of the cycle
before, as at a clock edge.

- Ingress and sequencer: the beat-0 admission flag and ``mesh_wr_ready``
  registered from it, with the occupancy term of release 2.0 and the stall
  terms of both releases, the line waiting for allocation, HEAD with its own
  ring index, the two distribution stages and the emptiness flag that the
  egress registers.
- Tracker: entries written a cycle after their allocation, the retire port
  with its own pointer, and each walker's three-cycle read (index, group
  register, port register) into its mark queue.
- Completion merge: the copies of each path's state and ACK_p beside the
  merge, the registered room flags with and without the fetch, the fetch, the
  entry on the tracker port and the retire report a cycle later.
- Path A in full: the UP_WAIT settle counter and go-live test (MARK_A caught
  up and seen at the egress, the pipeline empty, WRITTEN_A = HEAD a cycle
  late), BASE_A, the path number counted at distribution and reset at go-live,
  the write and read slots, ISSUE_A, SENT_A, the read pending and current
  flags, the flit register and landing flag, the three-stage acknowledge
  pipeline with the range test in path numbers, the rewind and the cancel of a
  passed read, and the sideband message that reaches the state two cycles
  after the div4 edge. The remote takes only its next path number and answers
  with its cumulative acknowledge.
- Path B as the merge and the log see it: its state, settle counter and
  go-live test, and ACK_B.
- Dirty log: both mark walkers with their queues and HEAD-relative start
  index, the turn between them, the three-cycle read-modify-write with
  forwarding from the write register and the wait for a busy bank, the mark
  filter, the mark report, the LOG_CLEAR sweep and the registered scan read
  with its three output registers.
- Resync walker: two scan words in flight with their drop flags, the held word
  and its lowest bit, the table mask, the offer, the table entry with its flag,
  done, hold point, the hold comparisons made a cycle ahead, and the release
  chosen a cycle ahead with its clear request.

The model starts with both paths live, the ring empty and region 0 still dirty
from the reset sweep. The region of each line, the acknowledges of both paths,
the faults, the copy engine's done and the LOG_CLEAR command are chosen freely.

- Ownership. The completion merge and both walkers find in the tracker the line
  that they expect, and no entry is read before it is written or after it is
  freed. A read slot never reads a freed or unwritten slot, no flit is loaded
  below ACK_A, the path number of every line distributed to a live path is
  G - BASE_A, the pointers stay in order, and the log bank takes one access a
  cycle.
- Data. Every mark reported since the last LOG_CLEAR command or clear of its
  region is in the log whenever no read-modify-write is in flight and no sweep
  runs.
- Order. The remote takes lines in path-number order, no acknowledge from the
  remote fails the range test, and no line is freed before path A's remote
  has it.
- Deadlock. From every state at the start of a div4 period, a cooperative
  environment (flits taken, acknowledges sent, links restored, copies done, no
  new lines, faults or sweeps) brings the block to idle within 300 cycles.

Release 2.0 admission
---------------------

With ``RELEASE`` 2 the ingress compares HEAD - FETCH with DEPTH - ADMIT_ROOM,
with room for three lines. FETCH is the completion merge's read pointer
(``read_seq_q``), which is one past RETIRE while a fetched entry is on the
tracker port. The result is registered into ``admit_q`` and from there into
``mesh_wr_ready``, beat 1 always follows its beat 0, and the sequencer takes
every line that it is offered. The model asserts that such a line finds a free
entry ("admitted line meets a full tracker"), and the ownership invariant holds
HEAD - RETIRE at or below DEPTH in every state. For a line sampled in cycle s
the RTL and the model have this timing:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - s
     - HEAD - FETCH compared with DEPTH - 3
   * - s + 1
     - ``admit_q`` set
   * - s + 2
     - ``mesh_wr_ready`` high, beat 0 taken
   * - s + 3
     - beat 1 taken
   * - s + 4
     - line allocated, HEAD steps in the next cycle

A fetch in cycle c moves FETCH in c + 1 and RETIRE in c + 2. Every line
passes the input register as two beats, so lines are allocated at most every
second cycle, and at most two other lines are allocated in cycles s to s + 3.
RETIRE in cycle s + 1 equals FETCH in cycle s and never moves back. The
admitted line therefore finds HEAD - RETIRE at most DEPTH - ADMIT_ROOM + 2,
which is DEPTH - 1 with room for three lines and DEPTH with room for two. The
limit at 256 is 253.

The release 2.0 run is at depth 3 and writes four lines, one more than the ring
holds. The one-line runs of the 1.x model cannot fill the tracker, and depth 3
is the smallest at which room for three lines admits a line at all. DEPTH
enters the bound only through the threshold DEPTH - ADMIT_ROOM. The two facts
under it, at most two other lines between the sample and the allocation and
RETIRE at the allocation at or past FETCH at the sample, are set by the
registers of the ingress and the completion merge, and no register of either
depends on the depth. The worst case, a sample at the threshold with two lines
still to be allocated and no fetch before the allocation, is reached at every
depth of ADMIT_ROOM or more. Lines written back to back into an empty tracker
with no acknowledge reach it, because from line 2 on, line n (counted from 0)
is sampled while HEAD counts n - 2 lines. Lines 0 to DEPTH - ADMIT_ROOM + 2 are
then admitted, which is DEPTH lines with room for three and DEPTH + 1 with room
for two. At
depth 3 the fourth line is the first that must wait for a retirement, as line
256 is at depth 256, and the run checks that it does.

The small depth leaves two kinds of state unreached. At the threshold of depth
3, HEAD - FETCH is 0, so every allocated line has been fetched and no fetch
can fall between the sample and the allocation. At 256 up to 253 lines can be
unfetched at the threshold and some of them fetched in that window. Three
lines also cover only six cycles at the full rate, against about 15 cycles from
allocation to fetch of a line whose acknowledges return at once, so the ring
cannot stay nearly full while lines retire at the full rate. In both cases a
fetch only moves RETIRE forward, which lowers the count that the admitted line
finds, and the occupancy proof at 256 covers these states with the fetch left
free (see "Verification" under the release 2.0 derivative).

The bad case ``model_admission_room_two`` sets room for two lines and fails
after 2,019 states in under a second. Its trace writes lines 0 to 3 back to
back from the start state with no acknowledge, beat 0 in cycles 0, 2, 4 and 6.
Line 3 is admitted on the sample of cycle 4, where HEAD - FETCH is 1, which is
DEPTH - 2, while lines 1 and 2 are still to be allocated. In cycle 8 it reaches
the sequencer with HEAD - RETIRE at 3, and the assertion "admitted line meets a
full tracker" fails. The occupancy proof's bad case at 256 fails on the same
workload at step 517.

What the models leave out
-------------------------

The message model leaves out

- cycle timing and the registered copies beside the merge,
- the log banks and their mark filter,
- a core reset in mid-traffic, LOG_CLEAR and RESYNC_EN,
- unknown sideband codes, dones for regions not in the table, and more than
  one repeated done per round,
- more than one resync entry, and line contents finer than a region,
- SENT_p, so it bounds an acknowledge by HEAD rather than by the lines sent.

With all of the stages above and free traffic the pipeline model ran past
five minutes, even with a single fault, so it is cut down. It leaves out

- more than one line per run with the 1.x admission. A backlog therefore
  never meets a new line in that run, and two lines in the ring meet only in
  the message model,
- the 1.x admission as the RTL forms it (HEAD - RETIRE at most DEPTH - 4,
  registered twice), because at depth 2 its threshold is below zero. The 1.x
  run tests the room at beat 0 itself, counting the line already inside, and
  the bound of the 1.x admission rests on release 1.2's occupancy proof alone,
- faults and LOG_CLEAR with the release 2.0 admission. With two faults that
  run passed 23 million states, with one fault 20 million and with one fault
  and no LOG_CLEAR 16 million before the fifteen minutes ran out, and with
  LOG_CLEAR and no fault it took 15,253,313 states and 709 s. Faults and the
  sweep stall are therefore checked only in the 1.x run, at depth 2 with one
  line, and a retrain or a loss with a full ring is left to the bench's
  full-ring runs at 256,
- the settle count of 16 cycles in UP_WAIT, which it takes as 4, enough for the
  stall to reach the admission,
- a mesh that pauses between beat 0 and beat 1, an adapter that lowers
  ``ready`` while its link is up, and a copy engine that waits before taking an
  offer,
- div2, div4 and core resets, and retrains of path B,
- the sideband port and its ready, which it takes as a message that reaches
  the path state two cycles after its div4 edge,
- the registers of path B's egress between its state and the merge, which it
  takes as one,
- more than one log word and bank, so no bank conflict between different words,
  and more than one resync entry,
- the length of a sweep, which it takes as one word,
- back-pressure on ``mesh_cpl``, RESYNC_EN, WINDOW_BASE and second dones.

Both models release a flagged resync entry with no request to the log, as
releases up to 2.0.1 do, and the pipeline model's data property counts only
the marks since the last LOG_CLEAR. Neither therefore covers release 2.1's set
on release, and a flag held across a LOG_CLEAR is left to the bench run
``flag_across_clear``.

What the models decide
----------------------

- RETRAIN_START and RETRAIN_DONE can reach a path in UP_WAIT, because the link
  layer counts a path as up once it has sent PATH_UP. Both are ignored there,
  and RETRAIN_DONE in LIVE takes ISSUE_p back to ACK_p, as in RETRAIN. If
  RETRAIN_DONE does nothing in LIVE, the message model deadlocks. Path B takes
  PATH_UP, RETRAIN_START arrives while it waits to go live, and B then goes
  live and sends line 0, which the retraining link discards. RETRAIN_DONE
  leaves ISSUE_B past line 0, so line 0 is never sent again and never retires.
- The remote answers every flit, a discarded repeat too, with its cumulative
  acknowledge, and the block ignores a repeated acknowledge. A div2 reset drops
  acknowledges, and only the repeats after the reissue bring them back. If the
  remote acknowledges only the lines that it takes, the message model
  deadlocks. Line 0 reaches path B's remote, a div2 reset drops its
  acknowledge, and the remote discards the reissued line 0 without a reply.
- The link layer restarts the remote at 0 and sends PATH_UP only after the
  block has taken PATH_DOWN and every acknowledge of the old numbering has
  arrived. The range rule cannot reject a stale acknowledge whose number falls
  within the lines sent since the path went live, so both models rely on this
  order.
- The copy engine reads a region when it is streamed, which is the most stale
  moment, and a copy to a path that is down waits until that path is back.
- Data is followed per region. A line is the newest of its region while no
  later line in the ring writes the same region, and a write makes both
  replicas of its region stale until that line or a later copy arrives.
- A mark granted in the cycle of the LOG_CLEAR command is lost with the RTL of
  the freeze (CR-3). In the pipeline model path B is lost with line 0 of
  region 0 outstanding, walker B's mark of region 0 is granted in the cycle in
  which LOG_CLEAR is written, its read-modify-write sets the bit before the
  sweep starts, and the sweep then clears it, so the reported mark is not in
  the log when the sweep ends. In ``rtl/mru_dirty_log.sv`` the grant tests
  only ``sweep_busy_q`` (``mark_go`` and ``clear_go``), which rises a cycle
  after ``log_clear``. The RTL now holds both grants in the command cycle too,
  and ``model_mark_in_clear_command`` keeps the frozen behaviour as a bad case.
- Numbers are held relative to RETIRE, ring indices relative to its index, and
  each live path's numbers relative to BASE_p. The rules use differences modulo
  the sequence size only, so nothing is lost, and rotations are stored once.
- The checker counts a state whose only successor is itself as a deadlock. The
  idle state of the message model therefore starts a new round rather than
  repeating itself.
- Room for three lines against FETCH is the least that keeps an admitted line
  from a full tracker. With room for two, the fourth line at depth 3 meets a
  full tracker, as line 256 does at depth 256. With room for three the release
  2.0 run fills the ring, allocates the last line into the last free entry
  and admits the fourth line only after a retirement.
- The read pointer counts as room one cycle before RETIRE moves, because the
  entry on the tracker port retires in the next cycle. The release 2.0 run
  reaches an admission that the same test against RETIRE would refuse, and no
  line then meets a full tracker.
- The sequencer keeps no full test of its own since release 1.2. The model
  allocates every line that reaches it and checks the room with an assertion.


Verification
============

The bench is written from this specification, and its remote model follows
the timing above. Its runs print these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - limit
   * - ``line_rate_pct``
     - workload, 480 ns round trip
     - ``line_rate_pct`` x 256 / ``tracker_depth`` at least 99
   * - ``tracker_depth``
     - workload
     - 128 to 256
   * - ``peak_rate_pct``
     - short round trip
     - at least 99
   * - ``ingress_to_flit_cycles``
     - every run that measures it
     - at most 11
   * - ``path_down_to_last_flit_cycles``
     - every run that measures it
     - at most 12

Rates are percent of one line every two core cycles on both paths. The runs
are these.

.. list-table::
   :header-rows: 1

   * - run
     - traffic
   * - ``+test=workload``
     - sustained writes with the 480 ns round trip, every flit checked
   * - ``+test=short_rtt``
     - full rate with a short round trip
   * - ``+test=path_loss``
     - a path lost with ``ready`` held low
   * - ``+test=retrain``
     - retrains with late acknowledges, and RETRAIN_DONE on a live path
   * - ``+test=loss_regions``
     - each path lost with a full ring whose entries all hold their own region
       in one log bank, a retrain followed by a loss, the backlog spread over
       two regions, both paths lost with their backlogs in one log word
       while a clear of that word is in flight, and path B lost at twenty
       offsets to a LOG_CLEAR write
   * - ``+test=resync``
     - a second done at each delay around the release of a table entry, a
       stale done while a region streamed again waits at the offer, a path
       lost during a copy, and writes to a region being copied
   * - ``+test=resets``
     - each reset alone in mid-traffic, stale acknowledges, a div2 reset with
       the last acknowledges in flight and no traffic after it, an access in
       the first cycle after each reset
   * - ``+test=wrap``
     - traffic across the 16-bit sequence wrap
   * - ``+test=registers``
     - every register, unmapped offsets, writes while traffic runs, a repeat
       of the last acknowledge and one further behind
   * - ``+test=path_up``
     - a path that rejoins while the other carries on, a retrain that starts
       while the path waits to go live and ends after it is live, and path B
       coming up twelve times under full-rate writes from an empty block,
       which alone sets this run's ``ingress_to_flit_cycles``
   * - ``+test=reset_message``
     - a sideband message taken as a core reset begins, which the reset drops,
       then a core reset that begins at each offset to the sideband offers
       and ends in each div4 phase with a PATH_UP offered
   * - ``+test=shift``
     - a region offered on the stream across shift mode, taken on a
       ``scan_clk`` edge, then a reset and traffic

From release 1.1 the bench also has ``+test=stale_done``, the stale done at
the offer alone. It is not one of the twelve sign-off runs, since
``+test=resync`` holds the same case. It shows the case on release 1.0's RTL,
where the second-done sweep ends that run first.

From release 1.2 the bench checks the mesh ports at core reset entry against
the interface's table, and ``+test=reset_message`` ends with eight more core
resets. In these the pin falls in each core cycle of a div4 period, twice, with
a write beat offered in every cycle, so that beat 0 and beat 1 each meet the
first cycle in reset in every phase. A region waits at the offer and
completions back up meanwhile. With this bench, release 1.1's RTL fails
``resets`` and ``reset_message``.

The remote model answers every flit with its cumulative acknowledge, a repeat
that it discards too. In every run it drops the acknowledges it holds while the
div2 reset pin is low, as an adapter reset of that domain does. The link layer model sends PATH_UP to a lost path
only once every acknowledge of the old numbering has arrived. Acknowledges held
back at a loss count as lost with the link.

The decisions of the protocol model are directed checks in three runs.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - check
   * - retrain that starts in UP_WAIT
     - ``path_up``
     - RETRAIN_START reaches path B in UP_WAIT, and the link drops every flit
       until RETRAIN_DONE, which arrives after B is live. Every line must be
       resent, acknowledged and completed within 3,000 cycles.
   * - acknowledges lost in a div2 reset
     - ``resets``
     - Both remotes hold their last acknowledges when a div2 reset begins, and
       the remotes drop them, as in every div2 reset. With no later traffic, the repeats after the
       reissue must complete every line within 3,000 cycles and set no
       ACK_RANGE bit.
   * - both paths lost during a clear of their log word
     - ``loss_regions``
     - Both paths are lost with backlogs in two regions of one log word while
       the copy of a third region of that word completes, at six offsets
       between the done and the losses, and in three of them the third region
       is written too. Every line must complete while both paths are down, and
       every region must be marked and streamed.

In ``registers``, with every line acknowledged, a repeat of the last
acknowledge (G_ack + 1 = ACK_p) must leave ERROR clear and the pointers where
they are, and one further behind must set ACK_RANGE.

The first check fails when RETRAIN_DONE in LIVE leaves ISSUE_p where it is
(1,083 of 1,167 writes complete), and the second and the ``registers`` check
fail when a repeated acknowledge sets ACK_RANGE. Both were tried on an edited
copy of the egress with seed 1. The third was not run against a faulty design.
In its third turn the clear of the word is taken between marks of both walkers
to the same word.

Surviving mutants
-----------------

The sign-off mutant check of the frozen RTL (on commit ``dc263fd``) caught 27
of 30 mutants and 17 of the 20 in control logic, with two more proved
equivalent. Four survivors now have a directed check, and each check was seen
to fail on its mutant in the mutated design that the sign-off check builds,
with seed 1.

.. list-table::
   :header-rows: 1

   * - survivor
     - run
     - check
   * - ``scan_clk`` stuck at 1 on the core root mux
     - ``shift``
     - A region is offered with ``mesh_rgn_ready`` low, and ``scan_en`` rises
       while ``clk_core`` and ``scan_clk`` are low. The offer must hold over three
       ``scan_clk`` edges, and over ``clk_core`` edges once ready is high, and
       the next ``scan_clk`` edge must take it. The block is then reset and
       runs traffic.
   * - address bit 0 of entry 58 in path A's mark read of the tracker
     - ``loss_regions``
     - Each path holds its acknowledges until the ring is full, every entry
       with its own region in one log bank, and is then lost. Every region
       must be streamed after the path returns.
   * - a mark queue that loads its head slot with every read while the head
       waits
     - ``loss_regions``
     - The same check. The backlog walk reads an entry per cycle while the
       bank takes at most one mark every other cycle, so the queue fills and a
       lost head leaves its region unmarked.
   * - 103 of release 2.0's draw, the count compare of a mark queue's head
       slot stuck at 1 (``queue_count_q[path] == 3'(slot)``, slot 0)
     - ``mark_queue_backlog`` (release 2.0.1)
     - Each path in turn is lost with a full ring whose 296 lines have regions
       of their own, all in one log bank and each in a word of its own. The
       bank takes a mark every other cycle while the walker reads an entry
       every cycle, so a region arrives from the tracker while the oldest one
       waits. The regions streamed on resync must be exactly those sent, and
       a region lost from the queue fails the run.
   * - the released flag of table entry 4 stuck at 1
     - ``resync``
     - With completions held, a copy's done leaves its hold point one line
       short, and one write to the region follows. Completions then resume
       and a second done is sent 0, 1, 2 and more cycles later. A second done
       taken before the release must keep the entry until the write retires,
       so the region is streamed again. The sweep ends at the first done
       refused with RGN_DONE, and a done lost with the release at any delay
       fails it (until release 1.1 one such delay was allowed). Each table
       entry is then tried at the last delay taken and at the first refused.

With the new checks the sign-off mutant check on commit ``39ea717`` caught 30
of 30 mutants and 18 of the 20 in control logic, from the same draw.

On the RTL changed for CR-1, CR-2 and CR-4, the sign-off mutant check on
commit ``a39d447`` catches 29 of 30 mutants (96.7%) and 19 of the 20 in control
logic (95%), with none proved equivalent. The draw moved only where the RTL
changed. The div2 term of path B's sideband message hold, a survivor of the
earlier draw, is gone with CR-1, and the four directed checks above catch
their mutants again (numbers 14, 18, 21 and 105). Two mutants survive, and no
test can reach either of them.

.. list-table::
   :header-rows: 1

   * - survivor
     - status
     - reason
   * - 7, bit 13 of ``mesh_wr_hdr`` stuck at 1 into the skid header register
       of the ingress
     - unreachable, proved by ``make ingress_full_proof``
     - The skid register loads only when a beat is accepted while the input
       register holds beat 1 of a line that the sequencer refuses. Since CR-2
       the sequencer refuses a line only when the tracker is full. Beat 0 is
       admitted only while HEAD - RETIRE was at most DEPTH - 4 two cycles
       earlier, and at most two other lines can be allocated between that
       sample and this line's allocation, so the occupancy never passes
       DEPTH - 1 and the full flag never rises. The skid register therefore
       never holds a beat, and its contents reach no output. The proof takes
       the ingress and sequencer with free mesh, sweep and path-up inputs,
       and a tracker that retires in order and never past HEAD.
   * - 102 of this draw (101 in the draws of releases 1.2 and 2.0), the
       walker-live test on path B's fetched flag in the dirty log
     - unreachable, proved by ``make walker_live_proof`` (release 2.0.1)
     - The mutant differs from the design only in a cycle in which the log
       sees the path live while the walker's last read stage
       (``asked_q[1][1]``) is set. The log sees the path live two cycles
       after the egress's go-live cycle, and that stage then holds the
       walker's read decision of the go-live cycle. A path goes live only
       with MARK at HEAD two cycles earlier and no line in the ingress or in
       distribution one cycle earlier, so the walker's read pointer is at
       HEAD a cycle late and no read is issued. The proof shows the stage
       empty in every cycle that the log sees the path live, for both
       walkers, with every block input free (see Release 2.0.1 verification
       closure).

The proof of the mutant check showed neither mutant equivalent. The first
argument is a k-induction proof of depth 10 (``tests/ingress_full_proof.sby``),
which bounds the occupancy by DEPTH - 1, by DEPTH - 2 while a line is under
way and by DEPTH - 3 while beat 0 may be admitted. It fails on an
ingress that admits beat 0 with room for one line
(``tests/cases/ingress_admit_room``), where its induction step breaks the
occupancy bound. The second argument was not proved until release 2.0.1,
whose walker-live proof covers it on the derivative's RTL. The sign-off
coverage of the same run agrees with the
first argument. Apart from the carry into the upper half of the resync
streamed-region count, the only RTL that no run reaches is in the ingress,
and all of it needs a held skid beat or a refused line (lines 122 to 125, and
five branches at lines 69, 115, 122, 126 and 134 of ``mru_ingress.sv``). The
skid register is therefore unused logic on the changed RTL.

Until release 1.1 the second-done check allowed one behaviour that this
specification did not state. A second done on the port in the cycle before
its entry's release went with the entry, set no error and restarted no wait,
so a write allocated before it did not keep the region dirty. On the release
1.0 RTL this is the delay of 5 cycles in that sweep, one cycle after the last
done taken (delay 4) and one before the first refused (delay 6). It is fault
RS-1 of the design review, fixed in release 1.1 (see Resync walker), and the
release 1.1 bench fails on it at any delay.



Release 1.1 functional ECO
==========================

Release 1.1 fixes faults RS-1 and RS-2 of the design review (see Resync
walker) by a functional ECO on release 1.0's routed database, which ``make``
rebuilds from the release 1.0 sources at eight layout threads. Release 1.0's
RTL, bench and scripts stay as they were signed off. The RTL change
(``eco/rtl.patch``) and the bench change (``eco/bench.patch``) are applied
to a copy of the project in ``build/eco/src``, which is synthesized by the
same script into ``build/eco/run``. That netlist is the one that release
1.1's equivalence check compares with the patched RTL.

Gate changes
------------

``eco/cone_patch.py`` compares release 1.0's synthesized netlist with the
patched copy's. Both come from one synthesis script, so registers keep their
names while other cells and nets are numbered afresh. Every net gets a
structural key from the registers, ports and cell functions below it, with
drive strength, threshold flavour and buffers ignored and like inputs in a
fixed order. Only the registers whose next state the RTL patch changes are
taken as changed endpoints: the walker's ``entry_passed_q``,
``entry_done_q``, ``entry_hold_q``, ``renewed_q`` and ``rgn_done_error``.
At each of their inputs whose key differs, the new netlist's cone is walked
down to the nets that the routed layout still drives with the same key, and
the rest of the cone becomes new cells. An input port that feeds new logic
gets a buffer of its own beside the port, so its routed net to the
completion registers keeps its hold buffers. On this patch 153 register
inputs change, and the new cones hold 575 cells, 18 of them port buffers.

The ECO script
--------------

``eco/functional_eco.tcl`` works on a copy of release 1.0's final database
and finds every object by name or by query.

1. Fillers are removed and incremental global routing starts.
2. The new cells and nets are created, and each changed register input is
   moved to its new cone.
3. Cells whose outputs no longer reach a load are removed, back through
   their inputs: the old cones and their repair buffers, 386 cells.
   Registers, macros and clock cells stay.
4. Each new cell goes to the mean of its nets' placed pins, and the detailed
   placer finds it a free site while every start cell is locked.
5. The new cells are sized and buffered on estimated wires, with every
   start cell and every net that the patch left alone held, and start cells
   still locked.
6. Every net whose pins changed loses its wires, incremental global routing
   ends, and detailed routing wires those nets again, with up to three more
   passes if violations remain.
7. Fillers go back and the supplies are connected.

The layout's own repair stage (``flow/eco.tcl``, as in release 1.0) then runs
on the result and changes nothing where timing, slew and capacitance are met,
and the finish writes the GDS. Neither the tree, the placement of the block
nor its routing is built again.

Targets
-------

Release 1.1's sign-off configuration has the same locked limits as release
1.0's, a ``[frozen]`` table whose start is release 1.0's final DEF, and its
own bounds on the frozen figures. It keeps the ports, pins, pin order,
outline, clock tree and placement. The 386 removed cells are listed under
its exceptions, generated from the ECO's report by
``eco/frozen_except.py``, since nothing reads them once their cones are
replaced.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - reason
   * - ``cells_added``
     - 700
     - the 575 cells of the new cones and a fifth more for sizing and
       buffering on their wires
   * - ``cells_removed``
     - 400
     - the old cones' cells, 386 on this patch
   * - ``cells_resized``
     - 0
     - no start cell is sized; only new cells are
   * - ``cells_moved``
     - 0
     - start cells are locked through legalization and repair
   * - ``nets_rerouted``
     - 3,000
     - about 1,300 nets whose pins change, and their neighbours, which the
       detailed router may wire again around the new wires

The RS-1 comparison starts at ``mesh_rgn_done_number``, whose path into the
completion number registers had the block's thinnest hold in release 1.0.
The port buffers keep that path's cells as they were, and
``make touched_paths`` gives the setup and hold slack at the changed
registers and at the completion registers in both releases.


Release 1.2 recovery ECO
========================

Release 1.2 changes two things in the ingress by one functional ECO on
release 1.1's routed database. ``mesh_wr_ready`` closes in the cycle before a
core reset is in force (RR-5 of the design review), and the ingress skid
register, the sequencer's full flag and the completion's copy of the fetch
flag that only fed that flag are removed. The copy in ``build/eco12/src``
takes release 1.1's patches and then ``eco/rtl_1_2_reset_entry.patch``,
``eco/rtl_1_2_recovery.patch``, ``eco/bench_1_2.patch`` and
``eco/proofs_1_2.patch``. Its synthesized netlist is the one that release
1.2's equivalence check compares with the layout.

RTL changes
-----------

The ready register takes ``!rst_core_next``, so from edge E, at which the core
reset takes effect, it is low, and the last beat is taken at E. The reset
entry change alone is the reference of the side-by-side proof below.

With the skid register gone, ``mesh_wr_ready`` is registered from the
admission terms and the reset term alone, the input register loads the mesh
bus in every cycle, and its valid flag takes each accepted beat. The
sequencer allocates every line in the cycle it is offered, since nothing
downstream of the admission stall can refuse it.

.. list-table::
   :header-rows: 1

   * - register
     - module
     - flops
   * - ``skid_data_q``, ``skid_be_q``, ``skid_hdr_q``
     - ``mru_ingress``
     - 336
   * - ``skid_valid_q``
     - ``mru_ingress``
     - 1
   * - ``full_q``
     - ``mru_sequencer``
     - 1
   * - ``retire_q``
     - ``mru_completion``
     - 1

Proofs
------

``make ingress_full_proof_1_2`` runs the occupancy proof of the release 1.2
copy. It shows by k-induction that every line offered is allocated in that
cycle, that HEAD - RETIRE never exceeds ``TRACKER_DEPTH``, that no accepted
beat is lost and that ``mesh_wr_ready`` is low in every reset cycle. Its bad
case, an ingress that admits beat 0 with room for one line, must give an
overflow trace from reset (``make ingress_full_proof_1_2_bad``).

``make recovery_proof`` compares the release 1.2 ingress and sequencer with
those of the reset entry copy, side by side and by k-induction, from a core
reset out of an arbitrary state. Every output agrees in every cycle, and the
data fields while their valid is high. The mesh inputs, ``sweep_busy``, the
path-up requests and ``window_base`` are free. Retirement follows the
completion unit (in order, at most one a cycle, never past HEAD, cleared by
the reset). Core resets may start in any cycle and last any length, with
``rst_core`` one cycle after ``rst_core_next``. The proof covers functional
mode only, since all three resets must follow scan shift before traffic (see
Resets). Its bad case, a removal that also drops the path B term of the
admission stall, must show an output apart within a bounded search from
reset (``make recovery_proof_bad``).

Saving estimate
---------------

The saving was estimated before the ECO ran, from release 1.1's sign-off
reports of the clean run at ``a792edb`` (``eco/saving_estimate.py``: the
instance power table of the workload run at TT and the Liberty areas). The
cells to go are those of the patch below. A kept leaf clock buffer counts
with the share of its power that the removed flops' clock pins take of its
sinks.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - power (mW)
     - area (um2)
   * - registers
     - 339
     - 0.619
     - 123.6
   * - logic and repair buffers
     - 1,546
     - 0.336
     - 139.3
   * - leaf clock buffers
     - 20
     - 0.142
     - 3.5
   * - share of kept clock buffers
     -
     - 0.155
     -
   * - total
     - 1,905
     - 1.252
     - 266.4

The release 1.2 configuration therefore bounds ``power_mw`` at 198.685 -
0.8 x 1.252 = 197.683 mW and ``cell_area_um2`` at 10,499 - 0.8 x 266.4 =
10,285.9 um2, release 1.1's figures less 80% of the estimate. The hold buffers
that the ECO adds count against both.

Gate changes
------------

``eco/recovery_patch.py`` reads release 1.1's layout netlist and the
Liberty functions of its cells. The removed registers go with their scan
links (below). The full flag and the skid valid flag are low from every
reset on, so their outputs become constants, which are propagated cell by
cell. A cell whose output becomes constant goes. A cell whose output then
follows one of its inputs is bypassed, and its loads move to that input. A
cell left with a smaller function is replaced by the smallest library cell
of the same threshold flavour with that function. Cells that then drive no
kept cell or port go, clock buffers included. The ready register's reset
term takes the input of its AND3 gate that the full flag held at one, driven
by a new inverter of ``rst_core_next``. The script stops if a kept pin is
left on a constant or undriven net, or a kept register without loads.

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - registers removed
     - 339
   * - cells at a constant removed
     - 65
   * - cells bypassed
     - 673
   * - cells replaced (OR3, AND4, OA331 and AO32 by OR2, AND3, OA221 and
       AND2)
     - 4
   * - cells left without loads removed, 20 leaf clock buffers among them
     - 824
   * - new cells (four replacements and the inverter)
     - 5

Scan chains
-----------

Each removed flop's successor, reached from its output through buffers and
inverter pairs, takes the scan input net of the first removed flop of the
run, so the chain closes round the gap with its order kept. 117 links close
so. Ten of the 16 chains lose flops, from 7 (chain 2) to 60 (chain 3), and
the longest chain stays at 994 flops. The kit's scan flop has only an
inverting output, so a chain that loses an odd number of flops changes its
polarity, and chains 2, 10 and 12 turn from inverting to upright. The chain list of release 1.2 is
release 1.1's with the removed flops taken out (``eco/scan_chains_after.py``),
and the scan flush shifts all 16 chains of the ECO's netlist against it.
Release 1.1's chain list and patterns do not apply to release 1.2.

The ECO script
--------------

``eco/recovery_eco.tcl`` works on a copy of release 1.1's final database.

1. Fillers are removed and incremental global routing starts.
2. The patch's steps run in the order the patch found them: scan links,
   the reset term, bypasses and replacements. Then the removed cells go, and
   the script stops if any net is left with loads and no driver.
3. A replacement starts where its old cell stood and the inverter at the
   gate it drives. The detailed placer finds each new cell a free site with
   every start cell locked.
4. Slew, setup and hold are repaired on estimated wires with every start
   cell and every net that the patch left alone held. The hold margin is 35
   ps, because the mesh write inputs lose their skid mux and reach the input
   registers through the port buffer alone, late in the core tree (RR-3).
5. Nets whose pins changed lose their wires and are routed again. Every
   other clock net is made special for the detailed router, with its shapes
   copied as special wires and its own wire set aside, and takes its wire
   back afterwards (RR-2). Clock nets that lost a sink are routed again.
6. The routed layout is extracted. Hold is repaired again on the rerouted
   nets while any endpoint misses it or the mesh write input registers hold
   less than 25 ps in the flow's own timing, which read these paths 15 ps
   better than sign-off on the first trial.
7. Fillers go back, and the finish writes the GDS. The flow's own repair
   stage does not run, because it could size start cells.

Targets
-------

The release 1.2 configuration has the locked limits, a ``[frozen]`` table
whose start is release 1.1's final DEF, and the bounds below. It keeps the
ports, pins, pin order, outline, clock tree and placement. The 1,905 removed
cells are listed under its exceptions, generated from the ECO's report by
``eco/frozen_except.py``.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - reason
   * - ``cells_added``
     - 700
     - the 5 new cells of the patch and up to two hold buffers for each of
       the 337 mesh write inputs
   * - ``cells_removed``
     - 1,905
     - the cells that the patch removes
   * - ``cells_resized``
     - 0
     - no start cell is sized
   * - ``cells_moved``
     - 0
     - start cells are locked through legalization and repair
   * - ``nets_rerouted``
     - 4,500
     - about 1,400 nets whose pins change, and the neighbours that the
       router rebuilds, 1.9 times the changed nets in release 1.1 and 2.9
       times on the first trial of release 1.2
   * - ``power_mw``
     - 197.683
     - release 1.1's power less 80% of the estimated saving
   * - ``cell_area_um2``
     - 10,285.9
     - release 1.1's cell area less 80% of the estimated saving

``make touched_paths`` with the groups of ``eco/touched_1_2.tcl`` gives the
setup and hold slack at every register whose fan-in the patch changes, in
both modes at SS and FF, on release 1.1's layout and on release 1.2's. At FF
the mesh write input registers must hold at least 8.1 ps, the block's worst
hold in release 1.1.


Release 2.0 full-depth derivative
=================================

Release 2.0 is the block that the chip team takes for full bandwidth on a long
path. It is release 1.2's RTL with ``TRACKER_DEPTH`` 256 and one change to the
admission stall, synthesized and laid out afresh, and it is a drop-in for
release 1.2 in the same chiplet floorplan. Make builds it in a copy,
``build/d256/src``, that takes release 1.2's patches and then
``eco/rtl_2_0_depth.patch``, ``eco/rtl_2_0_admission.patch`` and
``eco/bench_2_0.patch``. The copy is laid out as the flow variant ``d256``
with ``flow/config_d256.mk`` and judged by ``signoff/sunward_mru_d256.toml``,
the variant ``sunward_mru-d256`` of the block, so the locked limits apply in
full. The 1.x line stays buildable, and it is no longer signed off (see
Release 2.1).

RTL at depth 256
----------------

The index width stays 8 bits, so 256 is the first depth in the range that no
longer fits in a ring index. Every use of the depth in the patched copy was
read, and every register whose range must reach the ring size. Most constants
that hold the depth are integers or 16-bit values. These needed a closer
look.

.. list-table::
   :header-rows: 1

   * - constant
     - module
     - at 201
     - at 256
     - why it holds at 256
   * - ``LAST_INDEX``
     - ``mru_sequencer``, ``mru_dirty_log``
     - 200
     - 255
     - The wrap at the last index is the natural 8-bit overflow.
   * - ``DEPTH_WRAP``
     - ``mru_dirty_log``
     - 201
     - 0
     - The mark walker's start index is corrected modulo 256, so adding 0 is
       exact and both arms of its select are equal.
   * - ``GROUPS``, ``LAST_GROUP``, ``LAST_SLOT``
     - ``mru_tracker``
     - 13, 12, 8
     - 16, 15, 15
     - The 4-bit group number reaches 15. The last group is full, so the
       wrap tests and the plain rotation give the same next entry.
   * - admission limit
     - ``mru_ingress``
     - 197, against HEAD - RETIRE
     - 253, against HEAD - FETCH
     - Cast to 16 bits (see Rate below).

``DEPTH_WRAP`` is the one constant that becomes 0. The OCCUPANCY field is
9 bits wide and holds HEAD - RETIRE, which reaches at most ``TRACKER_DEPTH``.
The completion merge's signed distances are 16 bits and never exceed
DEPTH + 1. The egress, the resync walker and the log sweep hold no depth. The
admission change of ``eco/rtl_2_0_admission.patch`` is the one further RTL
change, and no RTL change was made for timing.

Size
----

The derivative was estimated from the first synthesis at 256, which gave
55,773 instances against 48,974 at 201. Synthesis of the patched copy gives
this.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - estimate
     - release 2.0
     - change
   * - cells
     - 53,152
     - about 61,000
     - 59,329
     - +6,177
   * - registers
     - 14,001
     - about 15,600
     - 15,696
     - +1,695
   * - standard-cell area
     - 7,374.6 um2
     - about 8,455 um2
     - 8,408.5 um2
     - +1,033.9 um2
   * - area with the 20 macros
     - 27,037.3 um2
     -
     - 28,071.2 um2
     - +1,033.9 um2

With the macros the derivative has 59,349 instances. Before the admission
change the same synthesis gave 59,380 cells, 15,703 registers and
28,075.9 um2. The planned size of release 2.0 is corrected to the measured
59,329 cells, and the design is neither padded nor cut to meet an estimate.

Outline and utilization
-----------------------

The keep-out is the base die's power TSV field and the chiplet floorplan fixes
the block's pins, so the outline is release 1.2's 292.572 x 208.980 um, taken
as given and not solved from the netlist. ``flow/outline_given.tcl`` sets the
die from ``GIVEN_DIE`` and the core 1.08 um inside it, and it stops if the core
falls off the row and site grid. The keep-out, macro places and orientations,
pins, pin order and supply grid then come out as release 1.2's.

Utilization is measured as in the 1.x line, by the derivative's floorplan
check.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 1.0's floorplan
   * - cells with scan flops and taps
     - 10,217.4 um2
     -
   * - macros
     - 19,662.7 um2
     - 19,662.7 um2
   * - core outside the keep-out
     - 54,554.0 um2
     - 54,554.0 um2
   * - utilization at the floorplan
     - 54.77%
     - 53.00%
   * - placed (first trial)
     - 56.15%
     -
   * - routed
     - 57.59%
     -

The 1.x records give 52.99% for release 1.0, a figure from an earlier build.
An outline at 53% for 256 entries would need 56,378 um2 outside the keep-out,
a die of about 63,000 um2. That is past the locked die area of 61,420 um2, and
it would move every pin and the keep-out (FD-1). The 53% starting figure is
therefore the 1.x line's, and 54.77% is the derivative's own.

``scripts/check_floorplan.py`` with ``--reference`` (``make
check_floorplan_d256``) holds the derivative's floorplan and placed design to
release 1.0's floorplan, whose ports, pins, pin order, outline and placement
releases 1.1 and 1.2 kept by their frozen checks. It compares these items and
reports the utilization without the 53% window.

- die and core, and the 3,555 rows
- the keep-out box (60.426, 67.500 to 134.622, 141.750 um) and its
  obstructions on M1 to M7
- the 20 macro places and orientations
- the 1,919 pins (693 south, 693 north, 390 west, 143 east), their shapes and
  their order along each side
- the supply grid (M1 to M9 straps) and the supply pins

Its bad case moves a pin, swaps two pins, shifts the keep-out, moves a macro,
moves a strap and grows the die, and each edit must fail on its own item. The
1.x check keeps its 53% window. The supply feed points written from the
derivative's routed DEF (207 a rail) equal release 1.x's file exactly, so the
derivative's configuration includes ``signoff/sunward_mru.power.toml``
unchanged.

Floorplan and placement
-----------------------

The placement settings were decided from the first trial's placed density,
congestion and worst paths, and they stay those of the 1.x line, a density of
0.62 and the ingress fence of 10.8 um along the west edge. The fence holds 678
registers, where release 1.0 had 1,015, because release 1.2 removed the skid
register.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, first trial
     - release 1.0
   * - cell density of the west strip (x < 60.4 um)
     - 15.1%
     - 12.7%
   * - tracker registers
     - 8,575 (3,126 um2)
     - 6,872 (2,506 um2)
   * - centroid of the tracker registers
     - (187.0, 122.0) um
     - (172.7, 95.2) um
   * - densest 10 um bin
     - 67.1%
     - 66.9%
   * - global route, edges over the adjusted capacity
     - 117 edges, 120 tracks
     - 207 edges, 210 tracks

As in the 1.x line, the placer puts most of the logic beside the macro fields,
the tracker among it, and not in the west strip. The tracker's registers grow
by 25% and their centroid moves 14 um east and 27 um north. Every gcell edge
over the router's adjusted capacity still had free tracks, and M6 was the
fullest layer at 39.3%. On the second trial, with the admission change, 186
edges were over by 229 tracks. Detailed routing ended with no violations on
both.

Timing closure
--------------

Clocks, modes, budgets, uncertainty, derates and constraints are those of the
1.x line. The table gives the worst setup at SS with 5% OCV and 3%
uncertainty, at placement with ideal clocks, scan flops and clock gates.

.. list-table::
   :header-rows: 1

   * - stage
     - release 2.0, first trial
     - release 1.0, current tools
   * - placement
     - -198.5 ps, 125 endpoints
     - -222.7 ps, 79 endpoints
   * - clock tree and its repair
     - +49.8 ps
     - +39.3 ps
   * - global route
     - -10.9 ps, 4 endpoints
     -

The new worst paths at placement come from the larger select trees.

- ``u_tracker.tag_slot_q`` to ``u_tracker.retire_tag``, the 256-entry AND-OR
  tree and its wire (-198.5 ps)
- ``u_csr.window_base_q`` to ``u_tracker.write_region_q``, the window base into
  the write stage's region copies (-179.2 ps)

Both were met once the clock tree was built and repaired, so no RTL change for
timing was made, and neither latency changed (8 cycles from ingress to flit, 7 from path
down to the last flit). The second trial read -27.9 ps in one endpoint after
global route. Routed, it signed off at +32.4 ps of setup and +9.3 ps of hold.

On the first trial sign-off found one setup miss of 0.2 ps in func at SS, from
``mesh_rgn_done_number[10]`` into ``u_resync.entry_passed_q[2]``, where the flow
read +17.9 ps. The port budgets count from the mean clock arrival, and the
constraints in the database kept the reference register that was at the mean
when the tree was built. The routed tree arrives 20 ps later. With the project's
constraints read again on the routed layout, the same path read +0.5 ps
against +23.6 ps.

The derivative's ECO script, ``flow/eco_d256.tcl``, therefore reads the
constraints again after each extraction and then the parasitics of each corner
on its own, because a load set after a SPEF is timed wrongly until the SPEF is
read again. It repairs setup with 5 ps in hand, because the flow's constraints
leave the scan enable free and read that input 0.7 ps better than sign-off
does. The 1.x ECO script is unchanged, so that the 1.x layouts rebuild as they
were signed off.

Rate
----

The workload measures ``line_rate_pct`` over a window of 20,000 core cycles
that starts 1,500 cycles after the writes start, about forty round trips. The
rate is the lines that each path's remote takes in the window, as a percent of
one line every two cycles, and the lower of the two paths counts.

Each line lives 509 cycles from allocation to retirement, at 201 and at 256
alike, so the full rate at the 480 ns round trip needs 254.5 lines in the
tracker. The admission test is sampled two cycles ahead of the beat. The 1.x
admission, HEAD - RETIRE at most DEPTH - 4, keeps four lines of room against
RETIRE. Once the tracker is full it therefore admits lines in bursts about
one round trip apart, and a window of eight round trips or fewer reads high or
low according to where it starts. Over 20,000 cycles release 1.2 (depth 201)
reads 77.26%, which is 98.40% scaled by 256/201, below the bar of 99, and the
long-run rate is 77.0%. A 4,000-cycle window read 77.75% (99.02% scaled). The
1.x line is not signed off, and ``signoff/pending`` lists the miss.

With the 1.x admission at 256 the workload held 250.57 lines on average (250
in 48% of cycles, 251 in 49%) and measured ``line_rate_pct`` 98.40 over a
4,000-cycle window, against the locked bar of 99. The plan's estimate of 99.3
to 99.5% had scaled the 1.x occupancy by the depth and ignored the fixed room
of four lines, which costs the same entries at any depth. The table gives the
admission tests tried at 256, each over the 4,000-cycle window. Release 2.0's
admission reads 100.00 over 20,000 cycles too.

.. list-table::
   :header-rows: 1

   * - beat 0 admitted while
     - room
     - ``line_rate_pct`` at 256
   * - HEAD - RETIRE <= DEPTH - 4 (1.x line)
     - four lines
     - 98.40
   * - HEAD - RETIRE <= DEPTH - 3
     - three lines
     - 98.80
   * - HEAD - RETIRE <= DEPTH - 2
     - two lines
     - overflows the tracker (counterexample at step 518)
   * - HEAD - FETCH <= DEPTH - 3 (release 2.0)
     - three lines
     - 100.00

Release 2.0 takes the occupancy against FETCH, the completion merge's read
pointer, whose entry retires in the next cycle. At most two other lines are
allocated between the sample and the admitted line's allocation, and by then
RETIRE has passed the entry that FETCH named at the sample. A line is
therefore allocated with at most DEPTH - 1 entries in use, and HEAD - RETIRE
never exceeds ``TRACKER_DEPTH``. The limit is 253 at 256.

Power
-----

Power is taken on the workload, which at 256 runs at the full line rate
instead of the 77.75% that release 1.2 read over a 4,000-cycle window, so
every toggle that follows the lines rises (FD-2). Before
the layout it was estimated with ``eco/power_estimate_2_0.py`` from release
1.2's instance power table at TT, which reproduces that release's sign-off
total of 197.53 mW.

.. list-table::
   :header-rows: 1

   * - group
     - scale
     - added (mW)
   * - macros, internal and switching
     - rate, 100.00 / 77.75 = 1.2862
     - +16.59
   * - clock tree
     - registers, 15,696 / 14,001 = 1.1211
     - +0.97
   * - registers
     - registers on internal power and leakage, rate on switching
     - +2.25
   * - logic
     - rate on internal and switching, cells (1.1162) on leakage
     - +2.02
   * - the specification's 104 mW of the macros
     - none
     - 0
   * - block
     -
     - +21.8, 219.35 mW

.. list-table::
   :header-rows: 1

   * - power at TT on the workload
     - mW
   * - release 1.2, sign-off
     - 197.53
   * - release 2.0, estimate
     - 219.35
   * - release 2.0, first trial, at a 98.40% rate
     - 204.82
   * - release 2.0, sign-off
     - 203.90

The first trial gave 7.3 mW more than release 1.2, not 21.8. The macros'
internal power was 57.399 mW in release 1.2 and in the first trial alike,
because the SRAMs' Liberty view is typical only and its power does not follow
the accesses. The 16.6 mW that the estimate gives the macros therefore does not
appear. This is an error of the estimate model, which scaled a macro power
that the views do not tie to the access rate. The measured figure is an
estimate for the same reason, and real SRAM access power would rise with the
rate.

Scan
----

There are 16 chains, each inside one domain, stitched by location as in the
1.x line. The split follows each domain's flop count, and every added flop is
a core flop, so the chains are 14 core, one div2 and one div4 chain, against
13, two and one in release 1.0. The core chains hold 1,019 or 1,020 flops, the
div2 chain 1,400 and the div4 chain 12, 15,681 in all, and a flush takes 1,464
shift cycles. Release 1.2's
chain list and patterns do not apply to release 2.0.

Verification
------------

The locked bench and reference model run unchanged at 256.
``eco/bench_2_0.patch`` only adds lines, and it adds one run. All 13 runs pass
in the simulator and in Verilator.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 2.0
     - release 1.2
   * - ``line_rate_pct``
     - 99, unscaled at 256
     - 100.00
     - 77.26 (98.40 scaled), below the bar
   * - ``peak_rate_pct``
     - 99
     - 100.00
     - 100
   * - ``ingress_to_flit_cycles``
     - 11
     - 8 (7 in one run)
     - 8
   * - ``path_down_to_last_flit_cycles``
     - 12
     - 7
     - 7
   * - ``ack_to_retire_cycles``
     - 10 (see Performance)
     - 7
     -

The line rates are over the 20,000-cycle window of section Rate.

The replay and header banks are addressed by G mod 256, so every row is used
in rotation at any depth. At 256 the newest write lands in the row of the line
just retired. Safety rests on the rule that line G + 256 is allocated only
after G has retired, which holds because a line is allocated with at most 255
entries in use (FD-3). ``full_ring_unaliased``, ``loss_regions``, ``retrain``
and ``wrap`` cover it at 256.

At 256 the locked full-ring loss run gives lines i and i + 256 the same entry
and the same region, so it cannot show a mark walker that reads an entry
before the new line is written there (FD-4). ``+test=full_ring_unaliased``
restores the test. For each path in turn it fills the ring with acknowledges
held, loses the path and sends 808 lines (3 x DEPTH + 40), each with a region
of its own, ``region_at(i % 8, i / 8, low)``. The occupancy must fall to at
most DEPTH / 8 (9 measured), and the regions streamed on resync must be
exactly those sent. It passes with seeds 1 to 8 in the simulator and 1 to 6
in Verilator.

The planted fault ``tests/cases/walker_stale_read`` makes the walkers count a
line from its allocation cycle, so they read the entry a cycle before it is
written. The new run fails on it ("region 35337 was marked at cycle 1260 and
never streamed after it"). Of the locked runs, ``loss_regions`` and
``registers`` fail on a true stale read, and the others fail on entries never
written. The sign-off's faults check runs the new run and ``loss_regions`` on
that copy (``signoff/sunward_mru_d256.bench.toml``).

The occupancy, ingress and side-by-side proofs are run again at 256, since
each is stated for the configured depth, and each elaborates only at that
depth. Before the admission change all three passed at 256 by k-induction, and
their bad cases gave counterexamples at steps 516 to 520 (occupancy and
ingress) and 3 (side by side). With the admission change the occupancy and
ingress proofs close by k-induction at step 4 of 10 and the side-by-side proof at
4, and their bad cases fail at steps 517, 517 and 3.

The sign-off's mutant and coverage checks on the derivative's RTL, with the
added run as an extra bench, give 30 of 30 mutants and 18 of 20 in control
logic, 99.8% of lines and 99.7% of branches. The two control survivors are
101 (``walk_live[1]`` stuck at 0 as the condition of the dirty log's fetched
flag, release 1.2's survivor too) and 103 (the walker queue's count compare
stuck at 1). Neither has a better test yet, and both stay listed; a further
drawn mutant was proved equivalent.


Release 2.0.1 verification closure
==================================

Release 2.0.1 is release 2.0's RTL, constraints and layout with the
verification items that release 2.0 left open settled. Its synthesis netlist
and routed DEF are byte for byte those of release 2.0, and its GDS differs only
in the write times of the stream's headers (``make compare_2_0``). The
released bench patch ``eco/bench_2_0.patch`` is locked, and the new runs are in
``eco/bench_2_0_1.patch``, which only adds lines and is applied after it. They
have their own extra bench entry in ``signoff/sunward_mru_d256.bench.toml``.

Mark queue backlog
------------------

Control mutant 103 of release 2.0's draw holds the count compare of a mark
queue's head slot at 1, so a region that arrives from the tracker in a cycle
without a take overwrites the oldest region in the queue, and that region is
never marked. The queue holds regions only while the log bank refuses marks,
which happens when consecutive regions fall in different words of one bank.
The locked ``loss_regions`` run builds that backlog, but at 256 entries its
lines i and i + 256 share a region, and the twin marks the lost region again.
At 201 entries no line of that run repeats a region, and ``loss_regions``
catches the mutant on release 1.2's copy with either walker.

``+test=mark_queue_backlog`` loses each path in turn with a full ring of 296
lines, ``region_at(bank, i % 256, low + i / 256)``, so every region is its own
and all of them lie in one bank. The regions streamed on resync must be exactly
those sent. The run passes with seeds 1 to 8 in the simulator and seed 1 in
Verilator. With the mutant planted on walker A
(``tests/cases/mark_queue_overwrite_a``) it fails with "region 1227 was marked
at cycle 1260 and never streamed after it", and on walker B with region 1437.
The sign-off's mutant check now counts mutant 103 as caught by this run.

OCCUPANCY at its top
--------------------

``+test=occupancy_top`` runs the workload, then holds both paths'
acknowledges, so no line completes and the tracker fills until admission
stops. OCCUPANCY is read over AXI4-Lite all along, and every read must have
bits 31 to 9 clear and a value of at most ``TRACKER_DEPTH``. Once no line has
been accepted for 60 cycles, sixteen further reads must each equal the lines
accepted and not completed, and the largest value read must be 256. After the
acknowledges are released and every line has completed, OCCUPANCY must read
0. The run read 256 against 256 lines outstanding. The tracker holds 256 lines
for as long as completions stop, and not for a single cycle as the release 2.0
record had it. On a copy whose field is 8 bits wide
(``tests/cases/occupancy_field_narrow``) the run fails with "OCCUPANCY read 0
with 256 lines accepted and not completed".

On release 1.2's copy the same run stops at 200 lines, one below its depth of
201, because the 1.x admission keeps its room against RETIRE, and the run's
check of the top fails there as expected.

Walker-live term
----------------

Control mutant 101 of release 2.0's draw (release 1.2's survivor, and 102 in
release 1.0's draw) holds ``walk_live[1]`` at 0 as the condition that clears
path B's fetched flag in the dirty log. The flag then loads the walker's last
read stage (``asked_q[1][1]``) in a cycle in which the log sees the path live.
If the path stays live, the queue is cleared in the next cycle and nothing is
seen. If it is lost again at once, the queue takes a stale region and MARK_B
takes one step too many. The mutant therefore matters only if that stage can
be set while the log sees the path live, and ``make walker_live_proof`` shows
that it never is.

The claim is that in every cycle after the first, ``walk_live[p]`` high
implies ``asked_q[p][1]`` low, for both walkers. The harness
(``tests/walker_live_proof.sv``) holds one system for each path, each with the
derivative's ``mru_ingress``, ``mru_sequencer``, ``mru_completion``,
``mru_dirty_log`` and one ``mru_egress`` at depth 256, connected as in
``sunward_mru``.

.. list-table::
   :header-rows: 1

   * - input or unit
     - treatment
   * - mesh write port, completion ready, sideband messages, acknowledges,
       flit ready, div2 reset, LOG_CLEAR, window base, clear and scan requests
     - free in every cycle
   * - tracker data (retire tag and region, mark regions)
     - free in every cycle
   * - the other path's live flag, ACK and up request
     - free in every cycle
   * - SRAM wrappers
     - stubs with free read data (``tests/walker_live_stubs.sv``)
   * - core reset
     - asserted in the first cycle from any state, then free to start in any
       cycle and last any number of cycles
   * - divider phase (``div2_edge_next``)
     - free during a core reset, alternating otherwise
   * - div2 registers of the egress
     - clocked by the core clock, with the flit valid register cut to a free
       value

Every rule covers the real inputs except the divider phase. The phase counter
is cleared only by the sync pulse, which arrives while the resets are asserted
(integration notes, Clocks and the sync pulse), so the proof assumes that the
phase alternates outside a core reset. The egress reads its div2 registers
only in read slots, the core cycle after a div2 edge, where a register clocked
by the core clock holds exactly what the div2 register loaded, and the flit
valid register only decides whether a read lands. Scan shift is not covered,
since all three resets follow it before traffic.

The proof is a k-induction of depth 2 with Yices on one thread, which closes
with these invariants stated as further assertions:

- the pointers in ring order, each at most DEPTH lines ahead of the one
  before (completion read pointer, MARK, the walker's read pointer, HEAD a
  cycle late, HEAD), with the admission bounds of the occupancy proof,
- the walker's read pointer ahead of MARK by exactly the regions queued and
  the reads in flight, at most five,
- no entry freed past FREED, and MARK never past the ACK copy while the path
  is live,
- while the path is live, ACK, ISSUE, SENT and WRITTEN in order behind HEAD,
- the go-live window: MARK caught up means no read in flight, UP_WAIT with
  ``mark_caught_up_q`` and ``pipe_empty_q`` means the read pointer at HEAD a
  cycle late, and in the first live cycle the first read stage is empty.

Each order is stated as one distance against DEPTH. Stated as comparisons of
two distances, the same invariants did not close within 20 minutes. The proof
passes in 46 to 53 s, and on a copy of the log with mutant 101 applied it
passes too (71 s), as it must when the term decides nothing.

The bad case ``tests/cases/walker_live_early/mru_egress.sv`` leaves
``mark_caught_up_q`` out of the go-live test. ``make walker_live_proof_bad``
runs path B's system alone, without the invariants, as a bounded search of 290
steps from reset under a directed workload (beats in every cycle, path A lost,
one region, only PATH_UP messages on path B, free clear requests). It finds a
counterexample at step 285. The sweep after the reset ends at step 257, six
lines are allocated from step 261, PATH_UP arrives at step 267, clear requests
hold walker B's queue at five entries with one line unread, and the read of
that line is issued in the go-live cycle, so the log sees path B live at step
285 with the read in its last stage. With every input free the search does
not get far past the sweep within the time limit, so the bad case covers path
B only, with that workload.

Logic for a later RTL release
-----------------------------

The walker-live test on each walker's fetched flag in ``mru_dirty_log`` never
decides the flag, so a later RTL release can load the flag from
``asked_q[path][1]`` in every cycle without a reset. In release 2.0's
synthesis netlist the flag's input is one NOR2x1 of ``asked_q[path][1]`` and
the walker's shared live-or-reset net, which also serves the walker's read
stages, read index, MARK and queue count. Without the test the NOR2x1 would
take the inverted log reset, which the netlist already holds, so the test
costs no cell of its own, only one input connection on each path. The count
is an estimate from the input cone of ``u_dirty_log.fetched_q`` in that
netlist, not from a new synthesis. The logic stays in release 2.0.1.

Mutants after
-------------

With both extra benches the sign-off's mutant check on release 2.0.1 catches
30 of 30 mutants and 19 of the 20 in control logic (95%). Mutant 103 is caught
by ``mark_queue_backlog``. The one control survivor is 101, proved unreachable
above, and the sign-off's own equivalence analysis leaves it a survivor. A
further drawn mutant (94) was proved equivalent by the sign-off. At
``--release`` the design file's own bench binds alone, which gives 100% and
90%.

.. list-table::
   :header-rows: 1

   * - mutant
     - release 2.0
     - release 2.0.1
   * - 101, ``walk_live[1]`` as the condition of the fetched flag
     - survived
     - survives, unreachable by ``make walker_live_proof``
   * - 102, bit 0 of a constant in ``read_next_q + 16'd1``
     - caught (``shift``)
     - caught (``registers``)
   * - 103, the head slot's count compare in the mark queue
     - survived
     - caught (``mark_queue_backlog``)

Release 1.2's copy with both release 2.0 bench patches passes
``full_ring_unaliased`` and ``mark_queue_backlog`` (``make
bench_2_0_1_on_1_2``). Mutant 103 planted on release 1.2's copy fails the
locked ``loss_regions`` and ``mark_queue_backlog`` on either walker, so release
1.2 has no gap there. Mutant 101 is release 1.2's survivor too. Release 1.2's
dirty log and egress differ from the derivative's only in the depth, but its
admission differs, and the walker-live proof was run on the derivative's copy
alone, so in release 1.2 that survivor stays settled by reasoning.


Release 2.1
===========

Release 2.1 is release 2.0.1 with the resync walker's release rule changed,
laid out afresh from synthesis in the same outline, keep-out, pins and supply
grid. Make builds it in the same copy, ``build/d256/src``, which takes
``eco/rtl_2_1_flag.patch`` after ``eco/rtl_2_0_admission.patch`` and
``eco/bench_2_1.patch`` after ``eco/bench_2_0_1.patch``, and judges it with
``signoff/sunward_mru_d256.toml``.

- Release rule. A flagged table entry sets its region's bit on release,
  through the walker's request port to the log (``clear_set`` beside
  ``clear_valid`` and ``clear_region``), as section Resync walker gives it. In
  releases 1.0 to 2.0.1 a flagged entry is released with no request and
  leaves the bit as the log holds it. A LOG_CLEAR while the copy engine holds
  the region has then swept the bit to 0, so a region written during its copy
  is never offered again, and one replica can keep copy data older than those
  writes while the log is clean. ``+test=flag_across_clear``
  (``eco/bench_2_1.patch``) holds a copy's done across a LOG_CLEAR while lines
  of the region are written and complete, and requires the region to be
  offered again after the done.
- Port budgets. The correction of the divided port budgets is computed in the
  constraints themselves, and ``make port_budget_report`` checks it (section
  Port budgets).
- Structure waiver. The entry that allows unread sideband inputs names
  ``pa_sb_data[27:0]`` and ``pb_sb_data[27:0]`` bit by bit, in every sign-off
  configuration, so a sideband whose code bits 31 to 28 go unread fails the
  structure check. The sign-off fault ``sideband_code_unread`` of release
  2.1's configuration moves the loads of ``pa_sb_data[31]`` to bit 30 on the
  routed layout, and the structure check must name the unread input.

The set is formed from the walker's flops, as the clear request is, and adds
no pipeline stage. Every other behaviour of the walker and the log stays, and
so does the logic listed for a later RTL release.

Releases 1.0 to 1.2 are no longer signed off. All three keep the flag fault
above, and at depth 201 the 1.x admission misses the rate bar (section Rate).
Sunward-MRU release history lists where their sign-off targets ran.
