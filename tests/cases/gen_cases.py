#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Stimulus and expectation files of the testbench runs
# ============================================================================
"""
Every run NAME has two files here, read with $readmemh, one word a line.

NAME_stim.hex holds 68-bit words (17 hex digits) with the command in [67:64]:

=======  ==================================================================
Command  Meaning
=======  ==================================================================
0        data beat, [63:0] = sb_data (16 LLRs, LLR i at [4i+3:4i])
1        flush marker beat (sb_flush = 1, sb_data = 0)
2        idle, [31:0] = clk_core cycles with sb_valid low
3        register write, [39:32] = cfg_addr, [31:0] = cfg_wdata, waits for cfg_ack
4        drain, wait until every codeword expected so far has been output
5        output ready mode, [1:0] = 0 always, 1 never, 2 random 50%,
         [47:16] = cycles before returning to always ready (0 = until the next mode)
6        flags, [0] = pressure stops allowed (candidates include them)
7        reset hook, [1:0] = 0 core, 1 ds, 2 cfg, 3 all
8        the next data beat is offered and the script goes on. Idle,
         register transfers and drains leave it on the input, and the next
         beat waits until it has been taken
9        wait until [31:0] codewords have been output since the last core
         reset
A        register read, [39:32] = cfg_addr, [31:0] = the value it must return
B        wait until the offered beat is taken, which must be at least
         [63:32] clk_core cycles after cfg_req of the last register write
         rose and at most [31:0] cycles after its cfg_ack rose
C        codeword [31:0], numbered as in the expectations, must report
         engine [33:32] in dec_status
F        end of script
=======  ==================================================================

The model passes over commands 8 to C, as it does over idle and ready mode.

NAME_exp.hex holds 64-bit words (16 hex digits). For each codeword in
retirement order there is a header, [63:48] = C0DE, [47:32] = number of
candidates n, [31] = 1 when the 228 data beats of the first candidate follow
the candidates, [30:0] = codeword number in the script (from 0, not restarted
by a reset hook). Each candidate is [63:32] CRC-32 of the 228 beats,
[31:16] status compare mask and [15:0] dec_status. The first candidate is
always the outcome of an uninterrupted decode with the register values in
force when the codeword's last beat was sent, and its beats always follow.
The file ends with FFFFFFFFFFFFFFFF. A header with n = 0 stands at every
core or all reset hook, and all expectations before it that were not yet met
by an output are dropped there.

A codeword is accepted when its beats and status equal the first candidate,
or when its CRC-32 and masked status equal any candidate. The mask leaves out
the engine number [12:11]. Candidates other than the first come from:

* ITER_CAP or OFFSET written between the codeword's last beat and the next
  drain (dispatch may come before or after the write),
* a flush marker before the next drain, the codeword flushed after k complete
  layers for every k up to the uninterrupted count (k = 0 is a flush while
  waiting or loading),
* pressure stops while flag 0 is set, after k complete layers for every k up
  to the uninterrupted count.

A codeword cut short by a marker has one candidate, the padded channel hard
decisions with status flushed and cut short.

At a core or all hook the registers return to their reset values, the
partly sent codeword is lost and the sequence number restarts at 0. A ds or
cfg hook alone changes no codeword, register or sequence number, so it has
no header in the expectations. A transfer that the testbench itself makes
during a cfg hook must leave CTRL, ITER_CAP and OFFSET as they were.

Run from the repository root: python3 tests/cases/gen_cases.py
"""

import os
import sys
import time

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import ldpc_code as lc  # noqa: E402
from model import ldpc_model as lm  # noqa: E402
from model import ldpc_top as top  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")

# noise that gives about the wanted iteration count at offset 1
SIGMA_FOR = {1: 0.20, 2: 0.28, 3: 0.35, 4: 0.41, 5: 0.43, 6: 0.44, 7: 0.45,
             8: 0.455, 9: 0.455, 10: 0.46, 11: 0.46, 12: 0.46}
