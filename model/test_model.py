#!/usr/bin/env python3
"""Self-checks of the reference model against the worked examples of the specification."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from hdr_model import (  # noqa: E402
    CONTROL, FRAME_NOT_FITTED, GAINS_LATE, HG, LG, NOMINAL, OV, SMOOTH_SHIFT, ZONE, Config, HdrMerge, LaneFront,
    Time, UnsupportedStep, blend, filter_weight, in_band, lane_back, ov_gain, solve_ratio, zone_of,
)

# Pulsed LED seen by OV only (Merge arithmetic, example)
LED_GAIN = 0x0400
LED_RATIO = 0x1000
LED_CODES = (100, 25, 125)
LED_PIXEL = 8000

# Lamp over part of a zone (Ratio fitting, example)
LAMP_NOMINAL_RATIO = 0x0400
LAMP_BACKGROUND = (800, 200)
LAMP_PIXEL = (800, 3000)
LAMP_PIXELS = 100
LAMP_FITTED_RATIO = 0x0400

# Blend of captures that differ, so that any leak of another capture shows
BLEND_HG, BLEND_LG, BLEND_OV = 1000, 5000, 12863

# Saturated HG under two dark rows
EDGE_RAW_WEIGHT = 150
EDGE_ROWS_ABOVE = 0


class MergeExamples(unittest.TestCase):

    def test_pulsed_led_gives_scaled_ov(self):
        g_ov = ov_gain(LED_GAIN, LED_RATIO)
        self.assertEqual(g_ov, 0x4000)
        front = LaneFront(Config.reset(), 0, LED_GAIN, g_ov, *LED_CODES)
        self.assertEqual((front.s_lg, front.s_ov), (100, 8000))
        self.assertEqual(front.thr_lo, 1036)
        self.assertTrue(front.fail_lo)
        for weight in (0, 64, 128, 200, 255):
            self.assertEqual(lane_back(front, weight, True)[0], LED_PIXEL)

    def test_code_255_is_ov_alone(self):
        self.assertEqual(blend(BLEND_HG, BLEND_LG, BLEND_OV, 255), BLEND_OV)
        self.assertNotEqual(blend(BLEND_HG, BLEND_LG, BLEND_OV, 254), BLEND_OV)

    def test_code_128_is_lg_alone(self):
        self.assertEqual(blend(BLEND_HG, BLEND_LG, BLEND_OV, 128), BLEND_LG)
        self.assertNotEqual(blend(BLEND_HG, BLEND_LG, BLEND_OV, 127), BLEND_LG)

    def test_hg_saturation_floor_under_dark_rows(self):
        w_f = filter_weight(EDGE_RAW_WEIGHT, EDGE_ROWS_ABOVE, EDGE_ROWS_ABOVE)
        self.assertEqual(w_f, 75)
        config = Config.reset()
        front = LaneFront(config, 0, 0x0400, 0x4000, 4095, 1200, 75)
        self.assertTrue(front.hg_sat)
        pixel, w_used, fallback = lane_back(front, w_f, True)
        self.assertEqual((pixel, w_used, fallback), (front.s_lg, 128, False))

    def test_default_zones_are_equal(self):
        counts = [0] * 64
        for row in range(0, 1536, 8):
            for beat in range(480):
                counts[zone_of(row, beat, 60, 192)] += 1
        self.assertEqual(set(counts), {1536 // 8 * 480 // 64})


class FitExamples(unittest.TestCase):

    def test_lamp_band(self):
        lg, ov = LAMP_PIXEL
        self.assertFalse(in_band(lg, ov, LAMP_NOMINAL_RATIO, 64))
        lg, ov = LAMP_BACKGROUND
        self.assertTrue(in_band(lg, ov, LAMP_NOMINAL_RATIO, 64))

    def test_lamp_zone_fits_four(self):
        """One row of zone 0 through the fitter and the solver, with no smoothing."""
        model = HdrMerge(fit_lanes=4)
        model.write(NOMINAL, LAMP_NOMINAL_RATIO << 16 | 0x0400, None)
        model.write(SMOOTH_SHIFT, 0, None)
        model.write(CONTROL, 1, None)
        model.write(ZONE, 0x0002_0040, None)
        model.update(Time(1000, 1000))

        background_lg, background_ov = LAMP_BACKGROUND
        lamp_lg, lamp_ov = LAMP_PIXEL
        beats = 64
        lamp_beats = LAMP_PIXELS // 4
        cycle = 2000
        for capture in (HG, LG, OV):
            for beat in range(beats):
                lamp = capture == OV and beat < lamp_beats
                code = {HG: 4 * background_lg, LG: background_lg, OV: lamp_ov if lamp else background_ov}[capture]
                model.beat(Time(cycle, cycle), capture, [code] * 4, sol=beat == 0, eol=beat == beats - 1,
                           sof=capture == HG and beat == 0, eof=capture == OV and beat == beats - 1)
                cycle += 1
        model.wait_solver(Time(cycle, cycle))
        self.assertEqual(lamp_lg, background_lg)
        for channel in range(2):
            self.assertEqual(model.tables[1][channel] >> 16, LAMP_FITTED_RATIO)


class FetchExamples(unittest.TestCase):
    """First OV beats of a row at and under the fetch's bound (Ratio fetch).

    Zones are 16 beats by 2 rows, and table entry 4 * zone + channel holds G_LG = 0x0400 plus its address,
    so a lane's gain minus 0x0400 names the entry that it merged with."""

    BEATS = 16
    FULL_ROW = ((0, HG, BEATS), (0, LG, BEATS), (0, OV, BEATS))
    ONE_BEAT_ROW = ((3, HG, 1), (0, LG, 1), (0, OV, 1))

    def last_row_gains(self, *rows):
        """Drives rows of (idle cycles before, capture, beats) reads and returns the table entries that
        the last row's first beat merged with, and GAINS_LATE."""
        model = HdrMerge(trace=True)
        model.write(CONTROL, 2, None)
        model.write(ZONE, 0x0002_0010, None)
        model.update(Time(100, 100))
        model.tables[0] = [0x1000_0400 + entry for entry in range(256)]
        model.valid[0] = True

        cycle = 1000
        for row, reads in enumerate(rows):
            for index, (idle, capture, beats) in enumerate(reads):
                cycle += idle
                for beat in range(beats):
                    model.beat(Time(cycle, cycle), capture, [500, 501, 502, 503], sol=beat == 0,
                               eol=beat == beats - 1, sof=row == 0 and index == 0 and beat == 0)
                    cycle += 1
        last = len(rows) - 1
        first = [entry for entry in model.trace if entry["row"] == last and entry["beat"] == 0]
        return [entry["g_lg"] - 0x0400 for entry in first], bool(model.sticky & GAINS_LATE)

    def spaced_row(self, spacing):
        return ((0, HG, 1), (0, LG, spacing - 2), (0, OV, self.BEATS))

    # Row 0 takes entries 0 and 1 (zone 0, channels 0 and 1), row 1 entries 2 and 3, row 2 entries 32 and 33
    # (zone 8) and row 5 entries 66 and 67 (zone 16)

    def test_five_cycles_is_in_time(self):
        self.assertEqual(self.last_row_gains(self.FULL_ROW, self.spaced_row(5)), ([2, 3, 2, 3], False))

    def test_four_cycles_leaves_odd_lanes_on_row_zero(self):
        self.assertEqual(self.last_row_gains(self.FULL_ROW, self.spaced_row(4)), ([2, 1, 2, 1], True))

    def test_three_cycles_leaves_both_on_row_zero(self):
        self.assertEqual(self.last_row_gains(self.FULL_ROW, self.spaced_row(3)), ([0, 1, 0, 1], True))

    def test_short_ov_reads_keep_the_rule(self):
        one_beat = ((0, HG, self.BEATS), (0, LG, self.BEATS), (0, OV, 1))
        two_beats = ((0, HG, 2), (0, LG, 3), (0, OV, 2))
        rows = (self.FULL_ROW, one_beat, two_beats, self.ONE_BEAT_ROW, ((5, OV, 1),), self.spaced_row(6))
        self.assertEqual(self.last_row_gains(*rows), ([66, 67, 66, 67], False))

    def test_one_beat_reads_at_six_cycles(self):
        rows = [self.FULL_ROW] + [((0, HG, 1), (0, LG, 1), (3, OV, 1))] * 5
        self.assertEqual(self.last_row_gains(*rows), ([66, 67, 66, 67], False))

    def test_repeat_fetch_after_the_row_change_leaves_the_flag_clear(self):
        # Row 1's repeat fetch writes its entries at p + 5 and p + 6, after the row change at p + 4
        self.assertEqual(self.last_row_gains(self.FULL_ROW, self.ONE_BEAT_ROW, self.spaced_row(3)),
                         ([2, 3, 2, 3], True))
        self.assertEqual(self.last_row_gains(self.FULL_ROW, self.ONE_BEAT_ROW, self.spaced_row(4)),
                         ([32, 3, 32, 3], True))


