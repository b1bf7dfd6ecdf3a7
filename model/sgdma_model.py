#!/usr/bin/env python3
"""Reference model of Issoudun-SGDMA descriptors, completions and registers."""

import argparse
import hashlib
import random
import sys
from dataclasses import dataclass, field

MEMORY_BYTES = 32768
ADDRESS_MASK = MEMORY_BYTES - 1
DIMENSIONS = 4
SEMAPHORES = 64
LOG_ENTRIES = 256
VERSION = 0x00010000

ELEMENT_BYTES = {0: 1, 1: 2, 2: 4}
TYPE_NAMES = {0: "FP8", 1: "BF16", 2: "FP32", 3: "illegal"}


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


@dataclass
class Descriptor:
    elem_type: int
    src_base: int
    dst_base: int
    counts: list
    src_strides: list
    dst_strides: list
    tag: int = 0
    sem: int = 0
    fence: bool = False

    @property
    def element_bytes(self):
        return ELEMENT_BYTES.get(self.elem_type, 0)

    @property
    def elements(self):
        total = 1
        for count in self.counts:
            total *= count
        return total

    @property
    def legal(self):
        size = self.element_bytes
        if size == 0:
            return False
        if any(count == 0 for count in self.counts):
            return False
        values = [self.src_base, self.dst_base] + list(self.src_strides) + list(self.dst_strides)
        return all(value % size == 0 for value in values)

    @property
    def bytes_moved(self):
        return self.elements * self.element_bytes if self.legal else 0

    def encode(self):
        word = self.tag & 0xFFFF
        word |= (self.sem & 0x3F) << 16
        word |= int(bool(self.fence)) << 22
        word |= (self.elem_type & 0x3) << 24
        word |= (self.src_base & 0x7FFF) << 32
        word |= (self.dst_base & 0x7FFF) << 48
        for k in range(DIMENSIONS):
            word |= (self.counts[k] & 0xFFFF) << (64 + 16 * k)
            word |= (self.src_strides[k] & 0xFFFF) << (128 + 16 * k)
            word |= (self.dst_strides[k] & 0xFFFF) << (192 + 16 * k)
        return word

    @classmethod
    def decode(cls, word):
        def field16(low):
            return (word >> low) & 0xFFFF

        return cls(
            tag=word & 0xFFFF,
            sem=(word >> 16) & 0x3F,
            fence=bool((word >> 22) & 1),
            elem_type=(word >> 24) & 0x3,
            src_base=(word >> 32) & 0x7FFF,
            dst_base=(word >> 48) & 0x7FFF,
            counts=[field16(64 + 16 * k) for k in range(DIMENSIONS)],
            src_strides=[signed16(field16(128 + 16 * k)) for k in range(DIMENSIONS)],
            dst_strides=[signed16(field16(192 + 16 * k)) for k in range(DIMENSIONS)],
        )

    def hex(self):
        return f"{self.encode():064x}"

    def elements_in_order(self):
        """Yield (source, destination) byte addresses of each element, dimension 0 fastest."""
        if not self.legal:
            return
        c0, c1, c2, c3 = self.counts
        s0, s1, s2, s3 = self.src_strides
        d0, d1, d2, d3 = self.dst_strides
        for i3 in range(c3):
            for i2 in range(c2):
                for i1 in range(c1):
                    src_row = self.src_base + i3 * s3 + i2 * s2 + i1 * s1
                    dst_row = self.dst_base + i3 * d3 + i2 * d2 + i1 * d1
                    for i0 in range(c0):
                        yield ((src_row + i0 * s0) & ADDRESS_MASK,
                               (dst_row + i0 * d0) & ADDRESS_MASK)

    def byte_moves(self):
        """Yield (source byte, destination byte) for every byte, in element order."""
        size = self.element_bytes
        for source, destination in self.elements_in_order():
            for offset in range(size):
                yield ((source + offset) & ADDRESS_MASK, (destination + offset) & ADDRESS_MASK)

    def describe(self):
        return (f"tag {self.tag} {TYPE_NAMES[self.elem_type]} src 0x{self.src_base:04x} "
                f"dst 0x{self.dst_base:04x} counts {self.counts} src_strides {self.src_strides} "
                f"dst_strides {self.dst_strides}")


# Descriptor files

