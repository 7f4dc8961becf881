ADC format ECO
==============

Release 1.3 adds ``ADC_FORMAT`` (0x1E: offset binary and swapped I and Q) as a functional ECO on
release 1.2's routed chip. The RTL, bench and model changes are the patches in ``eco/``, and the
layout change is ``make giresun_rx-adc-format`` on release 1.2's database after its timing ECO.
The partition is not touched. Figures below come from run 60, the ECO on the local rebuild of
release 1.2 (the same database as run 58's) and the whole run of ``giresun_rx_adc_format`` on
it, unless they name another run.

The patch
---------

- ``eco/rtl.patch`` adds the written copy ``u_registers.adc_format`` with its read-back at 0x1E,
  and the unit ``u_adc_format``: the active copy, loaded on ``channelizer_restart``, and a
  2-to-1 selection and two inversions on the word into the delay line.
- ``eco/tb.patch`` adds steps after the locked checks of the ``spi``, ``adc_reset`` and
  ``rst_mid`` runs. They check the read-back and the unused bits, a write during offset-binary
  traffic that waits for the requested ``adc`` reset and then both corrections, and swapped I
  and Q after an ``adc_clk`` stop, with ``rst_n`` clearing both copies. The stimulus is the
  ``stop`` case's own packets, converted in the bench into the format under test, so no case
  file changes. The three runs take 3.2 s more together (single thread, median of three).
- ``eco/model.patch`` adds the converter-side format encoder and two model tests: the
  offset-binary codes, and the mirror of every bin b to (12 - b) mod 16 with its phase steps
  reversed, on the model's channelizer.

No mutant of the sign-off command's draw falls in the new logic (26 of 30 and 19 of 20, the same
survivors as release 1.2). Nine faults were made by hand in the new logic instead (a format that
acts at once, one never loaded, no swap, offset binary on one byte only, either copy without its
reset, a 5-bit address decode, a write on any access, unmasked read bits), and each fails a step
of the patched bench. They are not kept as tests of their own.

The proof
---------

``make adc-format-equivalence`` proves the patched RTL equal to release 1.2's at the chip's ports
from a reset, with both copies of ``ADC_FORMAT`` held at 0 (:doc:`adc_format_equivalence`). The
checker holds only inputs at a constant, so each copy's flop output is driven from a new input
held at 0, after the patched netlist is proved equal to its RTL. The proof takes about 80 s on
four threads, and ``make adc-format-equivalence-bad`` shows a patch that inverts bit 7 under
format 0 failing it. Formats other than 0, ``shift`` mode and the routed netlist are outside this
proof. The routed netlist is compared with the patched RTL by the sign-off command's ``equiv``
and ``rtl`` checks.

Database steps
--------------

