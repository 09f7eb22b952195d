import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as g  # noqa: E402
import pcr_model as m  # noqa: E402
from gen_cases import ipv4, ipv6, tcp, udp  # noqa: E402


def packet(ident=0x1234, payload=b"\x00\x01\x02\x03"):
    return ipv4(17, udp(1000, 2152, payload), ident, 0x0A000001, 0x0A000002)


def chip():
    model = m.Correlator()
    model.enable_bearers(range(m.BEARERS))
    return model


def test_crc32c_check_value():
    assert m.crc32c(b"123456789") == 0xE3069283


def test_ipv4_udp_masks():
    data = packet()
    masks = m.field_masks(data, len(data))
    selected = [i for i in range(64) if masks[i]]
    assert selected == [4, 5, 9] + list(range(12, 24)) + list(range(28, 32))


def test_ipv6_flow_label_nibble():
    data = ipv6(17, udp(1, 2, b"abcd"), 0xABCDE, 1, 2, traffic_class=0xFF)
    masks = m.field_masks(data, len(data))
    assert masks[1] == 0x0F
    assert masks[0] == 0


def test_fields_past_the_window_are_dropped():
    data = ipv4(6, tcp(1, 2, 3, doff=15), 7, 8, 9)
    masks = m.field_masks(data, 64)
    assert all(masks[i] == 0 for i in range(40, 64))


def test_rewritten_fields_keep_the_signature():
    ingress = ipv4(6, tcp(1, 2, 3, ack=4), 5, 6, 7, ttl=64, tos=0)
    egress = ipv4(6, tcp(1, 2, 3, ack=99), 5, 6, 7, ttl=60, tos=0xB8)
    assert m.signature(ingress, len(ingress)) == m.signature(egress, len(egress))


def test_interface_example():
    data = bytes.fromhex("4500001d123400004011abcdc0a801010a000002" "04d2162e0009beef41")
    assert len(masked_image := m.masked_image(data, len(data))) == 32
    assert masked_image[28] == 0x41
    assert m.signature(data, len(data)) == 0xCC6F63AD
    assert m.split_signature(0xCC6F63AD) == (3, 99, 0x0F63AD)


def test_absent_bytes_are_zero():
    data = bytearray(packet(payload=b"\x5a"))
    short = len(data)
    padded = bytes(data) + b"\xff" * 7
    assert m.signature(padded, short) == m.signature(bytes(data), short)


def test_duplicate_keeps_older_entry():
    model = chip()
    data = packet()
    assert model.insert(1000, data, len(data), 1000, 5) == "written"
    assert model.insert(1100, data, len(data), 1100, 6) == "duplicate"
    record = model.lookup(2000, data, len(data), 2000)
    assert record["delay"] == 1000 and record["bearer"] == 5
    assert model.lookup(2300, data, len(data), 2300) is None
    slice_ = m.split_signature(m.signature(data, len(data)))[0]
    assert model.counters[m.SLICE_DUP + 8 * slice_] == 1
    assert model.stats[5].loss == 0


def test_collision_replaces_entry():
    model = chip()
    first = packet(1)
    place = m.split_signature(m.signature(first, len(first)))
    for ident in range(2, 1 << 16):
        other = packet(ident)
        candidate = m.split_signature(m.signature(other, len(other)))
        if candidate[:2] == place[:2] and candidate[2] != place[2]:
            break
    model.insert(1000, first, len(first), 1000, 1)
    assert model.insert(1200, other, len(other), 1200, 2) == "collision"
    assert model.lookup(2000, first, len(first), 2000) is None
    assert model.lookup(2100, other, len(other), 2100)["bearer"] == 2


def test_saturated_maximum_freezes_the_bearer():
    stats = m.BearerStats()
    stats.match(70000, 0)
    assert stats.words() == (1, 70000, 0xFFFF)
    stats.match(10, 0)
    stats.lose()
    assert stats.words() == (1, 70000, 0xFFFF)


def test_shift_applies_to_sum_and_maximum():
    stats = m.BearerStats()
    stats.match(1000, 4)
    stats.match(15, 4)
    assert stats.words() == (2, 62, 62)


def test_match_window():
    model = chip()
    model.set_period(0, 2048)
    period_ns = 2048 * m.CORE_PERIOD_NS
    near, far = packet(1), packet(2)
    model.insert(1000, near, len(near), 0, 3)
    model.insert(1500, far, len(far), 0, 4)
    assert model.lookup(1000 + 1.9 * period_ns, near, len(near), 7) is not None
    assert model.lookup(1500 + 4.2 * period_ns, far, len(far), 7) is None
    assert model.stats[4].loss == 1


def test_lookup_in_the_sweep_band_is_ambiguous():
    model = chip()
    model.set_period(0, 2048)
    data = packet()
    model.insert(1000, data, len(data), 0, 3)
    with pytest.raises(m.Ambiguous):
        model.lookup(1000 + 3 * 2048 * m.CORE_PERIOD_NS, data, len(data), 0)


