import re
import subprocess
from dataclasses import replace
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import check_log  # noqa: E402
from snap_model import (  # noqa: E402
    ASK, BID, CTRL, PB_DATA, PB_INDEX, PRICE_MASK, SCHEDULE, Book, Masked, Record, Schedule, SnapModel,
    Timeline, Update, WalkState, abort_beat, data_beat, header_beat, level_price, price_level,
)

CASES = ROOT / "tests" / "cases"
CHECKER = ROOT / "model" / "check_log.py"
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)

GOOD = {
    "model_good_basic.log": 0,
    "model_good_abort.log": 0,
    "model_good_reset.log": 0,
    "model_good_trailer.log": 1,
}

BAD = {
    "model_bad_price.log": (0, "price"),
    "model_bad_base.log": (0, "price"),
    "model_bad_order.log": (0, "order"),
    "model_bad_last.log": (0, "last"),
    "model_bad_stale.log": (0, "content"),
    "model_bad_sequence.log": (0, "sequence"),
    "model_bad_abort.log": (0, "abort"),
    "model_bad_abort_early.log": (0, "abort"),
    "model_bad_schedule.log": (0, "schedule"),
    "model_bad_rewalk_order.log": (0, "schedule"),
    "model_bad_rewalk.log": (0, "rewalk"),
    "model_bad_trailer.log": (1, "trailer"),
    "model_bad_register.log": (0, "register"),
    "model_bad_reset.log": (0, "reset"),
    "model_bad_parse.log": (0, "parse"),
    "model_bad_noend.log": (0, "log"),
    "model_bad_empty.log": (0, "log"),
    "model_bad_pass.log": (0, "pass"),
    "model_bad_metal_id.log": (0, "register"),
}


def run_checker(*arguments, stdin=None):
    return subprocess.run([sys.executable, str(CHECKER), *arguments], input=stdin, capture_output=True,
                          text=True, check=False)


def checks_failed(lines, revision=0, window=32):
    tally, _ = check_log.run(lines, revision, 8, window)
    return tally, {violation.check for violation in tally.violations}


def beat_line(cycle, beat):
    return f"LOG BEAT {cycle} {beat.kind} {beat.side} {beat.count} {beat.last} {beat.data:0128x}"


def update_line(cycle, instrument, side, level, quantity, order_count, sequence):
    word = Update(cycle, instrument, side, level, quantity, order_count, sequence).encode()
    return f"LOG UPD {cycle} {word:032x}"


def preamble(schedule=0x00010605):
    return ["LOG RST core 0 20", "LOG RST axi 0 20",
            f"LOG AXIW 300 {PB_INDEX:03x} 00000005 f 0", f"LOG AXIW 310 {PB_DATA:03x} 00001000 f 0",
            f"LOG AXIW 320 {PB_INDEX:03x} 00000006 f 0", f"LOG AXIW 330 {PB_DATA:03x} 00002000 f 0",
            f"LOG AXIW 340 {SCHEDULE:03x} {schedule:08x} f 0", f"LOG AXIW 360 {CTRL:03x} 00000001 f 0"]


def empty_walk(cycle, instrument, rewalk=0, pass_number=1):
    base = 0x1000 if instrument == 5 else 0x2000
    return beat_line(cycle, header_beat(instrument, 0, base, rewalk, last=1, pass_number=pass_number))


# fields and books
def test_update_round_trip():
    update = Update(7, 99, ASK, 31, 0xABCDEF, 0x1234, 0xDEADBEEF)
    assert Update.decode(7, update.encode()) == update
    assert update.encode() >> 85 == 0


def test_prices_wrap_at_24_bits():
    assert level_price(BID, 1, 0) == PRICE_MASK
    assert level_price(ASK, 0, PRICE_MASK) == 0
    assert price_level(BID, PRICE_MASK, 0) == 1
    assert price_level(ASK, 0x1000 + 40, 0x1000) is None


