# Bit-exact reference model of the fiber partition and the demod top.
# Entry points: Partition (write/read, step once per sample, results), Top (write_register, step, sweep,
# words), run_top(samples, strobes, registers) -> [(sensor, phase)] in stream order, Stimulus (ADC recipe).
# Top(revision=2) describes revision 2: identification 0x44454D32 and the dropped-word count at 0x004.

import math

from gen_carrier_table import table as carrier_table

SINE = carrier_table()


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def sine(phase):
    p = (phase >> 7) & 0x1FF
    q = p >> 7
    k = p & 0x7F
    if q == 0:
        return SINE[k]
    if q == 1:
        return SINE[127 - k]
    if q == 2:
        return -SINE[k]
    return -SINE[127 - k]


def cosine(phase):
    return sine((phase + (128 << 7)) & 0xFFFF)


# Identification register of each revision
IDENTIFICATION = {1: 0x44454D31, 2: 0x44454D32}

# Words that can wait with phase_ready low (outbuf and the stream register), and the count's ceiling
WAITING_WORDS = 257
DROPPED_WORDS_MAX = 0xFFFF

# CORDIC_ITERATIONS of the built partition (rtl/fiber/fiber.v)
BUILT_ITERATIONS = 12

CORDIC_ANGLES = [round(math.atan(2.0 ** -i) * (1 << 20) / (2 * math.pi)) for i in range(18)]


def cordic(i_sum, q_sum, iterations=BUILT_ITERATIONS):
    # normalization: the highest one of the ones' complement magnitudes lands at bit 17 or below
    i_sum = wrap(i_sum, 30)
    q_sum = wrap(q_sum, 30)
    m = (i_sum ^ (i_sum >> 29)) | (q_sum ^ (q_sum >> 29))
    shift = max(0, m.bit_length() - 1 - 17) if m else 0
    i_norm = i_sum >> shift
    q_norm = q_sum >> shift
    if i_norm < 0:
        x, y, z = wrap(-i_norm, 22), wrap(-q_norm, 22), 1 << 19
    else:
        x, y, z = wrap(i_norm, 22), wrap(q_norm, 22), 0
    for i in range(iterations):
        if y < 0:
            x, y, z = wrap(x - (y >> i), 22), wrap(y + (x >> i), 22), wrap(z - CORDIC_ANGLES[i], 20)
        else:
            x, y, z = wrap(x + (y >> i), 22), wrap(y - (x >> i), 22), wrap(z + CORDIC_ANGLES[i], 20)
    return wrap((z + 8) >> 4, 16)


def slot_theta(samples, start_phase, frequency, iterations=BUILT_ITERATIONS):
    """Phase of one 16-sample slot, as the mixer, integrators and CORDIC compute it."""
    i_sum = 0
    q_sum = 0
    acc = start_phase & 0xFFFF
    for x in samples:
        i_sum = wrap(i_sum + x * cosine(acc), 30)
        q_sum = wrap(q_sum - x * sine(acc), 30)
        acc = (acc + frequency) & 0xFFFF
    return cordic(i_sum, q_sum, iterations)


def loop_update(state_a, state_b, theta, kp, ki):
    """Returns (track_phase, state_a', state_b') of the tracking loop."""
    p = wrap(state_a, 48)
    f = wrap(state_b, 32)
    integ = wrap(state_b >> 32, 32)
    pred = wrap(p + f, 48)
    e = wrap(theta - ((pred >> 8) & 0xFFFF), 16)
    big_e = wrap(e << 8, 32)
    integ = wrap(integ + (big_e >> ki), 32)
    f = wrap(integ + (big_e >> kp), 32)
    phase = ((pred >> 8) + e) & 0xFFFFFF
    new_a = ((e & 0xFFFF) << 48) | (pred & ((1 << 48) - 1))
    new_b = ((integ & 0xFFFFFFFF) << 32) | (f & 0xFFFFFFFF)
    return phase, new_a, new_b


