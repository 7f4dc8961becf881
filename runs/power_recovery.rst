Power breakdown of release 1.0.1
================================

Release 1.0.1 draws 120.298 mW on the workload run (run 39, a clean build of commit 43dbfd1). We
broke that figure down by unit, by class and by register bank, to find what clock gates can
recover. Every figure is the sign-off command's own power of each instance, at the typical corner,
with the workload run's activity (704,990 ns) and the typical extraction. Powers are in mW.

Runs
----

``scripts/power_breakdown.py`` was run on run 39's build, where ``RUN39`` is the root of that
checkout::

    python3 scripts/power_breakdown.py demod --power $RUN39/build/signoff/demod/power \
        --activity $RUN39/build/signoff/demod/activity/activity.tcl \
        --report $RUN39/build/signoff/demod/report.json \
        --netlist $RUN39/build/signoff/demod/layout/final.v --out build/power_breakdown
    python3 scripts/power_breakdown.py giresun_rx --power $RUN39/build/signoff/giresun_rx/power \
        --activity $RUN39/build/signoff/giresun_rx/activity/activity.tcl \
        --report $RUN39/build/signoff/giresun_rx/report.json \
        --netlist $RUN39/build/signoff/giresun_rx/layout/final.v \
        --partition-report $RUN39/build/signoff/demod/report.json --out build/power_breakdown

Both passed. The netlist is the one that the sign-off command wrote from the database that its
power check read. The flow's final netlist of the chip lacks 601 instances of the power table
(446 antenna diodes and 155 hold and clock tap cells), and the script refuses it.

The script sorts the cells as follows:

- Registers are flip-flops and latches. The clock tree is every cell found by walking up from each
  register and macro clock pin through buffers, inverters, delay cells, muxes and clock gates.
  Each partition instance counts at the partition's own ``power_mw``.
- A unit is an instance path. Cells without a unit's name go to the units whose named cells their
  fan-out cone reaches, with the same walk as the layout target check. Clock tree cells go to the
  registers below them, split by register count.
- A bank is a register name without its bit indices. Its load share is the rate of its Q pins
  over the cycles of the clock in front of any gate.
- A candidate bank is ungated, runs on ``core_clk`` in every cycle, has no bit that changes in
  more than 10% of the cycles, and is no synchronizer. Its saving is its power less 0.8 uW a
  register, plus its tree share, less 2.0 uW for its new gate.

Totals
------

Our classes match the command's figures exactly at both levels.

.. csv-table::
   :header: "Class", "Partition", "Sign-off", "Chip", "Sign-off"

   registers, 10.882, 10.882 (sequential), 25.970, 25.970 (sequential)
   clock tree, 4.385, 4.385 (clock), 9.227, 9.227 (clock)
   combinational, 1.868, 1.868, 9.229, 9.229
   SRAMs and partitions, 1.773, 1.773 (macro), 75.633, 75.633 (macro)
   pads, 0.000, 0.000, 0.240, 0.240
   total, 18.908, 18.908, 120.298, 120.298

Over the chip, registers draw 69.5 mW (58%), and 96.3 mW (80%) with the clock trees.

Power by unit
-------------

In the partition, the chip-rate units of the front end draw most, and the samples RAM draws
1.77 mW because every sample writes it. The state RAM draws 0.004 mW.

.. csv-table::
   :header: "Unit", "Registers", "Clock tree", "Combinational", "SRAMs", "Total"

   ``u_front.u_chip``, 2.029, 0.704, 0.519, 0.000, 3.252
   ``u_front.u_interpolator``, 1.260, 0.468, 0.610, 0.000, 2.337
   ``u_front.u_cck``, 1.553, 0.648, 0.011, 0.000, 2.212
   ``u_front.u_samples``, 0.000, 0.006, 0.085, 1.769, 1.859
   ``u_front.u_detector``, 1.044, 0.356, 0.245, 0.000, 1.645
   ``u_back.u_update``, 0.853, 0.381, 0.005, 0.000, 1.239
   ``u_back``, 0.797, 0.352, 0.001, 0.000, 1.150
   pin registers, 0.635, 0.218, 0.072, 0.000, 0.924
   ``u_registers``, 0.580, 0.235, 0.000, 0.000, 0.815
   ``u_front.u_decision``, 0.456, 0.287, 0.006, 0.000, 0.750
   ``u_front.u_agc``, 0.307, 0.137, 0.168, 0.000, 0.613
   ``u_front.u_cordic``, 0.288, 0.132, 0.016, 0.000, 0.435
   ``u_front.u_input``, 0.270, 0.134, 0.022, 0.000, 0.425
   ``u_back.u_queue``, 0.281, 0.126, 0.000, 0.000, 0.408
   ``u_front.u_events``, 0.224, 0.049, 0.102, 0.000, 0.375
   ``u_front.u_control``, 0.160, 0.067, 0.003, 0.000, 0.230
   ``u_front.u_cck_timing``, 0.145, 0.080, 0.001, 0.000, 0.227
   ``u_back.u_state_ram``, 0.000, 0.006, 0.002, 0.004, 0.011
   total, 10.882, 4.385, 1.868, 1.773, 18.908

