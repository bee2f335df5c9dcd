# ============================================================================
# zcull_model.py
# Bit-exact reference model of the cull unit
# ============================================================================

import math
from collections import namedtuple

import zcull_number as number

# ---------------------------------------------------------------- sizes
QUADRANTS = 4
VIEWS = 2
BINS = 32
BIN_PIXELS = 32
COARSE_ENTRIES = 16
FINE_ENTRIES = 1024
FAR_DEPTH = 0xFFFF
DEPTH_SCALE = 65535

KIND_TRIANGLE = 0
KIND_PARAMS = 1
KIND_CONTROL = 2
KIND_CLEAR = 3

WHOLE_RECT = (0, BINS - 1, 0, BINS - 1)
ZERO_RECT = (0, 0, 0, 0)

QuadrantParameters = namedtuple("QuadrantParameters", "codes nonfinite")
VertexResult = namedtuple(
    "VertexResult",
    "whole range scaled_w reciprocal pixel_x pixel_y bins_x bins_y depth_value depth")
Footprint = namedtuple("Footprint", "whole empty rect nearest fine_eligible")
DepthTest = namedtuple("DepthTest", "coarse_cull fine_request fine_address fine_cull culled")
QuadrantResult = namedtuple("QuadrantResult", "reached footprint test kept")
TriangleResult = namedtuple("TriangleResult", "tag view epoch reach cull_enable quadrants record")

RESET_PARAMETERS = QuadrantParameters((0,) * 6, False)
WHOLE_FOOTPRINT = Footprint(True, False, WHOLE_RECT, 0, False)
NO_TEST = DepthTest(False, False, 0, False, False)


# ============================================================================
# Record fields
# ============================================================================
def record_word(record, index):
    return (record >> (32 * index + 32)) & 0xFFFFFFFF


def record_kind(record):
    return record & 0x7


def record_view(record):
    return (record >> 3) & 1


def record_tag(record):
    return (record >> 4) & 0xFFFFFF


def pack_rect(rect):
    x0, x1, y0, y1 = rect
    return x0 | (x1 << 5) | (y0 << 10) | (y1 << 15)


def unpack_rect(value):
    return (value & 31, (value >> 5) & 31, (value >> 10) & 31, (value >> 15) & 31)


# ============================================================================
# Feeder
# ============================================================================
def convert_vertices(record):
    vertices = []
    nonfinite = False
    for vertex in range(3):
        codes = []
        for component in range(4):
            code, flag = number.convert_fp32(record_word(record, 4 * vertex + component))
            codes.append(code)
            nonfinite = nonfinite or flag
        vertices.append(tuple(codes))
    return tuple(vertices), nonfinite


def convert_parameters(record):
    codes = []
    nonfinite = False
    for index in range(6):
        code, flag = number.convert_fp32(record_word(record, 1 + index))
        codes.append(code)
        nonfinite = nonfinite or flag
    return QuadrantParameters(tuple(codes), nonfinite)


# +0 counts as the positive side and -0 as the negative side
def reach_mask(vertices, nonfinite):
    if nonfinite:
        return 0xF
    x_signs = {number.code_sign(vertex[0]) for vertex in vertices}
    y_signs = {number.code_sign(vertex[1]) for vertex in vertices}
    mask = 0
    for quadrant in range(QUADRANTS):
        if (quadrant & 1) in x_signs and ((quadrant >> 1) & 1) in y_signs:
            mask |= 1 << quadrant
    return mask


# ============================================================================
# Vertex datapath
# ============================================================================
def operand(code):
    low, high = number.magnitude_interval(code)
    return number.code_sign(code), low, high


def saturate_bin(pixel):
    return max(-1, min(BINS, math.floor(pixel / BIN_PIXELS)))


