Proofs of the gate enables at their cause
=========================================

Release 1.1 gates fourteen banks on a comparison of their next value with their present one (25
gate instances at the top, seven in the partition). The first draft of this job gave each its
cause instead: the bin router's inverse and legality took the table's gate, each record FIFO's
Gray write count took its pointer's, and the copies of gated registers of the same level (the
partition's read data and output word pins, the CCK correlator's third level, the decision stage's
second stage and output register, each FIFO's read position and level) loaded one cycle after
their sources through a one-bit delay register. The copies of the other level's pins and the
banks with no load condition kept their comparisons. Every unit testbench passed on the draft,
and so did the locked bench at both levels. Run 53 is the proofs of the draft and of its parts.

Every proof runs at the ports from a reset with the registers free, as ``make
register-equivalence`` does (:doc:`rtl_freeze`), with a budget of 300 s for the partition and
600 s for the chip unless given.

.. csv-table:: Proofs of run 53
   :header: "New RTL", "Against", "Verdict", "What the checker reports"

   "the partition's draft, all seven changes", release 1.1, inconclusive, "no relation between the registers; the five delay registers have no partner"
   "the same, 1,500 s", release 1.1, inconclusive, "``reg_rdata`` differs under a relation that names alone do not give"
   "the partition's read data pins alone", release 1.1, inconclusive, "the delay register has no partner"
   "the partition's output word pins alone", release 1.1, equivalent, ""
   "the same", release 1.0.1, inconclusive, "no relation between the registers"
   "the same", "release 1.0.1, through release 1.1", equivalent, "900 s"
   "the CCK correlator's third level alone", release 1.1, equivalent, ""
   "the same", release 1.0.1, inconclusive, "no relation between the registers"
   "the output word pins and the third level together", release 1.1, equivalent, "900 s"
   "the same", "release 1.0.1, through release 1.1", inconclusive, "no relation between the registers, also at 1,800 s on six threads"
   "the decision stage, the read data and the output word pins", release 1.1, inconclusive, "four delay registers without partner"
   "the top's draft", release 1.1, inconclusive, "points of the inverse table and the Gray counts differ in states that no run reaches; eight delay registers without partner"
   "the top with the inverse decoded from the table", release 1.1, inconclusive, "the released inverse registers have no partner"
   "the same, the two designs swapped", release 1.1, inconclusive, "no relation between the registers"

The checker relates registers one to one, or a register to a signal of the other design. A
delayed enable passes only where its register equals the comparison that it replaced, as the
output word's does: the chunk word loads only on a change, so a load a cycle ago is the same
as a difference now. Where the source may load an unchanged value (a bus read of the same word,
a CORDIC step that leaves the result as it was), the delay register matches no signal, and the
proof needs an invariant between banks that the checker does not find. A shared gate needs one
as well (the inverse matching the table, the Gray count matching the pointer). Against release
1.0.1, whose banks load on every cycle, no delay register has a partner at all, so that proof
takes release 1.1 as a middle step, which the checker proves both ways (``MIDDLE_COMMIT``).

The tiny designs that we tried beside these (a gated source and a copy behind a delay register,
with and without a comparison in the golden) were proved at once, so the limit is one of size
and of the form of the relation, not of the delayed enable as such. The checker's hint files
could carry the missing invariants, but their form is not described on this machine, and no
other prover was set up for this job.

Result
------

The released RTL keeps the comparisons that no proof could follow. The CCK correlator's third
level was proved against release 1.1 alone and with the output word pins, but the proof against
release 1.0.1 did not close with both, so it keeps its comparison too. The one change that
remains is the partition's output word pins, which load one cycle after the back end's chunk
word. Release 1.2's table of the fourteen gates is in :doc:`release_1_2`. A first finding of the draft stands
beside these: a copy whose source's reset value is not its own (the decision stage's faint flag
follows the AGC target's reset value) must load once after the reset, or its delay register
must reset set.