SIGMA_FAIL = 0.52
NEVER = 0

# commands of the testbench alone
OFFER  = 0x8
OUTPUT = 0x9
READ   = 0xA
TAKEN  = 0xB
ENGINE = 0xC

REG_STATUS = 0x03


# ----------------------------------------------------------------------------
# Script
# ----------------------------------------------------------------------------

class Script:

    def __init__(self):
        self.commands = []

    def codeword(self, line):
        self.beats(lm.line_beats(line))

    def beats(self, beats):
        self.commands += [(top.DATA, int(beat)) for beat in beats]

    def marker(self):
        self.commands.append((top.FLUSH, 0))

    def idle(self, cycles):
        self.commands.append((top.IDLE, cycles))

    def write(self, address, data):
        self.commands.append((top.WRITE, (address << 32) | data))

    def drain(self):
        self.commands.append((top.DRAIN, 0))

    def ready(self, mode, cycles=0):
        self.commands.append((top.READY, (cycles << 16) | mode))

    def flags(self, pressure):
        self.commands.append((top.FLAGS, int(pressure)))

    def reset(self, which):
        self.commands.append((top.RESET, which))

    def offer(self):
        self.commands.append((OFFER, 0))

    def output(self, count):
        self.commands.append((OUTPUT, count))

    def read(self, address, data):
        self.commands.append((READ, (address << 32) | data))

    def taken(self, earliest, latest):
        self.commands.append((TAKEN, (earliest << 32) | latest))

    def engine(self, index, engine):
        self.commands.append((ENGINE, (engine << 32) | index))

    def end(self):
        self.commands.append((top.END, 0))

    def words(self):
        return [(command << 64) | value for command, value in self.commands]


# ----------------------------------------------------------------------------
# Codeword sources
# ----------------------------------------------------------------------------

class Source:
    """Line LLRs (-8..7, untransmitted positions 0) from fixed seeds."""

    def __init__(self, code, seed):
        self.code = code
        self.seed = seed
        self.count = 0

    def rng(self):
        self.count += 1
        return np.random.default_rng([self.seed, self.count])

    def noisy(self, sigma):
        return lm.channel(self.code, self.rng(), sigma)[1]

    def noisy_at(self, count, sigma):
        """The noisy codeword that noisy() returns as the count-th draw."""
        return lm.channel(self.code, np.random.default_rng([self.seed, count]), sigma)[1]

    def with_iterations(self, target, cap=16, offset=1):
        """A codeword that stops early after exactly target iterations."""
        sigma = SIGMA_FOR[target]
        for _ in range(300):
            line = self.noisy(sigma)
            result = lm.decode(self.code, lm.packer_clamp(line), cap, offset)
            early = bool(result.status & lm.STATUS_EARLY)
            if early and result.iterations == target:
                return line
            sigma += 0.004 if early and result.iterations < target else -0.004
        raise RuntimeError("no codeword with %d iterations" % target)

    def failing(self, cap=16, offset=1):
        """A codeword that is not decoded within the cap."""
        for _ in range(50):
            line = self.noisy(SIGMA_FAIL)
            result = lm.decode(self.code, lm.packer_clamp(line), cap, offset)
            if not result.status & lm.STATUS_DECODED:
                return line
        raise RuntimeError("no failing codeword")

    def capped(self, cap, decoded, offset=1):
        """A codeword that reaches the cap, decoded or not by the syndrome pass."""
        for sigma in (0.30, 0.34, 0.38, 0.42, 0.46):
            for _ in range(40):
                line = self.noisy(sigma)
                status = lm.decode(self.code, lm.packer_clamp(line), cap, offset).status
                if status & lm.STATUS_CAPPED and bool(status & lm.STATUS_DECODED) == decoded:
                    return line
        raise RuntimeError("no capped codeword")

    def first_iteration(self):
        """No channel error and zero punctured bits, so iteration 1 changes no sign."""
        rng = self.rng()
        info = rng.integers(0, 2, lc.INFO_BITS)
        info[:lc.PUNCTURED] = 0
        return lm.channel(self.code, rng, SIGMA_FOR[1], info=info)[1]

    def strong(self, errors, low=-8):
        """A codeword at full confidence (ones at low) with some inverted LLRs."""
        rng = self.rng()
        word = self.code.encode(rng.integers(0, 2, lc.INFO_BITS))
        line = np.where(word == 1, low, 7).astype(np.int64)
        flip = lc.PUNCTURED + rng.choice(lc.POSITIONS - lc.PUNCTURED, errors, replace=False)
        line[flip] = np.where(word[flip] == 1, 7, low)
        line[:lc.PUNCTURED] = 0
        return line


