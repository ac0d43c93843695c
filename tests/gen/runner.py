"""Run case streams through the reference model and collect what the bench checks."""

from lrc_model import constants as c
from lrc_model import partition

from .casefile import HOLD_BIT, START_BIT, VALID_BIT

# Actions at a stream line, as the benches number them
ACT_ARM = 1
ACT_FREEZE = 2
ACT_WRITE = 3
ACT_RESET = 4
ACT_HOLD = 7

# Setup address that sets the partition's cfg_arm pin
SETUP_ARM = 0x1FF

# Bench counters in the expected lists
SEEN_VERDICTS = 0x100
SEEN_TRIGGER = 0x101
SEEN_ACKS = 0x105
SEEN_REPLAYS = 0x106
SEEN_PROGRESS = 0x108
SEEN_ARMED = 0x109
CAPTURE_CHECK = 0x110
CAPTURE_EMPTY_READ = 0x111
RANGE_CHECK = 0x200
ANY_ROWS = 0x1FF

# Top bench counters and checks
SEEN_PULSES = 0x9100
TOP_CAPTURE_CHECK = 0x9110

NO_TIME = 0xFFFFF

# Cycles before a reset in which the model's events may not come out
RESET_MARGIN = 200
DATA_MASK = (1 << 160) - 1


def tracker_factory():
    try:
        from lrc_model import tracker
    except ImportError:
        return None
    return tracker.Tracker


class TimeLine:
    """Map model arrival times back to stream lines, epoch by epoch."""

    def __init__(self):
        self.line_of_time = {}

    def record(self, model_cycle, line):
        self.line_of_time[model_cycle & c.TIME_MASK] = line

    def line(self, model_time):
        return self.line_of_time[model_time & c.TIME_MASK]

    def clear(self):
        self.line_of_time = {}


def line_pins(value):
    if value is None or (value >> HOLD_BIT) & 1:
        return False, False, 0
    return bool((value >> VALID_BIT) & 1), bool((value >> START_BIT) & 1), value & DATA_MASK


