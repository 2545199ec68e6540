"""Bit-accurate reference model of hdr_merge at the level of readout beats and register transfers."""

PIXEL_MAX = (1 << 20) - 1
MASK64 = (1 << 64) - 1
HG, LG, OV = 0, 1, 2
READ_BEATS = 512

# Registers
UPDATE = 0x000
STATUS = 0x004
STICKY = 0x008
SOLVE_CYCLES = 0x00C
CONTROL = 0x040
BLACK = 0x080
SAT_HG = 0x0C0
SAT_LG = 0x0C4
FLOOR_LG = 0x0C8
FLOOR_OV = 0x0CC
THR_HL_BASE = 0x0D0
THR_HL_SLOPE = 0x0D4
THR_LO_BASE = 0x0D8
THR_LO_SLOPE = 0x0DC
RAMP_A_START = 0x0E0
RAMP_A_SLOPE = 0x0E4
RAMP_B_START = 0x0E8
RAMP_B_SLOPE = 0x0EC
SMOOTH_SHIFT = 0x0F0
ENERGY_FLOOR = 0x0F4
GAIN_LIMITS = 0x0F8
RATIO_LIMITS = 0x0FC
NOMINAL = 0x100
FIT_BAND = 0x104
ZONE = 0x108
BAYER_PHASE = 0x10C

# Sticky bits
SEGMENT_DROPPED = 1 << 0
FRAME_NOT_FITTED = 1 << 1
RELOADED = 1 << 2
ORDER_ERROR = 1 << 3
READ_TOO_LONG = 1 << 4
GAINS_LATE = 1 << 5

# Status bits
STATUS_ACTIVE = 1 << 0
STATUS_VALID_SHIFT = 1
STATUS_READY = 1 << 3
STATUS_BUSY = 1 << 4
STATUS_LOADED = 1 << 5

# Pixel-side timing
FLUSH_CYCLES = 12
BANK_CLEAR_CYCLES = 512
SOLVE_MIN_CYCLES = 2000
SOLVE_MAX_CYCLES = 23040
RELOAD_CYCLES = 200
RESET_SYNC_EDGES = 2
SOLVE_END_OPEN = 4

# Ratio fetch timing, in edges
FETCH_WRITE = 6
LOAD_DELAY = 4
ROW_CLEAR = 4
SWAP_CLEAR = 2


def black_address(capture, channel):
    return BLACK + 4 * (4 * capture + channel)


# Configuration registers: reset value and writable bits
CONFIG_REGISTERS = {
    CONTROL: (0x3, 0x3),
    SAT_HG: (4000, 0xFFF),
    SAT_LG: (4000, 0xFFF),
    FLOOR_LG: (64, 0xFFF),
    FLOOR_OV: (16, 0xFFF),
    THR_HL_BASE: (256, 0xFFFFF),
    THR_HL_SLOPE: (16, 0xFF),
    THR_LO_BASE: (1024, 0xFFFFF),
    THR_LO_SLOPE: (32, 0xFF),
    RAMP_A_START: (2048, 0xFFFFF),
    RAMP_A_SLOPE: (256, 0xFFF),
    RAMP_B_START: (32768, 0xFFFFF),
    RAMP_B_SLOPE: (16, 0xFFF),
    SMOOTH_SHIFT: (2, 0x7),
    ENERGY_FLOOR: (4096, 0xFFFFFFFF),
    GAIN_LIMITS: (0x2000_0100, 0xFFFFFFFF),
    RATIO_LIMITS: (0x4000_0100, 0xFFFFFFFF),
    NOMINAL: (0x1000_0400, 0xFFFFFFFF),
    FIT_BAND: (64, 0xFF),
    ZONE: (0x00C0_003C, 0x07FF_01FF),
    BAYER_PHASE: (0, 0x3),
}
for _capture in range(3):
    for _channel in range(4):
        CONFIG_REGISTERS[black_address(_capture, _channel)] = (0, 0xFFF)


class TimingAmbiguity(Exception):
    """Raised when a decision depends on the unknown length of a register transfer or wait."""


class UnsupportedStep(Exception):
    """Raised for a script step whose outcome the specification leaves open."""