def constant(value):
    line = np.full(lc.POSITIONS, value, dtype=np.int64)
    line[:lc.PUNCTURED] = 0
    return line


def alternating(first):
    line = np.where(np.arange(lc.POSITIONS) % 2 == 0, first, -first).astype(np.int64)
    line[:lc.PUNCTURED] = 0
    return line


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

WORKLOAD_ITERATIONS = [3, 4, 2, 3, 3, 5, 3, 2, 2, 3, 4, 3,
                       NEVER, 3, 2, 3, 3, 2, 3, 4, NEVER, 3, 2, 2]

# The buffers fill by about the 25th codeword, so the mix is repeated to give
# the throughput window two whole periods of it after the input is held off.
WORKLOAD_CODEWORDS = 74


def workload(code):
    source = Source(code, 101)
    script = Script()
    script.flags(True)
    script.write(top.REG_ITER_CAP, 16)
    for index in range(WORKLOAD_CODEWORDS):
        target = WORKLOAD_ITERATIONS[index % len(WORKLOAD_ITERATIONS)]
        script.codeword(source.failing() if target == NEVER else source.with_iterations(target))
    script.drain()
    return script


def pressure(code):
    source = Source(code, 102)
    script = Script()
    script.flags(True)
    script.write(top.REG_ITER_CAP, 16)

    # One codeword first puts the oldest waiting codeword in the last
    # channel slot when the slots fill, so the fill pointer waits on it.
    script.codeword(Source(code, 114).with_iterations(2))
    script.drain()

    # four long jobs hold the engines while the channel slots fill
    script.ready(1, 16000)
    for _ in range(4):
        script.codeword(source.failing())
    for target in (2, 3, 2, 3, 2, 4, 2, 3, 2):
        script.codeword(source.with_iterations(target))
    script.drain()
    return script


# Six partly received codewords in a row take the six channel slots in turn.
# The lengths end on every beat of a 256-bit word, and the last is one beat
# short of a whole codeword.
CUT_LENGTHS = [1, 2, 3, 4, 5, 1079]


def flush(code):
    source = Source(code, 103)
    script = Script()
    script.flags(False)
    script.write(top.REG_ITER_CAP, 16)

    # partly received, then two markers in a row
    script.codeword(source.with_iterations(2))
    script.drain()
    script.beats(lm.line_beats(source.noisy(0.3))[:500])
    script.marker()
    script.marker()
    script.drain()

    # iterating in all four engines, one waiting
    for _ in range(4):
        script.codeword(source.failing())
    script.codeword(source.with_iterations(3))
    script.marker()
    script.codeword(source.with_iterations(2))
    script.drain()

    # stopped behind an older iterating one, loading, output stalled
    script.ready(1, 12000)
    script.codeword(source.failing())
    script.codeword(source.with_iterations(2))
    script.idle(4000)
    script.codeword(source.with_iterations(3))
    script.marker()
    script.codeword(source.with_iterations(2))
    script.drain()

    # finished and waiting on a stalled output
    script.ready(1, 8000)
    script.codeword(source.with_iterations(2))
    script.codeword(source.with_iterations(3))
    script.idle(3000)
    script.marker()
    script.codeword(source.with_iterations(2))
    script.drain()

    # cut short in each of the six channel slots
    for length in CUT_LENGTHS:
        script.beats(lm.line_beats(source.noisy(0.3))[:length])
        script.marker()
    script.drain()
    return script


