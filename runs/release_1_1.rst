Release 1.1
===========

Release 1.1 is tag v1.1. Its design and flow are those of commit cb9136c, and the commits after
it change only records, pictures and documents. It
adds clock gates to both levels to recover power (:doc:`power_recovery`, the plan's Power
section), with the RTL frozen again at commit 5b0dae7 (:doc:`rtl_freeze`), and keeps everything
that release 1.0.1 holds fixed: the locked bench and its cases, the 7.5 ns core clock and the
40 ns scan clock, the die outlines, pins and pad order, the 12 SRAMs, ``TAPS``, the budgets and
limits. Its build is run 49, made from a clean checkout with ``build/`` empty, and run 50 ran the
sign-off command's release bars on that build. Every figure below comes from runs 49 and 50
unless it names another run. Run 39 is release 1.0.1's build.

Runs
----

Run 49 cloned the repository at commit cb9136c into an empty folder and ran
``make signoff SIGNOFF_THREADS=8`` and then ``make handoff`` and ``make handoff-check``. The
build's stages run at the default of 6 threads. Run 50 ran the release bars beside the whole
runs, the partition's once its whole run had started and the chip's once the partition's verdict
was in:

- ``signoff run signoff/demod.toml --release -j 4 --out build/signoff/release_demod``
- ``signoff run signoff/giresun_rx.toml --release -j 6 --out build/signoff/release_giresun_rx``

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - Both levels built to GDS, the chip sealed and filled
     - done; the layouts equal run 46's (583,348 um2 of cells at the top, 361,813 um2 in the partition)
     - 7 min to the chip's fill (01:01 to 01:08)
   * - ``demod``, whole run
     - SIGNOFF PASS, 30 checks passed
     - about 26 min, beside the chip's build
   * - ``giresun_rx``, whole run
     - SIGNOFF PASS, 31 checks passed, ``record`` among them (17 of 17 figures within 2% of run 46's)
     - about 30 min, after the partition's verdict
   * - Own checks
     - every check passed (12 checks; the placed cell count, the east column's share and the top's utilization reported open, as the open items list them)
     - beside the partition's run
   * - ``make handoff`` and ``make handoff-check``
     - 34 files with their checksums and the commit in the manifest; the read test passed 12 timing runs (worst setup +0.224 ns, hold +0.055 ns) with 0 faults, with the sign-off command's folder hidden
     - 5 min
   * - ``demod``, ``--release``
     - SIGNOFF PASS, 30 checks passed
     - 23 min, beside the partition's whole run
   * - ``giresun_rx``, ``--release``
     - SIGNOFF PASS, 31 checks passed
     - 26 min, beside the chip's whole run

Both release runs printed the note that the release bars add, "the kit's extra rules were not
run: this is a release of over 10,000 cells". The verdicts are in ``runs/verdicts/``
(``*_run49.txt``, ``*_release_run50.txt``). A first clean build, of commit 968a14a with the
top's third utilization attempt, failed the own check ``kit_revision`` and was stopped before its
chip's whole run (run 48, :doc:`power_gating_builds`). A first ``make handoff`` of run 49,
started before the chip's whole run had written its report, stopped as it must ("report.json is
missing: run make signoff first"), and its read test failed on the 34 missing views; both were run
again after the verdicts.

Power
-----

Power is the sign-off command's ``power_mw`` on the whole ``workload`` run at the typical
corner. The chip's figure counts each partition at the partition's own whole-run power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (run 39)
     - Release 1.1 (run 49)
     - Target
   * - Chip
     - 120.298 mW
     - 90.461 mW
     - at most 100 mW (met)
   * - Partition
     - 18.908 mW
     - 13.278 mW
     - at most 15.5 mW (met)
   * - Top's own logic (chip less four partitions)
     - 44.667 mW
     - 37.350 mW
     - at most 38 mW (met)

By class, from ``scripts/power_breakdown.py`` on each level's whole run (its unit tables, generated
by that script, are in ``runs/power_breakdown_run49/``), whose class totals equal
the command's figures (0.00% apart at both levels), in mW:

.. csv-table::
   :header: "Class", "Partition, run 39", "Partition, run 49", "Chip, run 39", "Chip, run 49"

   registers, 10.882, 6.708, 25.970, 19.361
   clock tree, 4.385, 2.952, 9.227, 8.539
   combinational, 1.868, 1.845, 9.229, 9.185
   SRAMs and partitions, 1.773, 1.772, 75.633, 53.112
   pads, 0.000, 0.000, 0.240, 0.265
   total, 18.908, 13.278, 120.298, 90.461