class Time:
    """Cycle of an event as a range: the script's untimed steps (AHB transfers, waits) have unknown length."""

    def __init__(self, low, high):
        self.low = low
        self.high = high

    def __repr__(self):
        return f"Time({self.low}, {self.high})"

    def plus(self, cycles):
        return Time(self.low + cycles, self.high + cycles)


def at_least(earlier, later, cycles, what):
    """True when later comes at least `cycles` after earlier, False when it surely comes sooner."""
    low = later.low - earlier.low
    high = later.high - earlier.high
    if low >= cycles:
        return True
    if high < cycles:
        return False
    raise TimingAmbiguity(f"{what}: {low} to {high} cycles against {cycles}")


def compare(earlier, later, what):
    """Sign of later minus earlier (-1, 0 or 1), or TimingAmbiguity when the script leaves it open."""
    low = later.low - earlier.low
    high = later.high - earlier.high
    if low == high:
        return (low > 0) - (low < 0)
    if low > 0:
        return 1
    if high < 0:
        return -1
    raise TimingAmbiguity(f"{what}: {low} to {high} cycles apart")


def clamp(value, low, high):
    return min(max(value, low), high)


def signed64(value):
    value &= MASK64
    return value - (1 << 64) if value >> 63 else value


def channel_of(row, lane, phase):
    return 2 * ((row & 1) ^ (phase >> 1 & 1)) + ((lane & 1) ^ (phase & 1))