def saturation(code):
    source = Source(code, 104)
    script = Script()
    script.flags(False)
    script.write(top.REG_ITER_CAP, 4)

    # offset 0: APP reaches +-31, minima at their largest
    script.write(top.REG_OFFSET, 0)
    script.codeword(constant(7))
    script.codeword(constant(-7))
    script.codeword(alternating(7))
    script.codeword(source.strong(60))
    script.drain()

    # offset 7: C2V = 0 for every minimum up to 7
    script.write(top.REG_OFFSET, 7)
    script.codeword(constant(-8))
    script.codeword(constant(0))
    script.codeword(alternating(-8))
    script.codeword(source.strong(8, low=-7))
    script.drain()
    return script


def rotation(code):
    source = Source(code, 105)
    script = Script()
    script.flags(False)

    # cap 1: stop in the first iteration, cap with and without a valid syndrome
    script.write(top.REG_ITER_CAP, 1)
    script.codeword(source.first_iteration())
    script.codeword(source.capped(1, True))
    script.codeword(source.capped(1, False))
    script.drain()

    # a waiting codeword flushed with cap 0 unloads in the load rotation
    script.write(top.REG_ITER_CAP, 16)
    for _ in range(4):
        script.codeword(source.failing())
    script.codeword(source.with_iterations(2))
    script.marker()
    script.drain()
    return script


def registers(code):
    source = Source(code, 106)
    script = Script()
    script.flags(False)

    # reset values: cap 8 stops a 10-iteration codeword
    script.codeword(source.with_iterations(10))
    script.drain()

    # read-only, counter and unmapped writes
    for address in (0x03, 0x08, 0x09, 0x0F, 0x80, 0xFF):
        script.write(address, 0xFFFF_FFFF)
    for address in (0x04, 0x05, 0x06, 0x07):
        script.write(address, 0)

    # cap clamping
    script.write(top.REG_ITER_CAP, 0)
    script.codeword(source.with_iterations(3))
    script.drain()
    script.write(top.REG_ITER_CAP, 17)
    script.write(top.REG_ITER_CAP, 31)
    script.write(top.REG_ITER_CAP, 0x8000_0003)
    script.write(top.REG_ITER_CAP, 32)
    script.codeword(source.failing())
    script.drain()

    # offset and enable
    script.write(top.REG_ITER_CAP, 6)
    script.write(top.REG_OFFSET, 5)
    script.codeword(source.with_iterations(4))
    script.drain()
    script.write(top.REG_CTRL, 0)
    script.idle(200)
    script.write(top.REG_CTRL, 1)
    script.write(top.REG_OFFSET, 0)
    script.codeword(source.with_iterations(4))
    script.drain()

    # writes meeting traffic
    script.write(top.REG_OFFSET, 1)
    script.codeword(source.with_iterations(5))
    script.write(top.REG_ITER_CAP, 3)
    script.write(0x04, 0)
    script.codeword(source.with_iterations(4))
    script.write(top.REG_OFFSET, 2)
    script.write(0x05, 0)
    script.drain()
    return script


# A core reset leaves an engine's write-back block and shift registers as
# they were, and the next job on that engine must not depend on them. In
# each step the second codeword of a pair goes to engine 1, which is writing
# back circulant 10 of layer 0 (block 46, an information block) when the
# reset hook starts 388 to 391 cycles after that codeword's last beat. Each
# step starts with a reset of the empty decoder, so the engines' cycle phase
# is the same in every step, and a second pair then decodes on engines 0
# and 1. The steps follow the run's first six codewords.
WRITE_BACK_FIRST  = 388
WRITE_BACK_POINTS = 4


