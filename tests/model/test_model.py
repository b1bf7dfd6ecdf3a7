#!/usr/bin/env python3
"""Hand-worked checks of the reference model and the burst rule."""

import os
import random
import sys
import traceback

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import workloads  # noqa: E402
from sgdma_model import (Descriptor, Record, TopState, allowed_outcome, check_records,  # noqa: E402
                         execute, read_descriptor_file)
from throughput import (Config, burst_tables, direct_length, merged_dimensions,  # noqa: E402
                        plan_bursts, rows, simulate)

FP8, BF16, FP32 = 0, 1, 2


def make(elem_type, source, destination, counts, src_strides, dst_strides, **extra):
    pad = [1, 1, 1, 1]
    zero = [0, 0, 0, 0]
    return Descriptor(elem_type=elem_type, src_base=source, dst_base=destination,
                      counts=list(counts) + pad[len(counts):],
                      src_strides=list(src_strides) + zero[len(src_strides):],
                      dst_strides=list(dst_strides) + zero[len(dst_strides):], **extra)


def test_encoding():
    descriptor = make(BF16, 0x0102, 0x7FFE, [3, 2], [2, -8], [-2, 6], tag=0xBEEF, sem=5, fence=True)
    word = descriptor.encode()
    assert word & 0xFFFF == 0xBEEF
    assert (word >> 16) & 0x3F == 5
    assert (word >> 22) & 1 == 1
    assert (word >> 24) & 3 == 1
    assert (word >> 32) & 0xFFFF == 0x0102
    assert (word >> 48) & 0xFFFF == 0x7FFE
    assert (word >> 64) & 0xFFFF == 3
    assert (word >> 80) & 0xFFFF == 2
    assert (word >> 144) & 0xFFFF == 0xFFF8
    assert (word >> 192) & 0xFFFF == 0xFFFE
    assert Descriptor.decode(word) == descriptor

    # reserved bits are ignored
    assert Descriptor.decode(word | 1 << 23 | 1 << 47 | 1 << 63) == descriptor


def test_legality():
    assert make(FP32, 0, 64, [4], [4], [4]).legal
    assert not Descriptor.decode(make(FP32, 0, 64, [4], [4], [4]).encode() | 3 << 24).legal
    assert not make(FP32, 0, 64, [4, 0], [4, 16], [4, 16]).legal
    assert not make(FP32, 2, 64, [4], [4], [4]).legal
    assert not make(BF16, 0, 64, [4], [3], [2]).legal
    assert make(FP8, 1, 3, [4], [-1], [0]).legal

    memory = bytearray(range(256)) * 128
    illegal = make(FP32, 2, 64, [4], [4], [4], sem=7)
    assert execute(memory, [illegal]) == memory
    state = TopState()
    record = state.complete(illegal, tile=3)
    assert record.error and record.count == 1 and state.err_count == 1
    assert state.semaphores[7] == 1


def test_walk_and_wrap():
    descriptor = make(FP32, 0x7FF8, 0x0100, [2, 3], [4, 0x40], [4, 8])
    walk = list(descriptor.elements_in_order())
    assert walk == [(0x7FF8, 0x100), (0x7FFC, 0x104), (0x0038, 0x108), (0x003C, 0x10C),
                    (0x0078, 0x110), (0x007C, 0x114)]


def test_reversed_copy():
    memory = bytearray(32768)
    memory[0:8] = bytes([1, 2, 3, 4, 5, 6, 7, 8])
    descriptor = make(BF16, 6, 0x100, [4], [-2], [2])
    result = execute(memory, [descriptor])
    assert list(result[0x100:0x108]) == [7, 8, 5, 6, 3, 4, 1, 2]


def test_overlap_within_descriptor():
    memory = bytearray(32768)
    memory[0:5] = bytes([10, 11, 12, 13, 14])
    descriptor = make(FP8, 0, 1, [4], [1], [1])
    outcome = allowed_outcome(memory, [descriptor])
    assert list(outcome.reference[0:5]) == [10, 10, 10, 10, 10]
    assert outcome.values(1) == [10]
    assert outcome.values(2) == [10, 11]
    assert outcome.values(3) == [10, 11, 12]
    assert outcome.values(4) == [10, 11, 12, 13]
    result = bytearray(memory)
    result[1:5] = bytes([10, 11, 12, 13])
    assert outcome.check(result) == []
    result[4] = 14
    assert [error[0] for error in outcome.check(result)] == [4]


def test_unfenced_and_fenced_writes():
    memory = bytearray(32768)
    memory[0] = 0xAA
    memory[1] = 0xBB
    first = make(FP8, 0, 0x200, [1], [1], [1])
    second = make(FP8, 1, 0x200, [1], [1], [1])
    assert allowed_outcome(memory, [first, second]).values(0x200) == [0xAA, 0xBB]
    second.fence = True
    assert allowed_outcome(memory, [first, second]).values(0x200) == [0xBB]

    # a schedule from a run orders them as well
    second.fence = False
    ordered = allowed_outcome(memory, [first, second], schedule=([0, 20], [10, 30]))
    assert ordered.values(0x200) == [0xBB]
    overlapped = allowed_outcome(memory, [first, second], schedule=([0, 5], [10, 30]))
    assert overlapped.values(0x200) == [0xAA, 0xBB]
    reversed_order = allowed_outcome(memory, [first, second], schedule=([50, 0], [60, 10]))
    assert reversed_order.values(0x200) == [0xAA]

    # a later unfenced read sees the old or the new byte
    reader = make(FP8, 0x200, 0x300, [1], [1], [1])
    memory[0x200] = 0x11
    assert allowed_outcome(memory, [first, reader]).values(0x300) == [0x11, 0xAA]


