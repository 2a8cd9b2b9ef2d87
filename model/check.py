#!/usr/bin/env python3
import itertools
import os
import random
import sys
import time
import traceback

import cases
from content import extreme_lines, natural_lines, noise_lines, slice_words
from decoder import StreamError, decode_stream, rebuild_pixels
from encoder import (BUFFER_MAX, HIGH_MARK, MAX_QP, SLICE_WIDTH, SliceConfig, coded_size,
                     encode_stream, pack_pair, quantize_block, rgb_to_ycocg, transform_block)
from irq_register import PAIRS_DROPPED, DroppedPair, IrqRegister, allowed_bits, counting_edges
from line_store import check_permutation, check_slot_formula
from peak_register import PeakRegister, PortBlock, allowed_values, edge_values, transaction_edges
from rate_table import RateEntry, default_rate_table, hostile_rate_table, pack_entry

COEFFICIENT_LIMIT = 16 * 1023


def error_bound(qp):
    return 16 << qp


class Errors:
    """Largest RGB error per QP, and every block that breaks the bound."""

    def __init__(self):
        self.largest = {}
        self.failures = []

    def add(self, qp, raw, source, rebuilt):
        error = max(abs(a - b) for p, q in zip(source, rebuilt) for a, b in zip(p, q))
        key = "raw" if raw else qp
        self.largest[key] = max(self.largest.get(key, 0), error)
        limit = 0 if raw or qp == 0 else error_bound(qp)
        if error > limit:
            self.failures.append((key, error, limit))

    def summary(self):
        qps = sorted(k for k in self.largest if k != "raw")
        text = " ".join("%d:%d" % (qp, self.largest[qp]) for qp in qps)
        if "raw" in self.largest:
            text += " raw:%d" % self.largest["raw"]
        return text


