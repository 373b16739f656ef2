import itertools
import sys
from dataclasses import replace
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import hx_model as hx  # noqa: E402

BANDS = 16
BANDS_CASES = hx.read_bands()
O = hx.ORIENTATIONS

# the orientation table as matrices on column vectors
MATRICES = {
    "R0": ((1, 0), (0, 1)),
    "R90": ((0, -1), (1, 0)),
    "R180": ((-1, 0), (0, -1)),
    "R270": ((0, 1), (-1, 0)),
    "MX": ((1, 0), (0, -1)),
    "MY": ((-1, 0), (0, 1)),
    "MXR90": ((0, 1), (1, 0)),
    "MYR90": ((0, -1), (-1, 0)),
}


def multiply(a, b):
    return tuple(tuple(sum(a[row][k] * b[k][column] for k in range(2))
                       for column in range(2)) for row in range(2))


def single(child, last=True, leaf=False, orient=0, tx=0, ty=0, e=15,
           box=(-128, -128, 127, 127)):
    return hx.encode_reference(hx.Reference(
        kind=hx.KIND_SINGLE, last=last, leaf=leaf, orient=orient, child=child,
        e=e, bx0=box[0], by0=box[1], bx1=box[2], by1=box[3], tx=tx, ty=ty))


def rectangles(pointer, boxes):
    words = {}
    for index, (x, y, width, height) in enumerate(boxes):
        words[pointer + index] = hx.encode_trapezoid(
            hx.Trapezoid(x, x + width, y, height), last=index == len(boxes) - 1)
    return words


def leaf_at(pointer, boxes):
    words = {pointer: hx.LeafRecord(pointer + 1, 0, vempty=True).encode()}
    words.update(rectangles(pointer + 1, boxes))
    return words


def run(words, command, responses=None, bands=BANDS):
    return hx.run_window(hx.Database(words, responses), command, bands)


def window(root, shift=4, root_leaf=False, x0=0, y0=0, x1=1000, y1=None):
    if y1 is None:
        y1 = y0 + BANDS * (1 << shift)
    return hx.Command(x0, y0, x1, y1, root, shift, root_leaf)


def kept(result):
    return [t for t in result.transfers if not t.empty]


# orientations and transforms

@pytest.mark.parametrize("name, image", [
    ("R0", (3, 5)), ("R90", (-5, 3)), ("R180", (-3, -5)), ("R270", (5, -3)),
    ("MX", (3, -5)), ("MY", (-3, 5)), ("MXR90", (5, 3)), ("MYR90", (-5, -3)),
])
def test_orientation_table(name, image):
    assert hx.orient_apply(O[name], 3, 5) == image


def test_orientation_codes():
    assert O == {"R0": 0b000, "R90": 0b110, "R180": 0b011, "R270": 0b101,
                 "MX": 0b001, "MY": 0b010, "MXR90": 0b100, "MYR90": 0b111}


@pytest.mark.parametrize("parent, child",
                         list(itertools.product(MATRICES, MATRICES)))
def test_composition_is_matrix_product(parent, child):
    composed = hx.orient_compose(O[parent], O[child])
    name = {code: key for key, code in O.items()}[composed]
    assert MATRICES[name] == multiply(MATRICES[parent], MATRICES[child])


def test_child_transform():
    parent = hx.Transform(O["R90"], 100, 200)
    child = parent.place(O["MX"], 10, 20)
    assert child == hx.Transform(O["MXR90"], 80, 210)


def test_offsets_wrap_at_24_bits():
    parent = hx.Transform(0, 0x7FFFFF, -0x800000)
    child = parent.place(0, 1, -1)
    assert (child.x, child.y) == (-0x800000, 0x7FFFFF)


# record fields

