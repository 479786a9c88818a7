#!/usr/bin/env python3
"""Bit-exact reference model of the Mamore-FBC framebuffer compressor."""

import argparse
import sys
from dataclasses import dataclass, field

COUNT_BITS = 20
COUNT_MAX = (1 << COUNT_BITS) - 1
ADDRESS_MASK = (1 << 40) - 1
BEAT_MASK = (1 << 128) - 1
PIXEL_MASK = 0xFFFFFFFF
SUBBLOCKS = 16
RAW_BEATS = 16

CODING_RAW = 0
CODING_PALETTE = 1
CODING_DELTA = 2
CODING_NAMES = {CODING_RAW: "raw", CODING_PALETTE: "palette", CODING_DELTA: "delta"}

# Bits of the CODING register, the restriction that a frame takes with its bases
PALETTE_OFF = 1
DELTA_OFF = 2

KIND_HEADER = 1
KIND_BEAT = 2
KIND_END = 3


def index_bits(entries):
    return max(1, (entries - 1).bit_length())


def record_beats(entries):
    return (entries + 3) // 4


def class_widths(entries):
    return (0, 1, 2, index_bits(entries))


# Block geometry

def subblock_pixels(tdata):
    return [(tdata >> (32 * k)) & PIXEL_MASK for k in range(4)]


def pixel_position(subblock, k):
    return 2 * (subblock % 4) + (k % 2), 2 * (subblock // 4) + (k // 2)


ARRIVAL_ORDER = [pixel_position(s, k) for s in range(SUBBLOCKS) for k in range(4)]


def beats_to_image(beats):
    image = [[0] * 8 for _ in range(8)]
    for s, tdata in enumerate(beats):
        for k, pixel in enumerate(subblock_pixels(tdata)):
            x, y = pixel_position(s, k)
            image[y][x] = pixel
    return image


def image_to_beats(image):
    beats = []
    for s in range(SUBBLOCKS):
        tdata = 0
        for k in range(4):
            x, y = pixel_position(s, k)
            tdata |= (image[y][x] & PIXEL_MASK) << (32 * k)
        beats.append(tdata)
    return beats


def channel(pixel, c):
    return (pixel >> (8 * c)) & 0xFF


def pack_pixel(red, green, blue, alpha):
    return (red & 0xFF) | (green & 0xFF) << 8 | (blue & 0xFF) << 16 | (alpha & 0xFF) << 24


# Bit streams

class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, width):
        if width:
            self.value |= (value & ((1 << width) - 1)) << self.length
            self.length += width

    def beats(self):
        count = (self.length + 127) // 128
        return [(self.value >> (128 * b)) & BEAT_MASK for b in range(count)]


class BitReader:
    def __init__(self, beats):
        self.value = 0
        for b, beat in enumerate(beats):
            self.value |= beat << (128 * b)
        self.position = 0

    def get(self, width):
        field_value = (self.value >> self.position) & ((1 << width) - 1)
        self.position += width
        return field_value


# Frequency collector

@dataclass
class CollectorEvent:
    sample: int
    pixel: int
    hit: bool
    entry: int


class Collector:
    def __init__(self, entries):
        self.entries = entries
        self.clear()

    def clear(self):
        self.valid = [False] * self.entries
        self.value = [0] * self.entries
        self.count = [0] * self.entries
        self.samples = 0
        cleared = self.snapshot()
        self.history = [cleared, cleared]

    def snapshot(self):
        return tuple(self.valid), tuple(self.count)

    def search(self, table):
        valid, count = table
        for entry in range(self.entries):
            if not valid[entry]:
                return entry
        return min(range(self.entries), key=lambda entry: (count[entry], entry))

    def sample(self, pixel):
        seen = self.snapshot()

        # The victim comes from the table as the sample two back saw it.
        victim = self.search(self.history[0])

        hit_entry = None
        for entry in range(self.entries):
            if self.valid[entry] and self.value[entry] == pixel:
                hit_entry = entry
                break

        if hit_entry is not None:
            self.count[hit_entry] = min(self.count[hit_entry] + 1, COUNT_MAX)
            event = CollectorEvent(self.samples, pixel, True, hit_entry)
        else:
            self.valid[victim] = True
            self.value[victim] = pixel
            self.count[victim] = 1
            event = CollectorEvent(self.samples, pixel, False, victim)

        self.history = [self.history[1], seen]
        self.samples += 1
        return event

    def table(self):
        return [(self.valid[e], self.value[e], self.count[e]) for e in range(self.entries)]

    def rank(self):
        order = sorted(range(self.entries),
                       key=lambda e: (not self.valid[e], -self.count[e], e))
        return [(self.valid[e], self.value[e] if self.valid[e] else 0) for e in order]


