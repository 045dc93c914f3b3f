#!/usr/bin/env python3
# Testbench case generator

import os
import sys

import numpy as np

import npu_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIRECTORY = os.path.join(ROOT, "tests", "cases")
FILE_ROWS = 4096

# A case file holds 128-bit rows, written as 32 hexadecimal digits:
#   row 0: [31:0] loads, [63:32] first ofmap row, [95:64] ofmap words, [127:96] MACs
#   row 1: [31:0] LAYER_SHAPE, [63:32] IFMAP_BASE, [95:64] OFMAP_BASE, [127:96] REQUANT
#   one row a load: [31:0] LOAD_CTRL, [63:32] first beat row, [95:64] beats
#   the read-stream beats of every load, in order
#   the ofmap words from OFMAP_BASE up, two a row, the lower address in [63:0]


def load_control(target, partition, address):
    return target | (partition << 4) | (address << 16)


def word_beats(words):
    padded = list(words) + [0] * (len(words) % 2)
    return [padded[i] | (padded[i + 1] << 64) for i in range(0, len(padded), 2)]


def pair_cluster(rng, weights, partition, kp, count):
    positions = [(2 * kp + o, c, kr, kc)
                 for o in range(2)
                 for c in range(partition, model.INPUT_CHANNELS, model.PARTITIONS)
                 for kr in range(3)
                 for kc in range(3)]
    chosen = rng.choice(len(positions), size=count, replace=False)
    values = model.outlier_values(rng, count)
    for index, value in zip(chosen, values):
        weights[positions[index]] = value


def pair_lanes(rng, weights, partition, kp, counts):
    positions = [(2 * kp + o, c, kr, kc)
                 for o in range(2)
                 for c in range(partition, model.INPUT_CHANNELS, model.PARTITIONS)
                 for kr in range(3)
                 for kc in range(3)]
    chosen = rng.choice(len(positions), size=sum(counts), replace=False)
    values = model.outlier_values(rng, sum(counts))
    entries = []
    for index, value in zip(chosen, values):
        weights[positions[index]] = value
        entries.append(model.encode_entry(*positions[index], int(value)))
    return entries[:counts[0]], entries[counts[0]:]


def partition_corrections(layer, lists):
    padded = np.zeros((model.INPUT_CHANNELS, layer.height + 2, layer.width + 2), dtype=np.int64)
    padded[:, 1:layer.height + 1, 1:layer.width + 1] = layer.ifmap
    corrections = []
    for lanes in lists:
        correction = np.zeros((layer.out_channels, layer.height, layer.width), dtype=np.int64)
        for entry in lanes[0] + lanes[1]:
            k, c, kr, kc, weight = model.decode_entry(entry)
            correction[k] += weight * padded[c, kr:kr + layer.height, kc:kc + layer.width]
        corrections.append(correction)
    return corrections