def test_book_blocks_in_stream_order():
    book = Book()
    for side, level in ((ASK, 3), (BID, 17), (BID, 2), (BID, 0)):
        book.apply(Update(0, 1, side, level, 10 + level, 1, 0))
    book.apply(Update(0, 1, BID, 2, 0, 5, 1))
    assert [(side, block, [entry[0] for entry in entries]) for side, block, entries in book.blocks()] == \
        [(BID, 0, [0]), (BID, 2, [17]), (ASK, 0, [3])]
    beats = book.data_beats(0x100)
    assert [beat.count for beat in beats] == [1, 1, 1]
    assert beats[2].records()[0].price == 0x104


def test_timeline_sees_both_sides_of_an_uncertain_write():
    timeline = Timeline(Masked(0, 0xFF))
    timeline.add(10, 20, Masked(1, 0xFF))
    timeline.add(30, 40, Masked(2, 0xFF))
    assert timeline.values(0, 5) == [Masked(0, 0xFF)]
    assert timeline.values(15, 15) == [Masked(0, 0xFF), Masked(1, 0xFF)]
    assert timeline.values(21, 29) == [Masked(1, 0xFF)]
    assert timeline.values(50, 60) == [Masked(2, 0xFF)]


def test_partial_price_base_write_keeps_unknown_bytes():
    model = SnapModel()
    model.reset("axi", 0, 20)
    model.axi_write(30, PB_INDEX, 3, 0xF, 0)
    model.axi_write(40, PB_DATA, 0x00AB12, 0x1, 0)
    (base,) = model.price_bases(3, 100, 100)
    assert base.matches(0x777712) and not base.matches(0x777713)


def test_schedule_order_with_stride_and_wrap():
    state = WalkState(0, 1, 4, 12, 4)
    assert [state.following(instrument) for instrument in (4, 8, 12)] == [8, 12, 4]
    assert WalkState(0, 1, 9, 3, 2).following(9) == 9
    assert WalkState(0, 1, 0, 2, 0).following(1) == 2


# logs
@pytest.mark.parametrize("name", sorted(GOOD))
def test_good_log_passes(name):
    result = run_checker("--revision", str(GOOD[name]), str(CASES / name))
    assert result.returncode == 0, result.stdout
    passed, failed = map(int, SUMMARY.search(result.stdout).groups())
    assert passed > 0 and failed == 0


@pytest.mark.parametrize("name", sorted(BAD))
def test_bad_log_fails(name):
    revision, check = BAD[name]
    result = run_checker("--revision", str(revision), str(CASES / name))
    assert result.returncode != 0
    assert int(SUMMARY.search(result.stdout).group(2)) > 0
    assert re.search(rf"^(cycle \d+: |line \d+: )?{check}: ", result.stdout, re.MULTILINE), result.stdout


def test_standard_input_is_read():
    text = (CASES / "model_good_basic.log").read_text()
    assert run_checker(stdin=text).returncode == 0
    assert run_checker(stdin=text.replace("LOG END", "LOG ENDS")).returncode != 0
    assert run_checker(stdin="").returncode != 0


def test_stale_content_names_the_book_it_shows():
    result = run_checker(str(CASES / "model_bad_stale.log"))
    assert "shows the older book after sequence 13" in result.stdout


def test_base_log_read_as_trailer_revision_fails():
    assert run_checker("--revision", "1", str(CASES / "model_good_basic.log")).returncode != 0
    assert run_checker(str(CASES / "model_good_trailer.log")).returncode != 0


def test_lines_other_than_log_are_ignored():
    text = (CASES / "model_good_basic.log").read_text()
    assert run_checker(stdin="BENCH PASS\nFIGURE cycles 12\n" + text).returncode == 0


def test_lowercase_hex_is_required():
    text = (CASES / "model_good_basic.log").read_text()
    line = next(line for line in text.splitlines() if line.startswith("LOG UPD"))
    _, failed = checks_failed(text.replace(line, line.upper()).splitlines())
    assert "parse" in failed


