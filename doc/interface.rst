===============================
Sunward-MRU ports and registers
===============================

Sunward-MRU takes mesh writes on the west edge and returns their completions
there, next to the region stream for the chip's copy engine. Path A's flits,
acknowledges and sideband sit on the south edge and path B's on the north edge.
The AXI4-Lite port, clocks, resets and scan are on the east edge. The design
behind the ports is described in the Sunward-MRU specification.

A transfer on a valid/ready port happens at the clock edge at which both are
high, and the sender holds valid and its fields until then. The block keeps to
this rule on every port it drives, with one exception. Flit ``valid`` falls on a
path loss whether or not the flit was taken (see Flits).


Ports
=====

Budgets are external delays, the same for inputs and outputs, with a minimum of
0. "Mean" budgets count from the mean clock arrival at the port registers, and
"pin" budgets from an ideal divided edge at the ``clk_core`` pin. In shift mode
every port's budget is 40% of the ``scan_clk`` period. Every port has a
BUFx2_ASAP7_75t_R driver and a 4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 12 8 20

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
   * - ``clk_core``
     - in
     - 1
     -
     - east
     -
   * - ``scan_clk``
     - in
     - 1
     -
     - east
     -
   * - ``rst_core_n``, ``rst_div2_n``, ``rst_div4_n``
     - in
     - 1 each
     - asynchronous assertion
     - east
     -
   * - ``clk_div_sync``
     - in
     - 1
     - ``clk_core``
     - east
     - 375 ps, mean
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - east
     - 4 ns, mean
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - east
     - 4 ns, mean
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - east
     - 4 ns, mean
   * - ``mesh_wr_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - 375 ps, mean
   * - ``mesh_wr_ready``
     - out
     - 1
     - ``clk_core``
     - west
     - 375 ps, mean
   * - ``mesh_wr_data``
     - in
     - 256
     - ``clk_core``
     - west
     - 375 ps, mean
   * - ``mesh_wr_be``
     - in
     - 32
     - ``clk_core``
     - west
     - 375 ps, mean
   * - ``mesh_wr_hdr``
     - in
     - 48
     - ``clk_core``
     - west
     - 375 ps, mean
   * - ``mesh_wr_last``
     - in
     - 1
     - ``clk_core``
     - west
     - 375 ps, mean
   * - ``mesh_cpl_valid``
     - out
     - 1
     - ``clk_core``
     - west
     - 375 ps, mean
   * - ``mesh_cpl_ready``
     - in
     - 1
     - ``clk_core``
     - west
     - 375 ps, mean
   * - ``mesh_cpl_tag``
     - out
     - 12
     - ``clk_core``
     - west
     - 375 ps, mean
   * - ``mesh_rgn_valid``
     - out
     - 1
     - ``clk_core``
     - west
     - 375 ps, mean
   * - ``mesh_rgn_ready``
     - in
     - 1
     - ``clk_core``
     - west
     - 375 ps, mean
   * - ``mesh_rgn_number``
     - out
     - 17
     - ``clk_core``
     - west
     - 375 ps, mean
   * - ``mesh_rgn_done_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - 375 ps, mean
   * - ``mesh_rgn_done_number``
     - in
     - 17
     - ``clk_core``
     - west
     - 375 ps, mean
   * - ``pa_flit_valid``
     - out
     - 1
     - ``clk_div2``
     - south
     - 940 ps, pin
   * - ``pa_flit_ready``
     - in
     - 1
     - ``clk_div2``
     - south
     - 940 ps, pin
   * - ``pa_flit_data``
     - out
     - 640
     - ``clk_div2``
     - south
     - 940 ps, pin
   * - ``pa_ack_valid``
     - in
     - 1
     - ``clk_div2``
     - south
     - 940 ps, pin
   * - ``pa_ack_seq``
     - in
     - 16
     - ``clk_div2``
     - south
     - 940 ps, pin
   * - ``pa_sb_valid``
     - in
     - 1
     - ``clk_div4``
     - south
     - 1,690 ps, pin
   * - ``pa_sb_ready``
     - out
     - 1
     - ``clk_div4``
     - south
     - 1,690 ps, pin
   * - ``pa_sb_data``
     - in
     - 32
     - ``clk_div4``
     - south
     - 1,690 ps, pin
   * - ``pb_`` ports
     - as ``pa_``
     - as ``pa_``
     - as ``pa_``
     - north
     - as ``pa_``
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_arvalid``,
       ``axi_rready``
     - in
     - 1 each
     - ``clk_div2``
     - east
     - 1,030 ps, pin
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``,
       ``axi_rvalid``
     - out
     - 1 each
     - ``clk_div2``
     - east
     - 1,030 ps, pin
   * - ``axi_awaddr``, ``axi_araddr``
     - in
     - 8 each
     - ``clk_div2``
     - east
     - 1,030 ps, pin
   * - ``axi_awprot``, ``axi_arprot``
     - in
     - 3 each
     - ``clk_div2``
     - east
     - 1,030 ps, pin
   * - ``axi_wdata``
     - in
     - 32
     - ``clk_div2``
     - east
     - 1,030 ps, pin
   * - ``axi_wstrb``
     - in
     - 4
     - ``clk_div2``
     - east
     - 1,030 ps, pin
   * - ``axi_bresp``
     - out
     - 2
     - ``clk_div2``
     - east
     - 1,030 ps, pin
   * - ``axi_rdata``
     - out
     - 32
     - ``clk_div2``
     - east
     - 1,030 ps, pin
   * - ``axi_rresp``
     - out
     - 2
     - ``clk_div2``
     - east
     - 1,030 ps, pin