At the top, the channelizer draws 24.7 mW of the 44.7 mW outside the partitions. The partition
row holds the four clock taps and the buffers on the partitions' input nets, and the record FIFOs'
SRAMs draw 0.001 mW together.

.. csv-table::
   :header: "Unit", "Registers", "Clock tree", "Combinational", "SRAMs and pads", "Partitions", "Total"

   ``u_channelizer``, 13.255, 3.494, 7.980, 0.000, 0.000, 24.728
   ``u_demod0`` to ``u_demod3``, 0.000, 0.156, 0.296, 0.000, 75.631, 76.082
   ``u_host_path.g_fifo``, 3.292, 2.247, 0.020, 0.001, 0.000, 5.560
   ``u_registers``, 3.597, 1.289, 0.023, 0.000, 0.000, 4.909
   ``u_bin_router``, 2.811, 0.906, 0.532, 0.000, 0.000, 4.249
   ``u_adc_capture``, 1.238, 0.559, 0.345, 0.000, 0.000, 2.141
   pin registers, 1.112, 0.257, 0.000, 0.000, 0.000, 1.369
   ``u_reset_control``, 0.310, 0.105, 0.033, 0.000, 0.000, 0.448
   pads, 0.000, 0.000, 0.000, 0.240, 0.000, 0.240
   ``u_trigger``, 0.132, 0.065, 0.000, 0.000, 0.000, 0.197
   ``u_host_path.u_output``, 0.122, 0.069, 0.001, 0.000, 0.000, 0.191
   ``u_core_reset``, 0.042, 0.024, 0.000, 0.000, 0.000, 0.066
   ``u_host_path``, 0.038, 0.016, 0.000, 0.000, 0.000, 0.053
   ``u_spi_slave``, 0.008, 0.027, 0.000, 0.000, 0.000, 0.035
   test control, 0.015, 0.015, 0.000, 0.000, 0.000, 0.029
   total, 25.970, 9.227, 9.229, 0.241, 75.631, 120.298

Register banks
--------------

A register on a free-running ``core_clk`` draws about 5 uW whether or not it changes, and its
share of the tree 2 to 3 uW more. Behind a gate that opens in at most 1% of the cycles, the
partition's registers draw 1.14 uW each (1,351 registers). The partition's largest banks all run
ungated and change in under 1% of the cycles:

.. csv-table::
   :header: "Bank", "Registers", "Gated", "Load share (%)", "Busiest bit (%)", "Power", "Tree", "Saving"

   ``u_front.u_cck.level2_outcomes``, 80, no, 0.81, 0.94, 0.392, 0.164, 0.489
   ``u_front.u_cck.level3_outcomes``, 80, no, 0.81, 0.94, 0.390, 0.164, 0.488
   ``u_back.u_queue.entries``, 48, no, 0.01, 0.07, 0.240, 0.108, 0.308
   ``u_front.u_decision.stage2_state``, 39, no, 0.11, 0.31, 0.188, 0.102, 0.257
   ``u_front.u_cck.level3_metrics``, 36, no, 0.42, 0.93, 0.186, 0.075, 0.230
   ``u_back.chunk_word``, 32, no, 0.03, 0.06, 0.181, 0.064, 0.218
   ``out_word``, 32, no, 0.03, 0.06, 0.181, 0.064, 0.218
   ``u_back.u_update.commit_state_word``, 32, no, 0.11, 0.41, 0.160, 0.068, 0.200
   ``u_back.ram_word``, 32, no, 0.33, 0.53, 0.159, 0.088, 0.220
   ``u_back.held_word``, 32, no, 0.33, 0.53, 0.157, 0.075, 0.205

