"""Event model of one lrc_dir partition."""

import copy
import heapq
import itertools
from collections import deque
from dataclasses import dataclass, field

from . import constants as c
from . import frames, rs

# Release of beat j of a codeword from the delay buffer is taken as its
# verdict cycle + CAPTURE_RELEASE_OFFSET + j. The specification fixes only
# the order of released beats, so capture rows are compared in order.
CAPTURE_RELEASE_OFFSET = 1

# Events whose cycle is fixed by the specification. Every other event is
# stamped with a line cycle that orders it and is compared only in order.
EXACT_EVENTS = frozenset({"verdict"})


@dataclass
class Event:
    cycle: int
    name: str
    fields: dict = field(default_factory=dict)

    @property
    def exact(self):
        return self.name in EXACT_EVENTS


class Capture:
    """Ring of 256 rows with freeze, post-trigger count and stop."""

    def __init__(self):
        self.rows = []
        self.state = "running"
        self.remaining = 0
        self.mark_next = False

    @property
    def stopped(self):
        return self.state == "stopped"

    @property
    def row_count(self):
        return len(self.rows)

    def discard(self):
        self.__init__()

    def freeze(self, capture_post):
        if self.state != "running":
            return False
        self.mark_next = True
        self.remaining = capture_post
        self.state = "stopped" if capture_post == 0 else "stopping"
        return True

    def write(self, data, tag):
        if self.state == "stopped":
            return None
        if self.mark_next:
            tag |= 1 << 27
            self.mark_next = False
        row = (tag << 160) | data
        self.rows.append(row)
        if len(self.rows) > c.CAPTURE_ROWS:
            del self.rows[0]
        if self.state == "stopping":
            self.remaining -= 1
            if self.remaining == 0:
                self.state = "stopped"
        return row

    def read(self, address):
        if not self.stopped or address >= len(self.rows):
            return 0
        return self.rows[address]


def capture_tag(arrival_time, beat, uncorrectable, marker):
    return ((arrival_time & c.TIME_MASK)
            | (beat << 18)
            | (int(beat == 0) << 24)
            | (int(uncorrectable) << 25)
            | (int(marker) << 26))


def expected_capture(rows, first_after_freeze, capture_post):
    """Rows of a stopped capture, oldest first, from every row written in order.

    `rows` are the 192-bit rows in write order without bit 27 of the tag and
    `first_after_freeze` is the index of the first row written after the
    freeze command. Use it to align with a capture whose freeze point
    depends on the implementation's release timing.
    """
    end = min(len(rows), first_after_freeze + capture_post)
    held = list(rows[max(0, end - c.CAPTURE_ROWS):end])
    mark = first_after_freeze - max(0, end - c.CAPTURE_ROWS)
    if 0 <= mark < len(held) and capture_post > 0:
        held[mark] |= 1 << (160 + 27)
    return held


# A reply's arrival time can be ordered against a bound for 2^17 cycles
REPLY_AGE_LIMIT = 1 << (c.TIME_BITS - 1)


