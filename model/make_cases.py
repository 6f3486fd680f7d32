#!/usr/bin/env python3
# ==================================================================
# make_cases.py
# Test case generator for the ipred testbench
# ==================================================================

import os
import random
import sys

import ipred_predict
from ipred_model import (KIND_INTRA, STATUS_PIC_DONE, Engine, beat_positions, bits, end_word, intra_word,
                         output_words, pack_samples, pass_word, picture_word,
                         superblock_word, write_hex)
from ipred_predict import AV1, AVS2, H264, HEVC, VP9, h264_needs, log2

GENERATOR = "model/make_cases.py"
CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
SB_CODE = {16: 0, 32: 1, 64: 2, 128: 3}


# ------------------------------------------------------------------
# Case and picture builders
# ------------------------------------------------------------------
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.words = []
        self.beats = []
        self.coverage = set()
        self.corner_pictures = []
        self.fault_targets = []

    def residual(self, width, height, col_order, low, high):
        rows = [[self.rng.randint(low, high) for _ in range(width)] for _ in range(height)]
        for positions in beat_positions(width, height, col_order):
            self.beats.append(pack_samples([rows[y][x] for x, y in positions], 12))

    def finish(self, deps=True):
        ipred_predict.USAGE.clear()
        engine = Engine(edge_probe=True, corner_probe=True).run(self.words, self.beats)
        if engine.resid_position != len(self.beats):
            raise ValueError("%s: %d residual beats left unconsumed"
                             % (self.name, len(self.beats) - engine.resid_position))
        filled = {record.picture for record in engine.blocks}
        empty = [n for n in range(len(engine.pictures)) if n not in filled]
        if empty:
            raise ValueError("%s: picture %d (descriptor %d) holds no block"
                             % (self.name, empty[0], engine.pictures[empty[0]][0]))
        self.engine = engine
        self.usage = dict(ipred_predict.USAGE)
        stem = os.path.join(CASE_DIR, self.name)
        write_hex(stem + ".desc.hex", GENERATOR, self.words, 16)
        write_hex(stem + ".resid.hex", GENERATOR, self.beats, 48)
        write_hex(stem + ".recon.hex", GENERATOR, output_words(engine), 41)
        pictures = [(d << 64) | (r << 32) | o for d, r, o in engine.pictures]
        write_hex(stem + ".pics.hex", GENERATOR, pictures, 24)
        errors = [(index << 12) | ((status & ~STATUS_PIC_DONE) << 8) | info
                  for index, status, info in engine.events if status & ~STATUS_PIC_DONE]
        if errors:
            write_hex(stem + ".errs.hex", GENERATOR, errors, 8)
        if deps:
            write_hex(stem + ".deps.hex", GENERATOR, dependent_pairs(engine), 8)
        return engine


def dependent_pairs(engine):
    pairs = []
    for record in engine.blocks:
        if record.kind == KIND_INTRA and record.index - 1 in record.sources:
            pairs.append((record.index << 16) | (record.index - 1))
    return pairs