def reset_core(code):
    source = Source(code, 107)
    script = Script()
    script.flags(False)
    script.write(top.REG_ITER_CAP, 5)

    # in mid-codeword, then a beat and a write right after
    for target in (3, 4, 2, 3):
        script.codeword(source.with_iterations(target))
    script.beats(lm.line_beats(source.noisy(0.3))[:400])
    script.reset(top.RESET_CORE)
    script.codeword(source.with_iterations(7))
    script.write(0x04, 0)
    script.codeword(source.with_iterations(2))
    script.drain()

    # write-back in engine 1 cut by a reset
    index = 6
    for gap in range(WRITE_BACK_FIRST, WRITE_BACK_FIRST + WRITE_BACK_POINTS):
        script.reset(top.RESET_CORE)
        script.codeword(source.with_iterations(3))
        script.codeword(source.with_iterations(3))
        script.idle(gap)
        script.reset(top.RESET_CORE)
        script.codeword(source.with_iterations(3))
        script.codeword(source.with_iterations(2))
        script.engine(index + 3, 1)
        script.drain()
        index += 4
    return script


def reset_ds(code):
    source = Source(code, 108)
    script = Script()
    script.flags(False)

    # pass-through reset with codewords in flight
    script.codeword(source.with_iterations(3))
    script.codeword(source.with_iterations(2))
    script.reset(top.RESET_DS)
    script.codeword(source.with_iterations(3))
    script.drain()

    # and with the decoder idle, the next codeword right after
    script.reset(top.RESET_DS)
    script.codeword(source.with_iterations(4))
    script.drain()
    return script


def reset_cfg(code):
    source = Source(code, 109)
    script = Script()
    script.flags(False)

    # core registers keep their values through register port resets
    script.write(top.REG_ITER_CAP, 12)
    script.write(top.REG_OFFSET, 0)
    script.reset(top.RESET_CFG)
    script.codeword(source.with_iterations(10, offset=0))
    script.codeword(source.with_iterations(3, offset=0))
    script.drain()

    # a write in the first transfer after a reset
    script.reset(top.RESET_CFG)
    script.write(top.REG_ITER_CAP, 3)
    script.codeword(source.with_iterations(6, offset=0))
    script.drain()
    return script


def reset_all(code):
    source = Source(code, 110)
    script = Script()
    script.flags(False)
    script.reset(top.RESET_ALL)
    script.codeword(source.with_iterations(3))
    script.codeword(source.with_iterations(2))
    script.write(top.REG_ITER_CAP, 4)
    script.codeword(source.with_iterations(3))
    script.codeword(source.with_iterations(4))
    script.reset(top.RESET_ALL)
    script.codeword(source.with_iterations(9))
    script.codeword(source.with_iterations(2))
    script.drain()
    return script


# Codewords of seed 201 that the early-stop and cap rules act on at a cap of 2,
# with the draw and noise found by a search of the model, and the rule of
# ldpc_model.decode that each must tell apart from the specified one.
TERMINATION_CAP = 2
TERMINATION_CASES = [
    (5, 0.40, "cap_rule", "early"),
    (5, 0.40, "cap_rule", "latest"),
    (5, 0.35, "change_rule", "v2c"),
]


def termination_codewords(code):
    """[(line, cap, variant, value)] of the termination run."""
    source = Source(code, 201)
    found = []
    for count, sigma, variant, value in TERMINATION_CASES:
        found.append((source.noisy_at(count, sigma), TERMINATION_CAP, variant, value))
    return found


# A codeword flushed in its first iteration, with the marker swept one cycle a
# step. The engine writes layer 0 back from 350 to 412 cycles after the last
# beat (abort register against the first and last APP write-back), so the
# sweep takes every cycle of that phase 2 and one on each side. The pad after
# each marker starts every codeword on the same cycle modulo four, because
# without it every fourth cycle of the sweep is skipped.
SWEEP_FIRST = 349
SWEEP_POINTS = 65


def flush_sweep(script, source, first=SWEEP_FIRST, points=SWEEP_POINTS):
    for gap in range(first, first + points):
        script.codeword(source.noisy(SIGMA_FAIL))
        script.idle(gap)
        script.marker()
        pad = -(gap + 1) % 4
        if pad:
            script.idle(pad)


