Chip clock skew with OCV
========================

Run 31 takes the frozen chip of run 28 (:doc:`rtl_freeze`) through its floorplan, tree, routing
and ECO again, with the partition's results kept as they were. Every build is
``make giresun_rx-eco-signoff-db THREADS=6``. Skew comes from ``make own-check-clock_skew``,
which holds the spread over flip-flops both plain and with 5% OCV (earliest arrival with the
0.95 derate against the latest with 1.05, no credit for common paths), measured flat from each
clock pad's core-side pin. The plan aims at 10% inside each limit: 0.45 ns on ``host_clk`` and
0.63 ns on ``core_clk`` and ``scan_clk``. The final figures come from the folders
``build/own_checks`` (clock skew, flat timing, layout targets) and ``build/signoff/chip_timing``
(``signoff run signoff/giresun_rx.toml --only slack,clocks,electrical -j 4`` on the ECO's
sign-off database).

Causes in run 28
----------------

``host_clk`` spread 0.283 ns plain and 0.567 ns with OCV at the slow corner::

    slow host_clk: skew with OCV 0.567 ns over 0.5 ns, from u_host_path.g_fifo[1].u_fifo.g_write_sync[4].u_sync.first_stage$_DFF_PN0_/CLK (1.435 early) to u_reset_control.u_host_reset_sync.rst_n$_DFF_PN0_/CLK (2.002 late)

