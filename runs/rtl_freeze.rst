RTL freeze and the first whole sign-off of both levels
======================================================

The RTL is frozen at commit 592cafb. Its last changes were the channelizer's clock gates and
shared rotators (:doc:`cell_count_sharing`, :doc:`channelizer_clock_gates`), the rotator's low
product bits taken into plain unsigned nets before they are widened, and the partition's three
assertions checked at the falling edge. The last two alter no logic. The channelizer's own
testbench passes bit-exact at ``TAPS`` 3 to 6 (24 cases), and every reader now widens those bits
with zeros, as the simulator and synthesis already did, so the chip's rtl check passes where its
reader had misread them. From a random start, a register whose reset pin is already low changes
only at the first rising edge, so the chip's gate simulation with the partition as its RTL failed
the assertion ``a_entry_matches_half`` at that edge (second random start, 4 ns). Checked at the
falling edge, the assertions pass there, and a deliberately wrong condition still stops the
partition's front-end testbench. From here on a change to the RTL is an ECO, and coverage runs
in CI.

Run 28 is the build of commit e1ac438 (``make giresun_rx-fill``, then ``make demod-report
giresun_rx-report``), brought to 592cafb, where only the partition's synthesis ran again and gave
the same netlist, so every later stage kept its result. On it ran the sign-off command's whole
runs of the partition (at e1ac438, ``signoff run signoff/demod.toml -j 5 --record``, and again
at 592cafb with ``-j 8``) and of the chip (at 592cafb, ``signoff run signoff/giresun_rx.toml -j 10
--record``), and ``make own-checks THREADS=3`` (at e1ac438).

Builds before the freeze
------------------------

Two builds of main led to the freeze. Run 25 (commit 823d04e) carried the timing closure's hold
repair in both modes on floorplans that allowed 9% of growth, and ended over both utilization
limits (54.35% and 52.66%), so the allowance went to 12% and 14%. Run 26 (commit 158ed06) had
the new allowance and the balance that leaves falling-edge registers out of a clock mux's mean
arrival. Before that change the SPI mux's 65 registers sat 0.5 ns early in shift, because the
one falling-edge register among them lifted the mean by 0.31 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 26
   * - ECO's slow setup, fast hold (ns)
     - +0.337, +0.087
     - +0.791, +0.077
   * - Flat ``scan_clk`` skew in shift, slow (ns)
     - not run
     - 0.253 (0.548 with OCV), was 0.612 (0.820) on the same floorplans before the change
   * - Flat timing, worst slack (ns)
     - not run
     - +0.060
   * - Utilization, partition and top
     - 54.35%, 52.66%
     - not run

Outlines
--------

The floorplans are generated from the measured synthesized areas, with 12% of growth in the
partition and 14% at the top up to the routed level (run 25 had 9% and ended at 54.35% and
52.66%).

.. list-table::
   :header-rows: 1

   * - Outline
     - Size (um)
     - Utilization, routed
   * - Partition, die
     - 1,569.6 x 669.06
     - 53.39% (54% allowed)
   * - Partition, core
     - 1,560.0 x 661.5
     -
   * - Chip, die
     - 2,597 x 3,841
     -
   * - Chip, core
     - 1,916.64 x 3,160.08
     - 51.44% outside the partitions (52% allowed)
   * - West and east columns
     - 276.1 and 51.0 wide
     -

The ring clearance is 340.2 to 340.4 um on every side.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed
   * - ``demod`` (each of four)
     - 13,631
     - 16,039
   * - ``giresun_rx`` own logic
     - 26,249
     - 30,692
   * - Chip
     - 80,773
     - 94,848

The placed count stays over about 78,000 with ``TAPS`` at 3. Three attempts were made on it:
``TAPS`` at its minimum, the channelizer's pipelining and sharing, and the channelizer's clock
gates with shared rotators (34,037 to 30,692 placed cells at the top). The four partitions alone
place 64,156 cells against the plan's 60,000.

Partition
---------

