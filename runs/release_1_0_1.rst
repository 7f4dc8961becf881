Release 1.0.1
=============

Release 1.0.1 is commit 43dbfd1 (tag v1.0.1). It keeps the frozen RTL of commit 592cafb and
corrects the hand-off and the records of release 1.0 (:doc:`release_1_0`). Its build is run 39,
made from a clean checkout with ``build/`` empty, and run 40 ran the sign-off command's release
bars on that build. Every figure below comes from runs 39 and 40 unless it names run 36 (the
build of release 1.0) or run 38 (the readings taken on run 36's layout while the changes were
made).

Runs
----

Run 39 cloned the repository at commit 43dbfd1 into an empty folder and ran
``make signoff SIGNOFF_THREADS=8`` and then ``make handoff``. The build's stages run at the
default of 6 threads. Run 40 ran the release bars beside the whole runs, the partition's once its
whole run had started and the chip's once the partition's verdict was in:

- ``signoff run signoff/demod.toml --release -j 4 --out build/signoff/release_demod``
- ``signoff run signoff/giresun_rx.toml --release -j 6 --out build/signoff/release_giresun_rx``

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - Both levels built to GDS, the chip sealed and filled
     - done
     - 37 min (02:34 to 03:11), 28 min of it the chip's fill
   * - ``demod``, whole run
     - SIGNOFF PASS, 30 checks passed
     - 60 min, beside the chip's build
   * - ``giresun_rx``, whole run
     - SIGNOFF PASS, 31 checks passed
     - 60 min, after the partition's verdict
   * - Own checks
     - every check passed (12 checks; ``cells_placed`` and the east column's share reported
       open, as the open items list them)
     - 10 min, beside the partition's run
   * - ``make handoff`` and its read test
     - 34 files with their checksums and the commit in the manifest; the read test passed 12 timing runs, both GDS files, the instance check and the 24 comparisons with sign-off, with the sign-off command's folder hidden
     - 5 min
   * - ``demod``, ``--release``
     - SIGNOFF PASS, 30 checks passed
     - 36 min, beside the partition's whole run
   * - ``giresun_rx``, ``--release``
     - SIGNOFF PASS, 31 checks passed
     - 71 min, beside the chip's whole run

The whole build, from an empty folder to both verdicts, took 2 h 01 min (02:34 to 04:35), and
the hand-off 5 min more. Both release runs printed the one note that the release bars add, "the
kit's extra rules were not run: this is a release of over 10,000 cells", so the partition's
extra rules stand on its whole run.

``make handoff-check-bad`` then gave the read test nine broken copies of run 39's hand-off, and
each failed for its own fault, the two new ones among them::

    missing_diode: the chip's netlist without the antenna diode ANTENNA_1: failed as it must (fault: netlist/giresun_rx.v lacks instances that the DEF or the SPEF names: 1, such as ANTENNA_1 (sg13g2_antennanp); ...)
    open_supply: the partition's power-aware netlist with one cell's VDD pin open: failed as it must (fault: netlist/demod_pg.v leaves a supply pin open or off the supply ports on instances: 1, such as ANTENNA_1; ...)
    checksum: a changed constraint file with its old checksum: failed as it must (fault: sdc/giresun_rx_func_slow.sdc does not match its checksum; ...)
    handoff_bad: 9 of 9 bad inputs failed PASS

The chip's layout is not that of release 1.0. The chip's functional constraints changed (see
below), and the stamps of the placement and routing stages did not list the SDC that those
stages load. A trial on run 36's build therefore redid the stages up to the clock tree, which
gave the same databases, and kept global route. The clean build repaired against the new
constraints at global route and took other decisions from there on: the chip holds 446 antenna
diodes against 443, and its routed cells are 33,485 against 33,531. The stamps now list the SDC
(commit after this release). The partition's layout is byte for byte that of run 36.

Changes since 1.0
-----------------

Hand-off netlists
~~~~~~~~~~~~~~~~~

