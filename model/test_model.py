import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import barbtail_model as model
import scene
from barbtail_row_model import FrameInput, Row


def configured(**fields):
    strip = model.Barbtail()
    for name, value in fields.items():
        strip.write(model.REGISTER_ADDRESS[name], value & model.REGISTER_MASK[name])
    strip.write(model.ADDRESS_COMMIT, 1)
    return strip


def flat_strip(rows, value):
    return [value] * (rows * model.STRIP_COLUMNS)


def test_rnd_ties_away_from_zero():
    assert model.rnd(7, 0) == 7
    assert model.rnd(5, 1) == 3
    assert model.rnd(-5, 1) == -3
    assert model.rnd(6, 2) == 2
    assert model.rnd(-6, 2) == -2
    assert model.rnd(-7, 2) == -2
    assert model.rnd(-9, 3) == -1
    assert model.rnd(688107, 4) == 43007


def test_rnd_matches_exact_rounding():
    for s in range(5):
        for x in range(-300, 301):
            exact = Fraction(x, 1 << s)
            magnitude = int(abs(exact) + Fraction(1, 2))
            assert model.rnd(x, s) == (magnitude if x >= 0 else -magnitude)


def test_sat_and_wrap():
    assert model.sat(40000, 16) == 32767
    assert model.sat(-40000, 16) == -32768
    assert model.sat(-65536, 17) == -65536
    assert model.usat(-3, 16) == 0
    assert model.wrap(0xFFBCEDCA, 32) == -4395574


def test_bfp_takes_the_smallest_common_shift():
    assert model.bfp([32767, -32768, 0], 16) == (0, [32767, -32768, 0])
    assert model.bfp([65535, -3, 2], 16) == (2, [16384, -1, 1])
    assert model.bfp([-32769, 5], 16) == (1, [-16385, 3])
    assert model.bfp([0, 0, 0], 16) == (0, [0, 0, 0])


def test_common_shift_of_the_largest_box_sums():
    largest = 21 * 32767
    assert model.common_shift((largest, largest, 1, 0)) == (4, [43007, 43007, 0, 0])
    assert model.common_shift((65535, 0, 0, 0)) == (0, [65535, 0, 0, 0])
    assert model.common_shift((65536, 3, 0, 0)) == (1, [32768, 2, 0, 0])


def test_box_sums_match_direct_sums():
    generator = random.Random(7)
    rows = 10
    depth = [[generator.choice([0, 1, 32767, generator.randrange(32768)]) for _ in range(262)]
             for _ in range(rows)]
    table = model.integral_image(depth)

    def direct(x0, x1, y0, y1):
        return sum(depth[y][x] for y in range(y0 + 1, y1 + 1) for x in range(x0 + 1, x1 + 1))

    for y in range(3, rows - 3):
        for x in (3, 4, 100, 257, 258):
            assert model.own_depth(table, x, y) == depth[y][x]
            for r in (1, 2, 3):
                assert model.box_sums(table, x, y, r) == (
                    direct(x - r - 1, x - 1, y - r - 1, y + r), direct(x, x + r, y - r - 1, y + r),
                    direct(x - r - 1, x + r, y - r - 1, y - 1), direct(x - r - 1, x + r, y, y + r))


def test_back_projection_factors_at_reset():
    config = model.Config()
    assert config.ku(2 * 131) == 0
    assert config.kv(2 * 512) == 0
    assert model.factors(config, 131, 512, 1) == (-33, 0, 33, -33, 0, 33)


def test_invalid_pixel_clears_every_window_that_holds_it():
    rows = 12
    pixels = flat_strip(rows, 3000)
    pixels[6 * 262 + 100] = 0
    strip = configured(FRAME_ROWS=rows, KV0=scene.kv0(scene.centred_band(rows)))
    frame = strip.run_frame(pixels)
    for y in range(3, rows - 3):
        for point in frame.points[y]:
            holds = abs(point.x - 100) <= 1 and abs(y - 6) <= 1
            assert point.radius == (None if point.x == 100 and y == 6 else 1)
            assert point.cls == (model.CLASS_INVALID if holds else model.CLASS_VERTICAL)
    assert len(frame.merged) == 1


