#!/usr/bin/env python3
import argparse
import os
import re
import sys
from dataclasses import dataclass

ZONE_ROWS = 16
KNOTS = 17
BINS = 256
FULL = 4095
UNITY = 1024
VBLANK_MIN = 24576
SKIP_WINDOW = 64

LIMIT = [FULL] + [min(FULL, 16380 // k) for k in range(1, KNOTS)]

REGISTERS = (
    ("CTRL", 0x004),
    ("FRAME_SIZE", 0x008),
    ("ZONE_SIZE", 0x00C),
    ("ZONE_RECIP", 0x010),
    ("AVG_RECIP", 0x014),
    ("LEVELS", 0x018),
    ("CLIP_COUNT", 0x01C),
    ("TONE", 0x020),
    ("GAIN", 0x024),
)
REGISTER_NAMES = tuple(name for name, _ in REGISTERS)

STATUS_CURVES_VALID = 1 << 0
STATUS_SOLVER_BUSY = 1 << 1
STATUS_INPUT_OPEN = 1 << 2
STATUS_FRAME_SKIPPED = 1 << 8
STATUS_CURVE_LATE = 1 << 9
STATUS_FRAME_BROKEN = 1 << 10
STATUS_STICKY = STATUS_FRAME_SKIPPED | STATUS_CURVE_LATE | STATUS_FRAME_BROKEN
STATUS_ALL = STATUS_STICKY | 0x7

ID_VALUE = 0x4C544D01


def default_zone_cols(rtl_path=None):
    if rtl_path is None:
        rtl_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "ltm.v")
    try:
        with open(rtl_path) as handle:
            match = re.search(r"parameter\s+ZONE_COLS\s*=\s*(\d+)", handle.read())
    except OSError:
        return 32
    return int(match.group(1)) if match else 32


# registers

def reset_registers(zone_cols):
    zone_w = 3840 // zone_cols
    zone_h = 135
    recip_x = 65536 // zone_w
    recip_y = 65536 // zone_h
    return {
        "CTRL": 0x00000003,
        "FRAME_SIZE": (2160 << 16) | 3840,
        "ZONE_SIZE": (zone_h << 16) | zone_w,
        "ZONE_RECIP": (recip_y << 16) | recip_x,
        "AVG_RECIP": (1 << 24) // (zone_w * zone_h),
        "LEVELS": 0x01000E00,
        "CLIP_COUNT": 0x00002066,
        "TONE": 0x02400400,
        "GAIN": 0x00022000,
    }


def field_of(value, low, width):
    return (value >> low) & ((1 << width) - 1)


@dataclass(frozen=True)
class Config:
    apply_en: int
    solve_en: int
    width: int
    height: int
    zone_w: int
    zone_h: int
    recip_x: int
    recip_y: int
    avg_recip: int
    bright_thr: int
    min_level: int
    clip_count: int
    dark_level: int
    lift_gain: int
    bright_weight: int
    gain_max: int
    slew_shift: int

    @classmethod
    def from_registers(cls, regs):
        return cls(
            apply_en=field_of(regs["CTRL"], 0, 1),
            solve_en=field_of(regs["CTRL"], 1, 1),
            width=field_of(regs["FRAME_SIZE"], 0, 12),
            height=field_of(regs["FRAME_SIZE"], 16, 12),
            zone_w=field_of(regs["ZONE_SIZE"], 0, 9),
            zone_h=field_of(regs["ZONE_SIZE"], 16, 8),
            recip_x=field_of(regs["ZONE_RECIP"], 0, 16),
            recip_y=field_of(regs["ZONE_RECIP"], 16, 16),
            avg_recip=field_of(regs["AVG_RECIP"], 0, 20),
            bright_thr=field_of(regs["LEVELS"], 0, 12),
            min_level=field_of(regs["LEVELS"], 16, 12),
            clip_count=field_of(regs["CLIP_COUNT"], 0, 24),
            dark_level=field_of(regs["TONE"], 0, 12),
            lift_gain=field_of(regs["TONE"], 16, 8),
            bright_weight=field_of(regs["TONE"], 24, 8),
            gain_max=field_of(regs["GAIN"], 0, 14),
            slew_shift=field_of(regs["GAIN"], 16, 3),
        )

    def conforms(self, zone_cols):
        return (self.width == zone_cols * self.zone_w and self.height == ZONE_ROWS * self.zone_h
                and self.zone_w >= 4 and self.zone_h >= 2)


def registers_from_fields(**fields):
    regs = {
        "CTRL": fields["apply_en"] | (fields["solve_en"] << 1),
        "FRAME_SIZE": fields["width"] | (fields["height"] << 16),
        "ZONE_SIZE": fields["zone_w"] | (fields["zone_h"] << 16),
        "ZONE_RECIP": fields["recip_x"] | (fields["recip_y"] << 16),
        "AVG_RECIP": fields["avg_recip"],
        "LEVELS": fields["bright_thr"] | (fields["min_level"] << 16),
        "CLIP_COUNT": fields["clip_count"],
        "TONE": fields["dark_level"] | (fields["lift_gain"] << 16) | (fields["bright_weight"] << 24),
        "GAIN": fields["gain_max"] | (fields["slew_shift"] << 16),
    }
    assert Config.from_registers(regs) == Config(**fields), "field out of range"
    return regs


# position

@dataclass
class Position:
    x: int = 0
    y: int = 0
    xz: int = 0
    yz: int = 0
    col: int = 0
    row: int = 0

    def advance(self, eol, config, zone_cols):
        if eol:
            self.x = 0
            self.xz = 0
            self.col = 0
            self.y = min(FULL, self.y + 1)
            if self.yz == config.zone_h - 1:
                self.yz = 0
                self.row = min(ZONE_ROWS - 1, self.row + 1)
            else:
                self.yz += 1
        else:
            self.x = min(FULL, self.x + 1)
            if self.xz == config.zone_w - 1:
                self.xz = 0
                self.col = min(zone_cols - 1, self.col + 1)
            else:
                self.xz += 1


# statistics

def zone_count_bits(zone_cols):
    pixels = (FULL // zone_cols) * (FULL // ZONE_ROWS)
    return (pixels * FULL).bit_length(), pixels.bit_length()


class Statistics:
    def __init__(self, zone_cols):
        self.zone_cols = zone_cols
        self.sum_bits, self.bright_bits = zone_count_bits(zone_cols)
        self.hist = [0] * BINS
        self.peaks = [0, 0, 0]
        zones = ZONE_ROWS * zone_cols
        self.sum = [0] * zones
        self.peak = [0] * zones
        self.bright = [0] * zones

    def count(self, rgb, row, col, bright_thr):
        m = max(rgb)
        self.hist[m >> 4] += 1
        self.peaks = [max(p, c) for p, c in zip(self.peaks, rgb)]
        zone = row * self.zone_cols + col
        self.sum[zone] = (self.sum[zone] + m) & ((1 << self.sum_bits) - 1)
        self.peak[zone] = max(self.peak[zone], m)
        if m >= bright_thr:
            self.bright[zone] = (self.bright[zone] + 1) & ((1 << self.bright_bits) - 1)


# solver

def white_level(hist, clip_count):
    total = 0
    for b in range(BINS - 1, -1, -1):
        total += hist[b]
        if total >= clip_count:
            return min(FULL, 16 * (b + 1))
    return 16


def current_target(peak, level, min_level):
    return max(min_level, min(level, peak))


def slew(current, target, shift):
    step = (target - current) >> shift
    if step == 0 and target > current:
        step = 1
    return current + step


def global_gain(currents, gain_max):
    return min(gain_max, (FULL * 4096) // max(*currents, 1))


def zone_gain(zone_sum, zone_peak, zone_bright, base, config):
    avg = min(FULL, (zone_sum * config.avg_recip) >> 24)
    lift = ((config.dark_level - avg) * config.lift_gain) >> 8 if avg < config.dark_level else 0
    dim = (zone_bright * config.bright_weight) >> 8
    gain = min(FULL, max(0, base + lift - dim))
    return min(gain, LIMIT[(zone_peak + 255) >> 8])


def knots_of(gain):
    return tuple(min(gain, LIMIT[k]) for k in range(KNOTS))


@dataclass
class SolveResult:
    level: int
    currents: tuple
    gain: int
    curves: list


def solve(stats, currents, config):
    level = white_level(stats.hist, config.clip_count)
    targets = [current_target(p, level, config.min_level) for p in stats.peaks]
    currents = tuple(slew(c, t, config.slew_shift) for c, t in zip(currents, targets))
    gain = global_gain(currents, config.gain_max)
    base = gain >> 2
    curves = [knots_of(zone_gain(s, p, b, base, config))
              for s, p, b in zip(stats.sum, stats.peak, stats.bright)]
    return SolveResult(level, currents, gain, curves)


# apply

def blend_weight(offset, recip):
    return min(255, (offset * recip) >> 8)


def curve_value(knots, m):
    i = m >> 8
    f = m & 255
    return (knots[i] * (256 - f) + knots[i + 1] * f + 128) >> 8


def mix(a, b, w):
    return (a * (256 - w) + b * w + 128) >> 8


def neighbours(position, config, zone_cols):
    if position.col == zone_cols - 1:
        col2, wx = position.col - 1, 0
    else:
        col2, wx = position.col + 1, blend_weight(position.xz, config.recip_x)
    if position.row == ZONE_ROWS - 1:
        row2, wy = ZONE_ROWS - 2, 0
    else:
        row2, wy = position.row + 1, blend_weight(position.yz, config.recip_y)
    return col2, wx, row2, wy


def pixel_gain(curves, rgb, position, config, zone_cols):
    if curves is None or not config.apply_en:
        return UNITY
    m = max(rgb)
    col2, wx, row2, wy = neighbours(position, config, zone_cols)
    row, col = position.row, position.col

    def q(r, c):
        return curve_value(curves[r * zone_cols + c], m)

    top = mix(q(row, col), q(row, col2), wx)
    bottom = mix(q(row2, col), q(row2, col2), wx)
    return mix(top, bottom, wy)


def scale(value, gain):
    return min(FULL, (value * gain + 512) >> 10)


# data path

@dataclass
class Frame:
    start: int
    counted: bool
    config: Config
    ended: bool = False
    lines_good: bool = True
    outcome: str = "open"
    end_time: int = None
    result: SolveResult = None


@dataclass
class Output:
    sof: int
    eol: int
    rgb: tuple
    exact: bool


@dataclass
class Event:
    time: int
    kind: str
    until: int = None


class Ltm:
    def __init__(self, zone_cols):
        self.zone_cols = zone_cols
        self.registers = reset_registers(zone_cols)
        self.received = Config.from_registers(self.registers)
        self.reset_core()

    def reset_core(self):
        self.active = None
        self.input_open = False
        self.time = -1
        self.position = Position()
        self.frame = None
        self.frames = []
        self.stats = None
        self.last_end = None
        self.currents = (FULL, FULL, FULL)
        self.gain = 4096
        self.level = FULL
        self.frame_count = 0
        self.curves = None
        self.pending = None
        self.sticky = 0
        self.late_possible = False
        self.strobes = [(FULL, FULL, FULL)]
        self.events = []

    # configuration and resets

    def write(self, name, value):
        self.registers[name] = value
        self.received = Config.from_registers(self.registers)

    def write_all(self, regs):
        for name in REGISTER_NAMES:
            self.write(name, regs[name])

    def preset(self):
        self.registers = reset_registers(self.zone_cols)
        self.received = Config.from_registers(self.registers)
        # a late write in flight at presetn may still land, so the mask stays
        self.sticky = 0

    def clear_sticky(self, mask=STATUS_STICKY):
        self.sticky &= ~mask
        if mask & STATUS_CURVE_LATE:
            self.late_possible = False

    # frame rules

    def end_frame(self, time, complete):
        frame = self.frame
        frame.ended = True
        frame.end_time = time
        self.last_end = time
        self.events.append(Event(time, "solve", time + VBLANK_MIN))
        if complete and frame.config.solve_en:
            if not frame.config.conforms(self.zone_cols):
                raise ValueError(f"frame at {frame.start}: complete with a configuration outside the rules")
            frame.outcome = "complete"
            self.run_solver(frame, time)
        else:
            frame.outcome = "broken"
            self.sticky |= STATUS_FRAME_BROKEN
            self.events.append(Event(time, "broken"))
        self.stats = None

    def run_solver(self, frame, time):
        result = solve(self.stats, self.currents, frame.config)
        frame.result = result
        self.currents = result.currents
        self.gain = result.gain
        self.level = result.level
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        self.pending = (time + VBLANK_MIN, result.curves)
        self.strobes.append(result.currents)

    def start_frame(self, time):
        if self.frame is not None and self.frame.counted and not self.frame.ended:
            self.end_frame(time, complete=False)
            counted = False
        elif self.last_end is None or time - self.last_end >= VBLANK_MIN:
            counted = True
        elif time - self.last_end <= SKIP_WINDOW:
            counted = False
        else:
            raise ValueError(f"frame start at {time} is {time - self.last_end} cycles after a frame end, "
                             "where skipping is not defined")
        if counted:
            self.active = self.received
            self.stats = Statistics(self.zone_cols)
        else:
            self.sticky |= STATUS_FRAME_SKIPPED
            self.events.append(Event(time, "skip"))
        self.frame = Frame(start=time, counted=counted, config=self.active)
        self.frames.append(self.frame)
        self.position = Position()

    def count_pixel(self, eol, rgb, time):
        frame = self.frame
        if frame is None or not frame.counted or frame.ended:
            return
        config = self.active
        position = self.position
        if position.x < config.width:
            self.stats.count(rgb, position.row, position.col, config.bright_thr)
        if eol != (position.x == config.width - 1):
            frame.lines_good = False
        if eol and position.y == config.height - 1:
            self.end_frame(time, complete=frame.lines_good)

    # curves in force

    def curves_for(self, time):
        exact = True
        if self.pending is not None:
            ready, curves = self.pending
            if time >= ready:
                self.curves = curves
                self.pending = None
            else:
                exact = False
                self.late_possible = True
                self.events.append(Event(time, "late"))
        return self.curves, exact

    # one stimulus line

    def pixel(self, gap, sof, eol, rgb):
        self.time += gap + 1
        time = self.time
        if sof:
            if not self.input_open:
                self.events.append(Event(time, "open"))
            self.input_open = True
            self.start_frame(time)
        if not self.input_open:
            return None

        position = self.position
        config = self.active
        curves, exact = self.curves_for(time)
        gain = pixel_gain(curves, rgb, position, config, self.zone_cols)
        out = Output(sof, eol, tuple(scale(c, gain) for c in rgb), exact)

        self.count_pixel(eol, rgb, time)
        position.advance(eol, config, self.zone_cols)
        return out

    # register view

    def status(self):
        value = self.sticky
        if self.curves is not None or self.pending is not None:
            value |= STATUS_CURVES_VALID
        if self.input_open:
            value |= STATUS_INPUT_OPEN
        mask = STATUS_ALL & ~(STATUS_CURVE_LATE if self.late_possible else 0)
        return value & mask, mask

    def read(self, name):
        if name == "ID":
            return ID_VALUE
        if name == "STATUS":
            return self.status()[0]
        if name == "FRAME_COUNT":
            return self.frame_count
        if name == "LS_CODE_RG":
            return self.currents[0] | (self.currents[1] << 16)
        if name == "LS_CODE_B":
            return self.currents[2] | (self.gain << 16)
        if name == "WHITE_LEVEL":
            return self.level
        return self.registers[name]


# command line

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def replay(case_dir):
    info = read_hex(os.path.join(case_dir, "info.hex"))
    stim = read_hex(os.path.join(case_dir, "stim.hex"))
    expect = read_hex(os.path.join(case_dir, "expect.hex"))
    frames = read_hex(os.path.join(case_dir, "frames.hex"))
    model = Ltm(info[1])
    errors = 0
    line = 0
    for n in range(info[3]):
        record = frames[16 * n:16 * n + 16]
        regs = dict(zip(REGISTER_NAMES, record[:9]))
        if record[10] & 1:
            model.preset()
        else:
            for name in REGISTER_NAMES:
                if n == 0 or regs[name] != model.registers[name]:
                    model.write(name, regs[name])
        for word in stim[line:line + record[9]]:
            rgb = ((word >> 24) & FULL, (word >> 12) & FULL, word & FULL)
            out = model.pixel(word >> 38, (word >> 37) & 1, (word >> 36) & 1, rgb)
            got = 0 if out is None else ((1 << 39) | (int(out.exact) << 38) | (out.sof << 37)
                                          | (out.eol << 36) | (out.rgb[0] << 24) | (out.rgb[1] << 12) | out.rgb[2])
            if got != expect[line]:
                errors += 1
                if errors <= 10:
                    print(f"line {line}: model {got:010X} file {expect[line]:010X}")
            line += 1
        if record[10] & 2:
            value, mask = model.status()
            seen = [(mask << 16) | value, model.frame_count, model.read("LS_CODE_RG"),
                    model.read("LS_CODE_B"), model.level]
            if seen != record[11:16]:
                errors += 1
                print(f"record {n}: model {[hex(v) for v in seen]} file {[hex(v) for v in record[11:16]]}")
            model.clear_sticky()
    print(f"{case_dir}: {line} pixels, {info[3]} records, {errors} mismatches")
    return errors


def main(argv=None):
    parser = argparse.ArgumentParser(description="Crinoline-LTM reference model")
    parser.add_argument("--zone-cols", type=int, default=None)
    sub = parser.add_subparsers(dest="command", required=True)
    sub.add_parser("registers", help="print the register reset values")
    sub.add_parser("limit", help="print the LIMIT table")
    replay_parser = sub.add_parser("replay", help="run a test case through the model and compare")
    replay_parser.add_argument("cases", nargs="+")
    args = parser.parse_args(argv)
    zone_cols = args.zone_cols or default_zone_cols()

    if args.command == "registers":
        regs = reset_registers(zone_cols)
        print(f"ID          0x000 {ID_VALUE:08X}")
        for name, offset in REGISTERS:
            print(f"{name:<11} 0x{offset:03X} {regs[name]:08X}")
        return 0
    if args.command == "limit":
        print(" ".join(str(v) for v in LIMIT))
        return 0
    return 1 if sum(replay(case) for case in args.cases) else 0


if __name__ == "__main__":
    sys.exit(main())
