# ============================================================================
# ldpc_code.py
# Base matrix, schedule order and encoder of the code
# ============================================================================

import os

import numpy as np

Z               = 256
LAYERS          = 12
BLOCKS          = 69
INFO_BLOCKS     = 57
MAX_ROW_WEIGHT  = 16
MAX_EDGES       = 192
C2V_MAX         = 8
MAX_CHANNEL     = 7
APP_LIMIT       = 31
PUNCTURED       = 384
POSITIONS       = BLOCKS * Z
INFO_BITS       = INFO_BLOCKS * Z

TABLE_PATH = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                          "code", "base_matrix.txt")

# pipeline figures for the stall estimate
PHASE2_DELAY    = 10
CIRCULANT_SLOT  = 4


class CodeError(Exception):
    pass


# ----------------------------------------------------------------------------
# Table file
# ----------------------------------------------------------------------------

def read_table(path=TABLE_PATH):
    layers = []
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            entries = []
            for item in text:
                block, shift = item.split(":")
                entries.append((int(block), int(shift)))
            layers.append(entries)
    return layers


def write_table(path, layers, header):
    with open(path, "w") as handle:
        for line in header:
            handle.write(("# " + line).rstrip() + "\n")
        for entries in layers:
            handle.write(" ".join("%d:%d" % entry for entry in sorted(entries)) + "\n")


# ----------------------------------------------------------------------------
# Rule checks
# ----------------------------------------------------------------------------

def column_degrees(layers):
    degree = [0] * BLOCKS
    for entries in layers:
        for block, _ in entries:
            degree[block] += 1
    return degree


def four_cycles(layers):
    shift = {}
    for layer, entries in enumerate(layers):
        for block, value in entries:
            shift[layer, block] = value
    found = []
    for l1 in range(len(layers)):
        for l2 in range(l1 + 1, len(layers)):
            common = sorted(set(b for b, _ in layers[l1]) & set(b for b, _ in layers[l2]))
            for i, j1 in enumerate(common):
                for j2 in common[i + 1:]:
                    total = shift[l1, j1] - shift[l1, j2] + shift[l2, j2] - shift[l2, j1]
                    if total % Z == 0:
                        found.append((l1, l2, j1, j2))
    return found


def check_rules(layers):
    """Return a list of broken rules (empty when the table is usable)."""
    errors = []
    if len(layers) != LAYERS:
        errors.append("%d layers, expected %d" % (len(layers), LAYERS))
    edges = sum(len(entries) for entries in layers)
    if edges > MAX_EDGES:
        errors.append("E = %d exceeds %d" % (edges, MAX_EDGES))
    for layer, entries in enumerate(layers):
        if len(entries) > MAX_ROW_WEIGHT:
            errors.append("layer %d: row weight %d exceeds %d" % (layer, len(entries), MAX_ROW_WEIGHT))
        blocks = [b for b, _ in entries]
        if len(set(blocks)) != len(blocks):
            errors.append("layer %d: a block appears twice" % layer)
        for block, shift in entries:
            if not 0 <= block < BLOCKS:
                errors.append("layer %d: block %d out of range" % (layer, block))
            if not 0 <= shift < Z:
                errors.append("layer %d: shift %d out of range" % (layer, shift))
    degree = column_degrees(layers)
    for block, value in enumerate(degree):
        if value == 0:
            errors.append("block %d has no circulant" % block)
        if value * C2V_MAX + MAX_CHANNEL > APP_LIMIT:
            errors.append("block %d: degree %d x %d + %d exceeds %d"
                          % (block, value, C2V_MAX, MAX_CHANNEL, APP_LIMIT))
    return errors


def check_parity_form(layers):
    """Dual-diagonal parity part: the form the back-substitution encoder needs."""
    errors = []
    expected = {}
    expected[0, INFO_BLOCKS] = 1
    expected[6, INFO_BLOCKS] = 0
    expected[11, INFO_BLOCKS] = 1
    for k in range(LAYERS - 1):
        expected[k, INFO_BLOCKS + k + 1] = 0
        expected[k + 1, INFO_BLOCKS + k + 1] = 0
    found = {}
    for layer, entries in enumerate(layers):
        for block, shift in entries:
            if block >= INFO_BLOCKS:
                found[layer, block] = shift
    if found != expected:
        missing = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        wrong = sorted(k for k in expected if k in found and found[k] != expected[k])
        errors.append("parity part not in dual-diagonal form (missing %s, extra %s, wrong shift %s)"
                      % (missing, extra, wrong))
    return errors