def test_rotation_keeps_the_extra_bit():
    config = model.Config(**{"M%d%d" % (i, j): value
                             for i, line in enumerate(scene.pitch_matrix(30.0))
                             for j, value in enumerate(line)})
    n = (0, 32767, 32767)
    w = model.rotate(config.matrix, n)
    assert w == (0, 22380, 5997)
    assert model.classify(w, config) == model.CLASS_HORIZONTAL

    # rescaled by 2^14 alone, w1 saturates and the point turns intermediate
    narrow = tuple(model.sat(model.rnd(sum(config.matrix[i][j] * n[j] for j in range(3)), 14), 16)
                   for i in range(3))
    assert narrow == (0, 32767, 11994)
    assert model.classify(narrow, config) == model.CLASS_INTERMEDIATE


def test_height_of_a_point_on_the_optical_axis():
    level = model.Config()
    assert model.height(2000, 0, 0, level.matrix) == 0
    pitched = model.Config(M11=scene.pitch_matrix(30.0)[1][1], M12=8192)
    assert model.height(2000, 0, 0, pitched.matrix) == 500
    assert model.height(3, 0, 0, pitched.matrix) == 1


def test_union_find_keeps_the_smallest_root():
    def point(x, y, cls):
        result = model.Point(x, y, 2000)
        result.cls = cls
        return result

    shape = ["1.1", "1.1", "111"]
    points = [[point(3 + o, y, 1 if c == "1" else 0) for o, c in enumerate(line)] for y, line in enumerate(shape)]
    labels, regions = model.grow_regions(points, 50)
    assert [line[:3] for line in labels] == [[0, None, 1], [0, None, 1], [0, 0, 0]]
    roots, merged = regions.resolve()
    assert roots == [0, 0]
    assert merged[0][:6] == [7, 2000, 0, 2, 0, 2]


def test_label_exhaustion_drops_points_and_keeps_the_table():
    rows = 16
    pixels = [2000 + 200 * ((x + y) & 1) for y in range(rows) for x in range(262)]
    strip = configured(FRAME_ROWS=rows)
    frame = strip.run_frame(pixels)
    classified = sum(1 for line in frame.points for p in line if p.cls != model.CLASS_INVALID)
    assert len(frame.regions.parent) == model.MAX_LABELS
    assert frame.regions.dropped == classified - model.MAX_LABELS
    assert sorted(frame.merged) == list(range(model.MAX_LABELS))
    assert strip.read(model.ADDRESS_DROPPED_POINTS) == classified - model.MAX_LABELS
    assert strip.read(model.ADDRESS_STATUS) & 0x2
    assert len(frame.packets[model.PACKET_REGION_TABLE]) == 128
    assert len(frame.packets[model.PACKET_LABEL_MAP]) == 11


def test_two_strips_pair_their_boundary_points():
    rows = 10
    first = scene.centred_band(rows)
    frame = scene.render(scene.tilted_plane_scene((0.0, 1.0, 0.2), 2500.0), first, rows, noise=0.0,
                         invalid=0.0, saturated=0.0)
    writes = {}
    for strip in range(2):
        fields = {"FRAME_ROWS": rows, "CHAIN_ID": strip, "CTRL": model.CTRL_PAIR_EN if strip else 0,
                  "KU0": scene.ku0(strip), "KV0": scene.kv0(first)}
        writes[strip] = [(model.REGISTER_ADDRESS[name], value & model.REGISTER_MASK[name])
                         for name, value in fields.items()] + [(model.ADDRESS_COMMIT, 1)]
    row = Row(2)
    east = row.run([FrameInput([scene.strip_pixels(frame, s) for s in range(2)], writes)])
    west_frame = row.strips[0].frames[0]
    own_frame = east.frames[0]
    expected = []
    for y in range(3, rows - 3):
        own_label = own_frame.labels[y][0]
        west_label = west_frame.labels[y][-1]
        assert own_label is not None and west_label is not None
        expected.append(own_label | (west_label << 9) | (y << 18))
    assert own_frame.pairs == expected
    pair_packet = own_frame.packets[model.PACKET_PAIRS][0]
    assert model.header_fields(pair_packet[0]) == {"type": 1, "chain_id": 1, "frame": 0, "index": 0, "length": 4}


