Giresun-RX plan
===============

Giresun-RX sits on the analyzer's capture card between an 80 MS/s I/Q ADC and
the host FPGA. It splits the 2.4 GHz band into 16 bins 5 MHz apart, demodulates
the 802.11b channels in 13 of them at the same time, and sends each decoded
packet to the host as tagged chunks on an 8-bit bus. A trigger pin pulses when
a PLCP header passes its CRC. The chip is built in IHP SG13G2 with a pad ring,
and its core clock runs at 133 MHz (7.5 ns). What is seen at the pins and in
the registers is specified in the interface note; this note gives the
structure and derives the main sizes and margins.

Levels
------

The design has two levels.

- ``giresun_rx`` is the chip. It holds the pad ring, the ADC capture, the
  channelizer, the bin router, the clock monitors and domain reset control,
  four record FIFOs, the host output, the trigger, the SPI registers, the test
  control, and four instances of ``demod``.
- ``demod`` is the demodulator partition. It is hardened once and placed four
  times (``u_demod0`` to ``u_demod3``, north to south). Each instance
  time-shares four channel contexts, so the chip has 16 contexts, one for each
  bin.

Data flow
---------

1. The ADC capture registers ``adc_data`` on ``adc_clk`` at the west pads and
   moves the words into ``core_clk`` through a 16-entry FIFO with Gray
   pointers.
2. The channelizer is a 16-branch polyphase filter bank, oversampled by 4. Every
   block of four ADC words (50 ns, 6.67 core cycles) gives one 12-bit complex
   sample of each of the 16 bins. Each branch has ``TAPS`` taps (planned 4,
   range 3 to 6) from a coefficient ROM, and a 16-point FFT follows. The block
   rate does not depend on ``TAPS``, which is the sizing parameter.
3. The bin router maps each bin to a (partition, context) pair through a
   16-entry table. A block reaches each partition as four samples on
   consecutive cycles, so a partition is busy for 60% of its cycles at full
   band.
4. Each partition runs, per context, the AGC, a timing interpolator from
   20 MS/s to 11 Mchip/s, a carrier derotator, the Barker (1 and 2 Mb/s) and CCK
   (5.5 and 11 Mb/s) correlators, the symbol decision and differential
   decoding, and at symbol rate the descrambler, the SFD search, the header
   collection with its CRC-16, and the record builder.
5. Chunks from each partition go into that partition's record FIFO, a 256x32
   two-port SRAM written on ``core_clk`` and read on ``host_clk``.
6. The host output serves the four FIFOs round robin, one chunk at a time.
7. Each partition pulses ``crc_pass`` from its CRC decision register. The top
   registers the pulse at the partition's east pins, merges and stretches it to
   four cycles, and registers it again at the ``trigger`` pad.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Contents
   * - ``core_clk``
     - pad, north edge
     - 7.5 ns
     - channelizer, router, FIFO write sides, trigger, registers, partitions
   * - ``adc_clk``
     - pad, west edge, forwarded with the data
     - 12.5 ns
     - ADC input registers, capture FIFO write side
   * - ``host_clk``
     - pad, east edge
     - 20 ns
     - FIFO read sides, host output
   * - ``spi_clk``
     - pad, north edge, runs only during frames
     - 50 ns
     - SPI shift logic

No clock is divided or generated on chip. The clocks are asynchronous to each
other, and ``adc_clk`` and ``host_clk`` stop without warning.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1, and a clock mux in front of each of ``adc_clk``,
``host_clk`` and ``spi_clk`` selects the ``core_clk`` pad, where the tester
drives 25 MHz. The shift constraints name that clock ``scan_clk``. Each mode's
constraints fix ``test_mode`` by case analysis, so no mux output forms a clock
group of its own. This is the multi-configuration modal method of the clock-mux
crossing analysis reference (Options for Controlling Clock Muxing, section
Multi-Configuration Modal Method).

Resets
------

