Own checks on the routed levels
===============================

Run 24 takes the project's own checks from the placed netlists to the routed levels. The build is
``make giresun_rx-signoff-db THREADS=4`` on commit 9960003, which routed both levels with no
router violation. The checks are those of commit 412aa1a, run by ``make own-checks THREADS=3``
and ``make own-checks-bad THREADS=3``. Each check reads the level's final netlist, database and
DEF, the flow's extraction of each level (``6_final.spef``) and the stitch records, all through
the variables of ``checks.mk``.

Reading both levels' parasitics
-------------------------------

Run 16 left the flat checks stopped on 616 unannotated and 222 partly annotated drivers. That
reading was made in the open OpenROAD, which the scripts took when ``OPENROAD_EXE`` was not set.
A net that crosses a partition pin is extracted in two halves: the top's extraction runs from
its driver or load to the partition pin (``*I *60204:crc_pass O``), and the partition's runs
from the pin to its buffer (``*P crc_pass O``). The open OpenROAD keeps the halves apart, so the
208 output buffers of the four partitions had no network at all, and the partition input buffers
were missing from the networks of the top's registers that drive them. Names and escaping were
not the cause: every net of both extractions was found under its own name.

The router's timer joins the halves at the pin. ``u_demod0/output858/X`` (``crc_pass``) then sees
0.0449 pF, its 1.2 fF inside the partition, 40.9 fF of top wire and the trigger register's pin.
The checks now call the timer named by ``PNR_EXE`` only. That reading still gave 1,512 warnings,
because the flow's final netlist leaves out every cell whose LEF class marks it as layout only
(the antenna diodes, which do have a Liberty view, and the bond pads) while the extraction keeps
their pins as nodes::

    [WARNING STA-1647] .../giresun_rx/base/6_final.spef: net _00422_ has no pin antenna_70:A.
    [WARNING STA-1654] .../giresun_rx/base/6_final.spef: net _00422_ has no node antenna_70:A.

Those are the 449 antenna diodes and 80 bond pads of the chip and the partition's one diode
(on ``flush``), so each diode's 1.1 fF pin and each output bond pad's 0.1 pF of metal was missing
from its net. The flat checks now write each level's netlist from its final database with every
cell that has a signal pin (``scripts/load_netlist.tcl``), and hold it to the flow's netlist:
every instance with a signal pin must be in both.

.. list-table::
   :header-rows: 1

   * - Reading
     - Drivers without parasitics (with loads)
     - Partly annotated
     - Warnings on the extractions
   * - Flow netlists, open OpenROAD (run 16)
     - 616 (200)
     - 222
     - 1,511
   * - Flow netlists, router's timer
     - 408 (0)
     - 0
     - 1,512
   * - Netlists from the databases, router's timer (run 24)
     - 408 (0)
     - 0
     - 0

The 408 drivers without parasitics drive nothing: 400 unused SRAM data outputs (``A_DOUT`` of all
12 SRAMs and ``B_DOUT[31:28]`` of each samples RAM) and two spare tie cells in each partition. A driver
without parasitics that has a load, a partly annotated driver or any warning on an extraction now
fails the check. Slacks did not change from the second reading to the third.

Results
-------

``make own-checks`` ran all ten checks and failed on three of them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - flat_timing
     - fail
     - slow func setup -0.037, hold -0.084, removal -0.042 ns; shift mode misses by up to 3.5 ns
   * - clock_skew
     - pass
     - ``core_clk`` 0.249 ns (0.523 with OCV), insertion 2.30 ns top, 2.42 ns partitions from the pad
   * - reset_xcheck, chip
     - pass
     - 130 us of the stop case, 23 chunks, 2 triggers, 0 unknown samples, 7 s
   * - reset_xcheck, partition
     - pass
     - 2,584 blocks, 7 chunks, 1 CRC pass, 0 unknown samples, 1 s
   * - clock_stop
     - pass
     - 19 packets, 16 whole and 3 cut by the ``adc_clk`` stop, next packet whole on 13 of 13 channels,
       42 UPTIME reads, 0 unknown samples, 32 s
   * - scan_shift, chip
     - pass
     - 10 chains (8 of 1,779 or 1,780 flops, 2,217 and 2,216), all lengths as recorded, 0 mismatches,
       206 reset and synchronizer registers off the chains, 20,025 cycles in 166 s
   * - scan_shift, partition
     - pass
     - 2 chains of 1,780 and 1,779 flops, 0 mismatches
   * - trigger_stages
     - pass
     - 3 register stages from each ``u_back.crc_decision`` to ``trigger``
   * - layout_targets, chip
     - fail
     - utilization 52.72% against 52%; core 340.2 to 340.4 um from each die edge, 80 pads in their I/O rows
   * - layout_targets, partition
     - fail
     - utilization 55.14% against 54%