def test_pair_rule_and_a_lost_link():
    own = model.boundary_record(model.RECORD_ROW, model.Point(3, 4, 1000), None)
    assert own == 0x400000
    west = (model.RECORD_ROW << 22) | (5 << 13) | (1 << 11) | 100
    near = (model.RECORD_ROW << 22) | (7 << 13) | (1 << 11) | 103
    far = (model.RECORD_ROW << 22) | (7 << 13) | (1 << 11) | 104
    other = (model.RECORD_ROW << 22) | (7 << 13) | (2 << 11) | 100
    assert model.pair_word(near, west, 9, 50) == 7 | (5 << 9) | (9 << 18)
    assert model.pair_word(far, west, 9, 50) is None
    assert model.pair_word(other, west, 9, 50) is None
    assert model.pair_word(own, west, 9, 50) is None

    rows = 8
    strip = configured(FRAME_ROWS=rows, CTRL=model.CTRL_PAIR_EN)
    labeled = (model.RECORD_ROW << 22) | (1 << 11)
    records = [model.RECORD_FIRST_ROW << 22] + [labeled] * 4 + [model.RESTART_RECORD]
    strip.offer_west_records(records)
    strip.run_frame(flat_strip(rows, 2000))
    assert strip.read(model.ADDRESS_LOST_LINKS) == 1
    assert strip.read(model.ADDRESS_STATUS) == 0x9


def plane_frames(rows, count):
    first = scene.centred_band(rows)
    frame = scene.render(scene.tilted_plane_scene((0.0, 1.0, 0.2), 2500.0), first, rows, noise=0.0, invalid=0.0,
                         saturated=0.0)
    pixels = [scene.strip_pixels(frame, s) for s in range(2)]
    return first, [list(pixels) for _ in range(count)]


def strip_writes(strip, rows, first, control):
    fields = {"FRAME_ROWS": rows, "CHAIN_ID": strip, "CTRL": control, "KU0": scene.ku0(strip), "KV0": scene.kv0(first)}
    return [(model.REGISTER_ADDRESS[name], value & model.REGISTER_MASK[name])
            for name, value in fields.items()] + [(model.ADDRESS_COMMIT, 1)]


def test_restart_between_frames_is_ignored():
    rows = 10
    first, pixels = plane_frames(rows, 3)
    writes = {strip: strip_writes(strip, rows, first, model.CTRL_PAIR_EN if strip else 0) for strip in range(2)}
    frames = [FrameInput(frame, writes if index == 0 else {}) for index, frame in enumerate(pixels)]
    reference = Row(2)
    reference.run(frames)
    row = Row(2)
    east = row.run(frames, resets={0: {1}})
    west = row.strips[0].east_bnd
    assert west[:2] == [model.RESTART_RECORD, model.RECORD_FIRST_ROW << 22]
    assert west[1 + rows:3 + rows] == [model.RESTART_RECORD, model.RECORD_FIRST_ROW << 22]
    assert [frame.index for frame in row.strips[0].frames] == [0, 1, 2]
    assert [frame.pairs for frame in east.frames] == [frame.pairs for frame in reference.strips[1].frames]
    assert all(frame.pairs for frame in east.frames)
    assert east.read(model.ADDRESS_LOST_LINKS) == 0
    assert east.read(model.ADDRESS_STATUS) == 0x1
    assert not east.west_records
    assert row.strips[0].read(model.ADDRESS_FRAME_COUNT) == 2


def test_dropped_frame_begins_dead():
    rows = 10
    first, pixels = plane_frames(rows, 3)
    writes = {strip: strip_writes(strip, rows, first, model.CTRL_PAIR_EN if strip else 0) for strip in range(2)}
    frames = [FrameInput(frame, writes if index == 0 else {}) for index, frame in enumerate(pixels)]

    # the west is reset after row 5 of frame 0, having admitted frame 1, and next sends frame 2
    def reset_west(index, records, words):
        if index == 1:
            records = records[:1 + 6] + [model.restart_record(1)] + records[1 + 2 * rows:]
        return records, words

    east = Row(2).run(frames, edit=reset_west)
    assert [len(frame.pairs) for frame in east.frames] == [3, 0, rows - 6]
    assert east.read(model.ADDRESS_LOST_LINKS) == 2
    assert east.west_index == 3
    assert not east.west_records


