#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, replace
from typing import List, Optional

WAYS = 4
SETS = 256
REGIONS = 32

CONDITIONAL = 0b000
DIRECT_JUMP = 0b001
DIRECT_CALL = 0b010
RETURN = 0b011
INDIRECT_JUMP = 0b100
INDIRECT_CALL = 0b101


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def is_indirect(branch_type):
    return bool(branch_type & 0b100)


# folds

def btb_tag(upper):
    return bits(upper, 11, 0) ^ bits(upper, 23, 12) ^ bits(upper, 33, 24)


def block_tag(block):
    return btb_tag(bits(block, 42, 9))


def history_fold9(history):
    fold = 0
    for low in range(0, 63, 9):
        fold ^= bits(history, low + 8, low)
    return fold ^ bits(history, 63, 63)


def history_fold12(history):
    fold = bits(history, 3, 0) << 8
    for low in range(4, 64, 12):
        fold ^= bits(history, low + 11, low)
    return fold


def ota_index(block, history):
    index = bits(block, 8, 0) ^ history_fold9(history)
    return index & 1, index >> 1


def ota_tag(block, history):
    return block_tag(block) ^ history_fold12(history)


def btb_bank_set(block):
    return block & 1, bits(block, 8, 1)


# entries

def parity(word):
    return bin(word).count("1") & 1


@dataclass
class BtbEntry:
    valid: int = 0
    tag: int = 0
    branch_type: int = 0
    offset: int = 0
    hysteresis: int = 0
    polymorphic: int = 0
    region: int = 0
    target: int = 0

    def encode(self):
        word = (self.valid << 63) | (self.tag << 51) | (self.branch_type << 48) | (self.offset << 44)
        word |= (self.hysteresis << 42) | (self.polymorphic << 41) | (self.region << 36) | (self.target << 1)
        return word | parity(word)

    @staticmethod
    def decode(word):
        entry = BtbEntry(bits(word, 63, 63), bits(word, 62, 51), bits(word, 50, 48), bits(word, 47, 44),
                         bits(word, 43, 42), bits(word, 41, 41), bits(word, 40, 36), bits(word, 35, 1))
        return entry, parity(word) == 0


@dataclass
class OtaEntry:
    valid: int = 0
    tag: int = 0
    useful: int = 0
    region: int = 0
    target: int = 0

    def encode(self):
        word = (self.valid << 63) | (self.tag << 51) | (self.useful << 50) | (self.region << 36) | (self.target << 1)
        return word | parity(word)

    @staticmethod
    def decode(word):
        entry = OtaEntry(bits(word, 63, 63), bits(word, 62, 51), bits(word, 50, 50), bits(word, 40, 36),
                         bits(word, 35, 1))
        return entry, parity(word) == 0


def usable(word, decode):
    entry, good = decode(word)
    return entry.valid == 1 and good


class RegionTable:
    def __init__(self):
        self.clear()

    def clear(self):
        self.valid = [0] * REGIONS
        self.upper = [0] * REGIONS
        self.victim = 0

    def match(self, upper):
        for pointer in range(REGIONS):
            if self.valid[pointer] and self.upper[pointer] == upper:
                return pointer
        return None

    def allocate(self, upper):
        pointer = self.match(upper)
        if pointer is not None:
            return pointer
        if 0 in self.valid:
            pointer = self.valid.index(0)
        else:
            pointer = self.victim
            self.victim = (self.victim + 1) % REGIONS
        self.valid[pointer] = 1
        self.upper[pointer] = upper
        return pointer

    def expand(self, pointer, target):
        return (self.upper[pointer] << 36) | (target << 1)


# prediction

def select_branch(btb_words, tag, first_offset):
    best = None
    for way, word in enumerate(btb_words):
        entry, _ = BtbEntry.decode(word)
        if entry.valid and entry.tag == tag and entry.offset >= first_offset:
            if best is None or entry.offset < best[1].offset:
                best = (way, entry)
    if best is None:
        return None
    if parity(btb_words[best[0]]) != 0:
        return None
    return best


def ota_hit_way(ota_words, tag):
    for way, word in enumerate(ota_words):
        entry, good = OtaEntry.decode(word)
        if entry.valid and entry.tag == tag:
            return way if good else None
    return None


@dataclass
class Lookup:
    hit: int = 0
    offset: int = 0
    branch_type: int = 0
    target: int = 0
    way: int = 0
    polymorphic: int = 0


