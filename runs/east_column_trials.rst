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