def test_records_and_registers():
    state = TopState()
    descriptor = make(FP8, 0, 0x200, [1], [1], [1], tag=0x1234, sem=9)
    first = state.complete(descriptor, tile=2)
    assert first == Record(tag=0x1234, sem=9, error=False, tile=2, count=1, sequence=0)
    assert first.encode() == 0x0000_0001_0209_1234

    # an APB write in the cycle of the increment gives the written value plus one
    state.apb_write(0x100 + 4 * 9, 0x00FF)
    second = state.complete(descriptor, tile=5)
    assert second.count == 0x100 and second.sequence == 1
    assert state.apb_read(0x124) == 0x100

    state.apb_write(0x014, 1)
    assert state.apb_read(0x018) == second.encode() & 0xFFFFFFFF
    assert state.apb_read(0x01C) == second.encode() >> 32
    state.apb_write(0x000, 5)
    assert state.apb_read(0x000) == 0x00010000
    try:
        state.apb_read(0x020)
        raise AssertionError("unmapped read completed")
    except Exception as error:  # noqa: BLE001
        assert type(error).__name__ == "ApbError"

    # the log keeps the last 256 records
    for _ in range(300):
        state.complete(descriptor, tile=0)
    assert state.log_count == 302
    assert Record.decode(state.log[302 % 256 - 1]).sequence == 301


def test_record_order_check():
    descriptors = [make(FP8, 0, 0x200 + index, [1], [1], [1], tag=index) for index in range(3)]
    state = TopState()
    words = [state.complete(descriptors[index], tile).encode()
             for index, tile in ((1, 4), (0, 3), (2, 4))]
    assert check_records(descriptors, words) == []
    state = TopState()
    words = [state.complete(descriptors[index], 4).encode() for index in (1, 0, 2)]
    assert any("out of queue order" in message for message in check_records(descriptors, words))


def test_merging():
    descriptor = make(FP32, 0, 0x4000, [3, 64], [4, 12], [4, 12])
    assert merged_dimensions(descriptor) == [(192, 4, 4)]
    padded = make(FP32, 0, 0x4000, [3, 64], [4, 16], [4, 12])
    assert merged_dimensions(padded) == [(3, 4, 4), (64, 16, 12)]
    dropped = make(FP32, 0, 0x4000, [8, 1, 4], [4, 99, 32], [4, 7, 32])
    assert merged_dimensions(dropped) == [(32, 4, 4)]


def test_burst_rule():
    # FP8 unit stride from byte 0 to byte 1: 31 then 29 bytes, 30 B per burst
    n_src, n_dst = burst_tables(1, 1, 1)
    assert n_src[0] == 32 and n_dst[1] == 31
    assert n_src[31] == 29 and n_dst[0] == 32
    bursts = plan_bursts(make(FP8, 0, 0x4001, [120], [1], [1]))
    assert [burst.bytes for burst in bursts] == [31, 29, 31, 29]

    # FP32 transpose into a pitch of 72 bytes: banks pair up, half the lanes queue
    transpose = plan_bursts(make(FP32, 0, 0x4000, [16, 2], [4, 64], [72, 4]))
    assert transpose[0].fixed == (0, 2, 4, 6) and transpose[0].queued == (0, 2, 4, 6)
    assert transpose[2].fixed == (1, 3, 5, 7)

    # FP8 gather of one byte in four: eight source words, eight elements
    assert plan_bursts(make(FP8, 0, 0x4000, [16], [4], [1]))[0].bytes == 8


def test_tables_match_address_compare():
    generator = random.Random(5)
    for _ in range(300):
        elem_type = generator.choice([FP8, BF16, FP32])
        size = 1 << elem_type
        descriptor = make(elem_type, size * generator.randint(0, 4000), size * generator.randint(0, 4000),
                          [generator.randint(1, 40), generator.randint(1, 4)],
                          [size * generator.randint(-40, 40), size * generator.randint(-100, 100)],
                          [size * generator.randint(-40, 40), size * generator.randint(-100, 100)])
        (count, src_stride, dst_stride), starts = rows(descriptor)
        elements = [(s + k * src_stride, d + k * dst_stride, row)
                    for row, (s, d) in enumerate(starts) for k in range(count)]
        lengths = []
        position = 0
        while position < len(elements):
            length = direct_length(elements, position, size, 1)
            lengths.append(length * size)
            position += length
        assert [burst.bytes for burst in plan_bursts(descriptor)] == lengths


def column_scatter(pitch):
    """The 8 x 128 FP32 tile of the mixed-stride workload, written down columns of a pitch in words."""
    return make(FP32, 0, 0x2400, [128, 8], [4, 512], [4 * pitch, 4])


