Builds of the gated RTL
=======================

Runs 41 to 45 built the clock gates of release 1.1 (:doc:`power_recovery`, the plan's Power
section) through the flow and parts of sign-off. Runs 41 to 43 and 45 are builds of the working
tree, run 44 is ``make signoff SIGNOFF_THREADS=8`` from a clean clone of commit 96b9f16. The
flow's stages ran at 6 or 8 threads. Power is the sign-off command's ``power_mw`` on the whole
workload run, and the chip's figure counts each partition at its own run's power.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Partition power (mW)
     - Top's own power (mW)
     - Result
   * - 41
     - partition gated (c88a20d), top as release 1.0.1
     - 13.233
     - 44.58
     - setup +0.350 / hold +0.049 ns (partition), +0.250 / +0.078 ns (chip); partition clock excess 0.190 ns
   * - 42
     - both levels gated (c2eb62c)
     - 13.233
     - 37.059
     - the floorplans grew (partition die 1,068,000 um2 against at most 1,050,500, chip 2,605 x 3,886 um against at most 9.98e6 um2); a trunk branch drove 9 loads
   * - 43
     - as run 42, outlines capped, trunk fanout fixed
     - not run
     - not run
     - placed at 52.73% and 50.26%; partition clock excess 0.175 ns
   * - 44
     - as run 43, clean build (96b9f16)
     - 13.120
     - 37.896 (chip 90.376)
     - partition: every check but record passed; chip: mutants 25 of 30, scan_en slew at six gates, record; own checks: four-state reset and clock-stop checks and both routed utilizations failed
   * - 45
     - held word ungated, no repeated load conditions (684df81), ECO with design repair
     - 13.278
     - 37.351
     - slack, clocks and electrical pass at both levels (setup +0.276 / +0.224 ns, hold +0.055 / +0.092 ns); routed utilization 53.72% and 52.17%
   * - 46
     - as run 45, clean build (10a4aa6)
     - 13.278
     - 37.350 (chip 90.461)
     - every check of both whole runs passes but record and the chip's levels check; own checks pass, with the top's utilization open

Run 41 proved the partition's gates on their own. Its partition drew 13.233 mW against 18.908 mW
in release 1.0.1, and the top, still ungated, 44.58 mW.

Run 42 added the top's gates, and the floorplan step, which sizes each outline from the
synthesized area, made both dies larger than the goals that froze them with the RTL. The
outlines are now capped at release 1.0.1's (175 rows in the partition, a core 1,916.64 um wide at
the top). With 70 gates under 10 group buffers the trunk's west north branch drove 9 loads, one
over the kit's limit, so a group now passes to the next branch of its side when the nearest one
is full.

Run 44 was meant for the release. Its partition passed every check of the sign-off command but
``record``, whose figures are release 1.0.1's. Its own checks failed in two ways:

- The four-state reset and clock-stop simulations saw no chunk leave a partition. The back end's
  held word was gated on a change of its value, and it copies the state RAM's read word, which
  is unknown until the word is first written. Once unknown, the comparison stayed unknown and the
  gate never opened cleanly, so the held word stayed unknown for good. The held word is no
  longer gated (commit 32304ae), and both simulations pass on run 45.
- The routed utilization was 54.46% in the partition and 52.55% at the top, against 54% and 52%.
  The gated banks had kept their load conditions inside as well as in their gates, which kept
  one enable mux a register. Run 45 takes them out, and the levels are now proved equal to
  release 1.0.1 at their ports from a reset, with the clear taken as holding at the edge where
  it ends (:doc:`rtl_freeze`). That gave 53.72% and 52.17%. The top's miss is listed in the open
  items.

Run 44's chip also broke the slew limit on ``scan_en`` at six clock gates' test pins (3.31 ns
against 2.507 ns). The ECO now runs the design repair ahead of the timing repair, and run 45's
chip passes its electrical check::

    [INFO RSZ-0039] Resized 8 instances.
    [INFO RSZ-0038] Inserted 19 buffers in 8 nets.

Run 44's chip caught 25 of 30 mutants against a bar of 26. Two survivors were in the repeated
load conditions that run 45 removes (24, the CORDIC rotation's flush term, which a proof on the
partition shows to change no output, and 93, the dropped-event count's condition, which the
register file's own testbench catches and the locked bench, which drops no event, does not).

On run 45's RTL the sign-off command's mutant check gives the chip 26 of 30 (bar 26) and 19 of
20 in control logic, and the partition 28 of 30 and 18 of 20. No chip survivor is in the new
logic. One partition survivor is (control 93, the reset term of the timing detector's sum gate
stuck active): the gate then opens every cycle, and the sums drift while the detector is idle,
but every start clears them and the error is read only at the end of a symbol, so no run sees
it. ``make mutant-equivalence-partition_93`` did not decide it within 300 s, and ``make
mutant-equivalence-chip_7`` (the CCK mode compare, old logic) not within 600 s. A survivor of
the draft of run 44, the CORDIC rotation's repeated flush term, was proved to change no output
with the same target before the repeated conditions were taken out.

The partition's clock excess over its slow view, which the chip's ECO balance adds
(``ECO_PARTITION_EXCESS``), was measured with ``make partition-excess`` on each corner's own
extraction: 0.190 ns on run 41, 0.175 ns on run 43, which the flow now uses, and 0.245 ns on run
45 (fast corner 0.086, 0.076 and 0.102 ns). It moves with each build of the partition by up to
0.07 ns, so a fixed value trails the layout. Taking it from the built partition in the flow
itself is open.

Run 46 is ``make signoff SIGNOFF_THREADS=8`` from a clean clone of commit 10a4aa6, whose layout
equals run 45's (the same power, slack and placed cells). Both whole runs passed every check but
``record``, whose figures were release 1.0.1's, and the chip's ``levels`` check, which carries
the partition's verdict up::

    FAIL  record       14 of 16 items passed
            fail power_mw: 13.278, recorded as 18.908 (within 0.378)
            fail wire_length_um: 7.9747e+05, recorded as 7.8024e+05 (within 1.56e+04)
    SIGNOFF FAIL demod (not signed off): 29 passed; failed: record
    FAIL  levels       0 of 1 items passed
    FAIL  record       14 of 17 items passed
            fail power_mw: 90.461, recorded as 120.3 (within 2.41)
            fail setup_slack_ns: 0.22399, recorded as 0.54758 (within 0.15)
            fail wire_length_um: 2.9346e+06, recorded as 2.7988e+06 (within 5.6e+04)
    SIGNOFF FAIL giresun_rx (not signed off): 29 passed; failed: levels, record

``runs/signoff.csv`` now holds run 46's figures. Every own check passed, with the placed cell
count, the east column's share (68.6%) and the top's utilization reported open. The power
scenarios ran on run 46's build (:doc:`power_recovery`).

Not run on the RTL of run 46: the whole runs against the new record, the hand-off and its read
test, the release bars and the bench timing after the change. Those, and the release, are open.
