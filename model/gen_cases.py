# Test case generator for the pucch_det testbench

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import detect  # noqa: E402
import pucch_model as pm  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# The unprefixed folders of the project hold the locked cases of release
# 1.1's model and the eco_ folders those of release 2.0. This is the patched
# copy of release 2.1, which writes its runs without a prefix into its own
# tests/cases; make functional-eco-cases copies them to tests/cases/grp_* in
# the project's root, and --prefix grp_ writes them under that name.
PREFIX = "grp_"

# program operations, as decoded by tb/pucch_det_tb.sv
OP_END = 0x00
OP_CFG_WRITE = 0x01
OP_CFG_READ = 0x02
OP_CFG_POLL = 0x03
OP_SEND = 0x04
OP_WAIT_SENT = 0x05
OP_WAIT_WORDS = 0x06
OP_WAIT_CORE = 0x07
OP_WAIT_CFG = 0x08
OP_CORE_RESET_ON = 0x09
OP_CORE_RESET_OFF = 0x0A
OP_CFG_RESET_ON = 0x0B
OP_CFG_RESET_OFF = 0x0C
OP_RES_READY = 0x0D
OP_REARM_IF_FREE = 0x0E
OP_WAIT_CUT = 0x0F
OP_WAIT_CUT_END = 0x10
OP_CFG_READ_RANGE = 0x11
OP_PRINT = 0x12
OP_FIGURE_TIME = 0x13
OP_HEADER = 0xFE

# expected word flags
FLAG_MARKER = 1 << 0
FLAG_LATENCY_END = 1 << 1
FLAG_INTERVAL_FIRST = 1 << 2
FLAG_INTERVAL_LAST = 1 << 3

SAMPLE_BLOCKS = 640
HYPOTHESIS_OFFSETS = {0: (0, 6), 1: (0, 3, 6, 9)}
ALL_ERRORS = 0x3FF

# DTX threshold of 3.0 per beam and symbol, which the noise-only metric of this traffic stays below
THRESHOLD = 0x30


def hypothesis_shifts(two_bit, base):
    base = (base & 0xF) % 12
    return [(base + offset) % 12 for offset in HYPOTHESIS_OFFSETS[two_bit]]


def base_sequence(group):
    from cs_xform import BASE_PHASE
    return np.exp(1j * np.pi * np.array(BASE_PHASE[group % 30]) / 4)


def steering(direction):
    return np.exp(2j * np.pi * np.arange(16) * direction / 16)


def quantize(values):
    return np.clip(np.round(values), -32768, 32767).astype(np.int64)


def pack_beats(real, imag):
    """12 x 16 integer samples to 24 beats, ports 0 to 7 first."""
    beats = []
    for element in range(12):
        for first in (0, 8):
            beat = 0
            for lane in range(8):
                port = first + lane
                word = (int(real[element, port]) & 0xFFFF) | (int(imag[element, port]) & 0xFFFF) << 16
                beat |= word << (32 * lane)
            beats.append(beat)
    return beats


def allocate(rng, kinds, used=None):
    """Base shifts for UEs of the given kinds whose hypotheses don't meet."""
    used = set() if used is None else set(used)
    shifts = []
    for two_bit in kinds:
        options = [shift for shift in range(12)
                   if not set(hypothesis_shifts(two_bit, shift)) & used]
        if not options:
            return None
        shift = int(rng.choice(options))
        used |= set(hypothesis_shifts(two_bit, shift))
        shifts.append(shift)
    return shifts


class Traffic:
    """Random PUCCH allocations and the antenna samples they give."""

    def __init__(self, rng, beams=0x8765, amplitude=2600.0, noise=420.0, interference=0.6,
                 threshold=None, dtx_share=0.25):
        self.rng = rng
        self.beams = beams
        self.amplitude = amplitude
        self.noise = noise
        self.interference = interference
        self.threshold = threshold if threshold is not None else THRESHOLD
        self.dtx_share = dtx_share
        kept = [(beams >> (4 * k)) & 0xF for k in range(4)]
        self.directions = kept

    def direction(self):
        return float(self.rng.choice(self.directions)) + float(self.rng.uniform(-0.35, 0.35))

    def gain(self):
        magnitude = float(self.rng.uniform(0.6, 1.2))
        return magnitude * np.exp(2j * np.pi * float(self.rng.uniform()))

    def transmission(self, two_bit):
        if self.rng.uniform() < self.dtx_share:
            return None
        return int(self.rng.integers(4 if two_bit else 2))

    def rb(self, rb, symbols, kinds=None, hopping="common", groups=None, fields=None, shifts=None):
        """One RB. hopping is 'none', 'common' (one offset per symbol) or 'each' (per UE)."""
        rng = self.rng
        if kinds is None:
            count = int(rng.integers(1, 4))
            kinds = [int(rng.uniform() < 0.5) for _ in range(count)]
        if shifts is None:
            first = allocate(rng, kinds)
            while first is None:
                kinds = kinds[:-1]
                first = allocate(rng, kinds)
            shifts = [first]
            for _ in symbols[1:]:
                if hopping == "none":
                    shifts.append(list(first))
                elif hopping == "common":
                    offset = int(rng.integers(12))
                    shifts.append([(shift + offset) % 12 for shift in first])
                else:
                    other = allocate(rng, kinds)
                    while other is None:
                        other = allocate(rng, kinds)
                    shifts.append(other)
        if groups is None:
            group = int(rng.integers(30))
            groups = [group for _ in symbols]
        if fields is None:
            fields = sorted(int(field) for field in rng.choice(6, size=len(kinds), replace=False))
        ues = []
        for index, two_bit in enumerate(kinds):
            ues.append({
                "field": fields[index],
                "two_bit": two_bit,
                "shifts": [shifts[position][index] for position in range(len(symbols))],
                "tx": self.transmission(two_bit),
                "direction": self.direction(),
                "gain": self.gain(),
            })
        interferers = []
        for _ in range(int(rng.integers(0, 3))):
            interferers.append({
                "group": int(rng.integers(30)),
                "shift": int(rng.integers(12)),
                "direction": self.direction(),
                "gain": self.interference * self.gain(),
            })
        return {"rb": rb, "symbols": list(symbols), "groups": list(groups),
                "threshold": self.threshold, "ues": ues, "interferers": interferers}

    def entries(self, spec):
        words = []
        for position, symbol in enumerate(spec["symbols"]):
            fields = [(0, 0, 0)] * 6
            for ue in spec["ues"]:
                fields[ue["field"]] = (1, ue["two_bit"], ue["shifts"][position])
            join = int(position == 0 and len(spec["symbols"]) == 2)
            words.append(pm.make_entry(spec["rb"], symbol, join, spec["groups"][position],
                                       spec["threshold"], fields))
        return words

    def samples(self, spec, position, scale=1):
        """24 beats of one RB-symbol; scale multiplies the quantized samples."""
        rng = self.rng
        elements = np.arange(12)
        signal = np.zeros((12, 16), dtype=complex)
        for ue in spec["ues"]:
            if ue["tx"] is None:
                continue
            shift = hypothesis_shifts(ue["two_bit"], ue["shifts"][position])[ue["tx"]]
            sequence = base_sequence(spec["groups"][position]) * np.exp(2j * np.pi * shift * elements / 12)
            signal += self.amplitude * ue["gain"] * np.outer(sequence, steering(ue["direction"]))
        for source in spec["interferers"]:
            if source.get("position", position) != position:
                continue
            sequence = base_sequence(source["group"]) * np.exp(2j * np.pi * source["shift"] * elements / 12)
            signal += self.amplitude * source["gain"] * np.outer(sequence, steering(source["direction"]))
        signal += self.noise * (rng.standard_normal((12, 16)) + 1j * rng.standard_normal((12, 16))) / np.sqrt(2)
        real = quantize(signal.real) * scale
        imag = quantize(signal.imag) * scale
        if max(np.abs(real).max(), np.abs(imag).max()) > 32767:
            raise ValueError("scaled samples do not fit 16 bits")
        return pack_beats(real, imag)


class Slot:
    """RBs of one slot with their table entries and RB-symbol samples."""

    def __init__(self, traffic, specs, order="symbol", scale=1):
        self.specs = specs
        self.entries = []
        self.rbsyms = []
        for spec in specs:
            self.entries.extend(traffic.entries(spec))
            for position, symbol in enumerate(spec["symbols"]):
                self.rbsyms.append({"rb": spec["rb"], "symbol": symbol,
                                    "beats": traffic.samples(spec, position, scale)})
        if order == "symbol":
            self.rbsyms.sort(key=lambda item: (item["symbol"], item["rb"]))

    def tags(self, slot, last=True):
        tags = []
        for index, item in enumerate(self.rbsyms):
            final = last and index == len(self.rbsyms) - 1
            tags.append(pm.make_tag(item["rb"], item["symbol"], final, slot))
        return tags


