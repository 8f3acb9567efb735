import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

from rbu_model import BEATS, LANES, LIMIT, LOG, Driver, Inputs, RbuModel, Record  # noqa: E402

# the ends of the accepted range and the planned count
LANE_COUNTS = (6, LANES, 10)


# HELPERS

def rows(step, tag=0):
    return [(tag << 40) | (step << 8) | beat for beat in range(BEATS)]


def started(first_step=0, lanes=LANES, withdrawal=False):
    """Driver after reset with one complete image at first_step."""
    driver = Driver(RbuModel(lanes, withdrawal))
    driver.run(1)
    driver.image(first_step, rows(first_step))
    driver.run_until(lambda d: not d.beats)
    driver.run(2)
    return driver


def wait_until_cycle(driver, cycle):
    driver.run_until(lambda d: d.cycle == cycle)


def finish_rollback(driver, limit=400):
    driver.run_until(lambda d: d.resumes(), limit=limit)
    driver.run(2)


def live_slots(driver):
    return driver.model.registers()[0x108] >> 16


def errors(driver):
    return driver.model.counters["protocol_errors"]


def send_now(driver, kind, step, value):
    """Present one resolve transfer in the next cycle and return its cycle."""
    assert not driver.resolves
    cycle = driver.cycle
    if kind == "value":
        driver.value(step, value)
    else:
        driver.predict(step, value)
    driver.step()
    return cycle


def image_with_records(driver, step, per_lane=1, data=0):
    """Image for step, with per_lane records of that step on every lane."""
    driver.image(step, rows(step))
    driver.step()
    for lane in range(driver.model.lanes):
        for index in range(per_lane):
            driver.record(lane, 0x10 * lane + index, step, data + index)


# NORMAL ROLLBACK

@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_uncontended_rollback_latencies(lanes):
    driver = started(0, lanes)
    driver.predict(1, 0x11)
    image_with_records(driver, 1, per_lane=3, data=0x100)
    driver.run_until(lambda d: not d.beats and not any(d.records))
    driver.run(3)
    mismatch = send_now(driver, "value", 1, 0x12)
    finish_rollback(driver)
    assert driver.squashes() == [(mismatch + 4, 1)]
    first = min(cycle for cycle, out, _ in driver.trace if out.restore_valid[0])
    assert first == mismatch + 4 + 5
    for lane in range(lanes):
        assert [r.old_data for r in driver.restored[lane]] == [0x102, 0x101, 0x100]
    assert [data for _, data in driver.replayed] == rows(1)
    assert errors(driver) == 0

    last_restore = max(cycle for cycle, _, moved in driver.trace if any(moved.restored))
    first_beat = min(cycle for cycle, out, _ in driver.trace if out.image_out_valid)
    assert first_beat == last_restore + 6
    last_beat = max(cycle for cycle, _, moved in driver.trace if moved.image_out is not None)
    assert driver.resumes() == [last_beat + 2]


# RESOLVE PIPELINE TIMING

@pytest.mark.parametrize("gap, matched", [(1, True), (2, True), (3, True), (4, False)])
def test_values_after_a_mismatch_meet_their_predictions(gap, matched):
    driver = started(0)
    driver.predict(0, 0xA)
    driver.predict(1, 0xC)
    driver.run(3)
    mismatch = send_now(driver, "value", 0, 0xB)
    wait_until_cycle(driver, mismatch + gap)
    send_now(driver, "value", 1, 0xC)
    finish_rollback(driver)
    assert driver.squashes() == [(mismatch + 4, 0)]
    assert driver.model.counters["matches"] == int(matched)
    assert driver.model.counters["no_prediction"] == int(not matched)
    assert errors(driver) == 0


@pytest.mark.parametrize("gap, matched", [(3, True), (4, False)])
def test_prediction_written_before_the_squash(gap, matched):
    driver = started(0)
    driver.predict(0, 0xA)
    driver.run(3)
    mismatch = send_now(driver, "value", 0, 0xB)
    wait_until_cycle(driver, mismatch + 2)
    send_now(driver, "prediction", 1, 0xC)
    wait_until_cycle(driver, mismatch + gap)
    send_now(driver, "value", 1, 0xC)
    finish_rollback(driver)
    assert driver.model.counters["matches"] == int(matched)
    assert driver.model.counters["no_prediction"] == int(not matched)
    assert driver.model.counters["mismatches"] == 1
    assert errors(driver) == 0