class PartitionRun:
    """One partition stepped over a stream, with ACK loopback as the bench wires it."""

    def __init__(self, stream, setup=None, actions=None, loopback=True, counters=None):
        self.stream = stream
        self.setup = setup or []
        self.actions = sorted(actions or [], key=lambda action: action[0])
        self.loopback = loopback
        self.counters = counters if counters is not None else sorted(c.COUNTERS)
        factory = tracker_factory()
        self.model = partition.Partition(tracker_factory=factory)
        self.has_tracker = factory is not None
        self.arm = False
        self.timeline = TimeLine()
        self.expected = []
        self.events = []
        self.seen = self._no_events()
        self.segment = 0
        self.epoch = 0
        self.captures = []

    @staticmethod
    def _no_events():
        return {"verdicts": 0, "acks": 0, "replays": 0, "trigger": [0, 0, 0, 0]}

    def _reset_starts(self):
        """Events the model placed shortly before a reset may be cut off by it
        in the implementation, whose pipeline reports later; mark them optional."""
        for event in self.events:
            if event[0][0] == self.epoch and event[0][1] >= self.model.cycle - RESET_MARGIN:
                event[7] = True

    def apply_setup(self, segment):
        for entry_segment, address, value in self.setup:
            if entry_segment != segment:
                continue
            if address == SETUP_ARM:
                self.arm = bool(value & 1)
            else:
                self.model.write(address, value)

    def _collect(self, events):
        for event in events:
            if event.name == "verdict":
                self.seen["verdicts"] += 1
            elif event.name == "trig_event":
                self.seen["trigger"][event.fields["bit"]] += 1
            elif event.name == "ack_out":
                self.seen["acks"] += 1
                fields = event.fields
                self.events.append([(self.epoch, event.cycle), 2, fields["lane"], fields["seq"], int(fields["nak"]),
                                    NO_TIME, self.timeline.line(fields["time"]), False])
                if self.loopback:
                    ack = {key: fields[key] for key in ("nak", "lane", "seq", "time", "end_time")}
                    self.model.ack_in(ack, event.cycle + c.ACK_ROUTE_CYCLES)
            elif event.name == "replay":
                self.seen["replays"] += 1
                fields = event.fields
                result = fields["result"]
                original = NO_TIME
                if result in (c.REPLAY_MATCHED, c.REPLAY_ALTERED):
                    original = self.timeline.line(fields["orig_time"])
                self.events.append([(self.epoch, event.cycle), 1, fields["lane"], fields["seq"], result, original,
                                    self.timeline.line(fields["replay_time"]), False])

    def _step(self, line_index, value, freeze=False):
        valid, start, data = line_pins(value)
        if line_index is not None:
            self.timeline.record(self.model.cycle, line_index)
        before = len(self.model.events)
        self.model.step(valid, start, data, arm=self.arm, freeze=freeze)
        # Events may be stamped ahead of the cycle that made them
        self._collect(self.model.events[before:])

    def _drain(self):
        for _ in range(400):
            self._step(None, None)
        self.model.drain(arm=self.arm)

    def checkpoint(self, capture=None):
        """Expected registers and bench counts at the end of a segment."""
        for address in self.counters:
            self.expected.append((self.segment, address, self.model.read(address)))
        self.expected.append((self.segment, SEEN_VERDICTS, self.seen["verdicts"]))
        for bit in range(4):
            self.expected.append((self.segment, SEEN_TRIGGER + bit, self.seen["trigger"][bit]))
        self.expected.append((self.segment, SEEN_ACKS, self.seen["acks"]))
        self.expected.append((self.segment, SEEN_REPLAYS, self.seen["replays"]))
        if self.seen["verdicts"] and self.model.progress_time & c.TIME_MASK in self.timeline.line_of_time:
            self.expected.append((self.segment, SEEN_PROGRESS, self.timeline.line(self.model.progress_time)))
        self.expected.append((self.segment, SEEN_ARMED, int(self.model.armed)))
        if capture is not None:
            post, rows = capture
            if rows is None:
                rows = self.model.capture.row_count
            self.expected.append((self.segment, CAPTURE_CHECK, (post << 16) | rows))
            self.captures.append((self.segment, self.model.capture.row_count, self.model.capture.stopped))

    def run(self, captures=None):
        """Step every line; captures maps a segment to (post, rows or None or ANY_ROWS)."""
        captures = captures or {}
        lines = self.stream.received_lines()
        self.apply_setup(0)
        action_index = 0
        reset_left = 0
        holds = {action[0] for action in self.actions if action[1] == ACT_HOLD}
        for line_index, value in enumerate(lines):
            if line_index in holds:
                self._drain()
                self.checkpoint(captures.get(self.segment))
                self.segment += 1
                self.apply_setup(self.segment)
            if (value >> HOLD_BIT) & 1:
                self._drain()
                self.checkpoint(captures.get(self.segment))
                self.segment += 1
                self.apply_setup(self.segment)
                continue

            freeze = False
            while action_index < len(self.actions) and self.actions[action_index][0] <= line_index:
                _, kind, address, action_value = self.actions[action_index]
                action_index += 1
                if kind == ACT_ARM:
                    self.arm = bool(action_value & 1)
                elif kind == ACT_FREEZE:
                    freeze = True
                elif kind == ACT_WRITE:
                    self.model.write(address, action_value)
                elif kind == ACT_RESET:
                    reset_left = action_value
                    self._reset_starts()

            if reset_left > 0:
                reset_left -= 1
                if reset_left == 0:
                    self.model.reset()
                    self.epoch += 1
                    self.seen = self._no_events()
                    self.timeline.clear()
                continue
            self._step(line_index, value, freeze)

        self._drain()
        self.checkpoint(captures.get(self.segment))
        return self
