===========================
Sunward-MRU release history
===========================

The 1.x line is Sunward-MRU with 201 tracker entries per path, the depth whose
first synthesis came nearest the instance estimate. Release 1.0 is laid out
from the frozen RTL, and each later release is a functional ECO on the routed
layout of the release before it. The RTL, bench and scripts of release 1.0 are
unchanged in this checkout, and every later release's RTL, bench and proof
changes are patches in ``eco/`` that make applies to a copy, so all three stay
buildable.

Releases 1.0, 1.1 and 1.2 are no longer signed off. Two faults stand in them,
and they are not mended or laid out again.

- A flagged resync entry is released with no request to the log. If a
  LOG_CLEAR comes while the copy engine holds the region, the sweep has
  cleared its bit, so a region written during its copy is never offered
  again, and the replicas can differ while the log is clean. All three
  releases have it.
- At the 480 ns round trip release 1.2 reads 77.26% of the line rate over the
  testbench's 20,000-cycle window, 98.40% scaled by 256/201, below the bar
  of 99%. The 1.x admission keeps four lines of room against RETIRE
  (HEAD - RETIRE at most ``TRACKER_DEPTH`` - 4), so a full tracker admits
  lines in bursts about one round trip apart, and the long-run rate is 77.0%.
  Every 1.x release has this admission at depth 201. ``signoff/pending``
  lists release 1.2's rate goal with its figure.

Their sign-off targets, ``make signoff_1_0``, ``signoff_1_1`` and
``signoff_1_2``, ran at the release commits below (``e08b0f2``, ``a792edb`` and
``da1e4c9``). They stay in the Makefile, outside ``make signoff`` and CI.

.. list-table::
   :header-rows: 1
   :widths: 10 12 48 30

   * - release
     - commit
     - change
     - run record
   * - 1.0
     - ``e08b0f2``
     - laid out from the frozen RTL
     - ``runs/release-1.0.rst``
   * - 1.1
     - ``a792edb``
     - functional ECO of the resync walker on release 1.0 (RS-1, RS-2)
     - ``runs/release-1.1.rst``
   * - 1.2
     - ``da1e4c9``
     - functional ECO of the ingress on release 1.1 (RR-1 to RR-5)
     - ``runs/release-1.2.rst``

The 2.x line is the full-depth derivative, at 256 tracker entries, built from
release 1.2's RTL with the patches of ``eco/d256.mk`` and judged by
``signoff/sunward_mru_d256.toml``. ``make signoff`` builds and judges its newest
release. Its figures and how it is built are in the README and in the
specification's sections on releases 2.0, 2.0.1 and 2.1.