class Partition:
    """One link direction, stepped one core_clk cycle at a time.

    The cycle counter is 0 in the first cycle after reset. `step` takes the
    values at the pcs_ pins in the current cycle. Codewords, verdicts and
    arrival times are cycle exact. Frames, tracker results, ack_out, trigger
    events, progress time and capture rows carry an ordering stamp: the
    verdict cycle of their codeword plus the index of the beat that closes
    the 257b block holding the event. Compare those in order.

    With follow_codeword set, everything a codeword causes is counted,
    because it was accepted while armed. Clear it to count only while the
    applied arm state is 1 at the event's stamp. Capture rows are written
    only while the applied arm state is 1 when the beat leaves. The
    tracker takes each arm change in line order, behind the frames of the
    codewords before it, and drops the frames that reach it while disarmed.
    It takes a reply of the opposite partition by the reply's arrival time:
    one that arrived in the current armed period, and while disarmed one
    that arrived in the last armed period, before the disarm's start beat,
    against the lanes. At each arming the lanes are copied with the bounds
    of the armed period that the arming closes, if the opposite partition
    accepted a beat in that period. Otherwise the copy stays on the period
    before, since a period without an opposite beat holds no reply. A reply
    that arrived in the copy's period is taken against the copy, however
    many armings came since. `opposite` is the partition whose beats are
    asked for; it is the partition itself where ack_out is looped back to
    ack_in.
    """

    def __init__(self, index=0, chien_positions=c.CHIEN_POSITIONS, tracker_factory=None,
                 follow_codeword=True):
        self.index = index
        self.chien_positions = chien_positions
        self.decode_latency = c.decode_latency(chien_positions)
        self.tracker_factory = tracker_factory
        self.follow_codeword = follow_codeword
        self.opposite = self
        self.reset()

    # Reset and registers

    def reset(self):
        self.cycle = 0
        self.arm_level = False
        self.armed = False
        self.retry_ethertype = frames.RETRY_ETHERTYPE
        self.capture_post = 128
        self.lane_share = [(64 * lane, 6) for lane in range(c.LANES)]
        self.counters = {name: 0 for name in c.COUNTERS.values()}
        self.open_codeword = None
        self.jobs = []
        self.tracker_queue = []
        self.sequence = itertools.count()
        self.parser = frames.FrameParser(self.retry_ethertype)
        self.capture = Capture()
        self.tracker = self.tracker_factory() if self.tracker_factory else None
        self.tracker_armed = False
        self.reply_from = None
        self.reply_until = None
        self.reply_window = False
        self.prior_tracker = None
        self.prior_from = None
        self.prior_until = None
        self.prior_window = False
        self.beat_runs = deque()
        self.events = []
        self.busy_until = -1
        self.in_flight = 0

    @property
    def time(self):
        return self.cycle & c.TIME_MASK

    @property
    def progress_time(self):
        return self.parser.progress_time

    def read(self, address):
        if address == c.DIR_INFO:
            return (self.chien_positions & 0xFF) | ((self.decode_latency & 0xFF) << 8)
        if address == c.DIR_STATUS:
            return (int(self.armed) | (int(self.capture.stopped) << 1)
                    | (self.capture.row_count << 2) | (int(self.busy) << 11))
        if address == c.RETRY_ETHERTYPE:
            return self.retry_ethertype
        if address == c.CAPTURE_POST:
            return self.capture_post
        if c.LANE_SHARE <= address < c.LANE_SHARE + c.LANES:
            base, size = self.lane_share[address - c.LANE_SHARE]
            return base | (size << 9)
        if address in c.COUNTERS:
            return self.counters[c.COUNTERS[address]]
        return 0

    def write(self, address, value):
        if address == c.RETRY_ETHERTYPE:
            self.retry_ethertype = value & 0xFFFF
            self.parser.retry_ethertype = self.retry_ethertype
        elif address == c.CAPTURE_POST:
            self.capture_post = value & 0x1FF
        elif c.LANE_SHARE <= address < c.LANE_SHARE + c.LANES:
            self.lane_share[address - c.LANE_SHARE] = (value & 0x1FF, (value >> 9) & 0xF)
        elif address in c.COUNTERS:
            self.counters[c.COUNTERS[address]] = value & c.COUNTER_MASK

    @property
    def busy(self):
        return self.open_codeword is not None or self.in_flight > 0 or self.cycle <= self.busy_until

    # Cycle step

    def step(self, valid=False, start=False, data=0, arm=None, freeze=False, ack_in=None):
        """Advance one cycle. Return the events made in it, some stamped later."""
        now = self.cycle
        first_event = len(self.events)
        if arm is not None:
            self.arm_level = bool(arm)
        if freeze:
            self.cap_freeze()
        if ack_in is not None:
            self.ack_in(ack_in, now)
        if valid:
            self._beat(bool(start), data, now)
        self._run_jobs(now)
        self._run_tracker(now)
        self.cycle += 1
        return self.events[first_event:]

    def idle(self, cycles, **pins):
        for _ in range(cycles):
            self.step(**pins)

    def drain(self, **pins):
        """Step with no beats until every queued codeword and event is done."""
        while self.jobs or self.tracker_queue:
            self.step(**pins)

    def cap_freeze(self):
        if self.capture.freeze(self.capture_post):
            self._event(self.cycle, "freeze", rows=self.capture.row_count)

    def ack_in(self, ack, cycle=None):
        """Queue an ACK or NAK from the opposite partition.

        `ack` holds nak, lane, seq and time, and `cycle` is the stamp of its
        ack_out event plus ACK_ROUTE_CYCLES. Local frames reach the tracker at
        their own stamp plus ACK_ROUTE_CYCLES, and in one cycle the reply is
        applied first, then damage, then the frame.
        """
        due = self.cycle if cycle is None else cycle
        heapq.heappush(self.tracker_queue, (due, 1, next(self.sequence), "ack", dict(ack)))

    # Input framing

    def _beat(self, start, data, now):
        if start:
            if self.open_codeword is not None:
                self.open_codeword = None
                self._count("FRAMING_ERRORS", 1, True)
                self._event(now, "framing_error")
                self._job(now + self.decode_latency, "abandon", None)
            if self.arm_level != self.armed:
                self.armed = self.arm_level
                self._event(now, "armed", armed=self.armed)
                self._job(now + self.decode_latency, "arm_change", self.armed)
                self._tracker_arm(self.armed, now)
                if self.armed and self.capture.stopped:
                    self.capture.discard()
            if self.armed:
                self.open_codeword = {"arrival_time": now & c.TIME_MASK, "start_cycle": now, "beats": [],
                                      "beat_cycles": []}
        if self.open_codeword is None:
            return
        self.open_codeword["beats"].append(data)
        self.open_codeword["beat_cycles"].append(now)
        self._accepted(now)
        if len(self.open_codeword["beats"]) == rs.BEATS:
            job = dict(self.open_codeword, last_cycle=now)
            self.open_codeword = None
            self.in_flight += 1
            self._job(now + self.decode_latency, "codeword", job)

    def _job(self, due, kind, payload):
        heapq.heappush(self.jobs, (due, next(self.sequence), kind, payload))

    def _run_jobs(self, now):
        while self.jobs and self.jobs[0][0] <= now:
            due, _, kind, payload = heapq.heappop(self.jobs)
            if kind == "codeword":
                self.in_flight -= 1
                self._codeword(due, payload)
            elif kind == "abandon":
                self.parser.abandon()
                self._damage(due)
            elif kind == "arm_change":
                self._arm_change(due, payload)
            elif kind == "capture":
                self._capture_row(*payload)

    # Decoder and parser

    def _codeword(self, now, job):
        word = rs.word_from_beats(job["beats"])
        correctable, corrected, count = rs.decode(word)
        arrival_time = job["arrival_time"]
        self.busy_until = max(self.busy_until, now + rs.BEATS + CAPTURE_RELEASE_OFFSET)
        self._event(now, "verdict", fail=not correctable, count=count, arrival_time=arrival_time)
        self._count("CODEWORDS", 1, True)
        self._count("CORRECTED_SYMBOLS", count, True)
        if not correctable:
            self._count("UNCORRECTABLE", 1, True)
            self._trigger(now, c.TRIG_UNCORRECTABLE)

        message = rs.message_bits(corrected)
        is_marker, ended = self.parser.process_codeword(message, not correctable, arrival_time, now)
        if is_marker:
            self._count("MARKER_CODEWORDS", 1, True)
            self._event(now, "marker", arrival_time=arrival_time)

        for beat, value in enumerate(rs.beats(corrected)):
            tag = capture_tag(arrival_time, beat, not correctable, is_marker)
            self._job(now + CAPTURE_RELEASE_OFFSET + beat, "capture", (value, tag))

        for end_bit in self.parser.damage_seen:
            self._damage(now + end_bit // 10 // rs.SYMBOLS_PER_BEAT)
        self._frames(now, ended, job["beat_cycles"])
        self._event(now + rs.BEATS - 1, "progress", time=self.parser.progress_time)

    def _frames(self, verdict_cycle, ended, beat_cycles):
        for record in ended:
            end_beat = record.end_bit // 10 // rs.SYMBOLS_PER_BEAT
            self._frame(verdict_cycle + end_beat, record, beat_cycles[end_beat] & c.TIME_MASK)

    def _frame(self, stamp, record, end_time=0):
        self._event(stamp, "frame", record=record)
        self._count("FRAMES", 1, True)
        if not record.intact:
            self._count("DAMAGED_FRAMES", 1, True)
        if record.crc_checked and not record.crc_good:
            self._count("CRC_ERRORS", 1, True)
            self._trigger(stamp, c.TRIG_BAD_CRC)
        if record.intact and not record.retry:
            self._count("OTHER_FRAMES", 1, True)
        if record.intact and record.retry and record.kind in (frames.KIND_ACK, frames.KIND_NAK):
            nak = record.kind == frames.KIND_NAK
            self._event(stamp, "ack_out", nak=nak, lane=record.lane, seq=record.seq,
                        time=record.arrival_time, end_time=end_time)
            if nak:
                self._trigger(stamp, c.TRIG_NAK)
        heapq.heappush(self.tracker_queue,
                       (stamp + c.ACK_ROUTE_CYCLES, 3, next(self.sequence), "frame", record))

    def _damage(self, stamp):
        self._event(stamp, "damage_seen")
        heapq.heappush(self.tracker_queue,
                       (stamp + c.ACK_ROUTE_CYCLES, 2, next(self.sequence), "damage", None))

    def _arm_change(self, now, armed):
        self.parser.drop_open_frame()

    def _capture_row(self, data, tag):
        if not self.armed:
            return
        row = self.capture.write(data, tag)
        if row is not None:
            self._event(self.cycle, "capture_row", row=row)

    # Retry tracker

    def _tracker_arm(self, armed, now):
        # The tracker takes an arm change in line order. Its stamp lies after
        # every frame of the codewords before the start beat that applied it
        # and before every frame of the codeword that the beat opens, so a
        # disarm drops only what comes after it.
        stamp = now + self.decode_latency + rs.BEATS - 1
        heapq.heappush(self.tracker_queue,
                       (stamp + c.ACK_ROUTE_CYCLES, 0, next(self.sequence), "arm", (armed, now)))

    def _accepted(self, now):
        if self.beat_runs and self.beat_runs[-1][1] == now - 1:
            self.beat_runs[-1][1] = now
        else:
            self.beat_runs.append([now, now])
        while now - self.beat_runs[0][1] >= REPLY_AGE_LIMIT:
            self.beat_runs.popleft()

    def carried_beat(self, first, end):
        """Whether a beat of an accepted codeword was at the pins in a cycle
        from `first` up to but not including `end`."""
        for run_first, run_last in reversed(self.beat_runs):
            if run_last < first:
                return False
            if run_first < end:
                return True
        return False

    def _bound_recent(self, bound, now):
        return bound is not None and now - bound[1] < REPLY_AGE_LIMIT

    def _in_period(self, arrival_time, now, start, end):
        after_from = not self._bound_recent(start, now) or c.time_difference(arrival_time, start[0]) >= 0
        before_until = self._bound_recent(end, now) and c.time_difference(arrival_time, end[0]) < 0
        return after_from and before_until

    def _reply_taken(self, arrival_time, now):
        after_from = (not self._bound_recent(self.reply_from, now)
                      or c.time_difference(arrival_time, self.reply_from[0]) >= 0)
        if self.tracker_armed:
            return after_from
        return self.reply_window and self._in_period(arrival_time, now, self.reply_from, self.reply_until)

    def _prior_reply_taken(self, arrival_time, now):
        return self.prior_window and self._in_period(arrival_time, now, self.prior_from, self.prior_until)

    def _closed_period_replied(self):
        # An armed period in which the opposite line carried no beat holds no
        # reply, so the copy stays on the period before it
        if not self.reply_window:
            return True
        return self.opposite.carried_beat(self.reply_from[1], self.reply_until[1])

    def _run_tracker(self, now):
        while self.tracker_queue and self.tracker_queue[0][0] <= now:
            due, _, _, kind, payload = heapq.heappop(self.tracker_queue)
            if kind == "arm":
                armed, start = payload
                bound = (start & c.TIME_MASK, start)
                if armed:
                    keep = self._closed_period_replied()
                    if keep:
                        self.prior_from = self.reply_from
                        self.prior_until = self.reply_until
                        self.prior_window = self.reply_window
                    self.reply_from = bound
                    self.reply_window = False
                else:
                    self.reply_until = bound
                    self.reply_window = self.tracker_armed
                self.tracker_armed = armed
                if armed and self.tracker is not None:
                    if keep:
                        self.prior_tracker = copy.copy(self.tracker)
                    self.tracker.arm(list(self.lane_share))
                continue
            if self.tracker is None:
                continue
            tracker = self.tracker
            if kind == "ack":
                end_time = payload.get("end_time", payload["time"])
                if not self._reply_taken(end_time, now):
                    if not self._prior_reply_taken(end_time, now) or self.prior_tracker is None:
                        continue
                    tracker = self.prior_tracker
            elif not self.tracker_armed:
                continue
            if kind == "ack":
                outcomes = tracker.apply_ack(payload["nak"], payload["lane"], payload["seq"], payload["time"])
            elif kind == "damage":
                outcomes = self.tracker.apply_damage()
            else:
                outcomes = self.tracker.apply_frame(payload)
            for outcome in outcomes:
                self._tracker_outcome(due, outcome)

    def _tracker_outcome(self, stamp, outcome):
        if outcome.counter:
            self._count(outcome.counter, 1, True)
        if outcome.protocol_error:
            self._trigger(stamp, c.TRIG_RETRY_ERROR)
        if outcome.replay is not None:
            self._event(stamp, "replay", **outcome.replay)
        self._event(stamp, "tracker", outcome=outcome)

    # Bookkeeping

    def _count(self, name, amount, accepted_armed):
        armed = accepted_armed if self.follow_codeword else self.armed
        if armed and amount:
            self.counters[name] = (self.counters[name] + amount) & c.COUNTER_MASK

    def _trigger(self, stamp, bit):
        self._event(stamp, "trig_event", bit=bit)

    def _event(self, cycle, name, **fields):
        self.events.append(Event(cycle, name, fields))

    def events_named(self, name):
        return [event for event in self.events if event.name == name]

    def ordered_events(self, name=None):
        chosen = self.events if name is None else self.events_named(name)
        return sorted(chosen, key=lambda event: event.cycle)


# Pin schedules

def schedule(codeword_beats, spacing=c.BEATS_PER_CODEWORD, gap_chance=0.0, rng=None, lead=0):
    """Yield (valid, start, data) for each cycle that carries the codewords.

    Codeword starts are at least `spacing` cycles apart. With gap_chance,
    valid drops for one cycle before a beat at random.
    """
    for _ in range(lead):
        yield False, False, 0
    for beat_list in codeword_beats:
        used = 0
        for beat, value in enumerate(beat_list):
            while gap_chance and beat and rng.random() < gap_chance:
                yield False, False, 0
                used += 1
            yield True, beat == 0, value
            used += 1
        for _ in range(spacing - used):
            yield False, False, 0


def run(partition, codeword_beats, arm=True, drain=True, **options):
    """Drive a partition with codewords and return its events."""
    for valid, start, data in schedule(codeword_beats, **options):
        partition.step(valid, start, data, arm=arm)
    if drain:
        partition.drain(arm=arm)
    return partition.events
