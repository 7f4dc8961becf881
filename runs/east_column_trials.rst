East column trials
==================

The plan puts the host path and the trigger in the east column and the floorplan target check
holds at least 80% of these units' cell area there. Run 31 measured 76%, and the item is open.
FIFOs 1 and 2 have the western SRAM slots of their bands (x = 811 to 1,513 um), and the placer
draws their pointers and the trigger's pass count towards the register file in the west column,
because every net between the columns spans the partition stack whichever column its cells take.
Run 35 is two more attempts at the cause, both on commit 2a855a6 with the layout changed, and
neither is in the release layout. With the read-side fence of run 31 they are the three attempts
that the open item names.

Attempts
--------

- Attempt 1 (run 31 trial) fenced each FIFO's read side between its SRAM's pins and the
  partition stack. It met 94%, but global routing overflowed in the 51 um column (GRT-0116)
  until the column was widened to 85 um, and the routed top then came to 52.33%.
- Attempt 2 gave FIFOs 1 and 2 the SRAM slots at the bands' east ends and left the column
  unfenced. The placer then drew FIFO 3 west instead (52% in the column) and left the trigger at
  38%, for 85% in all. Global routing and ``scan_clk``'s spread were no better than before. It was
  dropped, since its share rests on where the placer happens to put two units.
- Attempt 3 fenced the east column's registers into its outer part, beside a 20 um lane of open
  rows for what joins no group (the units' unnamed logic, the clock trunk and its leaves, the
  repair buffers), and kept a fenced column at least as wide as its share of the top's cells at
  52% plus the lane. In the same core and die this gives the east column 78.8 um (20.2 um lane,
  58.6 um fence) and the west column 248.2 um. The same fence in the old 51 um column also met
  100% at placement, but overflowed 5,122 tracks at global route, and was not routed.

Attempt 3 was built through detailed routing, the ECO and the own checks. Its change is kept as
``runs/east_column_fence.patch``, written by ``git diff`` against commit 2a855a6, so that the
build can be repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release layout (2a855a6)
     - Attempt 2
     - Attempt 3
   * - East column share, placement
     - 76%
     - 85%
     - 100%
   * - FIFO 0 / 1 / 2 / 3 share, placement
     - 100 / 81 / 23 / 100%
     - 91 / 100 / 100 / 52%
     - 100% each
   * - Tracks over the adjusted capacity after repair, global route
     - 3,601 (3,335 in the east column)
     - 3,909
     - 1,285 (1,034 in the east column)
   * - Worst setup slack, placement (ns)
     - +0.770
     - +0.476
     - +0.274
   * - Router violations
     - 0
     - not routed
     - 0
   * - East column share, routed
     - 76%
     - not routed
     - 100%
   * - Top utilization, routed
     - 51.73%
     - not routed
     - 51.27%
   * - Skew with 5% OCV, slow: ``core_clk``, ``host_clk``, ``scan_clk`` (ns)
     - 0.587, 0.354, 0.606
     - not routed
     - 0.472, 0.281, 0.555
   * - Insertion, slow, top / partition (ns)
     - 2.835 / 2.815
     - not routed
     - 2.761 / 2.663
   * - Flat timing, worst hold (fast, shift) / worst setup (slow, func) (ns)
     - +0.053 / +0.217
     - not routed
     - +0.021 / +0.029
   * - Own checks on the routed levels
     - pass
     - not run
     - pass

The placement and global-route figures come from builds at 4 threads, the routed ones from a
build at 6 threads, the release's count. The release layout's routed figures are run 36's, the
same as run 31's. The check's verdicts on the routed trial::

    giresun_rx: 100% of the east column's units (52238 um2) lie in it
    clock_skew: giresun_rx, corners slow fast, worst skew adc_clk 0.028, core_clk 0.175, host_clk 0.078, scan_clk 0.258, spi_clk 0.006, worst insertion top 2.761, partition 2.663 ns PASS
    flat_timing: giresun_rx with 4 x demod, 4 corner and mode runs, worst slack 0.021 ns PASS
    layout_targets: giresun_rx, utilization 51.27% PASS