The top's largest banks are the channelizer's and the partitions' input registers, which are
gated already or change in 35 to 50% of the cycles, and the ADC capture FIFO on ``adc_clk``. None of these is a candidate. The
status counters (``u_registers.samples``) change in 3.75% of the cycles on average, but their
lowest bits in 60%.

.. csv-table::
   :header: "Bank", "Registers", "Gated", "Load share (%)", "Busiest bit (%)", "Power", "Tree"

   ``u_channelizer.line``, 720, yes, 26.21, 27.71, 3.968, 0.922
   ``u_adc_capture.memory``, 256, no, 2.94, 3.19, 0.719, 0.380
   ``u_registers.samples``, 128, no, 3.75, 59.93, 0.695, 0.239
   ``u_channelizer.bins_i``, 192, yes, 7.14, 8.53, 0.589, 0.102
   ``u_channelizer.bins_q``, 192, yes, 7.12, 8.57, 0.581, 0.105
   ``u_channelizer.butterfly_i``, 48, no, 40.81, 46.17, 0.529, 0.110
   ``in_i``, 48, no, 34.65, 35.74, 0.488, 0.104
   ``in_q``, 48, no, 34.64, 35.82, 0.481, 0.113
   ``u_channelizer.zero_difference_q``, 56, no, 41.69, 48.37, 0.467, 0.150
   ``u_channelizer.butterfly_q``, 48, no, 40.85, 45.95, 0.460, 0.112

Recoverable power
-----------------

In the partition, 161 banks with 1,184 registers are candidates. The CCK correlator's later
levels and the symbol-rate back end give most of the saving.

.. csv-table::
   :header: "Unit", "Banks", "Registers", "Registers' saving", "Tree", "Gates", "Saving"

   ``u_front.u_cck``, 31, 310, 1.305, 0.648, 0.062, 1.891
   ``u_back.u_update``, 28, 176, 0.712, 0.381, 0.056, 1.037
   ``u_back``, 23, 154, 0.674, 0.352, 0.046, 0.980
   ``u_registers``, 7, 102, 0.499, 0.235, 0.014, 0.720
   ``u_front.u_decision``, 13, 91, 0.368, 0.235, 0.026, 0.577
   pin registers, 10, 74, 0.364, 0.157, 0.020, 0.501
   ``u_front.u_interpolator``, 9, 60, 0.268, 0.154, 0.018, 0.404
   ``u_front.u_cordic``, 10, 58, 0.241, 0.132, 0.020, 0.353
   ``u_back.u_queue``, 5, 56, 0.236, 0.126, 0.010, 0.353
   ``u_front.u_control``, 5, 28, 0.138, 0.067, 0.010, 0.195
   ``u_front.u_cck_timing``, 9, 30, 0.116, 0.067, 0.018, 0.165
   ``u_front.u_detector``, 4, 22, 0.112, 0.055, 0.008, 0.159
   ``u_front.u_chip``, 5, 15, 0.072, 0.038, 0.010, 0.101
   ``u_front.u_events``, 2, 8, 0.036, 0.019, 0.004, 0.051
   total, 161, 1184, 5.143, 2.665, 0.322, 7.486

At the top, 114 banks with 1,237 registers are candidates, nearly all in the register file, the
bin router's tables and the FIFOs' write sides.

.. csv-table::
   :header: "Unit", "Banks", "Registers", "Registers' saving", "Tree", "Gates", "Saving"

   ``u_registers``, 27, 466, 2.320, 0.980, 0.054, 3.246
   ``u_host_path.g_fifo``, 44, 376, 1.772, 1.423, 0.088, 3.106
   ``u_bin_router``, 10, 332, 1.642, 0.648, 0.020, 2.270
   ``u_trigger``, 5, 24, 0.113, 0.065, 0.010, 0.168
   ``u_reset_control``, 14, 18, 0.096, 0.035, 0.028, 0.103
   ``u_channelizer``, 6, 10, 0.058, 0.027, 0.012, 0.074
   ``u_core_reset``, 3, 3, 0.023, 0.011, 0.006, 0.028
   pin registers, 1, 4, 0.020, 0.010, 0.002, 0.029
   test control, 2, 2, 0.010, 0.011, 0.004, 0.017
   ``u_adc_capture``, 2, 2, 0.011, 0.004, 0.004, 0.010
   total, 114, 1237, 6.065, 3.214, 0.228, 9.051

The top's largest candidates are 64-register banks that never changed in the workload:

.. csv-table::
   :header: "Bank", "Registers", "Busiest bit (%)", "Power", "Tree", "Saving"

   ``u_registers.rdata_pin``, 64, 0.00, 0.375, 0.170, 0.492
   ``u_registers.reg_wdata``, 64, 0.00, 0.373, 0.153, 0.473
   ``u_bin_router.shadow``, 64, 0.00, 0.368, 0.128, 0.442
   ``u_bin_router.active``, 64, 0.00, 0.367, 0.126, 0.440
   ``u_registers.fifo_drops``, 64, 0.00, 0.367, 0.126, 0.440
   ``u_bin_router.active_inverse``, 64, 0.00, 0.369, 0.123, 0.439
   ``u_bin_router.slot_names``, 64, 0.00, 0.367, 0.124, 0.438
   ``u_bin_router.shadow_inverse``, 64, 0.00, 0.367, 0.124, 0.438
   ``u_registers.lost``, 64, 0.00, 0.369, 0.120, 0.436
   ``u_registers.samples_snapshot``, 64, 0.00, 0.371, 0.118, 0.436

Against the targets
-------------------

The estimate counts the whole tree share as saved and 0.8 uW for each gated register. The low
figure counts only the buffers that drive the registers' clock pins (1.788 of 2.665 mW in the
partition, 1.627 of 3.214 mW at the top) and the 1.14 uW measured behind the partition's closed
gates. The chip counts the top's own logic and four partitions.

.. csv-table::
   :header: "Level", "Run 39", "Recoverable", "Estimated after", "Target"

   partition, 18.908, 6.21 to 7.49, 11.42 to 12.70, at most 15.5
   top's own logic, 44.667, 7.04 to 9.05, 35.62 to 37.62, at most 38
   chip, 120.298, 31.87 to 38.99, 81.30 to 88.43, at most 100

Every figure after gating is an estimate. Both levels reach their targets on these figures, the
top's own logic with 0.38 mW to spare at the low end. Nothing here was built or run through
sign-off, and the following were not checked:

- A load share counts changes of value. A bank whose enable fires without a change opens its gate
  more often than its share shows.
- The gate's cost of 2.0 uW is the mean of the partition's gates that open in under 5% of the
  cycles (2.06 uW over 107 gates). The top has no gate that is mostly closed.
- The timing of the new enables was not looked at.
- Banks on ``adc_clk``, ``host_clk`` and ``spi_clk``, the synchronizers, and banks whose busiest
  bit changes in more than 10% of the cycles are left out, and so is any change to the SRAMs or
  the datapaths.
- Two ties with no load in the partition, and 16 ties at the top that hold only an antenna diode,
  reach no unit with their diodes (0.001 uW at most).

Bench timing before the change
------------------------------

The bench timing script timed each run of the sign-off command's own bench builds of both
levels (``signoff run ... --only bench`` on commit 5b7a6d6, whose RTL is release 1.0.1's, with
the locked bench), one run after another on an otherwise idle machine (load 0.0 to 0.7)::

    TIME_BINARY=build/signoff/bench_before_demod/bench/obj/bench tests/bench/time_runs.sh build/bench_before/demod
    TIME_BINARY=build/signoff/bench_before_giresun_rx/bench/obj/bench tests/bench/time_runs.sh build/bench_before/giresun_rx

.. csv-table::
   :header: "Build", "Model time (s)", "Wall time (s)", "Longest run"

   partition, 29.774, 29.840, "``adc_stop``, 4.768 s"
   chip, 34.352, 34.428, "``adc_stop``, 5.131 s"

Both are under the 40 s that the sign-off command asks of all runs together. The figures after
the change have not been taken, because the gated RTL is not built yet.

After gating
------------

