# Slot-level model of pucch_det

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

# register map
REG_ID = 0x000
REG_STATUS = 0x001
REG_ERROR = 0x002
REG_ARM = 0x003
REG_DROP_COUNT = 0x004
REG_SLOT_COUNT = 0x005
REG_TABLE = 0x200
ID_VALUE = 0x50430002

BEAMS_RESET = 0x3210
NOISE_RESET = 1
COUNT_MAX = 128
RBSYM_MAX = 85
BEATS = 24
RES_PER_RB = 12

# error bits
TABLE_OWNED = 1 << 0
ARM_OWNED = 1 << 1
DROP = 1 << 2
PARTIAL = 1 << 3
REPEAT = 1 << 4
OVERFLOW = 1 << 5
NO_LAST = 1 << 6
MISSED = 1 << 7
MISSING = 1 << 8
GROUP = 1 << 9

# sequence groups 0 to 29 are defined; a write of 30 or 31 sets GROUP
NUM_GROUPS = 30
GROUP_SHIFT = 14
GROUP_MASK = 0x1F


def half_register(half, field):
    return 0x010 + 8 * half + field


def beams_register(half):
    return half_register(half, 0)


def noise_register(half):
    return half_register(half, 1)


def count_register(half):
    return half_register(half, 2)


def slot_register(half):
    return half_register(half, 3)


def table_address(half, entry, word):
    return REG_TABLE | (half << 8) | (entry << 1) | word


def make_tag(rb, symbol, last, slot):
    return (rb & 0x1FF) | (symbol & 0xF) << 9 | (last & 1) << 13 | (slot & 3) << 14


def tag_fields(tag):
    return tag & 0x1FF, (tag >> 9) & 0xF, (tag >> 13) & 1, (tag >> 14) & 3


def make_entry(rb, symbol, join, group, threshold, ues):
    """ues holds six (valid, two_bit, shift) triples."""
    word = (rb & 0x1FF) | (symbol & 0xF) << 9 | (join & 1) << 13
    word |= (group & 0x1F) << 14 | (threshold & 0xFF) << 19
    for index, (valid, two_bit, shift) in enumerate(ues):
        field = (valid & 1) | (two_bit & 1) << 1 | (shift & 0xF) << 2
        word |= field << (27 + 6 * index)
    return word


def entry_fields(word):
    ues = []
    for index in range(6):
        field = (word >> (27 + 6 * index)) & 0x3F
        ues.append((field & 1, (field >> 1) & 1, field >> 2))
    return {
        "rb": word & 0x1FF,
        "symbol": (word >> 9) & 0xF,
        "join": (word >> 13) & 1,
        "group": (word >> 14) & 0x1F,
        "threshold": (word >> 19) & 0xFF,
        "ues": ues,
    }


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def beat_ports(beat):
    return [(signed16(beat >> (32 * lane)), signed16(beat >> (32 * lane + 16)))
            for lane in range(8)]


class Arithmetic:
    """Bit-exact arithmetic of the datapath, taken from the unit models."""

    def __init__(self):
        import sdft
        import cs_xform
        import detect
        self.sdft = sdft
        self.cs_xform = cs_xform
        self.detect = detect

    def rows(self, beats, beams):
        rows = []
        for element in range(RES_PER_RB):
            ports = beat_ports(beats[2 * element]) + beat_ports(beats[2 * element + 1])
            rows.append(self.sdft.select_beams(self.sdft.sdft16(ports), beams))
        return rows

    def vectors(self, rows, group):
        return self.cs_xform.cs_xform(rows, group)

    def decide(self, job, vectors):
        return self.detect.detect_rb(job, vectors)

    def end_word(self, half, slot, words, missed):
        return self.detect.end_word(half, slot, words, missed)


class Half:

    def __init__(self, index):
        self.index = index
        self.state = "free"
        self.fields = None
        self.table = None
        self.directory = {}
        self.order = []