The partition by unit, before (run 39) and after (run 49), in mW. Registers are flip-flops and
latches, the clock tree is every cell between a register's clock pin and the level's clock pin,
and cells without a unit's name go to the units that their fan-out reaches:

.. csv-table::
   :header: "Unit", "Registers", "Clock tree", "Combinational", "SRAMs", "Total", "Registers", "Clock tree", "Combinational", "SRAMs", "Total"

   ``u_front.u_chip``, 2.029, 0.704, 0.519, 0.000, 3.252, 2.032, 0.719, 0.520, 0.000, 3.271
   ``u_front.u_interpolator``, 1.260, 0.468, 0.610, 0.000, 2.337, 1.263, 0.471, 0.601, 0.000, 2.334
   ``u_front.u_cck``, 1.553, 0.648, 0.011, 0.000, 2.212, 0.309, 0.210, 0.017, 0.000, 0.536
   ``u_front.u_samples``, 0.000, 0.006, 0.085, 1.769, 1.859, 0.000, 0.006, 0.098, 1.769, 1.872
   ``u_front.u_detector``, 1.044, 0.356, 0.245, 0.000, 1.645, 1.043, 0.384, 0.247, 0.000, 1.674
   ``u_back.u_update``, 0.853, 0.381, 0.005, 0.000, 1.239, 0.007, 0.033, 0.003, 0.000, 0.044
   ``u_back``, 0.797, 0.352, 0.001, 0.000, 1.150, 0.545, 0.280, 0.001, 0.000, 0.826
   pin registers, 0.635, 0.218, 0.072, 0.000, 0.924, 0.365, 0.152, 0.071, 0.000, 0.589
   ``u_registers``, 0.580, 0.235, 0.000, 0.000, 0.815, 0.035, 0.059, 0.000, 0.000, 0.095
   ``u_front.u_decision``, 0.456, 0.287, 0.006, 0.000, 0.750, 0.053, 0.112, 0.008, 0.000, 0.173
   ``u_front.u_agc``, 0.307, 0.137, 0.168, 0.000, 0.613, 0.309, 0.125, 0.141, 0.000, 0.574
   ``u_front.u_cordic``, 0.288, 0.132, 0.016, 0.000, 0.435, 0.033, 0.029, 0.015, 0.000, 0.077
   ``u_front.u_input``, 0.270, 0.134, 0.022, 0.000, 0.425, 0.273, 0.148, 0.020, 0.000, 0.442
   ``u_back.u_queue``, 0.281, 0.126, 0.000, 0.000, 0.408, 0.042, 0.050, 0.000, 0.000, 0.092
   ``u_front.u_events``, 0.224, 0.049, 0.102, 0.000, 0.375, 0.224, 0.055, 0.097, 0.000, 0.375
   ``u_front.u_control``, 0.160, 0.067, 0.003, 0.000, 0.230, 0.158, 0.083, 0.003, 0.000, 0.244
   ``u_front.u_cck_timing``, 0.145, 0.080, 0.001, 0.000, 0.227, 0.018, 0.026, 0.001, 0.000, 0.045
   ``u_back.u_state_ram``, 0.000, 0.006, 0.002, 0.004, 0.011, 0.000, 0.008, 0.002, 0.004, 0.013
   total, 10.882, 4.385, 1.868, 1.773, 18.908, 6.708, 2.952, 1.845, 1.772, 13.278

The top by unit, before (run 39) and after (run 49), in mW. The partition row holds the four
partitions at their own power, the clock taps and the buffers on the partitions' input nets:

.. csv-table::
   :header: "Unit", "Registers", "Clock tree", "Combinational", "SRAMs and pads", "Partitions", "Total", "Registers", "Clock tree", "Combinational", "SRAMs and pads", "Partitions", "Total"

   ``u_demod0`` to ``u_demod3``, 0.000, 0.156, 0.296, 0.000, 75.631, 76.082, 0.000, 0.170, 0.316, 0.000, 53.112, 53.596
   ``u_channelizer``, 13.255, 3.494, 7.980, 0.000, 0.000, 24.728, 13.422, 3.799, 7.920, 0.000, 0.000, 25.141
   ``u_host_path.g_fifo``, 3.292, 2.247, 0.020, 0.001, 0.000, 5.560, 1.278, 1.873, 0.009, 0.001, 0.000, 3.161
   ``u_registers``, 3.597, 1.289, 0.023, 0.000, 0.000, 4.909, 0.756, 0.977, 0.034, 0.000, 0.000, 1.767
   ``u_bin_router``, 2.811, 0.906, 0.532, 0.000, 0.000, 4.249, 0.953, 0.481, 0.544, 0.000, 0.000, 1.978
   ``u_adc_capture``, 1.238, 0.559, 0.345, 0.000, 0.000, 2.141, 1.242, 0.527, 0.330, 0.000, 0.000, 2.100
   pin registers, 1.112, 0.257, 0.000, 0.000, 0.000, 1.369, 1.138, 0.280, 0.001, 0.000, 0.000, 1.420
   ``u_reset_control``, 0.310, 0.105, 0.033, 0.000, 0.000, 0.448, 0.312, 0.124, 0.025, 0.000, 0.000, 0.462
   pads, 0.000, 0.000, 0.000, 0.240, 0.000, 0.240, 0.000, 0.000, 0.000, 0.265, 0.000, 0.265
   ``u_trigger``, 0.132, 0.065, 0.000, 0.000, 0.000, 0.197, 0.048, 0.101, 0.003, 0.000, 0.000, 0.151
   ``u_host_path.u_output``, 0.122, 0.069, 0.001, 0.000, 0.000, 0.191, 0.122, 0.075, 0.001, 0.000, 0.000, 0.198
   ``u_core_reset``, 0.042, 0.024, 0.000, 0.000, 0.000, 0.066, 0.042, 0.037, 0.000, 0.000, 0.000, 0.080
   ``u_host_path``, 0.038, 0.016, 0.000, 0.000, 0.000, 0.053, 0.038, 0.065, 0.000, 0.000, 0.000, 0.102
   ``u_spi_slave``, 0.008, 0.027, 0.000, 0.000, 0.000, 0.035, 0.008, 0.025, 0.000, 0.000, 0.000, 0.033
   test control, 0.015, 0.015, 0.000, 0.000, 0.000, 0.029, 0.003, 0.004, 0.000, 0.000, 0.000, 0.007
   total, 25.970, 9.227, 9.229, 0.241, 75.631, 120.298, 19.361, 8.539, 9.185, 0.266, 53.110, 90.461

In the partition the gated units fell most (the CCK correlator, the back end's update stages, the
register file, the decision stage, the CORDIC and the queue), while the chip-rate units that stay
ungated (chip stage, interpolator, detector) are unchanged within 0.03 mW. At the top the register
file, the bin router and the record FIFOs fell by 2.3 to 3.1 mW each, and the channelizer, which
had its gates before, draws 0.41 mW more.

The scenarios of :doc:`power_recovery` (band quiet, ``adc_clk`` stopped) were run on run 46's
build, whose layout equals run 49's: band quiet 12.007 mW (partition) and 72.557 mW (chip),
against 18.33 and 105.4 before; ``adc_clk`` stopped 7.853 and 46.919 mW, against 14.16 and
79.7.

Timing and checks
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (run 39)
     - Release 1.1 (run 49)
   * - Setup, worst of both modes and every corner (sign-off)
     - +0.363 ns partition, +0.548 ns chip
     - +0.276 ns partition, +0.224 ns chip
   * - Hold (sign-off)
     - +0.072 ns partition, +0.075 ns chip
     - +0.055 ns partition, +0.092 ns chip
   * - Flat, setup / hold / recovery / removal (own check ``flat_timing``)
     - +0.704 / +0.070 / +1.073 / +0.142 ns
     - +0.284 / +0.055 / +1.337 / +0.157 ns
   * - Flat at the kit's revision 0.1.4 (own check ``kit_revision``)
     - +0.362 / +0.041 / +0.982 / +0.138 ns
     - +0.018 / +0.030 / +1.239 / +0.154 ns
   * - Clock skew with 5% OCV, flat, slow (own check ``clock_skew``)
     - ``core_clk`` 0.399 ns
     - ``core_clk`` 0.255, ``scan_clk`` 0.255, ``host_clk`` 0.063, ``adc_clk`` 0.024, ``spi_clk`` 0.009 ns
   * - Clock insertion from the pad's core-side pin
     - 2.710 ns partition, 2.711 ns top
     - 2.968 ns partition, 2.913 ns top
   * - Static IR drop (sign-off)
     - 0.10% partition, 0.81% chip
     - 0.03% partition (0.33 mV), 0.63% chip (7.6 mV)
   * - Mutants caught (sign-off)
     - chip 26 of 30 and 18 of 20, partition 27 of 30 and 17 of 20
     - chip 26 of 30 and 19 of 20, partition 28 of 30 and 18 of 20
   * - Coverage, lines and branches (sign-off)
     - chip 99.2% and 97.7%, partition 98.9% and 97.1%
     - chip 99.1% and 97.6%, partition 99.0% and 97.1%
   * - Synthesized cells (sign-off)
     - 13,629 per partition, 26,219 at the top
     - 13,557 per partition, 25,768 at the top
   * - Placed cells (own check ``cells_placed``)
     - 94,799
     - 94,435 (4 x 16,064 + 30,179); 102,095 routed
   * - Routed utilization (own check ``layout_targets``)
     - 53.39% partition, 51.71% top
     - 53.72% partition, 52.17% top (open, against 52%)
   * - East column's share (own check ``layout_targets``)
     - 71.3% routed
     - 68.6% routed (open, against 80%)

