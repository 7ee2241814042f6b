#!/usr/bin/env python3
"""Writes tests/cases/demod_<run>.hex, the stimulus settings and expected words of tb/demod_tb.sv.
With --revision 2 it writes the cases of revision 2's bench (eco/revision2.patch) that differ."""

import argparse
import math
import pathlib
import sys
import zlib
from fractions import Fraction

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from pachanga_model import Top, config_word, sine, wrap  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

SEGMENT_MAGIC = 0x5E6D0000
END_MAGIC = 0x5E6DFFFF
OP_WRITE = 1
OP_READ = 2

# Order of the recipe parameters in a segment, as the bench indexes them
PARAMETERS = [
    "period", "frames", "amplitude", "carrier", "noise_bits", "seed",
    "lag0", "lag1", "lag2", "lag3", "delay0", "delay1", "delay2", "delay3",
    "coupling0", "coupling1", "coupling2", "coupling3",
    "rate_unit", "ref_rate", "step_frame", "step_size", "alt_from", "alt_to", "alt_amplitude",
    "base0", "spacing", "interpolate", "ready_period", "ready_low", "ready_from", "ready_to",
    "cycles", "drain", "hold_until", "extra_fiber", "extra_strobe",
]

# Revision 2's bench reads five more: the drop bursts of the dropped run and its access sweep
REVISION2_PARAMETERS = PARAMETERS + ["burst_first", "burst_period", "burst_drops", "sweep_from", "sweep_steps"]

# and the losses run the block grid and its stall plan
LOSSES_PARAMETERS = REVISION2_PARAMETERS + [
    "block_first", "block_period", "sensors", "read_first_block", "release_block", "release_offset",
    "split_block", "split_offset", "split_taken",
]

# Register window of a timed access, in core cycles from its issue
WINDOW = 120
MARGIN = 8

# A result reaches the canceller's holding register this many cycles after its slot opens, and a
# high-half write issued this many cycles before that has its restart entry granted close to it
RESULT_LATENCY = 34
RACE_LEAD = 28

# Rounding of the canceller, the remainder and the dump stay below this many units
INTERPOLATION_TOLERANCE = 3


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


class Recipe:
    """The bench's integer ADC recipe: a carrier from the NCO table whose phase per 16-sample slot
    follows the sensor's own ramp plus its coupling times the laser phase, with xorshift32 noise."""

    def __init__(self, revision=1, names=None, **settings):
        if names is None:
            names = PARAMETERS if revision == 1 else REVISION2_PARAMETERS
        self.names = names
        self.revision = revision
        self.settings = {name: 0 for name in self.names}
        self.settings.update(period=1024, frames=66, amplitude=6000, carrier=16384, noise_bits=5, seed=1,
                      spacing=16, interpolate=1, drain=6000, extra_fiber=-1, extra_strobe=-1)
        for name, value in settings.items():
            if name not in self.settings:
                raise KeyError(name)
            self.settings[name] = value
        if not settings.get("cycles"):
            lag = max(self.settings[f"lag{f}"] + self.settings[f"delay{f}"] for f in range(4))
            self.settings["cycles"] = self.settings["frames"] * self.settings["period"] + lag + 48

    def __getitem__(self, name):
        return self.settings[name]

    def values(self):
        return [self.settings[name] & 0xFFFFFFFF for name in self.names]

    def reference(self, k):
        value = self["ref_rate"] * k
        if k >= self["step_frame"]:
            value += self["step_size"]
        if self["alt_from"] <= k < self["alt_to"]:
            value += self["alt_amplitude"] if k & 1 else -self["alt_amplitude"]
        return value

    def modulation(self, f, g, k):
        sensor = 64 * f + g
        laser = self.reference(k)
        if self["interpolate"]:
            laser += ((self.reference(k + 1) - laser) * g * self["spacing"]) >> 10
        if sensor == 0:
            own = self["base0"]
            coupling = 16384
        else:
            own = (sensor * 40503) & 0xFFFF
            own += ((sensor * 37) % 15 - 7) * self["rate_unit"] * k
            coupling = self[f"coupling{(f + g) % 4}"]
        return own + ((coupling * laser) >> 14)

    def streams(self, cycles):
        period = self["period"]
        frames = self["frames"]
        spacing = self["spacing"]
        amplitude = self["amplitude"]
        carrier = self["carrier"]
        bits = self["noise_bits"]
        samples = []
        strobes = []
        for f in range(4):
            lag = self[f"lag{f}"]
            delay = self[f"delay{f}"]
            state = (self["seed"] + 0x9E3779B9 * (f + 1)) & 0xFFFFFFFF
            if state == 0:
                state = 1
            fiber_samples = [0] * cycles
            fiber_strobes = [0] * cycles
            cache = {}
            for c in range(cycles):
                state = xorshift(state)
                n = c - lag
                if n < 0:
                    continue
                if n % period == 0 and n // period < frames:
                    fiber_strobes[c] = 1
                if f == self["extra_fiber"] and c == self["extra_strobe"]:
                    fiber_strobes[c] = 1
                m = n - delay
                if m < 0 or m // period >= frames:
                    continue
                k, q = divmod(m, period)
                g = q // spacing
                key = (g, k)
                if key not in cache:
                    cache.clear()
                    cache[key] = self.modulation(f, g, k)
                phase = (carrier * q + cache[key]) & 0xFFFF
                noise = 0
                if bits:
                    noise = (state & ((1 << bits) - 1)) - (1 << (bits - 1))
                value = ((amplitude * sine(phase)) >> 11) + noise
                fiber_samples[c] = max(-8192, min(8191, value))
            samples.append(fiber_samples)
            strobes.append(fiber_strobes)
        return samples, strobes


