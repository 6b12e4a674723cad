"""Cases of the design review, worked through the reference model."""

import pytest

import lde_ref as ref


def detector():
    d = ref.Detector()
    d.initialise()
    return d


def open_and_send(d, c, first, count):
    assert d.send(c, first, open_=True) == "open"
    for k in range(1, count + 1):
        assert d.send(c, (first + k) % ref.PSN_MOD) == "send"


def ack_all(d, c, psns):
    for p in psns:
        d.ack(c, p, d.now)


def drain(d, c):
    out = []
    s = ref.slice_of(c)
    while True:
        request = d.take_request(s)
        if request is None:
            return out
        out.append(request)


# R1: the scan refresh and a send of one connection meet in the stamp word
@pytest.mark.parametrize("send_first", [False, True])
def test_r1_refresh_and_send_keep_the_frontier(send_first):
    d = detector()
    c = 8
    open_and_send(d, c, 90, 19)
    d.registers["RTO_MAX"] = 16
    d.now = 100
    if send_first:
        assert d.send(c, 110) == "send"
        assert d.scan(c) == "queued"
    else:
        assert d.scan(c) == "queued"
        assert d.send(c, 110) == "send"
    drain(d, c)
    assert d.conns[c].frontier() == 111
    assert d.ack(c, 110, d.now) == "set"
    assert d.counters["DROP_ACK"] == 0


def test_r1_back_to_back_acks_keep_every_rtt_sample():
    d = detector()
    c = 3
    open_and_send(d, c, 0, 3)
    d.now = 50
    for p, echo in [(0, 40), (1, 30), (2, 20), (3, 10)]:
        d.ack(c, p, echo)
    ctx = d.conns[c]
    srtt8, rttvar4 = 10 << 3, 10 << 1
    for sample in (20, 30, 40):
        err = sample - (srtt8 >> 3)
        srtt8 += err
        rttvar4 = rttvar4 - (rttvar4 >> 2) + abs(err)
    assert (ctx.srtt8, ctx.rttvar4) == (srtt8, rttvar4)
    assert d.advances == [(c, 1, False), (c, 2, False), (c, 3, False), (c, 4, False)]


# R2: queued requests are withdrawn while rtx_ready is low
@pytest.mark.parametrize("event", ["ack", "retx", "open", "advance"])
def test_r2_withdrawal(event):
    d = detector()
    c = 40
    open_and_send(d, c, 0, 7)
    ack_all(d, c, [2, 4, 6])
    d.registers["RTO_MAX"] = 16
    d.now = 100
    assert d.scan(c) == "queued"
    assert d.pending_requests(c) == [0, 1, 3, 5, 7]
    if event == "ack":
        d.ack(c, 3, 0)
        assert 3 not in d.pending_requests(c)
    elif event == "retx":
        assert d.send(c, 5, retx=True) == "retx"
        assert 5 not in d.pending_requests(c)
    elif event == "open":
        d.send(c, 1000, open_=True)
        assert d.pending_requests(c) == []
    else:
        d.ack(c, 0, 0)
        d.ack(c, 1, 0)
        assert d.conns[c].base == 3
        assert d.pending_requests(c) == [3, 5, 7]


# R3: under the full load an open gives up one ack frame and waits at most one frame, and a register read
# gives up none
def test_r3_open_waits_at_most_one_frame():
    def full_load(frame):
        return True, True, True, frame % 3 == 0, None
    waits = ref.context_port_waits(64, full_load)
    assert waits["open"] <= 1
    assert 0 < waits["acks_given_up"] <= 22


def test_r3_scan_write_backs_keep_up_with_opens():
    def opens_then_quiet(frame):
        loaded = frame < 48
        return loaded, loaded, loaded, loaded and frame % 3 == 0, None
    waits = ref.context_port_waits(64, opens_then_quiet)
    assert waits["scan_writes"] <= 1
    assert waits["scan_writes_left"] == 0


def test_r3_register_read_with_free_service_cycles():
    def acks_only(frame):
        return True, True, False, False, 5 if frame == 10 else None
    waits = ref.context_port_waits(64, acks_only)
    assert waits["register"] == 0
    assert waits["acks_given_up"] == 0

    def no_scan_write_backs(frame):
        return True, True, False, frame % 2 == 0, frame + 100 if frame % 4 == 1 else None
    waits = ref.context_port_waits(64, no_scan_write_backs)
    assert waits["register"] <= 1
    assert waits["open"] <= 1
    assert waits["acks_given_up"] == 0
    assert waits["register_by_scan"] == 0


