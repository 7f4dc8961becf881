Giresun-RX interface
====================

Giresun-RX takes the complex 80 MS/s stream of the capture card's ADC, splits
it into 16 bins 5 MHz apart, demodulates the 802.11b channels in those bins and
sends each decoded packet to the host FPGA as a series of chunks on an 8-bit
bus. This note gives what is seen at the chip's pins, at the partition's pins
and in the registers, fully enough to build a testbench from. The derivation of
sizes and margins is in the plan.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain contents
   * - ``core_clk``
     - 7.5 ns
     - channelizer, router, record FIFO write sides, trigger, registers, partitions
   * - ``adc_clk``
     - 12.5 ns
     - ADC input registers, capture FIFO write side
   * - ``host_clk``
     - 20 ns
     - record FIFO read sides, host output
   * - ``spi_clk``
     - 50 ns
     - SPI shift logic, runs only while ``spi_cs_n`` is low

The four clocks are asynchronous to each other. ``adc_clk`` and ``host_clk``
may stop at any time, for any length, and return without warning.

Chip pins
---------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Side
     - Function
   * - ``core_clk``
     - in
     - north
     - core clock, 133 MHz; in ``shift`` mode the 25 MHz scan clock
   * - ``rst_n``
     - in
     - north
     - chip reset, low active, asynchronous
   * - ``adc_clk``
     - in
     - west
     - clock forwarded with the ADC data
   * - ``adc_data[15:0]``
     - in
     - west
     - I in bits 15 to 8, Q in bits 7 to 0, two's complement, taken on the rising edge of ``adc_clk``; ``ADC_FORMAT`` also accepts offset binary and swapped I and Q
   * - ``host_clk``
     - in
     - east
     - host bus clock
   * - ``host_pause``
     - in
     - east
     - host asks the bus to stop
   * - ``host_data[7:0]``, ``host_valid``, ``host_last``
     - out
     - east
     - host bus, launched on the rising edge of ``host_clk``
   * - ``trigger``
     - out
     - east
     - four-cycle pulse after a header passes its CRC
   * - ``spi_clk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - north
     - SPI mode 0
   * - ``spi_miso``
     - out
     - north
     - SPI mode 0, low while ``spi_cs_n`` is high
   * - ``test_mode``, ``scan_en``
     - in
     - north
     - 0 in ``func`` mode, 1 and 1 in ``shift`` mode
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - north and south
     - scan chains; chains 0 to 7 run through the partitions (2p and 2p+1 in ``u_demod<p>``), 8 and 9 through the top; ``scan_out`` is low while ``test_mode`` is 0

Every output drives a 10 pF board load. ``test_mode`` and ``scan_en`` are
static in each mode and must be 0 in functional operation.

Bins and channels
-----------------

The ADC is centred on channel 7 (2442 MHz). Bin ``b`` is centred at
``(b - 6) x 5 MHz`` from the ADC centre, so bins 0 to 12 carry channels 1 to 13
and bins 13 to 15 carry no 802.11b channel. A bin is a complex stream of 20 MS/s
with 12-bit I and Q. The channelizer produces one sample of every bin for each
block of four ADC words (50 ns). After any restart it discards its first
``4 x TAPS`` blocks while its delay line refills, so a bin's first sample comes
``4 x TAPS x 50 ns`` after the first ADC word.

The bin router maps every bin to a (partition, context) pair. Out of reset bin
``b`` goes to partition ``b / 4``, context ``b mod 4``. Each partition receives
the samples of one block on four consecutive core cycles, context 0 first.

Channels 5 MHz apart overlap, and a channel also shows in the bins 5 and
10 MHz from its own. The preamble detector ignores a window whose samples turn
as a channel 5 MHz off centre does, but that does not keep every packet to its
own bin. A strong packet can also be decoded in the bins up to two away from
its own, and is then sent under each bin's number.

ADC word format
---------------

With ``ADC_FORMAT`` at 0 each word on ``adc_data`` holds I in bits 15 to 8 and
Q in bits 7 to 0, both two's complement. Many 8-bit converters deliver offset
binary, and a receiver whose mixer inverts the spectrum delivers I and Q
swapped. ``ADC_FORMAT`` corrects both in the core, on each word that leaves the
capture FIFO and before the channelizer's delay line.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set
     - Correction
   * - 0
     - offset binary
     - bit 7 of each byte is inverted, which turns offset binary into two's complement
   * - 1
     - I and Q swapped
     - I is taken from bits 7 to 0 and Q from bits 15 to 8