def empty_palette(entries):
    return [(False, 0)] * entries


# Palette coding

def subblock_class(indices):
    largest = max(indices)
    if largest < 1:
        return 0
    if largest < 2:
        return 1
    if largest < 4:
        return 2
    return 3


def palette_encode(beats, palette):
    lookup = {value: j for j, (valid, value) in enumerate(palette) if valid}
    widths = class_widths(len(palette))
    indices = []
    classes = []
    codable = True
    for tdata in beats:
        pixel_indices = []
        hit = True
        for pixel in subblock_pixels(tdata):
            if pixel in lookup:
                pixel_indices.append(lookup[pixel])
            else:
                pixel_indices.append(0)
                hit = False
        indices.append(pixel_indices)
        classes.append(subblock_class(pixel_indices) if hit else 3)
        codable = codable and hit

    stream = BitWriter()
    for pixel_indices, subblock_class_value in zip(indices, classes):
        for index in pixel_indices:
            stream.put(index, widths[subblock_class_value])
    bits = 4 * sum(widths[c] for c in classes)
    return codable, classes, indices, bits, stream.beats()


# Delta coding

def signed_residual(current, predicted):
    difference = (current - predicted) & 0xFF
    return difference - 256 if difference >= 128 else difference


def signed_width(values):
    for width in range(9):
        if width == 0:
            if all(v == 0 for v in values):
                return 0
        elif all(-(1 << (width - 1)) <= v < (1 << (width - 1)) for v in values):
            return width
    return 8


def predictor(image, x, y):
    if x > 0:
        return image[y][x - 1]
    return image[y - 1][x]


def delta_residuals(image):
    residuals = []
    for x, y in ARRIVAL_ORDER[1:]:
        predicted = predictor(image, x, y)
        current = image[y][x]
        residuals.append([signed_residual(channel(current, c), channel(predicted, c))
                          for c in range(4)])
    return residuals


def delta_encode(beats):
    image = beats_to_image(beats)
    residuals = delta_residuals(image)
    widths = [signed_width([r[c] for r in residuals]) for c in range(4)]

    stream = BitWriter()
    stream.put(image[0][0], 32)
    for pixel_residuals in residuals:
        for c in range(4):
            stream.put(pixel_residuals[c], widths[c])
    bits = 32 + 63 * sum(widths)
    return widths, bits, stream.beats()


# Mode choice and metadata

def beats_for(bits):
    return (bits + 127) // 128


def metadata_word(coding, beats, generation, classes, widths):
    word = coding | beats << 2 | generation << 7
    if coding == CODING_PALETTE:
        for s, subblock_class_value in enumerate(classes):
            word |= subblock_class_value << (8 + 2 * s)
    elif coding == CODING_DELTA:
        for c, width in enumerate(widths):
            word |= width << (8 + 4 * c)
    return word


@dataclass
class BlockResult:
    number: int
    frame: int
    index: int
    generation: int
    coding: int
    beats: int
    metadata: int
    classes: list
    widths: list
    palette_codable: bool
    palette_beats: int
    delta_beats: int
    payload: list


