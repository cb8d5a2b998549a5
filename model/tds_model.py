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

# loop update timing of the RTL at 32 lanes, in core cycles after the window word. It holds while every chip up to
# the update is captured, because each capture write stalls a serving pass by a cycle. With no chip captured after
# the window the update comes UNCAPTURED_CYCLES earlier, and the model refuses anything in between.
LOOP_SEARCH_CYCLES = 2230
SINGLE_READ_CYCLES = 5
LOOP_ROTATION_CYCLES = 2233
UNCAPTURED_CYCLES = 32

# exact cycles of the RTL, counted from the clk_core cycle in which clk_fe takes a front-end word. A chip c is numbered
# in cycles c + 1 to c + 1 + r (r reduction steps), decided for writing in c + 2 + r and written, and applied at
# APPLY_CHIP, in c + 3 + r, where c is its chip_valid cycle.
CHIP_CYCLES = 14
STEP_CHIP_CYCLES = 2
WRITE_CYCLES = 3
CELLS_CYCLES = 6
PACKET_CYCLES = 3
ACTION_CYCLES = 2
RESET_FE_CYCLES = 4
CLEAR_CYCLES = 2
RELEASE_MARGIN = 8
COMPLETE_CYCLES = 7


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


def search_latency(scan_index, climbs):
    # the left neighbour is read again only when neither the scan nor a climb has read it
    single_reads = climbs + int(scan_index == 0 and climbs == 0)
    return LOOP_SEARCH_CYCLES + scan_index + SINGLE_READ_CYCLES * single_reads


def loop_latency(scan_index, climbs, shift):
    """Cycles from the window word to the loop update; shift is None when the rotation is not computed."""
    search = search_latency(scan_index, climbs)
    if shift is None:
        return search
    return max(search, LOOP_ROTATION_CYCLES + shift)