A written value reads back at once, but the channelizer takes it only at its
next restart. A restart is the core cycle in which the ``adc`` reset is
requested, either by ``CONTROL`` bit 0 once the capture FIFO has drained, or
when an ``adc_clk`` stop is declared. The return of ``adc_clk`` is no restart,
and a ``CONTROL`` request while ``adc_clk`` is stopped is ignored, as a request
for a reset already in progress, so a value written while ``adc_clk`` is
stopped waits for the following restart.
Every word that the core reads before the restart is corrected with the old
value, and every word after it with the new one. The words after a restart are
those that the converter delivers once the ``adc`` side has left its reset, and
the blocks discarded after the restart refill the whole delay line, so no bin
sample mixes words of two formats.

To change the format, the host writes ``ADC_FORMAT`` and then requests an
``adc`` reset. The ``adc`` side is reset as described under Clock stops and
domain resets, and open packets end truncated. Converter words that arrive
between the ``CONTROL`` frame and the reset are read with the old value and
fall in the discarded blocks. ``rst_n`` sets both the written and the active
value to 0.

Bits 15 to 2 read 0 and ignore writes. With ``ADC_FORMAT`` at 0 the chip
behaves at its functional pins exactly as it does without the register, which
release 1.2 did not have.

An inverted spectrum that is not corrected mirrors and conjugates every
channel. The channel centred in bin ``b`` lands in bin ``(12 - b) mod 16``, and
every phase step between symbols is reversed. DBPSK steps (0 and 180 degrees)
are unchanged by that, so long-preamble headers and 1 Mb/s payloads still
decode, in the mirrored bin. DQPSK and CCK steps are not, so short-preamble
headers fail their CRC and payloads at 2, 5.5 and 11 Mb/s decode to other
bytes. Offset binary words that are read as two's complement move every
sample by half the converter's range, up for a negative sample and down for
any other, so no packet can be relied on.

Chunks
------

A record FIFO word, and one transfer on the host bus, is one chunk.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - bin number
   * - 27:26
     - kind: 0 header, 1 payload, 2 end
   * - 25:24
     - byte count, 1 to 3
   * - 23:16
     - first byte
   * - 15:8
     - second byte, or 0
   * - 7:0
     - third byte, or 0

Unused byte positions are 0. A packet is sent as the following chunks, in
order, all with its bin number.

.. list-table::
   :header-rows: 1

   * - Chunk
     - Kind
     - Count
     - Bytes
   * - first header
     - 0
     - 3
     - SIGNAL, SERVICE, LENGTH[7:0]
   * - second header
     - 0
     - 1
     - LENGTH[15:8]
   * - payload
     - 1
     - 1 to 3
     - PSDU bytes in order, three to a chunk, the last chunk holding the rest
   * - end
     - 2
     - 1
     - status byte

A header chunk with three bytes always starts a packet. The fields are those
of the PLCP header as received. Each byte is in the standard's bit order, so
the first bit on the air is bit 0. The PSDU holds
``LENGTH x rate / 8`` bytes, rounded down, less one where the SERVICE length
extension bit is set at 11 Mb/s. Its frame check sequence is passed on and not
checked. The two header chunks are written as soon as SIGNAL, SERVICE and
LENGTH are in, before the CRC has been checked, so the CRC result is known only
from the end chunk and from ``trigger``. A header whose CRC fails gives its two
header chunks, no payload, and an end chunk whose rate field gives the rate
that SIGNAL names.

.. list-table::
   :header-rows: 1

   * - Status bit
     - Meaning
   * - 0
     - header CRC good, or 0 where the packet ended before its CRC was checked
   * - 1
     - truncated: chunks of this packet were lost, or it was cut by a clock stop, a domain reset, a flush or a router commit
   * - 3:2
     - rate: 0 for 1 Mb/s, 1 for 2 Mb/s, 2 for 5.5 Mb/s, 3 for 11 Mb/s
   * - 4
     - short preamble
   * - 7:5
     - 0