Review of attempt 3
-------------------

The change to the plan went to a fresh review of the changed plan, which worked its cases on
run 31's routed layout and the trial's floorplan. It found four faults, and they keep attempt 3
out of release 1.0:

- The share check counts only the cells whose names match the units, and synthesis keeps only
  register names, so it counts 858 cells (52,271 um2), which are the fence's group. Every legal
  placement of attempt 3 reads 100%, and about 12,200 um2 of the units' unnamed logic is not
  counted at all. The check cannot fail on this layout. This weakness is the check's, and holds
  for the 76% of the release layout too, which is a share of the units' registers.
- The fence is sized for the column's whole need, including the SRAM ties, the unnamed logic,
  the repair growth and half of the glue, none of which can enter it. At run 31's cells the fence
  is 32% full and the lane at least 57%, and the west column, now the remainder, rises from 57.7%
  to about 62% with no check on a column's own fill.
- The clock trunk script centres each column's trunk in the column box, which in attempt 3 lies
  inside the fence, so the legalizer moves the trunk, the taps and the ECO's delay cells at least
  27 um into the lane.
- Half of the glue, which is the partitions' west-pin input registers, is given to the east
  column.

Open
----

The east column item stays open at 76%. Attempt 3 is the next step once the share check
attributes the units' unnamed cells by their nets, the fence is sized from its registers and
the lane from the rest, and the trunk sits on the lane's centre line. It then needs a whole
sign-off run, and its flat margins of +0.021 ns (hold) and +0.029 ns (setup, in the channelizer
of the narrower west column) are to be read again. No sign-off command ran
on either trial, and IR drop, DRC, LVS, equivalence and the partitions' views were not checked on
them.

Run 89: FIFO 1's pointer fence
------------------------------

Run 88's chip put 63.7% of the east column's units in the column, against 72.4% on run 87. Its
top netlist was drawn anew from the partition's slightly changed views, and the placer then moved
FIFO 1's pointer logic (pointers, levels, synchronizers and their clock gates, 7,700 um2 of
registers) to the west column, 1.6 mm from the column, as it had always done with FIFO 2's. Both
FIFOs have the western SRAMs of their bands, whose address pins lie about 1 mm from the column,
and their pointer logic also reaches the bin router (``bin_of_context``) and the register file
(``FIFO_LEVEL`` and the drop counts) in the west column. Measured on the routed chips, FIFO 1's
registers lay at a median x of 2,219 to 2,223 um on runs 83, 85 and 87 and at 558 um on run 88,
and FIFO 2's at 554 to 566 um on all four.