The partition's whole run at e1ac438 passed 27 checks and ended OPEN on its mutants (25 of 30
caught over all modules, 17 of 20 in control logic), with its record written. The run again at
592cafb, on the frozen RTL, passed 28 checks, its record among them (within 2% of the first), and
ended ``SIGNOFF OPEN demod (not signed off): 28 passed; open: mutants``. From the first run::

    PASS  drc          ... (the kit's main and extra rules, no marker)
    PASS  lvs          10 of 10 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
    figures: ... power_mw=18.908 period_ns=7.5 setup_slack_ns=0.36343 hold_slack_ns=0.072248

Its figures were in ``runs/signoff.csv`` until the closure build (run 36) replaced them.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - Flat timing, both levels with their extractions
     - pass
     - worst slack +0.043 ns over slow and fast, func and shift; recovery and removal positive on
       every asynchronous reset in every corner and mode
   * - Flat skew and insertion
     - fail
     - plain spreads within their limits (``core_clk`` 0.153, ``host_clk`` 0.283, ``scan_clk``
       0.376 ns), but with 5% OCV ``host_clk`` 0.567 ns against 0.5 and ``scan_clk`` 0.742 ns
       against 0.7 at the slow corner; top insertion 2.867 ns, partition 2.677 ns
   * - Four-state run after reset, chip and partition
     - pass
     - 0 unknown samples
   * - Clock-stop netlist simulation
     - pass
     - next packet whole on 13 of 13 channels, 0 unknown samples, no core reset
   * - Scan shift, chip and partition
     - pass
     - 10 chains (18,739 flip-flops) and 2 chains, 0 mismatches
   * - Trigger stages
     - pass
     - 3 stages in each partition
   * - Layout targets
     - pass
     - 51.44% top, 53.39% partition, ring clearance at least 340 um

The skew miss comes from the host reset synchronizer in the north band, which sits 0.2 ns after
the FIFO write synchronizers of the east column on the ``host_clk`` tree. The build of run 27,
with the same RTL and clock scripts but the floorplan before the partition's rows were cut,
passed both (0.516 ns and 0.623 ns), so the margin is thin. We have not rebuilt the tree for it.

Chip
----

The chip's whole run passed 28 checks and ended OPEN on its mutants and on the partition's
level, which needs the partition's own run to say PASS on the same GDS and RTL. The levels check
alone, after the partition's run on the frozen RTL, reads ``build/signoff/demod/report.json says
OPEN``. From the chip's whole run::

    PASS  slack        48 of 48 items passed
    PASS  clocks       19 of 19 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    10 of 10 items passed
    PASS  lvs          25 of 25 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      2 of 3 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (5 others proved equivalent)
    OPEN  levels       0 of 1 items passed
    SIGNOFF OPEN giresun_rx (not signed off): 28 passed; open: mutants, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip
   * - Worst setup, hold over both modes and three corners
     - +0.289 ns (shift, slow), +0.097 ns (func, fast)
   * - Power on the workload, IR drop
     - 120.1 mW (75.6 mW of it the partitions' and SRAMs' Liberty power), 0.79% (9.5 mV)
   * - DRC markers, router violations
     - 0, 0 (sealed and filled GDS, the kit's main rules and density)
   * - Coverage
     - 99.2% of lines, 97.7% of branches
   * - Cells over all levels, by the sign-off command's count
     - 78,365

The chip's drc left out the kit's extra rules, as a release of over 10,000 cells does
(:doc:`chip_finishing`); the partition ran them. The mutant survivors are listed in
``signoff/pending``. The new one against the channelizer's rework is a stuck bit of the delay
line, which the channelizer's own testbench catches but the chip's bench, which judges decoded
chunks, does not.

Reopened for release 1.1
------------------------

The RTL was reopened for the power job of release 1.1 only, for the reason that the power
recovery record gives: registers and their clock trees drew 80% of release 1.0.1's 120.3 mW,
and most of the large banks run on a free clock while they change in under 1% of the cycles
(:doc:`power_recovery`). The changes add clock gates and nothing else.

- The partition has 26 new gates (commit c88a20d, less the held word's gate taken out at commit
  32304ae), the top 63 (:doc:`top_clock_gates`, merged at commit c2eb62c).
- Each gate's enable is its bank's load condition, or a change of its next value for a copy, and
  also opens while the level's reset is low. The load conditions that a first draft also kept in
  front of the banks were taken out at commit 5b0dae7 (:doc:`power_gating_builds`).
- Both levels are proved equal to release 1.0.1 at their ports from a reset (``make
  register-equivalence-demod`` and ``make register-equivalence-giresun_rx``), and every unit
  testbench passes.
- The frozen outlines now cap the floorplans, so the dies are those of release 1.0.1.

The RTL is frozen again at commit 5b0dae7, the last commit that changes ``rtl/``.

Reopened for release 1.2
------------------------

The RTL was reopened for the area and timing margin job of release 1.2 only, for the reasons
that release 1.1's records give: the top's routed utilization of 52.17% against 52%
(``utilization_giresun_rx``) and the flat setup of +0.018 ns at the kit's later revision of the
standard cells (own check ``kit_revision``), whose worst path ended at a comparison enable.

- The first draft gave all fourteen comparison enables their causes. Each level's proof at its
  ports could follow only one of them (:doc:`enable_proofs`), so the others were taken back.
- The change that stays: the partition's output word pins load one cycle after the back end's
  chunk word loads, through a delay register of the chunk word's load condition.
- Both levels are proved at their ports from a reset against release 1.1, and against release
  1.0.1 through release 1.1 (``make register-equivalence``), and every unit testbench passes.

The RTL is frozen again at commit 3de7fe2, the last commit that changes ``rtl/``, before release
1.2's build (:doc:`release_1_2`).
