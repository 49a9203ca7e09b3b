"""Reference model of the compound weight evaluator, with group pooling"""

from __future__ import annotations

import math
import re
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def load_package(path: Path = ROOT / "rtl" / "cwe_pkg.sv") -> dict[str, int]:
    values: dict[str, int] = {}
    text = re.sub(r"//.*", "", path.read_text())
    for name, expr in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        if not re.fullmatch(r"[\w\s*+\-/()]+", expr):
            raise ValueError(f"cannot evaluate {name} = {expr}")
        expr = re.sub(r"(?<!/)/(?!/)", "//", expr)
        values[name] = int(eval(expr, {"__builtins__": {}}, dict(values)))
    return values


PKG = load_package()

LANES = PKG["LANES"]
SLICES = PKG["SLICES"]
SIDE = math.isqrt(PKG["BEATS_PER_BLOCK"] * LANES)
SAMPLES = SIDE * SIDE
BEATS = PKG["BEATS_PER_BLOCK"]
BEATS_PER_ROW = SIDE // LANES
SAMPLE_MAX = (1 << PKG["SAMPLE_BITS"]) - 1
WEIGHT_ONE = PKG["MAX_WEIGHT"]
WEIGHT_SHIFT = WEIGHT_ONE.bit_length() - 1
INDICES = PKG["INDICES"]
CONTEXTS = PKG["CONTEXTS"]
MAX_QUADS = 4
HADAMARD = (
    (1, 1, 1, 1),
    (1, -1, 1, -1),
    (1, 1, -1, -1),
    (1, -1, -1, 1),
)

# register map
ID_VALUE = 0x43574531
ADDR_ID = 0x000
ADDR_CONTROL = 0x004
ADDR_STATUS = 0x008
ADDR_LAMBDA = 0x010
ADDR_INDEX_ENABLE = 0x014
ADDR_WEIGHTS_LO = 0x018
ADDR_WEIGHTS_HI = 0x01C
ADDR_RATES = 0x100
ADDR_ACTIVE = 0x800


def field_mask(bits: int) -> int:
    return (1 << bits) - 1


def to_signed(value: int, bits: int) -> int:
    value &= field_mask(bits)
    return value - (1 << bits) if value >> (bits - 1) else value


# residuals and sums

@dataclass
class Pair:
    src: list[int]
    pred0: list[int]
    pred1: list[int]

    def __post_init__(self) -> None:
        for samples in (self.src, self.pred0, self.pred1):
            if len(samples) != SAMPLES:
                raise ValueError("a pair holds exactly one 32x32 block")
            if any(not 0 <= s <= SAMPLE_MAX for s in samples):
                raise ValueError("samples are unsigned 10 bits")

    @classmethod
    def constant(cls, src: int, pred0: int, pred1: int) -> "Pair":
        return cls([src] * SAMPLES, [pred0] * SAMPLES, [pred1] * SAMPLES)


def residuals(pair: Pair) -> tuple[list[int], list[int]]:
    r0 = [s - p for s, p in zip(pair.src, pair.pred0)]
    r1 = [s - p for s, p in zip(pair.src, pair.pred1)]
    return r0, r1


@dataclass(frozen=True)
class Sums:
    s00: int = 0
    s11: int = 0
    s01: int = 0

    def __add__(self, other: "Sums") -> "Sums":
        return Sums(self.s00 + other.s00, self.s11 + other.s11, self.s01 + other.s01)


def pair_sums(pair: Pair) -> Sums:
    r0, r1 = residuals(pair)
    return Sums(
        sum(a * a for a in r0),
        sum(b * b for b in r1),
        sum(a * b for a, b in zip(r0, r1)),
    )


# distortion and index choice

def d256(weight: int, sums: Sums) -> int:
    a = sums.s00 - 2 * sums.s01 + sums.s11
    b = sums.s01 - sums.s11
    return weight * weight * a + 2 * WEIGHT_ONE * weight * b + WEIGHT_ONE * WEIGHT_ONE * sums.s11


