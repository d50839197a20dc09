from model.common import LANE_FIFO_DEPTH, Settings, marker_word
from model.lane import LaneInput

INTERVAL = 16


def stream(periods, interval=INTERVAL, lane=0):
    words = []
    for period in range(periods):
        words.append(marker_word(lane))
        words.extend(period * interval + i for i in range(1, interval))
    return words


def feed(lane, words):
    """Write words with the FIFO drained; return True if lock held throughout."""
    held = True
    for word in words:
        was_locked = lane.locked
        lane.rx_cycle(True, word, 0)
        lane.read_pointer = lane.written
        held = held and (lane.locked or not was_locked)
    return held


def lane_input(**changes):
    return LaneInput(Settings(marker_interval=INTERVAL, **changes))


def test_lock_after_lock_count_markers_in_place():
    lane = lane_input(lock_count=3)
    words = stream(5)
    feed(lane, words[:3 * INTERVAL])
    assert not lane.locked
    feed(lane, words[3 * INTERVAL:3 * INTERVAL + 1])
    assert lane.locked


def test_stray_marker_restarts_candidate():
    lane = lane_input(lock_count=1)
    words = stream(4)
    words[5] = marker_word(0)
    feed(lane, words[:INTERVAL + 1])
    assert not lane.locked
    feed(lane, words[INTERVAL + 1:2 * INTERVAL + 1])
    assert lane.locked


def test_unlock_after_unlock_count_misses():
    lane = lane_input(lock_count=1, unlock_count=3)
    words = stream(8)
    for period in (2, 3, 4):
        words[period * INTERVAL] = 0
    feed(lane, words[:4 * INTERVAL + 2])
    assert lane.locked
    feed(lane, words[4 * INTERVAL + 2:5 * INTERVAL])
    assert not lane.locked


def test_silent_limit_drops_lock():
    lane = lane_input(lock_count=1, silent_limit=10)
    feed(lane, stream(3))
    for _ in range(9):
        lane.rx_cycle(False, 0, 0)
    assert lane.locked
    lane.rx_cycle(False, 0, 0)
    assert not lane.locked


def test_slip_keeps_lock_when_drift_is_tracked():
    for words_slipped in (-2, -1, 1, 2):
        words = stream(12)
        position = 3 * INTERVAL + 5
        if words_slipped < 0:
            words = words[:position] + words[position - words_slipped:]
        else:
            words = words[:position] + [0] * words_slipped + words[position:]
        tracked = lane_input(lock_count=1, unlock_count=2)
        assert feed(tracked, words)
        assert tracked.locked
        fixed = lane_input(lock_count=1, unlock_count=2, lane_tracks_drift=False)
        assert not feed(fixed, words)


def test_overrun_drops_word_and_clears_when_read():
    lane = lane_input()
    for word in range(LANE_FIFO_DEPTH + 1):
        lane.rx_cycle(True, word + 1, 0)
    assert lane.written == LANE_FIFO_DEPTH
    assert lane.dropped == 1
    assert lane.overrun
    lane.read_pointer = 1
    assert not lane.overrun


def test_words_become_visible_after_sync_delay():
    lane = lane_input()
    lane.rx_cycle(True, 7, 3.4)
    assert lane.visible_at(5) == 0
    assert lane.visible_at(6) == 1
