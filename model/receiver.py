"""Bit-exact receiver: the chunks that the chip sends for a stream of ADC words.

The channelizer model feeds one context of the demodulator model for every
bin, as the router's reset table does, and a back end takes each context's
symbols. Both models follow the RTL's integer arithmetic, so a packet decoded
with byte errors is predicted with the same errors.
"""

from dataclasses import dataclass

import numpy as np

from model import channelizer, chunks
from model import demod_reference as ref
from model.back_end import BackEnd

TAPS = 3                 # the chip's channelizer
BINS = 16

# SFD search of the back end, with both preambles enabled
SEARCH_LIMIT = 144


class SearchingBackEnd(BackEnd):
    """Back end with the SFD search's time-out, after which the context searches afresh."""

    def reset(self):
        super().reset()
        self.searched = 0

    def symbol(self, bits, count):
        searching = self.state == "sfd"
        mode = super().symbol(bits, count)
        if searching and self.state == "sfd":
            self.searched += 1
            if self.searched >= SEARCH_LIMIT:
                self.searched = 0
                self.plain = []
                return ref.SEARCH
        return mode


@dataclass
class Reception:
    """A packet as one context decoded it, with the blocks of its SFD and of its end."""

    bin: int
    chunks: list
    sfd_block: int
    end_block: int


def receive_bin(samples_i, samples_q, bin_number):
    front = ref.DemodFront()
    context = front.contexts[0]
    back = SearchingBackEnd()
    receptions = []
    sfd_block = -1
    for block, (raw_i, raw_q) in enumerate(zip(samples_i, samples_q)):
        locks = context.locks
        symbols = front.sample(0, int(raw_i), int(raw_q))
        # Every new lock restarts the back end, its search count included
        if context.locks != locks:
            back.reset()
        for symbol in symbols:
            searching = back.state == "sfd"
            count = len(back.packets)
            mode = back.symbol(symbol.bits, symbol.count)
            if searching and back.state != "sfd":
                sfd_block = block
            if len(back.packets) > count:
                packet = back.packets[-1]
                words = chunks.received_chunks(bin_number, packet["header"], packet["crc"],
                                               packet["short"], packet["psdu"])
                receptions.append(Reception(bin_number, words, sfd_block, block))
            if mode is not None:
                front.mode_write(0, mode)
    return receptions


def receive(words, lead_words):
    """Receptions of every bin, in order of their end.

    `lead_words` zero words reach the channelizer after its restart and
    before word 0 of `words`.
    """
    padded = np.concatenate([np.zeros(lead_words, dtype=np.uint16), np.asarray(words, dtype=np.uint16)])
    bins_i, bins_q = channelizer.channelize(padded, TAPS)
    receptions = []
    for bin_number in range(BINS):
        receptions += receive_bin(bins_i[:, bin_number], bins_q[:, bin_number], bin_number)
    return sorted(receptions, key=lambda reception: (reception.end_block, reception.bin))


def block_word(block, lead_words):
    """Last ADC word of a block, counted from word 0 of the stream."""
    return channelizer.DECIMATION * (block + channelizer.DECIMATION * TAPS + 1) - 1 - lead_words