def distinct_rbs(rng, count):
    return sorted(int(rb) for rb in rng.choice(273, size=count, replace=False))


class Case:
    """One run: its program, samples and expected words."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.model = pm.Detector(pm.Arithmetic())
        self.program = []
        self.blocks = []
        self.block_index = {}
        self.flags = {}
        self.next_id = 1
        self.pending = [None, None]
        self.closes_seen = 0
        self.held_counts = None

    # program

    def op(self, code, a=0, b=0, c=0, d=0):
        self.program.append((code, a & 0xFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF, d & 0xFFFFFFFF))

    def text_op(self, code, text):
        text = text[:15].ljust(15).encode("ascii")
        value = int.from_bytes(text, "big")
        self.op(code, value >> 96, value >> 64, value >> 32, value)

    def say(self, text):
        self.text_op(OP_PRINT, text)

    def figure_time(self, name):
        self.text_op(OP_FIGURE_TIME, name)

    def track(self):
        for record in self.model.closes[self.closes_seen:]:
            self.pending[record["half"]] = record
        self.closes_seen = len(self.model.closes)

    # register port

    def write(self, address, data):
        self.op(OP_CFG_WRITE, address, data)
        self.model.write(address, data)
        self.track()

    def read(self, address, expect=None, mask=0xFFFFFFFF):
        if expect is None:
            expect = self.model.read(address)
        self.op(OP_CFG_READ, address, expect, mask)

    def read_range(self, address, low, high):
        self.op(OP_CFG_READ_RANGE, address, low, high)

    def poll(self, address, value, mask):
        self.op(OP_CFG_POLL, address, value, mask)

    def wait_owned(self, half):
        self.poll(pm.REG_STATUS, 1 << half, 1 << half)

    def wait_core(self, cycles):
        self.op(OP_WAIT_CORE, cycles)

    def wait_cfg(self, cycles):
        self.op(OP_WAIT_CFG, cycles)

    def configure(self, half, slot, entries, beams=0x8765, noise=24, count=None, last_entry_late=False):
        """Write a free half's table and registers."""
        self.wait_released(half)
        for index, word in enumerate(entries):
            if last_entry_late and index == len(entries) - 1:
                continue
            self.write(pm.table_address(half, index, 0), word & 0xFFFFFFFF)
            self.write(pm.table_address(half, index, 1), word >> 32)
        self.write(pm.beams_register(half), beams)
        self.write(pm.noise_register(half), noise)
        self.write(pm.count_register(half), len(entries) if count is None else count)
        self.write(pm.slot_register(half), slot)
        if last_entry_late:
            index = len(entries) - 1
            self.write(pm.table_address(half, index, 0), entries[index] & 0xFFFFFFFF)
            self.write(pm.table_address(half, index, 1), entries[index] >> 32)

    def arm(self, mask, wait=True):
        self.write(pm.REG_ARM, mask)
        if wait:
            for half in range(2):
                if mask >> half & 1:
                    self.wait_owned(half)

    def wait_released(self, half):
        """Wait for the half's end-of-slot word and for the register side to show it free."""
        record = self.pending[half]
        if record is None:
            return
        self.wait_words(record["end"] + 1)
        self.poll(pm.REG_STATUS, 0, 4 << half)
        self.pending[half] = None
        if self.model.halves[half].state == "closed":
            self.model.release(half)

    def check_errors(self, uncertain=0):
        self.wait_cfg(8)
        expect = self.model.error
        self.read(pm.REG_ERROR, expect, ALL_ERRORS & ~uncertain)
        self.write(pm.REG_ERROR, expect | uncertain)

    # samples and results

    def block(self, beats):
        key = tuple(beats)
        if key not in self.block_index:
            self.block_index[key] = len(self.blocks)
            self.blocks.append(list(beats))
        return self.block_index[key]

    def send(self, tag, beats, count=24, gap=0, idle=0, cut=0, latency_id=0):
        flags = (count % 24) | gap << 8 | cut << 16 | (1 << 24 if latency_id else 0)
        self.op(OP_SEND, tag | latency_id << 16, self.block(beats), idle, flags)
        if cut:
            return
        self.model.send(tag, beats[:count])
        self.track()

    def send_slot(self, slot_data, slot, last=True, gap=0, idle=None, measure=False, interval=False,
                  first=0, stop=None):
        """Queue RB-symbols of a slot; returns the latency id if measured."""
        tags = slot_data.tags(slot, last)
        stop = len(tags) if stop is None else stop
        latency_id = 0
        if measure and stop == len(tags):
            latency_id = self.next_id
            self.next_id += 1
        closes_before = len(self.model.closes)
        for index in range(first, stop):
            extra = 0
            if idle is not None:
                extra = int(self.rng.integers(idle[0], idle[1] + 1))
            final = latency_id if index == stop - 1 else 0
            self.send(tags[index], slot_data.rbsyms[index]["beats"], gap=gap, idle=extra, latency_id=final)
        if latency_id:
            record = self.model.closes[-1]
            assert len(self.model.closes) > closes_before and not record["missed"]
            self.flag(record["end"], FLAG_LATENCY_END, latency_id)
            if interval:
                self.flag(record["first"], FLAG_INTERVAL_FIRST, latency_id)
                self.flag(record["last"], FLAG_INTERVAL_LAST, latency_id, record["rbs"])
        return latency_id

    def junk(self, slot, count=2):
        """RB-symbols that no half takes, sent right after a core reset."""
        for index in range(count):
            beats = [int(self.rng.integers(1 << 62)) for _ in range(24)]
            self.send(pm.make_tag(200 + index, 3, 0, slot), beats)

    def flag(self, index, flag, ident, aux=0):
        old = self.flags.get(index, (0, 0, 0))
        self.flags[index] = (old[0] | flag, ident, aux or old[2])

    def wait_words(self, index):
        self.op(OP_WAIT_WORDS, index)

    def wait_sent(self):
        self.op(OP_WAIT_SENT)

    def words_so_far(self):
        return len(self.model.expected)

    # output

    def finish(self):
        self.op(OP_END)
        self.program.insert(0, (OP_HEADER, len(self.model.expected), len(self.blocks), 0, 0))
        if len(self.blocks) > SAMPLE_BLOCKS:
            raise ValueError(f"{self.name}: {len(self.blocks)} sample blocks, the bench holds {SAMPLE_BLOCKS}")
        folder = os.path.join(CASES, PREFIX + self.name)
        os.makedirs(folder, exist_ok=True)
        banner = f"// generated by model/gen_cases.py for the run {self.name}\n"
        with open(os.path.join(folder, "program.hex"), "w") as handle:
            handle.write(banner)
            for code, a, b, c, d in self.program:
                handle.write(f"{code:02x}{a:06x}{b:08x}{c:08x}{d:08x}\n")
        with open(os.path.join(folder, "samples.hex"), "w") as handle:
            handle.write(banner)
            for beats in self.blocks:
                for beat in beats:
                    handle.write(f"{beat:064x}\n")
        with open(os.path.join(folder, "expect.hex"), "w") as handle:
            handle.write(banner)
            for index, item in enumerate(self.model.expected):
                flags, ident, aux = self.flags.get(index, (0, 0, 0))
                if item.get("marker"):
                    flags |= FLAG_MARKER
                    word = 0
                else:
                    word = item["word"]
                handle.write(f"{flags:02x}{ident:02x}{aux:04x}{word:016x}\n")
        words = sum(1 for item in self.model.expected if not item.get("marker"))
        print(f"{self.name}: {len(self.program)} commands, {len(self.blocks)} sample blocks, {words} result words")


def decisions(case, start, stop):
    """Decision fields (ack0, ack1, dtx, missing, hypothesis) of the words in a range.

    The hypothesis of a DTX word is left out, because noise-only hypotheses
    are nearly tied and the index decides nothing.
    """
    result = []
    for item in case.model.expected[start:stop]:
        word = item.get("word")
        if word is not None and not word >> 31 & 1:
            field = (word >> 20) & 0x3F
            result.append(field & 0xF if field >> 2 & 1 else field)
    return result


def check_mix(case, start, stop, name):
    fields = decisions(case, start, stop)
    dtx = sum(1 for field in fields if field >> 2 & 1)
    ack = sum(1 for field in fields if not field >> 2 & 1 and field & 1)
    nack = len(fields) - dtx - ack
    print(f"{name}: {len(fields)} decisions, {ack} with ack0 set, {nack} without, {dtx} DTX")
    return ack, nack, dtx


# runs