def read_descriptor_file(path):
    """Read the descriptor file format: a count line, then one 64-digit line per descriptor."""
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    if not values:
        raise ValueError(f"{path}: no data")
    count = values[0]
    if count != len(values) - 1:
        raise ValueError(f"{path}: count line says {count}, file has {len(values) - 1}")
    return [Descriptor.decode(value) for value in values[1:]]


def write_descriptor_file(path, descriptors, comment=None):
    with open(path, "w") as handle:
        if comment:
            handle.write(f"// {comment}\n")
        handle.write(f"{len(descriptors):064x}\n")
        for descriptor in descriptors:
            handle.write(descriptor.hex() + "\n")


# Memory images: 8192 lines of one 32-bit word, byte k in bits 8k+7:8k

def random_memory(seed):
    generator = random.Random(seed)
    return bytearray(generator.getrandbits(8) for _ in range(MEMORY_BYTES))


def read_schedule_file(path, count):
    """Lines of queue index, start cycle and completion cycle, in decimal."""
    starts = [None] * count
    completions = [None] * count
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].split()
            if text:
                index, start, completion = (int(value) for value in text)
                starts[index] = start
                completions[index] = completion
    if None in starts:
        raise ValueError(f"{path}: descriptor {starts.index(None)} missing")
    return starts, completions


def read_memory_file(path):
    memory = bytearray()
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                memory += int(text, 16).to_bytes(4, "little")
    if len(memory) != MEMORY_BYTES:
        raise ValueError(f"{path}: {len(memory)} bytes, expected {MEMORY_BYTES}")
    return memory


def write_memory_file(path, memory):
    with open(path, "w") as handle:
        for address in range(0, MEMORY_BYTES, 4):
            handle.write(f"{int.from_bytes(memory[address:address + 4], 'little'):08x}\n")


# Data movement

def execute(memory, descriptors):
    """One allowed outcome: descriptors in queue order, each element read and then written."""
    result = bytearray(memory)
    for descriptor in descriptors:
        size = descriptor.element_bytes
        for source, destination in descriptor.elements_in_order():
            data = [result[(source + offset) & ADDRESS_MASK] for offset in range(size)]
            for offset in range(size):
                result[(destination + offset) & ADDRESS_MASK] = data[offset]
    return result


class Ordering:
    """Which descriptors are ordered. A fence orders everything before it. Besides that,
    a window says that descriptors at least that far apart in queue order never overlap
    in time, and a schedule of (start, completion) cycles from a run orders a descriptor
    after every one that completed before it started, whatever their queue order."""

    def __init__(self, descriptors, window=None, schedule=None):
        self.window = window
        self.schedule = schedule
        self.last_fence = []
        last = -1
        for index, descriptor in enumerate(descriptors):
            if descriptor.fence:
                last = index
            self.last_fence.append(last)

    def before(self, first, second):
        if first == second:
            return False
        if self.schedule is not None:
            starts, completions = self.schedule
            if completions[first] < starts[second]:
                return True
        if first > second:
            return False
        if self.last_fence[second] > first:
            return True
        return self.window is not None and second - first >= self.window


@dataclass
class Outcome:
    reference: bytearray
    allowed: dict = field(default_factory=dict)

    def values(self, address):
        mask = self.allowed.get(address)
        if mask is None:
            return [self.reference[address]]
        return [value for value in range(256) if mask >> value & 1]

    def order_free(self):
        return sorted(address for address, mask in self.allowed.items() if mask & (mask - 1))

    def check(self, memory):
        """Return (address, value, allowed values) for every byte outside its allowed set."""
        errors = []
        for address in range(MEMORY_BYTES):
            value = memory[address]
            mask = self.allowed.get(address)
            if mask is None:
                if value != self.reference[address]:
                    errors.append((address, value, [self.reference[address]]))
            elif not mask >> value & 1:
                errors.append((address, value, self.values(address)))
        return errors


