"""Hand-worked cases for the reference model."""

import pytest

import fbc_model as fbc


def solid(pixel):
    return [[pixel] * 8 for _ in range(8)]


def stimulus_block(index, image, frame_end=False):
    tuser = index | int(frame_end) << 24
    return [(tuser, beat) for beat in fbc.image_to_beats(image)]


def header(write):
    return write.kind, write.address, write.length


BASES = fbc.Bases(palette_base=0x1000, meta_base=0x2000, data_base=0x10000)


# Solid block, first and second frame

def test_solid_block_is_delta_then_zero_beat_palette():
    colour = fbc.pack_pixel(0x10, 0x20, 0x40, 0x80)
    assert colour == 0x80402010
    later = fbc.Bases(palette_base=0x1100, meta_base=0x2100, data_base=0x20000)
    stimulus = stimulus_block(2, solid(colour), True) + stimulus_block(2, solid(colour), True)

    result = fbc.run(stimulus, [BASES, later])

    first, second = result.blocks
    assert (first.coding, first.beats, first.metadata) == (fbc.CODING_DELTA, 1, 0x06)
    assert first.widths == [0, 0, 0, 0]
    assert (second.coding, second.beats, second.metadata) == (fbc.CODING_PALETTE, 0, 0x81)
    assert second.classes == [0] * 16

    writes = result.writes
    assert [header(w) for w in writes] == [
        ("palette", 0x1000, 7),
        ("payload", 0x10200, 0),
        ("meta", 0x2010, 0),
        ("palette", 0x1100, 7),
        ("meta", 0x2110, 0),
    ]
    assert writes[0].beats == [(0xFFFF, 0)] * 8
    assert writes[1].beats == [(0xFFFF, 0x80402010)]
    assert writes[2].beats == [(0x00FF, 0x06)]
    assert writes[3].beats == [(0xFFFF, 0x80402010)] + [(0xFFFF, 0)] * 7
    assert writes[4].beats == [(0x00FF, 0x81)]
    assert fbc.round_trip_errors(stimulus, [BASES, later], writes) == []


def test_first_frame_never_palette_codes():
    colour = 0x11223344
    stimulus = stimulus_block(0, solid(colour)) + stimulus_block(1, solid(colour), True)
    result = fbc.run(stimulus, [BASES])
    assert [b.palette_codable for b in result.blocks] == [False, False]
    assert [b.coding for b in result.blocks] == [fbc.CODING_DELTA] * 2
    assert result.palettes == [[(False, 0)] * 32]
    assert result.next_palette[0] == (True, colour)
    assert result.next_palette[1:] == [(False, 0)] * 31


# Delta coding

def test_gradient_widths_and_bits():
    # R rises by 3 to the right, G by 5 downward, B = 7, A = 255.
    image = [[fbc.pack_pixel(3 * x, 5 * y, 7, 255) for x in range(8)] for y in range(8)]
    result = fbc.run(stimulus_block(0, image, True), [BASES])
    block = result.blocks[0]

    # R residuals {0, 3} need 3 bits and G {0, 5} need 4, so 32 + 63 * 7 = 473 bits
    assert block.widths == [3, 4, 0, 0]
    assert block.delta_beats == 4
    assert (block.coding, block.beats) == (fbc.CODING_DELTA, 4)
    assert block.metadata == 0x2 | 4 << 2 | 3 << 8 | 4 << 12 == 0x4312

    # verbatim (0,0), then (1,0) R+3, (0,1) G+5, (1,1) R+3, (2,0) R+3
    expected = 0xFF070000 | 3 << 32 | (5 << 3) << 39 | 3 << 46 | 3 << 53
    assert block.payload[0] & ((1 << 60) - 1) == expected


def test_falling_gradient_uses_twos_complement_fields():
    # R falls by 2 to the right, G rises by 1 downward.
    image = [[fbc.pack_pixel(250 - 2 * x, 100 + y, 0, 0) for x in range(8)] for y in range(8)]
    block = fbc.run(stimulus_block(0, image, True), [BASES]).blocks[0]

    # -2 fits 2 bits, +1 fits 2 bits but not 1, so 32 + 63 * 4 = 284 bits
    assert block.widths == [2, 2, 0, 0]
    assert block.beats == 3
    assert block.metadata == 0x220E
    first_pixel = fbc.pack_pixel(250, 100, 0, 0)
    assert block.payload[0] & 0xFFFFFFFFFF == first_pixel | 0b0010 << 32 | 0b0100 << 36