The worst flat setup path at revision 0.1.4, +0.018 ns, is a new gate's enable: from
``u_registers.access_address[3]`` through 21 stages to the ``GATE`` pin of the bin router's
inverse-table gate, whose clock comes about 0.9 ns before the launching register's. At revision 0.1.3,
which sign-off reads, that path has +0.284 ns. It is the deep copy enable that the plan names (a
comparison of the whole next table), and it has the least margin of any path on the chip against
a change of the cell library.

Chip survivors of the mutant check, none in the new logic::

    survivor 0 (all): rtl/demod.sv:63: u_demod2.sample_valid is never reset
    survivor 7 (all): rtl/demod_front_cck.sv:60: u_demod2.u_front.u_cck.mode_held[0] stuck at 1 in 'mode_held == CCK55'
    survivor 21 (all): rtl/demod_front_control.sv:42: u_demod2.u_front.u_control.symbol_fresh is never reset
    survivor 31 (all): rtl/demod_front_input.sv:64: u_demod1.u_front.u_input.fill[3] inverted in 'fill + 7'd1'
    survivor 108 (control): rtl/sync_2ff.sv:13: u_host_path.u_stop_ack_sync.q is never reset

Partition survivors; 93 is in the new logic and is analysed in :doc:`power_gating_builds` (the
timing detector's sum gate opening every cycle, which no run sees; its port proof stayed
undecided)::

    survivor 13 (all): rtl/demod_front_input.sv:64: u_front.u_input.fill[6] inverted in 'fill == RAM_DEPTH'
    survivor 15 (all): rtl/demod_front_events.sv:77: u_front.u_agc.flush stuck at 0 in 'flush || !locked[entry]'
    survivor 93 (control): rtl/demod_front_cck_timing.sv:113: '!rst_n' stuck at 1, in the logic of u_front.u_cck_timing.u_sum_gate.enable
    survivor 101 (control): rtl/demod_front_events.sv:77: '!locked[entry]' stuck at 0

Both levels meet their bars (85% and 70%), so no mutant item is open.

Bench run times
---------------

The bench's runs take longer with the gates (run 47, :doc:`power_recovery`): on an idle machine
the partition's build took 28.7 and 30.5 s before and 43.6 to 46.6 s after, the chip's 29.5 and
32.1 s before and 40.0 to 45.6 s after. In run 49's whole runs the sign-off command read 43.3 s
(partition) and 40.6 s (chip). It notes a total over 40 s as slowing its gate-level simulation and
mutant check, and its bench check passes. The gates stay the kit's cell behind the ``clock_gate``
wrapper.

Open items
----------

``signoff/pending`` lists three own targets, each with its figure, cause and three attempts: the
placed cell count (94,435 against about 78,000), the east column's share (68.6% against 80%) and,
new in this release, the top's routed utilization (52.17% against 52%). None is a check of the
sign-off command, and both levels pass their release bars.

Findings of the reviews
-----------------------

The plan's review findings P-1 to P-5, the gated RTL's review findings R-1 to R-3, and the items
from the review of release 1.0.1 (the kit revision's 26 ps, the partition's clock excess on each
corner's extraction, the antenna diode's LEF class, the pad Liberty in the read test, the bench
timing) are in the design review, each with its test or run.

Not run in this release: the power scenarios on run 49's own build (run 46's build has the same
layout), ``make gate-enables`` and ``make partition-excess`` (run 45's layout, the same), and
the mutant proofs ``make mutant-equivalence-chip_7`` and ``-partition_93``, which stayed
undecided on run 45's RTL.