The stock final netlist drops cells by their LEF class, and the antenna diode
(``CLASS CORE ANTENNACELL``) went with the fillers although its pin is on a signal net. The
hand-off's netlists are now written again from each level's final DEF with every placed cell that
has a pin on a signal net, and a power-aware netlist of each level goes beside them for LVS. The
read test compares the netlist's instances with the DEF's and the SPEF's and fails on any that the
netlist lacks, diodes included, and on any supply pin of the power-aware netlist that is left off
the supplies.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (run 36)
     - Release 1.0.1 (run 39)
   * - Antenna diodes in the chip's netlist, DEF and SPEF
     - 0, 443 and 443 (the records also gave 450, a figure of run 28's layout)
     - 446, 446 and 446 (the chip's new layout, see above)
   * - Antenna diodes in the partition's netlist, DEF and SPEF
     - 0, 2 and 2
     - 2, 2 and 2
   * - Signal bond pads in the chip's netlist
     - 0 of 58
     - 58 of 58
   * - Power-aware netlists
     - none
     - ``netlist/giresun_rx_pg.v`` and ``netlist/demod_pg.v``
   * - Read test on release 1.0's netlists
     - passed, forgiving the diodes
     - fails: the chip's netlist lacks 501 instances that the DEF or SPEF names, the partition's 2

Two bad inputs were added and fail as they must: the chip's netlist without one diode, and the
partition's power-aware netlist with one cell's ``VDD`` open.

Constraints that stand alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's constraints count its port budgets from the mean clock arrival, which they take
from the sign-off command's SDC helper. The flow and sign-off still read them so. The hand-off
now carries a copy of each level's constraints for each mode and corner with that arrival written
as figures, made from the final database and the corner's own hand-off SPEF, and sign-off's worst
setup and hold of every level, mode and corner beside them (``results/signoff_timing.tsv``). The
read test runs with the sign-off command's folder hidden under an empty one, fails if the helper
can be read, and compares its 24 readings with sign-off's.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (run 36)
     - Release 1.0.1 (run 39)
   * - Partition constraints in the hand-off
     - source the helper from its installed place
     - arrival as figures, one file for each level, mode and corner
   * - Read test against sign-off's setup and hold
     - not compared; partition setup 1 ps off (+0.364 against +0.363 ns)
     - all 24 readings within 0.003 ps of sign-off, with the helper hidden

A copy shifted by 2 ps fails the comparison, as does a read with the helper readable.

Clock checks of the constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

OpenSTA builds its clock network without case analysis. In ``func`` the chip's ``core_clk``
reaches the test input of the ``adc_clk``, ``host_clk`` and ``spi_clk`` muxes, so the timer listed
it on the 757 register, SRAM and lockup pins behind them, although ``test_mode`` holds each mux on
its own clock. The chip's functional constraints now disable that input of each mux. On run 36's
layout no endpoint's slack moved by more than 0.43 ps, and sign-off's exceptions figure went from 8
to 9. The read test runs ``check_setup`` with every check and ``report_clock_properties`` on each
level, mode and corner and fails on a new class of warning or a changed count.

.. list-table::
   :header-rows: 1

   * - Warning
     - Release 1.0 (run 36)
     - Release 1.0.1 (run 39)
   * - Register or latch pins with multiple clocks, chip, ``func``
     - 757 (``u_adc_capture.input_word[0]$_DFF_PN0_/CLK``)
     - 0
   * - Input ports without ``set_input_delay``, chip, ``shift``
     - 3 (``adc_clk``, ``host_clk``, ``spi_clk``)
     - 3; each pad drives only the deselected input of its clock mux and reaches nothing
       that is timed, so the class stays and is listed in the integration notes
   * - Any other class, any level and mode
     - 0
     - 0

Kit revision
~~~~~~~~~~~~

Both levels are built and signed off with the flow's copy of the standard-cell Liberty, revision
0.1.3. ``PDK_ROOT`` holds revision 0.1.4. The new own check ``kit_revision`` times the partition
alone, the chip with the partition's timing views written again for each revision, and both
levels flat, at both revisions, in both modes at slow and fast. Every check passes at 0.1.4.

.. list-table::
   :header-rows: 1

   * - Level, worst of both modes (ns)
     - Setup 0.1.3 / 0.1.4
     - Hold 0.1.3 / 0.1.4
     - Recovery 0.1.3 / 0.1.4
     - Removal 0.1.3 / 0.1.4
   * - Flat
     - +0.548 / +0.362
     - +0.070 / +0.041
     - +1.073 / +0.982
     - +0.142 / +0.138
   * - Partition alone
     - +0.337 / +0.297
     - +0.070 / +0.054
     - +0.534 / +0.488
     - +0.469 / +0.450
   * - Chip with the partition's views
     - +0.548 / +0.362
     - +0.075 / +0.041
     - +1.073 / +0.982
     - +0.142 / +0.138

The worst paths at 0.1.4 are:

- setup +0.362 ns (flat, slow, ``func``): ``u_channelizer.butterfly_q[27]`` to
  ``u_channelizer.u_diagonal_rotator.high_cos_q[10]``, 26 stages, the costliest a repair buffer
  (``rebuffer4864``, 0.605 ns);
- hold +0.041 ns (flat and chip, fast, ``shift``): ``u_host_path.g_fifo[3].u_fifo.read_gray[1]``
  to the first stage of its read-pointer synchronizer, through two hold buffers;
- recovery +0.982 ns (slow, ``func``): ``u_core_reset.east_retimed_n`` through its bypass mux and
  a 32-stage buffer tree to ``u_host_path.g_fifo[1].u_fifo.chunk_word_q[20]``;
- removal +0.138 ns (fast): ``u_core_reset.u_sync.rst_n`` to ``u_core_reset.north_retimed_n``,
  one stage.

In release 1.0 the only reading at 0.1.4 was run 33's, on run 28's layout: +0.238 ns of setup at
the chip and +0.055 ns of hold in the partition.

Flat timing check
~~~~~~~~~~~~~~~~~

The flat timing check gives the recovery and removal result that the hand-off carries. It read the
flow's one nominal extraction, scaled to each corner, and, as we found, the kit's 0.1.4 cells,
where sign-off reads 0.1.3. It now reads the hand-off's SPEF of each corner and the Liberty that
sign-off reads, and names the worst path of each check with both clock arrivals and the costliest
stage. The clock skew check follows, since the scaled extraction misread the fast corner's
insertion by about 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Flat figure (ns)
     - Run 36, 0.1.4 cells, scaled nominal extraction
     - Run 38, run 36's layout, as now read
     - Run 39
   * - Setup, slow, ``func``
     - +0.217
     - +0.659
     - +0.704
   * - Hold
     - +0.053
     - +0.070
     - +0.070
   * - Recovery
     - +1.021
     - +1.125
     - +1.073
   * - Removal
     - +0.138
     - +0.141
     - +0.142
   * - ``core_clk`` skew with 5% OCV, slow
     - 0.587
     - 0.524
     - 0.399

Run 36's worst flat setup path (+0.217 ns at 0.1.4) ran from ``u_channelizer.line[452]``, clocked
at 3.172 ns through the line clock gate and two delay cells, to
``u_channelizer.g_unit[3].partial_q[17]``, clocked at 2.736 ns. The launch came 0.436 ns after the
capture, of which clock reconvergence gave back 0.218 ns, and the 31 stages of data took
6.459 ns, the costliest the flop's clock-to-output (0.341 ns) and then an ``a22oi_1`` (0.320 ns).
The path stays inside the top's channelizer, so neither a partition budget nor the top's share of
a hop is the cause. The hops have room: the worst partition-to-top hop passes with +1.228 ns and
the worst top-to-partition hop with +2.666 ns. Run 39's worst flat setup path at slow in ``func``
(+0.704 ns) is also inside the channelizer: ``u_channelizer.butterfly_q[27]`` (clock 3.161 ns) to
``u_channelizer.u_diagonal_rotator.high_cos_q[10]`` (clock 2.745 ns), 26 stages and 5.974 ns,
the costliest a repair buffer (``rebuffer4864``, 0.602 ns).

East column share
~~~~~~~~~~~~~~~~~

The share check counted only the cells that keep a unit's name, which synthesis leaves to the
registers (design review R-6). It now counts every cell of the units. A cell without a unit's name
is split between the named cells, macros and partitions that its fan-out cone reaches, and a tie
that holds only SRAM pins goes with its SRAM. A fixture whose logic is moved west of the column
fails at 63%, where a count of named cells reads 100%.

.. list-table::
   :header-rows: 1

   * - Share in the east column
     - Run 36, registers only
     - Run 39, every cell
   * - At placement
     - 76.4%
     - 70.3% (the placement is run 36's)
   * - Routed
     - 76.4%
     - 71.3% of 100,953 um2

The item stays open, with its three attempts, whose figures were shares of registers.

Bench run times
~~~~~~~~~~~~~~~

``tests/bench/time_runs.sh`` times each bench run alone on one thread and fails on a total over
the 40 s that the sign-off command gives the runs together. On a quiet machine (load 1.1 to 2.3,
run 38) the twelve runs took 29.9 s in the script's own build of the bench, and 39.9 s (chip) and
41.9 s (partition) in the sign-off command's builds, which run about 1.35 times slower. The only
simulated time after the last packet is the final SPI register reads, which checks read. No span
was cut in this release, so the partition's runs stay over 40 s in the sign-off command's build
and are listed as a miss. In run 39's whole runs, with the chip's build and other runs on the
machine, the sign-off command read 60 s for the partition and 56 s for the chip.

Survivors
~~~~~~~~~

The four survivors that release 1.0 left without analysis, with the sign-off command's note
lines::

    survivor 14 (all): rtl/demod_front_input.sv:64: u_front.u_input.fill[6] inverted in 'fill == RAM_DEPTH', in the logic of u_front.u_detector.take_fill (Yosys's $eq, pin A, bit 6 of 7)
    survivor 109 (control): rtl/demod_front_control.sv:42: u_front.u_control.locked is never reset
    survivor 94 (control): rtl/demod_back_update.sv:371: u_demod2.u_back.u_update.load_second stuck at 1 as the condition of 'end else if (load_second) begin', in the logic of u_demod2.u_back.u_update.commit_state_word
    survivor 107 (control): rtl/reset_sync.sv:10: u_reset_control.u_adc_monitor.u_toggle_reset_sync.first_stage is never reset

None is caught in this release. Each has an entry in the design review's list of survivors. Partition 14 was
reached once by run 29's margins case with the same chunks. Partition 109 was given a directed
attempt, a reset held until just before the channel's next packet, and the packet still arrived
whole with the lock kept, since the kept lock is dropped 4.8 us after the reset. Chip 94 was given
a directed attempt, two channels on one partition, and their header decisions never came close
enough. Chip 107 was given a directed attempt that tells it from the RTL: with ``adc_clk`` stopped
at its second edge after ``rst_n`` the change counts a stop and the RTL does not. The interface
does not say from which edge a clock counts as running, so that step is not in the bench.

Receiver model
~~~~~~~~~~~~~~

``model/receiver.py`` imported the back end from ``tests/``. The back end now lives in
``model/back_end.py``, the tests import it from there, and a model test fails if a model module
changes ``sys.path``, imports from ``tests/`` or loads a file under it. Every generated case and
stimulus file is byte-identical before and after.

Placed cells
~~~~~~~~~~~~

The count is now an own check (``cells_placed``) that sums the placement reports of the build. Run
39 places 94,799 cells (4 x 16,039 and 30,643 at the top) against about 78,000, and routes 101,905
cells with a signal pin (4 x 17,105 and 33,485). Release 1.0 gave run 28's 94,848.

After the release
-----------------

Two changes followed the release commit and are not in its build:

- The stamps of the placement and routing stages list the SDC that those stages load.
- The interface states that after ``rst_n`` a clock counts as running from its third rising edge,
  and ``rst_mid`` begins with a step that stops ``adc_clk`` at its second edge and requires
  ``ADC_STOPS`` to stay 0. The sign-off command's bench, gate simulation and mutant checks on run
  39's build with this bench pass, and the chip's mutants read 26 of 30 and 19 of 20, chip 107
  now caught. The partition's mutants read 27 of 30 and 17 of 20, as before.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``demod``
     - ``giresun_rx``
   * - Worst setup, hold (ns)
     - +0.363, +0.072 (as release 1.0)
     - +0.548 (shift, slow), +0.075 (shift, fast); release 1.0 +0.552, +0.093
   * - Die area (um2)
     - 1.0502e6
     - 9.975e6
   * - Cell area (um2)
     - 358,371
     - 574,711
   * - Power on the workload (mW)
     - 18.9
     - 120.3
   * - Static IR drop
     - 0.10%
     - 0.81%
   * - Coverage, lines and branches
     - 98.9%, 97.1%
     - 99.2%, 97.7%
   * - Mutants, all modules and control logic
     - 27 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - Exceptions
     - 4
     - 9 (8 in release 1.0)
   * - Cells over all levels, as the sign-off command counts them
     - n/a
     - 78,365

``runs/signoff.csv`` holds these figures, written from both reports by
``scripts/signoff_figures.py``. It held release 1.0's figures, with the exceptions figure at 9, when
the whole runs read it, and the record check passed at both levels within its 2% (the chip's
setup moved by 4.8 ps, its hold by 18.7 ps, against 150 ps for a slack). The verdicts and check
lists are in ``runs/verdicts/`` (``*_run39.txt`` and ``*_release_run40.txt``).

Open
----

- The placed cell count, 94,799 against about 78,000, after three attempts.
- The east column's share, 70.3% placed and 71.3% routed against 80%, after three attempts.
- The bench's runs take 41.9 s in the partition's sign-off build on a quiet machine, against 40 s.
- Survivors partition 14 and 109 and chip 94 and 107 are not caught; chip 107 waits for the
  interface to state when a clock counts as running after ``rst_n``.
- The chip's sign-off ``drc`` leaves out the kit's extra rule decks, as a release of its size does;
  the partition runs them.
