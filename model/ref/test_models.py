"""Findings of the protocol models and rules at the ports, worked through the reference model."""

import pytest

import lde_ref as ref
from test_review import ack_all, detector, drain, open_and_send


def at_deadline(d):
    d.registers["RTO_MAX"] = 16
    d.now = 100


# a retransmission still waiting in its bank keeps the group it refreshes from expiring
def test_waiting_retransmission_keeps_its_group_fresh():
    d = detector()
    c = 16
    open_and_send(d, c, 0, 4)
    at_deadline(d)
    assert d.send(c, 1, retx=True, waiting=True) == "waiting"
    assert d.scan(c) == "clean"
    assert d.pending_requests(c) == []
    assert d.land_sends() == ["retx"]
    assert d.conns[c].stamps[0] == 100


def test_waiting_send_of_another_connection_does_not():
    d = detector()
    c = 16
    open_and_send(d, c, 0, 4)
    open_and_send(d, c + 8, 0, 4)
    at_deadline(d)
    assert d.send(c + 8, 1, retx=True, waiting=True) == "waiting"
    assert d.scan(c) == "queued"
    assert d.pending_requests(c) == [0, 1, 2, 3, 4]


def test_waiting_send_that_will_be_dropped_does_not():
    d = detector()
    c = 16
    open_and_send(d, c, 0, 4)
    at_deadline(d)
    assert d.send(c, 5, retx=True, waiting=True) == "waiting"
    assert d.scan(c) == "queued"
    assert d.land_sends() == ["drop"]


def test_retransmission_withdraws_its_request_at_acceptance():
    d = detector()
    c = 16
    open_and_send(d, c, 0, 4)
    at_deadline(d)
    assert d.scan(c) == "queued"
    d.send(c, 1, retx=True, waiting=True)
    assert d.pending_requests(c) == [0, 2, 3, 4]


# the request that raised the count to the limit leaves the pick before the connection closes
def test_limit_waits_while_the_pick_holds_its_marks():
    d = detector()
    c = 16
    x = c + 8
    d.registers["RETRY_LIMIT"] = 1
    open_and_send(d, x, 0, ref.RTX_QUEUE - 1)
    open_and_send(d, c, 0, 0)
    at_deadline(d)
    assert d.scan(x) == "queued"
    assert d.picks[ref.slice_of(c)] is None
    assert d.scan(c) == "queued"
    assert d.conns[c].retry == 1
    for _ in range(3):
        assert d.scan(c) == "busy"
    assert d.conns[c].active and d.advances == []
    taken = drain(d, c)
    assert [r.key() for r in taken][-1] == (c, 0)
    d.now = 200
    assert d.scan(c) == "closed"
    assert d.advances == [(c, 0, True)]


def test_limit_closes_behind_another_connections_marks():
    d = detector()
    c = 16
    x = c + 8
    d.registers["RETRY_LIMIT"] = 1
    open_and_send(d, x, 0, 20)
    open_and_send(d, c, 0, 0)
    d.conns[c].retry = 1
    at_deadline(d)
    assert d.scan(x) == "queued"
    assert d.picks[ref.slice_of(c)].conn == x
    assert d.scan(c) == "closed"


# after an overrun the base stops at the window's end, where the PSNs beyond have no bits
def test_base_stops_at_the_window_end_after_an_overrun():
    d = detector()
    c = 421
    open_and_send(d, c, 0, ref.WINDOW + 3)
    for p in range(1, ref.WINDOW):
        assert d.ack(c, p, d.now) == "set"
    assert d.ack(c, 0, d.now) == "advance"
    assert d.conns[c].base == ref.WINDOW
    assert d.advances == [(c, ref.WINDOW, False)]
    for p in range(ref.WINDOW, ref.WINDOW + 4):
        d.ack(c, p, d.now)
    assert d.advances[-1] == (c, ref.WINDOW + 4, False)


# an open discards the sends of its connection still queued in the bank
def test_open_discards_the_older_sends_still_in_its_bank():
    d = detector()
    c, other = 16, 24
    open_and_send(d, c, 0, 4)
    open_and_send(d, other, 0, 0)
    d.now = 50
    assert d.send(c, 5, waiting=True) == "waiting"
    assert d.send(c, 2, retx=True, waiting=True) == "waiting"
    assert d.send(other, 1, waiting=True) == "waiting"
    d.now = 60
    assert d.send(c, 4, open_=True) == "open"
    assert d.counters["DROP_SEND"] == 2
    d.now = 70
    assert d.land_sends() == ["send"]
    assert d.conns[c].stamps == [60] * ref.SLOTS
    assert d.conns[c].frontier() == 5
    assert d.send(c, 5, waiting=True) == "waiting"
    assert d.land_sends() == ["send"]
    assert d.conns[c].frontier() == 6
    assert (d.counters["SEND"], d.counters["DROP_SEND"]) == (9, 2)