def zone_of(row, beat, zone_width, zone_height):
    return 8 * min(7, row // zone_height) + min(7, beat // zone_width)


def ov_gain(g_lg, r_ov):
    return min(0xFFFF, (g_lg * r_ov) >> 8)


class Config:
    """Decoded configuration fields, as held by the pixel-side shadow."""

    def __init__(self, registers):
        control = registers[CONTROL]
        self.fit_enable = bool(control & 1)
        self.table_enable = bool(control & 2)
        self.black = [[registers[black_address(c, ch)] for ch in range(4)] for c in range(3)]
        self.sat_hg = registers[SAT_HG]
        self.sat_lg = registers[SAT_LG]
        self.floor_lg = registers[FLOOR_LG]
        self.floor_ov = registers[FLOOR_OV]
        self.thr_hl_base = registers[THR_HL_BASE]
        self.thr_hl_slope = registers[THR_HL_SLOPE]
        self.thr_lo_base = registers[THR_LO_BASE]
        self.thr_lo_slope = registers[THR_LO_SLOPE]
        self.ramp_a_start = registers[RAMP_A_START]
        self.ramp_a_slope = registers[RAMP_A_SLOPE]
        self.ramp_b_start = registers[RAMP_B_START]
        self.ramp_b_slope = registers[RAMP_B_SLOPE]
        self.smooth_shift = registers[SMOOTH_SHIFT]
        self.energy_floor = registers[ENERGY_FLOOR]
        self.gain_min = registers[GAIN_LIMITS] & 0xFFFF
        self.gain_max = registers[GAIN_LIMITS] >> 16
        self.ratio_min = registers[RATIO_LIMITS] & 0xFFFF
        self.ratio_max = registers[RATIO_LIMITS] >> 16
        self.nominal_gain = registers[NOMINAL] & 0xFFFF
        self.nominal_ratio = registers[NOMINAL] >> 16
        self.fit_band = registers[FIT_BAND]
        self.zone_width = registers[ZONE] & 0x1FF
        self.zone_height = registers[ZONE] >> 16
        self.bayer_phase = registers[BAYER_PHASE]

    @classmethod
    def reset(cls):
        return cls({address: reset for address, (reset, _) in CONFIG_REGISTERS.items()})


# Merge arithmetic

class LaneFront:
    """Everything a lane knows about one pixel before the weight filter."""

    def __init__(self, config, channel, g_lg, g_ov, hg_raw, lg_raw, ov_raw):
        self.hg = hg_raw - config.black[HG][channel]
        self.lg = lg_raw - config.black[LG][channel]
        self.ov = ov_raw - config.black[OV][channel]
        self.hg_sat = hg_raw >= config.sat_hg
        self.lg_sat = lg_raw >= config.sat_lg

        self.s_lg = (self.lg * g_lg) >> 8
        self.s_ov = (self.ov * g_ov) >> 8
        self.level = clamp(self.s_lg, 0, PIXEL_MAX)

        w_a = min(128, (max(0, self.level - config.ramp_a_start) * config.ramp_a_slope) >> 12)
        w_b = min(127, (max(0, self.level - config.ramp_b_start) * config.ramp_b_slope) >> 12)
        self.w_raw = w_a + w_b

        self.thr_hl = config.thr_hl_base + ((self.level * config.thr_hl_slope) >> 8)
        self.thr_lo = config.thr_lo_base + ((self.level * config.thr_lo_slope) >> 8)
        self.fail_hl = not self.hg_sat and not self.lg_sat and abs(self.hg - self.s_lg) > self.thr_hl
        self.fail_lo = not self.lg_sat and abs(self.s_lg - self.s_ov) > self.thr_lo


def filter_weight(w_raw, w_previous, w_before):
    return (2 * w_raw + w_previous + w_before) >> 2


def blend(hg, s_lg, s_ov, w_f):
    if w_f <= 128:
        return (hg * (128 - w_f) + s_lg * w_f) >> 7
    v = 128 if w_f == 255 else w_f - 128
    return (s_lg * (128 - v) + s_ov * v) >> 7


def lane_back(front, w_f, written):
    """Saturation floors, fallback and blend; returns the pixel and the weight actually used."""
    if front.hg_sat:
        w_f = max(w_f, 128)
    if front.lg_sat:
        w_f = 255
    fallback = front.fail_hl or front.fail_lo or not written
    out = front.s_ov if fallback else blend(front.hg, front.s_lg, front.s_ov, w_f)
    return clamp(out, 0, PIXEL_MAX), w_f, fallback


# Fitting and solving

def in_band(reference, other, nominal, band):
    expected = other * nominal
    return abs(256 * reference - expected) * 256 <= expected * band


def solve_ratio(product, square, previous, energy_floor, shift, low, high):
    product = signed64(product)
    square = signed64(square)
    if square <= max(energy_floor, 1):
        return previous
    quotient = 0 if product <= 0 else min(0xFFFF, (256 * product) // square)
    smoothed = previous + ((quotient - previous) >> shift)
    return clamp(smoothed, low, high)


class FabricRegisters:
    """Register file on hclk, with the dirty flag."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {address: reset for address, (reset, _) in CONFIG_REGISTERS.items()}
        self.dirty = False

    def write(self, address, data):
        if address not in CONFIG_REGISTERS:
            return
        data &= CONFIG_REGISTERS[address][1]
        if address == ZONE:
            width = max(16, data & 0x1FF)
            height = max(2, data >> 16 & 0x7FF)
            data = height << 16 | width
        self.values[address] = data
        self.dirty = True


class RowGainSet:
    """Row set of the ratio fetch: one entry per column parity, its valid flag, and the events still to land.

    An entry is (G_LG, R_OV) as fetched, None where no fetch has written it since a pixel
    reset, or "open" where the specification does not say what it holds. The flag is True, False or "open"."""

    def __init__(self):
        # The row gain registers have no reset, so their entries are unknown
        self.entries = [None, None]
        self.flag = False
        self.pending = []
        self.last_fetch = None
        self.row_changes = []
        self.last_load = None

    def _add(self, edge, kind, data):
        # An event that lands before a lane load already judged would change that judgement
        if self.last_load is not None and compare(edge, self.last_load, "row set event after a lane load") > 0:
            raise UnsupportedStep("row set event lands before a lane load already taken")
        self.pending.append((edge, kind, data))

    def row_change(self, sampled):
        """Row change after the last OV beat of a row (or the rd_sof beat) sampled at edge `sampled`."""
        self.row_changes = self.row_changes[-3:] + [sampled]
        self._add(sampled.plus(ROW_CLEAR), "clear", None)

    def swap(self, sampled, last_ov=None):
        """Table swap at the rd_sof beat sampled at edge `sampled`; last_ov samples the previous frame's last OV beat."""
        clear = sampled.plus(SWAP_CLEAR)
        if last_ov is not None:
            # The clear never comes before the lane load of the previous frame's last OV beat
            load = last_ov.plus(LOAD_DELAY)
            if compare(clear, load, "table swap against the last lane load") > 0:
                clear = load
        for index, (edge, kind, data) in enumerate(self.pending):
            if kind in ("write", "set") and compare(clear, edge, "fetch against a table swap") >= 0:
                # Which table a fetch in flight across the swap reads is not given
                if kind == "write":
                    self.pending[index] = (edge, "write", (data[0], "open"))
                else:
                    self.pending[index] = (edge, "open", None)
        self._add(clear, "clear", None)

    def capture(self, zone_row_moved):
        """Shadow capture, which comes after every fetch of the frame has landed."""
        self._apply(self.pending)
        self.pending = []
        self.flag = False
        if zone_row_moved:
            # A new zone height moves the row state to another zone row, and whether that fetches the
            # row set again is not given, so its entries are left open
            self.entries = ["open", "open"]

    def fetch(self, asked, entries, kind):
        """A row fetch asked for at edge `asked`, kind "start" (the row's first beat) or "change"."""
        start = asked
        last = self.last_fetch
        if last is not None:
            last_asked, last_start, last_kind, last_events = last
            low = asked.low - last_start.low
            high = asked.high - last_start.high
            if low == high == 0:
                same_cycle = (asked.low, asked.high) == (last_asked.low, last_asked.high)
                if not same_cycle or kind == last_kind:
                    raise UnsupportedStep("two row fetches start on the same edge")
                # Row start and row change in one cycle make one fetch, on the row state that has moved on
                for event in last_events:
                    self.pending.remove(event)
                start = last_start
            elif low == high == 1:
                # It meets the second read of the fetch before it
                start = asked.plus(1)
            elif low <= 1:
                raise TimingAmbiguity(f"row fetch {low} to {high} cycles after the one before")
        events = [(start.plus(FETCH_WRITE + parity), "write", (parity, entries[parity])) for parity in range(2)]
        events.append((start.plus(FETCH_WRITE + 1), "set", start))
        for event in events:
            self._add(*event)
        self.last_fetch = (asked, start, kind, events)

    def _stale(self, start):
        """True when a fetch started at `start` began before a row change whose clear comes ahead of its second entry."""
        for sampled in self.row_changes:
            low, high = sorted((start.low - sampled.low, start.high - sampled.high))
            if -2 <= low and high <= 0:
                return True
            if low <= 0 and high >= -2:
                raise TimingAmbiguity(f"row fetch {low} to {high} cycles after a row change")
        return False

    def _apply(self, events):
        remaining = list(events)
        while remaining:
            first = remaining[0]
            for event in remaining[1:]:
                if compare(first[0], event[0], "row set events") < 0:
                    first = event
            edge = first[0]
            group = [event for event in remaining if compare(edge, event[0], "row set events") == 0]
            remaining = [event for event in remaining if event not in group]

            clear = False
            set_flag = False
            open_flag = False
            for _, kind, data in group:
                if kind == "write":
                    parity, entry = data
                    self.entries[parity] = entry
                elif kind == "clear":
                    clear = True
                elif kind == "open":
                    open_flag = True
                elif not self._stale(data):
                    set_flag = True
            if clear and (set_flag or open_flag):
                # Which of a clear and a second entry on one edge wins is not given
                self.flag = "open"
            elif clear:
                self.flag = False
            elif open_flag:
                self.flag = "open"
            elif set_flag:
                self.flag = True

    def load(self, edge):
        """Lane load at edge: the entries written before it, and "valid", "late" or "open"."""
        due = []
        later = []
        for event in self.pending:
            low = edge.low - event[0].low
            high = edge.high - event[0].high
            if low >= 1:
                due.append(event)
            elif high <= 0:
                later.append(event)
            else:
                raise TimingAmbiguity(f"row set event {low} to {high} cycles before a lane load")
        self.pending = later
        self._apply(due)
        self.last_load = edge
        state = {True: "valid", False: "late"}.get(self.flag, "open")
        return list(self.entries), state


class HdrMerge:
    """The whole block: hclk registers, pixel-side shadow, merge, fitter and solver."""

    def __init__(self, fit_lanes=1, trace=False, solve_end_outcomes=None):
        """solve_end_outcomes gives, for each frame start within SOLVE_END_OPEN cycles of a solve's end, whether
        the solve has finished there (True) or still runs (False)."""
        assert 1 <= fit_lanes <= 4
        self.fit_lanes = fit_lanes
        self.solve_end_outcomes = iter(solve_end_outcomes) if solve_end_outcomes is not None else None
        self.trace = [] if trace else None
        self.registers = FabricRegisters()
        self.shadow = Config.reset()
        self.line_buffers = [[(0, 0, 0, 0)] * READ_BEATS for _ in range(2)]
        self.tables = [[None] * 256, [None] * 256]
        self.active = 0
        self.frame_count = 0
        self.pixel_reset(Time(0, 0))

    # Resets

    def pixel_reset(self, now, cycles=None):
        """pix_rst_n low from the step at `now` for `cycles` edges; with cycles known, the beats that the
        reset synchronizer still holds in reset are discarded."""
        self.reset_hold = None if cycles is None else now.plus(cycles + 1 + RESET_SYNC_EDGES)
        self.loaded = False
        self.reload_pending = True
        self.reload_time = None
        self.merging = False
        self.in_frame = False
        self.row = 0
        self.lengths = [0, 0]
        self.expected_capture = HG
        self.read_index = 0
        self.row_weights = [None] * READ_BEATS
        self.weight_rows = []
        self.sof_pending = False

        self.fitting = False
        self.segment = None
        self.last_flush = None
        self.banks = empty_banks()
        self.bank_state = "clearing"
        self.bank_clear_start = now

        self.solve_start = None
        self.solve_end = None
        self.solve_end_offset = None
        self.solve_result = None
        self.ready = False
        self.valid = [False, False]
        self.last_ov = None
        self.sticky = 0
        self.sticky_open = 0
        self.row_set = RowGainSet()
        self.row_started = True
        self.lane_gains = [None, None]
        self.lane_zone = None
        self._try_reload(now)

    def fabric_reset(self, now):
        self.registers.reset()
        self._try_reload(now)

    def _try_reload(self, now):
        # The automatic reload finishes at a time the script cannot see, so a frame must not follow it closely
        if self.reload_pending and not self.registers.dirty:
            self._load_shadow()
            self.reload_time = now

    def _capture_shadow(self):
        old = self.shadow
        self.shadow = Config(self.registers.values)
        self.registers.dirty = False
        new = self.shadow
        self.row_set.capture(zone_of(self.row, 0, old.zone_width, old.zone_height)
                             != zone_of(self.row, 0, new.zone_width, new.zone_height))

    def _load_shadow(self):
        self._capture_shadow()
        self.loaded = True
        self.reload_pending = False
        self.reload_time = None
        self.sticky |= RELOADED

    # hclk side

    def write(self, address, data, now=None):
        self.registers.write(address, data)

    def update(self, now, clear_sticky=False):
        """UPDATE written and polled until idle: the shadow is captured between frames."""
        if self.in_frame:
            raise UnsupportedStep("update requested inside a frame")
        self._finish_solve()
        if self.reload_pending:
            if clear_sticky:
                raise UnsupportedStep("clear-sticky update that also grants the reload")
            self._load_shadow()
            return
        self._capture_shadow()
        if clear_sticky:
            self.sticky = 0
            self.sticky_open = 0

    def wait_solver(self, now):
        self._finish_solve()

    def read(self, address, now):
        if address in CONFIG_REGISTERS:
            return self.registers.values[address]
        if address == UPDATE:
            return int(self.registers.dirty) << 2
        if address == STICKY:
            return self.sticky
        if address == STATUS:
            self._settle_solver(now)
            status = STATUS_ACTIVE if self.active else 0
            status |= (int(self.valid[0]) | int(self.valid[1]) << 1) << STATUS_VALID_SHIFT
            status |= STATUS_READY if self.ready else 0
            status |= STATUS_BUSY if self.solve_start is not None else 0
            status |= STATUS_LOADED if self.loaded else 0
            return status | (self.frame_count & 0xFFFF) << 16
        if address == SOLVE_CYCLES:
            raise TimingAmbiguity("SOLVE_CYCLES depends on the solver's own timing")
        return 0

    # Solver

    def _settle_solver(self, now):
        if self.solve_start is None:
            return
        if self.solve_end is not None:
            if compare(now, self.solve_end, "solver against its known end") <= 0:
                self._finish_solve()
            return
        low = now.low - self.solve_start.low
        high = now.high - self.solve_start.high
        if low > SOLVE_MAX_CYCLES:
            self._finish_solve()
        elif high >= SOLVE_MIN_CYCLES:
            raise TimingAmbiguity(f"solver may or may not be busy: {low} to {high} cycles after rd_eof")

    def _start_solve(self, now):
        config = self.shadow
        previous_valid = self.valid[self.active]
        result = []
        for entry in range(256):
            zone, channel = divmod(entry, 4)
            if previous_valid:
                old = self.tables[self.active][entry]
                previous_gain, previous_ratio = old & 0xFFFF, old >> 16
            else:
                previous_gain, previous_ratio = config.nominal_gain, config.nominal_ratio
            p_lg, q_lg = self.banks[0][zone][channel]
            p_ov, q_ov = self.banks[1][zone][channel]
            gain = solve_ratio(p_lg, q_lg, previous_gain, config.energy_floor,
                               config.smooth_shift, config.gain_min, config.gain_max)
            ratio = solve_ratio(p_ov, q_ov, previous_ratio, config.energy_floor,
                                config.smooth_shift, config.ratio_min, config.ratio_max)
            result.append(ratio << 16 | gain)
        self.solve_start = now
        self.solve_end = None
        self.solve_result = result
        self.bank_state = "solving"

    def frame_at_solve_end(self, offset):
        """The next beat is an rd_sof sampled `offset` cycles after the edge of the running solve's last table write."""
        if self.solve_start is None:
            raise UnsupportedStep("frame start at a solve's end with no solve running")
        self.solve_end_offset = offset

    def _solve_end_race(self, now):
        """Decides a frame start placed against the end of the running solve."""
        offset = self.solve_end_offset
        self.solve_end_offset = None
        if offset > SOLVE_END_OPEN:
            finished = True
        elif offset < -SOLVE_END_OPEN:
            finished = False
        elif self.solve_end_outcomes is None:
            # Neither the edges from the last table write to the ready flag nor those from the rd_sof beat
            # to the frame's decisions are given
            raise UnsupportedStep(f"frame start {offset} cycles from a solve's end: finished or not is open")
        else:
            finished = next(self.solve_end_outcomes)
        if finished:
            self._finish_solve()
        else:
            self.solve_end = now.plus(-offset)

    def _finish_solve(self):
        if self.solve_start is None:
            return
        inactive = 1 - self.active
        self.tables[inactive] = self.solve_result
        self.valid[inactive] = True
        self.ready = True
        self.solve_start = None
        self.solve_end = None
        self.solve_result = None
        self.banks = empty_banks()
        self.bank_state = "clear"

    # Frames and rows

    def _banks_clear(self, now):
        if self.bank_state == "clearing":
            if at_least(self.bank_clear_start, now, BANK_CLEAR_CYCLES, "bank clear"):
                self.banks = empty_banks()
                self.bank_state = "clear"
        return self.bank_state == "clear"

    def _start_frame(self, now):
        if self.reload_time is not None:
            if not at_least(self.reload_time, now, RELOAD_CYCLES, "rd_sof after the automatic reload"):
                raise TimingAmbiguity("rd_sof too soon after the automatic reload")
            self.reload_time = None
        if self.solve_end_offset is not None:
            self._solve_end_race(now)
        else:
            self._settle_solver(now)
        # The return to row 0 is a row change unless the row state already had row 0's zone row and parity
        config = self.shadow
        if self.row & 1 or zone_of(self.row, 0, config.zone_width, config.zone_height) >= 8:
            self.row_set.row_change(now)
        if self.ready:
            self.row_set.swap(now, self.last_ov)
            self.active = 1 - self.active
            self.ready = False
        if self.fitting:
            # the previous fitted frame ended with no rd_eof
            self.bank_state = "dirty"
        solver_idle = self.solve_start is None
        config = self.shadow
        self.fitting = config.fit_enable and solver_idle and self._banks_clear(now)
        if config.fit_enable and not self.fitting:
            self.sticky |= FRAME_NOT_FITTED
        if self.bank_state == "dirty":
            self.bank_state = "clearing"
            self.bank_clear_start = now
        self.merging = True
        self.in_frame = True
        self.frame_count += 1
        self.row = 0
        self.row_started = False
        self.weight_rows = []
        self.segment = None
        self.sof_pending = True

    def _end_row(self, now):
        self.weight_rows = [(self.row_weights, self.read_index)] + self.weight_rows[:1]
        self.row_weights = [None] * READ_BEATS
        self.lengths = [0, 0]
        self.row += 1
        self.expected_capture = HG

        # The row state moves on at the next edge and fetches the new row's first zone
        self.row_started = False
        self.row_set.row_change(now)
        self._fetch_row(now.plus(1), "change")

    def _fetch_row(self, asked, kind):
        config = self.shadow
        zone = zone_of(self.row, 0, config.zone_width, config.zone_height)
        entries = [self.gains(zone, channel_of(self.row, parity, config.bayer_phase)) for parity in range(2)]
        self.row_set.fetch(asked, entries, kind)

    def _row_load(self, now):
        """Lane load from the row set at the first beat of an OV read; returns the gains per column parity."""
        entries, state = self.row_set.load(now.plus(LOAD_DELAY))
        if state == "late":
            self.sticky |= GAINS_LATE
            self.sticky_open &= ~GAINS_LATE
        elif state == "open" and not self.sticky & GAINS_LATE:
            self.sticky_open |= GAINS_LATE
        for entry in entries:
            if entry is None:
                raise UnsupportedStep("lanes loaded from row gain registers that no fetch has written since reset")
            if entry == "open":
                raise UnsupportedStep("lanes loaded from a row set entry whose source is not given (a new zone "
                                      "height, or a fetch in flight across a table swap)")
        return entries

    def _end_frame(self, now):
        if self.fitting:
            self._start_solve(now)
            self.fitting = False
        self.in_frame = False

    def gains(self, zone, channel):
        config = self.shadow
        if config.table_enable and self.valid[self.active]:
            entry = self.tables[self.active][4 * zone + channel]
            return entry & 0xFFFF, entry >> 16
        return config.nominal_gain, config.nominal_ratio

    # Readout

    def beat(self, now, capture, samples, sol=False, eol=False, sof=False, eof=False):
        """One beat with rd_valid high. Returns the merged beat for a merged OV beat, else None.

        A merged beat is a dict with the four pixels and the output markers."""
        if self.reset_hold is not None:
            if compare(now, self.reset_hold, "beat against the pixel reset's release") > 0:
                return None
            self.reset_hold = None
        if self.solve_end_offset is not None and not sof:
            raise UnsupportedStep("a frame start at a solve's end must come with the next beat")
        if not self.loaded:
            return None
        if sof:
            self._start_frame(now)
        if not self.merging:
            return None
        if capture == 3:
            if not self.row_started:
                raise UnsupportedStep("capture code 3 as the first beat of a row")
            self.sticky |= ORDER_ERROR
            return None

        # The row's first beat fetches its first zone again
        if not self.row_started:
            self.row_started = True
            self._fetch_row(now.plus(1), "start")

        if sol:
            if capture != self.expected_capture:
                self.sticky |= ORDER_ERROR
            self.expected_capture = (capture + 1) % 3
            self.read_index = 0
        beat_index = self.read_index
        self.read_index += 1

        if beat_index >= READ_BEATS:
            self.sticky |= READ_TOO_LONG
            self.read_index = READ_BEATS
            if eol and capture == OV:
                self._end_row(now)
            return None

        if capture != OV:
            self.line_buffers[capture][beat_index] = tuple(samples)
            self.lengths[capture] = beat_index + 1
            return None

        merged = self._merge(now, beat_index, samples, sol, eol, eof)
        if eol:
            self._end_row(now)
        if eof:
            self._end_frame(now)
        return merged

    def _merge(self, now, beat_index, samples, sol, eol, eof):
        self.last_ov = now
        config = self.shadow
        row = self.row
        zone = zone_of(row, beat_index, config.zone_width, config.zone_height)
        written = beat_index < self.lengths[HG] and beat_index < self.lengths[LG]
        hg_samples = self.line_buffers[HG][beat_index]
        lg_samples = self.line_buffers[LG][beat_index]

        # Lane gains: the row set at the read's first beat, the zone set at each later zone change.
        # A zone fetch has 16 beats or more to land, so only a row set load can be late.
        if beat_index == 0:
            self.lane_gains = self._row_load(now)
            self.lane_zone = zone
        elif zone != self.lane_zone:
            self.lane_gains = [self.gains(zone, channel_of(row, parity, config.bayer_phase)) for parity in range(2)]
            self.lane_zone = zone

        pixels = []
        stored = []
        fronts = []
        for lane in range(4):
            channel = channel_of(row, lane, config.bayer_phase)
            g_lg, r_ov = self.lane_gains[lane & 1]
            front = LaneFront(config, channel, g_lg, ov_gain(g_lg, r_ov),
                              hg_samples[lane], lg_samples[lane], samples[lane])
            fronts.append(front)

            previous = self._previous_weight(0, beat_index, lane, front.w_raw)
            before = previous if row == 1 else self._previous_weight(1, beat_index, lane, front.w_raw)
            w_f = filter_weight(front.w_raw, previous, before)
            pixel, w_used, fallback = lane_back(front, w_f, written)
            pixels.append(pixel)
            stored.append(front.w_raw if written else 255)
            if self.trace is not None:
                self.trace.append(dict(row=row, beat=beat_index, lane=lane, zone=zone, channel=channel,
                                       g_lg=g_lg, r_ov=r_ov, hg=front.hg, lg=front.lg, ov=front.ov,
                                       s_lg=front.s_lg, s_ov=front.s_ov, w_raw=front.w_raw,
                                       w_previous=previous, w_before=before, w_f=w_f, w_used=w_used,
                                       fail_hl=front.fail_hl, fail_lo=front.fail_lo,
                                       fallback=fallback, pixel=pixel))
        self.row_weights[beat_index] = tuple(stored)

        if self.fitting:
            self._fit(now, zone, row, beat_index, fronts, hg_samples, lg_samples, eol)

        sof = self.sof_pending
        self.sof_pending = False
        return dict(pixels=pixels, sol=sol, eol=eol, sof=sof, eof=eof)

    def _previous_weight(self, age, beat_index, lane, w_raw):
        """Raw weight of row r-1 (age 0) or r-2 (age 1) at this column, with the replication rules."""
        if self.row == 0 or age >= len(self.weight_rows):
            return w_raw
        weights, length = self.weight_rows[age]
        if beat_index >= length:
            return w_raw
        return weights[beat_index][lane]

    def _fit(self, now, zone, row, beat_index, fronts, hg_samples, lg_samples, eol):
        config = self.shadow
        if self.segment is None:
            self.segment = dict(zone=zone, sums=[[[0, 0] for _ in range(4)] for _ in range(2)])
        sums = self.segment["sums"]
        hg_written = beat_index < self.lengths[HG]
        lg_written = beat_index < self.lengths[LG]
        for fit_lane in range(self.fit_lanes):
            lane = (fit_lane + beat_index) % 4
            front = fronts[lane]
            channel = channel_of(row, lane, config.bayer_phase)
            if (hg_written and lg_written and hg_samples[lane] < config.sat_hg and front.lg > config.floor_lg
                    and in_band(front.hg, front.lg, config.nominal_gain, config.fit_band)):
                sums[0][channel][0] += front.hg * front.lg
                sums[0][channel][1] += front.lg * front.lg
            if (lg_written and lg_samples[lane] < config.sat_lg and front.ov > config.floor_ov
                    and in_band(front.lg, front.ov, config.nominal_ratio, config.fit_band)):
                sums[1][channel][0] += front.lg * front.ov
                sums[1][channel][1] += front.ov * front.ov

        next_zone_x = min(7, (beat_index + 1) // config.zone_width)
        if eol or next_zone_x != min(7, beat_index // config.zone_width):
            self._close_segment(now)

    def _close_segment(self, now):
        segment = self.segment
        self.segment = None
        if self.last_flush is not None and not at_least(self.last_flush, now, FLUSH_CYCLES, "segment flush"):
            self.sticky |= SEGMENT_DROPPED
            return
        self.last_flush = now
        for bank in range(2):
            for channel in range(4):
                total = self.banks[bank][segment["zone"]][channel]
                total[0] = (total[0] + segment["sums"][bank][channel][0]) & MASK64
                total[1] = (total[1] + segment["sums"][bank][channel][1]) & MASK64


def empty_banks():
    """Product and square sums per zone and channel, for the LG-to-HG and the OV-to-LG fit."""
    return tuple([[[0, 0] for _ in range(4)] for _ in range(64)] for _ in range(2))


def pack_pixels(pixels):
    word = 0
    for lane, pixel in enumerate(pixels):
        word |= pixel << (20 * lane)
    return word
