# ============================================================================
# selftest.py
# Cross-check of the decoder against a plain row-by-row one
# ============================================================================

import sys
import time

import numpy as np

from model import ldpc_code as lc
from model import ldpc_model as lm


def saturate(value):
    return max(-31, min(31, value))


def negative(value):
    return 1 if value < 0 else 0


class PlainDecoder:
    """The layered rules one row and one edge at a time, with Python integers."""

    def __init__(self, code, llr, offset):
        self.order = code.order
        self.offset = offset
        self.app = [[int(llr[256 * j + c]) for c in range(256)] for j in range(lc.BLOCKS)]
        self.state = [None] * len(self.order)
        self.signs = [None] * len(self.order)

    def message(self, state, edge, edge_sign):
        min1, min2, index, product = state
        chosen = min2 if edge == index else min1
        magnitude = min(max(chosen - self.offset, 0), 8)
        return -magnitude if product ^ edge_sign else magnitude

    def layer(self, l):
        entries = self.order[l]
        states = []
        signs = []
        failed = 0
        changed = 0
        for r in range(256):
            columns = [(block, (r + shift) % 256) for block, shift in entries]
            read = [self.app[block][column] for block, column in columns]

            # phase 1
            min1, min2, index, product = 31, 31, 0, 0
            v2c = []
            for e, value in enumerate(read):
                if self.state[l] is None:
                    old = 0
                else:
                    old = self.message(self.state[l][r], e, self.signs[l][r][e])
                v = saturate(value - old)
                v2c.append(v)
                if abs(v) < min1:
                    min2 = min1
                    min1 = abs(v)
                    index = e
                elif abs(v) < min2:
                    min2 = abs(v)
                product ^= negative(v)
            state = (min1, min2, index, product)
            row_signs = [negative(v) for v in v2c]

            # phase 2
            parity = 0
            for e, (block, column) in enumerate(columns):
                new = saturate(v2c[e] + self.message(state, e, row_signs[e]))
                self.app[block][column] = new
                parity ^= negative(read[e])
                if negative(new) != negative(read[e]):
                    changed = 1
            failed |= parity
            states.append(state)
            signs.append(row_signs)
        self.state[l] = states
        self.signs[l] = signs
        return failed, changed

    def syndrome_ok(self):
        for entries in self.order:
            for r in range(256):
                parity = 0
                for block, shift in entries:
                    parity ^= negative(self.app[block][(r + shift) % 256])
                if parity:
                    return False
        return True


def compare(plain, fast, l):
    for j in range(lc.BLOCKS):
        if plain.app[j] != [int(v) for v in fast.app[j]]:
            raise AssertionError("layer %d: APP of block %d differs" % (l, j))
    for r in range(256):
        state = (int(fast.min1[l][r]), int(fast.min2[l][r]), int(fast.index[l][r]),
                 int(fast.sign_product[l][r]))
        if plain.state[l][r] != state:
            raise AssertionError("layer %d row %d: state %s, plain %s" % (l, r, state, plain.state[l][r]))
        if plain.signs[l][r] != [int(v) for v in fast.edge_sign[l][:, r]]:
            raise AssertionError("layer %d row %d: edge signs differ" % (l, r))


def check_encoder(code, seed):
    rng = np.random.default_rng(seed)
    word = code.encode(rng.integers(0, 2, lc.INFO_BITS))
    plain = PlainDecoder(code, 1 - 2 * word.astype(np.int64), 0)
    if not plain.syndrome_ok():
        raise AssertionError("encoder output fails the plain syndrome")


def run(code, llr, cap, offset):
    # both decoders, layer by layer
    plain = PlainDecoder(code, llr, offset)
    fast = lm.LayeredDecoder(code, offset)
    fast.load(llr)
    status = None
    for iteration in range(1, cap + 1):
        failed = changed = 0
        for l in range(len(code.order)):
            f, c = plain.layer(l)
            failed |= f
            changed |= c
            fast.run_layer(l)
            compare(plain, fast, l)
        print("iteration %2d: layers equal, checks %s, sign change %s"
              % (iteration, "failed" if failed else "satisfied", "yes" if changed else "no"))
        if not failed and not changed:
            status = iteration | lm.STATUS_DECODED | lm.STATUS_EARLY
            break
    if status is None:
        status = cap | lm.STATUS_CAPPED | (lm.STATUS_DECODED if plain.syndrome_ok() else 0)

    # whole-job outcome
    result = lm.decode(code, llr, cap, offset)
    hard = np.array([negative(v) for j in range(lc.BLOCKS) for v in plain.app[j]], dtype=np.uint8)
    if result.status != status:
        raise AssertionError("status 0x%03x, plain 0x%03x" % (result.status, status))
    if not np.array_equal(result.hard, hard):
        raise AssertionError("hard decisions differ")
    print("status 0x%03x equal, %d hard decisions equal" % (status, hard.size))


def main():
    started = time.time()
    code = lc.Code()
    rng = np.random.default_rng(11)
    noisy = lm.packer_clamp(lm.channel(code, rng, 0.43)[1])
    noisier = lm.packer_clamp(lm.channel(code, rng, 0.50)[1])
    corner = np.full(lc.POSITIONS, -7)
    corner[:lc.PUNCTURED] = 0
    cases = [
        ("noisy codeword, offset 1, cap 16", noisy, 16, 1),
        ("all -7, offset 0, cap 3", corner, 3, 0),
        ("noisier codeword, offset 7, cap 2", noisier, 2, 7),
    ]
    try:
        check_encoder(code, 5)
        for name, llr, cap, offset in cases:
            print(name)
            run(code, llr, cap, offset)
    except AssertionError as error:
        print("SELFTEST FAIL: %s" % error)
        return 1
    print("SELFTEST PASS (%.1f s)" % (time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