class RecordingTop(Top):
    """The model's top, keeping every served result and reference for the interpolation check."""

    def __init__(self, revision=1):
        super().__init__(revision=revision)
        self.served = []
        self.references = []

    def reference_arrives(self, ref, cycle):
        super().reference_arrives(ref, cycle)
        self.references.append(dict(self.reference[self.generation]))

    def serve(self, entry):
        absolute = len(self.references) - 1 - ((self.generation - entry["g"]) & 63)
        self.served.append((entry["sensor"], entry["x"], absolute, entry["arrival"]))
        super().serve(entry)


# Register helpers
def partition_address(fiber, slot, word):
    return 0x200 + 0x200 * fiber + 8 * slot + word


def word_writes(address, value):
    return [(OP_WRITE, address, value & 0xFFFFFFFF), (OP_WRITE, address + 1, (value >> 32) & 0xFFFFFFFF)]


def start_phase(carrier, offset):
    # The NCO starts a quarter turn behind the carrier, so theta follows the recipe's phase
    return (carrier * offset - 16384) & 0xFFFF


def slot_setup(recipe, slots, offsets, kp=1, ki=3, fibers=range(4), ratios=None):
    ops = []
    for f in fibers:
        for s in range(slots):
            word = config_word(offsets[s], 1, recipe["carrier"], start_phase(recipe["carrier"], offsets[s]), kp, ki)
            ops += word_writes(partition_address(f, s, 0), word)
    if ratios:
        for sensor, ratio in sorted(ratios.items()):
            ops.append((OP_WRITE, 0x100 + sensor, ratio & 0xFFFF))
    return ops


def pattern_ratios(recipe, slots, fibers=range(4)):
    ratios = {}
    for f in fibers:
        for s in range(slots):
            ratios[64 * f + s] = 16384 if f == 0 and s == 0 else recipe[f"coupling{(f + s) % 4}"]
    return ratios


def loop_rate_writes(recipe, slots, fibers=range(4)):
    """Frequency and integrator preloaded to the recipe's per-frame phase step, so that loops
    follow ramps of many turns a frame without slipping."""
    ops = []
    for f in fibers:
        for s in range(slots):
            step = recipe.modulation(f, s, 1) - recipe.modulation(f, s, 0)
            rate = wrap(step, 24) * 256
            word = ((rate & 0xFFFFFFFF) << 32) | (rate & 0xFFFFFFFF)
            ops += word_writes(partition_address(f, s, 4), word)
    return ops


class Segment:
    def __init__(self, recipe, setup, timed=(), listed=None, groups=False, model_cycles=None, window=WINDOW):
        self.recipe = recipe
        self.window = window
        self.setup = list(setup)
        self.timed = list(timed)
        self.listed = listed
        self.groups = groups
        self.model_cycles = model_cycles
        self.words = []
        self.top = None
        self.simulate_top = RecordingTop

    def ready(self, c):
        """phase_ready as the bench drives it in traffic cycle c."""
        recipe = self.recipe
        if c < recipe["hold_until"]:
            return False
        if recipe["ready_period"] > 0:
            position = c % recipe["period"]
            if recipe["ready_from"] <= position < recipe["ready_to"] and c % recipe["ready_period"] < recipe["ready_low"]:
                return False
        return True

    def simulate(self):
        top = self.simulate_top(revision=self.recipe.revision)
        setup = []
        for op, address, data in self.setup:
            if op == OP_WRITE:
                top.write_register(address, data)
                setup.append((op, address, data))
            else:
                setup.append((op, address, top.read_register(address)))
        self.setup = setup
        cycles = self.recipe["cycles"] + 400 if self.model_cycles is None else self.model_cycles
        samples, strobes = self.recipe.streams(cycles)
        pending = sorted(self.timed, key=lambda op: op[0])
        timed = []
        index = 0
        for c in range(cycles):
            while index < len(pending) and pending[index][0] + self.window // 2 <= c:
                issue, op, address, data = pending[index]
                if op == OP_WRITE:
                    top.write_register(address, data)
                else:
                    data = top.read_register(address)
                timed.append((issue, op, address, data, self.window))
                index += 1
            top.step([samples[f][c] for f in range(4)], [strobes[f][c] for f in range(4)], self.ready(c))
        self.timed = timed
        self.words = [(sensor << 24) | phase for sensor, phase in top.words]
        self.top = top
        return self

    def group_ids(self):
        # Words of one slot from fibers whose results arrive a cycle apart may leave in any order
        ids = []
        group = -1
        previous = None
        for word in self.words:
            slot = (word >> 24) & 63
            if not self.groups or slot != previous:
                group += 1
            previous = slot
            ids.append(group)
        return ids

    def entries(self):
        listed = len(self.words) if self.listed is None else min(self.listed, len(self.words))
        head = len(self.words) - listed
        crc = 0
        for word in self.words[:head]:
            crc = zlib.crc32(word.to_bytes(4, "little"), crc)
        names = self.recipe.names
        out = [f"{SEGMENT_MAGIC:08x}", f"// parameters: {' '.join(names)}", f"{len(names):08x}"]
        out += [f"{value:08x}" for value in self.recipe.values()]
        out.append(f"// setup accesses: op address data")
        out.append(f"{len(self.setup):08x}")
        out += [f"{op:08x} {address:08x} {data:08x}" for op, address, data in self.setup]
        out.append(f"// timed accesses: cycle op address data window")
        out.append(f"{len(self.timed):08x}")
        out += [f"{c:08x} {op:08x} {a:08x} {d:08x} {w:08x}" for c, op, a, d, w in self.timed]
        out.append(f"// words: total, listed, CRC-32 of the unlisted head; then word and group")
        out.append(f"{len(self.words):08x} {listed:08x} {crc:08x}")
        ids = self.group_ids()
        out += [f"{word:08x} {ids[i]:08x}" for i, word in enumerate(self.words) if i >= head]
        return out