class Detector:
    """Events are applied in the order in which they take effect in the design."""

    def __init__(self, arithmetic=None):
        self.arithmetic = arithmetic
        self.tables = [[0] * COUNT_MAX for _ in range(2)]
        self.expected = []
        self.closes = []
        self.error = 0
        self.registers = None
        self.owned = [False, False]
        self.halves = [Half(0), Half(1)]
        self.reset_registers()
        self.reset_core(marker=False)

    # register side

    def reset_registers(self):
        self.registers = [{"beams": BEAMS_RESET, "noise": NOISE_RESET, "count": 0, "slot": 0}
                          for _ in range(2)]
        self.error = 0

    def reset_cfg(self):
        self.reset_registers()
        self.owned = [half.state != "free" for half in self.halves]

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_ERROR:
            self.error &= ~data
        elif address == REG_ARM:
            for half in range(2):
                if data >> half & 1:
                    self.arm(half)
        elif 0x010 <= address < 0x020 and (address & 7) < 4:
            half = (address - 0x010) >> 3
            if self.owned[half]:
                self.error |= TABLE_OWNED
                return
            field = address & 7
            registers = self.registers[half]
            if field == 0:
                registers["beams"] = data & 0xFFFF
            elif field == 1:
                registers["noise"] = data & 0xFFFF
            elif field == 2:
                registers["count"] = min(data, COUNT_MAX)
            else:
                registers["slot"] = data & 3
        elif address >= REG_TABLE:
            half = (address >> 8) & 1
            if self.owned[half]:
                self.error |= TABLE_OWNED
                return
            entry = (address >> 1) & 0x7F
            shift = 32 * (address & 1)
            # The write is taken and used as it is; the cyclic-shift
            # transform folds groups 30 and 31 onto 0 and 1.
            if not address & 1 and (data >> GROUP_SHIFT) & GROUP_MASK >= NUM_GROUPS:
                self.error |= GROUP
            old = self.tables[half][entry]
            self.tables[half][entry] = (old & ~(0xFFFFFFFF << shift)) | data << shift

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_ERROR:
            return self.error
        if address == REG_DROP_COUNT:
            return self.drop_count & 0xFFFF
        if address == REG_SLOT_COUNT:
            return self.slot_count & 0xFFFF
        if 0x010 <= address < 0x020 and (address & 7) < 4:
            registers = self.registers[(address - 0x010) >> 3]
            return [registers["beams"], registers["noise"], registers["count"],
                    registers["slot"]][address & 7]
        return 0

    def arm(self, half):
        if self.owned[half]:
            self.error |= ARM_OWNED
            return
        self.owned[half] = True
        target = self.halves[half]
        target.state = "armed"
        target.fields = dict(self.registers[half])
        target.table = list(self.tables[half])
        target.directory = {}
        target.order = []

    def release(self, half):
        """The half's end-of-slot word was taken and the register side saw it free."""
        assert self.halves[half].state == "closed", "release of a half that is not closed"
        self.halves[half].state = "free"
        self.owned[half] = False

    # core side

    def reset_core(self, rearm=(), marker=True):
        """Core reset. Halves in rearm had their request still pending and are taken again."""
        if marker:
            self.expected.append({"marker": True})
        for half in self.halves:
            if half.index in rearm:
                assert self.owned[half.index] and half.fields is not None
                half.state = "armed"
                half.directory = {}
                half.order = []
            else:
                half.state = "free"
                self.owned[half.index] = False
        self.tag = None
        self.beats = 0
        self.route = None
        self.data = []
        self.drop_count = 0
        self.slot_count = 0

    def send(self, tag, beats):
        for beat in beats:
            self._beat(tag, beat)

    def _beat(self, tag, beat):
        if self.tag is None or tag != self.tag or self.beats == BEATS:
            if self.tag is not None and 0 < self.beats < BEATS:
                self.error |= PARTIAL
            self.tag = tag
            self.beats = 0
            self.data = []
            self._start(tag)
        self.data.append(beat)
        self.beats += 1
        if self.beats == BEATS:
            self._complete()

    def _start(self, tag):
        rb, symbol, _, slot = tag_fields(tag)
        self.route = None

        # close a half filling another slot
        for half in self.halves:
            if half.state == "filling" and half.fields["slot"] != slot:
                self.error |= NO_LAST
                self._close(half)

        # release halves whose slot has passed
        for half in self.halves:
            if half.state == "armed" and (slot - half.fields["slot"]) % 4 in (1, 2):
                self.error |= MISSED
                self._close(half, missed=True)

        # route to a half
        for half in self.halves:
            if half.state == "filling" and half.fields["slot"] == slot:
                # The refused RB-symbol is dropped like one that no half takes.
                if (rb, symbol) in half.directory:
                    self.error |= REPEAT | DROP
                    self.drop_count += 1
                    self._close(half)
                    return
                if len(half.order) == RBSYM_MAX:
                    self.error |= OVERFLOW | DROP
                    self.drop_count += 1
                    self._close(half)
                    return
                self.route = half
                return
        for half in self.halves:
            if half.state == "armed" and half.fields["slot"] == slot:
                half.state = "filling"
                self.route = half
                return
        self.error |= DROP
        self.drop_count += 1

    def _complete(self):
        half = self.route
        if half is None or half.state != "filling":
            return
        rb, symbol, last, _ = tag_fields(self.tag)
        half.directory[(rb, symbol)] = list(self.data)
        half.order.append((rb, symbol))
        if last:
            self._close(half)

    # table walk and results

    def jobs(self, half):
        fields = half.fields
        count = fields["count"]
        index = 0
        while index < count:
            first = entry_fields(half.table[index])
            entries = [first]
            if first["join"] and index + 1 < count:
                entries.append(entry_fields(half.table[index + 1]))
            index += len(entries)

            # one-symbol jobs repeat their entry in the second place
            pair = entries if len(entries) == 2 else entries * 2
            missing = any((entry["rb"], entry["symbol"]) not in half.directory for entry in entries)
            job = {
                "marker": 0,
                "missed": 0,
                "missing": int(missing),
                "half": half.index,
                "slot": fields["slot"],
                "noise": fields["noise"],
                "threshold": first["threshold"],
                "two_symbols": int(len(entries) == 2),
                "symbol": first["symbol"],
                "rb": first["rb"],
                "group": [entry["group"] for entry in pair],
                "ue_valid": [[ue[0] for ue in entry["ues"]] for entry in pair],
                "ue_two_bit": [[ue[1] for ue in entry["ues"]] for entry in pair],
                "ue_shift": [[ue[2] for ue in entry["ues"]] for entry in pair],
            }
            yield job, entries

    def _close(self, half, missed=False):
        half.state = "closed"
        record = {"half": half.index, "slot": half.fields["slot"], "missed": missed,
                  "first": None, "last": None, "rbs": 0, "two_symbol_rbs": 0, "rb_first": []}
        words = 0
        if not missed:
            for job, entries in self.jobs(half):
                vectors = None
                if job["missing"]:
                    self.error |= MISSING
                else:
                    beams = half.fields["beams"]
                    vectors = []
                    for position, entry in enumerate(entries):
                        rows = self.arithmetic.rows(half.directory[(entry["rb"], entry["symbol"])], beams)
                        vectors.append(self.arithmetic.vectors(rows, job["group"][position]))
                record["rbs"] += 1
                record["two_symbol_rbs"] += job["two_symbols"]
                record["rb_first"].append(len(self.expected))
                for word in self.arithmetic.decide(job, vectors):
                    if record["first"] is None:
                        record["first"] = len(self.expected)
                    record["last"] = len(self.expected)
                    self.expected.append({"word": word})
                    words += 1
        record["end"] = len(self.expected)
        self.expected.append({"word": self.arithmetic.end_word(half.index, half.fields["slot"],
                                                               words, int(missed))})
        self.slot_count += 1
        self.closes.append(record)
        return record