def encode_block(beats, palette, generation, restriction=0):
    codable, classes, _, palette_bits, palette_payload = palette_encode(beats, palette)
    widths, delta_bits, delta_payload = delta_encode(beats)
    palette_beats = beats_for(palette_bits)
    delta_beats = beats_for(delta_bits)
    palette_allowed = not restriction & PALETTE_OFF
    delta_allowed = not restriction & DELTA_OFF

    if (palette_allowed and codable and palette_beats < RAW_BEATS
            and (palette_beats <= delta_beats or not delta_allowed)):
        coding, payload = CODING_PALETTE, palette_payload
    elif delta_allowed and delta_beats < RAW_BEATS:
        coding, payload = CODING_DELTA, delta_payload
    else:
        coding, payload = CODING_RAW, list(beats)

    metadata = metadata_word(coding, len(payload), generation, classes, widths)
    return coding, payload, metadata, classes, widths, codable, palette_beats, delta_beats


# AXI writes

@dataclass
class Bases:
    """A committed set: the three bases and the CODING restriction that travel together."""
    palette_base: int
    meta_base: int
    data_base: int
    coding: int = 0

    def aligned(self):
        return Bases(self.palette_base & ADDRESS_MASK & ~0xFF,
                     self.meta_base & ADDRESS_MASK & ~0x7,
                     self.data_base & ADDRESS_MASK & ~0xFF,
                     self.coding & (PALETTE_OFF | DELTA_OFF))


@dataclass
class Write:
    kind: str
    address: int
    beats: list
    frame: int
    block: int = None

    @property
    def length(self):
        return len(self.beats) - 1


def palette_record(palette, address, frame):
    beats = []
    for b in range(record_beats(len(palette))):
        data = 0
        for word in range(4):
            j = 4 * b + word
            if j < len(palette):
                data |= palette[j][1] << (32 * word)
        beats.append((0xFFFF, data))
    return Write("palette", address, beats, frame)


def metadata_write(metadata, index, bases, frame, number):
    address = (bases.meta_base + 8 * index) & ADDRESS_MASK
    # The byte lanes follow address bit 3, as AXI4 places a narrow word in its beat.
    if address & 8:
        beat = (0xFF00, metadata << 64)
    else:
        beat = (0x00FF, metadata)
    return Write("meta", address, [beat], frame, number)


# Whole stream

@dataclass
class Result:
    entries: int
    blocks: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    palettes: list = field(default_factory=list)
    tables: list = field(default_factory=list)
    next_palette: list = None


class Model:
    def __init__(self, entries=32):
        if not 16 <= entries <= 48:
            raise ValueError(f"palette entries {entries} outside 16 to 48")
        self.entries = entries
        self.reset()

    def reset(self):
        self.collector = Collector(self.entries)
        self.palette = empty_palette(self.entries)
        self.result = Result(self.entries)
        self.frame = -1
        self.generation = 0
        self.frame_open = False
        self.bases = None

    def push_block(self, index, beats, frame_end, frame_bases):
        if len(beats) != SUBBLOCKS:
            raise ValueError("a block has 16 sub-block beats")

        # Frame start
        if not self.frame_open:
            self.frame += 1
            if self.frame > 0:
                self.generation ^= 1
            if self.frame >= len(frame_bases):
                raise ValueError(f"no bases for frame {self.frame}")
            self.bases = frame_bases[self.frame].aligned()
            self.frame_open = True
            self.result.palettes.append(list(self.palette))
            self.result.writes.append(
                palette_record(self.palette, self.bases.palette_base, self.frame))

        for tdata in beats:
            pixel = subblock_pixels(tdata)[self.collector.samples % 4]
            self.collector.sample(pixel)

        number = len(self.result.blocks)
        (coding, payload, metadata, classes, widths,
         codable, palette_beats, delta_beats) = encode_block(beats, self.palette, self.generation,
                                                             self.bases.coding)
        block = BlockResult(number, self.frame, index, self.generation, coding, len(payload),
                            metadata, classes, widths, codable, palette_beats, delta_beats,
                            payload)
        self.result.blocks.append(block)

        # Payload then metadata
        if payload:
            address = (self.bases.data_base + 256 * index) & ADDRESS_MASK
            self.result.writes.append(
                Write("payload", address, [(0xFFFF, beat) for beat in payload],
                      self.frame, number))
        self.result.writes.append(metadata_write(metadata, index, self.bases, self.frame, number))

        # Frame end
        if frame_end:
            self.result.tables.append(self.collector.table())
            self.palette = self.collector.rank()
            self.collector.clear()
            self.frame_open = False
        return block


