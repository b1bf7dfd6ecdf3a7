#!/usr/bin/env python3
"""The mixed-stride, strided-mix and tensor-mix workloads and their descriptor files."""

import argparse
import os
import random
import sys
from dataclasses import dataclass
from typing import Callable

import numpy

import throughput
from sgdma_model import Descriptor, write_descriptor_file

FP8, BF16, FP32 = 0, 1, 2
SIZE = {FP8: 1, BF16: 2, FP32: 4}
TYPE_NAME = {FP8: "fp8", BF16: "bf16", FP32: "fp32"}

TILES = 8
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


@dataclass(frozen=True)
class Pattern:
    name: str
    group: str
    elem_type: int
    counts: tuple
    src_strides: tuple
    dst_strides: tuple
    src_offset: int
    dst_offset: int
    pitch_class: str = ""

    @property
    def bytes(self):
        total = SIZE[self.elem_type]
        for count in self.counts:
            total *= count
        return total

    def extent(self, strides):
        """Lowest and one-past-highest byte relative to the base address."""
        low = sum(min(0, (count - 1) * stride) for count, stride in zip(self.counts, strides))
        high = sum(max(0, (count - 1) * stride) for count, stride in zip(self.counts, strides))
        return low, high + SIZE[self.elem_type]

    def descriptor(self, src_base, dst_base, tag, sem):
        pad = 4 - len(self.counts)
        return Descriptor(elem_type=self.elem_type, src_base=src_base, dst_base=dst_base,
                          counts=list(self.counts) + [1] * pad,
                          src_strides=list(self.src_strides) + [0] * pad,
                          dst_strides=list(self.dst_strides) + [0] * pad,
                          tag=tag, sem=sem)


