import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

from rast_model import (Config, Core, pack_primitive, pack_quad, rasterize, scissor_register,  # noqa: E402
                        unpack_primitive, unpack_quad)


def record(*coords, a=0, b=0, c=0, ident=0):
    vertices = [(int(coords[k] * 256), int(coords[k + 1] * 256)) for k in (0, 2, 4)]
    return pack_primitive(vertices, a, b, c, ident)


def quads(prim, config=None):
    outcome = rasterize(prim, config or Config())
    return [unpack_quad(word) for word in outcome.quads]


def masks(prim, config=None):
    return [(q.qx, q.qy, q.mask) for q in quads(prim, config)]


def pixels(prim, config=None):
    covered = set()
    for q in quads(prim, config):
        for bit, (ox, oy) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
            if q.mask >> bit & 1:
                covered.add((2 * q.qx + ox, 2 * q.qy + oy))
    return covered


# records

def test_quad_fields():
    word = pack_quad(qx=1, qy=2, mask=0x5, depth=0xabcdef, ident=0x1ff, end=1)
    assert word == (1 << 0) | (2 << 13) | (0x5 << 26) | (0xabcdef << 30) | (0x1ff << 54) | (1 << 63)
    assert unpack_quad(word) == (1, 2, 0x5, 0xabcdef, 0x1ff, 1)


def test_primitive_fields():
    word = 0xffff00 | (0x000180 << 24) | (0x800000 << 48) | (0xffffffff << 144) | (0xfedc << 240)
    prim = unpack_primitive(word)
    assert prim.vertices[0] == (-256, 384)
    assert prim.vertices[1][0] == -(1 << 23)
    assert prim.a == -1
    assert prim.ident == 0xfedc


def test_identifier_low_bits():
    out = quads(record(0, 0, 2, 0, 0, 2, ident=0x0203))
    assert [q.ident for q in out] == [0x003]


# coverage

def test_scissor_minimum_inside_quad():
    prim = record(3, 0, 9, 0, 3, 6)
    assert masks(prim)[:2] == [(1, 0, 0xa), (2, 0, 0xf)]

    config = Config(x_min=5)
    assert masks(prim, config) == [(2, 0, 0xa), (3, 0, 0x7), (2, 1, 0x2)]
    assert (4, 0) not in pixels(prim, config)
    assert (5, 0) in pixels(prim, config)
    assert [q.end for q in quads(prim, config)] == [0, 0, 1]


def test_box_outside_scissor():
    core = Core()
    core.commit(scissor_register(8192, 16383), scissor_register(0, 16383), 0xff)
    assert core.primitive(record(101, 10, 105, 10, 101, 14)) == []
    assert core.snapshot() == (1, 0, 1, False, False)


def test_shared_diagonal():
    upper = record(0, 0, 4, 0, 4, 4)
    lower = record(0, 0, 4, 4, 0, 4)
    assert masks(upper) == [(0, 0, 0xb), (1, 0, 0xf), (1, 1, 0xb)]
    assert masks(lower) == [(0, 0, 0x4), (0, 1, 0xf), (1, 1, 0x4)]
    assert pixels(upper) == {(x, y) for x in range(4) for y in range(4) if x >= y}
    assert pixels(lower) == {(x, y) for x in range(4) for y in range(4) if x < y}


def test_shared_antidiagonal():
    upper = record(0, 0, 4, 0, 0, 4)
    lower = record(4, 0, 4, 4, 0, 4)
    assert pixels(upper) == {(x, y) for x in range(4) for y in range(4) if x + y <= 2}
    assert pixels(lower) == {(x, y) for x in range(4) for y in range(4) if x + y >= 3}


def test_shared_vertical_edge():
    left = record(0, 0, 2.5, 0, 2.5, 4)
    right = record(2.5, 0, 5, 4, 2.5, 4)
    edge = {(2, y) for y in range(4)}
    assert not edge & pixels(left)
    assert edge <= pixels(right)


def test_both_windings():
    assert masks(record(0, 0, 4, 4, 4, 0)) == [(0, 0, 0xb), (1, 0, 0xf), (1, 1, 0xb)]
    assert rasterize(record(1.3, 1.7, 7.9, 3.1, 2.2, 7.4, a=5, b=-7, c=99), Config()) == \
        rasterize(record(1.3, 1.7, 2.2, 7.4, 7.9, 3.1, a=5, b=-7, c=99), Config())


def test_zero_area():
    for prim in (record(0, 0, 2, 2, 4, 4), record(1, 1, 1, 1, 5, 3), record(0.5, 0.5, 0.5, 0.5, 0.5, 0.5)):
        outcome = rasterize(prim, Config())
        assert outcome.quads == []
        assert outcome.culled
        assert not outcome.out_of_contract


def test_out_of_contract():
    assert not rasterize(record(0, 0, 8, 0, 0, 8), Config()).out_of_contract
    for prim in (record(0, 0, 10, 0, 0, 2), record(1, 0, 9, 0, 1, 2), record(-1, 0, 7, 0, -1, 5),
                 record(0, 0, 10, 0, 20, 0)):
        outcome = rasterize(prim, Config(x_min=8192))
        assert outcome == ([], True, True)

    core = Core()
    core.primitive(record(0, 0, 10, 0, 0, 2))
    assert core.snapshot() == (1, 0, 1, True, False)
    core.primitive(record(0, 0, 2, 0, 0, 2))
    assert core.snapshot() == (2, 1, 1, True, False)
    core.commit(scissor_register(0, 16383), scissor_register(0, 16383), 0xff)
    assert core.snapshot() == (2, 1, 1, False, False)


