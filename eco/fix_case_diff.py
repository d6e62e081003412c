#!/usr/bin/env python3
"""Compare bench cases written by two models and name the frames whose expected output changes."""

import argparse
import os
import sys

FRAME_WORDS = 16
OP_READ = 0x06
OP_WAIT_END = 0x03
OP_WAIT_LINE = 0x0B

# frame words that the case plays (the others are results or offsets)
INPUT_FIELDS = {0: "width", 1: "height", 2: "hblank", 3: "vblank", 5: "rectangles", 12: "flags", 13: "parameter a",
                14: "parameter b", 15: "stream size"}

REGISTERS = {0x00: "ID", 0x01: "CONTROL", 0x02: "EDGE_THRESHOLD", 0x03: "PERSIST_THRESHOLD", 0x04: "MIN_CELLS",
             0x05: "AGE_MIN", 0x06: "LEVEL_MAX", 0x07: "STRENGTH", 0x08: "STATUS", 0x09: "STATE",
             0x0A: "FRAME_SIZE", 0x0B: "FRAME_COUNT", 0x0C: "LABELS", 0x0D: "QUEUE_OVERFLOWS",
             0x0E: "LABEL_EXHAUST", 0x0F: "OBJECT_EXHAUST", 0x10: "OBJECT_COUNT", 0x11: "OBJECT_SELECT",
             0x12: "OBJECT_DATA", 0x13: "STATS_SELECT", 0x14: "STATS_LO", 0x15: "STATS_HI"}


class CaseError(Exception):
    pass


def read_words(path):
    """Lines of a case file as lists of integers, without the header."""
    if not os.path.isfile(path):
        raise CaseError("missing %s" % path)
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            try:
                rows.append([int(word, 16) for word in line.split()])
            except ValueError:
                raise CaseError("%s line %d cannot be read: %r" % (path, number, line))
    return rows


class CaseFiles:
    def __init__(self, folder):
        self.folder = folder
        words = [row[0] for row in read_words(os.path.join(folder, "frames.hex"))]
        if len(words) % FRAME_WORDS:
            raise CaseError("%s/frames.hex holds %d words, not whole frames" % (folder, len(words)))
        self.frames = [words[i:i + FRAME_WORDS] for i in range(0, len(words), FRAME_WORDS)]
        self.rects = [row[0] for row in read_words(os.path.join(folder, "rects.hex"))]
        self.program = read_words(os.path.join(folder, "program.hex"))
        self.vo = [row[0] for row in read_words(os.path.join(folder, "vo.hex"))]
        self.m = [row[0] for row in read_words(os.path.join(folder, "m.hex"))]
        self.override = [row[0] for row in read_words(os.path.join(folder, "override.hex"))]
        limits = [row[0] for row in read_words(os.path.join(folder, "limits.hex"))]
        if len(limits) != 2 or limits[1] != len(self.frames):
            raise CaseError("%s/limits.hex does not match its %d frames" % (folder, len(self.frames)))
        for row in self.program:
            if len(row) != 4:
                raise CaseError("%s/program.hex has an operation of %d words" % (folder, len(row)))

    def lines(self, index):
        """Expected line hashes of a frame, or None where its pixels are not compared."""
        height, vo_mode, offset = (self.frames[index][i] for i in (1, 6, 7))
        if vo_mode == 0:
            return None
        if offset + height > len(self.vo):
            raise CaseError("%s: frame %d reads past vo.hex" % (self.folder, index))
        return self.vo[offset:offset + height]

    def map_rows(self, index):
        """Expected map of a frame by cell row (row hashes, or the row's beats), or None."""
        width, m_mode, offset, rows = (self.frames[index][i] for i in (0, 8, 9, 10))
        if m_mode == 0:
            return None
        per_row = 1 if m_mode == 1 else width // 8
        if offset + rows * per_row > len(self.m):
            raise CaseError("%s: frame %d reads past m.hex" % (self.folder, index))
        return [tuple(self.m[offset + r * per_row:offset + (r + 1) * per_row]) for r in range(rows)]

    def frame_rects(self, index):
        first, count = self.frames[index][4], self.frames[index][5]
        return self.rects[8 * first:8 * (first + count)]

    def frame_override(self, index):
        offset = self.frames[index][11]
        if offset == 0xFFFFFFFF:
            return None
        size = self.frames[index][15]
        beats = (size & 0xFFFF) * (size >> 16)
        return self.override[offset:offset + beats]

    def reads(self):
        """Each register read as operation index, address, value, mask and where the program waited last."""
        place = "before frame 0"
        found = []
        for index, (code, a, b, c) in enumerate(self.program):
            if code == OP_WAIT_END:
                place = "after frame %d" % a
            elif code == OP_WAIT_LINE:
                place = "in frame %d from line %d" % (a, b)
            elif code == OP_READ:
                found.append((index, a, b, c, place))
        return found