def run_workload():
    case = Case("workload", 11)
    traffic = Traffic(case.rng)
    slots = [Slot(traffic, [traffic.rb(rb, [12, 13]) for rb in distinct_rbs(case.rng, 42)]) for _ in range(4)]
    trigger_rbs = 15

    case.say("configure")
    for number in (0, 1):
        case.configure(number, number, slots[number].entries)
        case.arm(1 << number)
    case.say("slot 0")
    case.send_slot(slots[0], 0, measure=True, interval=True)
    for number in range(1, len(slots)):
        # Send the next slot when 15 RBs of this one are left, so that it
        # closes about when the array frees up and never waits behind it.
        record = case.model.closes[-1]
        case.wait_words(record["rb_first"][record["rbs"] - trigger_rbs])
        if number == 1:
            case.figure_time("load_start_ns")
        case.say(f"slot {number}")
        case.send_slot(slots[number], number, measure=True, interval=True)
        if number + 1 < len(slots):
            half = (number + 1) % 2
            case.configure(half, number + 1, slots[number + 1].entries)
            case.arm(1 << half)
    start = min(record["first"] for record in case.model.closes)
    mix = check_mix(case, start, len(case.model.expected), "workload")
    assert min(mix) > sum(mix) // 10, "workload decisions are not mixed"
    case.wait_sent()
    case.wait_released(0)
    case.wait_released(1)
    case.figure_time("load_end_ns")
    case.read(pm.REG_SLOT_COUNT)
    case.read(pm.REG_DROP_COUNT)
    case.check_errors()
    case.finish()


def run_one_symbol():
    case = Case("one_symbol", 12)
    traffic = Traffic(case.rng, beams=0xC963)
    tags = set()
    specs = []
    while len(specs) < 85:
        rb = int(case.rng.integers(273))
        symbol = int(case.rng.choice([13, 13, 12, 11, 10, 4, 0]))
        if (rb, symbol) in tags:
            continue
        tags.add((rb, symbol))
        specs.append(traffic.rb(rb, [symbol]))
    specs.sort(key=lambda spec: (spec["rb"], spec["symbols"][0]))
    slot = Slot(traffic, specs)

    case.say("85 one-symbol")
    case.configure(0, 2, slot.entries, beams=0xC963)
    case.arm(1)
    case.send_slot(slot, 2, measure=True)
    check_mix(case, 0, len(case.model.expected), "one_symbol")
    case.wait_released(0)

    # RB 0 to 84 at symbol 0 with unused shifts, so that every RB has a
    # covariance: one one-bit UE each, then one to three UEs on distinct shifts
    traffic = Traffic(case.rng)
    sparse = [
        Slot(traffic, [traffic.rb(rb, [0], kinds=[0]) for rb in range(85)]),
        Slot(traffic, [traffic.rb(rb, [0]) for rb in range(85)]),
    ]
    for number, slot in enumerate(sparse):
        half = (number + 1) % 2
        case.say(f"85 one-symbol RBs with unused shifts in half {half}")
        case.configure(half, 3 - number, slot.entries)
        case.arm(1 << half)
        case.send_slot(slot, 3 - number, measure=True)
        case.wait_released(half)
    case.read(pm.REG_SLOT_COUNT)
    case.check_errors()
    case.finish()


def run_partial():
    case = Case("partial", 13)
    traffic = Traffic(case.rng)
    slots = [Slot(traffic, [traffic.rb(rb, [12, 13]) for rb in distinct_rbs(case.rng, 4)]) for _ in range(6)]

    # Four two-symbol RBs every 5,120 cycles give one RB per 1,280 cycles.
    idle = (520, 710)
    case.say("configure")
    for number in (0, 1):
        case.configure(number, number % 4, slots[number].entries)
        case.arm(1 << number)
    case.send_slot(slots[0], 0, idle=idle, measure=True)
    case.figure_time("load_start_ns")
    case.send_slot(slots[1], 1, idle=idle, measure=True)
    for number in range(2, len(slots)):
        half = number % 2
        case.configure(half, number % 4, slots[number].entries)
        case.arm(1 << half)
        case.say(f"slot {number}")
        case.send_slot(slots[number], number % 4, idle=idle, measure=True)
    case.wait_sent()
    case.figure_time("load_end_ns")
    case.wait_released(0)
    case.wait_released(1)
    case.read(pm.REG_SLOT_COUNT)
    case.check_errors()
    case.finish()


def run_idle():
    case = Case("idle", 14)
    traffic = Traffic(case.rng, beams=0x4321)
    slots = [Slot(traffic, [traffic.rb(rb, [12, 13]) for rb in distinct_rbs(case.rng, 6)]
                  + [traffic.rb(rb, [13]) for rb in distinct_rbs(case.rng, 4)]) for _ in range(3)]

    case.say("idle")
    case.figure_time("idle_start_ns")
    case.wait_core(12000)
    case.figure_time("idle_end_ns")
    case.read(pm.REG_STATUS, 0)

    # traffic with gaps, the first beat right after the idle stretch
    case.say("gaps")
    for number in (0, 1):
        case.configure(number, number, slots[number].entries, beams=0x4321)
        case.arm(1 << number)
    case.send_slot(slots[0], 0, gap=30, measure=True)
    case.send_slot(slots[1], 1, gap=60, idle=(0, 40), measure=True)
    case.configure(0, 2, slots[2].entries, beams=0x4321)
    case.arm(1)
    case.wait_sent()
    case.wait_core(700)
    case.send_slot(slots[2], 2, gap=10, idle=(1, 3), measure=True)
    case.wait_sent()
    case.wait_released(0)
    case.wait_released(1)
    case.read(pm.REG_DROP_COUNT, 0)
    case.check_errors()
    case.finish()


def small_slot(case, traffic, two_symbol=3, one_symbol=2, order="symbol"):
    specs = [traffic.rb(rb, [12, 13]) for rb in distinct_rbs(case.rng, two_symbol)]
    specs += [traffic.rb(rb, [11]) for rb in distinct_rbs(case.rng, one_symbol)]
    return Slot(traffic, specs, order=order)


def after_core_reset(case, junk_slot):
    """Offer junk RB-symbols and read a register in the first cycle after the reset ends."""
    case.junk(junk_slot)
    case.op(OP_CORE_RESET_OFF)
    case.read(pm.REG_STATUS, 0, 0)
    case.wait_sent()
    case.wait_cfg(10)


def core_reset(case, held=20, slots=None, fresh_slot=False):
    """Hold the core in reset and read the counters, which must keep their values.

    With fresh_slot the slot count stepped just before the reset, and the
    register side may hold the value before or after the step.
    """
    drops = case.model.drop_count
    if slots is None:
        slots = case.model.slot_count
    case.op(OP_CORE_RESET_ON)
    case.wait_core(held)
    case.wait_cfg(5)
    case.read(pm.REG_STATUS, 0x10, 0x10)
    case.read(pm.REG_DROP_COUNT, drops)
    if fresh_slot:
        case.read_range(pm.REG_SLOT_COUNT, slots - 1, slots)
    else:
        case.read(pm.REG_SLOT_COUNT, slots)