def test_commit_and_free_follow_a_value():
    driver = started(0)
    driver.image(1, rows(1))
    driver.run_until(lambda d: not d.beats)
    driver.run(3)
    value = send_now(driver, "value", 0, 0)
    live = []
    for _ in range(8):
        live.append(live_slots(driver))
        driver.step()
    assert [driver.commit_at(value + offset) for offset in range(5)] == [0, 0, 0, 1, 1]
    assert live == [2, 2, 2, 2, 2, 1, 1, 1]


def test_mismatch_and_commit_in_the_same_cycles():
    driver = started(0)
    driver.predict(0, 0xA)
    driver.run(3)
    mismatch = send_now(driver, "value", 0, 0xB)
    driver.step()
    send_now(driver, "value", 1, 0)
    finish_rollback(driver)
    assert [driver.commit_at(mismatch + offset) for offset in range(7)] == [0, 0, 0, 1, 1, 2, 2]
    assert driver.squashes() == [(mismatch + 4, 0)]
    assert driver.model.counters["no_prediction"] == 1


def test_first_image_loads_the_commit_step():
    driver = Driver()
    driver.run(1)
    driver.image(7, rows(7))
    driver.predict(7, 0x77)
    beat = driver.cycle
    driver.run(25)
    assert driver.accepted_resolves[0][0] == beat
    assert [driver.commit_at(beat + offset) for offset in range(4)] == [0, 0, 7, 7]
    driver.value(7, 0x77)
    driver.run(5)
    assert driver.model.counters["matches"] == 1
    assert errors(driver) == 0


def test_prediction_after_its_value_is_a_protocol_error():
    driver = started(0)
    driver.value(0, 0x1)
    driver.predict(0, 0x1)
    driver.run(6)
    assert errors(driver) == 1
    assert driver.model.counters["no_prediction"] == 1
    assert driver.model.commit == 1


# R1: A PARTLY RECEIVED IMAGE IS NEVER A TARGET

@pytest.mark.parametrize("beats_in", [1, 8, 14, 15])
def test_r1_partial_image_is_not_a_target(beats_in):
    driver = started(0)
    for lane in range(LANES):
        driver.record(lane, lane, 0, 0x50 + lane)
    driver.predict(3, 0x33)
    driver.run(4)
    driver.beats.extend((3, data) for data in rows(3)[:beats_in])
    driver.run_until(lambda d: not d.beats)
    driver.run(2)
    assert live_slots(driver) == 2
    mismatch = send_now(driver, "value", 3, 0x34)
    finish_rollback(driver)
    assert driver.squashes() == [(mismatch + 4, 0)]
    assert [data for _, data in driver.replayed] == rows(0)
    assert live_slots(driver) == 1
    assert [r.old_data for r in driver.restored[2]] == [0x52]
    assert not any(out.image_in_ready for cycle, out, _ in driver.trace
                   if driver.squashes()[0][0] <= cycle <= driver.resumes()[0])


# LANE COUNT

@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_register_map_follows_the_lane_count(lanes):
    driver = started(0, lanes)
    for lane in range(lanes):
        for index in range(lane + 1):
            driver.record(lane, index, 0, index)
    driver.run(lanes + 4)
    assert driver.model.ahb_read(0x000) == ("OKAY", 0x52425500 | lanes)
    for lane in range(lanes):
        assert driver.model.ahb_read(0x140 + 4 * lane) == ("OKAY", lane + 1)
    assert driver.model.ahb_read(0x140 + 4 * lanes) == ("OKAY", 0)
    assert driver.model.ahb_read(0x110) == ("OKAY", 0)


@pytest.mark.parametrize("lanes", (6, 10))
def test_inputs_for_another_lane_count_are_refused(lanes):
    assert len(Inputs(lanes).capture_valid) == lanes
    model = RbuModel(lanes)
    with pytest.raises(ValueError):
        model.clock(Inputs())
    model.clock(Inputs(lanes))


# R2: THE CORE RESET ALONE LEAVES NO STALE DATA ON THE AHB SIDE

def test_r2_core_reset_alone_gives_error_then_fresh_data():
    driver = started(0)
    for lane in range(LANES):
        driver.record(lane, 0, 0, 0)
    driver.run(5)
    assert driver.model.ahb_read(0x140) == ("OKAY", 1)
    driver.model.irq_enable = 0x5
    driver.model.core_reset(True)
    assert driver.model.ahb_read(0x140)[0] == "ERROR"
    assert driver.model.ahb_read(0x004) == ("OKAY", 0x5)
    driver.model.core_reset(False)
    response, data = driver.model.ahb_read(0x140)
    assert response == "ERROR" or data == 0
    assert driver.model.ahb_read(0x140) == ("OKAY", 0)


