import re

TOLERANCE = 1e-3

# LOGIC CELLS
# Fill, decap, taps and endcaps (PHY_EDGE_ROW_*), the port buffers (inputN
# and outputN of buffer_ports, port_buffer_N of our own port scripts) and the
# clock tree's cells (clkbuf_*, clkinv_*, clkload*) are left out. Repair
# buffers (rebuffer, hold, load_slew) stay in, because they drive the top's
# own nets.
NOT_LOGIC_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
NOT_LOGIC_NAME = re.compile(r"^(FILLER_|TAP_|PHY_|input\d+$|output\d+$|port_buffer_\d+$|clkbuf_|clkinv_|clkload)")


def unescape(name):
    return name.replace("\\", "")


def logic_boxes(cells, sizes):
    boxes = []
    for name, master, x, y in cells:
        if x is None or sizes.get(master + ":class") != "CORE":
            continue
        if NOT_LOGIC_MASTER.match(master) or NOT_LOGIC_NAME.match(unescape(name)):
            continue
        width, height = sizes[master]
        boxes.append((x, y, x + width, y + height))
    return boxes


# GEOMETRY
def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(box, other):
    return (max(box[0], other[0]), max(box[1], other[1]), min(box[2], other[2]), min(box[3], other[3]))


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        total += covered * (right - left)
    return total


def inside(box, region):
    return (box[0] >= region[0] - TOLERANCE and box[1] >= region[1] - TOLERANCE
            and box[2] <= region[2] + TOLERANCE and box[3] <= region[3] + TOLERANCE)


# SPINE TABLE
def read_spine(floorplan):
    spine = floorplan.get("spine")
    if spine is None:
        return None
    least = spine.get("least_logic_density")
    if not isinstance(least, (int, float)) or not 0 < least <= 1:
        raise ValueError(f"[spine] least_logic_density must be a fraction, not {least!r}")
    arms = []
    for number, arm in enumerate(spine.get("arm", [])):
        name = arm.get("name", f"arm {number}")
        if "west" in arm or "east" in arm:
            axis, low, high = "x", arm.get("west"), arm.get("east")
        else:
            axis, low, high = "y", arm.get("south"), arm.get("north")
        for group in (low, high):
            if not isinstance(group, list) or not group or not all(isinstance(item, str) for item in group):
                raise ValueError(f"spine arm {name} needs west and east, or south and north, as lists of instances")
        arms.append({"name": name, "axis": axis, "low": low, "high": high})
    if not arms:
        raise ValueError("[spine] declares no arm")
    return {"least": float(least), "arms": arms}


def arm_rectangle(arm, blocks):
    missing = [name for name in arm["low"] + arm["high"] if unescape(name) not in blocks]
    if missing:
        raise ValueError(f"{', '.join(missing)} not found")
    low = [blocks[unescape(name)] for name in arm["low"]]
    high = [blocks[unescape(name)] for name in arm["high"]]
    both = low + high
    if arm["axis"] == "x":
        rect = (max(box[2] for box in low), min(box[1] for box in both),
                min(box[0] for box in high), max(box[3] for box in both))
    else:
        rect = (min(box[0] for box in both), max(box[3] for box in low),
                max(box[2] for box in both), min(box[1] for box in high))
    if rect[2] - rect[0] < TOLERANCE or rect[3] - rect[1] < TOLERANCE:
        raise ValueError("its two groups leave no gap between them")
    return rect