The block has 390 pins on the west edge, 693 on each of the south and north
edges and 143 on the east edge.


Mesh write
==========

A line arrives as two beats on ``mesh_wr``. Beat 0 has ``mesh_wr_last`` = 0
and beat 1 has ``mesh_wr_last`` = 1. Byte enable bit i covers data bits
8i + 7 to 8i of its beat. The header is taken from beat 0, and beat 1's header
is ignored.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - [35:0]
     - line address (64-byte lines, byte address = line address x 64)
   * - [47:36]
     - write tag, returned on ``mesh_cpl_tag``

The ingress pairs beats by its own beat counter. A beat whose ``mesh_wr_last``
does not match the counter sets ERROR.FRAMING and is still taken as the counter
says.

The region of a line is its 1 MB granule in the 128 GB window,

    region[16:0] = (hdr[35:14] - WINDOW_BASE[21:0]) mod 2^17,

that is bits 36 to 20 of the byte offset in the window. A line outside the
window wraps into it, so software must keep mirrored writes inside the window.

``mesh_wr_ready`` is low during a core reset and during the log sweep that
follows it. The first beat of a line is accepted only while the tracker has
room, no log sweep runs and no path waits to go live, each as it stood after
the third core edge before the one that accepts the beat, because the terms
pass two registers on their way to ``mesh_wr_ready``. The room kept covers the
lines already accepted but not yet allocated. It is the one rule of this port
that depends on the tracker depth, and it differs between the releases.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - releases 1.0 to 1.2
     - from release 2.0
   * - ``TRACKER_DEPTH``
     - 201
     - 256
   * - beat 0 accepted while
     - HEAD - RETIRE <= ``TRACKER_DEPTH`` - 4 (197)
     - HEAD - FETCH <= ``TRACKER_DEPTH`` - 3 (253)
   * - OCCUPANCY, HEAD - RETIRE
     - 0 to 201
     - 0 to 256
   * - line rate at the 480 ns round trip
     - 77.26% of one line every two core cycles over the workload's
       20,000-cycle window, 98.40% scaled by 256/201, below the bar of 99%
       (the 1.x line is not signed off)
     - one line every two core cycles

FETCH is the next line whose tracker entry the completion merge reads, and
RETIRE follows it one cycle later. FETCH is therefore RETIRE + 1 in a cycle at
the end of which RETIRE advances, and equals RETIRE in any other cycle. In
every release a line is allocated with at most ``TRACKER_DEPTH`` - 1 entries
in use, so HEAD - RETIRE never exceeds ``TRACKER_DEPTH``. The rate is measured
as the specification's section Rate (Release 2.0 full-depth derivative) gives
it.