def parity_rank(layers):
    """GF(2) rank of the 3072 x 3072 parity part, rows kept as Python integers."""
    rows = []
    for entries in layers:
        for r in range(Z):
            value = 0
            for block, shift in entries:
                if block >= INFO_BLOCKS:
                    value |= 1 << ((block - INFO_BLOCKS) * Z + (r + shift) % Z)
            rows.append(value)
    rank = 0
    pivots = {}
    for value in rows:
        while value:
            top = value.bit_length() - 1
            if top not in pivots:
                pivots[top] = value
                rank += 1
                break
            value ^= pivots[top]
    return rank


# ----------------------------------------------------------------------------
# Stand-in table
# ----------------------------------------------------------------------------

def make_stand_in(seed):
    """Stand-in of the standard's shape: 12 x 69, weight 16, dual-diagonal parity."""
    rng = np.random.default_rng(seed)

    # column degrees, punctured blocks 0 and 1 kept at degree 3
    degree = [3] * INFO_BLOCKS
    for block in rng.choice(np.arange(2, INFO_BLOCKS), size=4, replace=False):
        degree[int(block)] = 2

    # parity part
    layers = [[] for _ in range(LAYERS)]
    layers[0].append((INFO_BLOCKS, 1))
    layers[6].append((INFO_BLOCKS, 0))
    layers[11].append((INFO_BLOCKS, 1))
    for k in range(LAYERS - 1):
        layers[k].append((INFO_BLOCKS + k + 1, 0))
        layers[k + 1].append((INFO_BLOCKS + k + 1, 0))

    # information columns into layers, largest free room first
    room = [MAX_ROW_WEIGHT - len(entries) for entries in layers]
    members = [[] for _ in range(INFO_BLOCKS)]
    for block in sorted(range(INFO_BLOCKS), key=lambda b: (-degree[b], rng.random())):
        order = sorted(range(LAYERS), key=lambda l: (-room[l], rng.random()))
        chosen = order[:degree[block]]
        if any(room[l] <= 0 for l in chosen):
            raise CodeError("stand-in layer assignment failed")
        for layer in chosen:
            room[layer] -= 1
            members[block].append(layer)

    # shifts, redrawn while they close a 4-cycle
    for block in range(INFO_BLOCKS):
        for layer in members[block]:
            for _ in range(1000):
                shift = int(rng.integers(0, Z))
                layers[layer].append((block, shift))
                if not four_cycles(layers):
                    break
                layers[layer].pop()
            else:
                raise CodeError("no 4-cycle-free shift for block %d" % block)
    return [sorted(entries) for entries in layers]


# ----------------------------------------------------------------------------
# Schedule order and stall estimate
# ----------------------------------------------------------------------------

def pipeline_cycles(order, iterations, v2c_wait=False):
    """Phase-1 and phase-2 timing of the layered pipeline.

    Phase 2 of a layer starts PHASE2_DELAY cycles after its phase 1 ends and
    writes the second word of circulant c at 4c + 3. Phase 1 of the next layer
    follows at once, except that layer l + 2 waits for phase 2 of layer l to
    finish, and a read stalls until the block's last write-back is done. With
    v2c_wait, phase 1 of the next layer also waits for phase 2 of this one to
    start, because both address the V2C buffer by 4c + g.
    """
    cleared = {}
    slack = None
    phase1_end = 0
    phase2_ends = [0, 0]
    phase2_start = 0
    layer_ends = []
    for _ in range(iterations):
        for entries in order:
            start = max(phase1_end, phase2_ends[-2])
            if v2c_wait:
                start = max(start, phase2_start)
            time = start
            for block, _ in entries:
                ready = cleared.get(block, -1) + 1
                if block in cleared:
                    margin = time - ready
                    slack = margin if slack is None else min(slack, margin)
                time = max(time, ready)
                time += CIRCULANT_SLOT
            phase1_end = time
            phase2_start = phase1_end + PHASE2_DELAY
            for c, (block, _) in enumerate(entries):
                cleared[block] = phase2_start + CIRCULANT_SLOT * c + 3
            phase2_ends.append(phase2_start + CIRCULANT_SLOT * len(entries))
            layer_ends.append((phase1_end, phase2_ends[-1]))
    return layer_ends, slack


