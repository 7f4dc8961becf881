Mutant closure
==============

At RTL freeze (run 28) the bench of both levels missed the mutant bars: the partition caught 25 of
30 mutants over all modules and the chip 24 of 30, against 26. Run 29 adds one bench run,
``margins``, and leaves the RTL, the draw and the kept modules as they were. The partition now
catches 27 of 30 and the chip 26 of 30.

The margins run
---------------

Three of the survivors change the decoded data by less than any byte at the other cases' noise: a stuck
bit of the channelizer's delay line (1 to 2 LSB in the bins), context 3's CCK timing correction
with one bit stuck low (1/256 of a sample), and contexts 2 and 3 taking the CCK timing flags of
contexts 0 and 1. We make such changes show by decoding below the sensitivity limit, where the
payloads carry byte errors, and by predicting those errors exactly.

- ``model/receiver.py`` chains the bit-exact models of the channelizer and of the demodulator, one
  context for every bin, with a back end that has the SFD search's time-out. It takes the chip's
  ``TAPS`` of 3 and the 79 zero words that reach the channelizer before a case's first word in the
  testbench. Its first prediction, made with 4 taps, matched none of the partition's input
  samples; with 3 taps and 79 words all 8,088 samples of context 3 of partition 1 matched, and then
  every chunk.
- The band model now gives each transmitter its own chip clock (``clock_ppm``). The standard holds
  it within 25 ppm.
- The case ``margins`` is at -5 dB. Channels 4 and 9 send 150 bytes at 11 Mb/s with clocks 25 ppm
  off in opposite directions, then channels 3, 8 and 13 send 100 bytes at 100 ppm. The long
  payloads have 32 to 48 byte errors each, and every header arrives intact. Channels 4 and 3 are
  contexts 3 and 2 of partition 0.
- ``cases.py`` writes the receiver's chunks into ``packets.txt``, errors and all, and the model
  test checks that the headers arrive intact and that payload errors are there.

The change of each survivor was put into the receiver model, and into a copy of the RTL outside
the repository, before the judgement. At -4 dB context 3's timing bit changed no byte once the
last round had been added, because the longer case draws other noise for the first rounds. Over
six noise seeds at -5 dB each of the three changes moved between 3 and 88 chunks, so the case
went to -5 dB.

Flush at a header decision
--------------------------

The partition writes a context's status (preamble, rate, CRC) in the cycle of the event's first
write-back, and a flush or a disable in the next cycle stops the second write-back and sends a
truncated end chunk with that status a cycle later. The survivor that writes the status a cycle
late shows only then: its end chunk carries the status from before the event. A router commit
flushes every partition at a block boundary, and a context's events fall on its own slot of four
cycles, so the flush can follow a given write-back only from some block phases. We found in
simulation that the flush can follow the header CRC decision of context 3 from one of the three
phases, moved the case's last round (channels 4 and 9, 12 bytes) by one block to that phase, and
start the commit frame 1,027.5 ns before the last header word of channel 4 is driven. The flush
then falls in the cycle after the decision::

    header CRC written (context 3, partition 0)   486,813.8 ns
    flush taken by the partition                  486,821.3 ns
    end chunk  391f0000  (truncated, CRC good)    frozen RTL
    end chunk  391e0000  (truncated, CRC bad)     status written a cycle late

The run checks the outcome that the interface gives for every phase: a truncated end chunk has the
CRC good bit exactly when its header passed, so ``HEADERS`` of each partition and ``TRIGGERS``
must equal the count of end chunks with the CRC good bit. The run also fails if the commit misses
the packet.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Over all modules
     - In control logic
     - Run
   * - partition, before
     - 25 of 30
     - 17 of 20
     - run 28
   * - partition, after
     - 27 of 30
     - 17 of 20
     - ``build/signoff/mut_demod_final``
   * - chip, before
     - 24 of 30
     - 18 of 20
     - run 28
   * - chip, after
     - 26 of 30
     - 18 of 20
     - ``build/signoff/mut_chip_final``

The judgements were ``signoff run signoff/NAME.toml --only bench,coverage,mutants -j 3``, the two
levels side by side, the final pair at commit 4f63180. A first pair (``build/signoff/mut_demod`` and
``mut_chip``) read the case files while they were being changed, since the bench reads them at run
time, and ran a case of that moment: the last round already added, not yet moved by a block, at
-4 dB. It caught 26 of 30 and 17 of 20 in the partition, where the status written a cycle late
still survived, and 25 of 30 and 18 of 20 in the chip, where context 3's timing bit survived. Its
figures are of no commit.