# an ack waits for the sends of its psn on their way to the bank
def test_ack_waits_for_the_send_of_its_psn():
    d = detector()
    c, other, odd = 16, 24, 17
    open_and_send(d, c, 0, 4)
    open_and_send(d, other, 0, 0)
    open_and_send(d, odd, 0, 0)
    ack_all(d, c, range(5))
    d.send(odd, 1, waiting=True)
    d.send(other, 1, waiting=True)
    d.send(c, 5, waiting=True)
    d.send(c, 6, waiting=True)
    assert d.ack(c, 7, d.now) == "drop"
    assert len(d.pending) == 4
    assert d.ack(c, 5, d.now) == "advance"
    assert d.conns[c].base == 6
    assert d.conns[other].frontier() == 2
    assert d.pending == [(odd, 1, False), (c, 6, False)]
    assert (d.counters["ACK"], d.counters["DROP_ACK"]) == (6, 1)


def test_ack_applied_after_a_scan_closed_its_connection_counts_as_dropped():
    d = detector()
    c = 4
    open_and_send(d, c, 0, 3)
    d.registers["RETRY_LIMIT"] = 0
    at_deadline(d)
    assert d.scan(c) == "closed"
    assert d.ack(c, 0, 90) == "drop"
    assert (d.counters["ACK"], d.counters["DROP_ACK"]) == (0, 1)
    assert d.advances == [(c, 0, True)]
    assert not d.conns[c].rtt_valid


# the pick's waiting register
def test_scan_that_finds_the_pick_busy_waits_for_it():
    d = detector()
    x, c, y = 16, 24, 17
    open_and_send(d, x, 0, 19)
    open_and_send(d, c, 0, 19)
    open_and_send(d, y, 0, 3)
    at_deadline(d)
    assert d.scan(x) == "queued"
    assert d.scan(c) == "waiting"
    assert d.conns[c].retry == 1
    assert d.pending_requests(c) == list(range(20))
    assert d.scan(y) == "deferred"
    assert d.conns[y].retry == 1
    assert d.pending_requests(y) == list(range(4))
    taken = drain(d, x)
    assert [r.key() for r in taken] == ([(x, p) for p in range(20)] + [(c, p) for p in range(20)]
                                        + [(y, p) for p in range(4)])
    assert {r.retry for r in taken} == {0}
    assert d.conns[x].stamps[:2] == [100, 100]
    assert d.conns[c].stamps[:2] == [0, 0]
    assert d.scan(y) == "queued"


def test_scan_of_a_connection_that_either_register_holds_is_busy():
    d = detector()
    x, c = 16, 24
    open_and_send(d, x, 0, 19)
    open_and_send(d, c, 0, 3)
    at_deadline(d)
    assert d.scan(x) == "queued"
    assert d.scan(x) == "busy"
    assert d.scan(c) == "waiting"
    for _ in range(3):
        assert d.scan(x) == "busy"
        assert d.scan(c) == "busy"
    assert (d.conns[x].retry, d.conns[c].retry) == (1, 1)
    d.registers["RETRY_LIMIT"] = 1
    assert d.scan(c) == "busy"
    assert d.conns[c].active and d.advances == []
    drain(d, x)
    assert d.scan(c) == "closed"
    assert d.advances == [(c, 0, True)]


def test_retry_rises_only_with_the_base_among_the_waiting_marks():
    d = detector()
    x, c = 16, 24
    open_and_send(d, x, 0, 19)
    open_and_send(d, c, 0, 19)
    at_deadline(d)
    assert d.send(c, 0, retx=True) == "retx"
    assert d.scan(x) == "queued"
    assert d.scan(c) == "waiting"
    assert d.pending_requests(c) == [16, 17, 18, 19]
    assert d.conns[c].retry == 0


