#!/usr/bin/env python3
"""Writes the fiber testbench cases: tests/cases/fiber_<run>_{param,strobe,slots,expect,final,status,theta}.hex."""

import argparse
import pathlib
import random

from pachanga_model import BUILT_ITERATIONS, Partition, SlotConfig, Stimulus, config_word, slot_theta

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

ITERATIONS = BUILT_ITERATIONS
RESET_CYCLES = 27
STATUS_DELAY = 200

# event kinds
RECONFIGURE = 1
RESET = 2
BIST = 3
FRAME_DELAY = 4
BIST_PULSE = 5
EVENTS = 32
FIRST_WORD = 127


def slot_set(seed, frequency, offsets=None, enable=None, frequencies=None):
    rng = random.Random(seed)
    config = []
    state_a = []
    state_b = []
    for s in range(64):
        offset = 16 * s if offsets is None else offsets[s]
        on = 1 if enable is None else enable[s]
        kp = rng.randint(0, 4)
        ki = min(15, kp + rng.randint(1, 5))
        if s in (7, 38):
            kp, ki = 15, 15
        if s == 21:
            kp, ki = 0, 1
        slot_frequency = frequency if frequencies is None else frequencies[s]
        config.append(config_word(offset, on, slot_frequency, rng.getrandbits(16), kp, ki))
        e = rng.getrandbits(16)
        p = rng.getrandbits(48)
        f = rng.randint(-4000 * 256, 4000 * 256) & 0xFFFFFFFF
        integ = rng.randint(-2000 * 256, 2000 * 256) & 0xFFFFFFFF
        state_a.append((e << 48) | p)
        state_b.append((integ << 32) | f)
    return {"config": config, "state_a": state_a, "state_b": state_b}


def load(partition, slots, frame_delay):
    partition.write(6, frame_delay)
    for s in range(64):
        for word, memory in ((0, "config"), (2, "state_a"), (4, "state_b")):
            value = slots[memory][s]
            partition.write(8 * s + word, value & 0xFFFFFFFF)
            partition.write(8 * s + word + 1, value >> 32)


class Run:
    def __init__(self, name, stimulus, strobes, length, sets, frame_delay=0, events=(), status=False):
        self.name = name
        self.stimulus = stimulus
        self.strobes = sorted(strobes)
        self.length = length
        self.sets = sets
        self.frame_delay = frame_delay
        self.events = list(events)
        self.status = status


def simulate(run):
    partition = Partition(ITERATIONS)
    load(partition, run.sets[0], run.frame_delay)
    samples = run.stimulus.samples(run.length)
    strobes = set(run.strobes)
    events = {sample: (kind, argument) for kind, sample, argument in run.events}
    status = []
    status_times = {s + STATUS_DELAY for s in run.strobes} if run.status else set()
    k = 0
    while k < run.length:
        if k in status_times:
            status.append(partition.read(7))
            partition.write(7, 1)
        event = events.get(k)
        if event is not None:
            kind, argument = event
            if kind == RESET:
                for _ in range(RESET_CYCLES):
                    partition.step_reset()
                    k += 1
                load(partition, run.sets[argument & 0xFF], run.frame_delay)
                continue
            if kind == BIST:
                partition.clear_datapath()
                partition.clear_memories()
                load(partition, run.sets[argument], run.frame_delay)
            if kind == RECONFIGURE:
                load(partition, run.sets[argument], run.frame_delay)
            if kind == FRAME_DELAY:
                partition.write(6, argument)
            if kind == BIST_PULSE:
                for _ in range(argument):
                    partition.step_bist()
                    k += 1
                partition.write(0, run.sets[0]["config"][0] & 0xFFFFFFFF)
                partition.write(1, run.sets[0]["config"][0] >> 32)
                partition.write(6, run.frame_delay)
                continue
        partition.step(samples[k], k in strobes)
        k += 1
    final = [(partition.state_a[s], partition.state_b[s]) for s in range(64)]
    return partition.results, final, status, partition.read(7)


def write_hex(path, values, digits):
    path.write_text("".join(f"{v & ((1 << (4 * digits)) - 1):0{digits}x}\n" for v in values))