def test_interleaved_rows():
    # rows alternate between the even and the odd banks, with the same bursts as before
    scatter = column_scatter(10)
    plain = plan_bursts(scatter)
    interleaved = plan_bursts(scatter, interleave_rows=True)
    assert sorted((burst.fixed, burst.queued) for burst in interleaved) == \
        sorted((burst.fixed, burst.queued) for burst in plain)
    assert [burst.fixed for burst in interleaved[:3]] == [(0, 2, 4, 6), (1, 3, 5, 7), (0, 2, 4, 6)]

    # A slot is now held ten cycles, since the word waits a cycle in its queue while its
    # own burst's fixed word has the port. Four slots carry 0.4 words a cycle of the 0.5.
    rate = simulate([scatter], Config(tiles=1, depth=4, interleave_rows=True)).issue_rate()
    assert 25.5 < rate < 26.0

    # at an odd pitch nothing is queued, so decode keeps the rows apart
    assert plan_bursts(column_scatter(9), interleave_rows=True) == plan_bursts(column_scatter(9))


def test_paired_rows():
    # half a burst from each row: all eight banks, nothing queued, the same bytes
    scatter = column_scatter(10)
    paired = plan_bursts(scatter, pair_rows=True)
    assert len(paired) == len(plan_bursts(scatter))
    assert all(burst.queued == () and len(burst.fixed) == 8 for burst in paired)
    assert sum(burst.bytes for burst in paired) == scatter.bytes_moved
    assert simulate([scatter], Config(tiles=1, depth=4, pair_rows=True)).issue_rate() == 32

    # at 4 mod 8 two rows still share their two banks, so decode does not pair them
    assert plan_bursts(column_scatter(12), pair_rows=True) == plan_bursts(column_scatter(12))


def test_slot_release():
    scatter = column_scatter(10)
    rates = [simulate([scatter], Config(tiles=1, depth=4, slot_release=release)).issue_rate()
             for release in ("after-pop", "pop", "arrival")]
    assert rates[0] < rates[1] < rates[2]

    # The projection holds only while a pop never waits for a credit. With 8 credits
    # against a loop of 16 cycles it does wait, and the check must catch it.
    try:
        simulate([scatter], Config(tiles=1, depth=4, slot_release="arrival", credits=8))
        raise AssertionError("projection not checked")
    except RuntimeError as error:
        assert "projected" in str(error)


def test_pop_credit_at_issue():
    # With each projected pop's credit reserved at issue, the rate is that of the plain
    # arrival count while credits keep to the window.
    scatter = column_scatter(10)
    arrival = Config(tiles=1, depth=4, slot_release="arrival")
    reserved = Config(tiles=1, depth=4, slot_release="arrival", pop_credit_at_issue=True)
    assert simulate([scatter], reserved).issue_rate() == simulate([scatter], arrival).issue_rate()

    # Too few credits, or credits 20 cycles late, now slow the row down instead of breaking
    # the projection, which the model still checks in every cycle.
    short = simulate([scatter], Config(tiles=1, depth=4, slot_release="arrival",
                                       pop_credit_at_issue=True, credits=8)).issue_rate()
    late = simulate([scatter], Config(tiles=1, depth=4, slot_release="arrival",
                                      pop_credit_at_issue=True, credit_late=20)).issue_rate()
    assert 9 < short < 11 and 12 < late < 14
    for mode in ("min", "random"):
        simulate([scatter], Config(tiles=1, depth=4, slot_release="arrival", pop_credit_at_issue=True,
                                   credit_delay=mode, credit_late=12))


def sources_overwritten(descriptors):
    """Bytes that any descriptor of the list writes and any descriptor of it reads."""
    read = set()
    written = set()
    for descriptor in descriptors:
        for source, destination in descriptor.byte_moves():
            read.add(source)
            written.add(destination)
    return sorted(read & written)


def check_workload(name):
    """The committed file is what the generator writes, sources are read-only, and the
    descriptors keep to the dispatch floor and the size of a tile's share."""
    workload = workloads.WORKLOADS[name]
    committed = read_descriptor_file(workload.path)
    built, _ = workload.build()
    assert [item.encode() for item in built] == [item.encode() for item in committed]
    assert sources_overwritten(committed) == []
    for descriptor in committed:
        destinations = [destination for _, destination in descriptor.byte_moves()]
        assert len(set(destinations)) == len(destinations)
        assert descriptor.legal and descriptor.bytes_moved >= 448
    total = sum(descriptor.bytes_moved for descriptor in committed)
    assert 20 * 1024 <= total / 8 <= 30 * 1024


def test_mixed_stride_workload():
    check_workload("mixed_stride")

    # destinations let into the source region must be caught
    broken, _ = workloads.build_mixed_stride(destination_region=(0x0C00, 0x8000))
    assert sources_overwritten(broken)


def test_strided_mix_workload():
    check_workload("strided_mix")


def test_tensor_mix_workload():
    check_workload("tensor_mix")


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"pass {test.__name__}")
        except Exception:  # noqa: BLE001
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