def test_checkerboard_is_raw():
    # Every residual is 0x80 in every channel, so delta needs 32 + 63 * 32 = 2048 bits.
    image = [[0x80808080 if (x + y) % 2 else 0 for x in range(8)] for y in range(8)]
    stimulus = stimulus_block(0, image, True)
    block = fbc.run(stimulus, [BASES]).blocks[0]
    assert block.widths == [8, 8, 8, 8]
    assert block.delta_beats == 16
    assert (block.coding, block.beats, block.metadata) == (fbc.CODING_RAW, 16, 16 << 2)
    assert block.payload == [tdata for _, tdata in stimulus]


# Palette coding

def test_class_thresholds_and_bit_order():
    palette = [(True, 100 + j) for j in range(32)]
    subblocks = [[0, 0, 0, 0], [1, 0, 0, 1], [3, 2, 0, 1], [4, 31, 0, 7]] + [[0] * 4] * 12
    beats = []
    for indices in subblocks:
        beats.append(sum((100 + index) << (32 * k) for k, index in enumerate(indices)))

    codable, classes, _, bits, payload = fbc.palette_encode(beats, palette)

    assert codable
    assert classes == [0, 1, 2, 3] + [0] * 12
    assert bits == 4 * (0 + 1 + 2 + 5)
    second = 0b1001
    third = 3 | 2 << 2 | 0 << 4 | 1 << 6
    fourth = 4 | 31 << 5 | 0 << 10 | 7 << 15
    assert payload == [second | third << 4 | fourth << 12]


def test_pixel_outside_palette_blocks_palette_coding():
    palette = [(True, 100 + j) for j in range(4)] + [(False, 0)] * 28
    beats = [100 | 101 << 32 | 100 << 64 | 101 << 96] * 16
    beats[5] = 100 | 0 << 32 | 100 << 64 | 100 << 96
    codable, classes, indices, _, _ = fbc.palette_encode(beats, palette)
    assert not codable
    assert classes[4] == 1
    assert classes[5] == 3
    assert indices[5] == [0, 0, 0, 0]


def test_palette_wins_tie_with_delta():
    background = fbc.pack_pixel(0x31, 0x30, 0x30, 0xFF)
    darker = fbc.pack_pixel(0x30, 0x30, 0x30, 0xFF)
    step = [[background if x < 4 else darker for x in range(8)] for y in range(8)]
    stimulus = (stimulus_block(0, solid(background))
                + stimulus_block(1, solid(darker), True)
                + stimulus_block(2, step, True))

    result = fbc.run(stimulus, [BASES, BASES])

    # 16 samples each, tie broken by table entry
    assert result.palettes[1][:3] == [(True, background), (True, darker), (False, 0)]

    block = result.blocks[2]
    # Delta: R residual -1 once a row, width 1, 32 + 63 = 95 bits.
    # Palette: right-hand sub-blocks are class 1, 8 * 4 = 32 bits.
    assert block.widths == [1, 0, 0, 0]
    assert (block.delta_beats, block.palette_beats) == (1, 1)
    assert (block.coding, block.beats) == (fbc.CODING_PALETTE, 1)
    assert block.metadata == 1 | 1 << 2 | 1 << 7 | 0x50505050 << 8
    assert block.payload == [0xFFFFFFFF]


# Collector

def feed(collector, pixels):
    return [collector.sample(pixel) for pixel in pixels]


def test_ranking_orders_count_then_entry():
    collector = fbc.Collector(16)
    a, b, c, d = 0x30, 0x20, 0x10, 0x40
    feed(collector, [a, a, a, b, b, b, c, c, c, d, d, d, d])

    # Misses at samples 0, 3, 6 and 9 are three apart, so each sees the one before.
    assert collector.table()[:5] == [(True, a, 3), (True, b, 3), (True, c, 3), (True, d, 4),
                                     (False, 0, 0)]
    assert collector.rank() == [(True, d), (True, a), (True, b), (True, c)] + [(False, 0)] * 12


