Builds of the gated RTL
=======================

Runs 41 to 45 and 48 built the clock gates of release 1.1 (:doc:`power_recovery`, the plan's Power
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
   * - 48
     - as run 46; the top's SRAM ties shared and the ECO's power recovery (968a14a), taken back
     - 13.278 (run 46's partition)
     - 37.305
     - top routed at 51.62%, chip setup +0.085 ns; own check kit_revision fails at the kit's revision 0.1.4 (-0.199 ns)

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

Run 48: the top's area
----------------------

The top's routed utilization was the last open target of the change (52.17% on run 46, against
52%). Run 48 is the third attempt, and changed only the top's flow, with the partition's build
kept from run 46.

- The FIFO SRAMs' 1,016 constant inputs had a tie cell each, 7.26 um2 apiece. They were shared:
  each SRAM's pins of one value, in order along its edge, up to 8 within 40 um to a tie, which
  kept 168 ties and removed 848. The first trial left the shared nets free, and the timing
  repair after legalization gave every pin its own tie again, so the shared nets were then set
  dont_touch.
- After its repair, the chip's ECO gave the setup slack beyond 0.1 ns back as smaller cells, with
  the 1,237 cells ahead of reset and set pins held, and then repaired slew, capacitance and hold
  again with the first repair's setup margin. It resized 1,269 cells, 1,073 of them down::

      ECO recovery: cell area 573243 -> 569729 um2, 569874 um2 with the design and hold repairs after it
      ECO repaired, slow       setup   0.099 ns, hold   0.302 ns
      ECO repaired, fast       setup   3.503 ns, hold   0.092 ns

The top routed with no violation at 51.62% (572,971 um2 of cells, own check ``layout_targets``),
and the sign-off command's placement, routing, power, slack, electrical, clocks and constraints
checks passed on the local build (``--only``), with the chip's setup at +0.085 ns against
+0.224 ns on run 46. The top's own logic read 37.305 mW against 37.350 mW, so the recovery gave
little power. A clean build of commit 968a14a gave the same layout, and its own checks failed
``kit_revision``, which times the chip with the kit's cells of revision 0.1.4::

    chip       slow   func      0.085  -0.199   0.302   0.216   0.699   0.597   0.508   0.503
    0.1.4 chip slow func worst setup -0.199 ns from u_channelizer.g_unit[2].line_moved$_DFF_PN0_/Q (clock 3.327) to u_channelizer.branch_i[32]$_DFF_PN0_/D (clock 2.845), 28 stages, data 6.693, costliest _34907_/Y (sg13g2_a22oi_1) 0.511

The recovery had taken the channelizer's paths down to 0.1 ns at revision 0.1.3, and revision
0.1.4 is slower on them by up to 0.28 ns. Without the recovery, the placement with shared ties
ended its ECO at +0.058 ns: before the ECO, its routed shift mode missed removal by 1.287 ns from
the ``rst_n`` pad to the SPI slave's registers, whose muxed clock the balance delays by five cells
to about 3.4 ns, and its ECO, with 227 hold buffers, left the functional setup at +0.058 ns
(+0.146 ns before the ECO). Run 46's placement, rebuilt locally after the change was taken back
(the same 583,348 um2 of cells), misses that removal by 2.426 ns before its ECO and ends it at
+0.291 ns of setup (+0.215 ns before), so the loss of setup on the new placement is not that
path's alone; its cause was not traced. Both changes were taken back, and the item stays open with
run 46's figure and this third attempt. A review of the change
had also found a repeater on the ``rst_n`` pad net that the recovery weakened, which the held
reset cone then fixed.
