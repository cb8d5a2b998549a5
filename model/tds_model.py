import numpy as np

# register file
REGISTER_NAMES = (
    "PERIOD", "REGION_START", "WINDOW_OFFSET", "APPLY_CHIP",
    "CELL0", "CELL1", "CELL2", "CELL3",
    "REL_THRESH", "ABS_MIN", "AVG_SHIFT", "REF_TAP",
    "EARLY_MARGIN", "TIMING_GAIN", "XO_KP", "XO_KI",
)
REGISTER_WIDTHS = (16, 16, 8, 16, 8, 8, 8, 8, 8, 32, 3, 7, 7, 8, 8, 8)
REGISTER_RESET = (6400, 0, 64, 6352, 0, 0, 0, 0, 64, 4096, 2, 16, 8, 8, 16, 4)
REGISTER = {name: index for index, name in enumerate(REGISTER_NAMES)}

# packet types
WRITE_CFG = 1
WRITE_CODE = 2
COMMIT = 3
ALIGN = 4
STATUS_REQ = 5
EST_READ = 6
PACKET_LENGTH = {WRITE_CFG: 1, WRITE_CODE: 1, COMMIT: 0, ALIGN: 1, STATUS_REQ: 0, EST_READ: 0}
PATTERN_IN = 0xA5
PATTERN_OUT = 0x5A
STATUS_LENGTH = 18
ABORT_WORD = 0x80008000

CORDIC_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

# latency bounds in core cycles, used only to decide which outcomes are certain
CYCLES_PER_WORD = 16
EMIT_BOUND = 32
WINDOW_MARGIN = 3 * CYCLES_PER_WORD
MEASUREMENT_BOUND = 12800
MEASUREMENT_MIN = 2000
STREAM_START_MIN = 600
STREAM_START_BOUND = 4000

# loop update timing of the RTL at 32 lanes, in core cycles after the window word. It holds only while each of
# the STALL_CHIPS chips after the window is captured, because each capture write stalls a serving pass by a cycle.
LOOP_SEARCH_CYCLES = 2230
SINGLE_READ_CYCLES = 5
LOOP_ROTATION_CYCLES = 2233
STALL_CHIPS = 36


class ModelError(Exception):
    pass


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def parity(word):
    return bin(word & 0xFFFFFFFF).count("1") & 1


def make_header(pattern, kind, length, argument):
    word = (pattern << 24) | (kind << 20) | (length << 10) | ((argument & 0xFF) << 2)
    return word | parity(word)


def pack_sample(sample):
    value = 0
    for index, part in enumerate(sample):
        value |= (part & 0xFF) << (8 * index)
    return value


def unpack_sample(word):
    return tuple(to_signed(word >> (8 * index), 8) for index in range(4))


def pack_estimate(i_value, q_value):
    return ((q_value & 0xFFFF) << 16) | (i_value & 0xFFFF)


def half_sample(w, x, y, z):
    return saturate((-w + 9 * x + 9 * y - z + 8) >> 4, 8)


class Interpolator:
    def __init__(self):
        self.samples = []
        self.position = 8

    def push(self, word):
        self.samples.append(unpack_sample(word))

    def next_take(self):
        return self.position // 2 + 4

    def ready(self):
        return len(self.samples) > self.next_take()

    def sample_at(self, position):
        m = position // 2
        if position % 2 == 0:
            return self.samples[m]
        parts = zip(*self.samples[m - 1:m + 3])
        return tuple(half_sample(*values) for values in parts)

    def emit(self):
        return self.sample_at(self.position), self.sample_at(self.position + 4)

    def advance(self, step):
        self.position += 8 + step


def midamble_conjugate(code):
    bits = np.array([(code >> i) & 1 for i in range(128)], dtype=np.int64)
    sign = 1 - 2 * bits
    real = np.zeros(128, dtype=np.int64)
    imag = np.zeros(128, dtype=np.int64)
    quarter = np.arange(128) % 4
    real[quarter == 0] = sign[quarter == 0]
    imag[quarter == 1] = -sign[quarter == 1]
    real[quarter == 2] = -sign[quarter == 2]
    imag[quarter == 3] = sign[quarter == 3]
    return real, imag


SHIFT_INDEX = (np.arange(128)[:, None] + np.arange(128)[None, :]) % 128


