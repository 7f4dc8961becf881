Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked only from the requirements and the plan. Each finding below gives the
failing case, its severity, the fix made to the plan, and the test or run that
covers it. A second set of cases, found later by reading the plan, follows in
the same form.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An SPI-requested host reset pulses just after the read pointer moves, before the core's synchronizer has seen the move, so a chunk is sent twice, and for two cycles the core pairs the new base with a stale pointer.
     - high
     - A requested host reset is a handshake: the host side stops at a chunk boundary and acknowledges, the base is taken from a stable pointer, and the base alone is the read position until the host side is ready again.
     - bench run ``host_reset_sweep`` (16 requested host resets swept over a chunk's four bytes and the ``core_clk`` phase in mid-traffic, one more while a pause holds a chunk open and one cut by a ``host_clk`` stop, with the scoreboard failing any lost, repeated or cut chunk); bench run ``overflow`` (a declared ``host_clk`` stop with FIFO 0 full); record path unit test ``host_reset_phases`` in ``tests/record_path`` (72 requests at 24 ``core_clk`` offsets from a chunk's tag, some pulsed twice)
   * - DR-2
     - Registering ``core_rst_n``, ``test_mode`` and ``scan_en`` at the partition boundary puts them on the chains, so shifting a 0 resets a partition or turns its chains to capture, and partitions release a cycle after the top.
     - high
     - Those pins and the scan pins are not registered at the boundary; each region's bypass mux sits after its last reset register; synchronizer and retiming registers stay off the chains; one retiming register per region.
     - own check ``scan_shift`` (flush, walking and alternating patterns through all 10 chains of the final netlist, and no register that drives a reset pin and no synchronizer stage on a chain) and ``scan_shift_demod``, both passing in run 28; own check ``flat_timing`` (recovery and removal of every region's reset, run 28); not covered: no bench or netlist run compares the cycles in which the regions leave reset
   * - DR-3
     - The state RAM is read before it is written after ``rst_n``, so X (or random data in silicon) reaches the descrambler, the SFD search and the outputs.
     - high
     - Per-context valid flag in a register, cleared by reset and ``flush`` and set by the first write-back; reset values are used while it is clear. A fill count guards the samples RAM replay.
     - own checks ``reset_xcheck`` (four-state run of the final chip netlist with 130 us of traffic after reset, the SRAM arrays starting unknown) and ``reset_xcheck_demod``, 0 unknown samples in run 28; sign-off ``gatesim`` (the bench on the synthesized and final netlists from three random starts and from all ones, run 28); own check ``clock_stop`` (run 28); partition back-end unit tests in ``tests/demod_back``, with the state RAM starting from random contents
   * - DR-4
     - A synchronizer on the SPI reset spends the first two edges of the first frame after a chip reset, so the frame arrives two bits short.
     - medium
     - No synchronizer in the ``spi`` domain: ``rst_n`` asserts it, the first fall of ``spi_cs_n`` releases it, and both releases are timed against ``spi_clk``.
     - bench run ``spi`` (a write as the first frame straight after ``rst_n``, read back, and writes cut after 31 and 12 bits); bench run ``rst_mid`` (a read frame cut by ``rst_n``, a write frame wholly under it, and ``CHIP_ID`` read in the first frame after it); own check ``flat_timing`` (recovery and removal of the SPI frame reset against ``spi_clk``, run 28)
   * - DR-5
     - Four 11 Mb/s contexts fill a FIFO during a long ``host_pause``, and a packet that ends then loses its end chunk, so the host never sees it closed or truncated.
     - medium
     - Four words are reserved for end chunks, one per context; a packet that loses a chunk drops the rest and writes its truncated end chunk into its reserved word.
     - bench run ``overflow`` (``host_pause`` held until FIFO 0 refuses chunks, then an ``adc_clk`` stop during the pause, and a packet that has chunks on the bus but no end chunk fails the run); record path unit test ``overflow`` in ``tests/record_path`` (fails if a FIFO refuses an end chunk)
   * - DR-6
     - The trigger budget left out the pad, so one more register stage breaks the 45 ns bound.
     - medium
     - ``crc_pass`` comes straight from the CRC decision register and the top adds exactly three stages; the bound is taken at the pin.
     - RTL assertion ``a_rise_three_after_pass`` in the trigger module, with ``a_high_four_cycles`` and ``a_low_without_pass``; ``trigger_tb`` in ``tests/top_smoke`` (the pin against a cycle model); own check ``trigger_stages`` (3 register stages from each partition's CRC decision register to the ``trigger`` pin in the final netlist, run 28); own checks ``reset_xcheck`` and ``clock_stop``, which hold the netlist's pin high exactly 3 to 6 cycles after each pass
   * - DR-7
     - The die was too small for the pad ring, so the core overlapped the pads.
     - high
     - The die is the core plus 338 um on each side (the I/O rows' 320 um and the core ring's 18 um; 340 um up to release 1.4).
     - floorplan target check (``make targets``, on the placed chip: the core at least 338 um from every die edge and no pad in the core or its ring); own check ``layout_targets`` on the routed chip (clearance 340.2 to 340.4 um, 80 pads in their I/O rows, run 28); sign-off ``placement``, ``drc`` and ``lvs`` of the chip (run 28)
   * - DR-8
     - The top's grid never reached the FIFO SRAMs, whose supply pins are Metal4 under an obstruction.
     - high
     - A macro grid of Metal5 straps across each FIFO SRAM, joined to its Metal4 pins and up to TopMetal1.
     - sign-off ``grid``, ``macros`` and ``lvs`` of the chip (run 28); the early run judges constraints and taps only, so it does not cover this
   * - DR-9
     - The first core outline left the top at 45% utilization against 52%.
     - medium
     - The first core estimate is 1.82 x 2.95 mm, and the outlines are set from measured areas at RTL freeze.
     - floorplan target check on the placed top and partition (fails more than 0.5 points over the target or 4 under it, so 45% fails); own checks ``layout_targets`` and ``layout_targets_demod`` on the routed levels, upper limit only (51.44% and 53.39%, run 28)
   * - DR-10
     - ``TAPS`` tuned on the synthesized count overshoots the placed target by about 10%.
     - medium
     - Cells are counted at the first synthesis and at the first placement, and ``TAPS`` is set on the placed count.
     - runs table, cells at synthesis and placement for each level from run 1 on (run 1 kept no synthesized count for the top, run 3 gives 30,580 and 35,123)
   * - DR-11
     - SRAM clock pins scheduled 0.5 ns early left 0.2 ns of the skew limit for every flip-flop.
     - medium
     - Skew is measured over flip-flops only, with SRAM clock offsets reported beside it; the read path closes without an early clock.
     - own check ``clock_skew`` (skew over the rising-edge flip-flops of both levels at the slow and fast corners in both modes, each SRAM clock pin's offset from their mean beside it, failing a pin more than 0.5 ns early): ``core_clk`` 0.153 ns at the slow corner in run 28, where the check fails on ``host_clk`` and ``scan_clk`` with 5% OCV (an open item); sign-off ``slack`` for the read paths (run 28)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A symbol event that has read a context's state when ``flush`` arrives writes it back afterwards, setting the valid flag again, so the context resumes the old packet after the clock returns and may emit a chunk after the end chunk.
     - high
     - ``flush`` cancels every sample and event in flight in the cycle it is taken; work begun before it writes no state, sets no flag and emits no chunk.
     - partition back-end unit test ``flush`` in ``tests/demod_back`` (a flush, and a context disable, 0 to 7 cycles after an event that has read its state, for events that end a packet, complete the header fields or give the CRC verdict); bench run ``adc_stop`` (a long and a short ``adc_clk`` stop at random points of busy payload traffic); not covered: no chip-level run aims a flush at an event in flight
   * - SR-2
     - After a host reset the host side's copy of the write pointer restarts at zero, so an empty FIFO looks non-empty and stale words are sent, and the core then sees a full FIFO.
     - high
     - The host side sets its ready flag, and may send, only once its write-pointer synchronizers hold current values, at least three edges after release.
     - record path unit test ``stale_after_reset`` in ``tests/record_path`` (FIFO 0 carries at least 100 chunks, all read, then a requested host reset and a ``host_clk`` stop, and nothing may be sent until new chunks are written); bench runs ``host_reset_sweep`` and ``overflow`` (a requested host reset once the busiest FIFO has carried 20 or 100 words and is empty, with ``FIFO_LEVEL`` at most 4 after it)
   * - SR-3
     - Changing the bin router table by single writes passes through illegal mappings during traffic, so two bins mix in one context and a packet continues with another bin's samples.
     - medium
     - Writes go to a shadow table, committed at a block boundary only if it is a legal permutation; a commit flushes every partition so open packets end truncated.
     - router unit test in ``tests/router`` (a legal swap committed at a block boundary, a rejected table and its repair, and 200 rounds of swaps committed during traffic, against a cycle model); bench run ``spi`` (a rejected commit while packets are in their preambles, which must all arrive, and a legal commit in mid-payload, after which every channel's next packet must arrive whole)
   * - SR-4
     - A host clock that returns just as its stop is declared advances the read pointer after the core has sampled it, so the chunk is sent again.
     - medium
     - A declared stop resets the host output logic first, waits four core cycles for the pointer to settle, stores the read position, then resets the rest of the host side.
     - record path unit test ``host_stop_race`` in ``tests/record_path`` (one ``host_clk`` edge from 7 ns before to 30 ns after the host output reset, with a chunk's last byte on the bus, which must then be sent exactly once); bench run ``host_stop`` (17 ``host_clk`` pauses of 110 to 150 ns around the 16-cycle detection, each with a chunk's last byte on the bus)

Review of the changed plan
--------------------------

The plan changed after the first placements: the register file moved to the west column, the
scan outputs were gated by ``test_mode``, the outlines came from measured areas, header chunks
were written before the header CRC, the chip's clock became a trunk with column taps, and the
chip reset got its own constraints. The changed plan went to a reviewer with no part in it,
in the same way as the first review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - A linear trunk from the north pad reaches ``u_demod0``'s clock pin about 0.85 ns before ``u_demod3``'s, which with the partitions' own 0.21 ns spread puts flat ``core_clk`` skew near 1.06 ns.
     - medium
     - None needed: measured flat on the routed chip, ``core_clk`` spreads 0.253 ns over the flip-flops of both levels at the slow corner (0.548 ns with OCV), so the linear trunk stays (run 26).
     - own check ``clock_skew``, flat over both levels: ``core_clk`` spreads 0.153 ns over flip-flops at the slow corner in run 28, where the check misses only on other clocks
   * - CR-2
     - The synthesized design is about 84,600 cells, near 93,000 placed, and ``TAPS`` is already at its minimum.
     - medium
     - Open after three attempts: ``TAPS`` at 3, the channelizer's pipelining and sharing, and its clock gates with shared rotators (94,848 placed cells in run 28). Sharing the branch filters over a block's cycles was measured larger and not taken.
     - cell count in the runs table (94,848 placed cells in run 28), which stands as the open item ``cells_placed``
   * - CR-3
     - A partition outline kept from the 15,000-cell estimate leaves it under 54%.
     - low
     - None needed: the outline is set from the measured area (1,560 x 635 um, 53.7% placed in run 13).
     - floorplan target check on the placed partition (fails over 54.5% or under 50%); own check ``layout_targets_demod`` on the routed partition, upper limit only (53.39%, run 28)
   * - CR-4
     - In shift mode the partitions' reset pins followed the core synchronizer, so partition chains left reset two scan clocks after the top's.
     - low
     - The partitions' ``core_rst_n`` feed has its own bypass to ``rst_n`` in test mode.
     - own check ``scan_shift`` on the final chip netlist (run 28), in which every chain, the partitions' eight among them, must pass its walking one after exactly its recorded length from one release of ``rst_n``
   * - CR-5
     - ``UPTIME`` was defined from the rise of ``rst_n``, which the counter cannot follow to the cycle.
     - low
     - The interface defines it from the core reset's release, three or four cycles later.
     - bench runs ``adc_stop``, ``adc_reset`` and ``rst_mid``, and the end of every run, read ``UPTIME`` and accept 8 cycles under to 12 over the core cycles since ``rst_n`` rose; not covered: no test resolves the three or four cycles between the rise of ``rst_n`` and the core reset's release

The later move of the three clock muxes beside their pads, and the ``core_clk`` trunk, went to
a second reviewer in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-6
     - In shift mode all four trees run on ``scan_clk``, so paths into the synchronizers' first stages, which stay off the chains, are timed as synchronous. The muxed ``spi_clk`` and ``adc_clk`` trees reach their registers about 1.0 and 1.8 ns after the pad, against about 2.3 ns at the top's ``core_clk`` registers, which estimates hold at about -1.2 and -0.4 ns on those paths.
     - high
     - Each clock mux's test input is fed from the trunk point that brings its registers to the ``core_clk`` target in shift, and the flow times and repairs both modes from the tree on, with an ECO on the routed chip for the rest. No exception was added.
     - sign-off ``slack`` in both modes at every corner (run 21 missed hold in ``shift`` by 0.017 ns at the fast corner, run 22 passes, run 28 passes 48 of 48); own check ``flat_timing`` in both modes (run 28)
   * - CR-7
     - ``host_clk`` spreads 0.523 ns with its FIFO SRAM read pins against 0.5 ns, and no read path needs those pins early.
     - medium
     - None built: on sign-off's parasitics ``host_clk`` spreads 0.344 ns with its SRAM pins before the timing changes and 0.363 ns after (0.188 ns fast); the 0.523 ns was read on the flow's own extraction. The split into matched arms stays the fix if the spread returns.
     - own check ``clock_skew``, which reports each SRAM clock pin's offset beside the flip-flops' spread: in run 28 ``host_clk`` spreads 0.283 ns over flip-flops at the slow corner but 0.567 ns with 5% OCV, over 0.5 ns, between the east column's FIFO write synchronizers and the host reset synchronizer (an open item); the SRAM pins' offsets of that run are not in its record
   * - CR-8
     - The reported ``core_clk`` spread of 0.69 ns cannot be derived from the flip-flop arrivals given, so it must count other pins, and only the slow corner was measured.
     - low
     - The spread is now reported over flip-flops alone at each corner, with the SRAM pins' arrivals beside it: 0.471 ns slow and 0.235 ns fast over the top's ``core_clk`` flip-flops. The flat script now reports both levels together.
     - own check ``clock_skew`` at the slow and fast corners, over the flip-flops of both levels with each SRAM clock pin's offset beside them: ``core_clk`` 0.268 ns slow and 0.139 ns fast in run 27, 0.153 ns slow in run 28
   * - CR-9
     - The plan does not say how the skew and insertion limits apply in shift mode, where one clock feeds all four trees.
     - low
     - The plan's shift mode rule: the trees are balanced to one target, and every flip-flop on ``scan_clk`` is held flat to ``core_clk``'s 0.7 ns, since ``scan_clk`` enters on that pad. Paths between trees are closed as hold paths. The balance now leaves falling-edge registers out of a mux's mean, which had kept the SPI mux from its delay: 0.253 ns (0.548 ns with OCV) at the slow corner, was 0.612 ns (0.820 ns) (run 26).
     - own check ``clock_skew`` in ``shift``: ``scan_clk`` 0.253 ns (0.548 ns with OCV) at the slow corner in run 26, and 0.376 ns but 0.742 ns with OCV against 0.7 ns in run 28 (an open item); sign-off ``clocks`` and ``slack`` in ``shift`` (run 28)

The timing closure's changes to the clock tree (tap buffers, the insertion point, the shift mode
and its tester timing) and the floorplans' growth allowance went to a third reviewer in the same
way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-10
     - A growth allowance of 9% from synthesized to routed cell area is below the plan's own 10% for placement alone. At 10% the top's 30,200 cells and four SRAMs fill 52.1% of the area outside the partitions, so the top fails 52% before any repair after placement.
     - high
     - The allowance comes from the routed levels, which had grown past 9% (54.35% and 52.66% in run 25): 12% in the partition and 14% at the top. The plan states both.
     - own checks ``layout_targets`` and ``layout_targets_demod`` on the routed levels: 51.44% top and 53.39% partition in run 28 (run 25 failed at 52.66% and 54.35%, and run 26 did not run them)
   * - CR-11
     - The shift rule left the skew limit out across the trees, and all four trees spread 0.86 ns in run 22, over 0.7 ns.
     - medium
     - The limit now holds in shift as well, measured flat over every flip-flop on ``scan_clk``: 0.253 ns, 0.548 ns with OCV, at the slow corner (run 26).
     - own check ``clock_skew`` in ``shift``: within 0.7 ns in run 26 (0.253 ns, 0.548 ns with OCV), and missed with OCV in run 28 (0.742 ns, plain 0.376 ns), an open item
   * - CR-12
     - Sign-off holds port registers within 3% of the period of their clock's mean, which is 0.225 ns on ``core_clk`` and 0.375 ns on ``adc_clk``, tighter than the skew limits, and the plan gave no such bound. The shallow ``adc_clk`` tree to the input registers can sit 0.45 ns from the mean.
     - medium
     - The plan gives the bound for each clock under Port registers.
     - sign-off ``clocks`` in both modes at every corner (runs 22 and 28 pass)
   * - CR-13
     - An even split of the 357 um of columns leaves the channelizer alone at 80% of the west column.
     - medium
     - None needed: the columns are sized from the units' measured areas, not evenly. The west column is 276 um wide and the east one 51 um at RTL freeze (run 28), and the placement of every level is legal.
     - sign-off ``placement`` and ``routing`` of the chip with the columns sized from measured areas (run 28); not covered: no check measures a column's own utilization, and the floorplan target check holds only the share of each column's units placed inside it (east column 76% against 80% in run 28, an open item)
   * - CR-14
     - The domain reset synchronizers' clear pins take the clock monitors' and registers' requests, which toggle in shift, so not every reset pin follows ``rst_n`` in test mode as the plan said.
     - low
     - The plan now says so. The synchronizers' outputs are bypassed in test mode, and their removal is timed in ``shift``. The partitions' ``core_rst_n`` already has its own bypass (CR-4).
     - sign-off ``slack``, removal in ``shift`` at every corner (runs 22 and 28); own check ``flat_timing``, recovery and removal of every asynchronous reset in both modes (run 28); record path unit test ``test_mode`` in ``tests/record_path`` (domain reset requests in test mode leave every domain reset following ``rst_n``)
   * - CR-15
     - The shift entry said that paths between trees are timed as hold paths in both modes, while the crossings entry leaves hold out between ``core_clk`` and the other domains in ``func``.
     - low
     - The plan now says ``shift``, and ``func`` only within one clock.
     - none needed (wording)
   * - CR-16
     - At ``TAPS`` 3, the lowest allowed, the plan's own counts give about 93,000 placed cells, so the rule that sets ``TAPS`` to come nearest 78,000 cannot meet the count.
     - low
     - The plan states the miss, and it stands as an open item with its three attempts.
     - cell count in the runs table (94,848 placed cells in run 28), which stands as the open item ``cells_placed``
   * - CR-17
     - The SRAM's area did not follow from the rounded sides given (702.8 x 137.0 um is 96,284 um2), and the die's sides were the core's plus twice 340 um plus one.
     - low
     - The plan gives the LEF's sides (702.83 x 136.97 um). The die is the core plus the 340 um clearance, rounded up to the die's 1 um grid.
     - floorplan target check and own check ``layout_targets`` (the core at least 340 um from every die edge, 340.2 to 340.4 um on a die of 2,597 x 3,841 um in run 28); not covered: the SRAM's sides are a correction of the plan's arithmetic that no test checks

The closure's changes to the floorplan (the host domain's reset synchronizers out of the north
band's fence, the whole host path in the east column) and the routed clock balance in the ECO
went to a fourth reviewer in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-18
     - The aims of 0.63 ns and 0.45 ns read as limits on the plain spread leave out the OCV term, 0.10 times the latest insertion: at 2.65 ns a plain 0.63 ns gives 0.864 ns derated on ``core_clk``.
     - high
     - The aims are on the derated figure, which the own check reports and holds against the limits. The plan now says so and gives the plain spread it leaves (about 0.37 ns on ``core_clk`` at 2.8 ns). Run 31: derated 0.587 ns on ``core_clk``, 0.354 ns on ``host_clk``, 0.606 ns on ``scan_clk``.
     - own check ``clock_skew`` (runs 31 and 36)
   * - CR-19
     - A capacitance scale of 1.12 cannot add 0.176 ns to a 1.2 ns insertion, so the partition offset does not follow from its stated cause, and it is taken at the slow corner only.
     - low
     - The plan now gives the offset as measured by the flat check at the slow corner (1.294 against 1.118 ns, run 31), with the scale as a part of it. The fast corner's spreads are about half the slow ones and are not balanced separately.
     - own check ``clock_skew`` at slow and fast (runs 31 and 36)
   * - CR-20
     - The 0.7 ns limit on ``scan_clk`` is assumed: the shift clock drives the ``adc``, ``host`` and ``spi`` trees, which have 0.5 ns in ``func``.
     - low
     - None: in shift every tree runs from the ``core_clk`` pad, whose limit is 0.7 ns, as the plan's shift rule has said since CR-9. The sign-off command's clocks check passes in shift.
     - own check ``clock_skew`` in shift; sign-off clocks
   * - CR-21
     - The unfenced host reset synchronizers and the host monitor's toggle have no placement target, and a placer may take them next to their loads in the north band, which would make the latest ``host_clk`` leaf.
     - low
     - None built: they were placed at the top of the west column, and ``host_clk`` spreads 0.072 ns plain and 0.354 ns derated (run 31). A region guide in the east column stays the fix if the spread returns.
     - own check ``clock_skew`` (runs 31 and 36)

Review of the routed levels
---------------------------

The routed levels of the RTL freeze (run 28) were read for weaknesses that their checks pass.
Each finding below gives the case, what was done and the run that covers it. R-6 to R-8 come
from a fresh review of the plan as changed by run 35's fenced east column, a change that was not
taken into the release layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The partition's cells sit in one central block with empty corners (``PLACE_DENSITY`` 0.60, with about 45% cell density in the free area), which lengthens the wires to the west pins and raises local power density.
     - low
     - None kept: a density of 0.46, near the free area's routed utilization, spread the cells over the whole core, but added 9.5% wire at global route and 12.1% routed and lost 21 ps of setup and 10 ps of hold at sign-off. IR drop fell from 1.2 to 0.5 mV, both far under the partition's 1.0% share. 0.60 stayed until release 1.4, whose run 84 raised it to 0.80 with timing-driven placement for fewer placed cells (16,223 to 15,737 with its other changes): the block is tighter, and the partition's IR drop is 0.38 mV (0.03%) on run 90.
     - run 32 (``runs/partition_density.rst``), sign-off slack, clocks, electrical, routing, antenna, placement, power and ir on the trial; sign-off ir on run 90
   * - R-2
     - The flat timing's worst slack is +0.043 ns, hold at the fast corner, at ``u_channelizer.branch_q[22]`` SCD.
     - low
     - None needed: the path is a scan link with no logic (Q of ``u_channelizer.line[657]`` to SCD). In ``func`` ``scan_en`` is held low and SCD is not selected, and in ``shift`` sign-off reads it at +0.119 ns. A hold margin of 0.1 ns in the ECO added 738 buffers for +0.017 ns and was not kept. After the chains were stitched again the worst flat slacks are +0.058 ns (a scan link of the same kind) and +0.053 ns (shift, the SPI read-return synchronizer's first stage), which sign-off reads at +0.109 and +0.112 ns.
     - own check ``flat_timing`` (runs 28 and 31, ``runs/chip_skew_closure.rst``), sign-off slack
   * - R-3
     - The requirements ask for each reset alone in mid-traffic and an access in the first cycle after it ends; the runs applied the resets but did not check what the port took while held, or the first access after release.
     - medium
     - The four reset runs now check it: ``adc_reset`` counts the words taken around the reset (``SAMPLES``), ``host_reset_sweep`` resets under ``host_pause`` and checks that no byte moves and that FIFO 0 is served first, ``spi`` sends whole frames at the 100 ns minimum gap after cut ones, and ``rst_mid`` watches ``host_valid`` and ``trigger`` through the whole reset and checks ``SAMPLES`` and ``ADC_LOST`` after it. Not covered: the first ADC word after a reset is checked to within 16 words, since the interface gives no closer bound.
     - bench runs ``adc_reset``, ``host_reset_sweep``, ``spi`` and ``rst_mid`` (run 30, ``runs/reset_tests.rst``)
   * - R-4
     - The chip's ``drc`` leaves out the kit's extra rules, as a release of its size does, while the partition runs them.
     - low
     - Stated in the README and the integration notes.
     - sign-off drc at both levels
   * - R-5
     - The east column holds 70.3% of its units' cell area against our own 80% (76% of their registers, as the check counted before R-6 was fixed): the logic of FIFOs 1 and 2, whose SRAMs are the western ones of their bands, is placed partly in the west column.
     - low
     - The plan now gives the whole host path to the east column, FIFO read registers included, because their reads are on the 20 ns ``host_clk``, and the SRAM read rule is for ``core_clk`` reads. Fencing each FIFO's read side beside its SRAM pins met 94% but overflowed the 51 um column in global routing until it was widened to 85 um, and then left the top at 52.33% against 52%, so it was not kept. Two more attempts followed (run 35): the east SRAM slots for FIFOs 1 and 2 met 85% at placement but drew FIFO 3 west, and a fence of the column's registers beside a lane of open rows met 100% and routed, but its review found the faults R-6 to R-8. FIFO 1's pointer logic, which the placer put in either column as each top netlist fell, is now fenced in the column beside ``u_demod1`` with the logic that feeds only it, and the column held 78.4% (run 90). FIFO 2's, fenced the same way, took ``core_clk`` over its skew limit (run 89). Release 1.4.1's new top netlist drew FIFO 2's free logic out of the column, which holds 72.87% (run 93). Open.
     - floorplan target check and own check ``layout_targets`` (``region_east_column``, runs 31, 35, 89 and 90, ``runs/chip_skew_closure.rst``, ``runs/east_column_trials.rst``)
   * - R-6
     - The east column's share check counts only cells whose names match the units, and synthesis keeps only register names, so it measures the units' registers (858 cells, 52,271 um2 in run 31) and leaves out about 12,200 um2 of their unnamed logic. With the column's registers fenced it reads 100% on every legal placement, and with FIFO 2's compare logic beside the register file it would still read 100%.
     - medium
     - The check now counts every cell of the units. A cell without a unit's name (logic, repair and clock buffers, hold cells, ties, antenna diodes) is split between the named cells, macros and partitions that its fan-out cone reaches, and a tie that holds only SRAM pins goes with the SRAM. On run 36's layout the share is 70.3% at placement and 71.4% routed, where the registers alone give 76.4%. The item stays open at the new figure.
     - floorplan target check and own check ``layout_targets`` on run 36's layout, bad input ``east_logic_west`` (fails at 63%, where a count of named cells reads 100%)
   * - R-7
     - The trial's fence is sized for the east column's whole need, which includes the SRAM ties, the unnamed logic, the repair growth and half of the glue, none of which can enter it. At run 31's cells the fence is 32% full, the lane at least 57%, and the west column rises from 57.7% to about 62% with no check on a column's own fill. Half of the glue, which is the partitions' west-pin input registers, goes to the east column.
     - medium
     - None yet: the fence is to be sized from its registers and the lane from the rest. The trial is not in the release layout.
     - not covered (review of run 35's fence)
   * - R-8
     - With the trial's fence the clock trunk script centres the east trunk inside the fence, so the legalizer moves the trunk, its taps and the ECO's delay cells at least 27 um into the lane.
     - low
     - None yet: the trunk is to sit on the lane's centre line. The trial is not in the release layout.
     - not covered (review of run 35's fence)

Review of the power plan
------------------------

The power job's plan (the Power section of the plan) was reviewed twice by fresh reviewers who
had no part in it, each given the requirements and the changed plan. The first review, of the
plan as the job was set, found P-1 to P-5. The second worked the six cases that the job names
on the plan and on a first draft of the gated RTL, and found G-1 to G-5. It found no fault in
scan shift and the change between ``func`` and ``shift`` with gates closed, in clock stops, in a
reset asserted while a gate is closed, in the enables' timing (about 5.9 ns of logic left at the
slow corner below the tree, and about +0.26 ns of hold at the fast corner), in the top's balance
and the flat skew and insertion figures, or in a partition's time share. The draft's faults were
carried into the plan's rules for the gated RTL, and the draft was not kept. The gated RTL was
then written afresh at both levels (:doc:`rtl_freeze`), with each gate also open in reset.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - The chip catches 26 of 30 drawn mutants, exactly its bar. A gate enable stuck at 1 that only saves loads nothing reads changes no output, so no bench can catch it, and the sign-off command's proof may stay undecided on the chip.
     - high
     - Gates replace a bank's load enable, so that a stuck enable changes what the bank holds. The mutant check runs at both levels on the new RTL before it is frozen, and every survivor of the new logic is analysed against its line.
     - the sign-off command's mutant check on the gated RTL of commit 684df81 (run 45): the chip catches 26 of 30 and 19 of 20 in control logic, with no survivor in the new logic; run 44's RTL, which kept the load conditions in front of the gated banks, gave 25 of 30
   * - P-2
     - With ``adc_clk`` stopped, the chip's scenario run would count each partition at its workload power (18.9 mW), while the partitions receive no samples.
     - high
     - The partition's scenario is run first, and the chip's run counts each partition at that run's power through a configuration written from the partition's report.
     - ``make power-scenarios``, the scenario table of the power recovery record (run 39's build: partition 14.16 mW, chip 79.7 mW with ``adc_clk`` stopped; run 46's build of the gated RTL: 7.853 mW and 46.919 mW)
   * - P-3
     - Before the clock tree a gate's clock pin and its registers' arrive together, so an enable seems to have the whole 7.5 ns. The tree below a gate takes several hundred picoseconds, more than either level's worst setup slack (+0.363 and +0.548 ns).
     - high
     - Enables come from registers through shallow logic, and they are judged after the clock tree at the slow corner, with hold at the fast corner.
     - ``make gate-enables``, flat after the clock tree on each corner's own extraction in both modes: on run 45's layout the worst of 698 enables has +0.284 ns of setup at the slow corner and +0.265 ns of hold at the fast corner (run 42: +0.192 and +0.277 ns in ``func``)
   * - P-4
     - The partition's runs read 41.9 s on a quiet machine and 60 s in a loaded whole run, so a bound on the bench's time could not be held, and would push the gate toward a behavioural model.
     - medium
     - The runs are timed before and after with the bench timing script, on a quiet machine, in both of the sign-off command's builds, and the increase is recorded. The gate stays the kit's cell behind its wrapper.
     - ``tests/bench/time_runs.sh`` on both sign-off builds; before: partition 29.8 s and chip 34.4 s of model time (the release RTL with the locked bench, load under 0.7); run 47, before and after in turn on an idle machine: partition 28.7 and 30.5 s before, 43.6 to 46.6 s after (about 52% more), chip 29.5 and 32.1 s before, 40.0 to 45.6 s after (about 42% more), over the 40 s that the sign-off command notes; the gate stays the kit's cell
   * - P-5
     - A power bound written as a goal in the sign-off configuration, and then listed as pending, would leave the whole runs open and fail the release bars.
     - medium
     - The power targets are the project's own, judged on the sign-off command's figures, and a miss is listed under a key of its own, as the placed cell count is.
     - the targets table of release 1.1's record (run 49: chip 90.461 mW, partition 13.278 mW, top's own logic 37.350 mW, all met)
   * - G-1
     - The draft's enables missed part of a register's load condition: a queue pop without a symbol event, a flush or context disable that clears flags, a read-data register that loads on a bus read. Each such register then kept an old value that the RTL had replaced.
     - high
     - A gate's enable is the register's whole load condition, every term under which the RTL assigned it, and the register assigns its next value on every gated edge. The gate also opens in reset.
     - ``make register-equivalence-demod`` and ``make register-equivalence-giresun_rx``, which prove each level's RTL equal to release 1.0.1's register by register with the gates read as load enables. They pass on release 1.0.1's RTL (46 s and 92 s on three threads), and fail on a scratch copy whose gate leaves out one term of a load condition (the event queue's write pointer without ``clear``, the register file's read data without the partition's return), while the same gate with the whole condition, or with an enable of next value differing from the present one, passes. Since the gates open in reset, the strict form sees a difference in reset states that the clear hides (462 points in the partition, 517 registers at the top), so the targets now prove each level at its ports from a reset, with the clear taken as holding at the edge where it ends. Both levels pass so on commit 5b0dae7, and a bad input (the dropped-event count's gate with its event term inverted, ``make mutant-equivalence-bad_enable``) fails
   * - G-2
     - The bin router's ``slot_names`` loads when its hold count reaches 1, 32 cycles after a commit, and the draft gated it on the commit.
     - high
     - The enable is the load condition itself.
     - ``make register-equivalence-giresun_rx`` (passes on commit 5b0dae7), and the bench runs with router commits
   * - G-3
     - Registers that copy another register every cycle (the register file's read data and its pin register) were gated on their source's enable, so each took the source's old value.
     - medium
     - A copy is gated on its next value differing from its present one, which needs no new register. A source enable delayed by one cycle would add a register that the register-for-register proof cannot pair.
     - ``make register-equivalence-giresun_rx`` (passes on commit 5b0dae7)
   * - G-4
     - The CCK correlator's level 1 to level 3 banks have no load enable, and gating them on a chip strobe left the gate open in 66% of the cycles.
     - low
     - They are gated on a change of their next value, which they show in under 1% of the cycles, or stay ungated.
     - ``make register-equivalence-demod`` (passes on commit 5b0dae7), and the partition's power
   * - G-5
     - The top's clock trunk script sorted the gates by height alone, so a group of up to eight could take gates from both columns and hang on a branch far from some of them.
     - low
     - The gates are grouped by side of the core's middle before they are sorted, and each group hangs on the nearest branch of its own side. Release 1.0.1's seven gates all lie west, so its groups do not change.
     - the chip's clock tree stage and the own ``clock_skew`` check on the gated layout (not run yet)

Review of the gated RTL
-----------------------

The plan's Power section changed once the gated RTL was written (each gate also open in reset,
each bank keeping its load condition, unread bits out of a copy's comparison), so a fresh
reviewer, given the requirements and the changed plan, worked six cases on the RTL of commit
96b9f16: the reset term in release, mid-traffic assertion and ``test_mode``, scan shift and
capture, copies at a flush or reset release, missed loads in every new bank, the new gated
launches into other clock domains, and enables stuck high. It found no functional fault, and
three faults of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The reset term does nothing in silicon, since each gated register keeps its asynchronous reset: a stuck-at-0 fault on the term of any of the 171 new gate instances changes nothing that a scan pattern can see, and the kept load conditions repeat the gates' enables. The reviewer proposed benches that give the reset a falling edge and dropping the term.
     - medium
     - The term stays. The testbench is locked, and the sign-off command's netlist simulations start from random states, where the level reset comes from a register that may start low and never fall, so a gated bank would keep its random start. The repeated load conditions were taken out (commit 5b0dae7), and the plan states the term's purpose and its cost in untestable faults.
     - the sign-off command's gate simulation from random starts; run 44's chip mutant survivors 24 and 93, which sat in the repeated conditions, and run 45's mutant check, which has no survivor in the new logic
   * - R-2
     - The plan said that every gate opens in reset, but the gates of release 1.0.1 (the channelizer's, the per-context banks, the decision stage's early state, the timing detector's copy) do not.
     - low
     - The plan names them, and gives the reason: each of their banks is written before it is read.
     - the gate simulation from random starts, which they pass since release 1.0
   * - R-3
     - The plan said that enables come from registers or shallow logic, but a copy's comparison follows its source's logic: the decision stage's two 12-bit subtractions and an 85-bit comparison, the router's inverse table and a 65-bit comparison.
     - low
     - The plan describes the copies' depth, and every enable is timed after the tree in both modes.
     - ``make gate-enables`` in both modes, on run 45's layout (worst +0.284 ns of setup, +0.265 ns of hold)

Mutants argued unreachable
--------------------------

After the mutant closure of run 29 these survivors remain at the two levels. We read each one
against the RTL and give the rule that keeps every input from reaching it. Partition 14 and 109
can be reached, and for them we give what changes, why no run sees it and what is not covered.
Chip 94 changes chunks where it is reached, and it stays open with the attempt that failed to
reach it. Chip 107 changed behaviour that the interface left unstated. The interface now states
it, and a bench step catches the change. Registers without reset are judged from the partition's reset, which holds
``core_rst_n`` low for at least three ``core_clk`` edges after ``rst_n`` rises (synchronizer and
partition retiming), while ``core_clk`` runs. The specification lets only ``adc_clk`` and
``host_clk`` stop.

.. list-table::
   :header-rows: 1
   :widths: 10 30 45 15

   * - Mutant
     - Change
     - Why no input reaches it
     - Directed attempt
   * - partition 10
     - ``stage2_faint`` is never reset (decision stage, line 129)
     - It is loaded on every edge, and read only through ``faint_next``, which counts only when ``stage2_valid`` is set. ``stage2_valid`` is reset, and is set only on the edge after ``result_valid``, which is the same edge that loads ``stage2_faint``.
     - none; the reset run ``rst_mid`` resets the partition in mid-traffic
   * - partition 17, control 101
     - the ``flush`` term, or the ``!locked[entry]`` term, of the event bank's first branch taken away for ``kinds`` (line 77)
     - ``kinds[entry]`` is written only with ``event_valid`` for that context, and the chip stage makes ``event_valid`` from ``locked[slot_r5] && !flush`` for the same context (chip stage, line 180). Neither term can change ``kinds``.
     - the margins run's router commit flushes the partitions with symbols in flight
   * - partition 98
     - ``symbol_bit_count`` is never reset (decision stage, line 249)
     - It is loaded on every edge, and the back end reads it only with ``symbol_valid``, whose ``output_valid`` is reset and loaded on the same edge.
     - none
   * - chip 0
     - ``sample_valid`` of ``u_demod2`` is never reset (partition pins, line 63)
     - It is loaded from ``in_valid`` on every edge, and the top's pin register that drives ``in_valid`` is held low by the core reset for the same three edges or more, so it reads 0 before the partition leaves reset.
     - none; ``rst_mid`` asserts ``rst_n`` with samples on every pin
   * - chip 3
     - ``level3_metrics`` of ``u_demod2`` is never reset (CCK correlator, line 190)
     - It is loaded on every edge and read only while ``level3_valid`` is set, which is reset and loaded on the same edge from ``level2_valid``.
     - none
   * - chip 18
     - ``symbol_fresh`` of ``u_demod2`` is never reset (lock control, line 42)
     - It keeps its start value through reset, but it is read only at a locked context's symbol decisions. A context locks only through ``gained``, which sets ``symbol_fresh`` in the same edge, so its start value is never read.
     - none
   * - chip 30
     - bit 3 of the fill count inverted in ``fill + 7'd1`` of ``u_demod1`` (input stage, line 64)
     - The fill count only feeds the detector's clamp, which acts when the lock position plus the count is below 40. The count restarts only at reset, a flush or a disable, and the detector needs three 20-sample windows, so the first lock comes at the 61st sample. From the 58th sample on, the changed count never reads below 49 (it runs 9, 2, 11, 4 and so on up to 64), so the clamp is off for every lock, as it is in the RTL.
     - none beyond the runs' flushes (``adc_clk`` stops, router commits), each followed by locks
   * - partition 14
     - bit 6 of the fill count inverted in ``fill == RAM_DEPTH`` (input stage, line 64), so the count no longer stops at 64: after a flush it runs from 64 to 127, wraps to 0 and starts again at 64
     - The count is read only by the detector's clamp (detector, line 249). In the RTL the clamp never acts, because the first lock after a flush comes at the 61st sample with a count of 61. With the change the clamp's 7-bit sum wraps, and it acts on a lock whose count is 0 or whose count and peak position add up to 128 or more. The first lock after a flush that falls inside a preamble is such a lock for any position of 4 or more, and it starts its read 20 samples plus its position early (24 to 39). Other locks that the clamp takes start up to 43 samples early. Such a read mostly meets the preamble at the wrong chip timing. Every packet of the runs still arrives whole, since the SYNC fields of the cases (56 and 128 us) leave time for the lock to be lost and taken again, and in the one reach that we traced the receiver model with the change gave the same chunks. A packet whose SYNC field is too short for a second lock would be lost. Not covered: we have not shown that every such lock is dropped and taken again in time, and the interface gives no shortest SYNC field that the chip must capture.
     - the margins case at -4 dB (run 29) reached it once, on context 3 with a count of 124 and position 14, and the receiver model with the change gave the same chunks
   * - partition 109
     - ``locked`` is never reset (lock control, line 42), so a context that is locked when ``rst_n`` falls is still locked after it, with its mode, symbol state, fill count and valid flag reset
     - A lock is only ever taken on a preamble, so the stale lock belongs to the packet that was on the air as ``rst_n`` fell, which the interface does not require after the reset. The mode is back in search, where four faint symbols raise ``lost`` and drop the lock (decision stage, line 243). Once that packet has ended its bin is quiet, every symbol is faint, and the lock is gone after 4 us of samples. The next packet on that channel follows the shortest interframe space of the standard (SIFS, 10 us) or more, so the detector locks on its preamble as in the RTL. Not covered: a lock still held from a packet that ended less than 4 us before ``rst_n`` fell, with ``rst_n`` held low long enough that the next packet starts within 4 us of its release. That packet meets the stale lock. A directed attempt (a variant of ``rst_mid``, not kept in the bench) held ``rst_n`` from the middle of a bin 0 packet until 150 to 350 ADC words (1.9 to 4.4 us) before the next bin 0 packet, the latest release at which the bench still requires it. With the change the kept lock was dropped 387 words (4.8 us) after ``rst_n`` rose in every case, whatever the input, and the detector locked on the new packet at most 160 words (2 us) later than the RTL and 6 us into its 56 us SYNC field, so the packet arrived whole in both. The change only delays the first lock of that context after ``rst_n``, which no output shows. A packet that it could lose has its SFD within about 8 us of ``rst_n`` rising, so it started before ``rst_n`` rose, and the interface does not require it.
     - ``rst_mid`` asserts ``rst_n`` in mid-traffic and checks the next packet of every channel; the directed variant above was run with the sign-off command's mutated model of run 36 and passed with and without the change
   * - chip 94
     - ``load_second`` stuck at 1 for ``commit_state_word`` of ``u_demod2`` (update stage, line 371), so word 1 of an event is loaded again in the cycle of its first write-back
     - Open, not unreachable. In that cycle the first stage still holds the same event, but ``length_product`` holds the LENGTH of the next event's word 0 if that event was popped two cycles after this one. The reloaded word then carries the wrong PSDU count when this event is the header decision of a 5.5 or 11 Mb/s packet, and the packet's payload and end chunks change. That needs a second event in the queue as the header decision is popped: another context's symbol event within one or two cycles of it in the same partition, or a backlog. In the cases two contexts of one partition carry packets at once only under a router table that puts channels 25 MHz apart on one partition, as the overflow run does for partition 0.
     - channels 1 and 11 of the sensitivity case, which start together, routed to partition 2. On contexts 0 and 2 the run passed with the change, and a probe in the RTL showed the two header decisions 82.5 ns or more apart for every start of channel 11 from -150 to +150 ns in 6.25 ns steps. On contexts 1 and 2 the run passed with the change for every start from -100 to +100 ns in the same steps. Not kept in the bench.
   * - chip 107
     - ``first_stage`` of the reset synchronizer of the ``adc_clk`` monitor's toggle is never reset (reset synchronizer, line 10, in ``u_reset_control.u_adc_monitor``), so after ``rst_n`` the toggle leaves reset on the first ``adc_clk`` edge instead of the second
     - The toggle is read only by the monitor, whose ``running`` flag is ``STATUS`` bit 0 and, together with the ``adc`` side's ready flag, lets the core start reading. The ready flag rises on the third ``adc_clk`` edge after ``rst_n`` in both, as the toggle does in the RTL, and it crosses through the same two-flop synchronizer, so the core starts on the same word. Only bit 0 changes, rising one ``adc_clk`` period (12.5 ns) earlier, about 40 ns after ``rst_n`` rises or after ``adc_clk`` returns to a chip that was reset while it was stopped. The interface gives no delay for bit 0, and a frame that starts after ``rst_n`` rises makes its read at bit 8, at least 375 ns later. A directed attempt found one more difference: with ``rst_n`` released while ``adc_clk`` is stopped, and ``adc_clk`` giving exactly two edges before it stops again for 1 to 2 us, the monitor with the change declares that stop (``ADC_STOPS`` reads 1, and the extra restart leaves ``SAMPLES0`` to ``SAMPLES3`` one to three lower), while the RTL declares none, because it needs a third edge after ``rst_n`` before ``adc_clk`` counts as running. The interface defines a stop only for a running clock and does not say from which edge after ``rst_n`` a clock is running, so no check written from it can tell two edges from three. The interface now states that edge (a clock counts as running from its third rising edge after ``rst_n``, and a stop before it is not declared), and ``rst_mid`` begins with that step, which fails on the change: ``ADC_STOPS after adc_clk stopped at its second edge after rst_n (0x05) reads 0001, expected 0000``. Caught since release 1.0.1, not in it.
     - bench run ``rst_mid``, step "rst_n with adc_clk stopped"; the sign-off command's mutant check on run 39's build with this bench catches it (chip control logic 19 of 20)

Review of the area and timing margin plan
-----------------------------------------

The plan for release 1.2 (the top back within its utilization, and the comparison enables given
their causes) was reviewed by one fresh reviewer, who read the requirements, the plan, release
1.1's records and RTL, and the job, and worked its cases. It confirmed that the router's inverse
and legality could take the table's gate and that tie sharing alone covers the 0.17% by which the
top missed its utilization, and found A-1 to A-5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A-1
     - In ``shift`` the SPI slave's registers take ``rst_n`` straight from the pad, with a 0 ns minimum input delay against ``scan_clk``, and their muxed clock arrives at about 3.4 ns, so removal misses by 1.3 to 2.4 ns before the ECO. Clocking them that much earlier gives 1.3 ns of spread against the 0.7 ns skew limit and moves the misses to their chain's shift hops.
     - high
     - Removal is met on the reset's side: delay cells on the pad's buffer tree after the clock tree, each as high in the tree as its loads need it, kept from the later functional repairs. The balance of ``scan_clk`` stays.
     - run 52 (:doc:`shift_reset_removal`): the SPI slave's removal before the ECO from -2.426 to +0.723 ns (slow) and -1.080 to +0.225 ns (fast), 0 reset pins missing, the ECO's hold buffers 307 to 230, flat ``scan_clk`` skew 0.255 to 0.322 ns; the release build (run 58, :doc:`release_1_2`): ``make shift-removal`` finds no reset pin missing before the ECO (635 and 984 on release 1.1's database), the ECO's hold buffers are 348 for 32 endpoints (307 for 957 in release 1.1), and the flat ``scan_clk`` skew is 0.404 ns
   * - A-2
     - Without the cell recovery, run 48's tie-shared placement read +0.146 ns before its ECO and +0.058 ns after, against +0.215 and +0.291 ns on run 46's, and the cause was not traced, so sharing ties again would repeat the loss.
     - high
     - Traced on a rebuild: the routed clock balance delayed a launching branch without seeing its slack, and the placement repair rebuilt the register file's long read path differently. The balance now holds each chain within its branch's launch slack, and the ECO repairs to 0.15 ns at the slow corner of both revisions of the standard cells. Ties are shared at both levels only with the release build's setup at or above release 1.1's.
     - run 51 (:doc:`tie_sharing_trace`); the release build's sign-off setup, +0.337 ns partition and +0.279 ns chip against release 1.1's +0.276 and +0.224 ns (run 58, :doc:`release_1_2`)
   * - A-3
     - The chip catches 26 of 30 mutants, its bar, and a delayed enable's register whose reset is drawn away changes no output while the gate's reset term holds the gate open, so the chip's figure can drop below the bar.
     - medium
     - The mutant check runs on the first draft and again before the freeze, and each survivor in changed logic is analysed. The design is never reshaped to remove a mutant.
     - the sign-off command's mutant check on the draft, on the frozen RTL before the freeze and in the release build's whole runs (run 58): partition 28 of 30 and 18 of 20 in control logic, chip 26 of 30 and 19 of 20 each time, no survivor in changed logic, and no mutant drawn on the delay register (:doc:`release_1_2`)
   * - A-4
     - The top's FIFO chunk words and the register file's pin words copy ``out_word`` and ``reg_rdata``, whose load conditions lie inside the partition. Gating the chunk word on ``out_valid`` leaves it at 0 after reset, where release 1.0.1 holds the back end's reset word one edge later.
     - medium
     - Those copies keep their comparison, and the pins do not change.
     - ``make register-equivalence``: each level at its ports from a reset against release 1.1, and against release 1.0.1 through release 1.1 (:doc:`enable_proofs`)
   * - A-5
     - The sign-off command's netlist simulations start from random register states, where a level's reset register can start low and never fall. Without the reset term, the router's table gate never opens in reset and the tables keep their start values.
     - medium
     - None to the design: the term stays. It is on 63 of the top's 70 gates and 26 of the partition's 157 (``make enable-cones``), 167 on the chip, each one untestable stuck-at fault, and each costs at most one two-input cell ahead of its gate (about 7 um2).
     - own checks ``reset_xcheck`` and ``reset_xcheck_demod`` (0 unknown samples at both levels) and the bench in the release build (run 58, :doc:`release_1_2`)

Review of the ADC format ECO plan
---------------------------------

The plan for ``ADC_FORMAT`` as a functional ECO on release 1.2's routed chip
was reviewed in the same way before the patch was written, and the review found
E-1 to E-5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - At 0x1D the register breaks the locked bench's ``spi`` run, which reads 0x1D, writes 0xFFFF to it and expects 0x0000 back. The read returns 0x0003, and the rest of the run decodes offset binary with I and Q swapped.
     - high
     - The register is at 0x1E, and 0x1D and 0x1F stay unused.
     - the locked bench's ``spi`` run on the patched RTL, in the ECO configuration's ``bench`` check (run 60, :doc:`eco_adc_format`), whose added steps also read 0x1D, 0x1F and other neighbours after a write to 0x1E
   * - E-2
     - The sign-off command allows twelve bench runs, and the locked bench has twelve. A new run fails the ``design`` check, and an extra bench does not count at a release, where the chip's mutant figure stands at its bar.
     - high
     - The new checks are steps at the end of existing runs, after their locked checks, and the ``workload`` run is not changed.
     - the ECO configuration's ``design``, ``bench`` and ``mutants`` checks in its whole run (run 60: 14 of 14, 18 of 18, 26 of 30 and 19 of 20) and in the release build (:doc:`release_1_3`)
   * - E-3
     - With ``TAPS`` at 3 the delay line holds 45 words (about 11 blocks). A write frame and a reset request frame take at least 1.7 us, so a value that acted at once would mix both formats in every bin for about 11 blocks.
     - medium
     - The written value reads back, and an active copy loads at ``channelizer_restart``. The specification says that a write acts at the next ``adc`` reset.
     - the ``adc_reset`` run's added step, which writes the register during offset-binary traffic, checks that those packets arrive whole, requests the ``adc`` reset and checks the next packets with both corrections; a hand-made patch whose format acts at once fails it (:doc:`eco_adc_format`)
   * - E-4
     - CI already runs the chip's function checks, which take most of its time. Running them again on the ECO's configuration would double its longest step.
     - medium
     - CI runs them on the ECO's configuration in place of the chip's, whose RTL and bench are frozen and locked, and keeps ``lock`` on every configuration.
     - the CI time of the first landing with the patch (:doc:`release_1_3`)
   * - E-5
     - The own scan check compares each traced chain with release 1.2's chain record, so a longer chain fails it, and in ``shift`` every bit of that chain reaches ``scan_out`` later than in release 1.2.
     - medium
     - The ECO writes its own chain record, which the changed chip's checks read, and the release record gives the new length. Equality with release 1.2 is claimed in ``func`` mode only.
     - the own check ``scan_shift`` on the changed chip, which reads the ECO's record (run 60: chain 8 at 2,256 flops, all 10 chains pass)

Smaller corrections made with these: clock leaves are clustered at 8 sinks
under the kit's fanout limit, so the frozen table may name one new leaf buffer
where no nearby leaf has room; the frozen table has one reason, which names
each group; an uncorrected inverted spectrum maps bin b to (12 - b) mod 16 and
reverses every phase step.

Review of the partition mends
-----------------------------

The preamble detector's two sign pairs, the back end's restart at every lock
and ``ADC_FORMAT`` as part of the RTL were reviewed in the same way, on the
changed plan, specification and detector RTL, and the review found F-1 to F-7.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - The specification said that three windows in a row at or above ``DETECT`` lock a context. The RTL also needs each window's turn count within 15 to 25 and each peak within one sample of the last. A pattern whose peaks move by 7 samples a window, or whose turn count is 32, peaks at 20 and never locks.
     - medium
     - The specification gives the whole rule once: the template and its bit order, the window framing, the sign of zero, the turn count and its bounds, the in-step condition, and a context with both searches disabled.
     - ``tests/demod_front/detector_tb.sv``, written from the specification's rule: clean patterns at four carrier phases lock, moving peaks, a turn count out of range and ``DETECT`` 21 do not
   * - F-2
     - The plan said that both levels are proved equal to releases 1.0.1 and 1.1 at their ports. With Q at 0 the old detector peaks at 11 and never locks where the new one locks, and 0x1E reads back what was written.
     - medium
     - The plan says that those proofs were made on release 1.2's RTL and no longer apply, and that the gates rest on the sign-off command's proof of each netlist against its RTL. ``make register-equivalence`` runs at tag ``v1.2``.
     - the sign-off command's ``equiv`` check at both levels (run 70)
   * - F-3
     - The detector grows by 162 registers and about 11,700 um2 a partition, over a point of utilization, and the plan showed no margin under 54%.
     - medium
     - The detector stores one more sign a sample, not two, since the signs of I and Q settle one of I + Q and I - Q, which scores exactly as before with 76 fewer registers; and the partition's core fills its frozen die but for one site at the west and east edges. Routed, the partition read 54.93% with four signs a sample (run 66), 54.49% with three (run 68) and 53.52% with the larger core (run 69).
     - own check ``layout_targets`` and the sign-off command's ``goals`` (die area) on the routed partition (run 70)
   * - F-4
     - The specification did not say that a new lock clears the context's valid flag in ``STATE``, or what a lock does to an open packet.
     - low
     - The ``STATE`` row and the detector's paragraph say so, and that no packet is open at a lock.
     - the partition sequences ``sfd_count``, ``sfd_count_flush`` and ``sfd_count_config`` (``tests/demod_back/run.sh``)
   * - F-5
     - ``ADC_FORMAT`` written while ``adc_clk`` is stopped, then ``CONTROL`` bit 0: one rule made the request a restart, another ignored it.
     - low
     - The specification says that the request is ignored and makes no restart, as the RTL does.
     - the ``rst_mid`` run's ADC format step (``tests/bench/giresun_rx_tb.patch``), which writes ``ADC_FORMAT`` and requests the ``adc`` reset during an ``adc_clk`` stop and checks that the packets after the return keep the format taken at the stop, in the sign-off bench (run 70); a hand-made fault that lets such a request restart the channelizer fails the ``rst_mid`` run
   * - F-6
     - The turn count still reads I and Q alone, so at a carrier phase of 0 or 90 degrees about 7% of a clean preamble's windows fail it, and the lock comes 3.5 windows in on average rather than 3.
     - low
     - None to the design: no packet is lost with a SYNC field of 56 or 128 symbols. The specification says that the lock can come a window or two later near those phases.
     - the partition sequence ``carrier_phase`` (16 phases, all received) and the model test of 32 phases (``tests/test_model.py``)
   * - F-7
     - The plan no longer said how release 1.3's ADC format ECO is rebuilt.
     - low
     - The README names the commit at which the ECO's scripts and patches run (f171f41), and the ECO's run record keeps its steps.
     - ``runs/release_1_4.rst``