def test_partial_snapshot_before_abort_must_lead_the_book():
    lines = preamble() + [update_line(370, 5, BID, 0, 100, 3, 10)]
    lines += [beat_line(380, header_beat(5, 10, 0x1000, pass_number=1))]
    lines += [update_line(381 + index, 5, ASK, 1, 5 + index, 1, 11 + index) for index in range(9)]
    good = data_beat(BID, [Record(3, 100, 0x1000)])
    wrong = data_beat(BID, [Record(3, 101, 0x1000)])
    for beat, ok in ((good, True), (wrong, False)):
        log = lines + [beat_line(390, beat), beat_line(391, abort_beat(5)), "LOG END 400"]
        tally, failed = checks_failed(log)
        assert (tally.failed == 0) == ok, [str(violation) for violation in tally.violations]
        assert ok or "content" in failed


def test_schedule_write_takes_effect_within_the_beat_window():
    lines = preamble() + [empty_walk(380, 5), empty_walk(381, 6)]
    lines += [f"LOG AXIW 390 {SCHEDULE:03x} 00010909 f 0"]
    lines += ["LOG AXIW 395 020 00000009 f 0", "LOG AXIW 396 024 00003000 f 0"]
    old = [empty_walk(400, 5, pass_number=2)]
    new = [beat_line(400 + index, header_beat(9, 0, 0x3000, last=1, pass_number=2 + index)) for index in range(1, 6)]
    tally, _ = checks_failed(lines + old + new + ["LOG END 500"], window=4)
    assert tally.failed == 0, [str(violation) for violation in tally.violations]
    late = [empty_walk(400 + index, 5 + index % 2) for index in range(6)]
    tally, failed = checks_failed(lines + late + ["LOG END 500"], window=4)
    assert "schedule" in failed


def test_header_after_enable_clears_fails():
    lines = preamble() + [empty_walk(380, 5), f"LOG AXIW 390 {CTRL:03x} 00000000 f 0"]
    walks = [empty_walk(400 + index, 6 - index % 2) for index in range(8)]
    tally, failed = checks_failed(lines + walks + ["LOG END 500"], window=4)
    assert "schedule" in failed
    assert any("enable is clear" in violation.text for violation in tally.violations)


def walk_of_five(cycle, rewalk=1, pass_number=1):
    book = Book()
    for index in range(9):
        book.apply(Update(0, 5, ASK, 1, 5 + index, 1, 11 + index))
    beats = [header_beat(5, 19, 0x1000, rewalk, pass_number=pass_number)] + book.data_beats(0x1000)
    beats[-1] = replace(beats[-1], last=1)
    return [beat_line(cycle + index, beat) for index, beat in enumerate(beats)]


def test_no_rewalk_after_complete_snapshot_with_late_overflow():
    lines = preamble() + [empty_walk(380, 5)]
    lines += [update_line(381 + index, 5, ASK, 1, 5 + index, 1, 11 + index) for index in range(9)]
    lines += walk_of_five(400) + [empty_walk(410, 6)]
    tally, failed = checks_failed(lines + ["LOG END 500"])
    assert failed == {"schedule"}, [str(violation) for violation in tally.violations]


# after an abort of 5, the walk of 6 may already be prepared and go first, but only that one
def aborted_five(cycle):
    lines = [beat_line(cycle, header_beat(5, 0, 0x1000, pass_number=1))]
    lines += [update_line(cycle + 1 + index, 5, ASK, 1, 5 + index, 1, 11 + index) for index in range(9)]
    return lines + [beat_line(cycle + 12, abort_beat(5))]


@pytest.mark.parametrize("order, ok", [
    (("rewalk", 6, 5), True),
    ((6, "rewalk", 5), True),
    ((6, 5, "rewalk"), False),
    ((6, 6, "rewalk"), False),
])
def test_rewalk_after_abort_may_follow_one_prepared_walk(order, ok):
    lines = preamble() + aborted_five(380)
    for index, walk in enumerate(order):
        cycle = 400 + 10 * index
        if walk == 6:
            lines.append(empty_walk(cycle, 6))
        else:
            lines += walk_of_five(cycle, int(walk == "rewalk"), 1 if walk == "rewalk" else 2)
    tally, failed = checks_failed(lines + ["LOG END 500"])
    if ok:
        assert tally.failed == 0, [str(violation) for violation in tally.violations]
    else:
        first = tally.violations[0]
        assert (first.cycle, first.check) == (410, "schedule"), [str(violation) for violation in tally.violations]


