Release 1.2
===========

Release 1.2 is tag v1.2. Its design and flow are those of commit fb61468, and the commits after
it change only records, pictures, documents and measurement scripts. It brings the top back
within its utilization and gives the chip a setup margin at the kit's later revision of the standard cells, while
keeping everything that release 1.1 holds fixed: the locked bench and its cases, the 7.5 ns core
clock and the 40 ns scan clock, the die outlines, pins and pad order, the 12 SRAMs, ``TAPS``, the
budgets and limits, and the power targets. The RTL was reopened for this job and frozen again at
commit 3de7fe2 (:doc:`rtl_freeze`). Its build is run 58, made from a clean checkout with
``build/`` empty, and run 59 ran the sign-off command's release bars on that build. Every figure
below comes from runs 58 and 59 unless it names another run. Run 49 is release 1.1's build.

What changed
------------

- The partition's output word pins load one cycle after the back end's chunk word loads, in place
  of a 32-bit comparison. The other thirteen comparison enables stay, because the proof at the
  ports could not follow them once replaced (:doc:`enable_proofs`, run 53).
- The SRAMs' constant pins share their ties at both levels, up to 8 pins within 40 um a tie, and
  the shared nets are kept from later repairs: the top's 1,016 pins take 168 ties and a
  partition's 522 take 86.
- The chip's routed clock balance holds each chain within its branch's launch slack
  (:doc:`tie_sharing_trace`, run 51).
- Delay cells on the ``rst_n`` pad's tree meet ``shift`` removal on the reset side before the ECO
  (:doc:`shift_reset_removal`, run 52).
- The chip's ECO also times the slow corner with the kit's later revision of the standard cells,
  and repairs setup to 0.15 ns.

Runs
----

Run 56 cloned commit b565363 into an empty folder and ran ``make signoff SIGNOFF_THREADS=8``.
Its own checks passed, but the partition's whole run and its release bars (run 57) failed the
sign-off command's ``record`` check on one figure: "wire_length_um: 7.7837e+05, recorded as
7.9748e+05 (within 1.59e+04)", since the shared ties take 436 tie nets out of each partition. The
routing check was run again on run 56's build with ``--record`` at both levels, which renewed the
two wire lengths in ``runs/signoff.csv`` and nothing else (commit a6af3a6), and run 56 was
stopped before its chip's whole run ended. Run 58 is the same design from a clean clone of commit
fb61468, and its layouts equal run 56's.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Both levels built to GDS, the chip sealed and filled (run 58)
     - done; the layouts equal run 56's (576,490 um2 of cells at the top, 358,110 um2 in the partition)
   * - ``demod``, whole run
     - SIGNOFF PASS, 30 checks passed, ``record`` among them
   * - ``giresun_rx``, whole run
     - SIGNOFF PASS, 31 checks passed, ``record`` among them (17 of 17 figures within its bounds)
   * - Own checks
     - every check passed (12 checks; the placed cell count and the east column's share reported open, as the open items list them)
   * - ``make handoff`` and ``make handoff-check``
     - 34 files with their checksums and the commit in the manifest; the read test passed 12 timing runs (worst setup +0.279 ns, hold +0.068 ns) with 0 faults, with the sign-off command's folder hidden
   * - ``make handoff-check-bad``
     - 9 of 9 bad copies fail, each for its own fault
   * - ``demod``, ``--release`` (run 59)
     - SIGNOFF PASS, 30 checks passed, beside the partition's whole run
   * - ``giresun_rx``, ``--release`` (run 59)
     - SIGNOFF PASS, 31 checks passed, beside the chip's whole run
   * - ``make gate-enables``, ``make partition-excess``, ``make power-scenarios`` on run 58's build
     - passed; figures below
   * - ``make shift-removal`` on run 58's database (from the commit after, with run 58's files)
     - no reset pin misses ``shift`` removal before the ECO

Both release runs printed the note that the release bars add, "the kit's extra
rules were not run: this is a release of over 10,000 cells". The verdicts are in
``runs/verdicts/`` (``*_run58.txt``, ``*_release_run59.txt``, and ``demod_run56.txt`` with the
failed record).

