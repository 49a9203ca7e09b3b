"""Tests of the reference model"""

import functools
import itertools
import random

import pytest

import cwe_model as m

RNG_SEED = 20240611


def random_pair(rng: random.Random, spread: int = m.SAMPLE_MAX) -> m.Pair:
    src = [rng.randint(0, m.SAMPLE_MAX) for _ in range(m.SAMPLES)]

    def near(s: int) -> int:
        return min(m.SAMPLE_MAX, max(0, s + rng.randint(-spread, spread)))
    return m.Pair(src, [near(s) for s in src], [near(s) for s in src])


def extreme_pairs(rng: random.Random) -> list[m.Pair]:
    pairs = [m.Pair.constant(s, p0, p1)
             for s, p0, p1 in itertools.product((0, m.SAMPLE_MAX), repeat=3)]
    for _ in range(4):
        pairs.append(m.Pair(*[[rng.choice((0, m.SAMPLE_MAX)) for _ in range(m.SAMPLES)]
                              for _ in range(3)]))
    return pairs


# worked example

def test_worked_example() -> None:
    pair = m.Pair.constant(512, 500, 520)
    r0, r1 = m.residuals(pair)
    assert set(r0) == {12} and set(r1) == {-8}

    sums = m.pair_sums(pair)
    assert sums == m.Sums(147_456, 65_536, -98_304)
    assert m.d256(6, sums) == 65_536
    assert m.d256(6, sums) == 256 * m.SAMPLES * 0.5 ** 2

    assert set(m.blend_direct(pair, 6)) == {-1}
    assert (6 * 500 + 10 * 520 + 8) >> 4 == 513
    assert set(m.reblend(r0, r1, 6)) == {-1}
    assert m.pair_cost(pair, 6) == 1_024

    result = m.evaluate([pair], m.RegisterSet(), ctx=0, ident=77)
    assert (result.index, result.weight, result.cost) == (2, 6, 1_024)


# reblend against direct blending

@pytest.mark.parametrize("weight", range(m.WEIGHT_ONE + 1))
def test_reblend_matches_direct_blend(weight: int) -> None:
    rng = random.Random(RNG_SEED + weight)
    pairs = extreme_pairs(rng) + [random_pair(rng), random_pair(rng, spread=40)]
    for pair in pairs:
        r0, r1 = m.residuals(pair)
        rb = m.reblend(r0, r1, weight)
        assert rb == m.blend_direct(pair, weight)
        assert all(-m.SAMPLE_MAX <= v <= m.SAMPLE_MAX for v in rb)


def test_reblend_every_residual_pair() -> None:
    # every residual pair at a coarse step, including both ends
    values = list(range(-m.SAMPLE_MAX, m.SAMPLE_MAX + 1, 31)) + [m.SAMPLE_MAX]
    for weight in range(m.WEIGHT_ONE + 1):
        for a in values:
            for b in values:
                src = max(a, b, 0)
                pair_like = (src, src - a, src - b)
                if not all(0 <= v <= m.SAMPLE_MAX for v in pair_like):
                    continue
                blended = (weight * pair_like[1] + (16 - weight) * pair_like[2] + 8) >> 4
                assert m.reblend([a], [b], weight) == [src - blended]


def test_distortion_is_exact() -> None:
    rng = random.Random(RNG_SEED)
    pair = random_pair(rng, spread=200)
    r0, r1 = m.residuals(pair)
    sums = m.pair_sums(pair)
    for weight in range(m.WEIGHT_ONE + 1):
        direct = sum((weight * a + (16 - weight) * b) ** 2 for a, b in zip(r0, r1))
        assert m.d256(weight, sums) == direct


# index choice

def test_lowest_index_wins_a_tie() -> None:
    sums = m.pair_sums(m.Pair.constant(512, 500, 520))
    regs = m.RegisterSet(weights=[0, 6, 6, 6, 16, 6, 6, 6])
    assert m.choose(sums, regs, 0) == (1, 6)
    regs.enable = 0b1111_1001
    assert m.choose(sums, regs, 0) == (3, 6)


def test_index_zero_is_always_enabled() -> None:
    sums = m.pair_sums(m.Pair.constant(512, 500, 520))
    regs = m.RegisterSet(enable=0, weights=[16, 6, 6, 6, 6, 6, 6, 6])
    assert m.choose(sums, regs, 0) == (0, 16)
    assert regs.words()[m.ADDR_INDEX_ENABLE] == 1


def test_rate_term_moves_the_choice() -> None:
    sums = m.pair_sums(m.Pair.constant(512, 500, 520))
    regs = m.RegisterSet(lam=1 << 20)
    regs.rates[5][2] = 255
    assert m.choose(sums, regs, 0) == (2, 6)
    assert m.choose(sums, regs, 5)[0] != 2


