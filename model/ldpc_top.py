# ============================================================================
# ldpc_top.py
# Top-level expectations for a stimulus script
# ============================================================================

from model import ldpc_model as lm

# script commands
DATA            = 0x0
FLUSH           = 0x1
IDLE            = 0x2
WRITE           = 0x3
DRAIN           = 0x4
READY           = 0x5
FLAGS           = 0x6
RESET           = 0x7
END             = 0xF

RESET_CORE      = 0
RESET_DS        = 1
RESET_CFG       = 2
RESET_ALL       = 3

REG_CTRL        = 0x00
REG_ITER_CAP    = 0x01
REG_OFFSET      = 0x02

CAP_RESET       = 8
OFFSET_RESET    = 1

# engine number [12:11] is never compared
STATUS_MASK     = 0xE7FF
HEADER_TAG      = 0xC0DE
HEADER_DATA     = 1 << 31
END_WORD        = 0xFFFF_FFFF_FFFF_FFFF

# status bits [9:6], exactly one of which is set
ENDINGS         = lm.STATUS_EARLY | lm.STATUS_CAPPED | lm.STATUS_PRESSURE | lm.STATUS_FLUSHED


def clamp_cap(value):
    # the whole 32-bit value is clamped, so 32 stores 16 and 0 stores 1
    return min(max(value & 0xFFFF_FFFF, 1), 16)


class Codeword:
    """One codeword as the top sees it, with everything it may meet."""

    def __init__(self, index, sequence, llr, settings, cut=False):
        self.index = index
        self.sequence = sequence
        self.llr = llr
        self.settings = [settings]
        self.cut = cut
        self.flushable = False
        self.pressure = False


class Hook:
    """A core or all reset: expectations of codewords not yet out are dropped here."""

    def __init__(self, index, which):
        self.index = index
        self.which = which


class TopModel:
    """Walks a script in order and lists every admissible outcome of each codeword.

    A codeword samples ITER_CAP and OFFSET at dispatch, which may fall at any
    time from its last beat until the next drain, so every setting written in
    that window is a candidate. It can meet a flush marker until the next drain
    or marker, and job_stop while pressure stops are allowed.
    """

    def __init__(self, code):
        self.code = code
        self.records = []
        self.cap = CAP_RESET
        self.offset = OFFSET_RESET
        self.pressure = False
        self.beats = []
        self.sequence = 0
        self.index = 0
        self.open = []

    # ------------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------------

    def run(self, script):
        for command, value in script:
            if command == DATA:
                self.data(value)
            elif command == FLUSH:
                self.flush()
            elif command == WRITE:
                self.write((value >> 32) & 0xFF, value & 0xFFFF_FFFF)
            elif command == DRAIN:
                self.open = []
            elif command == FLAGS:
                self.pressure = bool(value & 1)
                for codeword in self.open:
                    codeword.pressure |= self.pressure
            elif command == RESET:
                self.reset(value & 3)
            elif command == END:
                break
        return self.records

    def data(self, beat):
        self.beats.append(beat)
        if len(self.beats) == lm.LINE_BEATS:
            self.add(lm.beats_to_llr(self.beats), cut=False)
            self.beats = []

    def add(self, llr, cut):
        codeword = Codeword(self.index, self.sequence, llr, (self.cap, self.offset), cut)
        codeword.pressure = self.pressure and not cut
        self.index += 1
        self.sequence = (self.sequence + 1) % 8
        self.records.append(codeword)
        if not cut:
            self.open.append(codeword)
        return codeword

    def flush(self):
        if self.beats:
            self.add(lm.beats_to_llr(self.beats, len(self.beats)), cut=True)
            self.beats = []
        for codeword in self.open:
            codeword.flushable = True
        # later markers reach only codewords received after this one
        self.open = []

    def write(self, address, data):
        if address == REG_ITER_CAP:
            self.cap = clamp_cap(data)
        elif address == REG_OFFSET:
            self.offset = data & 7
        else:
            # enable, counters and unmapped addresses change no outcome
            return
        for codeword in self.open:
            if (self.cap, self.offset) not in codeword.settings:
                codeword.settings.append((self.cap, self.offset))

    def reset(self, which):
        # a ds or cfg reset alone leaves every codeword and core register alone
        if which not in (RESET_CORE, RESET_ALL):
            return
        self.records.append(Hook(self.index, which))
        self.open = []
        self.cap = CAP_RESET
        self.offset = OFFSET_RESET
        self.beats = []
        self.sequence = 0

    # ------------------------------------------------------------------------
    # Outcomes
    # ------------------------------------------------------------------------

    def outcomes(self, codeword):
        """[(status, beats)] with the uninterrupted outcome first."""
        sequence = codeword.sequence << 13
        if codeword.cut:
            status = lm.STATUS_FLUSHED | lm.STATUS_CUT | sequence
            return [(status, lm.unload_beats(codeword.llr < 0))]

        found = []
        keep = codeword.flushable or codeword.pressure
        for cap, offset in codeword.settings:
            result = lm.decode(self.code, codeword.llr, cap, offset, history=keep)
            found.append((result.status | sequence, lm.unload_beats(result.hard)))
            if not keep:
                continue
            for k in range(result.layers + 1):
                beats = lm.unload_beats(result.history[k][0])
                if codeword.flushable:
                    found.append((lm.stopped_status(result, k, "flush") | sequence, beats))
                if codeword.pressure:
                    found.append((lm.stopped_status(result, k, "pressure") | sequence, beats))

        for status, _ in found:
            if bin(status & ENDINGS).count("1") != 1:
                raise ValueError("codeword %d: status 0x%04x has no single ending"
                                 % (codeword.index, status))
        return found

    def candidates(self, codeword):
        """(first outcome's beats, [(crc, status)] without repeats)."""
        found = self.outcomes(codeword)
        lines = []
        for status, beats in found:
            key = (lm.crc32(beats), status)
            if key not in lines:
                lines.append(key)
        return found[0][1], lines

    def expectation_words(self):
        """The expectation file as 64-bit words, and one summary row per record."""
        words = []
        rows = []
        for record in self.records:
            if isinstance(record, Hook):
                words.append((HEADER_TAG << 48) | record.index)
                rows.append(("hook", record.index, record.which))
                continue
            beats, lines = self.candidates(record)
            words.append((HEADER_TAG << 48) | (len(lines) << 32) | HEADER_DATA | record.index)
            words += [(crc << 32) | (STATUS_MASK << 16) | status for crc, status in lines]
            words += [int(beat) for beat in beats]
            rows.append(("codeword", record.index, lines[0][1], len(lines)))
        words.append(END_WORD)
        return words, rows
