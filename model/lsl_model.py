#!/usr/bin/env python3
"""Bit-accurate model of lsl, the logo segmentation limiter, frame by frame.

We follow the Derby-LSL specification for everything that does not depend on
cycle timing. The caller decides what the timing would decide: whether a
frame is short, whether its resolver run is abandoned, and which stream
errors it sees.
"""

import argparse
import random
import sys

import numpy as np

MASK64 = (1 << 64) - 1
HASH_WEIGHT = 0x9E3779B97F4A7C15

REGISTER_DEFAULTS = {
    0x01: 0,
    0x02: 32,
    0x03: 8,
    0x04: 4,
    0x05: 3,
    0x06: 15,
    0x07: 8,
    0x11: 0,
    0x13: 0,
}
REGISTER_MASKS = {
    0x01: 0x1,
    0x02: 0xFF,
    0x03: 0xF,
    0x04: 0x7FF,
    0x05: 0xFF,
    0x06: 0xF,
    0x07: 0xF,
    0x11: 0x3F,
    0x13: 0x1FF,
}

ID_VALUE = 0x4C534C01
STATUS_IN_UNDERRUN = 0x01
STATUS_IN_ORDER = 0x02
STATUS_OUT_DROP = 0x04
STATUS_SHORT_VBLANK = 0x08
STATUS_SIZE_CHANGE = 0x10
STATUS_FLATTEN_LATE = 0x20

MAX_LABEL = 511
QUEUE_DEPTH = 16
STATS_COUNT_MAX = 2047
OBJECTS = 64


# Blanking

# Line 2p needs look-ahead row p+2, whose lookups wait for the completion
# records of row p-2 and lose eight cycles to those of row p-1 on the remap
# port. Its last word is then written 2*HBLANK - 15 cycles before the line
# and the feather's fetch needs 7, so the blanking needs 11 cycles even
# where the flatten needs fewer.
HBLANK_MIN = 11


def hblank_bound(columns, labels):
    """Shortest horizontal blanking (cycles) of a frame of `columns` cells with `labels` labels in use."""
    return max(HBLANK_MIN, 4 * labels + 68 - columns)


# The last row is replayed a cell a cycle after the last line, and its last
# cell is in the labeler's last stage C + 13 cycles after the line's end. A
# vi_fs reaches the frame logic a cycle after it arrives, so a blanking of
# C + 12 cycles or fewer cuts the completion off.
COMPLETION_TAIL = 13


def cuts_completion(columns, vblank):
    """Whether a vertical blanking of `vblank` cycles cuts off the last row's completion of `columns` cells."""
    return vblank < columns + COMPLETION_TAIL


# Checksums shared with the testbench

def weights(count):
    index = np.arange(count, dtype=np.uint64)
    return (np.uint64(2) * index + np.uint64(1)) * np.uint64(HASH_WEIGHT)


def words_hash(words):
    """Position-weighted sum of 64-bit words, modulo 2**64."""
    words = np.asarray(words, dtype=np.uint64)
    with np.errstate(over="ignore"):
        return int(np.sum(words * weights(words.size), dtype=np.uint64))


# Pictures

def render(width, height, rects):
    """Render a frame from rectangles, later ones on top.

    Each rectangle is (x0, y0, x1, y1, kind, a, b) with end bounds exclusive
    and a, b packed 30-bit colours. Kinds: 0 solid a, 1 two-pixel vertical
    stripes (a where bit 1 of x is set), 2 gradient texture, 3 checker of
    2x2 blocks (a where bit 1 of x xor y is set).
    """
    xs = np.arange(width, dtype=np.int64)[None, :].repeat(height, 0)
    ys = np.arange(height, dtype=np.int64)[:, None].repeat(width, 1)
    pixels = np.zeros((height, width), dtype=np.int64)
    for x0, y0, x1, y1, kind, a, b in rects:
        inside = (xs >= x0) & (xs < x1) & (ys >= y0) & (ys < y1)
        if kind == 0:
            value = np.full_like(pixels, a)
        elif kind == 1:
            value = np.where((xs >> 1) & 1, a, b)
        elif kind == 2:
            value = ((xs & 1023) << 20) | ((ys & 1023) << 10) | ((xs ^ ys) & 1023)
        else:
            value = np.where(((xs >> 1) ^ (ys >> 1)) & 1, a, b)
        pixels = np.where(inside, value, pixels)
    return pixels