def split_blocks(stimulus):
    if len(stimulus) % SUBBLOCKS:
        raise ValueError("the stimulus ends inside a block")
    blocks = []
    for first in range(0, len(stimulus), SUBBLOCKS):
        tuser = stimulus[first][0]
        beats = [tdata for _, tdata in stimulus[first:first + SUBBLOCKS]]
        blocks.append((tuser & 0xFFFFFF, beats, bool(tuser >> 24 & 1)))
    return blocks


def run(stimulus, frame_bases, entries=32):
    """Model a stream of (tuser, tdata) beats from reset, with one Bases per frame."""
    model = Model(entries)
    for index, beats, frame_end in split_blocks(stimulus):
        model.push_block(index, beats, frame_end, frame_bases)
    model.result.next_palette = list(model.palette)
    return model.result


# Round trip through the memory image

def apply_write(memory, write):
    start = write.address & ~0xF
    offset = write.address & 0xF
    errors = []
    for b, (strobe, data) in enumerate(write.beats):
        for lane in range(16):
            if not strobe >> lane & 1:
                continue
            if b == 0 and lane < offset:
                errors.append(f"strobe lane {lane} below the address {write.address:#x}")
            memory[(start + 16 * b + lane) & ADDRESS_MASK] = (data >> (8 * lane)) & 0xFF
    return errors


def read_memory(memory, address, size):
    value = 0
    for byte in range(size):
        location = (address + byte) & ADDRESS_MASK
        if location not in memory:
            raise KeyError(f"byte {location:#x} never written")
        value |= memory[location] << (8 * byte)
    return value


def decode_palette_payload(payload, classes, palette_words, entries):
    widths = class_widths(entries)
    reader = BitReader(payload)
    beats = []
    for s in range(SUBBLOCKS):
        tdata = 0
        for k in range(4):
            index = reader.get(widths[classes[s]])
            tdata |= palette_words[index] << (32 * k)
        beats.append(tdata)
    return beats


def decode_delta_payload(payload, widths):
    reader = BitReader(payload)
    image = [[None] * 8 for _ in range(8)]
    image[0][0] = reader.get(32)
    for x, y in ARRIVAL_ORDER[1:]:
        predicted = image[y][x - 1] if x > 0 else image[y - 1][x]
        pixel = 0
        for c in range(4):
            residual = reader.get(widths[c])
            if widths[c] and residual >> (widths[c] - 1):
                residual -= 1 << widths[c]
            pixel |= ((channel(predicted, c) + residual) & 0xFF) << (8 * c)
        image[y][x] = pixel
    return image_to_beats(image)


def decode_block(metadata, payload, palette_words, entries):
    coding = metadata & 3
    if coding == CODING_RAW and len(payload) == RAW_BEATS:
        return list(payload)
    if coding == CODING_PALETTE:
        classes = [metadata >> (8 + 2 * s) & 3 for s in range(SUBBLOCKS)]
        return decode_palette_payload(payload, classes, palette_words, entries)
    if coding == CODING_DELTA:
        widths = [metadata >> (8 + 4 * c) & 0xF for c in range(4)]
        return decode_delta_payload(payload, widths)
    return None


