Clock mux regions
=================

Runs 63 to 65 laid out both levels from the RTL that holds ``ADC_FORMAT``, before the partition's
mends, to see whether the chip's flow still closes once the register and its correction are placed
with the rest of the top rather than patched onto release 1.2's routed chip.

Run 63 built both levels with ``make giresun_rx-eco-signoff-db THREADS=8`` from commit 6352c39.
The chip's timing ECO reported a shift-mode setup slack of +0.019 ns at the slow corner and
-0.060 ns at the kit's later cell revision, against +0.281 and +0.232 ns in release 1.2, and the
sign-off command's slack check (``--only slack``) read::

    output_setup/shift/slow_1p08V_125C  0.017412 ns, u_spi_slave.miso_launch$_DFF_NN0_/Q to spi_miso

The path launches on the falling edge of ``scan_clk`` behind the ``spi_clk`` mux's test input,
which the clock balance delays until the mux's registers meet the top's shift target. That target
had risen from 3.198 to 3.483 ns, and the mux now took four delay cells where it took three and a
half. The target is raised to the earliest mean that each muxed tree reaches in shift, and the
``host_clk`` tree's earliest was 3.483 ns, because its mux had been placed at x = 609 um, 1.6 mm
west of its pad and of the east column's 386 host registers (``Clock balance:`` lines of the tree
step's log).

Run 64 rebuilt release 1.2 (tag ``v1.2``) with the same tools in a clone of its own, to tell the
tools from the design. Its chip ECO gave release 1.2's figures again (+0.374 ns func and +0.281 ns
shift at the slow corner, +0.154 and +0.232 ns at revision 0.1.4), with the ``host_clk`` mux at
x = 2,252 um, beside its pad. The global placer sees no clock net, so a mux goes where its select
and test inputs pull it, and the new RTL moved it.

The floorplan's macro step now holds each clock mux that no fence holds (the ``adc_clk`` and
``host_clk`` muxes; the ``spi_clk`` mux is in the north band's fence) in a 20 um region at the
core's edge beside its own clock's pad (``flow/macro_place.tcl``). Run 65 is run 63 with that
change:

.. list-table::
   :header-rows: 1

   * - Chip ECO, after repair
     - Run 63
     - Run 64 (release 1.2)
     - Run 65
   * - host_clk mux at
     - (609, 2,548) um
     - (2,252, 2,529) um
     - (2,237, 2,520) um, region beside its pad
   * - shift target
     - 3.483 ns
     - 3.198 ns
     - 3.237 ns
   * - setup, func, slow
     - +0.521 ns
     - +0.374 ns
     - +0.471 ns
   * - setup, func, revision 0.1.4
     - +0.155 ns
     - +0.154 ns
     - +0.181 ns
   * - setup, shift, slow
     - +0.019 ns
     - +0.281 ns
     - +0.289 ns
   * - setup, shift, revision 0.1.4
     - -0.060 ns
     - +0.232 ns
     - +0.237 ns
   * - hold, worst scene
     - +0.097 ns
     - +0.099 ns
     - +0.094 ns

These are the ECO's own figures on its extraction, not the sign-off command's. The partition's
mends followed in run 66 with the regions in place.