class PictureBuilder:
    def __init__(self, case, format, depth, sb_size, width, height, constrained=0, strong=0, edge=0):
        self.case = case
        self.rng = case.rng
        self.format = format
        self.depth = depth
        self.sb_size = sb_size
        self.width = width
        self.height = height
        self.constrained = constrained
        self.edge_filter = edge
        self.resid_start = len(case.beats)
        self.superblock_origin = None
        self.decoded = []
        self.intra_units = []
        self.smooth_units = []
        self.slice_units = []
        self.slice = 0
        for plane in range(3):
            w = (width if plane == 0 else width // 2) // 4
            h = (height if plane == 0 else height // 2) // 4
            self.decoded.append([[False] * w for _ in range(h)])
            self.intra_units.append([[True] * w for _ in range(h)])
            self.smooth_units.append([[False] * w for _ in range(h)])
            self.slice_units.append([[0] * w for _ in range(h)])
        self.word_index = len(case.words)
        self.settings = (constrained, strong, edge)
        case.words.append(picture_word(format, int(depth == 10), SB_CODE[sb_size], width, height,
                                       constrained, strong, edge))

    def final_height(self, height):
        self.height = height
        self.case.words[self.word_index] = picture_word(self.format, int(self.depth == 10),
                                                        SB_CODE[self.sb_size], self.width, height,
                                                        *self.settings)

    def plane_size(self, plane):
        return (self.width, self.height) if plane == 0 else (self.width // 2, self.height // 2)

    def superblock(self, sb_x, sb_y):
        self.superblock_origin = (sb_x, sb_y)
        self.case.words.append(superblock_word(sb_x, sb_y))

    def slice_start(self):
        self.slice += 1

    def unit(self, plane, x, y, table=None):
        pw, ph = self.plane_size(plane)
        if x < 0 or y < 0 or x >= pw or y >= ph:
            return False
        if table is None:
            return self.decoded[plane][y // 4][x // 4] and self.slice_units[plane][y // 4][x // 4] == self.slice
        return table[plane][y // 4][x // 4]

    def run(self, plane, x, y, dx, dy, limit):
        count = 0
        while count < limit and self.unit(plane, x + 4 * count * dx, y + 4 * count * dy):
            count += 1
        return count

    def availability(self, plane, x, y, w, h, right_inside=False):
        pw, ph = self.plane_size(plane)
        left = x > 0 and all(self.unit(plane, x - 1, y + j) for j in range(0, min(h, ph - y), 4))
        above = y > 0 and all(self.unit(plane, x + i, y - 1) for i in range(0, min(w, pw - x), 4))
        corner = self.unit(plane, x - 1, y - 1)
        ar = bl = 0
        format = self.format
        if format == H264:
            if plane == 0 and w < 16 and self.run(plane, x + w, y - 1, 1, 0, w // 4) == w // 4:
                ar = w // 4
        elif format == HEVC:
            ar = self.run(plane, x + w, y - 1, 1, 0, w // 4)
            bl = self.run(plane, x - 1, y + h, 0, 1, h // 4)
        elif format == VP9:
            if w == 4 and right_inside and above and x + w < pw:
                ar = 1
        elif format == AV1:
            if self.unit(plane, x + w, y - 1):
                ar = min(w, pw - x - w) // 4
            if self.unit(plane, x - 1, y + h):
                bl = min(h, ph - y - h) // 4
        else:
            if self.run(plane, x + w, y - 1, 1, 0, w // 4) == w // 4:
                ar = w // 4
            if self.run(plane, x - 1, y + h, 0, 1, h // 4) == h // 4:
                bl = h // 4
        if self.run(plane, x + w, y - 1, 1, 0, ar) != ar or self.run(plane, x - 1, y + h, 0, 1, bl) != bl:
            raise ValueError("availability marks a sample that is not decoded yet")
        return left, above, corner, ar, bl

    def effective(self, plane, x, y, w, h):
        """Edges that stay whole once constrained intra prediction is applied."""
        left, above, corner, ar, bl = self.availability(plane, x, y, w, h)
        if self.constrained:
            left = left and all(self.unit(plane, x - 1, y + j, self.intra_units) for j in range(0, h, 4))
            above = above and all(self.unit(plane, x + i, y - 1, self.intra_units) for i in range(0, w, 4))
            corner = corner and self.unit(plane, x - 1, y - 1, self.intra_units)
        return left, above, corner

    def position(self, plane, x, y, w, h):
        sb_plane = self.sb_size >> (1 if plane else 0)
        sb_x, sb_y = self.superblock_origin
        x4 = (x - sb_x * sb_plane) // 4
        y4 = (y - sb_y * sb_plane) // 4
        if x4 < 0 or y4 < 0 or x4 * 4 + w > sb_plane or y4 * 4 + h > sb_plane:
            raise ValueError("block at (%d, %d) lies outside its superblock" % (x, y))
        pw, ph = self.plane_size(plane)
        if x >= pw or y >= ph or (self.format not in (VP9, AV1) and (x + w > pw or y + h > ph)):
            raise ValueError("block at (%d, %d) lies outside the picture" % (x, y))
        return x4, y4

    def mark(self, plane, x, y, w, h, intra, smooth=False):
        pw, ph = self.plane_size(plane)
        for uy in range(y // 4, min(y + h, ph) // 4):
            for ux in range(x // 4, min(x + w, pw) // 4):
                self.decoded[plane][uy][ux] = True
                self.intra_units[plane][uy][ux] = bool(intra)
                self.smooth_units[plane][uy][ux] = smooth
                self.slice_units[plane][uy][ux] = self.slice

    def residual_range(self, strong):
        scale = 1 << (self.depth - 8)
        if strong:
            return -256 * scale, 256 * scale
        return -12 * scale, 12 * scale

    def intra(self, plane, x, y, w, h, mode, delta=0, resid=True, col_order=None, right_inside=False,
              strong_residual=None):
        x4, y4 = self.position(plane, x, y, w, h)
        left, above, corner, ar, bl = self.availability(plane, x, y, w, h, right_inside)
        smooth = 0
        if self.format == AV1:
            smooth = int(self.unit(plane, x, y - 1, self.smooth_units) or self.unit(plane, x - 1, y, self.smooth_units))
        if col_order is None:
            col_order = self.rng.random() < 0.5
        word = intra_word(plane, log2(w), log2(h), x4, y4, mode, delta, smooth, int(left), int(above),
                          int(corner), ar, bl, int(resid), int(col_order))
        self.case.words.append(word)
        if resid:
            if strong_residual is None:
                strong_residual = self.rng.random() < 0.1
            low, high = self.residual_range(strong_residual)
            self.case.residual(w, h, col_order, low, high)
        self.mark(plane, x, y, w, h, True, self.format == AV1 and mode >= 9)
        self.case.coverage.add((self.format, plane > 0, w, h, mode, delta))
        if resid:
            self.case.coverage.add(("order", w, h, bool(col_order)))
        self.case.coverage.add(("depth", self.format, self.depth))
        if not (left and above):
            self.case.coverage.add(("edge", self.format))
        if ar and not above:
            self.case.coverage.add(("above-right only", self.format, plane > 0, w, mode))
        if left and above and corner and 4 * ar == w and 4 * bl == h:
            self.case.coverage.add(("whole edges", self.format, plane > 0, w, h, mode, delta, self.depth,
                                    self.edge_filter))

    def lone_intra(self, plane, x, y, w, h, mode, delta=0, resid=True):
        # Intra block with every availability field clear, so it reads no
        # sample of another block
        x4, y4 = self.position(plane, x, y, w, h)
        col_order = self.rng.random() < 0.5
        self.case.words.append(intra_word(plane, log2(w), log2(h), x4, y4, mode, delta,
                                          resid=int(resid), col_order=int(col_order)))
        if resid:
            low, high = self.residual_range(self.rng.random() < 0.1)
            self.case.residual(w, h, col_order, low, high)
        self.mark(plane, x, y, w, h, True)
        self.case.coverage.add(("lone", self.format, plane > 0, w, h, mode, delta))

    def passthrough(self, plane, x, y, w, h, intra=0, resid=True, col_order=None):
        x4, y4 = self.position(plane, x, y, w, h)
        if col_order is None:
            col_order = self.rng.random() < 0.5
        self.case.words.append(pass_word(plane, log2(w), log2(h), x4, y4, int(resid), int(col_order), intra))
        self.case.coverage.add(("pass", bool(intra), bool(self.constrained)))
        if resid:
            self.case.coverage.add(("order", w, h, bool(col_order)))
            top = (1 << self.depth) - 1
            self.case.residual(w, h, col_order, -top // 8, top + top // 8)
        self.mark(plane, x, y, w, h, intra)

    def exact(self, plane, x, y, rows, intra=1, col_order=0):
        # Pass-through block whose samples are given, in raster rows
        w, h = len(rows[0]), len(rows)
        x4, y4 = self.position(plane, x, y, w, h)
        self.case.words.append(pass_word(plane, log2(w), log2(h), x4, y4, 1, col_order, intra))
        for positions in beat_positions(w, h, col_order):
            self.case.beats.append(pack_samples([rows[by][bx] & 0xFFF for bx, by in positions], 12))
        self.mark(plane, x, y, w, h, intra)

    def noise(self, w, h):
        top = (1 << self.depth) - 1
        return [[self.rng.randint(0, top) for _ in range(w)] for _ in range(h)]

    def end(self, count=None):
        if count is None:
            count = len(self.case.beats) - self.resid_start
        self.case.words.append(end_word(count))


def passthrough_block(pic, x, y, w, h):
    intra = int(pic.rng.random() < 0.5)
    resid = pic.rng.random() < 0.9
    pic.passthrough(0, x, y, w, h, intra, resid)
    for plane in (1, 2):
        pic.passthrough(plane, x // 2, y // 2, w // 2, h // 2, intra, resid)


class Schedule:
    """Hands out every mode of a block class once in shuffled order, then again."""

    def __init__(self, rng, modes, shuffle=True):
        self.rng = rng
        self.modes = list(modes)
        self.shuffle = shuffle
        self.queue = []
        self.cycles = 0

    def pending(self):
        return self.cycles == 0

    def take(self, allowed=None):
        if not self.queue:
            self.queue = list(self.modes)
            if self.shuffle:
                self.rng.shuffle(self.queue)
        for n, mode in enumerate(self.queue):
            if allowed is None or allowed(mode):
                del self.queue[n]
                if not self.queue:
                    self.cycles += 1
                return mode
        return None


# ------------------------------------------------------------------
# HEVC
# ------------------------------------------------------------------
def quadtree_picture(case, format, depth, sb, width, height, schedules, strong=0, constrained=0,
                     pass_rate=0.0, resid_rate=1.0, leaf_bias=None, adaptive=False, cover=(4, 8, 16, 32)):
    pic = PictureBuilder(case, format, depth, sb, width, 2048 if adaptive else height, constrained, strong)
    rng = case.rng
    leaf_bias = leaf_bias or {}

    def chroma(x, y, size):
        for plane in (1, 2):
            pic.intra(plane, x // 2, y // 2, size, size, schedules["chroma"].take(),
                      resid=rng.random() < resid_rate)

    def leaf(x, y, size):
        if rng.random() < pass_rate:
            intra = int(rng.random() < 0.5)
            pic.passthrough(0, x, y, size, size, intra)
            for plane in (1, 2):
                pic.passthrough(plane, x // 2, y // 2, size // 2, size // 2, intra)
            return
        if size == 8 and schedules[4].pending() and 4 in cover and rng.random() < 0.6:
            for dy in (0, 4):
                for dx in (0, 4):
                    pic.intra(0, x + dx, y + dy, 4, 4, schedules[4].take(), resid=rng.random() < resid_rate)
            chroma(x, y, 4)
            return
        pic.intra(0, x, y, size, size, schedules[size].take(), resid=rng.random() < resid_rate)
        chroma(x, y, size // 2)

    def node(x, y, size):
        if x >= width or y >= pic.height:
            return
        split = x + size > width or y + size > pic.height or size > 32
        if not split and size > 8:
            bias = leaf_bias.get(size, 0.8 if schedules[size].pending() and size in cover else 0.1)
            split = rng.random() >= bias
        if split:
            half = size // 2
            for dy in (0, half):
                for dx in (0, half):
                    node(x + dx, y + dy, half)
        else:
            leaf(x, y, size)

    sb_rows = -(-height // sb)
    sb_y = 0
    while sb_y < sb_rows or (adaptive and any(schedules[size].pending() for size in cover)):
        for sb_x in range(-(-width // sb)):
            pic.superblock(sb_x, sb_y)
            node(sb_x * sb, sb_y * sb, sb)
        sb_y += 1
    if adaptive:
        pic.final_height(sb_y * sb)
    pic.end()
    return pic


def square_schedules(rng, count):
    schedules = {size: Schedule(rng, range(count)) for size in (4, 8, 16, 32)}
    schedules["chroma"] = Schedule(rng, range(count))
    return schedules


def hevc_picture(case, *args, **kwargs):
    return quadtree_picture(case, HEVC, *args, **kwargs)


def hevc_schedules(rng):
    return square_schedules(rng, 35)


def make_hevc():
    case = Case("hevc", 1001)
    rng = case.rng

    # Every mode at every size at 10 bits, strong smoothing on
    schedules = hevc_schedules(rng)
    hevc_picture(case, 10, 32, 160, 64, schedules, strong=1, adaptive=True, cover=(16, 32))
    # Every mode at every size at 8 bits, with a partial superblock column
    schedules = hevc_schedules(rng)
    hevc_picture(case, 8, 64, 136, 64, schedules, strong=1, resid_rate=0.5, adaptive=True, cover=(4, 8))
    # Flat areas without residual, so that strong smoothing is taken
    schedules = hevc_schedules(rng)
    hevc_picture(case, 8, 64, 128, 64, schedules, strong=1, resid_rate=0.0, leaf_bias={32: 0.9})
    schedules = hevc_schedules(rng)
    hevc_picture(case, 10, 64, 64, 64, schedules, strong=1, resid_rate=0.0, leaf_bias={32: 1.0})
    # Constrained intra prediction over pass-through blocks
    schedules = hevc_schedules(rng)
    hevc_picture(case, 8, 16, 88, 48, schedules, constrained=1, pass_rate=0.3)
    r1_pictures(case, HEVC)
    projection_pictures(case)
    constrained_corner_picture(case)
    constrained_unit_picture(case)
    strong_ramp_picture(case, 10)
    strong_ramp_picture(case, 8)
    for depth in (10, 8):
        for size in (32, 16):
            flat_planar_picture(case, depth, size)
    case.finish()
    require(case, [(HEVC, False, s, s, m, 0) for s in (4, 8, 16, 32) for m in range(35)])
    require_usage(case, ["hevc strong smoothing 8-bit", "hevc strong smoothing 10-bit", "hevc smoothing"])
    require_corner_reads(case)
    require_fault_shows(case)
    return case


def projected_first(n, mode, depth, nb):
    # Prediction with the side reference projected before the [1 2 1]
    # smoothing, which HEVC does not do: the generator keeps only blocks
    # whose output tells the two orders apart
    top, left, corner = ipred_predict.hevc_references(n, depth, nb)
    angle = ipred_predict.HEVC_ANGLE[mode]
    main, side = (top, left) if mode >= 18 else (left, top)
    lowest = (n * angle) >> 5
    reference = {0: corner}
    for k in range(1, 2 * n + 1):
        reference[k] = main[k - 1]
    for k in range(lowest, 0):
        reference[k] = side[((k * ipred_predict.HEVC_INVERSE[mode] + 128) >> 8) - 1]
    smoothed = dict(reference)
    for k in range(lowest + 1, 2 * n):
        smoothed[k] = (reference[k - 1] + 2 * reference[k] + reference[k + 1] + 2) >> 2
    rows = [[0] * n for _ in range(n)]
    for j in range(n):
        index = ((j + 1) * angle) >> 5
        fraction = ((j + 1) * angle) & 31
        for i in range(n):
            rows[j][i] = ((32 - fraction) * smoothed[i + index + 1] + fraction * smoothed[i + index + 2] + 16) >> 5
    return rows if mode >= 18 else [[rows[x][y] for x in range(n)] for y in range(n)]


def projection_pictures(case):
    # Smoothed modes whose side reference is projected: 20 (left onto the
    # above row) and 16 (above onto the left column), at 16x16 and 32x32.
    # The corner is 400 and the side reference 0, so smoothing the projected
    # array instead of the original neighbours moves ref[-1] from 0 to 100.
    for size in (16, 32):
        width, height = (64, 32) if size == 16 else (96, 64)
        pic = PictureBuilder(case, HEVC, 10, 32, width, height)
        samples = {}

        def put(x, y, rows):
            pic.exact(0, x, y, rows)
            for r, row in enumerate(rows):
                for c, value in enumerate(row):
                    samples[x + c, y + r] = value

        def target(x, y, mode):
            left, above, corner, ar, bl = pic.availability(0, x, y, size, size)
            nb = ipred_predict.Neighbours([samples[x + i, y - 1] for i in range(size + 4 * ar)],
                                          [samples[x - 1, y + j] for j in range(size + 4 * bl)],
                                          samples[x - 1, y - 1])
            block = ipred_predict.Block(0, size, size, mode)
            picture = ipred_predict.Picture(HEVC, 10)
            pred = ipred_predict.predict(block, picture, nb)
            if pred == projected_first(size, mode, 10, nb):
                raise ValueError("hevc: mode %d at %dx%d does not show the smoothing order" % (mode, size, size))
            pic.intra(0, x, y, size, size, mode, resid=False)
            for r in range(size):
                for c in range(size):
                    samples[x + c, y + r] = pred[r][c]

        if size == 16:
            # Two 32x32 CTBs, each a quad of 16x16 whose last unit is the target
            for cell, mode in enumerate((20, 16)):
                x0 = 32 * cell
                pic.superblock(cell, 0)
                corner = pic.noise(16, 16)
                corner[15][15] = 400
                above = pic.noise(16, 16)
                left = pic.noise(16, 16)
                if mode == 20:
                    for row in left:
                        row[15] = 0
                else:
                    above[15] = [0] * 16
                put(x0, 0, corner)
                put(x0 + 16, 0, above)
                put(x0, 16, left)
                target(x0 + 16, 16, mode)
        else:
            # Pass-through CTBs above and left of two 32x32 targets
            for sb_x in range(3):
                pic.superblock(sb_x, 0)
                rows = pic.noise(32, 32)
                if sb_x < 2:
                    rows[31][31] = 400
                else:
                    rows[31] = [0] * 32
                put(32 * sb_x, 0, rows)
            pic.superblock(0, 1)
            rows = pic.noise(32, 32)
            for row in rows:
                row[31] = 0
            put(0, 32, rows)
            pic.superblock(1, 1)
            target(32, 32, 20)
            pic.superblock(2, 1)
            target(64, 32, 16)
        pic.end()


class CornerFlagLost(Engine):
    """Fault model: an inter-coded above-left sample used under constrained intra prediction"""

    def gather(self, record, word, unclamped=()):
        neighbours = super().gather(record, word, unclamped)
        if self.picture.constrained and bits(word, 27, 27) and neighbours.corner is None:
            neighbours.corner = self.samples[record.plane][record.y - 1][record.x - 1]
        return neighbours


def constrained_corner_picture(case):
    # Constrained intra prediction where only the above-left sample comes
    # from an inter-coded unit: the last unit of two quads of 8x8 blocks
    # (neighbours coded as intra pass-through blocks, or predicted), and the
    # first block of a CTB below the top whose corner lies in the CTB above
    # and to the left. HEVC substitutes the corner from p[-1][0].
    pic = PictureBuilder(case, HEVC, 10, 16, 64, 32, constrained=1)
    targets = []

    def target(x, y):
        targets.append(len(case.words))
        pic.intra(0, x, y, 8, 8, 18, resid=False)

    pic.superblock(0, 0)
    pic.exact(0, 0, 0, pic.noise(16, 16), intra=0)
    pic.superblock(1, 0)
    pic.exact(0, 16, 0, pic.noise(8, 8), intra=0)
    pic.exact(0, 24, 0, pic.noise(8, 8))
    pic.exact(0, 16, 8, pic.noise(8, 8))
    target(24, 8)
    pic.superblock(2, 0)
    pic.exact(0, 32, 0, pic.noise(8, 8), intra=0)
    pic.intra(0, 40, 0, 8, 8, 1, resid=True)
    pic.intra(0, 32, 8, 8, 8, 26, resid=True)
    target(40, 8)
    pic.superblock(3, 0)
    pic.exact(0, 48, 0, pic.noise(16, 16))
    pic.superblock(0, 1)
    pic.exact(0, 0, 16, pic.noise(16, 16))
    pic.superblock(1, 1)
    target(16, 16)
    pic.exact(0, 24, 16, pic.noise(8, 8))
    pic.exact(0, 16, 24, pic.noise(8, 8))
    pic.intra(0, 24, 24, 8, 8, 18, resid=False)
    pic.end()
    case.fault_targets.append((CornerFlagLost, targets, "an inter-coded corner kept", pic))


def flag_stuck(side, slot):
    """Fault model: under constrained intra prediction, one 4-sample unit of
    the left or above edge of every block is taken as intra-coded"""

    class FlagStuck(Engine):
        def gather(self, record, word, unclamped=()):
            intra = self.intra[record.plane]
            if side == "left":
                x, y = record.x - 1, record.y + 4 * slot
            else:
                x, y = record.x + 4 * slot, record.y - 1
            kept = intra[y // 4][x // 4] if x >= 0 and y >= 0 else None
            if kept is not None:
                intra[y // 4][x // 4] = 1
            neighbours = super().gather(record, word, unclamped)
            if kept is not None:
                intra[y // 4][x // 4] = kept
            return neighbours

    return FlagStuck


def unit_strip(pic, x, y, vertical, flags):
    # Pass-through 4x4 units along a column or a row, intra-coded or not
    for k, intra in enumerate(flags):
        ux, uy = (x, y + 4 * k) if vertical else (x + 4 * k, y)
        pic.exact(0, ux, uy, pic.noise(4, 4), intra=intra)


def constrained_unit_picture(case):
    # Constrained intra prediction over single inter-coded units. Four 32x32
    # blocks at the top-left of CTBs in the second row read 16 units of one
    # edge each: mode 2 the left column and below-left, mode 34 the above row
    # and above-right. The units follow a flag pattern and its complement, so
    # every unit position is inter-coded for one block and intra-coded for
    # the other. The generator stops unless each unit's flag, taken as intra,
    # changes the output of a block.
    pattern = [k & 1 for k in range(16)]
    inverse = [1 - f for f in pattern]
    pic = PictureBuilder(case, HEVC, 10, 64, 320, 128, constrained=1)
    targets = []

    def quadrant_with_right_column(x, y, flags):
        pic.exact(0, x, y, pic.noise(16, 32))
        pic.exact(0, x + 16, y, pic.noise(8, 32))
        pic.exact(0, x + 24, y, pic.noise(4, 16))
        pic.exact(0, x + 24, y + 16, pic.noise(4, 16))
        unit_strip(pic, x + 28, y, True, flags)

    def quadrant_with_bottom_row(x, y, flags):
        pic.exact(0, x, y, pic.noise(32, 16))
        pic.exact(0, x, y + 16, pic.noise(32, 8))
        pic.exact(0, x, y + 24, pic.noise(16, 4))
        pic.exact(0, x + 16, y + 24, pic.noise(16, 4))
        unit_strip(pic, x, y + 28, False, flags)

    # First row, bottom rows of CTBs 3 and 4 in the pattern
    for c in range(5):
        x0 = 64 * c
        bottom = {3: pattern, 4: inverse}.get(c, [1] * 16)
        pic.superblock(c, 0)
        pic.exact(0, x0, 0, pic.noise(32, 32))
        pic.exact(0, x0 + 32, 0, pic.noise(32, 32))
        quadrant_with_bottom_row(x0, 32, bottom[:8])
        quadrant_with_bottom_row(x0 + 32, 32, bottom[8:])

    # Second row, targets at the top-left of CTBs 1 to 4
    for c in range(5):
        x0 = 64 * c
        right = {0: pattern, 1: inverse}.get(c)
        pic.superblock(c, 1)
        if c == 0:
            pic.exact(0, x0, 64, pic.noise(32, 32))
        else:
            targets.append(len(case.words))
            pic.intra(0, x0, 64, 32, 32, 2 if c < 3 else 34, resid=False)
        if right:
            quadrant_with_right_column(x0 + 32, 64, right[:8])
            pic.exact(0, x0, 96, pic.noise(32, 32))
            quadrant_with_right_column(x0 + 32, 96, right[8:])
        else:
            pic.exact(0, x0 + 32, 64, pic.noise(32, 32))
            pic.exact(0, x0, 96, pic.noise(32, 32))
            pic.exact(0, x0 + 32, 96, pic.noise(32, 32))
    pic.end()

    # Each unit position must matter for one of the two blocks of its edge
    engine = Engine().run(case.words[pic.word_index:], case.beats[pic.resid_start:])
    good = {record.descriptor: record.recon for record in engine.blocks}
    for side, pair in (("left", targets[:2]), ("above", targets[2:])):
        for slot in range(16):
            faulty = flag_stuck(side, slot)().run(case.words[pic.word_index:], case.beats[pic.resid_start:])
            bad = {record.descriptor: record.recon for record in faulty.blocks}
            if all(good[d - pic.word_index] == bad[d - pic.word_index] for d in pair):
                raise ValueError("hevc: the %s unit %d flag changes no block" % (side, slot))


def strong_ramp_picture(case, depth):
    # HEVC strong smoothing of a 32x32 planar block whose left column falls
    # from the corner (a positive slope from corner to left[63]) while its
    # above row rises, both linear, so both flatness tests hold
    top = (1 << depth) - 1
    corner, above_end, left_end = top * 7 // 8, top, top // 8
    pic = PictureBuilder(case, HEVC, depth, 64, 128, 128, strong=1)

    def ramp(start, end, k):
        return start + ((end - start) * (k + 1) + 32) // 64

    rows = pic.noise(64, 64)
    rows[63][63] = corner
    pic.superblock(0, 0)
    pic.exact(0, 0, 0, rows)
    rows = pic.noise(64, 64)
    rows[63] = [ramp(corner, above_end, x) for x in range(64)]
    pic.superblock(1, 0)
    pic.exact(0, 64, 0, rows)
    rows = pic.noise(64, 64)
    for y in range(64):
        rows[y][63] = ramp(corner, left_end, y)
    pic.superblock(0, 1)
    pic.exact(0, 0, 64, rows)
    pic.superblock(1, 1)
    before = ipred_predict.USAGE.get("hevc strong smoothing %d-bit" % depth, 0)
    nb = ipred_predict.Neighbours([ramp(corner, above_end, x) for x in range(64)],
                                  [ramp(corner, left_end, y) for y in range(64)], corner)
    ipred_predict.predict(ipred_predict.Block(0, 32, 32, 0), ipred_predict.Picture(HEVC, depth, 1), nb)
    if ipred_predict.USAGE.get("hevc strong smoothing %d-bit" % depth, 0) == before:
        raise ValueError("hevc: the ramp picture does not take strong smoothing")
    pic.intra(0, 64, 64, 32, 32, 0, resid=False)
    pic.end()


def ramp_corner_planar(n, depth, nb):
    # Planar over [1 2 1] smoothed edges, but with top[n] and left[n] taken
    # from the strong-smoothing ramp, and only where the flatness test on
    # the 64-sample edges holds. Edges past 2n repeat their last sample.
    top, left, corner = ipred_predict.hevc_references(n, depth, nb)
    far_top = top + [top[-1]] * (64 - len(top))
    far_left = left + [left[-1]] * (64 - len(left))
    threshold = 1 << (depth - 5)
    if (abs(corner + far_top[63] - 2 * far_top[31]) >= threshold
            or abs(corner + far_left[63] - 2 * far_left[31]) >= threshold):
        return None
    top, left, corner = ipred_predict.hevc_filter(n, 0, depth, 0, top, left, corner)
    top, left = list(top), list(left)
    top[n] = (64 * corner + 33 * (far_top[63] - corner) + 32) >> 6
    left[n] = (64 * corner + 33 * (far_left[63] - corner) + 32) >> 6
    shift = log2(n)
    return [[((n - 1 - x) * left[y] + (x + 1) * top[n] + (n - 1 - y) * top[x]
              + (y + 1) * left[n] + n) >> (shift + 1) for x in range(n)] for y in range(n)]


def flat_planar_picture(case, depth, size):
    # HEVC planar block without strong smoothing whose edges pass the
    # flatness test: each edge is a gentle ramp from the corner, with a bump
    # at the sample beyond the block, so the [1 2 1] value of top[n] and
    # left[n] lies well above the ramp value that strong smoothing would give
    top = (1 << depth) - 1
    threshold = 1 << (depth - 5)
    corner = top * 5 // 8
    rise = 8 * threshold if size == 32 else threshold // 2
    bump = 4 * threshold

    def edge(sign):
        values = [corner + sign * ((rise * (k + 1) + size) // (2 * size)) for k in range(2 * size)]
        values += [values[-1]] * (64 - 2 * size)
        for k in range(size, size + 2 if size == 32 else size + 1):
            values[k] += bump
        return values

    above, left = edge(1), edge(-1)
    pic = PictureBuilder(case, HEVC, depth, 64, 128, 128)
    rows = pic.noise(64, 64)
    rows[63][63] = corner
    pic.superblock(0, 0)
    pic.exact(0, 0, 0, rows)
    rows = pic.noise(64, 64)
    rows[63] = above
    pic.superblock(1, 0)
    pic.exact(0, 64, 0, rows)
    rows = pic.noise(64, 64)
    for y in range(64):
        rows[y][63] = left[y]
    pic.superblock(0, 1)
    pic.exact(0, 0, 64, rows)
    pic.superblock(1, 1)
    nb = ipred_predict.Neighbours(above[:2 * size], left[:2 * size], corner)
    pred = ipred_predict.predict(ipred_predict.Block(0, size, size, 0), ipred_predict.Picture(HEVC, depth), nb)
    ramp = ramp_corner_planar(size, depth, nb)
    if ramp is None or ramp == pred:
        raise ValueError("hevc: %dx%d planar at %d bits does not tell the ramp corners apart" % (size, size, depth))
    pic.intra(0, 64, 64, size, size, 0, resid=False)
    pic.end()


# ------------------------------------------------------------------
# H.264
# ------------------------------------------------------------------
def h264_mode(pic, schedule, plane, x, y, size):
    left, above, corner = pic.effective(plane, x, y, size, size)
    block = ipred_predict.Block(plane, size, size, 0)

    def allowed(mode):
        block.mode = mode
        needs = h264_needs(block)
        return (left or not needs[0]) and (above or not needs[1]) and (corner or not needs[2])

    mode = schedule.take(allowed)
    if mode is None:
        mode = 2 if plane == 0 else 0
    return mode


def h264_picture(case, depth, width, height, schedules, constrained=0, pass_rate=0.0, resid_rate=1.0,
                 types=(0.4, 0.35, 0.25)):
    pic = PictureBuilder(case, H264, depth, 16, width, height, constrained)
    rng = case.rng
    for mb_y in range(height // 16):
        for mb_x in range(width // 16):
            pic.superblock(mb_x, mb_y)
            x, y = mb_x * 16, mb_y * 16
            if rng.random() < pass_rate:
                intra = int(rng.random() < 0.5)
                pic.passthrough(0, x, y, 16, 16, intra)
                pic.passthrough(1, x // 2, y // 2, 8, 8, intra)
                pic.passthrough(2, x // 2, y // 2, 8, 8, intra)
                continue
            choice = rng.random()
            if choice < types[0]:
                for quad in range(4):
                    qx, qy = x + 8 * (quad & 1), y + 8 * (quad >> 1)
                    for sub in range(4):
                        bx, by = qx + 4 * (sub & 1), qy + 4 * (sub >> 1)
                        pic.intra(0, bx, by, 4, 4, h264_mode(pic, schedules[4], 0, bx, by, 4),
                                  resid=rng.random() < resid_rate)
            elif choice < types[0] + types[1]:
                for quad in range(4):
                    bx, by = x + 8 * (quad & 1), y + 8 * (quad >> 1)
                    pic.intra(0, bx, by, 8, 8, h264_mode(pic, schedules[8], 0, bx, by, 8),
                              resid=rng.random() < resid_rate)
            else:
                pic.intra(0, x, y, 16, 16, h264_mode(pic, schedules[16], 0, x, y, 16),
                          resid=rng.random() < resid_rate)
            mode = h264_mode(pic, schedules["chroma"], 1, x // 2, y // 2, 8)
            for plane in (1, 2):
                pic.intra(plane, x // 2, y // 2, 8, 8, mode, resid=rng.random() < resid_rate)
    pic.end()
    return pic


def h264_schedules(rng):
    return {4: Schedule(rng, range(9)), 8: Schedule(rng, range(9)), 16: Schedule(rng, range(4)),
            "chroma": Schedule(rng, range(4))}


def make_h264():
    case = Case("h264", 1002)
    rng = case.rng
    h264_picture(case, 10, 96, 64, h264_schedules(rng))
    h264_picture(case, 8, 80, 48, h264_schedules(rng))
    h264_picture(case, 8, 64, 48, h264_schedules(rng), constrained=1, pass_rate=0.3)
    h264_picture(case, 10, 48, 32, h264_schedules(rng), resid_rate=0.0)
    r9_picture(case)
    r1_pictures(case, H264)
    case.finish()
    require(case, [(H264, False, s, s, m, 0) for s in (4, 8) for m in range(9)]
            + [(H264, False, 16, 16, m, 0) for m in range(4)]
            + [(H264, True, 8, 8, m, 0) for m in range(4)])
    require_corner_reads(case, ("quad", "first column"))
    return case


def r9_picture(case):
    # Intra 8x8 DC over an above row that alternates between 0 and 100 in
    # 8-bit samples, left column and corner 0
    pic = PictureBuilder(case, H264, 8, 16, 32, 32)
    pic.superblock(0, 0)
    pic.passthrough(0, 0, 0, 16, 16, intra=1, resid=False)
    pic.passthrough(1, 0, 0, 8, 8, intra=1, resid=False)
    pic.passthrough(2, 0, 0, 8, 8, intra=1, resid=False)
    pic.superblock(1, 0)
    case.words.append(pass_word(0, 4, 4, 0, 0, 1, 0, 1))
    case.beats.extend(pack_samples([0, 100] * 8, 12) for _ in range(16))
    pic.mark(0, 16, 0, 16, 16, True)
    pic.passthrough(1, 8, 0, 8, 8, intra=1, resid=False)
    pic.passthrough(2, 8, 0, 8, 8, intra=1, resid=False)
    pic.superblock(0, 1)
    pic.passthrough(0, 0, 16, 16, 16, intra=1, resid=False)
    pic.passthrough(1, 0, 8, 8, 8, intra=1, resid=False)
    pic.passthrough(2, 0, 8, 8, 8, intra=1, resid=False)
    pic.superblock(1, 1)
    for quad in range(4):
        bx, by = 16 + 8 * (quad & 1), 16 + 8 * (quad >> 1)
        pic.intra(0, bx, by, 8, 8, 2, resid=False)
    pic.intra(1, 8, 8, 8, 8, 0, resid=False)
    pic.intra(2, 8, 8, 8, 8, 0, resid=False)
    pic.end()


# ------------------------------------------------------------------
# Corner cases of the edge stores
# ------------------------------------------------------------------
CORNER_MODES = {H264: {4: 4, 8: 4}, HEVC: {4: 18, 8: 18}, VP9: {4: 4, 8: 4},
                AV1: {4: 4, 8: 4}, AVS2: {4: 18, 8: 18}}
SB_OF = {H264: 16, HEVC: 32, VP9: 64, AV1: 64, AVS2: 32}
CORNER_SEED = {VP9: 1015, AV1: 1016}


def r1_pictures(case, format):
    # A 2x2 quad of 8x8 blocks, an 8x8 split into 4x4 and a first-column
    # block below the superblock top, each in a mode that reads its corner.
    # Pass-through blocks with residuals set the neighbours around them.
    sb = SB_OF[format]
    mode4, mode8 = CORNER_MODES[format][4], CORNER_MODES[format][8]
    # VP9 and AV1 pictures draw from a seed of their own, so that the
    # pictures after them keep their content.
    main = case.rng
    if format in CORNER_SEED:
        case.rng = random.Random(CORNER_SEED[format])
    for depth in (8, 10):
        pic = PictureBuilder(case, format, depth, sb, 2 * sb, max(32, sb), edge=int(format == AV1))
        case.corner_pictures.append(pic.word_index)

        def region(x, y, rx, ry):
            if (rx, ry) == (0, 0):
                for n, (dx, dy) in enumerate(((0, 0), (8, 0), (0, 8), (8, 8))):
                    if n < 3 and format != H264:
                        pic.passthrough(0, x + dx, y + dy, 8, 8, intra=1)
                    else:
                        pic.intra(0, x + dx, y + dy, 8, 8, mode8 if n == 3 else 2)
            elif (rx, ry) == (1, 0):
                pic.passthrough(0, x, y, 8, 8, intra=1)
                for n, (dx, dy) in enumerate(((8, 0), (12, 0), (8, 4), (12, 4))):
                    if n < 3:
                        pic.passthrough(0, x + dx, y + dy, 4, 4, intra=1)
                    else:
                        pic.intra(0, x + dx, y + dy, 4, 4, mode4)
                pic.passthrough(0, x, y + 8, 8, 8, intra=1)
                pic.passthrough(0, x + 8, y + 8, 8, 8, intra=1)
            elif rx == 0:
                pic.intra(0, x, y, 8, 8, mode8)
                pic.passthrough(0, x + 8, y, 8, 8, intra=1)
                pic.intra(0, x, y + 8, 8, 8, mode8)
                pic.passthrough(0, x + 8, y + 8, 8, 8, intra=1)
            else:
                pic.passthrough(0, x, y, 16, 16, intra=1)

        def node(x, y, size, x0, y0):
            if y >= pic.height:
                return
            if size == 16:
                region(x, y, (x - x0) // 16, (y - y0) // 16)
                return
            half = size // 2
            for dy in (0, half):
                for dx in (0, half):
                    node(x + dx, y + dy, half, x0, y0)

        for sb_y in range(pic.height // sb):
            for sb_x in range(2):
                pic.superblock(sb_x, sb_y)
                x0, y0 = sb_x * sb, sb_y * sb
                if format == H264:
                    for n, (dx, dy) in enumerate(((0, 0), (8, 0), (0, 8), (8, 8))):
                        mode = mode8 if n == 3 or (n == 2 and sb_y == 1) else 2
                        pic.intra(0, x0 + dx, y0 + dy, 8, 8, mode)
                else:
                    node(x0, y0, sb, x0, y0)
        pic.end()
    case.rng = main


# ------------------------------------------------------------------
# AVS2
# ------------------------------------------------------------------
def make_avs2():
    case = Case("avs2", 1005)
    rng = case.rng
    quadtree_picture(case, AVS2, 10, 64, 192, 64, square_schedules(rng, 33), adaptive=True, cover=(32,))
    quadtree_picture(case, AVS2, 8, 32, 136, 32, square_schedules(rng, 33), adaptive=True, cover=(4, 8, 16))
    quadtree_picture(case, AVS2, 10, 16, 72, 48, square_schedules(rng, 33), resid_rate=0.3)
    quadtree_picture(case, AVS2, 8, 32, 64, 32, square_schedules(rng, 33), leaf_bias={32: 1.0})
    r1_pictures(case, AVS2)
    avs2_slice_picture(case, 10, 32, 96, 160, (1, 5, 8, 11), (32, 16, 8, 4))
    avs2_slice_picture(case, 8, 16, 48, 96, (1, 5, 8, 11, 14), (16, 8, 4, 16, 8))
    avs2_fill_picture(case)
    case.finish()
    require(case, [(AVS2, False, s, s, m, 0) for s in (4, 8, 16, 32) for m in range(33)])
    above_right_only = {(item[2], item[3]) for item in case.coverage if item[0] == "above-right only"}
    missing = ({(False, s) for s in (4, 8, 16, 32)} | {(True, s) for s in (4, 8)}) - above_right_only
    if missing:
        raise ValueError("avs2: no block with the above-right but not the above row for %s" % sorted(missing))
    require_corner_reads(case)
    return case


AVS2_ABOVE_RIGHT_MODES = list(range(3, 12)) + list(range(13, 18))


def avs2_fill_picture(case):
    # A 32x32 block whose slice starts with it, so that it has no neighbour,
    # right after one that read a whole above row: vertical prediction must
    # give the fill value in every column, not what the slots held before
    pic = PictureBuilder(case, AVS2, 10, 32, 96, 64)
    for sb_x in range(3):
        pic.superblock(sb_x, 0)
        pic.passthrough(0, 32 * sb_x, 0, 32, 32, intra=1)
    pic.superblock(0, 1)
    pic.intra(0, 0, 32, 32, 32, 12)
    pic.slice_start()
    pic.superblock(1, 1)
    pic.intra(0, 32, 32, 32, 32, 12)
    pic.superblock(2, 1)
    pic.intra(0, 64, 32, 32, 32, 24, resid=False)
    pic.end()


def avs2_slice_picture(case, depth, sb, width, height, slices, corner_sizes):
    # Slices start at the superblocks listed in slices (raster index), and
    # each runs for at least one superblock row. The superblock below-left
    # of a slice start then has its above row in the previous slice and its
    # above-right in its own. Its top-right block is cut to the next size
    # of corner_sizes and given a mode that reads the above-right.
    pic = PictureBuilder(case, AVS2, depth, sb, width, height)
    rng = case.rng
    columns = width // sb
    schedules = square_schedules(rng, 33)
    above_right = Schedule(rng, AVS2_ABOVE_RIGHT_MODES)
    corners = dict(zip((start + columns - 1 for start in slices), corner_sizes))

    def above_right_only(plane, x, y, size):
        left, above, corner, ar, bl = pic.availability(plane, x, y, size, size)
        return ar and not above

    def leaf(x, y, size, split4):
        # The chroma block takes the mode of the first luma block (DM) where
        # it has the above-right without the above row.
        chroma_size = 4 if split4 else size // 2
        derived = above_right_only(1, x // 2, y // 2, chroma_size)
        first_mode = None
        luma = [(x + dx, y + dy, 4) for dy in (0, 4) for dx in (0, 4)] if split4 else [(x, y, size)]
        for bx, by, bsize in luma:
            if above_right_only(0, bx, by, bsize) or (derived and first_mode is None):
                block_mode = above_right.take()
            else:
                block_mode = schedules[bsize].take()
            first_mode = block_mode if first_mode is None else first_mode
            pic.intra(0, bx, by, bsize, bsize, block_mode)
        chroma_mode = first_mode if derived else schedules["chroma"].take()
        for plane in (1, 2):
            pic.intra(plane, x // 2, y // 2, chroma_size, chroma_size, chroma_mode)

    def node(x, y, size, x0, y0, target):
        on_path = target and y == y0 and x + size == x0 + sb
        if on_path:
            if size == max(target, 8):
                leaf(x, y, size, target == 4)
                return
            split = True
        else:
            split = size > 32 or (size > 8 and rng.random() < 0.5)
        if split:
            half = size // 2
            for dy in (0, half):
                for dx in (0, half):
                    node(x + dx, y + dy, half, x0, y0, target)
        else:
            leaf(x, y, size, size == 8 and rng.random() < 0.3)

    for index in range(columns * (height // sb)):
        if index in slices:
            pic.slice_start()
        sb_x, sb_y = index % columns, index // columns
        pic.superblock(sb_x, sb_y)
        node(sb_x * sb, sb_y * sb, sb, sb_x * sb, sb_y * sb, corners.get(index))
    pic.end()


# ------------------------------------------------------------------
# VP9
# ------------------------------------------------------------------
def vp9_picture(case, depth, width, height, schedules, resid_rate=1.0, adaptive=False, cover=(4, 8, 16, 32),
                pass_rate=0.0):
    pic = PictureBuilder(case, VP9, depth, 64, width, 2048 if adaptive else height)
    rng = case.rng

    def transform_blocks(plane, bx, by, size, tx, mode):
        for ty in range(by, by + size, tx):
            for tx_x in range(bx, bx + size, tx):
                pic.intra(plane, tx_x, ty, tx, tx, mode, resid=rng.random() < resid_rate,
                          right_inside=tx_x + tx < bx + size)

    def leaf(x, y, size):
        if rng.random() < pass_rate:
            passthrough_block(pic, x, y, size, size)
            return
        choices = [t for t in (4, 8, 16, 32) if t <= size and t * 8 >= size]
        pending = [t for t in choices if schedules[t].pending() and t in cover]
        tx = rng.choice(pending or choices)
        transform_blocks(0, x, y, size, tx, schedules[tx].take())
        uv_tx = min(tx, size // 2)
        uv_mode = schedules["chroma"].take()
        for plane in (1, 2):
            transform_blocks(plane, x // 2, y // 2, size // 2, uv_tx, uv_mode)

    def node(x, y, size):
        if x >= width or y >= pic.height:
            return
        split = x + size > width or y + size > pic.height
        if not split and size > 8:
            wanted = any(schedules[t].pending() and t in cover and t * 8 >= size for t in (4, 8, 16, 32) if t <= size)
            split = rng.random() >= (0.7 if wanted else 0.2)
        if split:
            half = size // 2
            for dy in (0, half):
                for dx in (0, half):
                    node(x + dx, y + dy, half)
        else:
            leaf(x, y, size)

    sb_y = 0
    while sb_y < -(-height // 64) or (adaptive and any(schedules[t].pending() for t in cover)):
        for sb_x in range(-(-width // 64)):
            pic.superblock(sb_x, sb_y)
            node(sb_x * 64, sb_y * 64, 64)
        sb_y += 1
    if adaptive:
        pic.final_height(sb_y * 64)
    pic.end()
    return pic


def vp9_tm_picture(case):
    # 8-bit TM with left 250, above 250 and corner 100: the prediction clips
    # to 255 before the residual of -10 is added
    pic = PictureBuilder(case, VP9, 8, 64, 64, 64)
    pic.superblock(0, 0)
    for x, y, value in ((0, 0, 100), (8, 0, 250), (0, 8, 250)):
        pic.case.words.append(pass_word(0, 3, 3, x // 4, y // 4, 1, 0, 1))
        pic.case.beats.extend(pack_samples([value] * 16, 12) for _ in range(4))
        pic.mark(0, x, y, 8, 8, True)
    pic.case.words.append(intra_word(0, 3, 3, 2, 2, 9, left=1, above=1, corner=1, resid=1))
    pic.case.beats.extend(pack_samples([-10 & 0xFFF] * 16, 12) for _ in range(4))
    pic.mark(0, 8, 8, 8, 8, True)
    pic.end()


def crossing_sides(x, y, w, h, width, height):
    """Picture edges that a block crosses with the neighbours along them available."""
    sides = []
    if y + h > height and x > 0:
        sides.append("bottom")
    if x + w > width and y > 0:
        sides.append("right")
    return sides


def vp9_edge_picture(case, depth, width, height):
    # Blocks across the right and bottom picture edges, partitioned as VP9
    # allows there: any partition while the first half of the block lies
    # inside both ways, else HORZ or VERT (second part not coded) or SPLIT.
    # Transform blocks that start outside the picture are not coded.
    pic = PictureBuilder(case, VP9, depth, 64, width, height)
    rng = case.rng
    schedules = square_schedules(rng, 10)
    # Modes that read the above row, or the left column, past the edge
    crossing_modes = {}
    for key in (4, 8, 16, 32, "chroma"):
        crossing_modes[key, "right"] = Schedule(rng, (1, 3, 9, 8, 0, 5, 4), shuffle=False)
        crossing_modes[key, "bottom"] = Schedule(rng, (2, 7, 9, 6, 0, 4), shuffle=False)

    def transform_blocks(plane, bx, by, w, h, tx, mode):
        pw, ph = pic.plane_size(plane)
        for ty in range(by, by + h, tx):
            for tx_x in range(bx, bx + w, tx):
                if tx_x < pw and ty < ph:
                    pic.intra(plane, tx_x, ty, tx, tx, mode, right_inside=tx_x + tx < bx + w)

    def mode(x, y, w, h, key):
        sides = crossing_sides(x, y, w, h, width, height)
        if sides:
            return crossing_modes[key, rng.choice(sides)].take()
        return schedules[key].take()

    def leaf(x, y, w, h):
        sizes = [t for t in (4, 8, 16, 32) if t <= min(w, h)]
        tx = sizes[-1] if x + w > width or y + h > height else rng.choice(sizes)
        transform_blocks(0, x, y, w, h, tx, mode(x, y, w, h, tx))
        uv_mode = mode(x, y, w, h, "chroma")
        for plane in (1, 2):
            transform_blocks(plane, x // 2, y // 2, w // 2, h // 2, min(tx, min(w, h) // 2), uv_mode)

    def node(x, y, size):
        if x >= width or y >= height:
            return
        half = size // 2
        has_cols = x + half < width
        has_rows = y + half < height
        if size == 8:
            choice = "none"
        elif has_cols and has_rows:
            crosses = x + size > width or y + size > height
            choice = "split"
            if y + size <= height < x + size:
                choice = rng.choice(("none", "horz")) if rng.random() < 0.9 else "split"
            elif x + size <= width < y + size:
                choice = rng.choice(("none", "vert")) if rng.random() < 0.9 else "split"
            elif rng.random() < (0.9 if crosses else 0.3):
                choice = rng.choice(("none", "horz", "vert"))
        elif has_cols:
            choice = "horz" if rng.random() < 0.7 else "split"
        elif has_rows:
            choice = "vert" if rng.random() < 0.7 else "split"
        else:
            choice = "split"
        if choice == "none":
            leaf(x, y, size, size)
        elif choice == "horz":
            leaf(x, y, size, half)
            if has_rows:
                leaf(x, y + half, size, half)
        elif choice == "vert":
            leaf(x, y, half, size)
            if has_cols:
                leaf(x + half, y, half, size)
        else:
            for dy in (0, half):
                for dx in (0, half):
                    node(x + dx, y + dy, half)

    for sb_y in range(-(-height // 64)):
        for sb_x in range(-(-width // 64)):
            pic.superblock(sb_x, sb_y)
            node(sb_x * 64, sb_y * 64, 64)
    pic.end()


def make_vp9():
    case = Case("vp9", 1003)
    rng = case.rng
    vp9_picture(case, 10, 136, 64, square_schedules(rng, 10), adaptive=True, cover=(32,))
    vp9_picture(case, 8, 200, 64, square_schedules(rng, 10), adaptive=True, resid_rate=0.6, cover=(4, 8, 16))
    vp9_picture(case, 8, 64, 64, square_schedules(rng, 10), resid_rate=0.0)
    vp9_tm_picture(case)
    r1_pictures(case, VP9)
    vp9_edge_picture(case, 8, 88, 104)
    vp9_edge_picture(case, 10, 104, 88)
    split_superblock_picture(case, VP9, (9, 4, 6))
    case.finish()
    require_clamp(case, ["V right", "H bottom", "directional right", "directional bottom"])
    require(case, [(VP9, False, s, s, m, 0) for s in (4, 8, 16, 32) for m in range(10)]
            + [("depth", VP9, 8), ("depth", VP9, 10), ("edge", VP9)])
    require_corner_reads(case)
    require_fault_shows(case)
    return case


class CornerFromOwnRow(Engine):
    """Fault model: a block on a superblock's top edge takes its above-left
    sample from the superblock's own bottom row once a block has written it"""

    def gather(self, record, word, unclamped=()):
        neighbours = super().gather(record, word, unclamped)
        sb = record.sb_size
        x, y = record.x - 1, record.y + sb - 1
        if (neighbours.corner is not None and record.y % sb == 0 and record.x % sb
                and self.writer[record.plane][y // 4][x // 4] is not None):
            neighbours.corner = self.samples[record.plane][y][x]
        return neighbours


def split_superblock_picture(case, format, modes):
    # 64x64 superblocks of the second row split into two 32x64 blocks. The
    # left one writes the superblock's bottom row, and so the above line at
    # (x0 + 31, y0 + 63), before the right one reads its above-left sample
    # (x0 + 31, y0 - 1). VP9 codes each half as two 32x32 transform blocks.
    columns = len(modes) + 1
    pic = PictureBuilder(case, format, 10, 64, 64 * columns, 128, edge=int(format == AV1))
    targets = []
    for sb_x in range(columns):
        pic.superblock(sb_x, 0)
        pic.passthrough(0, 64 * sb_x, 0, 64, 64, intra=1)
    pic.superblock(0, 1)
    pic.passthrough(0, 0, 64, 64, 64, intra=1)
    for n, mode in enumerate(modes):
        x0 = 64 * (n + 1)
        pic.superblock(n + 1, 1)
        if format == VP9:
            pic.intra(0, x0, 64, 32, 32, 0)
            pic.intra(0, x0, 96, 32, 32, 2)
            targets.append(len(case.words))
            pic.intra(0, x0 + 32, 64, 32, 32, mode)
            pic.intra(0, x0 + 32, 96, 32, 32, mode)
        else:
            pic.intra(0, x0, 64, 32, 64, 0)
            targets.append(len(case.words))
            pic.intra(0, x0 + 32, 64, 32, 64, mode)
    pic.end()
    case.fault_targets.append((CornerFromOwnRow, targets, "the corner taken from the left block's bottom row", pic))


# ------------------------------------------------------------------
# AV1
# ------------------------------------------------------------------
AV1_SHAPES = [(w, h) for w in (4, 8, 16, 32, 64) for h in (4, 8, 16, 32, 64) if max(w, h) <= 4 * min(w, h)]
AV1_FULL = [(4, 4), (8, 8), (8, 4), (16, 8)]
AV1_ALL_MODES = [(0, 0), (9, 0), (10, 0), (11, 0)] + [(m, d) for m in range(1, 9) for d in range(-3, 4)]
AV1_BASE_MODES = [(m, 0) for m in range(12)]


def av1_schedules(rng):
    schedules = {}
    for shape in AV1_SHAPES:
        if shape in AV1_FULL:
            schedules[shape] = Schedule(rng, AV1_ALL_MODES)
        elif shape == (64, 64):
            schedules[shape] = Schedule(rng, [(0, 0), (9, 0)])
        elif max(shape) == 64:
            schedules[shape] = Schedule(rng, [(10, 0), (5, -2)])
        else:
            schedules[shape] = Schedule(rng, AV1_BASE_MODES)
    schedules["chroma"] = Schedule(rng, AV1_ALL_MODES)
    return schedules


def av1_picture(case, depth, sb, width, height, schedules, edge=1, resid_rate=1.0, adaptive=False,
                cover=None, large=0.05, pass_rate=0.0, crossing=False):
    pic = PictureBuilder(case, AV1, depth, sb, width, 2048 if adaptive else height, edge=edge)
    rng = case.rng
    cover = AV1_SHAPES if cover is None else cover
    crossing_modes = {}
    for plane in (0, 1):
        crossing_modes[plane, "right"] = Schedule(rng, [(1, 0), (9, 0), (3, 0), (10, 0), (0, 0), (8, -2), (11, 0),
                                                        (5, 1), (1, 3)], shuffle=False)
        crossing_modes[plane, "bottom"] = Schedule(rng, [(2, 0), (9, 0), (7, 0), (11, 0), (0, 0), (6, 2), (10, 0),
                                                         (4, -1), (2, -3)], shuffle=False)

    def crossing_mode(plane, x, y, w, h):
        sides = crossing_sides(x, y, w, h, width, pic.height)
        if not sides:
            return None
        return crossing_modes[plane, rng.choice(sides)].take()

    def pending(shape):
        return shape in cover and schedules[shape].pending()

    def block(x, y, w, h):
        if rng.random() < pass_rate and w >= 8 and h >= 8:
            passthrough_block(pic, x, y, w, h)
            return
        mode = crossing_mode(0, x, y, w, h) if crossing else None
        mode, delta = mode or schedules[(w, h)].take()
        pic.intra(0, x, y, w, h, mode, delta, resid=rng.random() < resid_rate)

    def chroma(x, y, w, h):
        mode = crossing_mode(1, x, y, w, h) if crossing else None
        mode, delta = mode or schedules["chroma"].take()
        for plane in (1, 2):
            pic.intra(plane, x // 2, y // 2, w // 2, h // 2, mode, delta, resid=rng.random() < resid_rate)

    def shapes_of(size):
        options = [("none", [(0, 0, size, size)])]
        if size >= 8:
            half, quarter = size // 2, size // 4
            options.append(("horz", [(0, 0, size, half), (0, half, size, half)]))
            options.append(("vert", [(0, 0, half, size), (half, 0, half, size)]))
        if size >= 16:
            options.append(("horz4", [(0, k * quarter, size, quarter) for k in range(4)]))
            options.append(("vert4", [(k * quarter, 0, quarter, size) for k in range(4)]))
        return [(name, parts) for name, parts in options if all((w, h) in AV1_SHAPES for _, _, w, h in parts)]

    def edge_shapes(x, y, size):
        # Only HORZ or VERT, without the part past the edge, once the
        # block's first half no longer lies inside both ways.
        has_cols = x + size // 2 < width
        has_rows = y + size // 2 < pic.height
        if has_cols and has_rows:
            return shapes_of(size)
        if has_cols:
            return [o for o in shapes_of(size) if o[0] == "horz"]
        if has_rows:
            return [o for o in shapes_of(size) if o[0] == "vert"]
        return []

    def node(x, y, size):
        if x >= width or y >= pic.height:
            return
        crosses = crossing and size <= 64 and (x + size > width or y + size > pic.height)
        if crosses:
            options = edge_shapes(x, y, size)
        else:
            must_split = x + size > width or y + size > pic.height or size > 64
            options = [] if must_split else shapes_of(size)
        wanted = [o for o in options if any(pending((w, h)) for _, _, w, h in o[1])]
        if crosses and options and rng.random() < 0.7:
            # Stacks of blocks along the edge that the node crosses
            if y + size <= pic.height:
                options = [o for o in options if o[0] in ("none", "horz", "horz4")] or options
            elif x + size <= width:
                options = [o for o in options if o[0] in ("none", "vert", "vert4")] or options
            name, parts = rng.choice(options)
        elif wanted and rng.random() < 0.85:
            name, parts = rng.choice(wanted)
        elif options and (size == 4 or rng.random() < (large if size >= 32 else 0.4)):
            name, parts = rng.choice(options)
        elif size > 4:
            half = size // 2
            for dy in (0, half):
                for dx in (0, half):
                    node(x + dx, y + dy, half)
            if size == 8:
                chroma(x, y, 8, 8)
            return
        else:
            name, parts = options[0]
        for dx, dy, w, h in parts:
            if x + dx >= width or y + dy >= pic.height:
                continue
            block(x + dx, y + dy, w, h)
            if w >= 8 and h >= 8 and pic.decoded[1][(y + dy) // 8][(x + dx) // 8]:
                continue
            if w >= 8 and h >= 8:
                chroma(x + dx, y + dy, w, h)
            elif size >= 8 and (dx + w) % 8 == 0 and (dy + h) % 8 == 0:
                # Chroma of blocks 4 wide or 4 high follows the block that completes its 8x8 area
                cx, cy = (x + dx + w - max(w, 8)), (y + dy + h - max(h, 8))
                chroma(cx, cy, max(w, 8), max(h, 8))

    sb_y = 0
    while sb_y < -(-height // sb) or (adaptive and any(pending(s) for s in AV1_SHAPES)):
        for sb_x in range(-(-width // sb)):
            pic.superblock(sb_x, sb_y)
            node(sb_x * sb, sb_y * sb, sb)
        sb_y += 1
    if adaptive:
        pic.final_height(sb_y * sb)
    pic.end()
    return pic


def make_av1():
    case = Case("av1", 1004)
    rng = case.rng
    schedules = av1_schedules(rng)
    av1_picture(case, 10, 64, 128, 64, schedules, edge=1, adaptive=True,
                cover=[s for s in AV1_SHAPES if max(s) <= 16])
    av1_picture(case, 8, 64, 136, 64, schedules, edge=0, adaptive=True,
                cover=[s for s in AV1_SHAPES if max(s) == 32])
    av1_picture(case, 10, 128, 128, 128, schedules, edge=1, adaptive=True,
                cover=[s for s in AV1_SHAPES if max(s) == 64], large=0.9)
    av1_picture(case, 8, 64, 72, 64, av1_schedules(rng), edge=1, resid_rate=0.2)
    av1_steep_picture(case)
    r1_pictures(case, AV1)
    av1_picture(case, 10, 64, 168, 88, av1_schedules(rng), edge=1, cover=(), crossing=True)
    av1_picture(case, 8, 64, 104, 72, av1_schedules(rng), edge=0, cover=(), crossing=True)
    av1_tall_zone2_picture(case, 10, edge=1)
    av1_tall_zone2_picture(case, 8, edge=0)
    split_superblock_picture(case, AV1, (4, 6))
    av1_wide_forward_picture(case)
    av1_clash_picture(case)
    main = case.rng
    case.rng = random.Random(1017)
    for depth, edge in ((8, 1), (10, 1), (8, 0)):
        av1_edge_filter_picture(case, depth, edge)
    av1_far_zone1_picture(case, 10, 1, 256, [(3, -2), (3, -3)], (7, 3))
    av1_far_zone1_picture(case, 8, 0, 384, [(3, -3), (3, -2), (3, -1)], (7, 2))
    case.rng = random.Random(1018)
    av1_short_zone2_picture(case)
    case.rng = main
    case.finish()
    require_wide_tall_beat()
    require_far_zone1_beat()
    require_short_left_beat()
    require_clamp(case, ["V right", "H bottom", "directional right", "directional bottom", "smooth right",
                         "smooth bottom"])
    require(case, [(AV1, False, 4, 4, m, d) for m, d in AV1_ALL_MODES]
            + [(AV1, False, 16, 8, m, d) for m, d in AV1_ALL_MODES]
            + [(AV1, False, w, h, m, 0) for w, h in AV1_SHAPES if max(w, h) <= 32 for m in range(12)]
            + [(AV1, False, 64, 64, 1, 1), (AV1, False, 64, 64, 2, -1), (AV1, False, 64, 64, 4, 0)]
            + [(AV1, False, 64, 64, 0, 0), (AV1, False, 64, 64, 9, 0)]
            + [(AV1, False, w, h, m, d) for w, h in AV1_SHAPES if max(w, h) == 64 and w != h for m, d in ((10, 0), (5, -2))]
            + [("depth", AV1, 8), ("depth", AV1, 10), ("edge", AV1)])
    require(case, [("whole edges", AV1, False, w, h, mode, delta, depth, edge)
                   for w, h, mode, delta in av1_tall_zone2_blocks() for depth, edge in ((10, 1), (8, 0))])
    require(case, [(AV1, False, 64, 64, 3, d) for d in (-3, -2, -1)] + [(AV1, False, 64, 64, 7, d) for d in (2, 3)])
    require_usage(case, ["av1 upsampled", "av1 zone 2 left", "av1 edge strength 1",
                         "av1 edge strength 2", "av1 edge strength 3", "av1 edge filter cut at the right edge",
                         "av1 edge filter cut at the bottom edge"])
    require_corner_reads(case)
    require_fault_shows(case)
    return case


def av1_wide_forward_picture(case):
    # 64x64 blocks in zone 1 at the bottom-left of 128x128 superblocks. They
    # read 128 samples of above row and above-right, and the above-right
    # half is the bottom row of the block coded just before them: a whole
    # 64x64 block, or the last of four 32x32 blocks after the one beside it.
    pic = PictureBuilder(case, AV1, 10, 128, 256, 128, edge=1)
    for sb_x, (split, mode, delta) in enumerate(((False, 3, 0), (True, 8, -2))):
        x0 = 128 * sb_x
        pic.superblock(sb_x, 0)
        pic.passthrough(0, x0, 0, 64, 64, intra=1)
        if split:
            for dy in (0, 32):
                for dx in (0, 32):
                    pic.intra(0, x0 + 64 + dx, dy, 32, 32, 0)
        else:
            pic.passthrough(0, x0 + 64, 0, 64, 64, intra=1)
        pic.intra(0, x0, 64, 64, 64, mode, delta)
        pic.intra(0, x0 + 64, 64, 64, 64, 1, -3)
    pic.end()


def av1_clash_picture(case):
    # Store reads of a 64x64 block meeting the forward beats of the block
    # ahead. In each 128x128 superblock one quadrant is split down to a 4x4
    # block at its bottom-right corner, and the next block reads the rest of
    # that edge from the stores while the 4x4 block's samples come straight
    # from the output: D45 over the above-right, D203 over the left column.
    pic = PictureBuilder(case, AV1, 10, 128, 256, 128, edge=1)

    def corner_split(x, y, size):
        if size == 4:
            pic.passthrough(0, x, y, 4, 4, intra=1)
            return
        half = size // 2
        for dx, dy in ((0, 0), (half, 0), (0, half)):
            pic.passthrough(0, x + dx, y + dy, half, half, intra=1)
        corner_split(x + half, y + half, half)

    pic.superblock(0, 0)
    pic.passthrough(0, 0, 0, 64, 64, intra=1)
    corner_split(64, 0, 64)
    pic.intra(0, 0, 64, 64, 64, 3, resid=False)
    pic.intra(0, 64, 64, 64, 64, 0)
    pic.superblock(1, 0)
    pic.passthrough(0, 128, 0, 64, 64, intra=1)
    pic.passthrough(0, 192, 0, 64, 64, intra=1)
    corner_split(128, 64, 64)
    pic.intra(0, 192, 64, 64, 64, 7, resid=False)
    pic.end()


def av1_steep_picture(case):
    # 64x64 zone-2 blocks at the steepest angles: pAngle 93 on the left of
    # each picture, then pAngle 177, 135 and 113 in one picture each
    main = case.rng
    side = random.Random(1014)
    for n, (mode, delta) in enumerate(((2, -1), (4, 0), (5, 0))):
        # The neighbours of the second and third picture draw from a seed of
        # their own, so that the pictures after these keep their content.
        case.rng = main if n == 0 else side
        pic = PictureBuilder(case, AV1, 10, 64, 128, 128, edge=1)
        pic.superblock(0, 0)
        pic.passthrough(0, 0, 0, 64, 64, intra=1)
        pic.superblock(1, 0)
        pic.passthrough(0, 64, 0, 64, 64, intra=1)
        pic.superblock(0, 1)
        pic.intra(0, 0, 64, 64, 64, 1, 1)
        case.rng = pic.rng = main
        pic.superblock(1, 1)
        pic.intra(0, 64, 64, 64, 64, mode, delta, resid=main.random() < 0.5)
        pic.end()


class FilterPastEdge(Engine):
    """Fault model: the AV1 edge filter runs over the samples repeated past
    the right and bottom picture edges"""

    def edge_room(self, plane, x, y):
        return None, None


def ramp_block(pic, plane, x, y, w, h):
    # Pass-through block of distinct neighbour values
    rows = [[(29 * (x + c) + 53 * (y + r) + 101 * plane) % (1 << pic.depth) for c in range(w)]
            for r in range(h)]
    pic.exact(plane, x, y, rows)


def av1_edge_filter_picture(case, depth, edge):
    # 56x40 picture with zone-2 blocks across the right and bottom edges of
    # every plane, each with a strength-3 edge toward that picture edge. The
    # chroma planes are 28x20. Zone-1 and zone-3 blocks across the edges
    # come out the same whether or not the filter stops there.
    pic = PictureBuilder(case, AV1, depth, 64, 56, 40, edge=edge)
    targets = []
    pic.superblock(0, 0)
    for x in (0, 16, 32):
        ramp_block(pic, 0, x, 0, 16, 16)
    ramp_block(pic, 0, 0, 16, 16, 32)
    targets.append(len(case.words))
    pic.intra(0, 16, 16, 16, 32, 5, resid=False, col_order=False)
    ramp_block(pic, 0, 48, 0, 16, 16)
    ramp_block(pic, 0, 32, 16, 16, 16)
    targets.append(len(case.words))
    pic.intra(0, 48, 16, 16, 16, 6, -2, resid=False, col_order=False)
    pic.intra(0, 32, 32, 16, 16, 7, 3, col_order=False)
    pic.intra(0, 48, 32, 16, 16, 8, -3, col_order=False)
    for plane in (1, 2):
        ramp_block(pic, plane, 0, 0, 16, 16)
        ramp_block(pic, plane, 16, 0, 16, 16)
        ramp_block(pic, plane, 0, 16, 8, 16)
        targets.append(len(case.words))
        pic.intra(plane, 8, 16, 8, 16, 5, resid=False, col_order=False)
        targets.append(len(case.words))
        pic.intra(plane, 16, 16, 16, 16, 6, resid=plane == 2, col_order=False)
    pic.end()
    if edge:
        case.fault_targets.append((FilterPastEdge, targets, "the edge filter run past the picture edge", pic))


def av1_far_zone1_picture(case, depth, edge, width, zone1, zone3):
    # 64x64 D45 blocks at pAngle 36 to 42 at (x0, 16) of each 128x128
    # superblock, below pass-through blocks that write their 128 samples of
    # above row and above-right. In the lower rows a beat holds lanes that
    # interpolate near the end of the above row and lanes that take
    # AboveRow[127]. The first superblock also holds a 64x64 zone-3 block
    # that reads 64 left and 48 below-left samples.
    pic = PictureBuilder(case, AV1, depth, 128, width, 128, edge=edge)
    for n, (mode, delta) in enumerate(zone1):
        x0 = 128 * n
        pic.superblock(n, 0)
        ramp_block(pic, 0, x0, 0, 64, 16)
        ramp_block(pic, 0, x0 + 64, 0, 64, 16)
        pic.intra(0, x0, 16, 64, 64, mode, delta, resid=False)
        if n == 0:
            ramp_block(pic, 0, 0, 80, 64, 32)
            ramp_block(pic, 0, 0, 112, 64, 16)
            pic.intra(0, 64, 16, 64, 64, zone3[0], zone3[1], resid=False)
    pic.end()


def av1_short_zone2_picture(case):
    # A 64x64 D113 block at pAngle 107 at (128, 64) of a picture 72 rows
    # tall, the first transform block of the lower 128x64 half of its
    # superblock. Only 8 rows of its left column lie inside, so the lower
    # rows of a beat read samples more than 50 past the left end.
    pic = PictureBuilder(case, AV1, 10, 128, 256, 72, edge=1)
    pic.superblock(0, 0)
    ramp_block(pic, 0, 112, 48, 16, 16)
    ramp_block(pic, 0, 112, 64, 16, 8)
    pic.superblock(1, 0)
    ramp_block(pic, 0, 128, 48, 64, 16)
    ramp_block(pic, 0, 192, 48, 64, 16)
    pic.intra(0, 128, 64, 64, 64, 5, -2, resid=False, col_order=False)
    pic.end()


def require_short_left_beat():
    # Row 63 of that block takes left[59] in column 0 and left[9] in
    # column 15, both past left[7], the last sample inside the picture
    taps = zone2_taps(64, 107, 63)
    if taps[0] != ("left", 59) or taps[15] != ("left", 9):
        raise ValueError("av1: row 63 of the 64x64 block at pAngle 107 reads %s" % taps[:16])


def require_far_zone1_beat():
    # Row 63, columns 32 to 47 of a 64x64 block at pAngle 36 and 39: the
    # first lanes interpolate below maxBaseX (127), the rest take AboveRow[127]
    for angle in (36, 39):
        dx = ipred_predict.AV1_DERIVATIVE[angle]
        bases = [((64 * dx) >> 6) + j for j in range(32, 48)]
        if not bases[0] < 127 <= bases[-1]:
            raise ValueError("av1: row 63 of the 64x64 block at pAngle %d reads %s" % (angle, bases))


# Tall zone-2 blocks at pAngle 99 and 104
AV1_TALL_ZONE2 = [(16, 99), (16, 104), (32, 99), (32, 104), (64, 99)]


def av1_tall_zone2_blocks():
    blocks = []
    for width, angle in AV1_TALL_ZONE2:
        mode, delta = min((m, d) for m, base in ipred_predict.AV1_BASE_ANGLE.items() for d in range(-3, 4)
                          if base + 3 * d == angle)
        blocks.append((width, 64, mode, delta))
    return blocks


def zone2_taps(width, angle, row):
    # Side and first tap of every column of one row of an AV1 zone-2 block
    # without upsampling
    dx = ipred_predict.AV1_DERIVATIVE[180 - angle]
    dy = ipred_predict.AV1_DERIVATIVE[angle - 90]
    taps = []
    for j in range(width):
        index = (j << 6) - (row + 1) * dx
        if index >> 6 >= -1:
            taps.append(("above", index >> 6))
        else:
            taps.append(("left", ((row << 6) - (j + 1) * dy) >> 6))
    return taps


def require_wide_tall_beat():
    # Row 63 of the 16x64 block at pAngle 104 reads left[58..59] in column 0
    # and above[0..1] in column 15, 63 samples apart through the corner
    taps = zone2_taps(16, 104, 63)
    left = max(position for side, position in taps if side == "left")
    above = max(position for side, position in taps if side == "above")
    wide = taps[0] == ("left", 58) and taps[15] == ("above", 0) and left + above + 5 == 63
    if (16, 104) not in AV1_TALL_ZONE2 or not wide:
        raise ValueError("av1: row 63 of the 16x64 block at pAngle 104 reads %s" % taps)


def av1_tall_zone2_picture(case, depth, edge):
    # Every block sits at the top-left of a 128x128 superblock in the second
    # row, so the superblocks above and to the left give it the whole above
    # row and above-right, and the left column with 64 below-left samples.
    # Pass-through blocks fill the rest. Only those that the zone-2 blocks
    # read carry residuals, the others output zero.
    blocks = av1_tall_zone2_blocks()
    width = 128 * (len(blocks) + 1)
    pic = PictureBuilder(case, AV1, depth, 128, width, 256, edge=edge)
    targets = {(128 * (n + 1), 128): block for n, block in enumerate(blocks)}

    def read_by_target(bx, by, bw, bh):
        for (x, y), (w, h, _, _) in targets.items():
            if by <= y - 1 < by + bh and bx < x + 2 * w and x - 1 < bx + bw:
                return True
            if bx <= x - 1 < bx + bw and by < y + 2 * h and y - 1 < by + bh:
                return True
        return False

    def filler(x, y, w, h):
        pic.passthrough(0, x, y, w, h, intra=1, resid=read_by_target(x, y, w, h))

    for sb_y in range(2):
        for sb_x in range(width // 128):
            pic.superblock(sb_x, sb_y)
            x0, y0 = 128 * sb_x, 128 * sb_y
            target = targets.get((x0, y0))
            for qy in (0, 64):
                for qx in (0, 64):
                    if target and (qx, qy) == (0, 0):
                        # VERT or VERT_4 partition of the first 64x64 quadrant
                        w, h, mode, delta = target
                        pic.intra(0, x0, y0, w, h, mode, delta, resid=True)
                        for x in range(x0 + w, x0 + 64, w):
                            filler(x, y0, w, h)
                    else:
                        filler(x0 + qx, y0 + qy, 64, 64)
    pic.end()


# ------------------------------------------------------------------
# Mixed formats, pass-through blocks and beat orders
# ------------------------------------------------------------------
def make_mixed():
    case = Case("mixed", 1006)
    rng = case.rng
    h264_picture(case, 8, 64, 48, h264_schedules(rng), constrained=1, pass_rate=0.35, resid_rate=0.7)
    hevc_picture(case, 10, 32, 96, 64, hevc_schedules(rng), constrained=1, pass_rate=0.35, resid_rate=0.7,
                 leaf_bias={32: 0.3, 16: 0.5})
    vp9_picture(case, 8, 136, 64, square_schedules(rng, 10), resid_rate=0.7, pass_rate=0.3)
    av1_picture(case, 10, 64, 128, 64, av1_schedules(rng), resid_rate=0.7, pass_rate=0.3, large=0.1)
    quadtree_picture(case, AVS2, 8, 32, 96, 64, square_schedules(rng, 33), pass_rate=0.35, resid_rate=0.7,
                     leaf_bias={32: 0.3, 16: 0.5})
    order_picture(case)
    large_column_picture(case)
    case.finish()
    require(case, [("order", w, h, order) for w, h in AV1_SHAPES for order in (False, True)]
            + [("pass", intra, constrained) for intra in (False, True) for constrained in (False, True)])
    return case


def order_picture(case):
    # Pass-through blocks of every shape in both residual orders, packed on
    # shelves inside 64x64 superblocks
    pic = PictureBuilder(case, AV1, 8, 64, 128, 320)
    shapes = AV1_SHAPES
    blocks = sorted(((w, h, order) for w, h in shapes for order in (0, 1)), key=lambda b: (-b[1], -b[0]))
    superblocks = [(x, y) for y in range(0, 320, 64) for x in range(0, 128, 64)]
    current = -1
    x = y = shelf = 64
    for n, (w, h, order) in enumerate(blocks):
        if x + w > 64:
            x, y, shelf = 0, y + shelf, h
        if y + h > 64:
            current += 1
            x0, y0 = superblocks[current]
            pic.superblock(x0 // 64, y0 // 64)
            x, y, shelf = 0, 0, h
        x0, y0 = superblocks[current]
        pic.passthrough(0, x0 + x, y0 + y, w, h, intra=n % 3 == 0, col_order=order)
        x += w
    pic.end()


def large_column_picture(case):
    # AV1 intra blocks past 16x16 with column-ordered residuals, sent as
    # whole 16x16 tiles in raster order of tiles
    pic = PictureBuilder(case, AV1, 10, 64, 128, 128, edge=1)
    blocks = [(0, 0, 64, 64, 0, 0), (64, 0, 32, 32, 1, 0), (96, 0, 32, 32, 2, 0), (64, 32, 32, 32, 4, 0),
              (96, 32, 32, 32, 9, 0), (0, 64, 64, 32, 10, 0), (0, 96, 64, 32, 6, 1), (64, 64, 32, 64, 5, -2),
              (96, 64, 32, 64, 11, 0)]
    for x, y, w, h, mode, delta in blocks:
        if (x % 64, y % 64) == (0, 0):
            pic.superblock(x // 64, y // 64)
        pic.intra(0, x, y, w, h, mode, delta, col_order=True, strong_residual=True)
    pic.end()


# ------------------------------------------------------------------
# Illegal descriptors and residual count errors
# ------------------------------------------------------------------
def make_errors():
    case = Case("errors", 1007)
    words = case.words

    # Illegal words inside an HEVC picture
    pic = PictureBuilder(case, HEVC, 8, 16, 32, 32)
    pic.case.words.append(intra_word(0, 2, 2, 0, 0, 1))                   # reason 4
    words.append((0x0 << 60) | 0x123)                                      # reason 1
    pic.superblock(0, 0)
    pic.passthrough(0, 0, 0, 8, 8, intra=1)
    words.append((0x6 << 60) | 0x456)                                      # reason 1
    words.append(intra_word(3, 2, 2, 2, 0, 1))                             # reason 5, plane 3
    words.append(pass_word(0, 1, 2, 2, 0, resid=1))                        # reason 5, width 2
    words.append(pass_word(0, 7, 7, 0, 0))                                 # reason 5, width 128
    words.append(pass_word(0, 5, 2, 0, 0))                                 # reason 5, 8:1
    words.append(intra_word(0, 3, 2, 2, 0, 1))                             # reason 5, HEVC 8x4
    words.append(intra_word(0, 3, 3, 3, 0, 1))                             # reason 6, past the superblock
    words.append(intra_word(1, 2, 2, 2, 0, 0))                             # reason 6, chroma superblock is 8
    words.append(intra_word(0, 2, 2, 2, 0, 35, resid=1))                   # reason 7, dropped with residual
    case.residual(4, 4, 0, -20, 20)
    words.append((0xF << 60) | 0x789)                                      # reason 1
    pic.intra(0, 8, 0, 8, 8, 26, col_order=0)
    pic.intra(0, 0, 8, 8, 8, 10, col_order=1)
    pic.intra(0, 8, 8, 8, 8, 1)
    for plane in (1, 2):
        pic.intra(plane, 0, 0, 8, 8, 0)
    pic.superblock(1, 0)
    pic.intra(0, 16, 0, 16, 16, 0)
    pic.superblock(0, 1)
    pic.passthrough(0, 0, 16, 16, 16, intra=0)
    pic.superblock(1, 1)
    pic.intra(0, 16, 16, 16, 16, 18)
    pic.end()

    # Illegal picture starts, and the words up to the next legal one
    words.append(picture_word(5, 0, 0, 32, 32))                            # reason 2, format 5
    words.append(superblock_word(0, 0))                                    # reason 3
    words.append(intra_word(0, 2, 2, 0, 0, 1))                             # reason 3
    words.append(picture_word(VP9, 0, SB_CODE[32], 64, 64))                # reason 2, VP9 superblock 32
    words.append(pass_word(0, 2, 2, 0, 0))                                 # reason 3
    words.append(picture_word(HEVC, 0, SB_CODE[16], 36, 32))               # reason 2, width 36
    words.append(picture_word(H264, 0, SB_CODE[32], 32, 32))               # reason 2, H.264 superblock 32
    words.append(picture_word(AV1, 1, SB_CODE[32], 64, 64))                # reason 2, AV1 superblock 32

    # Mode and size limits of the other formats
    pic = PictureBuilder(case, H264, 8, 16, 32, 16)
    pic.superblock(0, 0)
    words.append(intra_word(0, 4, 4, 0, 0, 4))                             # reason 7, 16x16 mode 4
    words.append(intra_word(0, 2, 2, 0, 0, 9))                             # reason 7, 4x4 mode 9
    words.append(intra_word(1, 3, 3, 0, 0, 4))                             # reason 7, chroma mode 4
    words.append(intra_word(1, 2, 2, 0, 0, 0))                             # reason 5, chroma 4x4
    words.append(intra_word(0, 4, 3, 0, 0, 0))                             # reason 5, 16x8
    pic.intra(0, 0, 0, 16, 16, 2)
    pic.intra(1, 0, 0, 8, 8, 0)
    pic.intra(2, 0, 0, 8, 8, 0)
    pic.superblock(1, 0)
    pic.intra(0, 16, 0, 16, 16, 1)
    pic.intra(1, 8, 0, 8, 8, 1)
    pic.intra(2, 8, 0, 8, 8, 1)
    pic.end()

    pic = PictureBuilder(case, VP9, 10, 64, 64, 64)
    pic.superblock(0, 0)
    words.append(intra_word(0, 3, 3, 0, 0, 10))                            # reason 7, VP9 mode 10
    words.append(intra_word(0, 6, 6, 0, 0, 0))                             # reason 5, VP9 64x64
    pic.intra(0, 0, 0, 32, 32, 9)
    pic.end(count=len(case.beats) - pic.resid_start + 5)                   # residual count error

    pic = PictureBuilder(case, AV1, 8, 64, 64, 64)
    pic.superblock(0, 0)
    words.append(intra_word(0, 3, 3, 0, 0, 12))                            # reason 7, AV1 mode 12
    pic.intra(0, 0, 0, 16, 4, 0)
    pic.intra(0, 16, 0, 16, 16, 4, 2)
    pic.end()

    pic = PictureBuilder(case, AVS2, 8, 32, 32, 32)
    pic.superblock(0, 0)
    words.append(intra_word(0, 2, 2, 0, 0, 33))                            # reason 7, AVS2 mode 33
    pic.intra(0, 0, 0, 32, 32, 22)
    # Takes the residual beat that the dropped HEVC block left behind
    pic.passthrough(1, 0, 0, 4, 4, intra=1, resid=False)
    words[-1] |= 1 << 16
    pic.end()

    # Picture sizes past 4096, on the 8-sample grid
    oversize = [picture_word(HEVC, 0, SB_CODE[64], 4104, 64),                # reason 2, width_m1 4103
                picture_word(AV1, 1, SB_CODE[128], 64, 4352)]                # reason 2, height_m1 4351
    words.extend(oversize)
    case.finish()
    reasons = sorted({info >> 4 for _, status, info in case.engine.events if status & 2})
    if reasons != list(range(1, 8)):
        raise ValueError("errors case raises reasons %s" % reasons)
    tail = [(index, info) for index, status, info in case.engine.events[-2:]]
    if tail != [(len(words) - 2, 0x21), (len(words) - 1, 0x21)]:
        raise ValueError("errors case: oversize picture starts give %s" % tail)
    return case


# ------------------------------------------------------------------
# Small self-contained pictures for the reset runs
# ------------------------------------------------------------------
def make_reset():
    case = Case("reset", 1008)
    rng = case.rng
    hevc_picture(case, 8, 16, 32, 32, hevc_schedules(rng))
    h264_picture(case, 10, 32, 32, h264_schedules(rng))
    quadtree_picture(case, AVS2, 8, 16, 32, 32, square_schedules(rng, 33))
    vp9_picture(case, 10, 64, 32, square_schedules(rng, 10))
    av1_picture(case, 8, 64, 64, 32, av1_schedules(rng))
    hevc_picture(case, 10, 32, 32, 32, hevc_schedules(rng), constrained=1, pass_rate=0.3)
    case.finish()
    return case


# ------------------------------------------------------------------
# Sustained workload
# ------------------------------------------------------------------
def chain_picture(case, format, depth, height, modes):
    # An 8-wide luma column of 4x4 blocks: in decoding order every block
    # reads the one before it, through its left, above or above-right edge.
    sb = {HEVC: 32, AV1: 64, VP9: 64, AVS2: 32}[format]
    pic = PictureBuilder(case, format, depth, sb, 8, height)
    rng = case.rng
    for sb_y in range(height // sb):
        pic.superblock(0, sb_y)
        for y in range(sb_y * sb, sb_y * sb + sb, 8):
            for dy in (0, 4):
                for dx in (0, 4):
                    pic.intra(0, dx, y + dy, 4, 4, rng.choice(modes), resid=rng.random() < 0.8,
                              right_inside=dx == 0)
    pic.end()


def zone2_picture(case):
    # Pairs of AV1 zone-2 blocks at pAngle 93, 135 and 177, each right of or
    # below the block just before it
    pic = PictureBuilder(case, AV1, 10, 64, 192, 64, edge=1)
    items = {size: [(size, mode, delta, variant) for mode, delta in ((1, 1), (4, 0), (2, -1))
                    for variant in ("left", "above")] for size in (4, 8, 16)}
    rng = case.rng

    def pair_node(x, y, size, mode, delta, variant):
        if variant == "left":
            order = [(x, y), (x + size, y), (x, y + size), (x + size, y + size)]
        else:
            order = [(x, y), (x, y + size), (x + size, y), (x + size, y + size)]
        for n, (bx, by) in enumerate(order):
            zone2 = n in (1, 3)
            pic.intra(0, bx, by, size, size, mode if zone2 else 0, delta if zone2 else 0,
                      resid=rng.random() < 0.7)

    def node(x, y, size):
        inner = size // 2
        if inner in items and items[inner]:
            pair_node(x, y, *items[inner].pop(0))
        elif size > 8 and any(items[s] for s in items if s < inner):
            for dy in (0, inner):
                for dx in (0, inner):
                    node(x + dx, y + dy, inner)
        else:
            pic.passthrough(0, x, y, size, size, intra=1)

    for sb_x in range(3):
        pic.superblock(sb_x, 0)
        for dy in (0, 32):
            for dx in (0, 32):
                node(sb_x * 64 + dx, dy, 32)
    pic.end()
    if any(items.values()):
        raise ValueError("zone-2 picture left pairs out")


def make_workload():
    case = Case("workload", 1009)
    rng = case.rng
    chain_picture(case, HEVC, 8, 4096, range(35))
    chain_picture(case, AV1, 10, 4096, range(12))
    chain_picture(case, VP9, 8, 2048, range(10))
    chain_picture(case, AVS2, 10, 2048, range(33))
    zone2_picture(case)
    hevc_picture(case, 10, 32, 128, 64, hevc_schedules(rng), pass_rate=0.2, resid_rate=0.8,
                 leaf_bias={32: 0.3, 16: 0.5})
    av1_picture(case, 8, 64, 128, 64, av1_schedules(rng), pass_rate=0.2, large=0.1)
    case.finish()
    pairs = {p >> 16 for p in dependent_pairs(case.engine)}
    found = set()
    for record in case.engine.blocks:
        if record.format == AV1 and record.kind == KIND_INTRA and record.index in pairs:
            angle = {1: 90, 2: 180, 4: 135}.get(record.mode, 0) + 3 * record.delta
            if angle in (93, 135, 177):
                found.add((record.width, angle))
    missing = {(s, a) for s in (4, 8, 16) for a in (93, 135, 177)} - found
    if missing:
        raise ValueError("workload: no dependent zone-2 pair for %s" % sorted(missing))
    return case


# ------------------------------------------------------------------
# Blocks that read nothing
# ------------------------------------------------------------------
INDEP_SB = {H264: 16, HEVC: 32, VP9: 64, AV1: 64, AVS2: 32}


def z_order(count):
    # 4x4 unit positions in z-order, in units of 4 samples
    positions = []
    for k in range(count):
        x = y = 0
        for bit in range(8):
            x |= ((k >> (2 * bit)) & 1) << bit
            y |= ((k >> (2 * bit + 1)) & 1) << bit
        positions.append((4 * x, 4 * y))
    return positions


def indep_inter_picture(case, format, depth):
    # Inter-coded 4x4 blocks with residuals over one superblock
    sb = INDEP_SB[format]
    pic = PictureBuilder(case, format, depth, sb, sb, sb)
    pic.superblock(0, 0)
    for x, y in z_order((sb // 4) ** 2):
        pic.passthrough(0, x, y, 4, 4, intra=0)
    pic.end()


def indep_planes_picture(case, format, depth):
    # 4x4 blocks in turn in luma, Cb and Cr, each plane in z-order, so that
    # no block lies in the plane of the block before it
    sb = INDEP_SB[format]
    pic = PictureBuilder(case, format, depth, sb, sb, sb)
    pic.superblock(0, 0)
    for x, y in z_order((sb // 8) ** 2):
        for plane in range(3):
            pic.passthrough(plane, x, y, 4, 4, intra=int(case.rng.random() < 0.5))
    pic.end()


def indep_intra_picture(case, format, depth, sb, pools, edge=0):
    # Intra blocks from per-plane pools of (width, height, mode, delta),
    # placed by a random partition of each superblock in decoding order.
    # The picture grows by superblock rows until every pool is empty.
    columns = 4
    pic = PictureBuilder(case, format, depth, sb, columns * sb, 2048, edge=edge)
    rng = case.rng
    pools = [list(pool) for pool in pools]

    def take(plane, w, h):
        for n, item in enumerate(pools[plane]):
            if item[:2] == (w, h):
                return pools[plane].pop(n)
        return None

    def partitions(size):
        options = [[(0, 0, size, size)]]
        if format == AV1 and size >= 8:
            half, quarter = size // 2, size // 4
            options.append([(0, 0, size, half), (0, half, size, half)])
            options.append([(0, 0, half, size), (half, 0, half, size)])
            if size >= 16:
                options.append([(0, k * quarter, size, quarter) for k in range(4)])
                options.append([(k * quarter, 0, quarter, size) for k in range(4)])
        return options

    def node(plane, x, y, size):
        pending = {item[:2] for item in pools[plane]}
        wanted = [parts for parts in partitions(size) if (parts[0][2], parts[0][3]) in pending]
        smaller = any(max(w, h) < size for w, h in pending)
        if wanted and (not smaller or size == 4 or rng.random() < 0.6):
            for dx, dy, w, h in rng.choice(wanted):
                item = take(plane, w, h)
                if item:
                    pic.lone_intra(plane, x + dx, y + dy, w, h, item[2], item[3], resid=rng.random() < 0.5)
        elif smaller and size > 4:
            half = size // 2
            for dy in (0, half):
                for dx in (0, half):
                    node(plane, x + dx, y + dy, half)

    sb_y = 0
    while any(pools):
        for sb_x in range(columns):
            pic.superblock(sb_x, sb_y)
            for plane in range(3):
                size = sb >> (1 if plane else 0)
                node(plane, sb_x * size, sb_y * size, size)
        sb_y += 1
    pic.final_height(sb_y * sb)
    pic.end()
    return pic


def split_beat_block(format, w, h, mode, delta):
    # Blocks whose beats can split over two spans (specification 3.4)
    if format == VP9:
        return mode == 5 and w >= 16
    if format == AV1 and 1 <= mode <= 8:
        return h == 64 and w >= 16 and 93 <= ipred_predict.AV1_BASE_ANGLE[mode] + 3 * delta <= 110
    return False


def indep_pools(format, rng):
    square = lambda sizes, modes: [(n, n, m, 0) for n in sizes for m in modes]
    if format == H264:
        return None
    if format == HEVC:
        luma = square((4, 8), range(35)) + square((16,), (0, 1, 2, 10, 18, 26, 34)) + square((32,), (0, 18, 34))
        return [luma, square((4,), range(35)) + square((16,), (2,)), square((8,), range(5))]
    if format == VP9:
        luma = square((4, 8), range(10)) + square((16,), (0, 1, 2, 3, 4, 6, 7, 8, 9)) + square((32,), (0, 3, 9))
        return [luma, square((4,), range(10)), square((8,), range(10))]
    if format == AVS2:
        luma = square((4, 8), range(33)) + square((16,), (0, 1, 2, 3, 12, 24, 32)) + square((32,), (0, 3, 32))
        return [luma, square((4,), range(33)), square((8,), (0, 1, 2, 12, 24))]
    luma = [(4, 4, m, d) for m, d in AV1_ALL_MODES]
    for k, (w, h) in enumerate(AV1_SHAPES):
        step = 7 * k
        while split_beat_block(AV1, w, h, *AV1_ALL_MODES[step % 60]):
            step += 1
        luma.append((w, h) + AV1_ALL_MODES[step % 60])
    return [luma, [(4, 4, m, 0) for m in range(12)], [(4, 8, m, d) for m, d in AV1_ALL_MODES[::10]]]


def indep_h264_picture(case, depth):
    # Intra DC only, the one mode H.264 allows without neighbours: a
    # macroblock of 4x4 blocks, one of 8x8 blocks and one 16x16 block
    pic = PictureBuilder(case, H264, depth, 16, 48, 16)
    rng = case.rng
    for mb, size in enumerate((4, 8, 16)):
        pic.superblock(mb, 0)
        for x, y in z_order((16 // size) ** 2):
            pic.lone_intra(0, 16 * mb + x * size // 4, y * size // 4, size, size, 2, resid=rng.random() < 0.5)
        for plane in (1, 2):
            pic.lone_intra(plane, 8 * mb, 0, 8, 8, 0, resid=rng.random() < 0.5)
    pic.end()


def make_indep():
    case = Case("indep", 1010)
    rng = case.rng
    depths = {H264: 8, HEVC: 10, VP9: 8, AV1: 10, AVS2: 8}
    wanted = []
    for format in (H264, HEVC, VP9, AV1, AVS2):
        indep_inter_picture(case, format, 18 - depths[format])
        indep_planes_picture(case, format, depths[format])
        pools = indep_pools(format, rng)
        if pools is None:
            indep_h264_picture(case, depths[format])
            wanted += [(H264, False, n, n, 2, 0) for n in (4, 8, 16)] + [(H264, True, 8, 8, 0, 0)]
            continue
        sb = 64 if format in (VP9, AV1) else 32
        indep_intra_picture(case, format, depths[format], sb, pools, edge=int(format == AV1))
        wanted += [(format, plane > 0, w, h, m, d) for plane, pool in enumerate(pools) for w, h, m, d in pool]
    case.finish()
    readers = [record.index for record in case.engine.blocks if record.sources]
    if readers:
        raise ValueError("indep: block %d reads samples of another block" % readers[0])
    require(case, [("lone",) + item for item in wanted])
    if len(case.engine.outputs) > 4000:
        raise ValueError("indep: %d output beats" % len(case.engine.outputs))
    return case


def forward_edge_pictures(case, format, depth, pairs):
    # Block A at (0, 0) reads nothing and takes one residual beat, and the
    # 4x4 block B beside or below it reads only A's samples, which come
    # through the forward path. Each pair follows a picture whose last block
    # is assembled from every edge, so a substitution of B that kept that
    # block's selects would give other samples. At full port rate B is
    # taken one cycle after A, and the forward run takes it later.
    for side, mode, delta, offset in pairs:
        pic = PictureBuilder(case, format, depth, 64, 64, 64)
        pic.superblock(0, 0)
        for x, y in ((0, 0), (8, 0), (0, 8)):
            ramp_block(pic, 0, x, y, 8, 8)
        pic.intra(0, 8, 8, 4, 4, 0, resid=False, col_order=False)
        pic.end()

        pic = PictureBuilder(case, format, depth, 64, 64, 64)
        pic.superblock(0, 0)
        pic.intra(0, 0, 0, 4, 4, 0, col_order=False, strong_residual=True)
        case.beats[-1] = pack_samples([offset] * 16, 12)
        x, y = (4, 0) if side == "left" else (0, 4)
        pic.intra(0, x, y, 4, 4, mode, delta, resid=False, col_order=False)
        pic.end()


def make_forward():
    case = Case("forward", 1021)
    forward_edge_pictures(case, HEVC, 8, [("left", 34, 0, 69), ("above", 2, 0, 69), ("above", 10, 0, -45)])
    forward_edge_pictures(case, AV1, 10, [("left", 1, -1, -17), ("left", 3, 0, 150), ("left", 2, 0, -17),
                                          ("left", 9, 0, 150), ("above", 7, 0, 150), ("above", 2, 0, -17),
                                          ("above", 9, 0, -17)])
    case.finish()
    return case


def require(case, items):
    missing = [item for item in items if item not in case.coverage]
    if missing:
        raise ValueError("%s: %d required blocks not generated, first %s" % (case.name, len(missing), missing[:5]))


def require_clamp(case, wanted):
    # Blocks whose prediction changes when the neighbours are read past the
    # picture edge instead of repeating its last column or row
    found = set()
    for record in case.engine.blocks:
        name = "directional"
        if record.mode == 0:
            name = "DC"
        elif record.mode in (1, 2) and record.delta == 0:
            name = "V" if record.mode == 1 else "H"
        elif record.format == VP9 and record.mode == 9:
            name = "TM"
        elif record.format == AV1 and record.mode >= 9:
            name = "smooth"
        for side in record.clamp_effect:
            found.add("%s %s" % (name, side))
    case.clamp_found = found
    missing = [item for item in wanted if item not in found]
    if missing:
        raise ValueError("%s: no block depends on the edge clamp for %s" % (case.name, ", ".join(missing)))


CORNER_PATTERNS = ("quad", "split", "first column")


def corner_patterns(case):
    # Luma blocks of the corner-read pictures whose prediction reads a corner
    # sample that later blocks replaced in both the bottom-row and the
    # right-column store
    blocks = case.engine.blocks
    pictures = [n for n, (word, _, _) in enumerate(case.engine.pictures) if word in case.corner_pictures]
    found = set()
    for record in blocks:
        if record.plane or not record.corner_effect or record.picture not in pictures:
            continue
        corner, above, left = record.corner_writers
        if corner is None or above is None or left is None or not corner < min(above, left):
            continue
        x, y, size = record.x, record.y, record.width
        if x % record.sb_size == 0 and y % record.sb_size:
            found.add(("first column", record.depth))
        if record.height != size or size not in (4, 8) or x % (2 * size) != size or y % (2 * size) != size:
            continue
        places = [(blocks[n].x, blocks[n].y, blocks[n].width, blocks[n].height) for n in (corner, above, left)]
        if places == [(x - size, y - size, size, size), (x, y - size, size, size), (x - size, y, size, size)]:
            found.add(("quad" if size == 8 else "split", record.depth))
    return found


def require_corner_reads(case, patterns=CORNER_PATTERNS):
    found = corner_patterns(case)
    missing = [(name, depth) for name in patterns for depth in (8, 10) if (name, depth) not in found]
    if missing:
        raise ValueError("%s: no corner-read block for %s" % (case.name, missing))


def require_fault_shows(case):
    # Every block listed against a fault model must come out differently
    # when its picture is run through that model instead of the engine
    good = {record.descriptor: record.recon for record in case.engine.blocks}
    for fault, descriptors, label, pic in case.fault_targets:
        end = next(n for n in range(pic.word_index, len(case.words)) if bits(case.words[n], 63, 60) == 5)
        faulty = fault().run(case.words[pic.word_index:end + 1], case.beats[pic.resid_start:])
        bad = {record.descriptor + pic.word_index: record.recon for record in faulty.blocks}
        same = [d for d in descriptors if good[d] == bad[d]]
        if same:
            raise ValueError("%s: %s leaves block of descriptor %d unchanged" % (case.name, label, same[0]))


def require_usage(case, features):
    missing = [f for f in features if not case.usage.get(f)]
    if missing:
        raise ValueError("%s: features not exercised: %s" % (case.name, ", ".join(missing)))


def summary(case):
    engine = case.engine
    print("%-10s %6d descriptors %6d residual beats %6d output beats %5d blocks %3d pictures"
          % (case.name, len(case.words), len(case.beats), len(engine.outputs), len(engine.blocks),
             len(engine.pictures)))


MAKERS = [make_hevc, make_h264, make_vp9, make_av1, make_avs2, make_mixed, make_errors, make_reset,
          make_workload, make_indep, make_forward]


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    for maker in MAKERS:
        summary(maker())
    return 0


if __name__ == "__main__":
    sys.exit(main())
