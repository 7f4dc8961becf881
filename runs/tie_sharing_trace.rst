Setup loss of the tie-shared placement
======================================

Run 48 shared the top's SRAM ties and gave part of the setup slack back as smaller cells in the
chip's ECO. Without the cell recovery, its placement read +0.146 ns of setup before the ECO and
+0.058 ns after it, against +0.215 and +0.291 ns on run 46's placement. Run 51 traces that loss.

Run
---

Run 51 is release 1.1's design (commit cb9136c) with run 48's tie sharing alone, built to the
chip's ECO with ``make giresun_rx-eco THREADS=4``. The partition and the chip up to the resized
placement were kept from run 49's build (the same database, byte for byte), and the build logged
"SRAM ties: 1016 pins, 168 ties kept beside their pins, 848 removed", as run 48 did. The ECO was
then replayed step by step from its own script, with the timing reported between the steps; the
replay gave the make run's figures exactly.

.. csv-table:: Worst ``func`` setup at the slow corner through the ECO's steps (ns)
   :header: "Step", "Release 1.1 (run 49)", "Ties shared (run 51)"

   before the ECO, 0.215, 0.146
   after the routed clock balance, 0.301, 0.048
   after the slew and capacitance repair, 0.304, 0.042
   after the timing repair, 0.291, 0.058
   after routing, 0.291, 0.058

Causes
------

The whole loss in the ECO (-0.098 ns) comes from the routed clock balance. The balance delays
each ``core_clk`` branch toward the latest one in whole cells, and adds a cell only where a branch
is more than 0.10 ns short, without looking at the paths it launches. On run 51 the launching
branch of the worst path (``clock_tap_west_north_0``, which clocks ``u_registers.access_address``)
was 0.159 ns short and took a drive-2 buffer, while the capturing branch (the read return gate of
``u_registers.read_data``) was 0.083 ns short and took none. The launch clock moved from 3.164 to
3.263 ns, and the slack fell from 0.146 to 0.048 ns. On run 49 both branches were short by more
than 0.10 ns and both took a cell, so the same step gained 0.086 ns there.

The lower figure before the ECO comes from the placement repair after legalization. Both builds
enter detailed placement with the same database, the tie step runs first, and the repair then
starts from a different placement (1,412 buffers removed, 3,414 resized and 940 inserted, against
1,348, 2,854 and 885). It rebuilt the register file's read path, whose address decode sits in
the west column beside ``u_demod0``, runs 1.15 mm south to the read data pins of ``u_demod2`` and
comes back north to the read mux. On that return wire a drive-2 buffer drives 0.297 pF with a
0.946 ns slew. The placement estimate showed no problem, and only the routed extraction does:

.. csv-table:: Slack of ``u_registers.read_data[6]`` (ns)
   :header: "Build", "Placed", "Clock tree", "Routed, estimate", "Routed, extracted"

   release 1.1 (run 49), 1.097, 0.928, 1.097, 0.699
   ties shared (run 51), 0.909, 0.722, 0.719, 0.146

None of the cells on that path is near an SRAM or its ties. A sample with at most 6 pins a tie
instead of 8 came out at +0.203 ns before the ECO, with its worst path elsewhere (from ``u_demod1``
to FIFO 1's chunk word gate), so the figure moves by about 0.1 ns with small placement changes.

Hold buffers play no part. When the ECO's hold repair began, functional hold was already met
(+0.283 ns slow, +0.053 ns fast), so every hold buffer served the ``shift`` scenes, and none sits
on a path with little functional setup slack. Run 51's ECO added 227 hold buffers: 69 at the FIFO
read pointer synchronizers' first stages, 38 at FIFO SRAM inputs, 30 at the ADC input registers,
about 32 at scan inputs in ``u_registers``, 10 at FIFO chunk word registers and 8 on the ``rst_n``
branch to the SPI slave. Run 49's ECO added 307, about 40 of them on reset nets.

Fix
---

The routed clock balance now holds each branch's chain within the worst setup slack of the cells
that the branch clocks, in both modes, less the chip's worst slack before the balance (or the
ECO's margin, whichever is larger) and 0.1 ns, since a chain was measured up to 0.08 ns slower
than its cells' median delays (``flow/giresun_rx/routed_clock.tcl``). With it, run 51's ECO
keeps +0.146 ns and adds 201 hold buffers. The sign-off command's slack check on that database
gave +0.147 ns of setup and +0.092 ns of hold, and its clock checks passed. The placement
sensitivity of the read path is not fixed by this, so tie sharing alone still read less than
release 1.1's +0.224 ns. The chip's ECO therefore also repairs to a margin of 0.15 ns, at the
slow corner of both revisions of the standard cells, and the release build judges the result
(:doc:`release_1_2`).

Not run on run 51: the whole sign-off, the own checks other than the clock skew check (core_clk
0.312 ns against 0.7 ns), equivalence and the decks.
