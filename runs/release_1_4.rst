Release 1.4
===========

Release 1.4 mends two faults of the ``demod`` partition that lose clean packets, and lays out
both levels afresh from RTL that holds ``ADC_FORMAT``, which release 1.3 added as an ECO on
release 1.2's routed chip. Its build is run 71, made by ``make signoff SIGNOFF_THREADS=8
SIGNOFF_FLAGS=--record`` and ``make handoff`` from a clean clone with ``build/`` empty, and run 72
ran the sign-off command's release bars on that build. It is not signed off: the locked margins
case holds payload words that the receiver decoded before the detector's mend, so the bench's
margins run fails at both levels, and with it the coverage, mutant and netlist simulation checks
that need every run to pass. Every figure below comes from runs 71 and 72 unless it names another
run.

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
   * - Both levels from RTL to GDS, the chip sealed and filled, in a clean clone of commit f4f322b (run 71)
     - done; the layouts equal those of run 70, built beside them in the working tree. ``make signoff`` then ran at commit 94099c5, which adds only ``SIGNOFF_FLAGS``, and ``make handoff`` at commit 2359e3a, whose slack table takes an open verdict (it stopped at the partition's OPEN verdict first)
   * - ``demod``, whole run with ``--record``
     - SIGNOFF OPEN, 25 checks passed; open: ``bench`` (the margins run), ``coverage``, ``mutants``, ``gatesim`` (the margins runs); setup +0.362 ns, hold +0.058 ns, 13.80 mW (``runs/verdicts/demod_run71.txt``)
   * - ``giresun_rx``, whole run with ``--record``
     - SIGNOFF OPEN, 25 checks passed; open: ``bench``, ``coverage``, ``mutants``, ``gatesim`` (the margins runs) and ``levels`` (the partition's open verdict); setup +0.314 ns, hold +0.081 ns, 92.74 mW (``runs/verdicts/giresun_rx_run71.txt``)
   * - Own checks
     - every check passed (12 checks), with the placed cell count, the east column's share and the top's utilization reported open as the open items list them
   * - ``make handoff``, ``make handoff-check-bad``
     - ``make handoff`` first stopped at the slack table, which took only a PASS verdict (fixed in commit 2359e3a). The read test then gave 12 timing runs within sign-off's slack (worst setup +0.314 ns, hold +0.058 ns) and one fault: "gds: demod (0,-0.63;1569.6,669.69) exceeds the abstract's 1569.6 x 669.06 um outline". ``make handoff-check-bad``: 9 of 9 bad inputs fail, each for its own fault.
   * - ``demod``, ``--release`` (run 72)
     - SIGNOFF FAIL, 26 checks passed, ``record`` (16 of 16) and ``drc`` among them; failed: ``bench``, ``coverage``, ``mutants`` and ``gatesim``, on the margins run that the whole run holds open (``runs/verdicts/demod_release_run72.txt``)
   * - ``giresun_rx``, ``--release`` (run 72)
     - SIGNOFF FAIL, 26 checks passed, ``record`` (17 of 17), ``drc`` and ``lvs`` among them; failed: ``bench``, ``coverage``, ``mutants``, ``gatesim`` (the margins runs) and ``levels`` (the partition's open verdict) (``runs/verdicts/giresun_rx_release_run72.txt``)

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (runs 61 and 67)
     - Release 1.4
     - Target
   * - Sign-off
     - SIGNOFF PASS at both levels, whole and with the release bars
     - SIGNOFF OPEN at both levels on the locked margins case; release bars fail on the open items
     - SIGNOFF PASS
   * - Partition's setup and hold at sign-off
     - +0.337 / +0.068 ns
     - +0.362 / +0.058 ns
     - met
   * - Chip's setup and hold at sign-off
     - +0.275 / +0.099 ns
     - +0.314 / +0.081 ns
     - met
   * - Flat setup at the kit's revision 0.1.4 (own check ``kit_revision``)
     - +0.155 ns
     - +0.107 ns
     - at least +0.100 ns
   * - Partition's routed utilization
     - 53.36%
     - 53.52%
     - at most 54%
   * - Top's routed utilization
     - 51.85%
     - 52.42%
     - at most 52% (open)
   * - Synthesized cells, partition / top
     - 13,540 / 25,648
     - 14,076 / 26,037
     - 15,000 / 18,000 (estimates)
   * - Placed cells, all levels
     - 91,445 (release 1.2's layout)
     - 93,644
     - about 78,000 (open)
   * - Power on the ``workload`` run, chip / partition / top's own
     - 90.520 / 13.428 / 36.808 mW
     - 92.740 / 13.800 / 37.540 mW
     - at most 100 / 15.5 / 38 mW
   * - Scan chains
     - partition 1,780 flops a chain, chip chains 8 and 9 of 2,256 and 2,251
     - partition 1,823 flops a chain, chip chains 8 and 9 of 2,254 and 2,253
     - given for the test program

Open items
----------

- The locked margins case, at both levels, as above. The whole runs end in SIGNOFF OPEN rather
  than PASS, and the release bars fail on the open items, so release 1.4 has no tag.
- The top's routed utilization (``utilization_giresun_rx``): 52.42% on run 71 (as on run 70), over 52%. With the same
  top RTL and release 1.3's partition, run 65 routed at 51.89%. On this build the chip's timing
  ECO, which repairs setup at the kit's revision 0.1.4 to 0.15 ns, found one endpoint (the enable
  of record FIFO 1's level gate, 51 stages from its chunk word) at 0.088 ns; sizing took it to
  0.141 ns and 814 buffers then to 0.162 ns. The flat check at revision 0.1.4 reads +0.107 ns
  there against our own +0.100 ns. Run 75 repeated the build with the ECO's setup repair made
  without buffers: the ECO then leaves 0.141 ns at revision 0.1.4, the flat check reads +0.130 ns
  there, and the top routes at 52.07%, still over 52%.
- The hand-off's partition outline (``handoff_outline``). With the core filling the die's height,
  the edge rows' rails and wells reach 0.63 um past the die above and below, which the hand-off's
  read test reports. The chip's drc and lvs pass, since the partitions stand 30 um apart and the
  top keeps a halo. The rows can only start a whole row (3.78 um) from the die's edge, and a core
  of 1,568.64 x 661.5 um routes at 54.15% against 54% (run 74).
- The placed cell count and the east column's share, as before.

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