def test_counter_range_restarts_at_core_reset():
    model = SnapModel()
    model.reset("core", 0, 20)
    model.reset("core", 500, 510)
    events = [300, 310, 320, 800]
    assert model.counter_range(events, 400, 450) == (3, 3)
    assert model.counter_range(events, 480, 520) == (0, 3)
    assert model.counter_range(events, 900, 950) == (1, 1)


def test_counter_cleared_by_reset_that_reaches_the_core_later():
    model = SnapModel()
    model.reset("core", 0, 20)
    model.reset("core", 500, 510)
    # a snapshot that ends two cycles after the assert is counted and then cleared
    events = [300, 502]
    assert model.counter_range(events, 700, 720) == (0, 0)
    assert model.counter_range(events + [800], 900, 950) == (1, 1)


def test_schedule_state_set_is_deduplicated():
    schedule = Schedule([])
    schedule.states = {WalkState(0, 1, 5, 6, 1)}
    assert schedule.header(10, 5, 0) is None
    assert schedule.header(11, 6, 0) is None
    assert schedule.header(12, 6, 0) == "5"


def test_beat_fields_and_framing_fail_on_bad_beats():
    lines = preamble() + [update_line(370, 5, BID, 0, 100, 3, 10)]
    beat = data_beat(BID, [Record(3, 100, 0x1000)], last=1)
    dirty = replace(beat, data=beat.data | 1 << 100)
    tally, failed = checks_failed(lines + [beat_line(380, header_beat(5, 10, 0x1000)), beat_line(381, dirty),
                                           "LOG END 400"])
    assert "fields" in failed
    tally, failed = checks_failed(lines + [beat_line(380, beat), "LOG END 400"])
    assert failed == {"framing"}


def test_update_sequence_must_increase():
    lines = preamble() + [update_line(370, 5, BID, 0, 100, 3, 10), update_line(371, 5, BID, 1, 100, 3, 10)]
    _, failed = checks_failed(lines + ["LOG END 400"])
    assert failed == {"input"}


def test_price_base_write_error_outside_reset_fails():
    lines = preamble() + [f"LOG AXIW 400 {PB_DATA:03x} 00001234 f 2", "LOG END 500"]
    _, failed = checks_failed(lines)
    assert failed == {"register"}


# pass number
def walks_of_one(cycle, count, first_pass=1):
    return [empty_walk(cycle + 14 * index, 5, pass_number=(first_pass + index) % 256) for index in range(count)]


def pass_failures(lines):
    tally, failed = checks_failed(lines + ["LOG END 9000"])
    return [str(violation) for violation in tally.violations], failed


def test_pass_wraps_at_256_with_one_instrument():
    violations, _ = pass_failures(preamble(0x00010505) + walks_of_one(380, 258))
    assert not violations, violations
    walks = walks_of_one(380, 255) + [empty_walk(380 + 14 * 255, 5, pass_number=255)]
    violations, failed = pass_failures(preamble(0x00010505) + walks)
    assert failed == {"pass"} and "carries pass 255, expected 0" in violations[0], violations


@pytest.mark.parametrize("pass_number, ok", [(2, True), (1, False)])
def test_rewalk_of_first_cut_before_its_header_starts_a_pass(pass_number, ok):
    lines = preamble() + [empty_walk(380, 5), empty_walk(381, 6)]
    lines += [update_line(382 + index, 5, ASK, 1, 5 + index, 1, 11 + index) for index in range(9)]
    lines += walk_of_five(400, 1, pass_number) + [empty_walk(410, 6, pass_number=2)]
    violations, failed = pass_failures(lines)
    assert (not violations) if ok else failed == {"pass"}, violations