A SIGNAL field that names none of the four rates ends the packet after its
header chunks, with the CRC bit as received and rate 0.

Host bus
--------

The host bus runs on ``host_clk``. A byte is transferred at every rising edge
at which ``host_valid`` is high. A chunk is its tag byte (bits 31 to 24)
followed by its count of payload bytes, and ``host_last`` is high with the final
byte. Bytes of one chunk may be separated by idle cycles only while
``host_pause`` holds the bus. Chunks of one bin leave in the order they were
written.

The four record FIFOs are served round robin, one whole chunk at a time,
starting from FIFO 0 after every reset of the ``host`` side. An empty FIFO is
skipped, and so is a FIFO for the three ``host_clk`` edges after the final byte
of each of its chunks, while its next chunk is read: a tag byte transferred at
one of those edges comes from another FIFO.

``host_pause`` is taken on the rising edge of ``host_clk``. When it is first
high at edge n, at most two more bytes are transferred, at edges n+1 and n+2,
and ``host_valid`` stays low from then until ``host_pause`` has been low at an
edge. If m is the first edge at which ``host_pause`` is low again, the next
byte is transferred at edge m+2. The chunk then continues where it stopped.

A record FIFO holds 256 words. Header and payload chunks are written only while
fewer than 252 words are stored, so four words stay reserved for end chunks, one
for each context. Once a chunk of a packet has been refused, the rest of that
packet is dropped, and its end chunk is written with the truncated bit set. A
packet whose first header chunk is refused is dropped whole, with no end
chunk. With these rules an end chunk is never refused: above 251 words only end
chunks are written, and each context has at most one open packet whose header
went in before that point.

Trigger
-------

Each partition pulses ``crc_pass`` for one core cycle when a header passes its
CRC. ``trigger`` rises on the third rising edge of ``core_clk`` after the
partition's CRC decision register is set, and stays high for four core cycles.
A further pass while the pulse is high extends it to four cycles after that
pass. Passes of several partitions in one cycle give one pulse.

SPI
---

SPI mode 0: ``spi_clk`` is low while idle, inputs are taken on its rising
edge, and ``spi_miso`` changes on its falling edge. A frame is 32 bits, most
significant bit first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Master sends
     - Chip sends
   * - 1
     - 1 to read, 0 to write
     - 0
   * - 2 to 8
     - register address [6:0]
     - 0
   * - 9 to 16
     - ignored
     - 0
   * - 17 to 32
     - write data [15:0]
     - read data [15:0], or 0 on a write

A write takes effect only when the frame has all 32 bits; a frame cut short by
``spi_cs_n`` rising is ignored and leaves no trace. A read is made once the
address is complete, so a read whose frame is cut after bit 8 still counts for
the snapshot registers. ``spi_cs_n`` must be high for at least 100 ns between
frames. The SPI logic is held in reset while ``rst_n`` is low or ``spi_cs_n``
is high, so a frame that starts after ``rst_n`` rises is served whole. The host
must keep ``spi_cs_n`` high while it releases ``rst_n``. If ``spi_cs_n`` is
already low when ``rst_n`` rises, the frame logic leaves reset at once and the
bits that remain of that frame are decoded as the start of a frame. Fewer than
32 remain, so no write is made, and a read that they make returns and
snapshots values that the chip reset has just cleared.

Registers
---------