# Hadamard cost

def test_hadamard_row_order_is_free() -> None:
    rng = random.Random(RNG_SEED)
    block = [[rng.randint(-m.SAMPLE_MAX, m.SAMPLE_MAX) for _ in range(4)] for _ in range(4)]
    base = m.block_cost(block)
    saved = m.HADAMARD
    try:
        for order in itertools.permutations(saved):
            m.HADAMARD = order
            assert m.block_cost(block) == base
    finally:
        m.HADAMARD = saved


def test_constant_block() -> None:
    assert m.block_cost([[-1] * 4 for _ in range(4)]) == 16
    assert m.block_cost([[m.SAMPLE_MAX] * 4 for _ in range(4)]) == 16 * m.SAMPLE_MAX


# bounds

@functools.cache
def worst_block_signs() -> tuple[int, list[list[int]]]:
    best, best_signs = -1, None
    for bits in range(1 << 16):
        signs = [[1 if bits >> (4 * r + c) & 1 else -1 for c in range(4)] for r in range(4)]
        cost = m.block_cost(signs)
        if cost > best:
            best, best_signs = cost, signs
    return best, best_signs


def test_block_cost_bound() -> None:
    # the cost is convex in the samples, so a corner of the cube is the maximum
    best, signs = worst_block_signs()
    assert best == 64
    assert best * m.SAMPLE_MAX == 16 * 4 * 1023 == 65_472
    block = [[s * m.SAMPLE_MAX for s in row] for row in signs]
    assert m.block_cost(block) == 65_472


def test_cost_widths() -> None:
    quadrant = 64 * 65_472
    assert quadrant < 1 << 22
    assert 2 * quadrant < 1 << m.PKG["SLICE_COST_BITS"]
    assert 16 * quadrant < 1 << m.PKG["COST_BITS"]


def test_sum_widths() -> None:
    product = m.SAMPLE_MAX ** 2
    assert product == 1_046_529
    two_quadrants = 2 * m.SAMPLES * product
    assert two_quadrants < 1 << (m.PKG["SUM_BITS"] - 1)
    pooled = 16 * m.SAMPLES * product
    assert pooled == pytest.approx(1.72e10, rel=0.01)
    assert pooled < 1 << (m.PKG["POOL_BITS"] - 1)


def test_cost_fits_43_bits() -> None:
    worst = m.Pair.constant(m.SAMPLE_MAX, 0, 0)
    sums = m.Sums()
    for _ in range(16):
        sums = sums + m.pair_sums(worst)
    regs = m.RegisterSet(lam=(1 << m.PKG["LAMBDA_BITS"]) - 1)
    regs.rates = [[255] * m.INDICES for _ in range(m.CONTEXTS)]
    rate_term = regs.lam * 255
    assert rate_term < 1 << 32
    for weight in range(m.WEIGHT_ONE + 1):
        assert 0 <= m.d256(weight, sums) + rate_term < 1 << 43


def test_extreme_quadrant_cost() -> None:
    _, signs = worst_block_signs()
    src = [0] * m.SAMPLES
    for y in range(m.SIDE):
        for x in range(m.SIDE):
            src[y * m.SIDE + x] = m.SAMPLE_MAX if signs[y % 4][x % 4] > 0 else 0
    pred = [m.SAMPLE_MAX - s for s in src]
    pair = m.Pair(src, pred, list(pred))
    for weight in (0, 7, 16):
        assert m.pair_cost(pair, weight) == 64 * 65_472


# groups and fields