def spans(numbers):
    """1, 2, 3, 7 as '1 to 3, 7'."""
    numbers = sorted(set(numbers))
    parts = []
    start = previous = None
    for number in numbers + [None]:
        if start is not None and number == previous + 1:
            previous = number
            continue
        if start is not None:
            parts.append(str(start) if start == previous else "%d to %d" % (start, previous))
        start = previous = number
    return ", ".join(parts)


def compare(old, new):
    """Lines that say how the inputs and the expected output of one case changed."""
    found = []
    if len(old.frames) != len(new.frames):
        found.append("inputs: %d frames, now %d" % (len(old.frames), len(new.frames)))

    # inputs
    for index in range(min(len(old.frames), len(new.frames))):
        fields = [INPUT_FIELDS[i] for i in INPUT_FIELDS if old.frames[index][i] != new.frames[index][i]]
        if old.frame_rects(index) != new.frame_rects(index) and "rectangles" not in fields:
            fields.append("rectangles")
        if old.frame_override(index) != new.frame_override(index):
            fields.append("stream override")
        if fields:
            found.append("inputs: frame %d %s" % (index, ", ".join(fields)))
    old_ops = [row for row in old.program if row[0] != OP_READ]
    new_ops = [row for row in new.program if row[0] != OP_READ]
    if old_ops != new_ops:
        found.append("inputs: the program differs outside register reads (%d operations, now %d)"
                     % (len(old_ops), len(new_ops)))

    # pixels and map
    pixels = {}
    maps = {}
    for index in range(min(len(old.frames), len(new.frames))):
        old_lines, new_lines = old.lines(index), new.lines(index)
        if (old_lines is None) != (new_lines is None):
            pixels[index] = "compared" if new_lines is not None else "no longer compared"
        elif old_lines is not None and old_lines != new_lines:
            pixels[index] = [line for line, (a, b) in enumerate(zip(old_lines, new_lines)) if a != b]
        old_rows, new_rows = old.map_rows(index), new.map_rows(index)
        if (old_rows is None) != (new_rows is None) or (old_rows is not None and len(old_rows) != len(new_rows)):
            maps[index] = "rows or mode"
        elif old_rows is not None and old_rows != new_rows:
            maps[index] = [row for row, (a, b) in enumerate(zip(old_rows, new_rows)) if a != b]
    if pixels:
        found.append("pixels: frames %s" % spans(pixels))
        for index, lines in sorted(pixels.items()):
            detail = lines if isinstance(lines, str) else "lines %s" % spans(lines)
            found.append("  frame %d: %s" % (index, detail))
    if maps:
        found.append("map: frames %s" % spans(maps))
        for index, rows in sorted(maps.items()):
            detail = rows if isinstance(rows, str) else "rows %s" % spans(rows)
            found.append("  frame %d: %s" % (index, detail))

    # register reads
    old_reads, new_reads = old.reads(), new.reads()
    if len(old_reads) != len(new_reads):
        found.append("registers: %d reads, now %d" % (len(old_reads), len(new_reads)))
    for before, after in zip(old_reads, new_reads):
        if before[1:4] != after[1:4]:
            register = REGISTERS.get(after[1], "0x%02x" % after[1])
            found.append("registers: op %d %s %s: %08x, now %08x"
                         % (after[0], register, after[4], before[2], after[2]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="cases of the earlier model (folder of case folders)")
    parser.add_argument("new", help="the same cases written again by the new model")
    arguments = parser.parse_args()

    names = sorted(name for name in os.listdir(arguments.old)
                   if os.path.isfile(os.path.join(arguments.old, name, "frames.hex")))
    if not names:
        print("error: no case in %s" % arguments.old)
        return 1
    failed = False
    changed = []
    for name in names:
        try:
            old = CaseFiles(os.path.join(arguments.old, name))
            new = CaseFiles(os.path.join(arguments.new, name))
            found = compare(old, new)
        except CaseError as error:
            print("%-12s error: %s" % (name, error))
            failed = True
            continue
        if not found:
            print("%-12s unchanged (%d frames)" % (name, len(old.frames)))
            continue
        changed.append(name)
        print("%-12s changed (%d frames)" % (name, len(old.frames)))
        for line in found:
            print("    " + line)
    added = sorted(name for name in os.listdir(arguments.new)
                   if os.path.isfile(os.path.join(arguments.new, name, "frames.hex")) and name not in names)
    print("%d cases compared, %d changed: %s" % (len(names), len(changed), " ".join(changed) or "none"))
    if added:
        print("new cases: %s" % " ".join(added))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