Addresses are seven bits. The top's registers are at 0x00 to 0x3F. Partition
``p`` has its 16 registers at ``0x40 + 16 p``. Unused addresses read 0 and
ignore writes. Counters wrap unless marked otherwise. Reading the low half of a
32-bit counter stores its high half, which the next read of that high half
returns. Each 32-bit counter keeps its own stored high half.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``CHIP_ID``
     - R
     - 0x11B0
     - fixed identifier
   * - 0x01
     - ``CONTROL``
     - W
     - 0
     - bit 0 requests an ``adc`` domain reset, bit 1 a ``host`` domain reset, bit 2 commits the router table; bits act when written as 1 and read back as 0
   * - 0x02
     - ``STATUS``
     - R
     - see text
     - bit 0 ``adc_clk`` running, bit 1 ``host_clk`` running, bit 2 ``adc`` side ready, bit 3 ``host`` side ready, bit 4 router commit pending, bit 5 last commit rejected, bit 6 host reset in progress (from ``rst_n``, a ``CONTROL`` request or a declared ``host_clk`` stop until the host side is ready again)
   * - 0x03, 0x04
     - ``UPTIME``
     - R
     - 0
     - core cycles since the core reset was released, three or four cycles after ``rst_n`` rises, low and high halves
   * - 0x05
     - ``ADC_STOPS``
     - R
     - 0
     - ``adc_clk`` stops detected
   * - 0x06
     - ``HOST_STOPS``
     - R
     - 0
     - ``host_clk`` stops detected
   * - 0x07
     - ``ADC_LOST``
     - R
     - 0
     - ADC words dropped because the capture FIFO was full, saturating
   * - 0x08 + 2p, 0x09 + 2p
     - ``SAMPLES<p>``
     - R
     - 0
     - bin samples delivered to partition p, low and high halves
   * - 0x10 + p
     - ``LOST<p>``
     - R
     - 0
     - bin samples of partition p's bins that were produced and not delivered, saturating
   * - 0x14 + p
     - ``FIFO_LEVEL<p>``
     - R
     - 0
     - words in record FIFO p, as the core sees them
   * - 0x18 + p
     - ``FIFO_DROPS<p>``
     - R
     - 0
     - chunks not written to record FIFO p (each refused chunk, the later header and payload chunks of its packet, and every chunk of a packet dropped whole, its end chunk included), saturating
   * - 0x1C
     - ``TRIGGERS``
     - R
     - 0
     - header CRC passes of all partitions, so that passes of n partitions in one cycle add n
   * - 0x1E
     - ``ADC_FORMAT``
     - RW
     - 0
     - bit 0 offset binary, bit 1 I and Q swapped (see ADC word format); bits 15:2 read 0 and ignore writes
   * - 0x20 + b
     - ``ROUTE<b>``
     - RW
     - b
     - shadow table entry of bin b: partition in bits 3:2, context in bits 1:0; bits 15:4 read 0 and ignore writes
   * - 0x30 + b
     - ``ACTIVE_ROUTE<b>``
     - R
     - b
     - entry of bin b in use

Each partition has the following registers, at ``0x40 + 16 p + r``.

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - ``CONFIG``
     - RW
     - 0x003F
     - bits 3:0 enable contexts 0 to 3, bit 4 long preamble search, bit 5 short preamble search
   * - 1
     - ``DETECT``
     - RW
     - 0x000C
     - preamble detection threshold, compared with the peak score of a window; all 16 bits are kept
   * - 2
     - ``AGC_TARGET``
     - RW
     - 0x0028
     - magnitude the AGC holds the samples to; all 16 bits are kept
   * - 3
     - ``HEADERS``
     - R
     - 0
     - headers that passed their CRC
   * - 4
     - ``CRC_FAILS``
     - R
     - 0
     - headers that failed their CRC
   * - 5
     - ``STATE``
     - R
     - 0
     - bits 3:0 packet open in contexts 0 to 3, bits 7:4 state RAM valid flags (a flag is cleared by a flush, a disable or a new lock of its context, and set when the back end writes back the first symbol of the context after it)
   * - 6
     - ``EVENTS_DROPPED``
     - R
     - 0
     - symbol events that found the event queue full, saturating

The preamble detector of a context works on windows of 20 samples, counted
from the context's first sample after a reset, a flush or an enable. The signs
of the samples before that one count as positive. At every sample it compares the signs of the last 20
samples with the Barker waveform sampled at 20 MS/s, whose sample j (0 the
oldest) is negative where bit j of 0xF818C is set. A sample of zero counts as
positive. It does so for two pairs of signals, I and Q, and I + Q and I - Q.
With c1 and c2 the matches of the two signals of a pair, the sample scores
``|c1 - 10| + |c2 - 10|`` for the better pair, so the score does not depend on
the carrier phase. The highest score in a window is its peak, from 0 to 20, and
the first sample that reaches it gives the peak's position.