def write_run(run, extra_param=()):
    results, final, status, end_status = simulate(run)
    latency = Partition(ITERATIONS).latency
    assert len(run.events) <= EVENTS
    events = list(run.events) + [(0, 0, 0)] * (EVENTS - len(run.events))
    param = [run.stimulus.frequency, run.stimulus.gain, run.stimulus.noise_bits, run.stimulus.seed,
             run.stimulus.lag, run.stimulus.slot_step, run.stimulus.drift_base, run.stimulus.drift_step,
             run.frame_delay, run.length, len(run.strobes), latency, len(results), len(run.sets),
             end_status, len(status)]
    for kind, sample, argument in events:
        param += [kind, sample, argument]
    param += list(extra_param)
    prefix = CASES / f"fiber_{run.name}"
    write_hex(prefix.with_name(prefix.name + "_param.hex"), param, 8)
    write_hex(prefix.with_name(prefix.name + "_strobe.hex"), run.strobes, 8)
    slots = []
    for group in run.sets:
        slots += group["config"] + group["state_a"] + group["state_b"]
    write_hex(prefix.with_name(prefix.name + "_slots.hex"), slots, 16)
    write_hex(prefix.with_name(prefix.name + "_expect.hex"),
              [(c << 32) | (s << 24) | p for c, s, p in results], 16)
    write_hex(prefix.with_name(prefix.name + "_final.hex"), [v for pair in final for v in pair], 16)
    if status:
        write_hex(prefix.with_name(prefix.name + "_status.hex"), status, 8)
    return results


def frames(first, count, period=1024):
    return [first + period * i for i in range(count)]


def main():
    global ITERATIONS
    parser = argparse.ArgumentParser()
    parser.add_argument("--iterations", type=int, default=BUILT_ITERATIONS, help="CORDIC_ITERATIONS of the built fiber")
    parser.add_argument("--workload-frames", type=int, default=16)
    arguments = parser.parse_args()
    ITERATIONS = arguments.iterations
    workload_frames = arguments.workload_frames
    CASES.mkdir(parents=True, exist_ok=True)
    carrier = 4288

    # sustained workload, every slot enabled
    frequencies = [carrier] * 64
    for s in (3, 17, 40, 59):
        frequencies[s] = carrier + 40 * (s - 30)
    stimulus = Stimulus(carrier, 40, 5, 0x1234567, 0, 1021, 300, 53)
    strobes = frames(16, workload_frames)
    run = Run("workload", stimulus, strobes, strobes[-1] + 1024 + 40,
              [slot_set(1, carrier, frequencies=frequencies)])
    write_run(run)

    # power virus, full-scale input near the Nyquist rate, as long as the workload
    # A frame_delay write at the first sample leaves the register port on a write, as the top leaves
    # it after setup. A deselected macro with its write enable high takes ten times the clock energy
    # of one left on a read (2.59 pJ against 0.25 pJ in the SRAM Liberty).
    virus = 32768 - 544
    stimulus = Stimulus(virus, 64, 2, 0x9E3779B9, 0, 7919, 12345, 2711)
    strobes = frames(16, workload_frames)
    run = Run("virus", stimulus, strobes, strobes[-1] + 1024 + 40, [slot_set(2, virus)],
              events=[(FRAME_DELAY, 0, 0)])
    write_run(run)

    # strobes at every sample of slots 43 and 63
    stimulus = Stimulus(carrier, 36, 4, 0xCAFE, 0, 1021, 300, 53)
    strobes = [16, 16 + 1024]
    for slot in (43, 63):
        for j in range(16):
            strobes.append(strobes[-1] + 16 * slot + j)
    strobes.append(strobes[-1] + 1024)
    run = Run("strobe_drop", stimulus, strobes, strobes[-1] + 1024 + 40, [slot_set(3, carrier)], status=True)
    write_run(run)

    # returns 5 samples late, with a strobe that restarts a pending delay, then longer and even delays
    stimulus = Stimulus(carrier, 44, 4, 0xBEEF, 5, 2039, 777, 91)
    strobes = frames(16, 3) + [16 + 3 * 1024 + 3] + frames(16 + 4 * 1024, 3)
    events = []
    for delay in (37, 700, 6, 16):
        change = strobes[-1] + 900 + (delay if delay > 100 else 0)
        events.append((FRAME_DELAY, change, delay))
        strobes += frames(change + 200, 3)
    run = Run("frame_delay", stimulus, strobes, strobes[-1] + 1024 + 760, [slot_set(4, carrier)],
              frame_delay=5, events=events)
    write_run(run)

    # disabled slots, stalled frames, slot 0 away from the strobe, long frames
    rng = random.Random(5)
    enable_a = [1 if rng.random() < 0.7 else 0 for _ in range(64)]
    enable_a[0] = 0
    enable_a[63] = 1
    offsets_b = [min(20 * s, 1008) for s in range(64)]
    enable_b = [1 - e for e in enable_a]
    offsets_c = [7 + 16 * s for s in range(63)] + [1008]
    sets = [slot_set(6, carrier, enable=enable_a), slot_set(7, carrier, offsets=offsets_b, enable=enable_b),
            slot_set(8, carrier, offsets=offsets_c)]
    stimulus = Stimulus(carrier, 40, 4, 0xD15AB1E, 0, 1021, 300, 53)
    strobes = frames(16, 3) + frames(16 + 3 * 1024 + 5000, 3, 1100) + frames(16 + 6 * 1024 + 10000, 3)
    run = Run("disabled", stimulus, strobes, strobes[-1] + 1024 + 40, sets,
              events=[(RECONFIGURE, 16 + 3 * 1024 + 200, 1), (RECONFIGURE, 16 + 6 * 1024 + 5500, 2)])
    write_run(run)

    # core reset in mid-traffic, twice
    stimulus = Stimulus(carrier, 40, 4, 0x5EED, 3, 1021, 300, 53)
    reset_a = 16 + 2 * 1024 + 500
    reset_b = 16 + 5 * 1024 + 5000 + 1018
    strobes = frames(16, 3) + frames(16 + 3 * 1024 + 5000, 3) + frames(16 + 6 * 1024 + 10000, 2)
    run = Run("reset", stimulus, strobes, strobes[-1] + 1024 + 40,
              [slot_set(9, carrier), slot_set(10, carrier), slot_set(11, carrier)], frame_delay=3,
              events=[(RESET, reset_a, 1), (RESET, reset_b, 2 | 0x100)])
    write_run(run)

    # memory test in the middle of traffic, with a pending delayed strobe
    stimulus = Stimulus(carrier, 40, 4, 0xB157, 0, 1021, 300, 53)
    bist_at = 16 + 2 * 1024 + 600
    strobes = frames(16, 2) + [bist_at - 2] + frames(16 + 2 * 1024 + 12000, 3)
    run = Run("bist", stimulus, strobes, strobes[-1] + 1024 + 40, [slot_set(12, carrier), slot_set(13, carrier)],
              events=[(FRAME_DELAY, 16 + 2 * 1024 + 100, 1023), (BIST, bist_at, 1)])
    write_run(run)

    # bist_en alone for a few cycles at every sample of a slot, in mid-traffic, with memories kept
    stimulus = Stimulus(carrier, 40, 4, 0xB0B0, 4, 1021, 300, 53)
    strobes = frames(16, 18)
    events = []
    for j in range(16):
        slot = 3 + (7 * j) % 59
        at = strobes[j + 1] + 4 + 16 * slot + j
        events.append((BIST_PULSE, at, 1 + (j + 2) % 4))
    run = Run("bist_entry", stimulus, strobes, strobes[-1] + 1024 + 40, [slot_set(15, carrier)],
              frame_delay=4, events=events)
    write_run(run)

    write_state_access(carrier)


