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
     - bench run ``host_reset_sweep`` (resets at every phase of a chunk); bench run ``overflow`` (a declared ``host_clk`` stop with the FIFO full); record path unit test (requested resets at every phase)
   * - DR-2
     - Registering ``core_rst_n``, ``test_mode`` and ``scan_en`` at the partition boundary puts them on the chains, so shifting a 0 resets a partition or turns its chains to capture, and partitions release a cycle after the top.
     - high
     - Those pins and the scan pins are not registered at the boundary; each region's bypass mux sits after its last reset register; synchronizer and retiming registers stay off the chains; one retiming register per region.
     - scan shift simulation of all 10 chains on the final netlist; bench check that every region leaves reset in the same cycle
   * - DR-3
     - The state RAM is read before it is written after ``rst_n``, so X (or random data in silicon) reaches the descrambler, the SFD search and the outputs.
     - high
     - Per-context valid flag in a register, cleared by reset and ``flush`` and set by the first write-back; reset values are used while it is clear. A fill count guards the samples RAM replay.
     - four-state netlist simulation with traffic after reset; gate simulation from random starts; clock-stop netlist simulation
   * - DR-4
     - A synchronizer on the SPI reset spends the first two edges of the first frame after a chip reset, so the frame arrives two bits short.
     - medium
     - No synchronizer in the ``spi`` domain: ``rst_n`` asserts it, the first fall of ``spi_cs_n`` releases it, and both releases are timed against ``spi_clk``.
     - bench run ``spi`` (first frame straight after ``rst_n``, a frame cut short)
   * - DR-5
     - Four 11 Mb/s contexts fill a FIFO during a long ``host_pause``, and a packet that ends then loses its end chunk, so the host never sees it closed or truncated.
     - medium
     - Four words are reserved for end chunks, one per context; a packet that loses a chunk drops the rest and writes its truncated end chunk into its reserved word.
     - bench run ``overflow`` (pause until overflow, with an ``adc_clk`` stop during the pause)
   * - DR-6
     - The trigger budget left out the pad, so one more register stage breaks the 45 ns bound.
     - medium
     - ``crc_pass`` comes straight from the CRC decision register and the top adds exactly three stages; the bound is taken at the pin.
     - RTL assertion that ``trigger`` rises three cycles after ``crc_pass``; script counting the register stages to the pad in the final netlist
   * - DR-7
     - The die was too small for the pad ring, so the core overlapped the pads.
     - high
     - The die is the core plus about 340 um on each side.
     - floorplan target check (core inside the I/O rows with the ring's clearance); the top's placement and decks checks
   * - DR-8
     - The top's grid never reached the FIFO SRAMs, whose supply pins are Metal4 under an obstruction.
     - high
     - A macro grid of Metal5 straps across each FIFO SRAM, joined to its Metal4 pins and up to TopMetal1.
     - sign-off early run and the top's grid, macros and lvs checks
   * - DR-9
     - The first core outline left the top at 45% utilization against 52%.
     - medium
     - The first core estimate is 1.82 x 2.95 mm, and the outlines are set from measured areas at RTL freeze.
     - utilization script on the placed top and partition
   * - DR-10
     - ``TAPS`` tuned on the synthesized count overshoots the placed target by about 10%.
     - medium
     - Cells are counted at the first synthesis and at the first placement, and ``TAPS`` is set on the placed count.
     - cell count record of the first placement run, per level
   * - DR-11
     - SRAM clock pins scheduled 0.5 ns early left 0.2 ns of the skew limit for every flip-flop.
     - medium
     - Skew is measured over flip-flops only, with SRAM clock offsets reported beside it; the read path closes without an early clock.
     - skew and insertion script on the flat routed design at each corner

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
     - partition back-end unit test (flush between a state read and its write-back); bench run ``adc_stop`` at several stop phases
   * - SR-2
     - After a host reset the host side's copy of the write pointer restarts at zero, so an empty FIFO looks non-empty and stale words are sent, and the core then sees a full FIFO.
     - high
     - The host side sets its ready flag, and may send, only once its write-pointer synchronizers hold current values, at least three edges after release.
     - record path unit test (100 words read, then a host reset); bench run ``host_reset_sweep``
   * - SR-3
     - Changing the bin router table by single writes passes through illegal mappings during traffic, so two bins mix in one context and a packet continues with another bin's samples.
     - medium
     - Writes go to a shadow table, committed at a block boundary only if it is a legal permutation; a commit flushes every partition so open packets end truncated.
     - router unit test (legal swap, rejected table); bench run ``spi`` (commit during traffic, rejected commit)
   * - SR-4
     - A host clock that returns just as its stop is declared advances the read pointer after the core has sampled it, so the chunk is sent again.
     - medium
     - A declared stop resets the host output logic first, waits four core cycles for the pointer to settle, stores the read position, then resets the rest of the host side.
     - record path unit test (a host edge just before the reset); bench run ``host_stop`` (short pauses swept around the detection window)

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
     - skew and insertion script on the flat routed design
   * - CR-2
     - The synthesized design is about 84,600 cells, near 93,000 placed, and ``TAPS`` is already at its minimum.
     - medium
     - Open after three attempts: ``TAPS`` at 3, the channelizer's pipelining and sharing, and its clock gates with shared rotators (94,848 placed cells in run 28). Sharing the branch filters over a block's cycles was measured larger and not taken.
     - cell count in the runs table
   * - CR-3
     - A partition outline kept from the 15,000-cell estimate leaves it under 54%.
     - low
     - None needed: the outline is set from the measured area (1,560 x 635 um, 53.7% placed in run 13).
     - utilization in the floorplan target check
   * - CR-4
     - In shift mode the partitions' reset pins followed the core synchronizer, so partition chains left reset two scan clocks after the top's.
     - low
     - The partitions' ``core_rst_n`` feed has its own bypass to ``rst_n`` in test mode.
     - scan shift simulation of all chains on the final netlist
   * - CR-5
     - ``UPTIME`` was defined from the rise of ``rst_n``, which the counter cannot follow to the cycle.
     - low
     - The interface defines it from the core reset's release, three or four cycles later.
     - bench runs ``adc_stop`` and ``spi`` (UPTIME reads)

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
     - sign-off slack in both modes at every corner (runs 21 and 22)
   * - CR-7
     - ``host_clk`` spreads 0.523 ns with its FIFO SRAM read pins against 0.5 ns, and no read path needs those pins early.
     - medium
     - None built: on sign-off's parasitics ``host_clk`` spreads 0.344 ns with its SRAM pins before the timing changes and 0.363 ns after (0.188 ns fast); the 0.523 ns was read on the flow's own extraction. The split into matched arms stays the fix if the spread returns.
     - flat skew and insertion script on the routed levels: ``host_clk`` 0.076 ns over flip-flops, SRAM pins within 0.123 ns of the mean (run 26)
   * - CR-8
     - The reported ``core_clk`` spread of 0.69 ns cannot be derived from the flip-flop arrivals given, so it must count other pins, and only the slow corner was measured.
     - low
     - The spread is now reported over flip-flops alone at each corner, with the SRAM pins' arrivals beside it: 0.471 ns slow and 0.235 ns fast over the top's ``core_clk`` flip-flops. The flat script now reports both levels together.
     - flat skew and insertion script on the routed levels: ``core_clk`` 0.229 ns slow and 0.116 ns fast over 18,124 flip-flops (run 26)
   * - CR-9
     - The plan does not say how the skew and insertion limits apply in shift mode, where one clock feeds all four trees.
     - low
     - The plan's shift mode rule: the trees are balanced to one target, and every flip-flop on ``scan_clk`` is held flat to ``core_clk``'s 0.7 ns, since ``scan_clk`` enters on that pad. Paths between trees are closed as hold paths. The balance now leaves falling-edge registers out of a mux's mean, which had kept the SPI mux from its delay: 0.253 ns (0.548 ns with OCV) at the slow corner, was 0.612 ns (0.820 ns) (run 26).
     - flat skew and insertion script in shift; sign-off clocks and slack in shift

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
     - utilization in the own layout target check on the routed levels (run 26)
   * - CR-11
     - The shift rule left the skew limit out across the trees, and all four trees spread 0.86 ns in run 22, over 0.7 ns.
     - medium
     - The limit now holds in shift as well, measured flat over every flip-flop on ``scan_clk``: 0.253 ns, 0.548 ns with OCV, at the slow corner (run 26).
     - flat skew and insertion script in shift (run 26)
   * - CR-12
     - Sign-off holds port registers within 3% of the period of their clock's mean, which is 0.225 ns on ``core_clk`` and 0.375 ns on ``adc_clk``, tighter than the skew limits, and the plan gave no such bound. The shallow ``adc_clk`` tree to the input registers can sit 0.45 ns from the mean.
     - medium
     - The plan gives the bound for each clock under Port registers.
     - sign-off clocks in both modes at every corner (run 22 passes)
   * - CR-13
     - An even split of the 357 um of columns leaves the channelizer alone at 80% of the west column.
     - medium
     - None needed: the columns are sized from the units' measured areas, not evenly. The west column is 276 um wide and the east one 51 um at RTL freeze (run 28), and the placement of every level is legal.
     - sign-off placement; own layout target check
   * - CR-14
     - The domain reset synchronizers' clear pins take the clock monitors' and registers' requests, which toggle in shift, so not every reset pin follows ``rst_n`` in test mode as the plan said.
     - low
     - The plan now says so. The synchronizers' outputs are bypassed in test mode, and their removal is timed in ``shift``. The partitions' ``core_rst_n`` already has its own bypass (CR-4).
     - sign-off slack, removal in shift at every corner (run 22)
   * - CR-15
     - The shift entry said that paths between trees are timed as hold paths in both modes, while the crossings entry leaves hold out between ``core_clk`` and the other domains in ``func``.
     - low
     - The plan now says ``shift``, and ``func`` only within one clock.
     - none needed (wording)
   * - CR-16
     - At ``TAPS`` 3, the lowest allowed, the plan's own counts give about 93,000 placed cells, so the rule that sets ``TAPS`` to come nearest 78,000 cannot meet the count.
     - low
     - The plan states the miss, and it stands as an open item with its three attempts.
     - cell count in the runs table
   * - CR-17
     - The SRAM's area did not follow from the rounded sides given (702.8 x 137.0 um is 96,284 um2), and the die's sides were the core's plus twice 340 um plus one.
     - low
     - The plan gives the LEF's sides (702.83 x 136.97 um). The die is the core plus the 340 um clearance, rounded up to the die's 1 um grid.
     - floorplan target check

Mutants argued unreachable
--------------------------

After the mutant closure of run 29 these survivors remain at the two levels. We read each one
against the RTL and give the rule that keeps every input from reaching it. Four more survive
without such an argument: partition 14, whose changed fill count is reached by some locks (run
record of the mutant closure), and partition 109 and chip 94 and 107 in control logic, which were
not analysed. Registers without reset are judged from the partition's reset, which holds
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