def source_base(pattern, region, generator):
    """Random base inside region, at the pattern's offset within 32 bytes."""
    low, high = pattern.extent(pattern.src_strides)
    first = -(-(region[0] - low - pattern.src_offset) // 32)
    last = (region[1] - high - pattern.src_offset) // 32
    if last < first:
        raise ValueError(f"{pattern.name}: source does not fit")
    return 32 * generator.randint(first, last) + pattern.src_offset


def destination_base(pattern, start):
    """Base address whose lowest written byte is at or just above start, at the pattern's
    offset within 32 bytes."""
    low, _ = pattern.extent(pattern.dst_strides)
    base = start - low
    return base + (pattern.dst_offset - base) % 32


def shuffled(instances, seed):
    generator = random.Random(seed)
    order = []
    for pattern, count in instances:
        order += [pattern] * count
    generator.shuffle(order)
    return order, generator


# Tiles of 1024 elements, shared by the mixed-stride and strided-mix workloads

RING_SOURCE_REGION = (0x0000, 0x1000)
RING_DESTINATION_REGION = (0x1000, 0x8000)
TILE_ELEMENTS = 1024
TILE_GROUPS = ["aligned copy", "misaligned copy", "transpose", "column scatter"]

# rows x row length of the source tile, each 1024 elements
TILE_SHAPES = [(32, 32), (16, 64), (8, 128)]
ODD = ("odd", 2, 1)
TWO_MOD_FOUR = ("2 mod 4", 4, 2)
FOUR_MOD_EIGHT = ("4 mod 8", 8, 4)


def padded_pitch(words, modulus, residue):
    """Smallest pitch in words, at or above the row, with the given residue."""
    return words + (residue - words) % modulus


def aligned_copies():
    return [Pattern(f"{TYPE_NAME[elem_type]} copy", "aligned copy", elem_type, (TILE_ELEMENTS,),
                    (SIZE[elem_type],), (SIZE[elem_type],), 0, 0)
            for elem_type in (FP32, BF16, FP8)]


def misaligned_copies():
    return [Pattern(f"{TYPE_NAME[elem_type]} copy, {shift} B shift", "misaligned copy", elem_type,
                    (TILE_ELEMENTS,), (SIZE[elem_type],), (SIZE[elem_type],), 0, shift)
            for elem_type, shift in ((BF16, 2), (FP8, 1), (FP8, 2), (FP8, 3))]


def strided_tile(elem_type, rows, length, pitch_class, label):
    """Source tile read row by row, each row written down one destination column."""
    name, modulus, residue = pitch_class
    size = SIZE[elem_type]
    pitch = padded_pitch(rows * size // 4, modulus, residue)
    group = "transpose" if rows == length else "column scatter"
    return Pattern(f"{TYPE_NAME[elem_type]} {rows} x {length}, pitch {pitch} ({name})", group,
                   elem_type, (length, rows), (size, length * size), (4 * pitch, size), 0, 0,
                   pitch_class=label)


def build_ring(instances, seed, source_region, destination_region):
    """Descriptors and their patterns in queue order.

    Destinations are laid out one after another in queue order, on 32-byte boundaries,
    and start again at the bottom of destination_region when the next one does not fit,
    so a byte is written again only after the ring has gone round once.
    """
    order, generator = shuffled(instances, seed)
    start, end = destination_region
    position = start
    descriptors = []
    for index, pattern in enumerate(order):
        src_base = source_base(pattern, source_region, generator)
        _, high = pattern.extent(pattern.dst_strides)
        needed = -(-(high + pattern.dst_offset) // 32) * 32
        if position + needed > end:
            position = start
        dst_base = destination_base(pattern, position)
        position += needed
        descriptors.append(pattern.descriptor(src_base, dst_base, tag=index,
                                              sem=TILE_GROUPS.index(pattern.group)))
    return descriptors, order


# Mixed-stride workload

# Unit-stride copies of every type and offset, and FP32 tiles whose destination words
# collide in pairs within a burst (2 mod 4 pitches) or not at all (odd pitches).
MIXED_SEED = 3
MIXED_UNIT_COPIES = 7
MIXED_STRIDED_COPIES = 5


def mixed_stride_instances():
    """(pattern, descriptors) in a fixed order."""
    instances = [(pattern, MIXED_UNIT_COPIES) for pattern in aligned_copies() + misaligned_copies()]
    for rows, length in TILE_SHAPES:
        for pitch_class in (ODD, TWO_MOD_FOUR):
            label = f"{pitch_class[0]} pitch, rows of {length}"
            instances.append((strided_tile(FP32, rows, length, pitch_class, label),
                              MIXED_STRIDED_COPIES))
    return instances


MIXED_INSTANCES = mixed_stride_instances()
MIXED_PATTERNS = [pattern for pattern, _ in MIXED_INSTANCES]


def build_mixed_stride(seed=MIXED_SEED, source_region=RING_SOURCE_REGION,
                       destination_region=RING_DESTINATION_REGION):
    return build_ring(MIXED_INSTANCES, seed, source_region, destination_region)


# Strided-mix workload, kept to characterize collisions that the burst rule limits

STRIDED_SEED = 1
STRIDED_ALIGNED_COPIES = 8
STRIDED_MISALIGNED_COPIES = 7
STRIDED_COPIES = 2


def strided_mix_instances():
    """(pattern, descriptors) in a fixed order."""
    instances = [(pattern, STRIDED_ALIGNED_COPIES) for pattern in aligned_copies()]
    instances += [(pattern, STRIDED_MISALIGNED_COPIES) for pattern in misaligned_copies()]
    for elem_type in (FP32, BF16, FP8):
        for rows, length in TILE_SHAPES:
            for pitch_class in (ODD, TWO_MOD_FOUR, FOUR_MOD_EIGHT):
                label = f"{TYPE_NAME[elem_type]} {pitch_class[0]}"
                instances.append((strided_tile(elem_type, rows, length, pitch_class, label),
                                  STRIDED_COPIES))
    return instances


STRIDED_INSTANCES = strided_mix_instances()
STRIDED_PATTERNS = [pattern for pattern, _ in STRIDED_INSTANCES]


def build_strided_mix(seed=STRIDED_SEED, source_region=RING_SOURCE_REGION,
                      destination_region=RING_DESTINATION_REGION):
    return build_ring(STRIDED_INSTANCES, seed, source_region, destination_region)


def written_sources(descriptors):
    """(writer, byte, reader) for every byte that one descriptor writes and any reads."""
    readers = {}
    for index, descriptor in enumerate(descriptors):
        for source, _ in descriptor.byte_moves():
            readers.setdefault(source, index)
    found = []
    for index, descriptor in enumerate(descriptors):
        for _, destination in descriptor.byte_moves():
            if destination in readers:
                found.append((index, destination, readers[destination]))
    return found


def writer_distances(descriptors):
    """Queue distances between consecutive writers of each byte, one entry per byte
    rewritten. Raises ValueError if a descriptor writes one byte twice."""
    last_writer = {}
    distances = []
    for index, descriptor in enumerate(descriptors):
        for _, destination in descriptor.byte_moves():
            previous = last_writer.get(destination)
            if previous == index:
                raise ValueError(f"descriptor {index} writes 0x{destination:04x} twice")
            if previous is not None:
                distances.append(index - previous)
            last_writer[destination] = index
    return distances


# Tensor-mix workload, kept to characterize the burst rule

# Sources are read from a 3 KiB region that no descriptor writes. The workload writes far
# more than the other 29 KiB, so destinations are reused, and placement keeps each reuse
# until the earlier writer has completed in every timing case.
TENSOR_SOURCE_REGION = (0x0000, 0x0C00)
TENSOR_DESTINATION_REGION = (0x0C00, 0x8000)
TENSOR_BYTES_PER_TILE = 24 * 1024
TENSOR_SEED = 20240607

TENSOR_GROUP_SHARES = [
    ("contiguous", 0.35),
    ("sub-block", 0.25),
    ("small inner count", 0.08),
    ("transpose", 0.12),
    ("padded gather/scatter", 0.10),
    ("negative stride", 0.06),
    ("element-strided gather", 0.04),
]
TENSOR_GROUPS = [group for group, _ in TENSOR_GROUP_SHARES]

TENSOR_PATTERNS = [
    # contiguous copies, one run after merging
    Pattern("fp32 copy 1 KiB", "contiguous", FP32, (256,), (4,), (4,), 0, 8),
    Pattern("fp32 copy 1.5 KiB", "contiguous", FP32, (384,), (4,), (4,), 16, 4),
    Pattern("bf16 copy 1 KiB", "contiguous", BF16, (512,), (2,), (2,), 4, 20),
    Pattern("fp8 copy byte 0 to 1", "contiguous", FP8, (1024,), (1,), (1,), 0, 1),
    Pattern("fp8 copy byte 2 to 3", "contiguous", FP8, (768,), (1,), (1,), 2, 7),
    Pattern("bf16 copy half-word shift", "contiguous", BF16, (320,), (2,), (2,), 0, 2),
    Pattern("fp8 copy same byte offset", "contiguous", FP8, (640,), (1,), (1,), 3, 11),
    Pattern("fp32 2-D inner 3, contiguous", "contiguous", FP32, (3, 64), (4, 12), (4, 12), 0, 12),
    Pattern("bf16 2-D 64 x 8, contiguous", "contiguous", BF16, (64, 8), (2, 128), (2, 128), 0, 16),
    # sub-blocks with different source and destination pitches
    Pattern("fp32 16 x 12, pitch 256 to 64", "sub-block", FP32, (16, 12), (4, 256), (4, 64), 0, 0),
    Pattern("fp32 10 x 16, pitch 160 to 48", "sub-block", FP32, (10, 16), (4, 160), (4, 48), 0, 0),
    Pattern("bf16 48 x 8, pitch 192 to 128", "sub-block", BF16, (48, 8), (2, 192), (2, 128), 0, 0),
    Pattern("fp8 80 x 8, pitch 256 to 96", "sub-block", FP8, (80, 8), (1, 256), (1, 96), 0, 16),
    Pattern("fp32 8 x 6 x 4 block", "sub-block", FP32, (8, 6, 4), (4, 128, 768), (4, 32, 192), 0, 0),
    Pattern("bf16 24 x 12, pitch 96 to 64", "sub-block", BF16, (24, 12), (2, 96), (2, 64), 0, 0),
    Pattern("fp32 20 x 8, pitch 128 to 80", "sub-block", FP32, (20, 8), (4, 128), (4, 80), 0, 16),
    # short rows that do not merge
    Pattern("fp32 rows of 3, pitch 16 to 12", "small inner count", FP32, (3, 40), (4, 16), (4, 12), 0, 0),
    Pattern("bf16 rows of 5, pitch 64 to 12", "small inner count", BF16, (5, 48), (2, 64), (2, 12), 0, 0),
    Pattern("fp8 rows of 12, pitch 16 to 12", "small inner count", FP8, (12, 40), (1, 16), (1, 12), 0, 0),
    Pattern("fp32 rows of 4, pitch 48 to 16", "small inner count", FP32, (4, 32), (4, 48), (4, 16), 0, 0),
    # transposes, walked along the source row
    Pattern("fp32 16 x 16 transpose, pitch 72", "transpose", FP32, (16, 16), (4, 64), (72, 4), 0, 0),
    Pattern("fp32 16 x 16 transpose, pitch 68", "transpose", FP32, (16, 16), (4, 64), (68, 4), 0, 0),
    Pattern("fp32 32 x 8 transpose, pitch 136", "transpose", FP32, (8, 32), (4, 32), (136, 4), 0, 0),
    Pattern("bf16 16 x 16 transpose, pitch 36", "transpose", BF16, (16, 16), (2, 32), (36, 2), 0, 0),
    # gathers and scatters through padded pitches
    Pattern("fp32 column gather, pitch 68", "padded gather/scatter", FP32, (16, 8), (68, 4), (4, 64), 0, 0),
    Pattern("fp32 scatter, pitch 72", "padded gather/scatter", FP32, (8, 16), (4, 32), (72, 4), 0, 0),
    Pattern("fp32 scatter, pitch 88", "padded gather/scatter", FP32, (8, 16), (4, 32), (88, 4), 0, 0),
    Pattern("bf16 column gather, pitch 36", "padded gather/scatter", BF16, (16, 16), (36, 2), (2, 32), 0, 0),
    # negative strides
    Pattern("fp32 reversed copy", "negative stride", FP32, (256,), (-4,), (4,), 28, 0),
    Pattern("fp32 row flip 32 x 6", "negative stride", FP32, (32, 6), (4, -128), (4, 128), 0, 0),
    Pattern("bf16 reversed copy", "negative stride", BF16, (384,), (-2,), (2,), 30, 0),
    # element-strided gathers
    Pattern("fp8 one byte in four", "element-strided gather", FP8, (512,), (4,), (1,), 0, 0),
    Pattern("fp32 one element in three", "element-strided gather", FP32, (128,), (12,), (4,), 0, 0),
    Pattern("bf16 one element in two", "element-strided gather", BF16, (256,), (4,), (2,), 0, 0),
]


def tensor_mix_instances():
    """Instances of each pattern, so that each group carries its share of the bytes."""
    total = TILES * TENSOR_BYTES_PER_TILE
    instances = []
    for group, share in TENSOR_GROUP_SHARES:
        members = [pattern for pattern in TENSOR_PATTERNS if pattern.group == group]
        for pattern in members:
            instances.append((pattern, max(1, round(total * share / len(members) / pattern.bytes))))
    return instances


def build_tensor_mix(seed=TENSOR_SEED, place=True):
    """Descriptors and their patterns in queue order, with sources and destinations placed."""
    order, generator = shuffled(tensor_mix_instances(), seed)
    descriptors = []
    for index, pattern in enumerate(order):
        src_base = source_base(pattern, TENSOR_SOURCE_REGION, generator)
        dst_base = destination_base(pattern, TENSOR_DESTINATION_REGION[0])
        descriptors.append(pattern.descriptor(src_base, dst_base, tag=index,
                                              sem=TENSOR_GROUPS.index(pattern.group)))
    if place:
        place_destinations(descriptors, order)
    return descriptors, order


# Timing cases that placement must hold for: every depth, the memory's fastest and
# slowest credit return, random returns, and the spare write-latency stage.
PLACEMENT_CASES = [
    dict(depth=4, credit_delay="max"), dict(depth=16, credit_delay="max"),
    dict(depth=20, credit_delay="max"), dict(depth=4, credit_delay="min"),
    dict(depth=16, credit_delay="min"), dict(depth=16, credit_delay="random", seed=1),
    dict(depth=16, credit_delay="random", seed=2), dict(depth=4, credit_delay="random", seed=3),
    dict(depth=16, credit_delay="max", write_latency=6),
    dict(depth=4, credit_delay="max", write_latency=6),
]


PLACEMENT_MARGIN = 20


def schedules(descriptors):
    """Open and completion cycle of each descriptor in each placement case."""
    opened = []
    completed = []
    for case in PLACEMENT_CASES:
        result = throughput.simulate(descriptors, throughput.Config(**case))
        opened.append(result.open_cycle)
        completed.append(result.completion_cycle)
    return numpy.array(opened), numpy.array(completed)


def place_destinations(descriptors, order):
    """Move each destination, in steps of 32 bytes, to the lowest place whose earlier
    writers completed at least PLACEMENT_MARGIN cycles before it opens in every placement
    case, or else to the place with the largest margin. Taking the lowest place keeps
    large free areas for later descriptors.

    Bursts and bank use depend on addresses only modulo 32, so the moves leave the
    timing unchanged. Returns the smallest slack in cycles, over all cases, between a
    writer's completion and the open of a later descriptor that writes the same bytes.
    """
    opened, completed = schedules(descriptors)
    start, end = TENSOR_DESTINATION_REGION
    blocks = (end - start) // 32
    free_after = numpy.full((len(PLACEMENT_CASES), blocks), -(1 << 30), dtype=numpy.int64)
    slack = None
    for index, pattern in enumerate(order):
        _, high = pattern.extent(pattern.dst_strides)
        base = destination_base(pattern, start)
        needed = -(-(base + high - start) // 32)
        windows = numpy.lib.stride_tricks.sliding_window_view(free_after, needed, axis=1)
        margins = (opened[:, index:index + 1] - windows.max(axis=2)).min(axis=0)
        enough = numpy.nonzero(margins >= PLACEMENT_MARGIN)[0]
        first = int(enough[0]) if len(enough) else int(numpy.argmax(margins))
        if margins[first] <= 0:
            raise ValueError(f"descriptor {index}: no destination free in time")
        slack = int(margins[first]) if slack is None else min(slack, int(margins[first]))
        free_after[:, first:first + needed] = completed[:, index:index + 1]
        descriptors[index].dst_base = base + 32 * first

    if any((new != old).any() for new, old in zip(schedules(descriptors), (opened, completed))):
        raise AssertionError("placement changed the timing")
    return slack


def check_regions(descriptors, source_region):
    """Raise ValueError if a descriptor reads outside source_region or writes inside it."""
    for index, descriptor in enumerate(descriptors):
        for source, destination in descriptor.byte_moves():
            if not source_region[0] <= source < source_region[1]:
                raise ValueError(f"descriptor {index} reads 0x{source:04x}, outside the source region")
            if source_region[0] <= destination < source_region[1]:
                raise ValueError(f"descriptor {index} writes the source region")


# All workloads

@dataclass(frozen=True)
class Workload:
    name: str
    title: str
    patterns: list
    groups: list
    source_region: tuple
    build: Callable
    class_title: str = ""

    @property
    def path(self):
        return os.path.join(CASES, f"{self.name}.hex")


WORKLOADS = {
    "mixed_stride": Workload("mixed_stride", "mixed-stride workload", MIXED_PATTERNS,
                             TILE_GROUPS, RING_SOURCE_REGION, build_mixed_stride,
                             "By destination pitch and row length"),
    "strided_mix": Workload("strided_mix", "strided-mix workload", STRIDED_PATTERNS,
                            TILE_GROUPS, RING_SOURCE_REGION, build_strided_mix,
                            "By type and destination pitch"),
    "tensor_mix": Workload("tensor_mix", "tensor-mix workload", TENSOR_PATTERNS,
                           TENSOR_GROUPS, TENSOR_SOURCE_REGION, build_tensor_mix),
}


def write_workload(workload, output):
    descriptors, order = workload.build()
    check_regions(descriptors, workload.source_region)
    overlap = written_sources(descriptors)
    if overlap:
        writer, address, reader = overlap[0]
        raise ValueError(f"descriptor {writer} writes 0x{address:04x}, which descriptor {reader} reads")
    distances = writer_distances(descriptors)
    write_descriptor_file(output, descriptors,
                          comment=f"{workload.title}, written by model/workloads.py")

    total = sum(descriptor.bytes_moved for descriptor in descriptors)
    print(f"{workload.name}: {len(descriptors)} descriptors, {total} bytes, "
          f"{total / TILES:.0f} bytes per tile, average {total / len(descriptors):.0f} B, "
          f"smallest {min(descriptor.bytes_moved for descriptor in descriptors)} B, "
          f"reuse distance {min(distances, default=0)} "
          f"(median {sorted(distances)[len(distances) // 2] if distances else 0})")
    return descriptors, order


def composition(workload, order):
    total = sum(pattern.bytes for pattern in order)
    for group in workload.groups:
        moved = sum(pattern.bytes for pattern in order if pattern.group == group)
        print(f"{group:24s} {moved:7d} {100 * moved / total:5.1f}%")
    for pattern in workload.patterns:
        count = sum(1 for item in order if item is pattern)
        print(f"  {pattern.name:44s} {count:3d} x {pattern.bytes:5d}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the workloads' descriptor files.")
    parser.add_argument("names", nargs="*", metavar="NAME",
                        help=f"workloads to write, of {', '.join(WORKLOADS)} (default: all)")
    parser.add_argument("--output", help="file to write instead of tests/cases/NAME.hex")
    parser.add_argument("--summary", action="store_true", help="print the composition")
    arguments = parser.parse_args(argv)
    names = arguments.names or list(WORKLOADS)
    unknown = [name for name in names if name not in WORKLOADS]
    if unknown:
        parser.error(f"unknown workload {unknown[0]}")
    if arguments.output and len(names) != 1:
        parser.error("--output takes one workload")

    for name in names:
        workload = WORKLOADS[name]
        _, order = write_workload(workload, arguments.output or workload.path)
        if arguments.summary:
            composition(workload, order)
    return 0


if __name__ == "__main__":
    sys.exit(main())