OCCUPANCY (register 0x14) reads HEAD - RETIRE in nine bits. It reads 0 after
a core reset and whenever every accepted line has retired. Its top is reached
when completions stop, for example with both paths holding their
acknowledges, and beat 0 is offered in every cycle that ready allows. Release
2.0 then admits lines until the tracker holds 256 of them, and OCCUPANCY reads
256 for as long as no line retires. Releases 1.0 to 1.2 stop at 200 in the
same case, because their admission keeps its room against RETIRE. With gaps
between lines the fill stops up to two lines lower, at 254 or 255 (198 or 199
in releases 1.0 to 1.2). The bench run ``occupancy_top`` reads the
register throughout such a fill and compares the top with the lines accepted
and not completed.

The second beat of a line is always accepted, in the cycle after the first at
the earliest, unless a core reset comes. A line that has been accepted
therefore never waits for a tracker entry or for a path that comes up, and its
latency from first beat to flit does not grow with the load.


Completion
==========

Each line returns one completion on ``mesh_cpl`` carrying its write tag, in the
order in which the lines were accepted. A line completes once every live path
has acknowledged it and every lost path has marked its region. While
``mesh_cpl_ready`` is low, retirement stops once three retired lines wait at
the port, the tracker fills and the mesh write port stalls. The lines accepted
and not completed can then exceed OCCUPANCY by up to three.


Region stream
=============

``mesh_rgn_number`` offers a dirty region to the copy engine with
``mesh_rgn_valid`` and ``mesh_rgn_ready``. The engine copies the region and
then names it on ``mesh_rgn_done_number`` with ``mesh_rgn_done_valid``, which
has no ready and carries at most one region per core cycle. The engine names a
region there only once both replicas hold its copy, and it sends one done for
every region that it takes. Only that done or a core reset frees the region's
table entry. At most eight regions are streamed and not yet done at any time.
Regions are offered only while both paths are live and ``CTRL.RESYNC_EN`` is 1,
in no promised order. A done counts only for a region that the engine has taken
and whose table entry is still held. Any other done is ignored and sets
ERROR.RGN_DONE. A region in which a line completes, or which is marked, while the
engine holds it is offered again after its done, also when a LOG_CLEAR came
during the copy (see Ordering and collisions).


Flits
=====

Each path sends one flit per line on ``pa_flit`` (``pb_flit``) with
valid/ready on ``clk_div2``.

.. list-table::
   :header-rows: 1

   * - flit bits
     - field
   * - [255:0]
     - beat 0 data
   * - [511:256]
     - beat 1 data
   * - [559:512]
     - header of beat 0
   * - [591:560]
     - beat 0 byte enables
   * - [623:592]
     - beat 1 byte enables
   * - [639:624]
     - per-path sequence number S

A path numbers its flits from 0 when it goes live and counts up by one per
line, modulo 2^16. After a retrain the flit already in the register goes out
first, and the path then resends from the oldest unacknowledged number.

Flit ``valid`` falls at the first div2 edge after the path is lost, whether or
not ``ready`` was high. A flit taken on that edge is delivered, and one that
was not taken is dropped. This is the one exception to the valid/ready rule.
Flit ``valid`` is low during a div2 reset and a core reset.


Acknowledges
============

``pa_ack_seq`` carries the per-path number of the newest line that the remote
received in order, and it is cumulative and inclusive. The port has no ready.
``pa_ack_valid`` high at a div2 edge is one acknowledge, so at most one arrives
per div2 cycle. The specification's section Protocol gives the rule by which an
acknowledge is taken. The remote must answer every flit with its cumulative
acknowledge, a repeat that it discards too, because the block resends lines
after a retrain or a div2 reset and learns from those answers that the lines
arrived. A repeat of the acknowledge already taken is ignored without an
error. Any other acknowledge that the rule rejects while the path is live is
ignored and sets ERROR.ACK_RANGE_A (ACK_RANGE_B), and one that arrives while
the path is down or waiting to go live is ignored without an error.


Sideband
========

Path-state messages arrive on ``pa_sb_data`` (``pb_sb_data``) with valid/ready
on ``clk_div4``. The block takes at most one message every two div4 cycles,
because ``ready`` is low in the div4 cycle after each accepted message. The
code is in bits [31:28], and bits [27:0] are reserved and ignored.

.. list-table::
   :header-rows: 1

   * - code
     - message
     - sent by the link layer when
   * - 0x1
     - PATH_UP
     - the path is up, the remote's sequence restarts at 0, and every
       acknowledge of the old numbering has arrived
   * - 0x2
     - PATH_DOWN
     - the path is lost
   * - 0x3
     - RETRAIN_START
     - the link retrains and flits in flight are discarded
   * - 0x4
     - RETRAIN_DONE
     - the link is trained again