def test_delay_wraps_modulo_two_to_the_32():
    model = chip()
    data = packet()
    model.insert(1000, data, len(data), 0xFFFFFF00, 1)
    assert model.lookup(2000, data, len(data), 0x100)["delay"] == 0x200


def test_row_value_has_even_parity():
    entry = m.Entry(0x1ABCDE, 0x89ABCDEF, 0x1F3, 0, 0)
    value = entry.row_value()
    assert value >> 63 == 1
    assert (value >> 42) & 0x1FFFFF == 0x1ABCDE
    assert (value >> 10) & m.MASK32 == 0x89ABCDEF
    assert (value >> 1) & 0x1FF == 0x1F3
    assert bin(value).count("1") % 2 == 0


def test_bad_row_misses_and_is_overwritten():
    model = chip()
    data = packet()
    model.insert(1000, data, len(data), 1000, 5)
    model.flip_bit(data, len(data), 1000)
    assert model.lookup(1500, data, len(data), 1500) is None
    assert model.counters[m.PARITY_ERRORS] == 1
    assert model.counters[m.LOOKUP_MISS] == 1
    assert model.insert(1800, data, len(data), 1800, 6) == "written"
    assert model.counters[m.PARITY_ERRORS] == 2
    assert model.lookup(2400, data, len(data), 2400)["bearer"] == 6
    assert model.counters[m.PARITY_ERRORS] == 2


def test_bad_row_is_swept_without_a_loss():
    model = chip()
    model.set_period(0, 2048)
    data = packet()
    model.insert(1000, data, len(data), 0, 3)
    model.flip_bit(data, len(data), 0)
    model.settle(1000 + 5 * 2048 * m.CORE_PERIOD_NS, 1000 + 5 * 2048 * m.CORE_PERIOD_NS)
    assert model.stats[3].loss == 0
    assert model.counters[m.PARITY_ERRORS] == 1
    assert model.lookup(1000 + 5.5 * 2048 * m.CORE_PERIOD_NS, data, len(data), 7) is None
    assert model.counters[m.PARITY_ERRORS] == 1


def test_core_reset_empties_the_banks():
    model = chip()
    data = packet()
    model.insert(1000, data, len(data), 1000, 5)
    model.core_reset(5000)
    assert model.lookup(6000, data, len(data), 6000) is None
    assert model.counters[m.LOOKUP_MISS] == 1
    assert model.stats[5].words() == (0, 0, 0)


def test_record_cycles_after_an_idle_gap_and_behind_an_open_gate():
    gate = m.FrontEndGate()
    assert gate.record_cycles(1000) == m.EGRESS_CYCLES + 1
    gate.insert(1000)
    assert gate.record_cycles(1000) == m.EGRESS_CYCLES + 1
    assert gate.record_cycles(1001) == m.EGRESS_CYCLES
    assert gate.record_cycles(1023) == m.EGRESS_CYCLES
    assert gate.record_cycles(1024) == m.EGRESS_CYCLES + 1


def test_gate_windows_of_a_hit_and_a_bucket_advance():
    gate = m.FrontEndGate()
    gate.hit(1000)
    assert gate.record_cycles(1025) == m.EGRESS_CYCLES
    assert gate.record_cycles(1026) == m.EGRESS_CYCLES + 1
    gate = m.FrontEndGate()
    advance = m.first_bucket_edge(25, 2048)
    assert advance == 2074
    gate.bucket(advance)
    assert [gate.record_cycles(advance + k) for k in (-1, 0, 8, 9)] == [10, 9, 9, 10]


def test_alarm_only_above_the_threshold():
    model = chip()
    model.set_delay_alarm(0, 5000)
    data = [packet(0x100 + k) for k in range(3)]
    for k, d in enumerate(data):
        model.insert(1000 + 100 * k, d, len(d), 0, 1)
    flags = [model.lookup(9000 + 100 * k, d, len(d), delay)["alarm"]
             for k, (d, delay) in enumerate(zip(data, (4999, 5000, 5001)))]
    assert flags == [(False, False), (False, False), (True, True)]
    assert model.register(m.ALARMS) == 1
    assert model.alarms_range() == (1, 1)


def test_reset_threshold_never_flags():
    model = chip()
    assert model.register(m.DELAY_ALARM) == 0xFFFFFFFF
    delays = (0xFFFFFFFF, 0xFFFFFFFE, 0x80000000, 0x7FFFFFFF)
    data = [packet(0x200 + k) for k in range(len(delays))]
    for k, d in enumerate(data):
        model.insert(1000 + 100 * k, d, len(d), 0x10, 1)
    for k, (d, delay) in enumerate(zip(data, delays)):
        record = model.lookup(5000 + 100 * k, d, len(d), 0x10 + delay)
        assert record["delay"] == delay and record["alarm"] == (False, False)
    assert model.register(m.ALARMS) == 0