def test_group_of_16_pools_pairs_of_quadrants() -> None:
    rng = random.Random(RNG_SEED)
    quadrants = [random_pair(rng, spread=60) for _ in range(16)]
    assert m.group_slices(4) == [q // 2 for q in range(16)]
    pool = m.Pool()
    pooled = None
    for s in range(m.SLICES):
        two = m.pair_sums(quadrants[2 * s]) + m.pair_sums(quadrants[2 * s + 1])
        assert two.s00 < 1 << m.PKG["SUM_BITS"]
        pooled = pool.add(9, 4, 2, two)
        assert (pooled is None) == (s < m.SLICES - 1)
    result = m.evaluate(quadrants, m.RegisterSet(), ctx=3, ident=9, quads=4)
    assert m.choose(pooled, m.RegisterSet(), 3) == (result.index, result.weight)
    assert result.cost == sum(m.pair_cost(q, result.weight) for q in quadrants)


def test_pool_keeps_groups_apart() -> None:
    pool = m.Pool(entries=2)
    assert pool.add(1, 1, 1, 10) is None
    assert pool.add(2, 2, 1, 100) is None
    with pytest.raises(OverflowError):
        pool.add(3, 1, 1, 5)
    assert pool.add(1, 1, 1, 20) == 30


@pytest.mark.parametrize("quads,pairs,taken", [(0, 1, 0), (3, 8, 3), (4, 16, 4), (5, 1, 0), (7, 1, 0)])
def test_group_size(quads: int, pairs: int, taken: int) -> None:
    assert m.group_pairs(quads) == pairs
    assert m.taken_quads(quads) == taken


def test_result_fields() -> None:
    result = m.Result(cost=(1 << 28) - 1, weight=16, index=7, ident=(1 << 13) - 1, quads=4)
    word = result.pack()
    assert word < 1 << m.PKG["RES_USED_BITS"]
    assert m.Result.unpack(word) == result
    assert m.Result(1, 2, 3, 4, 0).pack() == 1 | 2 << 28 | 3 << 33 | 4 << 36
    with pytest.raises(OverflowError):
        m.Result(1 << 28, 0, 0, 0, 0).pack()


def test_beats_round_trip() -> None:
    rng = random.Random(RNG_SEED)
    pair = random_pair(rng)
    tag = m.tag_word(4, 11, 0x1ABC)
    beats = m.pair_beats(pair, tag)
    assert len(beats) == m.BEATS
    assert all(b < 1 << m.PKG["PRED_BITS"] for b in beats)
    assert beats[0] >> m.PKG["QUADS_LSB"] == tag
    assert beats[0] >> m.PKG["ID_LSB"] == 0x1ABC
    assert beats[0] >> m.PKG["CTX_LSB"] & 0xF == 11
    assert m.pair_from_beats(beats) == pair
    # beat 5 holds row 1, columns 8 to 15
    assert beats[5] & 0x3FF == pair.src[m.SIDE + 8]


# near-ties, built as the testbench builds them

def balanced_pairs(rng: random.Random, weight_a: int, weight_b: int, scale: int,
                   split: bool = False) -> list[m.Pair]:
    """One pair whose samples cancel in twos, or two pairs that cancel sample by sample."""
    sigma = weight_a + weight_b
    step = m.WEIGHT_ONE
    while step > 1 and sigma * (step // 2) % m.WEIGHT_ONE == 0:
        step //= 2
    scale = max(scale, step)
    samples: list[list[tuple[int, int, int]]] = [[], []]

    def realize(r0: int, r1: int) -> tuple[int, int, int]:
        s = rng.randint(max(0, r0, r1), min(m.SAMPLE_MAX, m.SAMPLE_MAX + min(r0, r1)))
        return s, s - r0, s - r1

    for _ in range(m.SAMPLES if split else m.SAMPLES // 2):
        r1 = rng.randint(-scale, scale)
        d = step * rng.randint(-(scale // step), scale // step)
        r1_next = r1 + sigma * d // m.WEIGHT_ONE
        first, second = realize(r1 + d, r1), realize(r1_next - d, r1_next)
        if split:
            samples[0].append(first)
            samples[1].append(second)
        else:
            samples[0] += [first, second]
    return [m.Pair(*map(list, zip(*part))) for part in samples if part]


@pytest.mark.parametrize("scale", [15, 90, 255])
def test_balanced_pairs_tie(scale: int) -> None:
    rng = random.Random(RNG_SEED + scale)
    for weight_a, weight_b in itertools.combinations(range(m.WEIGHT_ONE + 1), 2):
        if (weight_a + weight_b) % m.WEIGHT_ONE == 0:
            continue
        (pair,) = balanced_pairs(rng, weight_a, weight_b, scale)
        sums = m.pair_sums(pair)
        assert m.d256(weight_a, sums) == m.d256(weight_b, sums)
        # every sum enters J(a) - J(b), so no error in one of them is hidden
        for error in (m.Sums(1, 0, 0), m.Sums(0, 1, 0), m.Sums(0, 0, 1)):
            moved = sums + error
            assert m.d256(weight_a, moved) != m.d256(weight_b, moved)


def test_split_quadrants_tie_together() -> None:
    rng = random.Random(RNG_SEED)
    for weight_a, weight_b in ((0, 8), (3, 11), (5, 16)):
        first, second = (m.pair_sums(p) for p in balanced_pairs(rng, weight_a, weight_b, 255, split=True))
        assert m.d256(weight_a, first) != m.d256(weight_b, first)
        assert m.d256(weight_a, first + second) == m.d256(weight_b, first + second)
