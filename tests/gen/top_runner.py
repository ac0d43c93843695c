"""Run the eight streams of a top-level case through the reference model."""

from lrc_model import constants as c
from lrc_model import link

from .casefile import HOLD_BIT
from .runner import ACT_ARM, ACT_FREEZE, ACT_HOLD, ACT_WRITE, line_pins, tracker_factory

# Top-only actions
ACT_TRIG_IN = 5

TOP = 0x8000
SEEN_PULSES = 0x9100
READOUT_CHECK = 0x9110
PULSE_AFTER_AGE = 0x9120
PULSE_AFTER_LINE = 0x9130

# Age at which a NAK's timer fires whatever the progress time
AGE_LIMIT = 1 << 17
ANY_ROWS = 0x1FF

DIR_COUNTERS = sorted(c.COUNTERS)
TOP_COUNTERS = [TOP | (c.RETRY_LATE + k) for k in range(c.LINKS)] + \
               [TOP | (c.RETRY_TIMELY + k) for k in range(c.LINKS)]


class TopRun:
    """The top model stepped over eight streams of equal length.

    Register writes of the setup and of actions take effect at once in the
    model, where the bench's go through the register port; cases keep them
    away from the cycles in which that difference would show.
    """

    def __init__(self, streams, setup=None, actions=None, checks=None, tail_cycles=0):
        self.streams = streams
        self.setup = setup or []
        self.actions = sorted(actions or [], key=lambda action: action[0])
        self.checks = checks or {}
        self.tail_cycles = tail_cycles
        factory = tracker_factory()
        self.model = link.Top(tracker_factory=factory)
        self.expected = []
        self.segment = 0
        self.trig_in = 0

    def apply_setup(self, segment):
        for entry_segment, address, value in self.setup:
            if entry_segment == segment:
                self.model.write(address, value)

    def _step(self, pins):
        self.model.step(pins, trig_in=self.trig_in)

    def _drain(self, cycles=600):
        for _ in range(cycles):
            self._step(None)
        self.model.drain(trig_in=self.trig_in)

    def pulses(self, bit):
        return sum(1 for event in self.model.events_named("trig_out") if event.fields["bit"] == bit)

    def checkpoint(self):
        wanted = self.checks.get(self.segment, self.checks.get("all", {}))
        if wanted is None:
            return
        groups = wanted.get("groups", [(wanted.get("partitions", range(c.PARTITIONS)),
                                        wanted.get("counters", DIR_COUNTERS))])
        for partitions, counters in groups:
            for n in partitions:
                for address in counters:
                    full = (n << 12) | address
                    self.expected.append((self.segment, full, self.model.read(full)))
        for address in wanted.get("top", TOP_COUNTERS + [TOP | c.TRIG_STATUS, TOP | c.ARM_STATUS]):
            self.expected.append((self.segment, address, self.model.read(address)))
        for bit in range(4):
            self.expected.append((self.segment, SEEN_PULSES + bit, self.pulses(bit)))
        for n, post, rows in wanted.get("readouts", ()):
            capture = self.model.partitions[n].capture
            if rows is None:
                rows = capture.row_count
            self.expected.append((self.segment, READOUT_CHECK + n, (post << 16) | rows))

    def run(self):
        lines = [stream.received_lines() for stream in self.streams]
        length = len(lines[0])
        if any(len(stream_lines) != length for stream_lines in lines):
            raise ValueError("the eight streams of a case must have the same length")
        self.apply_setup(0)
        action_index = 0
        holds = {action[0] for action in self.actions if action[1] == ACT_HOLD}
        for index in range(length):
            if index in holds:
                self._drain()
                self.checkpoint()
                self.segment += 1
                self.apply_setup(self.segment)
            if (lines[0][index] >> HOLD_BIT) & 1:
                self._drain()
                self.checkpoint()
                self.segment += 1
                self.apply_setup(self.segment)
                continue
            while action_index < len(self.actions) and self.actions[action_index][0] <= index:
                _, kind, address, value = self.actions[action_index]
                action_index += 1
                if kind == ACT_ARM:
                    self.model.write(TOP | c.ARM, value)
                elif kind == ACT_FREEZE:
                    self.model.write(TOP | c.FREEZE, 1)
                elif kind == ACT_WRITE:
                    self.model.write(address, value)
                elif kind == ACT_TRIG_IN:
                    self.trig_in = value
            self._step([line_pins(stream_lines[index]) for stream_lines in lines])
        self._drain(600 + self.tail_cycles)
        self.checkpoint()
        return self
