"""Top level: link pairing, retry-window timers, triggers and readout."""

import heapq
import itertools
from dataclasses import dataclass, field

from . import constants as c
from .partition import Partition


def opposite(partition_index):
    return (partition_index + c.LINKS) % c.PARTITIONS


def link_of(partition_index):
    return partition_index % c.LINKS


# Readout packing

def pack_rows(rows):
    """128-bit words of a readout from 192-bit rows, row 0 first."""
    words = []
    for i in range(0, len(rows), 2):
        first = rows[i]
        words.append(first & ((1 << 128) - 1))
        if i + 1 < len(rows):
            second = rows[i + 1]
            words.append((first >> 128) | ((second & ((1 << 64) - 1)) << 64))
            words.append(second >> 64)
        else:
            words.append(first >> 128)
    return words


def readout_beats(rows, partition_index):
    """(tdata, tlast, tuser) for every word of a readout."""
    words = pack_rows(rows)
    return [(word, index == len(words) - 1, partition_index) for index, word in enumerate(words)]


# Retry-window timers

@dataclass
class Timer:
    nak_time: int
    seq: int
    started: int
    stale: bool = False
    clear_time: int = 0


@dataclass
class TimerOutcome:
    cycle: int
    link: int
    direction: int
    lane: int
    timely: bool
    nak_time: int
    seq: int
    replay_time: object = None
    cause: str = ""


class RetryTimers:
    """Timers of one link: direction 0 is partition k, direction 1 is k + 4.

    A NAK parsed by one direction starts the timer of the opposite one. The
    timer stops on that direction's replayed frame seq + 1 of the lane, and
    fires late once the direction's progress time passes nak_time + window
    or the NAK is 2^17 cycles old. A new NAK restarts a running timer, and
    the old one counts late only if its deadline has passed. Times are
    compared by signed 18-bit difference.

    An arm change of either partition clears the timers in line order, at
    the arrival time of its start beat. A timer whose NAK arrived before a
    change turns stale and keeps the time of the first change after the NAK
    as its clear time, however many changes follow: it still meets the
    replays that arrived before that time and fires by progress from before
    it, and is dropped without a result once the progress passes that time,
    or by age. Every change is kept for 2^17 cycles, so a NAK reported after
    any number of changes since its arrival starts a stale timer against
    the first of them.
    """

    AGE_LIMIT = 1 << (c.TIME_BITS - 1)

    def __init__(self, link):
        self.link = link
        self.timers = {}
        self.progress_time = [None, None]
        self.changes = []

    def clear(self):
        self.timers.clear()

    def arm_change(self, cycle, arrival_time):
        if self.changes and self.changes[0][1] == cycle:
            return
        time = arrival_time & c.TIME_MASK
        for timer in self.timers.values():
            if not timer.stale:
                timer.stale = True
                timer.clear_time = time
        self.changes.insert(0, (time, cycle))
        while cycle - self.changes[-1][1] >= self.AGE_LIMIT:
            self.changes.pop()

    def _kept(self, cycle):
        return [time for time, made in self.changes if cycle - made < self.AGE_LIMIT]

    def _before_last_change(self, arrival_time, cycle):
        kept = self._kept(cycle)
        return bool(kept) and c.time_difference(arrival_time, kept[0]) < 0

    def _first_change_after(self, arrival_time, cycle):
        """(stale, clear_time) of a NAK that arrived at arrival_time."""
        later = [time for time in self._kept(cycle) if c.time_difference(arrival_time, time) < 0]
        if not later:
            return False, 0
        return True, later[-1]

    def _overdue(self, timer, direction, window, now_time, cycle=None):
        progress = self.progress_time[direction]
        after = (timer.stale and cycle is not None
                 and c.time_difference(0 if progress is None else progress, timer.clear_time) >= 0)
        if progress is not None and not after and c.time_difference(progress, timer.nak_time) > window:
            return "progress"
        if timer.stale:
            return "drop" if after else ""
        if now_time is not None and ((now_time - timer.nak_time) & c.TIME_MASK) >= self.AGE_LIMIT:
            return "age"
        return ""

    def _expired(self, timer, now_time):
        return now_time is not None and ((now_time - timer.nak_time) & c.TIME_MASK) >= self.AGE_LIMIT

    def nak(self, cycle, direction, lane, seq, nak_time, window=c.RETRY_WINDOW_RESET, now_time=None):
        fired = []
        stale, clear_time = self._first_change_after(nak_time, cycle)
        old = self.timers.get((direction, lane))
        if old is not None:
            cause = self._overdue(old, direction, window, now_time, cycle)
            if cause in ("progress", "age"):
                fired.append(TimerOutcome(cycle, self.link, direction, lane, False, old.nak_time, old.seq,
                                          None, cause))
        self.timers[(direction, lane)] = Timer(nak_time, seq, cycle, stale, clear_time)
        return fired

    def replay(self, cycle, direction, lane, seq, replay_time, window):
        timer = self.timers.get((direction, lane))
        if timer is None or seq != (timer.seq + 1) & 0xFFF:
            return []
        if timer.stale:
            if c.time_difference(replay_time, timer.clear_time) >= 0:
                return []
        elif self._before_last_change(replay_time, cycle):
            return []
        del self.timers[(direction, lane)]
        timely = c.time_difference(replay_time, timer.nak_time) <= window
        return [TimerOutcome(cycle, self.link, direction, lane, timely, timer.nak_time, timer.seq,
                             replay_time, "replay")]

    def progress(self, cycle, direction, progress_time, window):
        self.progress_time[direction] = progress_time
        return self.scan(cycle, window, None, direction)

    def scan(self, cycle, window, now_time, direction=None):
        fired = []
        for key in sorted(self.timers):
            if direction is not None and key[0] != direction:
                continue
            timer = self.timers[key]
            cause = self._overdue(timer, key[0], window, now_time, cycle)
            if timer.stale and not cause and self._expired(timer, now_time):
                cause = "drop"
            if cause == "drop":
                del self.timers[key]
            elif cause:
                del self.timers[key]
                fired.append(TimerOutcome(cycle, self.link, key[0], key[1], False, timer.nak_time,
                                          timer.seq, None, cause))
        return fired