def vertex_datapath(parameters, vertex):
    ramp_x, ramp_y, scale_x, offset_x, scale_y, offset_y = parameters.codes
    x, y, z, w = vertex
    ops = number.DirectedArithmetic()

    # scaled w
    p_low, p_high = number.signed_bounds(*ops.product(operand(ramp_x), operand(x)))
    q_low, q_high = number.signed_bounds(*ops.product(operand(ramp_y), operand(y)))
    w_low, w_high = number.signed_interval(w)
    scaled_low = ops.add_dn(ops.add_dn(w_low, p_low), q_low)
    scaled_high = ops.add_up(ops.add_up(w_high, p_high), q_high)
    if scaled_low <= 0:
        return VertexResult(True, ops.range, (scaled_low, scaled_high),
                            None, None, None, None, None, None, 0)

    # reciprocal
    reciprocal_low = ops.rcp_dn(scaled_high)
    reciprocal_high = ops.rcp_up(scaled_low)
    reciprocal = (0, reciprocal_low, reciprocal_high)

    # projection and viewport
    pixels = []
    for component, scale, offset in ((x, scale_x, offset_x), (y, scale_y, offset_y)):
        projected = ops.product(operand(component), reciprocal)
        viewport_low, viewport_high = number.signed_bounds(*ops.product(projected, operand(scale)))
        offset_low, offset_high = number.signed_interval(offset)
        pixels.append((ops.add_dn(viewport_low, offset_low),
                       ops.add_up(viewport_high, offset_high)))
    pixel_x, pixel_y = pixels

    # depth, low bound only
    z_sign, z_low, z_high = operand(z)
    if z_sign:
        depth_value = -ops.mul_up(z_high, reciprocal_high)
    else:
        depth_value = ops.mul_dn(z_low, reciprocal_low)
    depth = max(0, min(DEPTH_SCALE, math.floor(depth_value * DEPTH_SCALE)))

    return VertexResult(False, ops.range, (scaled_low, scaled_high),
                        (reciprocal_low, reciprocal_high), pixel_x, pixel_y,
                        (saturate_bin(pixel_x[0]), saturate_bin(pixel_x[1])),
                        (saturate_bin(pixel_y[0]), saturate_bin(pixel_y[1])),
                        depth_value, depth)


# ============================================================================
# Footprint of one quadrant
# ============================================================================
def fits_one_word(rect):
    x0, x1, y0, y1 = rect
    return (x0 >> 1) == (x1 >> 1) and (y0 >> 1) == (y1 >> 1)


def quadrant_footprint(parameters, vertices, triangle_nonfinite):
    if triangle_nonfinite or parameters.nonfinite:
        return WHOLE_FOOTPRINT
    results = [vertex_datapath(parameters, vertex) for vertex in vertices]
    if any(result.whole or result.range for result in results):
        return WHOLE_FOOTPRINT

    x0 = min(result.bins_x[0] for result in results)
    x1 = max(result.bins_x[1] for result in results)
    y0 = min(result.bins_y[0] for result in results)
    y1 = max(result.bins_y[1] for result in results)
    nearest = min(result.depth for result in results)

    # emptiness before the clamp
    if x0 > BINS - 1 or x1 < 0 or y0 > BINS - 1 or y1 < 0:
        return Footprint(False, True, ZERO_RECT, nearest, False)

    rect = (max(x0, 0), min(x1, BINS - 1), max(y0, 0), min(y1, BINS - 1))
    return Footprint(False, False, rect, nearest, fits_one_word(rect))


# ============================================================================
# Coarse and fine decision
# ============================================================================
def coarse_index(x, y):
    return ((y >> 3) << 2) | (x >> 3)


def fine_address(x, y):
    return ((y >> 1) << 4) | (x >> 1)


def fine_entry(x, y):
    return ((y & 1) << 1) | (x & 1)


def covered_bins(rect):
    x0, x1, y0, y1 = rect
    return [(x, y) for y in range(y0, y1 + 1) for x in range(x0, x1 + 1)]


def coarse_culls(nearest, rect, coarse):
    x0, x1, y0, y1 = rect
    entries = [coarse[(cy << 2) | cx]
               for cy in range(y0 >> 3, (y1 >> 3) + 1)
               for cx in range(x0 >> 3, (x1 >> 3) + 1)]
    return all(nearest > entry for entry in entries)


def fine_culls(nearest, rect, word):
    entries = [(word >> (16 * fine_entry(x, y))) & 0xFFFF for x, y in covered_bins(rect)]
    return all(nearest > entry for entry in entries)


# fine_word is the 64-bit word at fine_address of the rectangle, or None when
# no fine test is requested
def depth_test(footprint, cull_enable, coarse, fine_word):
    if footprint.whole or footprint.empty:
        return NO_TEST
    rect = footprint.rect
    coarse_cull = coarse_culls(footprint.nearest, rect, coarse)
    fine_request = bool(cull_enable) and footprint.fine_eligible
    address = fine_address(rect[0], rect[2]) if fine_request else 0
    fine_cull = fine_request and fine_culls(footprint.nearest, rect, fine_word)
    culled = bool(cull_enable) and (coarse_cull or fine_cull)
    return DepthTest(coarse_cull, fine_request, address, fine_cull, culled)