Each step reads the database of the one before it and saves its own, with a list of what it
changed.

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
     - Result
   * - patch
     - finds the changed registers between the two synthesized netlists by random simulation and a proof, and maps their new logic onto the chip's nets
     - 15,801 register and macro inputs proved unchanged; changed: ``u_channelizer.line[0..15]`` and ``u_registers.read_data[0..1]``, and 4 new flops; 32 new gates, 1,190 points of the patch proved
   * - 1 netlist
     - adds the gates and flops, reconnects the changed inputs, sweeps what nothing reads, and taps the five nets with less than 0.8 ns of setup slack through a buffer beside their driver
     - one cell swept (``hold9050``, a hold buffer on a delay-line input); ``read_data[k]`` keeps the old read mux and adds a term of 9 inputs
   * - 2 scan
     - puts the new flops at the end of chain 0 (``scan_in[8]``), behind a lockup latch from the host tree, and writes the ECO's chain record
     - chain 0 from 2,252 to 2,256 flops, lockup ``scan_lockup_0_4``
   * - 3 clock
     - hangs each new flop on a ``core_clk`` leaf within 100 um that drives fewer than 8 sinks
     - three on existing leaves, one (``u_adc_format.active[1]``) on a new leaf buffer ``adc_format_clock_leaf``
   * - 4 place
     - places the new cells beside their targets with every start cell locked, and refills the gaps
     - 255 fill cells displaced, 22 new ones; every cell within 14 um of its target but one repair buffer (102 um, kept out of the north band's region)
   * - 5 route
     - incremental global route, detailed route and antenna rounds
     - 101 nets routed again in the last round, 0 antenna violations
   * - finish
     - report, GDS, sign-off database, seal ring and metal fill, as for the chip
     - the fill takes 12 of the step's 14 minutes on 8 threads

The run is deterministic: two runs from release 1.2's database gave the same DEF, netlist, chain
record and counts.

Counts
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - Cells added
     - 50: 4 flops, 32 gates, 5 tap buffers, 6 repair buffers, the lockup latch and its tie, 1 leaf buffer
   * - Cells removed
     - 1
   * - Cells resized
     - 0
   * - Start cells moved
     - 0
   * - Nets rerouted
     - 161: 50 new, 1 removed, and the rest changed or moved by the router
   * - Fill cells displaced
     - 255 (22 added)

Timing before and after
-----------------------

Setup and hold at every scene on the ECO's own extraction, from release 1.2's database to the
changed chip (``make giresun_rx-adc-format-report``), in ns.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, slow
     - +0.370
     - +0.359
     - +0.287
     - +0.289
   * - func, typical
     - +3.073
     - +3.010
     - +0.173
     - +0.174
   * - func, fast
     - +3.484
     - +3.484
     - +0.099
     - +0.099
   * - func, slow at revision 0.1.4
     - +0.154
     - +0.155
     - +0.192
     - +0.194
   * - shift, slow
     - +0.281
     - +0.277
     - +0.287
     - +0.289
   * - shift, typical
     - +3.895
     - +3.893
     - +0.173
     - +0.174
   * - shift, fast
     - +5.756
     - +5.755
     - +0.099
     - +0.099
   * - shift, slow at revision 0.1.4
     - +0.232
     - +0.228
     - +0.192
     - +0.194

The worst new path ends at ``u_registers.read_data[0]`` (+0.373 ns slow, +0.192 ns at revision
0.1.4). The first placement of the patch, without the tap buffers, loaded the register file's
address nets with the decode's wire and read +0.211 ns at sign-off's worst scene, so every net
with less than 0.8 ns of slack now feeds the patch through a buffer beside its driver.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result (run 60)
   * - ``giresun_rx_adc_format``, whole run
     - SIGNOFF PASS, 31 checks passed (``record`` written on this first run; run 61 compares it, :doc:`release_1_3`)
   * - Setup and hold at sign-off
     - setup +0.275 ns (``shift`` at the slow corner), hold +0.099 ns; power 90.520 mW on the ``workload`` run
   * - ``frozen``
     - 7 of 7 items passed; placement allows the one removed cell and the clock tree the six new sinks
   * - Flat timing (own check)
     - setup +0.359 ns func and +0.277 ns shift at the slow corner, hold +0.069 ns, recovery +0.757 ns, removal +0.149 ns
   * - ``kit_revision`` (own check)
     - flat setup at revision 0.1.4 +0.155 ns (channelizer, 29 stages), hold +0.049 ns, recovery +0.666 ns, removal +0.118 ns
   * - Skew and insertion (own check)
     - core_clk and scan_clk 0.405 ns, host_clk 0.066, adc_clk 0.046, spi_clk 0.009; insertion top 2.896 ns, partition 2.917 ns
   * - Four-state runs after reset, clock stop
     - 0 unknown samples at both levels; the clock-stop netlist run captures the next packet whole on 13 of 13 channels
   * - Scan shift
     - 10 chains, 18,747 flops, chain 8 at 2,256 flops as the ECO's record gives it
   * - Layout targets
     - top utilization 51.85% (51.81% in release 1.2), one open item as listed
   * - Placed cells
     - 91,445 at placement as in release 1.2 (the ECO places after it); routed cells with a signal pin 99,739 against 99,690

What failed or was not run
--------------------------

- No drawn mutant tests the new logic. The hand-made faults above stand in for it, and no other
  seed of the mutant draw was run.
- The optional bench step with an uncorrected swapped stream was not written: the only
  long-preamble 1 Mb/s packet of the cases shares the air with packets whose mirrored payloads
  the bench can't predict. The model test covers the mirror.
- The proof covers format 0 in ``func`` mode only.
- Two repair buffers on the long scan nets sit in the north band's open rows, and one repair
  buffer is 102 um from its target.