Every domain has its own reset, asserted asynchronously and released in its
own domain.

- ``rst_n`` asserts all four domain resets.
- The core reset releases through one synchronizer in the north band, which
  feeds one retiming register in each region: inside each partition next to its
  ``core_rst_n`` pin, and in the west column, the east column and each band.
  Every region has the same depth, so all regions release in the same cycle,
  and each recovery path is one local cycle long. A clock stop never resets the
  core domain.
- The ``adc`` and ``host`` resets release through a two-flop synchronizer on
  their own clock. They are also requested by the clock monitors and by SPI
  register bits. A request is a pulse, and the synchronizer holds its domain in
  reset until two edges of its own clock arrive after it, so a stopped domain
  stays in reset until its clock returns.
- A requested ``host`` reset is a handshake, because the host side may be in
  the middle of a chunk. A declared ``host_clk`` stop resets the host output
  logic first, then stores the read position, then resets the rest.
- The ``spi`` domain has no synchronizer, because ``spi_clk`` runs only during
  frames and the first two edges of a frame would be spent on it. ``rst_n``
  asserts the SPI reset, and the frame logic leaves reset on the first fall of
  ``spi_cs_n`` after ``rst_n`` rises. Both releases are timed against
  ``spi_clk`` as recovery and removal, since ``spi_clk`` is low while
  ``spi_cs_n`` is high.
- In test mode each region's reset bypass mux sits after the region's last
  reset register, so every reset pin follows ``rst_n``. Each scan output
  reaches its pad through a gate that ``test_mode`` opens, so the scan pads are
  quiet in functional mode. Inside a partition the
  mux is selected by the partition's own ``test_mode`` pin. Synchronizer and
  retiming registers are kept off the scan chains.

Partition
---------

A partition accepts one sample per cycle, tagged with its context, and never
stalls. Chip-rate state lives in four-entry register banks, one entry per
context, each bank behind its own clock gate. Symbol-rate state lives in the
state RAM, 64 words per context, which is read when a symbol event arrives and
written back before the same context's next event. That is over 90 cycles
later at 11 Mb/s, so no bypass is needed. A small queue orders events of
different contexts that fall in the same cycle.

The SRAMs power up unknown, so each context has a valid flag in a register,
cleared by reset and ``flush`` and set by its first write-back. While it is
clear, the back end uses reset values in place of the read data. Each new lock
of the front end clears the flag too, so the SFD search count restarts at every
lock, however the lock before it ended. The samples
RAM keeps the 64 most recent input samples of each context (3.2 us). When the
preamble detector finds a correlation peak, the interpolator restarts from the
buffered samples at the detected phase, so no chips are lost to the detection
latency. A per-context fill count keeps the replay from reading words not
written since the last reset or ``flush``. ``flush`` cancels every sample and
event in flight in the cycle it is taken, so no work that began before it can
write state, set a valid flag or emit a chunk afterwards.

Every partition data and register pin is registered next to the pin, on both
sides of the boundary. The clock, ``core_rst_n``, ``test_mode``, ``scan_en``
and the scan pins are not, so that case analysis and the reset bypass reach
every register and shift is not disturbed.

Floorplan
---------

The pinout fixes the data flow from west to east. The core has five regions.

- The four partitions stack north to south in the middle, 30 um apart, all
  placed R0. Samples enter their west edges and chunks leave their east edges.
- The west column holds the ADC capture, the channelizer and the router, with
  the channelizer centred on the ADC pads.
