Clock gates at the top
======================

We put 63 clock gates in front of 1,202 of the top's registers on ``core_clk``, in the register
file (30 gates, 497 registers), the bin router (4 gates, 321 registers), the record FIFOs' write
side and core view (7 gates in each FIFO, 368 registers) and the trigger's pass count (1 gate,
16 registers). Each gate's test input is ``scan_en``. The enables are the banks' load conditions,
and the pin registers, the copies, the router's inverse table and the FIFOs' level and read
position open on a change of their next value.

Every gate also opens while its bank's reset is low. A bench that starts with the reset already
low gives the asynchronous resets no edge, so a gated bank clears only on a clock edge. Without
this term the router bench failed from its first cycle, because the active tables and the bin
names reset to the identity and stayed at zero::

    ERROR cycle 1: route_shadow or route_active differs from the model
    ERROR cycle 2: tables after reset
    blocks 498 commits 214 rejections 27 lost samples 60 errors 895

Proof against release 1.0.1
---------------------------

The first build had every gated register load its next value on each gated edge. The
register-by-register proof against release 1.0.1 then failed on 517 registers: the snapshots,
the partition bus request and read return registers, the counts' upper halves, the active
tables, the bin names, the FIFOs' admission flags and their base. For each of them the next
value differs from the present one outside the load condition, and the reset term opens the
gate where the released register held. The proof does not use the register's own clear to rule
those cycles out::

    differs: u_host_path.g_fifo[0].u_fifo.base[0] ... values [0, 1]
    differs: u_bin_router.slot_names[0] ... values [1, 0]

Taking the reset term from the reset synchronizer's output, one edge ahead of the regional
resets, and then from the reset pad did not help. The second gave no trace from reset but left
the same registers unproved. We kept the load condition inside these 517 registers as well as
in their gates, which keeps the release's enable logic in front of them and costs no clock
power. The banks whose next value equals the present one outside the load condition (the event
counts, the lost and drop counts, the shadow table, the write pointer, the trigger count and the
banks gated on a change) load unconditionally.

.. csv-table::
   :header: "Build", "Proof", "Bench (sign-off build)", "Mutants"

   release 1.0.1, passes, "18 of 18, 34.4 s model time", not run here
   "gated, reset term on every enable", "fails, 517 registers", not run, not run
   "gated, load condition kept in 517 registers", "passes, strict, register by register", "18 of 18, 32.6 s model time", "26 of 30, control 19 of 20"

No mutant survived in the new logic. One, the reset term of the router's inverse gate stuck
inactive, was proved equivalent, because that term only matters in a simulation that starts in
reset. The four mutants that survived are in the partition.

Not checked
-----------

- The timing of the enables. The pin registers' enables (read data and chunk word) compare the
  partition's outputs, which arrive late because the partition's clock is inserted later, and
  the router's inverse enable follows the whole inverse table. Both need a look after the clock
  tree.
- The crossing check, the netlist simulations and the power after gating.
- The simulator warns of several drivers with different clocks for the register file's arrays
  whose entries now load on gates of their own (``samples``, ``lost``, ``fifo_drops``,
  ``samples_snapshot``, ``rdata_pin`` and ``reg_wdata``). The benches and the proof pass.
