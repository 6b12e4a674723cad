"""Transaction-level reference model of the acknowledgment loss detector.

The model follows the port behaviour of the specification, one event at a
time. It has no pipeline: where the specification leaves the order of two
events free, a test calls them in each order and checks that the outcome is
the one stated.
"""

WINDOW = 96
GROUP = 16
SLOTS = 8
CONNS = 2048
PASS = 8192
PSN_MOD = 1 << 24
TIME_MOD = 1 << 15
DEADLINE_CAP = 30464
RTX_QUEUE = 8
ADV_QUEUE = 8
RETRY_MAX = 31
DEFERRED = 16

REGISTER_RESET = {
    "RTO_MIN": 0x0010,
    "RTO_MAX": 0x1000,
    "RETRY_LIMIT": 7,
    "SCAN_CTRL": 1,
}


def psn_below(a, b):
    return (a - b) % PSN_MOD >= PSN_MOD // 2


def psn_sub(a, b):
    return (a - b) % PSN_MOD


def window_start(base):
    return base & ~(GROUP - 1)


def slice_of(c):
    return (c >> 1) & 3


def bank_of(c):
    return c & 1


def address_of(c):
    return c >> 3


class Connection:
    def __init__(self):
        self.active = False
        self.fail = False
        self.base = 0
        self.srtt8 = 0
        self.rttvar4 = 0
        self.rtt_valid = False
        self.retry = 0
        self.acked = set()
        self.stamps = [0] * SLOTS
        self.frontier_low = 0

    def frontier(self):
        start = window_start(self.base)
        return (start + ((self.frontier_low - start) % 256)) % PSN_MOD


class Request:
    def __init__(self, conn, psn, retry):
        self.conn = conn
        self.psn = psn
        self.retry = retry

    def key(self):
        return (self.conn, self.psn)

    def __repr__(self):
        return f"Request({self.conn}, {self.psn:#x}, retry={self.retry})"


