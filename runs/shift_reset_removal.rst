Shift removal on the reset side
===============================

In ``shift`` every reset pin follows the ``rst_n`` pad, which the tester releases with the scan
clock's edge (0 ns minimum input delay), while the balanced trees clock the registers about
3.3 ns later. Before the chip's ECO, release 1.1's routed database missed removal from the pad to
the SPI slave's registers by up to 2.426 ns at the slow corner, and the ECO's hold repair covered
it. Clocking those registers earlier would break the 0.7 ns skew limit and move the misses to
their chain's shift hops, so removal is met on the reset's side. Run 52 is that change on
release 1.1's design, built to the ECO with ``make giresun_rx-eco THREADS=4``.

Cause
-----

The repair after the clock tree times both modes and sees removal checks. On run 49 it put six
delay cells straight after the pad's output and six more on the SPI slave's branch, and the
clock tree stage read +5.22 ns of removal at ``u_spi_slave.read_toggle``. The repair at global
routing then took all twelve out again ("Removed 85 buffers"): that stage reads the functional
constraints alone, where the same cells are plain buffers on a path with about 25 ns to spare.
Nothing after global routing times ``shift`` until the ECO. The misses were not the SPI slave's
alone: at the routed stage 635 reset pins missed ``shift`` removal at the slow corner and 984 at
the fast one, among them the reset synchronizers and the regions behind the bypass muxes.

Fix
---

``flow/giresun_rx/shift_reset.tcl`` runs at the end of the clock balance, before the repair after
the tree. It walks the pad's buffer tree in ``shift`` and puts a delay cell in front of the loads
of a net that miss, where a buffer counts as missing only if every load behind it misses, so each
cell sits as high in the tree as its loads need it. For a bypass mux the load is its test input,
so that region is delayed in ``shift`` alone. Each cell is sized to the smallest shortfall among
its loads, the walk repeats on the legalized placement until it adds nothing, and the cells are
set dont_touch, so that the functional repair at global routing keeps them. The clock balance's
own lines are unchanged.

.. csv-table:: Release 1.1 (run 49) and the same design with the fix (run 52)
   :header: "Figure", "Run 49", "Run 52", "Source"

   SPI slave's ``shift`` removal before the ECO, slow (ns), -2.426, +0.723, routed database with the ECO's extraction
   the same at the fast corner (ns), -1.080, +0.225, same
   reset pins missing ``shift`` removal before the ECO (slow / fast), 635 / 984, 0 / 0, same
   delay cells on ``rst_n`` after the clock tree, 0, 56, clock tree log
   the ECO's hold endpoints at its start and their worst slack, "957, -2.512 ns", "9, +0.010 ns", ECO log
   the ECO's hold buffers, 307, 230, ECO log
   the ECO's cells on the reset network, 29, 7, tree walk before and after the ECO
   flat ``scan_clk`` skew after the ECO (slow / fast ns), 0.255 / 0.128, 0.322 / 0.152, own check ``clock_skew``
   flat ``func`` setup after the ECO (slow ns), 0.284, 0.110, own check ``flat_timing``

The skew rose because the ECO's routed balance delayed ``clock_tap_u_demod1`` by one buffer, and
the setup loss is on a path from ``u_demod1``'s ``out_word`` to FIFO 1's chunk word gate, which
that tap launches. The launch slack limit of the routed balance (:doc:`tie_sharing_trace`) keeps
such a chain off a branch without room, and the release build carries both changes.

Not run on run 52: the sign-off command, the other own checks, equivalence and the decks. The
partition was unchanged.
