Release 1.3
===========

Release 1.3 is tag v1.3, at commit f171f41. It adds ``ADC_FORMAT`` (0x1E), which takes the ADC's words in offset
binary or with I and Q swapped, as a functional ECO on release 1.2's routed chip
(:doc:`eco_adc_format`). The partition, its layout, views and whole run are release 1.2's, and
every cell that release 1.2 placed at the top keeps its place. Release 1.2's RTL (frozen at commit
3de7fe2), bench, cases, model, constraints and flow are unchanged, and ``make`` rebuilds release
1.2's routed chip as the ECO's start. Its build is run 61, made from a clean clone of commit
250c71d with ``build/`` empty, and run 62 ran the sign-off command's release bars on that build.
The own checks and the hand-off ran on that build at commit a07a4a3, which changes only how the
patched copy is made (see below). The changed chip's release bars had not ended when that build
stopped, so run 67 built both levels again from a clean clone of commit f171f41 (``make
demod-final demod-views giresun_rx-fill``) and ran the release bars at both levels on it.
Every figure below comes from runs 61, 62 and 67 unless it names another run.

Runs
----

Run 61 cloned commit 250c71d into an empty folder and ran ``make signoff SIGNOFF_THREADS=8``.
Release 1.2's chip came out with the same DEF as run 58's rebuild, and the ECO's result with the
same DEF as run 60's, so the counts and timing of :doc:`eco_adc_format` hold for this build.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Both levels built to GDS, the ECO run, the chip sealed and filled (run 61)
     - done; release 1.2's chip equals run 58's rebuild and the ECO's result equals run 60's (same DEFs)
   * - ``demod``, whole run
     - SIGNOFF PASS, 30 checks passed, ``record`` among them
   * - ``giresun_rx_adc_format``, whole run
     - SIGNOFF PASS, 32 checks passed, ``frozen`` and ``record`` among them
   * - ECO report, ``make adc-format-equivalence`` and its bad patch
     - counts and timing as in :doc:`eco_adc_format`; equivalent, and the bad patch shown different
   * - Own checks
     - did not start in ``make signoff``: its parallel makes each made the patched copy, and two of them patched one copy twice. The copy is now made in a folder of its own (commit a07a4a3), and the own checks then ran on run 61's build: every check passed (12 checks; the placed cell count and the east column's share open as listed), with the figures of run 60
   * - ``make handoff``, ``make handoff-check-bad``
     - the read test first failed, because the slack table named the chip's rows by the configuration's name; with the rows named by level (commit 8de2095) it passed: 12 timing runs, worst setup +0.275 ns, hold +0.068 ns, 0 faults; 9 of 9 bad copies fail
   * - ``demod``, ``--release`` (run 62)
     - SIGNOFF PASS, 30 checks passed
   * - ``giresun_rx_adc_format``, ``--release`` (run 62)
     - had not ended when run 61's build stopped (every check it had reached passed)
   * - ``demod``, ``--release`` (run 67, clean clone of commit f171f41)
     - SIGNOFF PASS, 30 checks passed, ``record`` 16 of 16 (``runs/verdicts/demod_release_run67.txt``)
   * - ``giresun_rx_adc_format``, ``--release`` (run 67)
     - SIGNOFF PASS, 32 checks passed, ``frozen``, ``levels`` and ``record`` (17 of 17) among them (``runs/verdicts/giresun_rx_adc_format_release_run67.txt``)

Targets of the ECO
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 58)
     - Target
     - Release 1.3
   * - Sign-off of the changed chip
     - ``giresun_rx``: SIGNOFF PASS
     - SIGNOFF PASS, whole and ``--release``
     - SIGNOFF PASS, 32 checks (run 61); release bars SIGNOFF PASS, 32 checks (run 67)
   * - Start cells moved
     - 
     - 0
     - 0
   * - Cells added, removed, resized; nets rerouted
     - 
     - the smallest patch that the proofs accept
     - 50 added (4 flops, 32 gates, 5 tap buffers, 6 repair buffers, a lockup latch and its tie, a leaf buffer), 1 removed, 0 resized; 161 nets rerouted
   * - Chip setup and hold at sign-off
     - +0.279 / +0.099 ns
     - setup at least +0.229 ns, hold met
     - setup +0.275 ns, hold +0.099 ns (run 61)
   * - Flat setup at the kit's revision 0.1.4
     - +0.154 ns
     - at least +0.100 ns
     - +0.155 ns
   * - Top's routed utilization
     - 51.81%
     - at most 52%
     - 51.85%
   * - Power on the ``workload`` run, chip / partition / top's own
     - 90.444 / 13.428 / 36.732 mW
     - at most 100 / 15.5 / 38 mW
     - 90.520 / 13.428 / 36.808 mW
   * - Skew, insertion, IR drop, both reset results, DRC, LVS, density
     - met
     - met on the changed chip
     - met: skew 0.405 ns (core_clk and scan_clk), insertion 2.896 ns top and 2.917 ns partition, IR drop 0.61%, recovery +0.757 ns, removal +0.149 ns, clock stop whole on 13 of 13 channels, DRC and LVS clean with density
   * - Patched RTL with both copies at 0 against release 1.2, from a reset
     - 
     - equivalent
     - equivalent (``make adc-format-equivalence``), and the bad patch is shown different
   * - Bench, coverage and mutants on the patched RTL
     - 
     - every locked run and check passes unchanged, the added steps pass, release 1.2's bars hold
     - 12 runs pass with their added steps; coverage 99.2% of lines and 97.6% of branches; mutants 26 of 30 and 19 of 20, none drawn in the new logic
   * - Scan
     - 10 chains
     - new flops at the end of a top chain, the ECO's own record, scan shift passing on it
     - chain 8 (``scan_in[8]``) at 2,256 flops (2,252 in release 1.2) behind lockup ``scan_lockup_0_4``; the scan shift check passes on the ECO's record

Recovery on the west column's reset fell from +0.869 to +0.757 ns at the slow corner, because the
active copy's two flops load that net. It is the chip's worst recovery and is met.

For the test program
--------------------

Chain 8 is four flops longer than in release 1.2. Its last four flops are, from ``scan_in[8]``
on, ``u_adc_format.active[1]``, ``u_adc_format.active[0]``, ``u_registers.adc_format[1]`` and
``u_registers.adc_format[0]`` in the order of the ECO's chain record, which ``make signoff``
writes to ``build/flow/giresun_rx/adc_format/scan_chains.txt``. Every other chain is unchanged.

What failed or was not run
--------------------------

- ``make signoff`` on the clean clone failed its own checks part, which never started: each of
  its parallel makes made the patched copy, and two of them patched one copy twice. The fix
  (commit a07a4a3) changes only that recipe, and the own checks ran on run 61's build after it.
  The sign-off command's whole runs and the proofs of that ``make signoff`` passed.
- No drawn mutant tests the new logic; nine hand-made faults stand in for it
  (:doc:`eco_adc_format`).
- The proof of the patched RTL covers format 0 in ``func`` mode.
- The chip's placed cell count (91,445) and the east column's share stay open, as in release
  1.2; the ECO changes neither.
