#!/usr/bin/env python3
"""Cycle model of the tiles and dispatch, for bytes per cycle on a descriptor list."""

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field, replace

from sgdma_model import ADDRESS_MASK, Descriptor, read_descriptor_file

BANKS = 8
DESC_IDS = 4
INTAKE_SLOTS = 2


@dataclass
class Config:
    depth: int = 16
    credits: int = 24
    write_latency: int = 5
    age_limit: int = 64
    tiles: int = 8
    credit_delay: str = "max"
    seed: int = 1
    cross_rows: bool = False
    merge: bool = True
    # Variants for collisions at small depths. interleave_rows alternates the bursts of two
    # rows whose destination banks differ, pair_rows forms each burst from half a burst of
    # each of two rows, and slot_release moves the point at which a queue slot is free
    # again for issue: one cycle after its pop ("after-pop"), in the pop cycle ("pop"),
    # or from the arrival cycle on, as projected at issue ("arrival").
    interleave_rows: bool = False
    pair_rows: bool = False
    slot_release: str = "after-pop"
    # With slot_release "arrival", pop_credit_at_issue decides each projected pop at issue,
    # reserves its credit there and pops the queue on that decision alone, so a pop never
    # waits for a credit in the queue.
    pop_credit_at_issue: bool = False
    # cycles added to every credit's delay, beyond the window that the interface allows
    credit_late: int = 0
    # Cycles from the dispatch decision to the descriptor in intake (source register,
    # tile input register, intake write). Decode works on the oldest intake entry only,
    # and handing it to the address generator frees its slot.
    intake_delay: int = 3
    decode_cycles: int = 8
    # cycles from an intake slot freeing to dispatch counting it again
    slot_return_delay: int = 3


# Burst formation

def merged_dimensions(descriptor, merge=True):
    """(count, src_stride, dst_stride) per dimension, innermost first, after decode."""
    dimensions = [(count, source, destination)
                  for count, source, destination
                  in zip(descriptor.counts, descriptor.src_strides, descriptor.dst_strides)
                  if count != 1]
    if not dimensions:
        return [(1, descriptor.element_bytes, descriptor.element_bytes)]
    changed = merge
    while changed:
        changed = False
        for k in range(len(dimensions) - 1):
            count, source, destination = dimensions[k]
            outer_count, outer_source, outer_destination = dimensions[k + 1]
            if (outer_source - count * source) % 32768 == 0 \
                    and (outer_destination - count * destination) % 32768 == 0:
                dimensions[k:k + 2] = [(count * outer_count, source, destination)]
                changed = True
                break
    return dimensions


def burst_tables(size, src_stride, dst_stride):
    """n_src[offset] and n_dst[offset] over the 32/E element offsets in 32 bytes."""
    limit = 32 // size
    n_src = []
    n_dst = []
    for offset in range(limit):
        start = offset * size
        words = set()
        banks = set()
        length = 0
        while length < limit:
            word = ((start + length * src_stride) & ADDRESS_MASK) >> 2
            if word not in words:
                if word & 7 in banks:
                    break
                words.add(word)
                banks.add(word & 7)
            length += 1
        n_src.append(length)

        words = set()
        per_bank = [0] * BANKS
        length = 0
        while length < limit:
            word = ((start + length * dst_stride) & ADDRESS_MASK) >> 2
            if word not in words:
                if len(words) == 8 or per_bank[word & 7] == 3:
                    break
                words.add(word)
                per_bank[word & 7] += 1
            length += 1
        n_dst.append(length)
    return n_src, n_dst


@dataclass
class Burst:
    bytes: int
    fixed: tuple
    queued: tuple
    elements: int


def rows(descriptor, merge=True):
    """Start addresses of each row of the innermost merged dimension, and that dimension."""
    dimensions = merged_dimensions(descriptor, merge)
    inner = dimensions[0]
    starts = [(descriptor.src_base, descriptor.dst_base)]
    for count, source, destination in dimensions[1:]:
        starts = [(s + i * source, d + i * destination) for i in range(count) for s, d in starts]
    return inner, starts


def lanes(destinations):
    """Fixed-path banks and queued banks of a burst's destination word addresses."""
    words = []
    for address in destinations:
        word = (address & ADDRESS_MASK) >> 2
        if word not in words:
            words.append(word)
    seen = set()
    fixed = []
    queued = []
    for word in words:
        bank = word & 7
        if bank in seen:
            queued.append(bank)
        else:
            seen.add(bank)
            fixed.append(bank)
    return tuple(fixed), tuple(queued)


