Closure at RTL freeze
=====================

At RTL freeze (run 28) both levels were routed to GDS and passed every sign-off check but the
mutants, and the chip's level check waited for the partition. Runs 29 to 33 worked through the
open classes one at a time. Run 34 was the first whole sign-off of both levels since, and run 36
the one that closed. The RTL is that of the freeze (commit 592cafb) throughout.

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Run 28 (592cafb)
     - Run 34 (2a855a6)
     - Run 36 (0a8ef3a)
   * - ``demod``
     - OPEN: mutants 25 of 30
     - PASS, 29 checks
     - PASS, 30 checks
   * - ``giresun_rx``
     - OPEN: mutants 24 of 30, levels
     - FAIL: parasitics, power, ir, gatesim, equiv, rtl, structure, crossings, record
     - PASS, 31 checks

Run 34 was ``make signoff`` and ``make handoff`` from a clean checkout of 2a855a6. The partition
passed. The chip failed on one cause: the ECO's routed clock balance (run 31) named each new
delay cell's output net after the cell, and a Verilog module cannot hold a net and an instance of
one name. The netlist that sign-off writes from the layout could not be read by synthesis, so
every check that reads it stopped, and the 15 nets lost their parasitics::

    FAIL  parasitics   0 of 3 items passed, 392 s
            fail slow_1p08V_125C: 15 of 33452 loaded nets have no or partial parasitics (unrouted or open?): clock_tap_u_demod1_routed_0, ...
    ERROR power        0 of 1 items passed, 394 s
            error run: yosys exited with 1: .../layout/final.v:106561: ERROR: Cannot add cell `\clock_tap_u_demod1_routed_0' because a signal with the same name was already created

Run 31 had judged the ECO with the slack, clocks and electrical checks alone, which read the
database and not the written netlist. The nets now take names of their own (``_balanced_N``), and
the ECO stops on any net that shares an instance's name. That guard finds the 15 nets in run 34's
database and none in the database before the ECO or in the partition. The record check also held
the chip to run 28's figures, so ``runs/signoff.csv`` was brought to the routed layout of run 31
before the chip's run of run 36.

Run 36 was ``make signoff SIGNOFF_THREADS=8`` and then ``make handoff`` from a clean checkout of
5ebd0d3, with ``build/`` empty. ``make signoff`` now starts the partition's whole run once
its layout and views are built, beside the chip's build, and the own checks beside the chip's run,
because the chip's fill and the partition's extra rule decks each hold one core for most of an
hour. At 22:13, while the partition's run was going and before the chip's began, the checkout
was moved to commit 0a8ef3a, which brings ``runs/signoff.csv`` to the routed layout and changes no
stage's input, so the build stands for both commits. The partition's record check, at the end of
its run, and the chip's whole run read that file.

.. list-table::
   :header-rows: 1

   * - Step
     - Start, end (UTC)
     - Wall time
   * - Partition built to its views
     - 21:07, 21:09
     - 2 min
   * - Chip built through the ECO, sealed and filled
     - 21:09, 21:50
     - 41 min, 34 of them the fill
   * - Partition's whole run
     - 21:09, 22:29
     - 80 min, most of it the extra rule decks
   * - Own checks
     - 21:50, 21:57
     - 6 min
   * - Chip's whole run
     - 22:29, 23:28
     - 59 min

The verdicts::

    SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS giresun_rx: 31 passed; not applicable: frozen, rebuilt, faults

The chip's figures moved in one place from run 31: the worst setup slack in ``shift`` is
+0.552 ns at the slow corner, where run 31's partial run read +0.611 ns with the 15 clock nets
unannotated. ``func`` reads +0.658 ns as before, and hold +0.093 ns (``shift``, fast) against
+0.097 ns. The own checks repeat run 31's figures to the picosecond.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Before (run 28)
     - After (run 36)
     - Bar
     - Run, commit
   * - ``demod``, all modules / control logic
     - 25 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
     - 26 / 14
     - run 29 (``margins``), 4f63180
   * - ``giresun_rx``, all modules / control logic
     - 24 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
     - 26 / 14
     - run 29 (``margins``), 4f63180

Every survivor and what was done about it is listed in :doc:`mutants_closure`. Those argued
unreachable are in the design review's section on them.

Clock skew
----------

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, 5% OCV (ns)
     - Before (run 28)
     - After (run 36)
     - Limit / aim
     - Run, commit
   * - ``host_clk``
     - 0.567
     - 0.354
     - 0.5 / 0.45
     - run 31, 3aa0dda
   * - ``core_clk``
     - 0.460
     - 0.587
     - 0.7 / 0.63
     - run 31, 3aa0dda
   * - ``scan_clk``
     - 0.742
     - 0.606
     - 0.7 / 0.63
     - run 31, 3aa0dda
   * - Insertion, top / partition
     - 2.867 / 2.677
     - 2.835 / 2.815
     - 3.5 / 6.0
     - run 31, 3aa0dda

The causes and the routed balance are in :doc:`chip_skew_closure`.

East column share
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 28)
     - After (run 36)
     - Target
     - Runs
   * - East column's units in the column
     - 76%
     - 76% (open)
     - 80%
     - runs 31 and 35

Three attempts missed or were not taken, and the item stays in ``signoff/pending``
(:doc:`chip_skew_closure`, :doc:`east_column_trials`). The plan now gives the whole host path to
the column, FIFO read registers included, since their reads are on ``host_clk``.

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Before
     - After
     - Run, commit
   * - R-1, partition density
     - ``PLACE_DENSITY`` 0.60
     - 0.46 tried, 9.5% more wire at global route, 21 ps less setup; 0.60 kept
     - run 32 (:doc:`partition_density`)
   * - R-2, flat timing's thin margin
     - +0.043 ns, hold, fast, a scan link
     - +0.053 ns, hold, fast, shift, at the SPI read-return synchronizer's first stage; the paths are scan links or a synchronizer's first stage, which sign-off reads at over +0.1 ns
     - run 31 (:doc:`chip_skew_closure`)
   * - R-3, resets in mid-traffic
     - resets applied, port behaviour and first access unchecked
     - ``adc_reset``, ``host_reset_sweep``, ``spi`` and ``rst_mid`` check both
     - run 30 (:doc:`reset_tests`)
   * - R-4, the chip's decks
     - stated in the integration notes
     - stated in the README's targets table and the integration notes
     - run 36's drc at both levels

Own checks on the build of run 36
---------------------------------

``make own-checks`` passed every check on the build of run 36 (``build/own_checks``)::

    flat_timing: giresun_rx with 4 x demod, 4 corner and mode runs, worst slack 0.053 ns PASS
    clock_skew: giresun_rx, corners slow fast, worst skew adc_clk 0.041, core_clk 0.307, host_clk 0.072, scan_clk 0.326, spi_clk 0.007, worst insertion top 2.835, partition 2.815 ns PASS
    reset_xcheck: giresun_rx, 130 us of stop traffic, 23 chunks in 3 packets, 3 cycles with a CRC pass, 2 triggers, 0 unknown samples, 10 s PASS
    reset_xcheck: demod, 2584 blocks of samples, 7 chunks, 1 CRC passes, 0 unknown samples, 2 s PASS
    clock_stop: 19 packets captured, 16 of 19 whole, 0 failed headers, next packet whole on 13 of 13 channels, 13 triggers, 0 unknown samples, 42 UPTIME reads, 37 s PASS
    scan_shift: giresun_rx, 10 chains, 18739 flops, 206 reset and synchronizer registers kept off, 20342 shift cycles in 208 s PASS
    scan_shift: demod, 2 chains, 3559 flops, 1 reset and synchronizer registers kept off, 16094 shift cycles in 3 s PASS
    trigger_stages: giresun_rx, 4 partitions, stages [3, 3, 3, 3] PASS
    layout_targets: giresun_rx, utilization 51.73% PASS
    layout_targets: demod, utilization 53.39% PASS

The flat timing check's corners, over both levels with recovery and removal on every
asynchronous reset:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup (ns)
     - Hold (ns)
     - Recovery (ns)
     - Removal (ns)
   * - slow, ``func``
     - +0.217
     - +0.187
     - +1.021
     - +0.425
   * - slow, ``shift``
     - +0.528
     - +0.187
     - +6.092
     - +0.425
   * - fast, ``func``
     - +2.756
     - +0.058
     - +4.780
     - +0.138
   * - fast, ``shift``
     - +5.856
     - +0.053
     - +8.274
     - +0.138

What failed or went unchecked
-----------------------------

- The east column's share (76% against 80%) and the placed cell count (94,848 against about
  78,000) stay open in ``signoff/pending``.
- The share check counts only the units' named cells, which are registers (design review R-6).
- The bench's runs took 63 s in the partition's whole run and 72 s in the chip's in the partition's whole run, over the 40 s that the
  sign-off command gives them before gate simulation and mutants slow down. Other runs shared the
  machine.
