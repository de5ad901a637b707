#!/usr/bin/env python3
import argparse
import filecmp
import os
import random
import sys
import tempfile
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ltm_model as ltm  # noqa: E402

FORMAT = 1
CHECK_DELAY = 25000
CHECK_BEFORE = 200
CHECK_AFTER = 2000
CONFIG_GAP = 2048
BLANK = 25000
SHORT_BLANK = 40
RECORD_WORDS = 16
GAP_MAX = (1 << 16) - 1

REPO = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))


@dataclass
class Record:
    regs: dict
    pixels: list
    check: bool = True
    preset: bool = False


@dataclass
class CaseResult:
    name: str
    stim: list = field(default_factory=list)
    expect: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    outputs: int = 0
    strobes: int = 0
    cycles: int = 0


# register sets

def small_grid(zone_cols, zone_w=4, zone_h=2, **changes):
    fields = dict(
        apply_en=1, solve_en=1,
        width=zone_cols * zone_w, height=ltm.ZONE_ROWS * zone_h,
        zone_w=zone_w, zone_h=zone_h,
        recip_x=65536 // zone_w, recip_y=65536 // zone_h,
        avg_recip=min((1 << 24) // (zone_w * zone_h), (1 << 20) - 1),
        bright_thr=3000, min_level=256, clip_count=6,
        dark_level=1500, lift_gain=128, bright_weight=200,
        gain_max=7000, slew_shift=2,
    )
    fields.update(changes)
    return ltm.registers_from_fields(**fields)


# stimulus building

def pixel(rgb, gap=0, sof=0, eol=0):
    return [gap, sof, eol, *rgb]


def serialize(lines, first_gap, line_gap=0, rng=None, gap_chance=0.0, gap_max=0):
    pixels = []
    for y, line in enumerate(lines):
        for x, rgb in enumerate(line):
            if x == 0:
                gap = first_gap if y == 0 else line_gap
            elif rng is not None and rng.random() < gap_chance:
                gap = rng.randint(1, gap_max)
            else:
                gap = 0
            pixels.append(pixel(rgb, gap, int(x == 0 and y == 0), int(x == len(line) - 1)))
    return pixels


def gray(v, tint=(1.0, 1.0, 1.0)):
    return tuple(max(0, min(ltm.FULL, int(v * t))) for t in tint)


def zone_scene(regs, zone_cols, seed, level):
    config = ltm.Config.from_registers(regs)
    rng = random.Random(seed)
    kinds = ("dark", "bright", "peak", "gradient", "noise", "flat")
    zone_kind = {}
    zone_tint = {}
    zone_peak = {}
    for row in range(ltm.ZONE_ROWS):
        for col in range(zone_cols):
            zone_kind[row, col] = kinds[(row * 5 + col * 3 + seed) % len(kinds)]
            zone_tint[row, col] = (1.0, rng.uniform(0.6, 1.0), rng.uniform(0.4, 0.9))
            zone_peak[row, col] = 256 * rng.randint(5, 16) - rng.randint(0, 255)
    spots = {}
    for (row, col), kind in zone_kind.items():
        if kind == "peak":
            spots[row, col] = (rng.randrange(config.zone_w), rng.randrange(config.zone_h))

    lines = []
    for y in range(config.height):
        line = []
        for x in range(config.width):
            row, col = y // config.zone_h, x // config.zone_w
            kind = zone_kind[row, col]
            if kind == "dark":
                v = rng.randint(0, 260)
            elif kind == "bright":
                v = rng.randint(config.bright_thr - 300, ltm.FULL)
            elif kind == "peak":
                xz, yz = x % config.zone_w, y % config.zone_h
                v = zone_peak[row, col] if spots[row, col] == (xz, yz) else rng.randint(500, 1400)
            elif kind == "gradient":
                v = x * ltm.FULL // max(1, config.width - 1)
            elif kind == "noise":
                v = rng.randint(0, ltm.FULL)
            else:
                v = 2000 + rng.randint(-64, 64)
            line.append(gray(v * level, zone_tint[row, col]))
        lines.append(line)
    return lines


def hazard_lines(regs, seed):
    # bins 2k and 2k+1 share a histogram word, and even and odd pixels use separate macros
    config = ltm.Config.from_registers(regs)
    rng = random.Random(seed)
    lines = []
    for y in range(config.height):
        words = [rng.randrange(128) for _ in range(3)]
        line = []
        for x in range(config.width):
            if y % 4 == 3:
                v = rng.randint(0, ltm.FULL)
            else:
                bin_ = 2 * rng.choice(words) + rng.randint(0, 1)
                v = 16 * bin_ + rng.randint(0, 15)
            channel = rng.randrange(3)
            rgb = [rng.randint(0, v) for _ in range(3)]
            rgb[channel] = v
            line.append(tuple(rgb))
        lines.append(line)
    return lines


def end_in_bin_zero(lines, count, seed):
    rng = random.Random(seed)
    flat = [(y, x) for y in range(len(lines)) for x in range(len(lines[y]))]
    for y, x in flat[-count:]:
        lines[y][x] = tuple(rng.randint(0, 15) for _ in range(3))
    return lines


def blank_line(width, v=700):
    return [gray(v + 3 * x) for x in range(width)]


# running a case

def run_case(name, zone_cols, records):
    model = ltm.Ltm(zone_cols)
    result = CaseResult(name)
    checks = []

    for n, record in enumerate(records):
        first_gap = record.pixels[0][0]
        if record.preset:
            if n == 0 or records[n - 1].check:
                raise ValueError(f"{name} record {n}: presetn follows a checked record")
            model.preset()
            regs = ltm.reset_registers(zone_cols)
            changed = True
        else:
            regs = record.regs
            changed = [k for k in ltm.REGISTER_NAMES if n == 0 or regs[k] != model.registers[k]]
            for k in changed:
                model.write(k, regs[k])
        if (n == 0 or changed) and first_gap < CONFIG_GAP:
            raise ValueError(f"{name} record {n}: register change with a gap of {first_gap}")

        frames_before = len(model.frames)
        first_time = model.time + first_gap + 1
        exact = True
        for index, (gap, sof, eol, r, g, b) in enumerate(record.pixels):
            if not 0 <= gap <= GAP_MAX:
                raise ValueError(f"{name} record {n}: gap {gap}")
            out = model.pixel(gap, sof, eol, (r, g, b))
            if index == 0 and out is not None and not sof:
                raise ValueError(f"{name} record {n}: starts inside a frame")
            result.stim.append((gap << 38) | (sof << 37) | (eol << 36) | (r << 24) | (g << 12) | b)
            if out is None:
                result.expect.append(0)
                continue
            result.outputs += 1
            exact &= out.exact
            result.expect.append((1 << 39) | (int(out.exact) << 38) | (out.sof << 37) | (out.eol << 36)
                                 | (out.rgb[0] << 24) | (out.rgb[1] << 12) | out.rgb[2])
        frame = next((f for f in model.frames[frames_before:] if f.start == first_time), None)

        snapshot = None
        if record.check:
            value, mask = model.status()
            snapshot = [(mask << 16) | value, model.frame_count, model.read("LS_CODE_RG"),
                        model.read("LS_CODE_B"), model.level]
            model.clear_sticky()
            checks.append((n, model.time + CHECK_DELAY))
        elif frame is not None and frame.counted and frame.outcome == "complete":
            # codes of the strobe only, because nothing is read
            snapshot = [0, 0, model.read("LS_CODE_RG"), model.read("LS_CODE_B"), model.level]
        result.frames.append((record, regs, frame, exact, snapshot))

    if not records[-1].check:
        raise ValueError(f"{name}: last record not checked")
    for n, start in checks:
        for event in model.events:
            until = event.time if event.until is None else event.until
            if until >= start - CHECK_BEFORE and event.time <= start + CHECK_AFTER:
                raise ValueError(f"{name} record {n}: {event.kind} at {event.time} near the check at {start}")

    words = []
    for record, regs, frame, exact, snapshot in result.frames:
        if frame is None:
            outcome = 3
        elif not frame.counted:
            outcome = 2
        elif frame.outcome == "complete":
            outcome = 0
        elif frame.outcome == "broken":
            outcome = 1
        else:
            raise ValueError(f"{name}: a counted frame never ends")
        strobe = int(outcome == 0)
        result.strobes += strobe
        flags = int(record.preset) | (int(record.check) << 1) | (outcome << 2) | (strobe << 4) | (int(exact) << 5)
        words += [regs[k] for k in ltm.REGISTER_NAMES]
        words += [len(record.pixels), flags]
        words += snapshot if snapshot else [0] * 5
    result.frames = words
    result.cycles = model.time + 1
    return result


def write_case(result, zone_cols, out_dir):
    folder = os.path.join(out_dir, result.name)
    os.makedirs(folder, exist_ok=True)
    info = [FORMAT, zone_cols, len(result.stim), len(result.frames) // RECORD_WORDS,
            result.outputs, CHECK_DELAY, result.strobes, result.cycles]
    files = {
        "info.hex": (info, 8),
        "stim.hex": (result.stim, 14),
        "expect.hex": (result.expect, 10),
        "frames.hex": (result.frames, 8),
    }
    size = 0
    for file_name, (words, digits) in files.items():
        text = "".join(f"{w:0{digits}X}\n" for w in words)
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write(text)
        size += len(text)
    return size


# cases

def case_workload(zone_cols):
    regs = ltm.registers_from_fields(
        apply_en=1, solve_en=1,
        width=zone_cols * 6, height=48, zone_w=6, zone_h=3,
        recip_x=65536 // 6, recip_y=65536 // 3, avg_recip=(1 << 24) // 18,
        bright_thr=2800, min_level=512, clip_count=40,
        dark_level=1800, lift_gain=200, bright_weight=255,
        gain_max=6000, slew_shift=1,
    )
    records = []
    for n, level in enumerate((0.95, 0.7, 0.45)):
        lines = zone_scene(regs, zone_cols, seed=11 + n, level=level)
        records.append(Record(regs, serialize(lines, CONFIG_GAP if n == 0 else BLANK)))
    return records


def case_frames(zone_cols):
    base = small_grid(zone_cols)
    config = ltm.Config.from_registers(base)
    width, height = config.width, config.height
    rng = random.Random(7)
    records = []

    # gapped frame ending in bin 0, then a skipped frame
    lines = end_in_bin_zero(hazard_lines(base, seed=1), count=9, seed=2)
    records.append(Record(base, serialize(lines, CONFIG_GAP, line_gap=3, rng=rng, gap_chance=0.1, gap_max=3),
                          check=False))
    lines = zone_scene(base, zone_cols, seed=3, level=0.8)[:2]
    records.append(Record(base, serialize(lines, SHORT_BLANK)))

    # extra eol on line 7
    pixels = serialize(zone_scene(base, zone_cols, seed=4, level=0.9), BLANK)
    pixels[7 * width + 40][2] = 1
    records.append(Record(base, pixels))

    # missing eol on line 5, one more line ends the frame
    lines = zone_scene(base, zone_cols, seed=5, level=0.6) + [blank_line(width)]
    pixels = serialize(lines, BLANK, rng=rng, gap_chance=0.05, gap_max=2)
    pixels[5 * width + width - 1][2] = 0
    records.append(Record(base, pixels))

    # sof in mid-frame
    lines = zone_scene(base, zone_cols, seed=6, level=0.5)
    pixels = serialize(lines, BLANK + CHECK_AFTER)
    cut = 8 * width
    records.append(Record(base, pixels[:cut], check=False))
    rest = pixels[cut:cut + 4 * width]
    rest[0][1] = 1
    records.append(Record(base, rest))

    # solve off, then apply off
    lines = zone_scene(base, zone_cols, seed=8, level=0.7)
    records.append(Record(small_grid(zone_cols, solve_en=0),
                          serialize(lines, BLANK, line_gap=1, rng=rng, gap_chance=0.2, gap_max=5)))
    lines = end_in_bin_zero(hazard_lines(base, seed=9), count=2 * width, seed=10)
    records.append(Record(small_grid(zone_cols, apply_en=0), serialize(lines, BLANK)))

    # new settings, pixels right after the frame end
    changed = small_grid(zone_cols, recip_x=0xFFFF, recip_y=100, bright_thr=2000, min_level=1024,
                         clip_count=0, dark_level=2500, lift_gain=255, bright_weight=90,
                         gain_max=16383, slew_shift=0)
    lines = zone_scene(changed, zone_cols, seed=12, level=0.25)
    pixels = serialize(lines, BLANK) + serialize([blank_line(20)], 0)
    pixels[-20][1] = 0
    records.append(Record(changed, pixels))

    # new zone geometry, pixels after the curves are written
    geometry = small_grid(zone_cols, zone_w=5, zone_h=2, dark_level=900, slew_shift=3, clip_count=0xFFFFFF)
    lines = zone_scene(geometry, zone_cols, seed=13, level=0.85)
    pixels = serialize(lines, BLANK) + serialize([blank_line(10, 3000)], ltm.VBLANK_MIN)
    pixels[-10][1] = 0
    records.append(Record(geometry, pixels))
    return records


def case_reset(zone_cols):
    regs = small_grid(zone_cols, dark_level=1200, lift_gain=96, bright_weight=128, slew_shift=1)
    rng = random.Random(21)
    early = [pixel(gray(rng.randint(0, ltm.FULL)), 0, 0, int(i % 4 == 3)) for i in range(10)]
    early[0][0] = CONFIG_GAP
    records = [Record(regs, early)]
    for n in range(2):
        lines = zone_scene(regs, zone_cols, seed=22 + n, level=0.8)
        records.append(Record(regs, serialize(lines, BLANK + CHECK_AFTER + 100 if n == 0 else BLANK)))
    return records


def case_preset(zone_cols):
    regs = small_grid(zone_cols, dark_level=2000, lift_gain=64, slew_shift=0, gain_max=12000)
    defaults = ltm.Config.from_registers(ltm.reset_registers(zone_cols))
    records = []
    lines = zone_scene(regs, zone_cols, seed=31, level=0.5)
    records.append(Record(regs, serialize(lines, CONFIG_GAP), check=False))
    lines = zone_scene(regs, zone_cols, seed=32, level=0.5)[:2]
    records.append(Record(regs, serialize(lines, SHORT_BLANK), check=False))

    # defaults, so one long line and then single pixels to the last line
    rng = random.Random(33)
    lines = [[gray(rng.randint(0, ltm.FULL)) for _ in range(2 * defaults.zone_w + 16)]]
    lines += [[gray(rng.randint(0, ltm.FULL))] for _ in range(defaults.height - 1)]
    records.append(Record(None, serialize(lines, BLANK), preset=True))
    return records


def peak_frame(regs, peaks, seed):
    config = ltm.Config.from_registers(regs)
    rng = random.Random(seed)
    lines = [[tuple(rng.randint(0, 900) for _ in range(3)) for _ in range(config.width)]
             for _ in range(config.height)]
    lines[rng.randrange(config.height)][rng.randrange(config.width)] = peaks
    return lines


def case_slew_rise(zone_cols):
    # With CLIP_COUNT = 1 the white level lies above the brightest pixel, and
    # MIN_LEVEL lies below every peak, so each target is its color's peak.
    # Red and green rise by less than 2^SLEW_SHIFT while blue falls. At shift 7
    # red starts 127 codes short and its target is then brought down, so the
    # rise ends within the case. The last frame rises by 2048, 2 and 4 codes
    # at shift 0.
    plan = (
        (0, (2000, 1500, 1200)),
        (1, (2001, 1501, 1197)),
        (2, (2004, 1503, 1190)),
        (2, (2004, 1503, 1190)),
        (2, (2004, 1503, 1190)),
        (7, (2131, 1506, 1180)),
        (7, (2006, 1506, 1180)),
        (7, (2006, 1506, 1180)),
        (0, (4054, 1508, 1194)),
    )
    records = []
    for n, (shift, peaks) in enumerate(plan):
        regs = small_grid(zone_cols, min_level=256, clip_count=1, gain_max=16383, slew_shift=shift)
        lines = peak_frame(regs, peaks, seed=41 + n)
        records.append(Record(regs, serialize(lines, CONFIG_GAP if n == 0 else BLANK)))
    return records


def case_blank_pixels(zone_cols):
    # Pixels stream in every cycle of the shortest supported blanking and
    # 200 cycles more, with a pix_in_eol every one to three pixels and no
    # pix_in_sof, so the solver must write its curves beside them. The next
    # frame starts in the cycle after the last of them.
    regs = ltm.reset_registers(zone_cols)
    regs.update(
        CTRL=0x3,
        FRAME_SIZE=(ltm.ZONE_ROWS * 2 << 16) | (zone_cols * 4),
        ZONE_SIZE=(2 << 16) | 4,
        ZONE_RECIP=(32768 << 16) | 16384,
        AVG_RECIP=(1 << 20) - 1,
    )
    rng = random.Random(51)
    lines = zone_scene(regs, zone_cols, seed=52, level=0.9)
    pixels = serialize(lines, CONFIG_GAP, rng=rng, gap_chance=0.1, gap_max=3)
    line_left = rng.randint(1, 3)
    for _ in range(ltm.VBLANK_MIN + 200):
        line_left -= 1
        pixels.append(pixel(tuple(rng.randint(0, ltm.FULL) for _ in range(3)), eol=int(line_left == 0)))
        if line_left == 0:
            line_left = rng.randint(1, 3)
    records = [Record(regs, pixels, check=False)]
    lines = zone_scene(regs, zone_cols, seed=53, level=0.6)
    records.append(Record(regs, serialize(lines, 0, rng=rng, gap_chance=0.1, gap_max=3)))
    return records


CASES = {
    "workload": case_workload,
    "frames": case_frames,
    "reset": case_reset,
    "preset": case_preset,
    "slew_rise": case_slew_rise,
    "blank_pixels": case_blank_pixels,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the Crinoline-LTM test cases")
    parser.add_argument("--zone-cols", type=int, default=None)
    parser.add_argument("--out", default=os.path.join(REPO, "tests", "cases"))
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing")
    parser.add_argument("cases", nargs="*", choices=[[]] + list(CASES), default=[])
    args = parser.parse_args(argv)
    zone_cols = args.zone_cols or ltm.default_zone_cols()
    if zone_cols not in (24, 30, 32):
        parser.error("ZONE_COLS must be 24, 30 or 32")

    total = 0
    stale = []
    with tempfile.TemporaryDirectory() as scratch:
        for name in args.cases or CASES:
            result = run_case(name, zone_cols, CASES[name](zone_cols))
            size = write_case(result, zone_cols, scratch if args.check else args.out)
            total += size
            print(f"{name:<12} {len(result.stim):6d} pixels {len(result.frames) // RECORD_WORDS:3d} records "
                  f"{result.strobes:2d} strobes {result.cycles:8d} cycles {size:8d} bytes")
            if args.check:
                files = sorted(os.listdir(os.path.join(scratch, name)))
                _, mismatch, missing = filecmp.cmpfiles(os.path.join(scratch, name), os.path.join(args.out, name),
                                                        files, shallow=False)
                stale += [os.path.join(name, f) for f in mismatch + missing]
    print(f"total {total} bytes for ZONE_COLS = {zone_cols}")
    if stale:
        print("out of date: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