def run_core_reset():
    case = Case("core_reset", 15)
    traffic = Traffic(case.rng)

    # drops before the first reset, so that held counters differ from restarted ones
    case.junk(1, count=3)
    case.wait_sent()

    # request raised but not yet taken
    case.say("P1 arm in reset")
    slot_a = small_slot(case, traffic)
    case.configure(0, 0, slot_a.entries)
    case.op(OP_CORE_RESET_ON)
    case.model.reset_core()
    case.wait_core(3)
    case.arm(1, wait=False)
    case.wait_cfg(5)
    case.read(pm.REG_STATUS, 0x14, 0x14)
    case.read(pm.REG_DROP_COUNT, 3)
    case.wait_core(20)
    after_core_reset(case, 3)
    case.read(pm.REG_DROP_COUNT)
    case.check_errors()
    case.wait_owned(0)
    case.send_slot(slot_a, 0)
    case.wait_released(0)

    # taken and request still high
    case.say("P2 reset on ack")
    slot_b = small_slot(case, traffic)
    case.configure(1, 1, slot_b.entries)
    case.arm(2, wait=False)
    core_reset(case)
    case.model.reset_core(rearm=[1])
    after_core_reset(case, 0)
    case.op(OP_REARM_IF_FREE, 1)
    case.wait_owned(1)
    case.read(pm.REG_DROP_COUNT)
    case.check_errors()
    case.send_slot(slot_b, 1)
    case.wait_released(1)
    case.read(pm.REG_SLOT_COUNT)

    # request low and half owned
    case.say("P3 owned")
    slot_c = small_slot(case, traffic)
    case.configure(0, 2, slot_c.entries)
    case.arm(1)
    case.wait_cfg(4)
    core_reset(case)
    case.model.reset_core()
    after_core_reset(case, 1)
    case.read(pm.REG_STATUS, 0, 0x1F)
    case.send_slot(slot_c, 2)
    case.wait_sent()
    case.wait_cfg(10)
    case.read(pm.REG_STATUS, 0, 0x1F)
    case.read(pm.REG_DROP_COUNT)
    case.check_errors()

    # during filling, cut at an odd beat, the other half armed in the reset
    case.say("P4 filling cut")
    slot_d = small_slot(case, traffic, two_symbol=5, one_symbol=0, order="rb")
    case.configure(1, 3, slot_d.entries)
    case.configure(0, 3, slot_d.entries)
    case.arm(2)
    tags = slot_d.tags(3)
    cut_index = 3
    case.send_slot(slot_d, 3, stop=cut_index)
    beats = slot_d.rbsyms[cut_index]["beats"]
    case.send(tags[cut_index], beats, cut=7)
    case.model.send(tags[cut_index], beats[:7])
    case.model.reset_core()
    case.op(OP_WAIT_CUT)
    case.arm(1, wait=False)
    case.op(OP_WAIT_CUT_END)
    case.read(pm.REG_STATUS, 0, 0)
    case.model.send(tags[cut_index], beats[7:])
    drops_before = case.model.drop_count
    case.send_slot(slot_d, 3, first=cut_index + 1)
    case.track()
    case.wait_sent()
    case.wait_released(0)
    case.read(pm.REG_STATUS, 0, 0x1F)
    case.read_range(pm.REG_DROP_COUNT, drops_before, drops_before + 1)
    case.check_errors(uncertain=pm.DROP)

    # during processing
    case.say("P5 processing")
    slot_e = small_slot(case, traffic, two_symbol=12, one_symbol=0)
    case.configure(1, 0, slot_e.entries)
    case.arm(2)
    case.send_slot(slot_e, 0)
    record = case.model.closes[-1]
    case.wait_sent()
    case.wait_words(record["rb_first"][4])

    # The model counts the cut slot's end word, which never leaves.
    core_reset(case, slots=case.model.slot_count - 1)
    case.model.reset_core()
    case.pending = [None, None]
    after_core_reset(case, 3)
    case.read(pm.REG_STATUS, 0, 0x1F)
    case.read(pm.REG_SLOT_COUNT)
    case.read(pm.REG_DROP_COUNT)
    case.check_errors()

    # during release
    case.say("P6 release")
    slot_f = small_slot(case, traffic, two_symbol=1, one_symbol=1)
    case.configure(0, 1, slot_f.entries)
    case.arm(1)
    case.send_slot(slot_f, 1)
    record = case.model.closes[-1]
    case.wait_words(record["end"] + 1)
    core_reset(case, fresh_slot=True)
    case.model.reset_core()
    case.pending = [None, None]
    after_core_reset(case, 3)
    case.read(pm.REG_STATUS, 0, 0x1F)

    # the released half works again
    slot_g = small_slot(case, traffic)
    case.configure(0, 2, slot_g.entries)
    case.arm(1)
    case.send_slot(slot_g, 2)
    case.wait_released(0)
    case.read(pm.REG_SLOT_COUNT)
    case.read(pm.REG_DROP_COUNT)
    case.check_errors()
    case.finish()


def after_cfg_reset(case, held=3):
    case.wait_cfg(held)
    case.op(OP_CFG_RESET_OFF)


def run_cfg_reset():
    case = Case("cfg_reset", 16)
    traffic = Traffic(case.rng)
    case.read(pm.REG_ID)
    case.read(pm.REG_STATUS, 0)

    # request raised with the reset
    case.say("Q1 arm in reset")
    slot_a = small_slot(case, traffic)
    case.configure(0, 0, slot_a.entries)
    case.op(OP_CFG_RESET_ON)
    case.arm(1, wait=False)
    case.model.reset_cfg()
    after_cfg_reset(case)
    case.write(pm.table_address(0, 0, 0), 0)
    case.wait_owned(0)
    case.read(pm.REG_STATUS, 0x5, 0x1F)
    case.read(pm.beams_register(0))
    case.check_errors()
    case.send_slot(slot_a, 0)
    case.wait_released(0)

    # taken and request still high
    case.say("Q2 reset on ack")
    slot_b = small_slot(case, Traffic(case.rng, beams=0x2345))
    case.configure(1, 1, slot_b.entries, beams=0x2345, noise=40)
    case.arm(2, wait=False)
    case.op(OP_CFG_RESET_ON)
    case.model.reset_cfg()
    after_cfg_reset(case)
    case.write(pm.REG_ARM, 2)
    case.read(pm.noise_register(1))
    case.check_errors()
    case.send_slot(slot_b, 1)
    case.wait_released(1)

    # request low and half owned
    case.say("Q3 owned")
    slot_c = small_slot(case, traffic)
    case.configure(0, 2, slot_c.entries, noise=50)
    case.arm(1)
    case.op(OP_CFG_RESET_ON)
    case.model.reset_cfg()
    after_cfg_reset(case)
    case.write(pm.noise_register(0), 3)
    case.check_errors()
    case.send_slot(slot_c, 2)
    case.wait_released(0)

    # during filling
    case.say("Q4 filling")
    slot_d = small_slot(case, traffic, two_symbol=4, one_symbol=2)
    case.configure(1, 3, slot_d.entries)
    case.arm(2)
    case.send_slot(slot_d, 3, stop=5)
    case.wait_sent()
    case.op(OP_CFG_RESET_ON)
    case.model.reset_cfg()
    after_cfg_reset(case, 4)
    case.write(pm.table_address(1, 6, 0), 0x12345)
    case.send_slot(slot_d, 3, first=5)
    case.check_errors()
    case.wait_released(1)

    # during processing
    case.say("Q5 processing")
    slot_e = small_slot(case, traffic, two_symbol=10, one_symbol=0)
    case.configure(0, 0, slot_e.entries)
    case.arm(1)
    case.send_slot(slot_e, 0)
    record = case.model.closes[-1]
    case.wait_words(record["rb_first"][3])
    case.op(OP_CFG_RESET_ON)
    case.model.reset_cfg()
    after_cfg_reset(case)
    case.read(pm.REG_STATUS, 0x5, 0x1F)
    case.wait_released(0)
    case.read(pm.REG_SLOT_COUNT)
    case.check_errors()

    # during release, then an arm with the register defaults
    case.say("Q6 release")
    slot_f = small_slot(case, traffic, two_symbol=1, one_symbol=1)
    case.configure(1, 1, slot_f.entries)
    case.arm(2)
    case.send_slot(slot_f, 1)
    record = case.model.closes[-1]
    case.wait_words(record["end"] + 1)
    case.op(OP_CFG_RESET_ON)
    case.model.release(1)
    case.pending[1] = None
    case.model.reset_cfg()
    after_cfg_reset(case)
    case.arm(2)
    case.read(pm.REG_STATUS, 0x0A, 0x1F)
    empty = small_slot(case, traffic, two_symbol=0, one_symbol=2)
    case.send_slot(empty, 0)
    case.wait_released(1)
    case.check_errors()

    # requests that meet
    case.say("Q7 back to back")
    slot_g = small_slot(case, traffic)
    slot_h = small_slot(case, traffic)
    case.configure(0, 1, slot_g.entries, last_entry_late=True)
    case.arm(1, wait=False)
    case.arm(1, wait=False)
    case.write(pm.table_address(0, 0, 1), 0)
    case.configure(1, 2, slot_h.entries)
    case.arm(3)
    case.check_errors()
    case.send_slot(slot_g, 1)
    case.send_slot(slot_h, 2)
    case.wait_released(0)
    case.wait_released(1)
    case.read(pm.REG_SLOT_COUNT)
    case.read(pm.REG_DROP_COUNT, 0)
    case.finish()


def run_backpressure():
    case = Case("backpressure", 17)
    traffic = Traffic(case.rng)
    many = [[1, 1, 0, 0], [0, 0, 0, 0, 0, 0], [1, 0, 0, 0], [1, 1, 0], [0, 0, 0, 0, 0]]
    slots = []
    for _ in range(2):
        specs = [traffic.rb(rb, [12, 13], kinds=list(many[index % len(many)]))
                 for index, rb in enumerate(distinct_rbs(case.rng, 14))]
        slots.append(Slot(traffic, specs))
    slots.append(Slot(traffic, [traffic.rb(rb, [13], kinds=list(many[index % len(many)]))
                                for index, rb in enumerate(distinct_rbs(case.rng, 24))]))

    case.say("random ready")
    case.op(OP_RES_READY, 35, 20, 60)
    for number in (0, 1):
        case.configure(number, number, slots[number].entries)
        case.arm(1 << number)
    case.send_slot(slots[0], 0)
    case.send_slot(slots[1], 1)
    case.configure(0, 2, slots[2].entries)
    case.arm(1)
    case.send_slot(slots[2], 2)
    case.wait_sent()
    case.wait_released(0)
    case.wait_released(1)

    # Hold res_ready low long enough for the credits and the record queue to
    # run out, with a missing entry behind the first 16 words.
    case.say("long stall")
    case.op(OP_RES_READY, 0)
    specs = [traffic.rb(rb, [12, 13], kinds=[0] * 6) for rb in distinct_rbs(case.rng, 6)]
    stalled = Slot(traffic, specs)
    ghost = traffic.entries(traffic.rb(310, [12, 13], kinds=[0] * 6))
    case.configure(1, 3, stalled.entries[:6] + ghost + stalled.entries[6:])
    case.arm(2)
    case.send_slot(stalled, 3)
    case.wait_sent()
    case.wait_core(3000)
    case.op(OP_RES_READY, 100)
    case.wait_released(1)
    case.read(pm.REG_SLOT_COUNT)
    case.check_errors()
    case.finish()