def correlate(window_i, window_q, code):
    """Cyclic correlation of one 128-sample window, returns (I, Q) for shifts 0 to 127."""
    real, imag = midamble_conjugate(code)
    shifted_i = np.asarray(window_i, dtype=np.int64)[SHIFT_INDEX]
    shifted_q = np.asarray(window_q, dtype=np.int64)[SHIFT_INDEX]
    out_i = shifted_i @ real - shifted_q @ imag
    out_q = shifted_i @ imag + shifted_q @ real
    return out_i, out_q


def cordic_shift(real, imag):
    shift = 0
    while not (-(1 << 17) <= (real >> shift) < (1 << 17) and -(1 << 17) <= (imag >> shift) < (1 << 17)):
        shift += 1
    return shift


def cordic_angle(real, imag):
    shift = cordic_shift(real, imag)
    x = real >> shift
    y = imag >> shift
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 32768
    for i, step in enumerate(CORDIC_TABLE):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += step
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= step
        if saturate(x, 20) != x or saturate(y, 20) != y:
            raise ModelError("cordic leaves 20 bits")
    return to_signed(angle, 16)


def path_search(values, rel_thresh, abs_min, ref_tap, early_margin):
    """Scan index n of the first passing position (None without one), the climbs and the position g reached."""
    noise = sum(values) >> 8
    start = (2 * (ref_tap - early_margin)) % 256
    for n in range(256):
        g = (start + n) % 256
        if 16 * values[g] >= noise * rel_thresh and values[g] >= abs_min:
            break
    else:
        return None, 0, None
    climbs = 0
    while climbs < 3 and values[(g + 1) % 256] > values[g]:
        g = (g + 1) % 256
        climbs += 1
    return n, climbs, g


def first_path(profile_by_position, rel_thresh, abs_min, ref_tap, early_margin):
    """First-path search of one cell over positions g = 2 s + p; returns (valid, offset, power, noise)."""
    values = [int(v) for v in profile_by_position]
    noise = sum(values) >> 8
    _, _, g = path_search(values, rel_thresh, abs_min, ref_tap, early_margin)
    if g is None:
        return False, 0, 0, noise
    left = values[(g - 1) % 256]
    centre = values[g]
    right = values[(g + 1) % 256]
    if 4 * (right - left) > centre:
        correction = 1
    elif 4 * (right - left) < -centre:
        correction = -1
    else:
        correction = 0
    position = (4 * g + correction) % 1024
    offset = ((position - 8 * (ref_tap - early_margin)) % 1024) - 8 * early_margin
    return True, offset, centre, noise


def loop_latency(scan_index, climbs, shift):
    """Cycles from the window word to the loop update; shift is None when the rotation is not computed."""
    # the left neighbour is read again only when neither the scan nor a climb has read it
    single_reads = climbs + int(scan_index == 0 and climbs == 0)
    search = LOOP_SEARCH_CYCLES + scan_index + SINGLE_READ_CYCLES * single_reads
    if shift is None:
        return search
    return max(search, LOOP_ROTATION_CYCLES + shift)


def timing_step(offset, gain):
    return max(-7, min(7, (offset * gain) >> 4))


def crystal_loop(integral, rotation, kp, ki):
    integral = saturate(integral + ((rotation * ki) >> 8), 16)
    return integral, saturate(integral + ((rotation * kp) >> 6), 16)


class Item:
    __slots__ = ("value", "mask", "early", "late")

    def __init__(self, value, early, late, mask=None):
        self.value = value
        self.mask = mask
        self.early = early
        self.late = late


class ReadyTimeline:
    """Modes of a ready input over time: ('high',), ('low',), ('random', period) or ('count', words).

    ('count', n) is high until n words have been taken after the change, and low from then on.
    """

    def __init__(self):
        self.changes = [(-1, -1, ("high",))]

    def set(self, mode, early, late):
        self.changes.append((early, late, mode))

    def modes(self, start, end):
        found = set()
        for index, (early, late, mode) in enumerate(self.changes):
            following = self.changes[index + 1] if index + 1 < len(self.changes) else None
            stop = following[1] if following else float("inf")
            if early <= end and stop >= start:
                found.add(mode)
        return found

    def word_bound(self, start, end):
        bound = 2
        for mode in self.modes(start, end):
            if mode[0] in ("low", "count"):
                return None
            if mode[0] == "random":
                bound = max(bound, 3 * mode[1])
        return bound