def test_r3_register_read_completes_with_its_scan():
    connections = 32
    frames = 8 * connections

    # every read starts just after its own connection's scan read
    def rated_load(frame):
        return True, True, True, False, (frame - 1) % connections if frame % connections == 3 else None
    waits = ref.context_port_waits(frames, rated_load, connections)
    assert waits["acks_given_up"] == 0
    assert waits["register"] == connections - 1
    assert waits["register_by_scan"] == frames // connections - 1
    assert waits["scan_writes"] <= 1

    def reads_and_opens(frame):
        return True, True, True, frame % 2 == 0, (7 * frame) % connections if frame % connections == 1 else None
    waits = ref.context_port_waits(frames, reads_and_opens, connections)
    assert waits["register"] <= connections - 1
    assert waits["open"] <= 2
    assert waits["scan_writes"] <= 1
    assert waits["acks_given_up"] <= frames // 2


def test_r3_register_read_gives_up_no_ack():
    def reads_only(frame):
        return True, True, True, False, frame % 2048 if frame % 4 == 2 else None
    waits = ref.context_port_waits(256, reads_only)
    assert waits["acks_given_up"] == 0
    assert waits["scan_writes"] <= 1


# R4: the merge buffer keeps two connections of one bank at one send per cycle
def test_r4_pair_and_triple_rates():
    pair = [0, 8] * 500
    triple = [0, 8, 16] * 333
    assert 1000 * len(pair) // ref.bank_send_cycles(pair) >= 998
    assert 1000 * len(triple) // ref.bank_send_cycles(triple) == 500


# R5: the window starts at the base's group, so nine groups never share a slot
def test_r5_unaligned_base_full_window():
    d = detector()
    c = 203
    open_and_send(d, c, 0, ref.WINDOW - 1)
    ack_all(d, c, [p for p in range(ref.WINDOW) if p != 8])
    assert d.conns[c].base == 8
    start = ref.window_start(d.conns[c].base)
    assert start + ref.WINDOW == ref.WINDOW
    slots = [(p >> 4) % ref.SLOTS for p in range(start, start + ref.WINDOW)]
    assert len(set(slots)) == ref.WINDOW // ref.GROUP
    d.registers["RTO_MAX"] = 16
    d.now = 100
    assert d.scan(c) == "queued"
    assert [r.psn for r in drain(d, c)] == [8]
    d.now = 100 + ref.PASS // 4
    assert d.scan(c) == "queued"