@pytest.mark.parametrize("event", ["ack", "retx", "advance", "open", "close"])
def test_withdrawal_reaches_the_waiting_scan(event):
    d = detector()
    x, c, y = 16, 24, 17
    open_and_send(d, x, 0, 19)
    open_and_send(d, c, 0, 35)
    open_and_send(d, y, 0, 3)
    ack_all(d, c, range(1, 17))
    at_deadline(d)
    assert d.scan(x) == "queued"
    assert d.scan(c) == "waiting"
    assert d.pending_requests(c) == [0] + list(range(17, 36))
    if event == "ack":
        d.ack(c, 20, 0)
        d.ack(x, 10, 0)
        assert d.pending_requests(c) == [0] + list(range(32, 36))
        assert d.pending_requests(x) == [p for p in range(20) if p != 10]
    elif event == "retx":
        assert d.send(c, 33, retx=True) == "retx"
        assert d.pending_requests(c) == [0] + list(range(17, 32))
    elif event == "advance":
        assert d.ack(c, 0, 0) == "advance"
        assert d.conns[c].base == 17
        assert d.pending_requests(c) == list(range(17, 36))
    elif event == "open":
        d.send(c, 1000, open_=True)
        assert d.pending_requests(c) == []
    else:
        d.close(c)
        assert d.pending_requests(c) == []
    assert d.scan(y) == ("waiting" if event in ("open", "close") else "deferred")


def test_waiting_register_emptied_by_withdrawals_takes_the_next_scan():
    d = detector()
    x, c, y = 16, 24, 17
    open_and_send(d, x, 0, 19)
    open_and_send(d, c, 0, 3)
    open_and_send(d, y, 0, 3)
    at_deadline(d)
    assert d.scan(x) == "queued"
    assert d.scan(c) == "waiting"
    d.ack(c, 2, 0)
    assert d.pending_requests(c) == []
    assert d.scan(y) == "waiting"


# deferred scans
def busy_slice(d):
    """Slice 0 with a long scan in the pick and another in its waiting register."""
    x, c = 16, 24
    open_and_send(d, x, 0, 19)
    open_and_send(d, c, 0, 19)
    at_deadline(d)
    assert d.scan(x) == "queued"
    assert d.scan(c) == "waiting"
    return x, c


def test_deferred_scans_are_served_in_order():
    d = detector()
    late = [41, 32, 25, 33]
    for y in late:
        open_and_send(d, y, 0, 2)
    x, c = busy_slice(d)
    for y in late:
        assert d.scan(y) == "deferred"
        assert d.conns[y].retry == 1
    ack_all(d, 25, range(3))
    assert d.pending_requests(25) == []
    taken = drain(d, x)
    assert [r.conn for r in taken] == [x] * 20 + [c] * 20 + [41] * 3 + [32] * 3 + [33] * 3
    assert d.deferred[0] == []


def test_deferred_scan_follows_a_base_move():
    d = detector()
    y = 17
    open_and_send(d, y, 0, 19)
    x, _ = busy_slice(d)
    assert d.scan(y) == "deferred"
    assert d.conns[y].retry == 1
    ack_all(d, y, range(17))
    assert d.conns[y].base == 17
    assert d.conns[y].retry == 0
    assert d.pending_requests(y) == [17, 18, 19]
    taken = [r for r in drain(d, x) if r.conn == y]
    assert [(r.psn, r.retry) for r in taken] == [(17, 0), (18, 0), (19, 0)]
    assert d.conns[y].retry == 0


def test_deferred_scan_judges_the_stamps_when_made_again():
    d = detector()
    y = 17
    open_and_send(d, y, 0, 19)
    x, _ = busy_slice(d)
    assert d.scan(y) == "deferred"
    assert d.send(y, 3, retx=True) == "retx"
    assert d.pending_requests(y) == [0, 16, 17, 18, 19]
    d.registers["RTO_MAX"] = 1000
    taken = [r for r in drain(d, x) if r.conn == y]
    assert [r.psn for r in taken] == [0, 16, 17, 18, 19]


@pytest.mark.parametrize("event", ["open", "close"])
def test_open_or_close_drops_the_deferred_scan(event):
    d = detector()
    y, z = 17, 25
    open_and_send(d, y, 0, 3)
    open_and_send(d, z, 0, 3)
    x, c = busy_slice(d)
    assert d.scan(y) == "deferred"
    assert d.scan(z) == "deferred"
    if event == "open":
        assert d.send(y, 500, open_=True) == "open"
    else:
        assert d.close(y) == "closed"
    assert [entry.conn for entry in d.deferred[0]] == [z]
    assert d.pending_requests(y) == []
    taken = drain(d, x)
    assert y not in {r.conn for r in taken}
    assert [r.conn for r in taken][-4:] == [z] * 4