def block_pixels(image, index):
    row, column = divmod(index, SLICE_WIDTH // 8)
    top = image[2 * row][8 * column:8 * column + 8]
    bottom = image[2 * row + 1][8 * column:8 * column + 8]
    return top + bottom


def source_lines(pixels):
    return [pixels[i:i + SLICE_WIDTH] for i in range(0, len(pixels), SLICE_WIDTH)]


def run_stream(slices, table, candidates, errors=None):
    """Encode slices of (config, pixels), decode them and compare traces and pixels."""
    words = []
    for _, pixels in slices:
        words += slice_words(pixels)
    configs = [config for config, _ in slices]
    result = encode_stream(words, configs, table, candidates)
    decoded = decode_stream(result["words"], configs, table, candidates)
    for (config, pixels), (image, traces), encoded in zip(slices, decoded, result["traces"]):
        if traces != encoded:
            raise StreamError("decoder trace differs from encoder trace")
        lines = source_lines(pixels)
        if errors is not None:
            for trace in traces:
                errors.add(trace.qp, trace.raw, block_pixels(lines, trace.index),
                           block_pixels(image, trace.index))
    return result


# checks

def check_line_store():
    total = 0
    holding = 0
    for seed in (1, 2, 3):
        accesses, held, mismatches = check_slot_formula([23, 7], seed)
        total += accesses
        holding += held
        if mismatches:
            return False, "seed %d: %d of %d accesses off the formula, first %s" % (
                seed, len(mismatches), accesses, mismatches[0])
    bad = check_permutation()
    if bad:
        return False, "p^R differs from the formula at %d (row, index) pairs" % len(bad)
    return True, "slices of 23 and 7 block rows, 3 orders, %d accesses on the formula, %d from the holding register" % (
        total, holding)


def check_fullness_bound():
    peaks = []
    for candidates in (3, 5, 7):
        config = SliceConfig(slice_rows=7, init_fullness=BUFFER_MAX, flat_thresh=0x000000)
        result = encode_stream(slice_words(noise_lines(config.lines, seed=candidates)), [config],
                               hostile_rate_table(), candidates)
        traces = result["traces"][0]
        peak = max(trace.unsaturated for trace in traces)
        settled = next(i for i, trace in enumerate(traces) if trace.fullness <= HIGH_MARK)
        climb = max(trace.unsaturated for trace in traces[settled:])
        peaks.append((candidates, peak, climb))
        if peak > BUFFER_MAX or (peak >> 9) > 63:
            return False, "QP_CANDIDATES %d: fullness reaches %d before saturation" % (candidates, peak)
        if climb <= HIGH_MARK:
            return False, "QP_CANDIDATES %d: fullness never climbs back past the high mark" % candidates
    detail = ", ".join("L=%d peak %d, %d after the first descent" % entry for entry in peaks)
    return True, "noise from 32,767, hostile table: " + detail


def pinned_table(qp, candidates):
    """Table that holds every block of a slice at one QP while the buffer allows."""
    top = 16 - candidates
    if qp <= top:
        entry = RateEntry(budget=1023, min_qp=qp, max_qp=15, flat_qp=qp, centre=qp + (candidates >> 1))
    else:
        start = qp - (candidates - 1)
        entry = RateEntry(budget=0, min_qp=start, max_qp=15, flat_qp=start,
                          centre=start + (candidates >> 1))
    return [pack_entry(entry)] * 64


def check_round_trip(errors):
    runs = 0
    table = default_rate_table()
    natural = natural_lines(6)
    for candidates in range(3, 8):
        slices = [(SliceConfig(2, 1000 * candidates, 0x030303), natural),
                  (SliceConfig(0, 30000, 0x101010), extreme_lines(2, seed=candidates))]
        run_stream(slices, table, candidates, errors)
        runs += 1
    run_stream([(SliceConfig(3, BUFFER_MAX, 0x050505), noise_lines(8))], hostile_rate_table(), 5, errors)
    runs += 1
    for qp in range(MAX_QP + 1):
        slices = [(SliceConfig(0, 0, 0x020202), natural_lines(2, seed=qp)),
                  (SliceConfig(0, 0, 0), noise_lines(2, seed=qp))]
        run_stream(slices, pinned_table(qp, 3), 3, errors)
        runs += 1
    seen = sorted(k for k in errors.largest if k != "raw")
    if errors.failures:
        key, error, limit = max(errors.failures, key=lambda f: f[1] - f[2])
        return False, "%d blocks off the bound, worst QP %s error %d limit %d" % (
            len(errors.failures), key, error, limit)
    if seen != list(range(MAX_QP + 1)) or "raw" not in errors.largest:
        return False, "QPs seen %s, raw %s" % (seen, "raw" in errors.largest)
    return True, "%d streams decoded, traces equal, max error per QP %s" % (runs, errors.summary())


def check_block_bound():
    worst = 0.0
    largest = 0
    sizes = []
    sources = noise_lines(1, seed=21)[:2048] + extreme_lines(1, seed=22)[:2048] + natural_lines(2)[:4096]
    for first in range(0, len(sources), 16):
        pixels = sources[first:first + 16]
        coefficients = transform_block([rgb_to_ycocg(p) for p in pixels])
        largest = max(largest, max(abs(c) for c in coefficients))
        for qp in range(MAX_QP + 1):
            values = quantize_block(coefficients, qp)
            sizes.append(coded_size(values))
            rebuilt = rebuild_pixels(values, qp)
            error = max(abs(a - b) for p, q in zip(pixels, rebuilt) for a, b in zip(p, q))
            if qp == 0 and error:
                return False, "block %d not exact at QP 0" % (first // 16)
            worst = max(worst, error / error_bound(qp))
    if largest > COEFFICIENT_LIMIT or min(sizes) < 17 or max(sizes) > 797:
        return False, "coefficient %d, sizes %d to %d" % (largest, min(sizes), max(sizes))
    if worst > 1.0:
        return False, "error reaches %.3f of 16 x 2^QP" % worst
    return True, "%d blocks at QP 0 to 15, largest coefficient %d, sizes %d to %d, error up to %.3f of 16 x 2^QP" % (
        len(sources) // 16, largest, min(sizes), max(sizes), worst)


def check_slice_starts():
    first = SliceConfig(slice_rows=0, init_fullness=500, flat_thresh=0x010101)
    second = SliceConfig(slice_rows=1, init_fullness=25000, flat_thresh=0x202020)
    pixels_first = natural_lines(2, seed=3)
    pixels_second = natural_lines(4, seed=4)
    words = [pack_pair((1, 2, 3), (4, 5, 6))] * 3
    words += slice_words(pixels_first)
    words += [pack_pair((7, 8, 9), (1, 1, 1))] * 2
    stray = slice_words(pixels_second)
    stray[100] |= 1 << 60
    stray[200] |= 7 << 61
    words += stray
    table = default_rate_table()
    result = encode_stream(words, [first, second], table, 5)
    if (result["dropped"], result["start_errors"]) != (5, 1):
        return False, "dropped %d, start errors %d, expected 5 and 1" % (result["dropped"], result["start_errors"])
    alone = encode_stream(slice_words(pixels_second), [second], table, 5)
    tail = result["words"][-len(alone["words"]):]
    if tail != alone["words"] or alone["traces"][0] != result["traces"][1]:
        return False, "second slice depends on the first"
    if result["traces"][1][0].start != alone["traces"][0][0].start:
        return False, "first window of the second slice"
    decode_stream(result["words"], [first, second], table, 5)
    return True, "5 pairs dropped, 1 start error, second slice coded from its own configuration"


def check_short_case():
    directory = os.path.normpath(cases.DEFAULT_OUT)
    expected = cases.short_case_files()
    stale = []
    for name, lines in expected.items():
        path = os.path.join(directory, name)
        if not os.path.exists(path):
            stale.append(name + " missing")
            continue
        with open(path) as handle:
            content = handle.read().splitlines()
        if content != [cases.GENERATED] + lines:
            stale.append(name)
    if stale:
        return False, "tests/cases/model out of date: %s (run model/cases.py)" % ", ".join(stale)
    words = len(expected["expected.hex"])
    return True, "tests/cases/model matches the model, %d stimulus and %d output words" % (
        len(expected["stimulus.hex"]), words)


def random_timeline(generator, blocks, test_mode):
    """Recordings at least a block period apart, each between its last pair and its first word out,
    with core resets that throw away the blocks in flight, and clears and reads at random edges."""
    records = []
    ports = []
    resets = []
    edge = generator.randrange(20, 60)
    for _ in range(blocks):
        if generator.random() < 0.02:
            reset = edge + generator.randrange(1, 40)
            resets.append(reset)
            for _ in range(generator.randrange(0, 4)):
                ports.append(PortBlock(generator.randrange(0, 32768), reset - generator.randrange(1, 1100), 1 << 40))
                if generator.random() < 0.5:
                    records.append((reset + generator.randrange(0, 6), ports[-1].fullness))
            edge = reset + 16 + generator.randrange(0, 200)
        edge += generator.randrange(8, 30)
        fullness = generator.randrange(0, 32768)
        last_pair = edge - generator.randrange(1, 1100)
        if resets:
            last_pair = max(last_pair, resets[-1] + 16)
        ports.append(PortBlock(fullness, last_pair, edge + generator.randrange(1, 60)))
        records.append((edge, fullness))
    end = edge + 100
    step = 1 if test_mode else 2
    clears = sorted({generator.randrange(0, end) // step * step for _ in range(blocks // 8)})
    reads = sorted({generator.randrange(0, end) // step * step for _ in range(blocks // 4)})
    reads = [read for read in reads
             if read not in clears and not any(reset <= read < reset + 9 for reset in resets)]
    return sorted(records), ports, clears, resets, reads


def check_peak_register(register=PeakRegister):
    config = SliceConfig(slice_rows=1, init_fullness=20000, flat_thresh=0x020202)
    result = encode_stream(slice_words(natural_lines(config.lines, seed=5)), [config], default_rate_table(), 3)
    fullness = [trace.fullness for trace in result["traces"][0]]

    # the register of release 1.0 is the highest F_m of the slice, and a clear leaves the blocks after it
    peak = register()
    for value in fullness:
        peak.record(value)
    if peak.read() != max(fullness):
        return False, "peak %d of %d blocks, trace maximum %d" % (peak.read(), len(fullness), max(fullness))
    for cut, data, strobe in ((0, 0, 0xF), (100, 0xFFFFFFFF, 0x0), (len(fullness) - 1, 0x1234, 0x5), (len(fullness), 0, 0xF)):
        peak = register()
        for value in fullness[:cut]:
            peak.record(value)
        peak.register_reset()
        peak.write(data, strobe)
        for value in fullness[cut:]:
            peak.record(value)
        if peak.read() != max(fullness[cut:], default=0):
            return False, "clear after block %d with data 0x%x and strobes 0x%x reads %d" % (cut, data, strobe, peak.read())
    peak.record(max(fullness))
    peak.core_reset()
    if peak.read() != 0:
        return False, "core reset leaves %d" % peak.read()

    # a read and a clear taken at one edge, the read served first
    records = [(20 + 8 * i, value) for i, value in enumerate(fullness)]
    for delay in (0, 3):
        sampled, cleared = transaction_edges(400, True, True, delay)
        before, after = edge_values(records, [cleared], [], [sampled, cleared + 300], register=register)
        old = max(value for edge, value in records if edge < sampled)
        new = max(value for edge, value in records if cleared < edge < cleared + 300)
        if (before, after) != (old, new):
            return False, "read and clear at one edge read %d and %d, expected %d and %d" % (before, after, old, new)

    # the clear wins over a recording on its edge and on the clk edge before it
    for test_mode in (False, True):
        for offset in (-2, -1, 0, 1, 2):
            value, = edge_values([(300 + offset, 777)], [300], [], [310], test_mode, register)
            if value != (0 if offset <= 0 else 777):
                return False, "recording %+d cycles from the clear in %s mode reads %d" % (
                    offset, "test" if test_mode else "functional", value)

    # the port rule holds every value that a timeline of recordings gives
    generator = random.Random(11)
    reads = 0
    in_flight = 0
    for trial in range(300):
        test_mode = trial % 5 == 0
        records, ports, clears, resets, sampled = random_timeline(generator, 60, test_mode)
        for edge, value in zip(sampled, edge_values(records, clears, resets, sampled, test_mode, register)):
            allowed = allowed_values(ports, clears, resets, edge)
            reads += 1
            in_flight += len(allowed) > 1
            if value not in allowed:
                return False, "trial %d: read at edge %d gives %d, the port rule allows %s" % (
                    trial, edge, value, sorted(allowed)[:8])

    # each block in the free window may count or not, independently
    for trial in range(200):
        blocks = [PortBlock(generator.randrange(0, 50), generator.randrange(0, 40), 0) for _ in range(6)]
        for block in blocks:
            block.first_out = block.last_pair + generator.randrange(1, 30)
        clear, edge = 20, 45
        surely = [block.fullness for block in blocks
                  if block.last_pair > clear and block.first_out <= edge and block.last_pair < edge]
        free = [block.fullness for block in blocks if block.first_out > clear and block.last_pair < edge
                and not (block.last_pair > clear and block.first_out <= edge)]
        subsets = {max(surely + list(chosen), default=0)
                   for size in range(len(free) + 1) for chosen in itertools.combinations(free, size)}
        if allowed_values(blocks, [clear], [], edge) != subsets:
            return False, "trial %d: port rule %s, subsets of the free blocks %s" % (
                trial, sorted(allowed_values(blocks, [clear], [], edge)), sorted(subsets))
    return True, "clears after 4 of %d blocks with any data and strobes, %d timeline reads in the port rule, %d with blocks in flight" % (
        len(fullness), reads, in_flight)


def irq_sequence(register, edges):
    """Steps a new register over edges of keyword inputs; returns the register, the reads and reg_irq
    after each edge."""
    irq = register()
    reads = []
    levels = []
    for inputs in edges:
        value = irq.edge(**inputs)
        if value is not None:
            reads.append(value)
        levels.append(irq.irq)
    return irq, reads, levels


def irq_timeline(generator, register, test_mode):
    """Dropped pairs, clears, register resets and reads at random clk edges. Each pair is counted on
    one of its possible edges, and a pair taken in a core reset may be lost."""
    step = 1 if test_mode else 2
    end = 1200
    pairs = []
    counted = set()
    for _ in range(generator.randrange(3, 30)):
        accepted = generator.randrange(0, end - 20)
        first, last = counting_edges(accepted, accepted % step == 0, test_mode)
        pair = DroppedPair(first, last, generator.random() < 0.1)
        pairs.append(pair)
        if not (pair.maybe and generator.random() < 0.5):
            counted.add(generator.choice((first, last)))
    clears = sorted({generator.randrange(0, end) // step * step for _ in range(generator.randrange(0, 12))})
    resets = []
    held = set()
    if not test_mode:
        for _ in range(generator.randrange(0, 3)):
            release = generator.randrange(40, end - 40)
            ready = (release + generator.randrange(6, 14)) // 2 * 2
            resets.append((release, ready))
            held |= set(range(release - generator.randrange(10, 40), ready))
    # no read is taken in a register reset, so none samples before the edge after the ready one
    reads = {generator.randrange(0, end) // step * step for _ in range(40)} - set(clears) - held
    reads = sorted(reads - {ready for _, ready in resets})
    irq = register()
    values = []
    for edge in range(0, end + 20, step):
        value = irq.edge(sets=(1 << PAIRS_DROPPED) if edge in counted else 0,
                         clear=(1 << PAIRS_DROPPED, 0x1) if edge in clears else None,
                         read=edge in reads, reset=edge in held)
        if value is not None:
            values.append((edge, value >> PAIRS_DROPPED & 1))
    return pairs, clears, resets, values


def check_irq_register(register=IrqRegister):
    # each bit with a set and a clear on one edge and one edge apart
    for bit in range(4):
        flag = 1 << bit
        set_bit = {"sets": flag}
        clear_bit = {"clear": (flag, 0x1)}
        read = {"read": True}
        cases = (
            ("set and clear on one edge", [set_bit, {}, dict(set_bit, **clear_bit), read], [flag]),
            ("clear one edge before the set", [set_bit, {}, clear_bit, set_bit, read], [flag]),
            ("clear one edge after the set", [set_bit, clear_bit, read], [0]),
            ("read on the set's edge", [dict(set_bit, **read), read], [0, flag]),
        )
        for name, edges, wanted in cases:
            _, reads, _ = irq_sequence(register, edges)
            if reads != wanted:
                return False, "bit %d, %s: reads %s, expected %s" % (bit, name, reads, wanted)

    # clears without bit 3, without strobe 0, and with both
    drop = 1 << PAIRS_DROPPED
    edges = [{"sets": drop}, {"clear": (0xFFFFFFF7, 0xF)}, {"read": True}, {"clear": (0xFFFFFFFF, 0xE)},
             {"read": True}, {"clear": (drop, 0x1)}, {"read": True}]
    _, reads, _ = irq_sequence(register, edges)
    if reads != [drop, drop, 0]:
        return False, "clears without bit 3, without strobe 0 and with both read %s" % reads

    # reg_irq one edge after the status and the enable, which only strobe 0 writes
    edges = [{"sets": drop}, {"enable": (drop, 0x1)}, {}, {"enable": (0x7, 0x1)}, {}, {"enable": (drop, 0xE)}, {},
             {"enable": (drop, 0x1)}, {}, {"clear": (drop, 0x1)}, {}]
    irq, _, levels = irq_sequence(register, edges)
    if levels != [0, 0, 1, 1, 0, 0, 0, 0, 1, 1, 0]:
        return False, "reg_irq %s against enables 8, 7, 8 without strobe 0 and 8" % levels
    irq.edge(enable=(0xFFFFFFFF, 0xF))
    if irq.read_enable() != 0xF:
        return False, "IRQ_ENABLE reads 0x%x after a write of 0xFFFFFFFF" % irq.read_enable()

    # the register reset clears both registers and holds reg_irq low, and a set on a reset edge is lost
    edges = [{"sets": drop}, {"enable": (drop, 0x1)}, {}, {"reset": True}, {"sets": drop, "reset": True},
             {"reset": True}, {"read": True}, {"sets": drop}, {"read": True}]
    irq, reads, levels = irq_sequence(register, edges)
    if reads != [0, drop] or levels[3:] != [0] * 6 or irq.read_enable() != 0:
        return False, "register reset: reads %s, reg_irq %s, IRQ_ENABLE %d" % (reads, levels, irq.read_enable())

    # the port rule of the testbench holds every read of random timelines
    generator = random.Random(17)
    reads = 0
    free = 0
    for trial in range(300):
        test_mode = trial % 5 == 0
        pairs, clears, resets, values = irq_timeline(generator, register, test_mode)
        for edge, value in values:
            allowed = allowed_bits(pairs, clears, resets, edge)
            reads += 1
            free += len(allowed) > 1
            if value not in allowed:
                return False, "trial %d: read at edge %d gives %d, the port rule allows %s" % (
                    trial, edge, value, sorted(allowed))
    return True, "set and clear on one edge and one edge apart for bits 0 to 3, strobes, reg_irq, register reset, " \
        "%d timeline reads in the port rule, %d with a pair in flight" % (reads, free)


def main():
    errors = Errors()
    checks = [
        ("line_store_slots", check_line_store),
        ("fullness_bound", check_fullness_bound),
        ("round_trip", lambda: check_round_trip(errors)),
        ("block_error_bound", check_block_bound),
        ("slice_starts", check_slice_starts),
        ("short_case", check_short_case),
        ("peak_register", check_peak_register),
        ("irq_register", check_irq_register),
    ]
    failed = 0
    for name, check in checks:
        began = time.time()
        try:
            passed, detail = check()
        except Exception as error:
            passed, detail = False, "%s: %s" % (type(error).__name__, error)
            traceback.print_exc(file=sys.stderr)
        failed += not passed
        print("%s %-18s %5.1fs  %s" % ("PASS" if passed else "FAIL", name, time.time() - began, detail),
              flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
