ADC format equivalence with release 1.2
=======================================

The ADC format ECO keeps ``ADC_FORMAT`` (0x1E) twice: the written copy in the register file
(``u_registers.adc_format[1:0]``), which reads back, and the active copy
(``u_adc_format.active[1:0]``), which loads at ``channelizer_restart`` and steers the swap and the
inversion in front of the channelizer's delay line. With both copies at 0 the chip must do what
release 1.2 does in ``func`` mode. ``make adc-format-equivalence`` proves that at the chip's ports
from a reset, against release 1.2's RTL (commit 3de7fe2), and takes about 80 s on four threads.

How the proof runs
------------------

The proof uses the register equivalence recipe of the earlier releases (:doc:`enable_proofs`).
Each side is synthesized with the chip's settings and proved equal to its own RTL first, the
pads are read as buffers on both sides (:doc:`chip_equivalence`), and the partitions and SRAMs
are compared at their pins. Both netlists are then compared in mode reset with registers free,
``rst_n`` held for three clocks, and ``scan_en`` and ``test_mode`` held at 0. The target patches
a copy of its own under ``build/adc_format_equivalence/``, so that it never races the flow's copy.

The checker holds only top inputs at a constant, and it believes nothing in its hint files, so
neither a constant in the job nor an invariant in a hint can hold a register inside the chip. We
hold the copies at the netlist instead:

- The register record of the patched netlist names the flop of each of the four bits. Every
  bit must be kept in a flop of its own with the same polarity, or the run stops, because a
  complement would be held at 1.
- In a copy of that netlist the output net of each flop is driven from a new input
  ``held_registers[3:0]``, and the job holds that input at 0. Release 1.2's netlist gets the
  same input, which nothing reads.

This is sound because the patched netlist is proved equal to the patched RTL before the cut,
and all four registers reset to 0. A chip whose ``ADC_FORMAT`` is never written with a value
other than 0 therefore holds exactly these four nets at 0 from power-up on. The patched RTL is
not changed.

Results
-------

The rows after the first two were run once by hand with the variables shown, to see what the
hold rests on.

.. list-table::
   :header-rows: 1

   * - Run
     - Held at 0
     - Mode
     - Result
     - Proof
     - Whole target
   * - ``make adc-format-equivalence``
     - both copies
     - reset
     - equivalent
     - 2.9 s
     - 1 min 20 s
   * - ``make adc-format-equivalence-bad``
     - both copies
     - reset
     - differs, target passes
     - 4.3 s
     - 1 min 18 s
   * - ``ADC_FORMAT_HELD=u_registers.adc_format``
     - written copy
     - reset
     - equivalent
     - 10.2 s
     - 1 min 18 s
   * - ``ADC_FORMAT_EQUIVALENCE_MODE=strict``
     - both copies
     - strict
     - equivalent
     - 0.7 s
     - 1 min 19 s
   * - ``ADC_FORMAT_HELD=``
     - none
     - reset
     - differs
     - 913 s
     - 16 min 24 s
   * - ``ADC_FORMAT_HELD`` naming ``u_adc_format.format``
     - none
     - reset
     - stopped before the proof
     -
     - 1 min 15 s

Each proof compares 15,809 points, among them the 12 outputs and 1,472 pins of the partitions
and SRAMs. Release 1.2's netlist holds 4,775 storage elements and the patched one 4,779, the
difference being the four flops of ``ADC_FORMAT``. Holding the written copy alone is enough,
since the active copy loads only from it, and the proof then shows the active copy at 0 too. The
strict run pairs every other register one to one with a register of release 1.2. Without a hold
the checker finds a run in which the active copy leaves 0, and the word into
``u_channelizer.line[15:0]`` then differs in every bit (frame 846).

Of the 80 s of the target, synthesis of the two sides takes about 41 s and the two links about
35 s. The proof itself takes under 3 s, against about ten minutes for the chip's proofs against
release 1.1 on the same four threads.

The lines of the passing run::

    held at 0: u_adc_format.active[0] (u_adc_format.active[0]$_DFFE_PN0P_/Q) from held_registers[0]
    held at 0: u_adc_format.active[1] (u_adc_format.active[1]$_DFFE_PN0P_/Q) from held_registers[1]
    held at 0: u_registers.adc_format[0] (u_registers.adc_format[0]$_DFFE_PN0P_/Q) from held_registers[2]
    held at 0: u_registers.adc_format[1] (u_registers.adc_format[1]$_DFFE_PN0P_/Q) from held_registers[3]

Bad input
---------

``tests/mutants/bad_adc_format.patch`` is a deliberate fault. It inverts bit 7 of the word when
``active[0]`` is 0, so that format 0 no longer passes the word unchanged. Its target passes only
when both links hold and the checker shows a difference. An undecided or refused proof fails it::

    the designs differ at u_demod3.in_i[9] in frame 142; suspect cell _36898_ (sg13g2_a22oi_1)
    differs: u_channelizer.line[7]$_DFF_PN0_:data / u_channelizer.line[7]$_DFF_PN0_:data, values [1, 0]
    the designs differ, as expected

Left unchecked
--------------

- Any format other than 0. The testbench's new steps cover those.
- ``shift`` mode. The scan outputs are taken off both sides and ``scan_en`` and ``test_mode`` are
  held at 0, and the new flops lengthen a chain, so equality with release 1.2 is claimed in
  ``func`` mode only.
- Glitches on clocks and resets, and the crossings between the clocks, as in every register
  proof of the chip.
- The ECO's routed netlist. The sign-off configuration of the changed chip proves it against
  the resynthesized patched RTL.