Run 46 is a clean build of the gated RTL (``make signoff`` on commit 10a4aa6, whose layout equals
run 45's local build, :doc:`power_gating_builds`). The sign-off command's whole runs gave the
partition 13.278 mW and the chip 90.461 mW, of which 37.350 mW is the top's own logic. Run 44, the
clean build of the draft that kept the load conditions, gave 13.120 mW and 90.376 mW. All are on
the whole workload run.

.. csv-table::
   :header: "Figure", "Run 39", "Run 46", "Target"

   partition, 18.908, 13.278, at most 15.5
   top's own logic, 44.667, 37.350, at most 38
   chip, 120.298, 90.461, at most 100

By ``scripts/power_breakdown.py`` on run 46, whose class totals equal the command's figures at
both levels, the classes moved as follows:

.. csv-table::
   :header: "Class", "Partition, run 39", "Partition, run 46", "Chip, run 39", "Chip, run 46"

   registers, 10.882, 6.708, 25.970, 19.361
   clock tree, 4.385, 2.952, 9.227, 8.539
   combinational, 1.868, 1.845, 9.229, 9.185
   SRAMs and partitions, 1.773, 1.772, 75.633, 53.112
   pads, 0.000, 0.000, 0.240, 0.265
   total, 18.908, 13.278, 120.298, 90.461

In the partition the gated units fell most: the CCK correlator from 2.212 to 0.536 mW, the back end's own banks
from 1.150 to 0.826 mW, its update stages from 1.239 to 0.044 mW, the decision stage from 0.750
to 0.173 mW and the register file from 0.815 to 0.095 mW. The chip-rate units that stay ungated
(chip stage, interpolator, detector) are unchanged within 0.1 mW. At the top the register file
fell from 4.909 to 1.767 mW, the bin router from 4.249 to 1.978 mW, the record FIFOs from 5.560 to
3.161 mW and the trigger from 0.197 to 0.151 mW, while the channelizer, which already had its
gates, drew 25.141 mW against 24.728 mW.

.. csv-table::
   :header: "Top unit", "Registers", "Clock tree", "Combinational", "Total, run 46", "Total, run 39"

   ``u_channelizer``, 13.422, 3.799, 7.920, 25.141, 24.728
   ``u_host_path.g_fifo``, 1.278, 1.873, 0.009, 3.161, 5.560
   ``u_adc_capture``, 1.242, 0.527, 0.330, 2.100, 2.141
   ``u_bin_router``, 0.953, 0.481, 0.544, 1.978, 4.249
   ``u_registers``, 0.756, 0.977, 0.034, 1.767, 4.909
   pin registers, 1.138, 0.280, 0.001, 1.420, 1.369
   ``u_reset_control``, 0.312, 0.124, 0.025, 0.462, 0.448
   ``u_trigger``, 0.048, 0.101, 0.003, 0.151, 0.197

Bench timing after the change
-----------------------------

Run 47 built the sign-off command's bench at both levels (``signoff run ... --only bench``) on
commit e192315, the gated RTL frozen at commit 5b0dae7, and again on commit 5b7a6d6, release
1.0.1's RTL, and the bench timing script timed each build's runs one after another on an
otherwise idle machine (one-minute load 0.1 to 1.3, falling from the bench builds), before and
after in turn, twice::

    TIME_BINARY=build/signoff/bench_after_demod/bench/obj/bench tests/bench/time_runs.sh build/bench_after/demod

Model time in seconds over all twelve runs; the outputs are in ``runs/bench_timing_run47/``:

.. csv-table::
   :header: "Build", "Before (5b7a6d6)", "After (e192315)", "Increase"

   partition, "28.691, 30.547", "44.452, 43.559, 44.881, 46.645", about 52%
   chip, "32.121, 29.490", "45.572, 40.006, 45.095, 44.228", about 42%

The longest run is ``adc_stop`` at both levels (4.8 to 5.1 s before, 6.8 to 8.4 s after). Both
builds now take over the 40 s that the sign-off command notes as its limit for a quick gate-level
simulation and mutant check; the command reports it as a note (``the runs took 48 s in all``) and
its bench check passes. The clock gates stay the kit's cell behind the ``clock_gate`` wrapper,
as the plan and finding P-4 require. The cause of the increase was not profiled: the gated RTL
adds the gate cells' latches, one clock net per gate and the enables' comparisons of copies.

Scenarios
---------

``make power-scenarios`` runs the sign-off command's power check on two windows of the locked
bench's runs, the band quiet (the workload run from 650 to 660 us, after its last packet) and
``adc_clk`` stopped (the ``adc_stop`` run from 107 to 115 us). Each runs on the partition first,
and the chip's run then counts each partition at that scenario's power. The partition's figure is
that of ``u_demod0``, counted four times. Before is run 39's build, after is run 46's (a clean
build of commit 10a4aa6, whose layout equals run 45's). These have no target. Powers are in mW.

.. csv-table::
   :header: "Scenario", "Partition before", "Partition after", "Chip before", "Chip after"

   workload (whole run), 18.908, 13.278, 120.298, 90.461
   band quiet, 18.33, 12.007, 105.4, 72.557
   adc_clk stopped, 14.16, 7.853, 79.7, 46.919

With ``adc_clk`` stopped nothing enters the partitions, so their gates stay closed, and the gated
banks give back 6.3 mW a partition against 5.6 mW on the workload.