@dataclass
class RegisterSet:
    lam: int = 0
    enable: int = 0xFF
    weights: list[int] = field(default_factory=lambda: [2, 4, 6, 8, 10, 12, 14, 16])
    rates: list[list[int]] = field(
        default_factory=lambda: [[0] * INDICES for _ in range(CONTEXTS)])

    def enabled(self, index: int) -> bool:
        return index == 0 or bool(self.enable >> index & 1)

    def words(self) -> dict[int, int]:
        """Register values as read back, by address in the shadow set."""
        def bytes_word(values: list[int]) -> int:
            return sum((v & 0xFF) << (8 * i) for i, v in enumerate(values))
        words = {
            ADDR_LAMBDA: self.lam & field_mask(PKG["LAMBDA_BITS"]),
            ADDR_INDEX_ENABLE: (self.enable | 1) & 0xFF,
            ADDR_WEIGHTS_LO: bytes_word(self.weights[:4]),
            ADDR_WEIGHTS_HI: bytes_word(self.weights[4:]),
        }
        for ctx in range(CONTEXTS):
            words[ADDR_RATES + 8 * ctx] = bytes_word(self.rates[ctx][:4])
            words[ADDR_RATES + 8 * ctx + 4] = bytes_word(self.rates[ctx][4:])
        return words


def index_costs(sums: Sums, regs: RegisterSet, ctx: int) -> dict[int, int]:
    return {
        i: d256(regs.weights[i], sums) + regs.lam * regs.rates[ctx][i]
        for i in range(INDICES) if regs.enabled(i)
    }


def choose(sums: Sums, regs: RegisterSet, ctx: int) -> tuple[int, int]:
    costs = index_costs(sums, regs, ctx)
    index = min(costs, key=lambda i: (costs[i], i))
    return index, regs.weights[index]


# reblend and Hadamard cost

def reblend(r0: list[int], r1: list[int], weight: int) -> list[int]:
    rounding = WEIGHT_ONE // 2 - 1
    return [(weight * a + (WEIGHT_ONE - weight) * b + rounding) >> WEIGHT_SHIFT
            for a, b in zip(r0, r1)]


def blend_direct(pair: Pair, weight: int) -> list[int]:
    """Residual against the rounded blended prediction, for checking reblend."""
    rounding = WEIGHT_ONE // 2
    return [s - ((weight * p0 + (WEIGHT_ONE - weight) * p1 + rounding) >> WEIGHT_SHIFT)
            for s, p0, p1 in zip(pair.src, pair.pred0, pair.pred1)]


def block_cost(block: list[list[int]]) -> int:
    rows = [[sum(h * x for h, x in zip(hrow, row)) for hrow in HADAMARD] for row in block]
    total = 0
    for column in range(4):
        values = [rows[r][column] for r in range(4)]
        total += sum(abs(sum(h * v for h, v in zip(hrow, values))) for hrow in HADAMARD)
    return total


def hadamard_cost(samples: list[int]) -> int:
    total = 0
    for top in range(0, SIDE, 4):
        for left in range(0, SIDE, 4):
            block = [samples[(top + r) * SIDE + left:(top + r) * SIDE + left + 4]
                     for r in range(4)]
            total += block_cost(block)
    return total


def pair_cost(pair: Pair, weight: int) -> int:
    if not 0 <= weight <= WEIGHT_ONE:
        raise ValueError("weights above 16 cannot be reblended")
    r0, r1 = residuals(pair)
    return hadamard_cost(reblend(r0, r1, weight))


# groups

def taken_quads(quads: int) -> int:
    return quads if quads <= MAX_QUADS else 0


def group_pairs(quads: int) -> int:
    return 1 << taken_quads(quads)