Each sample also adds to the window's turn count, one where the sign of Q equals
the sign of I at the sample before, and one where the sign of I differs from the
sign of Q at the sample before. A channel 5 MHz off the bin's centre turns by
about 90 degrees a sample and scores near 0 or 40. A window counts towards a
lock when its peak is at or above ``DETECT`` and its turn count is 15 to 25.
The context locks at the third counting window in a row, each with its peak
within one sample of the window before, so a value of ``DETECT`` above 20
detects nothing. A counting window whose peak has moved further starts a new
run. The turn count reads I and Q alone, so near a carrier phase of 0 or 90
degrees a few windows of a clean preamble fail it, and the lock comes a window
or two later.

After a lock the context searches for the SFD for 144 symbols with the long
preamble search enabled, or 72 without it, counted from that lock, however the
one before it ended. If it finds none, it drops the lock and looks for a
preamble again. With both searches disabled a context still locks on preambles
and drops each lock after 72 symbols. A new lock clears the context's state
RAM valid flag, as a flush does, and would close a packet left open as
truncated. No packet is open at a lock, since the front end drops a lock by
itself only while the SFD is searched for.

A context that is disabled in ``CONFIG`` drops its samples and closes an open
packet as truncated. Writes to ``DETECT`` and ``AGC_TARGET`` act from the next
sample.

``STATUS`` reads 0x000F in normal operation with both clocks running.

Router table
------------

``ROUTE`` writes change the shadow table only. Writing ``CONTROL`` bit 2 asks
for a commit, which is made at the next block boundary. A shadow table that
gives each partition exactly four bins on four different contexts is copied to
the active table, every partition receives ``flush`` in the same cycle, and the
new mapping applies from the next block. Any other shadow table is rejected,
and the active table is kept. ``STATUS`` bit 5 is set or cleared each time a
commit is made at a block boundary, set if that commit was rejected. A commit
is never partly applied. The top keeps naming the bins of partition
chunks by the old table for 32 core cycles after the flush, so the end chunks
that the flush causes carry the bins of their packets.

Flush
-----

``flush`` is a one-cycle pulse to every partition. It is raised after an
``adc_clk`` stop and after a router commit. In the cycle that a partition takes
``flush``, it cancels every sample and symbol event it holds, clears the
per-context state RAM valid flags and fill counts, and ends every open packet
with an end chunk whose truncated bit is set. Those end chunks leave within 16
cycles of the flush, ahead of any later chunk. No event that started before the
flush writes state, sets a valid flag or emits a chunk afterwards.

Clock stops and domain resets
-----------------------------

Each clock domain has its own reset, asserted asynchronously and released on
its own clock. Nothing here resets the ``core_clk`` domain, which is reset by
``rst_n`` alone.

.. list-table::
   :header-rows: 1

   * - Event
     - What happens
   * - ``rst_n`` low
     - every domain is reset; the chip starts as after power-up once ``rst_n`` rises and each clock has run, and the ``adc`` side leaves reset after two ``adc_clk`` edges, as after an ``adc_clk`` return
   * - ``adc_clk`` stop
     - once the stop is declared, the core takes the words already in the capture FIFO, requests the ``adc`` reset, clears its read side and pulses ``flush``; ``ADC_STOPS`` counts it; open packets end truncated; the word taken at the last rising edge before the stop never reaches the FIFO and is left out
   * - ``adc_clk`` return
     - the ``adc`` side leaves reset after two ``adc_clk`` edges and sets its ready flag; the words at those two rising edges are left out, and the core reads every word from the third edge on, or, where ``adc_clk`` returns within 22 ``core_clk`` periods of its last rising edge before the stop, from the third or the fourth; bins are valid again after the delay line refills
   * - ``adc`` reset by ``CONTROL``
     - as an ``adc_clk`` stop, except that ``ADC_STOPS`` does not count it; the core waits until the capture FIFO is empty before the reset; with ``adc_clk`` running, the core leaves out five or six consecutive words: those at the last two or three rising edges before the reset, which reach the FIFO after the core saw it empty, and those at the edges up to the second one after the reset request, which release the reset
   * - ``host_clk`` stop
     - once the stop is declared, the core first resets the host output logic, waits four core cycles for the read pointer to settle, stores the read position, and then resets the rest of the ``host`` side; ``HOST_STOPS`` counts it
   * - ``host`` reset by ``CONTROL``
     - the host side stops after the final byte of the chunk in progress and holds its read pointer; once it has acknowledged, the core stores the read position and resets the ``host`` side
   * - ``host_clk`` return, or the end of a requested ``host`` reset
     - the host side leaves reset after two ``host_clk`` edges, waits until its copies of the FIFO write pointers are current (at least three more edges) and sets its ready flag; the first chunk sent is the one at the stored read position, so a chunk cut by the stop is sent again whole
   * - ``spi_cs_n`` high
     - frame logic cleared; an unfinished write is ignored