- The east column holds the host path and the trigger, with the trigger's
  output register next to its pad. The host path is the output stage, which
  drives the host pads and takes ``host_pause``, and the write and read logic
  of the four FIFOs, because each write side takes the chunks from a
  partition's east edge and each read side feeds the output stage. A FIFO's
  read registers stay with the rest of its logic rather than at its SRAM's
  pins, because they are clocked by ``host_clk``, whose 20 ns cycle leaves
  about 13 ns for the wire from the pins (the SRAM read rule under Timing
  budgets is for the 7.5 ns ``core_clk`` reads). The floorplan target check
  holds at least 80% of these units' cell area inside the column. It counts
  every cell of the units: a cell that synthesis or repair left without a
  unit's name is shared among the units whose registers its fan-out cone
  reaches, and a tie that holds only SRAM pins goes with its SRAM.
  FIFOs 1 and 2 have the western SRAMs of their bands, whose address pins lie
  about 1 mm from the column, and their pointers, levels and synchronizers
  also reach the router and the register file in the west column. The placer
  put that logic in either column as each netlist fell, so FIFO 1's is fenced
  in the column beside ``u_demod1``, from its north end down. The fence holds
  its registers and clock gates other than the data registers and their gate,
  with the logic that feeds them and nothing else but the FIFO's SRAM. It
  takes whole rows of the column and leaves open the rows of the clock trunk's
  buffers, of the partitions' pins and of the ``host_clk`` mux's region. The
  write address then runs up to about 2.3 mm to the SRAM. FIFO 2's logic is
  left free, because fenced as well it took the ``core_clk`` skew over its
  limit (run 89 trials).
- The north band holds the FIFO SRAMs of ``u_demod0`` and ``u_demod1`` (R0,
  pins facing south), the SPI slave, the clock monitors and domain reset
  control, and the core reset synchronizer. The host domain's reset
  synchronizers and the host clock monitor's toggle register run on
  ``host_clk``, so they are not fenced into the band with the rest of the reset
  control. The register file sits in the west
  column, because it drives the register bus to the west pins of all four
  partitions and counts events of the router and the partitions. The south band holds the FIFO SRAMs of ``u_demod2`` and
  ``u_demod3`` (MX, pins facing north) and the test control, except the three
  clock muxes, which sit beside the pads of the clocks they pass. The SRAMs sit
  side by side from the east ends of the bands, next to the host output.
- In each partition the samples RAM (west) and the state RAM (east) sit side by
  side along the north edge, R0, pins facing south into the logic, with a
  20 um halo.

Each I/O row starts 140 um inside the die edge (70 um bond pad and 70 um
seal-ring offset) and the pads are 180 um deep. The core ring stands 2.5 um
from the core. Its TopMetal1 sides (west and east) are two 6 um lines 2 um
apart, 16.5 um with the offset. Its TopMetal2 sides (south and north) run the
core's width side by side, where the kit's rule TM2.bR asks 5 um beside a line
wider than 5 um, so they are two 5 um lines 5 um apart, 17.5 um with the
offset. The ring takes at most 18 um and the core sits at least 338 um inside
each die edge (340 um up to release 1.4, with the ring 4.5 um from the core).
On the rows' grid the core stands 338.40 um from the west edge, 338.12 um from
the east, 340.20 um from the south and 338.72 um from the north (run 80), so
the ring's outer edge is 1.6 to 1.9 um from the west and east pad rows, 2.7 um
from the south row and 1.2 um from the north one.