def stalls_per_iteration(order, v2c_wait=False):
    edges = sum(len(entries) for entries in order)
    ends, _ = pipeline_cycles(order, 4, v2c_wait)
    span = ends[4 * LAYERS - 1][0] - ends[3 * LAYERS - 1][0]
    return span - CIRCULANT_SLOT * edges


def read_slack(order, v2c_wait=False):
    """Smallest margin, in cycles, between a block's write-back and its next read."""
    return pipeline_cycles(order, 4, v2c_wait)[1]


def decode_cycles(order, iterations, v2c_wait=False):
    """Cycles from the first phase-1 read to the last write-back."""
    return pipeline_cycles(order, iterations, v2c_wait)[0][-1][1]


def schedule_order(layers):
    """Order circulants inside each layer to shorten read-after-write stalls.

    Blocks shared with the next layer go early and blocks shared with the
    previous layer late. Pairwise swaps are then kept while they lower the
    steady-state stall count or, at equal stalls, widen the smallest margin
    between a write-back and the next read of that block.
    """
    count = len(layers)
    sets = [set(b for b, _ in entries) for entries in layers]
    order = []
    for l, entries in enumerate(layers):
        previous = sets[(l - 1) % count]
        following = sets[(l + 1) % count]

        def key(entry):
            block = entry[0]
            return (block in previous) - (block in following), block
        order.append(sorted(entries, key=key))

    def cost(candidate):
        return stalls_per_iteration(candidate), -read_slack(candidate)

    best = cost(order)
    improved = True
    while improved:
        improved = False
        for l in range(count):
            size = len(order[l])
            for i in range(size):
                for j in range(i + 1, size):
                    order[l][i], order[l][j] = order[l][j], order[l][i]
                    value = cost(order)
                    if value < best:
                        best = value
                        improved = True
                    else:
                        order[l][i], order[l][j] = order[l][j], order[l][i]
    return order


# ----------------------------------------------------------------------------
# Code object
# ----------------------------------------------------------------------------

class Code:
    """The code in schedule order, as the engine's ROM holds it."""

    def __init__(self, path=TABLE_PATH):
        self.table = read_table(path)
        errors = check_rules(self.table) + check_parity_form(self.table)
        if errors:
            raise CodeError("; ".join(errors))
        self.order = schedule_order(self.table)
        self.layer_start = []
        start = 0
        for entries in self.order:
            self.layer_start.append(start)
            start += len(entries)
        self.edges = start
        self.blocks = [np.array([b for b, _ in entries]) for entries in self.order]
        self.shifts = [np.array([s for _, s in entries]) for entries in self.order]

    # hard decisions of a layer's edges, row r of edge e = column (r + s) mod Z
    def gather(self, values, layer):
        return np.stack([np.roll(values[b], -s) for b, s in self.order[layer]])

    def syndrome(self, bits):
        """Check results, shape (LAYERS, Z), 1 = unsatisfied."""
        bits = np.asarray(bits).reshape(BLOCKS, Z)
        return np.stack([np.bitwise_xor.reduce(self.gather(bits, l), axis=0)
                         for l in range(len(self.order))])

    def encode(self, info):
        """Back-substitution through the dual-diagonal parity part."""
        info = np.asarray(info, dtype=np.uint8).reshape(INFO_BLOCKS, Z)
        partial = np.zeros((LAYERS, Z), dtype=np.uint8)
        for l, entries in enumerate(self.table):
            for block, shift in entries:
                if block < INFO_BLOCKS:
                    partial[l] ^= np.roll(info[block], -shift)
        parity = np.zeros((LAYERS, Z), dtype=np.uint8)
        parity[0] = np.bitwise_xor.reduce(partial, axis=0)
        parity[1] = partial[0] ^ np.roll(parity[0], -1)
        for k in range(1, LAYERS - 1):
            parity[k + 1] = partial[k] ^ parity[k]
            if k == 6:
                parity[k + 1] ^= parity[0]
        return np.concatenate([info, parity]).reshape(POSITIONS)