Any other code is ignored and sets ERROR.SB_CODE_A (SB_CODE_B). A known message
that the path's state does not expect is ignored without an error. The
specification's section Protocol gives the path states and their events.


AXI4-Lite
=========

The register port is an AXI4-Lite slave on ``clk_div2`` with 8-bit byte
addresses and 32-bit data. It holds one write and one read at a time. AW and W
are accepted in either order or together, and the next write only after its B
response is taken. The next read is accepted only after its R response is
taken.

- Address bits [1:0] are ignored, and ``axi_awprot`` and ``axi_arprot`` are
  ignored.
- Byte lanes whose ``axi_wstrb`` bit is low are not written.
- An unmapped offset returns SLVERR, a read of it returns 0 and a write has no
  effect.
- A write to a read-only register returns OKAY and has no effect.
- A write takes effect in the core cycle after the div2 edge at which the later
  of AW and W is accepted. A read returns the register as it stands at the div2 edge
  after the one that accepts AR.

The registers are core state. They survive a div2 reset and return to their
reset values in a core reset.


Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 16 54

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x4D52_0001
     - [31:0] fixed identifier
   * - 0x04
     - CTRL
     - RW
     - 0
     - [0] RESYNC_EN, enables the resync walker
   * - 0x08
     - WINDOW_BASE
     - RW
     - 0
     - [21:0] base of the window, line-address bits 35 to 14
   * - 0x0C
     - LOG_CMD
     - RW
     - 0, and 1 during the reset sweep
     - [0] writing 1 starts LOG_CLEAR, reading gives 1 while a sweep runs
   * - 0x10
     - STATUS
     - RO
     - 0x10 during the reset sweep, then 0
     - [1:0] path A state, [3:2] path B state, [4] sweep busy, [11:8] resync
       table entries in use
   * - 0x14
     - OCCUPANCY
     - RO
     - 0
     - [8:0] HEAD - RETIRE, 0 to ``TRACKER_DEPTH`` (see Mesh write)
   * - 0x18
     - PATH_A
     - RO
     - 0
     - [15:0] ACK_A - BASE_A, [31:16] ISSUE_A - BASE_A
   * - 0x1C
     - PATH_B
     - RO
     - 0
     - [15:0] ACK_B - BASE_B, [31:16] ISSUE_B - BASE_B
   * - 0x20
     - ERROR
     - RW1C
     - 0
     - [0] FRAMING, [1] ACK_RANGE_A, [2] ACK_RANGE_B, [3] SB_CODE_A,
       [4] SB_CODE_B, [5] RGN_DONE
   * - 0x24
     - STREAMED
     - RO
     - 0
     - [31:0] regions taken on ``mesh_rgn`` since the core reset, wrapping

Bits not listed read 0 and ignore writes. The path state codes are 0 DOWN,
1 UP_WAIT, 2 LIVE and 3 RETRAIN. PATH_A and PATH_B give the pointers in the
path's own numbers, so ACK_A is the next number that path A has not
acknowledged. The ERROR bits are sticky. Writing 1 clears a bit, and an error in
the cycle of the clear leaves it set. LOG_CLEAR sweeps the log to zeros in 257
core cycles and stalls allocation while it runs.


Ordering and collisions
=======================

Tracker entries
    Allocation writes an entry only after RETIRE has freed it, and the readers
    (completion, both mark walkers) read only entries between RETIRE and HEAD. A
    read in the cycle after a write sees the new entry, so a mark walker that
    follows HEAD marks each new line.

Replay and header slots
    A bank is written in write slots and read in read slots, never both in one
    cycle. The slot of line G is rewritten with line G + 256 only after G has
    retired, and a live path reads only lines at or above its acknowledge
    pointer, so a read never meets a write of its slot. At depth 256 this
    holds with no row in hand, since the newest line can be written into the
    row of the line just retired.