def test_back_to_back_misses_overwrite():
    collector = fbc.Collector(4)
    events = feed(collector, [0xA, 0xB, 0xC, 0xD, 0xE, 0xF, 0x7])

    # Victims from the table two samples back: 0, 0, 0, 1, 1, 1, 2
    assert [(e.hit, e.entry) for e in events] == [(False, 0), (False, 0), (False, 0),
                                                  (False, 1), (False, 1), (False, 1),
                                                  (False, 2)]
    assert collector.table() == [(True, 0xC, 1), (True, 0xF, 1), (True, 0x7, 1), (False, 0, 0)]


def test_hit_on_entry_written_one_sample_before():
    collector = fbc.Collector(4)
    events = feed(collector, [0x55, 0x55])
    assert [(e.hit, e.entry) for e in events] == [(False, 0), (True, 0)]
    assert collector.table()[0] == (True, 0x55, 2)


def test_replacement_uses_least_count_two_samples_back():
    collector = fbc.Collector(4)
    a, b, c, d, e, f, g = 1, 2, 3, 4, 5, 6, 7
    feed(collector, [a, a, a, b, b, b, c, c, c, d, d, d])
    assert [count for _, _, count in collector.table()] == [3, 3, 3, 3]

    # A and B reach 4, but E and F still see the counts from two samples back.
    events = feed(collector, [a, b, e, f, g])
    assert [(ev.hit, ev.entry) for ev in events] == [(True, 0), (True, 1), (False, 0),
                                                     (False, 1), (False, 2)]
    assert collector.table() == [(True, e, 1), (True, f, 1), (True, g, 1), (True, d, 3)]


def test_count_saturates():
    collector = fbc.Collector(4)
    collector.valid[0] = True
    collector.value[0] = 0x99
    collector.count[0] = (1 << 20) - 2
    feed(collector, [0x99, 0x99, 0x99])
    assert collector.count[0] == (1 << 20) - 1


def test_table_is_cleared_between_frames():
    first, second = 0x01010101, 0x02020202
    stimulus = (stimulus_block(0, solid(first), True)
                + stimulus_block(0, solid(second), True)
                + stimulus_block(0, solid(second), True))
    result = fbc.run(stimulus, [BASES] * 3)
    assert result.tables[1][0] == (True, second, 16)
    assert result.palettes[2][:2] == [(True, second), (False, 0)]
    assert [b.generation for b in result.blocks] == [0, 1, 0]


# Memory image

def test_addresses_and_strobes_for_odd_and_even_blocks():
    bases = fbc.Bases(palette_base=0xFF_FFFF_FF00, meta_base=0x00_0ABC_DE00,
                      data_base=0x12_3456_7800)
    checker = [[0x80808080 if (x + y) % 2 else 0 for x in range(8)] for y in range(8)]
    stimulus = stimulus_block(5, checker) + stimulus_block(6, solid(0x12345678), True)

    writes = fbc.run(stimulus, [bases]).writes

    assert [header(w) for w in writes] == [
        ("palette", 0xFF_FFFF_FF00, 7),
        ("payload", 0x12_3456_7D00, 15),
        ("meta", 0x00_0ABC_DE28, 0),
        ("payload", 0x12_3456_7E00, 0),
        ("meta", 0x00_0ABC_DE30, 0),
    ]
    assert writes[1].beats == [(0xFFFF, tdata) for _, tdata in stimulus[:16]]
    assert writes[2].beats == [(0xFF00, (16 << 2) << 64)]
    assert writes[4].beats == [(0x00FF, 0x06)]


def test_addresses_wrap_at_40_bits():
    bases = fbc.Bases(palette_base=0x1000, meta_base=0xFF_FFFF_FFF0, data_base=0xFF_FFFF_FF00)
    stimulus = stimulus_block(2, solid(7), True)
    writes = fbc.run(stimulus, [bases]).writes
    assert [header(w) for w in writes] == [("palette", 0x1000, 7), ("payload", 0x100, 0),
                                           ("meta", 0x0, 0)]


def test_low_base_bits_are_ignored():
    bases = fbc.Bases(palette_base=0x10FF, meta_base=0x2007, data_base=0x300FF)
    writes = fbc.run(stimulus_block(0, solid(7), True), [bases]).writes
    assert [w.address for w in writes] == [0x1000, 0x30000, 0x2000]


# Vector files

