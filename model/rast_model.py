from collections import namedtuple
from dataclasses import dataclass

SURFACE_MAX = 16383
DEPTH_MAX = (1 << 24) - 1
COUNTER_MASK = (1 << 32) - 1

Primitive = namedtuple("Primitive", "vertices a b c ident")
Quad = namedtuple("Quad", "qx qy mask depth ident end")
Outcome = namedtuple("Outcome", "quads culled out_of_contract")


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# records

def pack_primitive(vertices, a, b, c, ident):
    record = 0
    for index, (x, y) in enumerate(vertices):
        record |= (x & 0xffffff) << (48 * index)
        record |= (y & 0xffffff) << (48 * index + 24)
    record |= (a & 0xffffffff) << 144
    record |= (b & 0xffffffff) << 176
    record |= (c & 0xffffffff) << 208
    record |= (ident & 0xffff) << 240
    return record


def unpack_primitive(record):
    vertices = []
    for index in range(3):
        x = signed(record >> (48 * index), 24)
        y = signed(record >> (48 * index + 24), 24)
        vertices.append((x, y))
    a = signed(record >> 144, 32)
    b = signed(record >> 176, 32)
    c = signed(record >> 208, 32)
    ident = (record >> 240) & 0xffff
    return Primitive(vertices, a, b, c, ident)


def pack_quad(qx, qy, mask, depth, ident, end):
    word = qx & 0x1fff
    word |= (qy & 0x1fff) << 13
    word |= (mask & 0xf) << 26
    word |= (depth & 0xffffff) << 30
    word |= (ident & 0x1ff) << 54
    word |= (1 if end else 0) << 63
    return word


def unpack_quad(word):
    return Quad(word & 0x1fff, (word >> 13) & 0x1fff, (word >> 26) & 0xf,
                (word >> 30) & 0xffffff, (word >> 54) & 0x1ff, word >> 63)


# configuration

@dataclass
class Config:
    x_min: int = 0
    x_max: int = SURFACE_MAX
    y_min: int = 0
    y_max: int = SURFACE_MAX
    mask: int = 0xff


def scissor_register(low, high):
    return (low & 0x3fff) | ((high & 0x3fff) << 16)


# rasterization

def depth_at(prim, px, py):
    z = prim.a * (2 * px + 1) + prim.b * (2 * py + 1) + 2 * prim.c
    return min(max((z + 1) >> 1, 0), DEPTH_MAX)


def edge_inside(va, vb, px, py):
    xa, ya = va
    xb, yb = vb
    centre_x = 256 * px + 128
    centre_y = 256 * py + 128
    value = (xb - xa) * (centre_y - ya) - (yb - ya) * (centre_x - xa)
    if value != 0:
        return value > 0
    return (yb - ya) < 0 or ((yb - ya) == 0 and (xb - xa) > 0)


def rasterize(record, config):
    prim = unpack_primitive(record)
    v0, v1, v2 = prim.vertices

    # winding
    area = (v1[0] - v0[0]) * (v2[1] - v0[1]) - (v1[1] - v0[1]) * (v2[0] - v0[0])
    if area < 0:
        v1, v2 = v2, v1

    # box of pixel centres
    xs = [v[0] for v in prim.vertices]
    ys = [v[1] for v in prim.vertices]
    bx0 = (min(xs) + 127) >> 8
    bx1 = (max(xs) - 128) >> 8
    by0 = (min(ys) + 127) >> 8
    by1 = (max(ys) - 128) >> 8

    # contract test comes ahead of zero area and the scissor
    span_x = (bx1 >> 1) - (bx0 >> 1) + 1
    span_y = (by1 >> 1) - (by0 >> 1) + 1
    if span_x > 4 or span_y > 4:
        return Outcome([], True, True)

    cx0 = max(bx0, config.x_min)
    cx1 = min(bx1, config.x_max)
    cy0 = max(by0, config.y_min)
    cy1 = min(by1, config.y_max)
    if area == 0 or cx0 > cx1 or cy0 > cy1:
        return Outcome([], True, False)

    # blocks in raster order, quads in raster order inside a block
    qx0, qx1 = cx0 >> 1, cx1 >> 1
    qy0, qy1 = cy0 >> 1, cy1 >> 1
    block_columns = [0, 1] if qx1 >= qx0 + 2 else [0]
    block_rows = [0, 1] if qy1 >= qy0 + 2 else [0]
    edges = ((v0, v1), (v1, v2), (v2, v0))
    offsets = ((0, 0), (1, 0), (0, 1), (1, 1))
    found = []
    for j in block_rows:
        for i in block_columns:
            for dx, dy in offsets:
                qx = qx0 + 2 * i + dx
                qy = qy0 + 2 * j + dy
                if qx > qx1 or qy > qy1:
                    continue
                mask = 0
                for bit, (ox, oy) in enumerate(offsets):
                    px = 2 * qx + ox
                    py = 2 * qy + oy
                    if not (cx0 <= px <= cx1 and cy0 <= py <= cy1):
                        continue
                    if all(edge_inside(va, vb, px, py) for va, vb in edges):
                        mask |= 1 << bit
                # depth is taken at the quad's upper-left pixel even when the scissor removes it
                if mask:
                    found.append((qx, qy, mask, depth_at(prim, 2 * qx, 2 * qy)))

    if not found:
        return Outcome([], True, False)
    quads = []
    for index, (qx, qy, mask, depth) in enumerate(found):
        end = index == len(found) - 1
        quads.append(pack_quad(qx, qy, mask, depth, prim.ident, end))
    return Outcome(quads, False, False)


# core state seen through the ring

class Core:
    def __init__(self):
        self.reset()

    def reset(self):
        self.config = Config()
        self.accepted = 0
        self.quads_sent = 0
        self.culled = 0
        self.contract_error = False
        self.mask_error = False

    def primitive(self, record):
        outcome = rasterize(record, self.config)
        self.accepted = (self.accepted + 1) & COUNTER_MASK
        self.quads_sent = (self.quads_sent + len(outcome.quads)) & COUNTER_MASK
        if outcome.culled:
            self.culled = (self.culled + 1) & COUNTER_MASK
        if outcome.out_of_contract:
            self.contract_error = True
        return outcome.quads

    # a zero mask still loads the scissor shadows
    def commit(self, scissor_x, scissor_y, lane_mask):
        self.config.x_min = scissor_x & 0x3fff
        self.config.x_max = (scissor_x >> 16) & 0x3fff
        self.config.y_min = scissor_y & 0x3fff
        self.config.y_max = (scissor_y >> 16) & 0x3fff
        if lane_mask & 0xff:
            self.config.mask = lane_mask & 0xff
            self.mask_error = False
        else:
            self.mask_error = True
        self.contract_error = False

    def snapshot(self):
        return (self.accepted, self.quads_sent, self.culled, self.contract_error, self.mask_error)