def config_word(offset, enable, frequency, start_phase, kp, ki):
    return ((offset & 0x3FF) | ((enable & 1) << 10) | ((frequency & 0xFFFF) << 16)
            | ((start_phase & 0xFFFF) << 32) | ((kp & 0xF) << 48) | ((ki & 0xF) << 52))


class SlotConfig:
    __slots__ = ("offset", "enable", "frequency", "start_phase", "kp", "ki")

    def __init__(self, word):
        self.offset = field(word, 0, 10)
        self.enable = field(word, 10, 1)
        self.frequency = field(word, 16, 16)
        self.start_phase = field(word, 32, 16)
        self.kp = field(word, 48, 4)
        self.ki = field(word, 52, 4)


class Partition:
    """One fiber. Call step(sample, strobe) once per core_clk cycle with the sample that the
    partition input register takes at that edge; results come back as (cycle, slot, phase) with
    cycle = the edge at which track_valid is seen at the pins (last sample's edge + latency)."""

    def __init__(self, cordic_iterations=BUILT_ITERATIONS):
        self.iterations = cordic_iterations
        self.latency = 7 + (cordic_iterations + 1) // 2
        self.config = [0] * 64
        self.state_a = [0] * 64
        self.state_b = [0] * 64
        self.cycle = 0
        self.results = []
        self.reset()

    # flops
    def reset(self):
        self.slot0 = SlotConfig(0)
        self.frame_delay = 0
        self.strobe_drop = 0
        self.staged = 0
        self.snapshot = 0
        self.clear_datapath()

    def clear_datapath(self):
        self.delay_count = None
        self.active = False
        self.position = 1023
        self.slot = 64
        self.next_config = None
        self.open = None
        self.inflight = []
        self.held = []

    def clear_memories(self):
        self.config = [0] * 64
        self.state_a = [0] * 64
        self.state_b = [0] * 64

    # register port
    def write(self, address, data):
        slot = address >> 3
        word = address & 7
        data &= 0xFFFFFFFF
        if word in (0, 2, 4):
            self.staged = data
        elif word in (1, 3, 5):
            value = (data << 32) | self.staged
            if word == 1:
                self.config[slot] = value
                if slot == 0:
                    self.slot0 = SlotConfig(value)
            else:
                self.write_state(slot, word == 3, value)
        elif slot == 0 and word == 6:
            self.frame_delay = data & 0x3FF
        elif slot == 0 and word == 7:
            if data & 1:
                self.strobe_drop = 0

    def write_state(self, slot, is_a, value):
        for entry in self.inflight:
            if entry["slot"] == slot and entry["read"] <= self.cycle <= entry["writeback"]:
                self.held.append((entry["writeback"], slot, is_a, value))
                return
        if is_a:
            self.state_a[slot] = value
        else:
            self.state_b[slot] = value

    def read(self, address):
        slot = address >> 3
        word = address & 7
        memories = {0: self.config, 2: self.state_a, 4: self.state_b}
        if word in memories:
            value = memories[word][slot]
            self.snapshot = value >> 32
            return value & 0xFFFFFFFF
        if word in (1, 3, 5):
            return self.snapshot
        if slot == 0 and word == 6:
            return self.frame_delay
        if slot == 0 and word == 7:
            return self.strobe_drop
        return 0

    def slot_config(self, slot):
        if slot == 0:
            return self.slot0
        return self.next_config

    # one sample
    def step(self, sample, strobe):
        k = self.cycle
        out = []

        # loop read, output and write-back
        for entry in self.inflight:
            if entry["read"] == k:
                phase, new_a, new_b = loop_update(self.state_a[entry["slot"]], self.state_b[entry["slot"]],
                                                  entry["theta"], entry["kp"], entry["ki"])
                entry["phase"] = phase
                entry["new"] = (new_a, new_b)
            if entry["visible"] == k:
                out.append((k, entry["slot"], entry["phase"]))
            if entry["writeback"] == k:
                self.state_a[entry["slot"]], self.state_b[entry["slot"]] = entry["new"]
        self.inflight = [entry for entry in self.inflight if entry["writeback"] > k]
        if self.held:
            still = []
            for when, slot, is_a, value in self.held:
                if when <= k:
                    if is_a:
                        self.state_a[slot] = value
                    else:
                        self.state_b[slot] = value
                else:
                    still.append((when, slot, is_a, value))
            self.held = still

        # strobe delay
        delayed = False
        if strobe:
            if self.frame_delay == 0:
                delayed = True
                self.delay_count = None
            else:
                self.delay_count = self.frame_delay
        elif self.delay_count is not None:
            self.delay_count -= 1
            if self.delay_count == 0:
                delayed = True
                self.delay_count = None

        # frame position
        if delayed:
            if self.open is not None:
                self.strobe_drop = 1
                self.open = None
            self.active = True
            self.position = 0
            self.slot = 0
        elif self.active and self.position < 1023:
            self.position += 1

        # slot open
        if self.open is None and self.active and self.slot < 64:
            config = self.slot_config(self.slot)
            if config is not None and self.position == config.offset:
                self.open = {"slot": self.slot, "config": config, "samples": []}
                if self.slot < 63:
                    self.next_config = SlotConfig(self.config[self.slot + 1])

        # slot samples
        if self.open is not None:
            self.open["samples"].append(sample)
            if len(self.open["samples"]) == 16:
                slot = self.open["slot"]
                config = self.open["config"]
                if config.enable:
                    theta = slot_theta(self.open["samples"], config.start_phase, config.frequency,
                                       self.iterations)
                    self.inflight.append({"slot": slot, "theta": theta, "kp": config.kp, "ki": config.ki,
                                          "read": k + 4, "visible": k + self.latency,
                                          "writeback": k + self.latency})
                self.open = None
                self.slot += 1

        self.results.extend(out)
        self.cycle += 1
        return out

    def step_reset(self):
        """One cycle with core_rst_n low: results already at the pins this cycle are kept."""
        out = [(k, slot, phase) for k, slot, phase in
               ((e["visible"], e["slot"], e.get("phase")) for e in self.inflight) if k == self.cycle]
        self.results.extend(out)
        self.reset()
        self.cycle += 1
        return out

    def step_bist(self):
        """One cycle with bist_en high at the pins. bist_en is registered with this cycle's sample, so
        the result already registered for this cycle completes with its write-back, and the one that
        the output register takes at the same edge as bist_en still reaches the pins, but its
        write-back meets the SRAM guard and is lost. Then the gate, datapath, strobe delay, status
        and slot 0 flops are cleared as in step_idle."""
        k = self.cycle
        out = []
        for entry in self.inflight:
            if entry["visible"] == k:
                out.append((k, entry["slot"], entry["phase"]))
                self.state_a[entry["slot"]], self.state_b[entry["slot"]] = entry["new"]
            elif entry["visible"] == k + 1:
                self.results.append((k + 1, entry["slot"], entry["phase"]))
        self.results.extend(out)
        self.step_idle()
        self.results.sort()
        return out

    def step_idle(self):
        """One cycle with bist_en high: the gate, datapath, strobe delay, status and slot 0 flops
        stay cleared."""
        self.clear_datapath()
        self.slot0 = SlotConfig(0)
        self.frame_delay = 0
        self.strobe_drop = 0
        self.cycle += 1