A clock monitor in the core domain watches each of ``adc_clk`` and
``host_clk``. It sees the rising edges through a two-flop synchronizer and
counts ``core_clk`` cycles between them. A gap of at most 15 ``core_clk``
periods between two rising edges is never declared a stop, one of 18 or more
always is, and one in between may be either. A stop is declared at most 20
``core_clk`` periods after the last rising edge.

The clock monitors restart with ``rst_n``. After ``rst_n`` rises, ``adc_clk``
and ``host_clk`` each count as running from their third rising edge, so
``STATUS`` bits 0 and 1 rise only after that edge, and a clock that stops
before it is not declared stopped.

No word is lost or repeated in a record FIFO across a domain reset. A packet
whose chunks lie on both sides of a ``host`` reset ends with the truncated bit:
after each ``host`` reset the host side sets that bit in the end chunk of every
bin whose first header chunk it has not sent since the reset.

No port accepts a transfer while the logic behind it is in reset.
``host_valid`` is low while the ``host`` side is in reset or not ready. ADC
words are ignored while the ``adc`` side is in reset. SPI frames are ignored
while ``rst_n`` is low. A ``CONTROL`` request for a domain reset that is already
in progress is ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two partitions emit chunks in one cycle
     - each has its own record FIFO, so neither waits
   * - two contexts of one partition end packets in one cycle
     - the partition sends one chunk a cycle; the order between contexts is free, and the order within a context is kept
   * - ``ROUTE`` written while a commit is pending
     - the commit takes the shadow table as it is at the block boundary
   * - second commit while one is pending
     - one commit is made
   * - SPI read of a counter in the cycle it changes
     - returns the value before or after the change; the order is free
   * - ``crc_pass`` while ``trigger`` is high
     - the pulse is extended
   * - ``host`` reset requested while the host side is paused by ``host_pause``
     - the handshake completes at the next chunk boundary once the pause ends, or at once if the pause falls between chunks; a ``host_clk`` stop during the wait turns it into a stop
   * - ``adc_clk`` stops during ``host_pause``
     - open packets end truncated, and their end chunks take the reserved words
   * - ``rst_n`` during an SPI frame
     - the frame is lost; the next frame after ``rst_n`` rises is served
   * - ``CONTROL`` write to two reset bits at once
     - both resets are made, each by its own rules
   * - ``ADC_FORMAT`` written in the cycle of a channelizer restart
     - the restart takes the value before the write, and the written value acts from the next restart

Partition pins
--------------

All data and register pins are registered next to the pin on both sides of
the boundary. The clock, ``core_rst_n``, ``test_mode``, ``scan_en`` and the scan
pins are not.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - clock and region reset
   * - ``test_mode``, ``scan_en``, ``scan_in[1:0]``
     - in
     - test controls and chain inputs
   * - ``in_valid``, ``in_context[1:0]``, ``in_i[11:0]``, ``in_q[11:0]``
     - in
     - one bin sample a cycle at most
   * - ``flush``
     - in
     - one-cycle flush pulse
   * - ``reg_write``, ``reg_read``, ``reg_address[7:0]``, ``reg_wdata[15:0]``
     - in
     - register bus, one access a cycle at most
   * - ``reg_rdata[15:0]``
     - out
     - read data, valid from the second rising edge after the partition takes ``reg_read`` until the next read
   * - ``out_valid``, ``out_word[31:0]``
     - out
     - one chunk a cycle at most; bits 31:30 are 0, bits 29:28 the context, bits 27:0 as in the chunk format
   * - ``crc_pass``
     - out
     - one-cycle pulse from the CRC decision register
   * - ``scan_out[1:0]``
     - out
     - chain outputs

A partition never stalls its input and never waits on its output. The top
replaces bits 31:28 of ``out_word`` with the bin that its active table maps to
that partition and context.