@dataclass
class Prediction:
    lookups: List[Lookup]
    ota_hit: int = 0
    ota_way: int = 0
    ota_slot: int = 0


def ota_override(lookups, ota_target, ota_way):
    for slot, lookup in enumerate(lookups):
        if lookup.hit and lookup.polymorphic and is_indirect(lookup.branch_type):
            lookup.target = ota_target
            return slot, ota_way
    return None


# training

@dataclass
class Training:
    pc: int
    target: int
    branch_type: int
    taken: int = 1
    history: int = 0
    slot: int = 0
    ota_hit: int = 0
    ota_way: int = 0

    def block(self):
        return bits(self.pc, 47, 5)

    def fetch_block(self):
        return (self.block() - self.slot) & ((1 << 43) - 1)

    def needs_btb_probe(self):
        return self.taken and not (is_indirect(self.branch_type) and self.ota_hit)

    def needs_ota_probe(self):
        return self.taken and is_indirect(self.branch_type) and not self.ota_hit


@dataclass
class TrainResult:
    btb_write: Optional[tuple] = None
    ota_write: Optional[tuple] = None
    victim: int = 0
    aging: int = 0


def target_equal(entry, training, region):
    return region.expand(entry.region, entry.target) == (training.target & ~1)


def ota_allocate(ota_words, tag, new_entry, aging):
    for way, word in enumerate(ota_words):
        entry, good = OtaEntry.decode(word)
        if entry.valid and good and entry.tag == tag:
            return (way, new_entry.encode()), aging
    for way, word in enumerate(ota_words):
        entry, good = OtaEntry.decode(word)
        if not entry.valid or not good or not entry.useful:
            return (way, new_entry.encode()), aging
    aged, _ = OtaEntry.decode(ota_words[aging])
    aged = replace(aged, useful=0)
    return (aging, aged.encode()), (aging + 1) % WAYS


def train_set(btb_words, training, region, ota_words=None, victim=0, aging=0):
    # the region table is matched and written as at the push
    result = TrainResult(victim=victim, aging=aging)
    if not training.taken:
        return result
    upper = bits(training.target, 47, 36)
    low = bits(training.target, 35, 1)
    tag = block_tag(training.block())
    offset = bits(training.pc, 4, 1)
    new_ota = OtaEntry(1, ota_tag(training.fetch_block(), training.history), 0, 0, low)

    if is_indirect(training.branch_type) and training.ota_hit:
        new_ota.useful = 1
        new_ota.region = region.allocate(upper)
        result.ota_write = (training.ota_way, new_ota.encode())
        return result

    match = None
    for way, word in enumerate(btb_words):
        entry, good = BtbEntry.decode(word)
        if entry.valid and good and entry.tag == tag and entry.offset == offset:
            match = (way, entry)
            break

    if match is None:
        free = [way for way, word in enumerate(btb_words) if not usable(word, BtbEntry.decode)]
        way = free[0] if free else victim
        result.victim = (victim + 1) % WAYS
        entry = BtbEntry(1, tag, training.branch_type, offset, 1, 0, region.allocate(upper), low)
        result.btb_write = (way, entry.encode())
        return result

    way, old = match
    entry = replace(old)
    indirect = is_indirect(training.branch_type)
    equal = target_equal(old, training, region)
    new_target = False
    allocate = False
    if old.polymorphic and indirect:
        if equal:
            if old.hysteresis == 3:
                entry.polymorphic = 0
            else:
                entry.hysteresis += 1
        else:
            entry.hysteresis = 0
            new_target = True
            allocate = True
    elif equal:
        if old.hysteresis == 3:
            return result
        entry.hysteresis += 1
    elif not indirect:
        entry.hysteresis = 1
        new_target = True
    elif old.hysteresis > 0:
        entry.hysteresis -= 1
        new_target = True
    else:
        entry.polymorphic = 1
        new_target = True
        allocate = True

    if new_target:
        entry.region = region.allocate(upper)
        entry.target = low
    result.btb_write = (way, entry.encode())
    if allocate:
        if ota_words is None:
            raise ValueError("an OTA allocation needs the OTA set")
        new_ota.region = entry.region
        result.ota_write, result.aging = ota_allocate(ota_words, new_ota.tag, new_ota, aging)
    return result


