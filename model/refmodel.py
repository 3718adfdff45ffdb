#!/usr/bin/env python3
import argparse
import os
import random

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

COMPRESSED = 0
BITMAP = 1
DENSE = 2

COORD = 0
STOP = 1
DONE = 2
ERROR = 3

BAD_DESC = 1
EMPTY_RANGE = 2
BAD_FORMAT = 3
BAD_DIM = 4
POS_OVERFLOW = 5
BAD_POINTERS = 6

LANES = 8
LEVELS = 4
COMMAND = "python3 model/refmodel.py"


# MEMORY IMAGE

class Memory:
    def __init__(self):
        self.blocks = {}

    def write_byte(self, address, value):
        address &= MASK48
        block = self.blocks.setdefault(address >> 5, bytearray(32))
        block[address & 31] = value & 0xFF

    def read_byte(self, address):
        address &= MASK48
        block = self.blocks.get(address >> 5)
        return block[address & 31] if block else 0

    def write(self, address, value, size):
        for i in range(size):
            self.write_byte(address + i, value >> (8 * i))

    def read(self, address, size):
        return sum(self.read_byte(address + i) << (8 * i) for i in range(size))


class Level:
    def __init__(self, fmt=COMPRESSED, dim=0, pos_base=0, crd_base=0, mask_base=0):
        self.fmt = fmt
        self.dim = dim
        self.pos_base = pos_base
        self.crd_base = crd_base
        self.mask_base = mask_base

    def registers(self, level):
        base = 0x10 + 8 * level
        return [
            (base + 0, self.fmt),
            (base + 1, self.dim),
            (base + 2, self.pos_base & MASK32),
            (base + 3, (self.pos_base >> 32) & 0xFFFF),
            (base + 4, self.crd_base & MASK32),
            (base + 5, (self.crd_base >> 32) & 0xFFFF),
            (base + 6, self.mask_base & MASK32),
            (base + 7, (self.mask_base >> 32) & 0xFFFF),
        ]


def descriptor(root_lo, root_hi, fiber_id, lane, levels, reserved=0):
    return ((root_lo & MASK32)
            | (root_hi & MASK32) << 32
            | (fiber_id & MASK32) << 64
            | (lane & 7) << 96
            | (levels & 7) << 99
            | (reserved & ((1 << 26) - 1)) << 102)


# WALK

class WalkError(Exception):
    def __init__(self, level, code):
        super().__init__(level, code)
        self.level = level
        self.code = code


def walk(desc, levels, memory, touched):
    root_lo = desc & MASK32
    root_hi = (desc >> 32) & MASK32
    fiber_id = (desc >> 64) & MASK32
    count = (desc >> 99) & 7
    reserved = desc >> 102

    # intake checks in code order
    if count == 0 or count > 4 or reserved:
        return [(ERROR, 0, fiber_id, BAD_DESC)]
    if root_hi <= root_lo:
        return [(ERROR, 0, fiber_id, EMPTY_RANGE)]
    used = levels[:count]
    if any(level.fmt == 3 for level in used) or levels[0].fmt == BITMAP:
        return [(ERROR, 0, fiber_id, BAD_FORMAT)]
    if any(level.fmt == BITMAP and level.dim > 64 for level in used):
        return [(ERROR, 0, fiber_id, BAD_DIM)]

    tokens = []

    def load(base, index, size):
        address = ((base & ~(size - 1)) + size * index) & MASK48
        for offset in range(0, size, 4):
            touched.add((address + offset) >> 5)
        return memory.read(address, size)

    def element(level, position, coordinate):
        tokens.append((COORD, level, coordinate, position))
        if level + 1 < count:
            fiber(level + 1, position)

    def fiber(level, parent):
        config = levels[level]
        if config.fmt == COMPRESSED:
            first = load(config.pos_base, parent, 4)
            last = load(config.pos_base, parent + 1, 4)
            if last < first:
                raise WalkError(level, BAD_POINTERS)
            for position in range(first, last):
                element(level, position, load(config.crd_base, position, 4))
        elif config.fmt == BITMAP:
            first = load(config.pos_base, parent, 4)
            mask = load(config.mask_base, parent, 8)
            offset = 0
            for bit in range(config.dim):
                if mask >> bit & 1:
                    position = first + offset
                    if position > MASK32:
                        raise WalkError(level, POS_OVERFLOW)
                    element(level, position, bit)
                    offset += 1
        else:
            for index in range(config.dim):
                position = parent * config.dim + index
                if position > MASK32:
                    raise WalkError(level, POS_OVERFLOW)
                element(level, position, index)
        tokens.append((STOP, level, 0, 0))

    try:
        for position in range(root_lo, root_hi):
            if levels[0].fmt == COMPRESSED:
                coordinate = load(levels[0].crd_base, position, 4)
            else:
                coordinate = position
            element(0, position, coordinate)
        tokens.append((STOP, 0, 0, 0))
        tokens.append((DONE, 0, fiber_id, 0))
    except WalkError as error:
        tokens.append((ERROR, error.level, fiber_id, error.code))
    return tokens


# TENSOR BUILDING

class Allocator:
    def __init__(self, memory, base):
        self.memory = memory
        self.cursor = base

    def place(self, values, size, offset=0):
        base = (self.cursor + offset) & MASK48
        for index, value in enumerate(values):
            self.memory.write(base + size * index, value, size)
        self.cursor = (self.cursor + offset + size * len(values) + 63) & ~31 & MASK48
        return base


def sorted_coordinates(rng, count, span):
    span = max(span, count)
    return sorted(rng.sample(range(span), count))