# R3: A FULL LOG DRAINS WITHOUT DEADLOCK

@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_r3_full_log_at_full_rate_drains(lanes):
    driver = started(0, lanes)
    for step in (0, 1):
        if step:
            driver.image(step, rows(step))
            driver.step()
        for lane in range(lanes):
            for index in range(LIMIT):
                driver.record(lane, index, step, index)
        driver.run_until(lambda d: not any(d.records), limit=1000)
    driver.image(2, rows(2))
    for lane in range(lanes):
        driver.record(lane, 0, 2, 0)
    driver.run(40)
    assert not any(driver.model.outputs().capture_ready)
    assert all(lane.used == LOG for lane in driver.model.lane)
    driver.value(0, 0)
    driver.value(1, 0)
    driver.run(10)
    assert not any(driver.records)
    assert all(driver.model.outputs().capture_ready)
    assert driver.model.captured == [2 * LIMIT + 1] * lanes
    assert errors(driver) == 0


def test_r3_breach_is_a_protocol_error_and_logged():
    driver = started(0)
    for index in range(LIMIT + 1):
        driver.record(0, index, 0, index)
    driver.run(LIMIT + 5)
    assert errors(driver) == 1
    assert driver.model.captured[0] == LIMIT + 1


# LOG RELEASE AFTER A FREE

# An allocation holds a free off for two cycles, so a beat 0 one or two cycles before the commit
# port reaches the checkpoint moves the free later.
@pytest.mark.parametrize("beat_0, settle_delay", [(0, 0), (-1, 2), (-2, 1), (-3, 0)])
def test_full_log_reopens_three_cycles_after_the_free(beat_0, settle_delay):
    driver = started(0)
    for step in (0, 1):
        if step:
            driver.image(step, rows(step))
            driver.step()
        for lane in range(LANES):
            for index in range(LIMIT):
                driver.record(lane, index, step, index)
        driver.run_until(lambda d: not any(d.records), limit=1000)
    driver.run_until(lambda d: not d.beats)
    for lane in range(LANES):
        driver.record(lane, 0, 2, 0)
    driver.run(5)
    assert all(lane.used == LOG for lane in driver.model.lane)

    # value for step 0, then image 2 around the cycle the commit port shows step 1
    value = driver.cycle
    reach = value + 3
    driver.value(0, 0)
    while driver.cycle < reach + beat_0:
        driver.step()
    driver.image(2, rows(2))
    live = {}
    while driver.cycle < reach + 12:
        live[driver.cycle] = live_slots(driver)
        driver.step()

    # the live-slot count shows the free one cycle after it takes effect
    trace = {cycle: (outputs, moved) for cycle, outputs, moved in driver.trace if cycle >= value}
    assert min(c for c in trace if trace[c][1].image_in is not None) == reach + beat_0
    assert min(c for c in trace if trace[c][0].resolve_commit_step == 1) == reach
    allocated = min(c for c in live if live[c] == 3)
    freed = min(c for c in live if c > allocated and live[c] == 2) - 1
    assert freed == reach + 2 + settle_delay

    opened = min(c for c in trace if any(trace[c][0].capture_ready))
    assert opened == freed + 3
    assert all(trace[opened][0].capture_ready)
    assert [lane.used for lane in driver.model.lane] == [LIMIT + 1] * LANES
    assert errors(driver) == 0


# R4: PREDICTIONS NEVER ALIAS

def test_r4_prediction_window_and_valid_entry():
    driver = started(0)
    driver.predict(0, 0xA)
    driver.predict(64, 0xB)
    driver.predict(0, 0xC)
    driver.run(5)
    assert errors(driver) == 2
    driver.value(0, 0xA)
    driver.run(5)
    assert driver.model.counters["matches"] == 1
    assert driver.model.counters["mismatches"] == 0
    assert not driver.squashes()


# R5: TAGS WRAP INSIDE THE LIVE WINDOW

