Hand-off views and their read test
==================================

Run 33 builds the hand-off from the layout of run 28 and reads it back as a new user would. The
build is run 28's (``make giresun_rx-fill`` and ``make demod-views``), whose stages all kept their
results. Its chip GDS has the same checksum (``98e30de6``) as the hand-off first collected from
it. ``make handoff THREADS=4`` ran at commit 2b00244 on a clean tree in 102 s, and
``make handoff-check-bad THREADS=4`` after it, in 247 s.

What make handoff builds
------------------------

The hand-off of run 28 had one SPEF per level, the flow's own extraction, the flat timing
check's whole report as the reset result, a manifest without the commit, and a pad order sorted
by side without directions. We changed four things:

- Each level is extracted again for the slow, typical and fast corners, each in a session of its
  own, from the final database that sign-off reads, with the kit's pattern rules and sign-off's
  cut resistances. The capacitance, to ground and coupling alike, is scaled by 1.12 at slow and
  0.88 at fast after extraction, as sign-off scales it. The typical files equal sign-off's own
  extraction of run 28 (its ``parasitics/typ_1p20V_25C.spef`` of both levels) line for line after
  the header. The six extractions took 4 to 5 s each for the partition and 12 to 14 s for the chip.
- The two reset results are short reports, each ending with its verdict.
- The manifest gives the commit (``git rev-parse HEAD`` and ``git describe --dirty``).
- The pad order runs clockwise from the north-west corner, with each pad's cell, signal,
  direction and drive, and is held to the plan's pinout. The same script writes the pad tables of
  the integration notes.

.. list-table::
   :header-rows: 1

   * - View
     - Run 28's hand-off
     - Run 33
   * - Parasitics
     - one file a level, the flow's extraction (partition 110.7 pF, chip 550.3 pF of net
       capacitance)
     - three a level; partition 92.5, 105.1 and 117.7 pF, chip 394.9, 448.8 and 502.7 pF at fast,
       typical and slow
   * - Reset results
     - the flat check's report (9,195 bytes) and the simulation's verdict line
     - 548 and 353 bytes, each with its verdict
   * - Manifest
     - checksums and absolute sources
     - checksums, sources in the repository, commit 2b00244, clean
   * - Read back
     - not read
     - ``make handoff-check``, 0 faults

The kit also carries minimum, nominal and maximum OpenRCX rule files. On the partition they gave
219.1, 249.2 and 278.1 pF against 105.1 pF from the pattern rules that sign-off uses. Their spread
is the same 12%, but their level is that of another extractor's calibration, so they were read
once for this comparison and are not used.

Reading it back
---------------

``make handoff-check`` reads ``build/handoff/`` alone, with the kit's I/O and SRAM Liberty and
its layer properties from ``PDK_ROOT``. The standard cells' Liberty is the flow's copy of the kit's, the
one that both levels were built and signed off with. It timed both levels in both modes at slow
and fast in OpenSTA, in 33 s on four threads. The chip's figures equal sign-off's of run 28 to
the picosecond (+0.648 and +0.289 ns of setup in func and shift at slow, +0.310 and +0.097 ns of
hold at slow and fast)::

    manifest: 21 files, commit 2b00244c25f6cb1ee28a5b64f49db4fd8604a1af
    views: demod has 112 signal ports in its netlist, LEF and three Liberty corners
    views: giresun_rx parasitics, slow 502.7 pF, typ 448.8 pF, fast 394.9 pF
    results: reset timing: worst recovery or removal +0.165 ns, PASS
    gds: seal ring on EdgeSeal (39/0), 2532.60 x 3776.60 um
    gds: demod lies within the abstract's 1569.6 x 669.06 um outline
    timing: giresun_rx slow shift  setup +0.289 ns, hold +0.310 ns; without parasitics 58 pad nets and 136 nets without loads; 450 antenna diodes not in the netlist
    timing: giresun_rx fast func   setup +3.404 ns, hold +0.097 ns; without parasitics 58 pad nets and 136 nets without loads; 450 antenna diodes not in the netlist
    timing: demod slow func        setup +0.364 ns, hold +0.209 ns; without parasitics 0 pad nets and 74 nets without loads; 2 antenna diodes not in the netlist
    timing: demod fast func        setup +1.492 ns, hold +0.072 ns; without parasitics 0 pad nets and 74 nets without loads; 2 antenna diodes not in the netlist
    handoff_check: 8 timing runs, worst setup +0.289 ns, worst hold +0.072 ns, 0 faults PASS

The first reading of the partition gave +0.337 ns of setup against sign-off's +0.363 ns. Its
constraints set the port budgets from the clocks' mean arrival, which was then taken before any
parasitics were read. With the SPEF read before the constraints and again after them, as sign-off
reads them, the partition gives +0.364 ns, within 1 ps of sign-off.

With the standard cell Liberty of ``PDK_ROOT`` in its place (revision 0.1.4 against the flow's
0.1.3), the same views give a worst setup of +0.238 ns (chip, shift, slow) and a worst hold of
+0.055 ns (partition, fast). Both still pass, but an integrator on the newer files will not see
sign-off's figures.

Bad inputs
----------

``make handoff-check-bad`` copies the hand-off as links, breaks one view in each copy, writes the
manifest as if the broken view had been built, and requires the read test to fail for that
view's fault. A seventh case swaps the ``trigger`` pad with the north edge's first ``VSS`` pad in
a copy of the chip's final DEF. Every case failed as it must::

    liberty_pins: a partition Liberty whose pin crc_pass is named crc_passed: failed as it must (fault: lib/demod_slow.lib's pins and the netlist's ports differ: ['crc_pass', 'crc_passed']; ...)
    liberty_corner: the slow Liberty in place of the fast one: failed as it must (fault: lib/demod_fast.lib is the library demod_slow; ...)
    spef_level: the partition's SPEF in place of the chip's at the fast corner: failed as it must (fault: spef/giresun_rx_fast.spef is the extraction of demod; ...)
    no_seal_ring: the chip's GDS before its seal ring and fill: failed as it must (fault: gds: no seal ring on EdgeSeal (39/0): 0 merged polygons; ...)
    missing_corner: no fast Liberty of the partition: failed as it must (fault: lib/demod_fast.lib is missing from the manifest; ...)
    checksum: a changed constraint file with its old checksum: failed as it must (fault: sdc/giresun_rx_func.sdc does not match its checksum; ...)
    pad_edge: the trigger pad swapped with a north supply pad: failed as it must (pad order: trigger (u_pad_trigger) is on the north edge, the pinout gives east; ...)
    handoff_bad: 7 of 7 bad inputs failed PASS

The wrong-level SPEF also left 58,443 drivers without parasitics in both fast runs, and the
renamed Liberty pin stopped the timer on the chip at slow.

Open
----

- The reset timing result comes from the flat timing check, which reads the flow's one extraction
  of each level at both corners, not the corner files of the hand-off.
- The final netlists leave out the antenna diodes (450 at the chip, 2 in the partition), whose
  pins the SPEF names. A timer warns about each and drops it. The read test counts them and fails
  on any other missing instance.
- The partition's constraints source the sign-off command's SDC helper from its installed place,
  so an integrator without it must replace the mean arrival that it computes.
- No sign-off check ran again in this run, so the sign-off figures in the integration notes
  remain run 28's.
