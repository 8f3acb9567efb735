from collections import deque
from dataclasses import InitVar, dataclass, field
from typing import List, Optional

LANES = 8
SLOTS = 16
BEATS = 16
LOG = 512
LIMIT = 256
TAGS = 256
WINDOW = 64
SPACING = 128
COMMIT_SPAN = 192
WALK_CREDITS = 5
RELEASE_DELAY = 2

PREDICTION = 0
VALUE = 1

RUNNING = "running"
SQUASHING = "squashing"
WALKING = "walking"
REPLAYING = "replaying"


# RECORDS AND PORTS

@dataclass(frozen=True)
class Record:
    address: int
    step: int
    old_data: int

    def pack(self) -> int:
        return (self.address << 72) | (self.step << 64) | self.old_data

    @staticmethod
    def unpack(word: int) -> "Record":
        return Record((word >> 72) & 0xFFFF, (word >> 64) & 0xFF, word & (2**64 - 1))


@dataclass
class Inputs:
    lanes: InitVar[int] = LANES
    capture_valid: List[bool] = field(default_factory=list)
    capture_record: List[Optional[Record]] = field(default_factory=list)
    restore_ready: List[bool] = field(default_factory=list)
    image_in_valid: bool = False
    image_in_step: int = 0
    image_in_data: int = 0
    image_out_ready: bool = True
    resolve_valid: bool = False
    resolve_kind: int = PREDICTION
    resolve_step: int = 0
    resolve_value: int = 0

    def __post_init__(self, lanes: int):
        self.capture_valid = self.capture_valid or [False] * lanes
        self.capture_record = self.capture_record or [None] * lanes
        self.restore_ready = self.restore_ready or [True] * lanes


@dataclass
class Outputs:
    capture_ready: List[bool]
    restore_valid: List[bool]
    restore_record: List[Optional[Record]]
    image_in_ready: bool
    image_out_valid: bool
    image_out_step: int
    image_out_data: int
    resolve_ready: bool
    resolve_squash: bool
    resolve_squash_step: int
    resolve_resume: bool
    resolve_commit_step: int


@dataclass
class Transfers:
    """What moved in one cycle, as seen at the ports."""
    captured: List[Optional[Record]]
    restored: List[Optional[Record]]
    image_in: Optional[int]
    image_out: Optional[tuple]
    resolve: Optional[tuple]


# INTERNAL STATE

@dataclass
class LogEntry:
    record: Record
    flips: frozenset = frozenset()


@dataclass
class Lane:
    ready: bool = False
    port: Optional[Record] = None
    port_flips: frozenset = frozenset()
    log: List[Optional[LogEntry]] = field(default_factory=lambda: [None] * LOG)
    head: int = 0                   # position with lap bit, 0 to 2*LOG-1
    used: int = 0
    stages: List[Optional[Record]] = field(default_factory=lambda: [None] * 3)
    buffer: deque = field(default_factory=deque)
    restored_last: bool = False     # a credit comes back one cycle after the transfer
    walk_done: bool = True
    since_mark: int = 0


@dataclass
class Slot:
    live: bool = False
    beats: int = 0
    step: int = 0
    marks: List[int] = field(default_factory=list)     # per lane, set at beat 0
    rows: List[Optional[int]] = field(default_factory=lambda: [None] * BEATS)


@dataclass
class Transfer:
    kind: int
    step: int
    value: int


@dataclass
class OutBeat:
    step: int
    beat: int
    data: int
    current: bool                   # false once a retarget abandons the replay


COUNTERS = ("rollbacks", "mismatches", "matches", "no_prediction", "ecc_corrected",
            "ecc_uncorrectable", "protocol_errors", "restored")