Targets of the job
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 49)
     - Release 1.2 (run 58)
     - Target
   * - Top's routed utilization (own check ``layout_targets``)
     - 52.17%
     - 51.81%
     - at most 52% (met; ``utilization_giresun_rx`` leaves ``signoff/pending``)
   * - Partition's routed utilization (own check ``layout_targets``)
     - 53.72%
     - 53.36%
     - at most 54% (met)
   * - Flat setup at revision 0.1.4 (own check ``kit_revision``)
     - +0.018 ns
     - +0.154 ns
     - at least +0.100 ns (met)
   * - Setup at sign-off
     - +0.276 ns partition, +0.224 ns chip
     - +0.337 ns partition, +0.279 ns chip
     - no less than release 1.1's (met)
   * - ``shift`` removal before the chip's ECO (``make shift-removal`` on the routed database and the ECO's extraction)
     - 635 of 4,705 reset pins miss at the slow corner (worst -2.426 ns), 984 at the fast one (-1.098 ns)
     - none misses; worst +0.459 ns (slow) and +0.149 ns (fast)
     - met before the ECO
   * - Hold buffers in the chip's ECO (``RSZ-0032`` in its log)
     - 307, for 957 endpoints that missed hold or removal at its start
     - 348, for 32 endpoints
     - counts given
   * - Power, chip / partition / top's own
     - 90.461 / 13.278 / 37.350 mW
     - 90.444 / 13.428 / 36.732 mW
     - at most 100 / 15.5 / 38 mW (met)

The ECO's hold buffers rose although its hold endpoints fell from 957 to 32. On run 58 the hold
repair started from -0.024 ns at the FIFO read pointer synchronizers' first stages in ``shift``
and went on padding to its margin, over eight scenes in place of six, since the ECO now also times
the later revision's slow corner in both modes (its ``shift`` hold read -0.072 ns before the
repair). None of the 348 sits on a reset pin's path that missed removal. The flat ``scan_clk``
skew, which the reset side leaves alone, is 0.404 ns (0.255 ns in release 1.1), from the routed
balance that now keeps to each branch's launch slack and held back seven branches on run 58.

The fourteen comparison gates
-----------------------------

Each row gives the gate's instances, the bits that release 1.1 compared, the enable in this
release, and the cells and area that serve only that enable in the synthesized netlist (``make
enable-cones``; before: run 49's synthesis, after: run 58's). The back end's chunk word
comparison now also feeds the output word's delay register, so it counts under neither gate
after. Slacks are the worst of a gate's instances, flat after the clock tree at the slow corner,
with the flow's standard cells (revision 0.1.3) and with the kit's later revision (0.1.4), from
``make gate-enables`` on run 58's build. At the release commit the measurement listed the
router's table gate in place of its inverse gate, so the inverse gate's slacks are read from the
worst enables that it lists beside them.

.. csv-table::
   :header: "Gate", "Instances", "Bits compared", "Enable in release 1.2", "Cells before", "Area before (um2)", "Cells after", "Area after (um2)", "Slack at 0.1.3 (ns)", "Slack at 0.1.4 (ns)"

   bin router's inverse and legality, 1, 65, comparison, 88, "1,194", 87, "1,181", +0.594, +0.346
   record FIFO's chunk word, 4, 30, comparison (copy of a partition pin), 161, "2,186", 163, "2,197", +0.786, +0.680
   record FIFO's write pointer and Gray count, 4, 9, comparison with the accept term, 53, 688, 52, 682, +1.169, +0.850
   record FIFO's decoded read pointer, 4, 9, comparison (follows a synchronizer), 48, 653, 48, 653, +0.878, +0.670
   record FIFO's read position, 4, 9, comparison, 48, 646, 48, 631, +1.706, +1.504
   record FIFO's level, 4, 9, comparison, 48, 653, 48, 653, +0.774, +0.465
   register file's read data at the partition pins, 4, 16, comparison (copy of a partition pin), 88, "1,176", 89, "1,183", +2.283, +2.202
   partition's read data pins, 1, 16, comparison, 22, 294, 22, 294, +3.850, +3.792
   partition's output word pins, 1, 32, the chunk word's load a cycle later (one register), 43, 582, 2, 58, +3.812, +3.753
   back end's chunk word, 1, 32, comparison (no load condition), 42, 559, 1, 9, +1.695, +1.505
   CCK correlator's level 2, 1, 86, comparison (level 1 loads every cycle), 119, "1,557", 119, "1,557", +1.330, +1.126
   CCK correlator's level 3, 1, 122, comparison, 169, "2,250", 166, "2,234", +0.437, +0.156
   decision stage's second stage, 1, 76, comparison, 104, "1,368", 102, "1,339", +1.315, +1.031
   decision stage's output register, 1, 13, comparison, 18, 236, 18, 240, +3.592, +3.522