def build_tensor(rng, allocator, formats, dims, roots, fanout, density=0.5):
    levels = [Level() for _ in range(LEVELS)]
    counts = [roots]
    levels[0].fmt = formats[0]
    if formats[0] == COMPRESSED:
        levels[0].crd_base = allocator.place(sorted_coordinates(rng, roots, 4 * roots), 4)
    for level in range(1, len(formats)):
        config = levels[level]
        config.fmt = formats[level]
        config.dim = dims[level]
        parents = counts[-1]
        if config.fmt == COMPRESSED:
            pointers = [0]
            coordinates = []
            for _ in range(parents):
                size = fanout(level)
                coordinates += sorted_coordinates(rng, size, 2 * size + 8)
                pointers.append(pointers[-1] + size)
            config.pos_base = allocator.place(pointers, 4)
            config.crd_base = allocator.place(coordinates, 4)
            counts.append(pointers[-1])
        elif config.fmt == BITMAP:
            pointers = []
            masks = []
            total = 0
            for _ in range(parents):
                mask = 0
                for bit in range(64):
                    if rng.random() < density:
                        mask |= 1 << bit
                pointers.append(total)
                masks.append(mask)
                total += bin(mask & ((1 << min(config.dim, 64)) - 1)).count("1")
            config.pos_base = allocator.place(pointers, 4)
            config.mask_base = allocator.place(masks, 8)
            counts.append(total)
        else:
            counts.append(parents * config.dim)
    return levels, counts


def csr_rows(allocator, sizes, rng):
    levels = [Level() for _ in range(LEVELS)]
    rows = len(sizes)
    levels[0].crd_base = allocator.place(sorted_coordinates(rng, rows, 4 * rows), 4)
    pointers = [0]
    coordinates = []
    for size in sizes:
        coordinates += sorted_coordinates(rng, size, 2 * size)
        pointers.append(pointers[-1] + size)
    levels[1].pos_base = allocator.place(pointers, 4)
    levels[1].crd_base = allocator.place(coordinates, 4)
    return levels


# CASES

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.memory = Memory()
        self.levels = [None] * LANES
        self.regs = []
        self.descs = []
        self.tokens = [[] for _ in range(LANES)]
        self.touched = [set() for _ in range(LANES)]
        self.sequence = 0
        self.seed = seed
        self.base = (seed & 0x3F) << 24
        self.strict = 1

    def configure(self, lane, levels, junk=None):
        self.levels[lane] = levels
        for level, config in enumerate(levels):
            for address, value in config.registers(level):
                if junk and address in junk:
                    value |= junk[address]
                self.regs.append((lane + 1, address, value))

    def fiber_id(self, lane):
        self.sequence += 1
        return (self.seed & 0xFF) << 24 | lane << 20 | self.sequence

    def add(self, lane, root_lo, root_hi, levels, reserved=0, fiber_id=None):
        if fiber_id is None:
            fiber_id = self.fiber_id(lane)
        desc = descriptor(root_lo, root_hi, fiber_id, lane, levels, reserved)
        config = self.levels[lane] or [Level() for _ in range(LEVELS)]
        self.descs.append(desc)
        self.tokens[lane] += walk(desc, config, self.memory, self.touched[lane])
        return desc

    def add_twice(self, lane, root_lo, root_hi, levels, reserved=0):
        # once with a fiber identifier and once with its complement, so that every bit of
        # the terminal token's fiber field is seen at both values
        pattern = (0x9E37_79B9 * (lane + 1) ^ self.fiber_id(lane)) & MASK32
        self.add(lane, root_lo, root_hi, levels, reserved, fiber_id=pattern)
        self.add(lane, root_lo, root_hi, levels, reserved, fiber_id=pattern ^ MASK32)

    def errors(self, lane):
        return [token for token in self.tokens[lane] if token[0] == ERROR]

    def write(self, directory):
        stamp = "// Generated by %s (case %s); do not edit.\n" % (COMMAND, self.name)

        def emit(suffix, lines):
            with open(os.path.join(directory, "%s.%s" % (self.name, suffix)), "w") as handle:
                handle.write(stamp)
                handle.writelines(line + "\n" for line in lines)

        emit("regs", ["%02x%02x%08x" % reg for reg in self.regs])
        emit("desc", ["%032x" % desc for desc in self.descs])
        token_lines = []
        for lane in range(LANES):
            for kind, level, coordinate, reference in self.tokens[lane]:
                token_lines.append("%x%x%08x%08x" % (lane, kind << 2 | level, coordinate, reference))
        emit("tokens", token_lines)
        image = []
        for block in sorted(self.memory.blocks):
            data = int.from_bytes(bytes(self.memory.blocks[block]), "little")
            image.append("%012x%064x" % (block << 5, data))
        emit("image", image)
        reads = []
        for lane in range(LANES):
            reads += ["%x%012x" % (lane, block << 5) for block in sorted(self.touched[lane])]
        emit("reads", reads)

        info = [
            ("register writes", len(self.regs)),
            ("descriptors", len(self.descs)),
            ("tokens", len(token_lines)),
            ("image blocks", len(image)),
            ("blocks read by the walk", len(reads)),
            ("only blocks read by the walk may be requested", self.strict),
        ]
        for lane in range(LANES):
            info.append(("lane %d distinct blocks" % lane, len(self.touched[lane])))
        for lane in range(LANES):
            info.append(("lane %d error tokens" % lane, len(self.errors(lane))))
        for lane in range(LANES):
            last = self.errors(lane)[-1] if self.errors(lane) else (0, 0, 0, 0)
            info.append(("lane %d last error" % lane, last[1] << 8 | last[3]))
        for lane in range(LANES):
            descs = sum(1 for desc in self.descs if (desc >> 96) & 7 == lane)
            info.append(("lane %d descriptors" % lane, descs))
        for lane in range(LANES):
            coordinates = sum(1 for token in self.tokens[lane] if token[0] == COORD)
            info.append(("lane %d coordinate tokens" % lane, coordinates))
        emit("info", ["%08x // %s" % (value, label) for label, value in info])