def write_case(name, segments):
    lines = []
    for number, segment in enumerate(segments):
        entries = segment.entries()
        entries[0] = f"{SEGMENT_MAGIC + number:08x}"
        lines += entries
    lines.append(f"{END_MAGIC:08x}")
    path = CASES / f"demod_{name}.hex"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    sizes = ", ".join(f"{len(s.words)} words" for s in segments)
    print(f"{path.relative_to(ROOT)}: {len(segments)} segment(s), {sizes}")


# Timing of the datapath's own SRAM accesses, in model cycles
def frame_starts(recipe, fiber):
    for k in range(recipe["frames"]):
        yield recipe[f"lag{fiber}"] + recipe[f"delay{fiber}"] + k * recipe["period"]


def critical_cycles(recipe, offsets, fiber, slot, kind):
    """Spans in which the datapath uses a slot's state or configuration."""
    spans = []
    for start in frame_starts(recipe, fiber):
        last = start + offsets[slot] + 15
        if kind == "state":
            spans.append((last + 2, last + 17))
        else:
            read = start + offsets[slot - 1] if slot else start
            spans.append((read - 2, read + 3))
            # a configuration write restarts the sensor at its next result in the decimator
            spans.append((last + 12, last + 45))
    return spans


def first_safe(cycle, spans, window=WINDOW):
    """First issue cycle at or after cycle whose whole register window misses every span."""
    while True:
        clash = [end for begin, end in spans if begin <= cycle + window + MARGIN and end >= cycle - MARGIN]
        if not clash:
            return cycle
        cycle = max(clash) + MARGIN + 1


# Runs
def run_workload():
    couplings = dict(coupling0=13107, coupling1=16384, coupling2=-8192, coupling3=20480)
    recipe = Recipe(period=1024, frames=98, amplitude=6000, noise_bits=6, seed=11, rate_unit=35,
                    ref_rate=2100, ready_period=23, ready_low=7, ready_from=120, ready_to=900,
                    drain=8000, **couplings)
    offsets = [16 * s for s in range(64)]
    setup = slot_setup(recipe, 64, offsets, ratios=pattern_ratios(recipe, 64))
    write_case("workload", [Segment(recipe, setup).simulate()])


def run_virus():
    couplings = dict(coupling0=-23170, coupling1=31000, coupling2=-32768, coupling3=21845)
    recipe = Recipe(period=1024, frames=66, amplitude=8191, carrier=31744, noise_bits=4, seed=77,
                    rate_unit=3900, ref_rate=11000, alt_from=0, alt_to=66, alt_amplitude=5000,
                    drain=8000, **couplings)
    offsets = [16 * s for s in range(64)]
    ratios = {n: (n * 0x9E37 + 0x5A5A) & 0xFFFF for n in range(256)}
    setup = slot_setup(recipe, 64, offsets, kp=0, ki=0, ratios=ratios)
    write_case("virus", [Segment(recipe, setup).simulate()])


def short_frames(seed, period=128, slots=8, frames=66, **extra):
    couplings = dict(coupling0=12288, coupling1=16056, coupling2=-9830, coupling3=20000)
    couplings.update(extra)
    recipe = Recipe(period=period, frames=frames, amplitude=5000, noise_bits=5, seed=seed, rate_unit=60,
                    ref_rate=1700, **couplings)
    offsets = [16 * s for s in range(slots)]
    setup = slot_setup(recipe, slots, offsets, ratios=pattern_ratios(recipe, slots))
    return recipe, setup


def run_bist():
    segments = []
    # The second segment's carrier steps the sine table index by one a sample, and the start phases
    # of its eight slots are 16 indices apart, so every table entry is used
    for seed, carrier in ((21, 16384), (22, 16512), (23, 16384)):
        recipe, setup = short_frames(seed, carrier=carrier)
        segments.append(Segment(recipe, setup).simulate())
    write_case("bist", segments)


def run_resets():
    recipe, setup = short_frames(31, period=192, slots=4, frames=80)
    first = Segment(recipe, setup).simulate()
    recipe, setup = short_frames(32, period=128, slots=4, frames=66)
    write_case("resets", [first, Segment(recipe, setup).simulate()])