# GAPS
# Each partition's gap to the nearest partition east and north of it, or to
# the die edge where none faces it there, and its gap to the west and south
# edges where no partition faces it there. A gap between two partitions is
# so counted once.
def partition_gaps(partitions, die):
    gaps = []
    for name, box in sorted(partitions.items()):
        left, bottom, right, top = box
        others = [(other, each) for other, each in partitions.items() if other != name]
        east = [(each[0] - right, other, each) for other, each in others
                if each[0] >= right - TOLERANCE and each[1] < top and each[3] > bottom]
        north = [(each[1] - top, other, each) for other, each in others
                 if each[1] >= top - TOLERANCE and each[0] < right and each[2] > left]
        west = [other for other, each in others
                if each[2] <= left + TOLERANCE and each[1] < top and each[3] > bottom]
        south = [other for other, each in others
                 if each[3] <= bottom + TOLERANCE and each[0] < right and each[2] > left]

        if east:
            width = min(gap for gap, *_rest in east)
            facing = [(other, each) for gap, other, each in east if gap <= width + TOLERANCE]
            rect = (right, min(max(bottom, each[1]) for _other, each in facing),
                    right + width, max(min(top, each[3]) for _other, each in facing))
            gaps.append((width, f"{name} to {' and '.join(sorted(other for other, _each in facing))}", rect))
        else:
            gaps.append((die[2] - right, f"{name} to the east die edge", (right, bottom, die[2], top)))
        if north:
            height = min(gap for gap, *_rest in north)
            facing = [(other, each) for gap, other, each in north if gap <= height + TOLERANCE]
            rect = (min(max(left, each[0]) for _other, each in facing), top,
                    max(min(right, each[2]) for _other, each in facing), top + height)
            gaps.append((height, f"{name} to {' and '.join(sorted(other for other, _each in facing))}", rect))
        else:
            gaps.append((die[3] - top, f"{name} to the north die edge", (left, top, right, die[3])))
        if not west:
            gaps.append((left - die[0], f"{name} to the west die edge", (die[0], bottom, left, top)))
        if not south:
            gaps.append((bottom - die[1], f"{name} to the south die edge", (left, die[1], right, bottom)))

    # A partition against the die edge leaves no gap there.
    return [gap for gap in gaps if gap[0] >= TOLERANCE]


# JUDGEMENT
# A gap inside a declared arm is spine where the arm holds the top's logic at
# the least density, else a channel like any other. Where two arms cross,
# the crossing counts for neither, because its logic serves both and would
# otherwise let an empty arm pass on its neighbour's cells.
def judge_channels(blocks, partitions, die, cells, sizes, spine, channel_max):
    items = []
    arms = []
    if spine is None:
        items.append(("INFO", "spine", "no arm declared, every gap is a channel"))
    else:
        for arm in spine["arms"]:
            try:
                arms.append((arm, arm_rectangle(arm, blocks)))
            except ValueError as error:
                items.append(("FAIL", f"spine arm {arm['name']}", f"cannot be read: {error}"))

    logic = logic_boxes(cells, sizes) if arms else []
    arm_verdicts = {}
    for arm, rect in arms:
        crossings = [overlap(rect, other) for other_arm, other in arms if other_arm is not arm]
        crossings = [box for box in crossings if area(box) > 0]
        own_area = area(rect) - union_area(crossings)
        logic_area = 0.0
        for cell in logic:
            part = overlap(cell, rect)
            if area(part) > 0:
                logic_area += area(part) - union_area([overlap(part, box) for box in crossings
                                                       if area(overlap(part, box)) > 0])
        density = logic_area / own_area if own_area > 0 else 0.0
        size = rect[2] - rect[0] if arm["axis"] == "x" else rect[3] - rect[1]
        measure = "wide" if arm["axis"] == "x" else "high"
        figures = (f"{logic_area:.1f} um2 of logic in {own_area:.1f} um2"
                   + (", crossing left out" if crossings else ""))
        holds_logic = density >= spine["least"]
        if holds_logic:
            verdict = "PASS"
            detail = (f"{size:.3f} um {measure} holds {100 * density:.1f}% logic ({figures}), "
                      f"at least {100 * spine['least']:g}%")
        else:
            verdict = "PASS" if size <= channel_max + TOLERANCE else "FAIL"
            detail = (f"{size:.3f} um {measure} holds {100 * density:.1f}% logic ({figures}), "
                      f"below {100 * spine['least']:g}%: a channel, at most {channel_max:g} um")
        items.append((verdict, f"spine arm {arm['name']}", detail))
        arm_verdicts[arm["name"]] = holds_logic

    for width, where, rect in sorted(partition_gaps(partitions, die), key=lambda gap: (-gap[0], gap[1])):
        home = next((arm for arm, arm_rect in arms if inside(rect, arm_rect)), None)
        if home is not None:
            role = "spine" if arm_verdicts[home["name"]] else "channel"
            items.append(("INFO", role, f"{width:.3f} um from {where}, judged with arm {home['name']}"))
            continue
        items.append(("PASS" if width <= channel_max + TOLERANCE else "FAIL", "channel",
                      f"{width:.3f} um from {where}, at most {channel_max:g} um"))
    return items