# ============================================================================
# Bin record
# ============================================================================
def pack_bin_record(tag, view, epoch, quadrants):
    mask = 0
    rects = 0
    for quadrant, result in enumerate(quadrants):
        if result.kept:
            mask |= 1 << quadrant
            rects |= pack_rect(result.footprint.rect) << (20 * quadrant)
    cull = 1 if mask == 0 else 0
    return tag | (view << 24) | (cull << 25) | (mask << 26) | (epoch << 30) | (rects << 32)


# ============================================================================
# Stream model
# ============================================================================
class ZcullModel:

    def __init__(self):
        self.reset()

    def reset(self):
        self.epoch = [0] * VIEWS
        self.cull_enable = [False] * VIEWS
        self.parameters = [[RESET_PARAMETERS] * QUADRANTS for _ in range(VIEWS)]
        self.coarse = [[[FAR_DEPTH] * COARSE_ENTRIES for _ in range(QUADRANTS)]
                       for _ in range(VIEWS)]
        self.fine = [[[FAR_DEPTH] * FINE_ENTRIES for _ in range(QUADRANTS)]
                     for _ in range(VIEWS)]

    def fine_word(self, view, quadrant, address):
        y_pair = address >> 4
        x_pair = address & 15
        word = 0
        for entry in range(4):
            x = 2 * x_pair + (entry & 1)
            y = 2 * y_pair + (entry >> 1)
            word |= self.fine[view][quadrant][32 * y + x] << (16 * entry)
        return word

    # returns a TriangleResult for a triangle record, None for every other kind
    def process(self, record):
        kind = record_kind(record)
        view = record_view(record)
        if kind == KIND_TRIANGLE:
            return self.triangle(record)
        if kind == KIND_PARAMS:
            quadrant = record_word(record, 0) & 3
            self.parameters[view][quadrant] = convert_parameters(record)
        elif kind == KIND_CONTROL:
            self.cull_enable[view] = bool(record_word(record, 0) & 1)
        elif kind == KIND_CLEAR:
            self.clear(view, record_word(record, 0) & 0xFFFF)
        return None

    def clear(self, view, value):
        self.epoch[view] = (self.epoch[view] + 1) & 3
        for quadrant in range(QUADRANTS):
            self.coarse[view][quadrant] = [value] * COARSE_ENTRIES
            self.fine[view][quadrant] = [value] * FINE_ENTRIES

    def triangle(self, record):
        view = record_view(record)
        tag = record_tag(record)
        vertices, nonfinite = convert_vertices(record)
        reach = reach_mask(vertices, nonfinite)
        cull_enable = self.cull_enable[view]
        quadrants = []
        for quadrant in range(QUADRANTS):
            if not (reach >> quadrant) & 1:
                quadrants.append(QuadrantResult(False, None, NO_TEST, False))
                continue
            footprint = quadrant_footprint(self.parameters[view][quadrant], vertices, nonfinite)
            word = None
            if footprint.fine_eligible:
                rect = footprint.rect
                word = self.fine_word(view, quadrant, fine_address(rect[0], rect[2]))
            test = depth_test(footprint, cull_enable, self.coarse[view][quadrant], word)
            kept = not footprint.empty and not test.culled
            quadrants.append(QuadrantResult(True, footprint, test, kept))
        epoch = self.epoch[view]
        record_out = pack_bin_record(tag, view, epoch, quadrants)
        return TriangleResult(tag, view, epoch, reach, cull_enable, tuple(quadrants), record_out)

    # returns True when the update is written, False when its epoch is stale
    def apply_update(self, record):
        view = record & 1
        quadrant = (record >> 1) & 3
        x = (record >> 3) & 31
        y = (record >> 8) & 31
        fine_value = (record >> 13) & 0xFFFF
        coarse_value = (record >> 29) & 0xFFFF
        epoch = (record >> 45) & 3
        if epoch != self.epoch[view]:
            return False
        self.fine[view][quadrant][32 * y + x] = fine_value
        self.coarse[view][quadrant][coarse_index(x, y)] = coarse_value
        return True


def pack_update(view, quadrant, x, y, fine_value, coarse_value, epoch):
    return (view | (quadrant << 1) | (x << 3) | (y << 8) | (fine_value << 13)
            | (coarse_value << 29) | (epoch << 45))