def leaf_sizes(rng, total, low, high):
    sizes = []
    remaining = total
    while remaining > 0:
        if low + 1 <= remaining <= high + 1:
            size = remaining - 1
        else:
            size = rng.randint(low, min(high, remaining - low - 2))
        sizes.append(size)
        remaining -= size + 1
    return sizes


def case_workload():
    case = Case("workload", 11)
    per_lane = 2600
    for lane in range(LANES):
        allocator = Allocator(case.memory, case.base + 0x10000 + lane * 0x40000)
        sizes = []
        remaining = per_lane
        while remaining > 0:
            if case.rng.random() < 0.25 and remaining >= 513 + 65 or remaining == 513:
                sizes.append(512)
                remaining -= 513
            elif 65 <= remaining <= 513:
                sizes.append(remaining - 1)
                remaining = 0
            else:
                size = case.rng.randint(64, min(512, remaining - 66))
                sizes.append(size)
                remaining -= size + 1
        case.configure(lane, csr_rows(allocator, sizes, case.rng))
        row = 0
        while row < len(sizes):
            if sizes[row] == 512:
                span = 1
            else:
                span = 1
                while span < 3 and row + span < len(sizes) and sizes[row + span] != 512:
                    span += 1
            case.add(lane, row, row + span, 2)
            row += span
    return case


def case_short_rows():
    case = Case("short_rows", 12)
    for lane in range(LANES):
        allocator = Allocator(case.memory, case.base + 0x10000 + lane * 0x20000)
        size = 8 if lane < 4 else 16
        rows = 60 if size == 8 else 34
        case.configure(lane, csr_rows(allocator, [size] * rows, case.rng))
        for row in range(0, rows, 4):
            case.add(lane, row, min(row + 4, rows), 2)
    return case


def case_formats():
    case = Case("formats", 13)
    rng = case.rng
    fanout = lambda level: rng.choice([0, 1, 2, 3, 5, 9, 0, 4])
    plans = [
        ([COMPRESSED, COMPRESSED, COMPRESSED, COMPRESSED], [0, 0, 0, 0], 12),
        ([COMPRESSED, BITMAP, COMPRESSED], [0, 64, 0], 5),
        ([DENSE, BITMAP, COMPRESSED], [0, 0, 0], 6),
        ([COMPRESSED, DENSE, COMPRESSED], [0, 5, 0], 8),
        ([DENSE, DENSE, BITMAP, COMPRESSED], [0, 3, 37, 0], 4),
        ([COMPRESSED, BITMAP, BITMAP, DENSE], [0, 64, 9, 2], 3),
        ([DENSE, COMPRESSED, DENSE], [0, 0, 0], 10),
        ([COMPRESSED, COMPRESSED], [0, 0], 16),
    ]
    for lane, (formats, dims, roots) in enumerate(plans):
        if lane == 7:
            # wraps at 48 bits and carries junk in the ignored low bits
            allocator = Allocator(case.memory, MASK48 + 1 - 0x30)
        else:
            allocator = Allocator(case.memory, case.base + 0x8000_0000_0000 * (lane & 1) + 0x1_0000 * (lane + 1) + 0x1234_0000 * lane)
        levels, counts = build_tensor(rng, allocator, formats, dims, roots, fanout, density=0.3)
        junk = {7: {0x1A: 3, 0x1C: 2, 0x14: 1}, 5: {0x1E: 5, 0x26: 7}}.get(lane)
        if lane == 6:
            levels[0].dim = 1000
        case.configure(lane, levels, junk)
        for first in range(0, roots, 3):
            case.add(lane, first, min(first + 3, roots), len(formats))
        if lane in (2, 6, 7):
            case.add(lane, 0, roots, len(formats))
        case.add(lane, 1, 2, 1)
    return case