Coverage stays at 98.9% of lines and 97.1% of branches in the partition and 99.2% and 97.7% in the
chip. Both final judgements report ``rtl_simulation_s`` of 54 s, over the 40 s, with the two
levels' judgements and their coverage builds sharing the machine. In that load the eleven runs of
run 28 took 48.2 s against their 32.7 s then, and ``margins`` took 5.6 s. Alone on a lightly
loaded machine ``margins`` took 4.2 s, and ``sensitivity`` 2.2 s against its 1.8 s of run 28, so at
run 28's load ``margins`` comes to about 3.5 s and the twelve runs to about 36 s::

    PASS  mutants      2 of 2 items passed, 1173 s          (partition)
    PASS  mutants      3 of 3 items passed, 1707 s          (chip)
            note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow

Survivors
---------

Every survivor of run 28, with the command's own note, and what became of it.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Mutant
     - Note
     - Outcome
   * - partition 5
     - ``rtl/demod_front_chip.sv:263: u_front.u_chip.slot_r6[1] stuck at 0 as the condition of 'error_valid[ended_half][slot_r6]'``
     - caught by ``margins`` (by hand, contexts 2 and 3 of partition 0 change bytes)
   * - partition 10
     - ``rtl/demod_front_decision.sv:129: u_front.u_decision.stage2_faint is never reset``
     - argued unreachable (design review, Mutants argued unreachable)
   * - partition 14
     - ``rtl/demod_front_input.sv:64: u_front.u_input.fill[6] inverted in 'fill == RAM_DEPTH'``
     - survives; see below
   * - partition 17
     - ``rtl/demod_front_events.sv:77: u_front.u_agc.flush stuck at 0 in 'flush || !locked[entry]'``
     - argued unreachable
   * - partition 20
     - ``rtl/demod_back.sv:300: u_back.write_first inverted in 'write_first && commit_status_write'``
     - caught by ``margins`` (the flush in the cycle after the header decision)
   * - partition 98, 101
     - ``rtl/demod_front_decision.sv:249: u_front.u_decision.symbol_bit_count is never reset``; ``rtl/demod_front_events.sv:77: '!locked[entry]' stuck at 0``
     - argued unreachable
   * - partition 109
     - ``rtl/demod_front_control.sv:42: u_front.u_control.locked is never reset``
     - survives, not attempted
   * - chip 0, 3, 18
     - ``rtl/demod.sv:63: u_demod2.sample_valid is never reset``; ``rtl/demod_front_cck.sv:190: u_demod2.u_front.u_cck.level3_metrics is never reset``; ``rtl/demod_front_control.sv:42: u_demod2.u_front.u_control.symbol_fresh is never reset``
     - argued unreachable
   * - chip 6
     - ``rtl/channelizer.sv:71: u_channelizer.line[618] stuck at 0``
     - caught by ``margins`` (by hand, bins 3 and 12 change bytes)
   * - chip 12
     - ``rtl/demod_front_chip.sv:263: bit 26 of 'errors[ended_half]' stuck at 0 in 'errors[ended_half][slot_r6]'`` (``u_demod0``)
     - caught by ``margins`` at -5 dB (by hand, bin 3 changes bytes)
   * - chip 30
     - ``rtl/demod_front_input.sv:64: u_demod1.u_front.u_input.fill[3] inverted in 'fill + 7'd1'``
     - argued unreachable
   * - chip 94, 107
     - ``rtl/demod_back_update.sv:371: u_demod2.u_back.u_update.load_second stuck at 1``; ``rtl/reset_sync.sv:10: u_reset_control.u_adc_monitor.u_toggle_reset_sync.first_stage is never reset``
     - survive, not attempted (control logic, whose bar is met)

Partition mutant 14 is not unreachable, as the pending list had it. Its fill count passes 64, runs
to 127 and wraps to 0, so a lock whose window position plus the count reaches 128, or whose count
is 0, takes the clamp for a lock near a flush and starts its read 24 to 43 samples early. About one
lock in six does so. The margins case at -4 dB reached it once (context 3, count 124, position
14), and the receiver model with the change gave the same chunks. At -5 dB no lock of partition 0
reaches it.

Not run
-------

- The sign-off command's gate simulation and the whole sign-off of either level were not run.
  The ``margins`` run was repeated by hand on run 28's netlists, built as the command builds them:
  it passes on the synthesized netlists of both levels from three random starts and from all ones,
  and on the final netlists from two random starts. The third random start and all ones on the
  final netlists were not run.
- The directed attempts on the registers without reset are the existing reset runs; no new
  stimulus was written for them, since no input reaches them.