def group_slices(quads: int, first_slice: int = 0) -> list[int]:
    """Slice of each quadrant, in issue order."""
    quads = taken_quads(quads)
    if quads == MAX_QUADS:
        return [q // 2 for q in range(group_pairs(quads))]
    return [(first_slice + q) % SLICES for q in range(group_pairs(quads))]


class Pool:
    """Pools sums or costs by id until the group's quadrants are all in."""

    def __init__(self, entries: int = PKG["POOL_ENTRIES"]):
        self.entries = entries
        self.open: dict[int, list] = {}

    def add(self, ident: int, quads: int, quadrants: int, value):
        entry = self.open.get(ident)
        if entry is None:
            if len(self.open) == self.entries:
                raise OverflowError("every pool entry is taken")
            entry = self.open[ident] = [0, None]
        entry[0] += quadrants
        entry[1] = value if entry[1] is None else entry[1] + value
        if entry[0] >= group_pairs(quads):
            del self.open[ident]
            return entry[1]
        return None


@dataclass(frozen=True)
class Result:
    cost: int
    weight: int
    index: int
    ident: int
    quads: int

    def pack(self) -> int:
        fields = (
            (self.cost, PKG["RES_COST_LSB"], PKG["COST_BITS"]),
            (self.weight, PKG["RES_WEIGHT_LSB"], PKG["WEIGHT_BITS"]),
            (self.index, PKG["RES_INDEX_LSB"], PKG["INDEX_BITS"]),
            (self.ident, PKG["RES_ID_LSB"], PKG["ID_BITS"]),
            (self.quads, PKG["RES_QUADS_LSB"], PKG["QUADS_BITS"]),
        )
        word = 0
        for value, lsb, bits in fields:
            if not 0 <= value <= field_mask(bits):
                raise OverflowError(f"{value} does not fit {bits} bits")
            word |= value << lsb
        return word

    @classmethod
    def unpack(cls, word: int) -> "Result":
        if word >> PKG["RES_USED_BITS"]:
            raise ValueError("reserved result bits are set")
        def get(lsb: str, bits: str) -> int:
            return word >> PKG[lsb] & field_mask(PKG[bits])
        return cls(get("RES_COST_LSB", "COST_BITS"), get("RES_WEIGHT_LSB", "WEIGHT_BITS"),
                   get("RES_INDEX_LSB", "INDEX_BITS"), get("RES_ID_LSB", "ID_BITS"),
                   get("RES_QUADS_LSB", "QUADS_BITS"))


def evaluate(quadrants: list[Pair], regs: RegisterSet, ctx: int, ident: int,
             quads: int = 0) -> Result:
    """Result of one pair or one group whose quadrants are all given."""
    if len(quadrants) != group_pairs(quads):
        raise ValueError("a group needs 2^quads quadrants")
    pool = Pool()
    pooled = None
    for pair in quadrants:
        pooled = pool.add(ident, quads, 1, pair_sums(pair))
    index, weight = choose(pooled, regs, ctx)
    cost = sum(pair_cost(pair, weight) for pair in quadrants)
    return Result(cost, weight, index, ident, taken_quads(quads))


# prediction beats

def tag_word(quads: int, ctx: int, ident: int) -> int:
    return (quads & field_mask(PKG["QUADS_BITS"])) | \
        (ctx & field_mask(PKG["CTX_BITS"])) << (PKG["CTX_LSB"] - PKG["QUADS_LSB"]) | \
        (ident & field_mask(PKG["ID_BITS"])) << (PKG["ID_LSB"] - PKG["QUADS_LSB"])


def pair_beats(pair: Pair, tag: int, other_tags: list[int] | None = None) -> list[int]:
    """Beats of a pair; the tag goes into beat 0, other_tags into the rest."""
    beats = []
    for b in range(BEATS):
        row, first = divmod(b, BEATS_PER_ROW)
        base = row * SIDE + first * LANES
        word = 0
        for k in range(LANES):
            word |= pair.src[base + k] << (PKG["SRC_LSB"] + PKG["SAMPLE_BITS"] * k)
            word |= pair.pred0[base + k] << (PKG["PRED0_LSB"] + PKG["SAMPLE_BITS"] * k)
            word |= pair.pred1[base + k] << (PKG["PRED1_LSB"] + PKG["SAMPLE_BITS"] * k)
        beat_tag = tag if b == 0 or other_tags is None else other_tags[b]
        beats.append(word | beat_tag << PKG["QUADS_LSB"])
    return beats


def pair_from_beats(beats: list[int]) -> Pair:
    src, pred0, pred1 = [0] * SAMPLES, [0] * SAMPLES, [0] * SAMPLES
    mask = field_mask(PKG["SAMPLE_BITS"])
    for b, word in enumerate(beats):
        row, first = divmod(b, BEATS_PER_ROW)
        base = row * SIDE + first * LANES
        for k in range(LANES):
            src[base + k] = word >> (PKG["SRC_LSB"] + PKG["SAMPLE_BITS"] * k) & mask
            pred0[base + k] = word >> (PKG["PRED0_LSB"] + PKG["SAMPLE_BITS"] * k) & mask
            pred1[base + k] = word >> (PKG["PRED1_LSB"] + PKG["SAMPLE_BITS"] * k) & mask
    return Pair(src, pred0, pred1)