def test_write_line_layout():
    write = fbc.Write("meta", 0x12_3456_7808, [(0xFF00, 0xABCD << 64)], 0)
    lines = fbc.write_lines([write])
    assert lines == [
        "1" + "00" + "1234567808" + "0000" + "0" * 32,
        "2" + "00" + "0000000000" + "ff00" + "000000000000abcd" + "0" * 16,
        "3" + "0" * 48,
    ]


def test_stimulus_line_layout():
    lines = fbc.stimulus_lines([(1 << 24 | 0x00ABCD, 0x1)])
    assert lines == ["1" + "00abcd" + "0" * 31 + "1"]
    assert len(lines[0]) == 39


# Round-trip check

def test_round_trip_detects_a_corrupted_beat():
    image = [[fbc.pack_pixel(3 * x, 5 * y, 7, 255) for x in range(8)] for y in range(8)]
    stimulus = stimulus_block(3, image, True)
    result = fbc.run(stimulus, [BASES])
    assert fbc.round_trip_errors(stimulus, [BASES], result.writes) == []

    payload = result.writes[1]
    strobe, data = payload.beats[2]
    payload.beats[2] = (strobe, data ^ 1 << 77)
    errors = fbc.round_trip_errors(stimulus, [BASES], result.writes)
    assert errors == ["block 0 (index 0x3): delta payload decodes to other pixels"]


def test_round_trip_detects_a_wrong_strobe():
    stimulus = stimulus_block(3, solid(9), True)
    result = fbc.run(stimulus, [BASES])
    result.writes[2].beats[0] = (0x00FF, result.writes[2].beats[0][1] >> 64)
    errors = fbc.round_trip_errors(stimulus, [BASES], result.writes)
    assert "block 0 (index 0x3): metadata strobe 0x00ff" in errors


def test_model_rejects_sizes_outside_range():
    with pytest.raises(ValueError):
        fbc.Model(15)
    with pytest.raises(ValueError):
        fbc.Model(49)


# Surface read-back after a redraw

BACKGROUND = 0x11223344
FOREGROUND = 0xEEDDCCBB
SURFACE_BLOCKS = 12
REDRAWN = 4
NEW_BASES = fbc.Bases(palette_base=0x5000, meta_base=0x6000, data_base=0x70000)


def frame_stimulus(images):
    last = len(images) - 1
    stimulus = []
    for index, image in enumerate(images):
        stimulus += stimulus_block(index, image, index == last)
    return stimulus


def left_columns(left, right):
    return [[left if x < 2 else right for x in range(8)] for _ in range(8)]


def redraw(redrawn, later_bases=BASES, extra_frames=0):
    # The first frame after reset codes no palette, so a short frame fills it first. That frame
    # samples mostly background and the surface frame mostly foreground, which swaps the first
    # two palette entries for the redraw.
    warm_up = [solid(BACKGROUND)] * 3 + [solid(FOREGROUND)]
    surface = [left_columns(BACKGROUND, FOREGROUND)] * SURFACE_BLOCKS
    update = [solid(FOREGROUND)] * redrawn
    stimulus = frame_stimulus(warm_up) + frame_stimulus(surface)
    stimulus += frame_stimulus(update) * (1 + extra_frames)
    frame_bases = [BASES, BASES] + [later_bases] * (1 + extra_frames)
    result = fbc.run(stimulus, frame_bases)

    assert result.palettes[1][:3] == [(True, BACKGROUND), (True, FOREGROUND), (False, 0)]
    assert result.palettes[2][:3] == [(True, FOREGROUND), (True, BACKGROUND), (False, 0)]
    surface_blocks = [b for b in result.blocks if b.frame == 1]
    assert [(b.coding, b.beats) for b in surface_blocks] == [(fbc.CODING_PALETTE, 1)] * 12
    return result, fbc.image_to_beats(surface[0]), fbc.image_to_beats(update[0])


def test_full_redraw_at_kept_bases_decodes_the_last_frame():
    result, _, update = redraw(SURFACE_BLOCKS)
    surface = fbc.decode_surface(result.writes, BASES, SURFACE_BLOCKS)
    assert surface.record_frame == 2
    assert [block.frame for block in surface.blocks] == [2] * SURFACE_BLOCKS
    assert [block.pixels for block in surface.blocks] == [update] * SURFACE_BLOCKS
    assert surface.stale_blocks() == []