Partitions route on Metal1 to Metal5. Their grid is Metal1 rails, Metal5 straps
(which also cross the SRAMs' Metal4 supply pins) and TopMetal1 straps over the
whole partition, which are its supply pins. The top routes signals up to
TopMetal1 outside the partitions. Its grid adds TopMetal1 straps in its own
regions, TopMetal2 straps across the die that join each partition's TopMetal1
pins, and a core ring fed by the supply pads. Each FIFO SRAM gets a macro grid
of Metal5 straps across its Metal4 supply pins, joined up to TopMetal1, because
the top has no Metal5 grid of its own.

Sizes
-----

The two-port 256x32 SRAM is 702.83 x 136.97 um (96,267 um2). At a first estimate
of 20 um2 per placed cell, a partition holds about 300,000 um2 of cells and
192,500 um2 of SRAM, which at 54% utilization needs about 910,000 um2, near
1,560 x 620 um with the two SRAMs side by side along the north edge (1,406 um
plus halos). The top's own 18,000 cells and four SRAMs (about 745,000 um2) at
52% need about 1.45 mm2 outside the partitions. With four partitions and three
30 um channels the stack is about 1,560 x 2,570 um, so the core is near 1.82 x
2.95 mm with west and east columns about 130 um wide, and the die is near 2.5 x
3.63 mm. The outlines are set from measured areas at RTL freeze.

The measured areas moved these figures. The top's own logic synthesizes to
about 26,300 cells with ``TAPS`` at 3, after the channelizer's clock gates and
shared rotators (it was 29,800 before them), and a partition to about 14,100.
The columns are therefore sized from the measured unit areas rather than at
130 um. At RTL freeze the floorplans give a partition of 1,569.6 x 669.1 um
(core 1,560.0 x 661.5 um), and a chip core of 1,916.6 x 3,160.1 um in a die of
2,597 x 3,841 um, with the west column 276 um wide, the east column 51 um and
the 340 um ring clearance on every side (run 28). The placements are recorded
in the runs table. The partition's detector later grew by 86 registers
for its second sign pair. Its core now stands one site in from the west and
east edges, and its 176 rows stand 1.68 um above the south edge and 2.10 um
below the north one (1,568.6 x 665.3 um), four and five routing tracks of
0.42 um, so that the tracks, which start at the die's origin, keep their place
in the rows. The TopMetal1 landings of the edge rails' vias reach 0.63 um past
the rows, and the cells' wells and implants up to 0.39 um, and all must stay
inside the abstract's outline. The floorplan snaps a core to a grid of rows
from the die's origin, so the flow makes the rows again on the planned core.
Its SRAM clock pins hang one tree buffer nearer the root than its registers,
so that they need fewer hold buffers while staying within the 0.5 ns that an
SRAM clock may come early. The chip's core is 1,920.5 x 3,160.1 um in a die of
2,597 x 3,839 um (run 79).

Utilization is cell and macro area over core area. For the top it is the top's
own cells and SRAMs over the core area outside the partition outlines. The
channels between partitions stay plain routing channels under 40 um.

Cells are counted at the first synthesis and at the first placement, because
repair buffers and the clock tree add about 10% to the synthesized count.
``TAPS`` is set within 3 to 6 to bring the placed count nearest 78,000
(15,000 per partition and 18,000 in the top's own logic). ``TAPS`` is at 3, and
the count still stays over 78,000, because the top's own logic is far over its
estimate. The miss stands as an open item with the three attempts made on it.

Cell area grows more than the count from synthesis to the routed level, because
the hold repair of both modes and the chip's ECO add delay cells. The
floorplans allow 12% of growth in the partition and 14% at the top, taken from
the routed levels (0.09 left them at 54.35% and 52.66% in run 25).

Timing budgets
--------------

All budgets are at the slow corner (1.08 V, 125 C) with 250 ps setup
uncertainty, 50 ps hold uncertainty and 5% OCV on cells and nets.

SRAM read
  The clock-to-output is 5.25 to 5.57 ns. With the 1.05 derate that is up to
  5.85 ns, and with 0.25 ns uncertainty and about 0.1 ns setup, about 1.3 ns
  remains for the wire to the capture register, without any early SRAM clock.
  Every SRAM read on ``core_clk`` is therefore registered at the SRAM pins
  before any logic.

Top to partition
  Both ends are registered next to their pins, so each path is one
  register-to-register hop of at most about 1.3 mm. The partition's
  constraints give the top 5.0 ns and the partition 2.5 ns of the cycle.

Core reset
  The release crosses the die in two registered hops (synchronizer to regional
  register, then regional register to the local tree), each within one cycle,
  and each removal check is local.

Trigger
  The bound of 45 ns (6 core cycles) is taken at the pin. Three register stages
  after the decision (22.5 ns) plus at most 12 ns clock-to-out give 34.5 ns. A
  16 mA output pad at 10 pF takes about 4.5 ns at the slow corner, so the
  clock-to-out is near 9 ns. A 4 mA pad would take over 13 ns, so every output
  uses the 16 mA pad.

ADC input hold
  With 1.0 ns minimum input delay the ``adc_clk`` tree to the input registers is
  kept shallow, and delay cells on the data fix the rest. The slow corner is the
  tighter one for this check, because the tree's delay grows faster there than
  the input pad's.

Clock tree
  The ``core_clk`` tree starts with a trunk of strong buffers from the pad along
  the north band and down each column to eight taps, with a buffer at each
  partition's clock pin. Leaves are built under each tap, and delay at the taps
  brings the top's registers to the partitions' mean arrival. A tap whose leaf
  buffers would pass the fanout limit of 8 gets a level of buffers of its own.
  Skew is the spread of arrival at every flip-flop of one clock across both
  levels, measured flat from the pad at each corner: within 0.7 ns on
  ``core_clk`` and 0.5 ns on the others. SRAM clock pins are reported beside it
  with their offset from the mean, and may be scheduled up to 0.5 ns early where
  a read path needs it. Insertion from the pad is at most 6.0 ns at partition
  flip-flops and 3.5 ns at the top's. The top tree reaches each partition's
  clock pin early by the partition's own insertion, planned at about 1.2 ns.

Routed balance
  The balance after the tree works on parasitics estimated from placement,
  and the routed branches drift apart from it by up to 0.2 ns. The chip's ECO
  therefore balances again on the routed extraction, before its repair. Every
  ``core_clk`` branch (trunk tap, clock gate, partition pin and, for shift,
  each clock mux's test input) is delayed at its input to the latest branch,
  and every buffer and inverter of the ``host_clk`` tree is weakened, from the
  mux down, until its registers come nearest the latest leaf without passing
  it or the ``core_clk`` branches.
  Skew is held with 5% OCV and no credit for common paths, that is as
  1.05 times the latest arrival less 0.95 times the earliest, which adds about
  a tenth of the insertion to the plain spread. The aims are 10% inside each
  limit on that derated figure: 0.45 ns on ``host_clk`` and 0.63 ns on
  ``core_clk`` and ``scan_clk``. At the 2.8 ns insertion of the routed chip
  that leaves about 0.37 ns of plain spread on ``core_clk``. A partition's
  registers are taken at its pin plus its slow view's latest sink (the view's
  max clock tree arc; its min arc is the SRAM clock pins, which come early on
  purpose) and the excess that the flat check measures over that at the slow
  corner, which the balance after the tree and the ECO's balance both add. The
  balance after the tree aims the top's registers 0.18 ns after that (the
  drift that routing gives the top's leaves, and a lead for the branches that
  the routed balance must hold by their launch slack). The
  slow corner scales the extraction's capacitance by 1.12, from which the view
  is not written. The fast corner is not balanced separately, since its spreads
  are about half the slow ones.

Insertion point
  We measure insertion from the core side of the clock's pad (its ``p2c``
  pin), where the chip's own tree begins. The board's driver, the bond pad's
  wire and the pad's input stage come before it. They add the same delay to
  every register of the clock, so they move no skew, and they depend on the
  board rather than on the tree. Port delays still count from the port. In run
  22 the top's ``core_clk`` flip-flops sit 2.29 to 2.45 ns from the pad's pin
  at the slow corner, and 2.75 to 2.91 ns from the port with the constraints'
  ``sg13g2_buf_4`` driver on sign-off's extraction of the port net.

