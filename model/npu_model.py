#!/usr/bin/env python3
# Solsona-NPU reference model

import sys

import numpy as np

INPUT_CHANNELS = 16
PARTITIONS = 4
ROWS_PER_GROUP = 4
LANE_ENTRIES = 64
BUFFER_WORDS = 2048
FILTER_WORDS = 256
ARRAY_MACS_PER_CYCLE = 64
THROUGHPUT_SHARE = 0.85
STEP_CYCLES = 18

TARGET_BUFFER = 0
TARGET_FILTER = 1
TARGET_LANE = (2, 3)


def is_int8(value):
    return -128 <= value <= 127


def convolve(ifmap, weights):
    channels, height, width = ifmap.shape
    padded = np.zeros((channels, height + 2, width + 2), dtype=np.int64)
    padded[:, 1:height + 1, 1:width + 1] = ifmap
    sums = np.zeros((weights.shape[0], height, width), dtype=np.int64)
    for kr in range(3):
        for kc in range(3):
            window = padded[:, kr:kr + height, kc:kc + width]
            sums += np.einsum("kc,chw->khw", weights[:, :, kr, kc], window)
    return sums


def requantize(sums, scale, shift, relu):
    product = np.asarray(sums, dtype=np.int64) * scale

    # Keep the product and its rounding term inside the 48-bit register
    if shift > 0:
        product = product + (1 << (shift - 1))
    if product.size and (product.max() >= 1 << 47 or product.min() < -(1 << 47)):
        raise ValueError("requantization product leaves 48 bits")

    value = product >> shift
    if relu:
        value = np.maximum(value, 0)
    return np.clip(value, -128, 127)


