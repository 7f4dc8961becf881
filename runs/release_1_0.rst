Release 1.0
===========

Release 1.0 is commit 0a8ef3a. Its layout is the frozen RTL of commit 592cafb, built as in
run 31 with the routed clock balance's nets renamed, and its figures are those of run 36
(:doc:`closure`).

Runs
----

Run 36 cloned the repository at commit 5ebd0d3 into an empty folder, with ``build/`` empty,
and ran ``make signoff SIGNOFF_THREADS=8`` and then ``make handoff``. The build's stages run at
the default of 6 threads. Before the chip's run began, the checkout was moved to commit 0a8ef3a,
which changes only ``runs/signoff.csv`` and reads no stage's input, so the build stands for both
commits. Run 37 ran the sign-off command's release bars on that build, the partition's once its views
were built and the chip's once the partition's whole run had passed, each beside the whole runs:

- ``signoff run signoff/demod.toml --release -j 4 --out build/signoff/release_demod``
- ``signoff run signoff/giresun_rx.toml --release -j 6 --out build/signoff/release_giresun_rx``

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - Both levels built to GDS, the chip sealed and filled
     - done
     - 43 min (21:07 to 21:50), 34 min of it the chip's fill
   * - ``demod``, whole run
     - SIGNOFF PASS, 30 checks passed
     - 80 min, beside the chip's build
   * - ``giresun_rx``, whole run
     - SIGNOFF PASS, 31 checks passed
     - 59 min, after the partition's verdict
   * - Own checks
     - every check passed
     - 6 min, beside the partition's run
   * - ``make handoff`` and its read test
     - 21 files with their checksums and the commit in the manifest; the read test passed 8 timing runs and both GDS files
     - 5 min
   * - ``demod``, ``--release``
     - SIGNOFF PASS, 30 checks passed, no objection printed
     - 45 min, beside the partition's whole run
   * - ``giresun_rx``, ``--release``
     - SIGNOFF PASS, 31 checks passed, no objection printed
     - 63 min

The verdicts and the one note that the release bars add, as printed::

    SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults          (whole run)
    SIGNOFF PASS giresun_rx: 31 passed; not applicable: frozen, rebuilt, faults             (whole run)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells   (both --release runs)
    SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults          (--release)
    SIGNOFF PASS giresun_rx: 31 passed; not applicable: frozen, rebuilt, faults             (--release)

With the release bars neither level's drc runs the kit's extra rule decks, so the partition's
extra rules stand on its whole run of run 36. Each run's list of checks is kept in
``runs/verdicts``, taken from the sign-off command's printed output with ``grep`` on its verdict,
check and figures lines.

Figures
-------

The figures of both whole runs are in ``runs/signoff.csv``, written from their reports by
``scripts/signoff_figures.py``, and they agree with the README's targets table.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``demod``
     - ``giresun_rx``
   * - Worst setup, hold (ns)
     - +0.363, +0.072
     - +0.552, +0.093
   * - Die area (um2)
     - 1.0502e6
     - 9.975e6
   * - Cell area (um2)
     - 358,371
     - 575,158
   * - Power on the workload (mW)
     - 18.9
     - 120.4
   * - Static IR drop
     - 0.10%
     - 0.81%
   * - Coverage, lines and branches
     - 98.9%, 97.1%
     - 99.2%, 97.7%
   * - Mutants, all modules and control logic
     - 27 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - Cells over all levels, as the sign-off command counts them
     - n/a
     - 78,365

The own checks' figures are in :doc:`closure`. The flat skew with 5% OCV is 0.587 ns on
``core_clk``, 0.606 ns on ``scan_clk`` and 0.354 ns on ``host_clk``, and the worst recovery or
removal slack is +0.138 ns. The whole build, from an empty folder to both verdicts, took 2 h 21 min
(21:07 to 23:28), and the hand-off 5 min more.

Open
----

- The placed cell count, 94,848 against about 78,000, after three attempts.
- The east column's share, 76% of its units' registers against 80%, after three attempts, and
  the share check's count of registers only (design review R-6).
- The bench's runs take 63 to 72 s against the 40 s that the sign-off command gives them.
- The hand-off's standard-cell Liberty is the flow's copy (revision 0.1.3), with which both
  levels were built and signed off, while the kit in ``$PDK_ROOT`` holds 0.1.4.
- The final netlists leave out the antenna diodes (443 at the chip, 2 in the partition), which
  the layouts hold.