Flat timing
-----------

Worst slack in ns, both levels flat with their own extractions, propagated clocks and 5% OCV:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup
     - Hold
     - Recovery
     - Removal
   * - slow, func
     - -0.037
     - -0.084
     - +1.746
     - -0.042
   * - slow, shift
     - -3.132
     - -3.516
     - +10.970
     - -3.368
   * - fast, func
     - +3.145
     - -0.014
     - +4.901
     - -0.068
   * - fast, shift
     - +4.264
     - -1.624
     - +10.324
     - -1.600

The first measured result is missed in both modes. In the functional mode every reset meets
recovery and removal but one: the SPI frame reset (``rst_n`` and ``spi_cs_n`` through
``u_spi_slave.u_frame_bypass``) reaches the falling-edge register ``u_spi_slave.miso_launch``
0.042 ns too early at the slow corner and 0.068 ns at the fast corner::

    25.000   25.000   clock spi_clk (fall edge)
     1.884   26.884 ^ rst_n (in)
     0.225   28.724 ^ u_spi_slave.u_frame_bypass.u_cell/X (sg13g2_mux2_2)
     0.613   29.734 ^ hold9728/X (sg13g2_dlygate4sd3_1)
     4.919   29.919   clock network delay (propagated)
    -0.193   29.776   library removal time
            -0.042   slack (VIOLATED)

The core reset's regions release with +1.75 to +3.96 ns of recovery at the slow corner and
+0.17 to +0.57 ns of removal at the fast corner, each partition the same. The twelve stages of
the six reset synchronizers have no removal check, because the constraints cut hold from
``rst_n`` into the other clocks, and the check accepts that only at a synchronizer stage.
In shift mode ``rst_n`` reaches all 18,866 reset pins through the bypass muxes, and its removal
misses by 3.37 ns at the slow corner: the constraints give every tester input a 0 ns minimum
delay against the scan clock, whose insertion from the port is over 4 ns. The same
constraint gives the -3.5 ns hold at ``u_host_path.u_output.pause_q`` and the -3.1 ns setup at
``spi_miso``. The functional setup miss is the crossing bound from ``scan_in[8]`` (a quiet input
timed on ``core_clk``) into the scan input of ``miso_launch`` on ``spi_clk``. The hold miss is
FIFO 2's SRAM address ``A_ADDR[0]`` from ``write_pointer[0]``, whose SRAM clock pin arrives
0.47 ns after the register's. These are constraint and repair work, not a fault of the reading.

No scan input misses hold in shift mode. Of the shift mode's 424 hold misses at the slow corner
and 883 at the fast corner, 337 and 784 start at ``rst_n`` and 20 at the other tester inputs. The
other 67 and 79 start at registers whose functional paths cross clocks and that the shift
constraints leave timed on the one scan clock: Gray pointers into synchronizer first stages (down
to -0.78 ns) and the FIFO base registers into the SRAMs' read ports (down to -0.51 ns).

Clock skew and insertion
------------------------

Arrivals count from each clock pad's core-side pin (``p2c``), over rising-edge flip-flops that
carry the clock. The skew is held with late arrivals alone and again with OCV, earliest against
latest, and both meet their limits.

.. list-table::
   :header-rows: 1

   * - Corner, clock
     - Flip-flops
     - Skew (OCV)
     - Insertion, top
     - Insertion, partitions
     - From the port, top
   * - slow, ``core_clk``
     - 18,124
     - 0.249 (0.523)
     - 2.302
     - 2.415
     - 4.615
   * - slow, ``adc_clk``
     - 299
     - 0.016 (0.157)
     - 1.049
     -
     - 3.419
   * - slow, ``host_clk``
     - 386
     - 0.169 (0.415)
     - 1.697
     -
     - 3.955
   * - slow, ``spi_clk``
     - 65
     - 0.006 (0.141)
     - 0.655
     -
     - 3.001
   * - fast, ``core_clk``
     - 18,124
     - 0.115 (0.243)
     - 1.030
     - 1.069
     - 1.974

The edge reaches the pads' core-side pins 2.26 to 2.37 ns after the ports at the slow corner,
because the constraints drive each clock port with a ``sg13g2_buf_4`` into the pad's 1.6 pF. The
SRAM clock pins sit from 0.144 ns early to 0.019 ns late against their flip-flops' mean.

Bad inputs
----------