def test_partial_redraw_at_kept_bases_leaves_stale_blocks():
    result, drawn, update = redraw(REDRAWN)
    surface = fbc.decode_surface(result.writes, BASES, SURFACE_BLOCKS)
    assert surface.record_frame == 2
    assert [block.frame for block in surface.blocks] == [2] * REDRAWN + [1] * 8

    # The redrawn blocks are right, and every untouched one decodes with the colours swapped.
    swapped = fbc.image_to_beats(left_columns(FOREGROUND, BACKGROUND))
    assert [block.pixels for block in surface.blocks[:REDRAWN]] == [update] * REDRAWN
    assert [block.pixels for block in surface.blocks[REDRAWN:]] == [swapped] * 8
    assert swapped != drawn
    assert surface.stale_blocks() == list(range(REDRAWN, SURFACE_BLOCKS))


def test_generation_bit_misses_a_block_two_frames_old():
    result, drawn, _ = redraw(REDRAWN, extra_frames=1)
    surface = fbc.decode_surface(result.writes, BASES, SURFACE_BLOCKS)
    assert surface.record_frame == 3
    last_generation = result.blocks[-1].generation
    stale = surface.blocks[REDRAWN:]
    assert [block.generation for block in stale] == [last_generation] * 8
    assert all(block.pixels != drawn for block in stale)
    assert surface.stale_blocks() == list(range(REDRAWN, SURFACE_BLOCKS))


def test_partial_redraw_at_new_bases_leaves_both_surfaces_whole():
    result, drawn, update = redraw(REDRAWN, NEW_BASES)

    earlier = fbc.decode_surface(result.writes, BASES, SURFACE_BLOCKS)
    assert earlier.record_frame == 1
    assert [block.pixels for block in earlier.blocks] == [drawn] * SURFACE_BLOCKS
    assert earlier.stale_blocks() == []

    later = fbc.decode_surface(result.writes, NEW_BASES, REDRAWN)
    assert later.record_frame == 2
    assert [block.pixels for block in later.blocks] == [update] * REDRAWN
    assert later.stale_blocks() == []


def test_new_palette_base_alone_does_not_help():
    moved = fbc.Bases(NEW_BASES.palette_base, BASES.meta_base, BASES.data_base)
    result, drawn, update = redraw(REDRAWN, moved)

    # Read with the new record, the untouched blocks are stale, and with the old one the redrawn.
    with_new = fbc.decode_surface(result.writes, moved, SURFACE_BLOCKS)
    assert with_new.stale_blocks() == list(range(REDRAWN, SURFACE_BLOCKS))
    with_old = fbc.decode_surface(result.writes, BASES, SURFACE_BLOCKS)
    assert with_old.stale_blocks() == list(range(REDRAWN))
    assert all(block.pixels != update for block in with_old.blocks[:REDRAWN])


# Coding restriction

NEAR = [fbc.pack_pixel(0xA0 + k, 0x40, 0x80, 0xFF) for k in range(4)]
# Every channel of the far colours differs by 0x80, which takes all 8 bits of a residual
FAR = [0x10204080, 0x90A0C000]
DARKER = fbc.pack_pixel(0x2F, 0x30, 0x30, 0xFF)
LIGHTER = fbc.pack_pixel(0x30, 0x30, 0x30, 0xFF)


def restricted(coding, bases=BASES):
    return fbc.Bases(bases.palette_base, bases.meta_base, bases.data_base, coding)


def step(left, right):
    return [[left if x < 4 else right for x in range(8)] for _ in range(8)]


def restriction_stimulus():
    # Ranks after the first frame: lighter, darker, the two far colours, then the near ones
    warm_up = ([solid(LIGHTER)] * 3 + [solid(DARKER)] * 2 + [solid(c) for c in FAR]
               + [solid(c) for c in NEAR])
    checker = [[FAR[(x + y) % 2] for x in range(8)] for y in range(8)]
    near = [[NEAR[(3 * x + y) % 4] for x in range(8)] for y in range(8)]
    gradient = [[fbc.pack_pixel(3 * x, 5 * y, 7, 255) for x in range(8)] for y in range(8)]
    noise = [[(0x9E3779B9 * (8 * y + x + 1)) & 0xFFFFFFFF for x in range(8)] for y in range(8)]
    shown = [solid(LIGHTER), step(LIGHTER, DARKER), checker, near, gradient, noise]
    return frame_stimulus(warm_up) + frame_stimulus(shown)