def test_no_close_at_the_limit_while_deferred():
    d = detector()
    y = 17
    d.registers["RETRY_LIMIT"] = 1
    open_and_send(d, y, 0, 3)
    x, _ = busy_slice(d)
    assert d.scan(y) == "deferred"
    assert d.conns[y].retry == 1
    for _ in range(3):
        assert d.scan(y) == "busy"
    assert d.conns[y].active and d.advances == []
    taken = [r for r in drain(d, x) if r.conn == y]
    assert [(r.psn, r.retry) for r in taken] == [(p, 0) for p in range(4)]
    d.now = 200
    assert d.scan(y) == "closed"
    assert d.advances == [(y, 0, True)]


def test_scan_behind_a_full_store_queues_nothing():
    d = detector()
    late = [8 * k + 1 for k in range(2, 19)]
    for y in late:
        open_and_send(d, y, 0, 1)
    x, c = busy_slice(d)
    for y in late[:ref.DEFERRED]:
        assert d.scan(y) == "deferred"
    last = late[ref.DEFERRED]
    assert d.scan(last) == "busy"
    assert d.conns[last].retry == 0
    assert d.pending_requests(last) == []
    taken = drain(d, x)
    assert [r.conn for r in taken][40:] == [y for y in late[:ref.DEFERRED] for _ in range(2)]
    assert d.scan(last) == "queued"
    assert d.conns[last].retry == 1


# the base flag of a deferred scan
def deferred_lost_base(d, y=17):
    """y's base PSN 0 is lost and PSNs 1 to 5 of its group are acknowledged when its scan is deferred."""
    open_and_send(d, y, 0, 5)
    ack_all(d, y, range(1, 6))
    x, _ = busy_slice(d)
    assert d.scan(y) == "deferred"
    assert d.deferred[0][0].base_due
    assert d.conns[y].retry == 1
    return x, y


def test_base_flag_keeps_the_base_after_a_send_into_its_group():
    d = detector()
    x, y = deferred_lost_base(d)
    assert d.send(y, 6) == "send"
    taken = [r for r in drain(d, x) if r.conn == y]
    assert [(r.psn, r.retry) for r in taken] == [(0, 0)]


def test_retransmission_of_another_psn_keeps_the_base_flag():
    d = detector()
    x, y = deferred_lost_base(d)
    assert d.send(y, 2, retx=True) == "retx"
    taken = [r for r in drain(d, x) if r.conn == y]
    assert [(r.psn, r.retry) for r in taken] == [(0, 0)]


@pytest.mark.parametrize("waiting", [False, True])
def test_retransmission_of_the_base_clears_the_flag(waiting):
    d = detector()
    x, y = deferred_lost_base(d)
    assert d.send(y, 0, retx=True, waiting=waiting) == ("waiting" if waiting else "retx")
    assert not d.deferred[0][0].base_due
    d.land_sends()
    assert [r for r in drain(d, x) if r.conn == y] == []


def test_base_move_clears_the_flag():
    d = detector()
    x, y = deferred_lost_base(d)
    assert d.send(y, 6) == "send"
    ack_all(d, y, [0])
    assert d.conns[y].base == 6
    assert not d.deferred[0][0].base_due
    assert [r for r in drain(d, x) if r.conn == y] == []


def test_no_base_flag_when_the_base_was_not_due():
    d = detector()
    y = 17
    open_and_send(d, y, 0, 19)
    x, _ = busy_slice(d)
    assert d.send(y, 3, retx=True) == "retx"
    assert d.scan(y) == "deferred"
    assert not d.deferred[0][0].base_due
    taken = [r.psn for r in drain(d, x) if r.conn == y]
    assert taken == [16, 17, 18, 19]


# the store's room
def test_store_takes_a_lone_scan_while_one_entry_is_free():
    d = detector()
    late = [8 * k + 1 for k in range(2, 19)]
    for y in late:
        open_and_send(d, y, 0, 1)
    x, _ = busy_slice(d)
    for y in late[:ref.DEFERRED - 1]:
        assert d.scan(y) == "deferred"
    assert d.scan(late[ref.DEFERRED - 1], pair=True) == "busy"
    assert d.conns[late[ref.DEFERRED - 1]].retry == 0
    assert d.scan(late[ref.DEFERRED - 1]) == "deferred"
    assert d.conns[late[ref.DEFERRED - 1]].retry == 1
    assert d.scan(late[ref.DEFERRED]) == "busy"
    taken = drain(d, x)
    assert [r.conn for r in taken][40:] == [y for y in late[:ref.DEFERRED] for _ in range(2)]