def test_reference_fields():
    word0 = (0b01 << 62 | 1 << 61 | 0 << 60 | 0b110 << 57 | 0x000123 << 33
             | 3 << 29 | 0xFE << 21 | 0x05 << 13)
    word1 = 0xFFFFF6 | 0x000014 << 24 | 0x80 << 48 | 0x7F << 56
    reference = hx.decode_reference([word0, word1])
    assert (reference.kind, reference.last, reference.leaf) == (1, True, False)
    assert (reference.orient, reference.child, reference.e) == (6, 0x123, 3)
    assert (reference.bx0, reference.by0, reference.bx1, reference.by1) == \
        (-128, 127, -2, 5)
    assert (reference.tx, reference.ty) == (-10, 20)
    assert hx.encode_reference(reference) == [word0, word1]


def test_array_fields():
    words = [0b10 << 62, 0, 0xFFFF9C | 0x000032 << 24, 4 | 2 << 12]
    reference = hx.decode_reference(words)
    assert (reference.px, reference.py) == (-100, 50)
    assert list(reference.element_offsets()) == [
        (0, 0), (-100, 0), (-200, 0), (-300, 0), (-400, 0),
        (0, 50), (-100, 50), (-200, 50), (-300, 50), (-400, 50),
        (0, 100), (-100, 100), (-200, 100), (-300, 100), (-400, 100)]


def test_trapezoid_fields():
    word = (0xFFF6 | 0x0014 << 16 | 0x0005 << 32 | 7 << 48 | 1 << 59
            | 0b01 << 60 | 0b11 << 62)
    trapezoid, last = hx.decode_trapezoid(word)
    assert trapezoid == hx.Trapezoid(-10, 20, 5, 7, 1, -1)
    assert last


def test_reserved_slope_reads_as_vertical():
    trapezoid, _ = hx.decode_trapezoid(4 << 48 | 0b10 << 60 | 0b10 << 62)
    assert (trapezoid.dl, trapezoid.dr) == (0, 0)


def test_command_fields():
    command = hx.Command(-5, 7, 100, 200, 0x123456, 11, True)
    value = command.encode()
    assert value == (0xFFFFFB | 7 << 24 | 100 << 48 | 200 << 72
                     | 0x123456 << 96 | 11 << 120 | 1 << 124)
    assert hx.Command.decode(value | 0b111 << 125) == command


def test_read_bands(tmp_path):
    package = tmp_path / "hx_pkg.sv"
    package.write_text("package hx_pkg;\n  localparam int BANDS = 20;\nendpackage\n")
    assert hx.read_bands(package) == 20
    assert hx.read_bands() in (8, 12, 16, 20, 24)
    package.write_text("package hx_pkg;\nendpackage\n")
    with pytest.raises(ValueError):
        hx.read_bands(package)


# trapezoid mapping

@pytest.mark.parametrize("flip_x, flip_y", list(itertools.product((0, 1), (0, 1))))
def test_mirror_matches_corners(flip_x, flip_y):
    for trapezoid in (hx.Trapezoid(-10, 40, 5, 20, 1, -1),
                      hx.Trapezoid(0, 30, -7, 9, 0, 1),
                      hx.Trapezoid(3, 4, 0, 13, -1, 0)):
        mapped = hx.mirror(trapezoid, flip_x, flip_y)
        expected = {(-x if flip_x else x, -y if flip_y else y)
                    for x, y in trapezoid.corners()}
        assert set(mapped.corners()) == expected
        assert mapped.xl <= mapped.xr


def test_mirror_in_y_by_hand():
    mapped = hx.mirror(hx.Trapezoid(0, 50, 10, 20, 1, -1), 0, 1)
    assert mapped == hx.Trapezoid(20, 30, -30, 20, -1, 1)


SHAPES = [gen_cases.FLAG, gen_cases.scaled(gen_cases.ROOF, 1, 100, 5),
          gen_cases.octagon(-60, 20, 50, 90, (10, 0, 25, 5)),
          gen_cases.strip(0, 70, 12, 40, -1)]


def inside(points, x4, y4):
    # crossing count at a point given in quarter units
    crossings = 0
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        xa, ya, xb, yb = 4 * xa, 4 * ya, 4 * xb, 4 * yb
        if (ya > y4) != (yb > y4):
            left = (x4 - xa) * (yb - ya) < (y4 - ya) * (xb - xa)
            crossings += left if yb > ya else not left
    return crossings % 2 == 1


