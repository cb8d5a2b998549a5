#!/usr/bin/env python3
"""Known-answer checks of the reference model. With --wrong every check is fed a wrong input and must fail."""
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from tds_model import (  # noqa: E402
    ABORT_WORD, ACTION_CYCLES, ALIGN, CHIP_CYCLES, COMMIT, MEASUREMENT_BOUND, PATTERN_IN, STATUS_REQ, WRITE_CFG,
    WRITE_CODE, JdStream, TdsSync, cordic_angle, correlate, crystal_loop, first_path, half_sample, loop_latency,
    make_header, midamble_conjugate, parity, timing_step)

CODE = int.from_bytes(np.random.RandomState(7).bytes(16), "little")


def single_path_window(code, delay, gain):
    """Window holding one path of the midamble j^i b[i], shifted by delay chips, times a complex gain."""
    real, imag = midamble_conjugate(code)
    midamble = real - 1j * imag
    shifted = np.roll(midamble, delay) * gain
    return np.round(shifted.real).astype(np.int64), np.round(shifted.imag).astype(np.int64)


def check_correlation(wrong):
    gain = complex(23, -41)
    delay = 37
    window_i, window_q = single_path_window(CODE, delay, gain)
    code = CODE ^ (1 << 5) if wrong else CODE
    out_i, out_q = correlate(window_i, window_q, code)
    power = out_i ** 2 + out_q ** 2
    peak = int(np.argmax(power))
    value = complex(int(out_i[peak]), int(out_q[peak]))
    return peak == delay and value == 128 * gain


def check_cordic(wrong):
    # the 14 rounded table entries and the truncating shifts leave up to 3 lsb of error
    worst = 0
    for step in range(0, 65536, 97):
        turn = step / 65536
        for magnitude in (3.0e4, 1.0e6, 2.0e9, 3.0e10):
            real = int(round(magnitude * math.cos(2 * math.pi * turn)))
            imag = int(round(magnitude * math.sin(2 * math.pi * turn)))
            expected = round(math.atan2(imag, real) * 65536 / (2 * math.pi))
            if wrong:
                imag = -imag
            error = (cordic_angle(real, imag) - expected + 32768) % 65536 - 32768
            worst = max(worst, abs(error))
    return worst <= 3


def check_first_path(wrong):
    # ref tap 4 and early margin 8 start the search at g = 248, so a path at g = 4 is found after the wrap
    profile = [1000] * 256
    profile[250] = 2000
    profile[4] = 100000
    profile[5] = 400000
    profile[6] = 300000
    profile[7] = 150000
    if wrong:
        profile[252] = 500000
    valid, offset, power, noise = first_path(profile, 64, 4096, 4, 8)
    expected_noise = (sum(profile)) >> 8
    # climb from 4 to 5, then 4 (300000 - 100000) > 400000 gives e = +1: v = 21, f = 53 - 64
    return valid and offset == -11 and power == 400000 and noise == expected_noise


def check_late_path(wrong):
    profile = [0] * 256
    profile[40] = 1 << 20
    valid, offset, power, _ = first_path(profile, 64, 4096 if not wrong else 1 << 21, 16, 8)
    return valid and offset == 32 and power == 1 << 20


def check_silence(wrong):
    profile = [0] * 256
    if wrong:
        profile[100] = 5000
    valid, offset, power, noise = first_path(profile, 64, 4096, 16, 8)
    return not valid and offset == 0 and power == 0 and noise == 0


def check_interpolation(wrong):
    cases = [((0, 16, 16, 0), 18), ((-128, 127, 127, -128), 127), ((127, -128, -128, 127), -128),
             ((3, -5, 7, 1), 1)]
    if wrong:
        cases[0] = ((0, 16, 16, 0), 16)
    return all(half_sample(*inputs) == expected for inputs, expected in cases)


def check_header(wrong):
    word = make_header(PATTERN_IN, STATUS_REQ, 0, 0)
    if wrong:
        word ^= 1 << 7
    block = TdsSync()
    block.packet_word(word, 1)
    return parity(word) == 0 and block.packet_error_count == 0 and len(block.streams["pkt_out"]) == 19