def run_hopping():
    case = Case("hopping", 18)
    traffic = Traffic(case.rng)
    slots = []
    for number in range(2):
        specs = []
        for index, rb in enumerate(distinct_rbs(case.rng, 14)):
            groups = None
            if index % 2:
                groups = [int(group) for group in case.rng.choice(30, size=2, replace=False)]
            specs.append(traffic.rb(rb, [12, 13], hopping="each", groups=groups))
        slots.append(Slot(traffic, specs))

    case.say("hopping")
    for number in (0, 1):
        case.configure(number, number, slots[number].entries)
        case.arm(1 << number)
    case.send_slot(slots[0], 0, measure=True)
    case.wait_sent()
    case.wait_released(0)
    case.send_slot(slots[1], 1, measure=True)
    case.wait_released(1)
    case.check_errors()
    case.finish()


def all_shift_specs(case, traffic):
    rng = case.rng
    specs = []
    rbs = iter(distinct_rbs(rng, 16))

    def add(symbols, kinds, shifts=None):
        specs.append(traffic.rb(next(rbs), symbols, kinds=kinds, hopping="each", shifts=shifts))

    # every shift used
    add([13], [1, 1, 1])
    add([12, 13], [1, 1, 1])
    add([13], [0] * 6)
    add([12, 13], [0] * 6)
    add([12, 13], [1, 1, 0, 0])

    # two unused vectors
    add([13], [0] * 5)
    add([13], [1, 0, 0, 0])
    add([12, 13], [1, 1, 0, 0], shifts=[[0, 1, 2, 5], [0, 1, 2, 8]])
    add([12, 13], [0] * 6, shifts=[[0, 1, 2, 3, 4, 5], [0, 1, 2, 3, 4, 10]])

    # four unused vectors
    add([13], [1, 1])
    add([12, 13], [0] * 5)
    add([13], [0] * 4)

    # plenty unused
    add([12, 13], [1])
    add([13], [0, 0])
    return specs


def entry_job(entries, noise):
    """The job that the sequencer makes of one RB's entries."""
    fields = [pm.entry_fields(word) for word in entries]
    pair = fields if len(fields) == 2 else fields * 2
    return {
        "marker": 0, "missed": 0, "missing": 0, "half": 0, "slot": 0, "noise": noise,
        "threshold": fields[0]["threshold"], "two_symbols": int(len(fields) == 2),
        "symbol": fields[0]["symbol"], "rb": fields[0]["rb"],
        "group": [field["group"] for field in pair],
        "ue_valid": [[ue[0] for ue in field["ues"]] for field in pair],
        "ue_two_bit": [[ue[1] for ue in field["ues"]] for field in pair],
        "ue_shift": [[ue[2] for ue in field["ues"]] for field in pair],
    }


def row3_imag_sum(factor, vector):
    """Sum of row 3, imaginary part, of z = W y before its rounding."""
    wdiag, woff_re, woff_im, _ = factor
    total = wdiag[3] * vector[3][1]
    for pair, column in ((3, 0), (4, 1), (5, 2)):
        total += woff_re[pair] * vector[column][1] + woff_im[pair] * vector[column][0]
    return total


class Crafted:
    """Noise-free two-symbol RBs made of tones that each land on one kept beam and one shift."""

    # port amplitude to vector value: 4 in the spatial DFT, 12 / 256 in the transform
    TRANSFER = 0.1875

    def __init__(self, rng, beams):
        self.rng = rng
        self.beams = beams
        self.kept = [(beams >> (4 * k)) & 0xF for k in range(4)]
        self.traffic = Traffic(rng, beams=beams, amplitude=1.0, noise=0.0)
        self.arithmetic = pm.Arithmetic()

    def spec(self, rb, group, kinds, shifts):
        ues = [{"field": index, "two_bit": kind, "shifts": [symbol[index] for symbol in shifts],
                "tx": None, "direction": 0.0, "gain": 0.0} for index, kind in enumerate(kinds)]
        return {"rb": rb, "symbols": [12, 13], "groups": [group, group], "threshold": THRESHOLD,
                "ues": ues, "interferers": []}

    def tone(self, spec, position, shift, beam, value):
        spec["interferers"].append({"position": position, "shift": shift, "beam": beam,
                                    "direction": float(self.kept[beam]), "group": spec["groups"][position],
                                    "gain": complex(value) / self.TRANSFER})

    def random_tone(self, spec, position, shift, beam, magnitude):
        self.tone(spec, position, shift, beam, magnitude * np.exp(2j * np.pi * self.rng.uniform()))

    def vectors(self, spec, position=None):
        if position is None:
            return [self.vectors(spec, index) for index in range(len(spec["symbols"]))]
        rows = self.arithmetic.rows(self.traffic.samples(spec, position), self.beams)
        return self.arithmetic.vectors(rows, spec["groups"][position])

    def job(self, spec, noise):
        return entry_job(self.traffic.entries(spec), noise)

    def tune(self, spec, position, shift, target):
        """Adjust the tones at one position and shift until the vector there equals target."""
        tones = [source for source in spec["interferers"]
                 if source["position"] == position and source["shift"] == shift]
        for _ in range(60):
            vector = self.vectors(spec, position)[shift]
            if all(tuple(vector[source["beam"]]) == target[source["beam"]] for source in tones):
                return True
            for source in tones:
                error = complex(*target[source["beam"]]) - complex(*vector[source["beam"]])
                source["gain"] += 0.7 * error / self.TRANSFER
        return False

    def round_up(self, rb):
        """An RB with four unused vectors and the noise floor that rounds its largest diagonal up to 2^19."""
        level = 1006.0
        for _ in range(40):
            spec = self.spec(rb, 9, [1, 1, 0], [[1, 2, 3], [1, 2, 3]])
            for position in (0, 1):
                for shift in (0, 6):
                    self.random_tone(spec, position, shift, 0, level)
                    for beam in (1, 2, 3):
                        self.random_tone(spec, position, shift, beam, 0.15 * level)
                self.tone(spec, position, 1, 2, 300)
            diag, _, _, count = detect.loaded_covariance(self.job(spec, 1), self.vectors(spec))
            plain = max(diag) - count
            for noise in range(1, 1 << 16):
                largest = plain + count * noise
                if detect.block_exponent(largest) > largest.bit_length() - 1 - detect.DIAG_MSB:
                    return spec, noise
            level *= 1.004
        raise ValueError("no noise floor rounds the largest diagonal up")

    def strong(self, rb, noise):
        """An RB with a block exponent of at least 4 and a small positive Im R_32.

        From an exponent of 4 on, bits 23 and up of a covariance term fall
        inside R', and a small positive term has all of them clear.
        """
        spec = self.spec(rb, 4, [0], [[2], [2]])
        for position in (0, 1):
            for shift in (0, 6):
                self.random_tone(spec, position, shift, 0, 1400)
            self.tone(spec, position, 2, 1, 400)
            self.tone(spec, position, 2, 3, 250j)
        self.tone(spec, 0, 4, 2, 150)
        self.tone(spec, 0, 4, 3, 150j)
        diag, _, off_im, _ = detect.loaded_covariance(self.job(spec, noise), self.vectors(spec))
        if detect.block_exponent(max(diag)) < 4 or not 0 < off_im[5] < 1 << 23:
            raise ValueError("the strong RB misses its exponent or its Im R_32")
        return spec

    def boundary(self, rb, noise, draws=500000):
        """An RB whose strongest vector has its row 3 imaginary sum just above a rounding point.

        Symbol 0 holds every unused vector, so the factor is fixed before the
        vector on shift 0 of symbol 1 is chosen. The (3,1) products of that sum
        have bit 2 set, and the decision word changes if the sum is off by 4.
        """
        spec = self.spec(rb, 11, [1, 1, 1], [[0, 1, 1], [0, 1, 2]])
        for shift in (2, 5, 8, 11):
            for beam in range(4):
                self.random_tone(spec, 0, shift, beam, 500 * self.rng.uniform(0.3, 1))
        for beam in range(4):
            self.tone(spec, 1, 0, beam, 0)
        job = self.job(spec, noise)
        vectors = self.vectors(spec)
        diag, off_re, off_im, nvec, exponent = detect.scaled_covariance(job, vectors)
        factor = detect.factorize(diag, off_re, off_im)
        wdiag, woff_re, woff_im, wexp = factor
        half = 1 << (detect.Z_SHIFT - 1)

        for _ in range(40):
            # draw I and Q of the four beams, then keep sums 1 to 3 above the rounding point
            parts = self.rng.integers(-400, 401, size=(draws, 8))
            real = parts[:, 0::2]
            imag = parts[:, 1::2]
            pair_sum = woff_re[4] * imag[:, 1] + woff_im[4] * real[:, 1]
            total = wdiag[3] * imag[:, 3] + pair_sum
            total += woff_re[3] * imag[:, 0] + woff_im[3] * real[:, 0]
            total += woff_re[5] * imag[:, 2] + woff_im[5] * real[:, 2]
            above = np.mod(total, 2 * half) - half
            hits = np.nonzero((((pair_sum >> 2) & 1) == 1) & (above > 0) & (above < 4))[0]

            for index in hits:
                target = [(int(real[index, beam]), int(imag[index, beam])) for beam in range(4)]
                vectors[1][0] = target
                energy = sum(detect.energy(detect.whiten(factor, vectors[symbol][0])) for symbol in (0, 1))
                z = detect.whiten(factor, target)[3][1]
                moved = detect.saturate(detect.round_shift(row3_imag_sum(factor, target) - 4, detect.Z_SHIFT),
                                        detect.Z_MAX)
                other = energy - z * z + moved * moved
                if detect.metric(energy, nvec, exponent, wexp) == detect.metric(other, nvec, exponent, wexp):
                    continue
                if not self.tune(spec, 1, 0, target):
                    continue
                words = detect.detect_rb(job, self.vectors(spec))
                if (words[0] >> 24) & 3 == 0:
                    return spec
        raise ValueError("no vector found at the rounding point")