class Top:
    """The demod result path. Feed step(samples[4], strobes[4], ready) per core_clk cycle after the
    clear sweep; words collects (sensor, phase) in stream order, the words dropped at a full outbuf
    included, and lost collects those. Order between fibers is exact when their results arrive in
    the same cycle or at least two cycles apart."""

    def __init__(self, cordic_iterations=BUILT_ITERATIONS, revision=1):
        if revision not in IDENTIFICATION:
            raise ValueError(f"no revision {revision}")
        self.revision = revision
        self.fibers = [Partition(cordic_iterations) for _ in range(4)]
        self.ratio = [0] * 256
        self.cycle = 0
        self.words = []
        self.lost = []
        self.waiting = 0
        self.dropped_words = 0
        self.clear()

    def clear(self):
        for fiber in self.fibers:
            fiber.clear_datapath()
        self.dec = [None] * 256
        self.restart = [False] * 256
        for n in range(256):
            self.dec[n] = {"C": 0, "t": 0, "i": 0, "B": 0, "anchor": 0, "g": 0, "pending": 0, "primed": 0}
        self.holding = [None] * 4
        self.have_reference = False
        self.generation = 0
        self.reference = {}
        self.last_reference = 0
        self.next_serve = 0

    def sweep(self):
        """Clear sweep after core reset or a memory test: every macro reads zero afterwards. The
        dropped-word count stays, as a memory test leaves it; core_rst_n clears it, so a core reset
        takes a new Top."""
        for fiber in self.fibers:
            fiber.reset()
            fiber.clear_memories()
        self.ratio = [0] * 256
        self.clear()

    def write_register(self, address, data):
        if address == 0x004 and self.revision >= 2:
            self.dropped_words = 0
        elif 0x100 <= address <= 0x1FF:
            self.ratio[address - 0x100] = data & 0xFFFF
        elif 0x200 <= address <= 0x9FF:
            fiber = (address - 0x200) >> 9
            local = (address - 0x200) & 0x1FF
            self.fibers[fiber].write(local, data)
            if local & 7 == 1:
                self.restart[64 * fiber + (local >> 3)] = True

    def read_register(self, address):
        if address == 0:
            return IDENTIFICATION[self.revision]
        if address == 0x004 and self.revision >= 2:
            return self.dropped_words
        if 0x100 <= address <= 0x1FF:
            return self.ratio[address - 0x100]
        if 0x200 <= address <= 0x9FF:
            fiber = (address - 0x200) >> 9
            return self.fibers[fiber].read((address - 0x200) & 0x1FF)
        return 0

    # reference at arrival
    def reference_arrives(self, ref, cycle):
        if not self.have_reference:
            r_value = wrap(wrap(ref, 24), 40)
            delta = 0
            self.have_reference = True
        else:
            delta = wrap(ref - self.last_reference, 24)
            r_value = wrap(self.reference[self.generation]["R"] + delta, 40)
        self.generation = (self.generation + 1) & 63
        self.reference[self.generation] = {"R": r_value, "delta": delta, "T": cycle}
        self.reference.pop((self.generation - 3) & 63, None)
        self.last_reference = ref

    def step(self, samples, strobes, ready=True):
        c = self.cycle
        if ready and self.waiting:
            self.waiting -= 1
        arrivals = []
        for f in range(4):
            for _, slot, phase in self.fibers[f].step(samples[f], strobes[f]):
                arrivals.append((f, slot, phase))
        for f, slot, phase in arrivals:
            if f == 0 and slot == 0:
                self.reference_arrives(phase, c)
        for f, slot, phase in arrivals:
            if self.have_reference:
                self.holding[f] = {"sensor": 64 * f + slot, "x": phase, "arrival": c, "g": self.generation}
        if c >= self.next_serve:
            for f in range(4):
                entry = self.holding[f]
                if entry is not None and entry["arrival"] < c:
                    self.holding[f] = None
                    self.next_serve = c + 2
                    self.serve(entry)
                    break
        self.cycle += 1

    def serve(self, entry):
        g = entry["g"]
        if (self.generation - g) & 63 > 1:
            return
        ref = self.reference[g]
        t = min((entry["arrival"] - ref["T"]) & 0xFFFF, 1023)
        rq = ref["R"] * 1024 + ref["delta"] * t
        r = wrap(self.ratio[entry["sensor"]], 16)
        c = (r * rq) >> 24
        y = wrap(entry["x"] - c, 24)
        self.decimate(entry["sensor"], y, g, t, r)

    def decimate(self, n, y, g, t, r):
        s = self.dec[n]
        restart = (not s["pending"]) or g != ((s["g"] + 1) & 63) or self.restart[n]
        self.restart[n] = False
        if restart:
            s["B"] = 0
            s["C"] = 0
            s["i"] = 0
            s["primed"] = 0
            s["anchor"] = (y >> 18) & 63
        else:
            j = (s["i"] - 1) & 31
            delta_new = self.reference[(s["g"] + 1) & 63]["delta"]
            delta_old = self.reference[s["g"]]["delta"]
            rem = (r * (delta_new - delta_old) * s["t"]) >> 24
            s["B"] = wrap(s["B"] - (31 - j) * rem, 34)
            s["C"] = wrap(s["C"] - (j + 1) * rem, 33)
            if s["i"] == 0:
                word = ((s["anchor"] << 18) + ((s["B"] + 512) >> 10)) & 0xFFFFFF
                if s["primed"]:
                    self.emit(n, word)
                anchor_new = (word >> 18) & 63
                s["B"] = wrap(s["C"] + wrap(s["anchor"] - anchor_new, 6) * (1 << 18) * 528, 34)
                s["C"] = 0
                s["anchor"] = anchor_new
                s["primed"] = 1
        d = wrap(y - (s["anchor"] << 18), 24)
        s["B"] = wrap(s["B"] + (31 - s["i"]) * d, 34)
        s["C"] = wrap(s["C"] + (s["i"] + 1) * d, 33)
        s["t"] = t
        s["g"] = g
        s["pending"] = 1
        s["i"] = (s["i"] + 1) & 31

    # A write of 0x004 is applied before the cycle's step, so a drop in the clear's own cycle counts
    def emit(self, sensor, phase):
        self.words.append((sensor, phase))
        if self.waiting < WAITING_WORDS:
            self.waiting += 1
        else:
            self.lost.append((sensor, phase))
            self.dropped_words = min(self.dropped_words + 1, DROPPED_WORDS_MAX)


