#!/usr/bin/env python3
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ltm_model as ltm  # noqa: E402


def workload_config(**changes):
    fields = dict(
        apply_en=1, solve_en=1, width=192, height=48, zone_w=6, zone_h=3,
        recip_x=10922, recip_y=21845, avg_recip=932067,
        bright_thr=2800, min_level=512, clip_count=40,
        dark_level=1800, lift_gain=200, bright_weight=255,
        gain_max=8192, slew_shift=1,
    )
    fields.update(changes)
    return ltm.Config(**fields)


def tiny_registers(zone_cols=24, **changes):
    fields = dict(
        apply_en=1, solve_en=1, width=zone_cols * 4, height=32, zone_w=4, zone_h=2,
        recip_x=16384, recip_y=32768, avg_recip=0xFFFFF,
        bright_thr=3000, min_level=256, clip_count=6,
        dark_level=1500, lift_gain=128, bright_weight=200,
        gain_max=7000, slew_shift=2,
    )
    fields.update(changes)
    return ltm.registers_from_fields(**fields)


def run_frame(model, width, height, gap, value=2000, eol_at=None):
    outputs = []
    for y in range(height):
        for x in range(width):
            eol = x == width - 1 if eol_at is None else eol_at(x, y)
            outputs.append(model.pixel(gap if x == 0 and y == 0 else 0, int(x == 0 and y == 0), int(eol),
                                       (value, value // 2, value // 4)))
    return outputs


class Tables(unittest.TestCase):
    def test_limit(self):
        self.assertEqual(ltm.LIMIT, [4095] * 5 + [3276, 2730, 2340, 2047, 1820, 1638, 1489, 1365,
                                                 1260, 1170, 1092, 1023])

    def test_reset_values(self):
        expected = {
            32: (0x00870078, 0x01E50222, 0x0000040B),
            30: (0x00870080, 0x01E50200, 0x000003CA),
            24: (0x008700A0, 0x01E50199, 0x00000308),
        }
        for zone_cols, (zone_size, zone_recip, avg_recip) in expected.items():
            regs = ltm.reset_registers(zone_cols)
            self.assertEqual((regs["ZONE_SIZE"], regs["ZONE_RECIP"], regs["AVG_RECIP"]),
                             (zone_size, zone_recip, avg_recip))
            self.assertEqual(regs["FRAME_SIZE"], 0x08700F00)
            self.assertEqual(regs["LEVELS"], 0x01000E00)
            self.assertEqual(regs["GAIN"], 0x00022000)


class ZoneCounts(unittest.TestCase):
    def test_widths(self):
        self.assertEqual(ltm.zone_count_bits(32), (27, 15))
        self.assertEqual(ltm.zone_count_bits(30), (28, 16))
        self.assertEqual(ltm.zone_count_bits(24), (28, 16))

    def test_largest_zone_at_24_columns(self):
        stats = ltm.Statistics(24)
        for _ in range(170 * 255):
            stats.count((4095, 4095, 4095), 0, 0, 0)
        self.assertEqual(stats.sum[0], 170 * 255 * 4095)
        self.assertEqual(stats.bright[0], 170 * 255)


class Solver(unittest.TestCase):
    def test_white_level(self):
        hist = [0] * 256
        self.assertEqual(ltm.white_level(hist, 0), 4095)
        self.assertEqual(ltm.white_level(hist, 1), 16)
        hist[200] = 5
        hist[250] = 3
        self.assertEqual(ltm.white_level(hist, 3), 16 * 251)
        self.assertEqual(ltm.white_level(hist, 4), 16 * 201)
        self.assertEqual(ltm.white_level(hist, 9), 16)

    def test_slew(self):
        self.assertEqual(ltm.slew(4095, 3000, 1), 3547)
        self.assertEqual(ltm.slew(1000, 1003, 2), 1001)
        self.assertEqual(ltm.slew(1003, 1000, 2), 1002)
        self.assertEqual(ltm.slew(1024, 256, 3), 928)
        self.assertEqual(ltm.slew(4095, 512, 0), 512)

    def test_slew_rise(self):
        # rises below 2^shift step by one code
        for shift in (1, 2, 3, 5, 7):
            top = (1 << shift) - 1
            self.assertEqual(ltm.slew(1000, 1001, shift), 1001)
            self.assertEqual(ltm.slew(1000, 1000 + top, shift), 1001)
            self.assertEqual(ltm.slew(0, top, shift), 1)
            self.assertEqual(ltm.slew(4095 - top, 4095, shift), 4096 - top)
            self.assertEqual(ltm.slew(1000, 1000 + (1 << shift), shift), 1001)
            self.assertEqual(ltm.slew(1000, 1000 + 2 * (1 << shift), shift), 1002)

        # shift 0, falling and equal codes as before
        self.assertEqual(ltm.slew(1000, 1001, 0), 1001)
        self.assertEqual(ltm.slew(1000, 3048, 0), 3048)
        self.assertEqual(ltm.slew(0, 4095, 0), 4095)
        for shift in range(8):
            self.assertEqual(ltm.slew(1000, 1000, shift), 1000)
            self.assertEqual(ltm.slew(0, 0, shift), 0)
            self.assertEqual(ltm.slew(4095, 4095, shift), 4095)
            self.assertEqual(ltm.slew(1001, 1000, shift), 1000)
            self.assertEqual(ltm.slew(1000 + (1 << shift), 1000, shift), 1000 + (1 << shift) - 1)
        self.assertEqual(ltm.slew(4095, 0, 0), 0)
        self.assertEqual(ltm.slew(4095, 0, 7), 4063)
        self.assertEqual(ltm.slew(1127, 1000, 7), 1126)
        self.assertEqual(ltm.slew(1000, 1127, 7), 1001)
        self.assertEqual(ltm.slew(1000, 1128, 7), 1001)
        self.assertEqual(ltm.slew(1000, 1256, 7), 1002)

    def test_slew_reaches_target(self):
        for shift in range(8):
            for start, target in ((1000, 1001), (1000, 1000 + (1 << shift) - 1), (1000, 1300), (300, 0)):
                current = start
                for _ in range(abs(target - start)):
                    current = ltm.slew(current, target, shift)
                self.assertEqual(current, target)

    def test_targets_and_gain(self):
        self.assertEqual(ltm.current_target(3890, 3872, 512), 3872)
        self.assertEqual(ltm.current_target(100, 3872, 512), 512)
        self.assertEqual(ltm.global_gain((3547, 3000, 2000), 8192), 4728)
        self.assertEqual(ltm.global_gain((1000, 900, 10), 8192), 8192)
        self.assertEqual(ltm.global_gain((4095, 4095, 4095), 16383), 4096)
        self.assertEqual(ltm.global_gain((0, 0, 0), 16383), 16383)

    def test_zone_knots(self):
        # sum of 18 pixels at 500, 3 bright, peak 2100, base gain 1182
        config = workload_config()
        gain = ltm.zone_gain(9000, 2100, 3, 1182, config)
        self.assertEqual(gain, 1820)
        self.assertEqual(ltm.knots_of(gain), (1820,) * 10 + (1638, 1489, 1365, 1260, 1170, 1092, 1023))
        self.assertEqual(ltm.zone_gain(9000, 200, 3, 1182, config), 1182 + 1016 - 2)
        self.assertEqual(ltm.zone_gain(18 * 3000, 3000, 18, 1182, config), 1182 - 17)
        self.assertEqual(ltm.zone_gain(0, 0, 0, 4095, config), 4095)
        self.assertEqual(ltm.zone_gain(0, 0, 8, 5, workload_config(dark_level=0)), 0)


class Apply(unittest.TestCase):
    def setUp(self):
        self.zone_cols = 32
        self.config = workload_config()
        flat = [(1024,) * 17] * (16 * self.zone_cols)
        self.curves = list(flat)
        self.curves[1] = (2048,) * 17
        self.curves[self.zone_cols + 1] = tuple(min(4095, 256 * k) for k in range(17))

    def test_curve_value(self):
        ramp = self.curves[self.zone_cols + 1]
        self.assertEqual(ltm.curve_value(ramp, 1000), 1000)
        self.assertEqual(ltm.curve_value(ramp, 4095), 4094)
        self.assertEqual(ltm.curve_value((1024,) * 17, 4095), 1024)

    def test_pixel_gain(self):
        position = ltm.Position(x=3, y=1, xz=3, yz=1, col=0, row=0)
        self.assertEqual(ltm.neighbours(position, self.config, self.zone_cols), (1, 127, 1, 85))
        gain = ltm.pixel_gain(self.curves, (1000, 600, 300), position, self.config, self.zone_cols)
        self.assertEqual(gain, 1359)
        self.assertEqual([ltm.scale(c, gain) for c in (1000, 600, 300)], [1327, 796, 398])

    def test_edges(self):
        corner = ltm.Position(x=191, y=47, xz=5, yz=2, col=31, row=15)
        self.assertEqual(ltm.neighbours(corner, self.config, self.zone_cols), (30, 0, 14, 0))
        saturated = workload_config(recip_x=0xFFFF, recip_y=0xFFFF)
        inner = ltm.Position(x=2, y=2, xz=2, yz=2, col=0, row=0)
        self.assertEqual(ltm.neighbours(inner, saturated, self.zone_cols), (1, 255, 1, 255))

    def test_unity(self):
        position = ltm.Position()
        self.assertEqual(ltm.pixel_gain(None, (4095, 1, 0), position, self.config, self.zone_cols), 1024)
        off = workload_config(apply_en=0)
        self.assertEqual(ltm.pixel_gain(self.curves, (4095, 1, 0), position, off, self.zone_cols), 1024)
        self.assertEqual(ltm.scale(4095, 4095), 4095)
        self.assertEqual(ltm.scale(1, 1024), 1)


class Position(unittest.TestCase):
    def test_saturation(self):
        config = ltm.Config.from_registers(tiny_registers())
        position = ltm.Position()
        for _ in range(100):
            position.advance(0, config, 24)
        self.assertEqual((position.x, position.xz, position.col), (100, 0, 23))
        for _ in range(40):
            position.advance(1, config, 24)
        self.assertEqual((position.x, position.y, position.yz, position.row), (0, 40, 0, 15))


class Frames(unittest.TestCase):
    def setUp(self):
        self.model = ltm.Ltm(24)
        self.model.write_all(tiny_registers())

    def test_closed_until_sof(self):
        self.assertIsNone(self.model.pixel(0, 0, 1, (5, 5, 5)))
        self.assertEqual(self.model.status()[0], 0)
        out = self.model.pixel(0, 1, 0, (5, 6, 7))
        self.assertEqual((out.sof, out.rgb, out.exact), (1, (5, 6, 7), True))

    def test_complete_then_new_curves(self):
        outputs = run_frame(self.model, 96, 32, 2048)
        self.assertTrue(all(o.rgb == (2000, 1000, 500) for o in outputs))
        frame = self.model.frames[0]
        self.assertEqual(frame.outcome, "complete")
        # peaks (2000, 1000, 500), white level 2016, slew by a quarter from 4095
        self.assertEqual(self.model.currents, (3571, 3321, 3196))
        self.assertEqual(self.model.gain, 16773120 // 3571)
        self.assertEqual(self.model.strobes[-1], (3571, 3321, 3196))
        outputs = run_frame(self.model, 96, 32, ltm.VBLANK_MIN - 1)
        self.assertTrue(all(o.exact for o in outputs))
        self.assertNotEqual(outputs[0].rgb, (2000, 1000, 500))
        self.assertEqual(self.model.frame_count, 2)

    def test_skip_and_broken(self):
        run_frame(self.model, 96, 32, 2048)
        skipped = run_frame(self.model, 96, 1, 63)
        self.assertFalse(self.model.frames[1].counted)
        self.assertFalse(any(o.exact for o in skipped))
        value, mask = self.model.status()
        self.assertEqual(value, ltm.STATUS_FRAME_SKIPPED | ltm.STATUS_INPUT_OPEN | ltm.STATUS_CURVES_VALID)
        self.assertEqual(mask & ltm.STATUS_CURVE_LATE, 0)
        self.model.clear_sticky()
        run_frame(self.model, 96, 32, ltm.VBLANK_MIN, eol_at=lambda x, y: x == 95 or (y == 3 and x == 10))
        self.assertEqual(self.model.frames[2].outcome, "broken")
        self.assertEqual(self.model.frame_count, 1)
        self.assertEqual(self.model.status()[0] & ltm.STATUS_STICKY, ltm.STATUS_FRAME_BROKEN)

    def test_run_on_line_not_counted(self):
        run_frame(self.model, 96, 32, 2048, eol_at=lambda x, y: x == 95 and y != 4)
        self.assertEqual(self.model.frames[0].outcome, "open")
        self.assertEqual(sum(self.model.stats.hist), 96 * 31)

    def test_undefined_start(self):
        run_frame(self.model, 96, 32, 2048)
        with self.assertRaises(ValueError):
            self.model.pixel(1000, 1, 0, (0, 0, 0))

    def test_solve_disabled(self):
        self.model.write("CTRL", 1)
        run_frame(self.model, 96, 32, 2048)
        self.assertEqual(self.model.frames[0].outcome, "broken")
        self.assertEqual(self.model.strobes, [(4095, 4095, 4095)])
        self.assertEqual(self.model.status()[0] & ltm.STATUS_CURVES_VALID, 0)

    def test_preset_takes_defaults_at_next_counted_frame(self):
        run_frame(self.model, 96, 32, 2048)
        self.model.preset()
        self.assertEqual(self.model.active.width, 96)
        self.model.pixel(ltm.VBLANK_MIN, 1, 1, (0, 0, 0))
        self.assertEqual(self.model.active.width, 3840)
        self.assertEqual(self.model.frame_count, 1)


if __name__ == "__main__":
    unittest.main()