The top's own 393 compared bits stay, and the partition's 377 become 345. The partition's
synthesized cells go from 13,557 to 13,540 and their area from 275,441 to 274,955 um2; the top's
synthesis reads the partition's new views and gives 25,665 cells (25,710 on run 49's views, in
the netlist that this script reads). Of the chip's gates, 63 of the top's 70 and 26 of the
partition's 157 take the level's reset in their enable, 167 in all, each an untestable stuck-at
fault (A-5 of the design review).

Cells and area by unit
----------------------

From ``scripts/power_breakdown.py`` on each level's whole run, before (release 1.1, run 49) and
after (run 58). Cells and area are the standard cells of the sign-off command's final netlist,
each unit with the cells that its registers' clock trees and fan-out cones give it, as its power
is shared out (tables in ``runs/power_breakdown_run49/`` and ``runs/power_breakdown_run58/``,
written by that script). The partition's SRAM units lost the ties that now share their pins.

The partition:

.. csv-table::
   :header: "Unit", "Cells before", "Area before (um2)", "Power before (mW)", "Cells after", "Area after (um2)", "Power after (mW)"

   ``u_front.u_chip``, "2,698", "85,952", "3.271", "2,667", "85,105", "3.335"
   ``u_front.u_interpolator``, "2,260", "41,300", "2.334", "2,267", "41,391", "2.328"
   ``u_front.u_samples``, "369", "3,136", "1.872", "153", "1,498", "1.865"
   ``u_front.u_detector``, "1,204", "30,181", "1.674", "1,198", "30,258", "1.704"
   ``u_back``, "491", "12,916", "0.826", "488", "12,771", "0.854"
   pin registers, "378", "9,556", "0.589", "428", "10,162", "0.593"
   ``u_front.u_agc``, "584", "11,052", "0.574", "594", "11,382", "0.614"
   ``u_front.u_cck``, "2,895", "47,198", "0.536", "2,887", "47,176", "0.532"
   ``u_front.u_input``, "222", "6,785", "0.442", "230", "6,836", "0.449"
   ``u_front.u_events``, "357", "10,028", "0.375", "358", "10,155", "0.379"
   ``u_front.u_control``, "162", "2,956", "0.244", "166", "2,958", "0.238"
   ``u_front.u_decision``, "1,396", "32,922", "0.173", "1,413", "32,953", "0.143"
   ``u_registers``, "391", "9,616", "0.095", "395", "9,478", "0.103"
   ``u_back.u_queue``, "142", "4,430", "0.092", "145", "4,447", "0.095"
   ``u_front.u_cordic``, "879", "11,336", "0.077", "874", "11,362", "0.086"
   ``u_front.u_cck_timing``, "924", "16,260", "0.045", "944", "16,248", "0.054"
   ``u_back.u_update``, "1,232", "20,996", "0.044", "1,226", "21,206", "0.044"
   ``u_back.u_state_ram``, "412", "3,485", "0.013", "199", "2,035", "0.013"
   ``u_back.u_chunk_gate``, "88", "987", "0.000", "52", "575", "0.000"
   ``u_out_word_gate``, "44", "587", "0.000", "2", "15", "0.000"
   ``u_back.u_event_gate``, "2", "19", "0.000", "2", "16", "0.000"
   ``u_rdata_gate``, "22", "295", "0.000", "22", "297", "0.000"
   ``u_reset_bypass``, "2", "22", "0.000", "2", "22", "0.000"
   (no unit), "2", "15", "0.000", "2", "15", "0.000"
   total, "17,157", "362,029", "13.278", "16,715", "358,358", "13.428"

The top, whose partition rows hold each partition's instance at its own power with the clock taps
and buffers of its nets:

.. csv-table::
   :header: "Unit", "Cells before", "Area before (um2)", "Power before (mW)", "Cells after", "Area after (um2)", "Power after (mW)"

   ``u_channelizer``, "17,271", "289,601", "25.141", "17,213", "287,008", "24.581"
   ``u_demod0``, "82", "694", "13.507", "87", "761", "13.693"
   ``u_demod1``, "79", "614", "13.422", "80", "618", "13.571"
   ``u_demod2``, "54", "442", "13.335", "55", "449", "13.486"
   ``u_demod3``, "54", "473", "13.332", "59", "502", "13.490"
   ``u_host_path.g_fifo``, "6,621", "106,344", "3.161", "5,849", "101,065", "3.241"
   ``u_adc_capture``, "1,708", "33,775", "2.100", "1,724", "34,278", "2.198"
   ``u_bin_router``, "3,118", "54,469", "1.978", "3,142", "54,419", "1.908"
   ``u_registers``, "3,096", "66,172", "1.767", "3,169", "66,147", "1.713"
   pin registers, "198", "7,943", "1.420", "195", "7,918", "1.358"
   ``u_reset_control``, "235", "4,638", "0.462", "236", "4,704", "0.477"
   pads, "0", "0", "0.265", "0", "0", "0.248"
   ``u_host_path.u_output``, "400", "7,111", "0.198", "458", "7,672", "0.187"
   ``u_trigger``, "136", "2,978", "0.151", "139", "2,840", "0.102"
   ``u_host_path``, "21", "578", "0.102", "25", "652", "0.083"
   ``u_core_reset``, "31", "598", "0.080", "35", "620", "0.063"
   ``u_spi_slave``, "283", "6,674", "0.033", "280", "6,501", "0.035"
   test control, "47", "512", "0.007", "52", "492", "0.009"
   (no unit), "32", "203", "0.000", "32", "203", "0.000"
   total, "33,467", "583,819", "90.461", "32,830", "576,847", "90.444"

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 49)
     - Release 1.2 (run 58)
   * - Setup, worst of both modes and every corner (sign-off)
     - +0.276 ns partition, +0.224 ns chip
     - +0.337 ns partition, +0.279 ns chip
   * - Hold (sign-off)
     - +0.055 ns partition, +0.092 ns chip
     - +0.068 ns partition, +0.099 ns chip
   * - Flat at revision 0.1.3, setup / hold / recovery / removal (own check ``flat_timing``)
     - +0.284 / +0.055 / +1.337 / +0.157 ns
     - +0.281 / +0.069 / +0.869 / +0.149 ns
   * - Flat at revision 0.1.4 (own check ``kit_revision``)
     - +0.018 / +0.030 / +1.239 / +0.154 ns
     - +0.154 / +0.049 / +0.780 / +0.115 ns
   * - Partition alone at revision 0.1.4, setup (own check ``kit_revision``)
     - +0.232 ns
     - +0.156 ns
   * - The chip's ECO, slow corner setup before and after (ECO log)
     - +0.215 and +0.291 ns
     - -0.003 and +0.374 ns; at revision 0.1.4 -0.120 and +0.154 ns
   * - Clock skew with 5% OCV, flat, slow (own check ``clock_skew``)
     - ``core_clk`` 0.255, ``scan_clk`` 0.255, ``host_clk`` 0.063, ``adc_clk`` 0.024, ``spi_clk`` 0.009 ns
     - ``core_clk`` 0.404, ``scan_clk`` 0.404, ``host_clk`` 0.067, ``adc_clk`` 0.046, ``spi_clk`` 0.005 ns
   * - Clock insertion from the pad's core-side pin
     - 2.968 ns partition, 2.913 ns top
     - 2.912 ns partition, 2.892 ns top
   * - Partition clock excess over its view (``make partition-excess``, slow / fast)
     - +0.175 ns slow on run 43, the flow's setting
     - +0.230 / +0.104 ns
   * - Placed cells (own check ``cells_placed``)
     - 94,435 (4 x 16,064 + 30,179); 102,095 routed
     - 91,445 (4 x 15,499 + 29,449); 99,690 routed
   * - Gate enables, worst at the slow corner (``make gate-enables``, revisions 0.1.3 / 0.1.4)
     - not run on run 49 (+0.284 ns on run 45's layout)
     - +0.437 / +0.156 ns, the CCK correlator's level 3 gate

The flat worst setup at 0.1.3 is the SPI output in ``shift`` (+0.281 ns, most of it the pad), and
in ``func`` a FIFO chunk word into its SRAM (+0.370 ns). At 0.1.4 the worst is a channelizer path
of 29 stages (+0.154 ns), which the ECO repaired to its 0.15 ns margin at that revision; the bin
router's inverse-table gate, release 1.1's worst, reads +0.594 and +0.346 ns. The partition has no
ECO, and alone it keeps +0.156 ns at 0.1.4, its worst path being the CCK correlator's level 3
enable.

The measured partition clock excess (+0.230 ns slow) is 0.055 ns above the flow's
``ECO_PARTITION_EXCESS`` of 0.175 ns, measured on run 43. The flow was left at 0.175 ns for this
release; the routed balance then sets the partitions' taps that much early, which is inside the
skew limit (the flat skew check measures 0.404 ns against 0.7 ns).

Power
-----

Power is the sign-off command's ``power_mw`` on the whole ``workload`` run at the typical
corner, the chip's counting each partition at the partition's own whole-run power.

.. csv-table::
   :header: "Class", "Partition, run 49", "Partition, run 58", "Chip, run 49", "Chip, run 58"

   registers, 6.708, 6.708, 19.361, 19.237
   clock tree, 2.952, 3.103, 8.539, 8.288
   combinational, 1.845, 1.844, 9.185, 8.957
   SRAMs and partitions, 1.772, 1.773, 53.112, 53.713
   pads, 0.000, 0.000, 0.265, 0.248
   total, 13.278, 13.428, 90.461, 90.444

The top's own logic draws 36.732 mW (37.350 mW in release 1.1). The partition's clock tree draws
0.151 mW more than in release 1.1 on a new placement, so each partition instance draws 0.15 mW
more, and the top's own logic 0.62 mW less (the channelizer 0.56 mW of it). All three stay within
their targets (at most 100, 15.5 and 38 mW).

The scenarios (``make power-scenarios`` on run 58's build, the partition's run first and the
chip's counting each partition at it), in mW:

.. csv-table::
   :header: "Scenario", "Partition, release 1.1 (run 46)", "Partition, run 58", "Chip, release 1.1 (run 46)", "Chip, run 58"

   band quiet, 12.007, 12.153, 72.557, 72.807
   ``adc_clk`` stopped, 7.853, 7.967, 46.919, 47.097

Mutants
-------

The mutant check ran on the first draft of the enables, on the frozen RTL before the freeze, and
in both whole runs of run 58. Every run caught the partition's 28 of 30 (18 of 20 in control
logic) and the chip's 26 of 30 (19 of 20), against bars of 85% and 70%, with the same survivors as
release 1.1, none in changed logic::

    partition 13 (all): rtl/demod_front_input.sv:64: u_front.u_input.fill[6] inverted in 'fill == RAM_DEPTH'
    partition 15 (all): rtl/demod_front_events.sv:77: u_front.u_agc.flush stuck at 0 in 'flush || !locked[entry]'
    partition 93 (control): rtl/demod_front_cck_timing.sv:113: '!rst_n' stuck at 1, in the logic of u_front.u_cck_timing.u_sum_gate.enable
    partition 101 (control): rtl/demod_front_events.sv:77: '!locked[entry]' stuck at 0
    chip 0 (all): rtl/demod.sv:63: u_demod2.sample_valid is never reset
    chip 7 (all): rtl/demod_front_cck.sv:60: u_demod2.u_front.u_cck.mode_held[0] stuck at 1 in 'mode_held == CCK55'
    chip 21 (all): rtl/demod_front_control.sv:42: u_demod2.u_front.u_control.symbol_fresh is never reset
    chip 31 (all): rtl/demod_front_input.sv:64: u_demod1.u_front.u_input.fill[3] inverted in 'fill + 7'd1'
    chip 108 (control): rtl/sync_2ff.sv:13: u_host_path.u_stop_ack_sync.q is never reset

The draft's runs (the output word, the CCK correlator's third level, the top unchanged) gave the
same figures and survivors. The one delay register that stays, ``out_word_due``, drew no mutant
in any of these runs, so the case of finding A-3 (a delay register never reset) was not met; had
it been drawn, it would change no output, since the output word and the chunk word are both 0
after the reset.

