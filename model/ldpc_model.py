# ============================================================================
# ldpc_model.py
# Bit-exact layered offset min-sum decoder and line formats
# ============================================================================

import argparse
import sys
import time
import zlib

import numpy as np

from model import ldpc_code as lc
from model.ldpc_code import Z, BLOCKS, INFO_BITS, POSITIONS, PUNCTURED, C2V_MAX, APP_LIMIT

LINE_BEATS      = (POSITIONS - PUNCTURED) // 16
UNLOAD_BEATS    = INFO_BITS // 64

STATUS_DECODED  = 1 << 5
STATUS_EARLY    = 1 << 6
STATUS_CAPPED   = 1 << 7
STATUS_PRESSURE = 1 << 8
STATUS_FLUSHED  = 1 << 9
STATUS_CUT      = 1 << 10


def sat31(values):
    return np.clip(values, -APP_LIMIT, APP_LIMIT)


# ----------------------------------------------------------------------------
# Layered decoder
# ----------------------------------------------------------------------------

class LayerTrace:
    """What one layer read, computed and wrote; arrays are (edge, row)."""

    def __init__(self, **fields):
        self.__dict__.update(fields)


class LayeredDecoder:
    """Engine state between layers, in column order.

    app[j, c] is the APP of column c of block j. rotation[j] is the shift of
    the layer that last wrote block j (0 after load); stored position p of the
    engine holds column (p + rotation[j]) mod 256.
    """

    def __init__(self, code, offset=1, c2v_limit=C2V_MAX, saturate=True):
        self.code = code
        self.offset = offset
        self.c2v_limit = c2v_limit
        self.saturate = saturate
        self.layers_done = 0

    def load(self, llr):
        llr = np.asarray(llr, dtype=np.int64).reshape(BLOCKS, Z)
        if np.abs(llr).max() > lc.MAX_CHANNEL:
            raise ValueError("channel LLR outside -7..7")
        self.app = llr.copy()
        self.rotation = np.zeros(BLOCKS, dtype=np.int64)
        count = len(self.code.order)
        self.visited = [False] * count
        self.min1 = [np.full(Z, APP_LIMIT) for _ in range(count)]
        self.min2 = [np.full(Z, APP_LIMIT) for _ in range(count)]
        self.index = [np.zeros(Z, dtype=np.int64) for _ in range(count)]
        self.sign_product = [np.zeros(Z, dtype=bool) for _ in range(count)]
        self.edge_sign = [np.zeros((len(e), Z), dtype=bool) for e in self.code.order]
        self.layers_done = 0

    def c2v(self, layer, signs):
        """C2V of every edge of a layer from its row state and the given edge signs."""
        edges = np.arange(len(self.code.order[layer]))[:, None]
        chosen = np.where(edges == self.index[layer][None, :],
                          self.min2[layer][None, :], self.min1[layer][None, :])
        magnitude = np.clip(chosen - self.offset, 0, self.c2v_limit)
        negative = self.sign_product[layer][None, :] ^ signs
        return np.where(negative, -magnitude, magnitude)

    def limit(self, values):
        return sat31(values) if self.saturate else values

    def stored_app(self, block):
        """The 256 APP values of a block in the engine's stored order."""
        return np.roll(self.app[block], -self.rotation[block])

    def run_layer(self, layer):
        code = self.code

        # phase 1
        read = code.gather(self.app, layer)
        if self.visited[layer]:
            c2v_old = self.c2v(layer, self.edge_sign[layer])
        else:
            c2v_old = np.zeros_like(read)
        v2c = self.limit(read - c2v_old)
        magnitude = np.abs(v2c)
        self.min1[layer] = magnitude.min(axis=0)
        self.min2[layer] = np.partition(magnitude, 1, axis=0)[1]
        self.index[layer] = magnitude.argmin(axis=0)
        signs = v2c < 0
        self.sign_product[layer] = np.bitwise_xor.reduce(signs, axis=0)
        self.edge_sign[layer] = signs
        self.visited[layer] = True

        # phase 2
        c2v_new = self.c2v(layer, signs)
        app_new = self.limit(v2c + c2v_new)
        for e, (block, shift) in enumerate(code.order[layer]):
            self.app[block] = np.roll(app_new[e], shift)
            self.rotation[block] = shift
        self.layers_done += 1

        return LayerTrace(
            layer=layer,
            read=read,
            c2v_old=c2v_old,
            v2c=v2c,
            c2v_new=c2v_new,
            app_new=app_new,
            min1=self.min1[layer].copy(),
            min2=self.min2[layer].copy(),
            index=self.index[layer].copy(),
            sign_product=self.sign_product[layer].copy(),
            check_failed=np.bitwise_xor.reduce(read < 0, axis=0),
            sign_changed=(app_new < 0) != (read < 0),
        )

    def hard(self):
        return (self.app < 0).astype(np.uint8).reshape(POSITIONS)