def test_box_of_four_quads_at_origin():
    # bx0 = (0 + 127) >>> 8 = 0 and bx1 = (2048 - 128) >>> 8 = 7, so span_x = span_y = 3 - 0 + 1 = 4
    prim = record(0, 0, 8, 0, 0, 8, a=256, b=512, c=100)
    outcome = rasterize(prim, Config())
    assert not outcome.culled
    assert not outcome.out_of_contract

    # the hypotenuse is not top-left, so a centre is covered only when px + py < 7
    assert pixels(prim) == {(x, y) for x in range(8) for y in range(8) if x + y <= 6}
    assert masks(prim) == [(0, 0, 0xf), (1, 0, 0xf), (0, 1, 0xf), (1, 1, 0xf),
                           (2, 0, 0xf), (3, 0, 0x1), (2, 1, 0x1),
                           (0, 2, 0xf), (1, 2, 0x1), (0, 3, 0x1)]

    # Z = 256 * (2 * px + 1) + 512 * (2 * py + 1) + 200 at the upper-left pixel
    depths = {(q.qx, q.qy): q.depth for q in quads(prim)}
    assert depths[(0, 0)] == 969 >> 1
    assert depths[(3, 0)] == 4041 >> 1
    assert depths[(0, 3)] == 7113 >> 1
    assert [q.end for q in quads(prim)] == [0] * 9 + [1]


def test_first_spread_past_contract():
    # 385 to 2687 (2302 units): bx0 = 2, bx1 = 9, span 4 - 1 + 1 = 4
    assert not rasterize(record(1.50390625, 20, 10.49609375, 20, 1.50390625, 22), Config()).out_of_contract
    assert not rasterize(record(40, 1.50390625, 42, 1.50390625, 40, 10.49609375), Config()).out_of_contract

    # 384 to 2687 (2303 units): bx0 = 1, bx1 = 9, span 4 - 0 + 1 = 5
    for prim in (record(1.5, 30, 10.49609375, 30, 1.5, 32), record(50, 1.5, 52, 10.49609375, 50, 10.49609375)):
        assert rasterize(prim, Config()) == ([], True, True)

    # 76,673 to 78,976 (2303 units) with an even bx0: bx0 = 300, bx1 = 308, span 154 - 150 + 1 = 5
    prim = pack_primitive([(76673, 51200), (78976, 51200), (76800, 52224)], 0, 0, 0, 0)
    assert rasterize(prim, Config()) == ([], True, True)
    prim = pack_primitive([(76673, 51200), (78975, 51200), (76800, 52224)], 0, 0, 0, 0)
    assert not rasterize(prim, Config()).out_of_contract

    core = Core()
    core.primitive(record(1.5, 30, 10.49609375, 30, 1.5, 32))
    assert core.snapshot() == (1, 0, 1, True, False)


# depth

def test_depth_ties_round_up():
    row = Config(y_max=1)
    column = Config(x_max=1)
    assert [q.depth for q in quads(record(0, 0, 8, 0, 0, 8, a=1), row)] == [1, 3, 5, 7]
    assert [q.depth for q in quads(record(0, 0, 8, 0, 0, 8, b=3), column)] == [2, 8, 14, 20]
    assert [q.depth for q in quads(record(0, 0, 8, 0, 0, 8, a=-1, c=2), row)] == [2, 0, 0, 0]


def test_depth_clamps():
    def depth(a, b, c):
        return quads(record(0, 0, 2, 0, 0, 2, a=a, b=b, c=c))[0].depth

    assert depth(0, 0, 0x123456) == 0x123456
    assert depth(0, 0, (1 << 24) - 1) == 0xffffff
    assert depth(1, 0, (1 << 24) - 1) == 0xffffff
    assert depth(0, 0, 1 << 24) == 0xffffff
    assert depth(0, 0, (1 << 31) - 1) == 0xffffff
    assert depth(0, 0, -1) == 0
    assert depth(-1, 0, 0) == 0
    assert depth(0, 0, -(1 << 31)) == 0


# order

def test_quad_and_block_order():
    prim = record(0, 0, 8, 0, 0, 8)
    assert masks(prim) == [(0, 0, 0xf), (1, 0, 0xf), (0, 1, 0xf), (1, 1, 0xf),
                           (2, 0, 0xf), (3, 0, 0x1), (2, 1, 0x1),
                           (0, 2, 0xf), (1, 2, 0x1), (0, 3, 0x1)]
    assert [q.end for q in quads(prim)] == [0] * 9 + [1]


def test_block_origin_follows_scissor():
    prim = record(0, 0, 8, 0, 0, 8)
    assert masks(prim, Config(x_min=3)) == [(1, 0, 0xa), (2, 0, 0xf), (1, 1, 0xa), (2, 1, 0x1), (3, 0, 0x1)]


# ring configuration

def test_zero_mask_commit():
    core = Core()
    core.commit(scissor_register(0, 16383), scissor_register(0, 16383), 0x10)
    core.commit(scissor_register(5, 9), scissor_register(2, 3), 0x00)
    assert core.config == Config(5, 9, 2, 3, 0x10)
    assert core.mask_error
    core.commit(scissor_register(0, 16383), scissor_register(0, 16383), 0x81)
    assert core.config.mask == 0x81
    assert not core.mask_error


def test_core_reset():
    core = Core()
    core.commit(scissor_register(5, 9), scissor_register(2, 3), 0x00)
    core.primitive(record(0, 0, 10, 0, 0, 2))
    core.reset()
    assert core.config == Config()
    assert core.snapshot() == (0, 0, 0, False, False)