def pack_map(feature_map):
    channels, height, width = feature_map.shape
    pairs = channels // 2
    words = [0] * (height // ROWS_PER_GROUP * width * pairs)
    for g in range(height // ROWS_PER_GROUP):
        for x in range(width):
            for q in range(pairs):
                word = 0
                for r in range(ROWS_PER_GROUP):
                    for h in range(2):
                        byte = int(feature_map[2 * q + h, 4 * g + r, x]) & 0xFF
                        word |= byte << (16 * r + 8 * h)
                words[(g * width + x) * pairs + q] = word
    return words


def unpack_map(words, channels, height, width):
    pairs = channels // 2
    feature_map = np.zeros((channels, height, width), dtype=np.int64)
    for g in range(height // ROWS_PER_GROUP):
        for x in range(width):
            for q in range(pairs):
                word = words[(g * width + x) * pairs + q]
                for r in range(ROWS_PER_GROUP):
                    for h in range(2):
                        byte = (word >> (16 * r + 8 * h)) & 0xFF
                        feature_map[2 * q + h, 4 * g + r, x] = byte - 256 if byte > 127 else byte
    return feature_map


def filter_image(weights, partition):
    pairs = weights.shape[0] // 2
    image = bytearray(72 * pairs)
    for kp in range(pairs):
        for m in range(INPUT_CHANNELS // PARTITIONS):
            for kr in range(3):
                for kc in range(3):
                    for o in range(2):
                        weight = int(weights[2 * kp + o, 4 * m + partition, kr, kc])
                        byte = 72 * kp + 18 * m + 6 * kr + 2 * kc + o
                        image[byte] = (weight & 0xFF) if is_int8(weight) else 0
    return [int.from_bytes(image[8 * i:8 * i + 8], "little") for i in range(len(image) // 8)]


def encode_entry(k, c, kr, kc, weight):
    return (weight & 0xFFFF) | (kc << 16) | (kr << 18) | (c << 20) | (k << 24)


def decode_entry(entry):
    weight = entry & 0xFFFF
    if weight >= 0x8000:
        weight -= 0x10000
    return (entry >> 24) & 0xF, (entry >> 20) & 0xF, (entry >> 18) & 0x3, (entry >> 16) & 0x3, weight


def outlier_entries(weights, partition):
    entries = []
    for k in range(weights.shape[0]):
        for c in range(partition, INPUT_CHANNELS, PARTITIONS):
            for kr in range(3):
                for kc in range(3):
                    weight = int(weights[k, c, kr, kc])
                    if not is_int8(weight):
                        entries.append(encode_entry(k, c, kr, kc, weight))
    return entries


def split_lanes(entries):
    lanes = ([], [])
    pairs = sorted({decode_entry(entry)[0] // 2 for entry in entries})
    for kp in pairs:
        group = [entry for entry in entries if decode_entry(entry)[0] // 2 == kp]

        # Start each pair on the shorter lane to keep the whole lists balanced too
        first = 0 if len(lanes[0]) <= len(lanes[1]) else 1
        for index, entry in enumerate(group):
            lanes[(first + index) % 2].append(entry)
    return lanes


def lane_beats(entries, rng=None, invalid_share=0.0):
    slots = []
    for entry in entries:
        while rng is not None and rng.random() < invalid_share:
            slots.append(int(rng.integers(0, 1 << 31)))
        slots.append(entry | (1 << 31))
    while len(slots) % 4 or not slots:
        slots.append(0)
    beats = []
    for i in range(0, len(slots), 4):
        beats.append(sum(slots[i + n] << (32 * n) for n in range(4)))
    return beats


def check_lane_list(entries, partition, limit=LANE_ENTRIES):
    pairs = [decode_entry(entry)[0] // 2 for entry in entries]
    if pairs != sorted(pairs):
        raise ValueError("lane list of partition %d is not in pair order" % partition)
    for entry in entries:
        if decode_entry(entry)[1] % PARTITIONS != partition:
            raise ValueError("lane entry of partition %d has a foreign channel" % partition)
    if len(entries) > limit:
        raise ValueError("lane list of partition %d holds %d entries" % (partition, len(entries)))


class Layer:
    def __init__(self, ifmap, weights, scale=1, shift=0, relu=False, ifmap_base=0, ofmap_base=1024):
        self.ifmap = np.asarray(ifmap, dtype=np.int64)
        self.weights = np.asarray(weights, dtype=np.int64)
        self.scale = scale
        self.shift = shift
        self.relu = relu
        self.ifmap_base = ifmap_base
        self.ofmap_base = ofmap_base
        if self.ifmap.shape[0] != INPUT_CHANNELS or self.weights.shape[1] != INPUT_CHANNELS:
            raise ValueError("a layer has 16 input channels")
        if self.height % ROWS_PER_GROUP or self.out_channels % 2 or not 2 <= self.out_channels <= 16:
            raise ValueError("unsupported layer shape")
        if self.ifmap.min() < -128 or self.ifmap.max() > 127:
            raise ValueError("ifmap is not INT8")
        if self.weights.min() < -32768 or self.weights.max() > 32767:
            raise ValueError("weights are not INT16")

    @property
    def height(self):
        return self.ifmap.shape[1]

    @property
    def width(self):
        return self.ifmap.shape[2]

    @property
    def row_groups(self):
        return self.height // ROWS_PER_GROUP

    @property
    def out_channels(self):
        return self.weights.shape[0]

    @property
    def macs(self):
        return self.height * self.width * self.out_channels * INPUT_CHANNELS * 9

    @property
    def outliers(self):
        return int(np.count_nonzero((self.weights < -128) | (self.weights > 127)))

    def sums(self):
        return convolve(self.ifmap, self.weights)

    def ofmap(self):
        return requantize(self.sums(), self.scale, self.shift, self.relu)

    def ifmap_words(self):
        return pack_map(self.ifmap)

    def ofmap_words(self):
        return pack_map(self.ofmap())

    def filter_images(self):
        return [filter_image(self.weights, p) for p in range(PARTITIONS)]

    def lane_lists(self):
        return [split_lanes(outlier_entries(self.weights, p)) for p in range(PARTITIONS)]

    def layer_shape(self):
        return self.width | (self.row_groups << 8) | ((self.out_channels // 2 - 1) << 16)

    def requant_register(self):
        return self.scale | (self.shift << 16) | (int(self.relu) << 24)


def sums_from_images(ifmap_words, height, width, filter_images, lane_lists, out_channels):
    # Rebuild the ifmap from its words and pad it
    ifmap = unpack_map(ifmap_words, INPUT_CHANNELS, height, width)
    padded = np.zeros((INPUT_CHANNELS, height + 2, width + 2), dtype=np.int64)
    padded[:, 1:height + 1, 1:width + 1] = ifmap

    total = np.zeros((out_channels, height, width), dtype=np.int64)
    for p in range(PARTITIONS):
        image = b"".join(word.to_bytes(8, "little") for word in filter_images[p])
        column = np.zeros_like(total)

        # Add the array's INT8 products of the partition's channels
        for b, byte in enumerate(image):
            kp, rest = divmod(b, 72)
            m, rest = divmod(rest, 18)
            kr, rest = divmod(rest, 6)
            kc, o = divmod(rest, 2)
            weight = byte - 256 if byte > 127 else byte
            if weight:
                column[2 * kp + o] += weight * padded[4 * m + p, kr:kr + height, kc:kc + width]

        # Add the corrections of both lanes
        for lane in lane_lists[p]:
            for entry in lane:
                k, c, kr, kc, weight = decode_entry(entry)
                if c % PARTITIONS != p:
                    raise ValueError("entry of channel %d in partition %d" % (c, p))
                column[k] += weight * padded[c, kr:kr + height, kc:kc + width]

        if np.abs(column).max(initial=0) >= 1 << 31:
            raise ValueError("column sum of partition %d leaves 32 bits" % p)
        total += column
    return total


def check_layer(layer):
    direct = layer.sums()
    images = sums_from_images(layer.ifmap_words(), layer.height, layer.width,
                              layer.filter_images(), layer.lane_lists(), layer.out_channels)
    if not np.array_equal(direct, images):
        raise ValueError("partition and lane decomposition differs from the direct convolution")
    for p, lanes in enumerate(layer.lane_lists()):
        for lane in lanes:
            check_lane_list(lane, p, limit=1 << 30)
    decoded = unpack_map(layer.ofmap_words(), layer.out_channels, layer.height, layer.width)
    if not np.array_equal(decoded, layer.ofmap()):
        raise ValueError("ofmap words do not decode to the ofmap")
    return direct


def spread(ofmap):
    values = np.asarray(ofmap).ravel()
    saturated = np.count_nonzero((values == 127) | (values == -128))
    zero = np.count_nonzero(values == 0)
    return saturated / values.size, zero / values.size, len(np.unique(values))


def choose_requant(sums, target=100.0, percentile=90.0):
    # Scale so that most sums spread over the INT8 range and the tail saturates
    level = float(np.percentile(np.abs(sums), percentile))
    if level == 0.0:
        return 1, 0
    for shift in range(31, -1, -1):
        scale = int(round(target * (1 << shift) / level))
        if 1 <= scale <= 0xFFFF:
            return scale, shift
    return 0xFFFF, 0


def lane_load(layer):
    # Lane cycles per column (4 MACs an entry) against array cycles per column
    worst_pair = 0.0
    worst_column = 0.0
    for lanes in layer.lane_lists():
        for lane in lanes:
            pairs = [decode_entry(entry)[0] // 2 for entry in lane]
            for kp in set(pairs):
                worst_pair = max(worst_pair, 4 * pairs.count(kp) / STEP_CYCLES)
            worst_column = max(worst_column, 4 * len(lane) / (STEP_CYCLES * layer.out_channels // 2))
    return worst_pair, worst_column


def throughput_figures(layer):
    ideal = layer.macs / ARRAY_MACS_PER_CYCLE
    allowed = int(ideal / THROUGHPUT_SHARE)
    limit = ARRAY_MACS_PER_CYCLE * THROUGHPUT_SHARE
    return layer.macs, ideal, allowed, limit


def random_layer(rng, width, row_groups, out_channels, outlier_share):
    ifmap = rng.integers(-128, 128, size=(INPUT_CHANNELS, ROWS_PER_GROUP * row_groups, width))
    weights = rng.integers(-128, 128, size=(out_channels, INPUT_CHANNELS, 3, 3))
    count = int(round(outlier_share * weights.size))
    positions = rng.choice(weights.size, size=count, replace=False)
    weights.flat[positions] = outlier_values(rng, count)
    return ifmap, weights


def outlier_values(rng, count):
    large = rng.random(count) < 0.1
    magnitude = np.where(large, rng.integers(2048, 32768, count), rng.integers(129, 2048, count))
    sign = rng.choice(np.array([-1, 1]), count)
    return sign * magnitude


def self_test():
    # Check requantization on hand-worked sums
    print("model: requantization examples")
    examples = [
        (1000, 3, 4, False, 127),
        (-5, 1, 1, False, -2),
        (-6, 1, 2, False, -1),
        (7, 1, 1, False, 4),
        (-300, 1, 0, False, -128),
        (-300, 1, 0, True, 0),
        (200, 0xFFFF, 31, False, 0),
        (1 << 30, 0xFFFF, 31, False, 127),
        (-40000, 0xFFFF, 31, False, -1),
    ]
    for s, scale, shift, relu, expected in examples:
        seen = int(requantize(np.array([s]), scale, shift, relu)[0])
        if seen != expected:
            raise ValueError("requantize(%d, %d, %d, %d) gave %d, expected %d" % (s, scale, shift, relu, seen, expected))

    # Check the word format against hand-packed bytes
    print("model: activation word format")
    feature_map = np.zeros((2, 4, 1), dtype=np.int64)
    feature_map[1, 3, 0] = -1
    feature_map[0, 0, 0] = 5
    if pack_map(feature_map) != [0xFF00000000000005]:
        raise ValueError("activation word format")

    # Check the reference layer and its figures
    print("model: reference layer, seed 1")
    rng = np.random.default_rng(1)
    ifmap, weights = random_layer(rng, 16, 4, 16, 0.10)
    layer = Layer(ifmap, weights)
    layer.scale, layer.shift = choose_requant(check_layer(layer))
    macs, ideal, allowed, limit = throughput_figures(layer)
    print("model: %d MACs, %d cycles at 64 MACs a cycle, %d cycles allowed, limit %.1f MACs a cycle"
          % (macs, ideal, allowed, limit))
    if macs != 589824 or ideal != 9216 or allowed != 10842 or abs(limit - 54.4) > 1e-9:
        raise ValueError("reference figures")
    saturated, zero, distinct = spread(layer.ofmap())
    print("model: %d outliers, SCALE %d, SHIFT %d, %.1f%% saturated, %.1f%% zero, %d values"
          % (layer.outliers, layer.scale, layer.shift, 100 * saturated, 100 * zero, distinct))
    worst_pair, worst_column = lane_load(layer)
    print("model: lane load %.2f of a column, %.2f of a step at worst" % (worst_column, worst_pair))
    print("model: self-test passed")


if __name__ == "__main__":
    try:
        self_test()
    except ValueError as error:
        print("model: FAIL %s" % error)
        sys.exit(1)