# R6: a refresh takes the now of its compare, so the PSN is due again one pass later
def test_r6_rescan_interval():
    d = detector()
    c = 77
    open_and_send(d, c, 1000, 5)
    ack_all(d, c, [1000, 1001, 1002, 1004, 1005])
    d.registers["RTO_MAX"] = d.registers["RTO_MIN"]
    scans_with_request = []
    for scan in range(4):
        d.now = (200 + scan * ref.PASS // 4) % ref.TIME_MOD
        if d.scan(c) == "queued":
            scans_with_request.append(scan)
        drain(d, c)
    assert scans_with_request == [0, 1, 2, 3]


# R7: the retry count moves only with a queued request, the close only with a reserved entry
def test_r7_retry_counts_only_queued_requests():
    d = detector()
    busy, waiting, passed = 2, 10, 3
    open_and_send(d, busy, 0, 23)
    open_and_send(d, waiting, 0, 3)
    open_and_send(d, passed, 0, 3)
    ack_all(d, waiting, [0, 1, 3])
    d.registers["RTO_MAX"] = 16
    d.now = 100
    assert d.scan(busy) == "queued"
    assert d.scan(waiting) == "waiting"
    assert d.scan(passed) == "deferred"
    for _ in range(3):
        assert d.scan(waiting) == "busy"
        assert d.scan(passed) == "busy"
    assert d.conns[waiting].retry == 1
    assert d.conns[passed].retry == 1


def test_r7_close_needs_an_advance_entry():
    d = detector()
    c, filler = 4, 7
    open_and_send(d, c, 0, 3)
    open_and_send(d, filler, 0, 20)
    d.registers["RETRY_LIMIT"] = 1
    d.registers["RTO_MAX"] = 16
    d.now = 100
    assert d.scan(c) == "queued"
    ack_all(d, filler, range(ref.ADV_QUEUE))
    assert len(d.advances) == ref.ADV_QUEUE
    d.now += ref.PASS // 4
    assert d.scan(c) == "blocked"
    assert d.conns[c].active and d.conns[c].retry == 1
    while d.take_advance():
        pass
    assert d.scan(c) == "closed"
    assert d.take_advance() == (c, 0, True)
    assert d.pending_requests(c) == []


# R8, R11, R12: resets and initialisation
def test_r8_core_reset_restores_registers_and_refuses_until_ready():
    d = detector()
    d.registers["RTO_MIN"] = 20
    d.send(5, 0, open_=True)
    d.reset_core()
    assert d.registers == ref.REGISTER_RESET
    assert not d.ready
    with pytest.raises(AssertionError):
        d.send(5, 1)
    assert d.scan(5) == "idle"
    d.initialise()
    assert not d.conns[5].active


def test_r11_transfers_before_the_reset_takes_hold_are_lost():
    d = detector()
    d.send(9, 100, open_=True)
    d.reset_core()
    d.initialise()
    assert d.ack(9, 100, 0) == "drop"


def test_r12_no_scan_before_initialisation():
    d = ref.Detector()
    assert d.scan(0) == "idle"


# R9: an overrun under 128 PSNs closes the connection at its next scan
def test_r9_small_overrun_fails():
    d = detector()
    c = 310
    open_and_send(d, c, 0, ref.WINDOW - 1 + 8)
    assert d.scan(c) == "closed"
    assert d.take_advance() == (c, 0, True)
    assert d.ack(c, 1, 0) == "drop"


def test_r9_large_overrun_is_not_detected():
    d = detector()
    c = 311
    open_and_send(d, c, 0, 255)
    assert d.conns[c].frontier() == 0
    assert d.scan(c) != "closed"


# R10: a stamp is never older than the send that it covers
def test_r10_stamp_not_older_than_send():
    d = detector()
    c = 1
    open_and_send(d, c, 0, 3)
    d.now = 500
    d.send(c, 4)
    assert d.conns[c].stamps[0] == 500


# R13: port-register skew target against the two periods
def test_r13_skew_target_fits_both_periods():
    assert 0.05 * 1176 > 30
    assert 30 <= 0.05 * 1136


# second review 1: a second op of one connection sees the newest base
def test_stale_base_second_ack():
    d = detector()
    c = 21
    open_and_send(d, c, 14, 46)
    ack_all(d, c, range(15, 40))
    d.ack(c, 14, 0)
    d.ack(c, 41, 0)
    d.ack(c, 40, 0)
    assert [a[1] for a in d.advances] == [40, 42]
    assert ref.window_start(d.conns[c].base) == 32


# second review 2: an ack result and a scan result each change their own fields
def test_write_backs_keep_each_result():
    d = detector()
    c = 150
    open_and_send(d, c, 500, 20)
    d.registers["RTO_MAX"] = 16
    d.now = 100
    assert d.scan(c) == "queued"
    assert d.conns[c].retry == 1
    d.ack(c, 500, 90)
    ctx = d.conns[c]
    assert (ctx.base, ctx.retry, ctx.rtt_valid) == (501, 0, True)
    d.close(c)
    assert d.ack(c, 501, 90) == "drop"
    assert not d.conns[c].active


# second review 3: the retry count is cleared when the base advances
def test_retry_cleared_on_advance():
    d = detector()
    c = 6
    open_and_send(d, c, 0, 5)
    d.ack(c, 0, 0)
    d.registers["RTO_MAX"] = 16
    d.now = 100
    d.scan(c)
    assert [r.retry for r in drain(d, c)] == [0] * 5
    assert d.conns[c].retry == 1
    d.ack(c, 1, 0)
    assert d.conns[c].retry == 0
    d.now = 100 + ref.PASS // 4
    d.scan(c)
    assert [r.retry for r in drain(d, c)] == [0] * 4


# second review 4: the deadline cap holds whatever RTO_MAX holds
def test_deadline_cap():
    d = detector()
    d.registers["RTO_MAX"] = 0x7FFF
    assert d.deadline(0) == ref.DEADLINE_CAP
    d.registers["RTO_MIN"] = 0x7FFF
    d.send(0, 0, open_=True)
    d.ack(0, 0, 0)
    assert d.deadline(0) == ref.DEADLINE_CAP


# second review 5: withdrawal reaches the marks still in the pick
def test_withdrawal_clears_pick_marks():
    d = detector()
    c = 1200
    open_and_send(d, c, 0, 30)
    d.registers["RTO_MAX"] = 16
    d.now = 100
    d.scan(c)
    assert len(d.queues[ref.slice_of(c)]) == ref.RTX_QUEUE
    d.ack(c, 20, 0)
    d.ack(c, 3, 0)
    d.send(c, 10, retx=True)
    psns = [r.psn for r in drain(d, c)]
    assert 20 not in psns and 3 not in psns and 10 not in psns
    assert len(psns) == 31 - 3


# second review 6: a refresh never overwrites a newer send
def test_refresh_only_if_stamp_unchanged():
    d = detector()
    u = 1202
    open_and_send(d, u, 0, 48)
    d.registers["RTO_MAX"] = 2000
    d.now = 2100
    assert d.scan(u) == "queued"
    slot = (48 >> 4) % ref.SLOTS
    d.now = 2100 + 750
    d.send(u, 49)
    d.send(u, 50)
    drain(d, u)
    assert d.conns[u].stamps[slot] == 2850
    assert d.conns[u].stamps[0] == 2100
    d.now = 2100 + ref.PASS // 4
    d.scan(u)
    assert not {48, 49, 50} & set(d.pending_requests(u))