Dirty-log words
    Mark walkers A and B, the resync walker's scan and its clears and sets on
    release, and the sweeps share the eight banks. A sweep has the banks to
    itself, and marks, clears and sets requested during it are applied after
    it. Otherwise the order in which one bank serves its requests is free, and
    each mark, clear or set of a word is atomic. These outcomes hold whatever
    the order:

    - Marks from both paths of the same word or region all take effect.
    - A mark of region r requested after the copy engine has taken r, or after
      r's release, leaves r's bit set after that release. It either flags the
      entry, whose release then sets the bit, or is applied after the clear.
    - A mark or a write of region r while r waits at the offer sets no flag,
      because the copy reads r after the engine takes it. A line that retires
      before the take is in that copy, and one still outstanding flags the
      entry when it retires.
    - The scan may read a word before or after a concurrent mark or clear. A bit
      that it misses is found on the next pass. A region that it reads just
      before its release may be offered once more, which costs one copy and
      loses nothing.
    - A clear or sweep of a bank empties that bank's mark filter. A set from
      the resync walker leaves it as it is.

Sweeps
    A LOG_CLEAR written while a sweep runs restarts the sweep from word 0 with
    zeros, so the log ends cleared whichever sweep was running. A lost path
    requests the marks of its outstanding lines at the div4 edge that takes its
    PATH_DOWN, and the mark of each later line at the edge that accepts the
    line's second beat. A mark requested at a later edge than the one that
    accepts the LOG_CLEAR write is applied after the sweep and stays set. One
    requested at that edge or before may be applied ahead of the sweep and
    then cleared by it. The sweep also clears the bit of a region whose table
    entry is still held. If that entry is flagged, before or after the
    LOG_CLEAR, its release waits for the end of the sweep and sets the bit
    again, so the region is offered again after its done.

Configuration written while traffic runs
    - WINDOW_BASE applies to lines allocated in or after the core cycle in which
      the write takes effect. Region r is the 1 MB granule WINDOW_BASE + r. Log
      bits and held copies do not follow a change of WINDOW_BASE, so software
      changes it only while the log is clean or all ones and no copy is held.
    - Clearing RESYNC_EN stops new offers. A region already offered stays valid
      until it is taken, and dones and releases go on. Setting it resumes the
      scan while both paths are live.
    - A read and a write outstanding together may be served in either order.

Acknowledges during a retrain
    They are taken by the range rule, which counts the lines sent before the
    retrain. When one moves ACK_p past ISSUE_p, ISSUE_p follows it in the same
    cycle and a read in flight for a line below the new ACK_p is not sent. An
    acknowledge in the cycle of RETRAIN_START moves ACK_p first, and the
    reissue starts from the new value. An acknowledge in the cycle in which
    PATH_DOWN is captured may or may not be taken. Either is correct, because
    its lines are then received or marked.

Dones
    A done counts for the table entry of its region only once the copy engine
    has taken the region. Its hold point is HEAD in the cycle after the done
    is on ``mesh_rgn_done``. The entry is released in cycle R, the cycle after
    the first one in which RETIRE has reached the hold point, and in R the log
    takes the release's request, a clear for an unflagged region and a set for
    a flagged one. R is not visible at the ports. A
    second done for the same region, or a done for a region that waits at the
    offer, has this outcome.

    .. list-table::
       :header-rows: 1
       :widths: 28 36 36

       * - done on ``mesh_rgn_done``
         - from release 1.1
         - release 1.0
       * - second done, up to R - 2
         - taken as the first, the wait restarts from a new hold point
         - as in 1.1
       * - second done, in R - 1
         - taken as the first, the wait restarts and the entry is not
           released in R
         - lost. The entry is released in R, an unflagged region is cleared,
           and no error is set (known fault RS-1).
       * - second done, in R
         - ignored, sets ERROR.RGN_DONE
         - as in 1.1
       * - second done, after R
         - ignored, sets ERROR.RGN_DONE, unless the engine has taken the region
           again, when it counts for the new copy
         - as in 1.1, and taken by an entry that waits at the offer
       * - done for a region that waits at the offer
         - ignored, sets ERROR.RGN_DONE. The entry stays, and the region stays
           dirty until the copy that the engine takes next is done.
         - taken. The entry is released and the region is cleared while it is
           still offered (known fault RS-2).

    Release 1.0 has both faults, and release 1.1 fixes them with a functional
    ECO of the resync walker. A copy engine that repeats a done must do so
    before it takes the region again, because the block cannot tell a late
    done from the done of the new copy. A done and a mark of the same region in
    one cycle both take effect.

