"""Constants and settings shared by the model."""

from dataclasses import dataclass

MARKER_PATTERN = 0xA596C33C690FF0
LANES = 4
PORTS = 4
LANE_FIFO_DEPTH = 128
ACQUIRE_TIMEOUT = 104
GEARBOX_DEPTH = 3
OUTPUT_FIFO_DEPTH = 16
CREDIT_MAX = 31
RESTART_WINDOW = 4
CLOSING_WINDOW = 100


def marker_word(logical_lane):
    return (MARKER_PATTERN << 8) | logical_lane


def is_marker(word):
    return word >> 2 == MARKER_PATTERN << 6


@dataclass
class Settings:
    marker_interval: int = 16384
    lock_count: int = 3
    unlock_count: int = 4
    miss_limit: int = 4
    drift_limit: int = 2
    silent_limit: int = 4096
    # A lane in lock takes a marker up to drift_limit words off its expected
    # place as a hit and moves its reference there. Without this a single
    # word slip costs lane lock after unlock_count periods.
    lane_tracks_drift: bool = True
    # A lane realigned within drift_limit columns of the marker column
    # counts as present for the miss count. Without this, miss_limit
    # periods in a row with a realignment restart the port.
    realign_is_hit: bool = True
