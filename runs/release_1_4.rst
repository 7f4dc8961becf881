Release 1.4
===========

Release 1.4 mends two faults of the ``demod`` partition that lose clean packets, and lays out
both levels afresh from RTL that holds ``ADC_FORMAT``, which release 1.3 added as an ECO on
release 1.2's routed chip. Its build is run 90, made by ``make signoff THREADS=8
SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` and ``make handoff`` from a clean clone of commit
f062f82 with ``build/`` empty, and the sign-off command's release bars ran at both levels on that
build. Runs 71 to 89 are earlier builds and trials, kept below as they were recorded; runs 83, 85
and 87 were the release's builds until run 90 replaced them. Every figure in the tables comes
from run 90 unless it names another run.

What changed
------------

- A new lock of the front end clears its context's flags in the back end as a flush does, so the
  SFD search count restarts at every lock however the last one ended. Before, the count of a lock
  that the front end dropped by itself, after a flush or on a neighbour's packet carried into the
  next lock, and its time-out fell inside a later preamble.
- The preamble detector scores the better of two sign pairs, I and Q, and I + Q and I - Q, so its
  peak no longer depends on the carrier phase. Before, a carrier that the bin left near a multiple
  of 90 degrees peaked at 9 to 13 and missed the SFD. Where I and Q share a sign I + Q has it, and
  where they differ I - Q has the sign of I, so each sample stores one more sign, not two (57
  history bits a context, 86 registers a partition more than release 1.3).
- ``ADC_FORMAT`` is part of the RTL and of both levels' layout. The ECO's scripts and patches
  (``flow/adc_format.mk``, ``flow/adc_format/``, ``eco/``, ``signoff/giresun_rx_adc_format.toml``)
  stay in the tree for the record and run at commit f171f41 (tag ``v1.3``); the bench's own steps
  moved from ``eco/`` to ``tests/bench/giresun_rx_tb.patch``, which ``make bench`` applies to a
  copy of the locked bench for both levels' sign-off.
- Each clock mux outside a fence is held beside its own clock's pad (:doc:`clock_mux_regions`).
- The partition's core fills its frozen die but for one site at the west and east edges.
- For fewer placed cells the partition is placed by timing at a density of 80% (run 84), and
  nets of many loads get fanout trees after the placement repair at both levels (run 86), whose
  cells join their supplies at the end of the placement stage (commit 3d047b8).
- FIFO 1's pointer logic is fenced in the east column beside ``u_demod1`` (run 89, commit
  f062f82, :doc:`east_column_trials`).
- The specification closes thirteen points that a verifier could not settle, and gives the
  detector's whole lock rule.

Tests of the mends
------------------

The partition sequences of ``tests/demod_back/run.sh`` judge the partition against the packets
sent. Each fails on the RTL before the mends (commit efd722d) and passes after.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Before the mends
     - After
   * - ``sfd_count``: a 2 Mb/s packet with a CRC bit inverted, then a clean 1 Mb/s packet, one context
     - 0 CRC passes of 1, ``HEADERS`` 0; the second packet gives no chunk
     - passes
   * - ``sfd_count_flush``: a flush 18 us after a 1 Mb/s packet's CRC field, then a 2 Mb/s packet
     - 1 CRC pass of 2; the second packet is missing
     - passes
   * - ``sfd_count_config``: ``CONFIG`` 0x000F around an 11 Mb/s packet, then 0x003F and a 2 Mb/s packet
     - 0 CRC passes of 1
     - passes
   * - ``carrier_phase``: 16 packets at 5.5 Mb/s, 0 Hz offset, carrier phase in steps of 22.5 degrees
     - 15 of 16; packet 3 (one rail in the bin) is missing on every seed
     - passes, 16 of 16

The model tests (``tests/test_model.py``) add the detector at 32 carrier phases, the false-lock
rate on channelized noise and the restart of the search count at every lock. On noise a sample
scores 12 or more once in about 1,000 (once in 2,000 before), and three windows in step lock a
context about every 6 s (every 40 s before); at 20 dB SNR the least peak over 32 phases rose from
8 to 14. The detector's unit testbench (``tests/demod_front/detector_tb.sv``) is written from the
specification's lock rule, and catches the two mutants of the new logic that the chip's bench
leaves (below).

The locked margins case
-----------------------

The margins case was made so that "a changed bin or timing correction shows as a changed byte":
its packets lie below the sensitivity limit, and the case holds the bit-exact receiver's payload
words, errors and all. The detector now locks packet 0 of bin 8 at sample 200 of its bin rather
than 340, and the receiver's prediction and the RTL both give 871e608e and 87d95067 for its
payload words 4 and 5, where the locked case holds 871e60d3 and 87fd5167 (``python3 -m model.cases
--check``, and the bench's margins run at both levels)::

    fail run/test=margins: BENCH FAIL: 3 errors in run margins, after: ERROR 109664.300 ns
    [scoreboard]: bin 8: chunk 4 of packet 0 is 871e608e, expected 871e60d3

Any mend of the detector moves that lock, since the packet's phase in its bin is one at which the
old metric locked late. The case is locked, so it is not regenerated, and ``signoff/pending``
lists the margins run and the checks that stop on it at both levels: ``bench``, ``coverage`` and
``mutants`` (which end in an error, having measured nothing) and the netlist simulation's margins
runs. ``model.cases --check`` takes the case with ``--known`` and fails if it matches again.

As a measurement only, coverage and mutants were run on a copy whose bench leaves the margins run
out (run 73, on the final RTL, with the configuration otherwise as released). Coverage passed at
both levels. Mutants caught 23 of 30 at the chip (4 others proved equivalent) and 23 of 30 in the
partition (1 proved equivalent), under the bar of 85%. Release 1.3 caught 26 of 30 at the chip
with the margins run, which is built to see stuck bits in the channelizer's delay line and the CCK
timing, and four of the chip's survivors here are of that kind (6, 7, 13 and 19). The partition's
survivors 22 (one bit of the I - Q sign inverted) and 30 (``score_diagonals > score_rails`` stuck
at 1) are in the new logic, and the detector's unit testbench fails on each (1 and 4 of its 9
checks). The other survivors lie in logic that this release does not change.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Both levels from RTL to GDS, the chip sealed and filled, in a clean clone of commit f062f82 (run 90)
     - done; the partition and the chip's final DEF equal those of run 88 and of the run 89 trial of the committed fence
   * - ``demod``, whole run with ``--record``
     - SIGNOFF PASS, 28 checks passed; setup +0.338 ns, hold +0.060 ns, 13.54 mW; coverage 99.09% of lines and 97.38% of branches; mutants 26 of 30 and 18 of 20 (``runs/verdicts/demod_run90.txt``)
   * - ``giresun_rx``, whole run with ``--record``
     - SIGNOFF PASS, 29 checks passed, ``levels`` among them; setup +0.193 ns, hold +0.095 ns, 91.89 mW; coverage 99.30% and 97.83%; mutants 26 of 30 and 19 of 20 (``runs/verdicts/giresun_rx_run90.txt``)
   * - Own checks in ``make signoff`` (commit f062f82)
     - every check passes (13 checks), with the placed cell count and the east column's share reported open
   * - ``make handoff``
     - 12 timing runs within sign-off's slack (worst setup +0.193 ns, hold +0.060 ns), 0 faults
   * - ``demod``, ``--release``
     - SIGNOFF PASS, 29 checks passed, ``record`` (16 of 16) and ``drc`` among them (``runs/verdicts/demod_release_run90.txt``)
   * - ``giresun_rx``, ``--release``
     - SIGNOFF PASS, 30 checks passed, ``record`` (17 of 17), ``levels``, ``drc`` and ``lvs`` among them (``runs/verdicts/giresun_rx_release_run90.txt``)

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (runs 61 and 67)
     - Release 1.4 (run 90)
     - Target
   * - Sign-off
     - SIGNOFF PASS at both levels, whole and with the release bars
     - SIGNOFF PASS at both levels, whole and with the release bars
     - SIGNOFF PASS
   * - Partition's setup and hold at sign-off
     - +0.337 / +0.068 ns
     - +0.338 / +0.060 ns
     - met
   * - Chip's setup and hold at sign-off
     - +0.275 / +0.099 ns
     - +0.193 / +0.095 ns
     - met
   * - Flat setup at the kit's revision 0.1.4 (own check ``kit_revision``)
     - +0.155 ns
     - +0.089 ns (open; +0.108 ns on run 87)
     - at least +0.100 ns
   * - ``core_clk`` skew with 5% OCV, slow corner (own check ``clock_skew``)
     - 0.405 ns
     - 0.682 ns (0.420 ns plain); SRAM clock pins at most 0.354 ns early
     - at most 0.7 ns; SRAM pins at most 0.5 ns early
   * - Partition's routed utilization
     - 53.36%
     - 53.18%
     - at most 54%
   * - Top's routed utilization
     - 51.85%
     - 51.63%
     - at most 52%
   * - Synthesized cells, partition / top
     - 13,540 / 25,648
     - 13,877 / 25,766
     - 15,000 / 18,000 (estimates)
   * - Placed cells, all levels
     - 91,445 (release 1.2's layout)
     - 90,714 (4 x 15,481 + 28,790; 90,953 on run 87, 92,548 on run 85, 94,307 on run 83); 100,324 routed with a signal pin (100,490 on run 87)
     - about 78,000 (open); no further than release 1.3
   * - East column's units in the column
     - 69.2% (release 1.2's layout)
     - 78.4% (63.7% on run 88, 72.4% on run 87, 74.1% on run 85, 74.8% on run 83)
     - 80% (open); no lower than release 1.3
   * - Power on the ``workload`` run, chip / partition / top's own
     - 90.520 / 13.428 / 36.808 mW
     - 91.890 / 13.535 / 37.750 mW
     - at most 100 / 15.5 / 38 mW

Open items
----------

- The placed cell count (``cells_placed``): 90,714 against about 78,000, under release 1.3's
  91,445. The detector's second sign pair, the mend of the carrier phase, synthesizes to 524 more
  cells in the detector alone (1,598 against 1,074 in a synthesis of that module, 86 of them
  registers) and added about 650 placed cells to each partition (16,223 on run 83). Run 84 won
  486 of them back in each partition (15,737), and run 86's fanout trees 256 more (15,481) and 377
  at the top, with the changes the sections below give. FIFO 1's pointer fence places 123 more top
  cells than run 88's draw without it. The item now stands at 90,714, and the own check fails any
  count above the figure its open item gives.
- The east column's share (``region_east_column``): 78.4% against our own 80%, over release 1.3's
  69.2%. FIFO 1's pointer logic is now fenced in the column, and FIFO 2's, fenced the same way,
  took ``core_clk`` over its skew limit, so it stays free (run 89). The item now stands at the
  measured 78.36%.
- Flat setup at the kit's revision 0.1.4 (``kit_revision_setup``): +0.089 ns against our own
  +0.100 ns, at a partition's CCK correlator (``level2_outcomes`` to the level-3 gate's enable,
  31 stages). The partition's flow repairs at the flow's copy of the cells only, and commit
  3d047b8, which joins the fanout trees' cells to their supplies during placement, moved the
  partition's cells from the clock tree stage on: the same path had +0.108 ns on run 87. No repair
  at the later revision was tried in the partition.

Outline, utilization and the second build (runs 76 to 81)
----------------------------------------------------------

Run 71's partition core filled its die's height, and its edge rows' rails, wells and implants
reached 0.63 um past the abstract's outline above and below. A core one row in from the north and
south edges holds 11,859 um2 less, which put the routed partition at 54.15% (run 74). Run 77 tried
to win that back. A core a site wider routed at 54.11%, but its wells then reach 0.24 um past
the west and east edges, so the west and east margins stay one site. The trials, all on the core
of 1,568.64 x 661.5 um unless named:

.. list-table::
   :header-rows: 1

   * - Trial
     - Routed utilization
   * - spare setup slack given to area after the tree
     - 54.15% (54.07% on the wider core)
   * - clock leaf buffers of drive 2 and 4 only (wider core)
     - 54.03%, tree skew 236 ps against its 200 ps
   * - leaf clusters of 100 and 200 um
     - 54.19%, 54.22%
   * - synthesis at top effort, or for area (wider core)
     - 54.09%, 54.25%
   * - SRAM clock pins behind a delay cell
     - stopped: 347 hold buffers, since a later SRAM clock asks for more hold
   * - SRAM clock pins four, five, six buffers nearer the root
     - 54.02%, 54.04%, 54.03%
   * - the same with hold margins of 0.07 and 0.05 ns
     - 54.03%, 54.03%
   * - a scan enable tree of full clusters of 8, every port's net held
     - 54.26%

The SRAMs ask for 0.37 ns of hold at the fast corner, and their read paths had 1.2 to 1.5 ns of
setup to spare, so clocking them four buffers earlier took the hold buffers from 276 to 179 and is
kept. The partition still routes at 54.02%, about 240 um2 over, and stands as
``utilization_demod``. In the SRAM trial the hold repair had sized the flush input's buffer into a
delay cell, which the repair after global routing then took out (sign-off ``electrical``:
``port_buffers``), so the partition now holds each port's buffer before that repair.

At the top the core ring stood 4.5 um from the core. At 2.5 um the core starts 338 um in and is
3.84 um wider in the same die width, and with the ECO's setup repair by sizing alone the top routes
at 51.53% (run 79), where run 75 gave 52.07%. The floorplan check's ring clearance follows (18 um
in place of 20). The flat check at revision 0.1.4 reads +0.303 ns.

Run 80 built commit 9e982b6 in a clean clone. Both whole runs end in SIGNOFF OPEN with 24 checks
passed at each, open only on the margins run, the checks that stop on it and the chip's
``levels``:

.. code-block:: text

   SIGNOFF OPEN demod (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   figures: ... setup_slack_ns=0.32066 hold_slack_ns=0.075405 ... power_mw=13.836
   SIGNOFF OPEN giresun_rx (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels
   figures: ... setup_slack_ns=0.27963 hold_slack_ns=0.10059 ... power_mw=93.102
   handoff_check: 12 timing runs, worst setup +0.280 ns, worst hold +0.075 ns, 0 faults PASS

The own check ``clock_skew`` fails: ``core_clk`` skew with OCV is 0.865 ns against 0.7 ns, from
a channelizer register at 2.374 ns to a partition register at 3.239 ns. The chip's ECO balances
the partitions' clock pins by an excess measured on earlier partitions (0.175 ns), and the new
partition's tree reaches its latest register later. It is listed as ``clock_skew`` and was not
mended in this build: ``make partition-excess`` measures the new excess, and the ECO and the
chip's sign-off must then run again. The own check ``layout_targets`` failed on the old ring
clearance and passes at commit 7a29a0b on the same layout. The release bars were not run on run
80's build.

Run 81 measured coverage and mutants on a copy whose bench leaves the margins run out, once the
bench streams the carrier phase case: the partition catches 24 of 30 (survivor 30 is now caught;
22, one bit of the I - Q window, still survives the chip's bench, and the detector's unit
testbench catches it) and the chip 23 of 30, both under the bar of 26.

Layout pass and sign-off (runs 82 and 83)
-----------------------------------------

The lock now holds the margins case that the mended detector decodes (words 4 and 5 of bin 8's
packet 0 are 871e608e and 87d95067), so its open items went, and the model's case check runs
without a listed file. Four figures had moved past their earlier values on run 80, and run 82
traced each in builds of its own before run 83 built the result from a clean clone.

Partition utilization. The core stood a whole row (3.78 um) in from the north and south edges,
because the floorplan snaps a core to rows counted from the die's origin. The edge rows need
0.63 um at most (the TopMetal1 landings of the rails' vias), so the 176 rows now start 1.68 um
above the south edge, four routing tracks, and end 2.10 um below the north one. A hook after the
floorplan makes the rows again on the planned core and sets the core area. That gives one row
(5,930 um2) more than before, in the same frozen die, and the partition routes at 53.89% with
the SRAM clock pins four buffers up.

SRAM clock pins. With the pins four buffers nearer the root than the registers, the own skew
check found them 0.65 to 0.75 ns before the registers' mean, against the 0.5 ns that the plan
allows. Run 82's trials:

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - Hold buffers
     - Partition routed
     - View's earliest sink
   * - on their leaves
     - 246
     - 53.99%
     - 0.871 ns
   * - one buffer up (kept)
     - 231
     - 53.95%
     - 0.739 ns
   * - two buffers up
     - 226
     - 53.91%
     - 0.616 ns
   * - four buffers up (run 80)
     - 173
     - 53.89%
     - 0.366 ns

Skew. The top's two clock balances took a partition's registers at its pin plus the mean of its
view's earliest and latest sinks. The earliest sink is an SRAM clock pin, so with the pins four
buffers up that mean lay 0.3 to 0.4 ns before the registers, and the balance after the tree aimed
the top's registers that much early. The ECO, told to add a measured excess of 0.488 ns to the
same mean, could not delay every branch that far: 79 branches came short and 12 were held by
their launch slack, and ``core_clk`` spread 0.872 ns with OCV. Both balances now take the view's
latest sink (its max clock tree arc, which is a register, 0.083 ns after the registers' mean)
and both add the excess that ``make partition-excess`` measures::

   slow   u_demod0     3651   1.224   1.170  +0.054
   partition_excess: excess of flat insertion over the view's, mean of the instances: slow +0.054 ns, fast +0.042 ns PASS

.. list-table::
   :header-rows: 1

   * - Build
     - Excess added
     - Measured
     - ``core_clk`` with OCV
     - East column
   * - run 80
     - 0.175 ns to the mean of both arcs, at the ECO alone
     - 0.485 ns
     - 0.865 ns
     - 67.6%
   * - run 82, first trial
     - 0.488 ns to the mean of both arcs, at the ECO alone
     - 0.456 ns
     - 0.872 ns
     - 69.7%
   * - run 82, latest sink
     - 0.076 ns at both balances
     - 0.054 ns
     - 0.686 ns
     - 75.2%
   * - run 83
     - 0.054 ns at both balances
     - 0.054 ns
     - 0.608 ns
     - 74.8%

A fresh reviewer worked the changed plan on the first of these latest-sink builds. The edge rows,
their rail polarity, the pins on the tracks, the SRAMs and the remade rows held. It found three
faults: the excess of 0.076 ns was measured on a partition with its SRAM pins four buffers up
(0.054 ns on the changed one), and nothing checked the setting against the measure; skew passed
by 0.014 ns; and utilization by 0.05 points. The setting is now 0.054 ns, which leaves skew
0.092 ns inside its limit, and the own check ``partition_excess`` fails where the setting lies over
0.01 ns from the measure (it fails on the 0.076 ns trial: "the flow adds +0.076 ns, and the slow
corner measures +0.054 ns, more than 0.01 ns apart"). Utilization stays 53.95%, which the clean
build repeats exactly.

Listed misses. The own checks ``cells_placed`` and ``layout_targets`` now fail a listed miss that
goes further from its target than the figure that its open item gives. On run 80's chip against
the new open items, ``layout_targets`` fails ("only 67.6% ... under the 74.8% at which the open
item region_east_column stands"), and on run 83 against release 1.3's figure of 91,445,
``cells_placed`` fails ("94,307 placed cells against about 78,000, above the 91,445 at which the
open item cells_placed stands"). Run 83 passes both, at the figures the open items now give.

Placed cells (runs 84 and 85)
-----------------------------

The release is to bring the placed cell count back to release 1.3's 91,445 at most and the
east column's share to 69.2% at least. Run 83's partition placed 16,223 cells from 14,076 synthesized:
2,249 buffers, of which about 770 lie over what the kit's fanout limit of 8 needs at least (the
reset's tree 106 over, the scan enable's 99, the interpolator's chip words, which load 64
registers of the CCK buffer each, 125, and about 430 on nets of 8 loads or fewer, 105 of them port
buffers that sign-off asks for and most of the rest repeaters on long wires). The placer's note
GPL-9001 counted 363 buffers chosen before the cells had places.

Run 84 tried these on the partition, each built from synthesis through placement in a build of
its own (placed cells of one partition). Each row adds to the kept rows above it, except the two
that say which build they were tried on:

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed
     - Kept
   * - run 83's settings
     - 16,223
     - 
   * - the synthesizer's buffers removed before placement (``REMOVE_ABC_BUFFERS``)
     - 16,096
     - yes
   * - and SRAM ties shared within 200 um rather than 40
     - 16,076
     - yes
   * - and a placement density of 0.70, 0.80 or 0.95 rather than 0.60
     - 16,028, 15,953, 15,940
     - 0.80 (global routing ends with one track of overflow, as at 0.60)
   * - and fanout trees of 8 built by bisecting the loads' places, before or after the repair, held or free
     - 15,946 to 16,060
     - no: the repair plans the trees' nets anew
   * - and setup repair on failing paths alone (``-few_cells``)
     - 16,080
     - no
   * - and the repair's cures against crosstalk on resets and block inputs left out
     - 15,890, against 15,946 on the same build with fanout trees
     - no: they guard the resets, although no limit asks for them
   * - and synthesis at its top effort
     - 15,924
     - yes
   * - and registers that synthesis may join or drop
     - 15,810, against 15,946 on the same build with fanout trees
     - no: the scan records and proofs pair register for register
   * - and the CCK correlator keeping each sum's sign once (22 registers fewer)
     - 15,841
     - yes
   * - and timing-driven global placement
     - 15,737
     - yes
   * - and slack given for area (``set_opt_config -spend_slack 1``)
     - 15,838
     - no

The CCK correlator's level registers held each sum's sign twice: a sum of four chips of 6 bits
fits 8 bits and one of eight 9, and synthesis had proved the bits above equal from reset. An
exhaustive check of the butterfly's extremes over every phase gives -128 to 127 at the first
level. The registers now keep 8 and 9 bits and sign-extend on use; the unit testbenches, the chip
bench, coverage and mutants pass.

The top. Its synthesis draws its cells anew whenever the partition's timing views change: 25,161
to 26,199 cells across the trials, with the same RTL. Its placement follows, and with it the east
column's share. Trials that changed the top's flow as well (its synthesizer's buffers removed,
ties within 200 um, densities of 0.75 and 0.85, timing-driven placement, slack given for area)
placed 28,358 to 29,352 top cells but put 53.7% to 64.9% of the east column's units in the column
at placement; one that also shared a single samples counter among the four partitions' ``SAMPLES``
registers (99 registers fewer) placed 28,464, at 58.3%. With the top's flow unchanged the share
was 74.8% at placement. Synthesizing the top against run 83's partition view, which repeats run
83's top netlist exactly, placed it at 70.3%, so the partition's views move the top's placement
too. None of the top's changes was taken.

Run 85 built commit 0625150 in a clean clone and repeats the run 84 trial with the kept settings:
4 x 15,737 + 29,600 = 92,548 placed cells, 1,759 under run 83 and 1,103 over release 1.3. The
partition routes at 53.23% (53.95% on run 83) with 8% less wire, and its setup slack at sign-off
is +0.362 ns; the chip's is +0.161 ns (+0.273 ns on run 83) and the flat setup at the kit's
revision 0.1.4 +0.103 ns (+0.164 ns), both at ``spi_miso`` in ``shift``, where the top's logic
alone sets the path; in ``func`` the chip keeps +0.540 ns. ``core_clk`` skews
0.639 ns with OCV, and the partition's measured excess of 0.052 ns lies within 0.01 ns of the
flow's 0.054 ns. The routed east column holds 74.1% of its units' cell area, 0.7 points under run
83 and 4.9 over release 1.3.

A disk that filled during a first clean build (run 84's own, of commit 4e19d71) stopped its chip
run and one own check; it was not used.

Placed cells and the east column (run 86 trials)
-------------------------------------------------

Run 86 repeats run 85's top placement from run 85's own synthesized top and partition views, at
8 threads as in run 85: 29,600 placed top cells and 74.8% of the east column's units in the column
at placement, as before. It then tries the top's settings that act only after global placement,
so that the placement that decides the column's share stays as it is, with a fence on the column
and three surveys of where the cells go. No trial comes near release 1.3's 91,445, and none was
taken.

.. list-table::
   :header-rows: 1

   * - Trial (top, from run 85's global placement unless it says otherwise)
     - Top placed
     - East column at placement
   * - run 85's top, repeated
     - 29,600
     - 74.8%
   * - SRAM ties shared within 200 um rather than 40
     - 29,626
     - 74.4%
   * - repair margins of 10% rather than 20% on slew and capacitance
     - 29,545
     - 74.4%
   * - nets of 300 um and more with up to 9 pins routed on Metal4 to TopMetal1, for the repair's estimate too
     - 29,507
     - 74.7%
   * - the repair of slew, load and fanout planning every net anew (``-pre_placement``) first
     - 29,567
     - 74.7%
   * - cell widths free in every repair (from the floorplan, whose repair changes too)
     - 29,409
     - 70.4%
   * - the east column fenced, with its units' named cells as the fence's group (from the floorplan)
     - 33,110
     - 45.5% (100% of the named cells)

In the partition, global placement without its routability mode placed the same 15,737 cells, and
free cell widths 15,748.

The flow's ``MATCH_CELL_FOOTPRINT = 0``, which was to free cell widths at placement, had no
effect: the kit's platform settings, which the flow reads after the project's, set it to 1, and
every repair of run 85 ran with ``-match_cell_footprint``. The dead setting is gone and the
comment beside the placement hooks says what holds. Without it the flow rebuilds run 85's layout
exactly: the partition's placement, routed DEF and slow view and the top's netlist and placement
come out byte for byte the same.

- Registers. Synthesis that may join or drop registers joins or drops 19 more of the partition's
  3,625 (constant bits of pin and state words, bits of the CCK level registers that equal others,
  copies of a context and a valid register and of the flush) and 102 of the top's
  4,709 (51 of them the ``SAMPLES`` counters, 18 the router's copies of the context and valid
  words, 28 the channelizer's phases and rotator words). It synthesizes 33 cells more in the
  partition (13,910) and 13 more at the top (26,183), so register copies are not where the cells
  are.
- Buffer trees. The partition's scan enable takes 643 buffers for 3,782 loads and its reset 617
  for 3,644, against at least 540 and 520 under the kit's fanout limit of 8. The top's scan enable
  takes 828 for 4,581 (654 at least) and its west reset 503 for 2,975 (424). The repair builds these
  nets as chains of up to 14 levels, each buffer driving the next one and up to 7 loads. Over both
  levels the trees hold about 1,150 buffers more than the least trees would, which is the size of
  the gap, but run 84's own trees came out no smaller, since the repair plans such nets anew.
- Long wires. At the top, 2,250 of the repair's 3,994 buffers lie on nets of fewer than 20 loads.
  The worst path at placement, from FIFO 1's chunk word through its admission and level compare to
  its level clock gate, takes 6.9 ns, and 29 of its 49 cells are the repair's repeaters (-11.8 ns
  at global placement, before them). FIFOs 1 and 2 have the western SRAM slots (x = 812 to
  1,515 um), and each 703 um SRAM has its data pins along the whole of its edge, 680 to 1,380 um
  from the partitions' east pins and the host output.

The fence shows why the column can't simply be fenced: its group can hold only the cells that
carry the units' names, so the units' unnamed logic and the buffers on their nets stay outside,
and the nets to the western SRAMs take about 3,500 more cells. With the FIFO SRAMs where they are,
the top's cell count and the column's share trade against each other through the top's placement:
run 84's top trials that saved 250 to 1,240 cells moved the share to 54% to 65%, and the settings
that leave the placement alone save at most 93. Closing the count without losing the share needs
a change to the FIFO floorplan, which is a change to the plan and takes its review and a whole
run. No sign-off command ran on these trials.

Fanout trees (run 86 trials)
----------------------------

The trees survey above found the repair's chains about 1,150 buffers over the least trees. Now,
after the placement repair, each net of many loads, with the repair's buffers and inverters
behind it, gets a tree that bisects its loads' places at multiples of 8 (``flow/trees.tcl``),
and the stage then legalizes. Each trial below ran from synthesis, at 8 threads, through
placement (placed cells), and the kept one through the whole flow of both levels with the
sign-off command's slack and electrical checks and the own checks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Partition placed
     - Top placed
     - Result
   * - run 85
     - 15,737
     - 29,600
     - 
   * - trees on the partition's scan enable and reset (1,000 loads or more), held from later repairs
     - 15,539
     - not built
     - partition slack and electrical pass after the SRAM clock pins' move was mended (below)
   * - trees on 64 loads or more in the partition, 32 at the top, held
     - 15,481
     - 29,163 to 29,209
     - the shift reset delays could not go into the ``rst_n`` pad's held tree (RSZ-3006) and the antenna diodes could not join held nets; with both let through, the partitions' ``scan_en`` pins came to 3.7 ns of slew against 2.3 ns and a recovery path from the east column's reset register missed by 0.40 ns, which no repair could mend on held nets
   * - trees on 32 loads or more in the partition
     - 15,486
     - 29,567 (no trees at the top)
     - not taken: the nets of 32 to 63 loads were already near their least trees
   * - trees on 64 loads or more in the partition, 32 at the top, not held (kept)
     - 15,481
     - 29,029
     - 90,953 in all; slack and electrical pass at both levels, partition setup +0.335 ns and hold +0.059 ns, chip +0.251 and +0.096 ns; east column 73.0% at placement

In the partition the trees hold 1,505 cells where the repair had 1,761, at the top 1,807 where it
had 2,184. A held trial also showed that the SRAM clock pins' move up the tree, which takes them
one buffer nearer the root, could put 9 loads on a leaf net against the fanout limit of 8; the
move now goes up only to a net with room. The shift reset delays on the ``rst_n`` pad's tree
came to 39 cells on the kept trial (66 on run 85).

Run 87 built commit c05fc4b in a clean clone and repeats the kept trial exactly: 4 x 15,481 +
29,029 = 90,953 placed cells, 494 under release 1.3's 91,445 and 1,595 under run 85's. The trees
account for 1,401 of that (1,024 in the four partitions and 377 at the top), and the top's
synthesis, which drew 25,906 cells from the partition's new views against 26,140, for the rest.
The later stages put most of that back. The partition's repair after the tree inserted 434
buffers and took out 231 (36 and 60 on run 85). Of the 398 buffers and inverters that the
partition gained in that stage, clock tree and hold cells aside, 265 hang below the trees'
buffers and about 60 more on the CCK buffer's entry words, which are roots of trees. The routed
count, cells with a signal pin, is therefore 100,490 (4 x 16,879 + 32,974) against run 85's
100,777 (4 x 16,944 + 33,001). Trees on the resets and the scan enable alone,
which no setup path runs through, would keep more of the savings to the end; that was not built.

.. code-block:: text

   cells_placed: 90,953 placed, 1 open PASS
     routed: 4 x 16,879 + 32,974 = 100,490 cells with a signal pin
   clock_skew: giresun_rx, corners slow fast, worst skew adc_clk 0.054, core_clk 0.434, host_clk 0.079, scan_clk 0.434, spi_clk 0.008, worst insertion top 2.962, partition 3.139 ns PASS
   partition_excess: excess of flat insertion over the view's, mean of the instances: slow +0.046 ns, fast +0.043 ns PASS

Both levels sign off, whole and with the release bars. ``core_clk`` skews 0.692 ns with OCV at
the slow corner, 0.008 ns inside its 0.7 ns limit and over the plan's aim of 0.63 ns (0.639 ns on
run 85): the plain spread grew from 0.374 to 0.434 ns, and the partition's measured excess, 0.046
ns, now lies 0.008 ns under the flow's 0.054 ns. The chip's setup margin rose to +0.251 ns
(+0.161 ns on run 85), and the flat setup at the kit's revision 0.1.4 is +0.108 ns. The shift
reset's delay cells on the ``rst_n`` pad's tree fell from 66 to 39. The east column holds 72.4%
of its units at the routed chip (73.0% at placement), against run 85's 74.1%.

The continuous-integration run on the records commit of run 87 failed in the partition's placed
checks (``FAIL 3010 supply pins are on no supply net of their kind``): the trees' cells are made
in the placement stage with their supply pins free, and were joined to the supplies only before
global routing, so they met the clock tree stage unpowered. ``make signoff`` does not run those
checks, and the sign-off command's LVS and every later check saw the joined cells. Commit
3d047b8 joins them at the end of the placement stage. On the partition this leaves the placement
as it was and the counts at every stage through routing as run 87's (15,481, 16,708, 16,876 and
16,879), and 51 cells take other places from the clock tree stage on, 212 after global routing.
Run 87 therefore signs off commit c05fc4b, and the present flow still needs a whole run of its own.

Run 88 built commit 3d047b8 in a clean clone with ``make signoff`` and was stopped during the
chip's whole run to land the session's work. The partition signs off as before (SIGNOFF PASS, 28
checks; setup +0.338 ns, hold +0.060 ns, 13.54 mW) with 15,481 placed cells. The top, synthesized
from the partition's slightly changed views, drew 25,796 cells and placed 28,667, so the chip
places 90,591 (100,159 routed with a signal pin), and ``core_clk`` skews 0.593 ns with OCV. But its
placement put the east column's units elsewhere: 63.7% of their area lies in the column at the
routed chip, under release 1.3's 69.2%, and the own check ``layout_targets`` fails on it. Every
other own check passes. The share moves with each draw of the top's netlist and placement, and
run 88 shows that the present flow does not hold it, so release 1.4 stays untagged and the item
needs a cause that holds the share, not another draw::

   cells_placed: 90,591 placed, 1 open PASS
   giresun_rx: 63.7% of the east column's units lie in it (104929 um2, 51750 um2 of it given by their nets), 69.3% of their named cells

Run 89 traced the east column's share to FIFO 1's pointer logic. Its SRAM is the western one of
the north band, and the logic also reaches the router and the register file in the west column,
so each draw of the top put it in one column or the other. Its trials and the plan's review are
in :doc:`east_column_trials`. Commit f062f82 fences that logic, with the logic that feeds only it,
in whole rows of the east column beside ``u_demod1``, leaving open the rows of the clock trunk's
buffers, the partitions' pins and the ``host_clk`` mux's region.

Run 90 built commit f062f82 in a clean clone. The partition and the top's synthesized netlist are
those of run 88, and the chip's final DEF is that of the run 89 trial of the committed fence. The
chip places 90,714 cells (4 x 15,481 + 28,790), 123 top cells more than run 88 and 239 fewer than
run 87, and 78.4% of the east column's units lie in the column (79.9% at placement). Both levels
sign off, whole and with the release bars, and every own check passes::

   layout_targets: giresun_rx: 78.4% of the east column's units lie in it (107787 um2, 54663 um2 of it given by their nets), 85.3% of their named cells
   cells_placed: 90,714 placed, 1 open PASS
     routed: 4 x 16,879 + 32,808 = 100,324 cells with a signal pin (clock tree, hold cells and antenna diodes included, fill and decap left out)
   clock_skew: giresun_rx, corners slow fast, worst skew adc_clk 0.035, core_clk 0.420, host_clk 0.058, scan_clk 0.420, spi_clk 0.017, worst insertion top 3.162, partition 3.161 ns PASS
   kit_revision: worst slack 0.034 ns at revision 0.1.4 (hold, flat fast func), 0.060 ns at 0.1.3, 24 level, corner and mode runs PASS
     0.1.4 flat slow func worst setup +0.089 ns from u_demod2/u_front.u_cck.level2_outcomes[26]$_DFF_PN0_/Q (clock 3.572) to u_demod2/u_front.u_cck.u_level3_gate.u_cell/GATE (clock 2.416), 31 stages
   partition_excess: excess of flat insertion over the view's, mean of the instances: slow +0.059 ns, fast +0.050 ns PASS

``core_clk`` skews 0.682 ns with OCV, 0.018 ns inside its limit and over the plan's aim of 0.63 ns
(0.593 ns on run 88). The fence keeps out the cells of no group that later steps place at its
members, such as the clock gates' delay cells and the leaves' buffers, and the legalizer moves
them to its edges. The chip's setup margin is +0.193 ns, set by ``spi_miso`` in ``shift`` at the
slow corner (+0.251 ns on run 87). The flat setup at the kit's revision 0.1.4
is +0.089 ns, in the partition, against our own +0.100 ns. The partition is run 88's, and run 88
had the same figure, which its record did not give. The item is open.