def reduction_steps(total, period):
    """Cycles that capture takes to bring the sum of counter, offset and one below twice PERIOD."""
    steps = 0
    while total >= 2 * period:
        step = 2 * period
        for k in range(2, 9):
            if total >= period << k:
                step = period << k
        total -= step
        steps += 1
    return steps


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
        self.gaps = []
        self.word_exact = None
        self.reset_core(initial=True)

    def word_cycle(self, word):
        """Cycle in which clk_fe takes front-end word n, counting the gaps before it."""
        return CYCLES_PER_WORD * word + sum(cycles for start, cycles in self.gaps if start <= word)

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
        self.last_measured = None
        self.update = None
        self.span = None
        self.clear_front_end()

    def clear_front_end(self):
        self.interpolator = Interpolator()
        self.origin = None
        self.chip_count = 0
        self.first_chip = True
        self.align_offset = None
        self.align_lost = True
        self.region_open = False
        self.region_bit = 0
        self.region_next = 0
        self.region_written = set()
        self.last_chip = None
        self.align_held = None

    def reset_fe(self, release, exact=False):
        """Front-end reset falling in cycle now and rising in cycle release."""
        fall = self.now
        clear = fall + CLEAR_CYCLES
        self.settle(fall, fall + 4)
        self.advance(fall)
        running = self.measurement_state(fall, fall + 4)
        if exact:
            self.clear_meets_chips(clear)
            if self.last_chip is not None:
                self.notes.append(("front-end reset after chip_valid", fall - self.last_chip["valid"]))

        # a loop update in flight loses its step while the clear holds, and its taps either way
        update = self.update
        if update is not None:
            step_cycle = self.update_cycle() + 1
            if step_cycle <= release:
                update["dropped"] = True
            elif step_cycle < release + RELEASE_MARGIN:
                raise ModelError("timing step may meet the end of a front-end reset")
            if update["cells_delay"] >= clear:
                update["eligible"] = None

        if self.window_ahead():
            self.abandon()
        self.step_pending = False
        self.pending_step = 0
        self.clear_taps()
        self.clear_front_end()
        if self.commit_pending:
            self.commit_unaligned(running)

    def clear_meets_chips(self, clear):
        """The front-end reset clears the core side at the end of cycle clear; every chip before must be written."""
        chip = self.last_chip
        if chip is not None and (chip["valid"] + WRITE_CYCLES - 1 + chip["steps"] > clear - 1
                                 or (chip["step"] and chip["apply"] >= clear)):
            raise ModelError("front-end reset meets a chip that is still being written")
        following = self.next_take_word()
        if following is not None and self.word_cycle(following) + CHIP_CYCLES <= clear:
            raise ModelError("front-end reset meets a chip being emitted")

    def clear_taps(self):
        """The serving-cell taps are dropped, and so is the list of a loop update in flight."""
        self.previous_taps = None
        if self.update is not None:
            self.update["spoiled"] = True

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
        self.clear_taps()
        self.notes.append(("abandon", self.now))

    def cut_streams(self):
        self.resolve_masks()
        reset_time = self.now
        self.update = None
        self.span = None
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
        taken = True
        while self.interpolator.ready():
            take_word = self.origin + self.interpolator.next_take()
            phase0, phase1 = self.interpolator.emit()
            self.chip(phase0, phase1, take_word, taken)
            taken = False

    def next_take_word(self):
        if self.origin is None:
            return None
        return self.origin + self.interpolator.next_take()

    def chip(self, phase0, phase1, take_word, taken=True):
        early = self.word_cycle(take_word)
        late = early + EMIT_BOUND
        # a chip that a negative step leaves ready is emitted right after the apply, without a new word
        valid = early + CHIP_CYCLES if taken else self.last_chip["apply"] + STEP_CHIP_CYCLES
        self.settle(early, late)
        self.events["chip"].append((early, late))
        self.streams["jd_smp"].append(Item(pack_sample(phase0), early, late))
        self.streams["jd_smp"].append(Item((1 << 32) | pack_sample(phase1), early, late))

        # an ALIGN met while this chip was counted applies to the chip after it
        met = self.align_held is not None
        period = self.active[REGISTER["PERIOD"]]
        total = self.align_offset % period if self.align_offset is not None else 0
        count = 0 if self.first_chip else (self.chip_count + 1) % period
        if not self.first_chip:
            total += self.chip_count + 1
        self.first_chip = False
        if self.align_offset is not None:
            count = (count + self.align_offset) % period
            self.align_offset = None
        if met:
            self.align_offset = self.align_held
            self.align_held = None
        self.chip_count = count
        self.chip_numbers.append((take_word, count))
        steps = reduction_steps(total, period)
        apply_cycle = valid + WRITE_CYCLES + steps
        self.advance(apply_cycle - 1)

        step = 0
        if count == self.active[REGISTER["APPLY_CHIP"]]:
            self.events["apply"].append((early, late))
            if self.update is not None and self.update_cycle() == apply_cycle:
                self.notes.append(("apply as an update is formed", apply_cycle, self.applied_timing,
                                   self.pending_step if self.step_pending else None))
            if self.step_pending:
                step = self.pending_step
                self.applied_timing = (self.applied_timing + step) & 0xFFFF
                self.pending_step = 0
                self.step_pending = False
        self.interpolator.advance(step)

        record = dict(valid=valid, steps=steps, apply=apply_cycle, step=step, written=False, opened=False,
                      windows=len(self.window_words), memory=None,
                      state=(self.region_open, self.region_bit, self.region_next, set(self.region_written)))
        self.follow_span(record)
        self.last_chip = record
        if not met:
            record["written"] = self.capture(count, (phase0, phase1), take_word, early, record)

    def capture(self, count, chip, take_word, early, record):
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
            self.region_written = set()
            record["opened"] = True
        elif self.region_open and address >= 256:
            self.region_open = False
        if not self.region_open:
            return False
        record["memory"] = (self.region_bit, address, self.sample_memory[self.region_bit][address])
        self.sample_memory[self.region_bit][address] = chip
        self.region_written.add(address)
        self.region_next = address + 1
        record["written"] = True
        # a commit that raises WINDOW_OFFSET alone can complete a second window in the region
        if address == window_offset + 127:
            self.window_complete(window_offset, take_word, early)
        return True

    def window_ahead(self):
        """True when closing the open region abandons a window: its first, or a second one that a commit of
        WINDOW_OFFSET alone placed ahead of the region's next address."""
        last = self.active[REGISTER["WINDOW_OFFSET"]] + 127
        return self.region_open and self.region_next <= last

    def uncapture(self):
        """Takes back the last chip's write, for a close that met the chip while it was being numbered."""
        record = self.last_chip
        if len(self.window_words) != record["windows"]:
            raise ModelError("close meets a chip that completes a window")
        self.region_open, self.region_bit, self.region_next, self.region_written = record["state"]
        if record["memory"] is not None:
            bit, address, value = record["memory"]
            self.sample_memory[bit][address] = value
        record["written"] = False
        record["opened"] = False

    # loop update timing

    def follow_span(self, record):
        """Notes a chip of the span between a window and its loop update, whose writes set the update's timing."""
        span = self.span
        if span is None:
            return
        if record["valid"] > span["end"]:
            self.check_span()
            self.span = None
            return
        previous = span["chips"][-1] if span["chips"] else None
        if previous is not None and previous["step"]:
            raise ModelError("timing step applied between a window and its loop update")
        span["chips"].append(record)

    def span_captured(self, span):
        """True when every chip of the span so far was captured, False when none was."""
        written = {chip["written"] for chip in span["chips"]}
        if len(written) > 1:
            raise ModelError("only some chips between a window and its loop update are captured")
        return written != {False} and bool(written)

    def check_span(self):
        span = self.span
        captured = self.span_captured(span)
        if span["captured"] is not None and captured != span["captured"]:
            raise ModelError("chip captured after a loop update that assumed none")
        if not captured:
            # none of the chips up to the earlier update may be captured either
            end = span["start"] + span["latency"] - UNCAPTURED_CYCLES - CHIP_CYCLES
            if any(chip["written"] for chip in span["chips"] if chip["valid"] <= end):
                raise ModelError("only some chips between a window and its loop update are captured")

    def update_cycle(self):
        """Cycle in which tf_unit forms the loop update in flight."""
        update = self.update
        return update["valid"] + self.update_latency(update) - CHIP_CYCLES - 1

    def update_latency(self, update):
        shift = update["shift"] if update["eligible"] is not None else None
        latency = loop_latency(update["scan_index"], update["climbs"], shift)
        if self.span is not None and self.span["update"] is update and not self.span_captured(self.span):
            latency -= UNCAPTURED_CYCLES
        return latency

    def complete_cycle(self, update):
        """Cycle of meas_complete for a measurement whose last enabled cell is cell 0."""
        latency = search_latency(update["scan_index"], update["climbs"])
        if not self.span_captured(self.span):
            latency -= UNCAPTURED_CYCLES
        return update["valid"] + latency - CHIP_CYCLES - COMPLETE_CYCLES

    def advance(self, cycle):
        """Takes the loop update in flight once the cycle in which tf_unit forms it has passed."""
        if self.update is not None and self.update_cycle() <= cycle:
            self.finalize()

    # measurement

    def window_complete(self, window_offset, take_word, time):
        self.events["window"].append((time, time + EMIT_BOUND))
        self.window_words.append(take_word)
        chip = self.last_chip
        start = chip["valid"] + WRITE_CYCLES + chip["steps"]
        if self.last_window_time is not None and time < self.last_window_time + MEASUREMENT_BOUND:
            complete = self.last_complete_cycle()
            if complete is not None:
                overrun = start <= complete
                if self.update is not None and not overrun:
                    self.notes.append(("measurement begins before the last update", start - complete))
            elif time < self.last_window_time + MEASUREMENT_MIN:
                overrun = True
            else:
                raise ModelError("window completes while the previous measurement may still run")
            if overrun:
                self.overrun_count = min(255, self.overrun_count + 1)
                self.clear_taps()
                return
        missing = [a for a in range(window_offset, window_offset + 128) if a not in self.region_written]
        if missing:
            raise ModelError("window holds samples of an earlier region")

        # a measurement that begins before the loop update of the one before starts its own loop after that update
        if self.update is not None:
            self.finalize()
        self.last_window_time = time
        self.events["busy"].append((time, time + MEASUREMENT_BOUND))

        if self.commit_pending:
            self.apply_commit()
        self.last_cells = any(self.active[REGISTER["CELL0"] + c] & 0x80 for c in range(4))
        if self.stream is not None:
            self.finish_stream(self.stream, time)
            self.stream = None

        window = [self.sample_memory[self.region_bit][window_offset + i] for i in range(128)]
        self.measure(window, take_word, time, start)

    def last_complete_cycle(self):
        """meas_complete of the last measurement when its end is exact, that is when cell 0 is its only cell."""
        update = self.last_measured
        if update is None:
            return None
        if "complete" not in update:
            return self.complete_cycle(update)
        return update["complete"]

    def measure(self, window, take_word, time, start):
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

        self.measurement_count = (self.measurement_count + 1) & 0xFFFF
        self.last_measured = None
        if enabled[0]:
            self.stream = JdStream(list(self.estimates[0]), time)
        if not enabled[0] or not self.cell_status[0]["path_valid"]:
            self.previous_taps = None
            self.rotation_valid = False
            self.rotation = 0
            self.path_valid_flag = False
            return

        # the search of cell 0 would wait for cell 2's readout on the same profile SRAM
        if not enabled[1] and enabled[2]:
            raise ModelError("loop update timing with cell 2 measured right after cell 0")

        # rotation sum against the list kept at this measurement's start
        est_i, est_q = new_estimates[0]
        real = 0
        imag = 0
        for position, old_i, old_q in self.previous_taps or []:
            phase, tap = position
            for antenna in range(2):
                new_i = int(est_i[antenna, phase, tap])
                new_q = int(est_q[antenna, phase, tap])
                real += new_i * old_i[antenna] + new_q * old_q[antenna]
                imag += new_q * old_i[antenna] - new_i * old_q[antenna]
        if saturate(real, 36) != real or saturate(imag, 36) != imag:
            raise ModelError("rotation sum leaves 36 bits")

        # the loop update is taken when its cycle has passed, after the events that meet it
        chip = self.last_chip
        item = Item(None, time, time + MEASUREMENT_BOUND)
        self.streams["loops"].append(item)
        update = dict(valid=chip["valid"], take_word=take_word, cells_delay=start + CELLS_CYCLES - WRITE_CYCLES,
                      eligible=self.previous_taps, sum=(real, imag), taps=taps_list, scan_index=scan_index,
                      climbs=climbs, step=timing_step(self.cell_status[0]["offset"], regs[REGISTER["TIMING_GAIN"]]),
                      gains=(regs[REGISTER["XO_KP"]], regs[REGISTER["XO_KI"]]), spoiled=False, dropped=False,
                      item=item)
        update["shift"] = cordic_shift(real, imag) if real or imag else None
        if update["shift"] is None:
            update["eligible"] = None

        # chips from here to the update set its timing
        if self.span is not None:
            following = (chip["apply"] + STEP_CHIP_CYCLES if chip["step"] < 0
                         else self.word_cycle(self.next_take_word()) + CHIP_CYCLES)
            if self.span["end"] >= following:
                raise ModelError("window completes before the chips of the last loop update's timing")
            self.check_span()
        latency = self.update_latency(update)
        self.span = dict(update=update, start=chip["valid"], end=chip["valid"] + latency - CHIP_CYCLES,
                         latency=latency, chips=[], captured=None)
        self.update = update
        if self.last_cells and not any(enabled[1:]):
            self.last_measured = update

    def finalize(self):
        """The loop update in flight: rotation, crystal and timing loops, the kept taps and the loops item."""
        update = self.update
        latency = self.update_latency(update)
        span = self.span
        if span is not None and span["update"] is update:
            span["captured"] = self.span_captured(span)
            update["complete"] = self.complete_cycle(update)
        self.update = None

        real, imag = update["sum"]
        self.rotation_valid = update["eligible"] is not None
        self.rotation = cordic_angle(real, imag) if self.rotation_valid else 0
        self.previous_taps = None if update["spoiled"] else update["taps"]
        self.path_valid_flag = True

        # ft_word takes the timing after an apply in the same cycle
        step = update["step"]
        self.ft_word = (self.applied_timing + step) & 0xFFFF
        if not update["dropped"]:
            self.pending_step = step
            self.step_pending = True
        if self.rotation_valid:
            kp, ki = update["gains"]
            self.integral, word = crystal_loop(self.integral, self.rotation, kp, ki)
            self.xo_word = word & 0xFFFF

        pulse = update["valid"] + latency - CHIP_CYCLES - self.word_cycle(update["take_word"])
        update["item"].value = ((update["take_word"] << 48) | (pulse << 34) | (int(self.rotation_valid) << 33)
                                | (1 << 32) | (self.ft_word << 16) | self.xo_word)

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
        self.advance(end)
        if self.update is not None:
            raise ModelError("loop update after the end of the run")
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
        # a commit that moves the region closes the open one, whose measurement already has its window
        if (self.shadow[REGISTER["PERIOD"]] != self.active[REGISTER["PERIOD"]]
                or self.shadow[REGISTER["REGION_START"]] != self.active[REGISTER["REGION_START"]]):
            if self.window_ahead():
                raise ModelError("commit moves a region whose window is not complete")
            self.region_open = False
        for cell in range(4):
            index = REGISTER["CELL0"] + cell
            if self.shadow[index] != self.active[index] or self.code_written[cell]:
                self.profile_valid[cell] = False
                if cell == 0:
                    self.clear_taps()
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

    def no_region(self):
        return self.active[REGISTER["REGION_START"]] >= self.active[REGISTER["PERIOD"]]

    def packet_word(self, data, last, label="", exact=None):
        """One word on pkt_in; exact is the cycle in which it is taken, when that is certain."""
        early, late = self.input_free
        early = max(early, self.now)
        late = max(late, self.now_late, self.now)
        self.word_time = (early, late)
        self.word_exact = exact
        self.advance(early - 1)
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
            # a commit applies at once while no region can open, since no measurement start could apply it
            if self.align_lost or self.no_region():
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
            if not self.no_region():
                self.commit_due = None
            if self.word_exact is None:
                self.sensitive.append(("chip", early, late, label))
                meets = None
            else:
                meets = self.align_meets(self.word_exact + ACTION_CYCLES)
            if meets == "next":
                self.align_held = offset
            elif self.align_offset is None:
                self.align_offset = offset
            else:
                self.align_offset += offset
            self.align_lost = False
            if meets == "counting":
                self.uncapture()
            if self.region_open:
                if self.window_ahead() and meets != "opening":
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

    def align_meets(self, cycle):
        """Stage of the chip that an ALIGN acting in this cycle meets: counting, next, opening or None."""
        chip = self.last_chip
        if chip is not None:
            numbered = chip["valid"] + 1 + chip["steps"]
            if chip["valid"] <= cycle <= numbered:
                return "counting"
            if cycle == numbered + 1:
                # a chip in its write stage is written, and one that opens the region leaves it closed
                return "opening" if chip["opened"] else None
        following = self.next_take_word()
        if following is not None:
            valid = self.word_cycle(following) + CHIP_CYCLES
            if valid <= cycle <= valid + 1:
                if self.align_held is not None or self.align_offset is not None:
                    raise ModelError("ALIGN meets a chip that another ALIGN numbers")
                return "next"
            if cycle > valid + 1:
                raise ModelError("ALIGN acts after a chip that the model has not counted")
        return None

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
        return found
