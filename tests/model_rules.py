#!/usr/bin/env python3
# ============================================================================
# model_rules.py
# Model cases of the range, stop and flush rules
# ============================================================================
# Usage: python3 tests/model_rules.py [--bad]
#
# With --bad every case is given an input that it must reject, and the script
# passes only when all of them fail.

import argparse
import os
import sys
import time

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

from model import ldpc_code as lc  # noqa: E402
from model import ldpc_model as lm  # noqa: E402
from model import ldpc_top as top  # noqa: E402
import gen_cases  # noqa: E402

RANGE_SEED      = 401
RANGE_SIGMAS    = (0.30, 0.36, 0.40, 0.43, 0.46, 0.50, 0.55)
RANGE_COUNT     = 63
SCENARIO_ERASED = (10, 11)
SCENARIO_ROUNDS = 8
PRESSURE_CASE   = (301, 165, 0.46, 118)


def report(name, ok, text):
    print("%s  %-12s %s" % ("PASS" if ok else "FAIL", name, text), flush=True)
    return ok


# ----------------------------------------------------------------------------
# Ranges
# ----------------------------------------------------------------------------

def same_result(first, second):
    return first.status == second.status and bool((first.hard == second.hard).all())


def scenario_llr():
    """All-zero codeword at +7 with two erased blocks."""
    llr = np.full(lc.POSITIONS, 7, dtype=np.int64)
    llr[:lc.PUNCTURED] = 0
    for block in SCENARIO_ERASED:
        llr[block * lc.Z:(block + 1) * lc.Z] = 0
    return llr


def check_ranges(code, limit):
    # noisy codewords, whole jobs
    rng = np.random.default_rng(RANGE_SEED)
    differ = 0
    frames = [0, 0]
    for n in range(RANGE_COUNT):
        word, line = lm.channel(code, rng, RANGE_SIGMAS[n % len(RANGE_SIGMAS)])
        llr = lm.packer_clamp(line)
        clipped = lm.decode(code, llr, 16, 1, c2v_limit=limit)
        wide = lm.decode(code, llr, 16, 1, c2v_limit=limit, saturate=False)
        differ += not same_result(clipped, wide)
        for i, result in enumerate((clipped, wide)):
            frames[i] += bool((result.hard[:lc.INFO_BITS] != word[:lc.INFO_BITS]).any())

    # The case itself: a correct region at +7 with offset 1 kept iterating, as
    # an error elsewhere would, so that C2V grows as far as its limit allows.
    degree = np.array(lc.column_degrees(code.table))
    region = degree == 3
    region[list(SCENARIO_ERASED)] = False
    clipped = lm.LayeredDecoder(code, 1, limit, True)
    wide = lm.LayeredDecoder(code, 1, limit, False)
    clipped.load(scenario_llr())
    wide.load(scenario_llr())
    largest = 0
    flipped = 0
    layers_apart = 0
    for _ in range(SCENARIO_ROUNDS):
        for layer in range(lc.LAYERS):
            clipped.run_layer(layer)
            trace = wide.run_layer(layer)
            largest = max(largest, int(np.abs(trace.app_new).max()), int(np.abs(trace.v2c).max()))
            layers_apart += not np.array_equal(clipped.app, wide.app)
        flipped = max(flipped, int((clipped.app[region] < 0).sum()))
    wide_flipped = int((wide.app[region] < 0).sum())

    ok = differ == 0 and layers_apart == 0 and largest <= lc.APP_LIMIT
    return report("ranges", ok,
                  "C2V limit %d: %d of %d noisy codewords differ from unclipped values (frame "
                  "errors %d clipped, %d unclipped); case: %d of %d layers differ, largest "
                  "unclipped APP or V2C %d, up to %d correct degree-3 bits negative when clipped, "
                  "%d unclipped"
                  % (limit, differ, RANGE_COUNT, frames[0], frames[1], layers_apart,
                     SCENARIO_ROUNDS * lc.LAYERS, largest, flipped, wide_flipped))


# ----------------------------------------------------------------------------
# Early stop and cap status
# ----------------------------------------------------------------------------