def plan_bursts(descriptor, cross_rows=False, merge=True, interleave_rows=False, pair_rows=False):
    """Bursts of a descriptor in issue order, by the table rule, or, with cross_rows,
    letting a burst that reaches the end of a row continue into the next row once.
    With interleave_rows or pair_rows, a descriptor that qualifies at decode takes its
    rows two at a time."""
    if not descriptor.legal:
        return []
    if interleave_rows or pair_rows:
        bursts = two_row_bursts(descriptor, merge, pair_rows)
        if bursts is not None:
            return bursts
    size = descriptor.element_bytes
    limit = 32 // size
    (count, src_stride, dst_stride), starts = rows(descriptor, merge)
    n_src, n_dst = burst_tables(size, src_stride, dst_stride)
    elements = [(s + k * src_stride, d + k * dst_stride, row)
                for row, (s, d) in enumerate(starts) for k in range(count)]
    bursts = []
    position = 0
    while position < len(elements):
        source, destination, row = elements[position]
        in_row = count - position % count
        length = min(n_src[(source & 31) // size], n_dst[(destination & 31) // size], in_row, limit)
        if cross_rows and length == in_row and length < limit:
            length = direct_length(elements, position, size, 2)
        chosen = elements[position:position + length]
        fixed, queued = lanes(d for _, d, _ in chosen)
        bursts.append(Burst(bytes=length * size, fixed=fixed, queued=queued, elements=length))
        position += length
    return bursts


def row_bursts(elements, size, n_src, n_dst):
    """Bursts of one row by the table rule."""
    limit = 32 // size
    bursts = []
    position = 0
    while position < len(elements):
        source, destination, _ = elements[position]
        length = min(n_src[(source & 31) // size], n_dst[(destination & 31) // size],
                     len(elements) - position, limit)
        fixed, queued = lanes(d for _, d, _ in elements[position:position + length])
        bursts.append(Burst(bytes=length * size, fixed=fixed, queued=queued, elements=length))
        position += length
    return bursts


def row_pairs(dimensions):
    """Rows taken together, as index pairs of neighbours along the second merged dimension.
    A run of odd length leaves its last row alone."""
    if len(dimensions) < 2:
        return []
    run = dimensions[1][0]
    total = 1
    for count, _, _ in dimensions[1:]:
        total *= count
    return [(row, row + 1) for first in range(0, total, run)
            for row in range(first, first + run - 1, 2)]


def two_row_bursts(descriptor, merge, pair):
    """Bursts of a descriptor that walks its rows two at a time, or None if decode would
    not choose it.

    Interleaving alternates the table-rule bursts of the two rows, and qualifies when
    the two rows' bursts of the same index write disjoint sets of banks. Pairing takes
    half a burst from the first row at element k and half a burst from the second row at
    element k + h, wrapping at the row end, and qualifies when every such burst meets the
    burst rule with no collided word. Only descriptors whose own bursts queue words are
    considered."""
    size = descriptor.element_bytes
    limit = 32 // size
    dimensions = merged_dimensions(descriptor, merge)
    (count, src_stride, dst_stride), starts = rows(descriptor, merge)
    pairs = row_pairs(dimensions)
    if not pairs:
        return None
    n_src, n_dst = burst_tables(size, src_stride, dst_stride)
    elements = [[(s + k * src_stride, d + k * dst_stride, row) for k in range(count)]
                for row, (s, d) in enumerate(starts)]
    single = [row_bursts(row, size, n_src, n_dst) for row in elements]
    if not any(burst.queued for bursts in single for burst in bursts):
        return None

    taken = {}
    half = limit // 2
    for first, second in pairs:
        if pair:
            if count % half:
                return None
            bursts = []
            for k in range(0, count, half):
                chosen = elements[first][k:k + half]
                start = (k + half) % count
                chosen = chosen + elements[second][start:start + half]
                if direct_length(chosen, 0, size, 2) != len(chosen):
                    return None
                fixed, queued = lanes(d for _, d, _ in chosen)
                if queued:
                    return None
                bursts.append(Burst(bytes=len(chosen) * size, fixed=fixed, queued=queued,
                                    elements=len(chosen)))
        else:
            if len(single[first]) != len(single[second]):
                return None
            bursts = []
            for one, other in zip(single[first], single[second]):
                if set(one.fixed) & set(other.fixed):
                    return None
                bursts += [one, other]
        taken[first] = bursts
        taken[second] = []

    return [burst for row in range(len(starts)) for burst in taken.get(row, single[row])]


def direct_length(elements, position, size, rows_allowed):
    """Largest burst from position by comparing addresses, spanning at most rows_allowed rows."""
    limit = 32 // size
    source_words = set()
    source_banks = set()
    destination_words = set()
    per_bank = [0] * BANKS
    row_list = []
    length = 0
    while length < limit and position + length < len(elements):
        source, destination, row = elements[position + length]
        if row not in row_list:
            if len(row_list) == rows_allowed:
                break
            row_list.append(row)
        word = (source & ADDRESS_MASK) >> 2
        if word not in source_words and word & 7 in source_banks:
            break
        word_out = (destination & ADDRESS_MASK) >> 2
        if word_out not in destination_words:
            if len(destination_words) == 8 or per_bank[word_out & 7] == 3:
                break
        source_words.add(word)
        source_banks.add(word & 7)
        if word_out not in destination_words:
            destination_words.add(word_out)
            per_bank[word_out & 7] += 1
        length += 1
    return length


# Tile

@dataclass
class Open:
    words: int = 0
    retired: int = 0
    closed: bool = False
    descriptor: int = -1


@dataclass
class Statistics:
    bursts: int = 0
    bytes: int = 0
    first_issue: int = None
    last_issue: int = None
    last_write: int = None
    stall_credit: int = 0
    stall_slot: int = 0
    stall_hold: int = 0
    stall_id: int = 0
    idle: int = 0
    pops: int = 0
    holds: int = 0
    queue_peak: int = 0
    credits_in_use_peak: int = 0
    issues: list = field(default_factory=list)


class Tile:
    def __init__(self, number, config, plans):
        self.number = number
        self.config = config
        self.plans = plans
        self.random = random.Random(config.seed * 101 + number)
        depth = config.depth
        self.intake = deque()
        self.head_ready = 0
        self.current = None
        self.position = 0
        self.current_id = None
        self.next_id = 0
        self.id_busy = [False] * DESC_IDS
        self.ids = [None] * DESC_IDS
        self.done_order = deque()
        self.done_output = None
        self.done_valid_from = 0

        self.credits_free = [config.credits] * BANKS
        self.slots_free = [depth] * BANKS
        self.queue = [[None] * depth for _ in range(BANKS)]
        self.pointer = [0] * BANKS
        self.fixed_writes = {}
        self.arrivals = {}
        self.credit_returns = {}
        self.retirements = {}
        self.last_pulse = [-1] * BANKS
        self.write_ids = [deque() for _ in range(BANKS)]
        self.last_hold = [-1000] * BANKS
        self.pops_at = {}
        self.pop_bits = {}
        self.projected = [0] * BANKS
        self.projections = {}
        self.slot_returns = []
        self.opened = []
        self.statistics = Statistics()

    def accept(self, index, cycle):
        if not self.intake:
            self.head_ready = cycle + self.config.decode_cycles
        self.intake.append(index)

    def _hold(self, cycle):
        holds = [False] * BANKS
        for bank in range(BANKS):
            oldest = min((slot[0] for slot in self.queue[bank] if slot is not None), default=None)
            if oldest is not None and cycle - oldest >= self.config.age_limit \
                    and cycle - self.last_hold[bank] > 9:
                holds[bank] = True
        return holds

    def step(self, cycle):
        config = self.config
        statistics = self.statistics
        latency = config.write_latency

        # returns that reach the ledger this cycle
        for bank in self.credit_returns.pop(cycle, []):
            self.credits_free[bank] += 1
        for bank, descriptor_id in self.arrivals.pop(cycle, []):
            slot = self.queue[bank].index(None)
            self.queue[bank][slot] = (cycle, descriptor_id)
        for bank in self.retirements.pop(cycle, []):
            descriptor_id = self.write_ids[bank].popleft()
            self.ids[descriptor_id].retired += 1

        # The queue decides its pops a cycle ahead, so with slot_release "pop" they are
        # known before issue and take their credits first.
        if config.slot_release == "pop":
            for bank in self._pop_banks(cycle):
                self._pop(bank, cycle)

        # ledger as issue sees it
        hold = self._hold(cycle)
        credit_avail = [self.credits_free[bank] > 0 for bank in range(BANKS)]
        slot_avail = [min(3, self.slots_free[bank]) for bank in range(BANKS)]
        if config.slot_release == "arrival":
            slot_avail = [min(3, config.depth - self.projected[bank]) for bank in range(BANKS)]
        for bank in range(BANKS):
            if hold[bank]:
                self.last_hold[bank] = cycle
                statistics.holds += 1

        # front: open the next descriptor, then issue one burst
        issued = None
        if self.current is None and self.intake and self.head_ready <= cycle:
            if self.id_busy[self.next_id]:
                statistics.stall_id += 1
            else:
                index = self.intake.popleft()
                self.slot_returns.append(cycle + config.slot_return_delay)
                if self.intake:
                    self.head_ready = cycle + 1 + config.decode_cycles
                self.current = index
                self.position = 0
                self.current_id = self.next_id
                self.next_id = (self.next_id + 1) % DESC_IDS
                self.id_busy[self.current_id] = True
                self.ids[self.current_id] = Open(descriptor=index)
                self.opened.append((index, cycle))
                self.done_order.append(self.current_id)
        if self.current is not None:
            bursts = self.plans[self.current]
            if self.position < len(bursts):
                burst = bursts[self.position]
                need = [0] * BANKS
                for bank in burst.queued:
                    need[bank] += 1
                reason = None
                for bank in burst.fixed:
                    if hold[bank]:
                        reason = "hold"
                    elif not credit_avail[bank]:
                        reason = reason or "credit"
                    elif slot_avail[bank] < need[bank]:
                        reason = reason or "slot"
                if reason is None:
                    issued = burst
                elif reason == "hold":
                    statistics.stall_hold += 1
                elif reason == "credit":
                    statistics.stall_credit += 1
                else:
                    statistics.stall_slot += 1
            if issued is not None:
                descriptor_id = self.current_id
                for bank in issued.fixed:
                    self.credits_free[bank] -= 1
                    self.fixed_writes.setdefault(cycle + 4 + latency, {})[bank] = descriptor_id
                for bank in issued.queued:
                    self.slots_free[bank] -= 1
                    self.arrivals.setdefault(cycle + 3 + latency, []).append((bank, descriptor_id))
                self.ids[descriptor_id].words += len(issued.fixed) + len(issued.queued)
                self.position += 1
                statistics.bursts += 1
                statistics.bytes += issued.bytes
                statistics.issues.append((cycle, issued.bytes))
                if statistics.first_issue is None:
                    statistics.first_issue = cycle
                statistics.last_issue = cycle
            if self.position >= len(bursts):
                self.ids[self.current_id].closed = True
                self.current = None
        elif not self.intake:
            statistics.idle += 1
        if config.slot_release == "arrival":
            self._project(cycle, issued)

        # back: pop one queued word per bank into a free write slot
        if config.pop_credit_at_issue:
            for bank in self.pop_bits.pop(cycle, []):
                if not self._pop(bank, cycle, take_credit=False):
                    raise RuntimeError(f"tile {self.number}, cycle {cycle}: pop bit of bank "
                                       f"{bank} finds its queue empty")
        elif config.slot_release != "pop":
            for bank in self._pop_banks(cycle):
                self._pop(bank, cycle)
        expected = self.projections.pop(cycle, None)
        if expected is not None:
            occupied = [sum(slot is not None for slot in self.queue[bank]) for bank in range(BANKS)]
            if occupied != expected:
                raise RuntimeError(f"tile {self.number}, cycle {cycle}: queues hold {occupied}, "
                                   f"projected {expected}")

        # writes on the pins this cycle, credits coming back
        writes = dict(self.fixed_writes.pop(cycle, {}))
        writes.update(self.pops_at.pop(cycle, {}))
        if writes:
            statistics.last_write = cycle
        for bank, descriptor_id in writes.items():
            self.write_ids[bank].append(descriptor_id)
            pulse = cycle + 1 + self._credit_delay()
            pulse = max(pulse, self.last_pulse[bank] + 1)
            self.last_pulse[bank] = pulse
            self.credit_returns.setdefault(pulse + 2, []).append(bank)
            self.retirements.setdefault(pulse + 1, []).append(bank)

        for bank in range(BANKS):
            occupied = sum(slot is not None for slot in self.queue[bank])
            statistics.queue_peak = max(statistics.queue_peak, occupied)
            in_use = self.config.credits - self.credits_free[bank]
            statistics.credits_in_use_peak = max(statistics.credits_in_use_peak, in_use)

        # completion output, one ID at a time in open order
        if self.done_output is None and self.done_order:
            head = self.done_order[0]
            record = self.ids[head]
            if record.closed and record.retired == record.words:
                self.done_order.popleft()
                self.done_output = head
                self.done_valid_from = cycle + 1

    def _pop_banks(self, cycle):
        """Banks whose write port is free next cycle, with a queued word and a credit."""
        fixed_next = self.fixed_writes.get(cycle + 1, {})
        return [bank for bank in range(BANKS)
                if bank not in fixed_next and self.credits_free[bank] > 0
                and any(slot is not None for slot in self.queue[bank])]

    def _pop(self, bank, cycle, take_credit=True):
        slots = self.queue[bank]
        depth = len(slots)
        start = self.pointer[bank]
        for step in range(depth):
            slot = (start + step) % depth
            if slots[slot] is not None:
                descriptor_id = slots[slot][1]
                slots[slot] = None
                self.pointer[bank] = (slot + 1) % depth
                self.slots_free[bank] += 1
                if take_credit:
                    self.credits_free[bank] -= 1
                self.pops_at.setdefault(cycle + 1, {})[bank] = descriptor_id
                self.statistics.pops += 1
                return True
        return False

    def _project(self, cycle, issued):
        """Each bank's queue occupancy at the end of the cycle in which this cycle's collided
        words arrive. Read latency and L are fixed, so every write-port cycle up to then
        is known at issue, and with 24 credits against a credit loop of at most 17 cycles a
        pop never waits for a credit. The projection is checked against the queues.

        With pop_credit_at_issue the pop in the slot that this cycle's burst leaves free
        is decided here, and only if the bank has a credit, which it takes at once. The
        projection then holds at any credit delay."""
        arrival = cycle + 3 + self.config.write_latency
        for bank in range(BANKS):
            occupancy = self.projected[bank]
            if issued is not None:
                occupancy += issued.queued.count(bank)
            if occupancy and (issued is None or bank not in issued.fixed):
                if not self.config.pop_credit_at_issue:
                    occupancy -= 1
                elif self.credits_free[bank] > 0:
                    self.credits_free[bank] -= 1
                    self.pop_bits.setdefault(arrival, []).append(bank)
                    occupancy -= 1
            self.projected[bank] = occupancy
        self.projections[arrival] = list(self.projected)

    def done_valid(self, cycle):
        return self.done_output is not None and self.done_valid_from <= cycle

    def take_done(self):
        descriptor_id = self.done_output
        index = self.ids[descriptor_id].descriptor
        self.done_output = None
        return descriptor_id, index

    def _credit_delay(self):
        mode = self.config.credit_delay
        if mode == "max":
            delay = 4
        elif mode == "min":
            delay = 1
        else:
            delay = self.random.randint(1, 4)
        return delay + self.config.credit_late


# Top: link, queue, staging, dispatch and completions

@dataclass
class Result:
    config: Config
    cycles: int
    bytes: int
    tiles: list
    completion_cycle: list
    dispatch_cycle: list
    dispatch_tile: list
    spread_peak: int
    open_cycle: list
    statistics: list = field(default_factory=list)

    def open_spread(self):
        """Largest distance in queue order from a descriptor opened in a tile back to the
        oldest descriptor not yet completed at that cycle."""
        events = sorted((cycle, index) for index, cycle in enumerate(self.open_cycle))
        order = sorted(range(len(self.completion_cycle)), key=lambda index: self.completion_cycle[index])
        completed = [False] * len(order)
        oldest = 0
        pointer = 0
        peak = 0
        for cycle, index in events:
            while pointer < len(order) and self.completion_cycle[order[pointer]] < cycle:
                completed[order[pointer]] = True
                pointer += 1
            while oldest < len(completed) and completed[oldest]:
                oldest += 1
            peak = max(peak, index - oldest)
        return peak

    @property
    def per_tile(self):
        return self.bytes / self.config.tiles / self.cycles

    def steady(self):
        """Bytes per cycle per tile while every tile is issuing, from the last tile's first
        burst to the first tile's last burst."""
        start = max(item.first_issue for item in self.statistics)
        end = min(item.last_issue for item in self.statistics)
        moved = sum(size for item in self.statistics for cycle, size in item.issues
                    if start <= cycle <= end)
        return moved / (end - start + 1) / len(self.statistics)

    def issue_rate(self, tile=0):
        statistics = self.statistics[tile]
        return statistics.bytes / (statistics.last_issue - statistics.first_issue + 1)

    def tile_rate(self, tile):
        """Bytes of one tile over the cycles from its first read request on the pins to its
        last write on the pins, as the testbench measures it."""
        statistics = self.statistics[tile]
        return statistics.bytes / (statistics.last_write - statistics.first_issue)

    def worst_tile(self):
        return min(self.tile_rate(tile) for tile in range(len(self.statistics)))


def simulate(descriptors, config, plans=None, limit=1_000_000):
    if plans is None:
        plans = [plan_bursts(descriptor, config.cross_rows, config.merge, config.interleave_rows,
                             config.pair_rows)
                 for descriptor in descriptors]
    tiles = [Tile(number, config, plans) for number in range(config.tiles)]
    free_slots = [INTAKE_SLOTS] * config.tiles
    count = len(descriptors)
    link = None
    offered = 0
    queue = deque()
    staging = None
    dispatch_pointer = 0
    done_pointer = 0
    deliveries = {}
    completed = [False] * count
    completion_cycle = [None] * count
    dispatch_cycle = [None] * count
    dispatch_tile = [None] * count
    oldest = 0
    finished = 0
    spread_peak = 0
    cycle = 0
    while finished < count:
        if cycle > limit:
            raise RuntimeError("simulation did not finish")

        # intake slots given back by the tiles
        for tile in tiles:
            while tile.slot_returns and tile.slot_returns[0] <= cycle:
                tile.slot_returns.pop(0)
                free_slots[tile.number] += 1

        # dispatch from staging
        staging_empty = staging is None
        if staging is not None:
            fence_ok = not descriptors[staging].fence or oldest == staging
            if fence_ok:
                for step in range(config.tiles):
                    number = (dispatch_pointer + step) % config.tiles
                    if free_slots[number] > 0:
                        free_slots[number] -= 1
                        dispatch_pointer = (number + 1) % config.tiles
                        arrival = cycle + config.intake_delay
                        deliveries.setdefault(arrival, []).append((number, staging))
                        dispatch_cycle[staging] = cycle
                        dispatch_tile[staging] = number
                        spread_peak = max(spread_peak, staging - oldest)
                        staging = None
                        break

        # one access of the single-ported queue memory
        moved = False
        if staging_empty and queue:
            staging = queue.popleft()
        elif link is not None:
            if staging_empty and not queue:
                staging = link
            else:
                queue.append(link)
            link = None
            moved = True
        if (link is None or moved) and offered < count and len(queue) < 256:
            link = offered
            offered += 1

        for number, index in deliveries.pop(cycle, []):
            tiles[number].accept(index, cycle)

        for tile in tiles:
            tile.step(cycle)

        # completions, one per cycle, round robin
        for step in range(config.tiles):
            number = (done_pointer + step) % config.tiles
            tile = tiles[number]
            if tile.done_valid(cycle):
                descriptor_id, index = tile.take_done()
                tile.id_busy[descriptor_id] = False
                completed[index] = True
                completion_cycle[index] = cycle
                finished += 1
                done_pointer = (number + 1) % config.tiles
                while oldest < count and completed[oldest]:
                    oldest += 1
                break
        cycle += 1

    open_cycle = [None] * count
    for tile in tiles:
        for index, opened in tile.opened:
            open_cycle[index] = opened
    total = sum(descriptor.bytes_moved for descriptor in descriptors)
    return Result(open_cycle=open_cycle, config=config, cycles=cycle, bytes=total, tiles=tiles,
                  completion_cycle=completion_cycle, dispatch_cycle=dispatch_cycle,
                  dispatch_tile=dispatch_tile, spread_peak=spread_peak,
                  statistics=[tile.statistics for tile in tiles])


# Worked figures and the workload report

def copy(elem_type, count, source, destination, src_stride=None, dst_stride=None):
    size = {0: 1, 1: 2, 2: 4}[elem_type]
    return Descriptor(elem_type=elem_type, src_base=source, dst_base=destination,
                      counts=[count, 1, 1, 1], src_strides=[src_stride or size, 0, 0, 0],
                      dst_strides=[dst_stride or size, 0, 0, 0])


def worked_figures():
    single = Config(tiles=1)
    cases = [
        ("FP32 unit-stride copy, aligned, 16 KiB", [copy(2, 4096, 0x0000, 0x4000)], single),
        ("FP8 copy from byte 0 to byte 1, 16,000 B", [copy(0, 16000, 0x0000, 0x4001)], single),
        ("FP32 2-D copy, inner count 3, contiguous", [Descriptor(
            elem_type=2, src_base=0x0000, dst_base=0x4000, counts=[3, 1300, 1, 1],
            src_strides=[4, 12, 0, 0], dst_strides=[4, 12, 0, 0])], single),
        ("same, without merging", None, replace(single, merge=False)),
    ]
    print("Worked figures, one tile, credits returned at the four-cycle maximum")
    print(f"{'case':44s} {'bursts':>7s} {'B/cycle':>8s}")
    previous = None
    for name, descriptors, config in cases:
        descriptors = descriptors or previous
        previous = descriptors
        result = simulate(descriptors, config)
        print(f"{name:44s} {result.statistics[0].bursts:7d} {result.issue_rate():8.2f}")

    bursts = plan_bursts(copy(0, 16000, 0x0000, 0x4001))
    lengths = [burst.bytes for burst in bursts[:8]]
    print(f"FP8 byte 0 to 1 burst lengths: {lengths} ..., mean over the copy "
          f"{16000 / len(bursts):.3f} B")

    print()
    print("Credit loop: aligned FP32 copy of 16 KiB, one tile")
    print(f"{'credits':>7s} {'L':>3s} {'B/cycle':>8s} {'credit stalls':>14s} {'credits in use':>15s}")
    for credits in (16, 24):
        for latency in (5, 6):
            config = replace(single, credits=credits, write_latency=latency)
            result = simulate([copy(2, 4096, 0x0000, 0x4000)], config)
            statistics = result.statistics[0]
            print(f"{credits:7d} {latency:3d} {result.issue_rate():8.2f} "
                  f"{statistics.stall_credit:14d} {statistics.credits_in_use_peak:15d}")

    print()
    print("Dispatch floor: aligned FP32 copies on eight tiles, whole run")
    print(f"{'bytes each':>10s} {'descriptors':>12s} {'B/cycle/tile':>13s}")
    for size in (256, 448, 1024):
        count = 8 * 24 * 1024 // size
        descriptors = [copy(2, size // 4, 0x0000, 0x4000 + (index % 8) * 0x800)
                       for index in range(count)]
        result = simulate(descriptors, Config())
        print(f"{size:10d} {count:12d} {result.per_tile:13.2f}")


DEPTHS = (4, 16, 20)


def pattern_rates(workload, descriptors, order, options):
    """Issue rate of each pattern at each depth and with crossing, its instances back to
    back on one tile."""
    rows = []
    for pattern in workload.patterns:
        chosen = [descriptor for descriptor, item in zip(descriptors, order) if item is pattern]
        if not chosen:
            continue
        rates = [simulate(chosen, Config(tiles=1, depth=depth, **options)).issue_rate()
                 for depth in DEPTHS]
        crossing = simulate(chosen, Config(tiles=1, cross_rows=True, **options)).issue_rate()
        rows.append((pattern, len(chosen) * pattern.bytes, rates, crossing))
    return rows


def rate_table(title, rows, key):
    """Bytes over issue time of the pattern rows that share a key, at each depth."""
    print(title)
    print(f"{'':38s} {'bytes':>6s} {'share':>6s} {'depth 4':>8s} {'16':>6s} {'20':>6s} "
          f"{'crossing':>9s} {'lost at 16':>11s}")
    total = sum(moved for _, moved, _, _ in rows)
    keys = []
    for row in rows:
        if key(row[0]) not in keys:
            keys.append(key(row[0]))
    lost_total = sum(moved / rates[1] - moved / 32 for _, moved, rates, _ in rows)
    for name in keys + [None]:
        chosen = [row for row in rows if name is None or key(row[0]) == name]
        moved = sum(item[1] for item in chosen)
        times = [sum(item[1] / item[2][position] for item in chosen) for position in range(3)]
        crossing = sum(item[1] / item[3] for item in chosen)
        lost = times[1] - moved / 32
        share = f"{100 * lost / lost_total:10.1f}%" if lost_total else f"{0:10.1f}%"
        print(f"{name or 'bytes over issue time':38s} {moved:6d} {100 * moved / total:5.1f}% "
              f"{moved / times[0]:8.2f} {moved / times[1]:6.2f} {moved / times[2]:6.2f} "
              f"{moved / crossing:9.2f} {lost:6.0f} {share}")
    print()


def workload_report(name, options):
    import workloads
    from sgdma_model import read_descriptor_file

    workload = workloads.WORKLOADS[name]
    descriptors, order = workload.build()
    committed = read_descriptor_file(workload.path)
    if [item.encode() for item in committed] != [item.encode() for item in descriptors]:
        raise SystemExit(f"{workload.path} differs from its generator, run model/workloads.py")
    total = sum(descriptor.bytes_moved for descriptor in descriptors)
    print(f"{workload.title}: {len(descriptors)} descriptors, {total} bytes, "
          f"{total / len(descriptors):.0f} B average")
    print()

    rows = pattern_rates(workload, descriptors, order, options)
    print("Per pattern, instances back to back on one tile (B/cycle while issuing)")
    print(f"{'pattern':44s} {'bytes':>6s} {'depth 4':>8s} {'16':>6s} {'20':>6s} {'crossing':>9s}")
    for pattern, moved, rates, crossing in rows:
        print(f"{pattern.name:44s} {moved:6d} {rates[0]:8.2f} {rates[1]:6.2f} {rates[2]:6.2f} "
              f"{crossing:9.2f}")
    print()
    rate_table("By group (issue cycles lost against 32 B/cycle at depth 16)", rows,
               lambda pattern: pattern.group)
    if workload.class_title:
        rate_table(workload.class_title, rows, lambda pattern: pattern.pitch_class or pattern.group)

    print("Whole workload on eight tiles, from the first descriptor on the link to the last record")
    print(f"{'case':34s} {'depth':>5s} {'cycles':>7s} {'B/cycle/tile':>13s} {'steady':>7s} "
          f"{'worst tile':>11s} {'slot stalls':>12s} {'holds':>6s} {'queue peak':>11s}")
    cases = [("credits at the four-cycle maximum", {})]
    cases += [("credits random, seed 1", dict(credit_delay="random", seed=1))]
    cases += [("crossing one row boundary", dict(cross_rows=True))]
    results = {}
    for case, settings in cases:
        for depth in DEPTHS:
            result = simulate(descriptors, Config(depth=depth, **settings, **options))
            results[(case, depth)] = result
            statistics = result.statistics
            print(f"{case:34s} {depth:5d} {result.cycles:7d} {result.per_tile:13.2f} "
                  f"{result.steady():7.2f} {result.worst_tile():11.2f} "
                  f"{sum(item.stall_slot for item in statistics):12d} "
                  f"{sum(item.holds for item in statistics):6d} "
                  f"{max(item.queue_peak for item in statistics):11d}")
    base = results[(cases[0][0], 16)]
    four = results[(cases[0][0], 4)]
    crossing = results[(cases[2][0], 16)]
    print()
    print(f"Drop from depth 16 to depth 4: {100 * (1 - four.per_tile / base.per_tile):.1f}% "
          f"over the run, {100 * (1 - four.steady() / base.steady()):.1f}% steady, "
          f"{100 * (1 - four.worst_tile() / base.worst_tile()):.1f}% on the worst tile")
    print(f"Gain from crossing one row boundary at depth 16: "
          f"{100 * (crossing.per_tile / base.per_tile - 1):.1f}% over the run, "
          f"{100 * (crossing.steady() / base.steady() - 1):.1f}% steady")

    issue = sum(item.bursts for item in base.statistics)
    stalls = sum(item.stall_credit + item.stall_slot + item.stall_hold + item.stall_id
                 for item in base.statistics)
    print()
    print(f"Tile cycles at depth 16: {8 * base.cycles} = {issue} issuing + {stalls} stalled "
          f"+ {8 * base.cycles - issue - stalls} waiting for a descriptor or draining")
    print("Per tile at depth 16: " + " ".join(
        f"{base.tile_rate(tile):.2f}" for tile in range(len(base.statistics))))
    print(f"Largest distance from an opened descriptor back to the oldest incomplete one: "
          f"{base.open_spread()}")


def write_schedule(result, path):
    with open(path, "w") as handle:
        for index, (start, end) in enumerate(zip(result.open_cycle, result.completion_cycle)):
            handle.write(f"{index} {start} {end}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cycle model of the tiles and dispatch.")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("figures", help="the worked figures")
    report = commands.add_parser("workload", help="a workload at depths 4, 16 and 20")
    report.add_argument("name", choices=("mixed_stride", "strided_mix", "tensor_mix"))
    run = commands.add_parser("run", help="run one descriptor file")
    for command in (report, run):
        rows_taken = command.add_mutually_exclusive_group()
        rows_taken.add_argument("--interleave-rows", action="store_true",
                                help="alternate the bursts of two rows whose banks differ")
        rows_taken.add_argument("--pair-rows", action="store_true",
                                help="form bursts from half a burst of each of two rows")
        command.add_argument("--slot-release", choices=("after-pop", "pop", "arrival"),
                             default="after-pop", help="when a queue slot is free again for issue")
        command.add_argument("--pop-credit-at-issue", action="store_true",
                             help="with --slot-release arrival, reserve each projected pop's "
                                  "credit at issue and pop on that decision")
    run.add_argument("descriptors")
    run.add_argument("--depth", type=int, default=16)
    run.add_argument("--credits", type=int, default=24)
    run.add_argument("--write-latency", type=int, default=5)
    run.add_argument("--credit-delay", choices=("max", "min", "random"), default="max")
    run.add_argument("--credit-late", type=int, default=0,
                     help="cycles added to every credit's delay, beyond the interface's window")
    run.add_argument("--seed", type=int, default=1)
    run.add_argument("--tiles", type=int, default=8)
    run.add_argument("--cross-rows", action="store_true")
    run.add_argument("--schedule", help="write queue index, open and completion cycles here")
    arguments = parser.parse_args(argv)

    if arguments.command == "figures":
        worked_figures()
        return 0

    if arguments.pop_credit_at_issue and arguments.slot_release != "arrival":
        parser.error("--pop-credit-at-issue needs --slot-release arrival")
    options = dict(interleave_rows=arguments.interleave_rows, pair_rows=arguments.pair_rows,
                   slot_release=arguments.slot_release,
                   pop_credit_at_issue=arguments.pop_credit_at_issue)
    if arguments.command == "workload":
        workload_report(arguments.name, options)
    else:
        descriptors = read_descriptor_file(arguments.descriptors)
        config = Config(depth=arguments.depth, credits=arguments.credits,
                        write_latency=arguments.write_latency, credit_delay=arguments.credit_delay,
                        seed=arguments.seed, tiles=arguments.tiles, cross_rows=arguments.cross_rows,
                        credit_late=arguments.credit_late, **options)
        result = simulate(descriptors, config)
        print(f"{len(descriptors)} descriptors, {result.bytes} bytes, {result.cycles} cycles, "
              f"{result.per_tile:.2f} B/cycle per tile, {result.steady():.2f} steady, "
              f"{result.worst_tile():.2f} on the worst tile")
        if arguments.schedule:
            write_schedule(result, arguments.schedule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