# the whole block, one transaction at a time

class BtbModel:
    def __init__(self):
        self.btb = [[[0] * WAYS for _ in range(SETS)] for _ in range(2)]
        self.ota = [[[0] * WAYS for _ in range(SETS)] for _ in range(2)]
        self.region = RegionTable()
        self.victim = [0, 0]
        self.aging = [0, 0]
        self.btb_enable = 1
        self.ota_enable = 1

    def flush(self):
        for array in (self.btb, self.ota):
            for bank in array:
                for ways in bank:
                    ways[:] = [0] * WAYS
        self.region.clear()
        self.victim = [0, 0]
        self.aging = [0, 0]

    def lookup(self, fetch_addr, history):
        block0 = bits(fetch_addr, 47, 5)
        lookups = []
        for k, block in enumerate((block0, (block0 + 1) & ((1 << 43) - 1))):
            bank, index = btb_bank_set(block)
            first = bits(fetch_addr, 4, 1) if k == 0 else 0
            found = select_branch(self.btb[bank][index], block_tag(block), first)
            if found is None or not self.btb_enable:
                lookups.append(Lookup())
                continue
            way, entry = found
            lookups.append(Lookup(1, entry.offset, entry.branch_type, self.region.expand(entry.region, entry.target),
                                  way, entry.polymorphic))
        prediction = Prediction(lookups)
        bank, index = ota_index(block0, history)
        way = ota_hit_way(self.ota[bank][index], ota_tag(block0, history))
        if way is not None and self.ota_enable:
            entry, _ = OtaEntry.decode(self.ota[bank][index][way])
            replaced = ota_override(lookups, self.region.expand(entry.region, entry.target), way)
            if replaced is not None:
                prediction.ota_hit = 1
                prediction.ota_slot, prediction.ota_way = replaced
        return prediction

    def train(self, training):
        if not training.taken:
            return TrainResult()
        bank, index = btb_bank_set(training.block())
        ota_bank, ota_set = ota_index(training.fetch_block(), training.history)
        ota_words = self.ota[ota_bank][ota_set] if training.needs_ota_probe() else None
        result = train_set(self.btb[bank][index], training, self.region, ota_words, self.victim[bank],
                           self.aging[ota_bank])
        self.victim[bank] = result.victim
        self.aging[ota_bank] = result.aging
        if result.btb_write is not None:
            way, word = result.btb_write
            self.btb[bank][index][way] = word
        if result.ota_write is not None:
            way, word = result.ota_write
            self.ota[ota_bank][ota_set][way] = word
        return result


# self-test, expected values worked by hand from the specification

def address_of(upper, block_low=0, offset=0):
    return (upper << 14) | (block_low << 5) | (offset << 1)