def run_ratios():
    # Reference ramp of 127 turns and 1234 units a frame: it passes +-2^23 about every other frame
    couplings = dict(coupling0=12288, coupling1=16056, coupling2=24576, coupling3=16385)
    recipe = Recipe(period=128, frames=98, amplitude=5000, noise_bits=4, seed=41, rate_unit=9,
                    ref_rate=127 * 65536 + 1234, **couplings)
    offsets = [16 * s for s in range(8)]
    ratios = pattern_ratios(recipe, 8)
    ratios[0] = 16385
    setup = slot_setup(recipe, 8, offsets, kp=2, ki=5, ratios=ratios) + loop_rate_writes(recipe, 8)
    segment = Segment(recipe, setup).simulate()
    crossings = sum(1 for a, b in zip(segment.top.references, segment.top.references[1:])
                    if abs(b["R"] // (1 << 23) - a["R"] // (1 << 23)) > 0)
    print(f"ratios: reference passes a multiple of 2^23 in {crossings} of {len(segment.top.references)} frames")
    write_case("ratios", [segment])


def run_ref_wrap():
    # Frames of one slot every 16 cycles; a reference step of exactly -2^23 a frame walks the
    # 40-bit unwrapped reference through -2^39 after 65,536 frames
    frames = 65536 + 72
    recipe = Recipe(period=16, frames=frames, amplitude=6000, noise_bits=0, seed=51, rate_unit=0,
                    ref_rate=-(1 << 23), base0=64, interpolate=0, delay1=3, delay2=7, delay3=11,
                    coupling1=12288, coupling2=16056, coupling3=24576, drain=3000)
    offsets = [0]
    setup = [(OP_WRITE, partition_address(f, 0, 6), recipe[f"delay{f}"]) for f in range(1, 4)]
    setup += slot_setup(recipe, 1, offsets, kp=15, ki=15, fibers=[0],
                        ratios={0: 16385, 64: 12288, 128: 16056, 192: 24576})
    setup += slot_setup(recipe, 1, offsets, kp=2, ki=5, fibers=[1, 2, 3])
    # The reference loop keeps exactly -2^23 a frame: its error stays in 0 to 127, below the gains
    rate = (-(1 << 31)) & 0xFFFFFFFF
    setup += word_writes(partition_address(0, 0, 4), (rate << 32) | rate)
    setup += loop_rate_writes(recipe, 1, fibers=[1, 2, 3])
    segment = Segment(recipe, setup, listed=256).simulate()
    r_values = [entry["R"] for entry in segment.top.references]
    deltas = {entry["delta"] for entry in segment.top.references[1:]}
    wrapped = any(a < 0 <= b for a, b in zip(r_values, r_values[1:]))
    if deltas != {-(1 << 23)} or not wrapped:
        raise SystemExit(f"ref_wrap: reference steps {sorted(deltas)[:4]}, 40-bit wrap reached: {wrapped}")
    print(f"ref_wrap: {len(r_values)} references, R wraps at frame "
          f"{next(i for i, (a, b) in enumerate(zip(r_values, r_values[1:])) if a < 0 <= b) + 1}")
    write_case("ref_wrap", [segment])


def run_interpolation():
    # Reference step, then an alternating reference; fibers 1 to 3 run one cycle ahead of fiber 0
    # and fibers 2 and 3 see their returns late by 5 and 20 samples (frame_delay). Frames of 1044
    # cycles leave room for fiber 3's last slot, which ends past t = 1023 and is clamped
    couplings = dict(coupling0=16384, coupling1=12288, coupling2=24576, coupling3=-8192)
    recipe = Recipe(period=1044, frames=66, amplitude=6000, noise_bits=5, seed=61, rate_unit=15,
                    ref_rate=300, step_frame=20, step_size=1000, alt_from=36, alt_to=58,
                    alt_amplitude=1500, spacing=144, lag0=1, delay2=5, delay3=20, drain=6000, **couplings)
    offsets = [144 * s for s in range(8)]
    setup = [(OP_WRITE, partition_address(2, 0, 6), 5), (OP_WRITE, partition_address(3, 0, 6), 20)]
    setup += slot_setup(recipe, 8, offsets, ratios=pattern_ratios(recipe, 8))
    segment = Segment(recipe, setup, groups=True).simulate()
    refs = segment.top.references
    clamped = 0
    for sensor, x, g, arrival in segment.top.served:
        clamped += ((arrival - refs[g]["T"]) & 0xFFFF) > 1023
    if not clamped:
        raise SystemExit("interpolation: no result reaches the t clamp")
    print(f"interpolation: {clamped} results clamped to t = 1023")
    check_interpolation(segment)
    write_case("interpolation", [segment])


def check_interpolation(segment):
    """Each word against its window of exactly interpolated, cancelled phases: the older block of
    32 frames weighted 1 to 32 and the newer one 31 to 0, over 1024."""
    top = segment.top
    refs = top.references
    contributions = {}
    exact_words = {}
    for sensor, x, g, arrival in top.served:
        if g + 1 >= len(refs):
            continue
        r = Fraction(wrap(top.ratio[sensor], 16), 16384)
        t = min((arrival - refs[g]["T"]) & 0xFFFF, 1023)
        y = x - r * (refs[g]["R"] + Fraction(refs[g + 1]["delta"] * t, 1024))
        history = contributions.setdefault(sensor, [])
        if history and g != history[-1][0] + 1:
            history.clear()
        if len(history) >= 64 and len(history) % 32 == 0:
            window = [value for _, value in history[-64:]]
            weights = list(range(1, 33)) + list(range(31, -1, -1))
            base = window[0]
            total = Fraction(0)
            for weight, value in zip(weights, window):
                offset = value - base
                offset -= (1 << 24) * math.floor((offset + (1 << 23)) / (1 << 24))
                total += weight * offset
            exact_words.setdefault(sensor, []).append(base + total / 1024)
        history.append((g, y))
    worst = 0
    seen = {}
    for word in segment.words:
        sensor = word >> 24
        index = seen.get(sensor, 0)
        seen[sensor] = index + 1
        exact = exact_words[sensor][index]
        error = float(Fraction(word & 0xFFFFFF) - exact)
        error -= (1 << 24) * round(error / (1 << 24))
        worst = max(worst, abs(error))
        if abs(error) > INTERPOLATION_TOLERANCE:
            raise SystemExit(f"interpolation: sensor {sensor} word {index} is {error:.2f} units from the exact value")
    print(f"interpolation: {len(segment.words)} words within {worst:.2f} units of the exact interpolation")


def run_registers(revision=1):
    period = 256
    offsets = [32 * s for s in range(8)]
    couplings = dict(coupling0=12288, coupling1=16056, coupling2=-9830, coupling3=20000)
    # A strobe inside slot 1 of fiber 3 in frame 100 drops that slot and sets its strobe_drop
    recipe = Recipe(period=period, frames=120, amplitude=5000, noise_bits=5, seed=71, rate_unit=45,
                    ref_rate=900, spacing=32, drain=6000, extra_fiber=3, extra_strobe=100 * period + 40,
                    revision=revision, **couplings)
    setup = [
        (OP_READ, 0x000, 0),
        (OP_WRITE, 0x004, 0xFFFFFFFF),
        (OP_READ, 0x004, 0),
        (OP_READ, 0x0FF, 0),
        (OP_WRITE, 0xA05, 0x00001234),
        (OP_READ, 0xA05, 0),
        (OP_READ, 0xFFF, 0),
        (OP_WRITE, 0x1FF, 0xFFFF8001),
        (OP_READ, 0x1FF, 0),
        (OP_READ, partition_address(0, 1, 6), 0),
        (OP_READ, partition_address(1, 9, 7), 0),
        (OP_WRITE, partition_address(1, 0, 6), 0xFFFFFFFF),
        (OP_READ, partition_address(1, 0, 6), 0),
        (OP_WRITE, partition_address(1, 0, 6), 0),
        (OP_READ, partition_address(2, 0, 7), 0),
    ]
    # Reserved configuration bits of an idle slot keep what was written
    setup += word_writes(partition_address(3, 40, 0), 0xA500_0000_0000_F800 | config_word(1000, 0, 0x1357, 0x2468, 5, 6))
    setup += [(OP_READ, partition_address(3, 40, 0), 0), (OP_READ, partition_address(3, 40, 1), 0)]
    setup += slot_setup(recipe, 8, offsets, ratios=pattern_ratios(recipe, 8))
    # Loop state preloaded in a few slots, and the snapshot of one word read around another's read
    setup += word_writes(partition_address(0, 2, 2), (0x0123 << 48) | (0x0000_0345_6700 & ((1 << 48) - 1)))
    setup += word_writes(partition_address(2, 5, 4), ((300 * 256) << 32) | (310 * 256))
    setup += [(OP_READ, partition_address(0, 2, 2), 0), (OP_READ, partition_address(2, 5, 4), 0),
              (OP_READ, partition_address(0, 2, 3), 0), (OP_READ, partition_address(2, 5, 5), 0),
              (OP_READ, partition_address(2, 5, 4), 0)]

    timed = []
    cursor = 8 * period

    def add(op, fiber, slot, word, data, kind, spread):
        nonlocal cursor
        wanted = max(cursor, (cursor // period) * period + spread % period)
        events = critical_cycles(recipe, offsets, fiber, slot, kind) if kind else []
        issue = first_safe(wanted, events)
        timed.append((issue, op, partition_address(fiber, slot, word), data))
        cursor = issue + WINDOW + 2 * MARGIN

    # Case 3 of the review: a sensor dropped mid-block and back seven frames later
    def drop_and_return():
        nonlocal cursor
        off = config_word(offsets[3], 0, recipe["carrier"], start_phase(recipe["carrier"], offsets[3]), 1, 3)
        on = config_word(offsets[3], 1, recipe["carrier"], start_phase(recipe["carrier"], offsets[3]), 1, 3)
        for frame, word in ((40, off), (47, on)):
            if cursor > frame * period - period // 2:
                raise SystemExit("registers: case 3 does not fit its frames")
            cursor = frame * period - period // 2
            add(OP_WRITE, 1, 3, 0, word & 0xFFFFFFFF, None, 0)
            add(OP_WRITE, 1, 3, 1, word >> 32, "config", 0)

    # State reads and writes of every fiber at spread cycles; whole-word moves
    for n in range(18):
        if n == 8:
            drop_and_return()
        fiber = n % 4
        slot = (3 * n + 1) % 8
        spread = 41 * n + 7
        if n % 3 == 0:
            add(OP_READ, fiber, slot, 2, 0, "state", spread)
            add(OP_READ, fiber, slot, 3, 0, None, 0)
        elif n % 3 == 1:
            add(OP_READ, fiber, slot, 4, 0, "state", spread)
            add(OP_READ, fiber, slot, 5, 0, None, 0)
        else:
            phase = ((n * 911 + 5000) << 8) & ((1 << 48) - 1)
            add(OP_WRITE, fiber, slot, 2, phase & 0xFFFFFFFF, None, spread)
            add(OP_WRITE, fiber, slot, 3, (phase >> 32) & 0xFFFF, "state", 0)
            add(OP_READ, fiber, slot, 2, 0, "state", 0)
            add(OP_READ, fiber, slot, 3, 0, None, 0)
        if n % 5 == 4:
            cfg = config_word(offsets[slot], 1, recipe["carrier"],
                              (start_phase(recipe["carrier"], offsets[slot]) + 700 * n) & 0xFFFF, 2, 4)
            add(OP_WRITE, fiber, slot, 0, cfg & 0xFFFFFFFF, None, spread + 90)
            add(OP_WRITE, fiber, slot, 1, cfg >> 32, "config", 0)
            add(OP_READ, fiber, slot, 0, 0, None, 0)
            add(OP_READ, fiber, slot, 1, 0, None, 0)

    # A low-half read before a write-back and its high half after it return one snapshot
    cursor = max(cursor, 70 * period)
    spans = critical_cycles(recipe, offsets, 2, 6, "state")
    writeback = next(end for begin, end in spans if end > cursor + 2 * WINDOW)
    issue = writeback - WINDOW - 2 * MARGIN
    timed.append((issue, OP_READ, partition_address(2, 6, 4), 0))
    timed.append((writeback + MARGIN, OP_READ, partition_address(2, 6, 5), 0))

    if max(c for c, *_ in timed) > 98 * period:
        raise SystemExit("registers: timed accesses reach the extra strobe")
    for fiber in range(4):
        timed.append((104 * period + 150 * fiber, OP_READ, partition_address(fiber, 0, 7), 0))
    if max(c for c, *_ in timed) > recipe["cycles"] - 2 * period:
        raise SystemExit("registers: timed accesses run past the traffic")
    segment = Segment(recipe, setup, timed).simulate()
    missing = [w for w in segment.words if (w >> 24) == 67]
    print(f"registers: {len(timed)} timed accesses, sensor 67 gives {len(missing)} word(s) after its gap")

    if revision == 1:
        # Overflow: 16 sensors, the receiver held off until 17 blocks of 16 words are due
        recipe, setup = short_frames(72, period=64, slots=4, frames=640)
        recipe.settings["hold_until"] = 600 * 64
        overflow = Segment(recipe, setup).simulate()
        write_case("registers", [segment, overflow, restart_segment()])
    else:
        write_case("registers_revision2", [segment, overflow_segment(), restart_segment(revision)])


def overflow_segment():
    """Revision 2's overflow: the receiver held off over 18 blocks of 16 words, so that the 17th
    and 18th find outbuf full (15 and 16 words dropped), with dropped_words read between them."""
    period = 64
    recipe, setup = short_frames(72, period=period, slots=4, frames=680, revision=2)
    recipe.settings["hold_until"] = 630 * period
    # Sensor 0 at a ratio of 1.0 gives words of zero, and the bench finds the end of the gap by value
    setup.append((OP_WRITE, 0x100, 15000))
    timed = [(frame * period, OP_READ, 0x004, 0) for frame in (560, 590, 620, 660)]
    segment = Segment(recipe, setup, timed)
    segment.simulate_top = TimedTop
    segment.simulate()

    # Reads well clear of the words, which reach outbuf within a frame of the model's emit cycle
    for issue, *_ in timed:
        if any(abs(cycle - issue) < 2 * period for cycle in segment.top.word_cycles):
            raise SystemExit(f"registers: read of dropped_words at {issue} meets a block of words")
    counts = [data for _, _, _, data, _ in segment.timed]
    if counts != [0, 15, 31, 31] or len(segment.top.lost) != 31:
        raise SystemExit(f"registers: dropped_words reads {counts}, {len(segment.top.lost)} words lost")
    print(f"registers: dropped_words reads {counts} during and after the stall")
    return segment


def restart_segment(revision=1):
    """Configuration rewrites during traffic. Slots 3 and 6 of every fiber get their own word
    again every 16 frames up to frame 100, and each high-half write restarts that sensor, while
    the other 24 sensors run on. Fibers lag by 0, 2, 5 and 9 cycles, so the results of the other
    slots reach the canceller at many phases around each restart entry."""
    period = 128
    rewritten = (3, 6)
    window = 64
    lags = {f"lag{f}": lag for f, lag in enumerate((0, 2, 5, 9))}
    recipe, setup = short_frames(81, period=period, slots=8, frames=170, revision=revision, **lags)
    offsets = [16 * s for s in range(8)]

    # The high half goes in clear of the sensor's own result, which the restart must not race;
    # the issue cycle then walks through 14 phases of the 16-cycle slot grid
    timed = []
    for k in range(48):
        fiber = k % 4
        slot = rewritten[(k // 4) % 2]
        word = config_word(offsets[slot], 1, recipe["carrier"], start_phase(recipe["carrier"], offsets[slot]), 1, 3)
        lasts = [start + offsets[slot] + 15 for start in frame_starts(recipe, fiber)]
        spans = [(last + 12, last + 45) for last in lasts]
        wanted = lasts[4 + 2 * k] + 54 + (5 * k) % 14
        issue = first_safe(wanted, spans, window)
        if issue != wanted:
            raise SystemExit(f"registers: rewrite {k} does not fit its frame")
        timed.append((issue - 48, OP_WRITE, partition_address(fiber, slot, 0), word & 0xFFFFFFFF))
        timed.append((issue, OP_WRITE, partition_address(fiber, slot, 1), word >> 32))
        timed.append((issue + 48, OP_READ, partition_address(fiber, slot, 0), 0))
        timed.append((issue + 96, OP_READ, partition_address(fiber, slot, 1), 0))
    issues = [c for c, *_ in timed]
    if min(b - a for a, b in zip(issues, issues[1:])) < 44:
        raise SystemExit("registers: rewrites closer than one register access")

    segment = Segment(recipe, setup, timed, window=window).simulate()
    counts = {}
    for word in segment.words:
        counts[word >> 24] = counts.get(word >> 24, 0) + 1
    again = sorted(n for n in counts if n % 64 in rewritten)
    print(f"registers: {len(timed) // 4} rewrites, {len(segment.words)} words, rewritten sensors back: {again}")
    return segment


class TimedTop(RecordingTop):
    """The model's top, noting the cycle of every word."""

    def __init__(self, revision=1):
        super().__init__(revision=revision)
        self.word_cycles = []

    def emit(self, sensor, phase):
        super().emit(sensor, phase)
        self.word_cycles.append(self.cycle)


def run_restart_race():
    """Configuration rewrites whose restart entry reaches the decimator just ahead of the sensor's
    own result. Fibers 2 and 3 lag by 8 cycles, so the canceller has free serve slots 4 and 6
    cycles after each pair of results, and the high half of each rewrite is issued at one of 16
    phases of the slot grid. Which of the two frames at the race starts over is not specified, so
    the bench checks the words of a rewritten sensor for their timing alone, and the model lists
    every other word."""
    period = 128
    rewritten = range(1, 7)
    lags = dict(lag2=8, lag3=8)
    recipe, setup = short_frames(91, period=period, slots=8, frames=162, **lags)
    offsets = [16 * s for s in range(8)]

    # Rewrites from frame 66, after each sensor's first word at frame 64, in the first frame that
    # leaves room for the previous one
    timed = []
    rewrites = {}
    cursor = 66 * period
    for k in range(24):
        fiber = k % 4
        slot = rewritten[(k // 4 + k) % 6]
        word = config_word(offsets[slot], 1, recipe["carrier"], start_phase(recipe["carrier"], offsets[slot]), 1, 3)
        frame = cursor // period
        while True:
            start = recipe[f"lag{fiber}"] + frame * period
            issue = start + offsets[slot] + RESULT_LATENCY - RACE_LEAD + (5 * k) % 16
            if issue - 64 >= cursor:
                break
            frame += 1
        cursor = issue + 48
        timed.append((issue - 64, OP_WRITE, partition_address(fiber, slot, 0), word & 0xFFFFFFFF))
        timed.append((issue, OP_WRITE, partition_address(fiber, slot, 1), word >> 32))
        rewrites[64 * fiber + slot] = issue
    if len(rewrites) != 24:
        raise SystemExit("restart_race: a sensor is rewritten twice")
    issues = [c for c, *_ in timed]
    if min(b - a for a, b in zip(issues, issues[1:])) < 44:
        raise SystemExit("restart_race: rewrites closer than one register access")

    segment = Segment(recipe, setup, timed, window=64)
    segment.simulate_top = TimedTop
    segment.simulate()
    kept = []
    for (sensor, phase), cycle in zip(segment.top.words, segment.top.word_cycles):
        issue = rewrites.get(sensor)
        if issue is not None and cycle > issue - period:
            if cycle < issue + 2 * period:
                raise SystemExit(f"restart_race: sensor {sensor} gives a word at cycle {cycle}, near its rewrite")
            continue
        kept.append((sensor << 24) | phase)
    last = max(rewrites.values())
    if last + 65 * period + period // 2 > recipe["cycles"] or last + 95 * period < recipe["cycles"]:
        raise SystemExit("restart_race: traffic must hold exactly one word of each rewritten sensor")
    segment.words = kept
    print(f"restart_race: {len(rewrites)} rewrites, {len(kept)} words listed")
    write_case("restart_race", [segment])


class LossTop(Top):
    """The model's top, noting the cycle of every word dropped at a full outbuf. Results are not
    kept, to hold a run of millions of cycles in memory."""

    def __init__(self, revision=1):
        super().__init__(revision=revision)
        self.lost_cycles = []

    def emit(self, sensor, phase):
        lost = len(self.lost)
        super().emit(sensor, phase)
        if len(self.lost) > lost:
            self.lost_cycles.append(self.cycle)

    def step(self, samples, strobes, ready=True):
        super().step(samples, strobes, ready)
        for fiber in self.fibers:
            fiber.results.clear()


# Dropped run: 16-cycle frames of one slot a fiber, so four words are due every 512 cycles
DROPPED_PERIOD = 16
BURST_PERIOD = 32 * DROPPED_PERIOD
BURST_DROPS = 4
SWEEP_FROM = -6
SWEEP_STEPS = 24
# Room after the last timed read for the resets, a BIST run and a refill of outbuf
DROPPED_TAIL = 80000


def dropped_recipe(frames, **settings):
    return Recipe(period=DROPPED_PERIOD, frames=frames, amplitude=3000, noise_bits=3, seed=95, rate_unit=0,
                  ref_rate=700, interpolate=0, revision=2, **settings)


def run_dropped():
    """The receiver held off for the whole run. After 257 words wait, each burst of four words is
    lost. The bench sweeps its own status and dropped_words accesses over 3 x sweep_steps bursts
    from burst_first on, and the model's timed accesses then clear the count and read it as it
    climbs to 65,535 and stays there. The bench's resets and BIST run come after the last read."""
    offsets = [0]

    # Bursts of lost words in a short stall
    recipe = dropped_recipe(4096)
    recipe.settings["hold_until"] = recipe["cycles"] + 400
    probe = Segment(recipe, slot_setup(recipe, 1, offsets))
    probe.simulate_top = LossTop
    probe.simulate()
    bursts = []
    for cycle in probe.top.lost_cycles:
        if bursts and cycle - bursts[-1][0] < DROPPED_PERIOD:
            bursts[-1].append(cycle)
        else:
            bursts.append([cycle])
    full = [burst for burst in bursts if len(burst) == BURST_DROPS]
    if len(full) < 8 or any(b[0] - a[0] != BURST_PERIOD or b[-1] - b[0] > 8 for a, b in zip(full, full[1:])):
        raise SystemExit(f"dropped: bursts of lost words are not {BURST_DROPS} every {BURST_PERIOD} cycles")
    burst_first = full[1][0]

    # Clear after the sweep, then reads of the climbing count in the middle of the gaps
    def gap(index):
        return burst_first + index * BURST_PERIOD + BURST_PERIOD // 2

    cleared = 3 * SWEEP_STEPS
    timed = [(gap(cleared), OP_WRITE, 0x004, 0)]
    climb = [8192, 16383, 16384, 16386]
    timed += [(gap(cleared + bursts), OP_READ, 0x004, 0) for bursts in climb]
    frames = (timed[-1][0] + DROPPED_TAIL) // DROPPED_PERIOD
    recipe = dropped_recipe(frames, burst_first=burst_first, burst_period=BURST_PERIOD, burst_drops=BURST_DROPS,
                            sweep_from=SWEEP_FROM, sweep_steps=SWEEP_STEPS)
    recipe.settings["hold_until"] = recipe["cycles"] + 400
    setup = [(OP_READ, 0x000, 0)] + slot_setup(recipe, 1, offsets, ratios=pattern_ratios(recipe, 1))
    segment = Segment(recipe, setup, timed, listed=0)
    segment.simulate_top = LossTop
    segment.simulate()

    counts = [data for _, op, _, data, _ in segment.timed if op == OP_READ]
    expected = [min(BURST_DROPS * bursts, 0xFFFF) for bursts in climb]
    if counts != expected:
        raise SystemExit(f"dropped: dropped_words reads {counts}, expected {expected}")
    if segment.top.lost_cycles[:BURST_DROPS * 8] != probe.top.lost_cycles[:BURST_DROPS * 8]:
        raise SystemExit("dropped: the long run loses its first words at other cycles than the short one")
    print(f"dropped: bursts from cycle {burst_first}, dropped_words reads {counts}, "
          f"{len(segment.top.lost)} of {len(segment.words)} words lost in {recipe['cycles']} cycles")
    write_case("dropped", [segment])


# Losses run: 8 slots a fiber in 128-cycle frames, so 32 sensors give a block of 32 words every
# 4,096 cycles, and reads 16 frames apart fall midway between blocks
LOSSES_PERIOD = 128
LOSSES_SLOTS = 8
LOSSES_FRAMES = 668
LOSSES_PLAN = dict(read_first_block=6, release_block=10, release_offset=60, split_block=17, split_offset=40,
                   split_taken=12)


class LossIndexTop(TimedTop):
    """The model's top, noting the stream index of every word dropped at a full outbuf."""

    def __init__(self, revision=1):
        super().__init__(revision=revision)
        self.lost_index = []

    def emit(self, sensor, phase):
        lost = len(self.lost)
        super().emit(sensor, phase)
        if len(self.lost) > lost:
            self.lost_index.append(len(self.words) - 1)


class PlanSegment(Segment):
    """A segment whose phase_ready follows the losses run's stalls, with the receiver's read and
    clear window after the release taken as a given number of cycles."""

    def __init__(self, recipe, setup, window_cycles):
        super().__init__(recipe, setup)
        self.simulate_top = LossIndexTop
        self.window_cycles = window_cycles

    def block_start(self, block):
        return self.recipe["block_first"] + block * self.recipe["block_period"]

    def ready(self, c):
        recipe = self.recipe
        release = self.block_start(recipe["release_block"]) + recipe["release_offset"]
        split = self.block_start(recipe["split_block"]) + recipe["split_offset"]
        if release <= c < release + self.window_cycles:
            return True
        if split <= c < split + recipe["split_taken"]:
            return True
        return c >= self.block_start(recipe["split_block"]) + 4 * recipe["period"]


def run_losses():
    """The receiver stalls from the start, so blocks 8 to 10 lose words. It releases in the middle
    of block 10 for a read and a clear, stalls again until the middle of block 17, takes a few words
    and stalls once more, so block 17 loses words in two stalls between two reads. The bench reads
    the count every 16 frames, finds the gaps in the stream and places each at the receiver's own
    word count."""
    sensors = 4 * LOSSES_SLOTS
    recipe, setup = short_frames(101, period=LOSSES_PERIOD, slots=LOSSES_SLOTS, frames=LOSSES_FRAMES, revision=2)
    setup += [(OP_WRITE, 0x004, 0), (OP_READ, 0x004, 0)]
    probe = Segment(recipe, setup)
    probe.simulate_top = TimedTop
    probe.simulate()
    cycles = probe.top.word_cycles
    block_period = 32 * LOSSES_PERIOD
    # Blocks start a little ahead of the model's first word
    block_first = cycles[0] - 8
    if len(cycles) % sensors or any(len({w >> 24 for w in probe.words[i:i + sensors]}) != sensors
                                    for i in range(0, len(cycles), sensors)):
        raise SystemExit("losses: the stream is not made of whole blocks of every sensor")
    for i, cycle in enumerate(cycles):
        if not 0 <= cycle - block_first - (i // sensors) * block_period < LOSSES_PERIOD + 16:
            raise SystemExit(f"losses: word {i} at cycle {cycle} lies outside its block")

    # The bench's read and clear after the release take about 35 cycles. The plan is checked with
    # windows of 30 and 160, and block 17 must lose words in both stalls, fewer than S in each
    names = dict(block_first=block_first, block_period=block_period, sensors=sensors, **LOSSES_PLAN)
    plan = Recipe(names=LOSSES_PARAMETERS, **recipe.settings, **names)
    split_end = block_first + LOSSES_PLAN["split_block"] * block_period + LOSSES_PLAN["split_offset"]
    outcomes = set()
    for window in (30, 160):
        segment = PlanSegment(plan, setup, window).simulate()
        if segment.words != probe.words:
            raise SystemExit("losses: phase_ready changes the words formed")
        per_block = {}
        parts = [0, 0]
        for i in segment.top.lost_index:
            per_block[i // sensors] = per_block.get(i // sensors, 0) + 1
            if i // sensors == LOSSES_PLAN["split_block"]:
                parts[cycles[i] >= split_end] += 1
        if per_block.get(LOSSES_PLAN["release_block"], 0) == 0 or min(parts) == 0 or max(parts) >= sensors:
            raise SystemExit(f"losses: window {window} loses {per_block} words by block, {parts} in the split block")
        outcomes.add((per_block[LOSSES_PLAN["release_block"]], tuple(parts)))
        print(f"losses: window of {window} cycles, words lost by block {per_block}, split {parts}")
    if len(outcomes) != 1:
        raise SystemExit(f"losses: the release and split blocks depend on the window: {outcomes}")
    write_case("losses", [segment])


RUNS = {
    "workload": run_workload,
    "virus": run_virus,
    "bist": run_bist,
    "resets": run_resets,
    "ratios": run_ratios,
    "ref_wrap": run_ref_wrap,
    "interpolation": run_interpolation,
    "registers": run_registers,
    "restart_race": run_restart_race,
}


# Revision 2 changes the cases of these runs only
REVISION2_RUNS = {
    "registers": lambda: run_registers(revision=2),
    "dropped": run_dropped,
    "losses": run_losses,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", type=int, choices=(1, 2), default=1)
    parser.add_argument("runs", nargs="*", help=f"runs to write, of {', '.join(RUNS)} or, in revision 2, "
                        f"{', '.join(REVISION2_RUNS)} (default: all)")
    arguments = parser.parse_args()
    runs = RUNS if arguments.revision == 1 else REVISION2_RUNS
    unknown = [name for name in arguments.runs if name not in runs]
    if unknown:
        parser.error(f"unknown run {unknown[0]} in revision {arguments.revision}")
    for name in arguments.runs or runs:
        runs[name]()


if __name__ == "__main__":
    main()