class Pick:
    """Marks of one scan that wait for room in the slice queue."""

    def __init__(self, conn, psns, retry, now, stamps_seen, refresh=True):
        self.conn = conn
        self.psns = list(psns)
        self.retry = retry
        self.now = now
        self.stamps_seen = list(stamps_seen)
        self.groups = {p // GROUP for p in psns} if refresh else set()


class Deferred:
    """A scan kept until the pick or its waiting register can take its marks.

    The base flag records that the base PSN was due at the deferral. It keeps
    the base request that the raised retry count stands for, when a send into
    the base's group freshens the group while the scan waits.
    """

    def __init__(self, conn, base, deadline, retry, base_due):
        self.conn = conn
        self.base = base
        self.deadline = deadline
        self.retry = retry
        self.base_due = base_due


class Detector:
    def __init__(self):
        self.reset_core()

    # resets
    def reset_core(self):
        self.conns = [Connection() for _ in range(CONNS)]
        self.registers = dict(REGISTER_RESET)
        self.counters = dict.fromkeys(
            ["SEND", "ACK", "RTX", "ADV", "FAIL", "DROP_SEND", "DROP_ACK"], 0)
        self.queues = [[] for _ in range(4)]
        self.picks = [None] * 4
        self.waits = [None] * 4
        self.deferred = [[] for _ in range(4)]
        self.advances = []
        self.reserved = 0
        self.pending = []
        self.now = 0
        self.ready = False

    def initialise(self):
        self.ready = True

    # deadline
    def deadline(self, c):
        ctx = self.conns[c]
        rto_min = self.registers["RTO_MIN"]
        rto_max = self.registers["RTO_MAX"]
        if not ctx.rtt_valid:
            value = rto_max
        else:
            value = min(max((ctx.srtt8 >> 3) + ctx.rttvar4, rto_min), rto_max)
        return min(value, DEADLINE_CAP)

    def rtt_sample(self, c, sample):
        ctx = self.conns[c]
        if not ctx.rtt_valid:
            ctx.srtt8 = sample << 3
            ctx.rttvar4 = sample << 1
            ctx.rtt_valid = True
            return
        err = sample - (ctx.srtt8 >> 3)
        ctx.srtt8 += err
        ctx.rttvar4 = ctx.rttvar4 - (ctx.rttvar4 >> 2) + abs(err)

    # withdrawal
    def withdraw(self, c, match, waiting_match):
        s = slice_of(c)
        self.queues[s] = [r for r in self.queues[s] if not (r.conn == c and match(r.psn))]
        pick = self.picks[s]
        if pick is not None and pick.conn == c:
            pick.psns = [p for p in pick.psns if not match(p)]
        waiting = self.waits[s]
        if waiting is not None and waiting.conn == c:
            waiting.psns = [p for p in waiting.psns if not waiting_match(p)]
            if not waiting.psns:
                self.waits[s] = None
        self.fill_queue(s)

    def withdraw_psn(self, c, psn):
        """The waiting register compares by group, so it loses the PSN's whole group."""
        self.withdraw(c, lambda p: p == psn, lambda p: p // GROUP == psn // GROUP)

    def withdraw_below(self, c, base):
        self.withdraw(c, lambda p: psn_below(p, base), lambda p: psn_below(p, base))

    def withdraw_all(self, c):
        s = slice_of(c)
        if self.waits[s] is not None and self.waits[s].conn == c:
            self.waits[s] = None
        self.deferred[s] = [entry for entry in self.deferred[s] if entry.conn != c]
        self.withdraw(c, lambda p: True, lambda p: True)

    # sends
    def send_accepted(self, c, psn, retx):
        ctx = self.conns[c]
        if retx:
            return 1 <= (ctx.frontier_low - psn) % 256 <= WINDOW
        return psn % 256 == ctx.frontier_low

    def send(self, c, psn, open_=False, retx=False, reserved=0, waiting=False):
        """Apply a send at once, or with waiting set, hold it as if in its bank's send queue."""
        assert self.ready
        if waiting and not open_ and not reserved:
            self.pending.append((c, psn, retx))
            if retx:
                self.withdraw_psn(c, psn)
                self.clear_base_flag(c, psn)
            return "waiting"
        if reserved or (open_ and retx):
            self.counters["DROP_SEND"] += 1
            return "drop"
        ctx = self.conns[c]
        if open_:
            self.discard_sends(c)
            ctx.active = True
            ctx.fail = False
            ctx.base = psn
            ctx.retry = 0
            ctx.rtt_valid = False
            ctx.srtt8 = 0
            ctx.rttvar4 = 0
            ctx.acked = set()
            ctx.stamps = [self.now] * SLOTS
            ctx.frontier_low = (psn + 1) % 256
            self.withdraw_all(c)
            self.counters["SEND"] += 1
            return "open"
        if not retx:
            if psn % 256 != ctx.frontier_low:
                self.counters["DROP_SEND"] += 1
                return "drop"
            ctx.stamps[(psn >> 4) % SLOTS] = self.now
            ctx.frontier_low = (psn + 1) % 256
            ctx.acked.discard(psn)
            self.counters["SEND"] += 1
            return "send"
        distance = (ctx.frontier_low - psn) % 256
        if not 1 <= distance <= WINDOW:
            self.counters["DROP_SEND"] += 1
            return "drop"
        ctx.stamps[(psn >> 4) % SLOTS] = self.now
        self.withdraw_psn(c, psn)
        self.clear_base_flag(c, psn)
        self.counters["SEND"] += 1
        return "retx"

    def clear_base_flag(self, c, psn):
        """A retransmission of the base PSN clears the base flag of the connection's deferred scan."""
        for entry in self.deferred[slice_of(c)]:
            if entry.conn == c and entry.base == psn:
                entry.base_due = False

    def land_sends(self):
        """The waiting sends reach their stamp words, in order."""
        waiting, self.pending = self.pending, []
        return [self.send(c, psn, retx=retx) for c, psn, retx in waiting]

    def discard_sends(self, c):
        """An open reaching its bank discards the sends of its connection still queued there."""
        dropped = [entry for entry in self.pending if entry[0] == c]
        self.pending = [entry for entry in self.pending if entry[0] != c]
        self.counters["DROP_SEND"] += len(dropped)

    def land_behind(self, c, psn):
        """An ack waits until the sends of its PSN (bits 7:0) have reached the stamp bank."""
        matches = [k for k, (pc, p, _) in enumerate(self.pending)
                   if pc == c and p % 256 == psn % 256]
        if not matches:
            return
        bank = c & 7
        ahead = [k for k in range(matches[-1] + 1) if self.pending[k][0] & 7 == bank]
        landing = [self.pending[k] for k in ahead]
        self.pending = [entry for k, entry in enumerate(self.pending) if k not in ahead]
        for pc, p, retx in landing:
            self.send(pc, p, retx=retx)

    # acknowledgments
    def ack(self, c, psn, echo, reserved=0):
        assert self.ready
        if not reserved:
            self.land_behind(c, psn)
        ctx = self.conns[c]
        self.withdraw_psn(c, psn)
        if reserved or not ctx.active or psn_below(psn, ctx.base):
            self.counters["DROP_ACK"] += 1
            return "drop"
        frontier = ctx.frontier()
        if not psn_below(psn, frontier) or psn_sub(psn, window_start(ctx.base)) >= WINDOW:
            self.counters["DROP_ACK"] += 1
            return "drop"
        if psn in ctx.acked:
            return "duplicate"
        ctx.acked.add(psn)
        self.counters["ACK"] += 1
        self.rtt_sample(c, (self.now - echo) % TIME_MOD)
        # after an overrun the PSNs past the window's end have no bits, so the base stops there
        end = frontier
        if psn_sub(frontier, window_start(ctx.base)) > WINDOW:
            end = (window_start(ctx.base) + WINDOW) % PSN_MOD
        base = ctx.base
        while base != end and base in ctx.acked:
            base = (base + 1) % PSN_MOD
        if base == ctx.base:
            return "set"
        self.move_base(c, base)
        return "advance"

    def move_base(self, c, base):
        ctx = self.conns[c]
        ctx.base = base
        ctx.retry = 0
        ctx.acked = {p for p in ctx.acked if not psn_below(p, window_start(base))}
        self.advances.append((c, base, False))
        for entry in self.deferred[slice_of(c)]:
            if entry.conn == c:
                entry.base = base
                entry.retry = 0
                entry.base_due = False
        self.withdraw_below(c, base)

    # scans
    def scan(self, c, pair=False):
        """One scan of connection c, as in the scan pass.

        With pair set, a scan of the slice's other bank reaches stage H in the
        same cycle and is deferred, so this scan needs two free entries of the
        store where a lone scan needs one.
        """
        ctx = self.conns[c]
        if not self.ready or not self.registers["SCAN_CTRL"] or not ctx.active:
            return "idle"
        close_ok = len(self.advances) + self.reserved < ADV_QUEUE
        deadline = self.deadline(c)
        start = window_start(ctx.base)
        frontier = ctx.frontier()
        if psn_sub(frontier, start) > WINDOW:
            return self.close(c) if close_ok else "blocked"
        marks = self.marks(c, ctx.base, deadline)
        s = slice_of(c)
        held = self.holds(s, c)
        at_limit = ctx.retry >= self.registers["RETRY_LIMIT"]
        if at_limit and ctx.base in marks:
            if held:
                return "busy"
            return self.close(c) if close_ok else "blocked"
        if not marks:
            return "clean"
        if held:
            return "busy"
        store = self.deferred[s]
        room = DEFERRED - len(store) >= (2 if pair else 1)
        if store and room:
            outcome = "deferred"
        elif store:
            return "busy"
        elif self.picks[s] is None:
            outcome = "queued"
        elif self.waits[s] is None:
            outcome = "waiting"
        elif room:
            outcome = "deferred"
        else:
            return "busy"
        if outcome == "deferred":
            store.append(Deferred(c, ctx.base, deadline, ctx.retry, ctx.base in marks))
        else:
            self.load(s, c, marks, ctx.retry)
        if ctx.base in marks:
            ctx.retry = min(ctx.retry + 1, RETRY_MAX)
        self.fill_queue(s)
        return outcome

    def marks(self, c, base, deadline):
        """Unacknowledged PSNs in [base, F) whose group is expired and has no send of c still on its way."""
        ctx = self.conns[c]
        frontier = ctx.frontier()
        fresh = {(p >> 4) % SLOTS for pc, p, retx in self.pending
                 if pc == c and self.send_accepted(c, p, retx)}
        marks = []
        psn = base
        while psn != frontier:
            slot = (psn >> 4) % SLOTS
            expired = (self.now - ctx.stamps[slot]) % TIME_MOD > deadline and slot not in fresh
            if psn not in ctx.acked and expired:
                marks.append(psn)
            psn = (psn + 1) % PSN_MOD
        return marks

    def load(self, s, c, marks, retry):
        stamps = self.conns[c].stamps
        if self.picks[s] is None:
            self.picks[s] = Pick(c, marks, retry, self.now, stamps)
        else:
            self.waits[s] = Pick(c, marks, retry, self.now, stamps, refresh=False)

    def remake(self, s):
        """The head deferred scan is made again, with no close, no retry count and no result."""
        entry = self.deferred[s].pop(0)
        ctx = self.conns[entry.conn]
        if not ctx.active or psn_sub(ctx.frontier(), window_start(ctx.base)) > WINDOW:
            return
        marks = self.marks(entry.conn, entry.base, entry.deadline)
        flagged = (entry.base_due and entry.base not in marks and entry.base not in ctx.acked
                   and psn_below(entry.base, ctx.frontier()))
        if flagged:
            marks.insert(0, entry.base)
        if marks:
            self.load(s, entry.conn, marks, entry.retry)

    def holds(self, s, c):
        registers = (self.picks[s], self.waits[s])
        return (any(r is not None and r.conn == c for r in registers)
                or any(entry.conn == c for entry in self.deferred[s]))

    def close(self, c):
        ctx = self.conns[c]
        ctx.active = False
        ctx.fail = True
        self.advances.append((c, ctx.base, True))
        self.withdraw_all(c)
        return "closed"

    def fill_queue(self, s):
        """The pick pushes while the queue has room, then takes up the waiting scan or the head deferred scan."""
        while True:
            pick = self.picks[s]
            if pick is not None:
                while pick.psns and len(self.queues[s]) < RTX_QUEUE:
                    self.queues[s].append(Request(pick.conn, pick.psns.pop(0), pick.retry))
                self.settle_pick(s)
            if self.picks[s] is None and self.waits[s] is not None:
                self.picks[s], self.waits[s] = self.waits[s], None
            elif self.deferred[s] and (self.picks[s] is None or self.waits[s] is None):
                self.remake(s)
            else:
                return

    def settle_pick(self, s):
        """Refresh the groups whose marks are all gone, if no send moved their stamp."""
        pick = self.picks[s]
        if pick is None:
            return
        ctx = self.conns[pick.conn]
        waiting = {p // GROUP for p in pick.psns}
        for group in sorted(pick.groups - waiting):
            slot = group % SLOTS
            if ctx.stamps[slot] == pick.stamps_seen[slot]:
                ctx.stamps[slot] = pick.now
            pick.groups.discard(group)
        if not pick.psns:
            self.picks[s] = None

    # outputs
    def take_request(self, s):
        if not self.queues[s]:
            return None
        request = self.queues[s].pop(0)
        self.counters["RTX"] += 1
        self.fill_queue(s)
        return request

    def take_advance(self):
        if not self.advances:
            return None
        advance = self.advances.pop(0)
        self.counters["ADV"] += 1
        if advance[2]:
            self.counters["FAIL"] += 1
        return advance

    def pending_requests(self, c):
        s = slice_of(c)
        psns = [r.psn for r in self.queues[s] if r.conn == c]
        for held in (self.picks[s], self.waits[s]):
            if held is not None and held.conn == c:
                psns += held.psns
        for entry in self.deferred[s]:
            if entry.conn == c:
                marks = self.marks(c, entry.base, entry.deadline)
                if entry.base_due and entry.base not in marks and entry.base not in self.conns[c].acked:
                    marks.insert(0, entry.base)
                psns += marks
        return psns


def context_port_waits(frames, demand, connections=CONNS):
    """Service-cycle share of the context frame.

    Cycle 0 is the scan read of connection frame mod connections. Cycles 1 to
    3 go to the ack read, then to the ack write-backs, and the rest are
    service cycles. A service cycle goes to the scan write-back, then to a
    register context read, then to an open, at most one open in a frame. An
    open that still waits at the end of a frame in which a scan write-back had
    a cycle gives up the next frame's ack, and from then on it goes ahead of
    the scan write-backs until it is served. A register read never gives up
    an ack. It completes in a service cycle that no scan write-back wants, or
    with the scan read of its own connection. demand(frame) returns (ack,
    ack_write, scan_write, open_, register_read): an ack offered in that
    frame, whether it changes its context, a scan write-back and an open that
    arrive in that frame, and the connection of a register read that starts
    before the frame's scan read, or None. A read that starts while another
    waits replaces it. The write-back of an ack taken in frame f is due from
    frame f + 3, and an ack given up is offered again later, so its
    write-back never comes in the run. Returns the longest wait of an open
    and of a register read in frames, a request still waiting at the end
    counted up to then, the most scan write-backs left waiting at the end of
    a frame, those left at the end, the acks given up and the register reads
    that the scan read completed.
    """
    ack_writes = 0
    ack_writes_due = {}
    scan_writes = 0
    opens = []
    register = None
    give_up = False
    owed = False
    waits = {"open": 0, "register": 0, "scan_writes": 0, "scan_writes_left": 0, "acks_given_up": 0,
             "register_by_scan": 0}
    for frame in range(frames):
        ack, ack_write, scan_write, open_, register_read = demand(frame)
        ack_read = ack and not give_up
        if ack and give_up:
            waits["acks_given_up"] += 1
        if ack_read and ack_write:
            ack_writes_due[frame + 3] = ack_writes_due.get(frame + 3, 0) + 1
        ack_writes += ack_writes_due.pop(frame, 0)
        scan_writes += int(scan_write)
        if open_:
            opens.append(frame)
        if register_read is not None:
            register = (register_read, frame)

        # scan read
        if register is not None and register[0] == frame % connections:
            waits["register"] = max(waits["register"], frame - register[1])
            waits["register_by_scan"] += 1
            register = None

        # service cycles
        opened = False
        scan_written = False
        for _ in range(3 - int(ack_read)):
            open_ok = bool(opens) and not opened
            if ack_writes:
                ack_writes -= 1
            elif owed and open_ok:
                waits["open"] = max(waits["open"], frame - opens.pop(0))
                opened = True
                owed = False
            elif scan_writes:
                scan_writes -= 1
                scan_written = True
            elif register is not None:
                waits["register"] = max(waits["register"], frame - register[1])
                register = None
            elif open_ok:
                waits["open"] = max(waits["open"], frame - opens.pop(0))
                opened = True
        waits["scan_writes"] = max(waits["scan_writes"], scan_writes)
        give_up = scan_written and bool(opens) and not opened
        owed = owed or give_up

    for since in opens:
        waits["open"] = max(waits["open"], frames - since)
    if register is not None:
        waits["register"] = max(waits["register"], frames - register[1])
    waits["scan_writes_left"] = scan_writes
    return waits


def bank_send_cycles(connections):
    """Port cycles of one stamp bank for a sequence of sends.

    The merge buffer keeps the words of the last two connections that sent.
    A hit costs nothing on the port, a miss costs a read and the write-back
    of the evicted word.
    """
    buffer = []
    cycles = 0
    for c in connections:
        if c in buffer:
            buffer.remove(c)
            buffer.append(c)
            cycles += 1
            continue
        cycles += 2 if len(buffer) == 2 else 1
        if len(buffer) == 2:
            buffer.pop(0)
        buffer.append(c)
    return cycles