class Result:
    """Outcome of one job: engine status, hard decisions, layer history."""

    def __init__(self, status, hard, layers, history, checks=None):
        self.status = status
        self.hard = hard
        self.layers = layers
        self.history = history
        self.checks = checks or []

    @property
    def iterations(self):
        return self.status & 0x1F


# Rules other than the specified ones, used only by tests to show that a case
# tells them apart: a sign change taken against s(V2C) instead of the APP sign
# read in phase 1, and a cap status taken from the early-stop test ("early")
# or from the latest check of every layer ("latest") instead of a syndrome pass.
CHANGE_RULES = ("read", "v2c")
CAP_RULES = ("syndrome", "early", "latest")


def latest_checks_met(checks, layers):
    """True when the latest check of every layer within the first layers runs was met."""
    count = lc.LAYERS
    if layers < count:
        return False
    return not any(checks[layers - count:layers])


def decode(code, llr, cap, offset, history=False, change_rule="read", cap_rule="syndrome",
           c2v_limit=C2V_MAX, saturate=True):
    """Uninterrupted job with iteration cap 0..16 and offset 0..7.

    With history, result.history[k] holds (info hard decisions, syndrome
    satisfied) after k complete layers, for k = 0 .. result.layers.
    result.checks[i] is True when a check failed in the i-th layer run.
    """
    if change_rule not in CHANGE_RULES or cap_rule not in CAP_RULES:
        raise ValueError("unknown rule %s or %s" % (change_rule, cap_rule))
    decoder = LayeredDecoder(code, offset, c2v_limit, saturate)
    decoder.load(llr)
    count = len(code.order)
    snapshots = []
    checks = []

    def snapshot():
        hard = decoder.hard()
        snapshots.append((hard[:INFO_BITS].copy(), not code.syndrome(hard).any()))

    if history:
        snapshot()
    if cap == 0:
        return Result(0, decoder.hard(), 0, snapshots, checks)

    for iteration in range(1, cap + 1):
        satisfied = True
        unchanged = True
        for layer in range(count):
            trace = decoder.run_layer(layer)
            failed = bool(trace.check_failed.any())
            checks.append(failed)
            if change_rule == "v2c":
                changed = ((trace.app_new < 0) != (trace.v2c < 0)).any()
            else:
                changed = trace.sign_changed.any()
            satisfied &= not failed
            unchanged &= not changed
            if history:
                snapshot()
        if satisfied and unchanged:
            status = iteration | STATUS_DECODED | STATUS_EARLY
            return Result(status, decoder.hard(), decoder.layers_done, snapshots, checks)

    # syndrome pass after the cap
    hard = decoder.hard()
    status = cap | STATUS_CAPPED
    if cap_rule == "latest":
        decoded = latest_checks_met(checks, len(checks))
    elif cap_rule == "early":
        decoded = False
    else:
        decoded = not code.syndrome(hard).any()
    if decoded:
        status |= STATUS_DECODED
    return Result(status, hard, decoder.layers_done, snapshots, checks)


def stopped_status(result, layers, kind, cap_rule="syndrome"):
    """Status of a job cut after a number of complete layers by job_stop or job_abort.

    A layer counts once the read of its last circulant has been issued, and a
    stop seen before that discards it. Once a stop or abort has been seen the
    job ends neither early nor at the cap, so the status carries the pressure
    or the flushed bit alone.
    """
    iterations = layers // lc.LAYERS
    if kind == "flush":
        return iterations | STATUS_FLUSHED
    if cap_rule == "latest":
        satisfied = latest_checks_met(result.checks, layers)
    else:
        satisfied = result.history[layers][1]
    return iterations | STATUS_PRESSURE | (STATUS_DECODED if satisfied else 0)


# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

def channel(code, rng, sigma, scale=0.5, info=None):
    """Random codeword through BPSK and AWGN, quantised to 4-bit LLRs.

    Returns (codeword bits, line LLRs of all 17,664 positions). Line LLRs are
    in -8..7 with the untransmitted positions at 0; -8 is left for the packer
    to clamp.
    """
    if info is None:
        info = rng.integers(0, 2, INFO_BITS)
    word = code.encode(info)
    symbols = 1.0 - 2.0 * word
    received = symbols + sigma * rng.standard_normal(POSITIONS)
    llr = np.clip(np.rint(scale * 2.0 * received / sigma ** 2), -8, 7).astype(np.int64)
    llr[:PUNCTURED] = 0
    return word, llr


def packer_clamp(llr):
    llr = np.asarray(llr, dtype=np.int64).copy()
    llr[llr == -8] = -7
    return llr


# ----------------------------------------------------------------------------
# Line and unload formats
# ----------------------------------------------------------------------------

def line_beats(llr):
    """The 1,080 soft-bit beats of positions 384..17663, LLR i at [4i+3:4i]."""
    nibbles = (np.asarray(llr[PUNCTURED:], dtype=np.int64) & 0xF).astype(np.uint64)
    nibbles = nibbles.reshape(LINE_BEATS, 16)
    weights = np.uint64(4) * np.arange(16, dtype=np.uint64)
    return np.bitwise_or.reduce(nibbles << weights[None, :], axis=1)


def beats_to_llr(beats, count=LINE_BEATS):
    """Packer view of up to 1,080 beats: clamped LLRs, missing positions 0."""
    llr = np.zeros(POSITIONS, dtype=np.int64)
    beats = np.asarray(beats, dtype=np.uint64)[:count]
    shifts = np.uint64(4) * np.arange(16, dtype=np.uint64)
    nibbles = ((beats[:, None] >> shifts[None, :]) & np.uint64(0xF)).astype(np.int64)
    nibbles[nibbles > 7] -= 16
    llr[PUNCTURED:PUNCTURED + 16 * len(beats)] = nibbles.reshape(-1)
    return packer_clamp(llr)


def unload_beats(hard):
    """The 228 unload beats: 64 information bits each, bit i = column 64b + i."""
    bits = np.asarray(hard[:INFO_BITS], dtype=np.uint8)
    return np.packbits(bits, bitorder="little").view("<u8").copy()


def crc32(beats):
    return zlib.crc32(np.asarray(beats, dtype="<u8").tobytes()) & 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def selftest(count, sigma, cap, offset, seed):
    code = lc.Code()
    rng = np.random.default_rng(seed)
    failures = 0
    for n in range(count):
        word, line = channel(code, rng, sigma)
        llr = beats_to_llr(line_beats(line))
        started = time.time()
        result = decode(code, llr, cap, offset)
        errors = int((result.hard[:INFO_BITS] != word[:INFO_BITS]).sum())
        raw = int(((llr < 0) != word.astype(bool))[PUNCTURED:].sum())
        print("codeword %2d  channel errors %5d  iterations %2d  status 0x%03x  "
              "information errors %5d  %.2f s"
              % (n, raw, result.iterations, result.status, errors, time.time() - started))
        if not result.status & STATUS_DECODED or errors:
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Layered offset min-sum model of the decoder.")
    parser.add_argument("--selftest", action="store_true",
                        help="encode, add noise, decode and print the iterations")
    parser.add_argument("--count", type=int, default=4)
    parser.add_argument("--sigma", type=float, default=0.42)
    parser.add_argument("--cap", type=int, default=16)
    parser.add_argument("--offset", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if not args.selftest:
        parser.print_help()
        return 0
    failures = selftest(args.count, args.sigma, args.cap, args.offset, args.seed)
    print("%d of %d codewords not decoded" % (failures, args.count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