def shape_cells(polygons):
    # sample points at (x + 1/4, y + 1/2) never lie on a 0 or 45-degree edge
    cells = set()
    for points in polygons:
        xs, ys = [x for x, _ in points], [y for _, y in points]
        for y in range(min(ys), max(ys)):
            for x in range(min(xs), max(xs)):
                if inside(points, 4 * x + 1, 4 * y + 2):
                    cells.add((x, y))
    return cells


def piece_cells(transfers, command):
    cells = set()
    for transfer in transfers:
        data = transfer.data
        xl = command.x0 + hx.signed(data, 19)
        xr = command.x0 + hx.signed(data >> 19, 19)
        bottom = (command.y0 + (transfer.band << command.band_shift)
                  + (data >> 38 & 0x7FF))
        height = (data >> 49 & 0x7FF) + 1
        dl = hx.SLOPE_OF_CODE[data >> 60 & 3]
        dr = hx.SLOPE_OF_CODE[data >> 62 & 3]
        for row in range(height):
            rise4 = 4 * row + 2
            left4, right4 = 4 * xl + dl * rise4, 4 * xr + dr * rise4
            for x in range(left4 // 4 - 1, right4 // 4 + 1):
                if left4 < 4 * x + 1 < right4:
                    cells.add((x, bottom + row))
    return cells


@pytest.mark.parametrize("name", list(O))
def test_both_slicings_give_the_shape(name):
    leaf = gen_cases.Leaf(SHAPES)
    image = gen_cases.Image(start=0x100)
    image.place(leaf)
    words = dict(image.words)
    words[0], words[1] = single(leaf.pointer, leaf=True, orient=O[name],
                                tx=250, ty=250)
    command = hx.Command(0, 0, 2000, 2000, 0, 5)
    result = run(words, command, bands=24)
    swap = O[name] >> 2
    assert result.trapezoids == len(leaf.vertical if swap else leaf.horizontal)

    mapped = [[tuple(value + 250 for value in hx.orient_apply(O[name], x, y))
               for x, y in points] for points in SHAPES]
    expected = shape_cells(mapped)
    assert len(expected) > 3000
    assert piece_cells(kept(result), command) == expected


# pieces

def test_45_degree_trapezoid_cut_at_two_boundaries():
    command = hx.Command(4, 0, 1000, 256, 0, 4)
    trapezoid = hx.Trapezoid(xl=0, xr=50, yb=10, h=30, dl=1, dr=-1)
    pieces = hx.Window(command, BANDS).cut(trapezoid)
    assert pieces == [
        hx.Piece(band=0, bottom=10, height=6, xl=0, xr=50, dl=1, dr=-1),
        hx.Piece(band=1, bottom=16, height=16, xl=6, xr=44, dl=1, dr=-1),
        hx.Piece(band=2, bottom=32, height=8, xl=22, xr=28, dl=1, dr=-1),
    ]
    words = [piece.data(hx.Window(command, BANDS)) for piece in pieces]
    assert words == [
        0x7FFFC | 46 << 19 | 10 << 38 | 5 << 49 | 0b01 << 60 | 0b11 << 62,
        2 | 40 << 19 | 0 << 38 | 15 << 49 | 0b01 << 60 | 0b11 << 62,
        18 | 24 << 19 | 0 << 38 | 7 << 49 | 0b01 << 60 | 0b11 << 62,
    ]


def test_piece_box_uses_both_ends():
    command = hx.Command(112, 0, 200, 256, 0, 4)
    lean = hx.Trapezoid(xl=70, xr=80, yb=0, h=48, dl=1, dr=1)
    bands = [piece.band for piece in hx.Window(command, BANDS).cut(lean)]
    # band 1 reaches x0 exactly at its top, band 2 only above its bottom
    assert bands == [2]
    command = hx.Command(0, 0, 43, 256, 0, 4)
    back = hx.Trapezoid(xl=90, xr=100, yb=0, h=48, dl=-1, dr=-1)
    assert [p.band for p in hx.Window(command, BANDS).cut(back)] == [2]


def test_partial_last_band_and_band_edges():
    command = hx.Command(0, 100, 1000, 100 + 3 * 16 + 5, 0, 4)
    cut = hx.Window(command, BANDS).cut
    assert [(p.band, p.bottom, p.height)
            for p in cut(hx.Trapezoid(0, 10, 99, 3))] == [(0, 100, 2)]
    assert [p.band for p in cut(hx.Trapezoid(0, 10, 116, 16))] == [1]
    assert [(p.band, p.height)
            for p in cut(hx.Trapezoid(0, 10, 150, 6))] == [(3, 6)]
    assert cut(hx.Trapezoid(0, 10, 153, 2)) == []
    assert cut(hx.Trapezoid(0, 10, 40, 0)) == []


def test_window_cut_at_bands():
    command = hx.Command(0, 0, 1000, 10000, 0, 4)
    pieces = hx.Window(command, BANDS).cut(hx.Trapezoid(0, 10, -5, 2047))
    assert [p.band for p in pieces] == list(range(BANDS))
    assert pieces[0].height == 16 and pieces[0].bottom == 0


# buckets

def test_chunk_rule_example():
    buckets = hx.Buckets(16)
    piece = {band: hx.Piece(band, 0, 1, 0, 1, 0, 0) for band in (0, 4, 8, 12)}
    assert all(buckets.add(piece[band]) for band in (0, 4, 8))
    stored = [buckets.add(piece[12]) for _ in range(105)]
    assert stored == [True] * 104 + [False]
    assert buckets.drops == 1
    assert len(buckets.kept[12]) == 104


def test_chunk_rule_through_a_window():
    boxes = [(0, 0, 5, 4), (0, 64, 5, 4), (0, 128, 5, 4)]
    boxes += [(index, 192, 1, 4) for index in range(105)]
    words = {0: single(0x10, leaf=True)[0], 1: single(0x10, leaf=True)[1]}
    words.update(leaf_at(0x10, boxes))
    result = run(words, window(0))
    assert result.drops == 1 and result.flags == hx.ERROR_OVERFLOW
    pieces = kept(result)
    assert len(pieces) == 107
    assert [t.band for t in pieces] == [0, 4, 8] + [12] * 104
    assert [t.error for t in pieces] == [0] * 106 + [hx.ERROR_OVERFLOW]
    assert [t.band_end for t in pieces] == [True] * 3 + [False] * 103 + [True]


def test_one_band_holds_128():
    for count, drops in ((128, 0), (129, 1)):
        boxes = [(index, 16, 1, 4) for index in range(count)]
        words = {0: single(0x10, leaf=True)[0], 1: single(0x10, leaf=True)[1]}
        words.update(leaf_at(0x10, boxes))
        result = run(words, window(0))
        assert len(kept(result)) == 128 and result.drops == drops


# transfers and errors

def test_empty_window_transfer():
    reference = single(0x10, leaf=True, tx=5000, e=0, box=(0, 0, 10, 10))
    words = {0: reference[0], 1: reference[1]}
    words.update(leaf_at(0x10, [(0, 0, 10, 10)]))
    result = run(words, window(0))
    assert len(result.transfers) == 1
    value = result.transfers[0].encode()
    assert value == 1 << 71 | 1 << 70
    assert f"{value:020x}" == "00c00000000000000000"


def test_band_order_and_marks():
    boxes = [(10, 40, 5, 20), (20, 0, 5, 4), (30, 33, 5, 2)]
    words = {0: single(0x10, leaf=True)[0], 1: single(0x10, leaf=True)[1]}
    words.update(leaf_at(0x10, boxes))
    result = run(words, window(0))
    summary = [(t.band, t.band_end, t.end, hx.signed(t.data, 19))
               for t in result.transfers]
    assert summary == [(0, True, False, 20), (2, False, False, 10),
                       (2, True, False, 30), (3, True, True, 10)]


@pytest.mark.parametrize("x0, y0, x1, y1, shift", [
    (10, 0, 10, 100, 4),
    (0, 50, 100, 49, 4),
    (-65536, 0, 65537, 100, 4),
    (0, 0, 100, 100, 12),
])
def test_command_errors(x0, y0, x1, y1, shift):
    words = {0: single(0x10, leaf=True)[0], 1: single(0x10, leaf=True)[1]}
    words.update(leaf_at(0x10, [(0, 0, 10, 10)]))
    result = run(words, hx.Command(x0, y0, x1, y1, 0, shift))
    assert [t.encode() for t in result.transfers] == [
        hx.ERROR_COMMAND << 72 | 1 << 71 | 1 << 70]


def test_command_limits_are_allowed():
    assert not hx.Command(-65536, 0, 65536, 1, 0, 11).error()
    assert hx.Command(-65536, 0, 65537, 1, 0, 11).error()


def depth_chain(levels):
    # a leaf from the root list, then a chain whose leaf is at the given level
    words = dict(zip((0, 1), single(0x200, leaf=True, tx=100, last=False)))
    pointer = 2
    for level in range(levels):
        leaf = level == levels - 1
        child = 0x200 if leaf else pointer + 2
        words[pointer], words[pointer + 1] = single(child, leaf=leaf)
        pointer += 2
    words.update(leaf_at(0x200, [(0, 0, 10, 10)]))
    return words


@pytest.mark.parametrize("levels, flags, pieces", [
    (63, 0, 2), (64, 0, 2), (65, hx.ERROR_DEPTH, 1)])
def test_depth_limit(levels, flags, pieces):
    result = run(depth_chain(levels), window(0))
    assert result.flags == flags
    assert len(kept(result)) == pieces
    assert kept(result)[-1].error == flags


def test_read_error_on_second_reference_word():
    words = {0: single(0x10, leaf=True, last=False)[0],
             1: single(0x10, leaf=True, last=False)[1],
             2: single(0x20, leaf=True)[0], 3: single(0x20, leaf=True)[1]}
    words.update(leaf_at(0x10, [(0, 0, 10, 10)]))
    words.update(leaf_at(0x20, [(50, 0, 10, 10)]))
    assert len(kept(run(words, window(0)))) == 2
    result = run(words, window(0), {3: hx.SLVERR})
    assert result.flags == hx.ERROR_READ and len(kept(result)) == 1
    result = run(words, window(0), {0x11: hx.DECERR, 4: hx.SLVERR})
    assert result.flags == hx.ERROR_READ and len(kept(result)) == 0


def test_unused_bad_words_do_not_flag():
    words = {0: single(0x10, leaf=True)[0], 1: single(0x10, leaf=True)[1]}
    words.update(leaf_at(0x10, [(0, 0, 10, 10)]))
    responses = {2: hx.SLVERR, 0x12: hx.DECERR, 0x13: hx.DECERR}
    result = run(words, window(0), responses)
    assert result.flags == 0 and len(kept(result)) == 1


def test_memory_edge_answers_decerr():
    database = hx.Database({5: 1}, size=16)
    assert database.read(5) == (1, hx.OKAY)
    assert database.read(16) == (0, hx.DECERR)


def test_format_error_after_pieces():
    words = {0: single(0x10, leaf=True, last=False)[0],
             1: single(0x10, leaf=True, last=False)[1],
             2: 0b11 << 62, 3: 0,
             4: single(0x10, leaf=True)[0], 5: single(0x10, leaf=True)[1]}
    words.update(leaf_at(0x10, [(0, 0, 10, 10)]))
    result = run(words, window(0))
    assert result.flags == hx.ERROR_FORMAT and len(kept(result)) == 1
    assert kept(result)[0].error == hx.ERROR_FORMAT


def test_zero_height_and_empty_slicing():
    words = {0: single(0x10, leaf=True, orient=O["R90"])[0],
             1: single(0x10, leaf=True, orient=O["R90"])[1]}
    words[0x10] = hx.LeafRecord(0x11, 0, vempty=True).encode()
    words[0x11] = hx.encode_trapezoid(hx.Trapezoid(0, 10, 0, 0), last=True)
    assert run(words, window(0)).transfers == [
        hx.Transfer(end=True, empty=True)]
    words[0] = single(0x10, leaf=True)[0]
    words[1] = single(0x10, leaf=True)[1]
    assert run(words, window(0)).transfers == [
        hx.Transfer(end=True, empty=True)]


def test_cull_uses_mapped_box():
    # box [0, 64] x [0, 64] at e = 6, turned by R180 and moved to (100, 100)
    reference = single(0x10, leaf=True, orient=O["R180"], tx=100, ty=100, e=6,
                       box=(0, 0, 1, 1))
    words = {0: reference[0], 1: reference[1]}
    words.update(leaf_at(0x10, [(10, 10, 10, 10)]))
    passing = run(words, window(0, x0=35, x1=85, y0=40))
    assert passing.trapezoids == 1 and len(kept(passing)) == 2
    assert run(words, window(0, x0=99, x1=120, y0=40)).trapezoids == 1
    assert run(words, window(0, x0=100, x1=200, y0=40)).trapezoids == 0
    assert run(words, window(0, x0=0, x1=36, y0=40)).trapezoids == 0
    assert run(words, window(0, x0=0, x1=200, y0=100)).trapezoids == 0


def test_array_order_in_a_band():
    array = hx.encode_reference(hx.Reference(
        hx.KIND_ARRAY, True, True, 0, 0x10, 15, -1, -1, 1, 1, 0, 0, px=20,
        py=4, cols=1, rows=1))
    words = dict(enumerate(array))
    words.update(leaf_at(0x10, [(0, 0, 5, 2)]))
    result = run(words, window(0))
    assert [(t.band, hx.signed(t.data, 19), t.data >> 38 & 0x7FF)
            for t in result.transfers] == [(0, 0, 0), (0, 20, 0), (0, 0, 4),
                                           (0, 20, 4)]


# case files

def test_case_files_are_current(tmp_path):
    assert gen_cases.main(["--out", str(tmp_path)]) == 0
    generated = sorted(path.name for path in tmp_path.iterdir())
    committed = sorted(path.name for path in (ROOT / "tests" / "cases").iterdir()
                       if path.suffix in gen_cases.SUFFIXES)
    assert generated == committed
    for name in generated:
        assert (tmp_path / name).read_text() == \
            (ROOT / "tests" / "cases" / name).read_text(), name


@pytest.mark.parametrize("name", ["basic", "workload", "capacity", "depth",
                                  "axierr", "sweep", "random1", "random2"])
def test_case_files_read_back(name):
    stem = ROOT / "tests" / "cases" / name
    same, commands, transfers = hx.check_case(stem, hx.read_bands())
    assert same and commands > 0 and transfers >= commands
    for suffix in (".mem", ".rsp", ".cmd", ".exp"):
        text = stem.with_suffix(suffix).read_text()
        assert text.startswith(gen_cases.HEADER + "\n")


@pytest.mark.parametrize("name", ["basic", "workload", "capacity", "depth",
                                  "axierr", "transient", "sweep", "random1",
                                  "random2"])
def test_use_ranges_cover_the_walk(name):
    stem = ROOT / "tests" / "cases" / name
    database, commands = hx.read_case(stem)
    lines = hx.read_hex_file(stem.with_suffix(".use"))
    values = [lines[index] for index in range(len(lines))]
    assert values[-1] == (1 << 64) - 1
    ranges = {}
    order = []
    for value in values[:-1]:
        window, first, last = value >> 48, value >> 24 & hx.MASK24, value & hx.MASK24
        assert first <= last and window < len(commands)
        if not order or order[-1] != window:
            assert window not in ranges
            order.append(window)
        ranges.setdefault(window, []).append((first, last))
    for index, command in enumerate(commands):
        spans = ranges.get(index, [])
        assert all(low[1] + 1 < high[0] for low, high in zip(spans, spans[1:]))
        if command.error():
            assert not spans
        else:
            assert any(first <= command.root <= last for first, last in spans)


def test_use_ranges_by_hand():
    # the second reference is culled, so its leaf is never read
    near = single(0x10, last=False, leaf=True, tx=10, ty=10, e=0,
                  box=(0, 0, 20, 10))
    far = single(0x20, leaf=True, tx=5000, ty=10, e=0, box=(0, 0, 20, 10))
    words = {0: near[0], 1: near[1], 2: far[0], 3: far[1]}
    words.update(leaf_at(0x10, [(0, 0, 5, 5), (10, 0, 5, 5)]))
    words.update(leaf_at(0x20, [(0, 0, 5, 5)]))
    database = gen_cases.Recording(words, {}, 1 << 16)
    assert len(kept(hx.run_window(database, window(0), BANDS))) == 2
    assert database.ranges() == [[0, 3], [0x10, 0x12]]


def test_transient_case():
    stem = ROOT / "tests" / "cases" / "transient"
    database, commands = hx.read_case(stem)
    root = commands[0].root
    assert {pointer: response for pointer, response
            in database.responses.items() if response} == \
        {root + 3: hx.SLVERR | gen_cases.TRANSIENT}
    array = hx.decode_reference([database.read(root + k)[0] for k in range(4)])
    assert array.kind == hx.KIND_ARRAY and not array.leaf and array.cols >= 1

    # the first read is good, and the read on the return from element 0 is bad
    one = hx.encode_reference(replace(array, cols=0, rows=0))
    words = dict(database.words) | {root + 3: one[3]}
    first = gen_cases.run_flagged(hx.Database(words), commands[0], BANDS_CASES,
                                  hx.ERROR_READ)
    second = hx.run_window(database, commands[1], BANDS_CASES)
    assert first.flags == hx.ERROR_READ and len(kept(first)) >= 8
    expected = hx.read_hex_file(stem.with_suffix(".exp"))
    assert [expected[index] for index in range(len(expected) - 1)] == \
        [transfer.encode() for transfer in first.transfers + second.transfers]


def test_workload_info_points_at_its_records():
    stem = ROOT / "tests" / "cases" / "workload"
    database, commands = hx.read_case(stem)
    info = hx.read_hex_file(stem.with_suffix(".info"))
    assert [info[index] for index in range(len(info))][-1] == 0xFFFFFFFF
    assert len(info) == 7 and info[5] == 100

    cull = hx.decode_reference([database.read(info[0] + k)[0] for k in range(4)])
    assert cull.kind == hx.KIND_ARRAY and (cull.cols, cull.rows) == (31, 31)
    assert commands[0].root == info[0]
    target = hx.decode_reference([database.read(info[0] + k)[0]
                                  for k in (4, 5)])
    assert target.leaf and target.last and target.child == info[1]

    assert commands[1].root == info[2] and info[2] % 4 == 0
    for link in range(60):
        words = [database.read(info[2] + 2 * link + k)[0] for k in (0, 1)]
        reference = hx.decode_reference(words)
        assert reference.last and reference.leaf == (link == 59)
        if link < 59:
            assert reference.child == info[2] + 2 * link + 2

    leaf = hx.LeafRecord.decode(database.read(commands[2].root)[0])
    assert commands[2].root_leaf and leaf.hlist == info[3] and info[3] % 4 == 0
    count = 0
    while True:
        _, last = hx.decode_trapezoid(database.read(info[3] + count)[0])
        count += 1
        if last:
            break
    assert count == 512

    latency = hx.decode_reference([database.read(info[4] + k)[0]
                                   for k in range(4)])
    assert latency.kind == hx.KIND_ARRAY and latency.last
    assert (latency.cols + 1) * (latency.rows + 1) == info[5]
    assert commands[4].root == info[4] - 2
