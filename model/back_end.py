from model import dsss
from model import demod_reference as ref

LONG_PATTERN = dsss.field_bits(dsss.LONG_SFD, 16)
SHORT_PATTERN = dsss.field_bits(dsss.SHORT_SFD, 16)
RATE_MODE = {1: ref.DBPSK, 2: ref.DQPSK, 5.5: ref.CCK55, 11: ref.CCK11}


class BackEnd:
    """What the back end does with one context's symbols: descrambler, SFD
    search, header and PSDU collection, and the mode writes that follow."""

    def __init__(self):
        self.packets = []
        self.reset()

    def reset(self):
        self.state = "sfd"
        self.scrambled = [0] * 7
        self.plain = []
        self.bits = []
        self.short = False
        self.header = None
        self.need = 0

    def descramble(self, bit):
        plain = bit ^ self.scrambled[3] ^ self.scrambled[6]
        self.scrambled = [bit] + self.scrambled[:6]
        return plain

    def symbol(self, bits, count):
        """Take one symbol; return the mode to write, or None."""
        for position in range(count):
            plain = self.descramble((bits >> position) & 1)
            if self.state == "sfd":
                self.plain = (self.plain + [plain])[-16:]
                if self.plain == LONG_PATTERN or self.plain == SHORT_PATTERN:
                    self.short = self.plain == SHORT_PATTERN
                    self.state = "header"
                    self.bits = []
                    return ref.DQPSK if self.short else ref.DBPSK
            else:
                self.bits.append(plain)
        if self.state == "header" and len(self.bits) >= dsss.HEADER_BITS:
            header, good = dsss.parse_header(self.bits[:dsss.HEADER_BITS])
            rate = dsss.rate_of_signal(header.signal)
            self.header = (header, good, rate)
            if not good or rate is None:
                self.packets.append({"short": self.short, "header": header, "crc": good,
                                     "rate": rate, "psdu": None})
                self.reset()
                return ref.SEARCH
            self.need = 8 * dsss.psdu_octets(header.length, rate, header.service)
            self.bits = []
            self.state = "psdu"
            return RATE_MODE[rate]
        if self.state == "psdu" and len(self.bits) >= self.need:
            header, good, rate = self.header
            self.packets.append({"short": self.short, "header": header, "crc": good,
                                 "rate": rate, "psdu": dsss.bits_octets(self.bits[:self.need])})
            self.reset()
            return ref.SEARCH
        return None