def case_format_corners():
    # Lane 0 reads the masks of ten groups in one walk, more than the eight mask slots. Lane 1
    # walks two bitmap levels whose last level-2 position entry opens a block, with an unread
    # block behind it. Lane 2 returns to a dense level whose base is above 2^25. Lanes 3 and 4
    # use every mask and every position slot.
    case = Case("format_corners", 28)
    rng = case.rng
    allocator = Allocator(case.memory, case.base + 0x10000)
    levels = [Level(fmt=DENSE), Level(fmt=BITMAP, dim=64), Level(), Level()]
    levels[1].pos_base = allocator.place([3 * parent for parent in range(320)], 4)
    levels[1].mask_base = allocator.place([1 << rng.randrange(64) | 1 << rng.randrange(64) for _ in range(320)], 8)
    case.configure(0, levels)
    for first in range(0, 320, 80):
        case.add(0, first, first + 80, 2)

    allocator = Allocator(case.memory, case.base + 0x20000)
    levels = [Level(fmt=DENSE), Level(fmt=BITMAP, dim=64), Level(fmt=BITMAP, dim=40), Level()]
    levels[1].pos_base = allocator.place([8 * parent for parent in range(8)], 4)
    levels[1].mask_base = allocator.place([0xFF for _ in range(8)], 8)
    levels[2].pos_base = allocator.place([5 * position for position in range(64)], 4, offset=4)
    levels[2].mask_base = allocator.place([rng.getrandbits(40) | 1 for _ in range(64)], 8)
    case.configure(1, levels)
    case.add(1, 0, 8, 3)

    levels = [Level(fmt=DENSE), Level(fmt=DENSE, dim=16), Level(fmt=DENSE, dim=1), Level(fmt=DENSE, dim=2)]
    case.configure(2, levels)
    case.add(2, 0x0020_0000, 0x0020_0001, 4)

    # lane 3: one level-1 mask group stays in use while level 2 reads nine more
    allocator = Allocator(case.memory, case.base + 0x30000)
    levels = [Level(fmt=DENSE), Level(fmt=BITMAP, dim=64), Level(fmt=BITMAP, dim=16), Level()]
    levels[1].pos_base = allocator.place([40 * parent for parent in range(8)], 4)
    levels[1].mask_base = allocator.place([0xFF for _ in range(8)], 8)
    levels[2].pos_base = allocator.place([3 * position for position in range(300)], 4)
    levels[2].mask_base = allocator.place([1 << rng.randrange(16) | 1 << rng.randrange(16) for _ in range(300)], 8)
    case.configure(3, levels)
    case.add(3, 0, 8, 3)

    # lane 4: one descriptor for each of 18 position groups
    allocator = Allocator(case.memory, case.base + 0x40000)
    levels = [Level(fmt=DENSE), Level(), Level(), Level()]
    levels[1].pos_base = allocator.place([2 * (entry // 64) + (2 if entry % 64 else 0) for entry in range(64 * 18 + 2)], 4)
    levels[1].crd_base = allocator.place(sorted_coordinates(rng, 38, 100), 4)
    case.configure(4, levels)
    for group in range(18):
        case.add(4, 64 * group, 64 * group + 1, 2)
    return case


def case_backpressure(name, seed, per_lane, roots=12):
    case = Case(name, seed)
    rng = case.rng
    for lane in range(LANES):
        allocator = Allocator(case.memory, case.base + 0x20000 + lane * 0x40000)
        if lane % 3 == 2:
            formats = [COMPRESSED, BITMAP, COMPRESSED]
            levels, counts = build_tensor(rng, allocator, formats, [0, 40, 0], roots, lambda level: rng.randint(1, 12), 0.25)
            case.configure(lane, levels)
            for first in range(0, roots, 2):
                case.add(lane, first, first + 2, 3)
        else:
            sizes = leaf_sizes(rng, per_lane, 8, 120)
            case.configure(lane, csr_rows(allocator, sizes, rng))
            row = 0
            while row < len(sizes):
                span = min(rng.randint(1, 4), len(sizes) - row)
                case.add(lane, row, row + span, 2)
                row += span
    return case


def case_errors():
    # A walk stopped by an error may leave requests for its next fiber.
    case = Case("errors", 14)
    case.strict = 0
    rng = case.rng
    memory = case.memory

    # lane 0: intake errors around good walks
    allocator = Allocator(memory, case.base + 0x10000)
    levels = csr_rows(allocator, [10, 20, 5, 7], rng)
    case.configure(0, levels)
    case.add(0, 0, 2, 2)
    case.add(0, 0, 2, 0)
    case.add(0, 0, 2, 5)
    case.add(0, 0, 2, 2, reserved=1 << 10)
    case.add(0, 2, 2, 2)
    case.add(0, 3, 1, 2)
    case.add(0, 3, 1, 0)
    case.add(0, 2, 4, 2)

    # lane 1: format code 3 and bitmap dim above 64
    allocator = Allocator(memory, case.base + 0x20000)
    levels, counts = build_tensor(rng, allocator, [COMPRESSED, BITMAP, COMPRESSED], [0, 64, 0], 4, lambda level: 3, 0.2)
    levels[2].dim = 3
    levels[3].fmt = 3
    case.configure(1, levels)
    case.add(1, 0, 2, 3)
    case.add(1, 0, 2, 4)
    case.add(1, 1, 3, 3)

    # lane 2: bitmap dim 65, then bitmap at level 0
    allocator = Allocator(memory, case.base + 0x30000)
    levels, counts = build_tensor(rng, allocator, [COMPRESSED, BITMAP], [0, 65], 4, lambda level: 3, 0.2)
    case.configure(2, levels)
    case.add(2, 0, 3, 2)
    case.add(2, 0, 3, 1)
    case.add(2, 5, 4, 2)

    # lane 3: bitmap level 0
    levels = [Level(fmt=BITMAP, dim=8), Level(), Level(), Level()]
    case.configure(3, levels)
    case.add(3, 0, 4, 1)
    case.add(3, 0, 0, 1)

    # lanes 4 to 6: dense and bitmap overflows, and a bad pointer pair
    dense_overflows(case, 4, case.add)
    bitmap_overflows(case, 5, Allocator(memory, case.base + 0x50000), case.add)
    bad_pointers(case, 6, Allocator(memory, case.base + 0x60000), case.add)

    # lane 7: good traffic beside the stale response
    allocator = Allocator(memory, case.base + 0x70000)
    case.configure(7, csr_rows(allocator, [30, 31, 33, 2], rng))
    case.add(7, 0, 4, 2)
    case.add(7, 1, 3, 2)
    return case


def dense_overflows(case, lane, add):
    # position overflow on the first child of the second root, then overflows above the
    # leaf and a dimension of 2^16 or more, whose product takes the parent as the narrow factor
    levels = [Level(fmt=DENSE), Level(fmt=DENSE, dim=16), Level(fmt=DENSE, dim=0x10001), Level()]
    case.configure(lane, levels)
    add(lane, 0x0FFF_FFFF, 0x1000_0001, 2)
    add(lane, 7, 9, 2)
    add(lane, 0x1000_0000, 0x1000_0001, 3)
    add(lane, 0x0100_0000, 0x0100_0001, 3)
    add(lane, 0x0100_0000, 0x0100_0001, 4)
    add(lane, 0x0020_0000, 0x0020_0001, 3)


def bitmap_overflows(case, lane, allocator, add, last=None):
    # position overflow on the second child, at the leaf and above it
    levels = [Level(fmt=DENSE), Level(fmt=BITMAP, dim=64), Level(fmt=DENSE, dim=1), last or Level()]
    levels[1].pos_base = allocator.place([5, 0xFFFF_FFFF, 9], 4)
    levels[1].mask_base = allocator.place([0x11, 0x8000_0000_0000_0101, 0x6], 8)
    case.configure(lane, levels)
    add(lane, 0, 3, 2)
    add(lane, 2, 3, 2)
    add(lane, 1, 3, 3)


def bad_pointers(case, lane, allocator, add, third=None):
    # decreasing pointer pair in the middle of a walk
    levels = [Level(), Level(), third or Level(), Level()]
    levels[0].crd_base = allocator.place([3, 8, 12, 40], 4)
    levels[1].pos_base = allocator.place([0, 4, 9, 6, 12], 4)
    levels[1].crd_base = allocator.place(list(range(100, 112)), 4)
    case.configure(lane, levels)
    add(lane, 0, 4, 2)
    add(lane, 0, 2, 2)
    add(lane, 2, 3, 2)
    add(lane, 3, 4, 2)


def intake_errors(case, lane, add):
    add(lane, 0, 2, 0)
    add(lane, 0, 2, 5)
    add(lane, 0, 2, 2, reserved=1 << 25)
    add(lane, 3, 3, 2)


def case_errors_dense():
    # the dense overflows and the descriptor checks on every lane
    case = Case("errors_dense", 29)
    for lane in range(LANES):
        dense_overflows(case, lane, case.add_twice)
        intake_errors(case, lane, case.add_twice)
    return case


def case_errors_bitmap():
    # the bitmap overflows on every lane, with format code 3 at level 3
    case = Case("errors_bitmap", 30)
    case.strict = 0
    for lane in range(LANES):
        allocator = Allocator(case.memory, case.base + 0x10000 + lane * 0x1000)
        bitmap_overflows(case, lane, allocator, case.add_twice, last=Level(fmt=3))
        case.add_twice(lane, 0, 1, 4)
    return case


def case_errors_pointers():
    # the decreasing pointer pair on every lane, with a bitmap of dim 65 at level 2
    case = Case("errors_pointers", 31)
    case.strict = 0
    for lane in range(LANES):
        allocator = Allocator(case.memory, case.base + 0x10000 + lane * 0x1000)
        bad_pointers(case, lane, allocator, case.add_twice, third=Level(fmt=BITMAP, dim=65))
        case.add_twice(lane, 0, 1, 3)
    return case


def case_long_fiber():
    # lane 0 walks one leaf fiber of 4,096 while the other lanes stream the workload's rows
    case = Case("long_fiber", 27)
    for lane in range(LANES):
        allocator = Allocator(case.memory, case.base + 0x10000 + lane * 0x40000)
        if lane == 0:
            case.configure(lane, csr_rows(allocator, [4096], case.rng))
            case.add(lane, 0, 1, 2)
            continue
        sizes = leaf_sizes(case.rng, 3600, 64, 512)
        case.configure(lane, csr_rows(allocator, sizes, case.rng))
        row = 0
        while row < len(sizes):
            span = min(case.rng.randint(1, 3), len(sizes) - row)
            case.add(lane, row, row + span, 2)
            row += span
    return case


def case_stall():
    case = Case("limits_stall", 15)
    for lane in range(LANES):
        allocator = Allocator(case.memory, case.base + 0x10000 + lane * 0x10000)
        sizes = [case.rng.randint(4, 24) for _ in range(16)]
        case.configure(lane, csr_rows(allocator, sizes, case.rng))
        for row in range(16):
            case.add(lane, row, row + 1, 2)
    return case


def case_rows():
    case = Case("limits_rows", 16)
    for lane in range(LANES):
        allocator = Allocator(case.memory, case.base + 0x10000 + lane * 0x10000)
        rows = 16
        levels = [Level() for _ in range(LEVELS)]
        levels[0].crd_base = allocator.place(sorted_coordinates(case.rng, 32 * rows + 8, 100 * rows), 4)
        case.configure(lane, levels)
        for row in range(rows):
            case.add(lane, 32 * row + 4, 32 * row + 36, 1)
    return case


def case_slots():
    case = Case("limits_slots", 17)
    rng = case.rng
    for lane in range(LANES):
        allocator = Allocator(case.memory, case.base + 0x10000 + lane * 0x20000)
        roots = 80
        levels = [Level() for _ in range(LEVELS)]
        levels[0].crd_base = allocator.place(sorted_coordinates(rng, roots, 4 * roots), 4)
        sizes = [0] * 64 + [rng.randint(1, 3) for _ in range(roots - 64)]
        pointers = [0]
        for size in sizes:
            pointers.append(pointers[-1] + size)
        levels[1].pos_base = allocator.place(pointers, 4)
        levels[1].crd_base = allocator.place(sorted_coordinates(rng, pointers[-1], 4 * pointers[-1]), 4)
        middle = pointers[-1]
        levels[2].fmt = BITMAP
        levels[2].dim = 48
        levels[2].pos_base = allocator.place([7 * index for index in range(middle + 1)], 4)
        levels[2].mask_base = allocator.place([rng.getrandbits(64) & 0x0101_0101_0101_0101 for _ in range(middle)], 8)
        case.configure(lane, levels)
        case.add(lane, 0, 68, 3)
        for first in range(68, roots, 4):
            case.add(lane, first, first + 10, 3)
    return case


def case_prefetch():
    case = Case("limits_prefetch", 18)
    for lane in range(LANES):
        allocator = Allocator(case.memory, case.base + 0x10000 + lane * 0x10000)
        sizes = [case.rng.choice([1, 2, 3, 9, 17]) for _ in range(12)]
        case.configure(lane, csr_rows(allocator, sizes, case.rng))
        for row in range(12):
            case.add(lane, row, row + 1, 2)
    return case


def case_reset_traffic(name, seed, per_lane, idle=()):
    case = Case(name, seed)
    for lane in range(LANES):
        if lane in idle:
            continue
        allocator = Allocator(case.memory, case.base + 0x40000 + lane * 0x40000)
        sizes = leaf_sizes(case.rng, per_lane, 16, 200)
        case.configure(lane, csr_rows(allocator, sizes, case.rng))
        row = 0
        while row < len(sizes):
            span = min(case.rng.randint(1, 3), len(sizes) - row)
            case.add(lane, row, row + span, 2)
            row += span
    return case


def case_reset_first():
    # walks with the reset values of the level registers (coordinate base 0)
    case = Case("core_reset_first", 19)
    Allocator(case.memory, 0).place([case.rng.randint(0, 999) for _ in range(64)], 4)
    case.add(2, 4, 40, 1)
    return case


def case_hold():
    case = Case("ring_hold", 20)
    allocator = Allocator(case.memory, case.base + 0x10000)
    case.configure(4, csr_rows(allocator, [12, 5], case.rng))
    case.add(4, 0, 2, 2)
    case.add(4, 1, 2, 2)
    return case


def case_race():
    # the second coordinate array sits 64 bytes above the first
    case = Case("ring_race", 26)
    allocator = Allocator(case.memory, case.base + 0x10000)
    levels = [Level() for _ in range(LEVELS)]
    levels[0].crd_base = allocator.place([100 + index for index in range(8)], 4)
    second = allocator.place([200 + index for index in range(8)], 4)
    assert second == levels[0].crd_base + 64
    case.configure(6, levels)
    case.add(6, 0, 4, 1)
    walk(case.descs[0], [Level(crd_base=second)] + levels[1:], case.memory, case.touched[6])
    return case


def overlapping_pairs(rng, low, high, inside):
    # Two fibers of one stream: the second starts at or inside the first and runs on past its end.
    first = rng.randint(low, high)
    if inside or rng.random() < 0.5:
        offset = rng.randint(first // 5, 3 * first // 4)
    else:
        offset = 0
    second = rng.randint(max(first // 2, first - offset + 1), 2 * first)
    return first, offset, second


def overlap_leaf(case, lane, allocator, descs):
    # compressed, bitmap of dim 10, compressed: two root elements, one bit each, whose leaf
    # fibers at level-1 positions X and X + 17 overlap
    rng = case.rng
    levels = [Level(), Level(fmt=BITMAP, dim=10), Level(), Level()]
    pointers1 = []
    masks1 = []
    pointers2 = [0] * (32 * descs)
    coordinates = []
    for index in range(descs):
        first, offset, second = overlapping_pairs(rng, 150, 500, False)
        start = len(coordinates) + rng.randrange(64)
        end = start + max(first, offset + second)
        coordinates += sorted_coordinates(rng, end - len(coordinates), 3 * (end - len(coordinates)))
        position = 32 * index
        pointers1 += [position, position + 17]
        masks1 += [1 << rng.randrange(10), 1 << rng.randrange(10)]
        pointers2[position] = start
        pointers2[position + 1] = start + first
        pointers2[position + 17] = start + offset
        pointers2[position + 18] = start + offset + second
    levels[0].crd_base = allocator.place(sorted_coordinates(rng, 2 * descs, 8 * descs), 4)
    levels[1].pos_base = allocator.place(pointers1, 4)
    levels[1].mask_base = allocator.place(masks1, 8)
    levels[2].pos_base = allocator.place(pointers2, 4)
    levels[2].crd_base = allocator.place(coordinates, 4, offset=4 * rng.randrange(8))
    case.configure(lane, levels)
    for index in range(descs):
        case.add(lane, 2 * index, 2 * index + 2, 3)


def overlap_middle(case, lane, allocator, descs):
    # compressed, bitmap, compressed, compressed: the two level-2 fibers overlap, and every
    # level-2 element has a short leaf fiber
    rng = case.rng
    levels = [Level(), Level(fmt=BITMAP, dim=10), Level(), Level()]
    pointers1 = []
    masks1 = []
    pointers2 = [0] * (32 * descs)
    middle = 0
    for index in range(descs):
        first, offset, second = overlapping_pairs(rng, 12, 40, False)
        start = middle + rng.randrange(16)
        middle = start + max(first, offset + second)
        position = 32 * index
        pointers1 += [position, position + 17]
        masks1 += [1 << rng.randrange(10), 1 << rng.randrange(10)]
        pointers2[position] = start
        pointers2[position + 1] = start + first
        pointers2[position + 17] = start + offset
        pointers2[position + 18] = start + offset + second
    pointers3 = [0]
    for _ in range(middle):
        pointers3.append(pointers3[-1] + rng.randint(1, 4))
    levels[0].crd_base = allocator.place(sorted_coordinates(rng, 2 * descs, 8 * descs), 4)
    levels[1].pos_base = allocator.place(pointers1, 4)
    levels[1].mask_base = allocator.place(masks1, 8)
    levels[2].pos_base = allocator.place(pointers2, 4)
    levels[2].crd_base = allocator.place(sorted_coordinates(rng, middle, 3 * middle), 4)
    levels[3].pos_base = allocator.place(pointers3, 4)
    levels[3].crd_base = allocator.place(sorted_coordinates(rng, pointers3[-1], 3 * pointers3[-1]), 4)
    case.configure(lane, levels)
    for index in range(descs):
        case.add(lane, 2 * index, 2 * index + 2, 4)


def overlap_bitmaps(case, lane, allocator, descs):
    # dense, bitmap, bitmap, compressed: one root element with two level-1 bits, each with one
    # level-2 bit, and the second leaf fiber starts inside the first
    rng = case.rng
    levels = [Level(fmt=DENSE), Level(fmt=BITMAP, dim=64), Level(fmt=BITMAP, dim=64), Level()]
    pointers1 = []
    masks1 = []
    pointers2 = []
    masks2 = []
    pointers3 = [0] * (32 * descs)
    coordinates = []
    for index in range(descs):
        first, offset, second = overlapping_pairs(rng, 150, 500, True)
        start = len(coordinates) + rng.randrange(64)
        end = start + max(first, offset + second)
        coordinates += sorted_coordinates(rng, end - len(coordinates), 3 * (end - len(coordinates)))
        bits = rng.sample(range(64), 2)
        pointers1.append(2 * index)
        masks1.append(1 << bits[0] | 1 << bits[1])
        position = 32 * index
        pointers2 += [position, position + 17]
        masks2 += [1 << rng.randrange(64), 1 << rng.randrange(64)]
        pointers3[position] = start
        pointers3[position + 1] = start + first
        pointers3[position + 17] = start + offset
        pointers3[position + 18] = start + offset + second
    levels[1].pos_base = allocator.place(pointers1, 4)
    levels[1].mask_base = allocator.place(masks1, 8)
    levels[2].pos_base = allocator.place(pointers2, 4)
    levels[2].mask_base = allocator.place(masks2, 8)
    levels[3].pos_base = allocator.place(pointers3, 4)
    levels[3].crd_base = allocator.place(coordinates, 4, offset=4 * rng.randrange(8))
    case.configure(lane, levels)
    for index in range(descs):
        case.add(lane, index, index + 1, 4)


def case_leaf_overlap():
    # Lanes 0 to 5 walk the leaf overlap, lane 6 the overlap one level up, lane 7 two bitmap
    # levels above it.
    case = Case("leaf_overlap", 32)
    for lane in range(LANES):
        allocator = Allocator(case.memory, case.base + 0x10000 + lane * 0x40000)
        if lane < 6:
            overlap_leaf(case, lane, allocator, 6)
        elif lane == 6:
            overlap_middle(case, lane, allocator, 6)
        else:
            overlap_bitmaps(case, lane, allocator, 6)
    return case


def place_entries(memory, base, first, values):
    for index, value in enumerate(values):
        memory.write(base + 4 * (first + index), value, 4)


def group_base(allocator, size):
    # a 256-byte aligned array of size bytes, of which only the entries written are in the image
    base = (allocator.cursor + 255) & ~255 & MASK48
    allocator.cursor = (base + size + 63) & ~31 & MASK48
    return base


def pointer_run(rng, memory, allocator, first, count):
    # count + 1 pointer entries from entry first of a 256-byte aligned array, each fiber of 0
    # to 5 children, and the children's coordinates
    pointers = [rng.randint(0, 40)]
    for _ in range(count):
        pointers.append(pointers[-1] + rng.randint(0, 5))
    pos_base = group_base(allocator, 4 * (first + count + 1))
    place_entries(memory, pos_base, first, pointers)
    crd_base = allocator.place(sorted_coordinates(rng, pointers[-1], 3 * pointers[-1] + 8), 4)
    return pos_base, crd_base, pointers


def case_pointer_end():
    # A fiber whose pointer entries cross from one position group into the next and end in the
    # last word of a block. The block after it holds nothing that the walk reads.
    case = Case("pointer_end", 33)
    rng = case.rng
    memory = case.memory

    # lane 0: compressed, compressed, compressed, one root element with pos1 = 0x18F0, 0x1907
    allocator = Allocator(memory, case.base + 0x10000)
    levels = [Level() for _ in range(LEVELS)]
    levels[0].crd_base = allocator.place([17], 4)
    levels[1].pos_base = allocator.place([0x18F0, 0x1907], 4)
    levels[1].crd_base = group_base(allocator, 4 * 0x1907)
    place_entries(memory, levels[1].crd_base, 0x18F0, sorted_coordinates(rng, 0x17, 0x60))
    levels[2].pos_base, levels[2].crd_base, _ = pointer_run(rng, memory, allocator, 0x18F0, 0x17)
    case.configure(0, levels)
    case.add(0, 0, 1, 3)

    # lane 1: the same below a dense level of dim 23, whose root 8 has pointers 184 to 207
    allocator = Allocator(memory, case.base + 0x20000)
    levels = [Level(), Level(fmt=DENSE, dim=23), Level(), Level()]
    levels[0].crd_base = allocator.place(sorted_coordinates(rng, 9, 40), 4)
    levels[2].pos_base, levels[2].crd_base, _ = pointer_run(rng, memory, allocator, 8 * 23, 23)
    case.configure(1, levels)
    case.add(1, 8, 9, 3)

    # lane 2: one level lower, four compressed levels with the level-2 fiber at 0x18F0 to 0x1906
    allocator = Allocator(memory, case.base + 0x30000)
    levels = [Level() for _ in range(LEVELS)]
    levels[0].crd_base = allocator.place([5, 9], 4)
    levels[1].pos_base = allocator.place([0, 1, 1], 4)
    levels[1].crd_base = allocator.place([3], 4)
    levels[2].pos_base = allocator.place([0x18F0, 0x1907], 4)
    levels[2].crd_base = group_base(allocator, 4 * 0x1907)
    place_entries(memory, levels[2].crd_base, 0x18F0, sorted_coordinates(rng, 0x17, 0x60))
    levels[3].pos_base, levels[3].crd_base, _ = pointer_run(rng, memory, allocator, 0x18F0, 0x17)
    case.configure(2, levels)
    case.add(2, 0, 2, 4)

    # lane 3: the root range 0x18F0 to 0x1906 as the parent of two levels
    allocator = Allocator(memory, case.base + 0x40000)
    levels = [Level() for _ in range(LEVELS)]
    levels[0].crd_base = group_base(allocator, 4 * 0x1907)
    place_entries(memory, levels[0].crd_base, 0x18F0, sorted_coordinates(rng, 0x17, 0x60))
    levels[1].pos_base, levels[1].crd_base, _ = pointer_run(rng, memory, allocator, 0x18F0, 0x17)
    case.configure(3, levels)
    case.add(3, 0x18F0, 0x1907, 2)

    # lane 4: a fiber of 87 elements that crosses two group boundaries, since a fill of more
    # than 64 entries runs only to the end of its group
    allocator = Allocator(memory, case.base + 0x50000)
    levels = [Level() for _ in range(LEVELS)]
    levels[0].crd_base = allocator.place([2], 4)
    levels[1].pos_base = allocator.place([0x18F0, 0x1947], 4)
    levels[1].crd_base = group_base(allocator, 4 * 0x1947)
    place_entries(memory, levels[1].crd_base, 0x18F0, sorted_coordinates(rng, 0x57, 0x160))
    levels[2].pos_base, levels[2].crd_base, _ = pointer_run(rng, memory, allocator, 0x18F0, 0x57)
    case.configure(4, levels)
    case.add(4, 0, 1, 3)
    return case


def case_descent():
    # Small tensors whose compressed levels all lie in a few groups, so that after its first
    # element a walk finds its pointer and coordinate blocks resident. Every compressed child
    # is reached from a compressed, a bitmap and a dense parent, above the leaf and at it.
    case = Case("descent", 34)
    rng = case.rng
    fanout = lambda level: rng.choice([0, 1, 1, 2, 2, 3])
    plans = [
        ([COMPRESSED, COMPRESSED, COMPRESSED, COMPRESSED], [0, 0, 0, 0], 10),
        ([COMPRESSED, BITMAP, COMPRESSED, COMPRESSED], [0, 6, 0, 0], 8),
        ([DENSE, COMPRESSED, COMPRESSED], [0, 0, 0], 12),
        ([COMPRESSED, DENSE, COMPRESSED, COMPRESSED], [0, 3, 0, 0], 8),
        ([COMPRESSED, BITMAP, COMPRESSED], [0, 8, 0], 12),
        ([DENSE, DENSE, COMPRESSED, COMPRESSED], [0, 2, 0, 0], 10),
        ([COMPRESSED, DENSE, COMPRESSED], [0, 4, 0], 12),
        ([DENSE, BITMAP, COMPRESSED, COMPRESSED], [0, 5, 0, 0], 10),
    ]
    for lane, (formats, dims, roots) in enumerate(plans):
        allocator = Allocator(case.memory, case.base + 0x10000 + lane * 0x10000)
        levels, _ = build_tensor(rng, allocator, formats, dims, roots, fanout, density=0.4)
        case.configure(lane, levels)
        for first in range(0, roots, 2):
            case.add(lane, first, min(first + 4, roots), len(formats))
    return case


def case_lane_streams():
    # Four compressed levels with 200 to 500 coordinates in each leaf fiber on the even lanes,
    # rows of 300 to 900 on the odd lanes, one root element a descriptor
    case = Case("lane_streams", 38)
    rng = case.rng
    for lane in range(LANES):
        allocator = Allocator(case.memory, case.base + 0x10000 + lane * 0x100000)
        if lane % 2 == 0:
            fanout = lambda level: rng.randint(200, 500) if level == 3 else rng.randint(1, 2)
            levels, _ = build_tensor(rng, allocator, [COMPRESSED] * 4, [0] * 4, 8, fanout)
            case.configure(lane, levels)
            for first in range(8):
                case.add(lane, first, first + 1, 4)
        else:
            sizes = [rng.randint(300, 900) for _ in range(6)]
            case.configure(lane, csr_rows(allocator, sizes, rng))
            for row in range(6):
                case.add(lane, row, row + 1, 2)
    return case


def all_cases():
    return [
        case_workload(),
        case_short_rows(),
        case_formats(),
        case_backpressure("backpressure", 21, 500),
        case_backpressure("latency", 22, 150, roots=4),
        case_reset_traffic("core_reset_traffic", 23, 900),
        case_reset_first(),
        case_reset_traffic("core_reset_resume", 24, 260),
        case_reset_traffic("ring_reset", 25, 700, idle=(0,)),
        case_errors(),
        case_errors_dense(),
        case_errors_bitmap(),
        case_errors_pointers(),
        case_stall(),
        case_rows(),
        case_slots(),
        case_prefetch(),
        case_hold(),
        case_race(),
        case_long_fiber(),
        case_format_corners(),
        case_leaf_overlap(),
        case_pointer_end(),
        case_descent(),
        case_lane_streams(),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for case in all_cases():
        case.write(arguments.out)
        print("%-20s %5d descriptors %6d tokens %5d blocks" % (
            case.name, len(case.descs), sum(len(tokens) for tokens in case.tokens), len(case.memory.blocks)))


if __name__ == "__main__":
    main()