P, D, R = fbc.CODING_PALETTE, fbc.CODING_DELTA, fbc.CODING_RAW

# Solid (palette 0 beats, delta 1), step (tie at 1), far checker (palette 1, delta 16), near
# colours (palette 3, delta 2), gradient (delta 4, not codable) and noise
RESTRICTED_CODINGS = {
    0: [(P, 0), (P, 1), (P, 1), (D, 2), (D, 4), (R, 16)],
    fbc.PALETTE_OFF: [(D, 1), (D, 1), (R, 16), (D, 2), (D, 4), (R, 16)],
    fbc.DELTA_OFF: [(P, 0), (P, 1), (P, 1), (P, 3), (R, 16), (R, 16)],
    fbc.PALETTE_OFF | fbc.DELTA_OFF: [(R, 16)] * 6,
}


@pytest.mark.parametrize("coding", sorted(RESTRICTED_CODINGS))
def test_restriction_bars_codings(coding):
    stimulus = restriction_stimulus()
    frame_bases = [BASES, restricted(coding)]
    result = fbc.run(stimulus, frame_bases)

    shown = [b for b in result.blocks if b.frame == 1]
    assert [b.palette_codable for b in shown] == [True, True, True, True, False, False]
    assert [(b.palette_beats, b.delta_beats) for b in shown] == [(0, 1), (1, 1), (1, 16), (3, 2),
                                                                 (3, 4), (3, 16)]
    assert [(b.coding, b.beats) for b in shown] == RESTRICTED_CODINGS[coding]
    assert all(b.metadata & 3 == b.coding and b.metadata >> 2 & 0x1F == b.beats for b in shown)
    assert fbc.round_trip_errors(stimulus, frame_bases, result.writes) == []


def test_restriction_leaves_palette_and_record_alone():
    stimulus = restriction_stimulus() + frame_stimulus([solid(LIGHTER)])
    results = [fbc.run(stimulus, [BASES, restricted(coding), BASES]) for coding in range(4)]
    for result in results[1:]:
        assert result.palettes == results[0].palettes
        assert result.tables == results[0].tables
        records = [w for w in result.writes if w.kind == "palette"]
        assert records == [w for w in results[0].writes if w.kind == "palette"]

    # The frame after a restricted one is coded as before once its own set lifts the restriction
    assert [(b.coding, b.beats) for b in results[3].blocks if b.frame == 2] == [(P, 0)]


def test_delta_off_on_the_first_frame_leaves_raw_only():
    stimulus = restriction_stimulus()
    result = fbc.run(stimulus, [restricted(fbc.DELTA_OFF), BASES])
    assert {b.coding for b in result.blocks if b.frame == 0} == {R}
    assert [(b.coding, b.beats) for b in result.blocks if b.frame == 1] == RESTRICTED_CODINGS[0]


def test_restriction_defaults_to_none():
    assert BASES.coding == 0
    stimulus = restriction_stimulus()
    plain = fbc.run(stimulus, [BASES, BASES])
    assert plain.writes == fbc.run(stimulus, [BASES, restricted(0)]).writes
    assert [(b.coding, b.beats) for b in plain.blocks if b.frame == 1] == RESTRICTED_CODINGS[0]


def test_round_trip_flags_a_barred_coding():
    stimulus = restriction_stimulus()
    result = fbc.run(stimulus, [BASES, BASES])
    errors = fbc.round_trip_errors(stimulus, [BASES, restricted(fbc.PALETTE_OFF)], result.writes)
    assert errors == [f"block {11 + n} (index {hex(n)}): palette coding under CODING 1"
                      for n in range(3)]


def test_config_line_carries_the_restriction(tmp_path):
    lines = fbc.config_lines([BASES, restricted(3)])
    assert lines == ["000000100000000020000000010000", "3000000100000000020000000010000"]
    assert len(lines[0]) == 30
    path = tmp_path / "config.hex"
    fbc.save_lines(path, lines)
    assert fbc.read_config(path) == [BASES, restricted(3)]