Shift mode
  In ``shift`` all four trees run on ``scan_clk``, and each muxed tree hangs
  below the ``core_clk`` trunk. Each clock mux's test input is fed from the
  trunk point, with delay cells after it, that brings the mean shift arrival
  at the mux's registers to the same target as the top's ``core_clk``
  registers. The skew and insertion limits hold in ``shift`` too. Because
  ``scan_clk`` enters on the ``core_clk`` pad, every flip-flop of all four
  trees is held to ``core_clk``'s 0.7 ns, measured flat from the pad. Chains
  cross between trees only through lockup latches, which give half a cycle of
  hold, and every other path between trees ends at a synchronizer's first
  stage or at a data pin that shift does not select. These paths are timed and
  repaired as ordinary hold paths in ``shift``, and in ``func`` only within
  one clock (see Crossings).

Port registers
  Sign-off holds the registers on the ports within 3% of the clock's period of
  their clock's mean arrival, in each mode: 0.225 ns on ``core_clk``, 0.375 ns
  on ``adc_clk``, 0.6 ns on ``host_clk``, 1.5 ns on ``spi_clk`` and 1.2 ns on
  ``scan_clk``. This binds the ADC input registers, whose tree is kept shallow,
  and the partition pin registers more tightly than the skew limits do.

Shift ports
  The tester drives every input 0 to 10 ns after the scan clock's rising edge
  and strobes every output 10 ns before the next one. Hold at the input
  registers is met by the flow's hold repair, which adds delay that the
  functional budgets of these inputs leave room for. Removal at the reset pins
  is met after the clock tree by delay cells on the ``rst_n`` pad's buffer
  tree. Each cell sits as high in the tree as all the loads behind it need
  it, and in front of a bypass mux's test input where the load is a bypass.
  The cells are kept from the later repairs, which time the functional mode
  alone.
  In test mode every domain reset and the partitions' ``core_rst_n`` follow
  ``rst_n`` through their bypasses. The domain reset synchronizers' own stages
  still take the clock monitors' and registers' requests, which toggle while
  the chains shift. Their outputs are not used in test mode, and their removal
  is timed in ``shift`` like any other.