def check_termination(code, cases):
    ok = True
    lines = []
    for line, cap, variant, value in cases:
        llr = lm.packer_clamp(line)
        specified = lm.decode(code, llr, cap, 1)
        other = lm.decode(code, llr, cap, 1, **{variant: value})
        apart = not same_result(specified, other)
        ok &= apart
        lines.append("cap %d %s=%s: 0x%03x against 0x%03x" % (cap, variant, value, specified.status,
                                                            other.status))
    return report("termination", ok, "; ".join(lines))


def check_pressure(code, case):
    seed, count, sigma, layers = case
    llr = lm.packer_clamp(gen_cases.Source(code, seed).noisy_at(count, sigma))
    result = lm.decode(code, llr, 16, 1, history=True)
    specified = lm.stopped_status(result, layers, "pressure")
    latest = lm.stopped_status(result, layers, "pressure", cap_rule="latest")
    ok = specified != latest
    return report("pressure", ok, "stop after %d layers: 0x%03x from the syndrome, 0x%03x from the "
                  "latest checks" % (layers, specified, latest))


# ----------------------------------------------------------------------------
# Flush in the middle of a write-back
# ----------------------------------------------------------------------------

def half_written(code, llr, circulant, keep_rotation):
    """Hard decisions of a job stopped between the two words of a layer-0 block."""
    decoder = lm.LayeredDecoder(code, 1)
    decoder.load(llr)
    before = decoder.app.copy()
    rotation = decoder.rotation.copy()
    decoder.run_layer(0)
    app = before.copy()
    for e, (block, shift) in enumerate(code.order[0]):
        if e < circulant:
            app[block] = decoder.app[block]
        elif e == circulant:
            new = np.roll(decoder.app[block], -shift)
            old = np.roll(before[block], -rotation[block])
            stored = np.concatenate([new[:lc.Z // 2], old[lc.Z // 2:]])
            app[block] = np.roll(stored, rotation[block] if keep_rotation else shift)
    return (app < 0).astype(np.uint8).reshape(lc.POSITIONS)


def check_flush(code, bad):
    script = gen_cases.Script()
    script.write(top.REG_ITER_CAP, gen_cases.TERMINATION_CAP)
    gen_cases.flush_sweep(script, gen_cases.Source(code, 112), points=1)
    script.end()
    model = top.TopModel(code)
    model.run(script.commands)
    codeword = model.records[0]
    _, candidates = model.candidates(codeword)
    flushed = lm.STATUS_FLUSHED | (codeword.sequence << 13)

    # Parity blocks are not unloaded, so only information blocks can show.
    found = 0
    total = 0
    for circulant, (block, _) in enumerate(code.order[0]):
        if block >= lc.INFO_BLOCKS:
            continue
        for keep in (True, False):
            hard = half_written(code, codeword.llr, circulant, keep)
            if bad:
                hard = lm.decode(code, codeword.llr, gen_cases.TERMINATION_CAP, 1, history=True).history[circulant % 2][0]
            key = (lm.crc32(lm.unload_beats(hard)), flushed)
            found += key in candidates
            total += 1
    ok = found == 0
    return report("flush", ok, "%d of %d states with an information block half written in layer 0 "
                  "match one of the %d admissible outcomes" % (found, total, len(candidates)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Model cases of the range, stop and flush rules.")
    parser.add_argument("--bad", action="store_true", help="give every case an input it must reject")
    args = parser.parse_args()

    started = time.time()
    code = lc.Code()
    cases = gen_cases.termination_codewords(code)
    pressure = PRESSURE_CASE
    if args.bad:
        # a clean codeword stops in the first iteration under every rule
        clean = gen_cases.Source(code, 105).first_iteration()
        cases = [(clean, cap, variant, value) for _, cap, variant, value in cases]
        pressure = PRESSURE_CASE[:3] + (lc.LAYERS,)

    results = [
        check_ranges(code, 31 if args.bad else lc.C2V_MAX),
        check_termination(code, cases),
        check_pressure(code, pressure),
        check_flush(code, args.bad),
    ]
    failed = results.count(False)
    print("%d passed, %d failed (%.1f s)" % (len(results) - failed, failed, time.time() - started))
    if args.bad:
        return 0 if failed == len(results) else 1
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