.. list-table::
   :header-rows: 1
   :widths: 10 12 48 30

   * - release
     - commit
     - change
     - run record
   * - 2.0
     - ``5ae7dfe``
     - ``TRACKER_DEPTH`` 256 and the admission against the completion's read
       pointer, laid out afresh from synthesis in release 1.2's outline
     - ``runs/release-2.0.rst``
   * - 2.0.1
     - ``36ae616``
     - release 2.0's layout unchanged, with its open verification items
       settled (``mark_queue_backlog``, ``occupancy_top``, the walker-live
       proof and the pipeline model with release 2.0's admission)
     - ``runs/release-2.0.1.rst``
   * - 2.1
     - ``914b9dd``
     - a flagged resync entry sets its region's bit on release, a check of
       the divided port budgets, and the sideband structure waiver named bit
       by bit, laid out afresh from synthesis in the same outline, keep-out,
       pins and supply grid
     - ``runs/release-2.1.rst``

The review cases named here are those of the Sunward-MRU design review.


Release 1.0
===========

Release 1.0 is laid out from ``rtl/`` and judged by
``signoff/sunward_mru.toml``. Its clean sign-off is recorded in
``runs/release-1.0.rst``.

The RTL was frozen at commit ``3f06022``. A review of the changed architecture
after the freeze (cases CR-1 to CR-5) led to four RTL changes, each named in its
commit:

- the sideband port around a core reset (CR-1, and CR-4, which makes the core
  reset assert on a div4 edge),
- the admission stall of a path that comes up (CR-2),
- the mark and clear grants in the LOG_CLEAR command cycle (CR-3, found by the
  pipeline model).

CR-5 changed only the specification, which now follows the RTL. The RTL of
release 1.0 was last changed in commit ``aefdb52``, which is the new freeze.


Release 1.1
===========

Release 1.1 is release 1.0's routed layout with a functional ECO of the resync
walker, which fixes two faults in its handling of ``mesh_rgn_done`` found after
release 1.0 (RS-1 and RS-2). A second done on the port in the cycle before its
entry's release now restarts the wait, where release 1.0 lost it with no error.
A done for a region that waits at the offer is now refused with RGN_DONE, where
release 1.0 released the entry and cleared the region. The RTL and bench
changes are ``eco/rtl.patch`` and ``eco/bench.patch``.

What release 1.1 changes against 1.0:

- function: the outcome of a done around a release and at the offer, as the
  ports and registers document states for both releases in its section Dones,
- the walker's logic in the layout: 660 cells added and 386 removed, no start
  cell moved or resized, 2,463 nets routed again, the tree, placement and pins
  kept (the frozen figures, bounded by release 1.1's own targets),
- timing arcs at the completion port: ``mesh_rgn_done_number`` now feeds the
  release decision in the cycle it arrives, so its setup requirement rose by up
  to 275 ps at SS, inside its 375 ps budget, and other arcs moved by a few
  picoseconds (the integration notes, section Release 1.1),
- nothing else: outline, pins, LEF, scan chains, clock sources and tree cells,
  resets, budgets, supply grid and SRAM views are those of release 1.0.


Release 1.2
===========

Release 1.2 is release 1.1's routed layout with a functional ECO of the ingress
(RR-1 to RR-5). ``mesh_wr_ready`` now closes from the first core cycle in which
a core reset is in force, where releases 1.0 and 1.1 could take a beat in that
cycle and drop it (RR-5). The ingress skid register, the sequencer's full flag
and the completion's copy that fed it are removed with their logic. These are
339 scan flops that could never act once the admission stall became the only
flow control. The other four cases concern the ECO and its checks. The chains
are closed round the removed flops and their list regenerated (RR-1), the 20
leaf clock buffers left without sinks are removed and the frozen exceptions come
from the ECO's report (RR-2), hold at the mesh write inputs is repaired with new
cells only (RR-3), and the side-by-side proof allows core resets in any cycle
(RR-4).

A clean ``make signoff`` at commit ``f97baf9``, in a fresh clone whose build
folder was seeded with release 1.1's clean build (its unchanged layout stages
were kept, everything else ran anew), gave SIGNOFF PASS for all three
configurations with ``--record``. 28 checks passed for release 1.0, 29 for
release 1.1 and 29 for release 1.2, none pending. With its figures committed
(commit ``da1e4c9``, the release), release 1.2's configuration passed
``--release``. The project's own checks passed on all three layouts, each with
its failing case. The run is recorded in ``runs/release-1.2.rst`` and its
figures in ``runs/signoff.csv``.

What release 1.2 changes against 1.1:

- function: ``mesh_wr_ready`` is low from the edge at which a core reset takes
  effect (the ports and registers document, section Resets). Outside a core
  reset every port behaves as in release 1.1, which the side-by-side proof shows
  for the ingress and sequencer,
- scan: 339 scan flops fewer. Ten chains are shorter and chains 2, 10 and 12 now
  pass their data upright, so release 1.1's chain list and patterns do not apply
  (the integration notes, section Release 1.2),
- the layout: 1,905 cells removed (among them 20 leaf clock buffers left without
  sinks) and 465 added (457 of them hold buffers on the mesh write inputs), no
  start cell moved or resized, 3,384 nets routed again, 366 clock nets that lost
  no sinks kept as routed, the tree, placement and pins otherwise kept (the
  frozen figures, bounded by release 1.2's own targets),
- timing arcs at the mesh write inputs: their setup requirement fell by up to
  102 ps at SS, and ``mesh_wr_ready`` comes out 8 to 11 ps earlier,
- power 197.53 mW against 198.68 mW and cell area 10,269 um2 against
  10,499 um2 (92% and 87% of the saving estimated before the ECO),
- nothing else: outline, pins, LEF, clock sources, resets, budgets, supply grid
  and SRAM views are those of release 1.1.


Release 2.1
===========

Release 2.1 is release 2.0.1's RTL with ``eco/rtl_2_1_flag.patch``, synthesized
and laid out afresh in the same outline, keep-out, pins and supply grid, and
judged by ``signoff/sunward_mru_d256.toml``. ``make signoff`` builds it in the
derivative's copy, which takes the patch after ``eco/rtl_2_0_admission.patch``,
with ``eco/bench_2_1.patch`` after release 2.0.1's bench patch.

What release 2.1 changes against 2.0.1:

- function: a flagged resync entry sets its region's bit in the log on
  release, through the walker's request port (``clear_set`` beside
  ``clear_valid`` and ``clear_region``), so a region written while the copy
  engine held it is offered again after its done even when a LOG_CLEAR came
  during the copy. A clean entry clears the bit as before. The set waits for
  the log like a clear, holds off the scan and the mark walkers, and leaves
  the bank's mark filter alone. The bench run ``flag_across_clear`` covers it
  (the specification, section Release 2.1),
- constraints: ``constraints/func.sdc`` propagates the clocks itself before it
  measures the divider gate's arrival, once the clock tree is built, and stops
  with an error if no arrival reaches the gate. ``make port_budget_report``, in
  the layout checks at SS and FF with its bad case
  ``tests/cases/port_budget_no_correction``, holds every divided input
  minimum to minus the gate's late arrival and every output maximum to the
  budget plus it (the specification, section Port budgets),
- sign-off configuration: the structure waiver for unread sideband inputs names
  ``pa_sb_data[27:0]`` and ``pb_sb_data[27:0]`` bit by bit, so a sideband whose
  code bits 31 to 28 go unread fails the structure check, and the fault
  ``sideband_code_unread`` shows it,
- the layout: synthesis, placement, clock tree, scan chains and routing are
  new. The routed ECO delays two first-level branches of the core tree and the
  divider's phase registers, because the root's wire to the west branch runs
  round the keep-out. Outline, keep-out, pins and pin order, clock sources,
  resets, budgets, supply grid and SRAM views are those of release 2.0.1.

``make signoff`` at ``5ee9cd6`` gave SIGNOFF PASS with 30 checks passed: setup
+4.7 ps, hold +13.6 ps, 207.6 mW, core skew 61.7 ps at SS and 70.6 ps at FF
(``runs/release-2.1.rst``).


Targets and results of the 1.x line
===================================

Release 1.2's figures are from the clean ``make signoff`` at commit ``f97baf9``,
released as ``da1e4c9`` (``runs/release-1.2.rst``). Those of releases 1.0 and
1.1 are from the clean run at ``a792edb`` (``runs/release-1.1.rst``), which the
1.2 run reproduced to the last digit. Each figure comes from the sign-off run
``full`` of its release, or from the project's own checks of that run on its
parasitics, except the line rate. That is the locked testbench's figure over
its 20,000-cycle window, where the release runs had read 77.75% (99.02%
scaled) over a 4,000-cycle window.

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 24 20

   * - target
     - bar
     - release 1.2
     - release 1.1
     - release 1.0
   * - setup at SS, both modes
     - no negative slack, 5% OCV, 3% uncertainty
     - +31.1 ps worst (func at SS), shift +137.7 ps
     - +30.9 ps worst (func at SS), shift +137.5 ps
     - +30.7 ps, shift +137.4 ps
   * - hold at SS and FF, both modes
     - no negative slack, 8 ps uncertainty
     - +7.8 ps worst (shift at FF), func +11.0 ps at FF and +30.7 ps at SS
     - +8.1 ps worst (shift at FF), func +11.6 ps at FF and +30.7 ps at SS
     - +3.6 ps (shift at FF), func +6.7 and +30.7 ps
   * - instances
     - about 49,000 with 20 macros
     - 53,152 cells at synthesis of the patched RTL; 70,718 placed (465 added by
       the ECO, 1,905 removed)
     - 54,529 cells at synthesis of the patched RTL; 72,158 placed (660 added by
       the ECO, 386 removed)
     - 54,293 at synthesis (14,340 registers, TRACKER_DEPTH 201), 71,884 placed
   * - ECO frozen figures
     - each ECO's own bounds
     - 465 cells added (700), 1,905 removed (1,905), 0 resized (0), 0 moved (0),
       3,384 nets rerouted (4,500); power 197.53 mW (197.68), cell area 10,269
       um2 (10,286)
     - 660 cells added (700), 386 removed (400), 0 resized (0), 0 moved (0),
       2,463 nets rerouted (3,000)
     - not applicable
   * - outline
     - 1.4:1, 53% starting utilization
     - the same outline, 55.34% routed
     - 292.572 x 208.980 um (61,142 um2), 55.77% routed
     - the same outline, 52.99% at the floorplan, 55.71% routed
   * - keep-out
     - 9% square, no cells or M1 to M7 routing
     - the same, kept by the frozen check
     - 74.20 um square at (97.52, 104.62), kept by the frozen check
     - the same, 15 floorplan checks pass
   * - insertion from the ``clk_core`` pin
     - 350 ps core, 420 ps divided
     - core 262.9 ps (late arrival 283.3), div2 239.2, div4 226.6, at SS
     - core 260.5 ps (late arrival 281.1), div2 239.2, div4 226.1, at SS
     - core 260.5 ps, div2 237.3, div4 226.2
   * - skew in each domain
     - 80 ps
     - core 57.9 ps with the SRAM clock pins, div2 16.2, div4 2.3, at SS; 51.1,
       23.6 and 2.3 at FF
     - core 57.9 ps with the SRAM clock pins, div2 16.3, div4 2.3, at SS; 51.8,
       23.7 and 2.3 at FF
     - core 57.9, div2 14.4, div4 2.3 at SS; 51.8, 22.8, 2.3 at FF
   * - skew at crossing registers
     - 80 ps
     - at most 38.9 ps at SS and 48.8 ps at FF, every crossing
     - at most 37.6 ps at SS and 47.5 ps at FF, every crossing
     - at most 37.6 ps at SS and 47.5 ps at FF
   * - SLVT share
     - at most 25% of cells
     - 4.4%
     - 4.4%
     - 4.2%
   * - first ingress beat to flits
     - at most 11 core cycles
     - 8 cycles
     - 8 cycles, worst of workload, short_rtt and path_up
     - 8 cycles
   * - path-down message to last flit
     - at most 12 core cycles
     - 11 cycles worst case behind another message (analysis of the sideband
       ready), 7 cycles for a message alone
     - the same
     - the same
   * - line rate at the 480 ns round trip
     - 99% of one line every two cycles, scaled by depth/256
     - 77.26% at depth 201, 98.40% scaled, below the bar
     - the same
     - the same
   * - peak rate, short round trip
     - 99%
     - 100%
     - 100%
     - 100%
   * - static IR drop
     - 2% per rail
     - 1.19% on VDD (8.31 mV), 1.19% on VSS (8.36 mV), at 197.5 mW
     - 1.22% on VDD (8.55 mV), 1.23% on VSS (8.58 mV), at 198.7 mW
     - 1.22% on VDD (8.55 mV), 1.23% on VSS (8.58 mV), at 198.7 mW
   * - mutants caught
     - 85% of 30, 70% of 20 in control logic
     - 100% and 95%, on the patched RTL
     - 96.7% and 95%, on the patched RTL
     - 96.7% and 95%
   * - coverage
     - 90% of lines and branches
     - 99.8% of lines, 99.7% of branches, on the patched RTL
     - 99.3% of lines, 98.4% of branches, on the patched RTL
     - 99.3% of lines, 98.4% of branches

The power and IR drop count the SRAMs' typical-only Liberty power plus the
specification's 7 and 4 mW per macro, and the slack of paths at the SRAMs rests
on their typical-only timing model, so those figures are estimates.

Kept open on the 1.x line are the thin hold margin at the completion number
registers (+7.8 ps in shift and +11.0 ps in func at FF in release 1.2, +8.1 and
+11.6 ps in release 1.1) and the typical-only SRAM views.


Building each release
=====================

- Release 1.0: ``make layout`` builds it from ``rtl/`` to GDS, with its views,
  in ``build/flow/results/asap7/sunward_mru/base``. ``make signoff_1_0`` judges
  it with ``signoff run signoff/sunward_mru.toml``.
- Release 1.1: after ``make layout``, ``make layout_1_1`` copies the project to
  ``build/eco/src``, applies ``eco/rtl.patch`` and ``eco/bench.patch``,
  synthesizes the copy, derives the gate changes of the walker's registers from
  the two netlists (``eco/cone_patch.py``), runs the ECO script
  (``eco/functional_eco.tcl``) on release 1.0's final database in the flow
  variant ``eco``, then the layout's repair stage and the finish, writes the
  frozen exceptions and the copy's views, and compares them with release 1.0's.
  ``make signoff_1_1`` judges it with ``signoff run
  signoff/sunward_mru_eco.toml``, with the patched copy as its design.
- Release 1.2: after ``make layout_1_1``, ``make layout_1_2`` copies the project
  to ``build/eco12/src``, applies release 1.1's patches and
  ``eco/rtl_1_2_reset_entry.patch``, ``eco/rtl_1_2_recovery.patch``,
  ``eco/bench_1_2.patch`` and ``eco/proofs_1_2.patch``, synthesizes the copy,
  derives the gate changes from release 1.1's layout netlist
  (``eco/recovery_patch.py``), runs the ECO script (``eco/recovery_eco.tcl``) on
  release 1.1's final database in the flow variant ``eco12``, then the finish,
  writes the frozen exceptions and the copy's views, and compares them with
  release 1.1's. ``make signoff_1_2`` judges it with ``signoff run
  signoff/sunward_mru_eco12.toml``, with the patched copy as its design.

Each of ``signoff_1_0``, ``signoff_1_1`` and ``signoff_1_2`` first builds its
layout and those it starts from. It then runs its sign-off with ``--record`` and
the project's own checks on that layout: the four-state simulations, scan flush,
reset state on the routed netlist, the crossing and clock tree reports at SS and
FF, the touched paths' slack, and the views check, each with its failing case.
Up to release 1.2 one ``make signoff`` did all three, and the release records
name it so. These targets signed each release off at its release commit. They
run outside ``make signoff`` and CI, and the layouts they build keep both
faults of the 1.x line. ``make signoff`` (``signoff_2_0``) builds the newest
release of the 2.x line with ``make layout_2_0`` and judges it.

At release 1.2, ``make ci`` passed on a clean clone with an empty HOME and no
other environment than PATH in 11 minutes (631 s) at the release commit
``da1e4c9``, alone on the machine, and in 13 minutes (781 s) at ``f97baf9``
beside the clean run's release 1.2 views stage. CI then ran release 1.0's
function checks, release 1.2's lock, design and bench checks with release 1.2's
two proofs and the ingress proof of release 1.0, and release 1.0's layout to the
clock tree with its checks.

In this checkout the targets below act on release 1.0, and in a patched copy on
that copy.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - what it does
   * - ``make place``
     - synthesis, floorplan and placement. Each stage reruns only when its
       inputs change.
   * - ``make layout``
     - every stage to GDS, the hand-off views, the layout picture and the
       supply feed points
   * - ``make views``
     - the hand-off views in ``build/views`` from the routed layout: GDS, LEF,
       Liberty and SDC of both modes at each corner, netlist, SPEF, pin order,
       scan chains, crossing report and divider-phase result (the integration
       notes)
   * - ``make views_check VIEWS_RUN=full``
     - the views against each other and against the setup and hold figures of
       the sign-off run ``build/signoff/full``. ``make views_check_bad`` runs
       its failing case.
   * - ``make layout_1_1``
     - release 1.1 from release 1.0's layout: patched copy, its synthesis, the
       ECO, repair and finish, frozen exceptions, views and their comparison
       with release 1.0's
   * - ``make layout_1_2``
     - release 1.2 from release 1.1's layout: patched copy, its synthesis, the
       recovery ECO and finish, frozen exceptions, views and their comparison
       with release 1.1's
   * - ``make signoff_1_0``, ``make signoff_1_1``, ``make signoff_1_2``
     - each release's layout, its whole sign-off run with ``--record``, the
       four-state simulations, the layout checks and touched paths on the
       sign-off's parasitics and the views check. Each fails if any of them
       fails.
   * - ``make recovery_proof recovery_proof_bad``, ``make
       ingress_full_proof_1_2 ingress_full_proof_1_2_bad``
     - release 1.2's side-by-side proof against the reset entry copy and its
       occupancy proof, each with its failing case
   * - ``make eco_source``, ``make eco_source_bench``
     - the patched copy in ``build/eco/src``, or a copy with only the bench
       patch on release 1.0's RTL in ``build/eco/bench_only``
   * - ``make eco_function``
     - release 1.1's lock, design, bench, coverage and mutant checks on the
       patched copy
   * - ``make touched_paths CHECK_STAGE=6_final CHECK_SPEF_SLOW=...
       CHECK_SPEF_FAST=...``
     - setup and hold slack at the registers that the ECO changes and at the
       completion number registers, both modes at SS and FF.
       ``make touched_paths_bad`` runs its failing case.
   * - ``make layout_checks CHECK_STAGE=6_final CHECK_SPEF_SLOW=...
       CHECK_SPEF_FAST=...``
     - the project's own checks on the routed layout
   * - ``make bench``
     - the twelve testbench runs
   * - ``make four_state``
     - the divider-phase and reset-state simulations with their failing cases
   * - ``make ingress_full_proof ingress_full_proof_bad``
     - the k-induction proof that the ingress skid register stays empty, and
       its failing case
   * - ``make model``
     - both protocol models (Murphi, outside ``make signoff``) with their
       bad cases, six since release 2.0.1, which adds the pipeline model with
       release 2.0's admission