def round_trip_errors(stimulus, frame_bases, writes, entries=32):
    """Decode every block from the writes alone and compare it with the stimulus."""
    errors = []
    memory = {}
    pending = list(writes)
    frame = -1
    frame_open = False
    bases = None
    expected_generation = 0

    def take(where):
        if not pending:
            raise IndexError(f"writes end before {where}")
        write = pending.pop(0)
        errors.extend(f"{where}: {e}" for e in apply_write(memory, write))
        return write

    try:
        for number, (index, beats, frame_end) in enumerate(split_blocks(stimulus)):
            where = f"block {number} (index {index:#x})"
            if not frame_open:
                frame += 1
                if frame > 0:
                    expected_generation ^= 1
                bases = frame_bases[frame].aligned()
                frame_open = True
                record = take(f"frame {frame} palette record")
                if (record.address != bases.palette_base
                        or len(record.beats) != record_beats(entries)):
                    errors.append(f"frame {frame}: palette record at {record.address:#x} "
                                  f"with {len(record.beats)} beats")
            palette_words = [read_memory(memory, bases.palette_base + 4 * j, 4)
                             for j in range(entries)]

            data_address = (bases.data_base + 256 * index) & ADDRESS_MASK
            meta_address = (bases.meta_base + 8 * index) & ADDRESS_MASK
            write = take(where)
            payload_beats = 0
            if write.address == data_address and write.address != meta_address:
                payload_beats = len(write.beats)
                if any(strobe != 0xFFFF for strobe, _ in write.beats):
                    errors.append(f"{where}: payload strobes not all set")
                write = take(f"{where} metadata")
            if write.address != meta_address or len(write.beats) != 1:
                errors.append(f"{where}: metadata write at {write.address:#x}, "
                              f"expected {meta_address:#x}")
                continue
            expected_strobe = 0xFF00 if meta_address & 8 else 0x00FF
            if write.beats[0][0] != expected_strobe:
                errors.append(f"{where}: metadata strobe {write.beats[0][0]:#06x}")

            metadata = read_memory(memory, meta_address, 8)
            coding = metadata & 3
            beat_count = metadata >> 2 & 0x1F
            if metadata >> 7 & 1 != expected_generation:
                errors.append(f"{where}: generation bit {metadata >> 7 & 1}")
            if beat_count != payload_beats:
                errors.append(f"{where}: metadata says {beat_count} beats, burst has "
                              f"{payload_beats}")
            payload = [read_memory(memory, data_address + 16 * b, 16)
                       for b in range(beat_count)]

            decoded = decode_block(metadata, payload, palette_words, entries)
            if decoded is None:
                errors.append(f"{where}: coding {coding} with {beat_count} beats")
                continue
            barred = {CODING_PALETTE: PALETTE_OFF, CODING_DELTA: DELTA_OFF}.get(coding, 0)
            if bases.coding & barred:
                errors.append(f"{where}: {CODING_NAMES[coding]} coding under CODING {bases.coding}")
            if decoded != beats:
                errors.append(f"{where}: {CODING_NAMES[coding]} payload decodes to other pixels")

            if frame_end:
                frame_open = False
    except (IndexError, KeyError) as problem:
        errors.append(str(problem))

    if pending:
        errors.append(f"{len(pending)} writes left after the last block")
    return errors


# Surface read-back

@dataclass
class SurfaceBlock:
    index: int
    coding: int
    generation: int
    frame: int
    pixels: list
    stale: bool


@dataclass
class Surface:
    record_frame: int
    palette_words: list
    blocks: list

    def stale_blocks(self):
        return [block.index for block in self.blocks if block.stale]


def writing_frame(frames, address, size):
    owners = {frames[(address + byte) & ADDRESS_MASK] for byte in range(size)}
    return owners.pop() if len(owners) == 1 else None


def decode_surface(writes, bases, block_count, entries=32):
    """Decode blocks 0 to block_count - 1 of one surface from the memory that the writes leave.

    A palette-coded block is stale when the frame that last wrote its metadata word is not the
    frame that last wrote the palette record at the surface's palette base, because it then
    decodes with a palette that did not code it.
    """
    memory = {}
    frames = {}
    for write in writes:
        written = {}
        apply_write(written, write)
        memory.update(written)
        frames.update(dict.fromkeys(written, write.frame))

    bases = bases.aligned()
    palette_words = [read_memory(memory, bases.palette_base + 4 * j, 4) for j in range(entries)]
    record_frame = writing_frame(frames, bases.palette_base, 4 * entries)

    blocks = []
    for index in range(block_count):
        meta_address = (bases.meta_base + 8 * index) & ADDRESS_MASK
        data_address = (bases.data_base + 256 * index) & ADDRESS_MASK
        metadata = read_memory(memory, meta_address, 8)
        coding = metadata & 3
        beat_count = metadata >> 2 & 0x1F
        payload = [read_memory(memory, data_address + 16 * b, 16) for b in range(beat_count)]
        pixels = decode_block(metadata, payload, palette_words, entries)
        if pixels is None:
            raise ValueError(f"block {index}: coding {coding} with {beat_count} beats")

        frame = writing_frame(frames, meta_address, 8)
        stale = coding == CODING_PALETTE and (frame is None or frame != record_frame)
        blocks.append(SurfaceBlock(index, coding, metadata >> 7 & 1, frame, pixels, stale))
    return Surface(record_frame, palette_words, blocks)