def beats_of(pixels):
    """Pack a picture into 60-bit beats, left pixel in the low half."""
    return pixels[:, 0::2] | (pixels[:, 1::2] << 30)


# Edge unit

def luma_of(pixels):
    red = (pixels >> 20) & 1023
    green = (pixels >> 10) & 1023
    blue = pixels & 1023
    return (77 * red + 150 * green + 29 * blue) >> 10


def edge_cells(pixels, threshold):
    luma = luma_of(pixels)
    padded = np.pad(luma, 1, mode="edge")
    y_up = padded[:-2, :]
    y_mid = padded[1:-1, :]
    y_down = padded[2:, :]
    column = y_up + 2 * y_mid + y_down
    gx = column[:, 2:] - column[:, :-2]
    row_up = padded[:-2, :-2] + 2 * padded[:-2, 1:-1] + padded[:-2, 2:]
    row_down = padded[2:, :-2] + 2 * padded[2:, 1:-1] + padded[2:, 2:]
    gy = row_down - row_up
    gradient = (np.abs(gx) + np.abs(gy)) >> 3
    edge = gradient >= threshold
    height, width = luma.shape
    edge_cell = edge.reshape(height // 2, 2, width // 2, 2).any(axis=(1, 3))
    cell_luma = luma.reshape(height // 2, 2, width // 2, 2).sum(axis=(1, 3)) >> 2
    return edge_cell, cell_luma


# Labeler

class LabelResult:
    pass


def label_rows(persistent, rows=None):
    """Label persistent cells row by row exactly as the labeler does.

    Returns raw labels, the flat parent table after the last row, the number
    of labels handed out, the lost merge pairs, the unlabelled cells and the
    largest label count seen at the start of each row.
    """
    total_rows, columns = persistent.shape
    if rows is None:
        rows = total_rows
    labels = np.zeros((total_rows, columns), dtype=np.int64)
    parent = list(range(MAX_LABEL + 1))
    next_label = 1
    overflows = 0
    exhausted = 0
    max_queue = 0
    labels_at_row = []
    upper = [0] * columns
    for r in range(rows):
        labels_at_row.append(next_label - 1)
        flagged = [False] * (MAX_LABEL + 1)
        queue = []
        mask = persistent[r]
        row = [0] * columns
        x = 0
        for c in range(columns):
            if not mask[c]:
                x = 0
                continue
            u = upper[c]
            if x == 0 and u == 0:
                if next_label <= MAX_LABEL:
                    label = next_label
                    parent[label] = label
                    next_label += 1
                else:
                    label = 0
                    exhausted += 1
            elif x == 0:
                label = parent[u]
            elif u == 0:
                label = x
            else:
                y = parent[u]
                if y == x:
                    label = x
                elif not flagged[x] and not flagged[y]:
                    high = max(x, y)
                    low = min(x, y)
                    parent[high] = low
                    flagged[high] = True
                    label = low
                else:
                    if len(queue) < QUEUE_DEPTH:
                        queue.append((x, y))
                    else:
                        overflows += 1
                    label = x
            row[c] = label
            x = label
        max_queue = max(max_queue, len(queue))

        # flatten
        for a, b in queue:
            while parent[a] != a:
                a = parent[a]
            while parent[b] != b:
                b = parent[b]
            if a != b:
                parent[max(a, b)] = min(a, b)
        for label in range(1, next_label):
            parent[label] = parent[parent[label]]

        labels[r] = row
        upper = row
    result = LabelResult()
    result.labels = labels
    result.parent = parent
    result.next_label = next_label
    result.overflows = overflows
    result.exhausted = exhausted
    result.max_queue = max_queue
    result.labels_at_row = labels_at_row
    return result


def flood_fill(mask):
    """Reference 4-connected components, numbered from 1 in raster order."""
    rows, columns = mask.shape
    component = np.zeros((rows, columns), dtype=np.int64)
    count = 0
    for r in range(rows):
        for c in range(columns):
            if mask[r, c] and component[r, c] == 0:
                count += 1
                stack = [(r, c)]
                component[r, c] = count
                while stack:
                    i, j = stack.pop()
                    for di, dj in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                        a, b = i + di, j + dj
                        if 0 <= a < rows and 0 <= b < columns and mask[a, b] and component[a, b] == 0:
                            component[a, b] = count
                            stack.append((a, b))
    return component


def check_against_flood_fill(mask, result):
    """Labels of one component share a root, different components never do.

    A lost merge pair may leave a component split, so with overflows only
    the second half is required. Cells left unlabelled for want of a label
    are skipped.
    """
    component = flood_fill(mask)
    root_of_component = {}
    component_of_root = {}
    rows, columns = mask.shape
    for r in range(rows):
        for c in range(columns):
            if not mask[r, c]:
                if result.labels[r, c] != 0:
                    return "cell (%d, %d) is not persistent but has a label" % (r, c)
                continue
            label = int(result.labels[r, c])
            if label == 0:
                if result.exhausted:
                    continue
                return "persistent cell (%d, %d) has no label" % (r, c)
            root = result.parent[label]
            if result.parent[root] != root:
                return "table not flat at label %d" % label
            comp = int(component[r, c])
            if component_of_root.setdefault(root, comp) != comp:
                return "root %d spans two components (cell %d, %d)" % (root, r, c)
            if root_of_component.setdefault(comp, root) != root and not result.overflows:
                return "component at (%d, %d) has two roots" % (r, c)
    return None


# Statistics entries: count, luma, persist, vote, votes

def stats_update(entry, luma, count, vote):
    if entry[0] == STATS_COUNT_MAX:
        return entry
    cells, luma_sum, persist_sum, candidate, votes = entry
    if vote is not None:
        if votes == 0:
            candidate = vote
            votes = 1
        elif candidate == vote:
            votes += 1
        else:
            votes -= 1
    return [cells + 1, luma_sum + luma, persist_sum + count, candidate, votes]


def stats_fold(root, child):
    if root[0] + child[0] > STATS_COUNT_MAX:
        return list(child) if child[0] > root[0] else list(root)
    if root[3] == child[3]:
        candidate, votes = root[3], root[4] + child[4]
    elif root[4] > child[4]:
        candidate, votes = root[3], root[4] - child[4]
    elif child[4] > root[4]:
        candidate, votes = child[3], child[4] - root[4]
    else:
        candidate, votes = root[3], 0
    return [root[0] + child[0], root[1] + child[1], root[2] + child[2], candidate, votes]


def stats_word(entry):
    cells, luma_sum, persist_sum, candidate, votes = entry
    return cells | (luma_sum << 11) | (persist_sum << 30) | (candidate << 45) | (votes << 51)


def object_word(item):
    if not item["valid"]:
        return 0
    return (1 | (item["age"] << 1) | (item["brightness"] << 9) | (item["level"] << 17)
            | (item["persist"] << 21))


# Gain unit

def feather(levels):
    rows, columns = levels.shape
    padded = np.pad(levels, 2)
    vertical = sum(padded[i:i + rows, :] for i in range(5))
    total = sum(vertical[:, j:j + columns] for j in range(5))
    return (total * 41) >> 10


def first_row_feather(old_levels, columns):
    """Attenuation of pixel row 0 from the old map's rows 0 to 2 after a width change.

    The window of cell c takes columns c-2 to c+2 of the old rows wherever
    the old width has them, also beyond the new width.
    """
    old_columns = old_levels.shape[1]
    padded = np.zeros(max(old_columns, columns) + 4, dtype=np.int64)
    padded[2:2 + old_columns] = old_levels.sum(axis=0)
    total = sum(padded[j:j + columns] for j in range(5))
    return (total * 41) >> 10


def scale(pixels, attenuation, strength):
    height, width = pixels.shape
    per_pixel = np.repeat(np.repeat(attenuation, 2, axis=0), 2, axis=1)[:height, :width]
    factor = 256 - per_pixel * strength
    out = np.zeros_like(pixels)
    for shift in (20, 10, 0):
        component = (pixels >> shift) & 1023
        out |= ((component * factor) >> 8) << shift
    return out


# Whole block

class FrameResult:
    pass


class Lsl:
    def __init__(self):
        self.registers = dict(REGISTER_DEFAULTS)
        self.core_reset()

    def core_reset(self):
        self.registers = dict(REGISTER_DEFAULTS)
        self.previous_size = None
        self.map_valid = False
        self.remap_valid = False
        self.remap = [None] * (MAX_LABEL + 1)
        self.objects = [dict(valid=False, age=0, brightness=0, level=0, persist=0)
                        for _ in range(OBJECTS)]
        self.status = 0
        self.frame_count = 0
        self.labels_used = 0
        self.queue_overflows = 0
        self.label_exhaust = 0
        self.object_exhaust = 0
        self.object_count = 0
        self.frame_size = 0
        self.ended_size = None
        self.shorter_unseen = False
        self.stats = {}
        self.resolved_last = False

    def write(self, address, value):
        if address in REGISTER_MASKS:
            self.registers[address] = value & REGISTER_MASKS[address]
        elif address == 0x08:
            self.status &= ~value

    def read(self, address):
        if address == 0x00:
            return ID_VALUE
        if address in REGISTER_MASKS:
            return self.registers[address]
        if address == 0x08:
            return self.status
        if address == 0x09:
            return int(self.map_valid) | (int(self.remap_valid) << 1)
        if address == 0x0A:
            return self.frame_size
        if address == 0x0B:
            return self.frame_count & 0xFFFFFFFF
        if address == 0x0C:
            return self.labels_used
        if address == 0x0D:
            return min(self.queue_overflows, 0xFFFF)
        if address == 0x0E:
            return min(self.label_exhaust, 0xFFFF)
        if address == 0x0F:
            return min(self.object_exhaust, 0xFFFF)
        if address == 0x10:
            return self.object_count
        if address == 0x12:
            return object_word(self.objects[self.registers[0x11]])
        if address in (0x14, 0x15):
            entry = self.stats.get(self.registers[0x13])
            if entry is None:
                return None
            word = stats_word(entry)
            return word & 0xFFFFFFFF if address == 0x14 else word >> 32
        return 0

    def frame(self, pixels, map_in, abandon=False, stream_error=0, output_drop=False, first_after_reset=False,
              cut_off=False):
        """Run one frame of the lines that really arrive.

        map_in holds the records of the previous frame's map as the stream
        brings them (rows x columns of 16-bit records, or None). stream_error
        is the status bit of an input error that the frame meets, if any. A
        frame with fewer lines than the one before is cut short by the next
        vi_fs, and one with more is processed at the old height. After a
        width change only line 0 can be dimmed, from the old map's rows 0
        to 2. cut_off means that the next vi_fs comes before the last row
        has completed, which also abandons the resolver run.

        Until that vi_fs the block takes a shorter frame for one of the old
        height. Its last pixel rows are feathered with the old map's rows
        below its last line, and SIZE_CHANGE, MAP_VALID and FRAME_SIZE show
        the change only from the next frame start on.
        """
        height, width = pixels.shape
        cfg = dict(self.registers)
        self.frame_count += 1
        columns = width // 2

        # A frame start after a frame without a complete run drops the remap table.
        if not self.resolved_last:
            self.remap_valid = False
        self.resolved_last = False

        # The frame start ends the frame before, so a shorter one is seen now.
        if self.shorter_unseen:
            self.status |= STATUS_SIZE_CHANGE
            self.map_valid = False
            self.shorter_unseen = False
        if self.ended_size is not None:
            self.frame_size = self.ended_size[0] | (self.ended_size[1] << 16)

        # size check
        measured = (width, height)
        known = self.previous_size is not None and not first_after_reset
        same_size = known and measured == self.previous_size
        width_change = known and width != self.previous_size[0]
        old_map_valid = self.map_valid
        if width_change:
            self.map_valid = False
        short = not known or height < self.previous_size[1]
        processed = height if short else min(height, self.previous_size[1])
        rows = processed // 2
        map_valid = self.map_valid

        # A taller frame is seen at its first extra line, a shorter one only
        # at the next frame start.
        shorter = known and not width_change and height < self.previous_size[1]
        window_rows = self.previous_size[1] // 2 if shorter else rows
        if known and not same_size and not shorter:
            self.status |= STATUS_SIZE_CHANGE
            self.map_valid = False

        # Input errors count only while the map is valid.
        input_error = bool(stream_error) and map_valid
        if input_error:
            self.status |= stream_error
            self.map_valid = False
        if output_drop:
            self.status |= STATUS_OUT_DROP
            self.map_valid = False

        # records of the previous frame
        old_count = np.zeros((rows, columns), dtype=np.int64)
        vote = np.full((rows, columns), -1, dtype=np.int64)
        levels = np.zeros((window_rows, columns), dtype=np.int64)
        if map_valid and map_in is not None:
            given = np.asarray(map_in, dtype=np.int64)[:window_rows, :columns]
            records = np.zeros((window_rows, columns), dtype=np.int64)
            records[:given.shape[0], :given.shape[1]] = given
            old_count = records[:rows] & 0xF
            if self.remap_valid:
                vote, levels = self.lookup(records, cfg)
                vote = vote[:rows]

        # pixels; lines beyond the processed height pass unscaled
        attenuation = feather(levels)[:rows]
        # Rows 0 to 2 of the old map were looked up before the change was
        # seen at the end of line 0, which keeps them. Line 1 and later are
        # not dimmed.
        first_line_only = width_change and old_map_valid and self.remap_valid and map_in is not None
        if first_line_only:
            _, old_levels = self.lookup(np.asarray(map_in, dtype=np.int64)[:3], cfg)
            attenuation[0] = first_row_feather(old_levels, columns)
        if not cfg[0x01] & 1:
            attenuation[:] = 0
        out_pixels = pixels.copy()
        out_pixels[:processed] = scale(pixels[:processed], attenuation, cfg[0x07])
        if first_line_only:
            out_pixels[1:processed] = pixels[1:processed]

        # cells
        edge, cell_luma = edge_cells(pixels[:processed], cfg[0x02])
        count = np.where(edge, np.minimum(old_count + 1, 15), np.maximum(old_count - 1, 0))
        persistent = count >= cfg[0x03]

        # A short frame loses its last row, which would complete after the end.
        done_rows = rows - 1 if short or cut_off else rows
        labelled = label_rows(persistent, done_rows)
        self.queue_overflows += labelled.overflows
        self.label_exhaust += labelled.exhausted
        out_map = (count | (labelled.labels << 4))[:done_rows]

        result = FrameResult()
        result.pixels = pixels
        result.out_pixels = out_pixels
        result.out_map = out_map
        result.labels = labelled
        result.persistent = persistent
        result.count = count
        result.levels = levels[:rows]
        result.attenuation = attenuation
        result.short = short
        result.processed_height = processed
        result.map_valid = map_valid
        result.resolved = False

        self.ended_size = measured
        self.previous_size = measured
        if short:
            if shorter:
                self.shorter_unseen = True
            else:
                self.map_valid = False
            return result

        self.map_valid = same_size and not input_error and not output_drop and not cut_off
        abandon = abandon or cut_off

        # statistics
        stats = {}
        for r in range(rows):
            for c in range(columns):
                label = int(labelled.labels[r, c])
                if label == 0:
                    continue
                entry = stats.get(label)
                if entry is None:
                    entry = [0, 0, 0, 0, 0]
                cell_vote = int(vote[r, c]) if vote[r, c] >= 0 else None
                stats[label] = stats_update(entry, int(cell_luma[r, c]), int(count[r, c]), cell_vote)
        self.labels_used = labelled.next_label - 1
        result.raw_stats = {label: list(entry) for label, entry in stats.items()}

        if abandon:
            self.remap_valid = False
            for item in self.objects:
                item["valid"] = False
            self.status |= STATUS_SHORT_VBLANK
            self.stats = stats
            result.stats = stats
            return result

        self.resolve(stats, labelled, cfg)
        self.resolved_last = True
        result.resolved = True
        result.stats = self.stats
        return result

    def lookup(self, records, cfg):
        """Previous object and attenuation level of each record, through the remap table."""
        remap = np.array([-1 if target is None else target for target in self.remap])
        object_level = np.array([item["level"] for item in self.objects] + [0])
        vote = remap[(records >> 4) & 0x1FF]
        return vote, object_level[vote]

    def resolve(self, stats, labelled, cfg):
        parent = labelled.parent
        top = labelled.next_label

        # fold
        for label in range(1, top):
            root = parent[label]
            if root != label:
                stats[root] = stats_fold(stats[root], stats[label])

        # match
        valid_before = [item["valid"] for item in self.objects]
        continued = [False] * OBJECTS
        taken = [False] * OBJECTS
        object_of_root = {}
        for label in range(1, top):
            if parent[label] != label:
                continue
            entry = stats[label]
            if entry[0] < cfg[0x04]:
                continue
            brightness = entry[1] // entry[0]
            persist = entry[2] // entry[0]
            candidate, votes = entry[3], entry[4]
            if votes > 0 and valid_before[candidate] and not continued[candidate]:
                index = candidate
                continued[index] = True
                age = min(self.objects[index]["age"] + 1, 255)
            else:
                index = None
                for i in range(OBJECTS):
                    if not valid_before[i] and not taken[i]:
                        index = i
                        break
                if index is None:
                    self.object_exhaust += 1
                    continue
                taken[index] = True
                age = 1
            level = 0 if age < cfg[0x05] else min(brightness >> 4, cfg[0x06])
            self.objects[index] = dict(valid=True, age=age, brightness=brightness,
                                       level=level, persist=persist)
            object_of_root[label] = index

        # retire
        for i in range(OBJECTS):
            if valid_before[i] and not continued[i]:
                self.objects[i]["valid"] = False

        # remap
        self.remap = [None] * (MAX_LABEL + 1)
        for label in range(1, top):
            self.remap[label] = object_of_root.get(parent[label])
        self.remap_valid = True
        self.object_count = sum(1 for item in self.objects if item["valid"])
        self.stats = stats


# Self-test

NAMED_MASKS = {
    # upper row A B C A D under one lower run (first review, R1)
    "abcad": [
        "..........#..........",
        "......#...#..........",
        "..#...#...#...#...#..",
        "..#...#...#...#...#..",
        "..#...#...#...#...#..",
        "..#################..",
    ],
    "uw": [
        "#.....#...#.....#",
        "#.#.#.#...#.#.#.#",
        "#.#.#.#...#.#.#.#",
        "#######...#######",
        "........#........",
        "#################",
    ],
    "arch": [
        "#...#...#...#...#",
        "#...#...#...#...#",
        "#...#...#####...#",
        "#...#...........#",
        "#################",
    ],
}


def parse_mask(lines):
    return np.array([[ch == "#" for ch in line] for line in lines], dtype=bool)


def comb(rows, columns, teeth_down=True):
    mask = np.zeros((rows, columns), dtype=bool)
    spine = 0 if teeth_down else rows - 1
    mask[spine, :] = True
    mask[:, ::2] = True
    return mask


def staircase(rows, columns):
    mask = np.zeros((rows, columns), dtype=bool)
    for c in range(0, columns, 2):
        top = max(0, rows - 1 - c // 2)
        mask[top:, c] = True
    mask[rows - 1, :] = True
    return mask


def spiral(rows, columns):
    mask = np.zeros((rows, columns), dtype=bool)
    top, left, bottom, right = 0, 0, rows - 1, columns - 1
    while top <= bottom and left <= right:
        mask[top, left:right + 1] = True
        mask[top:bottom + 1, right] = True
        if bottom - top >= 2:
            mask[bottom, left:right + 1] = True
        if right - left >= 2:
            mask[top + 2:bottom + 1, left] = True
        top += 2
        left += 2
        bottom -= 2
        right -= 2
        if top <= bottom and left - 2 >= 0:
            mask[top, left - 2:left] = True
    return mask


def queue_mask(columns, rows=6):
    """One queued pair per four columns, the worst case of the merge queue."""
    mask = np.zeros((rows, columns), dtype=bool)
    last = rows - 1
    mask[:, 0] = True
    mask[last, :] = True
    for x in range(2, columns - 2, 4):
        mask[last - 3:last, x] = True
        mask[last - 4:last, x + 2] = True
        mask[last - 1, x:x + 3] = True
    return mask


def self_test(seed=1, count=300):
    masks = {name: parse_mask(lines) for name, lines in NAMED_MASKS.items()}
    masks["queue"] = queue_mask(128)
    masks["queue_fits"] = queue_mask(64)
    masks["comb_down"] = comb(12, 40, True)
    masks["comb_up"] = comb(12, 40, False)
    masks["staircase"] = staircase(24, 48)
    masks["spiral"] = spiral(31, 41)
    generator = random.Random(seed)
    for i in range(count):
        rows = generator.randint(1, 40)
        columns = generator.randint(1, 80)
        density = generator.choice([0.3, 0.5, 0.6, 0.7, 0.9])
        mask = np.array([[generator.random() < density for _ in range(columns)]
                         for _ in range(rows)], dtype=bool)
        masks["random%d" % i] = mask
    failures = 0
    overflowed = 0
    for name, mask in masks.items():
        result = label_rows(mask)
        problem = check_against_flood_fill(mask, result)
        if result.overflows:
            overflowed += 1
        if problem:
            failures += 1
            print("FAIL %s: %s" % (name, problem))
    # a raster-order check that the bypass-free table is what the rules give
    mask = parse_mask(NAMED_MASKS["abcad"])
    result = label_rows(mask)
    roots = {result.parent[int(label)] for label in result.labels[mask]}
    if len(roots) != 1:
        failures += 1
        print("FAIL abcad: %d roots" % len(roots))
    print("self-test: %d masks, %d with lost pairs, %d failures" % (len(masks), overflowed, failures))
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true", help="check the labeler against a flood fill")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test(arguments.seed) else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