Path events
    The two paths' events are independent. Both may wait to go live at once,
    and each goes live when its own condition holds, possibly in the same
    cycle.


Resets
======

No port accepts a transfer while the logic behind it is in reset. A domain's
functional reset follows its pin as the specification's section Resets gives,
and every port works normally from the first cycle of its clock after that
reset is released, with two exceptions after a core reset. ``mesh_wr_ready``
waits for the log sweep, and the sideband ``ready`` rises at the second div4
edge after the release when the release falls between two div4 edges.

``rst_core_n`` must be held low for at least two core cycles. A one-cycle
pulse may be ignored. A core reset takes effect on a div4 edge, the first one
2 or more core cycles after ``rst_core_n`` falls (2 to 6 core cycles). Counted
in edges, F is the first rising edge of ``clk_core`` after the pin falls and E
is the first div4 edge after F, so E comes 1 to 4 core cycles after F. A fall
that misses the setup time of F is taken at the next edge, which then becomes
F. The core cycle that begins at E is the first one in reset, and the core
registers take their reset values at E + 1. The sideband ``ready`` is low from
the first div4 edge at or after F, and the div2 ports close from the first div2
edge after the pin falls, which can be a few cycles before the core enters
reset.

The mesh ports close at reset entry as the next table gives. A transfer at an
edge is one for which valid and ready are both high at that edge.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - port
     - last transfer
     - closed from the cycle that begins at
     - releases
   * - ``mesh_wr_ready``
     - beat at E
     - E
     - 1.2. In 1.0 and 1.1 the last beat is accepted at E + 1, and ready is
       low from the cycle that begins at E + 1 (known fault RR-5).
   * - ``mesh_cpl_valid``
     - completion at E + 1
     - E + 1
     - 1.0, 1.1 and 1.2
   * - ``mesh_rgn_valid``
     - region at E + 1
     - E + 1
     - 1.0, 1.1 and 1.2
   * - ``mesh_rgn_done_valid``
     - done at E - 1, whose effect the reset clears
     - E - 1, so a done at E or later is ignored
     - 1.0, 1.1 and 1.2

A beat accepted at E is lost with the protocol state, as is every line not yet
completed. In releases 1.0 and 1.1, ``mesh_wr_ready`` is a register that E
still loads from the cycle before, so a beat can be accepted at E + 1, and it
is dropped because the input register takes its reset value at that edge. From
release 1.2 the register closes a cycle ahead of the reset, so no beat is
accepted in a cycle in reset.

``mesh_cpl_valid`` and ``mesh_rgn_valid`` are also registers that E still
loads from the state before the reset, so each can be high in the first cycle
in reset. A completion taken at E + 1 belongs to a line that every live path had
acknowledged before the reset, and one not taken then is lost. A region taken
at E + 1 is forgotten by the walker, as every copy in progress at the reset is,
and the log sweep after the reset sets its bit again. A done on
``mesh_rgn_done`` at E or later is ignored. One at an earlier edge reaches the
resync table, which the reset then clears, so no done before the reset has a
lasting effect.

.. list-table::
   :header-rows: 1

   * - port
     - core reset
     - div2 reset
     - div4 reset
   * - ``mesh_wr_ready``
     - low, and through the sweep after it
     - unaffected
     - unaffected
   * - ``mesh_cpl_valid``
     - low
     - unaffected
     - unaffected
   * - ``mesh_rgn_valid``
     - low
     - unaffected
     - unaffected
   * - ``mesh_rgn_done_valid``
     - dropped
     - unaffected
     - unaffected
   * - flit ``valid``
     - low
     - low
     - unaffected
   * - acknowledges
     - ignored
     - dropped
     - unaffected
   * - sideband ``ready``
     - low
     - unaffected
     - low
   * - AXI4-Lite readies
     - low
     - low
     - unaffected
   * - ``axi_bvalid``, ``axi_rvalid``
     - a response already valid is held until taken. A request already
       accepted is answered. A write that reaches the core while it is in
       reset has no effect.
     - low
     - unaffected

A sideband message accepted before a div4 reset reaches the path state. One
accepted before a core reset, at the div4 edge on which the core enters reset
at the latest, is lost with the path state, and both paths start down. A
message accepted after the release reaches the path state. A register write accepted before a div2 reset takes effect and loses its
response.