# Vector files

def stimulus_lines(stimulus):
    return [f"{(tuser << 128) | tdata:039x}" for tuser, tdata in stimulus]


def write_lines(writes):
    lines = []
    for write in writes:
        lines.append(f"{KIND_HEADER << 192 | write.length << 184 | write.address << 144:049x}")
        for strobe, data in write.beats:
            lines.append(f"{KIND_BEAT << 192 | strobe << 128 | data:049x}")
    lines.append(f"{KIND_END << 192:049x}")
    return lines


# CODING sits above the bases, so a line of a frame without a restriction keeps its 30 digits
def config_lines(frame_bases):
    return [f"{b.coding << 120 | b.palette_base << 80 | b.meta_base << 40 | b.data_base:030x}"
            for b in frame_bases]


def coding_lines(blocks):
    return [f"{block.coding << 5 | block.beats:02x}" for block in blocks]


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_stimulus(path):
    return [(word >> 128, word & BEAT_MASK) for word in read_hex(path)]


def read_config(path):
    mask = ADDRESS_MASK
    return [Bases(word >> 80 & mask, word >> 40 & mask, word & mask, word >> 120 & 3)
            for word in read_hex(path)]


def save_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Model the compressor on a stimulus file.")
    parser.add_argument("stim", help="stimulus, one {tuser, tdata} beat a line")
    parser.add_argument("config", help="committed sets, one {coding, palette, meta, data} line a "
                                       "frame")
    parser.add_argument("--entries", type=int, default=32, help="palette entries")
    parser.add_argument("--writes", help="write the expected AXI writes here")
    parser.add_argument("--codings", help="write the per-block codings here")
    parser.add_argument("--compare", help="compare the writes with this file")
    parser.add_argument("--quiet", action="store_true", help="no per-block listing")
    args = parser.parse_args(argv)

    stimulus = read_stimulus(args.stim)
    frame_bases = read_config(args.config)
    result = run(stimulus, frame_bases, args.entries)

    if not args.quiet:
        print("block frame index    gen coding  beats metadata")
        for block in result.blocks:
            print(f"{block.number:5d} {block.frame:5d} {block.index:06x} {block.generation:5d} "
                  f"{CODING_NAMES[block.coding]:7s} {block.beats:5d} {block.metadata:010x}")

    if args.writes:
        save_lines(args.writes, write_lines(result.writes))
    if args.codings:
        save_lines(args.codings, coding_lines(result.blocks))

    status = 0
    errors = round_trip_errors(stimulus, frame_bases, result.writes, args.entries)
    for error in errors:
        print(f"round trip: {error}", file=sys.stderr)
    if errors:
        status = 1

    if args.compare:
        expected = [f"{word:049x}" for word in read_hex(args.compare)]
        produced = write_lines(result.writes)
        for line, (want, got) in enumerate(zip(expected, produced)):
            if want != got:
                print(f"{args.compare}: line {line + 1} differs\n  file  {want}\n  model {got}",
                      file=sys.stderr)
                status = 1
                break
        if len(expected) != len(produced):
            print(f"{args.compare}: {len(expected)} lines, model gives {len(produced)}",
                  file=sys.stderr)
            status = 1

    print(f"{len(result.blocks)} blocks, {len(result.writes)} writes, "
          f"{len(errors)} round-trip errors")
    return status


if __name__ == "__main__":
    sys.exit(main())