def run_top(samples, strobes, registers=(), cordic_iterations=BUILT_ITERATIONS):
    """samples[f][c], strobes[f][c]: per-fiber streams from the first cycle after the clear sweep
    and register loading. registers: (address, data) writes applied before the first cycle."""
    top = Top(cordic_iterations)
    for address, data in registers:
        top.write_register(address, data)
    cycles = len(samples[0])
    for c in range(cycles):
        top.step([samples[f][c] for f in range(4)], [strobes[f][c] for f in range(4)])
    return top.words


class Stimulus:
    """Integer ADC recipe shared with the testbenches: a carrier from the NCO table with a phase
    that steps per 16-sample block and drifts per frame, plus xorshift32 noise."""

    def __init__(self, frequency, gain, noise_bits, seed, lag=0, slot_step=0, drift_base=0, drift_step=0):
        self.frequency = frequency
        self.gain = gain
        self.noise_bits = noise_bits
        self.seed = seed & 0xFFFFFFFF
        self.lag = lag
        self.slot_step = slot_step
        self.drift_base = drift_base
        self.drift_step = drift_step

    def samples(self, count):
        state = self.seed
        out = []
        for n in range(count):
            state ^= (state << 13) & 0xFFFFFFFF
            state ^= state >> 17
            state ^= (state << 5) & 0xFFFFFFFF
            u = n + 1024 - self.lag
            block = (u >> 4) & 63
            frame = u >> 10
            phi = block * self.slot_step + frame * (self.drift_base + block * self.drift_step)
            phase = (self.frequency * n + phi) & 0xFFFF
            noise = 0
            if self.noise_bits:
                noise = (state & ((1 << self.noise_bits) - 1)) - (1 << (self.noise_bits - 1))
            value = ((sine(phase) * self.gain) >> 4) + noise
            out.append(max(-8192, min(8191, value)))
        return out