def run_all_shifts():
    case = Case("all_shifts", 19)

    # Keep the doubled slot clear of saturation in the spatial DFT, so that it is an exact copy.
    traffic = Traffic(case.rng, amplitude=1500.0, noise=240.0)
    specs = all_shift_specs(case, traffic)

    # the same allocations and samples twice, then scaled by two
    state = case.rng.bit_generator.state
    slot = Slot(traffic, specs)
    case.rng.bit_generator.state = state
    scaled = Slot(traffic, specs, scale=2)

    case.say("all shifts")
    case.configure(0, 0, slot.entries, noise=12)
    case.arm(1)
    start = case.words_so_far()
    case.send_slot(slot, 0, measure=True)
    stop = case.words_so_far()
    case.wait_released(0)
    case.say("scaled x2")
    case.configure(1, 1, scaled.entries, noise=48)
    case.arm(2)
    case.send_slot(scaled, 1, measure=True)
    first = decisions(case, start, stop)
    second = decisions(case, stop, case.words_so_far())
    if first != second:
        raise AssertionError(f"all_shifts: scaled slot decides differently\n{first}\n{second}")
    check_mix(case, start, stop, "all_shifts")
    case.wait_released(1)
    case.check_errors()

    # crafted RBs at the corners of the covariance and whitening arithmetic
    case.say("crafted")
    crafted = Crafted(case.rng, 0x8765)
    first, noise = crafted.round_up(50)
    specs = [first, crafted.strong(51, noise), crafted.boundary(52, noise)]
    print(f"all_shifts: crafted RBs at a noise floor of {noise}")
    slot = Slot(crafted.traffic, specs, order="rb")
    case.configure(0, 2, slot.entries, noise=noise)
    case.arm(1)
    case.send_slot(slot, 2)
    case.wait_released(0)
    case.check_errors()

    # RBs with samples and no valid UE, ahead of decided RBs and alone in a slot
    traffic = Traffic(case.rng, threshold=20)

    def empty(rb, symbols):
        return traffic.rb(rb, symbols, kinds=[], groups=[3] * len(symbols))

    def decided(rb):
        return traffic.rb(rb, [0], kinds=[1], groups=[4], fields=[1], shifts=[[4]])

    def mixed(rbs):
        return [traffic.rb(rb, [0, 1]) for rb in rbs]

    slots = [
        [empty(10, [0, 1]), decided(11)],
        [empty(10, [0, 1]), decided(11)],
        [empty(30, [0, 1])],
        mixed([40, 41, 42, 43]),
        mixed([50]) + [empty(51, [0, 1])] + mixed([52]) + [empty(53, [0])] + mixed([54]),
        mixed([60, 61, 62]),
    ]
    for number, specs in enumerate(slots):
        half = (number + 1) % 2
        case.say(f"RBs without a valid UE, slot {number}")
        slot = Slot(traffic, specs, order="rb")
        case.configure(half, number % 4, slot.entries, noise=20)
        case.arm(1 << half)
        case.send_slot(slot, number % 4, measure=True)
        case.wait_released(half)
    case.check_errors()
    case.finish()