@pytest.mark.parametrize("pass_number, ok", [(1, True), (2, False)])
def test_rewalk_out_of_turn_keeps_the_pass_in_progress(pass_number, ok):
    lines = preamble() + aborted_five(380) + walk_of_five(400, 1, pass_number) + [empty_walk(410, 6)]
    violations, failed = pass_failures(lines)
    assert (not violations) if ok else failed == {"pass"}, violations


@pytest.mark.parametrize("pass_number, ok", [(2, True), (1, False)])
def test_schedule_write_starts_a_pass_at_the_new_first(pass_number, ok):
    lines = preamble() + [empty_walk(380, 5), empty_walk(381, 6)]
    lines += [f"LOG AXIW 390 {SCHEDULE:03x} 00010606 f 0"]
    lines += [empty_walk(400 + 14 * index, 6, pass_number=pass_number + index) for index in range(40)]
    violations, failed = pass_failures(lines)
    assert (not violations) if ok else "pass" in failed, violations


@pytest.mark.parametrize("pass_number, ok", [(2, True), (1, False)])
def test_enable_set_again_resumes_at_first_with_a_new_pass(pass_number, ok):
    lines = preamble() + [empty_walk(380, 5), f"LOG AXIW 390 {CTRL:03x} 00000000 f 0",
                          f"LOG AXIW 500 {CTRL:03x} 00000001 f 0", empty_walk(520, 5, pass_number=pass_number),
                          empty_walk(521, 6, pass_number=pass_number)]
    violations, failed = pass_failures(lines)
    assert (not violations) if ok else failed == {"pass"}, violations


@pytest.mark.parametrize("pass_number, ok", [(1, True), (3, False)])
def test_core_reset_starts_the_count_again(pass_number, ok):
    lines = preamble() + [empty_walk(380, 5), empty_walk(381, 6), empty_walk(382, 5, pass_number=2)]
    lines += ["LOG RST core 390 400", empty_walk(700, 5, pass_number=pass_number),
              empty_walk(701, 6, pass_number=pass_number)]
    violations, failed = pass_failures(lines)
    assert (not violations) if ok else failed == {"pass"}, violations


@pytest.mark.parametrize("pass_number, ok", [(3, True), (1, False)])
def test_register_reset_keeps_the_count(pass_number, ok):
    lines = preamble() + [empty_walk(380, 5), empty_walk(381, 6), empty_walk(382, 5, pass_number=2)]
    lines += ["LOG RST axi 390 410", f"LOG AXIW 430 {SCHEDULE:03x} 00010605 f 0",
              f"LOG AXIW 440 {CTRL:03x} 00000001 f 0", empty_walk(460, 5, pass_number=pass_number),
              empty_walk(461, 6, pass_number=pass_number)]
    violations, failed = pass_failures(lines)
    assert (not violations) if ok else failed == {"pass"}, violations


def test_one_rewalk_repeats_every_owed_walk():
    # an aborted rewalk of 5 is owed after the next walk, which is 5 itself and is aborted too, and the one
    # rewalk that follows repeats both
    lines = preamble()
    walks = [(380, 0, 0, 1), (400, 9, 1, 1), (430, 18, 1, 1), (450, 27, 0, 2)]
    sequence = 1
    for cycle, shown, rewalk, pass_number in walks:
        lines.append(beat_line(cycle, header_beat(5, shown, 0x1000, rewalk, pass_number=pass_number)))
        for index in range(9):
            lines.append(update_line(cycle + 1 + index, 5, BID, index, 0, 0, sequence))
            sequence += 1
        lines.append(beat_line(cycle + 12, abort_beat(5)))
        if cycle == 400:
            lines.append(empty_walk(420, 6))
    lines += [beat_line(470, header_beat(5, 36, 0x1000, 1, last=1, pass_number=2)), empty_walk(480, 6, pass_number=2)]
    violations, _ = pass_failures(lines)
    assert not violations, violations