Crossings
  Each crossing between ``core_clk`` and another domain is bounded at 7.5 ns
  without clock latency, with hold left out, because a synchronizer decides
  the cycle.

IR drop
  The 3% per rail is split as 1.0% inside a partition and 2.0% at the top,
  because the drops of the two levels add.

Power
-----

Release 1.0.1 draws 120.3 mW on the workload run, by the sign-off command's
power check at the typical corner (run 39). The four partitions take 18.9 mW
each and the top's own logic 44.7 mW. Registers draw 58% of the chip, and
registers with the clock trees 80%, although most registers change in under 5%
of the cycles. Our own targets are at most 15.5 mW for a partition, 38 mW for
the top's own logic and 100 mW for the chip, on the same run and check. The
breakdown that this plan ranks is in the power recovery record.

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Clock tree
     - Combinational
     - SRAMs
   * - Partition (18.9 mW)
     - 10.9
     - 4.4
     - 1.9
     - 1.8
   * - Top's own logic (44.7 mW)
     - 26.0
     - 9.2
     - 9.3
     - 0.2

A register on a free-running ``core_clk`` costs about 5 uW at the typical
corner whether or not it loads a new value, and the tree leaves that clock it
cost 1 to 2 uW more. Behind a gate that is mostly closed, the same register
costs under 1 uW, and the tree below the gate stops with it. We therefore put
clock gates in front of the register banks that run on ``core_clk`` every
cycle but change rarely.