def run_errors():
    case = Case("errors", 20)
    traffic = Traffic(case.rng)

    # register map
    case.say("registers")
    case.read(pm.REG_ID)
    case.read(pm.REG_STATUS, 0)
    case.read(pm.REG_ERROR, 0)
    for half in range(2):
        for field in range(4):
            case.read(pm.half_register(half, field))
    for address in (0x006, 0x00F, 0x014, 0x01C, 0x020, 0x1FF):
        case.write(address, 0xFFFFFFFF)
        case.read(address, 0)
    case.read(pm.REG_ARM, 0)
    case.write(pm.table_address(1, 5, 1), 0x1234)
    case.read(pm.table_address(1, 5, 1), 0)
    case.write(pm.count_register(0), 200)
    case.read(pm.count_register(0), 128)
    case.write(pm.count_register(0), 0x101)
    case.read(pm.count_register(0), 128)
    case.write(pm.beams_register(1), 0xFEDC)
    case.read(pm.beams_register(1), 0xFEDC, 0xFFFF)
    case.write(pm.slot_register(1), 3)
    case.read(pm.slot_register(1), 3, 0x3)

    # drop counter
    case.say("drops")
    drop_slot = small_slot(case, traffic, two_symbol=1, one_symbol=1)
    case.send_slot(drop_slot, 0)
    case.wait_sent()
    case.wait_cfg(8)
    case.read(pm.REG_DROP_COUNT, 3)
    case.check_errors()

    # empty table
    case.say("empty table")
    case.configure(0, 1, [], count=0)
    case.arm(1)
    empty = small_slot(case, traffic, two_symbol=1, one_symbol=0)
    case.send_slot(empty, 1)
    case.wait_released(0)
    case.check_errors()

    # missing last flag
    case.say("no last flag")
    slot_a = small_slot(case, traffic)
    slot_b = small_slot(case, traffic)
    case.configure(1, 2, slot_a.entries)
    case.configure(0, 3, slot_b.entries)
    case.arm(3)
    case.send_slot(slot_a, 2, last=False)
    case.send_slot(slot_b, 3)
    case.wait_released(1)
    case.wait_released(0)
    case.check_errors()

    # repeated tag, then the rest of the slot is dropped
    case.say("repeated tag")
    slot_c = small_slot(case, traffic, two_symbol=3, one_symbol=0, order="rb")
    tags = slot_c.tags(0)
    case.configure(1, 0, slot_c.entries)
    case.arm(2)
    case.send_slot(slot_c, 0, stop=3)
    drops_before = case.model.drop_count
    case.send(tags[1], slot_c.rbsyms[1]["beats"])
    case.send_slot(slot_c, 0, first=3)
    case.wait_sent()
    case.wait_released(1)
    case.wait_cfg(8)
    case.read(pm.REG_DROP_COUNT)
    case.check_errors()
    assert case.model.drop_count == drops_before + 4

    # same tag twice in a row
    case.say("25th beat")
    slot_d = small_slot(case, traffic, two_symbol=2, one_symbol=0, order="rb")
    tags = slot_d.tags(1)
    case.configure(0, 1, slot_d.entries)
    case.arm(1)
    case.send(tags[0], slot_d.rbsyms[0]["beats"])
    case.send(tags[0], slot_d.rbsyms[0]["beats"])
    case.send_slot(slot_d, 1, first=1)
    case.wait_sent()
    case.wait_released(0)
    case.wait_cfg(8)
    case.read(pm.REG_DROP_COUNT)
    case.check_errors()

    # an 86th RB-symbol
    case.say("86 RB-symbols")
    slot_e = small_slot(case, traffic, two_symbol=2, one_symbol=1)
    case.configure(1, 2, slot_e.entries)
    case.arm(2)
    filler = [int(case.rng.integers(1 << 62)) for _ in range(24)]
    used = {(item["rb"], item["symbol"]) for item in slot_e.rbsyms}
    fill_tags = [pm.make_tag(rb, 5, 0, 2) for rb in range(100) if (rb, 5) not in used][:86 - len(slot_e.rbsyms)]
    for tag in fill_tags[:40]:
        case.send(tag, filler)
    case.send_slot(slot_e, 2, last=False)
    for tag in fill_tags[40:]:
        case.send(tag, filler)
    case.wait_sent()
    case.wait_released(1)
    case.wait_cfg(8)
    case.read(pm.REG_DROP_COUNT)
    case.check_errors()

    # arm after the slot started: the half takes the rest of it
    case.say("late arm")
    slot_f = small_slot(case, traffic, two_symbol=4, one_symbol=0, order="rb")
    case.configure(0, 3, slot_f.entries)
    case.send_slot(slot_f, 3, stop=4)
    case.wait_sent()
    case.arm(1)
    case.send_slot(slot_f, 3, first=4)
    case.wait_released(0)
    case.check_errors()

    # arm after the slot passed: released as missed, the next slot keeps its own table
    case.say("missed slot")
    slot_g = small_slot(case, traffic, two_symbol=1, one_symbol=2)
    slot_h = small_slot(case, traffic)
    case.send_slot(slot_g, 0)
    case.wait_sent()
    case.configure(0, 0, slot_g.entries)
    case.configure(1, 1, slot_h.entries)
    case.arm(3)
    case.send_slot(slot_h, 1)
    case.wait_released(0)
    case.wait_released(1)
    case.check_errors()

    # both halves armed with one slot number
    case.say("same slot")
    slot_i = small_slot(case, traffic)
    case.configure(0, 2, slot_i.entries)
    case.configure(1, 2, slot_i.entries)
    case.arm(3)
    case.send_slot(slot_i, 2)
    case.wait_released(0)
    case.send(pm.make_tag(7, 13, 1, 3), filler)
    case.wait_released(1)
    case.check_errors()

    # writes to an owned half, a second arm, a table entry with no samples
    case.say("owned half")
    slot_j = small_slot(case, traffic, two_symbol=3, one_symbol=2, order="rb")
    ghost = traffic.entries(traffic.rb(300, [12, 13]))
    entries = slot_j.entries[:2] + ghost + slot_j.entries[2:]
    case.configure(1, 3, entries)
    case.arm(2)
    # A refused write of group 30 sets TABLE_OWNED alone. Taken, it would
    # also move entry 1 to an RB without samples.
    case.write(pm.table_address(1, 1, 0), with_group(entries[1], 30, rb=301))
    case.read(pm.REG_ERROR, pm.TABLE_OWNED)
    case.write(pm.table_address(1, 0, 0), 0)
    case.write(pm.count_register(1), 1)
    case.write(pm.REG_ARM, 2)
    case.read(pm.count_register(1))
    case.send_slot(slot_j, 3)
    case.wait_released(1)
    case.check_errors()

    # one RB-symbol closes half 0 without its last flag and misses half 1
    case.say("two closes")
    slot_k = small_slot(case, traffic)
    slot_l = small_slot(case, traffic)
    case.configure(0, 0, slot_k.entries)
    case.configure(1, 1, slot_l.entries)
    case.arm(3)
    case.send_slot(slot_k, 0, last=False)
    case.send(pm.make_tag(5, 13, 1, 2), filler)
    case.wait_released(0)
    case.wait_released(1)
    case.check_errors()

    # the same with the halves swapped
    slot_m = small_slot(case, traffic)
    slot_n = small_slot(case, traffic)
    case.configure(1, 3, slot_m.entries)
    case.configure(0, 0, slot_n.entries)
    case.arm(3)
    case.send_slot(slot_m, 3, last=False)
    case.send(pm.make_tag(6, 13, 1, 1), filler)
    case.wait_released(1)
    case.wait_released(0)
    case.check_errors()

    # both halves missed by one RB-symbol
    case.configure(0, 2, slot_k.entries)
    case.configure(1, 3, slot_l.entries)
    case.arm(3)
    case.send(pm.make_tag(7, 13, 1, 0), filler)
    case.wait_released(0)
    case.wait_released(1)
    case.check_errors()

    # entries without a valid UE, with and without samples, and a noise floor of 0
    case.say("no UE, NOISE 0")
    quiet = [traffic.rb(rb, [12, 13], kinds=[]) for rb in (40, 41)]
    specs = [traffic.rb(rb, [12, 13]) for rb in (42, 43, 44)] + quiet + [traffic.rb(45, [11])]
    slot_o = Slot(traffic, specs, order="rb")
    ghosts = traffic.entries(traffic.rb(302, [12, 13], kinds=[])) + traffic.entries(traffic.rb(303, [11]))
    entries = slot_o.entries[:4] + ghosts[:2] + slot_o.entries[4:] + ghosts[2:]
    case.configure(0, 1, entries, noise=0)
    case.arm(1)
    case.send_slot(slot_o, 1)
    case.wait_released(0)
    case.check_errors()

    # A clear that follows a drop must stick. Two drops 45 core cycles
    # (40.005 ns) apart reach ERROR eight register cycles apart, so the second
    # clear below lands one or two cycles after the second drop. Each trial
    # starts one core cycle later to take both phases.
    case.say("clear after drop")
    for trial in range(12):
        case.wait_core(trial)
        case.send(pm.make_tag(100 + trial, 2, 0, 1), filler)
        case.send(pm.make_tag(120 + trial, 2, 0, 1), filler, idle=21)
        case.poll(pm.REG_ERROR, pm.DROP, pm.DROP)
        case.write(pm.REG_ERROR, pm.DROP)
        case.read(pm.REG_ERROR, 0, pm.DROP)
        case.read(pm.REG_ERROR, 0, pm.DROP)
        case.write(pm.REG_ERROR, pm.DROP)
        case.read(pm.REG_ERROR, 0, pm.DROP)
        case.wait_sent()
        case.wait_cfg(20)
    case.check_errors()

    case.read(pm.REG_SLOT_COUNT)
    case.read(pm.REG_DROP_COUNT)
    group_check(case, filler)
    case.finish()


def with_group(entry, group, rb=None):
    """Word 0 of an entry with its sequence group field, bits [18:14], set to group."""
    word = (entry & 0xFFFFFFFF & ~(pm.GROUP_MASK << pm.GROUP_SHIFT)) | (group & pm.GROUP_MASK) << pm.GROUP_SHIFT
    if rb is not None:
        word = (word & ~0x1FF) | (rb & 0x1FF)
    return word


def group_check(case, filler):
    """ERROR bit 9, GROUP: a taken write of group 30 or 31 to word 0 of an entry.

    Each check reads ERROR over all its bits right after the write, because
    the bit is set at the edge that takes the write.
    """
    case.say("group check")
    case.wait_cfg(8)
    case.read(pm.REG_ERROR, 0)
    entry = pm.make_entry(17, 13, 0, 0, THRESHOLD, [(1, 1, 3), (1, 0, 8), (0, 0, 0), (0, 0, 0), (0, 0, 0), (0, 0, 0)])

    # groups 30 and 31 to word 0 of each half: set, kept by a clear of the
    # other bits, cleared by writing 1 to bit 9
    for half in range(2):
        for group in (30, 31):
            case.write(pm.table_address(half, 4 + group, 0), with_group(entry, group))
            case.read(pm.REG_ERROR, pm.GROUP)
            case.write(pm.REG_ERROR, ALL_ERRORS & ~pm.GROUP)
            case.read(pm.REG_ERROR, pm.GROUP)
            case.write(pm.REG_ERROR, pm.GROUP)
            case.read(pm.REG_ERROR, 0)

    # groups 28 and 29 to word 0, and all ones in bits [18:14] of word 1,
    # leave the bit clear
    for half in range(2):
        for group in (29, 28):
            case.write(pm.table_address(half, 4 + group, 0), with_group(entry, group))
            case.read(pm.REG_ERROR, 0)
        case.write(pm.table_address(half, 29, 0), with_group(0xFFFFFFFF, 29))
        case.write(pm.table_address(half, 30, 1), 0x0007C000)
        case.read(pm.REG_ERROR, 0)
        case.write(pm.table_address(half, 31, 1), 0x7FFFFFFF)
        case.read(pm.REG_ERROR, 0)
    case.write(pm.table_address(0, 127, 0), with_group(0, 30))
    case.read(pm.REG_ERROR, pm.GROUP)
    case.write(pm.REG_ERROR, ALL_ERRORS)
    case.read(pm.REG_ERROR, 0)

    # A register reset clears the bit, also the one set by the last access
    # before the reset. The first access after the reset reads ERROR.
    case.say("group, cfg reset")
    case.write(pm.table_address(1, 3, 0), with_group(entry, 31))
    case.read(pm.REG_ERROR, pm.GROUP)
    case.write(pm.REG_ERROR, pm.GROUP)
    case.write(pm.table_address(0, 3, 0), with_group(entry, 30))
    case.op(OP_CFG_RESET_ON)
    case.model.reset_cfg()
    after_cfg_reset(case)
    case.read(pm.REG_ERROR, 0)
    case.read(pm.REG_ID)
    case.write(pm.table_address(0, 3, 0), with_group(entry, 31))
    case.op(OP_CFG_RESET_ON)
    case.model.reset_cfg()
    after_cfg_reset(case, 5)
    case.read(pm.REG_ERROR, 0)

    # A core reset alone leaves the bit: read while the core is held in
    # reset and after it ends.
    case.say("group, core reset")
    case.write(pm.table_address(1, 3, 0), with_group(entry, 30))
    case.read(pm.REG_ERROR, pm.GROUP)
    core_reset(case)
    case.read(pm.REG_ERROR, pm.GROUP)
    case.model.reset_core()
    after_core_reset(case, 2)
    case.read(pm.REG_ERROR, pm.GROUP, pm.GROUP)
    case.check_errors()
    case.read(pm.REG_ERROR, 0)
    case.read(pm.REG_DROP_COUNT)