The host tree below its mux had two populations. Its leaves in the east column (FIFO write
pointer synchronizers, the host output) arrived at 1.72 to 1.76 ns, and the leaves that the
tree builder had taken to the far west arrived at 1.97 to 2.00 ns. These were the host reset
synchronizer and the host clock monitor's toggle, fenced into the north band's west end at
x = 610 to 680 um, and the read sides of FIFOs 1 and 2, which the placer had put in the west
column (76% of FIFO 2's cell area lay there). The latest leaf, ``clkbuf_leaf_12__00631_``,
drives the host reset synchronizer alone, at x = 608 um, 1.8 mm west of the host clock pad.

``scan_clk`` spread 0.376 ns plain and 0.742 ns with OCV. Its earliest branch is the same FIFO 1
write pointer synchronizers (2.491 ns late, 2.125 ns early) and its latest the SPI slave's 65
registers, all at 2.867 ns behind ``u_spi_clock_mux``. In shift the SPI tree's test input was
fed from ``clock_trunk_west`` through four delay cells, chosen on parasitics estimated from
placement, and once routed it came 0.19 ns after the latest ``core_clk`` register (2.680 ns).
In both cases the late branch is one that the balance after the tree could judge only on
parasitics estimated from placement, or not at all: it does not balance the host tree below its
mux, and the taps, gates, mux inputs and partition pins drift from their estimates by up to
0.2 ns each once routed.

Changes
-------

- The ECO balances the chip's clock branches again on the routed extraction, before its
  repair, in a script that the ECO sources. Each ``core_clk`` branch (the eight trunk
  taps, the seven clock gates, the four partition pins and each mux's test input in shift) is
  delayed at its input to the latest branch. All delays are chosen before any cell goes in,
  because a net whose pins change loses its extracted parasitics.
- Every buffer and inverter of the ``host_clk`` tree is given a weaker drive of its own kind,
  from the mux down, while the latest register behind it stays below the target (for a leaf,
  the mean of its registers). The target is the latest leaf, but no later than the ``core_clk``
  branches, so that the host registers meet the rest in shift. A weaker drive keeps every pin
  and wire, so the timer keeps the routed parasitics. A delay cell put between a leaf and its
  registers was first tried: the ECO read it 0.2 ns short of what the routed leaf then gave,
  and ``host_clk`` stayed at 0.53 ns with OCV.
- A partition's registers are taken at its pin plus the insertion of its slow view and
  0.176 ns. The flat check measures 1.294 ns from each partition's pin to the mean of its
  registers (1.293 to 1.300 over the four), against the view's 1.118 ns, because the view is
  written from the partition's extraction at unit capacitance while the slow corner scales it
  by 1.12. Without this the first routed balance left the partitions 0.17 ns late and
  ``core_clk`` at 0.725 ns with OCV.
- The host domain's reset synchronizers and the host clock monitor's toggle are no longer
  fenced into the north band. The placer put them just outside the fence, at the top of the
  west column (x = 340 to 570 um), where the host tree's leaf reaches them at 1.766 ns, in the
  middle of the host registers' 1.754 to 1.826 ns.
- The balance after the tree tries a late host leaf on earlier nets of the same phase and
  delays the others to the latest, and moves each partition's tap to the trunk net that brings
  its pin nearest the target before delaying it. In run 31 the tree builder's host tree came
  within 16 ps by the estimate, and the partition pins stayed at 1.895 to 1.934 ns with no
  delay cell, so neither step changed anything there.

The clock and settings changes rebuilt the chip from its floorplan. The balance, the ECO and the
checks are deterministic: the final build, made twice from the same files, gave the same
figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 31
     - Limit or aim
   * - ``host_clk`` skew, slow, plain / OCV (ns)
     - 0.283 / 0.567
     - 0.072 / 0.354
     - 0.5 / aim 0.45
   * - ``core_clk`` skew, slow, plain / OCV (ns)
     - 0.153 / 0.460
     - 0.307 / 0.587
     - 0.7 / aim 0.63
   * - ``scan_clk`` skew, slow, plain / OCV (ns)
     - 0.376 / 0.742
     - 0.326 / 0.606
     - 0.7 / aim 0.63
   * - ``host_clk``, ``core_clk``, ``scan_clk`` skew, fast, OCV (ns)
     - 0.227, 0.209, 0.339
     - 0.156, 0.240, 0.240
     - 0.5, 0.7, 0.7
   * - Insertion, slow, top / partition (ns)
     - 2.867 / 2.677
     - 2.835 / 2.815
     - 3.5 / 6.0
   * - Sign-off setup, func slow / typ / fast (ns)
     - +0.648 / +3.017 / +3.404
     - +0.658 / +2.306 / +2.765
     - > 0
   * - Sign-off setup, shift slow / typ / fast (ns)
     - +0.289 / +3.905 / +5.767
     - +0.611 / +4.057 / +5.834
     - > 0
   * - Sign-off hold, func and shift, slow / typ / fast (ns)
     - +0.310 / +0.183 / +0.097
     - +0.308 / +0.178 / +0.097
     - > 0
   * - Flat timing worst slack (ns)
     - +0.043 (hold, fast)
     - +0.053 (hold, fast, shift)
     - > 0
   * - East column share
     - 76%
     - 76%
     - 80%
   * - Top utilization (routed)
     - 51.44%
     - 51.73%
     - 52%

The check's verdict on run 31::

    clock_skew: giresun_rx, corners slow fast, worst skew adc_clk 0.041, core_clk 0.307, host_clk 0.072, scan_clk 0.326, spi_clk 0.007, worst insertion top 2.835, partition 2.815 ns PASS

``core_clk`` is wider than in run 28, though inside its aim. ``u_demod0``'s registers arrive at
2.508 to 2.644 ns and those of the other three partitions at 2.659 to 2.815 ns: the routed
balance brings every branch to the latest by its mean, and a partition's own spread of 0.135 ns
then stands on top. The sign-off run passed its slack, clocks and electrical checks (48, 19 and
19 items). Its own skew figure, on the partitions' views, is 0.788 ns against run 28's 1.232 ns.
``make own-check-layout_targets`` passes at 51.73% with the die unchanged at 2,597 x 3,841 um
(9.975e6 um2).

East column
-----------

The east column's share stays at 76% and open. In run 28 the host path's missing area is the
write and read sides of FIFOs 1 and 2, which the placer draws west: FIFO 2 lies 76% in the west
column (its level, base and read pointer registers near ``u_registers`` and the reset control at
y = 2,300 um, its head word at y = 1,500 to 1,900 um), FIFO 1 22%. Their SRAMs are the western
ones of their bands (x = 811 to 1,513 um), 210 um east of the west column and 683 um west of the
east column.

One build of run 31 tried the rule that each FIFO's read side (the ``host_clk`` registers that
address the SRAM, take its read data and synchronize the write pointer) sits in the rows between
its SRAM's pins and the partition stack, fenced there, and that the rest of the host path sits
in the east column. The target check then found 94% of the east column's units in the column
and every read side wholly in its rows. The rule failed elsewhere:

- All four FIFOs' buses now ran through the 51 um east column to the bands. Global routing
  failed with GRT-0116 (vertical overflow along the column's upper half, up to 194% at its
  north end), and passed only with the east column widened to 85 um at the west column's
  expense.
- The read data now left weak flip-flops instead of the SRAMs' outputs over 0.7 to 1.4 mm. The
  repair added about 1,000 buffers in the column and the bands (rebuffer, slew and
  capacitance), and the routed top came to 52.33%, over the 52% target.
- The flat timing's worst slack fell to +0.021 ns, and ``host_clk`` skew with OCV stayed at
  0.50 to 0.53 ns over five balances of the longer host tree.

The rule was therefore not kept, and the plan's floorplan is unchanged apart from the host
reset synchronizers. The FIFOs' read ports run on ``host_clk``, whose 20 ns period leaves about
14 ns after the 5.6 ns access, so registering their read data at the pins is not what the SRAM
read budget asks for, which is written for the 7.5 ns ``core_clk``. The share miss stays in the
open items with these figures.

The region check was seen to fail on bad layouts made from run 31's placed DEF: with the host
output stage moved to x = 400 um the east column's share fell to 69% (reported against its open
item), and with the SPI slave moved into the partition stack the north band's share fell to
37% and the check failed.

