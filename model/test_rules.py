import random

import pytest

import northing_model as model


def decoded(line_class, device=0, error_codewords=1):
    return model.Decoded(line_class, device, error_codewords, 0)


def test_responses_in_return_order_and_credits():
    rng = random.Random(7)
    path = model.ReadReturnPath(credits=4)
    sent = []
    received = []
    tag = 0
    for _ in range(500):
        if path.controller_credits and rng.random() < 0.6:
            data = rng.getrandbits(model.DATA_BITS)
            scrub = rng.random() < 0.2
            path.read_return(tag, model.encode(data), scrub)
            if not scrub:
                sent.append((tag, data))
            tag += 1
        if path.pending and rng.random() < 0.5:
            response = path.host_accept()
            received.append((response.tag, response.data))
        assert path.controller_credits + len(path.pending) == 4
    assert received == sent[:len(received)]


def test_read_without_credit_fails():
    path = model.ReadReturnPath(credits=1)
    path.read_return(0, 0)
    with pytest.raises(RuntimeError):
        path.read_return(1, 0)
    path.host_accept()
    path.read_return(2, 0)
    path.reset()
    assert path.controller_credits == 1 and path.pending == []


def test_scrub_writeback_policy():
    data = 0xBEEF
    clean = model.encode(data)
    assert model.scrub_writeback(model.decode(clean)) is None
    assert model.scrub_writeback(model.decode(model.encode(data, poison=True))) is None
    failed = model.fail_device(clean, 3, "inverted")
    assert model.scrub_writeback(model.decode(failed)) == (data, False)
    two = model.fail_device(failed, 6, "inverted")
    read_data = model.data_from_symbols(model.line_symbols(two))
    assert model.scrub_writeback(model.decode(two)) == (read_data, True)
    # a poisoned write-back of an uncorrectable line reads as poison afterwards
    result = model.decode(model.encode(read_data, poison=True))
    assert result.line_class == model.CLASS_POISON


def test_scrub_cancel_window():
    # read issued in cycle 10, write-back granted in 19 and loaded into W1 in 20
    assert not model.scrub_cancelled(10, 20, [9], False)
    assert model.scrub_cancelled(10, 20, [9], True)
    assert model.scrub_cancelled(10, 20, [10], False)
    assert model.scrub_cancelled(10, 20, [19], False)
    assert not model.scrub_cancelled(10, 20, [21], False)


def test_log_rules():
    log = model.ErrorLog(ranks=8)
    rank3 = 3 << model.RANK_LSB

    # first corrected line on a device is stored, the next only counted
    log.step((rank3 | 1, decoded(model.CLASS_CORRECTED, 4), False))
    log.step((rank3 | 1, decoded(model.CLASS_CORRECTED, 4), True))
    assert len(log.entries) == 1 and log.counter(1, 3, 4) == 2
    assert log.entries[0] == model.log_entry(rank3 | 1, model.CLASS_CORRECTED, False, 4, 1, False)

    # clean and poison lines are never stored
    log.step((5, decoded(model.CLASS_CLEAN), False))
    log.step((5, decoded(model.CLASS_POISON, 15, 8), False))
    assert len(log.entries) == 1 and log.totals[model.CLASS_POISON] == 1

    # corrected lines stop at 16 entries, uncorrectable ones at 32
    for device in range(10):
        for rank in range(2):
            log.step(((rank << model.RANK_LSB), decoded(model.CLASS_CORRECTED, device), False))
    assert len(log.entries) == 16 and log.dropped == 5
    for n in range(20):
        log.step((n, decoded(model.CLASS_UNCORRECTABLE, 15, 2), False))
    assert len(log.entries) == 32 and log.dropped == 9
    assert log.entries[16] & 1 == 1 and log.entries[17] & 1 == 0

    # push to a full log is dropped even with a pop in the same cycle
    log.step((99, decoded(model.CLASS_UNCORRECTABLE, 15, 2), False), pop=True)
    assert len(log.entries) == 31 and log.dropped == 10

    # counter clear and increment in one cycle leave 1, and the line finds the counter zero
    entries = len(log.entries)
    log.step((rank3 | 1, decoded(model.CLASS_CORRECTED, 4), False), counter_clear=(1, 3, 4))
    assert log.counter(1, 3, 4) == 1 and log.dropped == 11 and len(log.entries) == entries

    # a rank beyond RANKS is not counted and reads zero for the log rule
    small = model.ErrorLog(ranks=4)
    for _ in range(2):
        small.step((9 << model.RANK_LSB, decoded(model.CLASS_CORRECTED, 2), False))
    assert len(small.entries) == 2 and small.counters == {}

    # total and dropped count clears
    log.step((7, decoded(model.CLASS_UNCORRECTABLE, 15, 2), False), clear_dropped=True,
             total_clear=(model.CLASS_UNCORRECTABLE,))
    assert log.totals[model.CLASS_UNCORRECTABLE] == 1 and log.dropped == 0


def test_scrub_log_mask():
    log = model.ErrorLog(ranks=8)
    log.scrub_log_mask = True

    # corrected scrub lines are counted, not stored and not dropped
    for device in range(3):
        log.step((device << 1, decoded(model.CLASS_CORRECTED, device), True))
    assert log.entries == [] and log.dropped == 0 and not log.dropped_since_entry
    assert log.totals[model.CLASS_CORRECTED] == 3 and log.counter(0, 0, 2) == 1

    # host corrected lines and uncorrectable scrub lines are stored
    log.step((1, decoded(model.CLASS_CORRECTED, 5), False))
    log.step((8, decoded(model.CLASS_UNCORRECTABLE, 15, 2), True))
    assert len(log.entries) == 2

    # the device counter still counts a masked line, so a later host line there is not stored
    log.step((0, decoded(model.CLASS_CORRECTED, 0), False))
    assert len(log.entries) == 2 and log.counter(0, 0, 0) == 2

    # with the mask cleared a scrub line is stored as in release 1.0
    log.scrub_log_mask = False
    log.step((1, decoded(model.CLASS_CORRECTED, 7), True))
    assert len(log.entries) == 3


def test_counter_saturates():
    log = model.ErrorLog()
    log.counters[(0, 0, 1)] = model.COUNTER_MAX
    log.step((0, decoded(model.CLASS_CORRECTED, 1), False))
    assert log.counter(0, 0, 1) == model.COUNTER_MAX