def test_alarm_compare_is_unsigned():
    model = chip()
    model.set_delay_alarm(0, 0x80000010)
    delays = (0x20, 0x80000010, 0x80000011)
    data = [packet(0x300 + k) for k in range(len(delays))]
    for k, d in enumerate(data):
        model.insert(1000 + 100 * k, d, len(d), 0, 1)
    for k, (d, delay) in enumerate(zip(data, delays)):
        model.lookup(5000 + 100 * k, d, len(d), delay)
    assert [r["alarm"][0] for r in model.records] == [False, False, True]


def test_threshold_write_against_records():
    model = chip()
    model.set_delay_alarm(0, 1000)
    data = [packet(0x400 + k) for k in range(4)]
    for k, d in enumerate(data):
        model.insert(1000 + 10 * k, d, len(d), 0, 1)
    model.set_delay_alarm(20000, 9000)
    assert model.register(m.DELAY_ALARM) == 9000
    starts = (20000 - model.latency_ns - 1, 20000 - 100, 20000 + model.write_ns, 20000 + model.write_ns + 1)
    flags = [model.lookup(t, d, len(d), 5000)["alarm"] for t, d in zip(starts, data)]
    assert flags == [(True, True), (True, False), (True, False), (False, False)]
    assert model.alarms_range() == (1, 3)


def test_core_reset_restores_threshold_and_clears_alarms():
    model = chip()
    model.set_delay_alarm(0, 10)
    data = packet()
    model.insert(1000, data, len(data), 0, 1)
    model.lookup(2000, data, len(data), 11)
    assert model.register(m.ALARMS) == 1
    model.core_reset(5000)
    assert model.register(m.DELAY_ALARM) == 0xFFFFFFFF
    assert model.register(m.ALARMS) == 0
    assert model.alarms_range() == (0, 0)


# CORE PERIOD

def test_bucket_follows_the_core_period():
    model = m.Correlator(core_period_ns=7.5)
    model.set_period(0, 2048)
    assert model.bucket_ns() == 15360
    assert model.bucket(15359) == 0
    assert model.bucket(15361) == 1


def test_period_write_after_a_short_first_bucket_is_ambiguous():
    model = m.Correlator(core_period_ns=7.5)
    with pytest.raises(m.Ambiguous):
        model.set_period(2048 * 7.5 - 400, 2048)


@pytest.mark.parametrize("core_ns", [8.333, 7.5])
def test_workload_fills_the_steady_window(core_ns):
    case = g.workload(core_ns)
    first, last = case.params[3], case.params[4]
    assert (last - first) / core_ns >= g.STEADY_CYCLES + 16


def test_span_longer_than_a_bucket_fails():
    case = g.Case("span", 0, 7.5, period=2048)
    assert g.safe_start(case, 12000, 10000) > 12000
    with pytest.raises(ValueError):
        g.safe_start(case, 12000, 12000)


def test_core_edges_follow_the_core_period():
    case = g.Case("edges", 0, 7.5)
    for n in (1, 2, 1000):
        assert case.core_edge(case.edge_ns(n) + 0.1) == n
        assert case.core_edge(case.edge_ns(n) - 0.1) == n - 1


def test_one_beat_insert_takes_its_own_enable():
    model = m.Correlator()
    model.enable_bearers([10])
    long = packet(payload=bytes(range(40)))
    short = bytes([0x10]) + bytes(range(7))
    model.insert(1000, long, 64, 1000, 10)
    model.insert(1300, short, 8, 1300, 300)
    assert (model.counters[m.INSERTS], model.counters[m.DISABLED_DROP]) == (1, 1)
    model.insert(2000, long, 64, 2000, 300)
    model.insert(2001, short, 8, 2001, 10)
    assert (model.counters[m.INSERTS], model.counters[m.DISABLED_DROP]) == (2, 2)


def tap_headers(case, tap):
    return [h for t, _, kind, h in sorted(case.events, key=lambda e: (e[0], e[1])) if kind == "header" and h.tap == tap]


@pytest.mark.parametrize("core_ns", [8.333, 7.5])
def test_signature_run_has_one_beat_inserts_after_either_enable(core_ns):
    case = g.signature(core_ns)
    pairs = set()
    headers = tap_headers(case, 0)
    for before, after in zip(headers, headers[1:]):
        if before.length == 64 and after.length <= 8 and {before.bearer, after.bearer} == {10, 300}:
            pairs.add((before.bearer, after.bearer, after.start - before.start < 10))
    assert pairs == {(10, 300, False), (300, 10, False), (10, 300, True), (300, 10, True)}


@pytest.mark.parametrize("core_ns", [8.333, 7.5])
def test_credits_run_has_one_beat_lookups_behind_a_held_lookup(core_ns):
    case = g.credits(core_ns)
    inserts = {h.at_edge: h for h in tap_headers(case, 0) if h.at_edge is not None}
    headers = tap_headers(case, 1)
    found = 0
    for held, behind in zip(headers, headers[1:]):
        insert = inserts.get(held.at_edge) if held.at_edge is not None else None
        if insert is None or behind.length > 8:
            continue
        assert held.length == 64 and insert.length == 64
        assert g.place(bytes(held.data))[0] == g.place(bytes(insert.data))[0]
        assert 0 < behind.start - held.start < 10
        found += 1
    assert found == 4