Clock gates
  Every gate is the kit's latch-based gate cell behind the ``clock_gate``
  wrapper. Its test input is the level's ``scan_en``, so in ``shift`` every
  gate is open and every register shifts. In capture (``test_mode`` high,
  ``scan_en`` low) the gates follow their functional enables.

  A gate's enable is the bank's whole load condition, every term under which
  the RTL assigns it, synchronous clears, flushes and bus reads included, and
  the register then assigns the same next value on every gated edge. The
  gate also opens while the level's reset is asserted, because a simulation
  that starts with the reset already low sees no falling edge, and a closed
  gate would then keep the bank from its reset. A gated bank then takes its
  next value at the edge where the reset ends, unless the clear still holds
  there, which the timed release of the region reset (recovery and removal)
  ensures. Each level of release 1.2 was therefore proved equal to release
  1.0.1 at its ports from a reset, with the gates read as load enables and the
  clear taken as holding at that edge. An enable stuck low changes what the bank holds,
  which the testbench can see.

  The reset term has no function in silicon, since every gated register
  keeps its asynchronous reset. It serves the simulations, whose level reset
  comes from a register that may start low and never fall, and it costs a
  stuck-at fault on each term that no scan pattern can detect. A first draft
  also kept each load condition in front of its bank, so that the proof
  could pair every register with the release's. That kept one enable mux a
  register, took both levels over their routed utilization targets, and left
  two mutants that repeat the gate's enable where no run could see them, so
  it was taken out. The gates of release 1.0.1 (the channelizer's, the
  partition's per-context banks, the decision stage's early state and the
  timing detector's copy) have no reset term, because each of their banks is
  written before it is read.

  A register that loaded every cycle but rarely changes is gated on the
  cause of its change, where the level holds one and the proof at the ports
  can follow it:

  - A bank that copies a gated register of its own level loads one cycle
    after its source loads, through a one-bit delay register of the source's
    load condition. This is the partition's output word pin register, which
    copies the back end's chunk word.
  - Every other such bank keeps a gate on its next value differing from its
    present one. The back end's chunk word follows a mux of several banks,
    the CCK correlator's second level follows a first level that loads every
    cycle, and each record FIFO's decoded read pointer follows a
    synchronizer, so none has a load condition. The top's copies of the
    partition's pins (each record FIFO's chunk word and the register file's
    read data at the pins) have their load conditions inside the partition,
    where no pin carries them.
  - The rest have load conditions, but the equivalence checker finds no
    relation for them once their comparison is replaced (run 53).
    A shared gate holds only by an invariant between banks (the bin router's
    inverse and legality matching the table, each record FIFO's Gray write
    count matching its pointer), which the checker does not find, and it
    pairs no register of a release with decoding logic. A delayed enable
    whose source may load an unchanged value (the partition's read data
    pins, the CCK correlator's third level, the decision stage's second
    stage and output register, each record FIFO's read position and level)
    matches no signal of either release. These keep their comparisons.

  A delay register resets clear, since every copy then equals its source's
  reset value. Each level of release 1.2 was proved at its ports from a reset
  against release 1.1, and against release 1.0.1 through release 1.1, with the
  checker proving both steps. The RTL has changed function since (the ADC word
  format and the partition's detector and lock), so these proofs no longer
  apply to it, and the gates stand on the sign-off command's own proof of
  each netlist against its RTL. A copy of a RAM's read word stays ungated: a
  four-state simulation reads an unwritten word as unknown, and a comparison
  with an unknown value would keep the copy unknown for good.

  A gate is worth about two registers of power, so banks under about eight
  bits join a neighbour with the same enable or stay ungated. Synchronizer
  stages, the clock monitors and everything on ``adc_clk``, ``host_clk`` and
  ``spi_clk`` stay ungated.

Partition
  The banks that run every cycle and change rarely hold about 1,200 of the
  partition's 3,560 registers. The symbol-rate back end (the record builder,
  the state update and the event queue) loads only on a symbol event or a
  flush, and the register file only on a bus access or a counted event. The
  CCK correlator's second level loads every cycle but changes in under 1% of
  them, so it is gated on a change of its next value, as is the third
  level. The estimate is about
  4.5 mW of registers and about 1 mW of tree, which brings a partition near
  13.5 mW. The chip-rate banks of four entries, one per context, keep the
  gate of each entry, so a gated entry holds its context while another is
  served.

Top
  About 1,450 of the top's 4,700 registers change rarely: the SPI register
  file and its status snapshots, the bin router's tables, which change only on
  a bus write or a commit, and the record FIFOs' write-side state. The
  estimate is about 6.5 mW of registers and 2.5 mW of tree, which brings the
  top's own logic near 36 mW. The channelizer's delay line (720 registers,
  4 mW) shifts at the sample rate and stays as it is.

SRAMs and datapaths
  A disabled SRAM already draws almost nothing (the state RAM takes 0.004 mW
  on the workload), and the samples RAM is written by every sample, so no
  SRAM enable changes. The gated registers hold their outputs, so the logic
  behind them sees no more transitions than before, and no wide datapath is
  isolated beyond that.

Clock trees
  In the partition the tree builder builds a subtree below each gate, as it
  does for the chip-rate banks. At the top the gates hang on trunk buffers of
  their own, up to eight a buffer, and the balance step delays each gate's
  clock pin to the target, as for the channelizer's gates. The skew and
  insertion limits and the routed balance stay as above.

Enable timing
  A gate's clock pin is earlier than its registers' clock pins by the tree
  below it, several hundred picoseconds at the slow corner, so the enable has
  that much less than a cycle. Load conditions therefore come from registers
  or shallow logic. A comparison's enable is deeper, since it compares the
  bank's next value, which for the decision stage follows two subtractions
  and for the router's inverse table the whole table, before a comparison of
  65 to 88 bits. The chip's repair after routing therefore also times the
  slow corner with the kit's later revision of the standard cells, to a
  margin of 0.15 ns. Every enable is judged after
  the clock tree, where that tree
  exists, and never on ideal clocks (``make gate-enables``). The flow's repair after the tree sees
  the gating check like any other setup path, and hold is checked at the fast
  corner.

Resets and clock stops
  Every gated register keeps its asynchronous reset, which acts with the gate
  closed, and every enable comes from logic that is itself reset. The reset
  term of each enable comes from the level's reset register, whose release
  is timed, so it adds one timed path to each gate. No gate is
  on a clock that stops, so a stop of ``adc_clk`` or ``host_clk`` changes
  nothing here.

Scenarios
  Beside the workload, power is measured on two windows of the bench's runs:
  the band quiet (the workload run after its last packet, 650 to 660 us) and
  ``adc_clk`` stopped (the ``adc_stop`` run, 107 to 115 us). Each scenario is
  run on the partition first, and the chip's run counts each partition at that
  run's power (``make power-scenarios``).

ADC word format
---------------

``ADC_FORMAT`` (0x1E) takes the ADC's words in offset binary or with I and Q
swapped. The correction sits in front of the channelizer, so nothing behind it
changes.

Where the logic sits
  The written value is a two-bit register in the top register file
  (``u_registers.adc_format``), with the other registers in the west column,
  and it reads back at 0x1E. The active copy and the correction form a
  small unit (``u_adc_format``) between the capture FIFO's read register
  (``u_adc_capture.word``) and the first word of the channelizer's delay line
  in the west column. The active copy loads on ``channelizer_restart``. Each of
  the 16 bits of the corrected word is one 2-to-1 selection and, for bits 7 and
  15, one inversion, so the path from the read register to the delay line
  grows by about two gate delays, a small part of the 7.5 ns cycle.

No new crossing
  Both copies, the correction and everything they read are in the
  ``core_clk`` domain. The written copy is loaded from the SPI access
  registers after their toggle has been synchronized, as every other register
  write is. The capture FIFO's crossing ends at ``u_adc_capture.word``, ahead
  of the correction, so its path is not lengthened and its scheme is
  unchanged.

Why the restart
  With ``TAPS`` at 3 the delay line holds 45 words, about 11 blocks. A write
  frame and a reset request frame take at least 1.7 us (34 blocks), and the
  channelizer passes every block until the restart, so a value that acted at
  once would mix two formats in every bin for about 11 blocks, whatever the
  host does. The channelizer discards 4 x ``TAPS`` blocks after a restart,
  which replaces every entry of the delay line, so a format taken at the
  restart never mixes.