``make own-checks-bad`` gave 20 of 20 cases failing as they must. The routed levels served the
scan, trigger, four-state, clock-stop and netlist cases. The open OpenROAD's reading of the
routed levels failed on 677 partly annotated drivers, and a partition netlist with one buffer
more than its database failed before any timing. The timing and skew cases ran on the
two-level fixture, whose own inputs pass, and the layout cases on a small generated layout.

Flat timing against sign-off's timing
-------------------------------------

On the build of commit b072cd3 (both levels routed, the chip's ECO applied) the flat check failed
where sign-off's own timing of the same chip, run with ``--only slack``, passed. We printed the
check's worst paths in its own session and compared them line by line with sign-off's reports.
Clock edges, source latency, propagated clocks, the ports' ``sg13g2_buf_4`` drivers, the 10 pF
board load, the output delays, the 0.95 and 1.05 derates and the case analysis on ``test_mode``
and ``scan_en`` were the same in both. Two readings of the parasitics were not.

- The 58 pad nets join a port, its pad cell and its bond pad by abutment, and the database holds
  no wire for them. Sign-off's extraction has no network for them, so they are timed on the pins'
  Liberty capacitance (0.221 pF at an input pad). The router's extraction, which the check read,
  gives every one of them 1.620 pF, more than the bond pad's six plates could hold even if each
  were counted to the substrate with the technology LEF's figures (about 0.4 pF). The buffer that
  drives ``core_clk`` then took 1.816 ns in place of 0.246 ns, and the pad 2.356 ns in place of
  0.860 ns on the falling edge.
- Sign-off takes the slow corner with the capacitance scaled by 1.12 and the fast corner by 0.88,
  as the flow's ECO does. The check took the one nominal extraction at both corners.

Before the fix, at ``spi_miso`` in ``shift``::

    20.0000   20.0000   clock scan_clk' (rise edge)
     1.8159   21.8159 v core_clk (in)                          1.8527 pF
     2.3557   24.1782 v u_pad_core_clk/p2c (sg13g2_IOPadIn)
     4.8421   31.7235 ^ u_pad_spi_miso/pad (sg13g2_IOPadOut16mA) 11.6199 pF
    -1.9751   slack (VIOLATED)

and in sign-off's report of the same path::

     0.2463   20.2463 v core_clk (in)                          232.784 fF
     0.8599   21.1062 v u_pad_core_clk/p2c (sg13g2_IOPadIn)
     4.5927   28.4972 ^ u_pad_spi_miso/pad (sg13g2_IOPadOut16mA) 10000 fF
     1.2528   slack (MET)

The functional miss at ``u_spi_slave.miso_launch$_DFF_NN0_/SCD`` was the same cause, on
``scan_in[8]``. The timer does not drop that check although SCE is at 0 by case analysis, because
the kit's setup and hold arcs on SCD carry no condition. Sign-off times it too, at +0.956 ns
against the 7.5 ns crossing bound, so the path is a real one that meets its constraint.

The check now writes a copy of each extraction for each corner, scaled by the flow's RC corners
when one file serves both, and leaves out the networks of the nets that the database holds no
wire for. It fails unless the driver of every such net is then without parasitics. The
constraints are read before the parasitics, and gated clock checks are on, as in sign-off.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Check before (setup, hold, recovery, removal)
     - Check now
     - Sign-off (top with the partition's view)
   * - slow, func
     - -1.749, 0.160, 1.623, 0.426
     - 0.388, 0.181, 1.486, 0.433
     - 0.859, 0.293, 1.569, 0.433
   * - slow, shift
     - -1.975, 0.160, 7.498, 0.426
     - 1.275, 0.181, 6.587, 0.433
     - 1.253, 0.293, 6.716, 0.433
   * - fast, func
     - 2.550, 0.076, 4.850, 0.142
     - 2.983, 0.060, 4.880, 0.139
     - 2.966, 0.083, 4.806, 0.144
   * - fast, shift
     - 4.758, 0.056, 8.826, 0.142
     - 6.188, 0.054, 8.457, 0.139
     - 6.129, 0.083, 8.553, 0.144

``spi_miso`` now reads +1.275 ns against sign-off's +1.253 ns, and ``miso_launch/SCD`` in
``func`` +1.025 ns against +0.956 ns. Hold inside the partitions (0.181 and 0.060 ns at the
samples and state RAMs) is not seen by sign-off at the chip, which times the partition by its view.
Two differences remain, both making the check the stricter one.

- Extractor. On the same routed database the router's extraction gives the logic nets more
  capacitance than the open extractor that sign-off runs (median 4% by net, 1.3% in total). Timed
  on sign-off's extraction of the top, the check reads 0.524 ns at ``u_channelizer.branch_q[32]``
  in ``func`` at the slow corner, against 0.388 ns on the router's.
- Pin capacitance. With the same extraction, the router's timer loads every input pin with the
  upper end of its Liberty capacitance range on late paths, where sign-off's timer takes the
  nominal figure. On net ``_18348_`` that is 11.41 fF of pins in place of 10.27 fF (a21oi_2 A1
  at 5.85 fF rather than 5.45 fF, xnor2_1 B at 5.56 fF rather than 4.82 fF). The channelizer path
  through ``_43193_`` then reads 0.555 ns in the check's session on sign-off's extraction, and
  0.880 ns in OpenROAD on sign-off's own inputs (layout, extraction and the partition's view),
  which repeats sign-off's 0.879 ns.

The bond pads' own metal is now left out of the check, as sign-off leaves it out. We put it near
0.1 pF a pad from the LEF's Metal2 figures. Added as 0.1 pF on every pad net, it takes
``spi_miso`` in ``shift`` from +1.275 to +1.088 ns and ``miso_launch/SCD`` in ``func`` from
+1.025 to +0.86 ns. Neither figure is a result of an extraction.

``make own-checks-bad`` gave 22 of 22 cases failing as they must. Two are new: a wire between
the fixture's partitions that meets the clock at nominal capacitance (+0.354 ns) must miss at
the slow corner's (-0.485 ns), and the routed levels in ``shift`` with 40 pF on every output must
miss at ``spi_miso`` (-3.995 ns), which shows that the pad nets keep their loads once their
extracted networks are left out.

Skew in shift
-------------

The skew check now also runs in ``shift``, with ``scan_clk`` held to ``core_clk``'s 0.7 ns. It
fails at the slow corner, and the early end is one group of registers.

.. list-table::
   :header-rows: 1

   * - Registers in shift, slow corner
     - Flip-flops
     - Min (ns)
     - Mean (ns)
     - Max (ns)
   * - ``spi_clk`` tree, behind ``u_spi_clock_mux``
     - 65
     - 1.785
     - 1.789
     - 1.792
   * - ``adc_clk`` tree, behind ``u_adc_clock_mux``
     - 299
     - 2.155
     - 2.178
     - 2.192
   * - ``host_clk`` tree, behind ``u_host_clock_mux``
     - 386
     - 2.208
     - 2.249
     - 2.285
   * - top's ``core_clk`` registers
     - 3,884
     - 2.175
     - 2.230
     - 2.328
   * - partitions' registers
     - 14,240
     - 2.222
     - 2.334
     - 2.424

Arrivals count from ``u_pad_core_clk/p2c``, with the slow corner's capacitance. The spread is
0.639 ns (0.851 ns with OCV) over all 18,874 flip-flops, and was 0.612 ns (0.820 ns) at the
nominal capacitance. Without the 65 registers of the SPI
slave it would be 0.269 ns (0.568 ns), and 0.122 ns (0.256 ns) at the fast corner.

The SPI mux's test input is taken straight from ``clock_trunk_west_north``, with no delay cell,
where the ADC and host muxes each have one. The tree's balance chose that because it found the
mux's registers at 2.799 ns from the port, within 0.03 ns of its 2.833 ns target. Its register
list includes ``u_spi_slave.miso_launch$_DFF_NN0_``, which is clocked through an inverter, so that
its rising arrival (22.72 ns from the pad at the clock tree stage) comes from the scan clock's
falling edge at 20 ns. That one pin raises the mean of the 67 pins by about 0.31 ns. The 65
rising-edge registers sat at 1.987 ns from the pad at the clock tree stage, 0.36 ns before the
channelizer's 2.349 ns, and 0.44 ns before the top's other registers once routed. The tree is not
changed here. The balance needs to measure each register on the edge that clocks it, after
which the SPI mux's input needs 0.44 to 0.52 ns of delay (to the top's mean or to the mean of all
flip-flops).

Not checked
-----------

- Both extractions are of the flow's single RC corner. The flat checks scale their capacitance by
  the flow's RC corners, as sign-off scales its own, and take no resistance corner.
- The netlist simulations run with the cells' timing off, so they see no glitch and no path delay.
- The stop case holds 800 us of traffic. Both stops fall in its first 300 us, but the next
  packets of bins 2 to 4, 7 to 9 and 12 begin after 450 us.
- No bad input has an SRAM clock pin more than 0.5 ns early, since the fixture has no SRAM.
- The flow's own target check does not hold on a routed layout: it counts fill and decap cells in
  the utilization (95.65% and 82.47%), and its chain walk stops at the repair buffer between chain
  8's scan-out gate and its pad. The routed chains are held by ``scan_shift`` instead.