class RbuModel:
    def __init__(self, lanes: int = LANES, withdrawal: bool = False):
        self.lanes = lanes
        self.withdrawal = withdrawal    # rbu_a1 withdraws an armed fault on a write with bit 31 low
        self.reset()

    # RESET

    def reset(self):
        """Core reset. The first cycle after it still has every ready low."""
        self.lane = [Lane() for _ in range(self.lanes)]
        self.slot = [Slot() for _ in range(SLOTS)]
        self.intake: Optional[int] = None
        self.image_reg = None
        self.image_in_ready = False
        self.port_beats = 0
        self.last_image_step: Optional[int] = None
        self.resolve_ready = False
        self.port_reg: Optional[Transfer] = None
        self.compare_reg: Optional[Transfer] = None
        self.qualify_reg: Optional[int] = None
        self.predicted: List[Optional[int]] = [None] * WINDOW
        self.received = [False] * WINDOW
        self.commit = 0
        self.commit_load: Optional[int] = None
        self.base = 0
        self.reached = False
        self.free_ready = False
        self.free_settle = 0
        self.release: Optional[tuple] = None
        self.phase = RUNNING
        self.target: Optional[int] = None
        self.squash = False
        self.squash_step = 0
        self.resume = False
        self.walking = False
        self.walk_target: Optional[int] = None
        self.walks_done = True
        self.sequencer_settle = 0
        self.replay_start = False
        self.replay_done = False
        self.after_squash = False
        self.replay_next = 0
        self.replay_reg: Optional[OutBeat] = None
        self.image_out: Optional[OutBeat] = None
        self.counters = {name: 0 for name in COUNTERS}
        self.captured = [0] * self.lanes
        self.status = {"protocol_error": False, "ecc_uncorrectable": False, "ecc_corrected": False}
        self.inject = None
        self.inject_applied: Optional[int] = None
        self.cycle_count = 0
        self.in_reset = False
        self.handshake_settling = False
        if not hasattr(self, "irq_enable"):
            self.irq_enable = 0

    # STEP ORDER

    def rel(self, step: int) -> int:
        return (step - self.base) % TAGS

    def before(self, a: int, b: int) -> bool:
        return self.rel(a) < self.rel(b)

    def live_slots(self) -> List[int]:
        return [k for k in range(SLOTS) if self.slot[k].live]

    def complete(self, k: int) -> bool:
        return self.slot[k].live and self.slot[k].beats == BEATS

    def newest_slot(self) -> Optional[int]:
        live = self.live_slots()
        return max(live, key=lambda k: self.rel(self.slot[k].step)) if live else None

    def oldest_slot(self) -> Optional[int]:
        live = self.live_slots()
        return min(live, key=lambda k: self.rel(self.slot[k].step)) if live else None

    def in_window(self, step: int, commit: int) -> bool:
        return (step - commit) % TAGS < WINDOW

    def rolling_back(self) -> bool:
        return self.phase != RUNNING

    # AHB-VISIBLE STATE

    def error(self):
        self.counters["protocol_errors"] += 1
        self.status["protocol_error"] = True

    def arm_injection(self, lane: int, a: int, b: Optional[int] = None):
        self.inject = (lane, a, b)
        self.inject_applied = None

    def inject_armed(self) -> bool:
        """INJECT's armed bit, which reads 1 until two cycles after the faulted record is accepted."""
        applied = self.inject_applied
        return self.inject is not None or (applied is not None and self.cycle_count - 1 <= applied + 2)

    def withdraw_injection(self) -> bool:
        """A write to INJECT with bit 31 low, served in the cycle of the last clock() call.

        Returns whether it withdrew a fault. A record accepted in the serve cycle or earlier keeps its fault. Where
        armed has already cleared the write is an ordinary one that arms nothing, and the released levels ignore it
        while armed.
        """
        if not self.inject_armed() or not self.withdrawal:
            return False
        self.inject = None
        self.inject_applied = None
        return True

    def registers(self) -> dict:
        status = (int(self.status["protocol_error"]) | int(self.status["ecc_uncorrectable"]) << 1
                  | int(self.status["ecc_corrected"]) << 2 | int(self.rolling_back()) << 3)
        regs = {
            0x100: status,
            0x108: self.commit | len(self.live_slots()) << 16,
            0x110: self.counters["rollbacks"],
            0x114: self.counters["mismatches"],
            0x118: self.counters["matches"],
            0x11C: self.counters["no_prediction"],
            0x120: self.counters["ecc_corrected"],
            0x124: self.counters["ecc_uncorrectable"],
            0x128: self.counters["protocol_errors"],
            0x12C: self.counters["restored"],
        }
        for lane in range(self.lanes):
            regs[0x140 + 4 * lane] = self.captured[lane]
        return {address: value % 2**32 for address, value in regs.items()}

    # AHB ACCESSES, AT TRANSACTION LEVEL

    def core_reset(self, asserted: bool):
        """rst_n low (asserted) or released. The hclk side keeps its registers."""
        if asserted:
            irq_enable = getattr(self, "irq_enable", 0)
            self.reset()
            self.irq_enable = irq_enable
            self.in_reset = True
        else:
            self.in_reset = False
            self.handshake_settling = True

    def ahb_read(self, address: int) -> tuple:
        """Returns ("OKAY", data) or ("ERROR", None)."""
        if address == 0x000:
            return "OKAY", 0x52425500 | self.lanes
        if address == 0x004:
            return "OKAY", self.irq_enable
        if address == 0x008:
            bits = self.registers()[0x100] & 0x7
            return "OKAY", bits | int(bool(bits & self.irq_enable)) << 31
        if address < 0x100:
            return "OKAY", 0
        if address >= 0x200:
            return "OKAY", 0
        if self.in_reset:
            return "ERROR", None
        if self.handshake_settling:
            self.handshake_settling = False
            return "ERROR", None
        return "OKAY", self.registers().get(address, 0)

    # OUTPUTS

    def outputs(self) -> Outputs:
        heads = [lane.buffer[0] if lane.buffer else None for lane in self.lane]
        out = self.image_out
        return Outputs(
            capture_ready=[lane.ready for lane in self.lane],
            restore_valid=[record is not None for record in heads],
            restore_record=heads,
            image_in_ready=self.image_in_ready,
            image_out_valid=out is not None,
            image_out_step=out.step if out else 0,
            image_out_data=out.data if out else 0,
            resolve_ready=self.resolve_ready,
            resolve_squash=self.squash,
            resolve_squash_step=self.squash_step if self.squash else 0,
            resolve_resume=self.resume,
            resolve_commit_step=self.commit,
        )

    # ECC ON THE WALK

    def correct(self, entry: LogEntry) -> Record:
        flips = entry.flips
        if not flips:
            return entry.record
        if len(flips) == 1:
            self.counters["ecc_corrected"] += 1
            self.status["ecc_corrected"] = True
            return entry.record
        self.counters["ecc_uncorrectable"] += 1
        self.status["ecc_uncorrectable"] = True
        data = entry.record.old_data
        for bit in flips:
            if bit < 64:
                data ^= 1 << bit
        return Record(entry.record.address, entry.record.step, data)

    # ONE CLOCK CYCLE

    def clock(self, inputs: Inputs) -> Transfers:
        widths = {len(inputs.capture_valid), len(inputs.capture_record), len(inputs.restore_ready)}
        if widths != {self.lanes}:
            raise ValueError(f"lane inputs of widths {sorted(widths)} for a {self.lanes}-lane model")
        now = self.outputs()
        cur_phase = self.phase
        cur_squash = self.squash
        cur_resume = self.resume
        squash_step = self.slot[self.target].step if self.target is not None else None
        was_live = [slot.live for slot in self.slot]

        # port transfers
        captured = [inputs.capture_record[l] if inputs.capture_valid[l] and now.capture_ready[l] else None
                    for l in range(self.lanes)]
        restored = [now.restore_record[l] if now.restore_valid[l] and inputs.restore_ready[l] else None
                    for l in range(self.lanes)]
        beat_in = inputs.image_in_valid and now.image_in_ready
        out_taken = self.image_out is not None and inputs.image_out_ready
        transfer = None
        if inputs.resolve_valid and now.resolve_ready:
            transfer = Transfer(inputs.resolve_kind, inputs.resolve_step & 0xFF, inputs.resolve_value)
            if transfer.kind == PREDICTION and (self.after_squash and not cur_squash):
                self.error()
                transfer = None
        moved = Transfers(captured, restored, inputs.image_in_data if beat_in else None,
                          (self.image_out.step, self.image_out.data) if out_taken else None,
                          (transfer.kind, transfer.step, transfer.value) if transfer else None)

        # cycle 3: qualify and choose the target
        choose = retarget = False
        best = None
        mismatch_seen = False
        if self.qualify_reg is not None:
            step = self.qualify_reg
            mismatch_seen = True
            if self.rolling_back() and not self.before(step, squash_step):
                mismatch_seen = False
            else:
                candidates = [k for k in range(SLOTS) if self.complete(k)
                              and self.rel(self.slot[k].step) <= self.rel(step)]
                if candidates:
                    best = max(candidates, key=lambda k: self.rel(self.slot[k].step))
                    choose = True
                    retarget = self.rolling_back()
                else:
                    self.error()

        # checkpoint freeing, two registers behind the commit step
        raw_mismatch = self.qualify_reg is not None
        free = self.free_ready and not self.rolling_back() and not raw_mismatch
        live = self.live_slots()
        old = self.oldest_slot()
        successor = None
        if len(live) >= 2:
            successor = min((k for k in live if k != old), key=lambda k: self.rel(self.slot[k].step))
        next_reached = (successor is not None
                        and self.rel(self.commit) >= self.rel(self.slot[successor].step))
        next_ready = (self.free_settle == 0 and not free and successor is not None
                      and self.complete(successor) and self.reached)
        if self.release is not None:
            marks, wait = self.release
            if wait > 1:
                self.release = (marks, wait - 1)
            else:
                self.release = None
                for l, lane in enumerate(self.lane):
                    while (lane.head - lane.used) % (2 * LOG) != marks[l]:
                        lane.log[(lane.head - lane.used) % LOG] = None
                        lane.used -= 1
        if free:
            if successor is not None:
                self.release = (list(self.slot[successor].marks), RELEASE_DELAY)
                self.base = self.slot[successor].step
            self.slot[old] = Slot()
        self.reached = next_reached
        self.free_ready = next_ready

        # commit, held below the oldest live checkpoint plus 192
        commit_now = self.commit if self.commit_load is None else self.commit_load
        live_now = bool(live) or self.commit_load is not None
        received_now = list(self.received)
        entry = self.commit % WINDOW
        if self.commit_load is not None:
            self.commit = self.commit_load
            self.commit_load = None
        elif self.received[entry] and self.rel(self.commit) + 1 < COMMIT_SPAN:
            self.received[entry] = False
            self.commit = (self.commit + 1) % TAGS

        # cycle 2: compare
        qualify_next = None
        if self.compare_reg is not None:
            value, prediction = self.compare_reg
            if prediction == value.value:
                self.counters["matches"] += 1
            else:
                self.counters["mismatches"] += 1
                qualify_next = value.step
        self.qualify_reg = qualify_next

        # cycle 1: port register, valid and received bits, prediction write
        next_compare = None
        if self.port_reg is not None:
            item = self.port_reg
            entry = item.step % WINDOW
            if not live_now or not self.in_window(item.step, commit_now):
                self.error()
            elif item.kind == VALUE:
                if received_now[entry]:
                    self.error()
                else:
                    self.received[entry] = True
                    if self.predicted[entry] is not None:
                        next_compare = (item, self.predicted[entry])
                        self.predicted[entry] = None
                    else:
                        self.counters["no_prediction"] += 1
            else:
                discard = ((cur_squash or cur_phase in (WALKING, REPLAYING))
                           and not self.before(item.step, squash_step))
                if received_now[entry] or self.predicted[entry] is not None:
                    self.error()
                elif not discard:
                    self.predicted[entry] = item.value
        self.compare_reg = next_compare
        self.port_reg = transfer

        # image intake write
        if cur_squash:
            self.image_reg = None
        allocate = False
        if self.image_reg is not None:
            beat, step, data = self.image_reg
            if beat == 0:
                allocate = True
                if not any(was_live):
                    self.base = step
                k = max(k for k in range(SLOTS) if not was_live[k])
                marks = [(lane.head + (1 if lane.port else 0)) % (2 * LOG) for lane in self.lane]
                slot = Slot(live=True, beats=1, step=step, marks=marks)
                slot.rows[0] = data
                self.slot[k] = slot
                self.intake = k
            elif self.intake is not None:
                slot = self.slot[self.intake]
                slot.rows[beat] = data
                slot.beats += 1
                if slot.beats == BEATS:
                    self.intake = None
        self.image_reg = None
        if allocate or free or cur_squash:
            self.free_settle = 2
        elif self.free_settle:
            self.free_settle -= 1
        if beat_in:
            step = inputs.image_in_step & 0xFF
            if self.port_beats == 0:
                if not self.live_slots() and self.last_image_step is None:
                    self.commit_load = step
                elif self.last_image_step is not None and (step - self.last_image_step) % TAGS > SPACING:
                    self.error()
                self.last_image_step = step
                self.image_reg = (0, step, inputs.image_in_data)
            else:
                self.image_reg = (self.port_beats, None, inputs.image_in_data)

        # walks
        for l, lane in enumerate(self.lane):
            mark = self.slot[self.walk_target].marks[l] if self.walk_target is not None else lane.head
            in_flight = len(lane.buffer) + sum(stage is not None for stage in lane.stages)
            room = in_flight < WALK_CREDITS or lane.restored_last
            lane.restored_last = restored[l] is not None
            if restored[l] is not None:
                lane.buffer.popleft()
                self.counters["restored"] += 1
            if lane.stages[2] is not None:
                lane.buffer.append(lane.stages[2])
            lane.stages = [None, lane.stages[0], lane.stages[1]]
            if self.walking and lane.head != mark and room:
                lane.head = (lane.head - 1) % (2 * LOG)
                lane.stages[0] = self.correct(lane.log[lane.head % LOG])
                lane.log[lane.head % LOG] = None
                lane.used -= 1
        walk_done = [not cur_squash and not lane.buffer and all(stage is None for stage in lane.stages)
                     and (self.walk_target is None or lane.head == self.slot[self.walk_target].marks[l])
                     for l, lane in enumerate(self.lane)]

        # capture writes and port registers
        for l, lane in enumerate(self.lane):
            if lane.port is not None:
                lane.log[lane.head % LOG] = LogEntry(lane.port, lane.port_flips)
                lane.head = (lane.head + 1) % (2 * LOG)
                lane.used += 1
            lane.port = captured[l]
            lane.port_flips = frozenset()
            if captured[l] is not None:
                self.captured[l] += 1
                if lane.since_mark >= LIMIT:
                    self.error()
                lane.since_mark += 1
                if self.inject is not None and self.inject[0] == l:
                    _, a, b = self.inject
                    lane.port_flips = frozenset(bit for bit in (a, b) if bit is not None)
                    self.inject = None
                    self.inject_applied = self.cycle_count
        if beat_in and self.port_beats == 0:
            for lane in self.lane:
                lane.since_mark = 0

        # replay
        last_beat = False
        if out_taken:
            last_beat = self.image_out.current and self.image_out.beat == BEATS - 1
            self.image_out = None
        if self.replay_reg is not None and self.image_out is None:
            self.image_out = self.replay_reg
            self.replay_reg = None
        if self.phase == REPLAYING and self.replay_next < BEATS and self.replay_reg is None:
            slot = self.slot[self.target]
            self.replay_reg = OutBeat(slot.step, self.replay_next, slot.rows[self.replay_next], True)
            self.replay_next += 1
        begin_replay = (cur_phase in (SQUASHING, WALKING) and not self.replay_start
                        and self.sequencer_settle == 0 and self.walks_done and not choose)
        if self.replay_start:
            self.phase = REPLAYING
            self.replay_next = 0
        self.replay_start = begin_replay
        self.walks_done = all(lane.walk_done for lane in self.lane)
        for lane, done in zip(self.lane, walk_done):
            lane.walk_done = done

        # resume, one cycle after the rollback ends
        if cur_resume:
            self.after_squash = False
        finish = self.replay_done and cur_phase == REPLAYING and not choose
        if finish:
            self.phase = RUNNING
            self.walking = False
            self.walk_target = None
            self.target = None
            for lane in self.lane:
                lane.since_mark = 0
        self.resume = finish
        self.replay_done = last_beat and cur_phase == REPLAYING and not choose

        # squash
        if cur_squash:
            self.counters["rollbacks"] += 1
            for k in range(SLOTS):
                if was_live[k] and self.before(squash_step, self.slot[k].step):
                    if self.intake == k:
                        self.intake = None
                    self.slot[k] = Slot()
            for entry in range(WINDOW):
                step = self.commit_step_for(entry)
                if self.predicted[entry] is not None and not self.before(step, squash_step):
                    self.predicted[entry] = None
            self.walking = True
            self.walk_target = self.target
            self.phase = WALKING
            self.after_squash = True
            self.last_image_step = squash_step
        self.squash = False
        if choose:
            self.target = best
            self.squash_step = self.slot[best].step
            self.phase = SQUASHING
            self.squash = True
            if self.image_out is not None:
                self.image_out.current = False
            self.replay_reg = None
            self.replay_next = 0
            self.replay_start = False
            self.sequencer_settle = 3     # replay can start three cycles after this one
            self.resume = False
            if not retarget:
                self.port_beats = 0

        # ready outputs for the next cycle
        if beat_in and not choose:
            self.port_beats = (self.port_beats + 1) % BEATS
        elif beat_in:
            self.port_beats = 0
        quiet = not choose and not mismatch_seen and self.phase == RUNNING and not self.resume
        pending_allocation = 1 if self.image_reg is not None and self.image_reg[0] == 0 else 0
        self.image_in_ready = (not choose and self.phase == RUNNING and not self.resume
                               and (self.port_beats > 0
                                    or len(self.live_slots()) + pending_allocation < SLOTS))
        for lane in self.lane:
            lane.ready = quiet and lane.used + (1 if lane.port else 0) < LOG
        if self.sequencer_settle:
            self.sequencer_settle -= 1
        self.resolve_ready = True
        self.cycle_count += 1
        return moved

    def commit_step_for(self, entry: int) -> int:
        """Step held by prediction entry `entry`, within the window above commit."""
        return (self.commit + (entry - self.commit) % WINDOW) % TAGS