def allowed_outcome(memory, descriptors, window=None, schedule=None):
    """Allowed final memory where order is free.

    Two descriptors not ordered by a fence (or by the window) are unordered, and so are
    the reads and writes inside one descriptor. A read of a byte that an unordered write
    also writes returns the old value or any value that write can carry, and a byte
    written by unordered writes ends as any of their values. Value sets are 256-bit masks
    grown to a fixed point, starting from the initial memory only.
    """
    ordering = Ordering(descriptors, window, schedule)
    moves = [list(descriptor.byte_moves()) for descriptor in descriptors]
    writers = {}
    for index, pairs in enumerate(moves):
        for _, destination in pairs:
            entry = writers.setdefault(destination, [])
            if not entry or entry[-1] != index:
                entry.append(index)

    def latest(candidates):
        return [index for index in candidates
                if not any(ordering.before(index, other) for other in candidates)]

    written = [dict() for _ in descriptors]

    def readable(reader, address):
        candidates = writers.get(address)
        if not candidates:
            return 1 << memory[address]
        earlier = [index for index in candidates if ordering.before(index, reader)]
        mask = 0
        if earlier:
            for index in latest(earlier):
                mask |= written[index].get(address, 0)
        else:
            mask = 1 << memory[address]
        for index in candidates:
            if not ordering.before(index, reader) and not ordering.before(reader, index):
                mask |= written[index].get(address, 0)
        return mask

    changed = True
    while changed:
        changed = False
        for index, pairs in enumerate(moves):
            table = written[index]
            for source, destination in pairs:
                mask = table.get(destination, 0) | readable(index, source)
                if mask != table.get(destination, 0):
                    table[destination] = mask
                    changed = True

    outcome = Outcome(reference=execute(memory, descriptors))
    for address, candidates in writers.items():
        mask = 0
        for index in latest(candidates):
            mask |= written[index][address]
        outcome.allowed[address] = mask
    return outcome


# Completions, semaphores, log and registers

@dataclass
class Record:
    tag: int
    sem: int
    error: bool
    tile: int
    count: int
    sequence: int

    def encode(self):
        return (self.tag & 0xFFFF) | (self.sem & 0x3F) << 16 | int(self.error) << 22 \
            | (self.tile & 0x7) << 24 | (self.count & 0xFFFF) << 32 | (self.sequence & 0xFFFF) << 48

    @classmethod
    def decode(cls, word):
        return cls(tag=word & 0xFFFF, sem=(word >> 16) & 0x3F, error=bool(word >> 22 & 1),
                   tile=(word >> 24) & 0x7, count=(word >> 32) & 0xFFFF,
                   sequence=(word >> 48) & 0xFFFF)


class ApbError(Exception):
    pass