def test_r5_target_across_the_tag_wrap():
    driver = started(0)
    for step in range(0, 290):
        if step in (100, 200):
            driver.image(step, rows(step))
        driver.value(step, 0)
    driver.run_until(lambda d: not d.resolves and not d.beats, limit=2000)
    driver.run(5)
    assert driver.model.commit == 290 & 0xFF
    driver.predict(290, 0x290)
    driver.image(300, rows(300 & 0xFF))
    driver.run_until(lambda d: not d.beats and not d.resolves)
    driver.run(3)
    mismatch = send_now(driver, "value", 290, 0x291)
    finish_rollback(driver)
    assert driver.squashes() == [(mismatch + 4, 200)]
    assert [data for _, data in driver.replayed] == rows(200)
    assert errors(driver) == 0


# R6: NO PREDICTION IS WRITTEN BETWEEN SQUASH AND RESUME

def test_r6_predictions_and_values_around_a_rollback():
    driver = started(0)
    driver.predict(0, 0x10)
    driver.predict(1, 0x11)
    driver.run(3)
    mismatch = send_now(driver, "value", 0, 0x99)
    wait_until_cycle(driver, mismatch + 5)
    send_now(driver, "prediction", 1, 0x21)
    assert errors(driver) == 1
    send_now(driver, "value", 1, 0x11)
    finish_rollback(driver)
    assert driver.model.counters["no_prediction"] == 1
    send_now(driver, "prediction", 2, 0x22)
    driver.run(2)
    send_now(driver, "value", 2, 0x22)
    driver.run(4)
    assert driver.model.counters["matches"] == 1
    assert errors(driver) == 1


# R7: AN OLDER MISMATCH DURING A ROLLBACK RETARGETS IT

# delay: walk, replay start, mid replay, 16th beat, cycle after it, resume cycle, after resume
@pytest.mark.parametrize("lanes", LANE_COUNTS)
@pytest.mark.parametrize("delay, resumes",
                         [(1, 1), (12, 1), (20, 1), (28, 1), (29, 1), (30, 2), (37, 2)])
def test_r7_older_mismatch_retargets(delay, resumes, lanes):
    driver = started(10, lanes)
    for lane in range(lanes):
        driver.record(lane, 1, 10, 0x10)
    driver.predict(10, 0xA)
    driver.predict(12, 0xC)
    image_with_records(driver, 12, per_lane=2, data=0x20)
    driver.run_until(lambda d: not d.beats and not any(d.records))
    driver.run(3)
    first = send_now(driver, "value", 12, 0xD)
    wait_until_cycle(driver, first + delay)
    second = send_now(driver, "value", 10, 0xB)
    driver.run(120)
    assert driver.squashes() == [(first + 4, 12), (second + 4, 10)]
    assert len(driver.resumes()) == resumes
    assert driver.resumes()[-1] > second + 4
    for lane in range(lanes):
        assert [r.old_data for r in driver.restored[lane]] == [0x21, 0x20, 0x10]
    assert [data for step, data in driver.replayed if step == 10] == rows(10)
    assert not driver.model.rolling_back()
    last_restore = max(cycle for cycle, _, moved in driver.trace if any(moved.restored))
    replay = min(cycle for cycle, out, _ in driver.trace
                 if cycle > second + 4 and out.image_out_valid and out.image_out_step == 10)
    assert replay == max(last_restore + 6, second + 4 + 7)


def test_r7_replay_beat_in_the_retarget_squash_cycle():
    driver = started(0)
    driver.image(1, rows(1))
    driver.run_until(lambda d: not d.beats)
    driver.predict(0, 0xA)
    driver.predict(1, 0xC)
    driver.run(4)
    first = send_now(driver, "value", 1, 0xD)
    wait_until_cycle(driver, first + 7)
    send_now(driver, "value", 0, 0xB)
    driver.run(80)
    assert driver.squashes() == [(first + 4, 1), (first + 11, 0)]
    out = driver.trace[first + 11][1]
    assert out.image_out_valid and out.image_out_step == 1
    assert [data for step, data in driver.replayed if step == 0] == rows(0)
    assert len(driver.resumes()) == 1


def test_r7_younger_mismatch_is_dropped():
    driver = started(10)
    driver.predict(10, 0xA)
    driver.predict(12, 0xC)
    image_with_records(driver, 12)
    driver.run_until(lambda d: not d.beats and not any(d.records))
    driver.run(3)
    first = send_now(driver, "value", 10, 0xB)
    send_now(driver, "value", 12, 0xD)
    finish_rollback(driver)
    assert driver.squashes() == [(first + 4, 10)]
    assert driver.model.counters["mismatches"] == 2


# R8: RECORDS OF X-1 IN THE BEAT-0 CYCLE COST NO CYCLE