def termination(code):
    script = Script()
    script.flags(False)
    script.write(top.REG_ITER_CAP, TERMINATION_CAP)

    # early stop and status at the cap
    written = []
    for line, _, _, _ in termination_codewords(code):
        if not any(np.array_equal(line, other) for other in written):
            written.append(line)
            script.codeword(line)
    script.drain()

    # flush over layer 0's write-back
    flush_sweep(script, Source(code, 112))
    script.drain()
    return script


# A codeword's channel slot is freed when the last of its 270 words has been
# read, one word a cycle at most from its dispatch. A beat waiting for that
# slot is therefore taken no sooner than 270 cycles after the request of the
# write that allows the dispatch, and it must be taken within 270 + 16 cycles
# of that write's acknowledge. The 16 cycles cover the dispatch, the buffer
# read and the sb_ready flop.
LOAD_WORDS    = 270
LOAD_HANDOVER = 16

# eight decoded-data slots and six channel slots in use, engines idle
STATUS_FULL   = (8 << 7) | (6 << 4)


def pressure_load(code):
    source = Source(code, 113)
    script = Script()
    script.flags(False)

    # 0 to 7 in the decoded slots, 8 to 13 in the channel slots
    script.ready(1)
    for _ in range(14):
        script.codeword(source.with_iterations(3))

    # first beat of 14 waits with every slot in use
    beats = lm.line_beats(source.with_iterations(3))
    script.offer()
    script.beats(beats[:1])
    script.idle(1000)
    script.read(REG_STATUS, STATUS_FULL)

    # output drains with dispatch held off
    script.write(top.REG_CTRL, 0)
    script.ready(0)
    script.output(8)
    script.idle(500)

    # A pressure stop during codeword 8's load would free no slot sooner, so
    # codeword 8 must decode as if alone, on engine 0.
    script.write(top.REG_CTRL, 1)
    script.taken(LOAD_WORDS, LOAD_WORDS + LOAD_HANDOVER)
    script.engine(8, 0)
    script.beats(beats[1:])
    script.drain()
    return script


RUNS = [
    ("workload", workload),
    ("pressure", pressure),
    ("flush", flush),
    ("saturation", saturation),
    ("rotation", rotation),
    ("registers", registers),
    ("reset_core", reset_core),
    ("reset_ds", reset_ds),
    ("reset_cfg", reset_cfg),
    ("reset_all", reset_all),
    ("termination", termination),
    ("pressure_load", pressure_load),
]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*X\n" % (digits, word))


def main():
    code = lc.Code()
    names = sys.argv[1:] or [name for name, _ in RUNS]
    total = 0
    for name, build in RUNS:
        if name not in names:
            continue
        started = time.time()
        script = build(code)
        script.end()
        model = top.TopModel(code)
        model.run(script.commands)
        expected, rows = model.expectation_words()
        write_hex(os.path.join(CASES, name + "_stim.hex"), script.words(), 17)
        write_hex(os.path.join(CASES, name + "_exp.hex"), expected, 16)
        size = sum(os.path.getsize(os.path.join(CASES, name + suffix))
                   for suffix in ("_stim.hex", "_exp.hex"))
        total += size

        codewords = [row for row in rows if row[0] == "codeword"]
        iterations = [row[2] & 0x1F for row in codewords]
        print("%-10s %2d codewords  %4d candidates  mean iterations %5.2f  %7.1f kB  %.1f s"
              % (name, len(codewords), sum(row[3] for row in codewords),
                 np.mean(iterations) if iterations else 0.0, size / 1024.0,
                 time.time() - started))
        for row in rows:
            if row[0] == "hook":
                print("    hook %d before codeword %d" % (row[2], row[1]))
            else:
                print("    codeword %2d  status 0x%04x  candidates %d" % (row[1], row[2], row[3]))
    print("total %.1f MB" % (total / 1048576.0))


if __name__ == "__main__":
    main()