class FrameStartExamples(unittest.TestCase):
    """Frame starts just after a pixel reset, one cycle after rd_eof with a table swap, and at a solve's end.

    Zones are 16 beats by 2 rows; the fitted frames have 2 rows of 16-beat reads."""

    BEATS = 16

    def loaded_model(self, control, outcomes=None):
        model = HdrMerge(solve_end_outcomes=outcomes)
        model.write(CONTROL, control, None)
        model.write(ZONE, 0x0002_0010, None)
        model.update(Time(100, 100))
        return model

    def drive(self, model, cycle, reads, sof=True, eof=True):
        """Rows of (HG, LG, OV) read lengths from `cycle` on; returns the next cycle."""
        for row, lengths in enumerate(reads):
            for capture, beats in zip((HG, LG, OV), lengths):
                for beat in range(beats):
                    last = beat == beats - 1
                    model.beat(Time(cycle, cycle), capture, [800, 801, 802, 803], sol=beat == 0, eol=last,
                               sof=sof and row == 0 and capture == HG and beat == 0,
                               eof=eof and row == len(reads) - 1 and capture == OV and last)
                    cycle += 1
        return cycle

    def test_rd_sof_held_in_reset_is_discarded(self):
        # pix_rst_n low for 2 edges from the step at cycle 1000: the beats of cycles 1003 and 1004 are
        # sampled while the synchronizer still holds the pixel side in reset
        model = self.loaded_model(0)
        model.pixel_reset(Time(1000, 1000), 2)
        frames = model.frame_count
        self.drive(model, 1003, [(self.BEATS,) * 3] * 2)
        self.assertEqual(model.frame_count, frames)
        self.assertFalse(model.merging)

    def test_swap_one_cycle_after_a_one_beat_ov_read(self):
        # The second frame starts during the first one's solve, which ends after its row 0. The swap at the
        # beat after its one-beat OV read clears the flags only after that beat has loaded the lanes.
        model = self.loaded_model(3)
        cycle = self.drive(model, 1000, [(self.BEATS,) * 3] * 2)
        cycle = self.drive(model, cycle, [(self.BEATS,) * 3], eof=False)
        model.wait_solver(Time(cycle, cycle))
        cycle = self.drive(model, cycle + 20000, [(self.BEATS, self.BEATS, 1)], sof=False)
        self.assertTrue(model.ready)
        self.drive(model, cycle, [(self.BEATS,) * 3] * 2)
        self.assertFalse(model.ready)
        self.assertFalse(model.sticky & GAINS_LATE)

    def frame_at_solve_end(self, offset, outcomes=None):
        model = self.loaded_model(3, outcomes)
        cycle = self.drive(model, 1000, [(self.BEATS,) * 3] * 2)
        model.frame_at_solve_end(offset)
        active = model.active
        self.drive(model, cycle + 10000 + offset, [(self.BEATS,) * 3] * 2)
        return model.active != active, not model.sticky & FRAME_NOT_FITTED

    def test_frame_start_at_a_solve_end(self):
        self.assertEqual(self.frame_at_solve_end(-5), (False, False))
        self.assertEqual(self.frame_at_solve_end(5), (True, True))
        self.assertEqual(self.frame_at_solve_end(-2, [True]), (True, True))
        self.assertEqual(self.frame_at_solve_end(-2, [False]), (False, False))
        with self.assertRaises(UnsupportedStep):
            self.frame_at_solve_end(-2)


class SolverExamples(unittest.TestCase):

    def test_keep_rule(self):
        self.assertEqual(solve_ratio(90 * 360, 90 * 90, 0x0500, 10000, 1, 0x100, 0x4000), 0x0500)
        self.assertEqual(solve_ratio(0, 0, 0x0123, 0, 1, 0x100, 0x4000), 0x0123)

    def test_quotient_saturates_before_smoothing(self):
        self.assertEqual(solve_ratio(3900 * 14, 14 * 14, 0x0400, 16, 1, 0x0100, 0xFFFF), 33279)

    def test_kept_ratio_is_not_clamped(self):
        self.assertEqual(solve_ratio(0, 0, 0x0080, 4096, 2, 0x0100, 0x2000), 0x0080)


if __name__ == "__main__":
    unittest.main()