# TRANSACTION DRIVER

class Driver:
    """Presents queued transactions on the ports and records what the unit does."""

    def __init__(self, model: Optional[RbuModel] = None):
        self.model = model or RbuModel()
        self.records = [deque() for _ in range(self.model.lanes)]
        self.beats = deque()
        self.resolves = deque()
        self.restore_ready = [True] * self.model.lanes
        self.image_out_ready = True
        self.trace: List[tuple] = []
        self.restored: List[List[Record]] = [[] for _ in range(self.model.lanes)]
        self.replayed: List[tuple] = []
        self.accepted_resolves: List[tuple] = []

    @property
    def cycle(self) -> int:
        return self.model.cycle_count

    def record(self, lane: int, address: int, step: int, old_data: int):
        self.records[lane].append(Record(address, step & 0xFF, old_data))

    def image(self, step: int, rows: Optional[List[int]] = None):
        rows = rows or [(step << 8) | beat for beat in range(BEATS)]
        for data in rows:
            self.beats.append((step & 0xFF, data))

    def predict(self, step: int, value: int):
        self.resolves.append((PREDICTION, step & 0xFF, value))

    def value(self, step: int, value: int):
        self.resolves.append((VALUE, step & 0xFF, value))

    def idle(self):
        self.resolves.append(None)

    def withdraw(self):
        """Drop what the squash made stale: records, the partial image and predictions."""
        for queue in self.records:
            queue.clear()
        self.beats.clear()
        self.resolves = deque(item for item in self.resolves if item is None or item[0] == VALUE)

    def step(self, withdraw_on_squash: bool = True) -> Outputs:
        outputs = self.model.outputs()
        inputs = Inputs(self.model.lanes, restore_ready=list(self.restore_ready),
                        image_out_ready=self.image_out_ready)
        for lane, queue in enumerate(self.records):
            if queue:
                inputs.capture_valid[lane] = True
                inputs.capture_record[lane] = queue[0]
        if self.beats:
            inputs.image_in_valid = True
            inputs.image_in_step, inputs.image_in_data = self.beats[0]
        if self.resolves and self.resolves[0] is not None:
            inputs.resolve_valid = True
            inputs.resolve_kind, inputs.resolve_step, inputs.resolve_value = self.resolves[0]
        moved = self.model.clock(inputs)
        for lane, queue in enumerate(self.records):
            if moved.captured[lane] is not None:
                queue.popleft()
            if moved.restored[lane] is not None:
                self.restored[lane].append(moved.restored[lane])
        if moved.image_in is not None:
            self.beats.popleft()
        if self.resolves and (self.resolves[0] is None or outputs.resolve_ready):
            item = self.resolves.popleft()
            if item is not None:
                self.accepted_resolves.append((self.cycle - 1, item))
        if moved.image_out is not None:
            self.replayed.append(moved.image_out)
        self.trace.append((self.cycle - 1, outputs, moved))
        if withdraw_on_squash and outputs.resolve_squash:
            self.withdraw()
        return outputs

    def run(self, cycles: int, **options) -> List[Outputs]:
        return [self.step(**options) for _ in range(cycles)]

    def run_until(self, condition, limit: int = 2000, **options) -> int:
        for _ in range(limit):
            if condition(self):
                return self.cycle
            self.step(**options)
        raise TimeoutError("condition not reached")

    def squashes(self) -> List[tuple]:
        return [(cycle, out.resolve_squash_step) for cycle, out, _ in self.trace if out.resolve_squash]

    def resumes(self) -> List[int]:
        return [cycle for cycle, out, _ in self.trace if out.resolve_resume]

    def commit_at(self, cycle: int) -> int:
        return self.trace[cycle][1].resolve_commit_step