def check_refusal(wrong):
    block = TdsSync()
    period = 255 if not wrong else 256
    block.packet_word(make_header(PATTERN_IN, WRITE_CFG, 1, 0), 0)
    block.packet_word(period, 1)
    block.packet_word(make_header(PATTERN_IN, COMMIT, 0, 0), 1)
    return block.packet_error_count == 1 and block.active[0] == 6400


def check_loops(wrong):
    steps = [timing_step(offset, 8) for offset in (-16, -9, 3, 200)]
    integral, word = crystal_loop(0, 1000, 16, 4)
    high, saturated = crystal_loop(32000, 30000, 255, 255)
    if wrong:
        steps[1] = timing_step(-8, 8)
    return (steps == [-7, -5, 1, 7] and (integral, word) == (15, 265)
            and (high, saturated) == (32767, 32767))


def write_cfg_words(index, value):
    return [(make_header(PATTERN_IN, WRITE_CFG, 1, index), 0), (value, 1)]


def commit_words():
    return [(make_header(PATTERN_IN, COMMIT, 0, 0), 1)]


def noiseless_block(settings, delay, pending=()):
    """A block configured with settings and cell 0's code, fed one noiseless path until its first window completes.
    The pending writes and their commit follow the ALIGN."""
    block = TdsSync()
    words = []
    for index, value in settings:
        words += write_cfg_words(index, value)
    for word in range(4):
        words += [(make_header(PATTERN_IN, WRITE_CODE, 1, word), 0), ((CODE >> (32 * word)) & 0xFFFFFFFF, 1)]
    words += commit_words() + [(make_header(PATTERN_IN, ALIGN, 1, 0), 0), (0, 1)]
    for index, value in pending:
        words += write_cfg_words(index, value)
    if pending:
        words += commit_words()
    for data, last in words:
        block.packet_word(data, last)

    real, imag = midamble_conjugate(CODE)
    midamble = real - 1j * imag
    with_prefix = np.concatenate([midamble[112:], midamble])
    chips = np.zeros(500, dtype=complex)
    start = 96 + 1 + delay
    chips[start:start + 144] = with_prefix
    for n in range(4 * 480):
        chip = chips[n // 4]
        sample = (int(20 * chip.real), int(20 * chip.imag), int(-10 * chip.imag), int(10 * chip.real))
        block.fe_word(n, sum((part & 0xFF) << (8 * index) for index, part in enumerate(sample)))
        if block.window_words:
            break
    return block


def feed_zeros(block, count):
    """Zero words after the last chip's word."""
    first = block.chip_numbers[-1][0] + 1
    for n in range(first, first + count):
        block.fe_word(n, 0)
        block.now = block.word_cycle(n)


def check_block(wrong):
    """A noiseless single path through the front end, capture, correlator, profile and first path."""
    block = noiseless_block([(0, 400), (1, 32), (2, 64), (4, 0x80 | 5)], 1 if wrong else 0)
    status = block.cell_status[0]
    estimate = block.estimates[0]
    peak = estimate[16]
    expected_peak = ((128 * 20) & 0xFFFF)
    power = (128 * 20) ** 2 + (128 * 10) ** 2
    # both phases sample the same chip, so the correction is +1 eighth
    return (block.measurement_count == 1 and status["path_valid"] and status["offset"] == 1
            and status["power"] == power and peak == expected_peak and estimate[256 + 16] == 128 * 10 << 16)


def check_unaligned_commit(wrong):
    # ABS_MIN of 2^31 leaves the serving cell without a path, so the measurement sets no timing step
    block = noiseless_block([(0, 400), (1, 32), (2, 64), (4, 0x80 | 5), (9, 1 << 31)], 0)
    start = block.last_window_time
    block.now = start + 160
    block.reset_fe(block.now + 96)
    block.now = start + (MEASUREMENT_BOUND + 16 if wrong else 200)
    for data, last in write_cfg_words(9, 4096) + [(make_header(PATTERN_IN, COMMIT, 0, 0), 1)]:
        block.packet_word(data, last)
    waited = block.commit_pending and block.active[9] == 1 << 31
    block.now = start + MEASUREMENT_BOUND + 100
    block.packet_word(make_header(PATTERN_IN, STATUS_REQ, 0, 0), 1)
    return waited and not block.commit_pending and block.active[9] == 4096 and block.align_lost


def check_lowered_period(wrong):
    # the counter reaches 1299 under the reset PERIOD, and the commit applies at once while alignment is lost
    block = TdsSync()
    word = 0
    while block.first_chip or block.chip_count < 1299:
        block.fe_word(word, 0)
        word += 1
    packets = write_cfg_words(0, 399 if wrong else 400) + [(make_header(PATTERN_IN, COMMIT, 0, 0), 1)]
    for data, last in packets:
        block.packet_word(data, last)
    counts = []
    while len(counts) < 2:
        before = len(block.chip_numbers)
        block.fe_word(word, 0)
        word += 1
        counts += [count for _, count in block.chip_numbers[before:]]
    return counts == [100, 101]


def check_top_of_period(wrong):
    # PERIOD 65535 and an ALIGN of -2 number the second chip 65534, and a commit at a measurement start then lowers
    # PERIOD to 256
    block = TdsSync()
    word = 0
    while block.first_chip:
        block.fe_word(word, 0)
        word += 1
    for data, last in write_cfg_words(0, 65535) + [(make_header(PATTERN_IN, COMMIT, 0, 0), 1)]:
        block.packet_word(data, last)
    block.now += 16
    block.packet_word(make_header(PATTERN_IN, ALIGN, 1, 0), 0)
    block.packet_word(-2 & 0xFFFF, 1)
    while block.chip_count != 65534:
        block.fe_word(word, 0)
        word += 1
    block.now += 16
    for data, last in write_cfg_words(0, 257 if wrong else 256):
        block.packet_word(data, last)
    block.apply_commit()
    counted = len(block.chip_numbers)
    while len(block.chip_numbers) < counted + 2:
        block.fe_word(word, 0)
        word += 1
    return [count for _, count in block.chip_numbers[counted - 1:]] == [65534, 255, 0]


def check_write_behind_commit(wrong):
    # alignment is lost and no measurement runs, so the commit applies at once but refuses the write right behind it
    block = TdsSync()
    block.packet_word(make_header(PATTERN_IN, COMMIT, 0, 0), 1)
    if wrong:
        block.now += 16
    for data, last in write_cfg_words(8, 99):
        block.packet_word(data, last)
    refused = block.rejected_write_count == 1 and block.shadow[8] == 64 and not block.commit_pending
    block.now += 16
    for data, last in write_cfg_words(8, 99):
        block.packet_word(data, last)
    return refused and block.shadow[8] == 99


def check_counted_ready(wrong):
    # ready drops after 509 words, so words 510 and 511 wait behind the port and the stream is cut
    block = TdsSync()
    block.jd_ready_change(("count", 511 if wrong else 509), 0, 17)
    words = list(range(1, 513))
    block.finish_stream(JdStream(words, 100), 100 + MEASUREMENT_BOUND)
    taken = [item.value for item in block.streams["jd_est"]]
    return taken == words[:510] + [(1 << 32) | ABORT_WORD] and block.jd_abort_count == 1


def check_loop_latency(wrong):
    # figures of the RTL's loop update, in core cycles after the window word
    scan_index = 17 if wrong else 16
    return (loop_latency(scan_index, 1, None) == 2251 and loop_latency(16, 0, 8) == 2246
            and loop_latency(0, 0, None) == 2235 and loop_latency(10, 0, 9) == 2242)


def check_commit_no_region(wrong):
    # REGION_START 300 at or above PERIOD 256 opens no region, so a commit while aligned applies at once
    block = TdsSync()
    packets = write_cfg_words(0, 256) + write_cfg_words(1, 200 if wrong else 300) + commit_words()
    packets += [(make_header(PATTERN_IN, ALIGN, 1, 0), 0), (0, 1)]
    for data, last in packets:
        block.packet_word(data, last)
    block.now += 64
    for data, last in write_cfg_words(1, 0) + commit_words():
        block.packet_word(data, last)
    return not block.align_lost and not block.commit_pending and block.active[1] == 0


def check_moved_region(wrong):
    # a commit applied at the window that moves REGION_START closes the open region; WINDOW_OFFSET alone leaves it
    pending = [(2, 100)] if wrong else [(1, 60)]
    block = noiseless_block([(0, 400), (1, 32), (2, 64), (4, 0x80 | 5)], 0, pending)
    return block.measurement_count == 1 and not block.commit_pending and not block.region_open


def check_apply_before_update(wrong):
    # a pending step applied between the window and the loop update is in ft_word, and the new step stays pending
    block = noiseless_block([(0, 400), (1, 32), (2, 64), (4, 0x80 | 5)], 0)
    block.applied_timing = 0x1C
    block.step_pending = True
    block.pending_step = 7

    # the last chip whose apply comes before the update, or the one after it
    chips = (block.update_cycle() - block.last_chip["valid"] - 3) // 64 + (2 if wrong else 0)
    block.active[3] = block.chip_count + chips
    feed_zeros(block, 200)
    return (block.update is None and block.applied_timing == 0x23 and block.ft_word == 0x23
            and block.step_pending and block.pending_step == 0)


def check_align_meets_chip(wrong):
    # an ALIGN in the cycle in which the chip at REGION_START is counted leaves the region closed, with no abandon
    block = TdsSync()
    packets = write_cfg_words(0, 400) + write_cfg_words(1, 32) + commit_words()
    for data, last in packets + [(make_header(PATTERN_IN, ALIGN, 1, 0), 0), (0, 1)]:
        block.packet_word(data, last)
    word = 0
    while block.first_chip or block.chip_count != 31:
        block.fe_word(word, 0)
        word += 1
    valid = block.word_cycle(block.next_take_word()) + CHIP_CYCLES - (1 if wrong else 0)
    block.packet_word(make_header(PATTERN_IN, ALIGN, 1, 0), 0)
    block.packet_word(0, 1, exact=valid - ACTION_CYCLES)
    while block.chip_count != 33:
        block.fe_word(word, 0)
        word += 1
    return [number for _, number in block.chip_numbers[-2:]] == [32, 33] and not block.region_open and \
        block.abandon_count == 0


def check_second_window_abandon(wrong):
    # WINDOW_OFFSET 100, committed at the first window, places a second window ahead of the region's next address,
    # so a front-end reset before it abandons that window; at 60 the second window lies behind and nothing is abandoned
    pending = [(2, 60)] if wrong else [(2, 100)]
    block = noiseless_block([(0, 400), (1, 32), (2, 64), (4, 0x80 | 5)], 0, pending)
    feed_zeros(block, 40)
    block.reset_fe(block.now + 96)
    return block.measurement_count == 1 and block.abandon_count == 1


CHECKS = [
    ("correlation of a single path", check_correlation),
    ("cordic angles within three lsb", check_cordic),
    ("first path after the search wraps", check_first_path),
    ("late first path", check_late_path),
    ("no path in silence", check_silence),
    ("half-sample interpolation", check_interpolation),
    ("header parity", check_header),
    ("short period refused", check_refusal),
    ("timing and crystal loop arithmetic", check_loops),
    ("noiseless path through the block", check_block),
    ("commit after a front-end reset waits for the measurement", check_unaligned_commit),
    ("counter after a commit that lowers the period", check_lowered_period),
    ("counter at the top of the largest period lowered to 256", check_top_of_period),
    ("write directly behind a commit applied at once refused", check_write_behind_commit),
    ("stream cut behind a full skid register", check_counted_ready),
    ("loop update cycles", check_loop_latency),
    ("commit applied at once while no region can open", check_commit_no_region),
    ("commit that moves the region closes it", check_moved_region),
    ("step applied before the loop update is in ft_word", check_apply_before_update),
    ("ALIGN as the region's first chip is counted", check_align_meets_chip),
    ("front-end reset ahead of a second window abandons it", check_second_window_abandon),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--wrong", action="store_true", help="feed every check a wrong input")
    arguments = parser.parse_args()
    failures = 0
    for name, check in CHECKS:
        passed = check(arguments.wrong)
        print(f"{'PASS' if passed else 'FAIL'} {name}")
        failures += not passed
    print(f"model check: {len(CHECKS) - failures} of {len(CHECKS)} passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