class JdStream:
    def __init__(self, words, start):
        self.words = words
        self.start = start


class TdsSync:
    def __init__(self):
        self.now = 0
        self.streams = {name: [] for name in ("jd_smp", "jd_est", "pkt_out", "loops")}
        self.events = {"chip": [], "window": [], "busy": [], "apply": []}
        self.sensitive = []
        self.chip_count_items = []
        self.volatile = False
        self.window_words = []
        self.chip_numbers = []
        self.notes = []
        self.jd_ready = ReadyTimeline()
        self.out_ready = ReadyTimeline()
        self.jd_held = False
        self.jd_released = -CYCLES_PER_WORD
        self.estimates = [None] * 4
        self.profiles = [np.zeros((2, 128), dtype=np.int64) for _ in range(4)]
        self.sample_memory = [[None] * 256, [None] * 256]
        self.now_late = 0
        self.reset_core(initial=True)

    # resets

    def reset_core(self, initial=False):
        if not initial:
            self.cut_streams()
            self.events["busy"] = [(start, min(end, self.now)) for start, end in self.events["busy"]]
        self.shadow = list(REGISTER_RESET)
        self.active = list(REGISTER_RESET)
        self.shadow_codes = [0] * 4
        self.active_codes = [0] * 4
        self.code_written = [False] * 4
        self.commit_pending = False
        self.commit_due = None
        self.parse_state = "header"
        self.parse_header = None
        self.commit_tail = 0
        self.behind_commit = False
        self.previous_word = None
        self.status_reads = []
        self.input_free = (self.now, self.now)
        self.output_free = (self.now, self.now)
        self.measurement_count = 0
        self.overrun_count = 0
        self.abandon_count = 0
        self.packet_error_count = 0
        self.rejected_write_count = 0
        self.jd_abort_count = 0
        self.path_valid_flag = False
        self.rotation_valid = False
        self.previous_taps = None
        self.step_pending = False
        self.pending_step = 0
        self.applied_timing = 0
        self.ft_word = 0
        self.xo_word = 0
        self.integral = 0
        self.rotation = 0
        self.cell_status = [dict(path_valid=False, offset=0, power=0, noise=0) for _ in range(4)]
        self.profile_valid = [False] * 4
        self.stream = None
        self.last_window_time = None
        self.last_cells = False
        self.last_step = False
        self.stall_chips = 0
        self.clear_front_end()

    def clear_front_end(self):
        if self.stall_chips:
            raise ModelError("front-end reset while the capture still sets the loop update's timing")
        self.interpolator = Interpolator()
        self.origin = None
        self.chip_count = 0
        self.first_chip = True
        self.align_offset = None
        self.align_lost = True
        self.region_open = False
        self.region_bit = 0
        self.window_done = False
        self.region_written = set()

    def reset_fe(self):
        self.settle(self.now, self.now + 4)
        running = self.measurement_state(self.now, self.now + 4)
        if running != "idle" and self.last_step:
            raise ModelError("front-end reset while a measurement that sets a timing step may run")
        if self.region_open and not self.window_done:
            self.abandon()
        self.step_pending = False
        self.pending_step = 0
        self.previous_taps = None
        self.clear_front_end()
        if self.commit_pending:
            self.commit_unaligned(running)

    def measurement_state(self, early, late):
        """'running' if the last measurement runs from early to late, 'idle' if it has ended, None if either."""
        start = self.last_window_time
        if start is None or early >= start + MEASUREMENT_BOUND:
            return "idle"
        if self.last_cells and early >= start + WINDOW_MARGIN and late < start + MEASUREMENT_MIN:
            return "running"
        return None

    def commit_unaligned(self, running):
        """A commit while alignment is lost applies at once, or at the end of a running measurement."""
        if running == "idle":
            self.apply_commit()
        elif running == "running":
            self.commit_pending = True
            self.commit_due = (self.last_window_time + MEASUREMENT_MIN, self.last_window_time + MEASUREMENT_BOUND)
        else:
            raise ModelError("commit while alignment is lost may meet the end of a measurement")

    def settle(self, early, late):
        """Applies a commit that waited for the end of a measurement, once that end is certain."""
        if self.commit_due is None:
            return
        end_early, end_late = self.commit_due
        if early >= end_late:
            self.commit_due = None
            self.apply_commit()
        elif late >= end_early:
            raise ModelError("event may meet the end of a measurement that a commit waits for")

    def abandon(self):
        self.abandon_count = min(255, self.abandon_count + 1)
        self.previous_taps = None
        self.notes.append(("abandon", self.now))

    def cut_streams(self):
        self.resolve_masks()
        reset_time = self.now
        if self.stream is not None:
            self.finish_stream(self.stream, reset_time, cut_by_reset=True)
            self.stream = None
        for name, items in self.streams.items():
            kept = []
            for item in items:
                if item == "barrier" or item.late < reset_time:
                    kept.append(item)
                elif item.early >= reset_time:
                    raise ModelError(f"{name} item expected after a reset that clears it")
            kept.append("barrier")
            self.streams[name] = kept

    # front end

    def fe_word(self, global_index, word):
        if self.origin is None:
            self.origin = global_index
        self.interpolator.push(word)
        while self.interpolator.ready():
            take_word = self.origin + self.interpolator.next_take()
            phase0, phase1 = self.interpolator.emit()
            self.chip(phase0, phase1, take_word)

    def next_take_word(self):
        if self.origin is None:
            return None
        return self.origin + self.interpolator.next_take()

    def chip(self, phase0, phase1, take_word):
        early = take_word * CYCLES_PER_WORD
        late = early + EMIT_BOUND
        self.settle(early, late)
        self.events["chip"].append((early, late))
        self.streams["jd_smp"].append(Item(pack_sample(phase0), early, late))
        self.streams["jd_smp"].append(Item((1 << 32) | pack_sample(phase1), early, late))

        period = self.active[REGISTER["PERIOD"]]
        count = 0 if self.first_chip else (self.chip_count + 1) % period
        self.first_chip = False
        if self.align_offset is not None:
            count = (count + self.align_offset) % period
            self.align_offset = None
        self.chip_count = count
        self.chip_numbers.append((take_word, count))

        step = 0
        if count == self.active[REGISTER["APPLY_CHIP"]]:
            self.events["apply"].append((early, late))
            if self.step_pending:
                step = self.pending_step
                self.applied_timing = (self.applied_timing + step) & 0xFFFF
                self.pending_step = 0
                self.step_pending = False
        self.interpolator.advance(step)

        stalling = self.stall_chips > 0
        written = self.capture(count, (phase0, phase1), take_word, early)
        if stalling:
            if step != 0 or not written:
                raise ModelError("a chip that sets the loop update's timing is stepped or not captured")
            self.stall_chips -= 1

    def capture(self, count, chip, take_word, early):
        period = self.active[REGISTER["PERIOD"]]
        region_start = self.active[REGISTER["REGION_START"]]
        window_offset = self.active[REGISTER["WINDOW_OFFSET"]]
        address = (count - region_start) % period
        if region_start >= period:
            self.region_open = False
            return False
        if address == 0 and not self.align_lost:
            self.region_open = True
            self.region_bit ^= 1
            self.window_done = False
            self.region_written = set()
        elif self.region_open and address >= 256:
            self.region_open = False
        if not self.region_open:
            return False
        self.sample_memory[self.region_bit][address] = chip
        self.region_written.add(address)
        if address == window_offset + 127 and not self.window_done:
            self.window_done = True
            self.window_complete(window_offset, take_word, early)
        return True

    # measurement

    def window_complete(self, window_offset, take_word, time):
        self.events["window"].append((time, time + EMIT_BOUND))
        self.window_words.append(take_word)
        if self.last_window_time is not None and time < self.last_window_time + MEASUREMENT_BOUND:
            if time < self.last_window_time + MEASUREMENT_MIN:
                self.overrun_count = min(255, self.overrun_count + 1)
                self.previous_taps = None
                return
            raise ModelError("window completes while the previous measurement may still run")
        missing = [a for a in range(window_offset, window_offset + 128) if a not in self.region_written]
        if missing:
            raise ModelError("window holds samples of an earlier region")
        self.last_window_time = time
        self.events["busy"].append((time, time + MEASUREMENT_BOUND))

        if self.commit_pending:
            self.apply_commit()
        self.last_cells = any(self.active[REGISTER["CELL0"] + c] & 0x80 for c in range(4))
        if self.stream is not None:
            self.finish_stream(self.stream, time)
            self.stream = None

        window = [self.sample_memory[self.region_bit][window_offset + i] for i in range(128)]
        self.measure(window, take_word, time)

    def measure(self, window, take_word, time):
        regs = self.active
        enabled = [bool(regs[REGISTER["CELL0"] + c] & 0x80) for c in range(4)]
        samples = np.array([[chip[p] for p in range(2)] for chip in window], dtype=np.int64)
        taps_list = None
        new_estimates = {}
        for cell in range(4):
            if not enabled[cell]:
                continue
            est_i = np.zeros((2, 2, 128), dtype=np.int64)
            est_q = np.zeros((2, 2, 128), dtype=np.int64)
            for antenna in range(2):
                for phase in range(2):
                    part_i = samples[:, phase, 2 * antenna]
                    part_q = samples[:, phase, 2 * antenna + 1]
                    est_i[antenna, phase], est_q[antenna, phase] = correlate(part_i, part_q, self.active_codes[cell])
            if np.abs(est_i).max() > 32767 or np.abs(est_q).max() > 32767:
                raise ModelError("estimate leaves 16 bits")
            new_estimates[cell] = (est_i, est_q)
            self.estimates[cell] = [pack_estimate(int(est_i[a, p, s]), int(est_q[a, p, s]))
                                    for a in range(2) for p in range(2) for s in range(128)]

            power = est_i[0] ** 2 + est_q[0] ** 2 + est_i[1] ** 2 + est_q[1] ** 2
            if self.profile_valid[cell]:
                old = self.profiles[cell]
                self.profiles[cell] = old + ((power - old) >> regs[REGISTER["AVG_SHIFT"]])
            else:
                self.profiles[cell] = power.copy()
            self.profile_valid[cell] = True
            by_position = self.profiles[cell].T.reshape(-1)
            valid, offset, path_power, noise = first_path(
                by_position, regs[REGISTER["REL_THRESH"]], regs[REGISTER["ABS_MIN"]],
                regs[REGISTER["REF_TAP"]], regs[REGISTER["EARLY_MARGIN"]])
            self.cell_status[cell] = dict(path_valid=valid, offset=offset, power=path_power, noise=noise)
            if cell == 0:
                taps_list = self.strongest_taps(power, est_i, est_q)
                scan_index, climbs, _ = path_search(
                    [int(v) for v in by_position], regs[REGISTER["REL_THRESH"]], regs[REGISTER["ABS_MIN"]],
                    regs[REGISTER["REF_TAP"]], regs[REGISTER["EARLY_MARGIN"]])

        ft_valid = False
        xo_valid = False
        shift = None
        self.rotation_valid = False
        self.rotation = 0
        self.path_valid_flag = False
        if enabled[0]:
            est_i, est_q = new_estimates[0]
            status = self.cell_status[0]
            if self.previous_taps is not None and status["path_valid"]:
                real = 0
                imag = 0
                for position, old_i, old_q in self.previous_taps:
                    phase, tap = position
                    for antenna in range(2):
                        new_i = int(est_i[antenna, phase, tap])
                        new_q = int(est_q[antenna, phase, tap])
                        real += new_i * old_i[antenna] + new_q * old_q[antenna]
                        imag += new_q * old_i[antenna] - new_i * old_q[antenna]
                if saturate(real, 36) != real or saturate(imag, 36) != imag:
                    raise ModelError("rotation sum leaves 36 bits")
                if real != 0 or imag != 0:
                    self.rotation = cordic_angle(real, imag)
                    self.rotation_valid = True
                    shift = cordic_shift(real, imag)
            self.previous_taps = taps_list if status["path_valid"] else None

            self.path_valid_flag = status["path_valid"]
            self.last_step = status["path_valid"]
            if status["path_valid"]:
                step = timing_step(status["offset"], regs[REGISTER["TIMING_GAIN"]])
                self.pending_step = step
                self.step_pending = True
                self.ft_word = (self.applied_timing + step) & 0xFFFF
                ft_valid = True
            if self.rotation_valid:
                self.integral, word = crystal_loop(self.integral, self.rotation,
                                                   regs[REGISTER["XO_KP"]], regs[REGISTER["XO_KI"]])
                self.xo_word = word & 0xFFFF
                xo_valid = True
        else:
            self.previous_taps = None
            self.last_step = False

        self.measurement_count = (self.measurement_count + 1) & 0xFFFF
        if ft_valid or xo_valid:
            # the search of cell 0 would wait for cell 2's readout on the same profile SRAM
            if not enabled[1] and enabled[2]:
                raise ModelError("loop update timing with cell 2 measured right after cell 0")
            latency = loop_latency(scan_index, climbs, shift)
            value = ((take_word << 48) | (latency << 34) | (int(xo_valid) << 33) | (int(ft_valid) << 32)
                     | (self.ft_word << 16) | self.xo_word)
            self.streams["loops"].append(Item(value, time, time + MEASUREMENT_BOUND))
            self.stall_chips = STALL_CHIPS
        if enabled[0]:
            self.stream = JdStream(list(self.estimates[0]), time)

    def strongest_taps(self, power, est_i, est_q):
        entries = [(0, (0, 0), (0, 0), (0, 0))] * 4
        for phase in range(2):
            for tap in range(128):
                value = int(power[phase, tap])
                if value > entries[3][0]:
                    entry = (value, (phase, tap),
                             (int(est_i[0, phase, tap]), int(est_i[1, phase, tap])),
                             (int(est_q[0, phase, tap]), int(est_q[1, phase, tap])))
                    place = 3
                    while place > 0 and entries[place - 1][0] < value:
                        place -= 1
                    entries = entries[:place] + [entry] + entries[place:3]
        return [(position, old_i, old_q) for _, position, old_i, old_q in entries]

    def finish_stream(self, stream, end, cut_by_reset=False, final=False):
        """Decides what a stream delivered before the next measurement start (or a core reset) at time end."""
        start_early = stream.start + STREAM_START_MIN
        start_late = stream.start + STREAM_START_BOUND
        bound = 2
        while True:
            finish = start_late + 512 * bound
            wider = self.jd_ready.word_bound(start_early, finish)
            if wider is None or wider <= bound:
                bound = wider
                break
            bound = wider
        if bound is not None:
            if finish < end:
                for index, word in enumerate(stream.words):
                    last = int(index == 511)
                    self.streams["jd_est"].append(Item((last << 32) | word, start_early, finish))
                return
            if cut_by_reset:
                return
            raise ModelError("estimate stream may still run at the next measurement start")
        if cut_by_reset:
            return
        modes = self.jd_ready.modes(start_early, end + EMIT_BOUND + 1)
        if len(modes) == 1 and next(iter(modes))[0] == "count":
            taken = min(next(iter(modes))[1], 512)
            # the words in flight settle in the skid register and the buffer behind it within a few cycles
            settled = start_late + 2 * taken + 16
            if settled >= end:
                raise ModelError("estimate stream may still move at the next measurement start")
            for index in range(taken):
                last = int(index == 511)
                self.streams["jd_est"].append(Item((last << 32) | stream.words[index], start_early, settled))
            if taken >= 511:
                if taken == 511:
                    self.streams["jd_est"].append(Item((1 << 32) | stream.words[511], start_early, float("inf")))
                return
            kept = stream.words[taken]
        elif modes == {("low",)}:
            kept = stream.words[0]
        else:
            raise ModelError("estimate stream cut depends on latency")
        if final:
            raise ModelError("estimate stream still held at the end of the run")
        self.streams["jd_est"].append(Item(kept, start_early, float("inf")))
        self.streams["jd_est"].append(Item((1 << 32) | ABORT_WORD, start_early, float("inf")))
        self.jd_abort_count = min(255, self.jd_abort_count + 1)
        self.jd_held = True

    def jd_ready_change(self, mode, early, late):
        """A new jd_est_ready mode; a counted one must not count the words of a cut stream that still wait."""
        if mode[0] == "count" and (self.jd_held or early < self.jd_released + CYCLES_PER_WORD):
            raise ModelError("counted ready while the words of a cut stream still wait on the port")
        if mode[0] != "low" and self.jd_held:
            self.jd_held = False
            self.jd_released = late
        self.jd_ready.set(mode, early, late)

    def finish(self, end):
        self.resolve_masks()
        if self.stream is not None:
            self.finish_stream(self.stream, end, final=True)
            self.stream = None
        for name, items in self.streams.items():
            for item in items:
                if item != "barrier" and item.late >= end and item.late != float("inf"):
                    raise ModelError(f"{name} item may come after the end of the run")

    # configuration

    def apply_commit(self):
        for cell in range(4):
            index = REGISTER["CELL0"] + cell
            if self.shadow[index] != self.active[index] or self.code_written[cell]:
                self.profile_valid[cell] = False
                if cell == 0:
                    self.previous_taps = None
        self.active = list(self.shadow)
        self.active_codes = list(self.shadow_codes)
        self.code_written = [False] * 4
        self.commit_pending = False

    def packet_error(self):
        self.status_changes()
        self.packet_error_count = min(255, self.packet_error_count + 1)

    def status_changes(self):
        """A packet that changes the status must not meet the reading of a status response."""
        early, _ = self.word_time
        if any(early <= end for _, end in self.status_reads):
            raise ModelError("packet changes the status while a status response is read")

    def packet_word(self, data, last, label=""):
        early, late = self.input_free
        early = max(early, self.now)
        late = max(late, self.now_late, self.now)
        self.word_time = (early, late)
        self.input_free = (early + 1, late + 2)
        self.sensitive.append(("window", early, late, label))
        self.settle(early, late)

        # a commit applied at once is still pending while the two words after its header are decoded
        self.behind_commit = False
        if self.commit_tail:
            if self.now == self.previous_word[0]:
                self.commit_tail -= 1
                self.behind_commit = self.commit_tail == 0
            elif self.now > self.previous_word[1] + 1:
                self.commit_tail = 0
            else:
                raise ModelError("word may directly follow a commit applied at once")
        self.previous_word = (self.now, late)

        if self.parse_state == "discard":
            if last:
                self.parse_state = "header"
            return
        if self.parse_state == "header":
            pattern = data >> 24
            kind = (data >> 20) & 0xF
            length = (data >> 10) & 0x3FF
            argument = (data >> 2) & 0xFF
            valid = (pattern == PATTERN_IN and (data >> 1) & 1 == 0 and parity(data) == 0
                     and kind in PACKET_LENGTH and PACKET_LENGTH[kind] == length)
            if not valid:
                self.packet_error()
                if not last:
                    self.parse_state = "discard"
                return
            if length == 0:
                if last:
                    self.execute(kind, argument, None, label)
                else:
                    self.packet_error()
                    self.parse_state = "discard"
                return
            if last:
                self.packet_error()
                return
            self.parse_header = (kind, argument)
            self.parse_state = "payload"
            return
        kind, argument = self.parse_header
        if not last:
            self.packet_error()
            self.parse_state = "discard"
            return
        self.parse_state = "header"
        self.execute(kind, argument, data, label)

    def execute(self, kind, argument, payload, label):
        early, late = self.word_time
        if kind in (COMMIT, ALIGN):
            self.status_changes()
        if kind == WRITE_CFG:
            index = argument
            if index > 15:
                self.packet_error()
                return
            value = payload & ((1 << REGISTER_WIDTHS[index]) - 1)
            if index == REGISTER["PERIOD"] and value < 256:
                self.packet_error()
                return
            if index == REGISTER["WINDOW_OFFSET"] and value > 128:
                self.packet_error()
                return
            if self.commit_pending or self.behind_commit:
                self.status_changes()
                self.rejected_write_count = min(255, self.rejected_write_count + 1)
                return
            self.shadow[index] = value
        elif kind == WRITE_CODE:
            cell = (argument >> 2) & 3
            word = argument & 3
            if self.commit_pending or self.behind_commit:
                self.status_changes()
                self.rejected_write_count = min(255, self.rejected_write_count + 1)
                return
            mask = 0xFFFFFFFF << (32 * word)
            self.shadow_codes[cell] = (self.shadow_codes[cell] & ~mask) | (payload << (32 * word))
            self.code_written[cell] = True
        elif kind == COMMIT:
            if self.align_lost:
                running = self.measurement_state(early, late)
                if running == "idle":
                    self.sensitive.append(("chip", early, late, label))
                    self.commit_tail = 2
                self.commit_unaligned(running)
            else:
                self.commit_pending = True
        elif kind == ALIGN:
            offset = to_signed(payload, 16)
            period = self.active[REGISTER["PERIOD"]]
            if not -period < offset < period:
                self.packet_error()
                return
            self.sensitive.append(("chip", early, late, label))
            self.commit_due = None
            if self.align_offset is None:
                self.align_offset = offset
            else:
                self.align_offset += offset
            self.align_lost = False
            if self.region_open:
                if not self.window_done:
                    self.abandon()
                self.region_open = False
        elif kind == STATUS_REQ:
            self.respond(STATUS_REQ, 0, self.status_words(), early, late, label)
        elif kind == EST_READ:
            if argument > 3:
                self.packet_error()
                return
            if self.estimates[argument] is None:
                raise ModelError("estimate read of a cell that was never measured")
            count = self.measurement_count
            words = list(self.estimates[argument]) + [(count << 16) | count]
            self.respond(EST_READ, argument, words, early, late, label)

    def status_words(self):
        words = [0] * STATUS_LENGTH
        words[0] = (self.chip_count << 16) | self.measurement_count
        words[1] = ((self.overrun_count << 24) | (self.abandon_count << 16)
                    | (self.packet_error_count << 8) | self.rejected_write_count)
        flags = (int(self.align_lost) | int(self.commit_pending) << 1 | int(self.path_valid_flag) << 3
                 | int(self.rotation_valid) << 4 | int(self.previous_taps is not None) << 5
                 | int(self.step_pending) << 6)
        words[2] = (self.jd_abort_count << 24) | flags
        words[3] = (self.xo_word << 16) | self.ft_word
        words[4] = ((self.pending_step & 0xFFFF) << 16) | self.applied_timing
        for cell in range(4):
            status = self.cell_status[cell]
            words[5 + 3 * cell] = ((int(status["path_valid"]) << 31) | (int(self.profile_valid[cell]) << 30)
                                   | (status["offset"] & 0xFFFF))
            words[6 + 3 * cell] = status["power"]
            words[7 + 3 * cell] = status["noise"]
        words[17] = self.rotation & 0xFFFF
        return words

    def respond(self, kind, argument, payload, early, late, label):
        free_early, free_late = self.output_free
        waiting = free_late > early
        start_early = max(early, free_early) + 1
        start_late = max(late, free_late) + 4
        count = len(payload) + 1
        bound = self.out_ready.word_bound(start_early, start_late + count * 60)
        if bound is None:
            raise ModelError("response while pkt_out_ready is held low")
        end_early = start_early + count
        end_late = start_late + count * bound
        self.output_free = (end_early, end_late)
        if waiting:
            self.input_free = (max(self.input_free[0], free_early), max(self.input_free[1], free_late))

        if not self.volatile:
            self.sensitive.append(("quiet", early, end_late, label))
            if kind == STATUS_REQ:
                self.sensitive.append(("apply", early, end_late, label))
        if kind == STATUS_REQ:
            self.status_reads.append((early, end_late))
        full = 0xFFFFFFFF
        words = [make_header(PATTERN_OUT, kind, len(payload), argument)] + payload
        for index, word in enumerate(words):
            last = int(index == len(words) - 1)
            item = Item((last << 32) | word, start_early, end_late, full)
            self.streams["pkt_out"].append(item)
            if kind == STATUS_REQ and index == 1:
                self.chip_count_items.append((item, early, start_late + 2, label, waiting))

    def resolve_masks(self):
        """Masks chip_count in every status whose forming may meet a chip emission."""
        for item, early, late, label, waiting in self.chip_count_items:
            if waiting or self.overlaps("chip", early, late):
                item.mask = 0x0000FFFF
                self.notes.append(("chip_count masked", label))
        self.chip_count_items = []

    def overlaps(self, kind, early, late):
        return any(a <= late and b >= early for a, b in self.events[kind])

    # hazards

    def hazards(self):
        found = []
        windows = [(a - WINDOW_MARGIN, b + WINDOW_MARGIN) for a, b in self.events["window"]]
        for kind, early, late, label in self.sensitive:
            if kind == "window":
                intervals = windows
            elif kind == "chip":
                intervals = self.events["chip"]
            elif kind == "quiet":
                intervals = self.events["busy"]
            elif kind == "apply":
                intervals = self.events["apply"]
            else:
                continue
            for a, b in intervals:
                if a <= late and b >= early:
                    found.append(f"{label}: {kind} hazard at cycles {early}..{late} against {a}..{b}")
                    break
        for a, b in self.events["apply"]:
            for start, end in self.events["busy"]:
                if start <= b and end >= a:
                    found.append(f"APPLY_CHIP chip at {a} while a measurement may still run")
        return found