Flat timing's thin hold margin
------------------------------

In run 28 the worst slack of the flat check was hold +0.043 ns at the fast corner, the same in
both modes:

- Startpoint ``u_channelizer.line[657]$_DFF_PN0_``, clock ``core_clk`` (``scan_clk`` in shift),
  launched through ``clock_trunk_gates_0`` and the delay line's clock gate at 1.068 ns.
- Endpoint ``u_channelizer.branch_q[22]$_DFF_PN0_/SCD``, captured through
  ``clock_tap_west_south_0`` and its ``sg13g2_dlygate4sd3_1`` at 1.292 ns.
  The path is a scan chain link with no logic, Q straight to SCD (0.133 ns). The capture clock
  comes 0.224 ns after the launch clock, and with 0.050 ns of uncertainty, 0.092 ns of
  reconvergence credit and the library's 0.093 ns hold time the data arrives 0.043 ns after it
  is required.

In the functional mode ``scan_en`` is held low by case analysis and SCD is not selected, so a
hold miss there cannot change what the register captures. The check is timed because the
library's SCD hold arc carries no condition. In shift the same link is a real shift path. The
sign-off command read it at +0.119 ns in run 28, on its own extraction. So the path does not bind
in the functional mode, and in shift it is met with a margin the check reads 0.076 ns thinner
than sign-off does.

In run 31 the chains were stitched again and the link became ``branch_q[23]`` to
``branch_q[22]``, +0.263 ns. The worst flat slacks are now +0.058 ns (fast, functional, the chain
link ``u_channelizer.line[441]`` to ``u_channelizer.partial_keep/SCD``, of the same kind) and
+0.053 ns (fast, shift, ``u_registers.read_done_toggle`` to
``u_spi_slave.u_read_done_sync.first_stage/D``, a crossing that the functional constraints
bound without hold and that shift times, at a synchronizer's first stage that no chain
observes). Sign-off reads them at +0.109 and +0.112 ns.

The cheap fix was tried: the ECO's hold margin at 0.1 ns in place of 0.03. It inserted 738 hold
buffers, took the routed top to 51.98% against the 52% target, and raised the flat check's
worst slack only to +0.060 ns, since the ECO times the top against the partition's views and
finds these paths 0.04 to 0.05 ns wider than the flat check. The margin stays at 0.03 ns.

Not run
-------

Fill, seal ring, DRC, LVS, the clock-stop and scan shift simulations and the rest of sign-off
were not run on run 31. The partition was not rebuilt.

The slack, clocks and electrical checks read the database and not the netlist that sign-off
writes from it. The chip's first whole run since (run 34, :doc:`closure`) found that the routed
balance had named each delay cell's output net after the cell, which made that netlist
unreadable. The nets were renamed before run 36, whose figures equal run 31's.