def selftest():
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append(f"{name}: got {got!r}, expected {expected!r}")

    # folds
    check("btb_tag ones", btb_tag((1 << 34) - 1), 0x3FF)
    check("btb_tag mixed", btb_tag((0x001 << 24) | (0x005 << 12) | 0x00A), 0x00E)
    check("fold9 bit 63 cancels bit 0", history_fold9((1 << 63) | 1), 0x000)
    check("fold9 low field", history_fold9(0x1FF), 0x1FF)
    check("fold9 two fields cancel", history_fold9((1 << 9) | (1 << 18)), 0x000)
    check("fold12 low nibble", history_fold12(0xF), 0xF00)
    check("fold12 top field", history_fold12(0xABC << 52), 0xABC)
    check("ota_index", ota_index(0x155, 0x0FF), (0, 0xD5))
    check("ota_index odd bank", ota_index(0x001, 0), (1, 0x00))
    block = ((0x001 << 24 | 0x005 << 12 | 0x00A) << 9)
    check("ota_tag", ota_tag(block, 0xF), 0xF0E)
    check("even bank set wraps", btb_bank_set(bits(address_of(0, 0x1FF), 47, 5) + 1), (0, 0x00))

    # entry formats
    entry = BtbEntry(1, 0xABC, INDIRECT_JUMP, 5, 1, 0, 3, 1)
    check("btb encode", hex(entry.encode()), hex(0xD5E4_5430_0000_0003))
    check("btb decode", BtbEntry.decode(0xD5E4_5430_0000_0003), (entry, True))
    check("btb parity error", BtbEntry.decode(0xD5E4_5430_0000_0002)[1], False)
    check("ota encode", hex(OtaEntry(1, 0x001, 1, 2, 0x10).encode()), hex(0x800C_0020_0000_0021))
    check("zero word", BtbEntry.decode(0), (BtbEntry(), True))

    # earliest-branch select
    tag = 0x123
    ways = [BtbEntry(1, tag, CONDITIONAL, 2, 1, 0, 0, 0x10).encode(),
            BtbEntry(1, tag, CONDITIONAL, 7, 1, 0, 0, 0x20).encode(),
            BtbEntry(1, tag, DIRECT_JUMP, 5, 1, 0, 0, 0x30).encode(),
            BtbEntry(1, 0x124, CONDITIONAL, 4, 1, 0, 0, 0x40).encode()]
    check("lookup 0 from offset 4", select_branch(ways, tag, 4)[0], 2)
    check("lookup 1 whole block", select_branch(ways, tag, 0)[0], 0)
    check("nothing at or after 8", select_branch(ways, tag, 8), None)
    ways[2] ^= 1
    check("selected way with bad parity", select_branch(ways, tag, 4), None)

    # OTA override, lookup 0 before lookup 1
    lookups = [Lookup(1, 3, DIRECT_JUMP, 0x1000, 0, 0), Lookup(1, 9, INDIRECT_CALL, 0x2000, 1, 1)]
    check("override to slot 1", ota_override(lookups, 0x3000, 2), (1, 2))
    check("slot 1 target", lookups[1].target, 0x3000)
    lookups = [Lookup(1, 3, INDIRECT_JUMP, 0x1000, 0, 1), Lookup(1, 9, INDIRECT_CALL, 0x2000, 1, 1)]
    check("override to slot 0", ota_override(lookups, 0x3000, 0), (0, 0))
    lookups = [Lookup(1, 3, INDIRECT_JUMP, 0x1000, 0, 0), Lookup(0)]
    check("no polymorphic branch", ota_override(lookups, 0x3000, 0), None)

    # policy: allocation into a full set at the round-robin pointer
    region = RegionTable()
    pc = address_of(0x5, 0x2, 3)
    full = [BtbEntry(1, 0x777, CONDITIONAL, w, 1, 0, 0, 0).encode() for w in range(4)]
    result = train_set(full, Training(pc, 0x0123_4567_8ABC, DIRECT_CALL), region, victim=2)
    check("victim way", result.btb_write[0], 2)
    check("victim advances", result.victim, 3)
    check("allocated word", BtbEntry.decode(result.btb_write[1])[0],
          BtbEntry(1, 0x005, DIRECT_CALL, 3, 1, 0, 0, 0x1_A2B3_C55E))
    check("region allocated", (region.valid[0], region.upper[0]), (1, 0x012))

    # policy: promotion of a monomorphic indirect branch, OTA allocate into the lowest free way
    region = RegionTable()
    old_pointer = region.allocate(0x000)
    old = BtbEntry(1, 0x005, INDIRECT_JUMP, 3, 0, 0, old_pointer, 0x100)
    btb = [0, old.encode(), 0, 0]
    ota = [OtaEntry(1, 0x111, 1, 0, 1).encode(), 0, 0, 0]
    history = 0xF
    training = Training(pc, 0x0000_0000_0400, INDIRECT_JUMP, history=history)
    result = train_set(btb, training, region, ota)
    check("promotion BTB way", result.btb_write[0], 1)
    check("promotion BTB word", BtbEntry.decode(result.btb_write[1])[0],
          BtbEntry(1, 0x005, INDIRECT_JUMP, 3, 0, 1, 0, 0x200))
    check("promotion OTA way", result.ota_write[0], 1)
    check("promotion OTA word", OtaEntry.decode(result.ota_write[1])[0], OtaEntry(1, 0x005 ^ 0xF00, 0, 0, 0x200))

    # policy: indirect with hysteresis above 0 only loses hysteresis
    old = BtbEntry(1, 0x005, INDIRECT_JUMP, 3, 2, 0, old_pointer, 0x100)
    result = train_set([old.encode(), 0, 0, 0], training, region, ota)
    check("hysteresis less 1", BtbEntry.decode(result.btb_write[1])[0].hysteresis, 1)
    check("no OTA write", result.ota_write, None)

    # policy: saturated and equal gives no write
    old = BtbEntry(1, 0x005, DIRECT_JUMP, 3, 3, 0, old_pointer, 0x200)
    result = train_set([old.encode(), 0, 0, 0], Training(pc, 0x400, DIRECT_JUMP), region)
    check("saturated, no write", result.btb_write, None)

    # policy: demotion after a fourth correct outcome
    old = BtbEntry(1, 0x005, INDIRECT_JUMP, 3, 3, 1, old_pointer, 0x200)
    result = train_set([old.encode(), 0, 0, 0], training, region, ota)
    check("demotion", BtbEntry.decode(result.btb_write[1])[0].polymorphic, 0)
    check("demotion hysteresis", BtbEntry.decode(result.btb_write[1])[0].hysteresis, 3)

    # policy: polymorphic miss with a new target ages a full OTA set
    old = BtbEntry(1, 0x005, INDIRECT_JUMP, 3, 2, 1, old_pointer, 0x300)
    busy = [OtaEntry(1, 0x100 + w, 1, 0, w).encode() for w in range(4)]
    result = train_set([old.encode(), 0, 0, 0], training, region, busy, aging=3)
    check("aging way", result.ota_write[0], 3)
    check("aging word", OtaEntry.decode(result.ota_write[1])[0], OtaEntry(1, 0x103, 0, 0, 3))
    check("aging pointer wraps", result.aging, 0)
    check("polymorphic miss BTB", BtbEntry.decode(result.btb_write[1])[0].hysteresis, 0)

    # policy: OTA hit rewrites without a read
    hit = Training(pc, 0x0000_0000_0800, INDIRECT_JUMP, history=history, ota_hit=1, ota_way=2)
    result = train_set([old.encode(), 0, 0, 0], hit, region)
    check("OTA rewrite", (result.btb_write, result.ota_write[0]), (None, 2))
    check("OTA rewrite word", OtaEntry.decode(result.ota_write[1])[0], OtaEntry(1, 0xF05, 1, 0, 0x400))

    # policy: not taken changes nothing
    result = train_set(full, Training(pc, 0x40, CONDITIONAL, taken=0), region)
    check("not taken", (result.btb_write, result.ota_write), (None, None))

    # region table: round robin once all 32 are valid
    region = RegionTable()
    for upper in range(32):
        region.allocate(upper)
    check("region replace", (region.allocate(0x100), region.allocate(0x101), region.victim), (0, 1, 2))

    # whole block: train, then look up both blocks and the OTA
    model = BtbModel()
    fetch = address_of(0x5, 0x2, 1)
    model.train(Training(address_of(0x5, 0x2, 6), 0x0000_1000_0040, DIRECT_JUMP))
    model.train(Training(address_of(0x5, 0x3, 2), 0x0000_2000_0080, INDIRECT_CALL, history=history, slot=1))
    model.train(Training(address_of(0x5, 0x3, 2), 0x0000_2000_00C0, INDIRECT_CALL, history=history, slot=1))
    prediction = model.lookup(fetch, history)
    check("model lookup 0", (prediction.lookups[0].hit, prediction.lookups[0].offset, prediction.lookups[0].target),
          (1, 6, 0x0000_1000_0040))
    check("model lookup 1 hysteresis path", (prediction.lookups[1].hit, prediction.lookups[1].target),
          (1, 0x0000_2000_00C0))
    model.train(Training(address_of(0x5, 0x3, 2), 0x0000_2000_0100, INDIRECT_CALL, history=history, slot=1))
    prediction = model.lookup(fetch, history)
    check("model promoted, OTA hit", (prediction.ota_hit, prediction.ota_slot, prediction.lookups[1].target),
          (1, 1, 0x0000_2000_0100))
    check("model lookup 0 untouched", prediction.lookups[0].target, 0x0000_1000_0040)
    model.ota_enable = 0
    check("OTA disabled", model.lookup(fetch, history).ota_hit, 0)
    model.btb_enable = 0
    check("BTB disabled", [lookup.hit for lookup in model.lookup(fetch, history).lookups], [0, 0])
    model.flush()
    model.btb_enable = 1
    check("after flush", [lookup.hit for lookup in model.lookup(fetch, history).lookups], [0, 0])

    for failure in failures:
        print("FAIL", failure)
    print(f"selftest: {len(failures)} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Alaotra-BTB reference model")
    parser.add_argument("--selftest", action="store_true", help="check the hand-worked cases")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