def port_vectors(rng, kind):
    real = np.zeros((12, 16), dtype=np.int64)
    imag = np.zeros((12, 16), dtype=np.int64)
    if kind == "impulse":
        for element in range(12):
            port = (element * 5 + int(rng.integers(16))) % 16
            real[element, port] = 1003 if element % 2 else -1003
            imag[element, port] = int(rng.integers(-2000, 2000))
    elif kind == "random":
        real = rng.integers(-32768, 32768, size=(12, 16))
        imag = rng.integers(-32768, 32768, size=(12, 16))
    elif kind == "extreme":
        for element in range(12):
            value = [32767, -32768][element % 2]
            real[element, :] = value
            imag[element, :] = -32768 if element % 3 else 32767
    else:
        for element in range(12):
            signs = np.array([(-1) ** port for port in range(16)])
            real[element, :] = signs * int(rng.integers(-12000, 12000))
            imag[element, :] = signs[::-1] * int(rng.integers(-12000, 12000))
    return pack_beats(real, imag)


def run_ports():
    case = Case("ports", 21)
    kinds = ["impulse", "random", "extreme", "alternating"]
    beam_sets = [0x3210, 0x7654, 0xBA98, 0xFEDC]
    for number, beams in enumerate(beam_sets):
        traffic = Traffic(case.rng, beams=beams)
        specs = [traffic.rb(rb, [13]) for rb in distinct_rbs(case.rng, 8)]
        slot = Slot(traffic, specs)
        for index, item in enumerate(slot.rbsyms):
            item["beats"] = port_vectors(case.rng, kinds[(index + number) % len(kinds)])
        half = number % 2
        case.say(f"beams {beams:04x}")
        case.configure(half, number, slot.entries, beams=beams)
        case.arm(1 << half)
        case.send_slot(slot, number, measure=True)
        case.wait_sent()
    case.wait_released(0)
    case.wait_released(1)
    case.check_errors()
    group_fold(case)
    case.finish()


def group_fold(case):
    """RBs programmed with groups 30 and 31 decide as their twins with groups 0 and 1.

    Each RB with group 30 or 31 in an entry has a twin of another RB number
    with the group folded and the same samples, so the model's words of the
    two differ only in the RB. The first entry's word 0 is written again
    right before the arm, which takes it (requests that meet), and a write
    after the arm is refused and sets TABLE_OWNED alone.
    """
    case.say("groups 30, 31")
    traffic = Traffic(case.rng)
    rbs = distinct_rbs(case.rng, 10)
    plan = [[30, 30], [31, 31], [30, 31], [31, 30], [30]]
    specs = []
    for index, groups in enumerate(plan):
        symbols = [12, 13] if len(groups) == 2 else [13]
        spec = traffic.rb(rbs[2 * index], symbols, hopping="each", groups=groups)
        twin = dict(spec, rb=rbs[2 * index + 1], groups=[group % 30 for group in groups])
        specs += [spec, twin]
    slot = Slot(traffic, specs, order="rb")
    beats = {(item["rb"], item["symbol"]): item["beats"] for item in slot.rbsyms}
    for index in range(len(plan)):
        spec, twin = specs[2 * index], specs[2 * index + 1]
        for symbol in spec["symbols"]:
            beats[(twin["rb"], symbol)] = beats[(spec["rb"], symbol)]
    for item in slot.rbsyms:
        item["beats"] = beats[(item["rb"], item["symbol"])]

    entries = slot.entries
    case.configure(0, 0, entries)
    case.read(pm.REG_ERROR, pm.GROUP)
    case.write(pm.REG_ERROR, pm.GROUP)
    case.read(pm.REG_ERROR, 0)
    case.write(pm.table_address(0, 0, 0), entries[0] & 0xFFFFFFFF)
    case.arm(1)
    case.read(pm.REG_ERROR, pm.GROUP)
    case.write(pm.REG_ERROR, pm.GROUP)
    case.write(pm.table_address(0, 2, 0), with_group(entries[2], 31, rb=rbs[1]))
    case.read(pm.REG_ERROR, pm.TABLE_OWNED)
    start = case.words_so_far()
    case.send_slot(slot, 0)
    record = case.model.closes[-1]
    bounds = record["rb_first"] + [record["end"]]
    for index in range(len(plan)):
        first = [item["word"] & ~0x1FF for item in case.model.expected[bounds[2 * index]:bounds[2 * index + 1]]]
        second = [item["word"] & ~0x1FF for item in case.model.expected[bounds[2 * index + 1]:bounds[2 * index + 2]]]
        if not first or first != second:
            raise AssertionError(f"ports: groups {plan[index]} decide otherwise than their folded twin")
    check_mix(case, start, case.words_so_far(), "ports, groups 30 and 31")
    case.wait_released(0)
    case.check_errors()


def run_random():
    case = Case("random", 22)
    rng = case.rng

    case.op(OP_RES_READY, 80, 5, 30)
    slot_number = 0
    for round_index in range(8):
        beams = 0
        for k in range(4):
            beams |= int(rng.integers(16)) << (4 * k)
        traffic = Traffic(rng, beams=beams, amplitude=float(rng.uniform(1500, 3500)),
                          noise=float(rng.uniform(200, 700)), threshold=int(rng.integers(8, 120)))
        specs = []
        for rb in distinct_rbs(rng, int(rng.integers(1, 16))):
            symbols = [12, 13] if rng.uniform() < 0.6 else [int(rng.integers(14))]
            spec = traffic.rb(rb, symbols, hopping=str(rng.choice(["none", "common", "each"])))
            for ue in spec["ues"]:
                ue["shifts"] = [shift + 12 if shift < 4 and rng.uniform() < 0.3 else shift
                                for shift in ue["shifts"]]
            specs.append(spec)
        slot = Slot(traffic, specs, order=str(rng.choice(["symbol", "rb"])))
        half = round_index % 2
        gap = int(rng.choice([0, 0, 20, 50]))
        case.say(f"round {round_index}")
        if round_index == 5:
            case.send_slot(slot, slot_number, gap=gap)
            case.wait_sent()
        else:
            entries = list(slot.entries)
            sent = slot.rbsyms
            if rng.uniform() < 0.4:
                entries += traffic.entries(traffic.rb(int(rng.integers(273, 512)), [13]))
            case.configure(half, slot_number, entries, beams=beams, noise=int(rng.integers(1, 200)))
            case.arm(1 << half)
            stop = len(sent) - 1 if rng.uniform() < 0.3 and len(sent) > 2 else len(sent)
            if stop < len(sent):
                case.send_slot(slot, slot_number, gap=gap, stop=stop - 1)
                case.send_slot(slot, slot_number, gap=gap, first=stop)
            else:
                case.send_slot(slot, slot_number, gap=gap)
        slot_number = (slot_number + 1) % 4
    case.wait_sent()
    case.wait_released(0)
    case.wait_released(1)
    case.read(pm.REG_SLOT_COUNT)
    case.read(pm.REG_DROP_COUNT)
    case.check_errors()
    case.finish()


RUNS = {
    "workload": run_workload,
    "one_symbol": run_one_symbol,
    "partial": run_partial,
    "idle": run_idle,
    "core_reset": run_core_reset,
    "cfg_reset": run_cfg_reset,
    "backpressure": run_backpressure,
    "hopping": run_hopping,
    "all_shifts": run_all_shifts,
    "errors": run_errors,
    "ports": run_ports,
    "random": run_random,
}


def main():
    global CASES, PREFIX
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases.")
    parser.add_argument("runs", nargs="*", help="runs to write, all by default")
    parser.add_argument("--cases", default=CASES, help="folder of the cases, tests/cases by default")
    parser.add_argument("--prefix", default=PREFIX, help="prefix of each run's folder, grp_ by default")
    arguments = parser.parse_args()
    CASES, PREFIX = arguments.cases, arguments.prefix
    for name in arguments.runs or RUNS:
        print(f"writing {name}")
        RUNS[name]()


if __name__ == "__main__":
    main()