def test_late_west_restart_pairs_the_same_frame():
    rows = 10
    first, pixels = plane_frames(rows, 3)
    writes = {strip: strip_writes(strip, rows, first, model.CTRL_PAIR_EN if strip else 0) for strip in range(2)}
    frames = [FrameInput(frame, writes if index == 0 else {}) for index, frame in enumerate(pixels)]
    row = Row(2)
    east = row.run(frames, late={0})
    assert [len(frame.pairs) for frame in east.frames] == [0, rows - 6, rows - 6]
    assert east.read(model.ADDRESS_LOST_LINKS) == 1
    # the west's frame 0 goes with the east's, and every later frame pairs with the same frame of the west
    west = row.strips[0]
    for number in (1, 2):
        crossed = [model.pair_word(own, record, index, east.frames[number].config.depth_step)
                   for index, (own, record) in enumerate(zip(east.frames[number].own_records,
                                                             west.frames[number].east_records))]
        assert [word for word in crossed if word is not None] == east.frames[number].pairs
    assert not east.west_records


def test_frame_without_pairs_leaves_the_next_first_row():
    rows = 10
    first, pixels = plane_frames(rows, 2)
    writes = {strip: strip_writes(strip, rows, first, 0) for strip in range(2)}
    paired = {1: strip_writes(1, rows, first, model.CTRL_PAIR_EN)}
    east = Row(2).run([FrameInput(pixels[0], writes), FrameInput(pixels[1], paired)])
    assert east.frames[0].pairs == []
    assert len(east.frames[1].pairs) == rows - 6
    assert not east.west_records


def test_restart_without_pairs_is_not_counted():
    rows = 8
    strip = configured(FRAME_ROWS=rows)
    labeled = (model.RECORD_ROW << 22) | (1 << 11)
    strip.offer_west_records([model.RECORD_FIRST_ROW << 22] + [labeled] * 4 + [model.RESTART_RECORD]
                             + [model.RECORD_FIRST_ROW << 22])
    strip.run_frame(flat_strip(rows, 2000))
    assert strip.read(model.ADDRESS_LOST_LINKS) == 0
    assert strip.read(model.ADDRESS_STATUS) == 0x1
    assert list(strip.west_records) == [model.RECORD_FIRST_ROW << 22]


def test_fabric_reset_keeps_the_core_counters():
    rows = 8
    strip = configured(FRAME_ROWS=rows, DEPTH_STEP=60)
    strip.run_frame([2000 + 200 * ((i + i // 262) & 1) for i in range(rows * 262)])
    strip.fabric_reset()
    assert strip.read(model.REGISTER_ADDRESS["DEPTH_STEP"]) == 50
    assert strip.read(model.REGISTER_ADDRESS["FRAME_ROWS"]) == 1024
    assert strip.read(model.ADDRESS_STATUS) == 0x1
    assert strip.read(model.ADDRESS_FRAME_COUNT) == 1
    assert strip.read(model.ADDRESS_DROPPED_POINTS) == 0
    assert strip.committed.depth_step == 60


def test_boundary_depth_saturates():
    point = model.Point(258, 5, 32767)
    point.cls = model.CLASS_VERTICAL
    assert model.boundary_record(model.RECORD_ROW, point, 3) == (model.RECORD_ROW << 22) | (3 << 13) | (2 << 11) | 2047
    point.depth = 32759
    assert model.boundary_record(model.RECORD_FIRST_ROW, point, 3) & 0x7FF == 2047
    point.depth = 24
    assert model.boundary_record(model.RECORD_FIRST_ROW, point, 3) & 0x7FF == 2


def test_word_layouts():
    assert model.header(model.PACKET_POINT_STREAM, 2, 65, 32 * 7 + 3, 16) == 0xC8100000 | (227 << 5) | 16
    assert model.restart_header() == 0xB0000000
    assert model.RESTART_RECORD == 0xC00000
    assert model.restart_record(5) == 0xC00005
    assert model.restart_record(65) == 0xC00001
    point = model.Point(3, 0, 1000)
    point.cls = model.CLASS_VERTICAL
    point.rotated = (-1, 2, -3)
    value = point.stream_value()
    assert value == (2 << 48) | (0xFFFF << 32) | (2 << 16) | 0xFFFD
    assert (value >> 25, value & 0x1FFFFFF) == (0x17FFF80, 0x002FFFD)
    words = model.region_record(5, [7, 1234, 2, 9, 3, 4, -1, 1])
    value = sum(word << (31 * j) for j, word in enumerate(words))
    assert value & 0x1FF == 5
    assert (value >> 11) & 0x3FFFF == 7
    assert (value >> 80) == (1 << 36) - 1


if __name__ == "__main__":
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print("PASS", name)
            except AssertionError as error:
                failures += 1
                print("FAIL", name, error)
    sys.exit(1 if failures else 0)