class TopState:
    """Semaphore counters, ERR_COUNT, completion log and the APB registers after rst_n."""

    def __init__(self):
        self.semaphores = [0] * SEMAPHORES
        self.err_count = 0
        self.log = [None] * LOG_ENTRIES
        self.log_count = 0
        self.sequence = 0
        self.log_index = 0
        self.ctrl = 1
        self.bist_active = False

    def complete(self, descriptor, tile):
        """One completion taken by the top; returns the record sent on sem_data."""
        error = not descriptor.legal
        self.semaphores[descriptor.sem] = (self.semaphores[descriptor.sem] + 1) & 0xFFFF
        if error:
            self.err_count = (self.err_count + 1) & 0xFFFF
        record = Record(tag=descriptor.tag, sem=descriptor.sem, error=error, tile=tile,
                        count=self.semaphores[descriptor.sem], sequence=self.sequence)
        self.log[self.log_count % LOG_ENTRIES] = record.encode()
        self.log_count = (self.log_count + 1) & 0xFFFF
        self.sequence = (self.sequence + 1) & 0xFFFF
        return record

    def bist_run(self):
        """A memory BIST run loses the log and restarts LOG_COUNT. The sequence number
        keeps counting from rst_n, so after a run its low bits no longer give the log index."""
        self.log = [None] * LOG_ENTRIES
        self.log_count = 0

    def apb_write(self, offset, value, strobe=0xF):
        """A write taken before any completion of the same cycle, as the interface requires."""
        def merge(old):
            result = old
            for lane in range(4):
                if strobe >> lane & 1:
                    result = result & ~(0xFF << 8 * lane) | value & (0xFF << 8 * lane)
            return result & 0xFFFFFFFF

        if offset in (0x000, 0x008, 0x010, 0x018, 0x01C):
            return
        if offset == 0x004:
            self.ctrl = merge(self.ctrl) & 0x1
        elif offset == 0x00C:
            self.err_count = merge(self.err_count) & 0xFFFF
        elif offset == 0x014:
            self.log_index = merge(self.log_index) & 0xFF
        elif 0x100 <= offset < 0x100 + 4 * SEMAPHORES and offset % 4 == 0:
            number = (offset - 0x100) // 4
            self.semaphores[number] = merge(self.semaphores[number]) & 0xFFFF
        else:
            raise ApbError(f"unmapped offset 0x{offset:03x}")

    def apb_read(self, offset):
        """STATUS depends on timing and is not modelled; reading it raises LookupError."""
        if offset == 0x000:
            return VERSION
        if offset == 0x004:
            return self.ctrl
        if offset == 0x008:
            raise LookupError("STATUS is not modelled")
        if offset == 0x00C:
            return self.err_count
        if offset == 0x010:
            return self.log_count
        if offset == 0x014:
            return self.log_index
        if offset in (0x018, 0x01C):
            if self.bist_active:
                raise ApbError("log read while memory BIST is pending or running")
            entry = self.log[self.log_index]
            if entry is None:
                return None
            return entry & 0xFFFFFFFF if offset == 0x018 else entry >> 32
        if 0x100 <= offset < 0x100 + 4 * SEMAPHORES and offset % 4 == 0:
            return self.semaphores[(offset - 0x100) // 4]
        raise ApbError(f"unmapped offset 0x{offset:03x}")


def check_records(descriptors, words, start=None):
    """Check a run's completion records against queue order and the counter rules.

    Every descriptor completes once, each tile reports in queue order, counts and
    sequence numbers follow from the records themselves. Returns a list of messages.
    """
    by_tag = {}
    for index, descriptor in enumerate(descriptors):
        by_tag.setdefault(descriptor.tag, []).append(index)
    state = start if start is not None else TopState()
    problems = []
    seen = set()
    last_of_tile = {}
    for number, word in enumerate(words):
        record = Record.decode(word)
        candidates = [index for index in by_tag.get(record.tag, []) if index not in seen]
        if not candidates:
            problems.append(f"record {number}: tag {record.tag} not expected")
            continue
        index = candidates[0]
        seen.add(index)
        descriptor = descriptors[index]
        expected = state.complete(descriptor, record.tile)
        if record != expected:
            problems.append(f"record {number}: got {record}, expected {expected}")
        if last_of_tile.get(record.tile, -1) > index:
            problems.append(f"record {number}: tile {record.tile} out of queue order")
        last_of_tile[record.tile] = index
    missing = len(descriptors) - len(seen)
    if missing:
        problems.append(f"{missing} descriptors never completed")
    return problems


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Run a descriptor file against a memory image.")
    parser.add_argument("descriptors", help="descriptor file (count line, then 64 hex digits a line)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random initial memory")
    parser.add_argument("--memory", help="initial memory image instead of a random one")
    parser.add_argument("--window", type=int,
                        help="descriptors this far apart in queue order are taken as ordered")
    parser.add_argument("--schedule",
                        help="file of queue index, start cycle, completion cycle from a run")
    parser.add_argument("--write-initial", help="write the initial memory image here")
    parser.add_argument("--write-final", help="write the in-order final memory image here")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args(argv)

    descriptors = read_descriptor_file(arguments.descriptors)
    if arguments.memory:
        memory = read_memory_file(arguments.memory)
    else:
        memory = random_memory(arguments.seed)

    schedule = None
    if arguments.schedule:
        schedule = read_schedule_file(arguments.schedule, len(descriptors))
    outcome = allowed_outcome(memory, descriptors, arguments.window, schedule)
    state = TopState()
    for descriptor in descriptors:
        state.complete(descriptor, tile=0)

    if arguments.verbose:
        for descriptor in descriptors:
            status = "legal" if descriptor.legal else "ILLEGAL"
            print(f"{descriptor.describe()} {status} {descriptor.bytes_moved} B")
    moved = sum(descriptor.bytes_moved for descriptor in descriptors)
    illegal = sum(not descriptor.legal for descriptor in descriptors)
    free = outcome.order_free()
    print(f"descriptors {len(descriptors)}, illegal {illegal}, bytes moved {moved}")
    print(f"bytes written {len(outcome.allowed)}, order-free bytes {len(free)}")
    print(f"ERR_COUNT {state.err_count}, LOG_COUNT {state.log_count}")
    used = [(number, value) for number, value in enumerate(state.semaphores) if value]
    print("semaphores " + " ".join(f"{number}:{value}" for number, value in used))
    print(f"in-order final memory sha256 {hashlib.sha256(outcome.reference).hexdigest()}")
    if arguments.write_initial:
        write_memory_file(arguments.write_initial, memory)
    if arguments.write_final:
        write_memory_file(arguments.write_final, outcome.reference)
    return 0


if __name__ == "__main__":
    sys.exit(main())