def wrong_corrections_shown(layer, lists):
    # Share of partition steps whose ofmap shows a lost correction, and the previous step's in its place
    sums = layer.sums()
    ofmap = layer.ofmap()
    steps = [(slice(4 * g, 4 * g + 4), x, slice(2 * kp, 2 * kp + 2))
             for g in range(layer.row_groups) for x in range(layer.width) for kp in range(layer.out_channels // 2)]

    def shown(changed, rows, x, channels):
        seen = model.requantize(changed, layer.scale, layer.shift, layer.relu)
        return bool(np.any(seen != ofmap[channels, rows, x]))

    lost = []
    stale = []
    for correction in partition_corrections(layer, lists):
        for index, (rows, x, channels) in enumerate(steps):
            without = sums[channels, rows, x] - correction[channels, rows, x]
            lost.append(shown(without, rows, x, channels))
            if index > 0:
                last_rows, last_x, last_channels = steps[index - 1]
                stale.append(shown(without + correction[last_channels, last_rows, last_x], rows, x, channels))
    return np.mean(lost), np.mean(stale)


def clear_outliers(weights):
    outliers = (weights < -128) | (weights > 127)
    weights[outliers] = np.clip(weights[outliers], -128, 127)


class Case:
    def __init__(self, name, title, layer, seed):
        self.name = name
        self.title = title
        self.layer = layer
        self.seed = seed
        self.rng = np.random.default_rng(seed + 1000)
        self.buffer_load = True
        self.invalid_share = 0.0
        self.split_filter = False
        self.decoy_lists = False
        self.lane_lists = None
        self.check_corrections = False
        self.list_limit = model.LANE_ENTRIES

    def loads(self):
        layer = self.layer
        loads = []

        # Ifmap into the global buffer
        if self.buffer_load:
            base = layer.ifmap_base & ~7
            loads.append((load_control(model.TARGET_BUFFER, 0, base), word_beats(layer.ifmap_words())))

        # Filter SRAM images
        for p, image in enumerate(layer.filter_images()):
            if self.split_filter:
                loads.append((load_control(model.TARGET_FILTER, p, 0), word_beats(image[:18])))
                loads.append((load_control(model.TARGET_FILTER, p, 18), word_beats(image[18:])))
            else:
                loads.append((load_control(model.TARGET_FILTER, p, 0), word_beats(image)))

        # Lane lists, every lane loaded so that no list survives from an earlier case
        lists = self.lane_lists if self.lane_lists is not None else layer.lane_lists()
        for p, lanes in enumerate(lists):
            for n, entries in enumerate(lanes):
                model.check_lane_list(entries, p, self.list_limit)
                target = model.TARGET_LANE[n]
                if self.decoy_lists:
                    decoy = model.outlier_entries(decoy_weights(self.rng, layer.out_channels), p)[:40]
                    loads.append((load_control(target, p, 0), model.lane_beats(decoy)))
                beats = model.lane_beats(entries, self.rng, self.invalid_share)
                loads.append((load_control(target, p, 0), beats))
        return loads

    def rows(self):
        layer = self.layer
        loads = self.loads()
        ofmap = layer.ofmap_words()
        first_beat = 2 + len(loads)
        beat_rows = []
        descriptors = []
        for control, beats in loads:
            descriptors.append(control | ((first_beat + len(beat_rows)) << 32) | (len(beats) << 64))
            beat_rows.extend(beats)
        first_ofmap = first_beat + len(beat_rows)
        header = len(loads) | (first_ofmap << 32) | (len(ofmap) << 64) | (layer.macs << 96)
        registers = (layer.layer_shape() | (layer.ifmap_base << 32) | (layer.ofmap_base << 64)
                     | (layer.requant_register() << 96))
        rows = [header, registers] + descriptors + beat_rows + word_beats(ofmap)
        if len(rows) > FILE_ROWS:
            raise ValueError("case %s has %d rows" % (self.name, len(rows)))
        return rows, len(loads)

    def write(self):
        rows, load_count = self.rows()
        path = os.path.join(CASE_DIRECTORY, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// Generated by model/gen_cases.py, remake with: python3 model/gen_cases.py\n")
            handle.write("// %s\n" % self.title)
            for row in rows:
                handle.write("%032x\n" % row)
        return len(rows), load_count


def decoy_weights(rng, out_channels):
    weights = np.zeros((out_channels, model.INPUT_CHANNELS, 3, 3), dtype=np.int64)
    positions = rng.choice(weights.size, size=weights.size // 4, replace=False)
    weights.flat[positions] = model.outlier_values(rng, len(positions))
    return weights


def requantized(layer, target=100.0):
    layer.scale, layer.shift = model.choose_requant(model.check_layer(layer), target)
    return layer


def random_case(name, title, seed, width, row_groups, out_channels, share, relu=False,
                ifmap_base=0, ofmap_base=1024):
    rng = np.random.default_rng(seed)
    ifmap, weights = model.random_layer(rng, width, row_groups, out_channels, share)
    layer = requantized(model.Layer(ifmap, weights, relu=relu, ifmap_base=ifmap_base, ofmap_base=ofmap_base))
    return Case(name, title, layer, seed)


def build_cases():
    cases = []

    # Reference workload, two seeds
    for seed in (1, 2):
        cases.append(random_case("workload_seed%d" % seed,
                                 "Reference workload: 16 x 16 ifmap, K = 16, 10%% random outliers, seed %d" % seed,
                                 seed, 16, 4, 16, 0.10))

    # Two chained layers, the first ofmap being the second ifmap
    first = random_case("chain_first", "Chained layers, first: 6 x 8 ifmap, K = 16, ReLU", 3, 6, 2, 16, 0.10,
                        relu=True, ofmap_base=512)
    first.invalid_share = 0.25
    cases.append(first)
    rng = np.random.default_rng(4)
    weights = rng.integers(-128, 128, size=(8, model.INPUT_CHANNELS, 3, 3))
    positions = rng.choice(weights.size, size=weights.size // 10, replace=False)
    weights.flat[positions] = model.outlier_values(rng, len(positions))
    second_layer = requantized(model.Layer(first.layer.ofmap(), weights, ifmap_base=512, ofmap_base=1024))
    second = Case("chain_second", "Chained layers, second: ifmap is the first ofmap, K = 8", second_layer, 4)
    second.buffer_load = False
    second.invalid_share = 0.25
    if model.pack_map(second_layer.ifmap) != first.layer.ofmap_words():
        raise ValueError("chained ifmap differs from the first ofmap")
    cases.append(second)

    # Small layers for reset, backpressure, register and contention runs
    small = random_case("small", "Small layer: 8 x 4 ifmap, K = 4, 10% random outliers", 5, 8, 1, 4, 0.10)
    small.invalid_share = 0.25
    cases.append(small)
    wide = random_case("wide", "Contention layer: 16 x 4 ifmap, K = 8, 10% random outliers", 6, 16, 1, 8, 0.10,
                       ofmap_base=256)
    wide.invalid_share = 0.25
    cases.append(wide)

    # Outliers clustered in one output-channel pair of a partition
    rng = np.random.default_rng(7)
    ifmap, weights = model.random_layer(rng, 8, 1, 4, 0.03)
    pair_cluster(rng, weights, 0, 0, 24)
    pair_cluster(rng, weights, 3, 1, 16)
    cluster = Case("cluster", "Outliers clustered: 24 of 72 in partition 0 pair 0, 16 in partition 3 pair 1",
                   requantized(model.Layer(ifmap, weights)), 7)
    cluster.invalid_share = 0.25
    cases.append(cluster)

    # The clustered layer after a core reset has emptied the lane lists
    emptied = weights.copy()
    emptied[(emptied < -128) | (emptied > 127)] = 0
    after_reset = model.Layer(ifmap, emptied, scale=cluster.layer.scale, shift=cluster.layer.shift)
    cases.append(Case("cluster_no_lists", "The clustered layer with its lane lists emptied by a core reset",
                      after_reset, 7))

    # Cluster outliers in pair 1 right after another layer
    # Run it after cluster, whose lanes end a column ahead, so that the second step of this layer waits for
    # corrections while the previous layer's last ones are still held in the partition.
    rng = np.random.default_rng(18)
    ifmap, weights = model.random_layer(rng, 4, 1, 4, 0.0)
    pair_cluster(rng, weights, 1, 1, 16)
    late = Case("cluster_late", "Outliers clustered after a layer: 16 of 72 in partition 1 pair 1, none in pair 0",
                requantized(model.Layer(ifmap, weights)), 18)
    late.invalid_share = 0.25
    cases.append(late)

    # One output with corrections from both lanes
    rng = np.random.default_rng(8)
    ifmap, weights = model.random_layer(rng, 8, 1, 4, 0.0)
    weights[1, 2, 0, 0] = 32767
    weights[1, 6, 1, 1] = -32768
    weights[1, 10, 2, 2] = 1500
    weights[1, 14, 1, 0] = -700
    weights[2, 5, 0, 1] = 300
    weights[2, 9, 2, 0] = -4000
    weights[2, 1, 1, 2] = 129
    weights[3, 13, 2, 1] = -129
    both = Case("both_lanes", "Corrections from both lanes: channel 1 in partition 2, channel 2 in partition 1",
                requantized(model.Layer(ifmap, weights)), 8)
    cases.append(both)
    lanes = both.layer.lane_lists()[2]
    if not ({model.decode_entry(e)[0] for e in lanes[0]} & {model.decode_entry(e)[0] for e in lanes[1]}):
        raise ValueError("both_lanes has no output with entries in both lanes")

    # Over-long list, then the same layer as two passes over output-channel groups
    rng = np.random.default_rng(9)
    ifmap, weights = model.random_layer(rng, 8, 1, 16, 0.0)
    positions = [(k, c, kr, kc) for k in range(16) for c in (0, 4) for kr in range(3) for kc in range(3)]
    chosen = rng.choice(len(positions), size=129, replace=False)
    for index, value in zip(chosen, model.outlier_values(rng, 129)):
        weights[positions[index]] = value
    others = rng.choice(weights.size, size=weights.size // 20, replace=False)
    for index in others:
        position = np.unravel_index(index, weights.shape)
        if position[1] % 4:
            weights[position] = model.outlier_values(rng, 1)[0]
    full = requantized(model.Layer(ifmap, weights))
    overflow = Case("overflow", "Over-long lane list: 129 outliers in partition 0, 65 entries in one lane",
                    full, 9)
    overflow.list_limit = model.LANE_ENTRIES + 1
    overflow.invalid_share = 0.1
    cases.append(overflow)
    counts = [len(lane) for lane in full.lane_lists()[0]]
    if sorted(counts) != [64, 65]:
        raise ValueError("overflow lanes hold %s entries" % counts)
    pass_outputs = []
    for index in range(2):
        part = model.Layer(ifmap, weights[8 * index:8 * index + 8], full.scale, full.shift, ofmap_base=1024)
        case = Case("pass_%d" % index, "Clustered layer in passes: output channels %d to %d"
                    % (8 * index, 8 * index + 7), part, 10 + index)
        case.buffer_load = index == 0
        case.invalid_share = 0.1
        cases.append(case)
        model.check_layer(part)
        pass_outputs.append(part.ofmap())
    if not np.array_equal(np.concatenate(pass_outputs), full.ofmap()):
        raise ValueError("passes do not add up to the full layer")

    # Layers of varied length for the start and done phases
    for name, width, share, cluster_count, seed in (("phase_a", 2, 0.0, 0, 12), ("phase_b", 3, 0.0, 10, 13),
                                                    ("phase_c", 5, 0.10, 0, 14), ("phase_d", 7, 0.05, 7, 15)):
        rng = np.random.default_rng(seed)
        ifmap, weights = model.random_layer(rng, width, 1, 2, share)
        if cluster_count:
            pair_cluster(rng, weights, 1, 0, cluster_count)
        case = Case(name, "Phase layer: %d x 4 ifmap, K = 2" % width, requantized(model.Layer(ifmap, weights)), seed)
        case.invalid_share = 0.25
        cases.append(case)

    # Format edges: SHIFT 0, ReLU, unaligned bases, two row groups
    rng = np.random.default_rng(16)
    ifmap = rng.integers(-2, 3, size=(16, 8, 3))
    weights = rng.integers(-4, 5, size=(2, 16, 3, 3))
    ifmap[[3, 8, 13]] = rng.choice(np.array([0, 0, 0, 0, 0, 1, -1]), size=(3, 8, 3))
    weights[0, 3, 1, 1] = 300
    weights[1, 8, 0, 2] = -200
    weights[1, 13, 2, 0] = 129
    layer = model.Layer(ifmap, weights, 1, 0, True, ifmap_base=0x203, ofmap_base=0x301)
    model.check_layer(layer)
    edge = Case("edge_small", "Format edges: 3 x 8 ifmap, K = 2, SCALE 1, SHIFT 0, ReLU, bases 0x203 and 0x301",
                layer, 16)
    edge.invalid_share = 0.5
    cases.append(edge)

    # Format edges: extreme values, one column, odd pair count, decoy lists
    rng = np.random.default_rng(17)
    ifmap = rng.choice(np.array([-128, -127, 127, -1, 1, 0, 64]), size=(16, 4, 1))
    weights = rng.integers(-128, 128, size=(6, 16, 3, 3))
    weights[:, :, 0, 0] = -128
    weights[:, :, 2, 2] = 127
    positions = rng.choice(weights.size, size=weights.size // 4, replace=False)
    weights.flat[positions] = rng.choice(np.array([-32768, 32767, -20000, 9000, -3000, 1200]), len(positions))
    layer = model.Layer(ifmap, weights, 0xFFFF, 31, False, ifmap_base=0x600, ofmap_base=0x700)
    model.check_layer(layer)
    extreme = Case("edge_extreme", "Format edges: 1 x 4 ifmap, K = 6, SCALE 65535, SHIFT 31, INT16 extremes",
                   layer, 17)
    extreme.split_filter = True
    extreme.decoy_lists = True
    extreme.invalid_share = 0.25
    cases.append(extreme)

    # Corrections that finish as late as the hold allows
    # Every pair of every partition gets 10 entries split 8 and 2, with the heavy lane alternating, so that
    # both lanes carry 40 entries and fall behind the array at every step. Equal loads make all four
    # partitions hold together, so that none has slack from the others.
    rng = np.random.default_rng(19)
    ifmap, weights = model.random_layer(rng, 6, 1, 16, 0.0)
    lists = []
    for p in range(model.PARTITIONS):
        lanes = ([], [])
        for kp in range(8):
            counts = [2, 8] if (kp + p) % 2 else [8, 2]
            first, second = pair_lanes(rng, weights, p, kp, counts)
            lanes[0].extend(first)
            lanes[1].extend(second)
        lists.append(lanes)
    late_layer = requantized(model.Layer(ifmap, weights))
    rebuilt = model.sums_from_images(late_layer.ifmap_words(), late_layer.height, late_layer.width,
                                     late_layer.filter_images(), lists, late_layer.out_channels)
    if not np.array_equal(rebuilt, late_layer.sums()):
        raise ValueError("late_corrections lane lists do not add up to the layer")
    late_case = Case("late_corrections", "Late corrections: 6 x 4 ifmap, K = 16, 10 outliers in every pair of "
                     "every partition, lanes split 8 and 2", late_layer, 19)
    late_case.lane_lists = lists
    late_case.invalid_share = 0.25
    late_case.check_corrections = True
    cases.append(late_case)

    # Layer of four columns for the W1C of LAYER_DONE at the edge that sets it
    rng = np.random.default_rng(20)
    ifmap, weights = model.random_layer(rng, 4, 1, 2, 0.10)
    phase_e = Case("phase_e", "Phase layer: 4 x 4 ifmap, K = 2", requantized(model.Layer(ifmap, weights)), 20)
    phase_e.invalid_share = 0.25
    cases.append(phase_e)

    # Reference layers with 10% outliers skewed towards one partition
    # Each partition's outliers are spread evenly over its eight pairs, the pairs with one more rotated
    # from partition to partition, and the model splits every pair evenly between the two lanes.
    for name, title, seed, totals, heavy, lane_entries in (
            ("skewed_lanes", "Skewed outliers: reference layer, 230 outliers, 84 in partition 3, 42 a lane", 21,
             (49, 49, 48, 84), 3, 42),
            ("full_lanes", "Full lane lists: reference layer, 230 outliers, 128 in partition 0, 64 a lane", 22,
             (128, 34, 34, 34), 0, 64)):
        rng = np.random.default_rng(seed)
        ifmap, weights = model.random_layer(rng, 16, 4, 16, 0.0)
        for p, total in enumerate(totals):
            extra = total % 8
            for kp in range(8):
                pair_cluster(rng, weights, p, kp, total // 8 + int((kp - p) * extra % 8 < extra))
        case = Case(name, title, requantized(model.Layer(ifmap, weights)), seed)
        cases.append(case)
        lanes = [len(lane) for lane in case.layer.lane_lists()[heavy]]
        if case.layer.outliers != 230 or lanes != [lane_entries, lane_entries]:
            raise ValueError("case %s has %d outliers, %s entries in the lanes of partition %d"
                             % (name, case.layer.outliers, lanes, heavy))
    return cases


def main():
    os.makedirs(CASE_DIRECTORY, exist_ok=True)
    print("gen_cases: writing %s" % os.path.relpath(CASE_DIRECTORY, ROOT))
    for case in build_cases():
        layer = case.layer
        model.check_layer(layer)
        rows, load_count = case.write()
        saturated, zero, distinct = model.spread(layer.ofmap())
        lists = case.lane_lists if case.lane_lists is not None else layer.lane_lists()
        lanes = [len(lane) for lanes in lists for lane in lanes]
        worst_column = 4 * max(lanes) / (model.STEP_CYCLES * layer.out_channels // 2)
        print("gen_cases: %-14s %4d rows %2d loads %6d MACs %3d outliers, lanes %2d..%2d, "
              "lane load %.2f, %4.1f%% saturated %4.1f%% zero %3d values"
              % (case.name, rows, load_count, layer.macs, layer.outliers, min(lanes), max(lanes),
                 worst_column, 100 * saturated, 100 * zero, distinct))
        if distinct < 8 or saturated > 0.5:
            raise ValueError("case %s does not spread over the INT8 range" % case.name)
        if case.check_corrections:
            lost, stale = wrong_corrections_shown(layer, lists)
            print("gen_cases: %-14s %.1f%% of partition steps show a lost correction, %.1f%% a stale one"
                  % (case.name, 100 * lost, 100 * stale))
            if lost < 1.0 or stale < 1.0:
                raise ValueError("case %s hides a wrong correction" % case.name)
    print("gen_cases: done")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        print("gen_cases: FAIL %s" % error)
        sys.exit(1)
