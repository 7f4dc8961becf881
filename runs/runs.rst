Runs
====

Every run that decided something in the flow, in order. All timing is at the slow corner
(1.08 V, 125 C) with 5% OCV, 0.25 ns setup uncertainty, ideal clocks and parasitics estimated
from placement, with scan flops, lockup latches and clock gates in. Placed cells leave out pads,
corner and filler cells and count taps and ties. Utilization is cell and macro area over the
core, and at the chip over the core outside the partition outlines. Up to run 11 no run reached
global routing, so overflow is the global placer's final figure and there is no DRC count. Run 12
gives the sign-off figures of the routed partition (slow-corner setup, fast-corner hold, extracted
parasitics, propagated clocks) and the global router's overflow. Runs 14 to 16 give the chip's
slack after the tree or after the global route repair, with propagated clocks and estimated
parasitics, and the detailed router's violation count. Runs 21 to 23 give the sign-off command's
worst setup and hold over both modes and every corner, on its own extraction, and the detailed
router's violation count. Runs 27, 28 and 31 give the same, with the placed cell area and the routed
utilization (run 27's is placed); runs 25 and 26 give the ECO's or the flat check's figures.
Run 32 gives run 28's figures from a part of the sign-off command's checks, with the global
router's final overflow. Run 33 gives the hand-off read test's worst setup and hold over both
levels, both modes and the slow and fast corners, on the hand-off's own views. Runs 34, 36
and 37 give the figures of the sign-off command's whole runs, with placed cells as it counts
them. Run 35 gives the flat check's worst setup and hold and the global router's overflow after
repair. Run 38 gives the flat check's figures on run 36's layout as the check now reads it (each
corner's own extraction, the Liberty that sign-off reads). Runs 39 and 40 give the figures of the
sign-off command's whole runs and release bars, with the cells that synthesis gives and that the
own check ``cells_placed`` counts at placement. Runs 41 to 46 and 48 build the clock gates of release 1.1, and give the sign-off
command's figures where it ran, whole (runs 44 and 46) or in part, and the ECO's where it did not.
Run 47 timed the bench. Runs 49 and 50 are release 1.1's build and release bars. Runs 51 to 55
trace the tie-shared placement, meet ``shift`` removal on the reset side, prove the comparison
enables given their causes and build release 1.2's design, each with the figures that it names,
and runs 56 and 57 are release 1.2's build and release bars. Runs 63 to 65 give the chip ECO's own figures where they say so, runs 68
and 69 the placed partition's slack and its routed utilization, the trials of runs 82, 84, 86 and 89 each with the
figures that they name, and the other runs from 58 on the figures of the sign-off command's whole
runs or release bars. Run 91 rebuilt release 1.4 to measure the faults that release 1.4.1 mends,
and its and run 92's figures are those that they name.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells, synthesis / placed
     - Utilization
     - Record
   * - 1
     - demod
     - placed
     - -2.032
     - -27.8
     - -0.504
     - 0.10
     - n/a
     - 345,090
     - 13,574 / 16,238
     - 53.95%
     - :doc:`placement_repair`
   * - 1
     - giresun_rx
     - placed
     - -3.718
     - -691.8
     - -0.461
     - 0.10
     - n/a
     - 562,684
     - not kept / 35,149
     - 47.78%
     - :doc:`placement_repair`
   * - 2
     - both
     - early sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`early_signoff`
   * - 3
     - demod
     - placed, repaired
     - +0.545
     - 0
     - -0.518
     - 0.10
     - n/a
     - 355,446
     - 13,631 / 16,992
     - 54.99%
     - :doc:`placement_repair`
   * - 3
     - giresun_rx
     - placed, repaired
     - +0.060
     - 0
     - -0.281
     - 0.10
     - n/a
     - 556,649
     - 30,580 / 35,123
     - 47.54%
     - :doc:`placement_repair`
   * - 4
     - giresun_rx
     - placed, columns from unit areas
     - -2.440
     - -38.0
     - -0.008
     - 0.10
     - n/a
     - n/a
     - 30,580 / n/a
     - 51.56%
     - :doc:`chip_floorplan`
   * - 5
     - giresun_rx
     - placed, bands fenced
     - -6.504
     - -183.6
     - +0.051
     - 0.10
     - n/a
     - n/a
     - 30,580 / n/a
     - 51.59%
     - :doc:`chip_floorplan`
   * - 6
     - giresun_rx
     - placed, register file west
     - -3.230
     - -73.4
     - -0.350
     - 0.10
     - n/a
     - n/a
     - 30,580 / n/a
     - 51.46%
     - :doc:`chip_floorplan`
   * - 7
     - giresun_rx
     - placed, repaired after legalization
     - -0.556
     - -5.7
     - -0.004
     - 0.10
     - n/a
     - n/a
     - 30,580 / 35,270
     - 52.10%
     - :doc:`placement_repair`
   * - 8
     - demod
     - placed, repaired, widths free
     - +1.232
     - 0
     - -0.481
     - 0.10
     - n/a
     - 342,501
     - 13,631 / 16,112
     - 53.69%
     - :doc:`placement_repair`
   * - 8
     - giresun_rx
     - placed, repaired, widths free
     - +0.537
     - 0
     - -0.308
     - 0.10
     - n/a
     - 567,113
     - 30,580 / 36,173
     - 52.14%
     - :doc:`placement_repair`
   * - 9
     - giresun_rx
     - equivalence of the placed netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`chip_equivalence`
   * - 10
     - demod
     - CI checks on bad inputs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`ci_checks`
   * - 11
     - giresun_rx
     - scan shift through chain 8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`scan_falling_edge`
   * - 12
     - demod
     - routed, GDS
     - +1.224
     - 0
     - +0.073
     - 0 (global route)
     - 0
     - 356,956
     - 13,631 / 17,135
     - 55.1%
     - :doc:`first_full_pass`
   * - 12
     - giresun_rx
     - clock tree; global route failed
     - +0.57
     - 0
     - +0.10
     - 22,568 tracks
     - n/a
     - n/a
     - 30,580 / n/a
     - 51.64%
     - :doc:`first_full_pass`
   * - 13
     - demod
     - placed, repaired (CI from a clean checkout)
     - +1.244
     - 0
     - -0.486
     - 0.10
     - n/a
     - 342,831
     - 13,631 / 16,136
     - 53.72%
     - :doc:`placement_repair`
   * - 13
     - giresun_rx
     - placed, repaired, channelizer pipelined
     - +0.308
     - 0
     - +0.004
     - 0.10
     - n/a
     - 569,350
     - 30,197 / 34,299
     - 51.35%
     - :doc:`placement_repair`
   * - 14
     - giresun_rx
     - clock trunk; global route failed
     - +0.73
     - 0
     - +0.10
     - 8,654 tracks
     - n/a
     - n/a
     - 30,061 / 34,302
     - 51.16%
     - :doc:`chip_clock_and_routing`
   * - 15
     - giresun_rx
     - SRAM ties beside their pins; detailed route
     - +0.60
     - 0
     - +0.10
     - 0 (3,211 over the adjusted capacity)
     - 20
     - n/a
     - 30,061 / n/a
     - n/a
     - :doc:`chip_clock_and_routing`
   * - 16
     - giresun_rx
     - detailed route
     - +0.566
     - 0
     - +0.103
     - 0 (4,608 over the adjusted capacity)
     - 0
     - 565,207
     - 30,061 / 34,196
     - 51.21%
     - :doc:`chip_clock_and_routing`
   * - 16
     - giresun_rx
     - extracted, top with the partitions' views
     - -0.005
     - -0.005
     - -0.029 (fast)
     - n/a
     - 0
     - 565,207
     - 30,061 / 34,196
     - 51.21%
     - :doc:`chip_clock_and_routing`
   * - 17
     - giresun_rx
     - sign-off read of the routed chip (sdc, constrained, exceptions, placement)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 592,400
     - 29,835 / 36,291
     - n/a
     - :doc:`chip_signoff_read`
   * - 18
     - giresun_rx
     - placed, repaired, channelizer registers on gated clocks
     - +1.163
     - 0
     - +0.033
     - 0.10
     - n/a
     - 537,634
     - 26,904 / 30,907
     - 51.27%
     - :doc:`cell_count_sharing`
   * - 18
     - giresun_rx
     - placed, repaired, gated clocks and two shared rotators
     - +0.583
     - 0
     - +0.033
     - 0.10
     - n/a
     - 534,089
     - 26,276 / 30,278
     - 51.24%
     - :doc:`cell_count_sharing`
   * - 18
     - giresun_rx
     - placed, repaired, rotators of one kind
     - +1.184
     - 0
     - +0.019
     - 0.10
     - n/a
     - 532,463
     - 25,881 / 29,940
     - 51.28%
     - :doc:`cell_count_sharing`
   * - 19
     - demod
     - rows cut under halos; drc and lvs
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (decks)
     - n/a
     - 13,631 / n/a
     - n/a
     - :doc:`chip_finishing`
   * - 20
     - giresun_rx
     - sealed and filled GDS; drc and lvs
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (decks)
     - n/a
     - n/a
     - n/a
     - :doc:`chip_finishing`
   * - 21
     - giresun_rx
     - routed, shift timed in the flow (sign-off)
     - +0.160
     - 0
     - -0.017 (shift, fast)
     - n/a
     - 0
     - n/a
     - 29,745 / 36,444
     - n/a
     - :doc:`chip_timing_closure`
   * - 22
     - giresun_rx
     - ECO on the routed chip (sign-off)
     - +0.160
     - 0
     - +0.083
     - n/a
     - 0
     - n/a
     - 29,745 / 36,556
     - n/a
     - :doc:`chip_timing_closure`
   * - 23
     - demod
     - routed, both modes repaired (sign-off)
     - +0.607
     - 0
     - +0.069
     - n/a
     - 0
     - n/a
     - 13,631 / 17,199
     - n/a
     - :doc:`chip_timing_closure`
   * - 24
     - both
     - routed, flat with both extractions (own checks)
     - -0.037
     - -0.037
     - -0.084
     - n/a
     - n/a
     - 592,400 + 4 x 356,956
     - n/a
     - 55.14% partition, 52.72% top
     - :doc:`own_checks_routed`
   * - 25
     - both
     - routed with hold repair in both modes, 9% growth (own checks)
     - +0.337 (ECO)
     - 0
     - +0.087 (ECO)
     - n/a
     - 0
     - 358,754 partition, 598,177 top
     - n/a
     - 54.35% partition, 52.66% top
     - :doc:`rtl_freeze`
   * - 26
     - giresun_rx
     - routed, growth 12% and 14%, shift balance of the SPI mux (own checks)
     - +0.603 (flat)
     - 0
     - +0.060 (flat)
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
     - :doc:`rtl_freeze`
   * - 27
     - giresun_rx
     - ECO on the routed chip, clock gates balanced (sign-off)
     - +0.773
     - 0
     - +0.092
     - n/a
     - 0
     - 535,210 (placed)
     - 26,291 / 30,461
     - 49.58% (placed)
     - :doc:`channelizer_clock_gates`
   * - 28
     - both
     - RTL freeze, whole sign-off of both levels
     - +0.363 partition, +0.289 chip
     - 0
     - +0.072 partition, +0.097 chip
     - n/a
     - 0 (decks and router)
     - 358,370 partition, 569,705 chip
     - 13,631 / 16,039 partition, 26,249 / 30,692 top
     - 53.39% partition, 51.44% top
     - :doc:`rtl_freeze`
   * - 29
     - both
     - bench, mutant closure on the frozen RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`mutants_closure`
   * - 30
     - both
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`reset_tests`
   * - 31
     - giresun_rx
     - routed again with the clock branches balanced on the routed extraction in the ECO (sign-off slack, clocks, electrical)
     - +0.611
     - 0
     - +0.097
     - n/a
     - 0
     - 575,158 chip
     - 26,249 / 30,643 top
     - 51.73% top
     - :doc:`chip_skew_closure`
   * - 32
     - demod
     - routed, placement density 0.46 instead of 0.60 (part of sign-off, not kept)
     - +0.343
     - 0
     - +0.062
     - 0 (global route)
     - 0 (router)
     - 359,551
     - 13,631 / 16,260
     - 53.50%
     - :doc:`partition_density`
   * - 33
     - both
     - hand-off views at three corners, read back by the read test
     - +0.364 partition, +0.289 chip
     - 0
     - +0.072 partition, +0.097 chip
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`handoff_views`
   * - 34
     - both
     - whole sign-off runs from a clean checkout of 2a855a6 (partition PASS; chip FAIL, a net named as its cell)
     - +0.363 partition, +0.611 chip (15 clock nets unannotated)
     - 0
     - +0.072 partition, +0.097 chip
     - n/a
     - 0
     - 358,371 partition, 575,158 chip
     - 13,629 / 17,105 partition, 26,219 / 33,531 top
     - 53.39% partition, 51.73% top
     - :doc:`closure`
   * - 35
     - giresun_rx
     - east column trials; attempt 3 (register fence) routed, with own checks, not kept
     - +0.029 (flat)
     - 0
     - +0.021 (flat)
     - 1,285
     - 0 (router)
     - 566,488
     - n/a
     - 51.27% top
     - :doc:`east_column_trials`
   * - 36
     - both
     - closure and release build: whole sign-off runs, own checks and hand-off from a clean checkout
     - +0.363 partition, +0.552 chip
     - 0
     - +0.072 partition, +0.093 chip
     - n/a
     - 0
     - 358,371 partition, 575,158 chip
     - 13,629 / 17,105 partition, 26,219 / 33,531 top
     - 53.39% partition, 51.73% top
     - :doc:`closure`
   * - 37
     - both
     - the sign-off command's release bars on run 36's build
     - as run 36
     - 0
     - as run 36
     - n/a
     - 0
     - as run 36
     - as run 36
     - as run 36
     - :doc:`release_1_0`
   * - 38
     - both
     - readings on run 36's layout: flat timing on each corner's extraction, kit revision 0.1.4, east column share of every cell, hand-off constraints and netlists
     - +0.659 (flat)
     - 0
     - +0.070 (flat)
     - n/a
     - n/a
     - as run 36
     - as run 36
     - as run 36
     - :doc:`release_1_0_1`
   * - 39
     - both
     - release 1.0.1 build: whole sign-off runs, own checks and hand-off from a clean checkout
     - +0.363 partition, +0.548 chip
     - 0
     - +0.072 partition, +0.075 chip
     - n/a
     - 0
     - 358,371 partition, 574,711 chip
     - 13,629 / 16,039 partition, 26,219 / 30,643 top
     - 53.39% partition, 51.71% top
     - :doc:`release_1_0_1`
   * - 40
     - both
     - the sign-off command's release bars on run 39's build
     - as run 39
     - 0
     - as run 39
     - n/a
     - 0
     - as run 39
     - as run 39
     - as run 39
     - :doc:`release_1_0_1`
   * - 41
     - both
     - partition gated, top as release 1.0.1, local build; the sign-off command's slack, clocks, electrical and power
     - +0.350 partition, +0.250 chip
     - 0
     - +0.049 partition, +0.078 chip
     - n/a
     - not run
     - not run
     - not run
     - not run
     - :doc:`power_gating_builds`
   * - 42
     - both
     - both levels gated, local build; outlines grown over the die goals, a trunk branch over its fanout
     - +0.350 partition, +0.260 chip
     - 0
     - +0.049 partition, +0.077 chip
     - n/a
     - 0 partition, chip not run
     - 370,830 partition
     - 14,242 / not counted partition
     - not counted
     - :doc:`power_gating_builds`
   * - 43
     - both
     - as run 42 in the frozen outlines, trunk groups capped at 8 loads, local build to the ECO
     - +0.532 (ECO, slow)
     - not run
     - +0.301 (ECO, slow)
     - n/a
     - not run
     - not run
     - 14,242 / 16,805 partition, 31,346 top
     - 52.73% partition, 50.26% top (placed)
     - :doc:`power_gating_builds`
   * - 44
     - both
     - ``make signoff`` from a clean clone of commit 96b9f16: partition passes all but record, chip fails mutants, slew, levels and record, own checks fail
     - +0.326 partition, +0.247 chip
     - 0
     - +0.072 partition, +0.027 chip
     - n/a
     - 0
     - 369,460 partition, 590,270 chip
     - 14,242 partition, 27,008 top / 98,566 placed
     - 54.46% partition, 52.55% top
     - :doc:`power_gating_builds`
   * - 45
     - both
     - RTL of commit 684df81 (held word ungated, no repeated load conditions), ECO with design repair, local build; slack, clocks, electrical, power, mutants, own layout and four-state checks
     - +0.276 partition, +0.224 chip
     - 0
     - +0.055 partition, +0.092 chip
     - n/a
     - not run
     - not counted
     - not counted / 94,435 placed
     - 53.72% partition, 52.17% top
     - :doc:`power_gating_builds`
   * - 46
     - both
     - ``make signoff`` from a clean clone of commit 10a4aa6 (layout equal to run 45's): every check passes but record, and the chip's levels check that carries it; own checks pass with three open items
     - +0.276 partition, +0.224 chip
     - 0
     - +0.055 partition, +0.092 chip
     - n/a
     - 0
     - 361,813 partition, 583,348 chip
     - 13,557 partition, 25,768 top / 94,435 placed
     - 53.72% partition, 52.17% top
     - :doc:`power_gating_builds`
   * - 47
     - both
     - bench timing: the sign-off command's bench builds of release 1.0.1's RTL and the gated RTL, timed in turn on an idle machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`power_recovery`
   * - 48
     - chip
     - commit 968a14a, local and clean builds of the top (partition of run 46): SRAM ties shared, ECO power recovery; sign-off command's placement, routing, power, slack, electrical, clocks and constraints pass; own check kit_revision fails at revision 0.1.4 (-0.199 ns); taken back
     - +0.085 chip
     - 0
     - +0.092 chip
     - n/a
     - 0
     - 572,971 chip
     - 25,768 top / 93,555 placed
     - 51.62% top
     - :doc:`power_gating_builds`
   * - 49
     - both
     - release 1.1's build: ``make signoff`` and ``make handoff`` from a clean clone of commit cb9136c (layout equal to run 46's); both whole runs SIGNOFF PASS, own checks pass with three open items, read test passes
     - +0.276 partition, +0.224 chip
     - 0
     - +0.055 partition, +0.092 chip
     - n/a
     - 0
     - 361,813 partition, 583,348 chip
     - 13,557 partition, 25,768 top / 94,435 placed
     - 53.72% partition, 52.17% top
     - :doc:`release_1_1`
   * - 50
     - both
     - release bars on run 49's build: SIGNOFF PASS at both levels
     - as run 49
     - 0
     - as run 49
     - n/a
     - 0
     - as run 49
     - as run 49
     - as run 49
     - :doc:`release_1_1`
   * - 51
     - chip
     - release 1.1's design (commit cb9136c) with run 48's SRAM tie sharing alone, to the ECO: +0.146 ns before and +0.058 ns after it (ECO's figures), traced to the routed clock balance and the placement repair; with the balance held by launch slack the ECO keeps +0.146 ns, and the sign-off command's slack check reads +0.147 ns and +0.092 ns
     - +0.147 chip
     - n/a
     - +0.092 chip
     - n/a
     - 0
     - n/a
     - 25,768 top / n/a
     - n/a
     - :doc:`tie_sharing_trace`
   * - 52
     - chip
     - release 1.1's design with delay cells on the ``rst_n`` tree for ``shift`` removal, to the ECO (ECO's and own checks' figures): no reset pin misses removal before the ECO, the ECO's hold buffers 307 to 230, flat setup +0.110 ns
     - +0.110 flat
     - n/a
     - +0.097 chip
     - n/a
     - 0
     - n/a
     - 25,768 top / n/a
     - n/a
     - :doc:`shift_reset_removal`
   * - 53
     - both
     - proofs of the comparison enables given their causes, against releases 1.1 and 1.0.1: one change of seven in the partition and none of seven at the top could be proved
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`enable_proofs`
   * - 54
     - both
     - local build with the partition's output word pins and the CCK correlator's third level on delayed enables, shared ties at both levels, the balance held by launch slack, the shift reset delays and the ECO at both revisions, to the own checks (own checks' figures)
     - +0.328 flat (+0.214 at revision 0.1.4)
     - n/a
     - +0.076 flat
     - n/a
     - 0
     - 356,934 partition, 577,505 chip
     - 13,363 partition / 90,430 placed
     - 53.25% partition, 51.86% top
     - :doc:`release_1_2`
   * - 55
     - both
     - local build of release 1.2's design (the output word pins alone on a delayed enable), to the own checks: the ECO takes the slow corner from -0.003 to +0.374 ns and the later revision from -0.120 to +0.154 ns (own checks' figures)
     - +0.281 flat (+0.154 at revision 0.1.4)
     - n/a
     - +0.069 flat
     - n/a
     - 0
     - n/a
     - n/a / 91,445 placed
     - 53.36% partition, 51.81% top
     - :doc:`release_1_2`
   * - 56
     - both
     - first clean build of release 1.2's design (commit b565363), ``make signoff``: own checks pass; the partition's whole run fails the sign-off command's ``record`` check on its wire length (778,365 um against 797,475 um), and its release bars (run 57) the same; the wire lengths are recorded again and the chip's whole run is stopped
     - +0.337 partition
     - 0
     - +0.068 partition
     - n/a
     - 0
     - 358,110 partition
     - 13,540 partition / 91,445 placed
     - 53.36% partition, 51.81% top
     - :doc:`release_1_2`
   * - 57
     - demod
     - release bars on run 56's build: SIGNOFF FAIL on ``record`` alone (29 passed)
     - as run 56
     - 0
     - as run 56
     - n/a
     - 0
     - as run 56
     - as run 56
     - as run 56
     - :doc:`release_1_2`
   * - 58
     - both
     - release 1.2's build: ``make signoff`` and ``make handoff`` from a clean clone of commit fb61468 (layouts equal to run 56's); both whole runs SIGNOFF PASS, own checks pass with two open items, read test passes
     - +0.337 partition, +0.279 chip
     - 0
     - +0.068 partition, +0.099 chip
     - n/a
     - 0
     - 358,110 partition, 576,490 chip
     - 13,540 partition, 25,723 top / 91,445 placed
     - 53.36% partition, 51.81% top
     - :doc:`release_1_2`
   * - 59
     - both
     - release bars on run 58's build: SIGNOFF PASS at both levels
     - as run 58
     - 0
     - as run 58
     - n/a
     - 0
     - as run 58
     - as run 58
     - as run 58
     - :doc:`release_1_2`
   * - 60
     - chip
     - ADC format ECO on release 1.2's routed chip (a rebuild equal to run 58's), 50 cells added, 1 removed, none moved; whole run of ``giresun_rx_adc_format`` SIGNOFF PASS, figures recorded; own checks pass with two open items
     - +0.275 chip
     - 0
     - +0.099 chip
     - n/a
     - 0
     - 577,360 chip
     - 25,648 top / 91,445 placed, 99,739 routed
     - 51.85% top
     - :doc:`eco_adc_format`
   * - 61
     - both
     - release 1.3's build: ``make signoff`` from a clean clone of commit 250c71d; release 1.2's chip and the ECO's result equal run 60's DEFs; both whole runs SIGNOFF PASS (30 and 32 checks); its own checks did not start (two makes patched one copy twice), and ran on the same build at commit a07a4a3 with ``make handoff``
     - +0.337 partition, +0.275 chip
     - 0
     - +0.068 partition, +0.099 chip
     - n/a
     - 0
     - 358,110 partition, 577,360 chip
     - 13,540 partition, 25,648 top / 91,445 placed
     - 53.36% partition, 51.85% top
     - :doc:`release_1_3`
   * - 62
     - both
     - release bars on run 61's build: ``demod`` SIGNOFF PASS (30 checks); ``giresun_rx_adc_format`` had not ended when the build stopped (every check it had reached passed), and run 67 ran it again
     - as run 61
     - 0
     - as run 61
     - n/a
     - 0
     - as run 61
     - as run 61
     - as run 61
     - :doc:`release_1_3`
   * - 63
     - both
     - both levels from the RTL that holds ``ADC_FORMAT`` (commit 6352c39), through the chip's timing ECO; the sign-off command's slack check on the chip: ``spi_miso`` in ``shift`` keeps +0.017 ns, and the ECO reads -0.060 ns there at revision 0.1.4, because the ``host_clk`` mux was placed 1.6 mm from its pad
     - +0.017 chip (shift)
     - 0
     - +0.097 (ECO's)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`clock_mux_regions`
   * - 64
     - both
     - release 1.2 (tag ``v1.2``) rebuilt with the same tools in a clone of its own, through the chip's timing ECO: release 1.2's figures again
     - +0.281 chip (shift, ECO's)
     - 0
     - +0.099 (ECO's)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`clock_mux_regions`
   * - 65
     - both
     - run 63 with each unfenced clock mux held beside its pad: ``shift`` back to +0.289 ns, and +0.237 ns at revision 0.1.4 (ECO's figures)
     - +0.289 chip (shift, ECO's)
     - 0
     - +0.094 (ECO's)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`clock_mux_regions`
   * - 66
     - demod
     - first layout with the partition's mends (four signs a sample in the detector), whole run with ``--record``: SIGNOFF FAIL, with bench open on the locked margins case and coverage, mutants and the netlist margins runs failing on it; routed utilization 54.93%, over the 54% target
     - +0.327
     - 0
     - +0.052
     - n/a
     - 0
     - 374,271
     - 14,118 synthesized
     - 54.93%
     - :doc:`release_1_4`
   * - 67
     - both
     - release 1.3's release bars on a clean clone of commit f171f41: ``demod`` and ``giresun_rx_adc_format`` SIGNOFF PASS (30 and 32 checks)
     - as run 61
     - 0
     - as run 61
     - n/a
     - 0
     - as run 61
     - as run 61
     - as run 61
     - :doc:`release_1_3`
   * - 68
     - demod
     - the detector stores three signs a sample, scoring exactly as with four (flow through routing, placement figures)
     - +0.930 (placed)
     - 0
     - n/a
     - n/a
     - n/a
     - 369,733 routed
     - n/a
     - 54.49% routed
     - :doc:`release_1_4`
   * - 69
     - demod
     - run 68 with the core filling the frozen die but for one site at the west and east edges (flow through routing, placement figures)
     - +1.066 (placed)
     - 0
     - n/a
     - n/a
     - n/a
     - 369,143 routed
     - n/a
     - 53.52% routed
     - :doc:`release_1_4`
   * - 70
     - both
     - run 69's partition with the chip, built in the working tree from commit bdb4c6a: the partition's whole run with ``--record`` (SIGNOFF OPEN on the locked margins case, 25 checks passed) and the own checks; the chip's whole run was left for run 71
     - +0.362 partition
     - 0
     - +0.058 partition
     - n/a
     - 0
     - 369,143 partition, 587,953 chip
     - 14,076 partition / 93,644 placed
     - 53.52% partition, 52.42% top
     - :doc:`release_1_4`
   * - 71
     - both
     - release 1.4's build: ``make signoff SIGNOFF_FLAGS=--record`` and ``make handoff`` from a clean clone; layouts equal run 70's; both whole runs SIGNOFF OPEN on the locked margins case, every other check passed
     - +0.362 partition, +0.314 chip
     - 0
     - +0.058 partition, +0.081 chip
     - n/a
     - 0
     - 369,143 partition, 587,953 chip
     - 14,076 partition, 26,037 top / 93,644 placed
     - 53.52% partition, 52.42% top
     - :doc:`release_1_4`
   * - 72
     - both
     - release bars on run 71's build: both levels SIGNOFF FAIL on the open items alone (26 checks passed at each, ``record`` among them; the margins runs, coverage, mutants and the chip's ``levels`` fail, as the release bars take no open item)
     - as run 71
     - 0
     - as run 71
     - n/a
     - 0
     - as run 71
     - as run 71
     - as run 71
     - :doc:`release_1_4`
   * - 73
     - both
     - a measurement on a copy of the final RTL whose bench leaves the margins run out: coverage passes at both levels, mutants catch 23 of 30 at the chip and 23 of 30 in the partition
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`release_1_4`
   * - 74
     - demod
     - release 1.4's partition with a core of 1,568.64 x 661.5 um, one row clear of the die's edge above and below (flow through routing)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 54.15% routed
     - :doc:`release_1_4`
   * - 75
     - both
     - release 1.4's build with the chip ECO's setup repair made without buffers (flow through the ECO, own checks ``kit_revision`` and ``layout_targets``): revision 0.1.4 flat setup +0.130 ns
     - +0.461 chip (ECO's)
     - 0
     - +0.082 chip (ECO's)
     - n/a
     - n/a
     - n/a
     - n/a
     - 52.07% top
     - :doc:`release_1_4`
   * - 76
     - both
     - clean rebuild of commit 8cf9218 through the chip ECO (a new build folder): the same figures as run 71, partition 53.52% and top 52.42% routed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 53.52% partition, 52.42% top
     - :doc:`release_1_4`
   * - 77
     - demod
     - sixteen partition trials on the core one row clear of the die (1,568.64 x 661.5 um) or a site wider (1,569.6 um, whose wells then reach 0.24 um past the west and east edges): spare slack given to area, clock leaf buffers of drive 2 and 4, wider leaf clusters, synthesis at top effort or for area, SRAM clock pins moved up the tree by a delay cell, four, five or six buffers, hold margins of 0.07 and 0.05 ns, a scan enable tree of full clusters; the SRAM clock pins four buffers up keep 179 hold buffers in place of 276 (sign-off slack +0.369 ns setup, +0.075 ns hold); one trial's repair after global routing took out the flush input's buffer
     - +0.369 partition (sign-off slack, SRAM taps trial)
     - n/a
     - +0.075 partition
     - n/a
     - n/a
     - n/a
     - n/a
     - 54.02% to 54.26% partition
     - :doc:`release_1_4`
   * - 78
     - both
     - the chip with its core 2 um nearer the pads on each side (ring 2.5 um from the core, core 1,920.48 um wide, growth 0.15) and the ECO's setup repair by sizing alone, on release 1.4's partition
     - +0.154 chip at revision 0.1.4 (ECO's)
     - n/a
     - +0.097 chip (ECO's)
     - n/a
     - n/a
     - n/a
     - n/a
     - 51.42% top
     - :doc:`release_1_4`
   * - 79
     - both
     - the committed flow of commit 9e982b6 in the working build, with part of the sign-off checks (slack, electrical, clocks) and the own checks kit_revision, flat_timing and layout_targets: partition 54.02%, top 51.53%, flat setup at revision 0.1.4 +0.303 ns; the revision check first stopped on a report with two paths
     - +0.321 partition, +0.280 chip
     - 0
     - +0.075 partition, +0.101 chip
     - n/a
     - n/a
     - n/a
     - n/a
     - 54.02% partition, 51.53% top
     - :doc:`release_1_4`
   * - 80
     - both
     - release 1.4's build in a clean clone of 9e982b6, make signoff with --record and make handoff: both whole runs SIGNOFF OPEN (24 checks passed at each) on the margins-related items and the chip's levels; hand-off read test 0 faults; own checks fail clock_skew (core_clk 0.865 ns with OCV against 0.7 ns) and layout_targets on the old 340 um ring clearance, which passes again at 7a29a0b
     - +0.321 partition, +0.280 chip
     - 0
     - +0.075 partition, +0.101 chip
     - n/a
     - 0
     - 368,037 partition, 577,554 top
     - n/a
     - 54.02% partition, 51.53% top
     - :doc:`release_1_4`
   * - 81
     - both
     - a measurement on a copy of commit b7fe030 whose bench leaves the margins run out: coverage passes at both levels, mutants catch 24 of 30 in the partition (survivor 30 now caught by the carrier phase case, 22 still survives) and 23 of 30 at the chip
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`release_1_4`
   * - 82
     - both
     - trials at commit b99f921 and after, each in a build of its own: the partition's rows 1.68 um above its die's south edge and 2.10 um below the north one (routed 53.89% with SRAM clock pins four buffers up, 53.95% one up, 53.91% two up, 53.99% none up; 173, 231, 226 and 246 hold buffers); fanout trees of 8 built from the placement for the scan enable and the reset (16,158 placed against 16,149); synthesis at top effort, for area, and with registers that may be joined (13,991, 14,050 and 13,928 cells against 14,076); the chip with the view's latest sink in the top's clock balances and an excess of 0.076 ns (core_clk 0.686 ns with OCV, measured excess 0.054 ns) and of 0.054 ns (0.608 ns, measured 0.054 ns)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,076 partition / 94,307 placed
     - 53.95% partition, 51.43% top (the kept trial)
     - :doc:`release_1_4`
   * - 83
     - both
     - release 1.4's build in a clean clone of 913751c, make signoff with --record and make handoff, then the release bars at both levels: both whole runs SIGNOFF PASS (28 checks in the partition, 29 at the chip); hand-off read test 0 faults; every own check passes, with the placed cell count and the east column's share open
     - +0.358 partition, +0.273 chip
     - 0
     - +0.055 partition, +0.086 chip
     - n/a
     - 0
     - 370,513 partition, 575,771 top
     - 14,076 partition, 26,088 top / 94,307 placed
     - 53.95% partition, 51.43% top
     - :doc:`release_1_4`
   * - 84
     - both
     - trials at commit 3a0bd90 and after, each in a build of its own, for fewer placed cells: in the partition the synthesizer's buffers removed before placement, SRAM ties within 200 um, densities of 0.70, 0.80 and 0.95, fanout trees built from the placement, setup repair on failing paths alone, the cures against crosstalk left out, synthesis at top effort or with registers it may join, the CCK registers with each sign once, timing-driven placement and slack given for area (16,223 down to 15,737 placed with the kept ones); at the top its buffers removed, ties within 200 um, densities of 0.75 and 0.85, timing-driven placement, one samples counter, and synthesis against run 83's view (28,358 to 29,600 placed, east column 53.7% to 74.8% at placement); a first clean build of 4e19d71 that a full disk stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,877 partition / 92,548 placed (the kept trial)
     - 53.23% partition, 51.63% top (the kept trial)
     - :doc:`release_1_4`
   * - 85
     - both
     - release 1.4's build in a clean clone of 0625150, make signoff with --record and make handoff, then the release bars at both levels: both whole runs SIGNOFF PASS (28 checks in the partition, 29 at the chip); every own check passes, with the placed cell count and the east column's share open
     - +0.362 partition, +0.161 chip
     - 0
     - +0.048 partition, +0.096 chip
     - n/a
     - 0
     - 362,929 partition, 579,469 top
     - 13,877 partition, 26,140 top / 92,548 placed
     - 53.23% partition, 51.63% top
     - :doc:`release_1_4`
   * - 86
     - both
     - trials through placement from run 85's synthesized top, partition views and global placement: SRAM ties within 200 um, repair margins of 10%, long nets on Metal4 to TopMetal1, all nets buffered anew, free cell widths, the east column fenced, and surveys of register copies, buffer trees and long wires; none taken; the flow's dead footprint setting removed, with run 85's layout rebuilt byte for byte; then fanout trees after the placement repair at both levels, held from later repairs or not, on nets of 32, 64 or 1,000 loads and more (kept: 64 in the partition, 32 at the top, not held)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,481 partition, 29,029 top / 90,953 placed (the kept trial; top 29,409 to 33,110 in the others)
     - n/a
     - :doc:`release_1_4`
   * - 87
     - both
     - release 1.4's build in a clean clone of c05fc4b, make signoff with --record and make handoff, then the release bars at both levels: both whole runs SIGNOFF PASS (28 checks in the partition, 29 at the chip); hand-off read test 0 faults; every own check passes with the open items of aa00464, the placed cell count and the east column's share open
     - +0.335 partition, +0.251 chip
     - 0
     - +0.059 partition, +0.096 chip
     - n/a
     - 0
     - 362,394 partition, 583,083 top
     - 13,877 partition, 25,906 top / 90,953 placed
     - 53.18% partition, 51.82% top
     - :doc:`release_1_4`
   * - 88
     - both
     - clean clone of 3d047b8, make signoff, stopped during the chip's whole run: partition SIGNOFF PASS (28 checks); own checks all pass but ``layout_targets``, on the east column's 63.7% at the routed chip
     - +0.338 partition
     - 0
     - +0.060 partition
     - n/a
     - 0
     - n/a
     - 13,877 partition, 25,796 top / 90,591 placed
     - 53.18% partition, 51.62% top
     - :doc:`release_1_4`
   * - 89
     - giresun_rx
     - trials from run 88's synthesized top, partition views and floorplan, each through the ECO in a build of its own: FIFO pointer fences in the east column (registers alone, with the logic that feeds only them, rows of the clock trunk and the partitions' pins left open, FIFO 1 alone or FIFOs 1 and 2); the east column's share from 74.1% to 85.2% against run 88's 63.7%, and the kept rule 78.4% with every own check passing, where FIFOs 1 and 2 fail the skew and kit revision checks (:doc:`east_column_trials`)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 25,796 top / 28,690 to 30,012 top placed (28,790 with the kept rule)
     - n/a
     - :doc:`release_1_4`
   * - 90
     - both
     - release 1.4's build in a clean clone of f062f82, make signoff with --record and make handoff, then the release bars at both levels: both whole runs SIGNOFF PASS (28 checks in the partition, 29 at the chip); release bars SIGNOFF PASS at both levels (29 and 30 checks; record 16 of 16 and 17 of 17); hand-off read test 0 faults; every own check passes; east column 78.4%
     - +0.338 partition, +0.193 chip
     - 0
     - +0.060 partition, +0.095 chip
     - n/a
     - 0
     - 362,394 partition, 579,563 top
     - 13,877 partition, 25,766 top / 90,714 placed
     - 53.18% partition, 51.63% top
     - :doc:`release_1_4`
   * - 91
     - both
     - rebuild of release 1.4 (commit e62f7d2) in a clean clone, through the chip's sealed GDS: the strict antenna deck gives 12 markers at each level, at the partition's state RAM (345 on Metal2, 354 from Metal3 up, against 200); the chip's own TopMetal2 deck marks the ring's two TopMetal2 gaps (rule TM2.bR), which the kit's topmetal2 table with its recommended rules passes
     - +0.193 chip
     - n/a
     - +0.095 chip
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`release_1_4_1`
   * - 92
     - both
     - trials t1 to t7, e1, x1 and x2, each in a build of its own (e1 stopped after the partition's tree, x1 after the chip's ECO): diodes at the SRAMs, ties grouped by the SRAMs' own metal, the ring's TopMetal2 sides, the fence's rows, the mux test inputs' launch slack, the partition's root buffer, the partitions' excess and the top's lead at the tree stage (the release record's table of trials)
     - -0.050 to +0.418 chip, +0.240 to +0.392 partition
     - n/a
     - +0.050 to +0.094
     - n/a
     - n/a
     - n/a
     - 90,957 to 91,104 placed
     - n/a
     - :doc:`release_1_4_1`
   * - 93
     - both
     - release 1.4.1's build in a clean clone of 8165006, make signoff with --record and make handoff, then the release bars at both levels: both whole runs SIGNOFF PASS (28 checks in the partition, 29 at the chip, the chip's own TopMetal2 deck among its drc items); release bars SIGNOFF PASS at both levels (29 and 30 checks; record 16 of 16 and 17 of 17); hand-off read test 0 faults; every own check passes once the open items stand at this build's figures, kit_antennas with no marker at either level; east column 72.87%
     - +0.392 partition, +0.408 chip
     - 0
     - +0.068 partition, +0.069 chip
     - n/a
     - 0
     - 370,148 partition, 584,084 top
     - 13,877 partition, 26,054 top / 91,104 placed
     - 53.92% partition, 51.87% top
     - :doc:`release_1_4_1`