def write_state_access(carrier):
    """Register accesses at every cycle of a frame. The input repeats every frame, so each slot has
    one phase, and the bench follows the loop state itself through the accesses."""
    first = 16
    frame_limit = 400
    stimulus = Stimulus(carrier, 40, 0, 0x7E57, 0, 1021, 0, 0)
    slots = slot_set(14, carrier)
    samples = stimulus.samples(first + 2 * 1024)
    theta = []
    for s in range(64):
        config = SlotConfig(slots["config"][s])
        start = first + 16 * s
        angle = slot_theta(samples[start:start + 16], config.start_phase, config.frequency, ITERATIONS)
        again = slot_theta(samples[start + 1024:start + 1040], config.start_phase, config.frequency, ITERATIONS)
        assert angle == again
        theta.append(angle)
    latency = Partition(ITERATIONS).latency
    param = [stimulus.frequency, stimulus.gain, stimulus.noise_bits, stimulus.seed, stimulus.lag,
             stimulus.slot_step, stimulus.drift_base, stimulus.drift_step, 0, first + frame_limit * 1024,
             frame_limit, latency, 0, 1, 0, 0]
    param += [0] * (FIRST_WORD - len(param)) + [first]
    prefix = "fiber_state_access"
    write_hex(CASES / f"{prefix}_param.hex", param, 8)
    write_hex(CASES / f"{prefix}_slots.hex", slots["config"] + slots["state_a"] + slots["state_b"], 16)
    write_hex(CASES / f"{prefix}_theta.hex", theta, 4)


if __name__ == "__main__":
    main()