Run 89 is a set of trials from run 88's synthesized top, partition views and floorplan, each
built through the ECO in a build of its own. A fence holds a FIFO's registers and clock gates in
the east column beside its partition, leaving the data registers (``chunk_word_q``,
``head_word`` and their valid bits) free. The fences were made before the scan stitch's first
placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - East column share, routed
     - Top placed cells
     - ECO setup slow / revision / shift revision (ns)
     - Result
   * - Run 88 (no fence)
     - 63.7%
     - 28,667
     - +0.533 / +0.273 / +0.203
     - core_clk tree target 3.296 ns, skew 0.593 ns with OCV
   * - Registers of all four FIFOs, at their partitions' ends
     - 75.2% placed
     - 30,012
     - not routed
     - global route overflowed along the whole column
   * - Registers of FIFOs 1 and 2
     - not routed
     - n/a
     - not routed
     - global route overflowed, slow setup -2.08 ns after the tree
   * - Registers of FIFO 1
     - 74.1%
     - 28,690
     - +0.228 / +0.010 / -0.032
     - the level gate held apart from its enable logic
   * - FIFOs 1 and 2 with the logic that feeds only them
     - 82.3%
     - 29,013
     - +0.346 / +0.173 / -0.004
     - trunk taps pushed out of the fences, tree target 3.631 ns
   * - FIFO 1 the same, rows of the trunk and the pins left open
     - 75.3%
     - 28,778
     - +0.488 / +0.279 / +0.371
     - core_clk 0.653 ns with OCV, the port registers' gate in the fence
   * - FIFOs 1 and 2 the same, at a density of 0.6
     - 85.2%
     - 29,082
     - +0.365 / +0.182 / +0.164
     - tree target 3.443 ns, over the cell count's stand of 90,953
   * - FIFO 1, committed rule
     - 78.4%
     - 28,790
     - +0.392 / +0.163 / +0.135
     - core_clk 0.682 ns with OCV, every own check passes
   * - FIFOs 1 and 2, committed rule
     - 83.7%
     - 28,927
     - +0.614 / +0.288 / +0.316
     - core_clk 0.891 ns with OCV, kit revision hold -0.002 ns
   * - FIFO 1, committed rule, fence 10 um off the partitions
     - not built
     - n/a
     - n/a
     - no room beside ``u_demod1`` at a density of 0.5

A fence keeps out every cell of no group, so a fence of registers alone left their enable logic
outside it, and a fence across a trunk buffer's row moved the buffer out of it, which delayed the
whole core_clk tree. The committed rule takes the registers with the logic that feeds them and
nothing else but the FIFO's SRAM, leaves the data registers' gate free, counts whole rows from
the row grid, stays beside its own partition, and skips the rows of the trunk's buffers, the
partitions' pins and the ``host_clk`` mux's region. The own checks (layout targets, cells placed,
clock skew, flat timing, kit revision and partition excess) ran on the two committed-rule trials
and on the trial of 75.3%. The others were judged by the ECO's own slacks and the global route.

.. code-block:: text

    FIFO 1:     clock_skew: ... core_clk 0.420 ... worst insertion top 3.162, partition 3.161 ns PASS
                kit_revision: worst slack 0.034 ns at revision 0.1.4 (hold, flat fast func) ... PASS
    FIFOs 1, 2: clock_skew: ... core_clk 0.628 ... worst insertion top 3.385, partition 3.129 ns FAIL
                kit_revision: worst slack -0.002 ns at revision 0.1.4 (hold, chip fast shift) ... FAIL

Review of the fence
-------------------

The changed plan went to a fresh review, which rebuilt the member rule on an earlier netlist and
recomputed the open rows from the clock trunk script and the clock mux regions (they matched).
It found seven faults, and the committed rule answers five of them:

- The gate of FIFO 1's data registers (``u_chunk_word_gate``) was a member, so its enable logic,
  which reads the partition's ``out_word`` pins, was held up to 600 um from the pins and from
  the registers it gates. It is now free.
- The row walk was bounded only by the core. It now stops with an error past its partition.
- The rows started 0.36 um off the row grid, so the legalizer could use 93 of 97. They now start
  on the grid.
- Cells that feed only the SRAM (three on ``A_DIN``) were members, 1.8 mm from their pins. A
  member must now feed at least one other member.
- FIFO 2's exclusion rested on 53 cells of one trial. The committed rule was built with both
  fences, and it fails the skew and kit revision checks.

Two stand as weaknesses. Cells of no group that the later steps place at a member, such as the
clock gates' delay cells, tree buffers, hold buffers and the ECO's balance cells, are moved out
of the fence by the legalizer. With the fence core_clk skews 0.682 ns with OCV, against 0.593 ns
on run 88. The write address runs 1.8 to 2.3 mm from the fence to FIFO 1's SRAM, over the 1.3 mm
hop that the plan gives for the partitions' interfaces. The plan has no budget of its own for
it, and it is timed with the rest.