# Top

@dataclass
class TopEvent:
    cycle: int
    name: str
    fields: dict = field(default_factory=dict)


class Top:
    """Eight partitions with the link pairing, timers, triggers and readout.

    Each partition asks its opposite one for the beats that it accepted.
    Register accesses are applied in the core domain at once, without the
    register-port crossing. Verdicts and the monitored trig_out pulses of a
    verdict are cycle exact. Timer outcomes, triggers, freezes and the
    readout are ordered by the partitions' stamps and compared in order.
    In one stamp a replay is taken before a NAK, and progress after both.
    """

    def __init__(self, chien_positions=c.CHIEN_POSITIONS, tracker_factory=None, follow_codeword=True):
        self.chien_positions = chien_positions
        self.partitions = [Partition(n, chien_positions, tracker_factory, follow_codeword)
                           for n in range(c.PARTITIONS)]
        for n, partition in enumerate(self.partitions):
            partition.opposite = self.partitions[opposite(n)]
        self.decode_latency = self.partitions[0].decode_latency
        self.reset()

    def reset(self):
        for partition in self.partitions:
            partition.reset()
        self.cycle = 0
        self.arm = 0
        self.retry_window = c.RETRY_WINDOW_RESET
        self.trig_mask = 0
        self.trig_ctrl = 0
        self.trig_out_sel = 0
        self.trig_status = 0
        self.retry_late = [0] * c.LINKS
        self.retry_timely = [0] * c.LINKS
        self.timers = [RetryTimers(k) for k in range(c.LINKS)]
        self.queue = []
        self.sequence = itertools.count()
        self.seen = [0] * c.PARTITIONS
        self.readout = None
        self.readout_refused = False
        self.readout_partition = 0
        self.events = []
        self.trig_out_pending = []

    # Registers

    def read(self, address):
        target = (address >> 12) & 0xF
        if target < c.PARTITIONS:
            if (address >> 8) & 0xF:
                return 0
            return self.partitions[target].read(address & 0xFF)
        if target != 8:
            return 0
        word = address & 0xFFF
        if word == c.TOP_INFO:
            return (self.decode_latency & 0xFF) | (c.PARTITIONS << 8)
        if word == c.ARM:
            return self.arm
        if word == c.ARM_STATUS:
            held = self._held_links()
            applied = sum(int(p.armed) << n for n, p in enumerate(self.partitions))
            return held | (applied << 4)
        if word == c.RETRY_WINDOW:
            return self.retry_window
        if word == c.TRIG_MASK:
            return self.trig_mask
        if word == c.TRIG_CTRL:
            return self.trig_ctrl
        if word == c.TRIG_OUT_SEL:
            return self.trig_out_sel
        if word == c.TRIG_STATUS:
            return self.trig_status
        if word == c.READOUT_STATUS:
            busy = self.readout is not None
            return int(busy) | (self.readout_partition << 1) | (int(self.readout_refused) << 4)
        if c.RETRY_LATE <= word < c.RETRY_LATE + c.LINKS:
            return self.retry_late[word - c.RETRY_LATE]
        if c.RETRY_TIMELY <= word < c.RETRY_TIMELY + c.LINKS:
            return self.retry_timely[word - c.RETRY_TIMELY]
        return 0

    def write(self, address, value):
        target = (address >> 12) & 0xF
        if target < c.PARTITIONS:
            if not (address >> 8) & 0xF:
                self.partitions[target].write(address & 0xFF, value)
            return
        if target != 8:
            return
        word = address & 0xFFF
        if word == c.ARM:
            self.arm = value & 0xF
        elif word == c.RETRY_WINDOW:
            self.retry_window = value & c.TIME_MASK
        elif word == c.TRIG_MASK:
            self.trig_mask = value & 0xFFFFFFFF
        elif word == c.TRIG_CTRL:
            self.trig_ctrl = value & 0xFF
        elif word == c.TRIG_OUT_SEL:
            self.trig_out_sel = value & 0xFFFF
        elif word == c.TRIG_STATUS:
            self.trig_status &= ~value & 0x1FF
        elif word == c.FREEZE:
            if value & 1:
                self._freeze("register")
        elif word == c.READOUT:
            if value & 1:
                self._start_readout((value >> 1) & 0x7)
        elif c.RETRY_LATE <= word < c.RETRY_LATE + c.LINKS:
            self.retry_late[word - c.RETRY_LATE] = value & c.COUNTER_MASK
        elif c.RETRY_TIMELY <= word < c.RETRY_TIMELY + c.LINKS:
            self.retry_timely[word - c.RETRY_TIMELY] = value & c.COUNTER_MASK

    # Arming and readout

    def _held_links(self):
        if self.readout is None:
            return 0
        link = link_of(self.readout_partition)
        return self.arm & (1 << link)

    def arm_level(self, partition_index):
        link = link_of(partition_index)
        if self._held_links() & (1 << link):
            return self.partitions[partition_index].arm_level
        return bool((self.arm >> link) & 1)

    def _arm_pending(self, partition_index):
        request = bool((self.arm >> link_of(partition_index)) & 1)
        return self.partitions[partition_index].armed != request

    def _start_readout(self, partition_index):
        partition = self.partitions[partition_index]
        if self.readout is not None or not partition.capture.stopped or self._arm_pending(partition_index):
            self.readout_refused = True
            self._event(self.cycle, "readout_refused", partition=partition_index)
            return
        self.readout_refused = False
        self.readout_partition = partition_index
        beats = readout_beats(list(partition.capture.rows), partition_index)
        self._event(self.cycle, "readout_start", partition=partition_index, words=len(beats))
        self.readout = beats if beats else None

    def _readout_step(self, ready):
        if self.readout is None or not ready:
            return None
        beat = self.readout.pop(0)
        self._event(self.cycle, "axis", tdata=beat[0], tlast=beat[1], tuser=beat[2])
        if not self.readout:
            self.readout = None
        return beat

    # Cycle step

    def step(self, pcs=None, trig_in=0, axis_tready=True):
        """Advance one cycle with the pcs_ beats of each partition (or None)."""
        now = self.cycle
        for n, partition in enumerate(self.partitions):
            valid, start, data = pcs[n] if pcs and pcs[n] else (False, False, 0)
            before = len(partition.events)
            partition.step(valid, start, data, arm=self.arm_level(n))
            for event in partition.events[before:]:
                self._partition_event(n, event)

        if trig_in & 0xF:
            self.trig_status |= (trig_in & 0xF) << 1
        if trig_in & self.trig_ctrl & 0xF:
            self._queue(now, 3, "trigger", ("trig_in", trig_in & self.trig_ctrl & 0xF))

        self._run_queue(now)
        self._readout_step(axis_tready)
        self.cycle += 1

    def drain(self, **pins):
        while (any(p.jobs or p.tracker_queue for p in self.partitions) or self.queue):
            self.step(**pins)

    def _queue(self, due, priority, kind, payload):
        heapq.heappush(self.queue, (due, priority, next(self.sequence), kind, payload))

    def _partition_event(self, n, event):
        name = event.name
        fields = event.fields
        if name == "ack_out":
            ack = {key: fields[key] for key in ("nak", "lane", "seq", "time", "end_time")}
            self.partitions[opposite(n)].ack_in(ack, event.cycle + c.ACK_ROUTE_CYCLES)
            if fields["nak"]:
                self._queue(event.cycle + c.ACK_ROUTE_CYCLES, 1, "nak", (n, ack))
        elif name == "replay":
            self._queue(event.cycle, 0, "replay", (n, fields))
        elif name == "progress":
            # Progress is applied after every report of its codeword has passed the tracker
            self._queue(event.cycle + c.ACK_ROUTE_CYCLES + 1, 2, "progress", (n, fields["time"]))
        elif name == "trig_event":
            bit = 4 * n + fields["bit"]
            if (self.trig_mask >> bit) & 1:
                self._queue(event.cycle, 3, "trigger", ("partition", n, fields["bit"]))
        elif name == "verdict":
            self._monitor(n, event.cycle + c.TRIG_MONITOR_CYCLES)
        elif name == "armed":
            self.timers[link_of(n)].arm_change(event.cycle, event.cycle)

    def _run_queue(self, now):
        while self.queue and self.queue[0][0] <= now:
            due, _, _, kind, payload = heapq.heappop(self.queue)
            if kind == "nak":
                n, ack = payload
                direction = 1 - n // c.LINKS
                outcomes = self.timers[link_of(n)].nak(due, direction, ack["lane"], ack["seq"], ack["time"],
                                                       self.retry_window, now & c.TIME_MASK)
                self._timer_outcomes(outcomes)
                self._event(due, "timer_start", link=link_of(n), direction=direction, lane=ack["lane"],
                            seq=ack["seq"], nak_time=ack["time"])
            elif kind == "replay":
                n, fields = payload
                outcomes = self.timers[link_of(n)].replay(due, n // c.LINKS, fields["lane"], fields["seq"],
                                                          fields["replay_time"], self.retry_window)
                self._timer_outcomes(outcomes)
            elif kind == "progress":
                n, progress_time = payload
                outcomes = self.timers[link_of(n)].progress(due, n // c.LINKS, progress_time,
                                                            self.retry_window)
                self._timer_outcomes(outcomes)
            elif kind == "trigger":
                self._freeze(payload)
        for timers in self.timers:
            self._timer_outcomes(timers.scan(now, self.retry_window, now & c.TIME_MASK))

    def _timer_outcomes(self, outcomes):
        for outcome in outcomes:
            k = outcome.link
            self._event(outcome.cycle, "timer", outcome=outcome)
            if outcome.timely:
                self.retry_timely[k] = (self.retry_timely[k] + 1) & c.COUNTER_MASK
                continue
            self.retry_late[k] = (self.retry_late[k] + 1) & c.COUNTER_MASK
            self.trig_status |= 1 << (5 + k)
            for j in range(4):
                if (self.trig_out_sel >> (4 * j)) & 0xF == 9 + k:
                    self._event(outcome.cycle, "trig_out", bit=j, source=f"timer{k}")
            if (self.trig_ctrl >> (4 + k)) & 1:
                self._freeze(("timer", k))

    def _freeze(self, source):
        self.trig_status |= 1
        self._event(self.cycle, "trigger", source=source)
        for j in range(4):
            if (self.trig_out_sel >> (4 * j)) & 0xF == 0:
                self._event(self.cycle, "trig_out", bit=j, source="trigger")
        for partition in self.partitions:
            partition.cap_freeze()

    def _monitor(self, n, cycle):
        for j in range(4):
            if (self.trig_out_sel >> (4 * j)) & 0xF == 1 + n:
                self._event(cycle, "trig_out", bit=j, source=f"verdict{n}", exact=True)

    def _event(self, cycle, name, **fields):
        self.events.append(TopEvent(cycle, name, fields))

    def events_named(self, name):
        return [event for event in self.events if event.name == name]