@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_r8_sustained_capture_with_back_to_back_images(lanes):
    driver = started(0, lanes)
    cycles = 16 * 8
    for lane in range(lanes):
        for index in range(cycles):
            driver.record(lane, index, index // 16, index)
    start = driver.cycle
    driver.run(15)
    for step in range(1, 8):
        driver.image(step, rows(step))
    driver.run(cycles - 15)
    assert driver.model.captured == [cycles] * lanes
    assert driver.cycle - start == cycles
    driver.predict(5, 0x5)
    driver.run(3)
    send_now(driver, "value", 5, 0x6)
    finish_rollback(driver, limit=1000)
    assert driver.squashes()[0][1] == 5
    for restored in driver.restored:
        assert {r.step for r in restored} == {5, 6, 7}
        assert [r.old_data for r in restored] == list(range(cycles - 1, 16 * 5 - 1, -1))


# SECOND REVIEW

def test_value_before_squash_counts_for_commit():
    driver = started(0)
    driver.predict(1, 0x11)
    driver.run(3)
    assert driver.model.commit == 0
    mismatch = send_now(driver, "value", 1, 0x12)
    send_now(driver, "value", 0, 0x0)
    finish_rollback(driver)
    assert driver.commit_at(mismatch + 7) == 2
    assert driver.model.commit == 2
    assert driver.model.counters["no_prediction"] == 1


def test_value_during_rollback_counts_for_commit():
    driver = started(0)
    for lane in range(LANES):
        driver.record(lane, 0, 0, 0)
    driver.predict(1, 0x11)
    driver.run(4)
    mismatch = send_now(driver, "value", 1, 0x12)
    wait_until_cycle(driver, mismatch + 8)
    send_now(driver, "value", 0, 0x0)
    driver.run(6)
    assert driver.model.outputs().resolve_commit_step == 2
    assert driver.model.rolling_back()
    finish_rollback(driver)
    assert driver.model.commit == 2


def test_squash_in_mid_image():
    driver = started(0)
    driver.predict(0, 0x1)
    driver.run(3)
    driver.image(4, rows(4))
    driver.run(6)
    mismatch = send_now(driver, "value", 0, 0x2)
    driver.run(4)
    assert not driver.beats
    assert driver.trace[mismatch + 4][1].resolve_squash
    assert not driver.trace[mismatch + 4][1].image_in_ready
    finish_rollback(driver)
    assert live_slots(driver) == 1
    assert driver.squashes() == [(mismatch + 4, 0)]
    driver.image(1, rows(1, tag=1))
    driver.run_until(lambda d: not d.beats)
    driver.run(3)
    slot = driver.model.slot[driver.model.newest_slot()]
    assert slot.step == 1 and slot.beats == BEATS
    assert slot.rows == rows(1, tag=1)
    assert errors(driver) == 0


def test_image_beat_0_in_the_cycle_before_squash():
    driver = started(0)
    driver.predict(0, 0x1)
    driver.run(3)
    mismatch = send_now(driver, "value", 0, 0x2)
    wait_until_cycle(driver, mismatch + 3)
    driver.image(1, rows(1))
    driver.step()
    assert driver.trace[mismatch + 3][2].image_in is not None
    driver.run(4)
    assert driver.model.rolling_back()
    assert live_slots(driver) == 1
    finish_rollback(driver)
    driver.image(1, rows(1, tag=2))
    driver.run_until(lambda d: not d.beats)
    driver.run(3)
    slot = driver.model.slot[driver.model.newest_slot()]
    assert slot.step == 1 and slot.rows == rows(1, tag=2)
    assert errors(driver) == 0


def test_image_completing_while_target_is_chosen():
    driver = started(10)
    driver.value(10, 0)
    driver.value(11, 0)
    driver.predict(13, 0x13)
    driver.run(6)
    assert driver.model.commit == 12
    driver.beats.extend((12, data) for data in rows(12)[:BEATS - 1])
    driver.run_until(lambda d: not d.beats)
    mismatch = send_now(driver, "value", 13, 0x14)
    wait_until_cycle(driver, mismatch + 2)
    driver.beats.append((12, rows(12)[-1]))
    driver.step()
    finish_rollback(driver)
    assert driver.squashes() == [(mismatch + 4, 10)]
    assert [data for _, data in driver.replayed] == rows(10)
    assert live_slots(driver) == 1
    assert driver.model.slot[driver.model.oldest_slot()].step == 10


def test_prediction_in_squash_cycle_is_discarded():
    driver = started(0)
    driver.predict(0, 0x1)
    driver.run(3)
    mismatch = send_now(driver, "value", 0, 0x2)
    wait_until_cycle(driver, mismatch + 4)
    squash = send_now(driver, "prediction", 1, 0x21)
    assert driver.trace[squash][1].resolve_squash
    finish_rollback(driver)
    assert errors(driver) == 0
    send_now(driver, "prediction", 1, 0x31)
    driver.run(2)
    send_now(driver, "value", 1, 0x31)
    driver.run(4)
    assert errors(driver) == 0
    assert driver.model.counters["matches"] == 1


# COMMIT HOLD

def test_commit_holds_while_the_successor_is_partial():
    driver = started(0)
    driver.beats.extend((128, data) for data in rows(128)[:BEATS - 1])
    for step in range(255):
        driver.value(step, 0)
    driver.run(600)
    assert driver.model.commit == 191
    assert live_slots(driver) == 2
    driver.beats.append((128, rows(128)[-1]))
    driver.run(10)
    assert live_slots(driver) == 1
    assert driver.model.commit > 191
    assert errors(driver) == 0


# SEC-DED

def test_single_and_double_bit_errors_on_the_walk():
    driver = started(0)
    driver.model.arm_injection(0, 5)
    driver.record(0, 1, 0, 0x1000)
    driver.run(3)
    driver.model.arm_injection(1, 3, 70)
    driver.record(1, 1, 0, 0x2000)
    driver.predict(0, 0)
    driver.run(4)
    send_now(driver, "value", 0, 1)
    finish_rollback(driver)
    assert driver.restored[0] == [Record(1, 0, 0x1000)]
    assert driver.restored[1] == [Record(1, 0, 0x2000 ^ 0x8)]
    assert driver.model.counters["ecc_corrected"] == 1
    assert driver.model.counters["ecc_uncorrectable"] == 1


# WITHDRAWAL OF AN ARMED FAULT

def withdraw_around_record(driver, offset):
    """Lane 0's first record after an arm accepted in cycle S + offset, with the write of bit 31 low served in S.

    Returns whether the write withdrew a fault, and the records that the rollback restores on lane 0.
    """
    driver.model.arm_injection(0, 5, 40)
    driver.predict(0, 0)
    driver.run(3)
    serve = driver.cycle + 6
    withdrawn = None
    for cycle in range(driver.cycle, max(serve, serve + offset) + 1):
        if cycle == serve + offset:
            driver.record(0, 1, 0, 0x1000)
        driver.step()
        if cycle == serve + offset:
            assert driver.trace[-1][2].captured[0] is not None
        if cycle == serve:
            withdrawn = driver.model.withdraw_injection()
    driver.record(0, 2, 0, 0x2000)
    driver.run(4)
    send_now(driver, "value", 0, 1)
    finish_rollback(driver)
    return withdrawn, driver.restored[0]


@pytest.mark.parametrize("offset", range(-5, 4))
def test_withdrawal_against_the_first_record(offset):
    driver = started(0, withdrawal=True)
    withdrawn, restored = withdraw_around_record(driver, offset)
    faulted = offset <= 0
    assert withdrawn == (offset >= -2)
    assert restored == [Record(2, 0, 0x2000), Record(1, 0, 0x1000 ^ (1 << 5 | 1 << 40) if faulted else 0x1000)]
    assert driver.model.counters["ecc_uncorrectable"] == int(faulted)
    assert not driver.model.inject_armed()

    # a new arm of the lane faults exactly the next record
    driver.predict(1, 0x11)
    driver.image(1, rows(1))
    driver.step()
    driver.model.arm_injection(0, 7, 50)
    driver.record(0, 3, 1, 0x3000)
    driver.record(0, 4, 1, 0x4000)
    driver.run_until(lambda d: not d.beats and not any(d.records))
    driver.run(3)
    send_now(driver, "value", 1, 0x12)
    driver.run_until(lambda d: len(d.resumes()) == 2, limit=400)
    assert driver.restored[0][2:] == [Record(4, 1, 0x4000), Record(3, 1, 0x3000 ^ (1 << 7 | 1 << 50))]
    assert driver.model.counters["ecc_uncorrectable"] == int(faulted) + 1


def test_released_levels_ignore_a_withdrawal():
    driver = started(0)
    withdrawn, restored = withdraw_around_record(driver, 2)
    assert not withdrawn
    assert restored == [Record(2, 0, 0x2000), Record(1, 0, 0x1000 ^ (1 << 5 | 1 << 40))]
