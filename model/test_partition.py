import pytest

from model.common import GEARBOX_DEPTH, Settings
from model.partition import Gearbox, pack
from model.stimulus import (LANE_PERIOD_NS, Driver, lane_streams, match_runs,
                            packed_words, payload_columns, slip)
from model.top import IngressPacker

INTERVAL = 256
MAP = (2, 0, 3, 1)


def run(cycles, periods=14, skew=None, gaps=(), edit=None, settings=None, schedule=None,
        columns_too=False):
    settings = settings or Settings(marker_interval=INTERVAL)
    interval = settings.marker_interval
    packer = IngressPacker(settings)
    columns = payload_columns(0, periods, interval)
    streams = lane_streams(columns, interval, MAP)
    if edit:
        edit(streams)
    skew = {(0, lane): words for lane, words in (skew or {}).items()}
    driver = Driver(packer, {0: streams}, skew=skew, gaps=gaps)
    for cycle, action in sorted((schedule or {}).items()):
        driver.run(cycle - packer.cycle)
        action(packer)
    driver.run(cycles - packer.cycle)
    if columns_too:
        return packer, driver.words(0), columns
    return packer, driver.words(0), packed_words(columns)


def aligned(words, expected):
    """Index in expected of the first output word, checking the rest follow."""
    assert words, "no output"
    start = expected.index(words[0])
    return start, [i for i, word in enumerate(words) if word != expected[start + i]]


@pytest.mark.parametrize("skew", [(0, 0, 0, 0), (1, 0, 2, 0), (0, 2, 1, 2), (50, 0, 0, 25), (0, 100, 0, 0)])
def test_static_skew_gives_exact_words(skew):
    packer, words, expected = run(4000, skew=dict(enumerate(skew)))
    deskew = packer.ports[0].deskew
    start, wrong = aligned(words, expected)
    assert not wrong
    assert len(words) > 100
    assert deskew.restarts == 0 and not deskew.errors
    assert deskew.lane_map == list(MAP)
    assert abs(max(deskew.skew) - (max(skew) - min(skew))) <= 1


def test_read_bubbles_give_exact_words():
    gaps = [(0, lane, 300 + 37 * lane + 90 * n, 1 + n % 3) for lane in range(4) for n in range(30)]
    packer, words, expected = run(4000, skew={0: 1, 3: 2}, gaps=gaps)
    start, wrong = aligned(words, expected)
    assert not wrong and packer.ports[0].deskew.restarts == 0


def test_acquisition_armed_between_markers_restarts_once():
    # Lane 1 trails by 100 words. The port is turned off and on so that
    # acquisition starts 50 words after lane 0's marker of period 6. That
    # is one restart for the port and one for the timeout.
    settings = Settings(marker_interval=1024)
    start = (6 * 1024 + 50) * LANE_PERIOD_NS

    def off(packer):
        packer.port_enable[0] = False

    def on(packer):
        packer.port_enable[0] = True

    packer, words, columns = run(12000, periods=11, skew={1: 100}, settings=settings,
                                 schedule={int(start) - 12: off, int(start) - 5: on},
                                 columns_too=True)
    deskew = packer.ports[0].deskew
    assert "acquisition timeout" in deskew.errors
    assert deskew.restarts == 2
    starts, lengths, unmatched = match_runs(words, columns, 1024)
    assert not unmatched
    assert starts[1] == 7 * 1023 and lengths[1] > 500


def test_missing_marker_column_is_still_removed():
    def corrupt(streams):
        streams[2][6 * INTERVAL] = 0x1234

    packer, words, expected = run(4000, edit=corrupt, skew={0: 1})
    start, wrong = aligned(words, expected)
    assert not wrong
    assert packer.ports[0].deskew.restarts == 0


@pytest.mark.parametrize("words_slipped", [-2, -1, 1, 2])
def test_slip_realigns_and_keeps_gearbox_phase(words_slipped):
    position = 7 * INTERVAL + 100

    def slipped(streams):
        streams[3] = slip(streams[3], position, words_slipped)

    packer, words, expected = run(4500, edit=slipped, skew={1: 2})
    deskew = packer.ports[0].deskew
    start, wrong = aligned(words, expected)
    assert deskew.realigns == 1 and deskew.restarts == 0
    # damage only between the slip and the next marker period
    period_words = (INTERVAL - 1) / 4
    first_damaged = 7 * period_words - start
    assert wrong and min(wrong) >= first_damaged - 1 and max(wrong) <= first_damaged + period_words + 1


def test_slip_beyond_drift_limit_restarts():
    def slipped(streams):
        streams[0] = slip(streams[0], 7 * INTERVAL + 100, 3)

    packer, words, expected = run(4000, edit=slipped)
    assert "drift beyond limit" in packer.ports[0].deskew.errors


def test_miss_limit_restarts():
    def corrupt(streams):
        for period in range(6, 6 + 4):
            streams[1][period * INTERVAL] = 0x55

    settings = Settings(marker_interval=INTERVAL, unlock_count=8, miss_limit=4)
    packer, words, expected = run(4000, edit=corrupt, settings=settings)
    assert "marker misses" in packer.ports[0].deskew.errors


def test_gearbox_packs_first_column_low():
    columns = [[4 * c + lane for lane in range(4)] for c in range(4)]
    word = pack(columns)
    assert word & (1 << 64) - 1 == 0
    assert word >> 64 & (1 << 64) - 1 == 1
    assert word >> 256 & (1 << 64) - 1 == 4
    assert word >> 960 == 15


def test_gearbox_drops_whole_words():
    gearbox = Gearbox(GEARBOX_DEPTH)
    columns = [[c] * 4 for c in range(4 * 5)]
    for column in columns:
        gearbox.edge(column, slot=False)
    assert gearbox.drops == 5 - (GEARBOX_DEPTH + 1)
    words = [gearbox.edge(None, slot=True) for _ in range(GEARBOX_DEPTH + 1)]
    assert words == [pack(columns[4 * i:4 * i + 4]) for i in range(GEARBOX_DEPTH + 1)]
    assert not gearbox.valid


@pytest.mark.parametrize("tracked", [True, False])
def test_realignments_in_a_row_are_not_misses(tracked):
    # one slip in each of five periods, alternating in direction
    def slipped(streams):
        for n, period in enumerate(range(6, 11)):
            streams[3] = slip(streams[3], period * INTERVAL + 100, 1 if n % 2 == 0 else -1)

    settings = Settings(marker_interval=INTERVAL, realign_is_hit=tracked)
    packer, words, expected = run(5000, periods=16, edit=slipped, settings=settings)
    deskew = packer.ports[0].deskew
    if tracked:
        assert deskew.realigns == 5 and deskew.restarts == 0
    else:
        assert "marker misses" in deskew.errors