Open items
----------

``signoff/pending`` lists two own targets, each with its figure, cause and three attempts: the
placed cell count (91,445 against about 78,000) and the east column's share (69.2% against 80%).
The top's utilization is met and leaves the list. Neither item is a check of the sign-off
command, and both levels pass their release bars.

Noticed and not changed in this release:

- The proofs could follow only one of the fourteen enable changes (:doc:`enable_proofs`). The
  others would need invariants between banks that the equivalence checker does not find, or a
  prover that finds them.
- The routed balance holds seven ``core_clk`` branches back for their launch slack, and the flat
  ``core_clk`` skew rose from 0.255 to 0.404 ns, within its 0.7 ns limit.
- The measured partition clock excess (+0.230 ns slow) is above the flow's 0.175 ns setting.
- Before the ECO the chip's slow-corner setup reads -0.003 ns, and -0.120 ns at the later
  revision; the ECO repairs both, and the before figure moves by tenths of a nanosecond with
  small placement changes, as run 51 found.
- The bench's runs took 52 s (partition) and 53 s (chip) in the whole runs, over the 40 s
  that the sign-off command notes as slowing its gate-level simulation and mutant check.

Not run on this build: the mutant port proofs ``make mutant-equivalence-chip_7`` and
``-partition_93``, which stayed undecided on release 1.1's RTL, whose lines they cover are
unchanged.
